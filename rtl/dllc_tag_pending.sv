// Pending-update table of the tag pipeline. Every macro row that P3 changes waits here for its
// P0 slot, and P2 lookups take the newest row of their set from here instead of the macro. An
// entry holds one tag or state macro row, is open while it waits, takes its slot in the cycle
// after it was chosen, and stays visible one more cycle for a lookup that read the macro just
// before the write. Updates to an open row merge, and an update to a row past its slot opens a
// new entry.
module dllc_tag_pending (
  input  logic              mclk,
  input  logic              tx_rst_n,

  // rows posted by P3 for one set, up to both tag macros and one state macro
  input  logic [8:0]        post_set,
  input  logic [1:0]        post_tag,
  input  logic              post_repair,
  input  logic [255:0]      post_tag_row,
  input  logic              post_state,
  input  logic [1:0]        post_state_macro,
  input  logic [127:0]      post_state_row,
  output logic [2:0]        free_count,
  output logic [1:0]        tag_open,
  output logic [3:0]        state_open,

  // P2 forwarding of the whole tag row and, for each state macro, the entry with the newest row
  // and its line bits for the lookup's column
  input  logic [8:0]        lookup_set,
  input  logic [4:0]        lookup_column,
  input  logic [255:0]      macro_tag_row,
  output logic [255:0]      tag_row,
  output logic [3:0][3:0]   state_pick,
  output logic [3:0][1:0]   state_line_valid,
  output logic [3:0][1:0]   state_dirty_any,

  // P3 read of a state row picked in P2
  input  logic [3:0]        read_pick,
  output logic [127:0]      read_row,

  // P0 slots
  input  logic              hold,
  input  logic              slot_idle,
  output logic              write_valid,
  output logic [8:0]        write_set,
  output logic              write_tag,
  output logic [1:0]        write_macro,
  output logic [127:0]      write_row
);

  localparam int ENTRIES = 4;

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    SLOT,
    AFTER
  } entry_state_t;

  entry_state_t state  [ENTRIES];
  logic [8:0]   set    [ENTRIES];
  logic         is_tag [ENTRIES];
  logic [1:0]   macro  [ENTRIES];
  logic         repair [ENTRIES];
  logic [2:0]   age    [ENTRIES];
  logic [127:0] row    [ENTRIES];

  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] slot;
  logic [ENTRIES-1:0] free;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      open[e]    = state[e] == OPEN;
      slot[e]    = state[e] == SLOT;
      free[e]    = state[e] == FREE;
      free_count = free_count + 3'(free[e]);
    end
  end

  // merge targets
  logic [ENTRIES-1:0]      same_post_set;
  logic [1:0][ENTRIES-1:0] tag_merge;
  logic [ENTRIES-1:0]      state_merge;

  always_comb begin
    state_open = '0;
    tag_open   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      same_post_set[e] = open[e] && set[e] == post_set;
      if (same_post_set[e] && is_tag[e]) begin
        tag_open[macro[e][0]] = 1'b1;
      end
      if (same_post_set[e] && !is_tag[e]) begin
        state_open[macro[e]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        tag_merge[h][e] = same_post_set[e] && is_tag[e] && macro[e][0] == 1'(h) && post_tag[h];
      end
      state_merge[e] = same_post_set[e] && !is_tag[e] && macro[e] == post_state_macro && post_state;
    end
  end

  // lowest set bit, from a parallel prefix rather than a borrow chain
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    for (int i = 0; i < ENTRIES; i++) begin
      below     = (ENTRIES)'((1 << i) - 1);
      lowest[i] = bits[i] && !(|(bits & below));
    end
  endfunction

  // New entries in free order (tag macro 0, tag macro 1, state). The first three free entries
  // are ranked from the entry states alone, and the late posts only choose among them.
  logic [2:0]              want;
  logic [2:0][ENTRIES-1:0] given;
  logic [2:0][ENTRIES-1:0] free_rank;

  assign want[0] = post_tag[0] && !tag_open[0];
  assign want[1] = post_tag[1] && !tag_open[1];
  assign want[2] = post_state && !(|state_merge);

  always_comb begin
    logic [ENTRIES-1:0] left;
    left = free;
    for (int n = 0; n < 3; n++) begin
      free_rank[n] = lowest(left);
      left         = left & ~free_rank[n];
    end
  end

  always_comb begin
    logic [1:0] taken;
    taken = '0;
    given = '0;
    for (int n = 0; n < 3; n++) begin
      if (want[n]) begin
        given[n] = free_rank[taken];
        taken    = taken + 2'd1;
      end
    end
  end

  // slot for the next cycle, repairs first, then rows waiting four cycles, then any
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] repairs;
  logic [ENTRIES-1:0] choice_pool;
  logic [ENTRIES-1:0] choice;
  logic               urgent;
  logic               choose;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      aged[e]    = open[e] && age[e][2];
      repairs[e] = open[e] && repair[e];
    end
  end

  assign urgent = (|repairs) || (|aged) || ((open & (open - 1'b1)) != '0);
  assign choose = !hold && (|open) && (urgent || slot_idle);

  always_comb begin
    if (|repairs) begin
      choice_pool = repairs;
    end else if (|aged) begin
      choice_pool = aged;
    end else begin
      choice_pool = open;
    end
    choice = lowest(choice_pool);
  end

  // entry states
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= FREE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (state[e])
          FREE: begin
            if (given[0][e] || given[1][e] || given[2][e]) begin
              state[e] <= OPEN;
            end
          end
          OPEN: begin
            if (choose && choice[e]) begin
              state[e] <= SLOT;
            end
          end
          SLOT: begin
            state[e] <= AFTER;
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // entry contents
  always_ff @(posedge mclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (given[0][e] || given[1][e] || given[2][e]) begin
        set[e]    <= post_set;
        is_tag[e] <= !given[2][e];
        macro[e]  <= given[2][e] ? post_state_macro : {1'b0, given[1][e]};
        repair[e] <= !given[2][e] && post_repair;
        age[e]    <= '0;
      end else begin
        if ((tag_merge[0][e] || tag_merge[1][e]) && post_repair) begin
          repair[e] <= 1'b1;
        end
        if (open[e] && !age[e][2]) begin
          age[e] <= age[e] + 3'd1;
        end
      end
      if (given[0][e] || tag_merge[0][e]) begin
        row[e] <= post_tag_row[127:0];
      end else if (given[1][e] || tag_merge[1][e]) begin
        row[e] <= post_tag_row[255:128];
      end else if (given[2][e] || state_merge[e]) begin
        row[e] <= post_state_row;
      end
    end
  end

  // P2 forwarding, newest of open, in slot, just written
  logic [1:0][ENTRIES-1:0] tag_seen;
  logic [1:0][ENTRIES-1:0] tag_pick;
  logic [3:0][ENTRIES-1:0] state_seen;

  function automatic logic [ENTRIES-1:0] newest(input logic [ENTRIES-1:0] seen,
                                                input logic [ENTRIES-1:0] is_open,
                                                input logic [ENTRIES-1:0] in_slot);
    if (|(seen & is_open)) begin
      return seen & is_open;
    end else if (|(seen & in_slot)) begin
      return seen & in_slot;
    end
    return seen;
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        tag_seen[h][e] = !free[e] && is_tag[e] && set[e] == lookup_set && macro[e][0] == 1'(h);
      end
      for (int m = 0; m < 4; m++) begin
        state_seen[m][e] = !free[e] && !is_tag[e] && set[e] == lookup_set && macro[e] == 2'(m);
      end
    end
    for (int h = 0; h < 2; h++) begin
      tag_pick[h] = newest(tag_seen[h], open, slot);
    end
    for (int m = 0; m < 4; m++) begin
      state_pick[m] = newest(state_seen[m], open, slot);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      tag_row[128*h +: 128] = (|tag_pick[h]) ? '0 : macro_tag_row[128*h +: 128];
      for (int e = 0; e < ENTRIES; e++) begin
        tag_row[128*h +: 128] = tag_row[128*h +: 128] | (row[e] & {128{tag_pick[h][e]}});
      end
    end
  end

  // Line bits of every entry for the lookup's column. The dirty summary of each way is reduced
  // from the stored row here rather than stored with it, which keeps that reduction out of P3.
  logic [1:0] entry_line_valid [ENTRIES];
  logic [1:0] entry_dirty_any  [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 2; j++) begin
        entry_line_valid[e][j] = row[e][64*j + int'(lookup_column)];
        entry_dirty_any[e][j]  = |(row[e][64*j+32 +: 32] & row[e][64*j +: 32]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      state_line_valid[m] = '0;
      state_dirty_any[m]  = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        state_line_valid[m] = state_line_valid[m] | (entry_line_valid[e] & {2{state_pick[m][e]}});
        state_dirty_any[m]  = state_dirty_any[m] | (entry_dirty_any[e] & {2{state_pick[m][e]}});
      end
    end
  end

  always_comb begin
    read_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_row = read_row | (row[e] & {128{read_pick[e]}});
    end
  end

  // macro write in this cycle's P0
  always_comb begin
    write_set   = '0;
    write_tag   = 1'b0;
    write_macro = '0;
    write_row   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (slot[e]) begin
        write_set   = write_set | set[e];
        write_tag   = write_tag | is_tag[e];
        write_macro = write_macro | macro[e];
        write_row   = write_row | row[e];
      end
    end
  end

  assign write_valid = |slot;

  // checks
  always_ff @(posedge mclk) begin
    if (tx_rst_n) begin
      a_room: assert (3'(want[0]) + 3'(want[1]) + 3'(want[2]) <= free_count);
      a_one_slot: assert ((slot & (slot - 1'b1)) == '0);
    end
  end

endmodule
