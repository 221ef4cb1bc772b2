First sign-off run
==================

``signoff run signoff/doradito.toml --out build/signoff/full`` on the layout of commit cf88b36
(``make finish``: build/doradito/final.odb, final.gds). The run ended with the session before
routing, goals, faults and record had a result; the checks that finished are below.

=========== ======= =============================================================================
Check       Result  What it said
=========== ======= =============================================================================
lock        pass    the limits equal the locked copy
size        pass
design      pass    14 of 14
bench       pass    12 runs
coverage    pass    99.4% of lines, 98.6% of branches
mutants     pass    28 of 30, 19 of 20 in control logic
equiv       pass    6 of 6
placement   pass    4 of 4
grid        pass    7 of 7
structure   fail    ahb_htrans[0], ahb_hwdata[30] and ahb_hwdata[31] are unread
crossings   fail    25,438 crossings in 30 groups have no [[crossing]] entry
lvs         fail    32 M2 wires of the database are missing from the GDS
drc         fail    M2.S.6 (431), M3.S.6 (2,376), V1.M2.EN.2 (33,955), V1.S.3 (5), and the same
                    32 missing wires
antenna     n/a     the kit has no antenna rules
corners     pass    14 of 14
macros      pass
parasitics  pass    3 of 3
exceptions  pass    3 of 3
constrained pass    26 of 26
sdc         pass    32 of 32
clocks      fail    the controllers' six counter registers on the clock pin's net with no tree;
                    clock-pin slew at TT up to 124 ps (func) and 345 ps (shift, capture) against 60
electrical  fail    244 pins over the slew limit at SS (split clock gates' SE pins at 0.65 ns
                    against 0.32); 34 ports meet logic with no buffer
rtl         fail    dfi_bank[3:0], 5,978 register next states and 215 macro inputs differ from
                    the RTL with scan_en and test_mode at 0; not yet investigated (equiv passes)
slack       open    setup -204.7 ps (func and capture, SS) at the enables of split mclk gates,
                    857 endpoints; hold -75.0 ps in shift at SS (222 endpoints), -14.3 ps at FF
                    in every mode; removal -45.9 ps on hclk_rst_n in shift at SS
gatesim     error   the synthesized and the final netlist lack the RTL's ports mesh_req_addr and
                    23 more
power, ir   error   the same
=========== ======= =============================================================================

The unread inputs are so by design (NONSEQ and SEQ are served alike, and no register has a
writable bit 30 or 31); an [[allow]] entry now says so. The crossing drafts show one real
fault: the uclk ready synchronizer takes the AND of two mclk registers, so a glitch of the AND
can cross. Streaming printed "Joining path (or parts of it) because of short-edged begin or end
segments" for M2, and the same wires are the ones the GDS lacks. The detailed router's own
check found no violation, so the DRC markers point at the streaming step first. Each item is
in signoff/pending.

The gate simulation, power and drop checks could not start, because synthesis split every
vector port into escaped single-bit ports (``splitnets -ports``), which the bench cannot
connect. Synthesis now keeps the vector ports. The setup figure is the one that the flow's own
routed report had missed (runs/routing.rst, extracted timing in the flow).

Second sign-off run
===================

``signoff run signoff/doradito.toml -D layout=build/doradito2 --record`` on the layout built
from an empty build folder by ``make finish`` with the flow of commit 3da1574 (RTL of commit
71e718a). The views and our own checks ran beside it as their make targets. The run read the
previous pending list, so the five checks below marked "pass*" failed only on a pending row
that no longer had a miss under it; those rows are gone.

========== ======= =============================================================================
Check      Result  What it said
========== ======= =============================================================================
structure  pass*   the three listed unread inputs, nothing else
crossings  pass*   every crossing listed, with its scheme's structure
lvs        pass*   every pin and port on its database net; no wire missing from the GDS
drc        pass*   no judged marker in 114 windows (70,412 markers in 17 rules that stock blocks
                   also break are not judged)
rtl        pass*   17,107 of 17,129 next states proved, 22 on random cycles with no difference
power      pass    148.4 mW on the mixed part of the workload
gatesim    fail    final/test=occ: the register-port monitor judges outputs during shift; a
                   rerun after turning the monitor off with the models still failed
ir         fail    VDD 3.13%, VSS 3.08% against 3%, at the register files of the top band
slack      open    setup -129.2 ps (mclk, 602 endpoints), hold -24.8 ps (shift, FF)
clocks     open    clock-pin slew 95.9 ps at TT on 44 pins against 60
electrical open    split gates' SE pins at 0.355 ns against 0.32
others     pass    lock, size, design, bench, equiv, coverage, placement, grid, parasitics,
                   corners, macros, mutants, constrained, exceptions, sdc, routing, goals
========== ======= =============================================================================

The verdict line read ``SIGNOFF FAIL`` because of the stale rows and the gate-level miss.
``--record`` wrote 18 figures to runs/signoff.csv (setup -0.129 ns, hold -0.025 ns, 148.4 mW,
cell area 13,965.8 um2, 843,617 um of wire).

Third sign-off run, by make signoff
===================================

