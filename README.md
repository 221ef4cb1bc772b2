# Doradito

Doradito is one slice of a 128 MB memory-side cache built in a stacked DRAM die. The slice takes
64-byte line reads and writes from the mesh, looks up an 8-way, 512-set sector tag on die, and
serves the line from its 8 MB share of the stacked DRAM over one DFI-style pseudo-channel. Misses
are fetched from main memory over the mesh, and dirty victims are written back. It is one flat
block, `doradito`, in ASAP7 at 900 MHz (mclk), with a 1.1 GHz mesh clock (uclk), a 250 MHz
AHB-Lite register port (hclk) and a 100 MHz test clock (tclk), 21 SRAM macros and about 81,900
standard cells when routed, clock trees and hold buffers included.

![Routed layout](doc/images/doradito_routed.png)

The picture is the routed layout of commit `2db7e0e`, drawn by `make picture-final` from the
final database: the macros with their names, the standard cells coloured by unit (a cell
without a unit in its name takes the unit of the cells it connects to), and the three clock
trees from their root muxes. The twelve 256x128 macros stand in two rows of six in the middle
band, and the nine register files along the foot of the north band.

## Status

The block is **not signed off**. The latest layout is that of commit `2db7e0e`, built by
`make signoff` on a clone with an empty build folder (14 threads); its sign-off step ran with
the occ test's chain table of this layout, which `913116b` commits. The verdict was
SIGNOFF FAIL with 25 checks passed, failed only on the record of the previous layout's figures
(runs/signoff.csv). A second `signoff run --record` on the same layout renewed that file and
ended SIGNOFF OPEN with 25 passed, and everything open stands in signoff/pending. Setup now meets at
every corner in all three modes, with the ECO stage's repair on the routed database on by
default. What is left open is hold in shift mode on two port paths to registers whose clock
arrives late (scan_in[15] to u_ahb_regs.snap_request_reg/SI, -15.9 ps at FF, and removal from
uclk_rst_n to u_mclk_tx_rst.meta_reg, -7.5 ps at FF), 3 slews over the limit at SS (8 at FF)
on the scan enables of two split clock gates, and, of our own checks, the mclk insertion at
SS.

Since the previous layout (`f8a77b2`), the RTL takes the longest setup paths apart without a
change of function (`a79ed36`: the pending table's dirty summary, the victim choice by RRPV
level, the scheduler's pick with its block bits after the age search), the tree stage runs in
two sessions to avoid a crash of design repair (`dd1e464`), and the ECO stage repairs setup,
hold and slews on the routed database and reroutes what it touched, in all three modes
(`2db7e0e`). The shift session's setup repair (`0a7ec3c`) came after this run and is not in
its figures.

RTL freeze was declared at commit `71e718a`. Since then the RTL changed three times, each for
a written reason: the FIFO heads load only entries that the synchronized pointer covers (a
review finding, `afd90eb`), the clock controllers' pulses take the functional mux pin (the
sim-occ miss, `ecae7bc`), and the logic-depth setup paths (`a79ed36`, runs/setup.rst). The
outline is frozen in flow/settings.tcl (core 179.064 x 286.740 um), derived in the plan.

