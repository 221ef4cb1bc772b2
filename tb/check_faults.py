#!/usr/bin/env python3
# Shows that each check of the testbench fails on a bad input.
#   tb/check_faults.py                 every fault
#   tb/check_faults.py t_rcd wb_data   some faults
#   tb/check_faults.py --no-build ...  reuse the last build
# A copy of the bench gets each fault behind its own plusarg (+fault_NAME), so one build serves
# all of them. A fault is caught when its run ends in BENCH FAIL with the expected message.
import os, re, shutil, subprocess, sys
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
work = os.path.join(root, os.environ.get("TB_OUT", "build/tb"), "faults")
src = os.path.join(work, "src")
shutil.rmtree(src, ignore_errors=True)
os.makedirs(src)
includes = sorted("tb/" + f for f in os.listdir(os.path.join(root, "tb")) if f.endswith(".svh"))
for f in ["tb/doradito_tb.sv", "tb/doradito_tb_pkg.sv", "tb/doradito_mesh.sv", "tb/doradito_dram.sv",
          "tb/doradito_ahb.sv", "model/ref/doradito_ref_pkg.sv"] + includes:
    shutil.copy(os.path.join(root, f), src)

# faults in the models: name, file, anchor (found once), text put before it, run, expected message
F = []
def fault(name, file, anchor, insert, test, expect):
    F.append((name, file, anchor, insert, test, expect))

P = '$test$plusargs("fault_%s")'
# scoreboard
fault("read_data", "doradito_ref_pkg.sv", "      read_candidates(request, candidates);\n      matched = 1'b0;",
      "      if (%s) data[0] = ~data[0];\n" % (P % "read_data"), "basic", "returned poison")
fault("read_order", "doradito_ref_pkg.sv", "        value.data = entry.data;\n        value.poison = entry.poison;\n        candidates.push_back(value);",
      "        if (%s && request.serial - entry.serial <= 2) continue;\n" % (P % "read_order"), "collisions", "returned poison")
fault("read_poison", "doradito_ref_pkg.sv", "      read_candidates(request, candidates);\n      matched = 1'b0;",
      "      if (%s && reads_checked == 40) poison = 1'b1;\n" % (P % "read_poison"), "basic", "returned poison 1")
fault("wb_data", "doradito_ref_pkg.sv", "      history = history_of(line);\n      current = memory_read(line);",
      "      if (%s) data[5] = ~data[5];\n" % (P % "wb_data"), "evict", "that the line never held")
fault("wb_poison", "doradito_ref_pkg.sv", "      history = history_of(line);\n      current = memory_read(line);",
      "      if (%s) poison = 1'b1;\n" % (P % "wb_poison"), "evict", "carries poison but no value")
fault("dropped", "doradito_ref_pkg.sv", "        if (link_reset || request.first_beat < surely_left) begin",
      "        if (%s) surely_left = 64'h7FFF_FFFF_FFFF;\n" % (P % "dropped"), "reset_min", "dropped by a reset")
fault("unknown_id", "doradito_ref_pkg.sv", "      if (!outstanding.exists(int'(id))) begin\n        fail($sformatf(\"%s for id",
      "      if (%s && writes_acked == 30) id = id + 8'd1;\n" % (P % "unknown_id"), "basic", "nothing outstanding")
fault("id_issue", "doradito_ref_pkg.sv", "      if (outstanding.exists(int'(id))) fail",
      "      if (%s && serial == 50) outstanding[int'(id)] = null;\n" % (P % "id_issue"), "basic", "issued while outstanding")
# mesh
fault("rsp_last", "doradito_mesh.sv", "    rsp_open = 1'b0;\n    count_read_data++;",
      "    if (%s) rsp_id = rsp_id + 8'd1;\n" % (P % "rsp_last"), "basic", "differs from beat 0")
fault("rsp_credit", "doradito_mesh.sv", "    if (rsp_held >= 4) fail(\"response beat without a credit\");",
      "    if (%s) rsp_held = 4;\n" % (P % "rsp_credit"), "basic", "response beat without a credit")