``make signoff SIGNOFF_OUT=build/signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
2ddd66e, with an empty build folder. It built the layout (setup repair in the tree stage, macro
clock pins on leaves of their own, M8 and M9 at 10.8 um, backend stages on 14 threads), the
views, ran ``signoff run`` with every group and then our own checks. The flow and the views took
2 hours 32 minutes, detailed routing 42 minutes of it, and sign-off 46 minutes.

========== ======= =============================================================================
Check      Result  What it said
========== ======= =============================================================================
clocks     pass*   clock-pin slew 53.8 ps at TT against 60 (was 95.9 ps on 44 pins)
ir         pass    VDD 2.28%, VSS 2.37% against 3% (was 3.13% and 3.08%)
drc, lvs   pass    as before, on the new grid
slack      open    setup -68.8 ps (mclk, 249 endpoints, func and capture at SS; was -129.2 ps,
                   602); uclk -15.5 ps (was -31.2 ps); hold -2.5 ps at FF in func and capture (7
                   endpoints), -22.0 ps in shift at FF (31); removal now meets
electrical open    38 pins at SS over 0.32 ns, the worst 0.344 ns on a buffered 86-load net of
                   the bank scheduler; the split gates' SE pins now meet
gatesim    open    final/test=occ, as listed: the test's shift-edge trace does not hold on the
                   scan-inserted netlist
others     pass    size, structure, bench, design, equiv, coverage, crossings, grid, placement,
                   parasitics, corners, macros, power (148.8 mW), mutants, rtl, constrained,
                   exceptions, sdc, routing, goals
========== ======= =============================================================================

The verdict line read ``SIGNOFF FAIL`` only because the clock-pin slew row of the pending list
had nothing left under it. That row is removed, and ``signoff run --record`` ran again on the
same layout (build/signoff/full2). That run ended ``SIGNOFF OPEN doradito (not signed off):
24 passed; open: gatesim, slack, electrical``, every miss on the pending list. ``--record`` wrote 18 figures to runs/signoff.csv (setup -0.069 ns, hold -0.022 ns,
148.8 mW, cell area 13,871.5 um2, 835,927 um of wire).

Our own checks in the same make run: check-final passed (91,594 cells, 5.6% SLVT, 64.0%
utilization), sim-scan passed through all 32 chains, sim-reset passed, check-clock-tree failed
on mclk only (skew 106.6 ps, insertion 424.6 ps at SS; uclk met at 78.3 ps and 275.7 ps), and
sim-occ failed on the low phase between two capture pulses, 5 ps short on 40 leaves, as listed.

Sign-off run on the layout of afd90eb
=====================================

``make finish`` and ``make views`` on a clean clone of commit afd90eb (backend on 14
threads), then ``signoff run signoff/doradito.toml -D layout=build/doradito --record`` with
the testbench, its models and the sign-off configuration of commit 698596f, and the chain
table regenerated from that layout (commit 7abe580). The lock check was not applicable in
that clone. Verdict::

    SIGNOFF FAIL doradito (not signed off): 22 passed; failed: gatesim, sdc, exceptions;
    open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
gatesim     fail    every run passes on both netlists, test=occ in its scan form on the final
                    one; "nothing fails under the pending row doradito:gatesim: remove the row"
sdc         fail    read/shift: "object 'NULL' not found" in the shift constraints' tree trace
exceptions  fail    the shift cut's reason was not next to its set_false_path
slack       open    setup -59.9 ps (func and capture, SS, 130 endpoints); hold -5.5 ps (func and
                    capture, FF, 3), -17.2 ps (shift, FF, 21, scan inputs); removal -9.2 ps in
                    shift at FF (2)
electrical  open    61 pins over 0.32 ns at SS (worst 0.342 ns), 59 at TT, 75 at FF
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    152.3 mW
clocks      pass    clock-pin slew at TT 44.7 ps
goals       pass    die 53,313 um2, tag to command 6 cycles, throughput 500
=========== ======= ============================================================================

All other checks passed: size, structure, placement, design, bench, equiv, coverage, mutants,
crossings, grid, lvs, drc, parasitics, corners, macros, rtl, constrained and routing. The
gatesim row is removed from signoff/pending, and the other two failures are fixed in commits
61755e8 and 5737c95 (the reason sits above the cut; the trace skips nets that are missing or
NULL). A re-run of the sdc check with 61755e8 alone still failed on the NULL nets; with
5737c95 the shift constraints read on that database in OpenROAD without a warning (180
before), and sign-off's sdc check has not been run again. Our own checks on
the same layout: check-final and sim-scan and sim-reset pass; check-clock-tree fails on mclk
(skew 87.6 ps, insertion 397.0 and 425.3 ps, runs/clock_tree.rst); sim-occ fails on the low
phase (this layout has the old controller). runs/signoff.csv holds the figures of this run.

Sign-off run on the layout of f8a77b2
=====================================

``make finish`` and ``make views`` on a clone with an empty build folder (backend on 14
threads; placement of b2cf0c3, tree stage and later of f8a77b2), then ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone at commit f4a5e67, whose only additions are records
and the occ test's chain table of this layout. The lock check was not applicable in that clone.
Verdict::

    SIGNOFF OPEN doradito (not signed off): 25 passed; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       open    setup -67.1 ps on mclk (func and capture, SS, 337 endpoints; met at TT and
                    FF); hold met everywhere, worst +0.3 ps (shift, FF)
