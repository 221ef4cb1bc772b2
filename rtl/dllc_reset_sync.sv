// Reset synchronizer: clears its two-flop chain at once and releases it after two clock edges.
// The output comes from one more flop without an asynchronous clear, so every flop of the
// domain takes the assertion at the same clock edge instead of through its own data path.
// In test mode the pin drives the domain directly, so scan controls every reset.
module dllc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;
  logic edge_rst_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  always_ff @(posedge clk) begin
    edge_rst_n <= held;
  end

  assign rst_n_out = test_mode ? rst_n_in : edge_rst_n;

endmodule
