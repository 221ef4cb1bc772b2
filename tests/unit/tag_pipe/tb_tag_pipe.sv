// Smoke test of dllc_tag_pipe with a queue-and-issue model of the scheduler and data path
module tb_tag_pipe;

  localparam int QUEUE_DEPTH = 32;

  localparam logic [1:0] KIND_RESPOND   = 2'd0;
  localparam logic [1:0] KIND_WRITEBACK = 2'd1;
  localparam logic [1:0] KIND_REQUEST   = 2'd2;
  localparam logic [1:0] KIND_FILL      = 2'd3;

  logic        mclk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        sched_ready = 1'b1;
  logic        pipe_ready;
  logic        reqh_valid;
  logic [54:0] reqh_data;
  logic        reqh_ready;
  logic        filln_valid;
  logic [4:0]  filln_data;
  logic        filln_ready;
  logic        ofree_valid;
  logic [4:0]  ofree_data;
  logic        ofree_ready;
  logic [15:0] fill_mask = '0;
  logic        ackh_valid;
  logic [7:0]  ackh_data;
  logic [3:0]  ackh_free = 4'd8;
  logic        mrqh_valid;
  logic [45:0] mrqh_data;
  logic        cq_valid;
  logic        cq_write;
  logic [3:0]  cq_bank;
  logic [7:0]  cq_row;
  logic [4:0]  cq_col;
  logic [19:0] cq_payload;
  logic [6:0]  cq_free;
  logic [8:0]  probe_set;
  logic [7:0]  probe_ways;
  logic        fill_read_valid;
  logic [3:0]  fill_read_id;
  logic [1:0][32:0] evict_addr;
  logic [7:0]  way_mask = 8'hFF;
  logic        tag_inject_arm = 1'b0;
  logic        tag_inject_double = 1'b0;
  logic        tag_inject_done;
  logic        tag_ce_event;
  logic        tag_ue_event;
  logic [8:0]  tag_error_set;

  always #5 mclk = ~mclk;

  dllc_tag_pipe #(.PAYLOAD_W(20)) dut (
    .mclk              (mclk),
    .tx_rst_n          (tx_rst_n),
    .sched_ready       (sched_ready),
    .pipe_ready        (pipe_ready),
    .reqh_valid        (reqh_valid),
    .reqh_data         (reqh_data),
    .reqh_ready        (reqh_ready),
    .filln_valid       (filln_valid),
    .filln_data        (filln_data),
    .filln_ready       (filln_ready),
    .ofree_valid       (ofree_valid),
    .ofree_data        (ofree_data),
    .ofree_ready       (ofree_ready),
    .fill_mask         (fill_mask),
    .ackh_valid        (ackh_valid),
    .ackh_data         (ackh_data),
    .ackh_ready        (1'b1),
    .ackh_free         (ackh_free),
    .mrqh_valid        (mrqh_valid),
    .mrqh_data         (mrqh_data),
    .mrqh_ready        (1'b1),
    .cq_valid          (cq_valid),
    .cq_write          (cq_write),
    .cq_bank           (cq_bank),
    .cq_row            (cq_row),
    .cq_col            (cq_col),
    .cq_payload        (cq_payload),
    .cq_free           (cq_free),
    .probe_set         (probe_set),
    .probe_ways        (probe_ways),
    .fill_read_valid   (fill_read_valid),
    .fill_read_id      (fill_read_id),
    .evict_read_valid  (1'b0),
    .evict_read_index  (1'b0),
    .evict_addr        (evict_addr),
    .way_mask          (way_mask),
    .slice_id          (4'd0),
    .tag_inject_arm    (tag_inject_arm),
    .tag_inject_double (tag_inject_double),
    .tag_inject_done   (tag_inject_done),
    .tag_ce_event      (tag_ce_event),
    .tag_ue_event      (tag_ue_event),
    .tag_error_set     (tag_error_set)
  );

  // logs
  typedef struct {
    int          cycle;
    logic        write;
    logic [3:0]  bank;
    logic [7:0]  row;
    logic [4:0]  col;
    logic [19:0] payload;
  } command_t;

  typedef struct {
    int         cycle;
    logic [7:0] id;
  } ack_t;

  typedef struct {
    int          cycle;
    logic [41:0] line;
    logic [3:0]  id;
  } mrq_t;

  command_t queue[$];
  command_t commands[$];
  ack_t     acks[$];
  mrq_t     mrqs[$];
  int       cycle = 0;
  int       errors = 0;
  int       ce_events = 0;
  int       ue_events = 0;
  bit       hold_issue = 1'b0;

  always @(posedge mclk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // request source
  logic [54:0] requests[$];

  assign reqh_valid = requests.size() != 0;
  assign reqh_data  = reqh_valid ? requests[0] : '0;

  always @(posedge mclk) begin
    if (reqh_valid && reqh_ready) begin
      void'(requests.pop_front());
    end
  end

  function automatic logic [41:0] line_of(input int tag, input int set, input int column);
    return {24'(tag), 9'(set), 4'd0, 5'(column)};
  endfunction

  task automatic send_write(input logic [41:0] line, input logic [7:0] id, input logic [3:0] wslot);
    requests.push_back({1'b1, line, id, wslot});
  endtask

  task automatic send_read(input logic [41:0] line, input logic [7:0] id);
    requests.push_back({1'b0, line, id, 4'd0});
  endtask

  // fill notices and freed slots, delivered one a cycle
  logic [4:0] notices[$];
  int         freed_at[$];
  logic [4:0] freed[$];

  always @(posedge mclk) begin
    if (filln_valid && filln_ready) begin
      void'(notices.pop_front());
    end
    if (ofree_valid && ofree_ready) begin
      void'(freed.pop_front());
      void'(freed_at.pop_front());
    end
  end

  assign filln_valid = notices.size() != 0;
  assign filln_data  = filln_valid ? notices[0] : '0;
  assign ofree_valid = freed.size() != 0 && freed_at[0] <= cycle;
  assign ofree_data  = ofree_valid ? freed[0] : '0;

  // Queue model: one command leaves every other cycle in queue order, and the data path reports
  // fill read-out and frees outbound slots a few cycles later.
  logic [6:0] free_count;
  logic       issue;
  logic [3:0] fill_done_id;
  logic       fill_done;

  assign cq_free = free_count;

  always @(posedge mclk) begin
    if (!tx_rst_n) begin
      free_count <= 7'(QUEUE_DEPTH);
      issue      <= 1'b0;
      fill_done  <= 1'b0;
    end else begin
      command_t entry;
      issue     <= !issue;
      fill_done <= 1'b0;
      if (cq_valid) begin
        entry.cycle   = cycle;
        entry.write   = cq_write;
        entry.bank    = cq_bank;
        entry.row     = cq_row;
        entry.col     = cq_col;
        entry.payload = cq_payload;
        queue.push_back(entry);
        commands.push_back(entry);
        if (free_count == 0) begin
          fail("command queue overflow");
        end
      end
      if (issue && queue.size() != 0 && !hold_issue) begin
        entry = queue.pop_front();
        case (entry.payload[19:18])
          KIND_RESPOND, KIND_WRITEBACK: begin
            freed.push_back(entry.payload[9:5]);
            freed_at.push_back(cycle + 6);
          end
          KIND_FILL: begin
            fill_done    <= 1'b1;
            fill_done_id <= entry.payload[4:1];
            freed.push_back(entry.payload[9:5]);
            freed_at.push_back(cycle + 6);
          end
          default: begin
          end
        endcase
      end
      free_count <= 7'(QUEUE_DEPTH - queue.size());
    end
  end

  assign fill_read_valid = fill_done;
  assign fill_read_id    = fill_done_id;

  // probe of queued commands, answered a cycle later
  always @(posedge mclk) begin
    logic [7:0] ways;
    ways = '0;
    foreach (queue[i]) begin
      if (queue[i].bank == probe_set[3:0] && queue[i].row[4:0] == probe_set[8:4]) begin
        ways[queue[i].row[7:5]] = 1'b1;
      end
    end
    if (cq_valid && cq_bank == probe_set[3:0] && cq_row[4:0] == probe_set[8:4]) begin
      ways[cq_row[7:5]] = 1'b1;
    end
    probe_ways <= ways;
  end

  // acks, memory reads, events
  always @(posedge mclk) begin
    if (tx_rst_n) begin
      if (ackh_valid) begin
        acks.push_back('{cycle, ackh_data});
      end
      if (mrqh_valid) begin
        mrqs.push_back('{cycle, mrqh_data[45:4], mrqh_data[3:0]});
      end
      ce_events += int'(tag_ce_event);
      ue_events += int'(tag_ue_event);
    end
  end

  // helpers for the checks
  task automatic settle(input int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  function automatic int find_command(input logic [1:0] kind, input int set, input int way, input int column,
                                      input int from);
    for (int i = from; i < commands.size(); i++) begin
      if (commands[i].payload[19:18] == kind && commands[i].bank == 4'(set) &&
          commands[i].row == {3'(way), 5'(set >> 4)} && commands[i].col == 5'(column)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int count_kind(input logic [1:0] kind, input int from);
    int n;
    n = 0;
    for (int i = from; i < commands.size(); i++) begin
      n += int'(commands[i].payload[19:18] == kind);
    end
    return n;
  endfunction

  function automatic bit acked(input logic [7:0] id);
    foreach (acks[i]) begin
      if (acks[i].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // tests
  initial begin
    int start;
    int first;
    int second;
    int mark;
    int index;
    logic [3:0] miss_id;

    settle(4);
    tx_rst_n = 1'b1;

    // sweep
    start = cycle;
    while (!pipe_ready && cycle < start + 600) begin
      settle(1);
    end
    if (!pipe_ready) begin
      fail("pipe_ready never rose");
    end else if (cycle - start < 512) begin
      fail($sformatf("sweep took %0d cycles", cycle - start));
    end
    $display("sweep done after %0d cycles", cycle - start);

    // write to an absent sector allocates way 0 of set 5
    mark = commands.size();
    send_write(line_of(24'h1234, 5, 3), 8'd1, 4'd1);
    settle(12);
    index = find_command(KIND_REQUEST, 5, 0, 3, mark);
    if (index < 0) begin
      fail("no WRITE_REQUEST for the allocating write");
    end else if (commands[index].payload[4:1] != 4'd1 || !commands[index].write) begin
      fail("WRITE_REQUEST with the wrong write slot");
    end
    if (!acked(8'd1)) begin
      fail("allocating write not acknowledged");
    end
    if (mrqs.size() != 0) begin
      fail("allocating write sent a memory read");
    end

    // write then read of one invalid line of that sector in consecutive cycles
    mark = commands.size();
    send_write(line_of(24'h1234, 5, 7), 8'd2, 4'd2);
    send_read(line_of(24'h1234, 5, 7), 8'd3);
    settle(14);
    first = find_command(KIND_REQUEST, 5, 0, 7, mark);
    second = find_command(KIND_RESPOND, 5, 0, 7, mark);
    if (first < 0 || second < 0) begin
      fail("write then read of one line did not queue a write and a read hit");
    end else if (second < first) begin
      fail("read queued ahead of the write before it");
    end else if (commands[second].payload[17:10] != 8'd3) begin
      fail("read hit carries the wrong request id");
    end
    if (mrqs.size() != 0) begin
      fail("read after write missed");
    end

    // the same with the read three cycles behind, so that it finds the row in the pending table
    mark = commands.size();
    send_write(line_of(24'h1234, 5, 11), 8'd6, 4'd3);
    settle(3);
    send_read(line_of(24'h1234, 5, 11), 8'd7);
    settle(14);
    first = find_command(KIND_REQUEST, 5, 0, 11, mark);
    second = find_command(KIND_RESPOND, 5, 0, 11, mark);
    if (first < 0 || second < 0 || second < first) begin
      fail("read three cycles behind a write did not hit after it");
    end
    if (mrqs.size() != 0) begin
      fail("read behind a pending write missed");
    end

    // read miss into the present sector, then its fill
    mark = commands.size();
    send_read(line_of(24'h1234, 5, 9), 8'd4);
    settle(10);
    if (mrqs.size() != 1) begin
      fail($sformatf("expected one memory read, saw %0d", mrqs.size()));
    end else begin
      miss_id = mrqs[0].id;
      if (mrqs[0].line != line_of(24'h1234, 5, 9)) begin
        fail("memory read carries the wrong line address");
      end
      notices.push_back({miss_id, 1'b0});
    end
    settle(14);
    index = find_command(KIND_FILL, 5, 0, 9, mark);
    if (index < 0) begin
      fail("no WRITE_FILL for the fill");
    end else if (commands[index].payload[17:10] != 8'd4 || commands[index].payload[4:1] != miss_id) begin
      fail("WRITE_FILL with the wrong request or fill id");
    end
    mark = commands.size();
    send_read(line_of(24'h1234, 5, 9), 8'd5);
    settle(12);
    if (find_command(KIND_RESPOND, 5, 0, 9, mark) < 0) begin
      fail("read after the fill did not hit");
    end

    // fill the other seven ways of set 5 with dirty sectors, then an eighth tag evicts way 0
    for (int t = 1; t < 8; t++) begin
      send_write(line_of(24'h2000 + t, 5, t), 8'(16 + t), 4'(t));
    end
    settle(40);
    begin
      logic [7:0] taken;
      taken = 8'd1;
      for (int t = 1; t < 8; t++) begin
        for (int w = 1; w < 8; w++) begin
          if (find_command(KIND_REQUEST, 5, w, t, 0) >= 0) begin
            if (taken[w]) begin
              fail($sformatf("sector %0d allocated in way %0d, which is taken", t, w));
            end
            taken[w] = 1'b1;
          end
        end
      end
      if (taken != 8'hFF) begin
        fail($sformatf("ways taken %02x after eight allocations", taken));
      end
    end

    // WAY_MASK leaves way 0 as the only victim, with lines 3, 7 and 11 dirty and line 9 clean
    mark = commands.size();
    hold_issue = 1'b1;
    way_mask = 8'h01;
    send_write(line_of(24'h3000, 5, 0), 8'd40, 4'd9);
    settle(30);
    if (count_kind(KIND_WRITEBACK, mark) != 3 || find_command(KIND_WRITEBACK, 5, 0, 3, mark) < 0
        || find_command(KIND_WRITEBACK, 5, 0, 7, mark) < 0 || find_command(KIND_WRITEBACK, 5, 0, 11, mark) < 0) begin
      fail($sformatf("expected write-backs of lines 3, 7 and 11 of way 0, saw %0d write-backs",
                     count_kind(KIND_WRITEBACK, mark)));
    end
    foreach (commands[i]) begin
      if (i >= mark && commands[i].payload[19:18] == KIND_WRITEBACK && commands[i].bank == 4'd5
          && commands[i].row[7:5] != 3'd0) begin
        fail("write-back from the wrong way");
      end
    end
    if (evict_addr[0] != {24'h1234, 9'd5}) begin
      fail("eviction engine shows the wrong victim address");
    end
    if (acked(8'd40)) begin
      fail("write acknowledged before the eviction ended");
    end

    // a read of an evicted line waits with the set
    send_read(line_of(24'h1234, 5, 3), 8'd41);
    settle(20);
    if (mrqs.size() != 1) begin
      fail("read of an evicted line went ahead of the eviction");
    end
    hold_issue = 1'b0;
    settle(60);
    way_mask = 8'hFF;
    index = find_command(KIND_REQUEST, 5, 0, 0, mark);
    if (index < 0 || !acked(8'd40)) begin
      fail("waiting write did not allocate way 0 after the eviction");
    end
    if (mrqs.size() != 2 || mrqs[1].line != line_of(24'h1234, 5, 3)) begin
      fail("read of the evicted line did not miss after the eviction");
    end

    // a single-bit tag error injected at an allocation is corrected on the next lookup
    tag_inject_arm = 1'b1;
    mark = commands.size();
    send_write(line_of(24'h4444, 6, 1), 8'd50, 4'd3);
    settle(12);
    if (!tag_inject_done) begin
      settle(1);
    end
    tag_inject_arm = 1'b0;
    send_read(line_of(24'h4444, 6, 1), 8'd51);
    settle(20);
    if (ce_events != 1 || ue_events != 0) begin
      fail($sformatf("expected one corrected tag, saw %0d corrected and %0d uncorrectable",
                     ce_events, ue_events));
    end
    if (find_command(KIND_RESPOND, 6, 0, 1, mark) < 0) begin
      fail("read after the corrected tag did not hit");
    end

    // a double-bit error leaves only that way out of the match
    tag_inject_arm = 1'b1;
    tag_inject_double = 1'b1;
    send_write(line_of(24'h5555, 6, 2), 8'd52, 4'd4);
    settle(12);
    tag_inject_arm = 1'b0;
    tag_inject_double = 1'b0;
    mark = commands.size();
    send_read(line_of(24'h4444, 6, 1), 8'd53);
    settle(20);
    if (ue_events != 1) begin
      fail($sformatf("expected one uncorrectable tag, saw %0d", ue_events));
    end
    if (tag_error_set != 9'd6) begin
      fail("tag error reported for the wrong set");
    end
    if (find_command(KIND_RESPOND, 6, 0, 1, mark) < 0) begin
      fail("hit in another way was lost to the uncorrectable entry");
    end

    settle(20);
    if (errors == 0) begin
      $display("PASS tag pipeline smoke test, %0d commands", commands.size());
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR timeout");
    $finish;
  end

endmodule