electrical  open    5 pins over 0.32 ns at SS in each mode, worst wire4512/A at 0.342 ns
gatesim     pass    24 of 24, test=occ in its scan form on both netlists
sdc         pass    32 of 32 (the shift constraints read on the routed netlist)
exceptions  pass    3 of 3
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    148.5 mW
clocks      pass    clock-pin slew at TT 46.2 ps, port skew within its limits in every mode
goals       pass    die 53,313 um2, tag to command 6 cycles, throughput 500
=========== ======= ============================================================================

All other checks passed: size, structure, placement, design, bench, equiv, coverage, mutants,
crossings, grid, lvs, drc, parasitics, corners, macros, rtl, constrained and routing.
runs/signoff.csv holds the figures of this run. Our own checks in the same make run: check-final passed (81,846 cells, 5.5% SLVT, 62.8%
utilization), sim-scan passed through all 32 chains, sim-reset passed on both netlists, sim-occ
passed (202 captures, every leaf's pulses as wide as its functional clock's phases), and
check-clock-tree failed on mclk insertion only (373.6 ps at SS against 350; skew 72.1 ps).

Sign-off run on the layout of 2db7e0e
=====================================

``make signoff`` on a clone of 2db7e0e with an empty build folder (backend on 14 threads). The
clone's tree stage first stopped at a79ed36 on the repair crash (runs/clock_tree.rst), and the run
went on from 4_0_tree once dd1e464 and 2db7e0e were pulled, before any later stage had run. The
occ test's chain table of this layout (913116b) was written into the clone after ``make views``
and before the sign-off step. The lock check was not applicable in that clone. Verdict::

    SIGNOFF FAIL doradito (not signed off): 25 passed; failed: record; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       open    setup met everywhere (mclk +0.5 ps at SS); hold/shift/FF -15.9 ps and
                    hold/shift/TT -3.6 ps (scan_in[15] to u_ahb_regs.snap_request_reg/SI),
                    removal/shift/FF -7.5 ps (uclk_rst_n to u_mclk_tx_rst.meta_reg/RESETN)
electrical  open    3 pins over 0.32 ns at SS, 8 at FF, in each mode; worst _108699_/SE
                    0.3231 ns at FF
record      fail    setup_slack_ns 0.00051 against the recorded -0.067069, wire_length_um
                    8.916e+05 against 9.1075e+05, excepted_endpoints 23925 against 24078
gatesim     pass    24 of 24
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    147.75 mW
clocks      pass    27 of 27, clock-pin slew at TT 48.2 ps
mutants     pass    30 of 30, 19 of 20 in control logic (survivor 97, runs/mutants.rst)
=========== ======= ============================================================================

All other checks passed: size, structure, placement, design, bench, equiv, coverage,
crossings, grid, lvs, drc, parasitics, corners, macros, rtl, constrained, exceptions, sdc,
routing and goals. The record check failed because runs/signoff.csv still held the figures of
f8a77b2, which this layout moved past their tolerances (setup by 67.6 ps). A second
``signoff run signoff/doradito.toml -D layout=build/doradito --record`` on the same layout renewed
runs/signoff.csv and ended SIGNOFF OPEN with 25 passed (open: slack, electrical, with the same
items; record not applicable). Our own checks in
the same make run: check-final passed (81,902 cells, 4.2% SLVT, 62.7% utilization), sim-scan
passed through all 32 chains, sim-reset passed on both netlists, sim-occ passed (202 captures,
pulses as wide as the functional clock's phases, mclk high 0.580 ns and low 0.532 ns at the
latest leaf), and check-clock-tree failed on mclk insertion only (358.9 ps at SS against 350;
skew 63.6 ps).

Release run: the layout of 9a5e280
==================================

