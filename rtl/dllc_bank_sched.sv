// Bank scheduler for the stacked-DRAM channel. We register each queue entry's eligibility
// (column, activate or precharge) a cycle ahead from its bank state and the timers, so the
// pick cycle only removes the command classes picked last and takes the oldest survivor
// through an age matrix. Timers and entry state follow the registered DFI command, a cycle
// behind the pick, and the eligibility holds off whatever they cannot see yet. A small
// sequencer owns the reset precharge and refresh and holds the queue meanwhile. An entry that
// has been the oldest for WAIT_LIMIT cycles is given the pick alone, and a row is not closed
// while a hit queued before the bank's conflict still waits for it.
module dllc_bank_sched #(
  parameter int CMD_QUEUE_DEPTH = 32,
  parameter int PAYLOAD_W = 20
) (
  input  logic                 mclk,
  input  logic                 tx_rst_n,
  input  logic                 dfi_init_complete,
  output logic                 sched_ready,

  // timing parameters in mclk cycles
  input  logic [5:0]           t_rcd,
  input  logic [5:0]           t_rp,
  input  logic [5:0]           t_ras,
  input  logic [5:0]           t_rc,
  input  logic [5:0]           t_rrd,
  input  logic [5:0]           t_faw,
  input  logic [5:0]           t_wr,
  input  logic [5:0]           t_rtp,
  input  logic [5:0]           t_wtr,
  input  logic [5:0]           t_rtw,
  input  logic [3:0]           t_wl,
  input  logic [3:0]           t_rl,
  input  logic [15:0]          t_refi,
  input  logic [9:0]           t_rfc,

  // queue insertion
  input  logic                 cq_valid,
  input  logic                 cq_write,
  input  logic [3:0]           cq_bank,
  input  logic [7:0]           cq_row,
  input  logic [4:0]           cq_col,
  input  logic [PAYLOAD_W-1:0] cq_payload,
  output logic [6:0]           cq_free,

  // ways of one set with a command queued
  input  logic [8:0]           probe_set,
  output logic [7:0]           probe_ways,

  // command at the PHY
  output logic [2:0]           dfi_cmd,
  output logic [3:0]           dfi_bank,
  output logic [7:0]           dfi_address,

  // column command issued this cycle
  output logic                 iss_valid,
  output logic                 iss_write,
  output logic [3:0]           iss_bank,
  output logic [PAYLOAD_W-1:0] iss_payload
);

  localparam int N = CMD_QUEUE_DEPTH;
  localparam int IW = $clog2(N);

  // Hits to an open row that a queued entry wants closed, before the row is given up
  localparam int HIT_LIMIT = 8;

  // Postponed refreshes that force a refresh even with the queue busy
  localparam int REF_URGENT = 7;

  // Cycles outside refresh that the oldest entry waits before younger entries are held back
  localparam int WAIT_LIMIT = 64;

  localparam logic [2:0] CMD_NOP  = 3'd0;
  localparam logic [2:0] CMD_ACT  = 3'd1;
  localparam logic [2:0] CMD_RD   = 3'd2;
  localparam logic [2:0] CMD_WR   = 3'd3;
  localparam logic [2:0] CMD_PRE  = 3'd4;
  localparam logic [2:0] CMD_PREA = 3'd5;
  localparam logic [2:0] CMD_REF  = 3'd6;

  typedef enum logic [2:0] {
    SEQ_INIT_WAIT,
    SEQ_INIT_RP,
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_RP_WAIT,
    SEQ_RFC_WAIT
  } seq_state_t;

  // t_rl only times the read data, which the DFI data path owns
  logic unused_t_rl;
  assign unused_t_rl = ^t_rl;

  // Derived timing
  logic [3:0] wl_eff;
  logic [6:0] t_wr_total;
  logic [6:0] t_wtr_total;
  logic [9:0] longest_comb;
  logic [9:0] t_longest;

  assign wl_eff = (t_wl < 4'd2) ? 4'd2 : t_wl;

  always_comb begin
    longest_comb = t_rfc;
    if (10'(t_ras) > longest_comb) begin
      longest_comb = 10'(t_ras);
    end
    if (10'(t_rtp) > longest_comb) begin
      longest_comb = 10'(t_rtp);
    end
    if (10'(t_rc) > longest_comb) begin
      longest_comb = 10'(t_rc);
    end
    if (10'(t_wr_total) > longest_comb) begin
      longest_comb = 10'(t_wr_total);
    end
  end

  always_ff @(posedge mclk) begin
    t_wr_total  <= 7'(wl_eff) + 7'd2 + 7'(t_wr);
    t_wtr_total <= 7'(wl_eff) + 7'd2 + 7'(t_wtr);
    t_longest   <= longest_comb;
  end

  // Last command, a decoded copy of the DFI register
  logic        last_act;
  logic        last_pre;
  logic        last_prea;
  logic        last_rd;
  logic        last_wr;
  logic        last_col;
  logic [15:0] last_bank_dec;
  logic [2:0]  next_cmd;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      last_act  <= 1'b0;
      last_pre  <= 1'b0;
      last_prea <= 1'b0;
      last_rd   <= 1'b0;
      last_wr   <= 1'b0;
    end else begin
      last_act  <= next_cmd == CMD_ACT;
      last_pre  <= next_cmd == CMD_PRE;
      last_prea <= next_cmd == CMD_PREA;
      last_rd   <= next_cmd == CMD_RD;
      last_wr   <= next_cmd == CMD_WR;
    end
  end

  assign last_col      = last_rd || last_wr;
  assign last_bank_dec = 16'd1 << dfi_bank;

  // Bank state
  logic [15:0] bank_open;
  logic [7:0]  bank_row [16];
  logic [15:0] act_at;
  logic [15:0] pre_at;
  logic [15:0] col_at;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      act_at[b] = last_act && last_bank_dec[b];
      pre_at[b] = (last_pre && last_bank_dec[b]) || last_prea;
      col_at[b] = last_col && last_bank_dec[b];
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      bank_open <= '0;
    end else begin
      bank_open <= (bank_open | act_at) & ~pre_at;
    end
  end

  always_ff @(posedge mclk) begin
    for (int b = 0; b < 16; b++) begin
      if (act_at[b]) begin
        bank_row[b] <= dfi_address;
      end
    end
  end

  // Bank timers
  logic [5:0]  act_value;
  logic [6:0]  pre_value;
  logic [15:0] rcd_ready;
  logic [15:0] act_ready;
  logic [15:0] pre_ready;

  assign act_value = last_act ? t_rc : t_rp;

  always_comb begin
    pre_value = 7'(t_rtp);
    if (last_act) begin
      pre_value = 7'(t_ras);
    end else if (last_wr) begin
      pre_value = t_wr_total;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank_timer
    dllc_sched_timer #(.WIDTH(6)) u_rcd (
      .mclk     (mclk),
      .tx_rst_n (tx_rst_n),
      .load     (act_at[b]),
      .value    (t_rcd),
      .ready    (rcd_ready[b])
    );

    dllc_sched_timer #(.WIDTH(6)) u_act (
      .mclk     (mclk),
      .tx_rst_n (tx_rst_n),
      .load     (act_at[b] || pre_at[b]),
      .value    (act_value),
      .ready    (act_ready[b])
    );

    dllc_sched_timer #(.WIDTH(7)) u_pre (
      .mclk     (mclk),
      .tx_rst_n (tx_rst_n),
      .load     (act_at[b] || col_at[b]),
      .value    (pre_value),
      .ready    (pre_ready[b])
    );
  end

  // Channel timers
  logic       rrd_ready;
  logic       wtr_ready;
  logic       rtw_ready;
  logic [3:0] faw_ready;
  logic [1:0] faw_slot;

  dllc_sched_timer #(.WIDTH(6)) u_rrd (
    .mclk     (mclk),
    .tx_rst_n (tx_rst_n),
    .load     (last_act),
    .value    (t_rrd),
    .ready    (rrd_ready)
  );

  dllc_sched_timer #(.WIDTH(7)) u_wtr (
    .mclk     (mclk),
    .tx_rst_n (tx_rst_n),
    .load     (last_wr),
    .value    (t_wtr_total),
    .ready    (wtr_ready)
  );

  dllc_sched_timer #(.WIDTH(6)) u_rtw (
    .mclk     (mclk),
    .tx_rst_n (tx_rst_n),
    .load     (last_rd),
    .value    (t_rtw),
    .ready    (rtw_ready)
  );

  // Four-activate window, one timer per activate in a ring
  for (genvar k = 0; k < 4; k++) begin : g_faw
    dllc_sched_timer #(.WIDTH(6)) u_faw (
      .mclk     (mclk),
      .tx_rst_n (tx_rst_n),
      .load     (last_act && faw_slot == 2'(k)),
      .value    (t_faw),
      .ready    (faw_ready[k])
    );
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      faw_slot <= '0;
    end else if (last_act) begin
      faw_slot <= faw_slot + 2'd1;
    end
  end

  // Row hit limit while a conflicting entry waits
  logic [15:0] conflict_seen;
  logic [3:0]  hit_count [16];
  logic [15:0] hit_stop;
  logic        act_leaves_conflict;
  logic        new_conflict;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      conflict_seen <= '0;
      for (int b = 0; b < 16; b++) begin
        hit_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (pre_at[b]) begin
          conflict_seen[b] <= 1'b0;
          hit_count[b]     <= '0;
        end else begin
          if ((act_at[b] && act_leaves_conflict) || (new_conflict && cq_bank == 4'(b))) begin
            conflict_seen[b] <= 1'b1;
          end
          if (col_at[b] && conflict_seen[b] && !hit_stop[b]) begin
            hit_count[b] <= hit_count[b] + 4'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      hit_stop[b] = hit_count[b] == 4'(HIT_LIMIT);
    end
  end

  // Precharge and refresh sequencer
  seq_state_t  seq_state;
  seq_state_t  seq_next;
  logic [9:0]  seq_count;
  logic [9:0]  seq_load;
  logic        seq_reload;
  logic [2:0]  seq_cmd;
  logic        seq_done;
  logic        seq_near;
  logic        init_waited;
  logic        queue_hold;
  logic        all_pre_ready;
  logic        queue_empty;
  logic [15:0] refi_count;
  logic [3:0]  ref_owed;
  logic        ref_tick;
  logic        ref_want;
  logic [N-1:0] entry_valid;

  assign seq_done    = seq_count[9:1] == '0;
  assign seq_near    = seq_count <= 10'd3;
  assign queue_hold  = seq_state != SEQ_IDLE;
  assign queue_empty = entry_valid == '0;
  assign ref_want    = ref_owed != '0 && (queue_empty || ref_owed >= 4'(REF_URGENT));

  always_comb begin
    seq_next   = seq_state;
    seq_cmd    = CMD_NOP;
    seq_reload = 1'b0;
    seq_load   = 10'(t_rp);
    case (seq_state)
      SEQ_INIT_WAIT: begin
        if (dfi_init_complete && init_waited) begin
          seq_next   = SEQ_INIT_RP;
          seq_cmd    = CMD_PREA;
          seq_reload = 1'b1;
        end
      end
      SEQ_INIT_RP: begin
        if (seq_near) begin
          seq_next = SEQ_IDLE;
        end
      end
      SEQ_IDLE: begin
        // The queue can still pick next cycle, and that pick reaches the bank timers two
        // cycles later.
        if (ref_want) begin
          seq_next   = SEQ_DRAIN;
          seq_reload = 1'b1;
          seq_load   = 10'd4;
        end
      end
      SEQ_DRAIN: begin
        if (seq_done && all_pre_ready) begin
          seq_next   = SEQ_RP_WAIT;
          seq_cmd    = CMD_PREA;
          seq_reload = 1'b1;
        end
      end
      SEQ_RP_WAIT: begin
        if (seq_done) begin
          seq_next   = SEQ_RFC_WAIT;
          seq_cmd    = CMD_REF;
          seq_reload = 1'b1;
          seq_load   = t_rfc;
        end
      end
      SEQ_RFC_WAIT: begin
        if (seq_near) begin
          seq_next = ref_want ? SEQ_RP_WAIT : SEQ_IDLE;
        end
      end
      default: begin
        seq_next = SEQ_INIT_WAIT;
      end
    endcase
  end

  // After the reset the count runs up from the release and is compared with the live maximum,
  // so a configuration copy that arrives during the wait still lengthens it.
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      seq_state   <= SEQ_INIT_WAIT;
      seq_count   <= '0;
      init_waited <= 1'b0;
      sched_ready <= 1'b0;
    end else begin
      seq_state   <= seq_next;
      init_waited <= seq_count >= t_longest;
      if (seq_reload) begin
        seq_count <= seq_load;
      end else if (seq_state == SEQ_INIT_WAIT) begin
        if (seq_count != '1) begin
          seq_count <= seq_count + 10'd1;
        end
      end else if (seq_count != '0) begin
        seq_count <= seq_count - 10'd1;
      end
      if (seq_state == SEQ_INIT_RP && seq_near) begin
        sched_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      all_pre_ready <= 1'b0;
    end else begin
      all_pre_ready <= &pre_ready;
    end
  end

  // Refresh interval. A new t_refi below the running count restarts the count from it, so a
  // shorter interval takes effect at once instead of after the old one has run out.
  assign ref_tick = sched_ready && refi_count <= 16'd1;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      refi_count <= '0;
      ref_owed   <= '0;
    end else begin
      if (ref_tick || !sched_ready || refi_count > t_refi) begin
        refi_count <= t_refi;
      end else begin
        refi_count <= refi_count - 16'd1;
      end
      if (ref_tick && seq_cmd != CMD_REF) begin
        ref_owed <= ref_owed + 4'd1;
      end else if (!ref_tick && seq_cmd == CMD_REF) begin
        ref_owed <= ref_owed - 4'd1;
      end
    end
  end

  // Per-bank go bits for the eligibility of the next cycle. A pick two cycles back is not
  // yet in the timers or the entry state, so its bank and the commands it times are
  // held off here. The pick of the current cycle is handled in the pick itself.
  logic        rd_chan;
  logic        wr_chan;
  logic        act_chan;
  logic [15:0] pre_block;
  logic [15:0] rd_go;
  logic [15:0] wr_go;
  logic [15:0] miss_go;

  assign rd_chan  = wtr_ready && !last_wr;
  assign wr_chan  = rtw_ready && !last_rd;
  assign act_chan = rrd_ready && faw_ready[faw_slot] && !last_act;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic bank_free;
      bank_free = !queue_hold && !((last_act || last_pre) && last_bank_dec[b]);
      rd_go[b]  = bank_free && rcd_ready[b] && rd_chan;
      wr_go[b]  = bank_free && rcd_ready[b] && wr_chan;
      if (bank_open[b]) begin
        miss_go[b] = bank_free && pre_ready[b] && !col_at[b] && !pre_block[b];
      end else begin
        miss_go[b] = bank_free && act_ready[b] && act_chan;
      end
    end
  end

  // Queue entries
  logic [N-1:0]           entry_write;
  logic [3:0]             entry_bank [N];
  logic [7:0]             entry_row [N];
  logic [4:0]             entry_col [N];
  logic [PAYLOAD_W-1:0]   entry_payload [N];
  logic [N-1:0]           entry_open;
  logic [N-1:0]           entry_hit;
  logic [N-1:0]           entry_late;
  logic [N-1:0]           entry_after;
  logic [N-1:0]           entry_tail;
  logic [IW-1:0]          entry_pred [N];
  logic [N-1:0]           cand_col;
  logic [N-1:0]           cand_act;
  logic [N-1:0]           cand_pre;
  logic [N-1:0]           oldest_now;
  logic [N-1:0]           oldest_q;
  logic                   urgent;
  logic [3:0]             oldest_bank;
  logic [7:0]             wait_count;
  logic [7:0]             wait_next;

  logic [N-1:0]           slot_take;
  logic [N-1:0]           bank_match;
  logic [N-1:0]           row_match;
  logic [N-1:0]           loc_match;
  logic [N-1:0]           after_now;
  logic [N-1:0]           prep_col;
  logic [N-1:0]           prep_act;
  logic [N-1:0]           prep_pre;
  logic [N-1:0]           col_pre;
  logic [N-1:0]           older_col_pre;
  logic [N-1:0]           older_act;
  logic [N-1:0]           pick;
  logic [N-1:0]           pick_col;
  logic [N-1:0]           older [N];
  logic [IW-1:0]          iss_index;

  // Insertion slot, chosen a cycle ahead among the slots that cq_free counts as free
  logic [N-1:0] slot_next;
  logic [N-1:0] slot_if_idle;
  logic [N-1:0] slot_if_taken;
  logic [N-1:0] free_idle;
  logic [N-1:0] free_taken;

  // Lowest set bit of each free mask, through a log-depth prefix OR
  logic [N-1:0] below_idle;
  logic [N-1:0] below_taken;

  assign free_idle  = ~entry_valid;
  assign free_taken = ~entry_valid & ~slot_next;

  always_comb begin
    below_idle  = free_idle << 1;
    below_taken = free_taken << 1;
    for (int step = 1; step < N; step = step * 2) begin
      below_idle  = below_idle | (below_idle << step);
      below_taken = below_taken | (below_taken << step);
    end
  end

  assign slot_if_idle  = free_idle & ~below_idle;
  assign slot_if_taken = free_taken & ~below_taken;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      slot_next <= N'(1);
    end else if (cq_valid) begin
      slot_next <= slot_if_taken;
    end else begin
      slot_next <= slot_if_idle;
    end
  end

  assign slot_take = slot_next & {N{cq_valid}};

  // Per-entry match and eligibility
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic go;
      bank_match[i] = entry_bank[i] == dfi_bank;
      row_match[i]  = entry_row[i] == dfi_address;
      loc_match[i]  = entry_valid[i] && entry_bank[i] == cq_bank && entry_row[i] == cq_row && entry_col[i] == cq_col;
      after_now[i]  = entry_after[i] && !(iss_valid && iss_index == entry_pred[i]);
      if (!entry_hit[i]) begin
        go = miss_go[entry_bank[i]];
      end else if (entry_write[i]) begin
        go = wr_go[entry_bank[i]];
      end else begin
        go = rd_go[entry_bank[i]];
      end
      if (entry_hit[i] && entry_late[i] && hit_stop[entry_bank[i]]) begin
        go = 1'b0;
      end
      go          = go && entry_valid[i] && !after_now[i] && (!urgent || oldest_q[i]);
      prep_col[i] = go && entry_hit[i];
      prep_act[i] = go && !entry_open[i];
      prep_pre[i] = go && entry_open[i] && !entry_hit[i];
    end
  end

  assign act_leaves_conflict = |(entry_valid & bank_match & ~row_match);

  // New entry, against the bank state after the command in the DFI register
  logic          new_act_here;
  logic          new_pre_here;
  logic          new_open;
  logic          new_hit;
  logic          new_late;
  logic          new_after;
  logic [IW-1:0] new_pred;
  logic          new_go;
  logic          new_col;
  logic          new_act;
  logic          new_pre;

  assign new_act_here = last_act && cq_bank == dfi_bank;
  assign new_pre_here = (last_pre && cq_bank == dfi_bank) || last_prea;

  always_comb begin
    if (new_act_here) begin
      new_open = 1'b1;
      new_hit  = cq_row == dfi_address;
    end else if (new_pre_here) begin
      new_open = 1'b0;
      new_hit  = 1'b0;
    end else begin
      new_open = bank_open[cq_bank];
      new_hit  = bank_open[cq_bank] && bank_row[cq_bank] == cq_row;
    end
  end

  assign new_conflict = cq_valid && new_open && !new_hit;

  // The youngest queued entry to the same location is the tail of its chain.
  always_comb begin
    new_after = 1'b0;
    new_pred  = '0;
    for (int i = 0; i < N; i++) begin
      if (loc_match[i] && entry_tail[i]) begin
        new_after = 1'b1;
        new_pred  = new_pred | IW'(i);
      end
    end
  end

  // A hit that arrives with a conflict queued in its bank counts against the hit limit.
  assign new_late = new_hit && !new_act_here && conflict_seen[cq_bank];

  always_comb begin
    if (!new_hit) begin
      new_go = miss_go[cq_bank];
    end else if (cq_write) begin
      new_go = wr_go[cq_bank];
    end else begin
      new_go = rd_go[cq_bank];
    end
    new_go  = new_go && !new_after && !(new_late && hit_stop[cq_bank]) && !urgent;
    new_col = new_go && new_hit;
    new_act = new_go && !new_open;
    new_pre = new_go && new_open && !new_hit;
  end

  // Entry registers
  always_ff @(posedge mclk) begin
    for (int i = 0; i < N; i++) begin
      if (slot_take[i]) begin
        entry_write[i]   <= cq_write;
        entry_bank[i]    <= cq_bank;
        entry_row[i]     <= cq_row;
        entry_col[i]     <= cq_col;
        entry_payload[i] <= cq_payload;
        entry_pred[i]    <= new_pred;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      entry_valid <= '0;
      entry_open  <= '0;
      entry_hit   <= '0;
      entry_late  <= '0;
      entry_after <= '0;
      entry_tail  <= '0;
      cand_col    <= '0;
      cand_act    <= '0;
      cand_pre    <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (slot_take[i]) begin
          entry_valid[i] <= 1'b1;
          entry_open[i]  <= new_open;
          entry_hit[i]   <= new_hit;
          entry_late[i]  <= new_late;
          entry_after[i] <= new_after;
          entry_tail[i]  <= 1'b1;
          cand_col[i]    <= new_col;
          cand_act[i]    <= new_act;
          cand_pre[i]    <= new_pre;
        end else begin
          if (pick_col[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (last_act && bank_match[i]) begin
            entry_open[i] <= 1'b1;
            entry_hit[i]  <= row_match[i];
            entry_late[i] <= 1'b0;
          end else if ((last_pre && bank_match[i]) || last_prea) begin
            entry_open[i] <= 1'b0;
            entry_hit[i]  <= 1'b0;
            entry_late[i] <= 1'b0;
          end
          entry_after[i] <= after_now[i];
          if (cq_valid && loc_match[i]) begin
            entry_tail[i] <= 1'b0;
          end
          cand_col[i] <= prep_col[i];
          cand_act[i] <= prep_act[i];
          cand_pre[i] <= prep_pre[i];
        end
      end
    end
  end

  // Age matrix, one bit per pair: entry i older than entry j (i < j)
  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = 0; j < N; j++) begin : g_age_col
      if (j > i) begin : g_pair
        logic i_older;
        always_ff @(posedge mclk) begin
          if (slot_take[i]) begin
            i_older <= 1'b0;
          end else if (slot_take[j]) begin
            i_older <= 1'b1;
          end
        end
        assign older[j][i] = i_older;
        assign older[i][j] = !i_older;
      end else if (j == i) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Oldest entry and its wait. The count runs while the same entry stays the oldest, and
  // pauses while the sequencer holds the queue.

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest_now[i] = entry_valid[i] && !(|(entry_valid & older[i]));
    end
  end

  always_comb begin
    wait_next = wait_count;
    if (!(|(oldest_q & oldest_now))) begin
      wait_next = '0;
    end else if (!queue_hold && wait_count != 8'(WAIT_LIMIT)) begin
      wait_next = wait_count + 8'd1;
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      oldest_q   <= '0;
      wait_count <= '0;
      urgent     <= 1'b0;
    end else begin
      oldest_q   <= oldest_now;
      wait_count <= wait_next;
      urgent     <= wait_next == 8'(WAIT_LIMIT);
    end
  end

  always_comb begin
    oldest_bank = '0;
    for (int i = 0; i < N; i++) begin
      oldest_bank = oldest_bank | ({4{oldest_q[i]}} & entry_bank[i]);
    end
  end

  // Rows that an early hit still waits for. Hits queued before the bank's conflict keep the row
  // open, except for an urgent oldest entry, which no queued hit can be older than.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic early_hit;
      early_hit = 1'b0;
      for (int i = 0; i < N; i++) begin
        early_hit = early_hit || (entry_valid[i] && entry_hit[i] && !entry_late[i] && entry_bank[i] == 4'(b));
      end
      pre_block[b] = early_hit && !(urgent && oldest_bank == 4'(b));
    end
  end

  // Pick. A column or precharge picked last cycle blocks both classes in this one, and an
  // activate blocks activates. Entry state is a cycle late, so any other follow-up to the
  // last bank is not a candidate to begin with. We search the age matrix once per class,
  // straight from the candidate registers, and apply the block bits only to the two results.
  // This keeps the block bits and their fanout out of the search, which sets the pick's depth.
  logic block_col_pre;
  logic block_act;

  assign col_pre = cand_col | cand_pre;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      older_col_pre[i] = |(col_pre & older[i]);
      older_act[i]     = |(cand_act & older[i]);
      pick[i]          = ((col_pre[i] && !block_col_pre) || (cand_act[i] && !block_act))
                         && (block_col_pre || !older_col_pre[i]) && (block_act || !older_act[i]);
    end
  end

  assign pick_col = pick & cand_col;

  // Picked command
  logic [2:0]           pick_cmd;
  logic [3:0]           pick_bank;
  logic [7:0]           pick_address;
  logic [PAYLOAD_W-1:0] pick_payload;
  logic [IW-1:0]        pick_index;

  always_comb begin
    pick_cmd     = CMD_NOP;
    pick_bank    = '0;
    pick_address = '0;
    pick_payload = '0;
    pick_index   = '0;
    for (int i = 0; i < N; i++) begin
      logic [2:0] code;
      logic [7:0] address;
      code         = {cand_pre[i], cand_col[i], cand_act[i] || (cand_col[i] && entry_write[i])};
      address      = ({8{cand_act[i]}} & entry_row[i]) | ({8{cand_col[i]}} & 8'(entry_col[i]));
      pick_cmd     = pick_cmd | ({3{pick[i]}} & code);
      pick_bank    = pick_bank | ({4{pick[i]}} & entry_bank[i]);
      pick_address = pick_address | ({8{pick[i]}} & address);
      pick_payload = pick_payload | ({PAYLOAD_W{pick[i]}} & entry_payload[i]);
      pick_index   = pick_index | ({IW{pick[i]}} & IW'(i));
    end
  end

  // DFI command register and issue outputs
  assign next_cmd = pick_cmd | seq_cmd;

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      dfi_cmd       <= CMD_NOP;
      dfi_bank      <= '0;
      dfi_address   <= '0;
      iss_valid     <= 1'b0;
      iss_write     <= 1'b0;
      block_col_pre <= 1'b0;
      block_act     <= 1'b0;
    end else begin
      dfi_cmd       <= next_cmd;
      dfi_bank      <= pick_bank;
      dfi_address   <= pick_address;
      iss_valid     <= |pick_col;
      iss_write     <= |(pick_col & entry_write);
      block_col_pre <= |(pick & (cand_col | cand_pre));
      block_act     <= |(pick & cand_act);
    end
  end

  always_ff @(posedge mclk) begin
    iss_payload <= pick_payload;
    iss_index   <= pick_index;
  end

  assign iss_bank = dfi_bank;

  // Free entries, counted back one cycle after the issue
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      cq_free <= 7'(N);
    end else begin
      cq_free <= cq_free - 7'(cq_valid) + 7'(iss_valid);
    end
  end

  // Probe of queued rows, the entry being inserted included
  logic [7:0] probe_next;

  always_comb begin
    probe_next = '0;
    for (int i = 0; i < N; i++) begin
      if (entry_valid[i] && entry_bank[i] == probe_set[3:0] && entry_row[i][4:0] == probe_set[8:4]) begin
        probe_next[entry_row[i][7:5]] = 1'b1;
      end
    end
    if (cq_valid && cq_bank == probe_set[3:0] && cq_row[4:0] == probe_set[8:4]) begin
      probe_next[cq_row[7:5]] = 1'b1;
    end
  end

  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      probe_ways <= '0;
    end else begin
      probe_ways <= probe_next;
    end
  end

  // Checks
  always_ff @(posedge mclk) begin
    if (tx_rst_n) begin
      a_no_overflow: assert (!cq_valid || cq_free != '0);
      a_one_pick: assert ((pick & (pick - 1'b1)) == '0);
      a_hold_alone: assert (seq_cmd == CMD_NOP || pick == '0);
    end
  end

endmodule
