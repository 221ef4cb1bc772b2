// (32,26) SEC-DED tag entry from its data bits
module dllc_secded32_encode (
  input  logic [25:0] data,
  output logic [31:0] entry
);

  // Extended Hamming code. Data bit i sits at the i-th Hamming position that is not a power of
  // two (3, 5, 6, 7, 9, ...), so a single-bit syndrome reads out the position of the bad bit.
  // The syndrome and correct modules use the same table.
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

  logic [4:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 26; i++) begin
      check = check ^ (POSITION[i] & {5{data[i]}});
    end
  end

  assign entry = {^{data, check}, check, data};

endmodule