fault("mrq_credit", "doradito_mesh.sv", "    if (mrq_held >= 4) fail(\"memory-request beat without a credit\");",
      "    if (%s) mrq_held = 4;\n" % (P % "mrq_credit"), "basic", "memory-request beat without a credit")
fault("req_credit", "doradito_mesh.sv", "          if (req_credits > 4) fail(",
      "          if (%s) req_credits++;\n" % (P % "req_credit"), "basic", "request credit returned for a beat never sent")
fault("fill_credit", "doradito_mesh.sv", "          if (fill_credits > 4) fail(",
      "          if (%s) fill_credits++;\n" % (P % "fill_credit"), "basic", "fill credit returned")
fault("id_owed", "doradito_mesh.sv", "          if (id_release[k]) id_owed[k] = 1'b0;",
      "          if (%s) id_release[k] = 1'b0;\n" % (P % "id_owed"), "basic", "miss id")
fault("slice_bits", "doradito_mesh.sv", "      if (slice_of(mesh_mrq_addr) != expected_slice) begin",
      "      if (%s) expected_slice = 4'd9;\n" % (P % "slice_bits"), "evict", "carries slice")
fault("quiet", "doradito_mesh.sv", "  function automatic bit quiet();",
      "", "basic", "in reset or sweeping")
fault("link_idle", "doradito_mesh.sv", "    if (req_credits != 4) fail(",
      "    if (%s) req_credits = 3;\n" % (P % "link_idle"), "basic", "request credits, expected 4")
fault("cut_count", "doradito_tb_tests.svh", "    if (u_mesh.count_cut != cuts + 1) fail(",
      "    if (%s) cuts++;\n" % (P % "cut_count"), "resets", "no message was cut")
fault("req_quiet", "doradito_mesh.sv", "            quiet_req_credits++;",
      "            if (%s) quiet_req_credits = 5;\n" % (P % "req_quiet"), "resets", "taken out of the input FIFO")
# dram
# a DRAM rule checked against a bound raised by amount
def dram(name, field, amount, test, expect):
    F.append((name, "doradito_dram.sv", "    t = bound();\n", "", test, expect, field, amount))
dram("t_rcd", "t_rcd", 20, "basic", "(t_rcd)")
dram("t_ras", "t_ras", 40, "basic", "(t_ras)")
dram("t_rc", "t_rc", 40, "basic", "(t_rc)")
dram("t_rp", "t_rp", 30, "basic", "PRE to ACT")
dram("t_rrd", "t_rrd", 20, "basic", "(t_rrd)")
dram("t_faw", "t_faw", 80, "basic", "five ACT in t_faw")
dram("t_wtr", "t_wtr", 30, "basic", "WR to RD")
dram("t_rtw", "t_rtw", 30, "basic", "RD to WR")
dram("t_rtp", "t_rtp", 40, "basic", "(t_rtp)")
dram("t_wr", "t_wr", 40, "basic", "(t_wl+2+t_wr)")
dram("t_rfc", "t_rfc", 3000, "dram_timing", "(t_rfc)")
fault("tccd", "doradito_dram.sv", "        check_gap(last_col_any, 2, \"column to column (tCCD)\");",
      "        if (%s) check_gap(last_col_any, 3, \"column to column (tCCD)\");\n" % (P % "tccd"), "workload", "tCCD")
fault("act_open", "doradito_dram.sv", "        if (bank_open[b]) fail($sformatf(\"ACT to open",
      "        if (%s && count_act == 100) bank_open[b] = 1'b1;\n" % (P % "act_open"), "basic", "ACT to open")
fault("col_closed", "doradito_dram.sv", "        if (!bank_open[b]) fail($sformatf(\"%s to closed",
      "        if (%s && count_rd == 50) bank_open[b] = 1'b0;\n" % (P % "col_closed"), "basic", "to closed bank")
fault("wl", "doradito_dram.sv", "          slot.location = location;",
      "          if (%s) slot.cycle = cycle + 1;\n" % (P % "wl"), "basic", "dfi_wrdata_en")
