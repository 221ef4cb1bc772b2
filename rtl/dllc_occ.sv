// On-chip clock controller at the root of a fast clock. In functional mode the fast clock passes
// through the mux alone. In test mode the root is the OR of a tclk gate, open while scan_en is
// high, and a fast-clock gate that the pulse counter opens for one or two cycles per capture.
// The counter starts from scan_en as sampled low by a rising tclk edge, by which time scan_en
// has settled at every flop and the tclk gate has closed.
module dllc_occ (
  input  logic fast_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic double_pulse,
  output logic clk_out
);

  logic tclk_gated;
  logic fast_gated;
  logic test_clk;
  logic capture_tclk;
  logic capture_fast;
  logic capture_seen;
  logic [1:0] pulses_left;
  logic pulse_enable;

  // scan_en sampled by tclk
  always_ff @(posedge tclk or negedge test_mode) begin
    if (!test_mode) begin
      capture_tclk <= 1'b0;
    end else begin
      capture_tclk <= ~scan_en;
    end
  end

  dllc_sync u_capture_sync (
    .clk   (fast_clk),
    .rst_n (test_mode),
    .d     (capture_tclk),
    .q     (capture_fast)
  );

  // pulse counter
  always_ff @(posedge fast_clk or negedge test_mode) begin
    if (!test_mode) begin
      capture_seen <= 1'b0;
      pulses_left  <= 2'd0;
      pulse_enable <= 1'b0;
    end else begin
      capture_seen <= capture_fast;
      if (capture_fast && !capture_seen) begin
        pulses_left <= double_pulse ? 2'd2 : 2'd1;
      end else if (pulses_left != 2'd0) begin
        pulses_left <= pulses_left - 2'd1;
      end
      pulse_enable <= (pulses_left != 2'd0);
    end
  end

  // test path
  dllc_clock_gate u_tclk_gate (
    .clk         (tclk),
    .enable      (scan_en),
    .test_enable (1'b0),
    .gclk        (tclk_gated)
  );

  dllc_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gclk        (fast_gated)
  );

  OR2x2_ASAP7_75t_R u_test_or (
    .A (tclk_gated),
    .B (fast_gated),
    .Y (test_clk)
  );

  // functional or test root
  dllc_clock_mux u_root_mux (
    .clk_a    (fast_clk),
    .clk_b    (test_clk),
    .select_b (test_mode),
    .clk_out  (clk_out)
  );

endmodule
