// Miss tracking of the tag pipeline, with the 16 miss entries and their fill slots, the two
// eviction engines, and the free lists of miss ids and outbound slots. P3 allocates misses
// and starts evictions at the end of its cycle, so the next lookup's P3 already sees them. An
// engine queues one READ_WRITEBACK per dirty line whenever the pipeline leaves the queue port
// free, and holds its set until every write-back has left the slice (its outbound slot came
// back on ofree), because a later memory read of the line must not overtake the write-back.
module dllc_miss_track (
  input  logic             mclk,
  input  logic             tx_rst_n,

  // fill notices {id, poison}, fill slots read out, ids still owed a fill from before a reset
  input  logic             filln_valid,
  input  logic [4:0]       filln_data,
  output logic             filln_ready,
  input  logic             fill_read_valid,
  input  logic [3:0]       fill_read_id,
  input  logic [15:0]      fill_mask,

  // freed outbound slots
  input  logic             ofree_valid,
  input  logic [4:0]       ofree_data,
  output logic             ofree_ready,

  // hazards and resources for the lookup in P3
  input  logic [8:0]       check_set,
  input  logic [4:0]       check_column,
  output logic             line_missing,
  output logic [3:0]       line_miss_id,
  input  logic [8:0]       ways_set,
  output logic [7:0]       miss_ways,
  output logic             set_evicting,
  output logic             set_evict_engine,
  output logic             miss_free,
  output logic             engine_free,
  output logic [5:0]       slot_count,

  // P3 actions, for the set and column above
  input  logic             miss_start,
  input  logic [2:0]       miss_way,
  input  logic [7:0]       miss_req_id,
  output logic [3:0]       miss_new_id,
  input  logic             evict_start,
  input  logic [2:0]       evict_way,
  input  logic [23:0]      evict_tag,
  input  logic [31:0]      evict_lines,
  output logic             evict_new_engine,
  input  logic             fill_done,
  input  logic             fill_retry,
  input  logic [3:0]       fill_done_id,

  // fill ready for P0
  output logic             fill_ready,
  output logic [3:0]       fill_id,
  output logic [8:0]       fill_set,
  output logic [4:0]       fill_column,
  output logic [2:0]       fill_way,
  output logic [7:0]       fill_req_id,
  output logic             fill_poison,
  input  logic             fill_take,

  // outbound slot for the command entering the queue
  input  logic             slot_take,
  output logic [4:0]       slot_next,

  // write-back commands
  output logic             evict_cmd_valid,
  output logic             evict_cmd_engine,
  output logic [8:0]       evict_cmd_set,
  output logic [2:0]       evict_cmd_way,
  output logic [4:0]       evict_cmd_column,
  input  logic             evict_cmd_take,
  output logic [6:0]       evict_reserved,

  // state seen by the replay queue and the data path
  output logic [15:0]      miss_active,
  output logic [1:0]       evict_active,
  output logic [1:0][32:0] evict_addr
);

  localparam int MISSES = 16;
  localparam int SLOTS = 32;

  assign filln_ready = 1'b1;
  assign ofree_ready = 1'b1;

  // lowest set bit, from a parallel prefix rather than a borrow chain
  function automatic logic [MISSES-1:0] lowest(input logic [MISSES-1:0] bits);
    logic [MISSES-1:0] below;
    for (int i = 0; i < MISSES; i++) begin
      below     = (MISSES)'((1 << i) - 1);
      lowest[i] = bits[i] && !(|(bits & below));
    end
  endfunction

  // miss entries
  logic [MISSES-1:0] busy;
  logic [MISSES-1:0] active;
  logic [MISSES-1:0] arrived;
  logic [MISSES-1:0] started;
  logic [MISSES-1:0] poison;
  logic [8:0]        miss_set    [MISSES];
  logic [4:0]        miss_column [MISSES];
  logic [2:0]        miss_way_of [MISSES];
  logic [7:0]        miss_req    [MISSES];

  logic [MISSES-1:0] id_free;
  logic [MISSES-1:0] id_pick;
  logic [MISSES-1:0] start_hot;
  logic [MISSES-1:0] notice_hot;
  logic [MISSES-1:0] read_hot;
  logic [MISSES-1:0] done_hot;
  logic [MISSES-1:0] take_hot;

  // Ids whose fill is owed from before a reset stay out of use until the fill has gone.
  assign id_free   = ~busy & ~fill_mask;
  assign id_pick   = lowest(id_free);
  assign miss_free = |id_free;

  always_comb begin
    miss_new_id = '0;
    for (int i = 0; i < MISSES; i++) begin
      if (id_pick[i]) begin
        miss_new_id = miss_new_id | 4'(i);
      end
    end
  end

  assign start_hot  = miss_start ? id_pick : '0;
  assign notice_hot = filln_valid ? (16'd1 << filln_data[4:1]) & busy : '0;
  assign read_hot   = fill_read_valid ? (16'd1 << fill_read_id) : '0;
  assign done_hot   = (fill_done || fill_retry) ? (16'd1 << fill_done_id) : '0;
  assign take_hot   = fill_take ? (16'd1 << fill_id) : '0;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      busy    <= '0;
      active  <= '0;
      arrived <= '0;
      started <= '0;
    end else begin
      busy    <= (busy | start_hot) & ~read_hot;
      active  <= (active | start_hot) & ~(fill_done ? done_hot : '0);
      arrived <= (arrived | notice_hot) & ~start_hot & ~(fill_done ? done_hot : '0);
      started <= (started | take_hot) & ~start_hot & ~done_hot;
    end
  end

  always_ff @(posedge mclk) begin
    for (int i = 0; i < MISSES; i++) begin
      if (start_hot[i]) begin
        miss_set[i]    <= check_set;
        miss_column[i] <= check_column;
        miss_way_of[i] <= miss_way;
        miss_req[i]    <= miss_req_id;
      end
      if (notice_hot[i]) begin
        poison[i] <= filln_data[0];
      end
    end
  end

  assign miss_active = active;

  // hazards of the lookup in P3, and ways with a miss for the lookup in P2
  logic [MISSES-1:0] same_set;
  logic [MISSES-1:0] same_line;

  always_comb begin
    miss_ways = '0;
    for (int i = 0; i < MISSES; i++) begin
      same_set[i]  = busy[i] && miss_set[i] == ways_set;
      same_line[i] = active[i] && miss_set[i] == check_set && miss_column[i] == check_column;
      if (same_set[i]) begin
        miss_ways[miss_way_of[i]] = 1'b1;
      end
    end
  end

  assign line_missing = |same_line;

  always_comb begin
    line_miss_id = '0;
    for (int i = 0; i < MISSES; i++) begin
      if (same_line[i]) begin
        line_miss_id = line_miss_id | 4'(i);
      end
    end
  end

  // fill for P0, lowest id first
  logic [MISSES-1:0] fill_wait;
  logic [MISSES-1:0] fill_pick;

  assign fill_wait  = active & arrived & ~started;
  assign fill_pick  = lowest(fill_wait);
  assign fill_ready = |fill_wait;

  always_comb begin
    fill_id     = '0;
    fill_set    = '0;
    fill_column = '0;
    fill_way    = '0;
    fill_req_id = '0;
    fill_poison = 1'b0;
    for (int i = 0; i < MISSES; i++) begin
      if (fill_pick[i]) begin
        fill_id     = fill_id | 4'(i);
        fill_set    = fill_set | miss_set[i];
        fill_column = fill_column | miss_column[i];
        fill_way    = fill_way | miss_way_of[i];
        fill_req_id = fill_req_id | miss_req[i];
        fill_poison = fill_poison | poison[i];
      end
    end
  end

  // outbound slot free list
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_free_next;
  logic [4:0]       slot_first;

  always_comb begin
    slot_free_next = slot_free;
    if (slot_take) begin
      slot_free_next[slot_next] = 1'b0;
    end
    if (ofree_valid) begin
      slot_free_next[ofree_data] = 1'b1;
    end
    slot_first = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free_next[s]) begin
        slot_first = 5'(s);
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      slot_free  <= '1;
      slot_count <= 6'(SLOTS);
      slot_next  <= '0;
    end else begin
      slot_free  <= slot_free_next;
      slot_count <= slot_count - 6'(slot_take) + 6'(ofree_valid);
      slot_next  <= slot_first;
    end
  end

  // eviction engines
  logic [1:0]        engine_active;
  logic [8:0]        engine_set     [2];
  logic [2:0]        engine_way     [2];
  logic [23:0]       engine_tag     [2];
  logic [31:0]       engine_pending [2];
  logic [5:0]        engine_sent    [2];
  logic [SLOTS-1:0]  slot_owned;
  logic [SLOTS-1:0]  slot_owner;

  logic              new_engine;
  logic [31:0]       pending_next [2];
  logic [1:0]        returned;
  logic [1:0]        finished;

  assign engine_free = !(&engine_active);
  assign new_engine  = engine_active[0];
  assign evict_new_engine = new_engine;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      pending_next[e] = engine_pending[e];
      if (evict_cmd_take && evict_cmd_engine == 1'(e)) begin
        pending_next[e][evict_cmd_column] = 1'b0;
      end
      if (evict_start && new_engine == 1'(e)) begin
        pending_next[e] = evict_lines;
      end
      returned[e] = ofree_valid && slot_owned[ofree_data] && slot_owner[ofree_data] == 1'(e);
      finished[e] = engine_active[e] && engine_pending[e] == '0 && engine_sent[e] == '0;
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      engine_active <= '0;
      slot_owned    <= '0;
      for (int e = 0; e < 2; e++) begin
        engine_pending[e] <= '0;
        engine_sent[e]    <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (evict_start && new_engine == 1'(e)) begin
          engine_active[e] <= 1'b1;
        end else if (finished[e]) begin
          engine_active[e] <= 1'b0;
        end
        engine_pending[e] <= pending_next[e];
        engine_sent[e]    <= engine_sent[e] + 6'(evict_cmd_take && evict_cmd_engine == 1'(e))
                             - 6'(returned[e]);
      end
      if (ofree_valid) begin
        slot_owned[ofree_data] <= 1'b0;
      end
      if (evict_cmd_take) begin
        slot_owned[slot_next] <= 1'b1;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (evict_cmd_take) begin
      slot_owner[slot_next] <= evict_cmd_engine;
    end
    for (int e = 0; e < 2; e++) begin
      if (evict_start && new_engine == 1'(e)) begin
        engine_set[e] <= check_set;
        engine_way[e] <= evict_way;
        engine_tag[e] <= evict_tag;
      end
    end
  end

  assign evict_active = engine_active;

  for (genvar e = 0; e < 2; e++) begin : g_addr
    assign evict_addr[e] = {engine_tag[e], engine_set[e]};
  end

  // set of the lookup in P3 under eviction
  logic [1:0] evict_same_set;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      evict_same_set[e] = engine_active[e] && engine_set[e] == check_set;
    end
  end

  assign set_evicting     = |evict_same_set;
  assign set_evict_engine = evict_same_set[1];

  // Next write-back command, prepared a cycle ahead so that the queue port sees a register. A
  // new engine's lines join the command and the reserve a cycle after its start, which keeps the
  // P3 decision out of these paths. The engine's own room check covers that cycle.
  logic [31:0] left      [2];
  logic        command_engine;
  logic [4:0]  command_column;
  logic [6:0]  reserved_now;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      left[e] = engine_pending[e];
      if (evict_cmd_take && evict_cmd_engine == 1'(e)) begin
        left[e][evict_cmd_column] = 1'b0;
      end
    end
    command_engine = left[0] == '0;
    command_column = '0;
    for (int c = 31; c >= 0; c--) begin
      if (left[command_engine][c]) begin
        command_column = 5'(c);
      end
    end
    reserved_now = '0;
    for (int c = 0; c < 32; c++) begin
      reserved_now = reserved_now + 7'(engine_pending[0][c]) + 7'(engine_pending[1][c]);
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      evict_cmd_valid <= 1'b0;
      evict_reserved  <= '0;
    end else begin
      evict_cmd_valid <= (left[0] != '0) || (left[1] != '0);
      evict_reserved  <= reserved_now;
    end
  end

  always_ff @(posedge mclk) begin
    evict_cmd_engine <= command_engine;
    evict_cmd_column <= command_column;
  end

  assign evict_cmd_set = engine_set[evict_cmd_engine];
  assign evict_cmd_way = engine_way[evict_cmd_engine];

  // checks
  always_ff @(posedge mclk) begin
    if (tx_rst_n) begin
      a_miss_id: assert (!miss_start || miss_free);
      a_engine: assert (!evict_start || engine_free);
      a_slot: assert (!slot_take || slot_free[slot_next]);
      a_command: assert (!evict_cmd_take || evict_cmd_valid);
      a_notice: assert (!filln_valid || busy[filln_data[4:1]]);
    end
  end

endmodule
