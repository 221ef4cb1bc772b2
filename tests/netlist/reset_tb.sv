// Four-state reset check of a netlist
`timescale 1ns/1ps

module reset_tb;

  // minimum reset lengths (ns)
  localparam real MCLK_RESET = 16.0;
  localparam real UCLK_RESET = 2000.0;
  localparam real HCLK_RESET = 16.0;

  // Sampling goes on for 5 us after the last release, past the sweep, the initial PREA and the
  // first REF.
  localparam real WATCH = 5000.0;

  logic         mclk_rst_n = 1'b0;
  logic         uclk_rst_n = 1'b0;
  logic         hclk_rst_n = 1'b0;
  logic         dfi_init_complete = 1'b1;
  logic         scan_en = 1'b0;

  `include "ports.svh"

  doradito_bits dut (.*);

  // clocks, on phases drawn from the seed
  integer seed = 1;
  real    mclk_start;
  real    uclk_start;
  real    hclk_start;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("reset_tb: seed %0d", seed);
    mclk_start = ($random(seed) & 1023) / 1024.0 * 1.111;
    uclk_start = ($random(seed) & 1023) / 1024.0 * 0.909;
    hclk_start = ($random(seed) & 1023) / 1024.0 * 4.0;
    $display("reset_tb: first rising edges at mclk %.3f ns, uclk %.3f ns, hclk %.3f ns",
      mclk_start, uclk_start, hclk_start);
    fork
      begin
        #(mclk_start);
        forever begin
          mclk = 1'b1;
          #0.555;
          mclk = 1'b0;
          #0.556;
        end
      end
      begin
        #(uclk_start);
        forever begin
          uclk = 1'b1;
          #0.454;
          uclk = 1'b0;
          #0.455;
        end
      end
      begin
        #(hclk_start);
        forever begin
          hclk = 1'b1;
          #2.0;
          hclk = 1'b0;
          #2.0;
        end
      end
      forever begin
        tclk = 1'b1;
        #5.0;
        tclk = 1'b0;
        #5.0;
      end
    join
  end

  // Outputs judged. The mesh data buses are zero in an idle cycle, and the DFI bank and address
  // are zero on a NOP, so these are defined without valid. AHB read data is zero after the hclk
  // reset.
  localparam int JUDGED = 19;

  string  judged_name [JUDGED] = '{
    "mesh_req_credit", "mesh_fill_credit", "mesh_rsp_valid", "mesh_rsp_opcode", "mesh_rsp_last",
    "mesh_rsp_data", "mesh_mrq_valid", "mesh_mrq_opcode", "mesh_mrq_last", "mesh_mrq_data",
    "dfi_cmd", "dfi_bank", "dfi_address", "dfi_wrdata_en", "dfi_rddata_en",
    "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "err_irq"};
  integer samples [JUDGED];
  integer unknown [JUDGED];
  real    first_unknown [JUDGED];
  logic   watch_fast = 1'b0;
  logic   watch_hclk = 1'b0;

  initial begin
    for (int port = 0; port < JUDGED; port++) begin
      samples[port] = 0;
      unknown[port] = 0;
      first_unknown[port] = 0.0;
    end
  end

  task automatic judge(input integer port, input logic [255:0] value, input integer width);
    samples[port]++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (unknown[port] == 0) begin
          first_unknown[port] = $realtime;
          $display("reset_tb: %s[%0d] is %b at %.3f ns", judged_name[port], bit_index,
            value[bit_index], $realtime);
        end
        unknown[port]++;
        break;
      end
    end
  endtask

  always @(uclk) begin
    if (watch_fast) begin
      judge(0, mesh_req_credit, 1);
      judge(1, mesh_fill_credit, 1);
      judge(2, mesh_rsp_valid, 1);
      judge(3, mesh_rsp_opcode, 1);
      judge(4, mesh_rsp_last, 1);
      judge(5, mesh_rsp_data, 256);
      judge(6, mesh_mrq_valid, 1);
      judge(7, mesh_mrq_opcode, 1);
      judge(8, mesh_mrq_last, 1);
      judge(9, mesh_mrq_data, 256);
    end
  end

  always @(mclk) begin
    if (watch_fast) begin
      judge(10, dfi_cmd, 3);
      judge(11, dfi_bank, 4);
      judge(12, dfi_address, 8);
      judge(13, dfi_wrdata_en, 1);
      judge(14, dfi_rddata_en, 1);
    end
  end

  integer commands [8];

  initial begin
    for (int command = 0; command < 8; command++) begin
      commands[command] = 0;
    end
  end

  always @(posedge mclk) begin
    if (watch_fast && (^dfi_cmd) !== 1'bx) begin
      commands[dfi_cmd]++;
    end
  end

  always @(hclk) begin
    if (watch_hclk) begin
      judge(15, ahb_hreadyout, 1);
      judge(16, ahb_hresp, 1);
      judge(17, ahb_hrdata, 32);
      judge(18, err_irq, 1);
    end
  end

  // AHB read
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic okay);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    data = ahb_hrdata;
    okay = (ahb_hresp === 1'b0);
  endtask

  logic [31:0] id_value;
  logic [31:0] status_value;
  logic        id_okay;
  logic        status_okay;
  integer      failures = 0;

  initial begin
    fork
      begin
        #(HCLK_RESET);
        hclk_rst_n = 1'b1;
        watch_hclk = 1'b1;
      end
      begin
        #(MCLK_RESET);
        mclk_rst_n = 1'b1;
      end
      begin
        #(UCLK_RESET);
        uclk_rst_n = 1'b1;
        watch_fast = 1'b1;
      end
    join
    $display("reset_tb: pins released at %.0f ns (mclk_rst_n), %.0f ns (uclk_rst_n), %.0f ns (hclk_rst_n)",
      MCLK_RESET, UCLK_RESET, HCLK_RESET);

    #(WATCH);
    watch_fast = 1'b0;

    // register port and slice ready
    ahb_read(12'h000, id_value, id_okay);
    ahb_read(12'h008, status_value, status_okay);
    watch_hclk = 1'b0;
    $display("reset_tb: ID reads %h, STATUS reads %h", id_value, status_value);
    $display("reset_tb: DFI commands after the release: NOP %0d, ACT %0d, RD %0d, WR %0d, PRE %0d, PREA %0d, REF %0d",
      commands[0], commands[1], commands[2], commands[3], commands[4], commands[5], commands[6]);
    if (!id_okay || id_value !== 32'h444C_0100) begin
      $display("reset_tb: FAIL ID reads %h, 444c0100 expected", id_value);
      failures++;
    end
    if (!status_okay || status_value[0] !== 1'b1) begin
      $display("reset_tb: FAIL STATUS.ready reads %b %.0f ns after the release", status_value[0],
        WATCH);
      failures++;
    end

    $display("reset_tb: %-18s %8s %8s %s", "output", "samples", "unknown", "first unknown (ns)");
    for (int port = 0; port < JUDGED; port++) begin
      if (unknown[port] > 0) begin
        $display("reset_tb: %-18s %8d %8d %.3f", judged_name[port], samples[port], unknown[port],
          first_unknown[port]);
        $display("reset_tb: FAIL %s unknown or floating after reset", judged_name[port]);
        failures++;
      end else begin
        $display("reset_tb: %-18s %8d %8d -", judged_name[port], samples[port], unknown[port]);
      end
      if (samples[port] == 0) begin
        $display("reset_tb: FAIL %s never sampled", judged_name[port]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
