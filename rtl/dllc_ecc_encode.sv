// (72,64) SEC-DED check bits of one data word
module dllc_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao columns: data bits 0..55 take the 56 weight-3 bytes in descending order, bits 56..63
  // take 8'h2F rotated left by 0..7, so every check bit covers exactly 26 data bits. The decoder
  // in dllc_ecc_correct builds the same table and must be kept equal to this one.
  function automatic logic [7:0] column(input int index);
    logic [7:0] value;
    int weight;
    int found;
    column = '0;
    found = 0;
    for (int v = 255; v >= 0; v--) begin
      value = 8'(v);
      weight = 0;
      for (int b = 0; b < 8; b++) begin
        weight += int'(value[b]);
      end
      if (weight == 3) begin
        if (found == index) begin
          column = value;
        end
        found++;
      end
    end
    if (index >= 56) begin
      value = 8'h2F;
      for (int r = 56; r < index; r++) begin
        value = {value[6:0], value[7]};
      end
      column = value;
    end
  endfunction

  // row j of the parity matrix in bits [64j+63:64j]
  function automatic logic [511:0] row_masks();
    logic [7:0] bits;
    row_masks = '0;
    for (int i = 0; i < 64; i++) begin
      bits = column(i);
      for (int j = 0; j < 8; j++) begin
        row_masks[64*j + i] = bits[j];
      end
    end
  endfunction

  localparam logic [511:0] ROWS = row_masks();

  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check[j] = ^(data & ROWS[64*j +: 64]);
  end

endmodule
