// Smoke test of dllc_ahb_regs: every register over AHB, error responses, the configuration copy
// to mclk, counters and events copied to hclk, injection arms, and each reset alone
`timescale 1ns / 1ps

module tb_ahb_regs;

  logic        hclk = 1'b0;
  logic        mclk = 1'b0;
  logic        hclk_rst_n;
  logic        mclk_rst_n;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        err_irq;
  logic        slice_ready;
  logic [7:0]  way_mask;
  logic [3:0]  slice_id;
  logic [5:0]  t_rcd;
  logic [5:0]  t_rp;
  logic [5:0]  t_ras;
  logic [5:0]  t_rc;
  logic [5:0]  t_rrd;
  logic [5:0]  t_faw;
  logic [5:0]  t_wr;
  logic [5:0]  t_rtp;
  logic [5:0]  t_wtr;
  logic [5:0]  t_rtw;
  logic [3:0]  t_wl;
  logic [3:0]  t_rl;
  logic [15:0] t_refi;
  logic [9:0]  t_rfc;
  logic        tag_inject_arm;
  logic        tag_inject_double;
  logic        tag_inject_done;
  logic        data_inject_arm;
  logic        data_inject_double;
  logic        data_inject_done;
  logic        tag_ce_event;
  logic        tag_ue_event;
  logic [8:0]  tag_error_set;
  logic        data_ce_event;
  logic        data_ue_event;
  logic [3:0]  data_error_bank;

  always #2.0 hclk = !hclk;
  always #0.5555 mclk = !mclk;

  dllc_ahb_regs dut (
    .hclk               (hclk),
    .hclk_rst_n         (hclk_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .err_irq            (err_irq),
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .slice_ready        (slice_ready),
    .way_mask           (way_mask),
    .slice_id           (slice_id),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_rc               (t_rc),
    .t_rrd              (t_rrd),
    .t_faw              (t_faw),
    .t_wr               (t_wr),
    .t_rtp              (t_rtp),
    .t_wtr              (t_wtr),
    .t_rtw              (t_rtw),
    .t_wl               (t_wl),
    .t_rl               (t_rl),
    .t_refi             (t_refi),
    .t_rfc              (t_rfc),
    .tag_inject_arm     (tag_inject_arm),
    .tag_inject_double  (tag_inject_double),
    .tag_inject_done    (tag_inject_done),
    .data_inject_arm    (data_inject_arm),
    .data_inject_double (data_inject_double),
    .data_inject_done   (data_inject_done),
    .tag_ce_event       (tag_ce_event),
    .tag_ue_event       (tag_ue_event),
    .tag_error_set      (tag_error_set),
    .data_ce_event      (data_ce_event),
    .data_ue_event      (data_ue_event),
    .data_error_bank    (data_error_bank)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  // AHB master, one transfer at a time, with the address phase of the next transfer overlapping
  // the data phase when asked
  task automatic address_phase(input logic [11:0] addr, input bit write, input logic [2:0] size);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
  endtask

  task automatic go_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    address_phase(addr, 1'b1, 3'd2);
    @(negedge hclk);
    go_idle();
    ahb_hwdata <= data;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail($sformatf("write %h not OKAY", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge hclk);
    address_phase(addr, 1'b0, 3'd2);
    @(negedge hclk);
    go_idle();
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail($sformatf("read %h not OKAY", addr));
    data = ahb_hrdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value) fail($sformatf("%s: read %h gave %h, expected %h", what, addr, data, value));
  endtask

  // write then read the same register in back-to-back transfers
  task automatic write_read(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] value);
    @(negedge hclk);
    address_phase(addr, 1'b1, 3'd2);
    @(negedge hclk);
    address_phase(addr, 1'b0, 3'd2);
    ahb_hwdata <= data;
    @(negedge hclk);
    go_idle();
    @(posedge hclk);
    if (ahb_hrdata !== value) fail($sformatf("read after write of %h gave %h, expected %h", addr, ahb_hrdata, value));
  endtask

  task automatic expect_error(input logic [11:0] addr, input bit write, input logic [2:0] size);
    @(negedge hclk);
    address_phase(addr, write, size);
    @(negedge hclk);
    go_idle();
    ahb_hwdata <= 32'hFFFF_FFFF;
    @(posedge hclk);
    if (ahb_hreadyout || !ahb_hresp) fail($sformatf("first error cycle for %h", addr));
    @(posedge hclk);
    if (!ahb_hreadyout || !ahb_hresp) fail($sformatf("second error cycle for %h", addr));
    if (!write && ahb_hrdata !== '0) fail("error read data not 0");
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("response after the error");
  endtask

  task automatic mclk_pulse(ref logic signal, input int times);
    repeat (times) begin
      @(negedge mclk);
      signal = 1'b1;
      @(negedge mclk);
      signal = 1'b0;
    end
  endtask

  task automatic hwait(input int n);
    repeat (n) @(posedge hclk);
  endtask

  localparam logic [31:0] TIMING0_RESET = 32'h2B1E_0D0D;
  localparam logic [31:0] TIMING1_RESET = 32'h050F_1004;
  localparam logic [31:0] TIMING2_RESET = 32'h0022_0608;
  localparam logic [31:0] REFRESH_RESET = 32'h013B_0DB6;

  task automatic check_defaults(input string what);
    expect_read(12'h000, 32'h444C_0100, what);
    expect_read(12'h004, 32'h3, what);
    expect_read(12'h00C, 32'hFF, what);
    expect_read(12'h010, 32'h0, what);
    expect_read(12'h014, 32'h0, what);
    expect_read(12'h020, TIMING0_RESET, what);
    expect_read(12'h024, TIMING1_RESET, what);
    expect_read(12'h028, TIMING2_RESET, what);
    expect_read(12'h02C, REFRESH_RESET, what);
  endtask

  task automatic check_mclk_defaults(input string what);
    if (way_mask !== 8'hFF || slice_id !== 4'd0 || t_rcd !== 6'd13 || t_rp !== 6'd13 || t_ras !== 6'd30
        || t_rc !== 6'd43 || t_rrd !== 6'd4 || t_faw !== 6'd16 || t_wr !== 6'd15 || t_rtp !== 6'd5
        || t_wtr !== 6'd8 || t_rtw !== 6'd6 || t_wl !== 4'd2 || t_rl !== 4'd2 || t_refi !== 16'd3510
        || t_rfc !== 10'd315)
      fail($sformatf("%s: mclk copy not at defaults", what));
  endtask

  logic [31:0] value;

  initial begin
    hclk_rst_n      = 1'b0;
    mclk_rst_n      = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = '0;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;
    slice_ready     = 1'b0;
    tag_inject_done = 1'b0;
    data_inject_done = 1'b0;
    tag_ce_event    = 1'b0;
    tag_ue_event    = 1'b0;
    tag_error_set   = '0;
    data_ce_event   = 1'b0;
    data_ue_event   = 1'b0;
    data_error_bank = '0;
    hwait(5);
    hclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;

    // reset values, including the first cycle after reset
    check_defaults("after reset");
    expect_read(12'h008, 32'h0, "status after reset");
    for (int i = 0; i < 5; i++) expect_read(12'h040 + 12'(4 * i), 32'h0, "counts after reset");
    if (err_irq) fail("err_irq after reset");
    hwait(10);
    check_mclk_defaults("after reset");

    // ready is copied from mclk
    slice_ready = 1'b1;
    hwait(10);
    expect_read(12'h008, 32'h1, "ready");

    // every writable register, read back at once
    write_read(12'h004, 32'hFFFF_FFF5, 32'h5);
    write_read(12'h00C, 32'h0000_0000, 32'h0);
    write_read(12'h010, 32'h0000_00A7, 32'h7);
    write_read(12'h020, 32'hFFFF_FFFF, 32'h3F3F_3F3F);
    write_read(12'h020, 32'h2C1F_0E0C, 32'h2C1F_0E0C);
    write_read(12'h024, 32'h0610_1105, 32'h0610_1105);
    write_read(12'h028, 32'hFF35_0709, 32'h0035_0709);
    write_read(12'h02C, 32'hFFFF_1234, 32'h03FF_1234);
    write_read(12'h000, 32'h1234_5678, 32'h444C_0100);
    write_read(12'h050, 32'h1234_5678, 32'h0);
    hwait(12);
    if (way_mask !== 8'hFF) fail("way mask 0 not sent as 0xFF");
    if (slice_id !== 4'd7 || t_rcd !== 6'd12 || t_rp !== 6'd14 || t_ras !== 6'd31 || t_rc !== 6'd44
        || t_rrd !== 6'd5 || t_faw !== 6'd17 || t_wr !== 6'd16 || t_rtp !== 6'd6 || t_wtr !== 6'd9
        || t_rtw !== 6'd7 || t_wl !== 4'd5 || t_rl !== 4'd3 || t_refi !== 16'h1234 || t_rfc !== 10'h3FF)
      fail("configuration copy in mclk");
    ahb_write(12'h00C, 32'h0000_0031);
    hwait(12);
    if (way_mask !== 8'h31) fail("way mask copy");
    expect_read(12'h00C, 32'h31, "way mask");

    // error responses: unmapped, unaligned, byte and halfword sizes
    expect_error(12'h018, 1'b0, 3'd2);
    expect_error(12'h030, 1'b1, 3'd2);
    expect_error(12'h022, 1'b0, 3'd2);
    expect_error(12'h004, 1'b1, 3'd0);
    expect_error(12'h004, 1'b0, 3'd1);
    expect_error(12'hFFC, 1'b1, 3'd2);
    expect_read(12'h004, 32'h5, "CTRL after an erroneous write");

    // events: counts, status, ERR_SET and the interrupt
    ahb_write(12'h004, 32'h3);
    tag_error_set = 9'h1A5;
    mclk_pulse(tag_ce_event, 3);
    data_error_bank = 4'd7;
    mclk_pulse(data_ue_event, 2);
    hwait(12);
    expect_read(12'h040, 32'd3, "TAG_CE_COUNT");
    expect_read(12'h044, 32'd0, "TAG_UE_COUNT");
    expect_read(12'h048, 32'd0, "DATA_CE_COUNT");
    expect_read(12'h04C, 32'd2, "DATA_UE_COUNT");
    expect_read(12'h050, {12'd0, 4'd7, 7'd0, 9'h1A5}, "ERR_SET");
    expect_read(12'h008, 32'h1 | 32'h4 | 32'h8, "STATUS events");
    if (!err_irq) fail("err_irq for data_ue");
    ahb_write(12'h008, 32'h4);
    hwait(1);
    if (err_irq) fail("err_irq after clearing data_ue (tag_ce not enabled)");
    expect_read(12'h008, 32'h1 | 32'h8, "STATUS after W1C");
    ahb_write(12'h004, 32'h4);
    hwait(1);
    if (!err_irq) fail("err_irq for tag_ce once enabled");
    ahb_write(12'h008, 32'h1F);
    expect_read(12'h008, 32'h1, "STATUS after clearing all");

    // writing a count clears it, and it counts on from 0
    write_read(12'h040, 32'h0, 32'h0);
    hwait(2);
    expect_read(12'h040, 32'h0, "cleared count");
    hwait(20);
    expect_read(12'h040, 32'h0, "cleared count after settling");
    mclk_pulse(tag_ce_event, 1);
    hwait(12);
    expect_read(12'h040, 32'd1, "count after clear");
    expect_read(12'h04C, 32'd2, "other count untouched");

    // a count saturates
    repeat (65540) begin
      @(negedge mclk);
      tag_ue_event = 1'b1;
    end
    @(negedge mclk);
    tag_ue_event = 1'b0;
    hwait(12);
    expect_read(12'h044, 32'hFFFF, "saturated count");

    // data arm: applied once, clears itself once done
    ahb_write(12'h014, 32'h4);
    hwait(10);
    if (!data_inject_arm || data_inject_double) fail("data arm not in mclk");
    @(negedge mclk);
    data_inject_done = 1'b1;
    @(negedge mclk);
    data_inject_done = 1'b0;
    if (data_inject_arm) fail("data arm not dropped after done");
    hwait(12);
    expect_read(12'h014, 32'h0, "data arm cleared");
    ahb_write(12'h00C, 32'hFF);
    hwait(12);
    if (data_inject_arm) fail("data arm applied twice");

    // tag arm with double, cancelled before use, then armed again
    ahb_write(12'h014, 32'h3);
    hwait(10);
    if (!tag_inject_arm || !tag_inject_double) fail("tag arm not in mclk");
    ahb_write(12'h014, 32'h0);
    hwait(10);
    if (tag_inject_arm) fail("tag arm not cancelled");
    ahb_write(12'h014, 32'h1);
    hwait(10);
    if (!tag_inject_arm || tag_inject_double) fail("tag arm after cancel");

    // mclk reset alone: defaults, then the current values, with the arm sent again
    @(negedge mclk);
    mclk_rst_n = 1'b0;
    repeat (20) @(negedge mclk);
    check_mclk_defaults("during mclk reset");
    ahb_read(12'h008, value);
    if (value[0]) fail("ready during mclk reset");
    mclk_rst_n = 1'b1;
    @(negedge mclk);
    check_mclk_defaults("just after mclk reset");
    hwait(12);
    if (way_mask !== 8'hFF || slice_id !== 4'd7 || t_wl !== 4'd5 || t_refi !== 16'h1234)
      fail("configuration not sent again after mclk reset");
    if (!tag_inject_arm) fail("tag arm not sent again after mclk reset");
    expect_read(12'h044, 32'hFFFF, "count kept across mclk reset");
    expect_read(12'h050, {12'd0, 4'd7, 7'd0, 9'h1A5}, "ERR_SET kept across mclk reset");
    @(negedge mclk);
    tag_inject_done = 1'b1;
    @(negedge mclk);
    tag_inject_done = 1'b0;
    hwait(12);
    expect_read(12'h014, 32'h0, "tag arm cleared");
    mclk_pulse(data_ce_event, 1);

    // An mclk reset must not apply an arm again that was already done and cleared. Make the
    // arm the last copy sent, so mclk takes it once more when its acknowledge resets.
    if (dut.config_request) ahb_write(12'h010, 32'h7);
    hwait(12);
    ahb_write(12'h014, 32'h4);
    hwait(10);
    @(negedge mclk);
    data_inject_done = 1'b1;
    @(negedge mclk);
    data_inject_done = 1'b0;
    hwait(12);
    expect_read(12'h014, 32'h0, "data arm cleared before mclk reset");
    if (!dut.config_request) fail("arm copy is not the held one");
    @(negedge mclk);
    mclk_rst_n = 1'b0;
    repeat (20) @(negedge mclk);
    mclk_rst_n = 1'b1;
    fork
      begin
        repeat (60) begin
          @(negedge mclk);
          if (data_inject_arm) fail("data arm applied again after mclk reset");
        end
      end
    join
    if (t_wl !== 4'd5 || slice_id !== 4'd7) fail("configuration after second mclk reset");
    mclk_pulse(data_ce_event, 1);

    // hclk reset alone: registers at defaults, mclk copy kept until the next write
    @(negedge hclk);
    hclk_rst_n = 1'b0;
    hwait(4);
    @(negedge hclk);
    hclk_rst_n = 1'b1;
    expect_read(12'h004, 32'h3, "CTRL after hclk reset");
    check_defaults("after hclk reset");
    hwait(12);
    for (int i = 0; i < 5; i++) expect_read(12'h040 + 12'(4 * i), 32'h0, "counts after hclk reset");
    if (slice_id !== 4'd7 || t_wl !== 4'd5 || t_refi !== 16'h1234) fail("mclk copy lost on hclk reset");
    if (tag_inject_arm || data_inject_arm) fail("arm after hclk reset");
    ahb_write(12'h010, 32'h2);
    hwait(12);
    if (slice_id !== 4'd2 || t_wl !== 4'd2 || t_refi !== 16'd3510)
      fail("mclk copy after the first write following hclk reset");
    expect_read(12'h048, 32'd0, "count after hclk reset and a copy");
    mclk_pulse(data_ce_event, 1);
    hwait(12);
    expect_read(12'h048, 32'd1, "count after hclk reset and an event");

    // a clear in the same cycle as a captured event keeps that event
    mclk_pulse(tag_ue_event, 1);
    do @(negedge hclk);
    while (dut.u_snap_request_sync.meta == dut.snap_request_sync || dut.snap_counts[1] == 16'd0);
    address_phase(12'h044, 1'b1, 3'd2);
    @(negedge hclk);
    go_idle();
    ahb_hwdata = 32'h0;
    if (!dut.snap_take || !dut.count_write[1]) fail("clear not in the cycle of the capture");
    hwait(16);
    expect_read(12'h044, 32'd1, "event captured with its clear");

    if (errors == 0) begin
      $display("PASS tb_ahb_regs");
    end else begin
      $display("FAIL tb_ahb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
