==========================
Doradito integration notes
==========================

``doradito`` is one flat hard block of 183.168 by 291.060 um in ASAP7. It contains 21 SRAM
and register-file macros and 85,096 standard cells in the routed layout of release 1.2,
clock trees and hold buffers included. The mesh port sits on the north edge, the PHY port on
the south edge, and the AHB-Lite register port and the test pins on the west edge. The east
edge has no pins. Four clocks enter the block. Each port is registered at the boundary, so the
block has no combinational path from an input to an output.

The ports and their protocols are specified in the interface specification, and the inside of
the slice in the slice specification. Figures that depend on the layout name the run that made
them. Release 1.2 is the layout of commit df68b70, built by ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout with an empty build folder, which builds the views
and runs ``signoff run`` under the release bars. The sign-off command passed (SIGNOFF PASS) and
every one of our own checks passed, so the block is signed off at this release. The views of
this release come from that run's final database.


Outline and pins
================

The outline is frozen in the flow settings and does not move with synthesis. The core is
derived in the slice specification (Floorplan, Outline), and the margins hold the pins and the
end caps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Value
     - Notes
   * - Die
     - 183.168 x 291.060 um
     - 53,313 um2, the specification's limit is 53,320 um2
   * - Core
     - 179.064 x 286.740 um
     - 3,316 sites of 0.054 um, 1,062 rows of 0.270 um
   * - Core origin
     - (2.052, 2.160) um
     - margins of 38 sites east and west and 8 rows north and south
   * - Utilization
     - 63.5% of the core
     - standard cells and macros, release 1.2 (``make check-final``)

The pins are placed by interface. Their counts follow from the port widths and do not change
between layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Edge
     - Pins
     - Layers
     - Contents
   * - North
     - 1,152
     - M5, M7
     - the four mesh channels, ``uclk_rst_n``, and ``uclk`` at the middle of the edge
   * - South
     - 597
     - M5, M7
     - the DFI port, ``mclk_rst_n``, and ``mclk`` at the middle of the edge
   * - West
     - 157
     - M4, M6
     - AHB-Lite, ``err_irq``, ``hclk``, ``hclk_rst_n``, ``tclk``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``, ``test_double_pulse``
   * - East
     - 0
     -
     -

The two fast clock pins and their resets have fixed places. ``mclk`` and ``uclk`` are M5 shapes
of 0.048 by 0.5 um at the middle of their edges (x = 91.584 um), with ``mclk_rst_n`` and
``uclk_rst_n`` 2 um to the west of them. Up to commit f9ba1eb the clock shapes were centred on
the die edge, half outside the outline, and the resets were placed with the other pins. The
other pins are placed by the pin placer after global placement, on the tracks of their layer
(48 nm on M4 and M5, 64 nm on M6 and M7). The order along an edge and the choice between the
two layers therefore change with each layout, and the LEF view of that layout is the only
source for pin positions. In the LEF of the layout of commit 3da1574, pins of one layer stood
at least two tracks apart (96 nm on M4 and M5, 128 nm on M6 and M7), and the split between
layers was not even, with 703 of the north pins on M5 and 449 on M7.

Each input pin drives one buffer (BUFx4_ASAP7_75t_L for data, and BUFx16f_ASAP7_75t_SL beside
the pin for the clocks), and each output is driven by a BUFx4_ASAP7_75t_L. The pin
capacitances are in the Liberty view.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its supply pins are the
M9 straps, which run over the whole core height. The chip grid must land on them from above,
because the abstract obstructs M9 over the whole block.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     -
     - 0.54
     - standard cell rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - over the rows and the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     -
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - mesh under the supply pins
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8
     - supply pins

The pitch is that of a VDD and VSS pair, so each net has one strap every pitch. M8 and M9 were
halved to 10.8 um because the register files along the north band dropped 3.1% at 21.6 um
(run record "Power grid and IR drop"). The exact strap positions are in the LEF view.

The block takes the whole of the specification's 3% static drop limit (about 21 mV) on each
rail. The sign-off IR check of release 1.2 measured 2.28% on VDD and 2.37% on VSS,
at the power of the mixed part of the workload run (148.63 mW in the same run). The check adds
the specification's macro powers to each macro, 2.5 mW for a 256x128 macro, 1.0 mW for a
64x64 register file and 0.8 mW for the 128x64 one. It feeds each net at its M9 pins as ideal
sources, so any drop in the chip grid and in the vias that land on those pins comes on top and
must be budgeted at chip level.


