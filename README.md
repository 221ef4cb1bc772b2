# Doradito

Doradito is one slice of a 128 MB memory-side cache built in a stacked DRAM die. The slice takes
64-byte line reads and writes from the mesh, looks up an 8-way, 512-set sector tag on die, and
serves the line from its 8 MB share of the stacked DRAM over one DFI-style pseudo-channel. Misses
are fetched from main memory over the mesh, and dirty victims are written back. It is one flat
block, `doradito`, in ASAP7 at 900 MHz (mclk), with a 1.1 GHz mesh clock (uclk), a 250 MHz
AHB-Lite register port (hclk) and a 100 MHz test clock (tclk), 21 SRAM macros and about 91,600
standard cells when routed, clock trees and hold buffers included.

![Routed layout](doc/images/doradito_routed.png)

The picture is the routed layout of commit `2ddd66e`, M2 to M7 only, rendered from the final GDS by
flow/picture_gds.py and copied to doc/images by hand. The twelve 256x128 macros stand in two
rows of six in the middle band, and the nine register files along the foot of the north band.

## Status

The block is **not signed off**. `make signoff` ran end to end on a fresh clone of commit
`2ddd66e` with an empty build folder: the flow to a routed, filled and streamed layout, the
hand-off views, `signoff run` with every group, and our own checks (runs/signoff.rst). IR drop
and clock-pin slew now pass, beside structure, crossings, LVS, DRC, the RTL-to-netlist
comparison, power and the rest. Setup on mclk (-68.8 ps), hold at FF (-2.5 ps in func, -22.0
ps in shift), 38 slews on one data net, and one gate-level run are still missed, and each
stands in signoff/pending. The run's verdict line read SIGNOFF FAIL only because the pending
list still had the clock-slew row, which nothing failed under any more. With that row removed,
`signoff run --record` on the same layout ended SIGNOFF OPEN, every miss listed.

RTL freeze is declared at commit `71e718a`. From here an RTL change needs a reason from a
report, a review or a failing test.

