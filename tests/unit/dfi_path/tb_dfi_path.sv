// Smoke test of dllc_dfi_path: write timing and check bits, poison, injection, read returns with
// corrected and uncorrectable words, headers, and fill copies deferred behind read returns
`timescale 1ns / 1ps

module tb_dfi_path;

  localparam int PAYLOAD_W = 20;

  logic                 mclk = 1'b0;
  logic                 tx_rst_n;
  logic [3:0]           t_wl;
  logic [3:0]           t_rl;
  logic [3:0]           slice_id;
  logic                 data_inject_arm;
  logic                 data_inject_double;
  logic                 data_inject_done;
  logic                 iss_valid;
  logic                 iss_write;
  logic [3:0]           iss_bank;
  logic [PAYLOAD_W-1:0] iss_payload;
  logic [255:0]         dfi_wrdata;
  logic [31:0]          dfi_wrdata_ecc;
  logic                 dfi_wrdata_en;
  logic                 dfi_rddata_en;
  logic [255:0]         dfi_rddata;
  logic [31:0]          dfi_rddata_ecc;
  logic                 dfi_rddata_valid;
  logic                 ib_wen;
  logic [5:0]           ib_waddr;
  logic [255:0]         ib_wdata;
  logic                 ib_ren;
  logic [5:0]           ib_raddr;
  logic [255:0]         ib_rdata;
  logic                 ob_wen;
  logic [5:0]           ob_waddr;
  logic [255:0]         ob_wdata;
  logic                 ob_ren;
  logic [5:0]           ob_raddr;
  logic [255:0]         ob_rdata;
  logic                 rsph_valid;
  logic [13:0]          rsph_data;
  logic                 wbh_valid;
  logic [47:0]          wbh_data;
  logic                 wfree_valid;
  logic [3:0]           wfree_data;
  logic [1:0][32:0]     evict_addr;
  logic                 fill_read_valid;
  logic [3:0]           fill_read_id;
  logic                 evict_read_valid;
  logic                 evict_read_index;
  logic                 data_ce_event;
  logic                 data_ue_event;
  logic [3:0]           data_error_bank;

  always #0.5 mclk = !mclk;

  dllc_dfi_path #(.PAYLOAD_W(PAYLOAD_W)) dut (
    .mclk               (mclk),
    .tx_rst_n           (tx_rst_n),
    .t_wl               (t_wl),
    .t_rl               (t_rl),
    .slice_id           (slice_id),
    .data_inject_arm    (data_inject_arm),
    .data_inject_double (data_inject_double),
    .data_inject_done   (data_inject_done),
    .iss_valid          (iss_valid),
    .iss_write          (iss_write),
    .iss_bank           (iss_bank),
    .iss_payload        (iss_payload),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_wrdata_ecc     (dfi_wrdata_ecc),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata         (dfi_rddata),
    .dfi_rddata_ecc     (dfi_rddata_ecc),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .ib_ren             (ib_ren),
    .ib_raddr           (ib_raddr),
    .ib_rdata           (ib_rdata),
    .ob_wen             (ob_wen),
    .ob_waddr           (ob_waddr),
    .ob_wdata           (ob_wdata),
    .rsph_valid         (rsph_valid),
    .rsph_data          (rsph_data),
    .rsph_ready         (1'b1),
    .wbh_valid          (wbh_valid),
    .wbh_data           (wbh_data),
    .wbh_ready          (1'b1),
    .wfree_valid        (wfree_valid),
    .wfree_data         (wfree_data),
    .wfree_ready        (1'b1),
    .evict_addr         (evict_addr),
    .fill_read_valid    (fill_read_valid),
    .fill_read_id       (fill_read_id),
    .evict_read_valid   (evict_read_valid),
    .evict_read_index   (evict_read_index),
    .data_ce_event      (data_ce_event),
    .data_ue_event      (data_ue_event),
    .data_error_bank    (data_error_bank)
  );

  for (genvar k = 0; k < 4; k++) begin : g_buffers
    dllc_rf_64x64 u_inbound (
      .wclk  (mclk),
      .wen   (ib_wen),
      .waddr (ib_waddr),
      .wdata (ib_wdata[64*k +: 64]),
      .rclk  (mclk),
      .ren   (ib_ren),
      .raddr (ib_raddr),
      .rdata (ib_rdata[64*k +: 64])
    );

    dllc_rf_64x64 u_outbound (
      .wclk  (mclk),
      .wen   (ob_wen),
      .waddr (ob_waddr),
      .wdata (ob_wdata[64*k +: 64]),
      .rclk  (mclk),
      .ren   (ob_ren),
      .raddr (ob_raddr),
      .rdata (ob_rdata[64*k +: 64])
    );
  end

  // reference code, written from the column rule
  function automatic logic [7:0] column(input int index);
    int found;
    found = 0;
    for (int v = 255; v >= 0; v--) begin
      if ($countones(8'(v)) == 3) begin
        if (found == index) return 8'(v);
        found++;
      end
    end
    return 8'(({8'h2F, 8'h2F} << (index - 56)) >> 8);
  endfunction

  function automatic logic [31:0] encode(input logic [255:0] line_beat);
    logic [31:0] check;
    check = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        if (line_beat[64*k + i]) check[8*k +: 8] ^= column(i);
      end
    end
    return check;
  endfunction

  int errors = 0;
  int cycle = 0;

  always @(posedge mclk) cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("FAIL at cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // monitors
  typedef struct {
    int           when;
    logic [255:0] data;
    logic [31:0]  ecc;
  } wr_beat_t;

  wr_beat_t     wr_beats [$];
  int           rden_cycles [$];
  logic [13:0]  rsph_seen [$];
  logic [47:0]  wbh_seen [$];
  logic [3:0]   wfree_seen [$];
  logic [3:0]   fill_seen [$];
  logic         evict_seen [$];
  int           ce_count = 0;
  int           ue_count = 0;
  logic [3:0]   last_bank;
  int           inject_done_count = 0;
  int           copies_deferred = 0;

  always @(posedge mclk) begin
    if (tx_rst_n) begin
      if (dfi_wrdata_en) wr_beats.push_back('{cycle, dfi_wrdata, dfi_wrdata_ecc});
      if (dfi_rddata_en) rden_cycles.push_back(cycle);
      if (rsph_valid) rsph_seen.push_back(rsph_data);
      if (wbh_valid) wbh_seen.push_back(wbh_data);
      if (wfree_valid) wfree_seen.push_back(wfree_data);
      if (fill_read_valid) fill_seen.push_back(fill_read_id);
      if (evict_read_valid) evict_seen.push_back(evict_read_index);
      if (data_ce_event) begin
        ce_count++;
        last_bank = data_error_bank;
      end
      if (data_ue_event) begin
        ue_count++;
        last_bank = data_error_bank;
      end
      if (data_inject_done) inject_done_count++;
      if (dut.copy_valid) copies_deferred++;
    end
  end

  // PHY model: returns the queued beats PHY_DELAY cycles after rddata_en
  int           phy_delay = 3;
  logic [255:0] phy_data [$];
  logic [31:0]  phy_ecc [$];
  bit           phy_pipe [64];

  always @(posedge mclk) begin
    for (int i = 63; i > 0; i--) phy_pipe[i] <= phy_pipe[i-1];
    phy_pipe[0] <= dfi_rddata_en;
  end

  always @(negedge mclk) begin
    dfi_rddata_valid <= 1'b0;
    if (phy_pipe[phy_delay - 1]) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata       <= phy_data.pop_front();
      dfi_rddata_ecc   <= phy_ecc.pop_front();
    end
  end

  // stimulus helpers
  logic [255:0] lines [2][16][2];

  task automatic load_inbound(input bit region, input int slot);
    for (int beat = 0; beat < 2; beat++) begin
      for (int w = 0; w < 8; w++) lines[region][slot][beat][32*w +: 32] = $urandom;
      @(negedge mclk);
      ib_wen   <= 1'b1;
      ib_waddr <= {region, 4'(slot), 1'(beat)};
      ib_wdata <= lines[region][slot][beat];
    end
    @(negedge mclk);
    ib_wen <= 1'b0;
  endtask

  function automatic logic [19:0] write_request(input int wslot);
    return {2'd2, 13'd0, 4'(wslot), 1'b0};
  endfunction

  function automatic logic [19:0] write_fill(input int req, input int oslot, input int fill, input bit poison);
    return {2'd3, 8'(req), 5'(oslot), 4'(fill), poison};
  endfunction

  function automatic logic [19:0] read_respond(input int req, input int oslot);
    return {2'd0, 8'(req), 5'(oslot), 5'd0};
  endfunction

  function automatic logic [19:0] read_writeback(input bit index, input int oslot, input int col);
    return {2'd1, 7'd0, index, 5'(oslot), 5'(col)};
  endfunction

  int issue_cycle;

  task automatic issue(input bit write, input int bank, input logic [19:0] payload);
    @(negedge mclk);
    iss_valid   <= 1'b1;
    iss_write   <= write;
    iss_bank    <= 4'(bank);
    iss_payload <= payload;
    @(posedge mclk);
    issue_cycle = cycle;
    @(negedge mclk);
    iss_valid <= 1'b0;
  endtask

  task automatic idle(input int n);
    repeat (n) @(negedge mclk);
  endtask

  task automatic read_outbound(input int oslot, input int beat, output logic [255:0] value);
    @(negedge mclk);
    ob_ren   <= 1'b1;
    ob_raddr <= {5'(oslot), 1'(beat)};
    @(negedge mclk);
    ob_ren <= 1'b0;
    value = ob_rdata;
  endtask

  task automatic check_outbound(input int oslot, input logic [255:0] beat0, input logic [255:0] beat1,
                                input string what);
    logic [255:0] value;
    read_outbound(oslot, 0, value);
    if (value !== beat0) fail($sformatf("%s: outbound slot %0d beat 0", what, oslot));
    read_outbound(oslot, 1, value);
    if (value !== beat1) fail($sformatf("%s: outbound slot %0d beat 1", what, oslot));
  endtask

  task automatic check_write(input int command_cycle, input logic [255:0] beat0, input logic [255:0] beat1,
                             input logic [31:0] flip, input logic [1:0] injected, input string what);
    wr_beat_t first;
    wr_beat_t second;
    if (wr_beats.size() != 2) begin
      fail($sformatf("%s: %0d write beats", what, wr_beats.size()));
      wr_beats.delete();
      return;
    end
    first = wr_beats.pop_front();
    second = wr_beats.pop_front();
    if (first.when != command_cycle + int'(t_wl) || second.when != first.when + 1)
      fail($sformatf("%s: write beats at %0d, %0d for command at %0d", what, first.when, second.when,
                     command_cycle));
    if (first.data !== (beat0 ^ 256'(injected)) || second.data !== beat1)
      fail($sformatf("%s: write data", what));
    if (first.ecc !== (encode(beat0) ^ flip) || second.ecc !== (encode(beat1) ^ flip))
      fail($sformatf("%s: check bits", what));
  endtask

  // a line for the PHY, with bit errors {beat, word, bit} applied after encoding
  task automatic queue_read(input logic [255:0] beat0, input logic [255:0] beat1,
                            input int flips [$]);
    logic [255:0] data [2];
    logic [31:0]  ecc [2];
    data[0] = beat0;
    data[1] = beat1;
    ecc[0] = encode(beat0);
    ecc[1] = encode(beat1);
    foreach (flips[i]) begin
      int beat;
      int position;
      if (flips[i] < 0) continue;
      beat = flips[i] / 256;
      position = flips[i] % 256;
      data[beat][position] = !data[beat][position];
    end
    for (int b = 0; b < 2; b++) begin
      phy_data.push_back(data[b]);
      phy_ecc.push_back(ecc[b]);
    end
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  logic [255:0] poisoned_data [2];
  logic [31:0]  poisoned_ecc [2];
  logic [255:0] read_lines [10][2];
  int           rden_expect [$];

  initial begin
    tx_rst_n           = 1'b0;
    t_wl               = 4'd2;
    t_rl               = 4'd2;
    slice_id           = 4'd9;
    data_inject_arm    = 1'b0;
    data_inject_double = 1'b0;
    iss_valid          = 1'b0;
    iss_write          = 1'b0;
    iss_bank           = '0;
    iss_payload        = '0;
    ib_wen             = 1'b0;
    ob_ren             = 1'b0;
    dfi_rddata_valid   = 1'b0;
    evict_addr[0]      = {24'hABCDEF, 9'h155};
    evict_addr[1]      = {24'h123456, 9'h0AA};
    idle(5);
    tx_rst_n = 1'b1;
    idle(2);

    // write data timing, wfree
    load_inbound(0, 3);
    load_inbound(0, 4);
    load_inbound(1, 5);
    load_inbound(1, 6);
    issue(1, 1, write_request(3));
    idle(6);
    check_write(issue_cycle, lines[0][3][0], lines[0][3][1], '0, 2'b00, "write request");
    if (wfree_seen.size() != 1 || wfree_seen[0] != 4'd3) fail("wfree of slot 3");
    wfree_seen.delete();

    // poisoned fill: inverted check bits, copy and response
    issue(1, 2, write_fill('h5A, 7, 5, 1'b1));
    idle(6);
    poisoned_data[0] = wr_beats[0].data;
    poisoned_ecc[0]  = wr_beats[0].ecc;
    poisoned_data[1] = wr_beats[1].data;
    poisoned_ecc[1]  = wr_beats[1].ecc;
    check_write(issue_cycle, lines[1][5][0], lines[1][5][1], {4{8'h03}}, 2'b00, "poisoned fill");
    if (rsph_seen.size() != 1 || rsph_seen[0] != {8'h5A, 5'd7, 1'b1}) fail("fill response header");
    if (fill_seen.size() != 1 || fill_seen[0] != 4'd5) fail("fill_read_id");
    if (wfree_seen.size() != 0) fail("wfree on a fill");
    rsph_seen.delete();
    fill_seen.delete();
    check_outbound(7, lines[1][5][0], lines[1][5][1], "fill copy");

    // single and double injection on the next write only
    data_inject_arm = 1'b1;
    issue(1, 3, write_request(4));
    idle(6);
    check_write(issue_cycle, lines[0][4][0], lines[0][4][1], '0, 2'b01, "single injection");
    if (inject_done_count != 1) fail("inject done pulse");
    data_inject_arm = 1'b0;
    issue(1, 3, write_request(4));
    idle(6);
    check_write(issue_cycle, lines[0][4][0], lines[0][4][1], '0, 2'b00, "write after injection");
    data_inject_arm = 1'b1;
    data_inject_double = 1'b1;
    issue(1, 3, write_fill('h21, 8, 6, 1'b0));
    idle(6);
    check_write(issue_cycle, lines[1][6][0], lines[1][6][1], '0, 2'b11, "double injection");
    data_inject_arm = 1'b0;
    data_inject_double = 1'b0;
    if (inject_done_count != 2) fail("second inject done pulse");
    check_outbound(8, lines[1][6][0], lines[1][6][1], "fill copy keeps clean data");
    rsph_seen.delete();
    fill_seen.delete();
    wfree_seen.delete();

    // clean read
    for (int i = 0; i < 10; i++) begin
      read_lines[i][0] = random_beat();
      read_lines[i][1] = random_beat();
    end
    queue_read(read_lines[0][0], read_lines[0][1], '{-1});
    issue(0, 2, read_respond('h11, 9));
    idle(12);
    if (rden_cycles.size() != 2 || rden_cycles[0] != issue_cycle + 2 || rden_cycles[1] != issue_cycle + 3)
      fail("rddata_en timing");
    rden_cycles.delete();
    if (rsph_seen.size() != 1 || rsph_seen[0] != {8'h11, 5'd9, 1'b0}) fail("read response header");
    if (ce_count != 0 || ue_count != 0) fail("events on a clean read");
    check_outbound(9, read_lines[0][0], read_lines[0][1], "clean read");
    rsph_seen.delete();

    // single errors in two words: corrected, counted once
    queue_read(read_lines[1][0], read_lines[1][1], '{5, 256 + 128 + 63});
    issue(0, 6, read_respond('h12, 10));
    idle(12);
    if (ce_count != 1 || ue_count != 0 || last_bank != 4'd6) fail("corrected read events");
    if (rsph_seen.size() != 1 || rsph_seen[0] != {8'h12, 5'd10, 1'b0}) fail("corrected read header");
    check_outbound(10, read_lines[1][0], read_lines[1][1], "corrected read");
    rsph_seen.delete();

    // double error on a victim line: poisoned write-back
    queue_read(read_lines[2][0], read_lines[2][1], '{192 + 1, 192 + 2});
    issue(0, 10, read_writeback(1'b1, 12, 'h13));
    idle(12);
    if (ue_count != 1 || ce_count != 1 || last_bank != 4'd10) fail("uncorrectable read events");
    if (wbh_seen.size() != 1 || wbh_seen[0] != {24'h123456, 9'h0AA, 4'd9, 5'h13, 5'd12, 1'b1})
      fail("write-back header");
    if (evict_seen.size() != 1 || evict_seen[0] != 1'b1) fail("evict_read_index");
    if (rsph_seen.size() != 0) fail("response for a write-back");
    wbh_seen.delete();
    evict_seen.delete();

    // the poisoned fill reads back uncorrectable
    phy_data.push_back(poisoned_data[0]);
    phy_ecc.push_back(poisoned_ecc[0]);
    phy_data.push_back(poisoned_data[1]);
    phy_ecc.push_back(poisoned_ecc[1]);
    issue(0, 4, read_writeback(1'b0, 13, 'h02));
    idle(12);
    if (ue_count != 2) fail("poisoned line not uncorrectable");
    if (wbh_seen.size() != 1 || wbh_seen[0] != {24'hABCDEF, 9'h155, 4'd9, 5'h02, 5'd13, 1'b1})
      fail("poisoned write-back header");
    wbh_seen.delete();
    evict_seen.delete();

    // Read returns meet fill copies. Four reads every other cycle, then four fills after the
    // read-to-write turnaround of 6, with the PHY answering 15 cycles after rddata_en, so the
    // fill lines pass while read beats hold the outbound port and are copied later.
    idle(20);
    phy_delay = 15;
    for (int f = 0; f < 4; f++) load_inbound(1, 8 + f);
    for (int r = 0; r < 4; r++) queue_read(read_lines[r + 3][0], read_lines[r + 3][1], '{r == 2 ? 256 + 7 : -1});
    @(negedge mclk);
    for (int t = 0; t <= 18; t++) begin
      iss_valid <= 1'b0;
      if (t <= 6 && t % 2 == 0) begin
        iss_valid   <= 1'b1;
        iss_write   <= 1'b0;
        iss_bank    <= 4'(t);
        iss_payload <= read_respond('h30 + t / 2, 20 + t / 2);
      end
      if (t >= 12 && t % 2 == 0) begin
        iss_valid   <= 1'b1;
        iss_write   <= 1'b1;
        iss_bank    <= 4'(t);
        iss_payload <= write_fill('h40 + (t - 12) / 2, 24 + (t - 12) / 2, 8 + (t - 12) / 2, 1'b0);
      end
      @(negedge mclk);
    end
    iss_valid <= 1'b0;
    idle(40);
    if (rsph_seen.size() != 8) fail($sformatf("%0d headers after the mixed stream", rsph_seen.size()));
    for (int r = 0; r < 4; r++)
      check_outbound(20 + r, read_lines[r + 3][0], read_lines[r + 3][1], "queued read");
    for (int f = 0; f < 4; f++)
      check_outbound(24 + f, lines[1][8 + f][0], lines[1][8 + f][1], "fill copy beside reads");
    if (dut.copy_need0 != 0 || dut.copy_need1 != 0) fail("fill copies left waiting");
    if (copies_deferred == 0) fail("no fill copy was deferred");
    if (fill_seen.size() != 4) fail("fill_read_valid count in the mixed stream");
    $display("fill beats copied later: %0d", copies_deferred);
    if (ce_count != 2) fail("corrected read in the mixed stream not counted");
    rsph_seen.delete();
    fill_seen.delete();
    wr_beats.delete();
    rden_cycles.delete();

    // random batches: reads and fills in any order, random PHY delay, every slot and header checked
    for (int batch = 0; batch < 12; batch++) begin
      logic [255:0] expect_data [32][2];
      int           kinds [24];
      int           fills;
      int           reads;
      int           gap;
      idle(20);
      phy_delay = $urandom_range(1, 15);
      fills = 0;
      reads = 0;
      for (int m = 0; m < 24; m++) begin
        kinds[m] = $urandom_range(0, 2);
        if (kinds[m] == 1 && fills == 12) kinds[m] = 0;
        if (kinds[m] == 1) begin
          load_inbound(1, fills);
          expect_data[m] = lines[1][fills];
          fills++;
        end else if (kinds[m] == 0) begin
          expect_data[m][0] = random_beat();
          expect_data[m][1] = random_beat();
          queue_read(expect_data[m][0], expect_data[m][1], '{-1});
          reads++;
        end
      end
      copies_deferred = 0;
      fills = 0;
      @(negedge mclk);
      for (int m = 0; m < 24; m++) begin
        iss_valid <= 1'b1;
        iss_bank  <= 4'(m);
        case (kinds[m])
          0: begin
            iss_write   <= 1'b0;
            iss_payload <= read_respond(m, m);
          end
          1: begin
            iss_write   <= 1'b1;
            iss_payload <= write_fill(m, m, fills, 1'b0);
            fills++;
          end
          default: begin
            iss_write   <= 1'b1;
            iss_payload <= write_request(3);
          end
        endcase
        @(negedge mclk);
        iss_valid <= 1'b0;
        gap = $urandom_range(1, 3);
        repeat (gap) @(negedge mclk);
      end
      idle(60);
      if (rsph_seen.size() != 24 - (24 - reads - fills))
        fail($sformatf("batch %0d: %0d headers for %0d reads and %0d fills", batch, rsph_seen.size(), reads, fills));
      foreach (rsph_seen[i]) begin
        int m;
        m = int'(rsph_seen[i][13:6]);
        if (rsph_seen[i][5:1] != 5'(m) || rsph_seen[i][0]) fail($sformatf("batch %0d: header %h", batch, rsph_seen[i]));
      end
      for (int m = 0; m < 24; m++) begin
        if (kinds[m] != 2) check_outbound(m, expect_data[m][0], expect_data[m][1], $sformatf("batch %0d message %0d", batch, m));
      end
      if (fill_seen.size() != fills) fail($sformatf("batch %0d: fill_read_valid count", batch));
      if (dut.copy_need0 != 0 || dut.copy_need1 != 0) fail("fill copies left waiting");
      $display("batch %0d: delay %0d, %0d reads, %0d fills, %0d beats copied later", batch, phy_delay, reads, fills,
               copies_deferred);
      rsph_seen.delete();
      fill_seen.delete();
      wfree_seen.delete();
      wr_beats.delete();
      rden_cycles.delete();
    end

    // longer latencies
    idle(20);
    t_wl = 4'd5;
    t_rl = 4'd7;
    phy_delay = 9;
    idle(2);
    issue(1, 1, write_request(3));
    idle(10);
    check_write(issue_cycle, lines[0][3][0], lines[0][3][1], '0, 2'b00, "write with t_wl 5");
    queue_read(read_lines[8][0], read_lines[8][1], '{-1});
    issue(0, 2, read_respond('h51, 30));
    idle(25);
    if (rden_cycles.size() != 2 || rden_cycles[0] != issue_cycle + 7 || rden_cycles[1] != issue_cycle + 8)
      fail("rddata_en timing with t_rl 7");
    check_outbound(30, read_lines[8][0], read_lines[8][1], "read with t_rl 7");

    if (errors == 0) begin
      $display("PASS tb_dfi_path");
    end else begin
      $display("FAIL tb_dfi_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
