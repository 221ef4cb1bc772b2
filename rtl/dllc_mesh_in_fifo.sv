// Boundary register and four-beat input FIFO of one inbound mesh channel
module dllc_mesh_in_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             uclk,
  input  logic             link_rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_beat,
  input  logic             pop,
  output logic             credit
);

  logic             boundary_valid;
  logic [WIDTH-1:0] boundary_beat;
  logic [WIDTH-1:0] storage [4];
  logic [2:0]       wr_ptr;
  logic [2:0]       rd_ptr;

  // boundary register
  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= in_valid;
    end
  end

  always_ff @(posedge uclk) begin
    boundary_beat <= in_beat;
  end

  // The mesh holds one credit per free entry, so a beat in the boundary register always finds
  // room and we never check for a full FIFO.
  always_ff @(posedge uclk) begin
    if (boundary_valid) begin
      storage[wr_ptr[1:0]] <= boundary_beat;
    end
  end

  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + 3'(boundary_valid);
      rd_ptr <= rd_ptr + 3'(pop);
    end
  end

  assign head_valid = (wr_ptr != rd_ptr);
  assign head_beat  = storage[rd_ptr[1:0]];

  // one credit per beat that leaves
  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