fault("unwritten", "doradito_dram.sv", "          if (!cells.exists(location)) begin",
      "          if (%s && count_rd == 30) cells.delete(location);\n" % (P % "unwritten"), "basic", "never written")
fault("placement", "doradito_dram.sv", "    if (location[16:13] != bank_of(line)",
      "    if (%s) location[0] = ~location[0];\n" % (P % "placement"), "basic", "written to bank")
fault("no_owner", "doradito_dram.sv", "    found = scoreboard.find_owner(data, line);",
      "    if (%s) data[77] = ~data[77];\n" % (P % "no_owner"), "basic", "data of no known line")
fault("refresh_rate", "doradito_dram.sv", "    owed = (cycle - refresh_epoch) / timing.t_refi - refresh_count;",
      "    if (%s) refresh_count = 0;\n" % (P % "refresh_rate"), "dram_timing", "refreshes owed")
fault("need_prea", "doradito_dram.sv", "      if (cmd != CMD_PREA && need_prea) fail(",
      "      if (%s) need_prea = 1'b1;\n" % (P % "need_prea"), "basic", "before PREA")
fault("sweep_window", "doradito_dram.sv", "      if (cmd inside {CMD_ACT, CMD_RD, CMD_WR} && reset_release_cycle != NEVER",
      "      if (%s) sweep_minimum = 100000;\n" % (P % "sweep_window"), "reset_min", "during the sweep")
fault("cmd_in_reset", "doradito_dram.sv", "      if (launched_low >= 2) fail(",
      "      if (%s && reset_low_cycles > 0) launched_low = 2;\n" % (P % "cmd_in_reset"), "reset_min", "while the slice is in reset")
fault("ref_open", "doradito_dram.sv", "          if (bank_open[k]) fail($sformatf(\"REF with",
      "          if (%s) bank_open[k] = 1'b1;\n" % (P % "ref_open"), "dram_timing", "REF with")
fault("en_low", "doradito_dram.sv", "        end else if (last_quiet_cycle < slot.issued) begin\n          fail($sformatf(\"dfi_wrdata_en low",
      "", "basic", "dfi_wrdata_en low")
# ahb and tests
fault("reg_value", "doradito_tb.sv", "    if ((value & mask) != (expected & mask)) begin",
      "    if (%s) expected = ~expected;\n" % (P % "reg_value"), "ahb", "reads")
fault("one_cycle_error", "doradito_ahb.sv", "      if (ahb_hresp && !error_started) fail(",
      "      if (%s) error_started = 1'b0;\n" % (P % "one_cycle_error"), "ahb", "one-cycle ERROR")
fault("no_error", "doradito_tb_tests.svh", "    if (!job.items[0].done || !job.items[0].error) fail($sformatf(\"%s: no ERROR response\", what));",
      "    if (%s) job.items[0].error = 1'b0;\n" % (P % "no_error"), "ahb", "no ERROR response")
fault("ways", "doradito_tb.sv", "    foreach (lines[k]) begin\n      if (!u_dram.way_of_line.exists(lines[k])) begin",
      "    if (%s) mask = ~mask;\n" % (P % "ways"), "basic", "outside mask")
fault("write_backs", "doradito_tb_tests.svh", "      if (seen != count) fail(",
      "      if (%s) seen++;\n" % (P % "write_backs"), "evict", "written back")
fault("counters", "doradito_tb.sv", "    compare_reg(REG_TAG_CE_COUNT, job.items[0].rdata, tag_ce,",
      "    if (%s) tag_ce++;\n" % (P % "counters"), "errors", "TAG_CE_COUNT")
fault("occ_trace", "doradito_tb_tests.svh", "          if (mesh_req_credit != credit_trace[occ_edges]) begin\n            fail($sformatf(\"%0d-pulse",
      "          if (%s) occ_edges++;\n" % (P % "occ_trace"), "occ", "pulse capture")
fault("occ_pulse", "doradito_tb_tests.svh", "    foreach (moves[k]) begin\n      on_pulse = 1'b0;",
      "    if (%s) first = 5;\n" % (P % "occ_pulse"), "occ", "not on uclk edge")