Clocks
======

Each clock is created on its pin, and the three functional clocks are asynchronous to each
other. The block defines no generated clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 15 12 10 21 16 16

   * - Clock
     - Pin
     - Frequency
     - Period (ps)
     - Source
     - Uncertainty, setup and hold (ps)
     - Modes
   * - ``mclk``
     - south, middle
     - 900 MHz
     - 1111
     - PHY
     - 35, 10
     - func, capture
   * - ``uclk``
     - north, middle
     - 1.1 GHz
     - 909
     - mesh
     - 30, 10
     - func, capture
   * - ``hclk``
     - west
     - 250 MHz
     - 4000
     - configuration clock
     - 120, 10
     - func
   * - ``tclk``
     - west
     - 100 MHz
     - 10000
     - test clock
     - 300, 10
     - shift, capture

The timing also carries 5% on-chip variation on cells and wires, and 10% on the macros.

Clock roots
-----------

Each fast clock pin drives the clock controller (``u_mclk_occ`` and ``u_uclk_occ``), which
the tree stage places beside the pin. The pin drives the controller's root mux and its select
latch directly, and a port buffer clocks the controller's own flops. The controller ends in one AO22
root mux. In func the fast clock passes its A1 pin, and the tree starts at the mux output. In
test mode the mux passes tclk through a clock gate that is open while ``scan_en`` is high. In
capture it passes one or two fast clock pulses through the A1 pin that the functional clock
uses, enabled by a latch that is open while the fast clock is low. The layout of commit f8a77b2 is the first with this form.
In capture, data checks time the enable on the mux's A2 pin against its clock on A1, so the
enable must change after the fast clock falls and settle before it rises again, at every
corner. The capture SDC that ``make views`` writes carries these checks.

The hclk root is a plain mux (``u_hclk_mux``) that selects tclk when ``test_mode`` is high.
tclk enters on the west edge and reaches the three roots through a separate run of repeaters
to each.

Insertion
---------

The chip reads the insertion of each clock from the Liberty view of the layout it places
(``max_clock_tree_path`` and ``min_clock_tree_path`` on the clock pins). The minimum on
``mclk`` and ``uclk`` is that of the controller flops beside the pin, and not the earliest
register of the tree (10 to 15 ps in the views of the layout of commit 3da1574). The routed
layout of release 1.2 gave, over all register and macro clock pins below each controller
(``make check-clock-tree``, extracted parasitics, with the 5% late derate):

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 20 20 24

   * - Clock
     - Mode
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``mclk``
     - func and capture
     - SS
     - 276.5
     - 349.0 (349.1 in capture)
     - 72.5
   * - ``mclk``
     - func and capture
     - FF
     - 192.9
     - 248.9
     - 56.0
   * - ``uclk``
     - func and capture
     - SS
     - 177.5
     - 223.4
     - 45.9
   * - ``uclk``
     - func and capture
     - FF
     - 120.1
     - 150.7
     - 30.6

The slice specification allows 350 ps of insertion and 80 ps of skew per fast domain, read
with the 5% late derate. Both fast clocks meet both limits in this layout; mclk has 1.0 ps of
insertion to spare at SS in func (0.9 ps in capture), and release 1.1 missed that limit by 9 ps.
Capture and func agree, since the pulses take the functional clock's own mux pin.

The chip's clock tree must allow for the measured insertion, not for the 350 ps of the slice
specification: from the ``mclk`` pin the block's latest register is clocked 349.0 ps later at SS
and 248.9 ps later at FF (table above). Balance the PHY's clock and the chip's registers that
talk to the block with the clock tree paths of the Liberty views, which the chip's timing reads
on the clock pins.

The ``mclk`` pin stays at the middle of the south edge. A layout with the pin moved to the
middle of the east edge read about 53 ps less insertion inside the block, but mclk comes from
the PHY and belongs to the PHY interface on the south edge. On the east edge the chip would
carry the clock about 145 um from the PHY along the side of the block where neighbouring slices
face each other, and that route would add to the PHY-to-register latency of the DFI paths what
the block saved, a cost that the block's own timing cannot show, because its port budgets count
from the block's mean register arrival (Port budgets). The west edge has the same cost. The
slice specification (Clock tree budget) gives the figures.


Resets
======

