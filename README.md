# Doradito

Doradito is one slice of a 128 MB memory-side cache built in a stacked DRAM die. The slice takes
64-byte line reads and writes from the mesh, looks up an 8-way, 512-set sector tag on die, and
serves the line from its 8 MB share of the stacked DRAM over one DFI-style pseudo-channel. Misses
are fetched from main memory over the mesh, and dirty victims are written back. It is one flat
block, `doradito`, in ASAP7 at 900 MHz (mclk), with a 1.1 GHz mesh clock (uclk), a 250 MHz
AHB-Lite register port (hclk) and a 100 MHz test clock (tclk), 21 SRAM macros and about 73,600
standard cells after placement.

![Placed layout](doc/images/doradito_placed.png)

The picture is the placed design (macros grey, mesh port blue, tag pipeline red, scheduler
green, data path orange, register port violet, FIFOs and clocking cyan). It is made by
`make picture` (flow/picture.tcl and flow/picture.py) and copied to doc/images by hand.

## Status

The block is **not signed off**. RTL, testbench, models, constraints and the flow through
placement are in place. Clock trees, routing, GDS and the full sign-off run have not been done
yet, so every routed, extracted and layout figure of the specification is still open.

Figures below come from commit `0e900bd` (placement and bench), with the flow and RTL unchanged since and the runs named in the last column.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_dram_lines_per_kcycle` | at least 500 | 500 (read stream 500, write stream 500) | `signoff run --only lock,design,bench`, test=workload |
| Testbench, 12 runs | all pass, under 40 s | 12 of 12 pass in 33 s | same |
| Mutants, all modules | at least 85% | 28 of 30 (93%) | `signoff run --only lock,design,bench,mutants` |
| Mutants, control logic | at least 70% | 18 of 20 (90%) | same |
| Placed setup WNS at SS, func and capture, mclk | no worse than -55 ps (placement) | 0.0 ps (one endpoint at 0.0 ps) | `make place`, runs/placement.rst |
| Placed setup WNS at SS, func and capture, uclk | no worse than -45 ps (placement) | +16.0 ps | same |
| Placed setup WNS at SS, hclk (func), tclk (shift) | met | +992 ps, +1145 ps | same |
| Setup and hold closed in all modes, every corner, routed | closed | not run (no clock tree or routing yet) | open |
| Skew 80 ps, insertion 350 ps per fast domain | within | not run (no clock tree yet) | open |
| SLVT share | at most 35% | 1.5% of cells (placed) | `make place`, reports/3_place_cells.txt |
| Outline aspect, starting utilization | 1.6:1, 56% | 1.60 (178.9 x 286.5 um core), 56.0% | `make floorplan`, `make check-floorplan` |
| Scan chains | 32, none crossing a domain | 32 (22 mclk, 9 uclk, 1 hclk) | `make global_place`, `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | as stated | as stated in the flow settings and the grid | `make check-floorplan` |
| Static IR drop per rail | at most 3% | not run | open |
| Early sign-off (constraints, taps) on the placed database | pass | SIGNOFF PARTIAL, placement, constrained, exceptions and sdc pass | `make signoff-early` in CI |
| Cell count | planned 50,000, ceiling 100,000 | 65,882 at the first synthesis (depth 32), 73,561 placed (depth 24) | runs/cell_counts.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), two Murphi
models run clean (model/README.rst), all RTL units, the self-checking testbench with its twelve
runs and reference model, constraints for func, shift and capture, and the flow through
placement with scan insertion and 32 chains.

Open:
- Four mutants survive while both bars pass. Two change nothing visible at the ports (the RRIP
  file's read enable stuck on, and the P3 tag row loaded while P2 is empty), and one needs a
  tag syndrome that the injection control cannot make (the correction table of way 1). The
  fourth, a tag row merging into pending-update entry 3, can be reached at the ports but no
  step builds three busy entries yet. The scheduler's same-location order mutant is caught by
  random traffic in test=collisions, not by a directed step, so that catch depends on the seed.
- One mclk endpoint sits at 0.0 ps after placement. That is inside the placement target, but
  the margin for the clock tree and routing is nil.
- Four model counterexamples have no directed bench step yet (MS2, PL2, PL3, PL7 in
  doc/design_review.rst), and several review cases are covered only in part: no step cuts a
  fill between its beats (S3), resets between a fill's beats and then puts 16 misses in flight
  (S4), or sweeps scan_en over the whole tclk high phase (R8, S5).
- The pulse simulation of the clock controllers on the routed netlist, the shift simulation
  through every chain and the four-state reset check are not written yet.
- pdngen warns 218 times about missing M4-M5 vias at the macro edges, and the grid's vias have
  not been through DRC.
- Clock trees, routing, finishing, the hand-off views and the full `signoff run` have not been
  started.
- Cell count is 32% above the plan's 50,000, with the tag pipeline (20,400) and the crossing
  FIFOs kept in flip-flops above their estimates. The command queue depth is therefore 24, the
  smallest accepted.

## Tools

The project needs the installed tools and nothing else: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, KLayout, rumur (Debian's package, for `make model`), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants under `signoff`, the flow through global placement with its checks, and the early sign-off run (18 minutes on a clean checkout) |
| `make bench` | builds the testbench once and runs the twelve runs (tb/run.sh) |
| `make model` | runs both Murphi models with rumur (outside CI, about 4 minutes) |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow, one database a stage under build/doradito |
| `make check-floorplan`, `make check-flow` | our own checks of the placed design and settings |
| `make check-floorplan-selftest`, `make ci-flow-selftest` | show each own check failing on a damaged input |

Every stage reruns only when the content of its inputs changes. `build/` is not committed.
