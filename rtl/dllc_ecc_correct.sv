// (72,64) SEC-DED correction of one data word from its syndrome
module dllc_ecc_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        fixed,
  output logic        failed
);

  // same column table as dllc_ecc_encode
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

  // column i in bits [8i+7:8i]
  function automatic logic [511:0] columns();
    for (int i = 0; i < 64; i++) begin
      columns[8*i +: 8] = column(i);
    end
  endfunction

  localparam logic [511:0] COLUMNS = columns();

  logic [63:0] flip;
  logic [7:0]  check_flip;

  for (genvar i = 0; i < 64; i++) begin : g_data
    assign flip[i] = (syndrome == COLUMNS[8*i +: 8]);
  end

  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check_flip[j] = (syndrome == 8'(1 << j));
  end

  assign corrected = data ^ flip;
  assign fixed     = |flip || |check_flip;
  assign failed    = |syndrome && !fixed;

endmodule
