# Doradito

Doradito is one slice of a 128 MB memory-side cache built in a stacked DRAM die. The slice takes
64-byte line reads and writes from the mesh, looks up an 8-way, 512-set sector tag on die, and
serves the line from its 8 MB share of the stacked DRAM over one DFI-style pseudo-channel. Misses
are fetched from main memory over the mesh, and dirty victims are written back. It is one flat
block, `doradito`, in ASAP7 at 900 MHz (mclk), with a 1.1 GHz mesh clock (uclk), a 250 MHz
AHB-Lite register port (hclk) and a 100 MHz test clock (tclk), 21 SRAM macros and about 82,000
standard cells when routed, clock trees and hold buffers included.

![Routed layout](doc/images/doradito_routed.png)

The picture is the routed layout of release 1.1 (commit `58c6367`), drawn by `make picture-final`
from the final database of its release run: the macros with their names, the standard cells coloured by unit (a cell
without a unit in its name takes the unit of the cells it connects to), and the three clock
trees from their root muxes. The twelve 256x128 macros stand in two
rows of six in the middle band, and the nine register files along the foot of the north band.

## Status

Release 1.1 is the layout of commit `58c6367`. `make signoff SIGNOFF_FLAGS=--release` on a clean
clone with an empty build folder ended `SIGNOFF PASS doradito: 29 passed` under the release
bars (frozen, antenna, rebuilt, levels and faults had nothing to judge), and every own check
passes except check-clock-tree on its one listed miss: the mclk insertion at SS, 358.7 ps
against 350, read with the 5% late derate. The block is therefore not signed off, since the
specification counts a design as signed off only when the sign-off command and our own checks
pass. The release layout is the one of commit `4919e39`, which had ended SIGNOFF PASS with
stages taken from an earlier build folder; this run built it from nothing and every figure
came out the same (runs/signoff.rst). Release 1.0 is the layout of commit `9a5e280`
(CHANGES.rst). Releases are named by commit; the repository carries no release tags. Later
commits change the flow for the next base layers (spare cells, a scan_en tree, the enable latch
timed in capture, the ECO stage's fixes), so release 1.1 is built from its own commit,
`58c6367`. Release 1.2 has not been built.

Three RTL faults found after release 1.1 are fixed on main, each with a test that fails on the
RTL of 1.1 (runs/rtl_fixes.rst): the scheduler starved its oldest command behind younger ones
(a9174e9), back-to-back lookups of one set lost RRPV updates (0d7dd23), and the reset
synchronizers asserted into synchronous logic between clock edges (48ea70e, checked by the new
`make check-resets`). The layout of release 1.1 does not carry them. A layout of the fixed RTL
with the ECO stage of 6ac5d4b (a clone whose build folder began empty for synthesis to detailed
route in an earlier session, 14 backend threads, not a release run) closes timing: mclk +13.3 ps
setup in func and capture, uclk +90.5 ps, hold +4.4 ps (func and capture, FF) and +2.9 ps
(shift, FF), 85,096 cells, SLVT 4.4% (runs/routing.rst). On it every own check passes,
check-clock-tree included (mclk insertion 349.0 ps at SS against 350, skew 72.5 ps), and
`signoff run --record` ended `SIGNOFF PASS doradito: 28 passed` (hold +2.1 ps, power 148.6 mW,
runs/signoff.rst, Sign-off of the fixed RTL's layout), which renewed runs/signoff.csv. The
release run from a clean checkout with an empty build folder has not been made (Open), so the
block is not released at this RTL, and the targets table below still quotes release 1.1.

Timing figures of paths that touch the register files and SRAMs, and the Liberty views of the
block, are estimates, because the kit gives those macros one typical timing view, which the
constraints derate for the slow and fast corners.

Figures below come from the release run of 1.1 (commit `58c6367`, runs named in the last
column).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_dram_lines_per_kcycle` | at least 500 | 500 (read stream 500, write stream 500) | `signoff run`, bench, test=workload |
| Tag check to command, `bench_tag_to_command_cycles` | at most 8 | 6 (reads and writes to an idle bank and an open row, a miss's first command) | same, test=basic |
| Testbench, 12 runs | all pass, under 40 s | 12 of 12 pass | same |
| Coverage, lines and branches | at least 90% | 99.4%, 98.6% | `signoff run`, coverage |
| Mutants, all modules | at least 26 of 30 | 30 of 30 | `signoff run`, mutants |
| Mutants, control logic | at least 14 of 20 | 19 of 20 (the survivor is equivalent at the ports, runs/mutants.rst) | same |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24, test=occ in its scan-netlist form on both | `signoff run`, gatesim |
| Die area | at most 53,320 um2 | 53,313 um2 (183.168 x 291.060 um) | `signoff run`, goals |
| Setup at SS, routed, extracted (estimate where macros are on the path) | closed | met in every mode: mclk +3.6 ps in func and capture, uclk +16.4 ps, shift +17.7 ps | `signoff run`, slack |
| Hold at SS, TT and FF, routed, extracted | closed | met in all three modes, worst +1.4 ps (shift, FF); removal +6.9 ps | same |
| Detailed routing, global routing | no violation, no overflow | 0 violations, 0 overflow, 0 opens | `make finish`, `signoff run`, routing |
| DRC and LVS | clean | pass | `signoff run` |
| Static IR drop per rail | at most 3% | VDD 2.28%, VSS 2.37% | `signoff run`, ir |
| Power, mixed workload | reported | 147.8 mW (TT) | `signoff run`, power |
| Clock-pin slew at TT | at most 60 ps | 48.2 ps | `signoff run`, clocks |
| Skew 80 ps, insertion 350 ps per fast domain | within | mclk skew 63.4 ps at SS (47.4 at FF), insertion 358.7 ps in func and 358.8 ps in capture at SS; uclk skew 51.1 ps, insertion 233.0 ps | `make check-clock-tree` |
| Slew | at most 0.32 ns | met in every mode, worst 0.2992 ns at FF (scan enable of a split clock gate) | `signoff run`, electrical |
| Controller pulses, netlist simulation | exactly 1 or 2 full-width pulses | pass: 202 captures at every leaf, pulses as wide as the functional clock's phases (mclk high 0.580 ns, low 0.532 ns at the latest leaf) | `make sim-occ` |
| Scan chains | 32, none crossing a domain | 32, shift simulation through every chain passes | `make sim-scan` |
| Four-state reset check | no control output unknown | pass on the synthesized and the final netlist | `make sim-reset` |
| SLVT share | at most 35% | 4.3% of cells (3,510 of 81,975) | `make check-final` |
| Outline aspect, starting utilization | 1.6:1, 56% | 1.60, 56% | `make check-floorplan` |
| Cell count, utilization | planned 50,000, ceiling 100,000 | 81,975 routed, 62.7% of the core | `make check-final` |

Hold buffers by session (func, capture, shift): 4,309, 6 and 37 at the tree stage, 133, 53 and
9 at global route, and 25, 0 and 36 in the ECO stage (runs/index.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the
integration notes (doc/integration.rst, which quote release 1.1), the two Murphi models with
their stored counterexamples, all RTL units, the testbench and reference model, constraints for
func, shift and capture, the whole flow to GDS with its ECO stage and hand-off views, the list
of clock-domain crossings (signoff/crossings.toml), the gate-level runs, setup, hold, recovery
and removal in every mode at every corner, slews and loads, clock skew, the clock controllers'
pulses on the routed netlist (`make sim-occ`), the margin of their enable latches, which
capture times with data checks at every corner (at worst +10.6 ps hold and +346.4 ps setup on
the release 1.1 layout, read by sign-off's slack check and `make check-latch`; the data checks
pass an enable launched on the rising edge, which check-latch fails by its launching edge, and
from 2624cac `make signoff` runs check-latch among the own checks), and every sign-off check. Test inputs that we write ourselves are in tests/cases (tests/README.rst).

Open:
- The fixed RTL's layout, signed off by `make signoff SIGNOFF_FLAGS=--release` on a clean
  checkout with an empty build folder, with every own check. The layout above (Status) came
  from stages built in two sessions and is not that run; the flow is the same, and runs repeat
  exactly at a fixed thread count, so the release run should give the same figures.
- No bound is given on how long a request may wait while it replays for a resource (a miss id,
  an outbound slot, an eviction engine, room in the pending-update table or an allocatable way),
  and the interface specification says so (Ordering and collisions). Such a request retries
  every eight cycles, and a new request may take the freed resource in between, so no bound
  follows from the scheduler's alone.
- The testbench's starvation steps ask for an answer within 1 us, which is tighter than the
  worst case that the slice specification gives (32 x B cycles, 4.9 us with the default timing).
- The interface specification does not say what a read returns when a later write to the same
  column issues within its read latency (`t_rtw` below `t_rl` - `t_wl` + 2), and the
  testbench's DRAM model returns the newer data then. The listed runs do not meet the case; seed 8
  of `test=dram_timing` does.
- Release 1.2, the next base layers with the RTL fixes, is not built yet. Its flow changes are
  in: spare cells, the scan_en tree, the enable latches timed in capture with check-latch among
  the own checks, and the ECO stage's fixes below. The first full placement with them (a clean clone of 7881512
  with the ECO changes, 14 backend threads, not a release run) was routed in detail with no
  violation: 1,239 spares (runs/spares.rst), scan_en 7 to 9 buffers deep (Scan enable runs),
  mclk insertion 353.3 ps after the detailed route (Clock tree runs). Its ECO stage, the
  hand-off views and sign-off have not run on the final flow yet; the occ test's chain table and
  runs/signoff.csv still hold release 1.1's layout and must be renewed from the final base
  (`make scan-table`, `make signoff SIGNOFF_FLAGS=--record`) before the release run.
- The mclk insertion at SS, 358.7 ps in release 1.1 against 350 with the 5% late derate: the
  one listed miss of that release. The layout of the fixed RTL reads 349.0 ps (349.1 ps in
  capture), so check-clock-tree passes there by 0.9 ps; the pending row stays until a release
  run confirms it. The first placement with spares reads 353.3 ps routed (skew 66.2 ps), before
  its ECO stage. A sixth tree structure, every clock net above the leaves routed on M6 and M7,
  was built from the same placement to the detailed route: 353.4 ps with 71.2 ps of skew, so it
  was not taken (Clock tree runs: what the lower resistance saves, the via stacks and the
  crowded upper layers give back). The mclk pin stays at the middle of the south edge with the
  PHY interface (the slice specification's Clock tree budget gives the reasons); a layout with
  the pin on the east edge read 305.8 ps. Without the derate release 1.1 reads 341.6 ps, which
  is information only.
- The ECO stage no longer stops where it did (runs/routing.rst): its detailed route stopped on
  DRT-1231 where a routed wire ends on a router worker's edge over a pin whose access point lies
  across it, and such nets are now routed again before the first attempt (the func session of
  1.1's layout then routed on its first attempt, 34 minutes instead of 70, to the same figures;
  the first placement with spares routed on its first attempt too); and its setup repair stopped
  with RSZ-0074 where the global router held no route for a routed net, and the router now routes
  every net first (reproduced on 1.1's layout and gone there; the east-edge trial's placement was
  not rebuilt). On the first placement with spares the ECO's last form (06f8979), which times
  the nets that its repair changes from their global routes, routed on its first attempt but
  left the func session at -13.6 ps on 21 endpoints, 18.2 ps under its own estimate (Routing
  runs), and on the first layout of the fixed RTL at -8.3 ps. The cause was the repair's own
  view, which times every net that it touches from its global route; the stage now reads the
  extracted parasitics again after each setup repair and repairs again with a wider margin
  (f2f4406, 6ac5d4b), and that layout's func session then routed to +13.3 ps. The ECO's split
  of slow nets also met a SIGFPE in insert_buffer's legalizer on that layout, now avoided by a
  locked legalization before the split (6b22138).
- Weaknesses that no check measures: the tag ECC sweep flips one entry per set at a time, in
  the way that hits; the minimum clock insertion in the Liberty views is that of the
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
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as a release is built (about 5.5 hours from an empty build folder) |
| `signoff run signoff/doradito.toml -D layout=build/doradito --release` | the release bars on the built layout: any open item fails |
| `make bench` | builds the testbench once and runs the twelve runs (tb/run.sh) |
| `make model` | runs both Murphi models with rumur (outside CI, about 4 minutes) |
| `make -C model check-bugs`, `make -C model traces` | every planted fault of the models must end in the counterexample stored in tests/cases/model; `traces` rewrites those files (about 8 minutes) |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one database a stage under build/doradito |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the SDC of each mode and the chain description, under build/doradito/views |
| `make scan-table` | regenerates the occ test's chain table from the layout's chain description |
| `make picture-final` | the layout picture, from the final database |
| `make check-final`, `check-clock-tree`, `sim-scan`, `sim-reset`, `sim-occ` | our own checks of the final layout and netlist |
| `make check-latch` | the enable latch margins of both controllers in capture, at SS, TT and FF on the final database |
| `make check-floorplan`, `make check-flow` | our own checks of the placed design and settings |
| `make check-resets` | the reset structure of the RTL: no reset reaches synchronous logic except through a registered synchronizer output, and the synchronizer's output changes only at clock edges (also in `make ci`) |
| `make spare-find KIND=NAND2 NEAR=instance` (or `AT=x,y` in um) | the free spare cells of a kind nearest an instance or a point of the final layout, with their distances |
| `make *-selftest` | shows each own check failing on a damaged input |

Every stage reruns only when the content of its inputs changes. `build/` is not committed.