Each reset pin is active low. It clears a two-flop reset synchronizer in each domain it reaches
at once, the domain's logic takes the reset at the second rising edge of its clock after the
assertion, and the release passes three edges. A pin may be asserted and released on any phase
of any clock.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 14 26

   * - Pin
     - Clears
     - Synchronizers
     - Minimum low
     - First transfer after release
   * - ``mclk_rst_n``
     - transaction state of both fast domains, mclk copy of the configuration
     - ``u_mclk_local_rst``, ``u_mclk_tx_rst``, ``u_uclk_tx_rst``
     - 16 ns
     - the mesh may send at any time, and requests are served once the slice is ready
   * - ``uclk_rst_n``
     - mesh link, transaction state of both fast domains
     - ``u_uclk_link_rst``, ``u_mclk_tx_rst``, ``u_uclk_tx_rst``
     - the longest memory read, assumed 2 us
     - mesh beats sampled at the fourth rising uclk edge after release
   * - ``hclk_rst_n``
     - register port
     - ``u_hclk_rst``
     - 16 ns
     - AHB address phases sampled at the fourth rising hclk edge after release

The minimum lengths are derived in the slice specification (Resets, Minimum lengths).
``uclk_rst_n`` also resets the mesh stop's state for this port, and the mesh stop discards the
slice's memory reads and fills only while the pin is low. Its minimum is therefore the longest
memory read of the chip, from the last beat of a read on ``mesh_mrq`` to the last beat of its
fill. We assumed 2 us, and the chip must confirm that figure. After a transaction reset the
slice sweeps its tags for at least 512 mclk cycles before it is ready (``STATUS.ready``), and
dirty lines are lost, so the chip must flush the slice before it resets it in traffic.

The constraints bound the wire from each pin to its synchronizers' clear pins at one mclk
period (``mclk_rst_n`` to ``u_mclk_local_rst``, ``hclk_rst_n``) or one uclk period (the
transaction and link synchronizers), with clock latency ignored and no hold check.

In test mode each synchronizer is bypassed and the pin drives its domain directly. In shift
the resets are timed as tclk inputs, and through capture the tester must hold all three high.


Test
====

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Pin
     - func
     - shift
     - capture
     - Driven by
   * - ``test_mode``
     - 0
     - 1
     - 1
     - chip test access port, static
   * - ``test_double_pulse``
     - 0
     - either
     - 0 for one pulse, 1 for two
     - chip test access port, static
   * - ``scan_en``
     - 0
     - 1
     - 0
     - tester, timed on tclk
   * - resets
     - functional
     - from the pattern
     - 1
     - chip reset logic, the tester in test mode

``test_mode`` and ``test_double_pulse`` are set before a pattern starts, with the clocks
stopped, and held through it. ``test_mode`` selects the test roots, and the constraints set it
by case analysis in each mode, so no path from it is timed. ``test_double_pulse`` is read by
the pulse counters when they load, and the constraints bound it at one uclk period with no hold
check. mclk and uclk may run free through shift and capture, since the controllers pass them
only as capture pulses. hclk reaches nothing in test mode, because its mux selects tclk.

Capture
-------

A capture counts rising edges of each fast clock from the tclk edge T0 that samples ``scan_en``
low (slice specification, Clock controller):

#. ``scan_en`` falls some time after a rising tclk edge. The tclk gate of each controller ends
   its high pulse and closes when tclk goes low.
#. The next rising tclk edge T0 samples ``scan_en`` low in a tclk flop.
#. Two flops synchronize that flop into the fast clock (F1, F2). At F3 the counter loads one,
   or two when ``test_double_pulse`` is high, and at F4 the enable rises.
#. The full-width pulses come at F5 and, for a double capture, at F6. A metastable first
   synchronizer flop moves them one edge later.
#. ``scan_en`` must stay low at T0 and at the next rising tclk edge T1, and may rise only
   after T1. The counters re-arm when the tclk flop samples ``scan_en`` high again.

The last pulse therefore ends by T0 + 7.8 ns on mclk and T0 + 6.4 ns on uclk, inside one tclk
period. The hclk flops are clocked by tclk itself in test mode, so they capture at both T0 and
T1, and the pattern generator must model both edges. Crossings between domains are not tested
at speed.

Scan chains
-----------

