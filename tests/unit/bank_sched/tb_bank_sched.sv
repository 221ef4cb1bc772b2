// Smoke test of dllc_bank_sched against the DRAM timing rules
module tb_bank_sched;

  localparam int DEPTH = 32;

  // programmed timing
  localparam int T_RCD = 13;
  localparam int T_RP = 13;
  localparam int T_RAS = 30;
  localparam int T_RC = 43;
  localparam int T_RRD = 4;
  localparam int T_FAW = 16;
  localparam int T_WR = 15;
  localparam int T_RTP = 5;
  localparam int T_WTR = 8;
  localparam int T_RTW = 6;
  localparam int T_WL = 2;
  localparam int T_RL = 2;
  localparam int T_RFC = 120;
  localparam int T_WRITE_PRE = T_WL + 2 + T_WR;
  localparam int T_WRITE_READ = T_WL + 2 + T_WTR;
  localparam int T_LONGEST = T_RFC;

  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_ACT = 3'd1;
  localparam logic [2:0] CMD_RD = 3'd2;
  localparam logic [2:0] CMD_WR = 3'd3;
  localparam logic [2:0] CMD_PRE = 3'd4;
  localparam logic [2:0] CMD_PREA = 3'd5;
  localparam logic [2:0] CMD_REF = 3'd6;

  logic        mclk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        dfi_init_complete = 1'b0;
  logic        sched_ready;
  logic [15:0] t_refi = 16'd3510;
  logic [5:0]  t_rcd_dut = 6'(T_RCD);
  logic        cq_valid = 1'b0;
  logic        cq_write = 1'b0;
  logic [3:0]  cq_bank = '0;
  logic [7:0]  cq_row = '0;
  logic [4:0]  cq_col = '0;
  logic [19:0] cq_payload = '0;
  logic [6:0]  cq_free;
  logic [8:0]  probe_set = '0;
  logic [7:0]  probe_ways;
  logic [2:0]  dfi_cmd;
  logic [3:0]  dfi_bank;
  logic [7:0]  dfi_address;
  logic        iss_valid;
  logic        iss_write;
  logic [3:0]  iss_bank;
  logic [19:0] iss_payload;

  always #5 mclk = ~mclk;

  dllc_bank_sched #(.CMD_QUEUE_DEPTH(DEPTH), .PAYLOAD_W(20)) dut (
    .mclk              (mclk),
    .tx_rst_n          (tx_rst_n),
    .dfi_init_complete (dfi_init_complete),
    .sched_ready       (sched_ready),
    .t_rcd             (t_rcd_dut),
    .t_rp              (6'(T_RP)),
    .t_ras             (6'(T_RAS)),
    .t_rc              (6'(T_RC)),
    .t_rrd             (6'(T_RRD)),
    .t_faw             (6'(T_FAW)),
    .t_wr              (6'(T_WR)),
    .t_rtp             (6'(T_RTP)),
    .t_wtr             (6'(T_WTR)),
    .t_rtw             (6'(T_RTW)),
    .t_wl              (4'(T_WL)),
    .t_rl              (4'(T_RL)),
    .t_refi            (t_refi),
    .t_rfc             (10'(T_RFC)),
    .cq_valid          (cq_valid),
    .cq_write          (cq_write),
    .cq_bank           (cq_bank),
    .cq_row            (cq_row),
    .cq_col            (cq_col),
    .cq_payload        (cq_payload),
    .cq_free           (cq_free),
    .probe_set         (probe_set),
    .probe_ways        (probe_ways),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .iss_valid         (iss_valid),
    .iss_write         (iss_write),
    .iss_bank          (iss_bank),
    .iss_payload       (iss_payload)
  );

  // Queued entries of the model, oldest first
  typedef struct {
    logic        write;
    logic [3:0]  bank;
    logic [7:0]  row;
    logic [4:0]  col;
    logic [19:0] payload;
    int          cycle;
  } entry_t;

  entry_t pending[$];

  int cycle = 0;
  int errors = 0;
  int issued = 0;
  int refreshes = 0;
  int ready_cycle = -1;
  int reset_release = 0;
  logic [19:0] next_payload = 20'd1;

  always @(posedge mclk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // DRAM model: bank state and command history, kept across tx_rst_n
  bit  bank_open [16];
  int  bank_row [16];
  int  last_act [16];
  int  last_pre [16];
  int  last_rd [16];
  int  last_wr [16];
  int  last_col_any = -1000;
  int  last_rd_any = -1000;
  int  last_wr_any = -1000;
  int  last_ref = -1000;
  int  act_times[$];
  bit  prea_since_reset = 1'b0;
  int  prea_cycle = -1000;

  initial begin
    for (int b = 0; b < 16; b++) begin
      bank_open[b] = 1'b0;
      last_act[b] = -1000;
      last_pre[b] = -1000;
      last_rd[b] = -1000;
      last_wr[b] = -1000;
    end
  end

  task automatic check_pre(input int b);
    if (cycle - last_act[b] < T_RAS) fail($sformatf("ACT to PRE bank %0d after %0d", b, cycle - last_act[b]));
    if (cycle - last_rd[b] < T_RTP) fail($sformatf("RD to PRE bank %0d after %0d", b, cycle - last_rd[b]));
    if (cycle - last_wr[b] < T_WRITE_PRE) fail($sformatf("WR to PRE bank %0d after %0d", b, cycle - last_wr[b]));
    bank_open[b] = 1'b0;
    last_pre[b] = cycle;
  endtask

  task automatic check_column(input bit write);
    int b;
    int found;
    b = dfi_bank;
    if (!bank_open[b]) fail($sformatf("column to closed bank %0d", b));
    if (cycle - last_act[b] < T_RCD) fail($sformatf("ACT to column bank %0d after %0d", b, cycle - last_act[b]));
    if (cycle - last_col_any < 2) fail($sformatf("column to column after %0d", cycle - last_col_any));
    if (!write && cycle - last_wr_any < T_WRITE_READ) fail($sformatf("WR to RD after %0d", cycle - last_wr_any));
    if (write && cycle - last_rd_any < T_RTW) fail($sformatf("RD to WR after %0d", cycle - last_rd_any));
    if (dfi_address[7:5] != 3'd0) fail("column address above bit 4");
    if (!iss_valid || iss_write != write || iss_bank != dfi_bank) fail("issue outputs not aligned with the column command");
    found = -1;
    foreach (pending[i]) begin
      if (found < 0 && pending[i].payload == iss_payload) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("payload %0h not queued", iss_payload));
    end else begin
      entry_t e;
      e = pending[found];
      if (e.bank != dfi_bank || e.row != 8'(bank_row[b]) || e.col != dfi_address[4:0] || e.write != write) begin
        fail($sformatf("payload %0h issued to the wrong place", iss_payload));
      end
      for (int i = 0; i < found; i++) begin
        if (pending[i].bank == e.bank && pending[i].row == e.row && pending[i].col == e.col) begin
          fail($sformatf("payload %0h overtook %0h at the same location", e.payload, pending[i].payload));
        end
      end
      pending.delete(found);
      issued++;
    end
    last_col_any = cycle;
    if (write) begin
      last_wr[b] = cycle;
      last_wr_any = cycle;
    end else begin
      last_rd[b] = cycle;
      last_rd_any = cycle;
    end
  endtask

  always @(negedge mclk) begin
    if (dfi_cmd != CMD_NOP) begin
      if (!dfi_init_complete) fail("command before init complete");
      if (cycle - last_ref < T_RFC) fail($sformatf("REF to command after %0d", cycle - last_ref));
    end
    if (iss_valid && dfi_cmd != CMD_RD && dfi_cmd != CMD_WR) fail("iss_valid without a column command");
    if (dfi_cmd != CMD_NOP && dfi_cmd != CMD_PREA && !prea_since_reset) fail("command before the reset precharge");
    case (dfi_cmd)
      CMD_ACT: begin
        int b;
        b = dfi_bank;
        if (bank_open[b]) fail($sformatf("ACT to open bank %0d", b));
        if (cycle - last_act[b] < T_RC) fail($sformatf("ACT to ACT bank %0d after %0d", b, cycle - last_act[b]));
        if (cycle - last_pre[b] < T_RP) fail($sformatf("PRE to ACT bank %0d after %0d", b, cycle - last_pre[b]));
        if (act_times.size() > 0 && cycle - act_times[$] < T_RRD) fail($sformatf("ACT to ACT after %0d", cycle - act_times[$]));
        if (act_times.size() >= 4 && cycle - act_times[act_times.size() - 4] < T_FAW) fail("five activates in t_faw");
        act_times.push_back(cycle);
        if (act_times.size() > 4) begin
          void'(act_times.pop_front());
        end
        bank_open[b] = 1'b1;
        bank_row[b] = dfi_address;
        last_act[b] = cycle;
      end
      CMD_RD: begin
        check_column(1'b0);
      end
      CMD_WR: begin
        check_column(1'b1);
      end
      CMD_PRE: begin
        if (!bank_open[dfi_bank]) fail($sformatf("PRE to closed bank %0d", dfi_bank));
        check_pre(dfi_bank);
      end
      CMD_PREA: begin
        if (!prea_since_reset && cycle - reset_release < T_LONGEST) fail("reset precharge before the longest bank timing");
        for (int b = 0; b < 16; b++) begin
          check_pre(b);
        end
        prea_since_reset = 1'b1;
        prea_cycle = cycle;
      end
      CMD_REF: begin
        for (int b = 0; b < 16; b++) begin
          if (bank_open[b]) fail($sformatf("REF with bank %0d open", b));
          if (cycle - last_pre[b] < T_RP) fail($sformatf("PRE to REF bank %0d after %0d", b, cycle - last_pre[b]));
        end
        last_ref = cycle;
        refreshes++;
      end
      CMD_NOP: begin
      end
      default: begin
        fail($sformatf("reserved command %0d", dfi_cmd));
      end
    endcase
    if (sched_ready && ready_cycle < 0) begin
      ready_cycle = cycle;
      if (!prea_since_reset) fail("ready before the reset precharge");
    end
  end

  // Insertion driver
  task automatic insert(input bit write, input int bank, input int row, input int col);
    @(negedge mclk);
    while (cq_free == '0) begin
      cq_valid = 1'b0;
      @(negedge mclk);
    end
    cq_valid = 1'b1;
    cq_write = write;
    cq_bank = 4'(bank);
    cq_row = 8'(row);
    cq_col = 5'(col);
    cq_payload = next_payload;
    pending.push_back('{write, 4'(bank), 8'(row), 5'(col), next_payload, cycle});
    next_payload = next_payload + 20'd1;
  endtask

  task automatic idle(input int cycles);
    @(negedge mclk);
    cq_valid = 1'b0;
    repeat (cycles) @(negedge mclk);
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    idle(1);
    while (pending.size() != 0 && cycle - start < limit) begin
      @(negedge mclk);
    end
    if (pending.size() != 0) fail($sformatf("%0d entries never issued", pending.size()));
  endtask

  task automatic tx_reset();
    @(negedge mclk);
    cq_valid = 1'b0;
    tx_rst_n = 1'b0;
    repeat (16) @(negedge mclk);
    tx_rst_n = 1'b1;
    reset_release = cycle;
    prea_since_reset = 1'b0;
    ready_cycle = -1;
    pending.delete();
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(3));
      end
      insert($urandom_range(1), $urandom_range(15), $urandom_range(3), $urandom_range(7));
    end
  endtask

  int latency_cycle;
  int latency_seen;
  int ref_start;

  initial begin
    if ($test$plusargs("mutant")) begin
      t_rcd_dut = 6'(T_RCD - 3);
    end

    // reset and initial precharge
    repeat (20) @(negedge mclk);
    tx_rst_n = 1'b1;
    reset_release = cycle;
    repeat (200) @(negedge mclk);
    dfi_init_complete = 1'b1;
    wait (sched_ready);
    @(negedge mclk);
    #1;
    if (prea_cycle < 0 || ready_cycle + 2 - prea_cycle < T_RP) fail("ready too early after the reset precharge");
    $display("reset precharge at cycle %0d, ready at %0d", prea_cycle, ready_cycle);

    // reads to several banks
    for (int b = 0; b < 8; b++) begin
      insert(1'b0, b, 5, b);
    end
    for (int b = 0; b < 8; b++) begin
      insert(1'b0, b, 5, b + 8);
    end
    drain(400);
    $display("reads to eight banks done at cycle %0d", cycle);

    // a row hit enters and reaches the PHY two cycles later
    idle(20);
    insert(1'b0, 3, 5, 20);
    latency_cycle = cycle;
    idle(0);
    latency_seen = -1;
    repeat (6) begin
      if (dfi_cmd == CMD_RD && iss_payload == next_payload - 20'd1) begin
        latency_seen = cycle - latency_cycle;
      end
      @(negedge mclk);
    end
    if (latency_seen != 2) fail($sformatf("row hit reached the PHY after %0d cycles, not 2", latency_seen));
    drain(100);

    // row conflict in one bank, then write and read of one location
    insert(1'b0, 2, 9, 1);
    insert(1'b1, 2, 5, 2);
    insert(1'b0, 2, 9, 3);
    insert(1'b1, 6, 7, 4);
    insert(1'b0, 6, 7, 4);
    insert(1'b1, 6, 7, 4);
    insert(1'b0, 6, 7, 4);
    drain(600);
    $display("row conflict and same-location order done at cycle %0d", cycle);

    // mixed traffic with frequent refresh
    t_refi = 16'd500;
    random_traffic(1500);
    drain(3000);
    $display("mixed traffic done at cycle %0d, %0d refreshes", cycle, refreshes);

    // an empty queue lets the owed refreshes go
    ref_start = refreshes;
    idle(2000);
    if (refreshes - ref_start < 3) fail($sformatf("only %0d refreshes in 2000 idle cycles", refreshes - ref_start));

    // transaction reset with rows open in the DRAM
    random_traffic(40);
    tx_reset();
    repeat (50) @(negedge mclk);
    wait (sched_ready);
    @(negedge mclk);
    #1;
    $display("second reset precharge at cycle %0d, ready at %0d", prea_cycle, ready_cycle);
    random_traffic(300);
    drain(2000);

    if (refreshes < (cycle - 2000) / 500 - 8) fail($sformatf("only %0d refreshes", refreshes));
    $display("issued %0d columns, %0d refreshes, %0d cycles", issued, refreshes, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