``make signoff`` on a clean clone of commit 9a5e280 with an empty build folder (backend on 14
threads). It ran without a stop: the flow to GDS took 3 hours (the ECO stage 96 minutes of it,
of which the func session's three route attempts took 45), the views 9 minutes, the sign-off
step 45 minutes and our own checks 25 minutes. Up to the routed database (5_route.odb) the run
gave byte for byte the databases of the run of 2db7e0e, as the flow's scripts up to there had
not changed. The occ test's chain table matched the layout's chain description. Verdict::

    SIGNOFF FAIL doradito (not signed off): 26 passed; failed: electrical; open: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       open    setup/func/SS and setup/capture/SS -0.000495 ns, mrqh_valid_reg to
                    u_miss_track.engine_pending[0][3]_reg/D, 1 of 37,762 endpoints; every
                    other item of 66 passes, hold/shift/FF +1.4 ps (scan_in[17]),
                    removal/shift/FF +6.8 ps
electrical  fail    every slew and capacitance item passes (worst _108699_/SE 0.3197 ns at FF,
                    0.317 ns at SS); failed only because the pending row doradito:electrical
                    had nothing left under it
record      pass    21 of 21 within 2% of the figures of 2db7e0e
gatesim     pass    24 of 24
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    147.75 mW at TT on the workload run
clocks      pass    27 of 27, clock-pin slew at TT 48.2 ps
goals       pass    500 lines per 1,000 cycles, 6 cycles from tag check to command, die
                    53,313 um2
mutants     pass    30 of 30, 19 of 20 in control logic (survivor 97, runs/mutants.rst)
=========== ======= ============================================================================

All other checks passed: size, structure, placement, design, bench, equiv, coverage, rtl,
crossings, macros, grid, lvs, drc, parasitics, corners, constrained, exceptions, sdc and
routing. Setup paths that touch the register files and SRAMs are estimates, because the macros
have typical timing views only.

The ECO stage, in its three sessions:

=========== ========================= ========================= ==============================
Session     Before (setup, hold)      Repair                    After its route
=========== ========================= ========================= ==============================
func        -43.3 ps, -1.2 ps         648 resizes (629 Vt       -0.5 ps, +4.7 ps, no slew over
                                      swaps), 70 slew buffers,
                                      25 hold buffers
capture     -0.5 ps, +4.7 ps          3 hold buffers            -0.5 ps, +5.0 ps
shift       +15.3 ps, -15.9 ps        36 hold buffers           +15.3 ps, +1.4 ps
=========== ========================= ========================= ==============================

The shift hold miss of 2db7e0e is closed: with the constraints read after the extracted
parasitics, the shift session saw the -15.9 ps at scan_in[15] that sign-off had found, and
mended it. The 8 slews over the limit are gone too, although the slew repair was the same:
the func session's route took 271 nets where that of 2db7e0e took 229, and the 44-load scan
enable net of the split clock gates came out at 0.3197 ns, 0.3 ps under the limit. That is
luck of the route, not a fix. The fix is to split such nets before the ECO's design repair,
after this release: on the routed database of this layout, with the ECO's order of steps, a
split into clusters of at most 12 loads took three nets (80, 50 and 51 loads, 300 to 322 ps)
with 21 BUFx4f, and the following global route put every new net under 93 ps.

The one setup miss comes from the func session. Its setup repair ended at +0.9 ps on
engine_pending[0][3] with no margin, and its hold repair (5 ps margin since f4040c5, 25
buffers where 2db7e0e had 4) and the route then took 1.4 ps from that path. A setup margin in
the ECO's repair is the fix, after this release.

Our own checks in the same run: check-final passed (81,960 cells, SLVT 4.2%, utilization
62.7%, cell area 13,193.7 um2), sim-scan passed through all 32 chains, sim-reset passed on both
netlists, sim-occ passed, and check-clock-tree failed on mclk insertion only (358.9 ps at SS in
func, 359.0 ps in capture, against 350; skew 63.6 ps at SS and 47.5 ps at FF; uclk skew 51.1 ps,
insertion 233.0 ps).

The lines behind the two open targets, from build/signoff/full.log and check-clock-tree.log::

    fail setup/func/SS: -0.000495 ns (at least 0), u_tag_pipe.mrqh_valid_reg/QN to
      u_tag_pipe.u_miss_track.engine_pending[0][3]_reg/D; 1 of 37762 endpoints miss
    check_clock_tree: mclk  func     SS      11896     22    295.3    358.9     63.6
    check_clock_tree: mclk  capture  SS      11896     22    295.4    359.0     63.6
    FAIL func SS: insertion mclk 358.9 ps over 350 ps at u_tag_pipe.last_state_row[18]_reg/CLK

Release bars: ``signoff run signoff/doradito.toml -D layout=build/doradito --release`` on the
same layout, with the pending list of this run (the electrical row removed, the slack and
clock-tree rows renewed), ended::

    SIGNOFF FAIL doradito (not signed off): 27 passed; failed: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the one setup endpoint fails the release. The
record check passed against the figures of 2db7e0e. ``signoff run --record`` on the same layout,
in a clone of its own, ended SIGNOFF OPEN with 26 passed (open: slack) and renewed
runs/signoff.csv: setup slack -0.000495 ns (from +0.00051), hold slack +0.001405 ns (from
-0.01591), cell area 13,193.7 um2 (from 13,189.5), wire length 891,646 um (from 891,600); the
other figures did not move.

Not run with the release: the lock check (the clone had no locked copy beside it to compare
with; CI runs it on the project's own checkout), the Murphi models (``make model``, outside
``make signoff``), and antenna, frozen, rebuilt, levels and faults, which had nothing to judge.
Every own check's selftest was run on the release layout and failed as it should on its
damaged input: slvt_swap, chain_cut and pin_east (check-final), leaf_delay and no_parasitics
(check-clock-tree), chain_report, chain_link, unreset_flop, occ_latch, occ_count and occ_width
(the netlist simulations), and settings_aspect, settings_layers, channel_narrow, halo_missing,
orientation_flipped, pin_east, chain_crossing, unmatched, unclocked_flop, macro_off_grid,
macro_overlap and supply_open (check-floorplan and the CI flow checks, on the placed
database).

Sign-off run on the layout of 4919e39
=====================================

``make signoff`` on a clean clone of commit 5a24a87 (backend on 14 threads), with the build
folder of the release run copied in, so that every stage whose inputs had the same content was
taken as up to date: synthesis to the routed database (5_route.odb), which the release run had
built from an empty folder and which came out byte for byte as in the run of 2db7e0e. The ECO
stage and everything after it ran anew, because flow/eco.tcl had changed (6060106). Before the
sign-off step began, the clone was fast-forwarded to 4919e39, whose commits change the records
and the pending list only (the slack row taken out). The ECO stage took 76 minutes, the views 10,
the sign-off step 45 and our own checks about 25. The occ test's chain table matched the
layout's chain description. Verdict::

    SIGNOFF PASS doradito: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check ran this time and passed: a locked copy of the limits stood beside the clone.

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       pass    66 of 66; setup/func/SS and setup/capture/SS +3.6 ps, mrqh_valid_reg to
                    u_miss_track.engine_pending[0][0]_reg/D; uclk setup +16.4 ps
                    (u_mesh_port.ib_wdata[202]); setup/shift/SS +17.7 ps (scan_en);
                    hold/shift/FF +1.4 ps (scan_in[17]), hold/func/FF +4.7 ps;
                    removal/shift/FF +6.9 ps
electrical  pass    19 of 19, worst slew _091859__split25/SE 0.2992 ns at FF (0.2928 ns at SS),
                    worst load 16.99 fF of 23.04
record      pass    21 of 21 within 2% of the release run's figures
gatesim     pass    24 of 24
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    147.75 mW at TT on the workload run
clocks      pass    27 of 27, clock-pin slew at TT 48.2 ps
goals       pass    500 lines per 1,000 cycles, 6 cycles from tag check to command, die
                    53,313 um2
mutants     pass    30 of 30, 19 of 20 in control logic (survivor 97, runs/mutants.rst)
=========== ======= ============================================================================

All other checks passed: lock, size, structure, placement, design, bench, equiv, coverage, rtl,
crossings, macros, grid, lvs, drc, parasitics, corners, constrained, exceptions, sdc and
routing. Setup paths that touch the register files and SRAMs are estimates, because the macros
have typical timing views only.

The ECO stage, in its three sessions:

=========== ========================= ========================= ==============================
Session     Before (setup, hold)      Repair                    After its route
=========== ========================= ========================= ==============================
func        -43.3 ps, -1.2 ps         3 slow nets split (21     +3.6 ps, +4.7 ps, no slew over
                                      buffers), 67 slew
                                      buffers, 707 resizes (670
                                      Vt swaps), 25 hold
                                      buffers
capture     +3.6 ps, +4.7 ps          nothing to repair         +3.6 ps, +4.7 ps
shift       +17.7 ps, -15.9 ps        36 hold buffers           +17.7 ps, +1.4 ps
=========== ========================= ========================= ==============================

The setup repair's 5 ps margin (6060106) closed the last endpoint: the release run's
-0.5 ps at engine_pending[0][3] is now +3.6 ps at the worst endpoint of the same register, and
the flow's figure after the route equalled sign-off's. The split of the slow nets took the
three nets of 50 to 80 loads found on the release layout, and the worst slew fell from
0.3197 ns to 0.2992 ns at FF, now on a split clock gate's scan enable with 20 ps to spare
instead of 0.3 ps. Because the capture session found nothing to repair, it skipped its route,
which had taken 17 minutes in the release run. The func session's route still stopped twice on
DRT-1231 at the same three registers, which cost about 25 minutes.

Our own checks in the same run: check-final passed (81,975 cells, SLVT 4.3%, utilization
62.7%, cell area 13,195.8 um2), sim-scan passed through all 32 chains, sim-reset passed on both
netlists, sim-occ passed (202 captures at every leaf, mclk high 0.580 ns and low 0.532 ns at
the latest leaf), and check-clock-tree failed on mclk insertion only (358.7 ps at
SS in func, 358.8 ps in capture, against 350; skew 63.4 ps at SS and 47.4 ps at FF; uclk skew
51.1 ps, insertion 233.0 ps)::

    check_clock_tree: mclk  func     SS      11896     22    295.3    358.7     63.4
    check_clock_tree: mclk  capture  SS      11896     22    295.4    358.8     63.4
    FAIL func SS: insertion mclk 358.7 ps over 350 ps at u_tag_pipe.last_state_row[18]_reg/CLK

Release bars: ``signoff run signoff/doradito.toml -D layout=build/doradito --release`` on the
same layout, in a clone of 4919e39 of its own, ended::

    SIGNOFF PASS doradito: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` on the same layout, in a third clone, ended SIGNOFF PASS with 28
passed (record not applicable, as it writes) and renewed runs/signoff.csv: setup slack
+0.003603 ns (from -0.000495), hold slack +0.001448 ns (from +0.001405), cell area 13,195.8
um2 (from 13,193.7), wire length 891,849 um (from 891,646), power 147.754 mW (from 147.752).
A first ``--record`` run, started beside the ``--release`` run and a placement trial, lost its
routing check to the kernel's out-of-memory kill (``openroad exited with -9``) and ended
SIGNOFF FAIL on routing alone; it was run again with only the trial beside it.

Not run with this layout: the Murphi models (``make model``, outside ``make signoff``) and the
own checks' selftests, which last ran on the release layout.

Release 1.1: the layout of 58c6367 from an empty build folder
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 58c6367 with an empty build
folder, at the flow's pinned thread counts (placement 4, backend 14). It ran without a stop, in
5 hours 52 minutes: the flow to GDS 3 hours 58 minutes, the final timing reports 11 minutes, the
views 12, the sign-off step 64 and our own checks 31. ``make`` ended with exit status 2,
because check-clock-tree failed on its listed row. The sign-off step applied the release bars, so no
separate ``--release`` run was needed, and the record check passed against runs/signoff.csv, so
no ``--record`` run was needed either. The occ test's chain table matched the layout's chain
description, and the lock check passed against the locked copy of the limits. Verdict::

    SIGNOFF PASS doradito: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build repeated from nothing. Every figure that the run of 4919e39 recorded came out the
same: hold buffers by session (4,309, 6 and 37 in the tree stage, 133, 53 and 9 at global
route, 25, 0 and 36 in the ECO stage), the ECO's repairs (21 buffers splitting slow nets, 67
slew buffers, 707 resizes with 670 threshold swaps), the sign-off figures below to the last
digit, and the layout picture drawn from the final database, which is byte for byte the one
committed from the run of 4919e39. That run had taken its databases up to the routed one from
the build folder of release 1.0, so this run is the first to build the signed layout from an
empty folder. The databases' SHA-256 prefixes, for the next comparison: 4_cts.odb a4a181e6be3c,
5_1_grt.odb c969000c470a, 5_route.odb 10faf4f151eb, 6_eco.odb 0a58d38bac5c, final.odb
cc2c7659fb23, final.gds 34a333d64bbb.

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       pass    66 of 66; setup/func/SS and setup/capture/SS +3.6 ps, mrqh_valid_reg to
                    u_miss_track.engine_pending[0][0]_reg/D; setup/shift/SS +17.7 ps (scan_en
                    to u_dfi_path.port_check[29]_reg/SE); hold/shift/FF +1.4 ps (scan_in[17]),
                    hold/func/FF +4.7 ps; removal/shift/FF +6.9 ps
electrical  pass    19 of 19, worst slew _091859__split25/SE 0.2992 ns at FF (0.2928 ns at SS)
record      pass    21 of 21 within 2% of runs/signoff.csv
gatesim     pass    24 of 24
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    147.8 mW at TT on the workload run
clocks      pass    27 of 27, clock-pin slew at TT 48.2 ps
goals       pass    500 lines per 1,000 cycles, 6 cycles from tag check to command, die
                    53,313 um2
mutants     pass    30 of 30, 19 of 20 in control logic (survivor 97, runs/mutants.rst)
=========== ======= ============================================================================

All other checks passed: lock, size, structure, placement, design, bench, equiv, coverage, rtl,
crossings, macros, grid, lvs, drc, parasitics, corners, constrained, exceptions, sdc and
routing. Setup paths that touch the register files and SRAMs are estimates, because the macros
have typical timing views only. The flow's own final report gives uclk setup +16.4 ps at SS.

Stage times and memory. "Largest process" is the resident size of the biggest process in the
stage's time window, read every 20 seconds. Other jobs ran beside this run from the tree stage
on, so the machine's total is not given, and in the short stages the figure may be another
job's.

=================== ========== =============== ===============================================
Stage               Minutes    Largest process Notes
=================== ========== =============== ===============================================
synthesis           1.7        0.3 GB
floorplan           0.3        0.3 GB
global placement    10.3       1.2 GB
placement, 3 modes  10.6       2.6 GB          shift, func and capture sessions
timing reports      1.2        2.1 GB          placement, three modes
tree stage          14.1       2.6 GB          4_0_tree 0.9, 4_1_cts 10.4, capture and shift
                                               repairs 3.8
timing reports      4.7        2.6 GB          tree stage, three modes
global route        13.9       3.8 GB          three sessions
detailed route      56.0       35.7 GB
ECO, func           82.6       35.8 GB         route attempts of 13.8, 26.2 and 30.1 minutes;
                                               the first two stopped on DRT-1231
ECO, capture        6.0        5.2 GB          nothing to repair, no route
ECO, shift          33.2       35.4 GB         36 hold buffers, routed on the first attempt
                                               (27.4 minutes)
finish and GDS      0.9        5.1 GB
final timing        11.1       3.6 GB          three modes
views               11.7       3.9 GB          extraction, LEF, Liberty at SS, TT and FF, SDC
                                               of each mode, chain description
sign-off            64         11.4 GB         the checks' own tools ran as children
own checks          31
=================== ========== =============== ===============================================

The ECO's func route stopped twice on DRT-1231, at pins of registers that the repair had not
touched: u_wbh_fifo.storage[22][28]_reg/SE in the first attempt, then
u_bank_sched.cand_act[23]_reg/D and u_rsph_fifo.storage[31][0]_reg/SI in the second. The two
retries took 56 minutes of the session's 83.

Our own checks in the same run: check-final passed (81,975 cells, SLVT 4.3%, utilization
62.7%, cell area 13,195.8 um2), sim-scan passed through all 32 chains (longest 541 flops),
sim-reset passed on both netlists, sim-occ passed (202 captures at every leaf, mclk high
0.580 ns and low 0.532 ns at the latest leaf), and check-clock-tree failed on the mclk insertion
only, its listed row (358.7 ps at SS in func, 358.8 ps in capture, against 350)::

    check_clock_tree: mclk  func     SS      11896     22    295.3    358.7     63.4
    check_clock_tree: uclk  func     SS       4964      8    181.8    232.9     51.1
    check_clock_tree: mclk  func     FF      11896     22    205.0    252.4     47.4
    check_clock_tree: uclk  func     FF       4964      8    120.6    161.3     40.7
    FAIL func SS: insertion mclk 358.7 ps over 350 ps at u_tag_pipe.last_state_row[18]_reg/CLK
    FAIL capture SS: insertion mclk 358.8 ps over 350 ps at u_tag_pipe.last_state_row[18]_reg/CLK

Not run with this release: the Murphi models (``make model``, outside ``make signoff``) and the
own checks' selftests, which last ran on the layout of release 1.0.

Sign-off of the fixed RTL's layout
==================================

``signoff run signoff/doradito.toml -D layout=build/doradito --record --out
build/signoff/full`` and the own checks of ``make signoff``, run side by side, on the layout of
the fixed RTL with the ECO stage of 6ac5d4b: a clone whose build folder began empty in the
session before for synthesis to the detailed route (clone of 2ed0059, same stages), with the
ECO, finish and views of 6ac5d4b and the chain table of 607e34e, 14 backend threads. Not a
release run: its stages were built in two sessions, and ``--release`` was not given.

::

    SIGNOFF PASS doradito: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       19 figures were written to runs/signoff.csv, not compared

All 28 groups passed (lock, size, structure, design, bench, placement, equiv, grid, coverage,
crossings, lvs, parasitics, electrical, gatesim 24 of 24, slack 66 of 66, corners, macros, drc,
mutants, rtl, power, ir, exceptions, clocks, constrained, sdc, routing, goals). The run took 84
minutes, against 64 for the run of 1.1: exceptions, clocks, constrained and sdc ended at 78
minutes and routing at 84.

============================== ================= =================
Figure                         1.1 (58c6367)     fixed RTL
============================== ================= =================
setup, mclk, func and capture  +3.6 ps           +13.3 ps
hold, worst (shift, FF)        +1.4 ps           +2.1 ps
synthesized cells              65,693            66,727
placed cells                   81,975            85,096
cell area                      13,195.8 um2      13,617.2 um2
wire length                    891,849 um        919,996 um
power at TT, workload          147.8 mW          148.6 mW
IR drop                        2.37%             2.37%
clock-pin slew at TT           48.2 ps           48.6 ps
mixed workload end             38,106 ns         37,149 ns
============================== ================= =================

Own checks, all passed: check-resets, check-final (85,096 cells, SLVT 3,742 or 4.4%,
utilization 0.635, 1,239 spares, farthest logic cell 20.3 um from a spare group),
check-clock-tree (mclk 349.0 ps at SS in func and 349.1 ps in capture against 350, skew 72.5
ps, uclk 223.4 ps and 45.9 ps), check-latch (worst hold +10.0 ps, mclk at FF), sim-scan,
sim-reset and sim-occ. check-clock-tree passes by 0.9 ps here, against its one listed miss on
1.1 (358.7 ps).


Release 1.2: the layout of df68b70 from an empty build folder
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit df68b70 with an empty build
folder, at the flow's pinned thread counts (placement 4, backend 14). It ran without a stop, in
6 hours 39 minutes: the flow to GDS 4 hours 25 minutes, the final timing reports 10 minutes, the
views 15, the sign-off step 75 and our own checks 34. ``make`` ended with exit status 0. The
sign-off step applied the release bars, so no separate ``--release`` run was needed, and the
record check passed against runs/signoff.csv, which the run of the same layout had written
(Sign-off of the fixed RTL's layout), so no ``--record`` run was needed either. The occ test's
chain table matched the layout's chain description, and the lock check passed against the
locked copy of the limits. Verdict::

    SIGNOFF PASS doradito: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build repeated the layout of that earlier run, whose stages from synthesis to the detailed
route had also begun from an empty build folder, in an earlier session: the databases up to
global route are the same byte for byte, and so are the routed, ECO and final databases, the
final netlist, and the LEF, Liberty, SDC and chain description views. The GDS and the SPEF
differ only in their date stamps: KLayout's layout comparison found the two GDS files' content
identical, and the SPEF files differ in their ``*DATE`` line alone. Every sign-off figure is that
run's, except the testbench's run time (21.6 s against 28.1 s). The SHA-256 prefixes, for the
next comparison: 3_place.odb b9131903ca01, 4_cts.odb 51f70942f8b3, 5_1_grt.odb 2ea69e76fe49,
5_route.odb bbf9f20f7e71, 6_eco.odb 47a405fc0001, final.odb 2735019314d0, final.v
1d41da279106.

=========== ======= ============================================================================
Check       Result  What it said
=========== ======= ============================================================================
slack       pass    66 of 66; setup/func/SS and setup/capture/SS +13.3 ps,
                    u_tag_pipe.rrip_ahead_reg to u_tag_pipe.u_miss_track.engine_pending[0][13]_reg/D;
                    setup/shift/SS +3,584.6 ps (ahb_haddr[11] to u_ahb_regs.ahb_hrdata[27]_reg/D);
                    hold/shift/FF +2.1 ps (scan_in[18] to u_dfi_path.dfi_wrdata[9]_reg/SI),
                    hold/func/FF +4.4 ps; removal/shift/FF +5.1 ps (mclk_rst_n to
                    u_mclk_local_rst.held_reg/RESETN)
electrical  pass    19 of 19, worst slew u_dfi_path.g_read_ecc[0].u_encode.data[5]_reg/D
                    0.2656 ns at SS (0.2522 ns at FF)
record      pass    21 of 21 within 2% of runs/signoff.csv
gatesim     pass    24 of 24
ir          pass    VDD 2.28%, VSS 2.37%
power       pass    148.6 mW at TT on the workload run
clocks      pass    27 of 27, clock-pin slew at TT 48.6 ps
goals       pass    500 lines per 1,000 cycles, 6 cycles from tag check to command, die
                    53,313 um2
mutants     pass    30 of 30, 19 of 20 in control logic (survivor 98, runs/mutants.rst)
rtl         pass    916 of 916 outputs, 17,384 of 17,406 registers' next states proved; the
                    other 22 (u_tag_pipe.evict_reserved and others) showed no difference in 64
                    random runs of 20,000 cycles, which the check notes is not a full proof
=========== ======= ============================================================================

All other checks passed: lock, size, structure, placement, design, bench, equiv, coverage,
crossings, macros, grid, lvs, drc, parasitics, corners, constrained, exceptions, sdc and
routing. Setup paths that touch the register files and SRAMs are estimates, because the macros
have typical timing views only. The flow's own final report gives uclk setup +90.5 ps at SS.

Stage times and memory. "Largest process" is the resident size of the biggest process in the
stage's time window, read every 20 seconds. The own checks' selftests ran beside this run in
another clone (below), outside the global and detailed routes and the ECO stage, so in the
other stages the figure may be theirs.

=================== ========== =============== ===============================================
Stage               Minutes    Largest process Notes
=================== ========== =============== ===============================================
synthesis           3.0        0.3 GB
floorplan           0.4        0.3 GB
global placement    11.9       1.4 GB
placement, 3 modes  6.9        1.4 GB          repair, func and final placement sessions
timing reports      1.5        1.4 GB          placement, three modes
tree stage          27.6       2.7 GB          4_0_tree 1.1, 4_1_cts 22.1, capture and shift
                                               repairs 4.4
timing reports      5.3        2.7 GB          tree stage, three modes
global route        16.1       3.8 GB          three sessions
detailed route      58.6       36.1 GB
ECO, func           89.8       35.3 GB         two rounds of 52.0 and 37.8 minutes, each routed
                                               on its first attempt (31.0 and 28.3 minutes)
ECO, capture        5.9        5.7 GB          nothing to repair, no route
ECO, shift          36.4       34.9 GB         14 hold buffers, routed on the first attempt
                                               (27.8 minutes)
finish and GDS      1.1        5.9 GB
final timing        10.4       5.9 GB          three modes
views               15.2       3.5 GB          extraction, LEF, Liberty at SS, TT and FF, SDC
                                               of each mode, chain description
sign-off            74.7       11.5 GB         the checks' own tools ran as children
own checks          33.7
=================== ========== =============== ===============================================

Our own checks in the same run, all passed: check-resets, check-final (85,096 cells, SLVT
3,742 or 4.4%, utilization 0.635, 1,239 spares in 59 groups), check-clock-tree (mclk 349.0 ps at
SS in func and 349.1 ps in capture against 350, skew 72.5 ps; uclk 223.4 ps and 45.9 ps),
check-latch (worst hold +10.0 ps, mclk at FF), sim-scan (32 chains), sim-reset (both netlists)
and sim-occ. The largest process of the whole run was 36.3 GB (the ECO stage's routes)::

    check_clock_tree: mclk  func     SS      12120     22    276.5    349.0     72.5
    check_clock_tree: uclk  func     SS       5002      8    177.5    223.4     45.9
    check_clock_tree: mclk  capture  SS      12120     22    276.6    349.1     72.5
    check_clock_tree: clean

The own checks' selftests ran in the clone of the layout's earlier run (Sign-off of the fixed
RTL's layout), whose final database, netlists and views are the ones that this run rebuilt:
every damaged case failed as it should. check-final-selftest (slvt_swap, chain_cut, pin_east,
spare_used, spare_group_removed, spare_channel_removed, spare_flop_root; 22 minutes),
check-clock-tree-selftest (leaf_delay, no_parasitics), check-latch-selftest (latch_late,
latch_early, latch_inverted; 24 minutes), spare-find-selftest (spare_find_kind,
spare_find_outside, and a good request listed), sim-scan-selftest (chain_report, chain_link),
sim-reset-selftest (unreset_flop), sim-occ-selftest (occ_latch, occ_count, occ_width) and
check-resets-selftest (reset_no_rtl, reset_sync_async, reset_sync_between_edges,
reset_pin_logic, reset_unknown_cell). The exit status of check-clock-tree-selftest was not
kept, since the loop that started it was stopped while it ran; its log ends with both cases
failing as they should.

Not run with this release: the Murphi models (``make model``, outside ``make signoff``).