fault("bit_sweep", "doradito_tb_tests.svh", "        u_mesh.read(lines[k]);\n      end\n      settle_traffic($sformatf(\"single errors",
      "        if (%s && round == 3) void'(u_dram.flip(lines[k], 0, 0, -1, -1));\n" % (P % "bit_sweep"), "errors", "returned poison")
fault("refresh_ceiling", "doradito_tb_tests.svh", "    if (u_dram.count_ref - refs < 6000 / 600 - 9",
      "    if (%s) refs -= 20;\n" % (P % "refresh_ceiling"), "dram_timing", "with t_refi 600")
fault("timing2_alone", "doradito_tb_tests.svh", "    timing_traffic(300);\n\n    // a reset of mclk alone",
      "    if (%s) begin\n      regs = pack_timing(20, 18, 40, 60, 8, 30, 20, 9, 12, 10, 6, 5, 300, 60);\n"
      "      ahb_write(REG_DRAM_TIMING2, regs.timing2);\n      #70;\n    end\n" % (P % "timing2_alone"), "dram_timing", "dfi_wrdata_en")
fault("stale_fills", "doradito_tb_tests.svh", "    u_mesh.wait_idle(3000, {what, \", new misses\"});",
      "    if (%s) u_mesh.hold_fills = 1'b1;\n" % (P % "stale_fills"), "resets", "new misses")
fault("ready", "doradito_tb.sv", "    while (!status[STATUS_READY] && $realtime - start < limit_ns) begin",
      "    if (%s) limit_ns = 1;\n" % (P % "ready"), "basic", "STATUS.ready still 0")
fault("idle", "doradito_mesh.sv", "    while (busy() && $realtime - start < limit_ns) @(posedge uclk);",
      "    if (%s) limit_ns = 5;\n" % (P % "idle"), "basic", "requests unanswered")
fault("occ_sweep", "doradito_tb_tests.svh", "        if (dfi_cmd != command_trace[occ_edges]) begin\n          fail($sformatf(\"%0d-pulse",
      "        if (%s && k == 7) occ_edges++;\n" % (P % "occ_sweep"), "occ", "mclk edges, shift gave")
fault("in_flight", "doradito_tb_tests.svh", "    for (int k = 0; k < count; k++) u_mesh.read(line_at(tag, set, k));",
      "    if (%s) count--;\n" % (P % "in_flight"), "resets", "read misses in flight")
fault("fills_owed", "doradito_tb_tests.svh", "    while (u_mesh.fills_owed() > 0 && $realtime - start < 20000) @(posedge uclk);",
      "    if (%s) start -= 20000;\n" % (P % "fills_owed"), "resets", "fills still owed")
fault("fill_half", "doradito_tb_tests.svh", "    u_mesh.pause_fill_after_beat0 = 1'b1;\n    credits = u_mesh.count_fill_credits;",
      "    if (%s) u_mesh.hold_fills = 1'b1;\n" % (P % "fill_half"), "resets", "beat 0 of the fill was never taken")
fault("cut_fill_credit", "doradito_tb_tests.svh", "    if (u_mesh.count_fill_credits == credits) fail($sformatf(\"%s: beat 1 of the cut fill",
      "    if (%s) credits = u_mesh.count_fill_credits;\n" % (P % "cut_fill_credit"), "resets", "beat 1 of the cut fill got no credit")
fault("refresh_wait", "doradito_tb_tests.svh", "      if (u_dram.count_ref <= refs) fail(",
      "      if (%s) refs += 1000;\n" % (P % "refresh_wait"), "collisions", "no refresh to queue commands behind")
fault("stored", "doradito_tb_tests.svh", "    while (!u_dram.way_of_line.exists(line) && $realtime - start < 3000) @(posedge mclk);",
      "    if (%s) line = ~line;\n" % (P % "stored"), "errors", "never written to DRAM")
fault("memory_reads", "doradito_tb_tests.svh", "    while (u_mesh.count_memory_reads < count && $realtime - start < 4000) @(posedge uclk);",
      "    if (%s) count += 100;\n" % (P % "memory_reads"), "collisions", "memory reads sent, expected")