There are 32 chains, ``scan_in[i]`` to ``scan_out[i]``, and none crosses a clock domain. Each
scan flop is an SDFH, which shifts through its QN output, so each stage inverts. The lengths
below are those of release 1.2, whose chain description equals that of the layout from which
commit 607e34e regenerated the occ test's chain table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 18 22

   * - Domain
     - Chains
     - Count
     - Flops a chain
     - Flops in all
     - Captured by
   * - mclk
     - 0 to 21
     - 22
     - 538 or 539
     - 11,838
     - mclk pulses
   * - uclk
     - 22 to 30
     - 9
     - 541 or 542
     - 4,870
     - uclk pulses
   * - hclk
     - 31
     - 1
     - 402
     - 402
     - tclk at T0 and T1

The longest chain shifts in 542 tclk cycles, 5.42 us at 100 MHz. The synchronizers, the
reset synchronizers and the controllers' flops have asynchronous resets and stay out of the
chains. The spare flops (Spare cells) are SDFH too, but they are on no chain: SI, SE and D are
tied low and QN is open.

``make views`` writes the chain description (``doradito_scan.txt``), traced from the final
database. After four comment lines, the last of which says that the spare flops are on no
chain, it holds one ``chain`` line for each chain, followed by one ``flop`` line for each of its
flops in order from ``scan_in``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Line
     - Fields
     - Example (release 1.2)
   * - ``chain``
     - index, scan_in port, scan_out port, domain, flops, 1 when ``scan_out`` returns
       ``scan_in`` inverted
     - ``chain 0 scan_in[0] scan_out[0] mclk 538 0``
   * - ``flop``
     - position from ``scan_in``, instance, 1 when the flop holds the ``scan_in`` value inverted
     - ``flop 519 u_bank_sched.g_age_row[3].g_age_col[6].g_pair.i_older_reg 0``

The flop order is set in the layout (stitched by location, then grouped by clock tap after the
tree), so it changes with each layout. Patterns must be generated from the
description of the same layout as the netlist.


Port budgets
============

The constraints give each port a share of its clock period outside the block. The delays count
from the mean clock arrival at the block's registers, not from the clock pin, and the written
SDC of each mode names the register clock pin that stands for that arrival
(``-reference_pin``). The chip register at the other end of a port must be clocked at that
arrival for the budgets to hold.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 18 18

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - Mesh
     - ``mesh_*``
     - uclk
     - 400, 0
     - 450, 0
   * - PHY
     - ``dfi_*``
     - mclk
     - 390, 0
     - 440, 0
   * - Register port
     - ``ahb_*``, ``err_irq``
     - hclk (tclk in capture)
     - half the period, 0
     - half the period, 0
   * - Scan, mclk chains
     - ``scan_in[0:21]``, ``scan_out[0:21]``
     - mclk
     - 555.5, 0
     - 555.5, 0
   * - Scan, uclk chains
     - ``scan_in[22:30]``, ``scan_out[22:30]``
     - uclk
     - 454.5, 0
     - 454.5, 0
   * - Scan, hclk chain
     - ``scan_in[31]``, ``scan_out[31]``
     - hclk (tclk in capture)
     - half the period, 0
     - half the period, 0
   * - Shift mode
     - every input but the clocks and ``test_mode``, and ``scan_out``
     - tclk
     - 5000, 0
     - 5000, 0

The mesh and PHY budgets hold in func and capture. For example, a mesh input may arrive at its
pin up to 400 ps after the uclk edge at the block's registers, and a mesh output is at its pin
450 ps before the next edge, which leaves the chip 450 ps for its wire and the setup of the mesh
stop. In shift the functional outputs are not timed, because the chip captures them only in
capture mode.

Each input was timed with a BUFx4_ASAP7_75t_R driving it and each output with a 10 fF load. A
weaker driver or a longer chip wire comes out of the budget above.


Crossings and exceptions
========================

