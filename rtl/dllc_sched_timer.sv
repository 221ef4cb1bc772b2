// Countdown for one DRAM timing rule, loaded from the registered DFI command
module dllc_sched_timer #(
  parameter int WIDTH = 6
) (
  input  logic             mclk,
  input  logic             tx_rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic             ready
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  // A load never shortens a wait that is still running, so the longest rule wins.
  always_comb begin
    count_next = count;
    if (load && count <= value) begin
      count_next = value;
    end else if (count != '0) begin
      count_next = count - 1'b1;
    end
  end

  // The load lands one cycle after the pick and ready feeds a registered eligibility,
  // so a count of 3 already means the distance is met.
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      count <= '0;
      ready <= 1'b1;
    end else begin
      count <= count_next;
      ready <= count_next[WIDTH-1:2] == '0;
    end
  end

endmodule
