`timescale 1ns/1ps
// Stacked-DRAM pseudo-channel behind the DFI port, with its timing rules
module doradito_dram (
  input  logic         mclk,
  input  logic         enable,
  input  logic         mclk_rst_n,
  input  logic         uclk_rst_n,
  input  logic [2:0]   dfi_cmd,
  input  logic [3:0]   dfi_bank,
  input  logic [7:0]   dfi_address,
  input  logic [255:0] dfi_wrdata,
  input  logic [31:0]  dfi_wrdata_ecc,
  input  logic         dfi_wrdata_en,
  input  logic         dfi_rddata_en,
  output logic [255:0] dfi_rddata,
  output logic [31:0]  dfi_rddata_ecc,
  output logic         dfi_rddata_valid,
  input  logic         dfi_init_complete
);
  import doradito_ref_pkg::*;
  import doradito_tb_pkg::*;

  localparam logic [2:0] CMD_NOP  = 3'd0;
  localparam logic [2:0] CMD_ACT  = 3'd1;
  localparam logic [2:0] CMD_RD   = 3'd2;
  localparam logic [2:0] CMD_WR   = 3'd3;
  localparam logic [2:0] CMD_PRE  = 3'd4;
  localparam logic [2:0] CMD_PREA = 3'd5;
  localparam logic [2:0] CMD_REF  = 3'd6;
  localparam longint NEVER = -1_000_000;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  ecc;
    bit           corrupt;
  } cell_t;

  typedef struct {
    longint      cycle;
    logic [16:0] location;
    int          beat;
    bit          write;
    longint      issued;
    int          later_by;
  } data_slot_t;

  typedef struct {
    longint       cycle;
    logic [255:0] data;
    logic [31:0]  ecc;
  } return_beat_t;

  // timing in force, and the other setting while the slice may still use it
  dram_timing_t timing;
  dram_timing_t timing_other;
  longint       other_until;
  bit           change_pending;

  // bank and channel state
  bit          bank_open [16];
  logic [7:0]  bank_row [16];
  longint      last_act [16];
  longint      last_pre [16];
  longint      last_rd [16];
  longint      last_wr [16];
  longint      last_act_any;
  longint      act_window [$];
  longint      last_col_any;
  longint      last_rd_any;
  longint      last_wr_any;
  longint      last_ref;
  longint      cycle;
  cell_t       cells [logic [16:0]];
  data_slot_t  data_slots [$];
  return_beat_t returns [$];
  logic [511:0] write_line [logic [16:0]];
  logic [63:0]  write_ecc [logic [16:0]];

  // reset bookkeeping
  longint      reset_low_cycles;
  longint      launched_low;
  bit          reset_in_window;
  longint      last_quiet_cycle;
  longint      reset_release_cycle;
  realtime     last_edge_time;
  bit          need_prea;
  longint      refresh_epoch;
  longint      refresh_count;
  longint      refresh_late_since;
  bit          refresh_armed;

  // statistics read by the tests
  longint      count_act;
  longint      count_rd;
  longint      count_wr;
  longint      count_ref;
  longint      count_prea;
  logic [2:0]  way_of_line [line_addr_t];
  longint      injected_writes;
  longint      poisoned_writes;
  line_addr_t  injected_line;
  int          sweep_minimum;
  int          phy_latency;
  bit          trace;
  longint      count_data_cycles;

  initial begin
    timing = timing_from_regs(timing_regs_default());
    timing_other = timing;
    other_until = NEVER;
    change_pending = 1'b0;
    for (int b = 0; b < 16; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_rd[b] = NEVER;
      last_wr[b] = NEVER;
    end
    last_act_any = NEVER;
    last_col_any = NEVER;
    last_rd_any = NEVER;
    last_wr_any = NEVER;
    last_ref = NEVER;
    cycle = 0;
    reset_low_cycles = 0;
    launched_low = 0;
    reset_in_window = 1'b0;
    last_quiet_cycle = NEVER;
    reset_release_cycle = NEVER;
    last_edge_time = -1.0;
    need_prea = 1'b1;
    refresh_epoch = 0;
    refresh_count = 0;
    refresh_late_since = -1;
    refresh_armed = 1'b0;
    count_act = 0;
    count_rd = 0;
    count_wr = 0;
    count_ref = 0;
    count_prea = 0;
    injected_writes = 0;
    poisoned_writes = 0;
    injected_line = '0;
    sweep_minimum = 512;
    phy_latency = 6;
    trace = $test$plusargs("trace");
    count_data_cycles = 0;
    dfi_rddata = '0;
    dfi_rddata_ecc = '0;
    dfi_rddata_valid = 1'b0;
  end

  function automatic void fail(string message);
    bench_error("dram", message);
  endfunction

  // The slice may run on either setting for a while after a change.
  function automatic void set_timing(dram_timing_t next, int overlap_cycles);
    if (cycle <= other_until && timing_other != next) timing = timing_looser(timing, timing_other);
    change_pending = 1'b0;
    timing_other = timing;
    other_until = cycle + overlap_cycles;
    timing = next;
    refresh_epoch = cycle;
    refresh_count = 0;
  endfunction

  // A register write is on its way: from now on the slice may use either setting.
  function automatic void expect_timing(dram_timing_t next);
    timing_other = next;
    other_until = 64'h7FFF_FFFF_FFFF;
    change_pending = 1'b1;
  endfunction

  function automatic dram_timing_t bound();
    if (cycle <= other_until) return timing_looser(timing, timing_other);
    return timing;
  endfunction

  function automatic string bank_text(int b);
    return $sformatf("bank %0d", b);
  endfunction

  function automatic void check_gap(longint since, int minimum, string rule);
    if (since != NEVER && cycle - since < minimum) begin
      fail($sformatf("%s: %0d cycles, needs %0d", rule, cycle - since, minimum));
    end
  endfunction

  function automatic logic [16:0] location_of(int b, logic [7:0] row, logic [4:0] column);
    return {4'(b), row, column};
  endfunction

  // precharge one bank
  function automatic void precharge(int b, dram_timing_t t, string name);
    if (bank_open[b]) begin
      check_gap(last_act[b], t.t_ras, $sformatf("ACT to %s %s (t_ras)", name, bank_text(b)));
      check_gap(last_rd[b], t.t_rtp, $sformatf("RD to %s %s (t_rtp)", name, bank_text(b)));
      check_gap(last_wr[b], t.t_wl + 2 + t.t_wr, $sformatf("WR to %s %s (t_wl+2+t_wr)", name, bank_text(b)));
    end
    bank_open[b] = 1'b0;
    last_pre[b] = cycle;
  endfunction

  // Every word is written with its code, a poisoned line with check bits 0 and 1 of every word
  // inverted, and an injected error flips data bit 0 (and 1) of word 0 after encoding.
  function automatic void check_code(logic [16:0] location, logic [511:0] data, logic [63:0] ecc);
    logic [63:0] syndromes;
    line_addr_t line;
    line_value_t memory_value;
    syndromes = line_syndromes(data, ecc);
    if (syndromes == '0) return;
    if (syndromes == {8{8'h03}}) begin
      poisoned_writes++;
      if (scoreboard.find_owner(data, line)) begin
        memory_value = scoreboard.memory_read(line);
        if (!memory_value.poison) fail($sformatf("line %h written poisoned, but memory's copy is not", line));
      end
      return;
    end
    if (syndromes[63:8] == '0 && (syndromes[7:0] == data_column(0) || syndromes[7:0] == (data_column(0) ^ data_column(1)))) return;
    fail($sformatf("write to bank %0d row %0d column %0d has check bits with syndromes %h",
                   location[16:13], location[12:5], location[4:0], syndromes));
  endfunction

  // A DRAM write with a known line's data must sit where that line maps.
  function automatic void check_placement(logic [16:0] location, logic [511:0] data);
    line_addr_t line;
    logic [511:0] flipped;
    bit found;
    found = scoreboard.find_owner(data, line);
    if (!found) begin
      flipped = data ^ 512'h1;
      found = scoreboard.find_owner(flipped, line);
      if (!found) begin
        flipped = data ^ 512'h3;
        found = scoreboard.find_owner(flipped, line);
      end
      if (found) begin
        injected_writes++;
        injected_line = line;
      end
    end
    if (!found) begin
      fail($sformatf("write to bank %0d row %0d column %0d carries data of no known line (%h..%h)",
                     location[16:13], location[12:5], location[4:0], data[511:448], data[63:0]));
      return;
    end
    if (location[16:13] != bank_of(line) || location[9:5] != set_of(line)[8:4]
        || location[4:0] != column_of(line)) begin
      fail($sformatf("line %h (set %0d column %0d) written to bank %0d row %0d column %0d",
                     line, set_of(line), column_of(line), location[16:13], location[12:5], location[4:0]));
    end
    way_of_line[line] = location[12:10];
  endfunction

  function automatic void command(logic [2:0] cmd, int b, logic [7:0] address);
    dram_timing_t t;
    logic [16:0] location;
    data_slot_t slot;
    int latency;
    int other_latency;
    t = bound();

    if (cmd != CMD_NOP) begin
      if (trace) $display("[%0t] dfi cycle %0d cmd %0d bank %0d address %0d", $realtime, cycle, cmd, b, address);
      if (!dfi_init_complete) fail($sformatf("command %0d before dfi_init_complete", cmd));
      if (launched_low >= 2) fail($sformatf("command %0d while the slice is in reset, launched at edge %0d", cmd, launched_low));
      if (cmd != CMD_PREA && need_prea) fail($sformatf("command %0d after a reset before PREA", cmd));
      if (cmd inside {CMD_ACT, CMD_RD, CMD_WR} && reset_release_cycle != NEVER
          && cycle - reset_release_cycle < sweep_minimum) begin
        fail($sformatf("command %0d %0d cycles after reset release, during the sweep", cmd,
                       cycle - reset_release_cycle));
      end
      check_gap(last_ref, t.t_rfc, "REF to any command (t_rfc)");
    end

    if (!(cmd inside {CMD_ACT, CMD_RD, CMD_WR, CMD_PRE}) && b != 0) fail($sformatf("command %0d with bank %0d", cmd, b));
    if (!(cmd inside {CMD_ACT, CMD_RD, CMD_WR}) && address != 0) fail($sformatf("command %0d with address %h", cmd, address));

    case (cmd)
      CMD_NOP: ;
      CMD_ACT: begin
        count_act++;
        if (bank_open[b]) fail($sformatf("ACT to open %s (row %0d open)", bank_text(b), bank_row[b]));
        check_gap(last_act[b], t.t_rc, $sformatf("ACT to ACT %s (t_rc)", bank_text(b)));
        check_gap(last_pre[b], t.t_rp, $sformatf("PRE to ACT %s (t_rp)", bank_text(b)));
        check_gap(last_act_any, t.t_rrd, "ACT to ACT any bank (t_rrd)");
        if (act_window.size() >= 4) check_gap(act_window[act_window.size() - 4], t.t_faw, "five ACT in t_faw");
        act_window.push_back(cycle);
        if (act_window.size() > 4) void'(act_window.pop_front());
        bank_open[b] = 1'b1;
        bank_row[b] = address;
        last_act[b] = cycle;
        last_act_any = cycle;
      end
      CMD_RD, CMD_WR: begin
        if (address[7:5] != 3'b000) fail($sformatf("column address %h has upper bits set", address));
        if (!bank_open[b]) fail($sformatf("%s to closed %s", cmd == CMD_RD ? "RD" : "WR", bank_text(b)));
        check_gap(last_act[b], t.t_rcd, $sformatf("ACT to column %s (t_rcd)", bank_text(b)));
        check_gap(last_col_any, 2, "column to column (tCCD)");
        location = location_of(b, bank_row[b], address[4:0]);
        if (cmd == CMD_RD) begin
          count_rd++;
          check_gap(last_wr_any, t.t_wl + 2 + t.t_wtr, "WR to RD (t_wl+2+t_wtr)");
          if (!cells.exists(location)) begin
            fail($sformatf("RD of bank %0d row %0d column %0d, never written", b, bank_row[b], address[4:0]));
          end
          last_rd[b] = cycle;
          last_rd_any = cycle;
        end else begin
          count_wr++;
          check_gap(last_rd_any, t.t_rtw, "RD to WR (t_rtw)");
          last_wr[b] = cycle;
          last_wr_any = cycle;
        end
        last_col_any = cycle;
        // While a new latency may be taking over, the data phase may come at either one.
        latency = (cmd == CMD_RD) ? timing.t_rl : timing.t_wl;
        other_latency = latency;
        if (change_pending) other_latency = (cmd == CMD_RD) ? timing_other.t_rl : timing_other.t_wl;
        for (int beat = 0; beat < 2; beat++) begin
          slot.cycle = cycle + (latency < other_latency ? latency : other_latency) + beat;
          slot.location = location;
          slot.beat = beat;
          slot.write = (cmd == CMD_WR);
          slot.issued = cycle;
          slot.later_by = latency > other_latency ? latency - other_latency : other_latency - latency;
          queue_slot(slot);
        end
      end
      CMD_PRE: precharge(b, t, "PRE");
      CMD_PREA: begin
        count_prea++;
        for (int k = 0; k < 16; k++) precharge(k, t, "PREA");
        // Refreshes are counted from t_rp - 1 cycles after the PREA that follows a reset, with the
        // longer t_rp while either setting may be in use.
        if (need_prea) begin
          need_prea = 1'b0;
          refresh_epoch = cycle + ((cycle <= other_until && timing_other.t_rp > timing.t_rp) ? timing_other.t_rp : timing.t_rp) - 1;
          refresh_count = 0;
          refresh_armed = 1'b1;
        end
      end
      CMD_REF: begin
        count_ref++;
        refresh_count++;
        for (int k = 0; k < 16; k++) begin
          if (bank_open[k]) fail($sformatf("REF with %s open", bank_text(k)));
          check_gap(last_pre[k], t.t_rp, $sformatf("PRE to REF %s (t_rp)", bank_text(k)));
        end
        last_ref = cycle;
      end
      default: fail($sformatf("reserved command %0d", cmd));
    endcase
  endfunction

  // Write and read latencies can differ, so keep the data phases sorted by cycle.
  function automatic void queue_slot(data_slot_t slot);
    int k;
    k = data_slots.size();
    while (k > 0 && data_slots[k - 1].cycle > slot.cycle) k--;
    data_slots.insert(k, slot);
  endfunction

  // The data phase of a command with two possible latencies did not start at the earlier one.
  function automatic void defer(data_slot_t slot);
    data_slot_t moved [$];
    for (int k = data_slots.size() - 1; k >= 0; k--) begin
      if (data_slots[k].issued == slot.issued && data_slots[k].write == slot.write) begin
        moved.push_back(data_slots[k]);
        data_slots.delete(k);
      end
    end
    moved.push_back(slot);
    foreach (moved[k]) begin
      moved[k].cycle += moved[k].later_by;
      moved[k].later_by = 0;
      queue_slot(moved[k]);
    end
  endfunction

  function automatic void settle_slot(data_slot_t slot);
    foreach (data_slots[k]) begin
      if (data_slots[k].issued == slot.issued && data_slots[k].write == slot.write) data_slots[k].later_by = 0;
    end
  endfunction

  // data phases in command order
  function automatic void data_phase();
    data_slot_t slot;
    bit write_taken;
    bit read_taken;
    write_taken = 1'b0;
    read_taken = 1'b0;
    while (data_slots.size() > 0 && data_slots[0].cycle <= cycle) begin
      slot = data_slots.pop_front();
      if (slot.cycle < cycle) continue;
      if (slot.later_by > 0) begin
        if ((slot.write && !dfi_wrdata_en) || (!slot.write && !dfi_rddata_en)) begin
          defer(slot);
          continue;
        end
        settle_slot(slot);
      end
      if (slot.write) begin
        if (dfi_wrdata_en) begin
          write_taken = 1'b1;
          write_beat(slot);
        end else if (last_quiet_cycle < slot.issued) begin
          fail($sformatf("dfi_wrdata_en low for beat %0d of WR in cycle %0d", slot.beat, slot.issued));
        end else begin
          cells[slot.location].corrupt = 1'b1;
        end
      end else begin
        if (dfi_rddata_en) begin
          read_taken = 1'b1;
          read_beat(slot);
        end else if (last_quiet_cycle < slot.issued) begin
          fail($sformatf("dfi_rddata_en low for beat %0d of RD in cycle %0d", slot.beat, slot.issued));
        end
      end
    end
    if (dfi_wrdata_en && !write_taken) fail("dfi_wrdata_en with no WR due");
    if (dfi_rddata_en && !read_taken) fail("dfi_rddata_en with no RD due");
  endfunction

  function automatic void write_beat(data_slot_t slot);
    cell_t stored;
    if (!write_line.exists(slot.location)) begin
      write_line[slot.location] = '0;
      write_ecc[slot.location] = '0;
    end
    write_line[slot.location][256*slot.beat +: 256] = dfi_wrdata;
    write_ecc[slot.location][32*slot.beat +: 32] = dfi_wrdata_ecc;
    if (slot.beat == 1) begin
      stored.data = write_line[slot.location];
      stored.ecc = write_ecc[slot.location];
      stored.corrupt = 1'b0;
      cells[slot.location] = stored;
      write_line.delete(slot.location);
      write_ecc.delete(slot.location);
      check_code(slot.location, stored.data, stored.ecc);
      check_placement(slot.location, stored.data);
    end
  endfunction

  function automatic void read_beat(data_slot_t slot);
    return_beat_t beat;
    // sampled en in cycle n, valid driven for cycle n + phy_latency
    beat.cycle = cycle + phy_latency - 1;
    if (cells.exists(slot.location)) begin
      beat.data = cells[slot.location].data[256*slot.beat +: 256];
      beat.ecc = cells[slot.location].ecc[32*slot.beat +: 32];
    end else begin
      beat.data = '0;
      beat.ecc = '0;
    end
    returns.push_back(beat);
  endfunction

  // refresh rate, once the scheduler is running
  function automatic void refresh_rate();
    longint owed;
    if (!refresh_armed || timing.t_refi == 0) return;
    owed = (cycle - refresh_epoch) / timing.t_refi - refresh_count;
    if (owed >= 9) begin
      if (refresh_late_since < 0) refresh_late_since = cycle;
      if (owed >= 10 || cycle - refresh_late_since > 200) begin
        fail($sformatf("%0d refreshes owed (t_refi %0d)", owed, timing.t_refi));
        refresh_epoch = cycle;
        refresh_count = 0;
        refresh_late_since = -1;
      end
    end else begin
      refresh_late_since = -1;
    end
  endfunction

  always @(posedge mclk) begin
    if (enable) begin
      cycle++;

      // Edges of the reset are counted from the first after its assertion, and what is sampled
      // here was launched at the edge before, whose number is launched_low. A reset that falls in
      // the same time step as this edge counts from the next edge, but the slice may take it at
      // this one, so its outputs may go quiet an edge early.
      launched_low = reset_low_cycles;
      if (!(mclk_rst_n && uclk_rst_n) && !(reset_low_cycles == 0 && edge_reset_time == $realtime)) begin
        reset_low_cycles++;
        if (reset_low_cycles == 1) reset_in_window = (edge_reset_time == last_edge_time);
      end else begin
        if (reset_low_cycles > 0) reset_release_cycle = cycle;
        reset_low_cycles = 0;
      end
      last_edge_time = $realtime;

      // From the second edge on, NOP and both data enables stay low. Data phases from then on
      // may be missing, and the command launched at the first edge is checked like any other.
      if (launched_low >= (reset_in_window ? 1 : 2)) last_quiet_cycle = cycle;
      command(dfi_cmd, int'(dfi_bank), dfi_address);
      if (launched_low >= 1) begin
        need_prea = 1'b1;
        refresh_armed = 1'b0;
      end
      if (launched_low >= 2 && (dfi_wrdata_en || dfi_rddata_en)) begin
        fail($sformatf("data enable high while the slice is in reset, launched at edge %0d", launched_low));
      end
      data_phase();
      if (dfi_wrdata_en || dfi_rddata_en) count_data_cycles++;
      refresh_rate();

      if (returns.size() > 0 && returns[0].cycle <= cycle) begin
        dfi_rddata <= returns[0].data;
        dfi_rddata_ecc <= returns[0].ecc;
        dfi_rddata_valid <= 1'b1;
        void'(returns.pop_front());
      end else begin
        dfi_rddata <= '0;
        dfi_rddata_ecc <= '0;
        dfi_rddata_valid <= 1'b0;
      end
    end
  end

  // error stimulus: flip stored bits of a line
  function automatic bit flip(line_addr_t line, int beat, int data_bit_a, int data_bit_b, int ecc_bit);
    logic [16:0] location;
    if (!way_of_line.exists(line)) return 1'b0;
    location = location_of(int'(bank_of(line)), {way_of_line[line], set_of(line)[8:4]}, column_of(line));
    if (!cells.exists(location)) return 1'b0;
    if (data_bit_a >= 0) cells[location].data[256*beat + data_bit_a] ^= 1'b1;
    if (data_bit_b >= 0) cells[location].data[256*beat + data_bit_b] ^= 1'b1;
    if (ecc_bit >= 0) cells[location].ecc[32*beat + ecc_bit] ^= 1'b1;
    return 1'b1;
  endfunction

  function automatic bit all_banks_closed();
    for (int b = 0; b < 16; b++) if (bank_open[b]) return 1'b0;
    return 1'b1;
  endfunction

endmodule
