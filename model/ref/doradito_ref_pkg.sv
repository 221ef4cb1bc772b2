// Reference model of the slice as seen at its ports
package doradito_ref_pkg;

  typedef logic [41:0]  line_addr_t;
  typedef logic [511:0] line_data_t;

  // line address fields
  function automatic logic [4:0] column_of(line_addr_t line);
    return line[4:0];
  endfunction

  function automatic logic [3:0] slice_of(line_addr_t line);
    return line[8:5];
  endfunction

  function automatic logic [8:0] set_of(line_addr_t line);
    return line[17:9];
  endfunction

  function automatic logic [23:0] tag_of(line_addr_t line);
    return line[41:18];
  endfunction

  function automatic logic [3:0] bank_of(line_addr_t line);
    return line[12:9];
  endfunction

  function automatic line_addr_t make_line(logic [23:0] tag, logic [8:0] set, logic [3:0] slice,
                                           logic [4:0] column);
    return {tag, set, slice, column};
  endfunction

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_WAY_MASK      = 12'h00C;
  localparam logic [11:0] REG_SLICE_ID      = 12'h010;
  localparam logic [11:0] REG_ERR_INJECT    = 12'h014;
  localparam logic [11:0] REG_DRAM_TIMING0  = 12'h020;
  localparam logic [11:0] REG_DRAM_TIMING1  = 12'h024;
  localparam logic [11:0] REG_DRAM_TIMING2  = 12'h028;
  localparam logic [11:0] REG_DRAM_REFRESH  = 12'h02C;
  localparam logic [11:0] REG_TAG_CE_COUNT  = 12'h040;
  localparam logic [11:0] REG_TAG_UE_COUNT  = 12'h044;
  localparam logic [11:0] REG_DATA_CE_COUNT = 12'h048;
  localparam logic [11:0] REG_DATA_UE_COUNT = 12'h04C;
  localparam logic [11:0] REG_ERR_SET       = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h444C_0100;

  localparam int STATUS_READY  = 0;
  localparam int STATUS_TAG_UE  = 1;
  localparam int STATUS_DATA_UE = 2;
  localparam int STATUS_TAG_CE  = 3;
  localparam int STATUS_DATA_CE = 4;

  localparam logic [31:0] INJECT_TAG         = 32'h1;
  localparam logic [31:0] INJECT_TAG_DOUBLE  = 32'h3;
  localparam logic [31:0] INJECT_DATA        = 32'h4;
  localparam logic [31:0] INJECT_DATA_DOUBLE = 32'hC;

  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] reset_value;
    logic [31:0] write_mask;
    bit          clear_on_write;
  } register_t;

  function automatic void register_table(ref register_t table_out[$]);
    table_out = {};
    table_out.push_back('{REG_ID,            "ID",            ID_VALUE,      32'h0,        1'b0});
    table_out.push_back('{REG_CTRL,          "CTRL",          32'h0000_0003, 32'h0000_000F, 1'b0});
    table_out.push_back('{REG_STATUS,        "STATUS",        32'h0000_0000, 32'h0,        1'b0});
    table_out.push_back('{REG_WAY_MASK,      "WAY_MASK",      32'h0000_00FF, 32'h0000_00FF, 1'b0});
    table_out.push_back('{REG_SLICE_ID,      "SLICE_ID",      32'h0000_0000, 32'h0000_000F, 1'b0});
    table_out.push_back('{REG_ERR_INJECT,    "ERR_INJECT",    32'h0000_0000, 32'h0000_000F, 1'b0});
    table_out.push_back('{REG_DRAM_TIMING0,  "DRAM_TIMING0",  32'h2B1E_0D0D, 32'h3F3F_3F3F, 1'b0});
    table_out.push_back('{REG_DRAM_TIMING1,  "DRAM_TIMING1",  32'h050F_1004, 32'h3F3F_3F3F, 1'b0});
    table_out.push_back('{REG_DRAM_TIMING2,  "DRAM_TIMING2",  32'h0022_0608, 32'h00FF_3F3F, 1'b0});
    table_out.push_back('{REG_DRAM_REFRESH,  "DRAM_REFRESH",  32'h013B_0DB6, 32'h03FF_FFFF, 1'b0});
    table_out.push_back('{REG_TAG_CE_COUNT,  "TAG_CE_COUNT",  32'h0,         32'h0,        1'b1});
    table_out.push_back('{REG_TAG_UE_COUNT,  "TAG_UE_COUNT",  32'h0,         32'h0,        1'b1});
    table_out.push_back('{REG_DATA_CE_COUNT, "DATA_CE_COUNT", 32'h0,         32'h0,        1'b1});
    table_out.push_back('{REG_DATA_UE_COUNT, "DATA_UE_COUNT", 32'h0,         32'h0,        1'b1});
    table_out.push_back('{REG_ERR_SET,       "ERR_SET",       32'h0,         32'h0,        1'b0});
  endfunction

  // DRAM timing in mclk cycles
  typedef struct {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_rrd;
    int t_faw;
    int t_wr;
    int t_rtp;
    int t_wtr;
    int t_rtw;
    int t_wl;
    int t_rl;
    int t_refi;
    int t_rfc;
  } dram_timing_t;

  typedef struct {
    logic [31:0] timing0;
    logic [31:0] timing1;
    logic [31:0] timing2;
    logic [31:0] refresh;
  } timing_regs_t;

  function automatic timing_regs_t timing_regs_default();
    timing_regs_t regs;
    regs.timing0 = 32'h2B1E_0D0D;
    regs.timing1 = 32'h050F_1004;
    regs.timing2 = 32'h0022_0608;
    regs.refresh = 32'h013B_0DB6;
    return regs;
  endfunction

  // The hardware never goes below two cycles of write or read latency.
  function automatic dram_timing_t timing_from_regs(timing_regs_t regs);
    dram_timing_t timing;
    timing.t_rcd  = int'(regs.timing0[5:0]);
    timing.t_rp   = int'(regs.timing0[13:8]);
    timing.t_ras  = int'(regs.timing0[21:16]);
    timing.t_rc   = int'(regs.timing0[29:24]);
    timing.t_rrd  = int'(regs.timing1[5:0]);
    timing.t_faw  = int'(regs.timing1[13:8]);
    timing.t_wr   = int'(regs.timing1[21:16]);
    timing.t_rtp  = int'(regs.timing1[29:24]);
    timing.t_wtr  = int'(regs.timing2[5:0]);
    timing.t_rtw  = int'(regs.timing2[13:8]);
    timing.t_wl   = int'(regs.timing2[19:16]);
    timing.t_rl   = int'(regs.timing2[23:20]);
    timing.t_refi = int'(regs.refresh[15:0]);
    timing.t_rfc  = int'(regs.refresh[25:16]);
    if (timing.t_wl < 2) timing.t_wl = 2;
    if (timing.t_rl < 2) timing.t_rl = 2;
    return timing;
  endfunction

  // Lower bounds hold under either of two settings while the slice may be using both.
  function automatic dram_timing_t timing_looser(dram_timing_t a, dram_timing_t b);
    dram_timing_t timing;
    timing.t_rcd  = a.t_rcd  < b.t_rcd  ? a.t_rcd  : b.t_rcd;
    timing.t_rp   = a.t_rp   < b.t_rp   ? a.t_rp   : b.t_rp;
    timing.t_ras  = a.t_ras  < b.t_ras  ? a.t_ras  : b.t_ras;
    timing.t_rc   = a.t_rc   < b.t_rc   ? a.t_rc   : b.t_rc;
    timing.t_rrd  = a.t_rrd  < b.t_rrd  ? a.t_rrd  : b.t_rrd;
    timing.t_faw  = a.t_faw  < b.t_faw  ? a.t_faw  : b.t_faw;
    timing.t_wr   = a.t_wr   < b.t_wr   ? a.t_wr   : b.t_wr;
    timing.t_rtp  = a.t_rtp  < b.t_rtp  ? a.t_rtp  : b.t_rtp;
    timing.t_wtr  = a.t_wtr  < b.t_wtr  ? a.t_wtr  : b.t_wtr;
    timing.t_rtw  = a.t_rtw  < b.t_rtw  ? a.t_rtw  : b.t_rtw;
    timing.t_wl   = a.t_wl   < b.t_wl   ? a.t_wl   : b.t_wl;
    timing.t_rl   = a.t_rl   < b.t_rl   ? a.t_rl   : b.t_rl;
    timing.t_refi = a.t_refi > b.t_refi ? a.t_refi : b.t_refi;
    timing.t_rfc  = a.t_rfc  < b.t_rfc  ? a.t_rfc  : b.t_rfc;
    return timing;
  endfunction

  // data patterns
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t memory_initial(line_addr_t line);
    line_data_t data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = mix64({19'h0, line, 3'(k)} ^ 64'hD1B5_4A32_D192_ED03);
    end
    return data;
  endfunction

  function automatic logic [63:0] fold(line_data_t data);
    logic [63:0] folded;
    folded = '0;
    for (int k = 0; k < 8; k++) begin
      folded = mix64(folded ^ data[64*k +: 64]);
    end
    return folded;
  endfunction

  // (72,64) SEC-DED check bits of the DRAM data. Column of data bit i: the weight-3 bytes in
  // descending order for bits 0 to 55, then 0x2F rotated left for bits 56 to 63.
  function automatic logic [7:0] data_column(int bit_index);
    logic [7:0] column;
    int found;
    if (bit_index >= 56) begin
      column = 8'h2F;
      for (int k = 0; k < bit_index - 56; k++) column = {column[6:0], column[7]};
      return column;
    end
    found = 0;
    for (int value = 255; value >= 0; value--) begin
      if ($countones(8'(value)) == 3) begin
        if (found == bit_index) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] column_table [64];
  bit         column_table_built = 1'b0;

  function automatic logic [7:0] check_bits(logic [63:0] word);
    logic [7:0] bits;
    if (!column_table_built) begin
      for (int i = 0; i < 64; i++) column_table[i] = data_column(i);
      column_table_built = 1'b1;
    end
    bits = '0;
    for (int i = 0; i < 64; i++) if (word[i]) bits ^= column_table[i];
    return bits;
  endfunction

  // syndrome of each of the eight words of a line, word 4 * beat + k
  function automatic logic [63:0] line_syndromes(line_data_t data, logic [63:0] ecc);
    logic [63:0] syndromes;
    for (int w = 0; w < 8; w++) syndromes[8*w +: 8] = ecc[8*w +: 8] ^ check_bits(data[64*w +: 64]);
    return syndromes;
  endfunction

  class rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_data_t line_data();
      line_data_t data;
      for (int k = 0; k < 8; k++) data[64*k +: 64] = next();
      return data;
    endfunction
  endclass

  typedef enum int {WRITE_SENT, WRITE_ACKED, WRITE_MAYBE, WRITE_DROPPED} write_state_e;

  // One write to a line, or a loss of the line's cached copy.
  class history_entry;
    bit           loss;
    line_data_t   data;
    bit           poison;
    write_state_e state;
    longint       serial;
    longint       ack_serial;
  endclass

  class line_history;
    history_entry entries[$];
  endclass

  typedef struct {
    line_data_t data;
    bit         poison;
  } line_value_t;

  typedef enum int {REQ_SENT, REQ_MAYBE, REQ_DROPPED} request_state_e;

  class request_rec;
    bit             write;
    line_addr_t     line;
    logic [7:0]     id;
    longint         serial;
    longint         kept_through;
    longint         first_beat;
    request_state_e state;
    history_entry   entry;
    realtime        sent_at;
  endclass

  class ref_model;
    bit          strict_order;
    longint      serial;
    longint      reset_serials[$];
    int          errors;
    line_history lines[line_addr_t];
    line_value_t memory[line_addr_t];
    line_addr_t  owner[logic [63:0]];
    request_rec  outstanding[int];
    int          reads_checked;
    int          writes_acked;

    function new();
      strict_order = 1'b1;
      serial = 0;
      errors = 0;
      reads_checked = 0;
      writes_acked = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0t] ERROR scoreboard: %s", $realtime, message);
    endfunction

    // memory behind the mesh
    function line_value_t memory_read(line_addr_t line);
      line_value_t value;
      if (memory.exists(line)) return memory[line];
      value.data = memory_initial(line);
      value.poison = 1'b0;
      return value;
    endfunction

    function void memory_write(line_addr_t line, line_data_t data, bit poison);
      line_value_t value;
      value.data = data;
      value.poison = poison;
      memory[line] = value;
      note_owner(line, data);
    endfunction

    function void note_owner(line_addr_t line, line_data_t data);
      owner[fold(data)] = line;
    endfunction

    function bit find_owner(line_data_t data, output line_addr_t line);
      logic [63:0] key;
      key = fold(data);
      line = '0;
      if (!owner.exists(key)) return 1'b0;
      line = owner[key];
      return 1'b1;
    endfunction

    function line_history history_of(line_addr_t line);
      if (!lines.exists(line)) lines[line] = new();
      return lines[line];
    endfunction

    // requests
    function request_rec issue(bit write, line_addr_t line, logic [7:0] id, line_data_t data,
                               longint first_beat);
      request_rec request;
      history_entry entry;
      line_history history;
      if (outstanding.exists(int'(id))) fail($sformatf("id %0d issued while outstanding", id));
      request = new();
      request.write = write;
      request.line = line;
      request.id = id;
      request.serial = serial++;
      request.kept_through = -1;
      request.first_beat = first_beat;
      request.state = REQ_SENT;
      request.sent_at = $realtime;
      if (write) begin
        entry = new();
        entry.loss = 1'b0;
        entry.data = data;
        entry.poison = 1'b0;
        entry.state = WRITE_SENT;
        entry.serial = request.serial;
        entry.ack_serial = -1;
        history = history_of(line);
        history.entries.push_back(entry);
        request.entry = entry;
        note_owner(line, data);
      end
      outstanding[int'(id)] = request;
      return request;
    endfunction

    // The newest reset that a request has seen before it took effect.
    function longint reset_before(request_rec request);
      longint latest;
      latest = -1;
      foreach (reset_serials[k]) begin
        if (reset_serials[k] < request.serial && reset_serials[k] > latest) latest = reset_serials[k];
      end
      if (request.kept_through > latest) latest = request.kept_through;
      return latest;
    endfunction

    // Values that a read may return, newest first. A write acknowledged before the newest reset
    // that the read saw was lost with the cache, so memory's copy stands from there on.
    function void read_candidates(request_rec request, ref line_value_t candidates[$]);
      line_history history;
      history_entry entry;
      longint last_reset;
      line_value_t value;
      candidates = {};
      last_reset = reset_before(request);
      history = history_of(request.line);
      for (int k = history.entries.size() - 1; k >= 0; k--) begin
        entry = history.entries[k];
        if (entry.serial >= request.serial) continue;
        if (entry.loss) break;
        if (entry.state == WRITE_DROPPED) continue;
        if (entry.state == WRITE_ACKED && entry.ack_serial < last_reset) break;
        value.data = entry.data;
        value.poison = entry.poison;
        candidates.push_back(value);
        if (strict_order && entry.state != WRITE_MAYBE) return;
        if (!strict_order && entry.state == WRITE_ACKED && entry.ack_serial < request.serial) return;
      end
      candidates.push_back(memory_read(request.line));
    endfunction

    function string describe(request_rec request);
      return $sformatf("%s id %0d line %h (set %0d bank %0d column %0d) serial %0d sent %0t",
                       request.write ? "write" : "read", request.id, request.line,
                       set_of(request.line), bank_of(request.line), column_of(request.line),
                       request.serial, request.sent_at);
    endfunction

    // A transaction reset. Requests whose first beat left the input FIFO before it are dropped,
    // those still in the FIFO go on after it, and those in between may go either way.
    function void transaction_reset(bit link_reset, longint surely_left, longint maybe_left);
      longint reset_serial;
      request_rec request;
      reset_serial = serial++;
      reset_serials.push_back(reset_serial);
      foreach (outstanding[id]) begin
        request = outstanding[id];
        if (request.state == REQ_DROPPED) continue;
        if (link_reset || request.first_beat < surely_left) begin
          drop(request);
        end else begin
          request.kept_through = reset_serial;
          if (request.first_beat < maybe_left) begin
            request.state = REQ_MAYBE;
            if (request.write) request.entry.state = WRITE_MAYBE;
          end
        end
      end
    endfunction

    // Requests from the given beat on were still in the input FIFO after the reset took hold.
    function void confirm_kept(longint from_beat);
      request_rec request;
      longint latest;
      latest = reset_serials.size() > 0 ? reset_serials[reset_serials.size() - 1] : -1;
      foreach (outstanding[id]) begin
        request = outstanding[id];
        if (request.state == REQ_MAYBE && request.kept_through == latest && request.first_beat >= from_beat) begin
          request.state = REQ_SENT;
          if (request.write) request.entry.state = WRITE_SENT;
        end
      end
    endfunction

    // Take an answered request out of the outstanding table.
    function request_rec take(logic [7:0] id, bit write);
      request_rec request;
      if (!outstanding.exists(int'(id))) begin
        fail($sformatf("%s for id %0d with nothing outstanding", write ? "write ack" : "read data", id));
        return null;
      end
      request = outstanding[int'(id)];
      outstanding.delete(int'(id));
      if (request.state == REQ_DROPPED) begin
        fail($sformatf("response for a request dropped by a reset: %s", describe(request)));
        return null;
      end
      if (request.write != write) begin
        fail($sformatf("%s for %s", write ? "write ack" : "read data", describe(request)));
        return null;
      end
      return request;
    endfunction

    function void check_read(request_rec request, line_data_t data, bit poison);
      line_value_t candidates[$];
      bit matched;
      read_candidates(request, candidates);
      matched = 1'b0;
      foreach (candidates[k]) begin
        if (candidates[k].poison == poison && (poison || candidates[k].data == data)) matched = 1'b1;
      end
      reads_checked++;
      if (!matched) begin
        fail($sformatf("%s returned poison %0d data %h..%h, expected %0d candidate(s), newest poison %0d data %h..%h",
                       describe(request), poison, data[511:448], data[63:0], candidates.size(),
                       candidates[0].poison, candidates[0].data[511:448], candidates[0].data[63:0]));
      end
    endfunction

    function void ack_write(request_rec request);
      if (request.state == REQ_MAYBE) request.state = REQ_SENT;
      request.entry.state = WRITE_ACKED;
      request.entry.ack_serial = serial++;
      writes_acked++;
    endfunction

    function void drop(request_rec request);
      request.state = REQ_DROPPED;
      if (request.write) request.entry.state = WRITE_DROPPED;
    endfunction

    // Requests that may have been dropped and have not been answered by now were dropped.
    function void settle();
      int ids[$];
      foreach (outstanding[id]) begin
        if (outstanding[id].state == REQ_MAYBE || outstanding[id].state == REQ_DROPPED) ids.push_back(id);
      end
      foreach (ids[k]) begin
        drop(outstanding[ids[k]]);
        outstanding.delete(ids[k]);
      end
    endfunction

    function int count_live();
      int live;
      live = 0;
      foreach (outstanding[id]) begin
        if (outstanding[id].state == REQ_SENT) live++;
      end
      return live;
    endfunction

    function bit id_busy(int id);
      return outstanding.exists(id);
    endfunction

    // The cached copy of a line is gone (an uncorrectable tag); reads fall back to memory.
    function void lose_line(line_addr_t line);
      history_entry entry;
      line_history history;
      entry = new();
      entry.loss = 1'b1;
      entry.state = WRITE_ACKED;
      entry.serial = serial++;
      entry.ack_serial = entry.serial;
      history = history_of(line);
      history.entries.push_back(entry);
    endfunction

    // The newest write of a line was stored with an uncorrectable error.
    function void poison_newest(line_addr_t line);
      line_history history;
      history = history_of(line);
      for (int k = history.entries.size() - 1; k >= 0; k--) begin
        if (!history.entries[k].loss && history.entries[k].state != WRITE_DROPPED) begin
          history.entries[k].poison = 1'b1;
          return;
        end
      end
      fail($sformatf("no write of line %h to mark poisoned", line));
    endfunction

    // A write-back must carry some value that the line has held.
    function void write_back(line_addr_t line, line_data_t data, bit poison, bit cut_short);
      line_history history;
      line_value_t current;
      bit known;
      bit poison_known;
      history = history_of(line);
      current = memory_read(line);
      known = (current.data == data);
      poison_known = current.poison;
      foreach (history.entries[k]) begin
        if (!history.entries[k].loss && history.entries[k].data == data) known = 1'b1;
        if (!history.entries[k].loss && history.entries[k].poison) poison_known = 1'b1;
      end
      if (poison && !cut_short && !poison_known) begin
        fail($sformatf("write-back of line %h carries poison but no value of it was uncorrectable", line));
      end
      if (!poison && !known) begin
        fail($sformatf("write-back of line %h carries data %h..%h that the line never held",
                       line, data[511:448], data[63:0]));
      end
      memory_write(line, data, poison);
    endfunction

    // What a read issued now would return, for lines checked at the end.
    function bit settled_value(line_addr_t line, output line_value_t value);
      request_rec probe;
      line_value_t candidates[$];
      probe = new();
      probe.write = 1'b0;
      probe.line = line;
      probe.serial = serial;
      probe.kept_through = -1;
      read_candidates(probe, candidates);
      value = candidates[0];
      return candidates.size() == 1;
    endfunction
  endclass

endpackage
