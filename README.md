# Doradito

Doradito is one slice of a 128 MB memory-side cache built in a stacked DRAM die. The slice takes
64-byte line reads and writes from the mesh, looks up an 8-way, 512-set sector tag on die, and
serves the line from its 8 MB share of the stacked DRAM over one DFI-style pseudo-channel. Misses
are fetched from main memory over the mesh, and dirty victims are written back. It is one flat
block, `doradito`, in ASAP7 at 900 MHz (mclk), with a 1.1 GHz mesh clock (uclk), a 250 MHz
AHB-Lite register port (hclk) and a 100 MHz test clock (tclk), 21 SRAM macros and about 85,000
standard cells when routed, clock trees, hold buffers and spare cells included.

![Routed layout](doc/images/doradito_routed.png)

The picture is the routed layout of release 1.2 (commit `df68b70`), drawn by the commands of
`make picture-final` from a final database equal byte for byte to that of its release run: the macros with their names, the standard cells coloured by unit (a cell
without a unit in its name takes the unit of the cells it connects to), and the three clock
trees from their root muxes. The twelve 256x128 macros stand in two
rows of six in the middle band, and the nine register files along the foot of the north band.

## Status

Release 1.2 is the layout of commit `df68b70`. `make signoff SIGNOFF_FLAGS=--release` on a clean
clone with an empty build folder ended `SIGNOFF PASS doradito: 29 passed` under the release
bars (frozen, antenna, rebuilt, levels and faults had nothing to judge), and every own check passed, check-clock-tree included (mclk
insertion 349.0 ps at SS against 350). The block is therefore signed off at this release, since
the specification counts a design as signed off when the sign-off command and our own checks
pass (runs/signoff.rst, Release 1.2). Release 1.1 is the layout of commit `58c6367` and release
1.0 that of `9a5e280` (CHANGES.rst); each builds from its own commit. Releases are named by
commit; the repository carries no release tags.

Release 1.2 carries three RTL fixes made after release 1.1, each with a test that fails on the
RTL of 1.1 (runs/rtl_fixes.rst): the scheduler starved its oldest command behind younger ones
(a9174e9), back-to-back lookups of one set lost RRPV updates (0d7dd23), and the reset
synchronizers asserted into synchronous logic between clock edges (48ea70e, checked by
`make check-resets`). The fixes reached the layout through a new layout from synthesis, not
through a change of metal, so no ECO script or patch was written for them. The same layout
brings the next base layers: spare cells for metal-only fixes, a scan_en buffer tree, the
controllers' enable latches timed in capture, and the ECO stage's fixes (CHANGES.rst).

Timing figures of paths that touch the register files and SRAMs, and the Liberty views of the
block, are estimates, because the kit gives those macros one typical timing view, which the
constraints derate for the slow and fast corners.