Figures below come from the layout of commit `2db7e0e` (runs named in the last column).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_dram_lines_per_kcycle` | at least 500 | 500 (read stream 500, write stream 500) | `signoff run`, bench, test=workload |
| Tag check to command, `bench_tag_to_command_cycles` | at most 8 | 6 (reads and writes to an idle bank and an open row, a miss's first command) | same, test=basic |
| Testbench, 12 runs | all pass, under 40 s | 12 of 12 pass, about 13 s | same |
| Coverage, lines and branches | at least 90% | 99.4%, 98.6% | `signoff run`, coverage |
| Mutants, all modules | at least 26 of 30 | 30 of 30 | `signoff run`, mutants |
| Mutants, control logic | at least 14 of 20 | 19 of 20 (the survivor is equivalent at the ports, runs/mutants.rst) | same |
| Gate-level runs, synthesized and final netlists | all pass | all pass, test=occ in its scan-netlist form on both | `signoff run`, gatesim |
| Die area | at most 53,320 um2 | 53,313 um2 (183.168 x 291.060 um) | `signoff run`, goals |
| Setup at SS, routed, extracted | closed | met in func, capture and shift (mclk +0.5 ps after the ECO stage; -43.3 ps before it) | `signoff run`, slack |
| Hold at SS, TT and FF, routed, extracted | closed | met in func and capture; shift misses at FF (-15.9 ps, scan_in[15] to u_ahb_regs.snap_request_reg/SI, 21 endpoints) and TT (-3.6 ps), and removal at FF (-7.5 ps, uclk_rst_n) | same |
| Detailed routing, global routing | no violation, no overflow | 0 violations, 0 overflow | `make finish`, `signoff run`, routing |
| DRC and LVS | clean | pass | `signoff run` |
| Static IR drop per rail | at most 3% | VDD 2.28%, VSS 2.37% | `signoff run`, ir |
| Power, mixed workload | reported | 147.8 mW (TT) | `signoff run`, power |
| Clock-pin slew at TT | at most 60 ps | 48.2 ps | `signoff run`, clocks |
| Skew 80 ps, insertion 350 ps per fast domain | within | mclk skew 63.6 ps at SS (47.5 at FF), insertion 358.9 ps in func and 359.0 ps in capture at SS; uclk skew 51.1 ps, insertion 233.0 ps | `make check-clock-tree` |
| Slew | at most 0.32 ns | 3 pins over at SS and 8 at FF in each mode, worst 0.3231 ns (scan enables of two split clock gates) | `signoff run`, electrical |
| Controller pulses, netlist simulation | exactly 1 or 2 full-width pulses | pass: 202 captures at every leaf, pulses as wide as the functional clock's phases (mclk high 0.580 ns, low 0.532 ns at the latest leaf) | `make sim-occ` |
| Scan chains | 32, none crossing a domain | 32, shift simulation through every chain passes | `make sim-scan` |
| Four-state reset check | no control output unknown | pass on the synthesized and the final netlist | `make sim-reset` |
| SLVT share | at most 35% | 4.2% of cells (3,471 of 81,902) | `make check-final` |
| Outline aspect, starting utilization | 1.6:1, 56% | 1.60, 56% | `make check-floorplan` |
| Cell count, utilization | planned 50,000, ceiling 100,000 | 81,902 routed, 62.7% of the core | `make check-final` |

Clock tree hold buffers by session (func, capture, shift): 4,309, 6 and 37 in this run,
against 3,897, 226 and 74 in the run of `f8a77b2` (runs/index.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the
integration notes (doc/integration.rst), the two Murphi models with their stored
counterexamples, all RTL units, the testbench and reference model, constraints for func, shift
and capture, the whole flow to GDS with its hand-off views, the list of clock-domain crossings
(signoff/crossings.toml), the gate-level runs, setup in every mode, hold in func and capture, clock skew, and the sign-off
checks named in the status, and the clock controllers' pulses on the routed netlist (`make
sim-occ`). Test inputs that we write ourselves are in tests/cases
(tests/README.rst).

Open:
- Hold in shift mode on two port paths, found by the sign-off of `2db7e0e` and not by the flow's
  own shift reports (+0.9 ps there): scan_in[15] to u_ahb_regs.snap_request_reg/SI at -15.9 ps
  (FF, 21 endpoints) and removal from uclk_rst_n to u_mclk_tx_rst.meta_reg at -7.5 ps (FF). Both
  end at registers clocked 55 to 61 ps after the mean arrival that the port budgets count from.
  The flow missed them because it read the constraints before the extracted parasitics and so
  counted the port budgets from a later register. `9cc7f78` reads them after, and a trial of the
  ECO's shift session on this layout, with the hold margin of `f4040c5`, ended at +1.4 ps hold
  after its route; no layout has been finished and signed off with it yet (runs/setup.rst).
- Setup is closed in this layout, but by the ECO stage's repair (+0.5 ps, from -43.3 ps routed).
  The flow's shift session read a tclk setup miss of 20.4 ps at the end of the scan_en repeater
  chain, which sign-off did not read; with the constraints read after the parasitics the flow
  reads +17.6 ps too. Since `0a7ec3c` the ECO's shift session repairs setup as well. A buffer
  tree for scan_en would remove the chain.
- The mclk insertion at SS, 358.9 ps against 350, after five tree structures (runs/clock_tree.rst).
  The plan's clock tree budget gives the stages of the latest pin and proposes moving the mclk
  pin to the middle of the east edge, which the plan's pin placement does not allow today.
- 3 slews over the limit at SS and 8 at FF (5 in the run of `f8a77b2`), all on one scan-enable
  net of two split clock gates that the ECO's slew repair left (runs/routing.rst).
- The ECO's detailed route stops on DRT-1231 at pins that its repair did not touch (twice in the
  func session of this run), and each retry costs a partial route; the session then took 63
  minutes.
- Weaknesses that no check measures: the tag ECC sweep flips one entry per set at a time, in
  the way that hits; the enable latch of each controller has a margin of about 40 ps after
  the fast clock falls that no mode times (it holds because the controller's cells sit
  together at the clock pin); the minimum clock insertion in the Liberty views is that of the
  controllers' own flops beside the pins (doc/integration.rst); and the occ test's chain table
  must be regenerated and committed after each new layout (`make scan-table`; `make signoff`
  stops when it is stale).

## Tools

The project needs the installed tools and nothing else: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian's package, for `make model`), the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through global placement with its checks, and the early sign-off run (about 20 minutes on a clean checkout) |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` with every group, and our own checks (hours) |
| `make bench` | builds the testbench once and runs the twelve runs (tb/run.sh) |
| `make model` | runs both Murphi models with rumur (outside CI, about 4 minutes) |
| `make -C model check-bugs`, `make -C model traces` | every planted fault of the models must end in the counterexample stored in tests/cases/model; `traces` rewrites those files (about 8 minutes) |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one database a stage under build/doradito |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the SDC of each mode and the chain description, under build/doradito/views |
| `make scan-table` | regenerates the occ test's chain table from the layout's chain description |
| `make picture-final` | the layout picture, from the final database |
| `make check-final`, `check-clock-tree`, `sim-scan`, `sim-reset`, `sim-occ` | our own checks of the final layout and netlist |
| `make check-floorplan`, `make check-flow` | our own checks of the placed design and settings |
| `make *-selftest` | shows each own check failing on a damaged input |

Every stage reruns only when the content of its inputs changes. `build/` is not committed.
