// Tests of the slice testbench, one task per run

  // sets that no earlier step of a run has touched
  int used_sets [$];

  function int fresh_set();
    int set;
    set = random.below(512);
    while (set inside {used_sets}) set = random.below(512);
    used_sets.push_back(set);
    return set;
  endfunction

  function int fresh_set_in_bank(int bank);
    int set;
    set = bank + 16 * random.below(32);
    while (set inside {used_sets}) set = bank + 16 * random.below(32);
    used_sets.push_back(set);
    return set;
  endfunction

  function int fresh_tag();
    return random.range(1, 24'hFF_FFFF);
  endfunction

  function void expect_write_backs(line_addr_t lines [$], int count, string what);
    int seen;
    foreach (lines[k]) begin
      seen = u_mesh.write_backs_of.exists(lines[k]) ? u_mesh.write_backs_of[lines[k]] : 0;
      if (seen != count) fail($sformatf("%s: line %h written back %0d times, expected %0d", what, lines[k], seen, count));
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  task test_basic();
    line_addr_t lines [$];
    line_addr_t sector_a [$];
    line_addr_t sector_c [$];
    line_addr_t placed [$];
    line_addr_t line;
    int tag;
    int set;
    int way;

    u_dram.phy_latency = random.range(1, 16);

    // the DRAM becomes ready after the sweep, so ready waits for it
    power_up(1500);
    mclk_cycles(1000);
    expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS.ready before dfi_init_complete");
    wait (dfi_init_complete);
    wait_ready(5000, "bring-up");
    reg_write(REG_SLICE_ID, random.range(1, 15));

    // read misses, then hits
    tag = fresh_tag();
    for (int k = 0; k < 24; k++) lines.push_back(line_at(tag + k % 3, fresh_set(), random.below(32)));
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("read misses");
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("read hits");

    // write hits, read back
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic("write hits");
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("read after write");

    // write misses to absent sectors, then their neighbours miss inside a present sector
    lines = {};
    for (int k = 0; k < 16; k++) lines.push_back(line_at(fresh_tag(), fresh_set(), random.below(32)));
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic("write misses");
    foreach (lines[k]) begin
      u_mesh.read(lines[k]);
      u_mesh.read(lines[k] ^ 42'h1);
    end
    settle_traffic("line misses in present sectors");

    // a dirty victim is written back, a clean one is not
    set = fresh_set();
    way = random.below(8);
    reg_write(REG_WAY_MASK, 32'(1 << way));
    tag = fresh_tag();
    for (int k = 0; k < 8; k++) sector_a.push_back(line_at(tag, set, 3 * k));
    foreach (sector_a[k]) write_line(sector_a[k]);
    settle_traffic("dirty sector");
    expect_ways(sector_a, 8'(1 << way), "single-way mask");
    write_line(line_at(tag + 1, set, 0));
    settle_traffic("eviction of a dirty sector");
    expect_write_backs(sector_a, 1, "dirty victim");
    foreach (sector_a[k]) u_mesh.read(sector_a[k]);
    settle_traffic("reads of written-back lines");
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) sector_c.push_back(line_at(tag, set, k));
    foreach (sector_c[k]) u_mesh.read(sector_c[k]);
    settle_traffic("clean sector");
    write_line(line_at(tag + 1, set, 9));
    settle_traffic("eviction of a clean sector");
    expect_write_backs(sector_c, 0, "clean victim");

    // a two-way mask keeps allocations in those ways
    reg_write(REG_WAY_MASK, 32'h24);
    set = fresh_set();
    for (int k = 0; k < 4; k++) begin
      line = line_at(fresh_tag(), set, random.below(32));
      placed.push_back(line);
      write_line(line);
      settle_traffic("two-way mask");
    end
    expect_ways(placed, 8'h24, "mask 0x24");
    expect_write_backs(placed[0:1], 1, "mask 0x24 victims");

    // a zero mask acts as 0xFF, and a fresh set fills ways 0 to 7 in order
    reg_write(REG_WAY_MASK, 32'h0);
    set = fresh_set();
    placed = {};
    for (int k = 0; k < 8; k++) begin
      line = line_at(fresh_tag(), set, k);
      placed.push_back(line);
      write_line(line);
      settle_traffic("zero mask");
      expect_ways(placed[k:k], 8'(1 << k), $sformatf("allocation %0d of a fresh set", k));
    end
    expect_write_backs(placed, 0, "no eviction while a way is free");
    reg_write(REG_WAY_MASK, 32'hFF);

    tag_to_command();

    // mixed traffic over a few sets with more sectors than ways
    traffic_pool(6, 11, 6);
    traffic_write_percent = 50;
    traffic_gap = 3;
    traffic(1500);
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  // tag check to command

  // Cycles from one pass's P0 slot to its first DFI command, or -1 when the sample does not
  // count (bank not in the wanted state, a refresh or another command first, or a crossing too
  // close to call). The slice shows no P0 at its ports, so we find it from the mesh side. The
  // header is pushed into reqh three uclk edges after the edge that takes its last beat. Two
  // synchronizer flops and the FIFO's head register bring it out at the third mclk edge after
  // the push, and P0 takes it in the cycle that follows. A fill notice sets the miss tracker's
  // arrival flag first, one mclk edge later. A push within 5 ps of an mclk edge may cross on
  // either edge in simulation.
  int first_cycles;

  task first_command(string what, bit write, bit fill, line_addr_t line, line_addr_t sector_line,
                     bit want_open);
    logic [3:0] bank;
    logic [7:0] row;
    bit         row_known;
    logic [2:0] expected;
    longint     refreshes;
    realtime    pushed;
    realtime    rise;
    realtime    period;
    int         count;
    bit         counted;
    longint     rrip_reads;

    first_cycles = -1;
    bank = bank_of(line);
    row_known = u_dram.way_of_line.exists(sector_line);
    row = row_known ? {u_dram.way_of_line[sector_line], set_of(line)[8:4]} : '0;

    // quiet DFI, and the bank as the case wants it
    count = 0;
    while (count < 16) begin
      @(posedge mclk);
      count = (dfi_cmd == DFI_NOP) ? count + 1 : 0;
    end
    if (u_dram.bank_open[bank] != want_open) return;
    if (want_open && (!row_known || u_dram.bank_row[bank] != row)) return;
    expected = !want_open ? DFI_ACT : (write || fill) ? DFI_WR : DFI_RD;

    refreshes = u_dram.count_ref + u_dram.count_prea;
    rrip_reads = fakeregfile_128x64_reads::count;
    if (write) write_line(line);
    else u_mesh.read(line);

    // edge that takes the last beat
    count = 0;
    do begin
      @(posedge uclk);
      count++;
    end while (!(fill ? mesh_fill_valid && mesh_fill_last : mesh_req_valid && mesh_req_last) && count < 4000);
    if (count >= 4000) begin
      fail($sformatf("%s: last beat of line %h never sent", what, line));
      return;
    end

    // crossing into P0
    uclk_cycles(3);
    pushed = $realtime;
    @(posedge mclk);
    rise = $realtime;
    @(posedge mclk);
    period = $realtime - rise;
    counted = rise - pushed > 0.005 && pushed - (rise - period) > 0.005;
    mclk_cycles(fill ? 2 : 1);
    if (u_mesh.trace) note($sformatf("%s: P0 from %0.3f ns", what, $realtime));

    // dfi_cmd at the k-th edge after P0 starts is the command of cycle k - 1
    count = 0;
    do begin
      @(posedge mclk);
      count++;
    end while (dfi_cmd == DFI_NOP && count < 64);
    if (count >= 64) begin
      fail($sformatf("%s: no DFI command within 64 cycles of P0", what));
      return;
    end
    if (u_dram.count_ref + u_dram.count_prea != refreshes || dfi_cmd != expected || dfi_bank != bank) counted = 0;
    if (expected == DFI_ACT && row_known && dfi_address != row) counted = 0;
    if (expected != DFI_ACT && dfi_address != 8'(column_of(line))) counted = 0;
    if (counted) first_cycles = count - 1;
    settle_traffic(what);
    if (fakeregfile_128x64_reads::count == rrip_reads) fail($sformatf("%s: lookup without an RRIP read", what));
  endtask

  function string command_case(int k);
    case (k)
      0: return "read hit, precharged bank";
      1: return "write hit, precharged bank";
      2: return "read hit, open row";
      3: return "write hit, open row";
      4: return "write miss, new sector";
      default: return "read miss, fill";
    endcase
  endfunction

  // Requests one at a time into an idle slice: hits to a precharged bank and to an open row, a
  // write that allocates a new sector, and the fill of a read miss. All banks are precharged
  // just after a refresh, and the next one is t_refi away.
  task tag_to_command();
    int         worst [6];
    int         samples [6];
    int         banks [$];
    int         bank;
    int         figure;
    bit         missing;
    longint     refreshes;
    longint     rrip_reads;
    line_addr_t read_target;
    line_addr_t write_target;
    line_addr_t sector_line;
    line_addr_t line;

    foreach (worst[k]) begin
      worst[k] = -1;
      samples[k] = 0;
    end

    while (banks.size() < 4) begin
      bank = random.below(16);
      if (!(bank inside {banks})) banks.push_back(bank);
    end
    read_target = line_at(fresh_tag(), fresh_set_in_bank(banks[0]), random.below(32));
    write_target = line_at(fresh_tag(), fresh_set_in_bank(banks[1]), random.below(32));
    sector_line = line_at(fresh_tag(), fresh_set_in_bank(banks[3]), 0);
    write_line(read_target);
    write_line(write_target);
    write_line(sector_line);
    settle_traffic("lines for tag to command");

    missing = 1'b1;
    for (int round = 0; round < 8 && (round < 3 || missing); round++) begin
      refreshes = u_dram.count_ref;
      for (int k = 0; k < 20000 && u_dram.count_ref == refreshes; k++) @(posedge mclk);
      if (u_dram.count_ref == refreshes) fail("tag to command: no refresh in 20000 cycles");

      // Only a lookup in P0 reads the RRIP register file.
      rrip_reads = fakeregfile_128x64_reads::count;
      mclk_cycles(timing_from_regs(copy_timing).t_rfc + 32);
      if (fakeregfile_128x64_reads::count != rrip_reads) begin
        fail($sformatf("RRIP register file read %0d times while the slice is idle",
                       fakeregfile_128x64_reads::count - rrip_reads));
      end

      for (int k = 0; k < 6; k++) begin
        case (k)
          0: first_command(command_case(k), 1'b0, 1'b0, read_target, read_target, 1'b0);
          1: first_command(command_case(k), 1'b1, 1'b0, write_target, write_target, 1'b0);
          2: first_command(command_case(k), 1'b0, 1'b0, read_target, read_target, 1'b1);
          3: first_command(command_case(k), 1'b1, 1'b0, write_target, write_target, 1'b1);
          4: begin
            line = line_at(fresh_tag(), fresh_set_in_bank(banks[2]), random.below(32));
            first_command(command_case(k), 1'b1, 1'b0, line, line, 1'b0);
          end
          default: begin
            line = line_at(tag_of(sector_line), set_of(sector_line), round + 1);
            first_command(command_case(k), 1'b0, 1'b1, line, sector_line, 1'b0);
          end
        endcase
        // P4 is four cycles after P0, and the pick and the DFI register take one cycle each. A
        // command before cycle 6 means that the crossing latency above no longer holds.
        if (first_cycles >= 0 && first_cycles < 6) begin
          fail($sformatf("tag to command, %s: command %0d cycles after the P0 found from the mesh side",
                         command_case(k), first_cycles));
        end
        if (first_cycles >= 0) begin
          samples[k]++;
          if (first_cycles > worst[k]) worst[k] = first_cycles;
        end
      end
      missing = 1'b0;
      foreach (samples[k]) if (samples[k] == 0) missing = 1'b1;
    end

    figure = -1;
    for (int k = 0; k < 6; k++) begin
      if (samples[k] == 0) fail($sformatf("tag to command, %s: no sample without contention", command_case(k)));
      note($sformatf("tag to command, %s: %0d cycles, worst of %0d", command_case(k), worst[k], samples[k]));
      if (worst[k] > figure) figure = worst[k];
    end
    $display("FIGURE tag_to_command_cycles %0d", figure);
  endtask

  //--------------------------------------------------------------------------------------------
  // RRIP state after hits that follow each other closely

  function string list_text(int items [$]);
    string text;
    text = "";
    foreach (items[k]) text = {text, k > 0 ? " " : "", $sformatf("%0d", items[k])};
    return text;
  endfunction

  // Sixteen fresh sets, one per bank. Eight new sectors fill ways 0 to 7 of each with RRPV 2,
  // then eight writes hit the eight sectors of one set at the given gaps in uclk cycles. Every
  // RRPV of the set is then 0, so the ninth sector raises them all to 3 and evicts way 0. The
  // victim shows in the write-backs of its dirty lines and in the row of the ninth sector.
  task rrip_after_hits(int uniform_from);
    int sets [16];
    int tags [16][9];
    int gaps [16][$];
    int order [16][$];
    int pick;
    int victim;
    int misses;
    line_addr_t line;
    line_addr_t ninth;
    longint writes;
    string what;

    // the first eight sets of a uniform batch hit ways 0 to 7 in order at one gap each, the
    // others in a random order at mixed gaps
    foreach (sets[s]) begin
      sets[s] = fresh_set_in_bank(s);
      foreach (tags[s][k]) tags[s][k] = fresh_tag();
      for (int k = 0; k < 7; k++) gaps[s].push_back((uniform_from >= 0 && s < 8) ? uniform_from + s : random.range(2, 9));
      for (int k = 0; k < 8; k++) begin
        pick = (uniform_from >= 0 && s < 8) ? k : random.below(k + 1);
        order[s].insert(pick, k);
      end
    end

    // allocations, each answered before the next in its set
    for (int k = 0; k < 8; k++) begin
      foreach (sets[s]) write_line(line_at(tags[s][k], sets[s], k));
      u_mesh.wait_idle(4000, "sectors for the RRIP check");
    end
    foreach (sets[s]) begin
      for (int k = 0; k < 8; k++) begin
        line = line_at(tags[s][k], sets[s], k);
        wait_stored(line, "sectors for the RRIP check");
        if (u_dram.way_of_line.exists(line) && u_dram.way_of_line[line] != 3'(k)) begin
          fail($sformatf("RRIP check: sector %0d of fresh set %0d placed in way %0d, expected the lowest invalid way %0d",
                         k, sets[s], u_dram.way_of_line[line], k));
        end
      end
    end
    writes = u_dram.count_wr;

    // eight hits to one set at a time
    foreach (sets[s]) begin
      @(posedge uclk);
      for (int k = 0; k < 8; k++) begin
        write_line(line_at(tags[s][order[s][k]], sets[s], 8 + order[s][k]));
        if (k < 7) uclk_cycles(gaps[s][k]);
      end
      u_mesh.wait_idle(4000, "hits for the RRIP check");
    end

    // the ninth sector once every hit is in the DRAM
    for (int k = 0; k < 20000 && u_dram.count_wr < writes + 128; k++) @(posedge mclk);
    mclk_cycles(16);
    foreach (sets[s]) write_line(line_at(tags[s][8], sets[s], 20));
    settle_traffic("ninth sectors for the RRIP check");

    misses = 0;
    foreach (sets[s]) begin
      what = $sformatf("RRIP after hits to ways %s at gaps %s, set %0d", list_text(order[s]), list_text(gaps[s]), sets[s]);
      ninth = line_at(tags[s][8], sets[s], 20);
      wait_stored(ninth, what);
      victim = -1;
      for (int k = 0; k < 8; k++) begin
        if (u_mesh.write_backs_of.exists(line_at(tags[s][k], sets[s], k))) victim = k;
      end
      if (victim != 0 || (u_dram.way_of_line.exists(ninth) && u_dram.way_of_line[ninth] != 3'd0)) begin
        misses++;
        fail($sformatf("%s: ninth sector placed in way %0d, victim written back from way %0d, expected way 0",
                       what, u_dram.way_of_line.exists(ninth) ? int'(u_dram.way_of_line[ninth]) : -1, victim));
      end
    end
    if (misses > 0) note($sformatf("RRIP after eight hits: %0d of 16 sets evicted another way than 0", misses));
  endtask

  //--------------------------------------------------------------------------------------------
  task test_evict();
    line_addr_t victim [$];
    line_addr_t other [$];
    line_addr_t line;
    int set;
    int set_b;
    int tag;
    int tag_new;

    u_mesh.fill_latency_min = 20;
    u_mesh.fill_latency_max = 200;
    bring_up(100);
    reg_write(REG_SLICE_ID, random.range(0, 15));

    // a fully dirty victim: 32 write-backs, then reads of it return them
    set = fresh_set();
    reg_write(REG_WAY_MASK, 32'h08);
    tag = fresh_tag();
    for (int k = 0; k < 32; k++) victim.push_back(line_at(tag, set, k));
    foreach (victim[k]) write_line(victim[k]);
    settle_traffic("fully dirty sector");
    write_line(line_at(tag + 7, set, 5));
    settle_traffic("eviction of 32 dirty lines");
    expect_write_backs(victim, 1, "fully dirty victim");
    foreach (victim[k]) u_mesh.read(victim[k]);
    settle_traffic("reads of the victim");

    // requests to the victim's lines and to other lines of the set while the eviction runs
    tag = fresh_tag();
    victim = {};
    for (int k = 0; k < 32; k++) victim.push_back(line_at(tag, set, k));
    foreach (victim[k]) write_line(victim[k]);
    settle_traffic("second dirty sector");
    tag_new = fresh_tag();
    write_line(line_at(tag_new, set, 0));
    u_mesh.read(line_at(tag_new, set, 0));
    u_mesh.read(victim[3]);
    write_line(victim[4]);
    u_mesh.read(victim[4]);
    u_mesh.read(line_at(tag_new, set, 1));
    write_line(line_at(tag_new, set, 1));
    settle_traffic("requests during an eviction");

    // two evictions in different sets at once
    set = fresh_set();
    set_b = fresh_set();
    reg_write(REG_WAY_MASK, 32'h40);
    tag = fresh_tag();
    victim = {};
    other = {};
    for (int k = 0; k < 16; k++) begin
      victim.push_back(line_at(tag, set, 2 * k));
      other.push_back(line_at(tag, set_b, 2 * k + 1));
    end
    foreach (victim[k]) write_line(victim[k]);
    foreach (other[k]) write_line(other[k]);
    settle_traffic("two dirty sectors");
    write_line(line_at(tag + 1, set, 0));
    write_line(line_at(tag + 1, set_b, 0));
    u_mesh.read(victim[0]);
    u_mesh.read(other[0]);
    settle_traffic("two evictions at once");
    expect_write_backs(victim[1:15], 1, "first of two evictions");
    expect_write_backs(other[1:15], 1, "second of two evictions");

    // back-to-back evictions in one set, each victim partly dirty
    set = fresh_set();
    reg_write(REG_WAY_MASK, 32'h01);
    for (int round = 0; round < 6; round++) begin
      tag = fresh_tag();
      for (int k = 0; k < 5; k++) begin
        line = line_at(tag, set, random.below(32));
        if (random.chance(50)) write_line(line);
        else u_mesh.read(line);
      end
    end
    settle_traffic("back-to-back evictions");

    // all ways: the ninth sector takes a victim chosen by RRIP
    reg_write(REG_WAY_MASK, 32'hFF);
    set = fresh_set();
    victim = {};
    for (int k = 0; k < 9; k++) begin
      line = line_at(fresh_tag(), set, k);
      victim.push_back(line);
      write_line(line);
      settle_traffic("nine sectors in eight ways");
    end
    for (int k = 0; k < 9; k++) u_mesh.read(victim[k]);
    settle_traffic("reads of nine sectors");

    // hits 2 to 9 uclk cycles apart must all reach the RRIP state
    rrip_after_hits(2);
    rrip_after_hits(-1);

    // random traffic with many sectors per set
    traffic_pool(3, 20, 32);
    traffic_write_percent = 60;
    traffic_gap = 2;
    traffic(1500);
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task test_collisions();
    line_addr_t line;
    line_addr_t lines [$];
    line_addr_t pair [$];
    int set;
    int tag;
    int tag_new;
    int way;
    int bank;
    line_addr_t ahead [$];

    u_mesh.fill_latency_min = 20;
    u_mesh.fill_latency_max = 80;
    bring_up(100);

    // write then read of one line, 0 to 6 uclk cycles apart, for a present line, an absent
    // line of a present sector and an absent sector
    for (int gap = 0; gap <= 6; gap++) begin
      tag = fresh_tag();
      set = fresh_set();
      line = line_at(tag, set, 4);
      u_mesh.read(line);
      settle_traffic("line present");
      @(posedge uclk);
      write_line(line);
      uclk_cycles(gap);
      u_mesh.read(line);
      write_line(line ^ 42'h1);
      uclk_cycles(gap);
      u_mesh.read(line ^ 42'h1);
      write_line(line_at(tag + 1, fresh_set(), 2));
      uclk_cycles(gap);
      u_mesh.read(line_at(tag + 1, used_sets[used_sets.size() - 1], 2));
      settle_traffic($sformatf("write then read, gap %0d", gap));
    end

    // read then write, read then read, write then write, present and missing
    for (int round = 0; round < 4; round++) begin
      line = line_at(fresh_tag(), fresh_set(), random.below(32));
      if (round[0]) begin
        u_mesh.read(line);
        settle_traffic("present");
      end
      u_mesh.read(line);
      write_line(line);
      u_mesh.read(line);
      u_mesh.read(line);
      write_line(line);
      write_line(line);
      u_mesh.read(line);
      settle_traffic("one-line sequence");
    end

    // requests behind a slow fill
    line = line_at(fresh_tag(), fresh_set(), 9);
    u_mesh.slow_fill_extra[line] = 600;
    u_mesh.read(line);
    uclk_cycles(20);
    write_line(line);
    u_mesh.read(line);
    write_line(line);
    u_mesh.read(line ^ 42'h2);
    settle_traffic("requests behind a slow fill");

    // a write held behind a miss while later writes reuse the write slots
    lines = {};
    tag = fresh_tag();
    set = fresh_set();
    for (int k = 0; k < 20; k++) lines.push_back(line_at(tag, set, k + 8));
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("present lines");
    line = line_at(tag, set, 1);
    u_mesh.slow_fill_extra[line] = 1500;
    u_mesh.read(line);
    uclk_cycles(30);
    write_line(line);
    for (int round = 0; round < 3; round++) begin
      foreach (lines[k]) write_line(lines[k]);
    end
    settle_traffic("write held behind a miss");
    u_mesh.read(line);
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("write held behind a miss, read back");

    // two writes to one state row, 0 to 10 uclk cycles apart, then the sector is evicted
    for (int gap = 0; gap <= 10; gap++) begin
      set = fresh_set();
      way = random.below(8);
      reg_write(REG_WAY_MASK, 32'(1 << way));
      tag = fresh_tag();
      pair = {line_at(tag, set, 0), line_at(tag, set, 1)};
      u_mesh.read(pair[0]);
      u_mesh.read(pair[1]);
      settle_traffic("clean lines");
      @(posedge uclk);
      write_line(pair[0]);
      uclk_cycles(gap);
      write_line(pair[1]);
      settle_traffic($sformatf("writes to one state row, gap %0d", gap));
      write_line(line_at(tag + 1, set, 7));
      settle_traffic("eviction after writes to one row");
      expect_write_backs(pair, 1, $sformatf("writes to one state row, gap %0d", gap));
      u_mesh.read(pair[0]);
      u_mesh.read(pair[1]);
      settle_traffic("read back of one state row");
    end

    // a read hit of a clean line racing a write that would pick its sector as the victim
    for (int gap = 0; gap <= 8; gap++) begin
      set = fresh_set();
      way = random.below(8);
      reg_write(REG_WAY_MASK, 32'(1 << way));
      tag = fresh_tag();
      tag_new = fresh_tag();
      line = line_at(tag, set, 12);
      u_mesh.read(line);
      settle_traffic("victim line present");
      // a write to another bank first, so the read may wait on write-to-read turnaround
      write_line(line_at(fresh_tag(), fresh_set(), 3));
      u_mesh.read(line);
      uclk_cycles(gap);
      write_line(line_at(tag_new, set, 12));
      u_mesh.read(line_at(tag_new, set, 12));
      settle_traffic($sformatf("victim with a queued read, gap %0d", gap));
      u_mesh.read(line);
      settle_traffic("victim read again");
    end

    // a write that takes the only allowed way from a clean sector, and right behind it a read of
    // the old sector's line in that way, which must miss and never see the new data
    for (int gap = 0; gap <= 6; gap++) begin
      set = fresh_set();
      way = random.below(8);
      reg_write(REG_WAY_MASK, 32'(1 << way));
      tag = fresh_tag();
      line = line_at(tag, set, 6);
      u_mesh.read(line);
      settle_traffic("old sector present");
      @(posedge uclk);
      write_line(line_at(fresh_tag(), set, 6));
      uclk_cycles(gap);
      u_mesh.read(line);
      settle_traffic($sformatf("old sector read behind a write to its way, gap %0d", gap));
    end
    reg_write(REG_WAY_MASK, 32'hFF);

    // A write to an absent sector, then a write to a present sector that has no valid line yet
    // (its first fill is held back). The two sectors sit in ways 1 and 0, which share one state
    // row, so the second update lands while the first waits for or has just taken its slot.
    for (int gap = 0; gap <= 6; gap++) begin
      line_addr_t waiting;
      longint sent;
      set = fresh_set();
      tag = fresh_tag();
      waiting = line_at(tag, set, 9);
      u_mesh.slow_fill_extra[waiting] = 400;
      sent = u_mesh.count_memory_reads;
      u_mesh.read(waiting);
      wait_memory_reads(sent + 1, "first fill held back");
      uclk_cycles(20);
      pair = {line_at(fresh_tag(), set, 3), line_at(tag, set, 5)};
      write_line(pair[0]);
      uclk_cycles(gap);
      write_line(pair[1]);
      settle_traffic($sformatf("new sector beside a sector with no valid line, gap %0d", gap));
      u_mesh.read(pair[0]);
      u_mesh.read(pair[1]);
      settle_traffic("read back of both sectors");
      expect_write_backs(pair, 0, "both sectors stay present");
    end

    // Two commands to one DRAM location, where the younger would be free to issue first. A write
    // to another bank holds a read back by the write-to-read turnaround while the write behind it
    // to the same line could go, and a read of another bank holds a write back the same way.
    lines = {};
    tag = fresh_tag();
    bank = random.below(16);
    for (int k = 0; k < 3; k++) lines.push_back(line_at(tag, fresh_set_in_bank((bank + 5 * k) % 16), 2 * k));
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic("lines for one DRAM location");
    for (int gap = 0; gap <= 5; gap++) begin
      write_line(lines[1]);
      u_mesh.read(lines[0]);
      uclk_cycles(gap);
      write_line(lines[0]);
      settle_traffic($sformatf("read then write of one DRAM location, gap %0d", gap));
      u_mesh.read(lines[2]);
      write_line(lines[0]);
      uclk_cycles(gap);
      u_mesh.read(lines[0]);
      settle_traffic($sformatf("write then read of one DRAM location, gap %0d", gap));
    end

    // The same pairs behind 20 commands that were queued while a refresh held the queue, so that
    // the pair takes queue entries 20 and 21. Writes ahead of a read and write of the line hold
    // the read back, and reads ahead of a write and read hold the write back. We refresh every
    // 700 cycles here only to shorten the wait for a refresh.
    program_timing(pack_timing(13, 13, 30, 43, 4, 16, 15, 5, 8, 6, 2, 2, 700, 315));
    ahead = {};
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      set = fresh_set_in_bank((bank + 1 + k) % 16);
      for (int column = 0; column < 5; column++) ahead.push_back(line_at(tag, set, column));
    end
    foreach (ahead[k]) write_line(ahead[k]);
    settle_traffic("lines ahead of one DRAM location");
    for (int round = 0; round < 4; round++) begin
      longint refs;
      refs = u_dram.count_ref;
      fork
        wait (u_dram.count_ref > refs);
        #3000;
      join_any
      disable fork;
      if (u_dram.count_ref <= refs) fail("no refresh to queue commands behind");
      foreach (ahead[k]) begin
        if (round[0] && k >= 5) write_line(ahead[k]);
        else u_mesh.read(ahead[k]);
      end
      if (round[0]) begin
        u_mesh.read(lines[0]);
        write_line(lines[0]);
      end else begin
        write_line(lines[0]);
        u_mesh.read(lines[0]);
      end
      settle_traffic($sformatf("%s of one DRAM location in queue entries 20 and 21",
                               round[0] ? "read then write" : "write then read"));
    end
    program_timing(timing_regs_default());

    // one bank: different rows interleaved, and one row with different columns
    set = fresh_set_in_bank(5);
    lines = {};
    tag = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_at(tag, set, k));
      lines.push_back(line_at(tag, fresh_set_in_bank(5), k));
    end
    for (int round = 0; round < 3; round++) begin
      foreach (lines[k]) begin
        if (random.chance(50)) write_line(lines[k]);
        else u_mesh.read(lines[k]);
      end
    end
    settle_traffic("one bank");

    // buffer slots: bursts beyond 16 write slots and 32 outbound slots, with slow rsp credits
    u_mesh.credit_delay_max = 12;
    lines = {};
    tag = fresh_tag();
    set = fresh_set();
    for (int k = 0; k < 32; k++) lines.push_back(line_at(tag, set, k));
    foreach (lines[k]) write_line(lines[k]);
    foreach (lines[k]) u_mesh.read(lines[k]);
    foreach (lines[k]) write_line(lines[k]);
    foreach (lines[k]) u_mesh.read(lines[k]);
    settle_traffic("slot reuse");
    u_mesh.credit_delay_max = 0;

    // new sectors in every way of a few sets, written back to back so that the tag updates of
    // one set queue behind those of the others, then every line read back
    for (int round = 0; round < 2; round++) begin
      int sets [4];
      int tags [8];
      lines = {};
      foreach (sets[k]) sets[k] = fresh_set();
      foreach (tags[k]) tags[k] = fresh_tag();
      foreach (tags[t]) foreach (sets[k]) lines.push_back(line_at(tags[t], sets[k], random.below(32)));
      foreach (lines[k]) write_line(lines[k]);
      settle_traffic("allocations across the ways of four sets");
      foreach (lines[k]) u_mesh.read(lines[k]);
      settle_traffic("reads of four full sets");
      expect_write_backs(lines, 0, "four full sets");
    end

    // random traffic on few lines, so requests meet all the time
    traffic_pool(2, 10, 3);
    traffic_write_percent = 50;
    traffic_gap = 0;
    traffic(2000);
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task check_status(logic [4:1] flags, string what);
    expect_reg(REG_STATUS, {27'h0, flags, 1'b1}, 32'h1F, what);
  endtask

  // A write is acknowledged at commit, so its DRAM write may still wait behind a refresh.
  task wait_stored(line_addr_t line, string what);
    realtime start;
    start = $realtime;
    while (!u_dram.way_of_line.exists(line) && $realtime - start < 3000) @(posedge mclk);
    if (!u_dram.way_of_line.exists(line)) fail($sformatf("%s: line %h never written to DRAM", what, line));
  endtask

  `include "doradito_tb_ecc.svh"

  task test_errors();
    line_addr_t line;
    line_addr_t line_b;
    line_addr_t lines [$];
    logic [31:0] value;
    int set;
    int tag;
    int way_a;
    int way_b;
    int tag_ce;
    int tag_ue;
    int data_ce;
    int data_ue;
    line_value_t memory_value;
    int position;
    bit flipped;
    longint writes;

    bring_up(100);
    tag_ce = 0;
    tag_ue = 0;
    data_ce = 0;
    data_ue = 0;

    // single tag error: corrected at the next lookup, data intact
    reg_write(REG_ERR_INJECT, INJECT_TAG);
    expect_reg(REG_ERR_INJECT, INJECT_TAG, 32'hF, "tag arm before allocation");
    set = fresh_set();
    line = line_at(fresh_tag(), set, 6);
    u_mesh.read(line);
    settle_traffic("allocation with a tag error");
    expect_reg(REG_ERR_INJECT, 32'h0, 32'hF, "tag arm after allocation");
    u_mesh.read(line);
    u_mesh.read(line ^ 42'h1);
    settle_traffic("lookup of a corrected tag");
    u_mesh.read(line);
    settle_traffic("lookup after the repair");
    tag_ce++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "single tag error");
    check_status(4'b0100, "single tag error");
    expect_reg(REG_ERR_SET, 32'(set), 32'h1FF, "single tag error ERR_SET");
    if (err_irq) fail("err_irq high for a corrected tag error with CTRL at reset");
    reg_write(REG_CTRL, 32'h7);
    #20;
    if (!err_irq) fail("err_irq low with tag_ce and irq_tag_ce_en set");
    reg_write(REG_STATUS, 32'h8);
    #20;
    check_status(4'b0000, "STATUS after W1C of tag_ce");
    if (err_irq) fail("err_irq high after tag_ce was cleared");
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_TAG_CE_COUNT, 32'h0);
    tag_ce = 0;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "TAG_CE_COUNT cleared");

    // A write that meets a single tag error is squashed and replays, and a read of its line
    // right behind it must wait for it. The write goes to the line that allocated the sector, or
    // to an invalid line of it.
    for (int gap = 0; gap <= 5; gap++) begin
      reg_write(REG_ERR_INJECT, INJECT_TAG);
      tag = fresh_tag();
      set = fresh_set();
      write_line(line_at(tag, set, 13));
      settle_traffic("allocation by a write with a tag error");
      line = line_at(tag, set, gap[0] ? 14 : 13);
      @(posedge uclk);
      write_line(line);
      uclk_cycles(gap);
      u_mesh.read(line);
      settle_traffic($sformatf("read behind a write that meets a tag error, gap %0d", gap));
      tag_ce++;
    end
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "writes that met a single tag error");

    // Four rows waiting in the pending table and a tag update merging into the fourth. A read of
    // the sector in way 0 meets the double error in way 1 right behind the state updates of three
    // or five writes, so the tag row that writes way 1 invalid can find three entries busy and
    // take the fourth. The new sectors written to the set next go to ways 1 and 2, and their tag
    // rows merge into that entry while it waits.
    lines = {};
    for (int k = 0; k < 5; k++) lines.push_back(line_at(fresh_tag(), fresh_set(), k));
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic("lines that keep the pending table busy");
    for (int round = 0; round < 24; round++) begin
      line_addr_t placed [$];
      line_addr_t lost;
      tag = fresh_tag();
      set = fresh_set();
      line = line_at(tag, set, 0);
      write_line(line);
      settle_traffic("sector in way 0");
      reg_write(REG_ERR_INJECT, INJECT_TAG_DOUBLE);
      lost = line_at(fresh_tag(), set, 1);
      write_line(lost);
      settle_traffic("sector in way 1 with a double tag error");
      scoreboard.lose_line(lost);
      @(posedge uclk);
      for (int k = 0; k < 3 + 2 * (round % 2); k++) write_line(lines[k]);
      uclk_cycles(round / 2 % 4);
      u_mesh.read(line);
      uclk_cycles(round / 8);
      placed = {line_at(fresh_tag(), set, 2), line_at(fresh_tag(), set, 4), line_at(fresh_tag(), fresh_set(), 3)};
      foreach (placed[k]) write_line(placed[k]);
      settle_traffic("merge into the fourth pending entry");
      foreach (placed[k]) u_mesh.read(placed[k]);
      u_mesh.read(line);
      u_mesh.read(lost);
      settle_traffic("read back after the fourth pending entry");
      tag_ue++;
    end
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "double tag errors behind busy pending rows");
    reg_write(REG_STATUS, 32'hA);
    reg_write(REG_TAG_CE_COUNT, 32'h0);
    reg_write(REG_TAG_UE_COUNT, 32'h0);
    tag_ce = 0;
    tag_ue = 0;

    // double tag error in the way that holds a dirty line: the line falls back to memory
    set = fresh_set();
    reg_write(REG_ERR_INJECT, INJECT_TAG_DOUBLE);
    line = line_at(fresh_tag(), set, 11);
    write_line(line);
    settle_traffic("allocation with a double tag error");
    for (int k = 0; k < 32; k++) scoreboard.lose_line(line_at(tag_of(line), set, k));
    u_mesh.read(line);
    settle_traffic("lookup of an uncorrectable tag");
    tag_ue++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "double tag error");
    check_status(4'b0001, "double tag error");
    expect_reg(REG_ERR_SET, 32'(set), 32'h1FF, "double tag error ERR_SET");
    if (!err_irq) fail("err_irq low after an uncorrectable tag error with CTRL at reset");
    reg_write(REG_STATUS, 32'h2);
    #20;
    if (err_irq) fail("err_irq high after tag_ue was cleared");

    // double tag error in another way: a hit stays a hit
    set = fresh_set();
    way_a = random.below(8);
    way_b = (way_a + 1 + random.below(7)) % 8;
    reg_write(REG_WAY_MASK, 32'(1 << way_a));
    line = line_at(fresh_tag(), set, 2);
    write_line(line);
    settle_traffic("dirty line in way a");
    reg_write(REG_WAY_MASK, 32'(1 << way_b));
    reg_write(REG_ERR_INJECT, INJECT_TAG_DOUBLE);
    line_b = line_at(fresh_tag(), set, 2);
    write_line(line_b);
    settle_traffic("allocation with a double tag error in way b");
    scoreboard.lose_line(line_b);
    u_mesh.read(line);
    settle_traffic("hit beside an uncorrectable way");
    u_mesh.read(line_b);
    settle_traffic("read of the lost line");
    tag_ue++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "double tag error in another way");
    reg_write(REG_WAY_MASK, 32'hFF);
    reg_write(REG_STATUS, 32'h1E);

    // single data error through the injection control
    line = line_at(fresh_tag(), fresh_set(), 20);
    u_mesh.read(line);
    settle_traffic("line present for data errors");
    reg_write(REG_ERR_INJECT, INJECT_DATA);
    writes = u_dram.injected_writes;
    write_line(line);
    settle_traffic("write with a data error");
    for (int wait_cycles = 0; wait_cycles < 3000 && u_dram.injected_writes == writes; wait_cycles++) @(posedge mclk);
    #80;
    expect_reg(REG_ERR_INJECT, 32'h0, 32'hF, "data arm after the write");
    if (u_dram.injected_line != line) fail($sformatf("data error landed on line %h, not %h", u_dram.injected_line, line));
    u_mesh.read(line);
    settle_traffic("read of a corrected line");
    data_ce++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "single data error");
    check_status(4'b1000, "single data error");
    expect_reg(REG_ERR_SET, {12'h0, bank_of(line), 16'h0}, 32'hF_0000, "single data error ERR_SET");
    reg_write(REG_CTRL, 32'hB);
    #20;
    if (!err_irq) fail("err_irq low with data_ce and irq_data_ce_en set");
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_STATUS, 32'h10);

    // double data error: poison on every read and on the write-back
    set = fresh_set();
    way_a = random.below(8);
    reg_write(REG_WAY_MASK, 32'(1 << way_a));
    tag = fresh_tag();
    line = line_at(tag, set, 8);
    u_mesh.read(line);
    settle_traffic("line present");
    reg_write(REG_ERR_INJECT, INJECT_DATA_DOUBLE);
    write_line(line);
    settle_traffic("write with a double data error");
    scoreboard.poison_newest(line);
    u_mesh.read(line);
    u_mesh.read(line);
    settle_traffic("reads of an uncorrectable line");
    data_ue += 2;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "double data error");
    check_status(4'b0010, "double data error");
    if (!err_irq) fail("err_irq low after an uncorrectable data error");
    write_line(line_at(tag + 1, set, 0));
    settle_traffic("eviction of an uncorrectable dirty line");
    if (!u_mesh.poisoned_write_backs_of.exists(line)) fail($sformatf("write-back of line %h without poison", line));
    data_ue++;
    u_mesh.read(line);
    settle_traffic("fill of a poisoned line");
    u_mesh.read(line);
    settle_traffic("hit of a line stored poisoned");
    data_ue++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "poisoned write-back and fill");
    write_line(line);
    settle_traffic("a write replaces the poisoned line");
    u_mesh.read(line);
    settle_traffic("read of the replaced line");
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "replaced line");
    reg_write(REG_WAY_MASK, 32'hFF);

    // fill with poison: not counted, stored poisoned, counted on every later read
    line = line_at(fresh_tag(), fresh_set(), 30);
    memory_value = scoreboard.memory_read(line);
    scoreboard.memory_write(line, memory_value.data, 1'b1);
    u_mesh.read(line);
    settle_traffic("poisoned fill");
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "poisoned fill");
    u_mesh.read(line);
    u_mesh.read(line);
    settle_traffic("reads of a line stored poisoned");
    data_ue += 2;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "line stored poisoned");

    // errors made in the DRAM itself: any word, check bits, and two words of one line
    line = line_at(fresh_tag(), fresh_set(), 17);
    write_line(line);
    settle_traffic("line for DRAM errors");
    wait_stored(line, "line for DRAM errors");
    if (!u_dram.flip(line, 1, 100, -1, -1)) fail("no DRAM copy to flip");
    u_mesh.read(line);
    settle_traffic("single data bit in beat 1");
    data_ce++;
    if (!u_dram.flip(line, 0, -1, -1, 21)) fail("no DRAM copy to flip");
    u_mesh.read(line);
    settle_traffic("single check bit");
    data_ce++;
    if (!u_dram.flip(line, 1, 7, 200, -1)) fail("no DRAM copy to flip");
    u_mesh.read(line);
    settle_traffic("single errors in two words");
    data_ce++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "DRAM single errors");
    line_b = line_at(fresh_tag(), fresh_set(), 18);
    write_line(line_b);
    settle_traffic("line for a DRAM double error");
    wait_stored(line_b, "line for a DRAM double error");
    if (!u_dram.flip(line_b, 0, 130, 131, -1)) fail("no DRAM copy to flip");
    if (!u_dram.flip(line_b, 1, 5, -1, -1)) fail("no DRAM copy to flip");
    scoreboard.poison_newest(line_b);
    u_mesh.read(line_b);
    settle_traffic("double error beside a single error");
    data_ue++;
    expect_counters(tag_ce, tag_ue, data_ce, data_ue, "DRAM double error");
    expect_reg(REG_ERR_SET, {12'h0, bank_of(line_b), 16'h0}, 32'hF_0000, "DRAM double error ERR_SET");

    // one flipped bit in every word of a line, at each data and check bit position in turn
    lines = {};
    for (int k = 0; k < 8; k++) lines.push_back(line_at(fresh_tag(), fresh_set(), 3 * k));
    for (int round = 0; round < 9; round++) begin
      // The write is acknowledged before its DRAM write, which would cover an earlier flip.
      writes = u_dram.count_wr;
      foreach (lines[k]) write_line(lines[k]);
      settle_traffic("lines for the bit sweep");
      for (int wait_cycles = 0; wait_cycles < 5000 && u_dram.count_wr < writes + 8; wait_cycles++) @(posedge mclk);
      if (u_dram.count_wr < writes + 8) fail("bit sweep: writes of the lines never reached the DRAM");
      mclk_cycles(40);
      foreach (lines[k]) begin
        position = 8 * round + k;
        for (int word = 0; word < 8; word++) begin
          if (position < 64) flipped = u_dram.flip(lines[k], word / 4, 64 * (word % 4) + position, -1, -1);
          else flipped = u_dram.flip(lines[k], word / 4, -1, -1, 8 * (word % 4) + position - 64);
          if (!flipped) fail("no DRAM copy to flip");
        end
        u_mesh.read(lines[k]);
      end
      settle_traffic($sformatf("single errors at positions %0d to %0d of every word", 8 * round, 8 * round + 7));
      data_ce += 8;
      expect_counters(tag_ce, tag_ue, data_ce, data_ue, "bit sweep");
    end

    // counters clear on any write
    reg_write(REG_DATA_CE_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_DATA_UE_COUNT, 32'h1);
    reg_write(REG_TAG_UE_COUNT, 32'h0);
    expect_counters(0, 0, 0, 0, "counters cleared");
    reg_write(REG_STATUS, 32'h1E);
    #20;
    check_status(4'b0000, "STATUS cleared");
    if (err_irq) fail("err_irq high after STATUS was cleared");

    // no error is left behind by normal traffic, on sets that no error step touched
    traffic_pool(4, 10, 8);
    foreach (traffic_sets[k]) traffic_sets[k] = fresh_set();
    traffic_write_percent = 50;
    traffic_gap = 2;
    traffic(600);
    settle_traffic("traffic after errors");
    expect_counters(0, 0, 0, 0, "traffic after errors");
    tag_bit_sweep();
    final_check(1'b0);
  endtask

  //--------------------------------------------------------------------------------------------
  bit producer_stop;
  bit producer_done;

  task start_producer(int count);
    producer_stop = 1'b0;
    producer_done = 1'b0;
    fork
      begin
        line_addr_t line;
        for (int k = 0; k < count && !producer_stop; k++) begin
          while (u_mesh.send_queue.size() > 4 && !producer_stop) @(posedge uclk);
          line = traffic_line();
          if (random.chance(traffic_write_percent)) u_mesh.write(line, random.line_data());
          else u_mesh.read(line);
          uclk_cycles(random.below(traffic_gap + 1));
        end
        producer_done = 1'b1;
      end
    join_none
  endtask

  task stop_producer();
    producer_stop = 1'b1;
    wait (producer_done);
  endtask

  // A fresh line written and read right after a reset ends.
  task first_access(string what);
    line_addr_t line;
    line = line_at(fresh_tag(), fresh_set(), random.below(32));
    u_mesh.read(line_at(fresh_tag(), fresh_set(), random.below(32)));
    write_line(line);
    u_mesh.read(line);
  endtask

  // One fast reset in mid-traffic, with fills in flight.
  task reset_in_traffic(bit reset_m, bit reset_u, realtime length_ns, string what);
    start_producer(100000);
    #(random.range(400, 1500));
    if (u_mesh.memory_reads.size() == 0) note($sformatf("%s: no fill in flight at the reset", what));
    stop_producer();
    #(random.range(0, 999) * 0.001);
    fork
      pulse_reset(reset_m, reset_u, 1'b0, length_ns);
      begin
        // beats within credit are taken during a reset of mclk alone and served afterwards
        if (!reset_u) begin
          #5;
          u_mesh.read(line_at(fresh_tag(), fresh_set(), 1));
          write_line(line_at(fresh_tag(), fresh_set(), 2));
        end
      end
    join
    #64;
    expect_reg(REG_STATUS, 32'h0, 32'h1, {what, ": STATUS.ready after the reset"});
    first_access(what);
    recover(what);
  endtask

  // A transaction reset while an outbound message waits for the credit of its beat 1.
  task cut_outbound(bit write_back, string what);
    line_addr_t lines [$];
    int tag;
    int set;
    longint cuts;
    set = fresh_set();
    tag = fresh_tag();
    reg_write(REG_WAY_MASK, 32'h01);
    for (int k = 0; k < 16; k++) lines.push_back(line_at(tag, set, k));
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic(what);
    cuts = u_mesh.count_cut;
    u_mesh.starve_credits = 1'b1;
    if (write_back) write_line(line_at(tag + 1, set, 0));
    else foreach (lines[k]) u_mesh.read(lines[k]);
    fork
      begin
        if (write_back) wait (u_mesh.mrq_open && u_mesh.mrq_held >= 4);
        else wait (u_mesh.rsp_open && u_mesh.rsp_held >= 4);
      end
      #20000;
    join_any
    disable fork;
    u_mesh.hold_credits = 1'b1;
    #0.1;
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 16);
      begin
        uclk_cycles(6);
        u_mesh.hold_credits = 1'b0;
        u_mesh.starve_credits = 1'b0;
      end
    join
    recover(what);
    if (u_mesh.count_cut != cuts + 1) fail($sformatf("%s: no message was cut by the reset", what));
    reg_write(REG_WAY_MASK, 32'hFF);
  endtask

  // A transaction reset after beat 0 of a write has been taken and before its beat 1 is sent.
  task cut_inbound(string what);
    longint credits;
    u_mesh.pause_after_beat0 = 1'b1;
    credits = u_mesh.credits_back;
    write_line(line_at(fresh_tag(), fresh_set(), 3));
    fork
      wait (u_mesh.credits_back > credits);
      #5000;
    join_any
    disable fork;
    if (u_mesh.credits_back == credits) fail($sformatf("%s: beat 0 of the write was never taken", what));
    #0.3;
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 16);
      begin
        #30;
        u_mesh.pause_after_beat0 = 1'b0;
      end
    join
    first_access(what);
    recover(what);
  endtask

  // A reset of mclk alone while the PHY still owes read data, which must be ignored.
  task reset_during_read_return(string what);
    line_addr_t lines [$];
    longint reads;
    int tag;
    int set;
    u_dram.phy_latency = 16;
    tag = fresh_tag();
    set = fresh_set();
    for (int k = 0; k < 8; k++) lines.push_back(line_at(tag, set, k));
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic(what);
    reads = u_dram.count_rd;
    foreach (lines[k]) u_mesh.read(lines[k]);
    fork
      wait (u_dram.count_rd > reads + 1);
      #5000;
    join_any
    disable fork;
    if (u_dram.count_rd <= reads + 1) fail($sformatf("%s: no DRAM read seen", what));
    mclk_cycles(4);
    pulse_reset(1'b1, 1'b0, 1'b0, 16);
    first_access(what);
    recover(what);
    u_dram.phy_latency = 6;
  endtask

  // A reset of mclk alone 0 to 3 cycles after a column command, across its data phase. The
  // command is a WR of a mesh write (kind 0), an RD of a read hit (1) or the WR of a fill (2).
  task reset_in_data_phase(int kind, int offset);
    line_addr_t line;
    longint commands;
    string what;
    what = $sformatf("reset %0d cycles after %s", offset, kind == 0 ? "a write's WR" : kind == 1 ? "an RD" : "a fill's WR");
    line = line_at(fresh_tag(), fresh_set(), random.below(32));
    if (kind != 2) begin
      write_line(line);
      settle_traffic(what);
    end
    mclk_cycles(400);
    commands = (kind == 1) ? u_dram.count_rd : u_dram.count_wr;
    if (kind == 0) write_line(line);
    else u_mesh.read(line);
    fork
      wait (((kind == 1) ? u_dram.count_rd : u_dram.count_wr) > commands);
      #3000;
    join_any
    disable fork;
    mclk_cycles(offset);
    #0.3;
    if (u_dram.trace) note($sformatf("%s: reset at DRAM cycle %0d", what, u_dram.cycle));
    pulse_reset(1'b1, 1'b0, 1'b0, 16);
    first_access(what);
    recover(what, 300);
  endtask

  // hclk reset in mid-traffic: registers return to defaults, the mclk copy stays until the next
  // register write, and a transfer in progress is lost.
  task hclk_reset_in_traffic();
    line_addr_t placed [$];
    line_addr_t line;
    register_t table_rows [$];
    logic [31:0] value;
    int set;

    settle_traffic("before the hclk reset");
    reg_write(REG_WAY_MASK, 32'h30);
    start_producer(300);
    #300;
    fork
      ahb_write(REG_CTRL, 32'hF);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #1;
        pulse_reset(1'b0, 1'b0, 1'b1, 16);
      end
    join

    // first transfer sampled at the fourth rising edge after the release
    @(posedge hclk);
    @(posedge hclk);
    #0.1;
    reg_read(REG_CTRL, value);
    if (value != 32'h3) fail($sformatf("CTRL reads %h after hclk reset, the cut write must be lost", value));
    register_table(table_rows);
    foreach (table_rows[k]) begin
      if (table_rows[k].address == REG_STATUS) expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS after hclk reset");
      else expect_reg(table_rows[k].address, table_rows[k].reset_value, 32'hFFFF_FFFF,
                      {table_rows[k].name, " after hclk reset"});
    end
    wait (producer_done);
    settle_traffic("traffic across the hclk reset");

    // the mclk copy still allocates in ways 4 and 5
    set = fresh_set();
    for (int k = 0; k < 3; k++) begin
      line = line_at(fresh_tag(), set, k);
      placed.push_back(line);
      write_line(line);
      settle_traffic("allocation after hclk reset");
    end
    expect_ways(placed, 8'h30, "mclk copy of WAY_MASK after hclk reset");

    // a CTRL write starts no copy, a SLICE_ID write copies the whole set
    reg_write(REG_CTRL, 32'h3);
    set = fresh_set();
    placed = {};
    line = line_at(fresh_tag(), set, 0);
    placed.push_back(line);
    write_line(line);
    settle_traffic("allocation after a CTRL write");
    expect_ways(placed, 8'h30, "mclk copy of WAY_MASK after a CTRL write");
    reg_write(REG_SLICE_ID, 32'h0);
    set = fresh_set();
    placed = {};
    for (int k = 0; k < 3; k++) begin
      line = line_at(fresh_tag(), set, k);
      placed.push_back(line);
      write_line(line);
      settle_traffic("allocation after the next register write");
      expect_ways(placed[k:k], 8'(1 << k), "WAY_MASK copied again");
    end
  endtask

  // Reset start swept over consecutive uclk cycles of a write and a read miss crossing the clocks.
  task sweep_step(bit reset_m, bit reset_u, int offset);
    string what;
    what = $sformatf("%s reset %0d cycles into a transfer", reset_m ? "mclk" : "uclk", offset);
    @(posedge uclk);
    write_line(line_at(fresh_tag(), fresh_set(), random.below(32)));
    u_mesh.read(line_at(fresh_tag(), fresh_set(), random.below(32)));
    uclk_cycles(offset);
    #(random.range(0, 899) * 0.001);
    pulse_reset(reset_m, reset_u, 1'b0, reset_u ? 2000 : 16);
    first_access(what);
    recover(what, 300);
  endtask

  // Memory reads left outstanding by a reset of mclk alone, with their fills held back until
  // new misses have used the other ids. Their stale fills are dropped, and every new fill answers.
  task stale_fills(string what);
    line_addr_t line;
    longint sent;
    sent = u_mesh.count_memory_reads;
    for (int k = 0; k < 2; k++) begin
      line = line_at(fresh_tag(), fresh_set(), k);
      u_mesh.slow_fill_extra[line] = 4000;
      u_mesh.read(line);
    end
    while (u_mesh.count_memory_reads < sent + 2) @(posedge uclk);
    pulse_reset(1'b1, 1'b0, 1'b0, 16);
    wait_ready(6000, what);
    for (int k = 0; k < 8; k++) u_mesh.read(line_at(fresh_tag(), fresh_set(), k));
    u_mesh.wait_idle(3000, {what, ", new misses"});
    recover(what, 300);
  endtask

  // Read misses to one new sector with their fills held back, so that each needs its own miss
  // id at once. Exactly the expected number of memory reads must leave.
  longint misses_before;

  task hold_misses(int count, int expected, string what);
    int tag;
    int set;
    realtime start;
    u_mesh.hold_fills = 1'b1;
    misses_before = u_mesh.count_memory_reads;
    tag = fresh_tag();
    set = fresh_set();
    for (int k = 0; k < count; k++) u_mesh.read(line_at(tag, set, k));
    start = $realtime;
    while (u_mesh.count_memory_reads < misses_before + expected && $realtime - start < 4000) @(posedge uclk);
    // A miss that found an id free would have left well within this time.
    #600;
    if (u_mesh.count_memory_reads - misses_before != expected) begin
      fail($sformatf("%s: %0d of %0d read misses in flight, expected %0d", what,
                     u_mesh.count_memory_reads - misses_before, count, expected));
    end
  endtask

  task wait_memory_reads(longint count, string what);
    realtime start;
    start = $realtime;
    while (u_mesh.count_memory_reads < count && $realtime - start < 4000) @(posedge uclk);
    if (u_mesh.count_memory_reads < count) begin
      fail($sformatf("%s: %0d memory reads sent, expected %0d", what, u_mesh.count_memory_reads, count));
    end
  endtask

  // Fills still owed from before a reset keep their miss ids out of use for a while.
  task wait_fills_returned(string what);
    realtime start;
    start = $realtime;
    while (u_mesh.fills_owed() > 0 && $realtime - start < 20000) @(posedge uclk);
    if (u_mesh.fills_owed() > 0) fail($sformatf("%s: %0d fills still owed", what, u_mesh.fills_owed()));
  endtask

  task release_misses(string what);
    u_mesh.hold_fills = 1'b0;
    settle_traffic(what);
  endtask

  // Stops after the slice has taken beat 0 of a fill, with beat 1 held back.
  task fill_half_taken(string what);
    longint credits;
    settle_traffic(what);
    wait_fills_returned(what);
    u_mesh.pause_fill_after_beat0 = 1'b1;
    credits = u_mesh.count_fill_credits;
    u_mesh.read(line_at(fresh_tag(), fresh_set(), random.below(32)));
    fork
      wait (u_mesh.count_fill_credits > credits);
      #5000;
    join_any
    disable fork;
    if (u_mesh.count_fill_credits == credits) fail($sformatf("%s: beat 0 of the fill was never taken", what));
    #0.3;
  endtask

  // A reset of mclk alone between the beats of a fill. Beat 1 comes a uclk cycle after the reset,
  // or only once the slice is ready again, and is discarded with its credit. Until then its miss
  // id stays out of use, so only 15 misses can be in flight.
  task cut_fill(bit late, string what);
    longint credits;
    fill_half_taken(what);
    credits = u_mesh.count_fill_credits;
    if (late) begin
      pulse_reset(1'b1, 1'b0, 1'b0, 16);
      wait_ready(6000, what);
      hold_misses(16, 15, {what, ", beat 1 still owed"});
      u_mesh.pause_fill_after_beat0 = 1'b0;
      expect_fill_credit(credits, what);
      wait_memory_reads(misses_before + 16, {what, ", after beat 1"});
      release_misses(what);
    end else begin
      fork
        pulse_reset(1'b1, 1'b0, 1'b0, 16);
        begin
          uclk_cycles(1);
          u_mesh.pause_fill_after_beat0 = 1'b0;
        end
      join
      expect_fill_credit(credits, what);
      recover(what, 300);
      hold_misses(16, 16, what);
      release_misses(what);
    end
  endtask

  task expect_fill_credit(longint credits, string what);
    fork
      wait (u_mesh.count_fill_credits > credits);
      #2000;
    join_any
    disable fork;
    if (u_mesh.count_fill_credits == credits) fail($sformatf("%s: beat 1 of the cut fill got no credit", what));
  endtask

  // A reset of uclk alone between the beats of a fill. Both ends forget the fill, and its miss id
  // must be free again afterwards.
  task cut_fill_by_link_reset(string what);
    fill_half_taken(what);
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, 2000);
      begin
        #(random.range(100, 1800));
        u_mesh.pause_fill_after_beat0 = 1'b0;
      end
    join
    recover(what, 300);
    hold_misses(16, 16, what);
    release_misses(what);
  endtask

  // Fills owed across a reset of mclk alone keep their miss ids out of use. A reset of uclk alone
  // that follows, while the fills are still owed, drops them at the mesh stop and must give the
  // ids back.
  task owed_fills_across_resets(string what);
    line_addr_t line;
    longint sent;
    settle_traffic(what);
    wait_fills_returned(what);
    sent = u_mesh.count_memory_reads;
    for (int k = 0; k < 3; k++) begin
      line = line_at(fresh_tag(), fresh_set(), k);
      u_mesh.slow_fill_extra[line] = 20000;
      u_mesh.read(line);
    end
    wait_memory_reads(sent + 3, what);
    pulse_reset(1'b1, 1'b0, 1'b0, 16);
    wait_ready(6000, what);
    hold_misses(14, 13, {what, ", three fills owed"});
    pulse_reset(1'b0, 1'b1, 1'b0, 2000);
    u_mesh.hold_fills = 1'b0;
    recover(what, 300);
    hold_misses(16, 16, what);
    release_misses(what);
  endtask

  // mclk_rst_n alone on exact phases of a busy link. Kinds of link event: a response beat (0), a
  // request leaving the input FIFO (1), a memory read (2) and a DFI command (3). Phases: on the
  // next rising uclk edge (0) or mclk edge (1), 1 ps after the edge that launched the event (2),
  // 1 ps before the next edge of its clock (3), or anywhere in between (4).
  function string link_event_text(int kind);
    case (kind)
      0: return "a response beat";
      1: return "a request leaving the input FIFO";
      2: return "a memory read";
      default: return "a DFI command";
    endcase
  endfunction

  function string phase_text(int phase, realtime delay);
    case (phase)
      0: return "on the next rising uclk edge";
      1: return "on the next rising mclk edge";
      2: return "1 ps after the edge";
      3: return "1 ps before the next edge";
      default: return $sformatf("%0.3f ns after the edge", delay + 0.001);
    endcase
  endfunction

  // The event is looked for 1 ps after each edge of its clock, so that it was launched there.
  task wait_link_event(int kind, output realtime period, output bit seen);
    realtime last_edge;
    seen = 1'b0;
    period = 0;
    last_edge = -1;
    for (int k = 0; k < 20000 && !seen; k++) begin
      if (kind == 3) @(posedge mclk);
      else @(posedge uclk);
      if (last_edge >= 0) period = $realtime - last_edge;
      last_edge = $realtime;
      #0.001;
      case (kind)
        0: seen = mesh_rsp_valid;
        1: seen = mesh_req_credit;
        2: seen = mesh_mrq_valid && !mesh_mrq_opcode;
        default: seen = dfi_cmd != DFI_NOP;
      endcase
      if (period == 0) seen = 1'b0;
    end
  endtask

  task reset_on_phase(int kind, int phase);
    string what;
    realtime period;
    realtime delay;
    bit seen;

    start_producer(100000);
    #(random.range(200, 600));
    wait_link_event(kind, period, seen);
    delay = 0;
    if (phase == 3) delay = period - 0.002;
    if (phase >= 4) delay = random.range(2, int'(period * 1000) - 3) * 0.001;
    what = $sformatf("mclk_rst_n %s of %s", phase_text(phase, delay), link_event_text(kind));
    if (!seen) fail($sformatf("%s: no such event within 20000 cycles", what));
    if (u_mesh.trace) note(what);
    edge_reset_clock = (phase == 0) ? 1 : (phase == 1) ? 2 : 0;
    edge_reset_delay = delay;
    -> edge_reset_go;
    wait (mclk_rst_n == 1'b0);

    // requests sent during the reset stay in the input FIFO until the slice is ready
    #5;
    u_mesh.read(line_at(fresh_tag(), fresh_set(), 1));
    write_line(line_at(fresh_tag(), fresh_set(), 2));
    #11;
    drive_pin("mclk_rst_n", 1'b1);
    copy_from_shadow();
    stop_producer();
    recover(what, 300);
    wait_fills_returned(what);
    u_mesh.check_link_idle(what);
  endtask

  task test_resets();
    int sweep_m;
    int sweep_u;
    if (!$value$plusargs("sweep=%d", sweep_m)) sweep_m = 40;
    sweep_u = sweep_m / 4;
    u_mesh.fill_latency_min = 150;
    u_mesh.fill_latency_max = 400;
    bring_up(100);
    traffic_pool(8, 12, 8);
    traffic_write_percent = 50;
    traffic_gap = 1;

    // each reset alone in mid-traffic
    reset_in_traffic(1'b1, 1'b0, 16, "mclk_rst_n alone");
    reset_in_traffic(1'b0, 1'b1, 2000, "uclk_rst_n alone");
    hclk_reset_in_traffic();
    stale_fills("stale fills beside new misses");
    owed_fills_across_resets("fills owed across mclk_rst_n and then uclk_rst_n");

    // messages cut in half by a reset of mclk alone
    cut_outbound(1'b0, "read data cut by a reset");
    cut_outbound(1'b1, "write-back cut by a reset");
    cut_inbound("write cut by a reset");
    cut_fill(1'b0, "fill cut by mclk_rst_n, beat 1 right after");
    cut_fill(1'b1, "fill cut by mclk_rst_n, beat 1 after ready");
    cut_fill_by_link_reset("fill cut by uclk_rst_n");
    reset_during_read_return("reset while read data is owed");
    for (int offset = 0; offset < 4; offset++) begin
      for (int kind = 0; kind < 3; kind++) reset_in_data_phase(kind, offset);
    end

    // the reset start swept across crossing transfers
    u_mesh.fill_latency_min = 8;
    u_mesh.fill_latency_max = 16;
    for (int k = 0; k < sweep_m; k++) sweep_step(1'b1, 1'b0, k);
    for (int k = 0; k < sweep_u; k++) sweep_step(1'b0, 1'b1, 4 * k + random.below(4));

    // mclk_rst_n alone on clock edges and between them, while the link is busy
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 5; phase++) reset_on_phase(kind, phase);
    end
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task test_reset_min();
    int kind;
    string what;
    u_mesh.fill_latency_min = 20;
    u_mesh.fill_latency_max = 300;
    u_dram.phy_latency = random.range(1, 16);
    bring_up(random.range(10, 800));
    traffic_pool(6, 12, 12);
    traffic_write_percent = 50;
    traffic_gap = 2;
    traffic(random.range(100, 400));

    for (int round = 0; round < 6; round++) begin
      kind = (round < 5) ? round : random.below(5);
      start_producer(100000);
      #(random.range(100, 1500));
      stop_producer();
      #(random.range(0, 3999) * 0.001);
      case (kind)
        0: begin
          what = "mclk_rst_n alone at 16 ns";
          pulse_reset(1'b1, 1'b0, 1'b0, 16);
        end
        1: begin
          what = "hclk_rst_n alone at 16 ns";
          pulse_reset(1'b0, 1'b0, 1'b1, 16);
        end
        2: begin
          what = "uclk_rst_n alone at 2000 ns";
          pulse_reset(1'b0, 1'b1, 1'b0, 2000);
        end
        3: begin
          what = "mclk_rst_n and uclk_rst_n together at 2000 ns";
          pulse_reset(1'b1, 1'b1, 1'b0, 2000);
        end
        default: begin
          what = "all three resets together";
          pulse_reset(1'b1, 1'b1, 1'b1, 2000);
        end
      endcase
      note(what);
      if (kind == 1) begin
        @(posedge hclk);
        @(posedge hclk);
        #0.1;
        expect_reg(REG_WAY_MASK, 32'hFF, 32'hFFFF_FFFF, {what, ": first transfer"});
        first_access(what);
        settle_traffic(what);
      end else begin
        first_access(what);
        recover(what, 500);
      end
    end
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  function timing_regs_t pack_timing(int t_rcd, int t_rp, int t_ras, int t_rc, int t_rrd, int t_faw,
                                               int t_wr, int t_rtp, int t_wtr, int t_rtw, int t_wl, int t_rl,
                                               int t_refi, int t_rfc);
    timing_regs_t regs;
    regs.timing0 = {2'b0, 6'(t_rc), 2'b0, 6'(t_ras), 2'b0, 6'(t_rp), 2'b0, 6'(t_rcd)};
    regs.timing1 = {2'b0, 6'(t_rtp), 2'b0, 6'(t_wr), 2'b0, 6'(t_faw), 2'b0, 6'(t_rrd)};
    regs.timing2 = {8'b0, 4'(t_rl), 4'(t_wl), 2'b0, 6'(t_rtw), 2'b0, 6'(t_wtr)};
    regs.refresh = {6'b0, 10'(t_rfc), 16'(t_refi)};
    return regs;
  endfunction

  // traffic with row conflicts in two banks and turnarounds between reads and writes
  task timing_traffic(int count);
    int sets [$];
    for (int k = 0; k < 6; k++) sets.push_back(fresh_set_in_bank(k % 2 == 0 ? 3 : 11));
    traffic_sets = sets;
    traffic_tags = {};
    for (int k = 0; k < 10; k++) traffic_tags.push_back(fresh_tag());
    traffic_columns = 32;
    traffic_write_percent = 50;
    traffic_gap = 0;
    traffic(count);
    settle_traffic("timing traffic");
  endtask

  //--------------------------------------------------------------------------------------------
  // the oldest command under a stream of younger ones

  // requests of the mesh, found by line once beat 0 has left, and their answers
  task sent_request(line_addr_t line, bit write, output request_rec found);
    found = null;
    for (int k = 0; k < 4000 && found == null; k++) begin
      @(posedge uclk);
      foreach (scoreboard.outstanding[id]) begin
        if (scoreboard.outstanding[id].line == line && scoreboard.outstanding[id].write == write
            && scoreboard.outstanding[id].state == REQ_SENT) begin
          found = scoreboard.outstanding[id];
        end
      end
    end
    if (found == null) fail($sformatf("%s of line %h never sent", write ? "write" : "read", line));
  endtask

  function bit answered(request_rec request);
    return !scoreboard.outstanding.exists(int'(request.id)) || scoreboard.outstanding[int'(request.id)] != request;
  endfunction

  // time from beat 0 to the answer, or -1 when limit_ns have passed
  task wait_answer(request_rec request, realtime limit_ns, output realtime taken);
    taken = -1;
    if (request == null) return;
    while (!answered(request) && $realtime - request.sent_at < limit_ns) @(posedge uclk);
    if (answered(request)) taken = $realtime - request.sent_at;
  endtask

  // answer bound for a request held behind a stream
  realtime answer_bound_ns = 1000;

  // DFI commands of one bank, with PREA and REF
  typedef struct {
    logic [2:0] command;
    logic [7:0] address;
  } bank_command_t;

  bank_command_t bank_log [$];
  bit            bank_watch;
  bit            bank_open_at_start;
  logic [7:0]    bank_row_at_start;

  task watch_bank(int bank);
    bank_log = {};
    bank_open_at_start = u_dram.bank_open[bank];
    bank_row_at_start = u_dram.bank_row[bank];
    bank_watch = 1'b1;
    fork
      while (bank_watch) begin
        @(posedge mclk);
        if ((dfi_cmd inside {DFI_ACT, DFI_RD, DFI_WR, DFI_PRE} && dfi_bank == 4'(bank))
            || dfi_cmd inside {DFI_PREA, DFI_REF}) begin
          bank_log.push_back('{dfi_cmd, dfi_address});
        end
      end
    join_none
  endtask

  function string command_text(bank_command_t item);
    case (item.command)
      DFI_ACT:  return $sformatf("ACT %0d", item.address);
      DFI_RD:   return $sformatf("RD %0d", item.address);
      DFI_WR:   return $sformatf("WR %0d", item.address);
      DFI_PRE:  return "PRE";
      DFI_PREA: return "PREA";
      DFI_REF:  return "REF";
      default:  return "?";
    endcase
  endfunction

  function string bank_log_text(int most);
    string text;
    text = "";
    foreach (bank_log[k]) begin
      if (k == most) return $sformatf("%s ... (%0d commands)", text, bank_log.size());
      text = {text, k > 0 ? ", " : "", command_text(bank_log[k])};
    end
    return bank_log.size() == 0 ? "no command" : text;
  endfunction

  // A PRE that closes the row of a queued read before the read's RD.
  function bit row_closed_before_read(logic [7:0] row, logic [4:0] column);
    bit open;
    logic [7:0] open_row;
    open = bank_open_at_start;
    open_row = bank_row_at_start;
    foreach (bank_log[k]) begin
      case (bank_log[k].command)
        DFI_ACT: begin
          open = 1'b1;
          open_row = bank_log[k].address;
        end
        DFI_RD: if (open && open_row == row && bank_log[k].address == 8'(column)) return 1'b0;
        DFI_PRE: begin
          if (open && open_row == row) return 1'b1;
          open = 1'b0;
        end
        DFI_PREA: open = 1'b0;
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  task wait_refresh(string what);
    longint refreshes;
    refreshes = u_dram.count_ref;
    for (int k = 0; k < 20000 && u_dram.count_ref == refreshes; k++) @(posedge mclk);
    if (u_dram.count_ref == refreshes) fail($sformatf("%s: no refresh in 20000 cycles", what));
    mclk_cycles(timing_from_regs(copy_timing).t_rfc + 32);
  endtask

  // One present sector in every bank, and a stream that leaves one bank alone: read hits to
  // lines 0 to 7, or sequential writes to all 32 lines with the send queue kept full. The reads
  // keep 16 requests outstanding, which issues an RD about every second cycle. With eight the
  // RDs come every four cycles or so, and a WR finds its t_rtw gap.
  int stream_sets [16];
  int stream_tag;
  bit stream_stop;
  bit stream_done;

  task start_stream(bit writes, int quiet_bank);
    stream_stop = 1'b0;
    stream_done = 1'b0;
    fork
      begin
        int bank;
        int column;
        bank = (quiet_bank + 1) % 16;
        column = 0;
        while (!stream_stop) begin
          if (writes && u_mesh.send_queue.size() < 2) begin
            write_line(line_at(stream_tag, stream_sets[bank], column));
            column = (column + 1) % 32;
            if (column == 0) bank = (bank + 1) % 16;
            if (bank == quiet_bank) bank = (bank + 1) % 16;
          end
          if (!writes && scoreboard.count_live() + u_mesh.send_queue.size() < 16) begin
            bank = random.below(15);
            if (bank >= quiet_bank) bank++;
            u_mesh.read(line_at(stream_tag, stream_sets[bank], random.below(8)));
          end
          @(posedge uclk);
        end
        stream_done = 1'b1;
      end
    join_none
  endtask

  task stop_stream();
    stream_stop = 1'b1;
    wait (stream_done);
  endtask

  // Read stream: a write W to another sector of the quiet bank, then a read R of that line.
  // Write stream: a read R of the quiet bank's own sector, then a write W to another row of it.
  // Both must be answered within the bound, R with W's data when it follows W, and the row of
  // the read must not be closed for the younger write before its RD.
  task oldest_under_stream(bit writes, int quiet_bank, line_addr_t other);
    string what;
    line_addr_t read_line;
    line_addr_t write_line_at;
    request_rec read_request;
    request_rec write_request;
    realtime read_taken;
    realtime write_taken;
    realtime late;
    logic [7:0] read_row;

    what = writes ? "read behind a write stream" : "write and read behind a read stream";
    write_line_at = other;
    read_line = writes ? line_at(stream_tag, stream_sets[quiet_bank], random.below(8)) : other;
    read_row = {u_dram.way_of_line[writes ? line_at(stream_tag, stream_sets[quiet_bank], 0) : other],
                set_of(read_line)[8:4]};
    // A refresh closes every row, and the activates after it leave gaps in the stream, so the
    // stream starts just after one. The next is t_refi away.
    wait_refresh(what);
    start_stream(writes, quiet_bank);
    #300;
    watch_bank(quiet_bank);
    if (writes) begin
      u_mesh.read(read_line);
      write_line(write_line_at);
      sent_request(read_line, 1'b0, read_request);
      sent_request(write_line_at, 1'b1, write_request);
    end else begin
      write_line(write_line_at);
      u_mesh.read(read_line);
      sent_request(write_line_at, 1'b1, write_request);
      sent_request(read_line, 1'b0, read_request);
    end
    wait_answer(read_request, answer_bound_ns, read_taken);
    wait_answer(write_request, answer_bound_ns, write_taken);
    stop_stream();

    if (read_request != null && read_taken < 0) begin
      wait_answer(read_request, 40000, late);
      fail($sformatf("%s: read of line %h (bank %0d) not answered within %0.0f ns, answered after %0.0f ns once the stream stopped",
                     what, read_line, quiet_bank, answer_bound_ns, late));
    end
    if (write_request != null && write_taken < 0) begin
      wait_answer(write_request, 40000, late);
      fail($sformatf("%s: write of line %h (bank %0d) not acknowledged within %0.0f ns, acknowledged after %0.0f ns once the stream stopped",
                     what, write_line_at, quiet_bank, answer_bound_ns, late));
    end
    if (writes && row_closed_before_read(read_row, column_of(read_line))) begin
      fail($sformatf("%s: bank %0d row %0d closed before the RD of the older read, commands %s",
                     what, quiet_bank, read_row, bank_log_text(12)));
    end
    bank_watch = 1'b0;
    if (read_taken >= 0 && write_taken >= 0) begin
      note($sformatf("%s: read answered after %0.1f ns, write after %0.1f ns", what, read_taken, write_taken));
    end
    settle_traffic(what);
  endtask

  task oldest_first();
    int quiet_bank;
    line_addr_t others [2];
    line_addr_t lines [$];

    quiet_bank = 3;
    stream_tag = fresh_tag();
    for (int bank = 0; bank < 16; bank++) stream_sets[bank] = fresh_set_in_bank(bank);
    foreach (others[k]) others[k] = line_at(fresh_tag(), fresh_set_in_bank(quiet_bank), random.below(32));
    for (int column = 0; column < 8; column++) begin
      for (int bank = 0; bank < 16; bank++) lines.push_back(line_at(stream_tag, stream_sets[bank], column));
    end
    foreach (others[k]) lines.push_back(others[k]);
    foreach (lines[k]) write_line(lines[k]);
    settle_traffic("sectors for the streams");
    foreach (lines[k]) wait_stored(lines[k], "sectors for the streams");

    oldest_under_stream(1'b0, quiet_bank, others[0]);
    oldest_under_stream(1'b1, quiet_bank, others[1]);
  endtask

  // With t_rcd 20 and t_ras 4, a read of row A and then a write to row B of one bank must go
  // ACT A, RD A, PRE, ACT B, WR B. All banks are precharged just after a refresh.
  task read_before_precharge();
    int bank;
    line_addr_t read_line;
    line_addr_t write_line_at;
    request_rec read_request;
    request_rec write_request;
    realtime read_taken;
    realtime write_taken;
    logic [7:0] row_a;
    logic [7:0] row_b;
    bank_command_t expected [$];
    bit same;
    string text;

    bank = random.below(16);
    read_line = line_at(fresh_tag(), fresh_set_in_bank(bank), random.below(32));
    write_line_at = line_at(fresh_tag(), fresh_set_in_bank(bank), random.below(32));
    write_line(read_line);
    write_line(write_line_at);
    settle_traffic("rows for t_ras below t_rcd");
    wait_stored(read_line, "rows for t_ras below t_rcd");
    wait_stored(write_line_at, "rows for t_ras below t_rcd");
    row_a = {u_dram.way_of_line[read_line], set_of(read_line)[8:4]};
    row_b = {u_dram.way_of_line[write_line_at], set_of(write_line_at)[8:4]};
    expected.push_back('{DFI_ACT, row_a});
    expected.push_back('{DFI_RD, 8'(column_of(read_line))});
    expected.push_back('{DFI_PRE, 8'h0});
    expected.push_back('{DFI_ACT, row_b});
    expected.push_back('{DFI_WR, 8'(column_of(write_line_at))});

    reg_write(REG_DRAM_TIMING0, 32'h2B04_0D14);
    wait_refresh("t_ras below t_rcd");

    watch_bank(bank);
    u_mesh.read(read_line);
    write_line(write_line_at);
    sent_request(read_line, 1'b0, read_request);
    sent_request(write_line_at, 1'b1, write_request);
    wait_answer(read_request, 2000, read_taken);
    wait_answer(write_request, 2000, write_taken);
    mclk_cycles(80);
    bank_watch = 1'b0;

    same = bank_log.size() == expected.size();
    foreach (expected[k]) begin
      if (same && (bank_log[k].command != expected[k].command || bank_log[k].address != expected[k].address)) same = 1'b0;
    end
    if (!same) begin
      text = "";
      foreach (expected[k]) text = {text, k > 0 ? ", " : "", command_text(expected[k])};
      fail($sformatf("t_ras below t_rcd: bank %0d saw %s, expected %s", bank, bank_log_text(12), text));
    end
    if (read_taken < 0) fail($sformatf("t_ras below t_rcd: read of line %h not answered within 2000 ns", read_line));
    if (write_taken < 0) fail($sformatf("t_ras below t_rcd: write of line %h not acknowledged within 2000 ns", write_line_at));
    if (read_taken < 0 || write_taken < 0) begin
      // The slice cannot make progress under this setting, and the setting may not change with
      // requests outstanding, so the run ends here.
      finish_run();
    end
    settle_traffic("t_ras below t_rcd");
    reg_write(REG_DRAM_TIMING0, timing_regs_default().timing0);
  endtask

  task test_dram_timing();
    longint refs;
    longint cycles;
    timing_regs_t regs;
    u_dram.phy_latency = 16;
    bring_up(200);

    // short timing, minimum latencies written as 0 and 1, frequent refresh
    program_timing(pack_timing(5, 4, 12, 17, 2, 10, 4, 3, 2, 3, 0, 1, 150, 20));
    timing_traffic(700);
    refs = u_dram.count_ref;
    cycles = u_dram.cycle;
    mclk_cycles(3000);
    if (u_dram.count_ref - refs < 3000 / 150 - 9 || u_dram.count_ref - refs > 3000 / 150 + 9) begin
      fail($sformatf("%0d refreshes in 3000 idle cycles with t_refi 150", u_dram.count_ref - refs));
    end

    // long timing and latencies, data returned after one cycle
    u_dram.phy_latency = 1;
    program_timing(pack_timing(20, 18, 40, 60, 8, 30, 20, 9, 12, 10, 6, 5, 300, 60));
    timing_traffic(700);

    // DRAM_TIMING2 written on its own must reach the data path and the turnarounds
    regs = pack_timing(0, 0, 0, 0, 0, 0, 0, 0, 3, 4, 3, 9, 0, 0);
    reg_write(REG_DRAM_TIMING2, regs.timing2);
    timing_traffic(300);

    // a reset of mclk alone: defaults until the copy arrives, refresh counted again after the PREA
    start_producer(100000);
    #(random.range(300, 900));
    stop_producer();
    pulse_reset(1'b1, 1'b0, 1'b0, 16);
    first_access("mclk reset with programmed timing");
    recover("mclk reset with programmed timing");
    timing_traffic(300);

    // four activates inside t_faw: many banks, one line each
    program_timing(pack_timing(8, 6, 14, 22, 2, 24, 6, 4, 4, 4, 3, 3, 600, 40));
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 16; bank++) u_mesh.read(line_at(fresh_tag(), fresh_set_in_bank(bank), round));
    end
    settle_traffic("activates across banks");

    // an interval above 512 idle: refreshes at the average rate, not faster
    refs = u_dram.count_ref;
    mclk_cycles(6000);
    if (u_dram.count_ref - refs < 6000 / 600 - 9 || u_dram.count_ref - refs > 6000 / 600 + 9) begin
      fail($sformatf("%0d refreshes in 6000 idle cycles with t_refi 600", u_dram.count_ref - refs));
    end

    program_timing(timing_regs_default());
    u_dram.phy_latency = 6;
    timing_traffic(300);

    // the oldest command is served under a stream, and no row closes before its hit
    oldest_first();
    read_before_precharge();
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task ahb_expect_error(logic [11:0] address, logic write, logic [2:0] size, string what);
    ahb_job job;
    job = new();
    job.items.push_back(u_ahb.make(address, write, 32'hFFFF_FFFF));
    job.items[0].size = size;
    ahb_run(job);
    if (!job.items[0].done || !job.items[0].error) fail($sformatf("%s: no ERROR response", what));
  endtask

  task test_ahb();
    register_t table_rows [$];
    ahb_job job;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unmapped [8];

    power_up(100);
    register_table(table_rows);

    // reset values, STATUS.ready still low during the sweep
    #10;
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS during the sweep");
    foreach (table_rows[k]) begin
      if (table_rows[k].address != REG_STATUS) begin
        expect_reg(table_rows[k].address, table_rows[k].reset_value, 32'hFFFF_FFFF, {table_rows[k].name, " reset value"});
      end
    end
    wait_ready(5000, "bring-up");

    // read-write fields, reserved bits read 0
    foreach (table_rows[k]) begin
      if (table_rows[k].write_mask != '0) begin
        pattern = 32'(random.next());
        for (int i = 0; i < 3; i++) begin
          value = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : pattern;
          reg_write(table_rows[k].address, value);
          expect_reg(table_rows[k].address, value & table_rows[k].write_mask, 32'hFFFF_FFFF,
                     {table_rows[k].name, " read after write"});
        end
        reg_write(table_rows[k].address, table_rows[k].reset_value);
      end
    end
    #100;

    // read-only registers ignore writes, counters clear
    foreach (table_rows[k]) begin
      if (table_rows[k].write_mask == '0) begin
        ahb_write(table_rows[k].address, 32'hFFFF_FFFF);
        if (table_rows[k].address == REG_STATUS) expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after writing ones");
        else expect_reg(table_rows[k].address, table_rows[k].reset_value, 32'hFFFF_FFFF, {table_rows[k].name, " after a write"});
      end
    end

    // ERROR responses change nothing
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h054, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      ahb_expect_error(unmapped[k], 1'b0, 3'd2, "unmapped read");
      ahb_expect_error(unmapped[k], 1'b1, 3'd2, "unmapped write");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect_error(REG_CTRL, 1'b1, 3'(size), "write with a bad size");
      ahb_expect_error(REG_CTRL, 1'b0, 3'(size), "read with a bad size");
    end
    ahb_expect_error(12'h00D, 1'b1, 3'd2, "misaligned write");
    ahb_expect_error(12'h006, 1'b0, 3'd2, "misaligned read");
    ahb_expect_error(12'h013, 1'b1, 3'd2, "misaligned write");
    expect_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after ERROR writes");
    expect_reg(REG_WAY_MASK, 32'hFF, 32'hFFFF_FFFF, "WAY_MASK after ERROR writes");
    expect_reg(REG_SLICE_ID, 32'h0, 32'hFFFF_FFFF, "SLICE_ID after ERROR writes");

    // IDLE, BUSY and deselected transfers do nothing
    job = new();
    job.items.push_back(u_ahb.make(REG_CTRL, 1'b1, 32'hC));
    job.items[0].trans = 2'b00;
    job.items.push_back(u_ahb.make(REG_CTRL, 1'b1, 32'hC));
    job.items[1].trans = 2'b01;
    job.items.push_back(u_ahb.make(REG_WAY_MASK, 1'b1, 32'h0F));
    job.items[2].select = 1'b0;
    ahb_run(job);
    foreach (job.items[k]) if (job.items[k].error) fail("ERROR for an IDLE, BUSY or deselected transfer");
    expect_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after IDLE and BUSY");
    expect_reg(REG_WAY_MASK, 32'hFF, 32'hFFFF_FFFF, "WAY_MASK after a deselected write");

    // back to back: each read sees the write just before it, an ERROR between good transfers
    job = new();
    job.items.push_back(u_ahb.make(REG_CTRL, 1'b1, 32'h9));
    job.items.push_back(u_ahb.make(REG_CTRL, 1'b0, 32'h0));
    job.items.push_back(u_ahb.make(12'h018, 1'b1, 32'h1));
    job.items.push_back(u_ahb.make(REG_WAY_MASK, 1'b1, 32'h5A));
    job.items.push_back(u_ahb.make(REG_WAY_MASK, 1'b0, 32'h0));
    job.items.push_back(u_ahb.make(REG_CTRL, 1'b1, 32'h3));
    job.items.push_back(u_ahb.make(REG_ID, 1'b0, 32'h0));
    ahb_run(job);
    if (job.items[1].rdata != 32'h9) fail($sformatf("read right after a write of CTRL returns %h", job.items[1].rdata));
    if (!job.items[2].error) fail("no ERROR for an unmapped write between good transfers");
    if (job.items[4].rdata != 32'h5A) fail($sformatf("read right after a write of WAY_MASK returns %h", job.items[4].rdata));
    if (job.items[6].rdata != ID_VALUE) fail($sformatf("ID reads %h after pipelined transfers", job.items[6].rdata));
    foreach (job.items[k]) if (k != 2 && job.items[k].error) fail($sformatf("ERROR on pipelined transfer %0d", k));
    reg_write(REG_WAY_MASK, 32'hFF);

    // the mclk copy survives an hclk reset: t_wl of 5 stays in use until the next write
    program_timing(pack_timing(13, 13, 30, 43, 4, 16, 15, 5, 8, 6, 5, 4, 3510, 315));
    traffic_pool(4, 10, 8);
    traffic_write_percent = 50;
    traffic_gap = 1;
    traffic(200);
    settle_traffic("traffic with t_wl 5");
    job = new();
    job.items.push_back(u_ahb.make(REG_SLICE_ID, 1'b1, 32'h7));
    fork
      ahb_run(job);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #1;
        pulse_reset(1'b0, 1'b0, 1'b1, 16);
      end
    join
    if (job.items[0].done) fail("a transfer cut by hclk_rst_n completed");
    @(posedge hclk);
    @(posedge hclk);
    #0.1;
    reg_read(REG_DRAM_TIMING2, value);
    if (value != 32'h0022_0608) fail($sformatf("DRAM_TIMING2 reads %h after hclk reset", value));
    expect_reg(REG_SLICE_ID, 32'h0, 32'hFFFF_FFFF, "SLICE_ID after a cut write");
    note("traffic after the hclk reset, with the mclk copy kept");
    traffic(200);
    settle_traffic("traffic after hclk reset, copy kept");
    reg_write(REG_CTRL, 32'h3);
    note("traffic after a CTRL write, which starts no copy");
    traffic(100);
    settle_traffic("traffic after a CTRL write");
    reg_write(REG_WAY_MASK, 32'hFF);
    note("traffic after a WAY_MASK write refreshed the copy");
    traffic(200);
    settle_traffic("traffic after the copy is refreshed");
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task test_saturate();
    line_addr_t present [$];
    int miss_sets [$];
    int tag;
    u_mesh.fill_latency_min = 4;
    u_mesh.fill_latency_max = 12;
    bring_up(100);

    // present lines to write
    tag = fresh_tag();
    for (int set = 0; set < 8; set++) begin
      int fresh;
      fresh = fresh_set();
      for (int k = 0; k < 32; k++) present.push_back(line_at(tag, fresh, k));
    end
    foreach (present[k]) write_line(present[k]);
    settle_traffic("present lines");
    for (int k = 0; k < 48; k++) miss_sets.push_back(fresh_set());

    // two read misses per write keep both inbound channels full
    for (int k = 0; k < 600; k++) begin
      while (u_mesh.send_queue.size() > 8) @(posedge uclk);
      u_mesh.read(line_at(fresh_tag(), miss_sets[random.below(miss_sets.size())], random.below(32)));
      u_mesh.read(line_at(fresh_tag(), miss_sets[random.below(miss_sets.size())], random.below(32)));
      write_line(present[random.below(present.size())]);
    end
    settle_traffic("saturated inbound channels");
    final_check(1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  task stop_clocks();
    mclk_run = 1'b0;
    uclk_run = 1'b0;
    hclk_run = 1'b0;
    tclk_run = 1'b0;
    #12;
  endtask

  task start_clocks();
    mclk_run = 1'b1;
    uclk_run = 1'b1;
    hclk_run = 1'b1;
    tclk_run = 1'b1;
  endtask

  task set_pulses(int pulses);
    stop_clocks();
    drive_pin("test_double_pulse", (pulses == 2));
    start_clocks();
    @(posedge tclk);
    #1;
  endtask

  // One shift edge, with scan_en high since the edge before. The task returns after_ns past the
  // edge, which is where the next change of scan_en falls.
  task shift_edge(real after_ns = 1.0);
    @(posedge tclk);
    #(after_ns);
  endtask

  // One capture: scan_en falls now, stays low at T0 and T1 (and at T2 when rise_edge is 2), and
  // rises rise_ns into the high phase after the last of them. The controllers pass their pulses
  // after T0, and sampling scan_en low again must not re-arm them. The shift edge after the rise
  // re-arms the counters.
  int capture_moves_checked;

  task capture(int pulses, int rise_edge = 2, real rise_ns = 1.0);
    drive_pin("scan_en", 1'b0);
    @(posedge tclk);
    uclk_rises = {};
    mclk_rises = {};
    credit_moves = {};
    command_moves = {};
    capture_watch = 1'b1;
    repeat (rise_edge) @(posedge tclk);
    #(rise_ns);
    capture_watch = 1'b0;
    drive_pin("scan_en", 1'b1);
    check_pulse_edges(credit_moves, uclk_rises, pulses, "mesh_req_credit", "uclk");
    check_pulse_edges(command_moves, mclk_rises, pulses, "dfi_cmd", "mclk");
  endtask

  // Pulses fall on fast edges F5 and F6 counted from T0, or one edge later after a metastable
  // synchronizer flop, so a change anywhere else means a misplaced or narrowed pulse.
  function void check_pulse_edges(realtime moves [$], realtime rises [$], int pulses, string name, string clock);
    int first;
    bit on_pulse;
    first = 4;
    foreach (moves[k]) begin
      on_pulse = 1'b0;
      for (int edge_index = first; edge_index <= first + pulses && edge_index < rises.size(); edge_index++) begin
        if (moves[k] == rises[edge_index]) on_pulse = 1'b1;
      end
      if (!on_pulse) begin
        fail($sformatf("%0d-pulse capture%s: %s moved at %0.3f ns, not on %s edge F5 to F%0d after T0",
                       pulses, sweep_text(), name, moves[k], clock, 5 + pulses));
      end
      capture_moves_checked++;
    end
  endfunction

  `include "doradito_tb_occ_scan.svh"

  // Compares an output after each capture and each re-arm edge with the shift-mode trace.
  // Each capture adds exactly one or two edges of the fast clock, and the re-arm edge one more.
  // The shift edges before the captures are chosen so that the traced event falls right after
  // the pulses of a capture.
  int occ_edges;
  int occ_shift_edges;
  int occ_captures;

  function void occ_plan(int event_edge, int pulses, int most);
    int step;
    step = pulses + 1;
    occ_captures = (event_edge - pulses) / step;
    occ_shift_edges = event_edge - pulses - occ_captures * step;
    if (occ_captures > most) begin
      occ_shift_edges += (occ_captures - most) * step;
      occ_captures = most;
    end
    occ_edges = 0;
  endfunction

  // Where scan_en changes in tclk's high phase: it falls capture_fall after the shift edge before
  // a capture, and rises capture_rise after T1 or T2. Capture k of a sweep takes the k-th of nine
  // fall offsets 0.5 ns apart, a rise offset from the same list in another order, and the rise
  // after T1 on odd sweeps.
  real capture_fall;
  real capture_rise;
  int  capture_rise_edge;

  function void sweep_point(int k);
    capture_fall = 0.5 + 0.5 * (k % 9);
    capture_rise = 0.5 + 0.5 * ((4 * k + 2) % 9);
    capture_rise_edge = 2 - (k / 9) % 2;
  endfunction

  function string sweep_text();
    return $sformatf(" (scan_en falls %0.1f ns after a tclk edge, rises %0.1f ns after T%0d)", capture_fall,
                     capture_rise, capture_rise_edge);
  endfunction

  task test_occ();
    bit credit_trace [0:40];
    logic [2:0] command_trace [0:1500];
    int credit_edge;
    int prea_edge;
    int beats;
    line_addr_t line;

    bring_up(100);
    settle_traffic("before test mode");
    uclk_cycles(20);

    // test mode entered with every clock stopped, shift first
    drive_pin("models_on", 1'b0);
    stop_clocks();
    drive_pin("test_mode", 1'b1);
    drive_pin("scan_en", 1'b1);
    drive_pin("test_double_pulse", 1'b0);
    start_clocks();
    @(posedge tclk);
    #1;

    // With scan chains every shift edge moves the chains, so the traces below hold only
    // without them.
    scan_flush();
    if (scan_found != 0) begin
      if (scan_found > 0) test_occ_scan();
      return;
    end

    // uclk: one request beat and its credit, counted in shift edges
    line = line_at(fresh_tag(), fresh_set(), 0);
    u_mesh.drive_read_beat(1'b1, line, 8'd1);
    shift_edge();
    u_mesh.drive_read_beat(1'b0, line, 8'd1);
    credit_edge = -1;
    for (int k = 1; k <= 40; k++) begin
      shift_edge();
      credit_trace[k] = mesh_req_credit;
      if (mesh_req_credit && credit_edge < 0) credit_edge = k;
    end
    if (credit_edge < 0) fail("no request credit within 40 shift edges");
    else note($sformatf("request credit %0d uclk edges after the beat in shift", credit_edge));

    // the same beat with capture pulses, one sweep point for each beat
    beats = 0;
    for (int pulses = 1; pulses <= 2 && credit_edge > 0; pulses++) begin
      set_pulses(pulses);
      for (int point = 0; point < 9; point++) begin
        sweep_point(point + 9 * (pulses - 1));
        occ_plan(credit_edge, pulses, 3);
        beats++;
        u_mesh.drive_read_beat(1'b1, line_at(fresh_tag(), fresh_set(), beats), 8'(1 + beats));
        shift_edge();
        u_mesh.drive_read_beat(1'b0, line, 8'd0);
        repeat (occ_shift_edges) shift_edge(capture_fall);
        occ_edges = occ_shift_edges;
        for (int k = 0; k < occ_captures + 3; k++) begin
          capture(pulses, capture_rise_edge, capture_rise);
          occ_edges += pulses;
          if (mesh_req_credit != credit_trace[occ_edges]) begin
            fail($sformatf("%0d-pulse capture%s: request credit %0d after %0d uclk edges, shift gave %0d",
                           pulses, sweep_text(), mesh_req_credit, occ_edges, credit_trace[occ_edges]));
          end
          shift_edge(capture_fall);
          occ_edges++;
          if (mesh_req_credit != credit_trace[occ_edges]) begin
            fail($sformatf("re-arm edge after a %0d-pulse capture%s: request credit %0d after %0d uclk edges, shift gave %0d",
                           pulses, sweep_text(), mesh_req_credit, occ_edges, credit_trace[occ_edges]));
          end
        end
      end
    end

    // mclk: from a reset in test mode to the PREA, counted in shift edges
    set_pulses(1);
    drive_pin("mclk_rst_n", 1'b0);
    drive_pin("uclk_rst_n", 1'b0);
    repeat (3) shift_edge();
    drive_pin("mclk_rst_n", 1'b1);
    drive_pin("uclk_rst_n", 1'b1);
    prea_edge = -1;
    for (int k = 1; k <= 1500; k++) begin
      shift_edge();
      command_trace[k] = dfi_cmd;
      if (dfi_cmd == 3'd5 && prea_edge < 0) prea_edge = k;
    end
    if (prea_edge < 0) fail("no PREA within 1500 shift edges of a reset in test mode");
    else note($sformatf("PREA %0d mclk edges after reset release in shift", prea_edge));

    // The same start sequence finished by 18 captures, one at each sweep point, with shift going
    // on cleanly after them. A wrong edge count in any capture moves the PREA off the traced edge.
    for (int pulses = 1; pulses <= 2 && prea_edge > 0; pulses++) begin
      set_pulses(pulses);
      occ_plan(prea_edge, pulses, 18);
      drive_pin("mclk_rst_n", 1'b0);
      drive_pin("uclk_rst_n", 1'b0);
      repeat (3) shift_edge();
      drive_pin("mclk_rst_n", 1'b1);
      drive_pin("uclk_rst_n", 1'b1);
      sweep_point(0);
      repeat (occ_shift_edges) shift_edge(capture_fall);
      occ_edges = occ_shift_edges;
      for (int k = 0; k < occ_captures + 3; k++) begin
        capture(pulses, capture_rise_edge, capture_rise);
        occ_edges += pulses;
        if (dfi_cmd != command_trace[occ_edges]) begin
          fail($sformatf("%0d-pulse capture%s: dfi_cmd %0d after %0d mclk edges, shift gave %0d",
                         pulses, sweep_text(), dfi_cmd, occ_edges, command_trace[occ_edges]));
        end
        sweep_point(k + 1);
        shift_edge(capture_fall);
        occ_edges++;
        if (dfi_cmd != command_trace[occ_edges]) begin
          fail($sformatf("re-arm edge after a %0d-pulse capture: dfi_cmd %0d after %0d mclk edges, shift gave %0d",
                         pulses, dfi_cmd, occ_edges, command_trace[occ_edges]));
        end
      end
    end
    if (capture_moves_checked == 0) fail("no output moved during a capture");
  endtask

  //--------------------------------------------------------------------------------------------
  // Lines moved on the DFI data bus per 1,000 mclk cycles over a window of 2,048 cycles.
  task measure(string stream, longint started, ref int figure);
    longint data_start;
    longint refresh_start;
    longint sent;
    while ((stream == "read" ? u_mesh.count_reads : u_mesh.count_writes) < started + 256) @(posedge uclk);
    @(posedge mclk);
    data_start = u_dram.count_data_cycles;
    refresh_start = u_dram.count_ref;
    mclk_cycles(2048);
    figure = int'(((u_dram.count_data_cycles - data_start) / 2) * 1000 / 2048);
    if (u_dram.count_ref != refresh_start) note($sformatf("%s window holds a REF", stream));
    if (!u_mesh.busy()) note($sformatf("%s stream ended inside its window", stream));
    $display("FIGURE %s_lines_per_kcycle %0d", stream, figure);
  endtask

  task test_workload();
    line_addr_t sector [16][32];
    int read_figure;
    int write_figure;
    longint started;
    realtime mixed_start;
    int tag;

    bring_up(100);
    program_timing(pack_timing(13, 13, 30, 43, 4, 16, 15, 5, 8, 6, 2, 2, 65535, 315));

    // one present sector in every bank, all 32 lines written
    tag = fresh_tag();
    for (int bank = 0; bank < 16; bank++) begin
      int set;
      set = fresh_set_in_bank(bank);
      for (int column = 0; column < 32; column++) sector[bank][column] = line_at(tag, set, column);
    end
    for (int column = 0; column < 32; column++) begin
      for (int bank = 0; bank < 16; bank++) write_line(sector[bank][column]);
    end
    settle_traffic("warm-up");

    // read hits in row-hit order across the banks
    started = u_mesh.count_reads;
    fork
      for (int round = 0; round < 4; round++) begin
        for (int column = 0; column < 32; column++) begin
          for (int bank = 0; bank < 16; bank++) u_mesh.read(sector[bank][column]);
        end
      end
    join_none
    measure("read", started, read_figure);
    settle_traffic("read stream");

    // sequential full-line writes into the present sectors
    started = u_mesh.count_writes;
    fork
      for (int round = 0; round < 3; round++) begin
        for (int bank = 0; bank < 16; bank++) begin
          for (int column = 0; column < 32; column++) write_line(sector[bank][column]);
        end
      end
    join_none
    measure("write", started, write_figure);
    settle_traffic("write stream");
    $display("FIGURE dram_lines_per_kcycle %0d", read_figure < write_figure ? read_figure : write_figure);

    // mixed traffic for the power activity
    mixed_start = $realtime;
    traffic_pool(16, 10, 32);
    traffic_write_percent = 40;
    traffic_gap = 1;
    traffic(2500);
    settle_traffic("mixed traffic");
    $display("FIGURE mixed_start_ns %0d", int'(mixed_start));
    $display("FIGURE mixed_end_ns %0d", int'($realtime));
    program_timing(timing_regs_default());
    final_check(1'b1);
  endtask
