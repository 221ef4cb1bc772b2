// Single-bit correction of a (32,26) SEC-DED tag entry from its syndrome
module dllc_secded32_correct (
  input  logic [31:0] entry,
  input  logic [5:0]  syndrome,
  output logic [31:0] corrected
);

  // same position table as dllc_secded32_encode
  function automatic logic [25:0][4:0] positions();
    int index;
    index = 0;
    for (int p = 3; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        positions[index] = 5'(p);
        index++;
      end
    end
  endfunction

  localparam logic [25:0][4:0] POSITION = positions();

  logic        single;
  logic [31:0] flip;

  // A single error flips the overall parity. Position 0 is the parity bit itself.
  assign single = syndrome[5];

  for (genvar i = 0; i < 26; i++) begin : g_data
    assign flip[i] = single && (syndrome[4:0] == POSITION[i]);
  end

  for (genvar j = 0; j < 5; j++) begin : g_check
    assign flip[26+j] = single && (syndrome[4:0] == 5'(1 << j));
  end

  assign flip[31] = single && (syndrome[4:0] == 5'd0);

  assign corrected = entry ^ flip;

endmodule