No crossing reaches a port, so the chip needs no exception for the block beyond keeping the
three functional clocks asynchronous. The written SDC of each mode carries the block's
exceptions, and the sign-off crossing list names each crossing with its scheme. Each bound
ignores clock latency and drops the hold check, because the synchronizer or the handshake
decides when the data is sampled.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Crossing
     - Direction
     - Bound (ps)
     - Reason
   * - Gray pointers of the eight header and slot FIFOs
     - both ways
     - 909
     - The pointer bits must reach their two-flop synchronizer within one period of the faster
       clock, so that they arrive together.
   * - FIFO entries (``reqh``, ``filln``, ``ofree``)
     - uclk to mclk
     - 1111
     - An entry is read only after its pointer has crossed, at least two reading edges after it
       was written, so one period of the reading clock is enough.
   * - FIFO entries (``wfree``, ``ackh``, ``rsph``, ``mrqh``, ``wbh``)
     - mclk to uclk
     - 909
     - as above
   * - Slice ready
     - mclk to uclk
     - 909
     - One registered level into a two-flop synchronizer.
   * - Pending-fill mask
     - uclk to mclk
     - 909
     - Each bit has a separate synchronizer, and a bit only falls while the miss tracking ignores
       it.
   * - Configuration copy
     - hclk to mclk
     - 1111
     - The register port holds the whole register set from the request toggle until the
       acknowledge returns.
   * - Error snapshot
     - mclk to hclk
     - 1111
     - The mclk side holds the counts and flags from the request toggle until the acknowledge
       returns.
   * - Line data in the register files
     - both ways
     - none
     - The register files have no arc from the write clock to the read data, and the FIFOs
       above decide when an entry is read.
   * - Reset pins to their synchronizers
     - pin to domain
     - 1111 or 909
     - Asserted asynchronously and released through the synchronizer (see Resets).
   * - ``test_double_pulse``
     - static pin
     - 909
     - Set before a capture and held, and read by the pulse counters only when they load.
   * - Capture start, ``scan_en`` sampled on tclk
     - tclk to mclk and uclk
     - 1111, 909
     - Each controller takes it through a two-flop synchronizer. Capture mode only.

Two test-mode exceptions are not crossings. In shift, the functional D pins, clock-gate enables
and macro inputs of the mclk and uclk trees are cut, because their controllers pass tclk only
while ``scan_en`` is high, when every flop takes SI. In capture, the clock arcs of the
controllers' tclk gates are disabled, because the timer passes an edge through an ICG whatever
its enable, and ``scan_en`` holds those gates closed.


Keep-outs and routing layers
============================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - Use inside the block
   * - M1, M2
     - cell pins and rails, signal routing from M2
   * - M3
     - signal routing
   * - M4 to M7
     - signal and clock routing (clocks from M4), the macros' pins and supply on M4, straps on
       M5 to M7, block pins on M4 to M7
   * - M8, M9
     - supply only, the block's supply pins on M9

Signal and clock wires stay at or below M7, the specification's top signal layer. The LEF view
obstructs every layer from M1 to M9 over the whole block, so chip wires cannot cross it and
must route around. The obstruction follows the shapes of the layout. In the LEF of the layout
of commit 3da1574 it reached 0.25 um past the north and south edges with the two clock pins,
which now lie inside the outline, and it stops at the core's east edge, 2.052 um short of the
outline, where the block has no shapes.

Inside the block each macro has a 2 um halo on all four sides, and the rows are cut there. The
flow sets no other placement or routing blockage. The margins between the core and the die
edge hold only the pins and the wires to them.


Spare cells
===========

The base layers carry 59 groups of spare cells for metal-only fixes after a release. A group
holds 21 spares and a tie cell: five ``INVx2``, four ``NAND2x1``, three ``NOR2x1``, two
``AOI22x1``, two ``OAI22x1``, one ``XOR2x1``, one ``BUFx2`` and three ``SDFHx1`` scan flops,
all LVT, with one ``TIELOx1``. The groups stand on a grid over every standard-cell region, and
no logic cell is farther than 30 um from the middle of a group (the slice specification,
Spare cells, gives the grid).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8 14

   * - Region
     - Groups
     - INV
     - NAND2
     - NOR2
     - AOI22
     - OAI22
     - XOR2
     - BUF
     - SDFH
     - Flop domains
   * - South band
     - 14
     - 70
     - 56
     - 42
     - 28
     - 28
     - 14
     - 14
     - 42
     - mclk 39, hclk 3
   * - North band
     - 15
     - 75
     - 60
     - 45
     - 30
     - 30
     - 15
     - 15
     - 45
     - mclk 12, uclk 33
   * - West channel
     - 5
     - 25
     - 20
     - 15
     - 10
     - 10
     - 5
     - 5
     - 15
     - mclk 15
   * - Center column
     - 20
     - 100
     - 80
     - 60
     - 40
     - 40
     - 20
     - 20
     - 60
     - mclk
   * - East channel
     - 5
     - 25
     - 20
     - 15
     - 10
     - 10
     - 5
     - 5
     - 15
     - mclk 12, uclk 3
   * - Total
     - 59
     - 295
     - 236
     - 177
     - 118
     - 118
     - 59
     - 59
     - 177
     - mclk 138, uclk 36, hclk 3