fault("watchdog", "doradito_tb.sv", "        #(watchdog_ns);",
      "        if (%s) watchdog_ns = 2000;\n" % (P % "watchdog"), "basic", "did not finish")


# faults at the ports: the model sees a design output altered at its Nth qualifying cycle
# A fault name must not begin with another's, because $test$plusargs matches a prefix.
PORT = []
def port(name, signal, width, clock, when, nth, change, test, expect):
    PORT.append((name, signal, width, clock, when, nth, change, test, expect))
port("rsp_last0", "mesh_rsp_last", 1, "uclk", "mesh_rsp_valid && !mesh_rsp_opcode && !mesh_rsp_last_raw", 5, "1'b1", "basic", "with last on beat 0")
port("rsp_nolast", "mesh_rsp_last", 1, "uclk", "mesh_rsp_valid && !mesh_rsp_opcode && mesh_rsp_last_raw", 5, "1'b1", "basic", "without last on beat 1")
port("ack_poison", "mesh_rsp_poison", 1, "uclk", "mesh_rsp_valid && mesh_rsp_opcode", 3, "1'b1", "basic", "with poison")
port("ack_nolast", "mesh_rsp_last", 1, "uclk", "mesh_rsp_valid && mesh_rsp_opcode", 3, "1'b1", "basic", "without last")
port("rsp_poison_beats", "mesh_rsp_poison", 1, "uclk", "mesh_rsp_valid && !mesh_rsp_opcode && mesh_rsp_last_raw", 4, "1'b1", "basic", "poison differs between beats")
port("mrq_read_last", "mesh_mrq_last", 1, "uclk", "mesh_mrq_valid && !mesh_mrq_opcode", 4, "1'b1", "basic", "without last")
port("mrq_read_data", "mesh_mrq_data", 256, "uclk", "mesh_mrq_valid && !mesh_mrq_opcode", 4, "256'h1", "basic", "with data or poison")
port("wb_last0", "mesh_mrq_last", 1, "uclk", "mesh_mrq_valid && mesh_mrq_opcode && !mesh_mrq_last_raw", 2, "1'b1", "evict", "with last on beat 0")
port("wb_id", "mesh_mrq_id", 4, "uclk", "mesh_mrq_valid && mesh_mrq_opcode && !mesh_mrq_last_raw", 2, "4'h3", "evict", "with id")
port("wb_header", "mesh_mrq_addr", 42, "uclk", "mesh_mrq_valid && mesh_mrq_opcode && mesh_mrq_last_raw", 2, "42'h1", "evict", "differs from beat 0")
port("wb_poison_beats", "mesh_mrq_poison", 1, "uclk", "mesh_mrq_valid && mesh_mrq_opcode && mesh_mrq_last_raw", 2, "1'b1", "evict", "poison differs between beats")
port("rsp_in_uclk_reset", "mesh_rsp_valid", 1, "uclk", "models_on && !uclk_rst_n", 20, "1'b1", "reset_min", "of uclk_rst_n")
port("wb_last_in_uclk_reset", "mesh_mrq_last", 1, "uclk", "models_on && !uclk_rst_n", 20, "1'b1", "reset_min", "of uclk_rst_n")
port("credit_in_uclk_reset", "mesh_req_credit", 1, "uclk", "models_on && !uclk_rst_n", 20, "1'b1", "reset_min", "inbound credit")
port("second_edge_fill_credit", "mesh_fill_credit", 1, "uclk", "models_on && u_mesh.link_low_edges == 2", -1, "1'b1", "reset_min", "launched at edge 2 of uclk_rst_n")
port("extra_fill_credit", "mesh_fill_credit", 1, "uclk", "!mesh_fill_credit_raw", 3000, "1'b1", "basic", "fill credit returned for a beat never sent")
port("dfi_reserved", "dfi_cmd", 3, "mclk", "dfi_cmd_raw == 3'd2", 20, "3'd5", "basic", "reserved command")
port("dfi_column_bits", "dfi_address", 8, "mclk", "dfi_cmd_raw == 3'd2", 20, "8'h20", "basic", "upper bits set")
port("rddata_en_low", "dfi_rddata_en", 1, "mclk", "dfi_rddata_en_raw", 20, "1'b1", "basic", "dfi_rddata_en low")
port("rddata_en_extra", "dfi_rddata_en", 1, "mclk", "!dfi_rddata_en_raw", 3000, "1'b1", "basic", "dfi_rddata_en with no RD due")
port("wrdata_en_extra", "dfi_wrdata_en", 1, "mclk", "!dfi_wrdata_en_raw", 3000, "1'b1", "basic", "dfi_wrdata_en with no WR due")
port("enable_in_reset", "dfi_wrdata_en", 1, "mclk", "models_on && !(mclk_rst_n && uclk_rst_n)", 5, "1'b1", "reset_min", "data enable high while the slice is in reset")
port("ahb_error_data", "ahb_hrdata", 32, "hclk", "ahb_hresp_raw && ahb_hreadyout_raw", 2, "32'h1", "ahb", "with hrdata")
port("ahb_wait", "ahb_hreadyout", 1, "hclk", "u_ahb.in_data >= 0 && !ahb_hresp_raw", 40, "1'b1", "ahb", "wait state on transfer")
port("ahb_long_error", "ahb_hreadyout", 1, "hclk", "ahb_hresp_raw && ahb_hreadyout_raw", 2, "1'b1", "ahb", "longer than two cycles")
port("ack_data", "mesh_rsp_data", 256, "uclk", "mesh_rsp_valid && mesh_rsp_opcode", 3, "256'h4", "basic", "nonzero data")
port("cut_tail", "mesh_rsp_poison", 1, "uclk", "mesh_rsp_valid && u_mesh.rsp_cut && u_mesh.rsp_open", 0, "1'b1", "resets", "must be poisoned and zero")
port("ahb_in_reset", "ahb_hreadyout", 1, "hclk", "!hclk_rst_n && u_ahb.reset_edges >= 2", -1, "1'b1", "ahb", "of hclk_rst_n")
port("irq_high", "err_irq", 1, "hclk", "hclk_rst_n", -1, "1'b1", "errors", "err_irq high for a corrected tag error")
port("early_command", "dfi_cmd", 3, "mclk", "!dfi_init_complete && mclk_rst_n && uclk_rst_n", 20, "3'd5", "basic", "before dfi_init_complete")
port("ecc_bits", "dfi_wrdata_ecc", 32, "mclk", "dfi_wrdata_en_raw", 30, "32'h100", "basic", "has check bits")
port("ecc_poison", "dfi_wrdata_ecc", 32, "mclk", "dfi_wrdata_en_raw", (30, 31), "32'h03030303", "basic", "written poisoned, but memory")
port("ahb_idle_low", "ahb_hreadyout", 1, "hclk", "u_ahb.in_data < 0 && u_ahb.job == null && hclk_rst_n", 400, "1'b1", "ahb", "with no transfer in its data phase")