Figures below come from the layout of commit `2ddd66e` (runs named in the last column), built
and judged by `make signoff`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_dram_lines_per_kcycle` | at least 500 | 500 (read stream 500, write stream 500) | `make signoff-function`, test=workload |
| Testbench, 12 runs | all pass, under 40 s | 12 of 12 pass, 8 s of simulation | same |
| Coverage, lines and branches | at least 90% | 99.4%, 98.6% | same |
| Mutants, all modules | at least 26 of 30 | 28 of 30 | same |
| Mutants, control logic | at least 14 of 20 | 19 of 20 | same |
| Gate-level runs, synthesized and final netlists | all pass | synthesized 12 of 12; final 11 of 12 (test=occ: its shift-edge trace does not hold on the scan netlist) | `signoff run`, gatesim |
| Placed setup WNS at SS (ideal clocks) | -55 ps mclk, -45 ps uclk | -29.9 ps mclk, +23.4 ps uclk | `make place` |
| Setup at SS, routed, extracted | closed | mclk -68.8 ps, uclk -15.5 ps (249 endpoints in all) | `signoff run`, slack |
| Hold at SS and FF, routed, extracted | closed | func and capture -2.5 ps (7 endpoints, FF), shift -22.0 ps (31, FF); removal met | same |
| Detailed routing | no violation | 0 violations; sign-off routing passes | `make route`, `signoff run` |
| Global routing | no overflow | 0 overflow | `make route` |
| DRC and LVS | clean | pass (258 rules of the deck) | `signoff run` |
| Static IR drop per rail | at most 3% | VDD 2.28%, VSS 2.37% | `signoff run`, ir |
| Power, mixed workload | reported | 148.8 mW | `signoff run`, power |
| Skew 80 ps, insertion 350 ps per fast domain | within | SS: mclk skew 106.6 ps, insertion 424.6 ps (453.9 in capture); uclk skew 78.3 ps, insertion 275.7 ps (303.8), both met; FF: mclk skew 94.3 ps, uclk 54.4 ps | `make check-clock-tree` |
| Clock-pin slew at TT | at most 60 ps | 53.8 ps | `signoff run`, clocks |
| SLVT share | at most 35% | 5.6% of cells (5,130 of 91,594) | `make check-final` |
| Outline aspect, starting utilization | 1.6:1, 56% | 1.60 (179.1 x 286.7 um core), 56% | `make check-floorplan` |
| Scan chains | 32, none crossing a domain | 32, shift simulation through every chain passes on the final netlist | `make sim-scan` |
| Four-state reset check | no control output unknown | every judged output known, synthesized and final netlists | `make sim-reset` |
| Controller pulses, netlist simulation | exactly 1 or 2 full-width pulses | counts, spacing and return to tclk right; low phase between two pulses 5 to 7 ps shorter than the functional clock's, against our 5 ps allowance | `make sim-occ` |
| Cell count | planned 50,000, ceiling 100,000 | 64,967 synthesized, 91,594 routed | `signoff run`, `make check-final` |
| Utilization, final | starts at 56% | 64.0% of the core | `make check-final` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the two
Murphi models, all RTL units, the testbench and reference model, constraints for func, shift
and capture, the whole flow to GDS with its hand-off views, the list of clock-domain crossings
(signoff/crossings.toml), and the sign-off checks named in the status above.

Open:
- Setup on mclk after routing, -68.8 ps on 249 endpoints. The tree stage now repairs setup
  (+8.0 ps before hold repair), and the hold repairs of the three modes take it back to -34.9
  ps; one uclk path showed three shift hold buffers on a read pointer's own output
  (runs/clock_tree.rst).
- Hold misses of 2.5 ps (func, FF) and 22.0 ps (shift, FF) after detailed routing, and 38
  slews over the limit on one buffered data net. The ECO stage reports only. A trial of its
  repair on the previous layout stopped in detailed routing on DRT-1231 (runs/routing.rst);
  the stage now keeps the wires of threshold-swapped cells, routes in each session and routes
  again after that stop, which has not been run yet.
- The clock trees miss skew and mclk misses insertion (our own check, item figures in the
  targets table), after three structures (runs/clock_tree.rst).
- The capture pulses' low phase is 5 to 7 ps short of the functional clock's at the leaves,
  over our 5 ps allowance: the controllers' gate, OR gate and mux fall slower than they rise.
- The gate-level capture run (test=occ) fails on the final netlist. It traces the request
  credit over shift edges and compares it after each capture, which holds in RTL and in the
  synthesized netlist; in the scan-inserted netlist each shift edge moves the chains instead.
  The register-port monitor's false alarm during shift, which hid this, is fixed. A form of
  the test that holds on a scan netlist is not written yet.
- Weaknesses that no check measures: the FIFO heads feed some pipeline flops on every edge
  without an enable (listed as scheme "other" in signoff/crossings.toml), and the tag
  pipeline's assertion tag_to_queue fires before the first reset when an RTL simulation starts
  every flop at 1.
- Three mutants survive while both bars pass (the correction table of way 1, the RRIP read
  enable stuck on, and P2's valid stuck on in the P3 tag row).
- The ECO stage's repair, the test=occ form for scan netlists and the low-phase shortfall
  are the next work; no other run is in progress.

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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish` | the flow, one database a stage under build/doradito |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the SDC of each mode and the chain description, under build/doradito/views |
| `make check-final`, `check-clock-tree`, `sim-scan`, `sim-reset`, `sim-occ` | our own checks of the final layout and netlist |
| `make check-floorplan`, `make check-flow` | our own checks of the placed design and settings |
| `make *-selftest` | shows each own check failing on a damaged input |

Every stage reruns only when the content of its inputs changes. `build/` is not committed.