In the final database of release 1.2 the 177 spare flops hang on 75 leaf nets with 891 other
clock pins (the largest leaf has 19 clock pins, 5 of them spares), as an OpenROAD query of that
database outside the flow read them with the flops' domains, and ``make check-final`` gives the
spares as 1.46% of the 85,096 cells, with the farthest logic cell 20.3 um from a group. The counts by kind follow from the group and do not change with
the layout. The flops' domains can, because each group takes the domain of the nearest
register without a clock gate.

Every spare instance is named ``spare_<region>_<group>_<kind>_<n>``, for example
``spare_center_07_nand2_1``. The group's tie cell is ``spare_center_07_tie`` and its tie net
``spare_center_07_low``. A logic spare has every input on the tie net and its output open, and
is dont_touch, as are the tie cell and the tie net. A spare flop has D, SI and SE on the tie
net, QN open and its clock pin on a leaf net of its domain's tree, so it is clocked in every
mode and captures a constant. The spare flops are on no scan chain. The chain description
leaves them out and says so in its header.

For a fix, ``make spare-find KIND=NAND2 NEAR=instance`` (or ``AT=x,y`` in um) lists the free
spares of a kind nearest an instance or a point of the final database, with the straight-line
distance between centres in um, and ``SPARE_DB`` names another database. A spare is free while
its inputs are on a tie net and its output loads nothing. The finder refuses a kind that the
groups do not hold and a point outside the core. To use a spare, clear dont_touch on it and on its tie net, move its inputs
from the tie net to the nets of the fix, and connect its output. A spare flop that a fix takes
into use stays off the chains unless the fix also restitches a chain, and the chain
description then changes.


Hand-off views
==============

``make views`` writes the views of the final database under ``build/doradito/views``, one tool
session for each part.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Contents
   * - Layout
     - ``doradito.gds``
     - the stream of the final layout, with the standard cells' layouts merged in
   * - Abstract
     - ``doradito.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` on M9, obstructions on each occupied layer
   * - Timing
     - ``doradito_SS.lib``, ``doradito_TT.lib``, ``doradito_FF.lib``
     - timing abstract of the ports, one session for each corner (SS at 0.63 V and 100 C, TT at
       0.70 V and 25 C, FF at 0.77 V and 0 C)
   * - Netlist
     - ``doradito.v``
     - the scan-inserted netlist of the layout, without taps and fillers
   * - Parasitics
     - ``doradito.spef``
     - extraction of the routed layout with the kit's rules
   * - Constraints
     - ``doradito_func.sdc``, ``doradito_shift.sdc``, ``doradito_capture.sdc``
     - each mode's constraints as read on the final netlist, with propagated clocks
   * - Chain description
     - ``doradito_scan.txt``
     - chains, domains, lengths, ports and flop order (see Scan chains)

The timing abstract is written from the func constraints with the parasitics read and the
clocks propagated. The constraints' driving cells are left out and the inputs are driven
ideally, because a boundary driver would be counted into each arc of the model, the clock
pins included. The chip timer then adds the real drivers and wires. Each input has setup and
hold arcs to its clock pin, each output a clock-to-output table over load, and each clock pin
its insertion. The abstract carries no power.

The SDC files are written from the slow corner session and name internal pins of the final
netlist, so they apply to that netlist and its SPEF only.


What the views do not model
===========================

* The register files and SRAMs have typical Liberty only, because the kit ships one timing view
  for each macro, and that view serves at all three corners with a 10% derate. The Liberty
  abstract at SS and FF, the setup and hold figures of the block and any other figure that
  rests on macro timing are therefore estimates.
* The Liberty abstract covers func only. Shift and capture timing of the ports is in the mode
  SDC files, and the chip must time test mode on the netlist with its SPEF.
* There is one extraction for all three corners, so the abstracts at SS and FF use the same
  parasitics as TT.
* The kit has no layout for its macros, so the 21 macros are empty cells in the GDS. The kit
  has no antenna rules either, so the antenna check of sign-off does not apply.
* The enable latch of each clock controller is timed in capture only, by data checks on its
  root mux (Clock roots). In release 1.2 its worst margins are +10.0 ps hold (mclk, FF) and
  +345.9 ps setup (uclk, SS) (``make check-latch``). The Liberty abstract, written from func,
  does not carry these checks.
* In release 1.2 setup, hold, recovery, removal, slews and loads meet in all three modes at
  every corner (setup +13.3 ps at SS, hold +2.1 ps at FF, worst slew 0.2656 ns), and the clock
  trees meet skew and insertion (Insertion).
