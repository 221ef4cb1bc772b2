// Tag pipeline of the slice. Each cycle P0 picks one pass (the sweep, a pending row write, a
// fill, a replay or a new request), and the pass reads the tag, state and RRIP arrays in P1,
// meets the pending rows and the tag check in P2, is decided in P3 and queues its command in P4.
// A request that cannot finish is squashed in P3 and waits in the replay queue, so the pipeline
// never stalls and every pass reaches P4 exactly four cycles after P0.
module dllc_tag_pipe #(
  parameter int PAYLOAD_W = 20
) (
  input  logic                 mclk,
  input  logic                 tx_rst_n,
  input  logic                 sched_ready,
  output logic                 pipe_ready,

  // request headers {opcode, line address, id, write slot}
  input  logic                 reqh_valid,
  input  logic [54:0]          reqh_data,
  output logic                 reqh_ready,

  // fill notices {id, poison}
  input  logic                 filln_valid,
  input  logic [4:0]           filln_data,
  output logic                 filln_ready,

  // freed outbound slots
  input  logic                 ofree_valid,
  input  logic [4:0]           ofree_data,
  output logic                 ofree_ready,

  // pending-fill mask, synchronized
  input  logic [15:0]          fill_mask,

  // write acks {id}
  output logic                 ackh_valid,
  output logic [7:0]           ackh_data,
  input  logic                 ackh_ready,
  input  logic [3:0]           ackh_free,

  // memory reads {line address, miss id}
  output logic                 mrqh_valid,
  output logic [45:0]          mrqh_data,
  input  logic                 mrqh_ready,

  // command queue insertion
  output logic                 cq_valid,
  output logic                 cq_write,
  output logic [3:0]           cq_bank,
  output logic [7:0]           cq_row,
  output logic [4:0]           cq_col,
  output logic [PAYLOAD_W-1:0] cq_payload,
  input  logic [6:0]           cq_free,

  // ways of one set with a command queued
  output logic [8:0]           probe_set,
  input  logic [7:0]           probe_ways,

  // completion events from the data path
  input  logic                 fill_read_valid,
  input  logic [3:0]           fill_read_id,
  input  logic                 evict_read_valid,
  input  logic                 evict_read_index,
  output logic [1:0][32:0]     evict_addr,

  // configuration
  input  logic [7:0]           way_mask,
  input  logic [3:0]           slice_id,
  input  logic                 tag_inject_arm,
  input  logic                 tag_inject_double,
  output logic                 tag_inject_done,

  // error events
  output logic                 tag_ce_event,
  output logic                 tag_ue_event,
  output logic [8:0]           tag_error_set
);

  localparam logic [1:0] KIND_RESPOND   = 2'd0;
  localparam logic [1:0] KIND_WRITEBACK = 2'd1;
  localparam logic [1:0] KIND_REQUEST   = 2'd2;
  localparam logic [1:0] KIND_FILL      = 2'd3;

  localparam logic [1:0] WAIT_NONE     = 2'd0;
  localparam logic [1:0] WAIT_MISS     = 2'd1;
  localparam logic [1:0] WAIT_EVICT    = 2'd2;
  localparam logic [1:0] WAIT_RESOURCE = 2'd3;

  // One pass through the pipeline. A fill carries its miss id in wslot, and its set and column
  // in line.
  typedef struct packed {
    logic        fill;
    logic        write;
    logic [41:0] line;
    logic [7:0]  req_id;
    logic [3:0]  wslot;
    logic        replay;
    logic [2:0]  slot;
    logic        corrected;
    logic [2:0]  way;
    logic        poison;
  } pass_t;

  // The write-back address comes from evict_addr and SLICE_ID in the data path, and an eviction
  // ends on the returned outbound slots, not on the read-out count.
  logic unused_inputs;
  assign unused_inputs = ^{slice_id, evict_read_valid, evict_read_index};

  // arrays

  logic [7:0]   tag_addr;
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [127:0] tag_wdata [4];
  logic [127:0] tag_rdata [4];
  logic [7:0]   state_addr;
  logic [7:0]   state_ce;
  logic [7:0]   state_we;
  logic [127:0] state_wdata [8];
  logic [127:0] state_rdata [8];
  logic         rrip_wen;
  logic [6:0]   rrip_waddr;
  logic [63:0]  rrip_wdata;
  logic [63:0]  rrip_wmask;
  logic         rrip_ren;
  logic [6:0]   rrip_raddr;
  logic [63:0]  rrip_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_tag
    dllc_sram_256x128 u_tag (
      .clk   (mclk),
      .ce    (tag_ce[m]),
      .we    (tag_we[m]),
      .addr  (tag_addr),
      .wdata (tag_wdata[m]),
      .rdata (tag_rdata[m])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_state
    dllc_sram_256x128 u_state (
      .clk   (mclk),
      .ce    (state_ce[m]),
      .we    (state_we[m]),
      .addr  (state_addr),
      .wdata (state_wdata[m]),
      .rdata (state_rdata[m])
    );
  end

  dllc_rf_128x64 u_rrip (
    .wclk  (mclk),
    .wen   (rrip_wen),
    .waddr (rrip_waddr),
    .wdata (rrip_wdata),
    .wmask (rrip_wmask),
    .rclk  (mclk),
    .ren   (rrip_ren),
    .raddr (rrip_raddr),
    .rdata (rrip_rdata)
  );

  // stage registers

  logic  p1_valid;
  pass_t p1;
  logic  p2_valid;
  pass_t p2;
  logic  p3_valid;
  pass_t p3;

  logic [8:0] p2_set;
  logic [8:0] p3_set;
  logic [4:0] p2_column;
  logic [4:0] p3_column;

  // macro data of the pass in P2
  logic [255:0]      p2_tag_raw;
  logic [3:0][127:0] p2_state_raw;
  logic [15:0]       p2_rrpv;

  assign p2_set    = p2.line[17:9];
  assign p3_set    = p3.line[17:9];
  assign p2_column = p2.line[4:0];
  assign p3_column = p3.line[4:0];

  // what the pass in P4 queued and posted
  logic [8:0]  p4_set;
  logic        p4_post_tag;
  logic        p4_post_state;
  logic [1:0]  p4_state_macro;
  logic        p4_cmd;
  logic        p4_cmd_write;
  logic [1:0]  p4_kind;
  logic [2:0]  p4_way;
  logic [4:0]  p4_column;
  logic [7:0]  p4_req_id;
  logic [3:0]  p4_wslot;
  logic        p4_poison;
  logic        p4_ack;
  logic        p4_mrq;
  logic [41:0] p4_line;
  logic [3:0]  p4_miss_id;
  logic        p4_rrip;
  logic [15:0] p4_rrpv;

  // sweep

  logic       sweeping;
  logic [8:0] sweep_set;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      sweeping   <= 1'b1;
      sweep_set  <= '0;
      pipe_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 9'd1;
      if (sweep_set == 9'd511) begin
        sweeping   <= 1'b0;
        pipe_ready <= 1'b1;
      end
    end
  end

  // miss tracking, pending rows, replay queue

  // P3 results, driven further down
  logic        miss_start;
  logic [2:0]  miss_way;
  logic        evict_start;
  logic [2:0]  victim_way;
  logic [23:0] victim_tag;
  logic [31:0] victim_lines;
  logic        evict_new_engine;
  logic        fill_commit;
  logic        fill_retry;
  logic [1:0]  post_tag;
  logic        post_repair;
  logic [255:0] post_tag_row;
  logic        post_state;
  logic [1:0]  state_macro;
  logic [127:0] post_state_row;
  logic        replay_push;
  logic        replay_park;
  logic        replay_retire;
  logic [1:0]  wait_reason;
  logic [3:0]  wait_arg;
  logic        wait_corrected;

  // tracker
  logic        line_missing;
  logic [3:0]  line_miss_id;
  logic [7:0]  miss_ways;
  logic        set_evicting;
  logic        set_evict_engine;
  logic        miss_free;
  logic        engine_free;
  logic [5:0]  slot_count;
  logic [3:0]  miss_new_id;
  logic        fill_ready;
  logic [3:0]  fill_id;
  logic [8:0]  fill_set;
  logic [4:0]  fill_column;
  logic [2:0]  fill_way;
  logic [7:0]  fill_req_id;
  logic        fill_poison;
  logic        take_fill;
  logic        slot_take;
  logic [4:0]  slot_next;
  logic        evict_cmd_valid;
  logic        evict_cmd_engine;
  logic [8:0]  evict_cmd_set;
  logic [2:0]  evict_cmd_way;
  logic [4:0]  evict_cmd_column;
  logic        evict_take;
  logic [6:0]  evict_reserved;
  logic [15:0] miss_active;
  logic [1:0]  evict_active;

  dllc_miss_track u_miss_track (
    .mclk             (mclk),
    .tx_rst_n         (tx_rst_n),
    .filln_valid      (filln_valid),
    .filln_data       (filln_data),
    .filln_ready      (filln_ready),
    .fill_read_valid  (fill_read_valid),
    .fill_read_id     (fill_read_id),
    .fill_mask        (fill_mask),
    .ofree_valid      (ofree_valid),
    .ofree_data       (ofree_data),
    .ofree_ready      (ofree_ready),
    .check_set        (p3_set),
    .check_column     (p3_column),
    .line_missing     (line_missing),
    .line_miss_id     (line_miss_id),
    .ways_set         (p2_set),
    .miss_ways        (miss_ways),
    .set_evicting     (set_evicting),
    .set_evict_engine (set_evict_engine),
    .miss_free        (miss_free),
    .engine_free      (engine_free),
    .slot_count       (slot_count),
    .miss_start       (miss_start),
    .miss_way         (miss_way),
    .miss_req_id      (p3.req_id),
    .miss_new_id      (miss_new_id),
    .evict_start      (evict_start),
    .evict_way        (victim_way),
    .evict_tag        (victim_tag),
    .evict_lines      (victim_lines),
    .evict_new_engine (evict_new_engine),
    .fill_done        (fill_commit),
    .fill_retry       (fill_retry),
    .fill_done_id     (p3.wslot),
    .fill_ready       (fill_ready),
    .fill_id          (fill_id),
    .fill_set         (fill_set),
    .fill_column      (fill_column),
    .fill_way         (fill_way),
    .fill_req_id      (fill_req_id),
    .fill_poison      (fill_poison),
    .fill_take        (take_fill),
    .slot_take        (slot_take),
    .slot_next        (slot_next),
    .evict_cmd_valid  (evict_cmd_valid),
    .evict_cmd_engine (evict_cmd_engine),
    .evict_cmd_set    (evict_cmd_set),
    .evict_cmd_way    (evict_cmd_way),
    .evict_cmd_column (evict_cmd_column),
    .evict_cmd_take   (evict_take),
    .evict_reserved   (evict_reserved),
    .miss_active      (miss_active),
    .evict_active     (evict_active),
    .evict_addr       (evict_addr)
  );

  // pending rows
  logic [2:0]        table_free;
  logic [1:0]        tag_open;
  logic [3:0]        state_open;
  logic [255:0]      tag_row2;
  logic [3:0][3:0]   state_pick2;
  logic [3:0][1:0]   pending_line_valid;
  logic [3:0][1:0]   pending_dirty_any;
  logic [3:0]        read_pick;
  logic [127:0]      pending_row;
  logic              slot_idle;
  logic              update_valid;
  logic [8:0]        update_set;
  logic              update_tag;
  logic [1:0]        update_macro;
  logic [127:0]      update_row;

  dllc_tag_pending u_pending (
    .mclk             (mclk),
    .tx_rst_n         (tx_rst_n),
    .post_set         (p3_set),
    .post_tag         (post_tag),
    .post_repair      (post_repair),
    .post_tag_row     (post_tag_row),
    .post_state       (post_state),
    .post_state_macro (state_macro),
    .post_state_row   (post_state_row),
    .free_count       (table_free),
    .tag_open         (tag_open),
    .state_open       (state_open),
    .lookup_set       (p2_set),
    .lookup_column    (p2_column),
    .macro_tag_row    (p2_tag_raw),
    .tag_row          (tag_row2),
    .state_pick       (state_pick2),
    .state_line_valid (pending_line_valid),
    .state_dirty_any  (pending_dirty_any),
    .read_pick        (read_pick),
    .read_row         (pending_row),
    .hold             (sweeping),
    .slot_idle        (slot_idle),
    .write_valid      (update_valid),
    .write_set        (update_set),
    .write_tag        (update_tag),
    .write_macro      (update_macro),
    .write_row        (update_row)
  );

  // replay queue
  logic        line_waiting;
  logic        replay_ready;
  logic [2:0]  replay_slot;
  logic [54:0] replay_request;
  logic        replay_corrected;
  logic        take_replay;
  logic [3:0]  replay_free;
  logic [2:0]  retry_count;

  // Resource waits retry every eight cycles, since a way can also free up through the queue.
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      retry_count <= '0;
    end else begin
      retry_count <= retry_count + 3'd1;
    end
  end

  dllc_tag_replay u_replay (
    .mclk            (mclk),
    .tx_rst_n        (tx_rst_n),
    .check_line      ({p3.line[41:18], p3_set, p3_column}),
    .line_waiting    (line_waiting),
    .push            (replay_push),
    .push_request    ({p3.write, p3.line, p3.req_id, p3.wslot}),
    .park            (replay_park),
    .retire          (replay_retire),
    .back_slot       (p3.slot),
    .reason          (wait_reason),
    .reason_arg      (wait_arg),
    .corrected       (wait_corrected),
    .miss_active     (miss_active),
    .evict_active    (evict_active),
    .retry_tick      (retry_count == '0),
    .ready_valid     (replay_ready),
    .ready_slot      (replay_slot),
    .ready_request   (replay_request),
    .ready_corrected (replay_corrected),
    .take            (take_replay),
    .free_count      (replay_free)
  );

  // P0 arbitrate

  // passes in P1 to P4 that may still queue a command, ack a write or enter the replay queue
  logic [2:0] passes_ahead;
  logic [2:0] passes_p1_p3;
  logic [2:0] writes_ahead;
  logic [2:0] new_ahead;

  always_comb begin
    passes_p1_p3 = 3'(p1_valid) + 3'(p2_valid) + 3'(p3_valid);
    passes_ahead = passes_p1_p3 + 3'(p4_cmd);
    writes_ahead = 3'(p1_valid && !p1.fill && p1.write) + 3'(p2_valid && !p2.fill && p2.write)
                   + 3'(p3_valid && !p3.fill && p3.write) + 3'(p4_ack);
    new_ahead    = 3'(p1_valid && !p1.fill && !p1.replay) + 3'(p2_valid && !p2.fill && !p2.replay)
                   + 3'(p3_valid && !p3.fill && !p3.replay);
  end

  // An engine that waits for a free queue port holds back new requests until P4 runs empty.
  logic [1:0] evict_wait;
  logic       evict_starved;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      evict_wait <= '0;
    end else if (!evict_cmd_valid || evict_take) begin
      evict_wait <= '0;
    end else if (evict_wait != 2'd3) begin
      evict_wait <= evict_wait + 2'd1;
    end
  end

  assign evict_starved = evict_wait == 2'd3;

  logic open_gate;
  logic queue_room;
  logic ack_room;
  logic replay_room;
  logic take_new;
  logic p0_valid;
  pass_t p0;

  assign open_gate   = pipe_ready && sched_ready && !update_valid;
  assign queue_room  = {1'b0, cq_free} >= 8'(evict_reserved) + 8'(passes_ahead) + 8'd1;
  assign ack_room    = ackh_free > 4'(writes_ahead);
  assign replay_room = replay_free > 4'(new_ahead);

  assign take_fill   = open_gate && queue_room && fill_ready;
  assign take_replay = open_gate && queue_room && !fill_ready && replay_ready
                       && (!replay_request[54] || ack_room);
  assign take_new    = open_gate && queue_room && !fill_ready && !take_replay && reqh_valid
                       && (!reqh_data[54] || ack_room) && replay_room && !evict_starved;
  assign p0_valid    = take_fill || take_replay || take_new;
  assign reqh_ready  = take_new;

  // the pending table takes the next slot when nothing else is waiting for it
  assign slot_idle = !fill_ready && !replay_ready && !reqh_valid;

  logic [54:0] request_in;

  assign request_in = take_replay ? replay_request : reqh_data;

  always_comb begin
    p0.fill      = take_fill;
    p0.write     = !take_fill && request_in[54];
    p0.line      = take_fill ? {24'd0, fill_set, 4'd0, fill_column} : request_in[53:12];
    p0.req_id    = take_fill ? fill_req_id : request_in[11:4];
    p0.wslot     = take_fill ? fill_id : request_in[3:0];
    p0.replay    = take_replay;
    p0.slot      = replay_slot;
    p0.corrected = take_replay && replay_corrected;
    p0.way       = fill_way;
    p0.poison    = fill_poison;
  end

  // Macro ports for the sweep, a row write or a read. The sweep writes zero rows, which is what
  // the pending table drives while it is empty.
  logic [8:0] p0_set;
  logic [8:0] macro_set;
  logic       tag_write;
  logic       state_write;

  assign p0_set      = p0.line[17:9];
  assign macro_set   = sweeping ? sweep_set : update_valid ? update_set : p0_set;
  assign tag_write   = sweeping || (update_valid && update_tag);
  assign state_write = sweeping || (update_valid && !update_tag);
  assign tag_addr    = macro_set[7:0];
  assign state_addr  = macro_set[7:0];

  for (genvar m = 0; m < 4; m++) begin : g_tag_port
    logic pair;
    logic chosen;
    assign pair         = macro_set[8] == 1'(m / 2);
    assign chosen       = sweeping || update_macro[0] == 1'(m % 2);
    assign tag_we[m]    = pair && tag_write && chosen;
    assign tag_ce[m]    = pair && ((tag_write && chosen) || (p0_valid && !take_fill));
    assign tag_wdata[m] = update_row;
  end

  for (genvar m = 0; m < 8; m++) begin : g_state_port
    logic group;
    logic chosen;
    assign group          = macro_set[8] == 1'(m / 4);
    assign chosen         = sweeping || update_macro == 2'(m % 4);
    assign state_we[m]    = group && state_write && chosen;
    assign state_ce[m]    = group && ((state_write && chosen) || p0_valid);
    assign state_wdata[m] = update_row[127:0];
  end

  // RRIP read by lookups, written by P4 and the sweep
  logic [1:0] rrip_field;

  assign rrip_ren   = p0_valid && !take_fill;
  assign rrip_raddr = p0_set[8:2];
  assign rrip_field = sweeping ? sweep_set[1:0] : p4_set[1:0];
  assign rrip_wen   = sweeping || p4_rrip;
  assign rrip_waddr = sweeping ? sweep_set[8:2] : p4_set[8:2];
  assign rrip_wdata = sweeping ? '1 : {4{p4_rrpv}};
  assign rrip_wmask = 64'hFFFF << (16 * rrip_field);

  // A read at the edge of a P4 write to the same set returns the old field, so the last write is
  // kept a cycle and compared in P1, away from the arbitration. The sweep ends before P0 takes
  // its first lookup and needs no such copy.
  logic        rrip_last_valid;
  logic [8:0]  rrip_last_set;
  logic [15:0] rrip_last_rrpv;

  always_ff @(posedge mclk) begin
    rrip_last_valid <= p4_rrip;
    if (p4_rrip) begin
      rrip_last_set  <= p4_set;
      rrip_last_rrpv <= p4_rrpv;
    end
  end

  // P1 read

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge mclk) begin
    p1 <= p0;
    p2 <= p1;
    p3 <= p2;
  end

  // macro data registered next to each macro
  logic              p1_upper;
  logic [1:0]        p1_field;
  logic [8:0]        p1_set;
  logic [15:0]       rrpv1;

  assign p1_upper = p1.line[17];
  assign p1_field = p1.line[10:9];
  assign p1_set   = p1.line[17:9];

  // newest RRIP field: the P4 write now, then the write at the read edge, then the file
  always_comb begin
    if (p4_rrip && p4_set == p1_set) begin
      rrpv1 = p4_rrpv;
    end else if (rrip_last_valid && rrip_last_set == p1_set) begin
      rrpv1 = rrip_last_rrpv;
    end else begin
      rrpv1 = rrip_rdata[16*p1_field +: 16];
    end
  end

  always_ff @(posedge mclk) begin
    if (p1_valid && !p1.fill) begin
      p2_tag_raw <= p1_upper ? {tag_rdata[3], tag_rdata[2]} : {tag_rdata[1], tag_rdata[0]};
      p2_rrpv    <= rrpv1;
    end
    if (p1_valid) begin
      for (int k = 0; k < 4; k++) begin
        p2_state_raw[k] <= p1_upper ? state_rdata[4+k] : state_rdata[k];
      end
    end
  end

  // P2 check

  logic [7:0][5:0] syndrome2;
  logic [7:0]      match2;
  logic [7:0]      line_valid2;
  logic [7:0]      dirty_any2;
  logic [31:0]     new_entry2;

  for (genvar w = 0; w < 8; w++) begin : g_check
    dllc_secded32_syndrome u_syndrome (
      .entry    (tag_row2[32*w +: 32]),
      .syndrome (syndrome2[w])
    );

    // raw compare of valid and tag, qualified by the syndrome in P3
    assign match2[w] = tag_row2[32*w +: 25] == {1'b1, p2.line[41:18]};

    // line bits from the macro row, or from the pending row that replaces it
    logic [63:0] half;
    logic        forwarded;
    assign half           = p2_state_raw[w/2][64*(w%2) +: 64];
    assign forwarded      = |state_pick2[w/2];
    assign line_valid2[w] = forwarded ? pending_line_valid[w/2][w%2] : half[{1'b0, p2_column}];
    assign dirty_any2[w]  = forwarded ? pending_dirty_any[w/2][w%2] : |(half[63:32] & half[31:0]);
  end

  dllc_secded32_encode u_new_entry (
    .data  ({2'b01, p2.line[41:18]}),
    .entry (new_entry2)
  );

  assign probe_set = p2_set;

  // RRIP field with the P4 write to the same set merged
  logic [15:0] rrpv2;

  assign rrpv2 = (p4_rrip && p4_set == p2_set) ? p4_rrpv : p2_rrpv;

  // P3 inputs
  logic [255:0]      p3_tag_row;
  logic [3:0][127:0] p3_state_row;
  logic [3:0][3:0]   p3_state_pick;
  logic [7:0][5:0]   p3_syndrome;
  logic [7:0]        p3_match;
  logic [7:0]        p3_line_valid;
  logic [7:0]        p3_dirty_any;
  logic [15:0]       p3_rrpv;
  logic [31:0]       p3_new_entry;
  logic [7:0]        p3_miss_ways;

  always_ff @(posedge mclk) begin
    if (p2_valid) begin
      p3_tag_row    <= tag_row2;
      p3_state_row  <= p2_state_raw;
      p3_state_pick <= state_pick2;
      p3_syndrome   <= syndrome2;
      p3_match      <= match2;
      p3_line_valid <= line_valid2;
      p3_dirty_any  <= dirty_any2;
      p3_rrpv       <= rrpv2;
      p3_new_entry  <= new_entry2;
      p3_miss_ways  <= miss_ways;
    end
  end

  // P3 decide

  // The pass in P4 posted its rows at the end of the last cycle, after this pass left P2. Its
  // state row replaces ours here, as does the RRIP field it writes at the end of this cycle. A
  // tag row it posted for our set sends a lookup round again, which is rare and keeps the compare
  // out of this stage. The RRIP select is registered with the outcome of that pass to keep the
  // victim search behind a single 2:1 mux.
  logic [127:0] last_state_row;
  logic [1:0]   last_dirty_any;
  logic         same_set_ahead;
  logic         ahead_tag;
  logic         ahead_state;
  logic [7:0]   ahead_way;
  logic         rrip_ahead;

  always_ff @(posedge mclk) begin
    same_set_ahead <= p3_valid && p3_set == p2_set;
  end

  // dirty summary of the P4 pass's row, reduced from the row rather than registered with it
  assign last_dirty_any = {|(last_state_row[127:96] & last_state_row[95:64]),
                           |(last_state_row[63:32] & last_state_row[31:0])};

  assign ahead_tag      = same_set_ahead && p4_post_tag;
  assign ahead_state    = same_set_ahead && p4_post_state;
  assign ahead_way      = (same_set_ahead && (p4_cmd || p4_mrq)) ? (8'd1 << p4_way) : '0;

  logic [7:0] line_valid3;
  logic [7:0] dirty_any3;

  always_comb begin
    line_valid3 = p3_line_valid;
    dirty_any3  = p3_dirty_any;
    if (ahead_state) begin
      for (int j = 0; j < 2; j++) begin
        line_valid3[2*p4_state_macro + j] = last_state_row[64*j + int'(p3_column)];
        dirty_any3[2*p4_state_macro + j]  = last_dirty_any[j];
      end
    end
  end

  // tag errors
  logic         lookup;
  logic [7:0]   error;
  logic [7:0]   single;
  logic         repair;
  logic [255:0] corrected_row;

  assign lookup = p3_valid && !p3.fill;

  for (genvar w = 0; w < 8; w++) begin : g_error
    assign error[w]  = |p3_syndrome[w];
    assign single[w] = p3_syndrome[w][5];

    dllc_secded32_correct u_correct (
      .entry     (p3_tag_row[32*w +: 32]),
      .syndrome  (p3_syndrome[w]),
      .corrected (corrected_row[32*w +: 32])
    );
  end

  // A single-bit error squashes a first pass so the compare never trusts a flipped bit. Double
  // errors, and anything still wrong on the replay, leave the match in this pass.
  assign repair = lookup && !ahead_tag && !p3.corrected && |single;

  // hit
  logic [7:0] tag_valid;
  logic [7:0] hits;
  logic       hit;
  logic [2:0] hit_way;
  logic       hit_line_valid;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tag_valid[w] = p3_tag_row[32*w + 24] && !error[w];
    end
    hits    = p3_match & ~error;
    hit     = |hits;
    hit_way = '0;
    for (int w = 0; w < 8; w++) begin
      if (hits[w]) begin
        hit_way = hit_way | 3'(w);
      end
    end
    hit_line_valid = |(hits & line_valid3);
  end

  // lowest set bit, from a parallel prefix rather than a borrow chain
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    for (int i = 0; i < 8; i++) begin
      below     = (8)'((1 << i) - 1);
      lowest[i] = bits[i] && !(|(bits & below));
    end
  endfunction

  // Victim, the lowest eligible invalid way or else the lowest with the largest RRPV. Each RRPV
  // level has its own lowest-way search, and the largest level present only selects among their
  // results. This keeps the maximum out of series with the search.
  logic [7:0]      eligible;
  logic [7:0]      empty_ways;
  logic [7:0][1:0] rrpv;
  logic [1:0]      rrpv_max;
  logic [3:0]      rrpv_seen;
  logic [3:0][7:0] level_ways;
  logic [3:0][7:0] level_lowest;
  logic [7:0]      victim_hot;
  logic            victim_found;
  logic            victim_dirty;

  always_comb begin
    eligible   = way_mask & ~p3_miss_ways & ~probe_ways & ~ahead_way;
    empty_ways = eligible & ~tag_valid;
    rrpv       = rrip_ahead ? p4_rrpv : p3_rrpv;
    for (int v = 0; v < 4; v++) begin
      for (int w = 0; w < 8; w++) begin
        level_ways[v][w] = eligible[w] && rrpv[w] == 2'(v);
      end
      rrpv_seen[v]    = |level_ways[v];
      level_lowest[v] = lowest(level_ways[v]);
    end
    rrpv_max = rrpv_seen[3] ? 2'd3 : rrpv_seen[2] ? 2'd2 : rrpv_seen[1] ? 2'd1 : 2'd0;
    if (|empty_ways) begin
      victim_hot = lowest(empty_ways);
    end else if (rrpv_seen[3]) begin
      victim_hot = level_lowest[3];
    end else if (rrpv_seen[2]) begin
      victim_hot = level_lowest[2];
    end else if (rrpv_seen[1]) begin
      victim_hot = level_lowest[1];
    end else begin
      victim_hot = level_lowest[0];
    end
    victim_found = |eligible;
    victim_way   = '0;
    for (int w = 0; w < 8; w++) begin
      if (victim_hot[w]) begin
        victim_way = victim_way | 3'(w);
      end
    end
    victim_dirty = |(victim_hot & tag_valid & dirty_any3);
  end

  // outcome
  logic lookup_go;
  logic hit_write;
  logic hit_read;
  logic miss_read;
  logic evict;
  logic alloc;
  logic alloc_read;
  logic alloc_write;
  logic fill;
  logic [7:0] changed;
  logic [1:0] want_tag;
  logic want_state;
  logic need_slot;
  logic need_miss;
  logic [1:0] new_entries;
  logic room;
  logic go;
  logic lookup_done;
  logic lookup_wait;
  logic slot_ok;

  assign lookup_go   = lookup && !ahead_tag && !repair && !(!p3.replay && line_waiting)
                       && !line_missing && !set_evicting;
  assign hit_write   = lookup_go && hit && p3.write;
  assign hit_read    = lookup_go && hit && !p3.write && hit_line_valid;
  assign miss_read   = lookup_go && hit && !p3.write && !hit_line_valid;
  assign evict       = lookup_go && !hit && victim_found && victim_dirty;
  assign alloc       = lookup_go && !hit && victim_found && !victim_dirty;
  assign alloc_read  = alloc && !p3.write;
  assign alloc_write = alloc && p3.write;
  assign fill        = p3_valid && p3.fill;

  // ways whose tag entry this pass rewrites, and the macros of the pair that hold them
  assign changed     = ((repair || lookup_go) ? error : '0) | ((alloc || evict) ? victim_hot : '0);
  assign want_tag    = {|changed[7:4], |changed[3:0]};
  assign want_state  = hit_write || alloc || evict || fill;
  assign state_macro = fill ? p3.way[2:1] : hit ? hit_way[2:1] : victim_way[2:1];
  // Room in the pending table. A new sector counts its rows as new entries, so that the check
  // does not wait for the victim's macro.
  logic [1:0] error_half;
  logic [1:0] known_macro;
  logic       room_sector;

  assign error_half  = {|error[7:4], |error[3:0]};
  assign known_macro = fill ? p3.way[2:1] : hit_way[2:1];
  assign new_entries = 2'(error_half[0] && !tag_open[0]) + 2'(error_half[1] && !tag_open[1])
                       + 2'((hit_write || fill) && !state_open[known_macro]);
  assign room_sector = table_free >= 3'd2 + 3'(|error);
  assign room        = (alloc || evict) ? room_sector : table_free >= 3'(new_entries);

  // The command in P4 and a waiting write-back may each take a slot before this pass does.
  assign slot_ok     = slot_count >= 6'd1 + 6'(p4_cmd && p4_kind != KIND_REQUEST)
                                   + 6'(evict_cmd_valid);
  assign need_slot   = hit_read || fill;
  assign need_miss   = miss_read || alloc_read;

  assign go          = (repair || lookup_go || fill) && room && (!need_slot || slot_ok)
                       && (!need_miss || miss_free) && (!evict || engine_free)
                       && !(lookup_go && !hit && !victim_found);
  assign lookup_done = lookup_go && go && !evict;
  assign lookup_wait = lookup && !lookup_done;

  assign fill_commit = fill && go;
  assign fill_retry  = fill && !go;
  assign miss_start  = go && need_miss;
  assign miss_way    = hit ? hit_way : victim_way;
  assign evict_start = go && evict;

  always_comb begin
    victim_tag = '0;
    for (int w = 0; w < 8; w++) begin
      if (victim_hot[w]) begin
        victim_tag = victim_tag | p3_tag_row[32*w +: 24];
      end
    end
  end

  // replay queue
  assign replay_push   = lookup_wait && !p3.replay;
  assign replay_park   = lookup_wait && p3.replay;
  assign replay_retire = lookup_done && p3.replay;

  always_comb begin
    wait_reason    = WAIT_NONE;
    wait_arg       = '0;
    wait_corrected = p3.corrected;
    if (ahead_tag) begin
      wait_reason = WAIT_NONE;
    end else if (repair) begin
      wait_reason    = room ? WAIT_NONE : WAIT_RESOURCE;
      wait_corrected = room;
    end else if (!p3.replay && line_waiting) begin
      wait_reason = WAIT_NONE;
    end else if (line_missing) begin
      wait_reason = WAIT_MISS;
      wait_arg    = line_miss_id;
    end else if (set_evicting) begin
      wait_reason = WAIT_EVICT;
      wait_arg    = {3'd0, set_evict_engine};
    end else if (evict && go) begin
      wait_reason = WAIT_EVICT;
      wait_arg    = {3'd0, evict_new_engine};
    end else begin
      wait_reason = WAIT_RESOURCE;
    end
  end

  // row updates
  logic        inject_used;
  logic        inject_now;
  logic [31:0] new_entry;

  assign inject_now  = tag_inject_arm && !inject_used;
  // Bits 25:24 of an entry hold the constant data bits, so they are taken as constants and are
  // defined before the first P3 load, as synthesis has them.
  assign new_entry   = {p3_new_entry[31:26], 2'b01, p3_new_entry[23:0]}
                     ^ {30'd0, inject_now && tag_inject_double, inject_now};
  assign post_tag    = go ? want_tag : '0;
  assign post_state  = go && want_state;
  assign post_repair = repair;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (victim_hot[w] && alloc) begin
        post_tag_row[32*w +: 32] = new_entry;
      end else if (victim_hot[w] && evict) begin
        post_tag_row[32*w +: 32] = '0;
      end else if (repair && single[w]) begin
        post_tag_row[32*w +: 32] = corrected_row[32*w +: 32];
      end else if (error[w]) begin
        post_tag_row[32*w +: 32] = '0;
      end else begin
        post_tag_row[32*w +: 32] = p3_tag_row[32*w +: 32];
      end
    end
  end

  // New state row of one macro. A write sets valid and dirty, a fill sets valid and clears dirty,
  // and a new or evicted sector clears its way. The newest row is the one the pass in P4 posted,
  // else the pending entry P2 found, else the macro's. That entry may have merged a newer row
  // since, but then it is the one in P4.
  logic [127:0] state_base;
  logic [31:0]  column_hot;
  logic [2:0]   line_way;

  assign read_pick = p3_state_pick[state_macro];

  always_comb begin
    if (ahead_state && p4_state_macro == state_macro) begin
      state_base = last_state_row;
    end else if (|read_pick) begin
      state_base = pending_row;
    end else begin
      state_base = p3_state_row[state_macro];
    end
  end

  assign victim_lines = victim_way[0] ? state_base[127:96] & state_base[95:64]
                                      : state_base[63:32] & state_base[31:0];
  assign column_hot = 32'd1 << p3_column;
  assign line_way   = fill ? p3.way : hit ? hit_way : victim_way;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic clear_way;
      logic set_line;
      clear_way = (alloc || evict) && victim_way == {state_macro, 1'(j)};
      set_line  = (hit_write || alloc_write || fill) && line_way == {state_macro, 1'(j)};
      post_state_row[64*j +: 32] = (state_base[64*j +: 32] & ~{32{clear_way}})
                                   | (column_hot & {32{set_line}});
      post_state_row[64*j+32 +: 32] = (state_base[64*j+32 +: 32] & ~{32{clear_way}}
                                       & ~(column_hot & {32{set_line}}))
                                      | (column_hot & {32{set_line && p3.write}});
    end
  end

  always_ff @(posedge mclk) begin
    if (post_state) begin
      last_state_row <= post_state_row;
    end
  end

  // tag error injection into the next entry written valid
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      inject_used     <= 1'b0;
      tag_inject_done <= 1'b0;
    end else begin
      inject_used     <= tag_inject_arm && (inject_used || (go && alloc));
      tag_inject_done <= inject_now && go && alloc;
    end
  end

  // New RRPVs. A hit goes to 0 and a new sector to 2. A sector taken by RRPV first raises every
  // way by 3 minus the largest value. An eviction writes the raise in its own pass, because the
  // replay that allocates the freed way finds it invalid and raises nothing.
  logic [7:0][1:0] rrpv_next;
  logic [2:0]      raised;

  always_comb begin
    rrpv_next = rrpv;
    raised    = '0;
    if (hit) begin
      rrpv_next[hit_way] = 2'd0;
    end else begin
      if (!(|empty_ways)) begin
        for (int w = 0; w < 8; w++) begin
          raised       = 3'(rrpv[w]) + 3'(2'd3 - rrpv_max);
          rrpv_next[w] = raised[2] ? 2'd3 : raised[1:0];
        end
      end
      rrpv_next[victim_way] = 2'd2;
    end
  end

  // error events, counted a cycle after the pass and sent one a cycle
  logic [3:0] ce_found;
  logic [3:0] ue_found;
  logic [3:0] ce_add;
  logic [3:0] ue_add;
  logic [3:0] ce_owed;
  logic [3:0] ue_owed;
  logic [4:0] ce_sum;
  logic [4:0] ue_sum;

  always_comb begin
    ce_found = '0;
    ue_found = '0;
    for (int w = 0; w < 8; w++) begin
      ce_found = ce_found + 4'(single[w] && repair);
      ue_found = ue_found + 4'(error[w] && !(single[w] && repair));
    end
  end

  assign ce_sum = 5'(ce_owed) + 5'(ce_add) - 5'(ce_owed != '0);
  assign ue_sum = 5'(ue_owed) + 5'(ue_add) - 5'(ue_owed != '0);

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      ce_add        <= '0;
      ue_add        <= '0;
      ce_owed       <= '0;
      ue_owed       <= '0;
      tag_error_set <= '0;
    end else begin
      ce_add  <= (go && repair) ? ce_found : '0;
      ue_add  <= (go && (repair || lookup_go)) ? ue_found : '0;
      ce_owed <= ce_sum[4] ? 4'hF : ce_sum[3:0];
      ue_owed <= ue_sum[4] ? 4'hF : ue_sum[3:0];
      if (go && (repair || lookup_go) && |error) begin
        tag_error_set <= p3_set;
      end
    end
  end

  assign tag_ce_event = ce_owed != '0;
  assign tag_ue_event = ue_owed != '0;

  // P4 commit

  logic commit_cmd;

  assign commit_cmd = go && (hit_write || hit_read || alloc_write || fill);

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      p4_post_tag   <= 1'b0;
      p4_post_state <= 1'b0;
      p4_cmd        <= 1'b0;
      p4_ack        <= 1'b0;
      p4_mrq        <= 1'b0;
      p4_rrip       <= 1'b0;
      rrip_ahead    <= 1'b0;
    end else begin
      p4_post_tag   <= |post_tag;
      p4_post_state <= post_state;
      p4_cmd        <= commit_cmd;
      p4_ack        <= go && (hit_write || alloc_write);
      p4_mrq        <= miss_start;
      p4_rrip       <= go && lookup_go;
      rrip_ahead    <= go && lookup_go && p3_set == p2_set;
    end
  end

  always_ff @(posedge mclk) begin
    p4_set         <= p3_set;
    p4_state_macro <= state_macro;
    p4_cmd_write   <= hit_write || alloc_write || fill;
    p4_kind        <= fill ? KIND_FILL : hit_read ? KIND_RESPOND : KIND_REQUEST;
    p4_way         <= line_way;
    p4_column      <= p3_column;
    p4_req_id      <= p3.req_id;
    p4_wslot       <= p3.wslot;
    p4_poison      <= p3.poison;
    p4_line        <= p3.line;
    p4_miss_id     <= miss_new_id;
    p4_rrpv        <= rrpv_next;
  end

  // Write-backs use the queue port only when P4 leaves it free, and keep room for every pass
  // in P1 to P3 and one more in P0.
  logic [19:0] payload;

  assign evict_take = evict_cmd_valid && !p4_cmd && slot_count != '0
                      && {1'b0, cq_free} >= 8'(passes_p1_p3) + 8'd2;
  assign slot_take  = (p4_cmd && p4_kind != KIND_REQUEST) || evict_take;

  always_comb begin
    case (p4_kind)
      KIND_RESPOND: payload = {KIND_RESPOND, p4_req_id, slot_next, 5'd0};
      KIND_REQUEST: payload = {KIND_REQUEST, 13'd0, p4_wslot, 1'b0};
      default:      payload = {KIND_FILL, p4_req_id, slot_next, p4_wslot, p4_poison};
    endcase
    if (!p4_cmd) begin
      payload = {KIND_WRITEBACK, 7'd0, evict_cmd_engine, slot_next, evict_cmd_column};
    end
  end

  assign cq_valid   = p4_cmd || evict_take;
  assign cq_write   = p4_cmd && p4_cmd_write;
  assign cq_bank    = p4_cmd ? p4_set[3:0] : evict_cmd_set[3:0];
  assign cq_row     = p4_cmd ? {p4_way, p4_set[8:4]} : {evict_cmd_way, evict_cmd_set[8:4]};
  assign cq_col     = p4_cmd ? p4_column : evict_cmd_column;
  assign cq_payload = PAYLOAD_W'(payload);

  assign ackh_valid = p4_ack;
  assign ackh_data  = p4_req_id;
  assign mrqh_valid = p4_mrq;
  assign mrqh_data  = {p4_line, p4_miss_id};

  // checks

  // Every pass reaches P4 exactly four cycles after P0. With S0 and S1 in the scheduler, tag
  // check to DFI command is then six cycles for a request that finds the queue idle, against
  // the limit of eight. The DFI command itself is checked in the scheduler.
  logic [2:0] check_clock;
  logic [2:0] p1_stamp;
  logic [2:0] p2_stamp;
  logic [2:0] p3_stamp;
  logic [2:0] p4_stamp;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      check_clock <= '0;
    end else begin
      check_clock <= check_clock + 3'd1;
    end
    p1_stamp <= check_clock;
    p2_stamp <= p1_stamp;
    p3_stamp <= p2_stamp;
    p4_stamp <= p3_stamp;
  end

  // The check waits for the first reset, because a simulation that starts every flop at one has
  // tx_rst_n high before it while the stamps hold power-up values. Only the assertion reads
  // reset_seen, so its start value is for simulation and synthesis drops the flop.
  logic reset_seen = 1'b0;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  tag_to_queue : assert property (@(posedge mclk) disable iff (!tx_rst_n || !reset_seen)
    p4_cmd |-> check_clock - p4_stamp == 3'd4);
  ack_room_kept : assert property (@(posedge mclk) disable iff (!tx_rst_n)
    !ackh_valid || ackh_ready);
  mrq_room_kept : assert property (@(posedge mclk) disable iff (!tx_rst_n)
    !mrqh_valid || mrqh_ready);
  queue_room_kept : assert property (@(posedge mclk) disable iff (!tx_rst_n)
    !cq_valid || cq_free != '0);
  one_way_hits : assert property (@(posedge mclk) disable iff (!tx_rst_n)
    !lookup_go || $onehot0(hits));

endmodule
