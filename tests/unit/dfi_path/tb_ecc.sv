// Exhaustive single and double error check of the (72,64) code
module tb_ecc;

  logic [63:0] data;
  logic [7:0]  check;
  logic [71:0] error;
  logic [63:0] received;
  logic [7:0]  received_check;
  logic [7:0]  syndrome;
  logic [7:0]  code;
  logic [63:0] corrected;
  logic        fixed;
  logic        failed;
  int          errors;

  dllc_ecc_encode u_encode (
    .data  (data),
    .check (check)
  );

  dllc_ecc_encode u_recode (
    .data  (received),
    .check (code)
  );

  assign syndrome = code ^ received_check;

  dllc_ecc_correct u_correct (
    .data      (received),
    .syndrome  (syndrome),
    .corrected (corrected),
    .fixed     (fixed),
    .failed    (failed)
  );

  task automatic apply(input logic [71:0] pattern);
    error = pattern;
    received = data ^ pattern[63:0];
    received_check = check ^ pattern[71:64];
    #1;
  endtask

  task automatic expect_fixed(input string what);
    if (!fixed || failed || corrected !== data) begin
      $display("FAIL %s: data %h error %h fixed %b failed %b", what, data, error, fixed, failed);
      errors++;
    end
  endtask

  task automatic expect_failed(input string what);
    if (fixed || !failed) begin
      $display("FAIL %s: data %h error %h fixed %b failed %b", what, data, error, fixed, failed);
      errors++;
    end
  endtask

  initial begin
    errors = 0;

    // columns of data bits 0 and 1, and balanced rows
    data = 64'd1;
    #1;
    if (check !== 8'hE0) begin
      $display("FAIL column of bit 0 is %h", check);
      errors++;
    end
    data = 64'd2;
    #1;
    if (check !== 8'hD0) begin
      $display("FAIL column of bit 1 is %h", check);
      errors++;
    end
    for (int j = 0; j < 8; j++) begin
      int weight;
      weight = 0;
      for (int i = 0; i < 64; i++) begin
        data = 64'd1 << i;
        #1;
        weight += int'(check[j]);
      end
      if (weight != 26) begin
        $display("FAIL check bit %0d covers %0d data bits", j, weight);
        errors++;
      end
    end

    for (int n = 0; n < 6; n++) begin
      data = {$urandom, $urandom};
      if (n == 0) data = '0;
      if (n == 1) data = '1;
      #1;

      apply('0);
      if (fixed || failed || corrected !== data) begin
        $display("FAIL clean: data %h fixed %b failed %b", data, fixed, failed);
        errors++;
      end

      for (int a = 0; a < 72; a++) begin
        apply(72'd1 << a);
        expect_fixed("single");
        for (int b = a + 1; b < 72; b++) begin
          apply((72'd1 << a) | (72'd1 << b));
          expect_failed("double");
        end
      end

      // poison, injection, and both together
      apply(72'h03 << 64);
      expect_failed("poison");
      apply(72'h01);
      expect_fixed("inject single");
      apply(72'h03);
      expect_failed("inject double");
      apply((72'h03 << 64) | 72'h01);
      expect_failed("poison with single inject");
      apply((72'h03 << 64) | 72'h03);
      expect_failed("poison with double inject");
    end

    if (errors == 0) begin
      $display("PASS tb_ecc");
    end else begin
      $display("FAIL tb_ecc: %0d errors", errors);
    end
    $finish;
  end

endmodule
