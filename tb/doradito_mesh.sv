`timescale 1ns/1ps
// Mesh stop of the slice: the requester on req and rsp, and memory on mrq and fill
module doradito_mesh (
  input  logic         uclk,
  input  logic         enable,
  input  logic         mclk_rst_n,
  input  logic         uclk_rst_n,

  output logic         mesh_req_valid,
  output logic         mesh_req_opcode,
  output logic [41:0]  mesh_req_addr,
  output logic [7:0]   mesh_req_id,
  output logic [255:0] mesh_req_data,
  output logic         mesh_req_last,
  input  logic         mesh_req_credit,

  input  logic         mesh_rsp_valid,
  input  logic         mesh_rsp_opcode,
  input  logic [7:0]   mesh_rsp_id,
  input  logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_last,
  input  logic         mesh_rsp_poison,
  output logic         mesh_rsp_credit,

  output logic         mesh_fill_valid,
  output logic [3:0]   mesh_fill_id,
  output logic [255:0] mesh_fill_data,
  output logic         mesh_fill_last,
  output logic         mesh_fill_poison,
  input  logic         mesh_fill_credit,

  input  logic         mesh_mrq_valid,
  input  logic         mesh_mrq_opcode,
  input  logic [41:0]  mesh_mrq_addr,
  input  logic [3:0]   mesh_mrq_id,
  input  logic [255:0] mesh_mrq_data,
  input  logic         mesh_mrq_last,
  input  logic         mesh_mrq_poison,
  output logic         mesh_mrq_credit
);
  import doradito_ref_pkg::*;
  import doradito_tb_pkg::*;

  typedef struct {
    bit         write;
    line_addr_t line;
    line_data_t data;
    logic [7:0] id;
  } pending_t;

  typedef struct {
    logic [3:0]  id;
    line_addr_t  line;
    line_value_t value;
    longint      due;
  } memory_read_t;

  // knobs set by the tests
  int          req_gap_percent;
  int          fill_gap_percent;
  int          credit_delay_max;
  int          fill_latency_min;
  int          fill_latency_max;
  bit          hold_fills;
  bit          pause_after_beat0;
  bit          pause_fill_after_beat0;
  bit          hold_credits;
  bit          starve_credits;
  logic [3:0]  expected_slice;
  realtime     sweep_ns;
  rng          random;
  bit          trace;
  int          slow_fill_extra [line_addr_t];

  // requester
  pending_t     send_queue [$];
  int           next_id;
  bit           sending;
  pending_t     current;
  int           current_beat;
  int           req_credits;
  longint       beats_sent;
  longint       credits_back;

  // memory
  memory_read_t memory_reads [$];
  bit           id_owed [16];
  bit           id_release [16];
  bit           fill_active;
  memory_read_t fill_current;
  int           fill_beat;
  int           fill_credits;

  // outbound channels
  bit           rsp_open;
  bit           rsp_cut;
  logic [7:0]   rsp_id;
  logic [255:0] rsp_beat0;
  logic         rsp_poison0;
  request_rec   rsp_request;
  int           rsp_held;
  longint       rsp_credit_due [$];
  bit           mrq_open;
  bit           mrq_cut;
  logic [41:0]  mrq_line;
  logic [255:0] mrq_beat0;
  logic         mrq_poison0;
  int           mrq_held;
  longint       mrq_credit_due [$];

  // reset tracking
  logic [2:0]   stop_sync;
  bit           stop_was_active;
  int           tx_low_edges;
  int           link_low_edges;
  realtime      tx_release_time;
  int           quiet_req_credits;
  longint       taken_before_reset;
  longint       taken_at_reset;
  longint       edge_count;

  // statistics
  longint       count_reads;
  longint       count_writes;
  longint       count_acks;
  longint       count_read_data;
  longint       count_memory_reads;
  longint       count_write_backs;
  longint       count_fills;
  longint       count_fill_credits;
  longint       count_poisoned_rsp;
  longint       count_poisoned_wb;
  longint       count_cut;
  int           write_backs_of [line_addr_t];
  int           poisoned_write_backs_of [line_addr_t];

  initial begin
    req_gap_percent = 0;
    fill_gap_percent = 0;
    credit_delay_max = 0;
    fill_latency_min = 40;
    fill_latency_max = 120;
    hold_fills = 1'b0;
    pause_after_beat0 = 1'b0;
    pause_fill_after_beat0 = 1'b0;
    hold_credits = 1'b0;
    starve_credits = 1'b0;
    manual_valid = 1'b0;
    manual_line = '0;
    manual_id = '0;
    expected_slice = '0;
    sweep_ns = 512 * 1.111;
    random = new(64'h1);
    trace = $test$plusargs("trace");
    next_id = 0;
    edge_count = 0;
    tx_low_edges = 0;
    link_low_edges = 0;
    tx_release_time = -1.0e9;
    quiet_req_credits = 0;
    taken_before_reset = 0;
    taken_at_reset = 0;
    stop_sync = '0;
    stop_was_active = 1'b0;
    count_reads = 0;
    count_writes = 0;
    count_acks = 0;
    count_read_data = 0;
    count_memory_reads = 0;
    count_write_backs = 0;
    count_fills = 0;
    count_fill_credits = 0;
    count_poisoned_rsp = 0;
    count_poisoned_wb = 0;
    count_cut = 0;
    link_restart();
    mesh_req_valid <= 1'b0;
    mesh_req_opcode <= 1'b0;
    mesh_req_addr <= '0;
    mesh_req_id <= '0;
    mesh_req_data <= '0;
    mesh_req_last <= 1'b0;
    mesh_rsp_credit = 1'b0;
    mesh_fill_valid = 1'b0;
    mesh_fill_id = '0;
    mesh_fill_data = '0;
    mesh_fill_last = 1'b0;
    mesh_fill_poison = 1'b0;
    mesh_mrq_credit = 1'b0;
  end

  function automatic void fail(string message);
    bench_error("mesh", message);
  endfunction

  // The mesh stop's state for this port follows uclk_rst_n.
  function automatic void link_restart();
    sending = 1'b0;
    current_beat = 0;
    req_credits = 4;
    beats_sent = 0;
    credits_back = 0;
    memory_reads = {};
    for (int k = 0; k < 16; k++) begin
      id_owed[k] = 1'b0;
      id_release[k] = 1'b0;
    end
    fill_active = 1'b0;
    fill_beat = 0;
    fill_credits = 4;
    rsp_open = 1'b0;
    rsp_cut = 1'b0;
    rsp_request = null;
    rsp_held = 0;
    rsp_credit_due = {};
    mrq_open = 1'b0;
    mrq_cut = 1'b0;
    mrq_held = 0;
    mrq_credit_due = {};
  endfunction

  // A beat that the slice had decided to send may still be launched at the second edge of a
  // transaction reset and sampled at the third, so the reset takes hold for outbound beats at
  // its fourth edge.
  localparam int GRACE_EDGES = 3;

  function automatic bit quiet();
    return tx_low_edges > GRACE_EDGES || ($realtime - tx_release_time) < sweep_ns;
  endfunction

  function automatic void return_credit(ref longint due [$]);
    longint when;
    when = edge_count + random.below(credit_delay_max + 1);
    if (due.size() > 0 && when <= due[due.size() - 1]) when = due[due.size() - 1] + 1;
    due.push_back(when);
  endfunction

  // response channel
  function automatic void response_beat();
    line_data_t data;
    bit poison;
    if (rsp_held >= 4) fail("response beat without a credit");
    rsp_held++;
    return_credit(rsp_credit_due);

    if (!rsp_open) begin
      if (quiet()) fail($sformatf("response to id %0d starts while the slice is in reset or sweeping", mesh_rsp_id));
      if (mesh_rsp_opcode) begin
        count_acks++;
        if (!mesh_rsp_last) fail($sformatf("write ack for id %0d without last", mesh_rsp_id));
        if (mesh_rsp_poison) fail($sformatf("write ack for id %0d with poison", mesh_rsp_id));
        if (mesh_rsp_data != '0) fail($sformatf("write ack for id %0d with nonzero data", mesh_rsp_id));
        rsp_request = scoreboard.take(mesh_rsp_id, 1'b1);
        if (rsp_request != null) scoreboard.ack_write(rsp_request);
        rsp_request = null;
      end else begin
        if (mesh_rsp_last) fail($sformatf("read data for id %0d with last on beat 0", mesh_rsp_id));
        rsp_request = scoreboard.take(mesh_rsp_id, 1'b0);
        rsp_open = 1'b1;
        rsp_cut = 1'b0;
        rsp_id = mesh_rsp_id;
        rsp_beat0 = mesh_rsp_data;
        rsp_poison0 = mesh_rsp_poison;
      end
      return;
    end

    rsp_open = 1'b0;
    count_read_data++;
    if (!mesh_rsp_last) fail($sformatf("read data for id %0d without last on beat 1", rsp_id));
    if (mesh_rsp_opcode || mesh_rsp_id != rsp_id) begin
      fail($sformatf("read data beat 1 header (opcode %0d id %0d) differs from beat 0 (id %0d)",
                     mesh_rsp_opcode, mesh_rsp_id, rsp_id));
    end
    if (rsp_cut) begin
      count_cut++;
      if (!mesh_rsp_poison || mesh_rsp_data != '0) begin
        fail($sformatf("read data for id %0d cut by a reset: beat 1 must be poisoned and zero", rsp_id));
      end
      rsp_request = null;
      return;
    end
    if (mesh_rsp_poison != rsp_poison0) fail($sformatf("read data for id %0d: poison differs between beats", rsp_id));
    poison = mesh_rsp_poison | rsp_poison0;
    if (poison) count_poisoned_rsp++;
    data = {mesh_rsp_data, rsp_beat0};
    if (rsp_request != null) scoreboard.check_read(rsp_request, data, poison);
    rsp_request = null;
  endfunction

  // memory-request channel
  function automatic void memory_beat();
    memory_read_t read;
    line_data_t data;
    bit poison;
    if (mrq_held >= 4) fail("memory-request beat without a credit");
    mrq_held++;
    return_credit(mrq_credit_due);

    if (!mrq_open) begin
      if (quiet()) fail($sformatf("memory request for line %h starts while the slice is in reset or sweeping",
                                  mesh_mrq_addr));
      if (slice_of(mesh_mrq_addr) != expected_slice) begin
        fail($sformatf("memory request line %h carries slice %0d, SLICE_ID is %0d", mesh_mrq_addr,
                       slice_of(mesh_mrq_addr), expected_slice));
      end
      if (!mesh_mrq_opcode) begin
        count_memory_reads++;
        if (!mesh_mrq_last) fail($sformatf("memory read of line %h without last", mesh_mrq_addr));
        if (mesh_mrq_data != '0 || mesh_mrq_poison) fail($sformatf("memory read of line %h with data or poison", mesh_mrq_addr));
        if (id_owed[mesh_mrq_id]) fail($sformatf("miss id %0d reused while its fill is still owed", mesh_mrq_id));
        id_owed[mesh_mrq_id] = 1'b1;
        read.id = mesh_mrq_id;
        read.line = mesh_mrq_addr;
        read.value = scoreboard.memory_read(mesh_mrq_addr);
        scoreboard.note_owner(mesh_mrq_addr, read.value.data);
        read.due = edge_count + random.range(fill_latency_min, fill_latency_max);
        if (slow_fill_extra.exists(mesh_mrq_addr)) read.due += slow_fill_extra[mesh_mrq_addr];
        memory_reads.push_back(read);
      end else begin
        if (mesh_mrq_last) fail($sformatf("write-back of line %h with last on beat 0", mesh_mrq_addr));
        if (mesh_mrq_id != '0) fail($sformatf("write-back of line %h with id %0d", mesh_mrq_addr, mesh_mrq_id));
        mrq_open = 1'b1;
        mrq_cut = 1'b0;
        mrq_line = mesh_mrq_addr;
        mrq_beat0 = mesh_mrq_data;
        mrq_poison0 = mesh_mrq_poison;
      end
      return;
    end

    mrq_open = 1'b0;
    count_write_backs++;
    if (!mesh_mrq_last) fail($sformatf("write-back of line %h without last on beat 1", mrq_line));
    if (!mesh_mrq_opcode || mesh_mrq_addr != mrq_line || mesh_mrq_id != '0) begin
      fail($sformatf("write-back beat 1 header (opcode %0d line %h) differs from beat 0 (line %h)",
                     mesh_mrq_opcode, mesh_mrq_addr, mrq_line));
    end
    if (!write_backs_of.exists(mrq_line)) write_backs_of[mrq_line] = 0;
    write_backs_of[mrq_line]++;
    if (mrq_cut) begin
      count_cut++;
      if (!mesh_mrq_poison || mesh_mrq_data != '0) begin
        fail($sformatf("write-back of line %h cut by a reset: beat 1 must be poisoned and zero", mrq_line));
      end
      scoreboard.write_back(mrq_line, {256'h0, mrq_beat0}, 1'b1, 1'b1);
      return;
    end
    if (mesh_mrq_poison != mrq_poison0) fail($sformatf("write-back of line %h: poison differs between beats", mrq_line));
    poison = mesh_mrq_poison | mrq_poison0;
    if (poison) begin
      count_poisoned_wb++;
      if (!poisoned_write_backs_of.exists(mrq_line)) poisoned_write_backs_of[mrq_line] = 0;
      poisoned_write_backs_of[mrq_line]++;
    end
    data = {mesh_mrq_data, mrq_beat0};
    scoreboard.write_back(mrq_line, data, poison, 1'b0);
  endfunction

  // A transaction reset from mclk_rst_n alone keeps what is still in the input FIFO.
  function automatic void transaction_reset_seen(bit link_reset);
    scoreboard.transaction_reset(link_reset, taken_before_reset, 64'h7FFF_FFFF_FFFF);
    if (!link_reset) begin
      rsp_cut = rsp_open;
      mrq_cut = mrq_open;
    end
  endfunction

  always @(negedge uclk_rst_n) begin
    stop_sync = '0;
  end

  always @(posedge uclk) begin
    bit stop_active;
    bit tx_low;
    int launched_link_low;
    int pick;

    if (!enable) begin
      mesh_req_valid <= manual_valid;
      mesh_req_opcode <= 1'b0;
      mesh_req_addr <= manual_line;
      mesh_req_id <= manual_id;
      mesh_req_data <= '0;
      mesh_req_last <= 1'b1;
    end else begin
      edge_count++;
      if (uclk_rst_n) stop_sync = {stop_sync[1:0], 1'b1};
      else stop_sync = '0;
      stop_active = stop_sync[2];
      // A reset that falls in the same time step as this edge counts from the next edge.
      tx_low = !(mclk_rst_n && uclk_rst_n) && !(tx_low_edges == 0 && edge_reset_time == $realtime);
      if (tx_low) begin
        tx_low_edges++;
      end else begin
        if (tx_low_edges > 0) tx_release_time = $realtime;
        tx_low_edges = 0;
      end

      // Outbound valid, opcode and last are low from the second edge of a link reset until its
      // release, and no inbound beat is taken over the same edges. This covers what is sampled
      // from its third edge up to the first edge after release.
      launched_link_low = link_low_edges;
      if (launched_link_low >= 2) begin
        if (mesh_rsp_valid || mesh_rsp_opcode || mesh_rsp_last) begin
          fail($sformatf("mesh_rsp valid %0d opcode %0d last %0d, launched at edge %0d of uclk_rst_n",
                         mesh_rsp_valid, mesh_rsp_opcode, mesh_rsp_last, launched_link_low));
        end
        if (mesh_mrq_valid || mesh_mrq_opcode || mesh_mrq_last) begin
          fail($sformatf("mesh_mrq valid %0d opcode %0d last %0d, launched at edge %0d of uclk_rst_n",
                         mesh_mrq_valid, mesh_mrq_opcode, mesh_mrq_last, launched_link_low));
        end
        if (mesh_req_credit || mesh_fill_credit) begin
          fail($sformatf("inbound credit req %0d fill %0d, launched at edge %0d of uclk_rst_n",
                         mesh_req_credit, mesh_fill_credit, launched_link_low));
        end
      end

      if (!uclk_rst_n) begin
        link_low_edges++;
      end else begin
        link_low_edges = 0;
      end

      if (!stop_active) begin
        if (stop_was_active) scoreboard.transaction_reset(1'b1, 0, 0);
        stop_was_active = 1'b0;
        link_restart();
      end else begin
        stop_was_active = 1'b1;

        // inbound credits
        if (mesh_req_credit) begin
          req_credits++;
          credits_back++;
          if (req_credits > 4) fail("request credit returned for a beat never sent");
          if (tx_low_edges > GRACE_EDGES || (tx_low_edges == 0 && quiet())) begin
            quiet_req_credits++;
            if (quiet_req_credits > 1) fail("request beats taken out of the input FIFO while the slice is in reset or sweeping");
          end
        end
        if (mesh_fill_credit) begin
          fill_credits++;
          count_fill_credits++;
          if (fill_credits > 4) fail("fill credit returned for a beat never sent");
        end

        if (trace) begin
          if (mesh_req_valid) $display("[%0t] req  op %0d id %0d line %h last %0d", $realtime, mesh_req_opcode, mesh_req_id, mesh_req_addr, mesh_req_last);
          if (mesh_req_credit) $display("[%0t] req credit", $realtime);
          if (mesh_rsp_valid) $display("[%0t] rsp  op %0d id %0d last %0d poison %0d", $realtime, mesh_rsp_opcode, mesh_rsp_id, mesh_rsp_last, mesh_rsp_poison);
          if (mesh_mrq_valid) $display("[%0t] mrq  op %0d id %0d line %h last %0d", $realtime, mesh_mrq_opcode, mesh_mrq_id, mesh_mrq_addr, mesh_mrq_last);
          if (mesh_fill_valid) $display("[%0t] fill id %0d last %0d", $realtime, mesh_fill_id, mesh_fill_last);
        end

        // outbound beats
        if (mesh_rsp_valid) response_beat();
        if (mesh_mrq_valid) memory_beat();
        if (mesh_rsp_credit) rsp_held--;
        if (mesh_mrq_credit) mrq_held--;
        for (int k = 0; k < 16; k++) begin
          if (id_release[k]) id_owed[k] = 1'b0;
          id_release[k] = 1'b0;
        end
      end

      // Requests taken before the reset (credited by its first edge) are dropped once the grace
      // for their responses has passed, and those taken at its first edge may go either way.
      if (tx_low) begin
        if (tx_low_edges == 1) begin
          if (trace) $display("[%0t] transaction reset seen, %0d request beats taken so far", $realtime, credits_back);
          quiet_req_credits = 0;
          taken_before_reset = credits_back;
        end
        if (tx_low_edges == 2) taken_at_reset = credits_back;
        if (tx_low_edges == GRACE_EDGES && stop_active && uclk_rst_n) begin
          transaction_reset_seen(1'b0);
          scoreboard.confirm_kept(taken_at_reset);
        end
      end

      // credit returns for outbound beats
      mesh_rsp_credit <= 1'b0;
      mesh_mrq_credit <= 1'b0;
      // Starving hands back one credit only once the slice has none, so every beat 0 leaves
      // its message waiting for a credit.
      if (stop_active && !hold_credits) begin
        if (rsp_credit_due.size() > 0 && rsp_credit_due[0] <= edge_count
            && (!starve_credits || (rsp_held == 4 && !mesh_rsp_credit))) begin
          mesh_rsp_credit <= 1'b1;
          void'(rsp_credit_due.pop_front());
        end
        if (mrq_credit_due.size() > 0 && mrq_credit_due[0] <= edge_count
            && (!starve_credits || (mrq_held == 4 && !mesh_mrq_credit))) begin
          mesh_mrq_credit <= 1'b1;
          void'(mrq_credit_due.pop_front());
        end
      end

      // request beats
      mesh_req_valid <= 1'b0;
      if (stop_active) begin
        if (!sending && send_queue.size() > 0 && !random.chance(req_gap_percent)) begin
          pick = free_id();
          if (pick >= 0) begin
            current = send_queue.pop_front();
            current.id = 8'(pick);
            sending = 1'b1;
            current_beat = 0;
          end
        end
        if (sending && req_credits > 0 && !(current_beat == 1 && pause_after_beat0)
            && (current_beat == 1 || !random.chance(req_gap_percent))) begin
          mesh_req_valid <= 1'b1;
          mesh_req_opcode <= current.write;
          mesh_req_addr <= current.line;
          mesh_req_id <= current.id;
          mesh_req_data <= current.write ? current.data[256*current_beat +: 256] : '0;
          mesh_req_last <= !current.write || current_beat == 1;
          req_credits--;
          if (current_beat == 0) begin
            void'(scoreboard.issue(current.write, current.line, current.id, current.data, beats_sent));
            if (current.write) count_writes++;
            else count_reads++;
          end
          beats_sent++;
          if (!current.write || current_beat == 1) sending = 1'b0;
          current_beat++;
        end
      end

      // fills
      mesh_fill_valid <= 1'b0;
      if (stop_active) begin
        if (!fill_active && !hold_fills) begin
          pick = -1;
          foreach (memory_reads[k]) begin
            if (memory_reads[k].due <= edge_count && (pick < 0 || random.chance(30))) pick = k;
          end
          if (pick >= 0) begin
            fill_current = memory_reads[pick];
            memory_reads.delete(pick);
            fill_active = 1'b1;
            fill_beat = 0;
          end
        end
        if (fill_active && fill_credits > 0 && !(fill_beat == 1 && pause_fill_after_beat0)
            && !random.chance(fill_gap_percent)) begin
          mesh_fill_valid <= 1'b1;
          mesh_fill_id <= fill_current.id;
          mesh_fill_data <= fill_current.value.data[256*fill_beat +: 256];
          mesh_fill_last <= (fill_beat == 1);
          mesh_fill_poison <= fill_current.value.poison;
          fill_credits--;
          if (fill_beat == 1) begin
            fill_active = 1'b0;
            id_release[fill_current.id] = 1'b1;
            count_fills++;
          end
          fill_beat++;
        end
      end
    end
  end

  // test interface
  function automatic int free_id();
    for (int k = 0; k < 256; k++) begin
      int id;
      id = (next_id + k) % 256;
      if (!scoreboard.id_busy(id) && !(sending && current.id == 8'(id))) begin
        next_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void send(bit write, line_addr_t line, line_data_t data);
    pending_t request;
    request.write = write;
    request.line = line;
    request.data = data;
    request.id = '0;
    send_queue.push_back(request);
  endfunction

  function automatic void write(line_addr_t line, line_data_t data);
    send(1'b1, line, data);
  endfunction

  function automatic void read(line_addr_t line);
    send(1'b0, line, '0);
  endfunction

  function automatic int fills_owed();
    return memory_reads.size() + int'(fill_active);
  endfunction

  function automatic bit busy();
    return send_queue.size() > 0 || sending || scoreboard.count_live() > 0 || rsp_open;
  endfunction

  // Wait until every request has been answered.
  task automatic wait_idle(realtime limit_ns, string what);
    realtime start;
    start = $realtime;
    while (busy() && $realtime - start < limit_ns) @(posedge uclk);
    if (busy()) report_stuck(what);
  endtask

  function automatic void report_stuck(string what);
    fail($sformatf("%s: %0d requests unanswered, %0d queued", what, scoreboard.count_live(), send_queue.size()));
    foreach (scoreboard.outstanding[id]) begin
      if (scoreboard.outstanding[id].state == REQ_SENT) begin
        $display("    outstanding: %s", scoreboard.describe(scoreboard.outstanding[id]));
      end
    end
  endfunction

  // Request pins driven directly while the model is switched off (test mode)
  bit           manual_valid;
  line_addr_t   manual_line;
  logic [7:0]   manual_id;

  function automatic void drive_read_beat(bit valid, line_addr_t line, logic [7:0] id);
    manual_valid = valid;
    manual_line = line;
    manual_id = id;
  endfunction

  // Both ends hold all their credits once the mesh is quiet.
  function automatic void check_link_idle(string what);
    if (req_credits != 4) fail($sformatf("%s: mesh holds %0d request credits, expected 4", what, req_credits));
    if (fill_credits != 4) fail($sformatf("%s: mesh holds %0d fill credits, expected 4", what, fill_credits));
    if (memory_reads.size() > 0 || fill_active) fail($sformatf("%s: %0d fills still owed", what, memory_reads.size()));
    if (rsp_open || mrq_open) fail($sformatf("%s: an outbound message is open", what));
  endfunction

endmodule