Figures below come from the release run of 1.2 (commit `df68b70`, runs named in the last
column).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_dram_lines_per_kcycle` | at least 500 | 500 (read stream 500, write stream 500) | `signoff run`, bench, test=workload |
| Tag check to command, `bench_tag_to_command_cycles` | at most 8 | 6 (reads and writes to an idle bank and an open row, a miss's first command) | same, test=basic |
| Testbench, 12 runs | all pass, under 40 s | 12 of 12 pass, 21.6 s | same |
| Coverage, lines and branches | at least 90% | 99.4%, 98.6% | `signoff run`, coverage |
| Mutants, all modules | at least 26 of 30 | 30 of 30 | `signoff run`, mutants |
| Mutants, control logic | at least 14 of 20 | 19 of 20 (the survivor is equivalent at the ports, runs/mutants.rst) | same |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24, test=occ in its scan-netlist form on both | `signoff run`, gatesim |
| Die area | at most 53,320 um2 | 53,313 um2 (183.168 x 291.060 um) | `signoff run`, goals |
| Setup at SS, routed, extracted (estimate where macros are on the path) | closed | met in every mode: mclk +13.3 ps in func and capture, uclk +90.5 ps, shift +3,584.6 ps | `signoff run`, slack; uclk from `make finish` |
| Hold at SS, TT and FF, routed, extracted | closed | met in all three modes, worst +2.1 ps (shift, FF); removal +5.1 ps (shift, FF) | `signoff run`, slack |
| Detailed routing, global routing | no violation, no overflow | 0 violations, 0 overflow, 0 opens | `make finish`, `signoff run`, routing |
| DRC and LVS | clean | pass | `signoff run` |
| Static IR drop per rail | at most 3% | VDD 2.28%, VSS 2.37% | `signoff run`, ir |
| Power, mixed workload | reported | 148.6 mW (TT) | `signoff run`, power |
| Clock-pin slew at TT | at most 60 ps | 48.6 ps | `signoff run`, clocks |
| Skew 80 ps, insertion 350 ps per fast domain | within | mclk skew 72.5 ps at SS (56.0 at FF), insertion 349.0 ps in func and 349.1 ps in capture at SS; uclk skew 45.9 ps, insertion 223.4 ps | `make check-clock-tree` |
| Slew | at most 0.32 ns | met in every mode, worst 0.2656 ns at SS (a read ECC register's D pin) | `signoff run`, electrical |
| Controller pulses, netlist simulation | exactly 1 or 2 full-width pulses | pass: 303 captures at every leaf, pulses as wide as the functional clock's phases (mclk high 0.579 ns, low 0.533 ns at the latest leaf) | `make sim-occ` |
| Scan chains | 32, none crossing a domain | 32, shift simulation through every chain passes | `make sim-scan` |
| Four-state reset check | no control output unknown | pass on the synthesized and the final netlist | `make sim-reset` |
| SLVT share | at most 35% | 4.4% of cells (3,742 of 85,096) | `make check-final` |
| Outline aspect, starting utilization | 1.6:1, 56% | 1.60, 56% | `make check-floorplan` |
| Cell count, utilization | planned 50,000, ceiling 100,000 | 85,096 routed (1,239 of them spares), 63.5% of the core | `make check-final` |

Hold buffers by session (func, capture, shift): 4,508, 16 and 44 at the tree stage, 117, 23 and
10 at global route, and 2, 0 and 14 in the ECO stage (runs/index.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the
integration notes (doc/integration.rst, which quote release 1.2), the two Murphi models with
their stored counterexamples, all RTL units with the three fixes found after release 1.1, the
testbench and reference model, constraints for func, shift and capture, the whole flow to GDS
with its ECO stage, spare cells and hand-off views, the list of clock-domain crossings
(signoff/crossings.toml), the gate-level runs, setup, hold, recovery and removal in every mode
at every corner, slews and loads, clock skew and insertion, the clock controllers' pulses on the
routed netlist (`make sim-occ`), the margin of their enable latches, which capture times with
data checks at every corner (at worst +10.0 ps hold and +345.9 ps setup on the release 1.2
layout, read by sign-off's slack check and `make check-latch`; the data checks pass an enable
launched on the rising edge, which check-latch fails by its launching edge), the reset
structure of the RTL (`make check-resets`), and every sign-off check. Test inputs that we write
ourselves are in tests/cases (tests/README.rst).

Open:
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
- The mclk insertion meets its limit by 0.9 ps (349.1 ps in capture at SS, with the 5% late
  derate), where release 1.1 missed it by 8.7 ps with the same tree structure (358.7 ps). No
  cause of the change has been traced, and with so little to spare a later layout can miss the
  limit again. Six tree structures have been tried (Clock tree runs), and the pin stays at the
  middle of the south edge with the PHY interface (the slice specification's Clock tree budget
  gives the reasons; a layout with the pin on the east edge read 305.8 ps).
- The global router's estimate of long, high-fanout nets falls up to 20% short of their
  extracted delay (the platform's wire RC against its extraction rules). The ECO stage measures
  around it, reading the extracted parasitics again after each setup repair (runs/routing.rst),
  but the repairs at placement and global route still judge by the estimate: the layout of
  release 1.2 read -22.4 ps at global route and -37.5 ps routed, before the ECO stage.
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
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as a release is built (about 6.7 hours from an empty build folder) |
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