def text(path):
    return open(path).read()

for entry in F:
    name, file, anchor, insert = entry[:4]
    path = os.path.join(src, file)
    s = text(path)
    before = s
    if name == "quiet":
        s = s.replace("    return tx_low_edges > GRACE_EDGES || ($realtime - tx_release_time) < sweep_ns;",
                      "    if (%s) return 1'b1;\n    return tx_low_edges > GRACE_EDGES || ($realtime - tx_release_time) < sweep_ns;" % (P % "quiet"))
    elif name == "en_low":
        s = s.replace("      if (slot.write) begin\n        if (dfi_wrdata_en) begin",
                      "      if (slot.write) begin\n        if (dfi_wrdata_en && !%s) begin" % (P % "en_low"))
    elif len(entry) == 7:
        continue
    elif len(entry) > 6:
        field, amount = entry[6], entry[7]
        s = s.replace(anchor, anchor + "    if (%s) t.%s = t.%s + %d;\n" % (P % name, field, field, amount), 1)
    else:
        assert s.count(anchor) == 1, (name, s.count(anchor))
        s = s.replace(anchor, insert + anchor)
    assert s != before, name
    open(path, "w").write(s)


tb = os.path.join(src, "doradito_tb.sv")
s = text(tb)
signals = sorted(set(p[1] for p in PORT))
raw_needed = set(re.findall(r"(\w+)_raw", " ".join(p[4] for p in PORT))) | set(signals)
decl = ""
for sig in sorted(raw_needed):
    width = re.search(r"logic(\s*\[[^\]]+\])?\s+" + sig + ";", s)
    decl += "  logic%s %s_raw;\n" % (width.group(1) or "", sig)
    s = re.sub(r"\." + sig + r"(\s*)\(" + sig + r"\)", "." + sig + r"\1(" + sig + "_raw)", s, count=1)
    if sig not in signals:
        decl += "  assign %s = %s_raw;\n" % (sig, sig)
