// Smoke test of dllc_mesh_port with behavioural crossing FIFOs and the register-file model
`timescale 1ns / 1ps
module tb_mesh_port;

  logic         uclk = 1'b0;
  logic         link_rst_n;
  logic         tx_rst_n;
  logic         ready;

  logic         mesh_req_valid;
  logic         mesh_req_opcode;
  logic [41:0]  mesh_req_addr;
  logic [7:0]   mesh_req_id;
  logic [255:0] mesh_req_data;
  logic         mesh_req_last;
  logic         mesh_req_credit;

  logic         mesh_rsp_valid;
  logic         mesh_rsp_opcode;
  logic [7:0]   mesh_rsp_id;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_last;
  logic         mesh_rsp_poison;
  logic         mesh_rsp_credit;

  logic         mesh_fill_valid;
  logic [3:0]   mesh_fill_id;
  logic [255:0] mesh_fill_data;
  logic         mesh_fill_last;
  logic         mesh_fill_poison;
  logic         mesh_fill_credit;

  logic         mesh_mrq_valid;
  logic         mesh_mrq_opcode;
  logic [41:0]  mesh_mrq_addr;
  logic [3:0]   mesh_mrq_id;
  logic [255:0] mesh_mrq_data;
  logic         mesh_mrq_last;
  logic         mesh_mrq_poison;
  logic         mesh_mrq_credit;

  logic         ib_wen;
  logic [5:0]   ib_waddr;
  logic [255:0] ib_wdata;
  logic         ob_ren;
  logic [5:0]   ob_raddr;
  logic [255:0] ob_rdata;
  logic         ob_wen;
  logic [5:0]   ob_waddr;
  logic [255:0] ob_wdata;

  logic         reqh_valid;
  logic [54:0]  reqh_data;
  logic         filln_valid;
  logic [4:0]   filln_data;
  logic         wfree_valid;
  logic [3:0]   wfree_data;
  logic         wfree_ready;
  logic         ofree_valid;
  logic [4:0]   ofree_data;
  logic         ackh_valid;
  logic [7:0]   ackh_data;
  logic         ackh_ready;
  logic         rsph_valid;
  logic [13:0]  rsph_data;
  logic         rsph_ready;
  logic         mrqh_valid;
  logic [45:0]  mrqh_data;
  logic         mrqh_ready;
  logic         wbh_valid;
  logic [47:0]  wbh_data;
  logic         wbh_ready;
  logic [15:0]  fill_mask;

  always #0.45 uclk = ~uclk;

  dllc_mesh_port dut (
    .uclk             (uclk),
    .link_rst_n       (link_rst_n),
    .tx_rst_n         (tx_rst_n),
    .ready            (ready),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_last    (mesh_req_last),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_data    (mesh_rsp_data),
    .mesh_rsp_last    (mesh_rsp_last),
    .mesh_rsp_poison  (mesh_rsp_poison),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_fill_valid  (mesh_fill_valid),
    .mesh_fill_id     (mesh_fill_id),
    .mesh_fill_data   (mesh_fill_data),
    .mesh_fill_last   (mesh_fill_last),
    .mesh_fill_poison (mesh_fill_poison),
    .mesh_fill_credit (mesh_fill_credit),
    .mesh_mrq_valid   (mesh_mrq_valid),
    .mesh_mrq_opcode  (mesh_mrq_opcode),
    .mesh_mrq_addr    (mesh_mrq_addr),
    .mesh_mrq_id      (mesh_mrq_id),
    .mesh_mrq_data    (mesh_mrq_data),
    .mesh_mrq_last    (mesh_mrq_last),
    .mesh_mrq_poison  (mesh_mrq_poison),
    .mesh_mrq_credit  (mesh_mrq_credit),
    .ib_wen           (ib_wen),
    .ib_waddr         (ib_waddr),
    .ib_wdata         (ib_wdata),
    .ob_ren           (ob_ren),
    .ob_raddr         (ob_raddr),
    .ob_rdata         (ob_rdata),
    .reqh_valid       (reqh_valid),
    .reqh_data        (reqh_data),
    .reqh_ready       (1'b1),
    .filln_valid      (filln_valid),
    .filln_data       (filln_data),
    .filln_ready      (1'b1),
    .wfree_valid      (wfree_valid),
    .wfree_data       (wfree_data),
    .wfree_ready      (wfree_ready),
    .ofree_valid      (ofree_valid),
    .ofree_data       (ofree_data),
    .ofree_ready      (1'b1),
    .ackh_valid       (ackh_valid),
    .ackh_data        (ackh_data),
    .ackh_ready       (ackh_ready),
    .rsph_valid       (rsph_valid),
    .rsph_data        (rsph_data),
    .rsph_ready       (rsph_ready),
    .mrqh_valid       (mrqh_valid),
    .mrqh_data        (mrqh_data),
    .mrqh_ready       (mrqh_ready),
    .wbh_valid        (wbh_valid),
    .wbh_data         (wbh_data),
    .wbh_ready        (wbh_ready),
    .fill_mask        (fill_mask)
  );

  // outbound buffer, written by the bench in place of the data path
  for (genvar k = 0; k < 4; k++) begin : g_outbound
    dllc_rf_64x64 u_buffer (
      .wclk  (uclk),
      .wen   (ob_wen),
      .waddr (ob_waddr),
      .wdata (ob_wdata[64*k +: 64]),
      .rclk  (uclk),
      .ren   (ob_ren),
      .raddr (ob_raddr),
      .rdata (ob_rdata[64*k +: 64])
    );
  end

  // inbound buffer as seen by the bench
  logic [255:0] inbound [64];
  bit           inbound_written [64];
  int           inbound_writes = 0;

  always @(posedge uclk) begin
    if (ib_wen) begin
      inbound[ib_waddr]         <= ib_wdata;
      inbound_written[ib_waddr] <= 1'b1;
      inbound_writes            <= inbound_writes + 1;
    end
  end

  // crossing FIFO sinks
  logic [54:0] reqh_seen [$];
  logic [4:0]  filln_seen [$];
  logic [4:0]  ofree_seen [$];

  always @(posedge uclk) begin
    if (reqh_valid) begin
      reqh_seen.push_back(reqh_data);
    end
    if (filln_valid) begin
      filln_seen.push_back(filln_data);
    end
    if (ofree_valid) begin
      ofree_seen.push_back(ofree_data);
    end
  end

  // crossing FIFO sources, emptied by the transaction reset like the real read sides
  logic [7:0]  ackh_queue [$];
  logic [13:0] rsph_queue [$];
  logic [45:0] mrqh_queue [$];
  logic [47:0] wbh_queue [$];
  logic [3:0]  wfree_queue [$];

  always @(posedge uclk) begin
    if (!tx_rst_n) begin
      ackh_queue.delete();
      rsph_queue.delete();
      mrqh_queue.delete();
      wbh_queue.delete();
      wfree_queue.delete();
      ackh_valid  <= 1'b0;
      rsph_valid  <= 1'b0;
      mrqh_valid  <= 1'b0;
      wbh_valid   <= 1'b0;
      wfree_valid <= 1'b0;
    end else begin
      if (!ackh_valid || ackh_ready) begin
        ackh_valid <= (ackh_queue.size() != 0);
        if (ackh_queue.size() != 0) ackh_data <= ackh_queue.pop_front();
      end
      if (!rsph_valid || rsph_ready) begin
        rsph_valid <= (rsph_queue.size() != 0);
        if (rsph_queue.size() != 0) rsph_data <= rsph_queue.pop_front();
      end
      if (!mrqh_valid || mrqh_ready) begin
        mrqh_valid <= (mrqh_queue.size() != 0);
        if (mrqh_queue.size() != 0) mrqh_data <= mrqh_queue.pop_front();
      end
      if (!wbh_valid || wbh_ready) begin
        wbh_valid <= (wbh_queue.size() != 0);
        if (wbh_queue.size() != 0) wbh_data <= wbh_queue.pop_front();
      end
      if (!wfree_valid || wfree_ready) begin
        wfree_valid <= (wfree_queue.size() != 0);
        if (wfree_queue.size() != 0) wfree_data <= wfree_queue.pop_front();
      end
    end
  end

  // outbound mesh: beats recorded, credits returned one a cycle unless held
  typedef struct packed {
    logic         opcode;
    logic [41:0]  addr;
    logic [7:0]   id;
    logic [255:0] data;
    logic         last;
    logic         poison;
  } beat_t;

  beat_t rsp_beats [$];
  beat_t mrq_beats [$];
  bit    rsp_hold = 1'b0;
  int    rsp_owed = 0;
  int    mrq_owed = 0;
  int    errors = 0;

  always @(posedge uclk) begin
    if (mesh_rsp_valid) begin
      rsp_beats.push_back({mesh_rsp_opcode, 42'd0, mesh_rsp_id, mesh_rsp_data, mesh_rsp_last, mesh_rsp_poison});
      rsp_owed = rsp_owed + 1;
    end
    if (mesh_mrq_valid) begin
      mrq_beats.push_back({mesh_mrq_opcode, mesh_mrq_addr, 4'd0, mesh_mrq_id, mesh_mrq_data, mesh_mrq_last,
                           mesh_mrq_poison});
      mrq_owed = mrq_owed + 1;
    end
    if (rsp_owed > 4 || mrq_owed > 4) begin
      $display("ERROR: outbound beat sent without credit (rsp %0d, mrq %0d)", rsp_owed, mrq_owed);
      errors++;
    end
    mesh_rsp_credit <= !rsp_hold && rsp_owed > 0;
    if (!rsp_hold && rsp_owed > 0) rsp_owed = rsp_owed - 1;
    mesh_mrq_credit <= mrq_owed > 0;
    if (mrq_owed > 0) mrq_owed = mrq_owed - 1;
  end

  // inbound mesh senders, called and driven on the falling edge
  int req_sent = 0;
  int req_returned = 0;
  int fill_sent = 0;
  int fill_returned = 0;

  always @(posedge uclk) begin
    if (mesh_req_valid) req_sent++;
    if (mesh_req_credit) req_returned++;
    if (mesh_fill_valid) fill_sent++;
    if (mesh_fill_credit) fill_returned++;
  end

  task automatic req_beat(input logic opcode, input logic [41:0] addr, input logic [7:0] id,
                          input logic last, input logic [255:0] data);
    while (req_sent - req_returned >= 4) @(negedge uclk);
    mesh_req_valid  = 1'b1;
    mesh_req_opcode = opcode;
    mesh_req_addr   = addr;
    mesh_req_id     = id;
    mesh_req_last   = last;
    mesh_req_data   = data;
    @(negedge uclk);
    mesh_req_valid  = 1'b0;
  endtask

  task automatic fill_beat(input logic [3:0] id, input logic poison, input logic last,
                           input logic [255:0] data);
    while (fill_sent - fill_returned >= 4) @(negedge uclk);
    mesh_fill_valid  = 1'b1;
    mesh_fill_id     = id;
    mesh_fill_poison = poison;
    mesh_fill_last   = last;
    mesh_fill_data   = data;
    @(negedge uclk);
    mesh_fill_valid  = 1'b0;
  endtask

  task automatic buffer_write(input logic [5:0] address, input logic [255:0] data);
    ob_wen   = 1'b1;
    ob_waddr = address;
    ob_wdata = data;
    @(negedge uclk);
    ob_wen   = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge uclk);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  function automatic logic [255:0] pattern(input int seed);
    return {8{32'(seed * 32'h9E37_79B9 + 32'h1234_5678)}};
  endfunction

  function automatic logic [54:0] header(input logic opcode, input logic [41:0] addr,
                                         input logic [7:0] id, input logic [3:0] slot);
    return {opcode, addr, id, slot};
  endfunction

  // A plusarg spoils one expected value, to show that the checks can fail.
  bit mutate;
  int reqh_mark;
  int filln_mark;
  int ofree_mark;
  int rsp_mark;
  int writes_mark;
  realtime start_time;

  initial begin
    mutate          = $test$plusargs("mutate");
    link_rst_n      = 1'b0;
    tx_rst_n        = 1'b0;
    ready           = 1'b0;
    mesh_req_valid  = 1'b0;
    mesh_fill_valid = 1'b0;
    ob_wen          = 1'b0;
    wait_cycles(6);
    link_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    wait_cycles(3);

    // beats within credit are held while the slice is not ready
    req_beat(1'b0, 42'h0AA_5555_1234, 8'h20, 1'b1, '0);
    wait_cycles(8);
    check(reqh_seen.size() == 0 && req_returned == 0, "request passed on before ready");
    ready = 1'b1;

    buffer_write({5'd3, 1'b0}, pattern(30));
    buffer_write({5'd3, 1'b1}, pattern(31));
    buffer_write({5'd7, 1'b0}, pattern(70));
    buffer_write({5'd7, 1'b1}, pattern(71));

    // write and read requests
    req_beat(1'b1, 42'h123_4567_89AB, 8'h21, 1'b0, pattern(1));
    req_beat(1'b1, 42'h123_4567_89AB, 8'h21, 1'b1, pattern(2));
    req_beat(1'b0, 42'h001_0000_0040, 8'h22, 1'b1, '0);
    req_beat(1'b1, 42'h3FF_0000_0001, 8'h23, 1'b0, pattern(3));
    req_beat(1'b1, 42'h3FF_0000_0001, 8'h23, 1'b1, pattern(4));
    wait_cycles(10);
    check(reqh_seen.size() == 4, $sformatf("request headers %0d, expected 4", reqh_seen.size()));
    check(reqh_seen[0] == header(1'b0, 42'h0AA_5555_1234, 8'h20, reqh_seen[0][3:0]), "held read header");
    check(reqh_seen[1] == header(1'b1, 42'h123_4567_89AB, 8'h21, 4'd0), "write header, slot 0");
    check(reqh_seen[2][54:4] == header(1'b0, 42'h001_0000_0040, 8'h22, 4'd0) >> 4, "read header");
    check(reqh_seen[3] == header(1'b1, 42'h3FF_0000_0001, 8'h23, 4'd1), "second write header, slot 1");
    check(inbound[{1'b0, 4'd0, 1'b0}] == (mutate ? pattern(9) : pattern(1)), "write 0x21 beat 0 in slot 0");
    check(inbound[{1'b0, 4'd0, 1'b1}] == pattern(2), "write 0x21 beat 1 in slot 0");
    check(inbound[{1'b0, 4'd1, 1'b0}] == pattern(3), "write 0x23 beat 0 in slot 1");
    check(inbound[{1'b0, 4'd1, 1'b1}] == pattern(4), "write 0x23 beat 1 in slot 1");
    check(req_returned == 6, $sformatf("request credits %0d, expected 6", req_returned));

    // a freed slot is reused
    wfree_queue.push_back(4'd0);
    wait_cycles(3);
    req_beat(1'b1, 42'h000_0000_0100, 8'h24, 1'b0, pattern(5));
    req_beat(1'b1, 42'h000_0000_0100, 8'h24, 1'b1, pattern(6));
    wait_cycles(8);
    check(reqh_seen.size() == 5 && reqh_seen[4] == header(1'b1, 42'h000_0000_0100, 8'h24, 4'd0),
          "write 0x24 reuses slot 0");

    // memory read and its fill
    mrqh_queue.push_back({42'h155_0000_0ABC, 4'd5});
    wait_cycles(8);
    check(mrq_beats.size() == 1, "one memory read");
    check(mrq_beats[0] == {1'b0, 42'h155_0000_0ABC, 8'd5, 256'd0, 1'b1, 1'b0}, "memory read beat");
    fill_beat(4'd5, 1'b1, 1'b0, pattern(50));
    fill_beat(4'd5, 1'b1, 1'b1, pattern(51));
    wait_cycles(8);
    check(inbound[{1'b1, 4'd5, 1'b0}] == pattern(50) && inbound[{1'b1, 4'd5, 1'b1}] == pattern(51),
          "fill 5 in its slot");
    check(filln_seen.size() == 1 && filln_seen[0] == {4'd5, 1'b1}, "fill notice 5 with poison");
    check(fill_returned == 2 && fill_mask == '0, "fill credits and mask");

    // write ack, data response and write-back, both links on the buffer port
    ackh_queue.push_back(8'h21);
    rsph_queue.push_back({8'h22, 5'd3, 1'b0});
    wbh_queue.push_back({42'h2BC_DEF0_1234, 5'd7, 1'b1});
    wait_cycles(16);
    check(rsp_beats.size() == 3, $sformatf("response beats %0d, expected 3", rsp_beats.size()));
    if (rsp_beats.size() == 3) begin
      int data_at;
      data_at = (rsp_beats[0].opcode == 1'b1) ? 1 : 0;
      check(rsp_beats[data_at ? 0 : 2] == {1'b1, 42'd0, 8'h21, 256'd0, 1'b1, 1'b0}, "write ack beat");
      check(rsp_beats[data_at] == {1'b0, 42'd0, 8'h22, pattern(30), 1'b0, 1'b0}, "data response beat 0");
      check(rsp_beats[data_at + 1] == {1'b0, 42'd0, 8'h22, pattern(31), 1'b1, 1'b0}, "data response beat 1");
    end
    check(mrq_beats.size() == 3, "write-back beats");
    if (mrq_beats.size() == 3) begin
      check(mrq_beats[1] == {1'b1, 42'h2BC_DEF0_1234, 8'd0, pattern(70), 1'b0, 1'b1}, "write-back beat 0");
      check(mrq_beats[2] == {1'b1, 42'h2BC_DEF0_1234, 8'd0, pattern(71), 1'b1, 1'b1}, "write-back beat 1");
    end
    check(ofree_seen.size() == 2 && (5'd3 inside {ofree_seen}) && (5'd7 inside {ofree_seen}),
          "slots 3 and 7 freed");

    // back-to-back reads and writes
    reqh_mark = reqh_seen.size();
    start_time = $time;
    for (int i = 0; i < 8; i++) begin
      req_beat(1'b0, 42'(i), 8'h60 + 8'(i), 1'b1, '0);
    end
    for (int i = 0; i < 4; i++) begin
      wfree_queue.push_back(4'(i));
      req_beat(1'b1, 42'(i), 8'h70 + 8'(i), 1'b0, pattern(700 + 2 * i));
      req_beat(1'b1, 42'(i), 8'h70 + 8'(i), 1'b1, pattern(701 + 2 * i));
    end
    while (reqh_seen.size() < reqh_mark + 12 && $time < start_time + 60.0) @(negedge uclk);
    $display("INFO 8 reads and 4 writes in %0d cycles", int'(($time - start_time) / 0.9));
    check(reqh_seen.size() == reqh_mark + 12 && $time - start_time < 25 * 0.9,
          "16 request beats pass within 25 cycles");

    // Set up a cut in each direction: the response link holds one credit for a two-beat
    // response, write 0x30 has sent beat 0, fill 10 has sent beat 0 and read 9 is outstanding.
    rsp_hold = 1'b1;
    ackh_queue.push_back(8'h41);
    ackh_queue.push_back(8'h42);
    ackh_queue.push_back(8'h43);
    wait_cycles(10);
    rsph_queue.push_back({8'h44, 5'd3, 1'b0});
    mrqh_queue.push_back({42'h100_0000_0009, 4'd9});
    mrqh_queue.push_back({42'h100_0000_000A, 4'd10});
    req_beat(1'b1, 42'h000_0000_0300, 8'h30, 1'b0, pattern(300));
    wait_cycles(8);
    fill_beat(4'd10, 1'b0, 1'b0, pattern(100));
    wait_cycles(6);
    check(inbound_written[{1'b1, 4'd10, 1'b0}], "fill 10 beat 0 written before the cut");
    check(!inbound_written[{1'b1, 4'd10, 1'b1}], "fill 10 beat 1 not yet written");
    rsp_mark    = rsp_beats.size();
    reqh_mark   = reqh_seen.size();
    filln_mark  = filln_seen.size();
    ofree_mark  = ofree_seen.size();
    check(rsp_mark == 7 && rsp_beats[6] == {1'b0, 42'd0, 8'h44, pattern(30), 1'b0, 1'b0},
          "response 0x44 stopped after beat 0");

    // transaction reset in mid-message
    tx_rst_n = 1'b0;
    ready    = 1'b0;
    wait_cycles(4);
    check(fill_mask == 16'h0600, $sformatf("fill mask %h, expected 0600", fill_mask));
    req_beat(1'b1, 42'h000_0000_0300, 8'h30, 1'b1, pattern(301));
    rsp_hold = 1'b0;
    writes_mark = inbound_writes;
    fill_beat(4'd10, 1'b0, 1'b1, pattern(101));
    wait_cycles(6);
    tx_rst_n = 1'b1;
    wait_cycles(6);
    ready = 1'b1;
    fill_beat(4'd9, 1'b0, 1'b0, pattern(90));
    fill_beat(4'd9, 1'b0, 1'b1, pattern(91));
    req_beat(1'b0, 42'h000_0000_0310, 8'h31, 1'b1, '0);
    req_beat(1'b1, 42'h000_0000_0320, 8'h32, 1'b0, pattern(320));
    req_beat(1'b1, 42'h000_0000_0320, 8'h32, 1'b1, pattern(321));
    wait_cycles(12);

    check(rsp_beats.size() == rsp_mark + 1, "one beat finishes the cut response");
    if (rsp_beats.size() == rsp_mark + 1) begin
      check(rsp_beats[rsp_mark] == {1'b0, 42'd0, 8'h44, 256'd0, 1'b1, 1'b1},
            "finishing beat has last, poison and zero data");
    end
    check(ofree_seen.size() == ofree_mark, "no slot freed for the cut response");
    check(reqh_seen.size() == reqh_mark + 2, $sformatf("headers after the cut %0d, expected 2",
                                                       reqh_seen.size() - reqh_mark));
    if (reqh_seen.size() == reqh_mark + 2) begin
      check(reqh_seen[reqh_mark][54:4] == header(1'b0, 42'h000_0000_0310, 8'h31, 4'd0) >> 4,
            "read 0x31 after the cut");
      check(reqh_seen[reqh_mark + 1] == header(1'b1, 42'h000_0000_0320, 8'h32, 4'd0),
            "write 0x32 takes slot 0 from the new free list");
    end
    check(inbound_writes == writes_mark + 2, "only write 0x32 reaches the inbound buffer");
    check(!inbound_written[{1'b1, 4'd10, 1'b1}] && !inbound_written[{1'b1, 4'd9, 1'b0}],
          "masked fill beats discarded");
    check(filln_seen.size() == filln_mark, "no fill notice for masked fills");
    check(fill_mask == '0, "mask cleared by the last beats");
    check(req_returned == req_sent && fill_returned == fill_sent, "every inbound credit returned");

    if (errors == 0) begin
      $display("PASS mesh_port smoke test");
    end else begin
      $fatal(1, "FAIL mesh_port smoke test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "FAIL mesh_port smoke test, timeout");
  end

endmodule
