// Syndrome of a (32,26) SEC-DED tag entry as {overall parity, Hamming position}
module dllc_secded32_syndrome (
  input  logic [31:0] entry,
  output logic [5:0]  syndrome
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

  logic [4:0] position;

  always_comb begin
    position = entry[30:26];
    for (int i = 0; i < 26; i++) begin
      position = position ^ (POSITION[i] & {5{entry[i]}});
    end
  end

  assign syndrome = {^entry, position};

endmodule