for sig in signals:
    width = re.search(r"logic(\s*\[[^\]]+\])?\s+" + sig + ";", s).group(1) or ""
    terms = []
    for name, signal, w, clock, when, nth, change, test, expect in PORT:
        if signal != sig:
            continue
        decl += "  int count_%s = 0;\n  bit hit_%s;\n" % (name, name)
        first, last = nth if isinstance(nth, tuple) else (nth, nth)
        decl += "  assign hit_%s = $test$plusargs(\"fault_%s\") && (%s) && ((count_%s >= %d && count_%s <= %d) || %d < 0);\n" % (
            name, name, when, name, first, name, last, first)
        decl += "  always @(posedge %s) if (%s) count_%s <= count_%s + 1;\n" % (clock, when, name, name)
        terms.append("(hit_%s ? %s : '0)" % (name, change))
    decl += "  assign %s = %s_raw ^ %s;\n" % (sig, sig, " ^ ".join(terms))
s = s.replace("  doradito dut (", decl + "\n  doradito dut (", 1)
open(tb, "w").write(s)
for name, signal, width, clock, when, nth, change, test, expect in PORT:
    F.append((name, "", "", "", test, expect, "port"))

cells = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
rtl = sorted(os.path.join(root, "rtl", f) for f in os.listdir(os.path.join(root, "rtl")) if f.endswith(".sv"))
models = sorted(os.path.join(root, "tb/models", f) for f in os.listdir(os.path.join(root, "tb/models")))
cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-j", "4",
       "--top-module", "doradito_tb", "-Mdir", os.path.join(work, "obj"), "-I" + src] + rtl + models + \
      [os.path.join(cells, c) for c in ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                                        "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]] + \
      [os.path.join(src, f) for f in ["doradito_ref_pkg.sv", "doradito_tb_pkg.sv", "doradito_mesh.sv", "doradito_dram.sv",
                                      "doradito_ahb.sv", "doradito_tb.sv"]]
if "--no-build" not in sys.argv:
    r = subprocess.run(cmd, capture_output=True, text=True, cwd=root)
    if r.returncode:
        print(r.stdout[-3000:], r.stderr[-3000:]); sys.exit(1)
pick = [a for a in sys.argv[1:] if not a.startswith("--")]
ok = 0
for entry in F:
    name, test, expect = entry[0], entry[4], entry[5]
    if pick and name not in pick:
        continue
    args = [os.path.join(work, "obj/Vdoradito_tb"), "+test=" + test, "+fault_" + name, "+period_ns=1.111"]
    r = subprocess.run(args, capture_output=True, text=True, cwd=root, timeout=120)
    out = r.stdout
    failed = "BENCH FAIL" in out or "%Error" in out
    first = next((l for l in out.split("\n") if "ERROR" in l and (expect in l)), None)
    good = failed and (first is not None)
    ok += good
    print("%-16s %-12s %s  %s" % (name, test, "caught" if good else "MISSED", (first or "").strip()[:150]))
print("%d of %d faults caught" % (ok, len([e for e in F if not pick or e[0] in pick])))
