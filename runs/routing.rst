Routing runs
============

Macro pins off the M4 tracks
----------------------------

The first detailed route (``make route`` on commit d752a3b) stopped after ten minutes, at 20%
of its first pass::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_inbound\[0\].u_buffer.u_macro/rdata_out[0]
    ...   (1,000 of these, then the message limit)
    Failed to find a path between pin u_tag_pipe.g_tag\[1\].u_tag.u_macro/rd_out[70] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_tag_pipe.g_tag\[1\].u_tag.rdata\[70\] in worker of routeBox ( 111720 79800 ) ( 115710 83790 ).
    Error: detail_route.tcl, 6 DRT-0255

Global routing had passed with no overflow (26% of the M2 to M7 capacity used), and the region
at the failing pins held no cells and no supply wires below M7, so the cause was not
congestion. The macros' pins are 24 nm squares on M4, 12 nm plus a multiple of 48 nm above the
foot of the outline, and the M4 tracks run at 12 nm plus a multiple of 48 nm from the die's
origin. flow/macros.tcl put each macro's foot on a standard-cell row (multiples of 270 nm), so
the pins of every macro sat 6 to 42 nm off the tracks. Most pins were still reached off the
tracks, and about 30 were not.

The fix puts every macro's foot on a multiple of 48 nm from the die's origin (it moves each
macro down by at most 42 nm), which puts every pin on an M4 track. Everything from the
floorplan on was run again.

Detailed route
--------------

The rerun (commit e0c505f) reported no off-track pin and routed clean in 51 minutes on eight
threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

Timing with extracted parasitics on 5_route.odb (the ECO stage's "before" reports) showed
+24.3 ps as the worst setup slack in func and capture. That figure was wrong, as the next
section shows: sign-off found -204.7 ps on the same layout. Hold failed at FF by up to 25.1 ps in func
(165 mclk and 75 uclk endpoints) and in shift by up to 179.7 ps at SS, where hclk_rst_n and
the hclk registers, now 455 ps into the tclk tree after the shift balance, meet port delays
counted from the mean tclk arrival of 240 ps.

ECO with repair
---------------

The first ECO run repaired hold in each mode (349 endpoints in func, 282 in shift, 1,134
buffers in the shift session alone), rerouted the touched nets globally, and left the detailed
route to the last session. Its incremental global route first stopped with GRT-0116
(congestion) until ``-allow_congestion`` was given. The detailed route of the 6,142 touched
nets then started its first pass at 1,177,677 violations, and was stopped. The cause was not
found before the stop. The ECO stage now only reports, and the
routed database passes through unchanged, so the hold misses above stand.

Extracted timing in the flow
----------------------------

Sign-off timed the routed layout of commit cf88b36 at -204.7 ps (func, SS), on the enable of a
split mclk clock gate, where the flow's ECO report had +25.8 ps on the same path. The two
reports agree on every cell and differ only in the loads. In the flow, every net of the slow
corner carried its pin capacitance alone (2.34 fF on the mclk trunk, the input of one
BUFx16f; sign-off read 5.97 fF)::

    flow, extract_parasitics in the session    _106128__split1/ENA  1253.1 1227.3    25.8 (MET)
    same session, SPEF read into each corner   _106128__split1/ENA  1336.2 1540.9  -204.7 (VIOLATED)

``extract_parasitics`` in a session with two corners annotated only one of them. The fast
corner's hold figures were right (-14.3 ps at FF, as sign-off), and the slow corner's setup
figures were not. The estimates are not affected: on 316 sampled nets of the same layout, the
placement estimate's wire capacitance was within 3% of the extracted one in sum, and the
global-route estimate within 4%.

The fix writes the extracted SPEF and reads it into each corner (read_routed_parasitics in
flow/backend.tcl), in the ECO stage and in the reports of routed stages. The test session gave
-204.7 ps for the path above and -14.3 ps for the worst hold at FF, as sign-off did. So the
setup loss after the clock tree, which the global-route estimate had shown (-220.8 ps), was
never repaired, and the routed layout still had it.

Patch metal lost after extraction
---------------------------------

The sign-off DRC of the same layout found M2.S.6 (431), M3.S.6 (2,376), V1.M2.EN.2 (33,955) and
V1.S.3 (5) markers that stock blocks do not have, although the detailed router had ended with
no violation. The router's database (5_route.odb, written to DEF) held 153,748 patches, the
small rectangles of metal that it adds for minimum area and end-of-line rules. The ECO stage's
database and final.def held none. ``extract_parasitics`` rewrites the wires of every net that
it measures and drops the patches, and the ECO stage extracted and then wrote its database. A
session that read 5_route.odb, extracted and wrote a DEF reproduced it (no patch left). In a
10 x 10 um window the kit's deck gave::

    window 76-86 x 20-30 um       M2.S.6   M3.S.6   V1.M2.EN.2
    final database                    41       82          416
    router's database (5_route)        0        0            5

The same rewrite left 3 nm wire ends with no extension, which KLayout joined to their
neighbours while streaming, so 32 M2 pieces were missing from the GDS. Extraction now runs in
a session of its own (flow/extract_spef.tcl), which writes a SPEF and no database, and the
ECO stage writes its database before any extraction. The streaming step also splits paths
that KLayout joins back into one path per segment, with the database's end extensions. This
probably also explains the 1,177,677 violations that the first ECO's detailed route started
from, since that ECO extracted before routing; it was not rerun to confirm.

ECO repair trial on the routed layout
-------------------------------------

A scratch run of flow/eco.tcl with ECO_REPAIR=1 on the routed database of commit 3da1574, on 8
threads, with the slew repair of commit 111f2ab added, gave
in its three sessions::

    session   before repair                          repair
    func      setup -129.2, hold -5.4, 98 slews      11 slew buffers, 739 cells resized (606 threshold
                                                     swaps), setup left at -31.7 ps, 39 hold buffers
    capture   setup +1.9, hold -21.7, 0 slews        26 hold buffers
    shift     hold -32.6 ps, 454 endpoints           609 hold buffers
    detailed route of 3,051 nets: 5,558 violations, then 324, then stopped in the third pass

The router stopped with ``[ERROR DRT-1231] Pin u_mesh_port.u_fill_fifo.storage\[2\]\[107\]_reg/SI
does not have access point``, on a register that the repair had not touched. The capture and
shift sessions' "before" figures are not sign-off figures: their extraction read a database in
which the func session's 1,801 rerouted nets had guides but no wires yet, so those nets carried
pin loads alone. The func session also counted every threshold swap as a touched cell and
destroyed its nets' wires (1,783 nets), although a swap keeps the cell's pins where they were.

So the ECO stage of this session's full run still only reports. Before the next trial the
stage needs three changes: a threshold swap leaves the wires alone, each session extracts only
a fully routed database (route after each session, or repair all modes in one session), and a
stop on DRT-1231 destroys the named pin's net and routes again.

ECO repair trial with a route in each session
---------------------------------------------

The second trial ran the func session of flow/eco.tcl with ECO_REPAIR=1 on the routed database
of commit c4354e9, with the three changes above in place. The repair itself behaved as planned,
and the detailed route did not finish, so the figures after the route are missing.

The session's own report lines before the repair, at the slow corner for setup and the fast
corner for hold (the slow corner's hold was met everywhere, +13.3 ps at worst)::

    func slow setup {mclk} wns_ps -68.8 tns_ps -6336.9 failing_endpoints 246
    func slow setup {uclk} wns_ps -15.5 tns_ps -16.8 failing_endpoints 2
    func fast hold {mclk} wns_ps -2.5 tns_ps -5.6 failing_endpoints 7
    eco func: 43 pins over their slew limit before repair

Three problems turned up before the route and were fixed in the script:

- ``repair_design_test_free`` now applies the flow's fanout bound of 24. On this layout that
  buffered 885 nets with 1,803 buffers, and the setup repair then started from -129.0 ps. The
  ECO now calls ``repair_design`` for slews and loads alone, which found 10 nets.
- ``global_route -end_incremental`` destroys the wires of every net on a cell that changed,
  threshold swaps included (a one-cell test showed it), so 1,526 nets lost their wires where
  the script had picked 320. The nets of swapped cells now hold their wires detached while the
  incremental route ends, and 330 nets were left to route. The other 10 belong to cells that
  the setup repair changed and put back.
- Nets of cells that a repair removes are now counted as touched. No cell was removed here,
  so that path has not run.

The repair on four threads took 17 minutes:

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
Slews                      11 buffers on 10 nets, no pin over its limit
Setup, 5 passes on 5%      604 cells resized (92 up, 512 threshold), -25.8 ps left
                           at ``_107430__split2/ENA``, 11 endpoints, estimated
Hold                       37 buffers, +2.1 ps, estimated
Placement                  48 cells added, 83 resized or moved, 469 threshold swaps
=========================  ==========================================================

The estimates time every net that the repair changed with its pin loads alone (EST-0027).

Pin access was checked first in sessions of their own. ``pin_access`` on the routed database
gave back all 315,541 preferred access points of the routed pins, and on the repaired database
all but four (two BUFx2 cells that the repair did not touch).

The first route attempt, on eight threads, finished pin access in 6 minutes and stopped in its
first pass with::

    [ERROR DRT-1231] Pin u_dfi_path.g_read_ecc\[0\].u_encode.data\[41\]_reg/SE does not have access point

The register was not touched by the repair. The script destroyed the wires of its net
(net15187), kept the guides, and started the second attempt. By then the first attempt had
reached 31.1 GiB resident in the first fifth of its pass, above the 30 GB budget of this
trial, so the second attempt was stopped by hand during its pin access. A third attempt on the same
input, on four threads, was stopped at 25.4 GiB when the machine had 4 GB left, with other jobs
holding about 17 GB. The router's memory grows with its progress through the first pass, not
with its threads::

    first pass at 10%          threads   router's memory report
    full route (5_route)       14        11397.86 MB
    ECO route, attempt 1        8        12552.72 MB
    ECO route, attempt 3        4        11582.43 MB

A fourth attempt on four threads with glibc's MALLOC_ARENA_MAX=2 had not finished its pin
access after 22 minutes (13 without the setting) and was stopped, so it says nothing about the
memory of the pass.

So whether the retry after DRT-1231 routes clean is still open, as are the DRC count, the
timing after the route, and the capture and shift sessions. The ECO route appears to need
about the memory of a full route (a peak of 36833.65 MB in the full run of the same layout),
whatever its thread count.

ECO repair trial on the layout of f8a77b2
-----------------------------------------

A scratch run of the func session of flow/eco.tcl with ECO_REPAIR=1 and 14 threads on the
routed database of commit f8a77b2 (build/eco5, not the flow's run), with nothing else running
on the machine. The repair on the extracted timing::

    eco func: worst setup -67.1 ps, worst hold -0.4 ps before repair
    eco func: 5 pins over their slew limit before repair
    slews        5 buffers on 5 nets, 1 cell resized
    setup        456 cells resized (52 up, 404 threshold), -12.8 ps left on 8 endpoints, estimated
    hold         4 buffers, +2.5 ps, estimated
    eco func: 9 cells added, 0 removed, 47 resized or moved, 385 threshold swaps, 181 nets rerouted

The detailed route of the 188 nets then stopped on DRT-1231 at the scan-enable pin of a
register that the repair had not touched, twice, and the script's retries went on as designed::

    route attempt 1 stopped after 594 s, peak 34602.66 MB  (u_ahb_regs.way_mask_reg[6]_reg/SE)
    route attempt 2 stopped after 960 s, peak 35804.82 MB  (u_tag_pipe.new_entry2[21]_reg/SE)

The third attempt routed clean::

    route attempt 3 ended after 1040 s, peak 35778.55 MB     (Number of violations = 0)
    eco func: worst setup -27.4 ps, worst hold 2.5 ps, 23 pins over their slew limit at the end
    func slow setup {mclk} wns_ps -27.4 tns_ps -203.0 failing_endpoints 18

So the func session of the ECO works end to end when it runs alone (36 GB of 47): setup went
from -67.1 ps on 337 endpoints to -27.4 ps on 18 with extracted parasitics, and hold meets. The
slews went from 5 to 23 pins over, so the rerouted nets came out longer than the repair's
estimate; which nets was not read. The pins without access were scan-enable pins of untouched
registers, one more each attempt; the slew repair ran with scan_en free, so its buffers may sit
on the scan-enable tree, which was not checked. The capture and shift sessions were not run,
and the trial's database was not signed off. ECO_REPAIR stays 0 in the flow until those are
known.

ECO stage in all three modes
----------------------------

The stage was run again on the routed database of f8a77b2 (scratch folder, 14 threads) with
the slew repair's margin raised from 5 to 15, session by session as ``make eco`` runs them::

    eco func: worst setup -67.1 ps, worst hold -0.4 ps before repair
    [INFO RSZ-0034] Found 26 slew violations.            (test pins free, 15% margin)
    [INFO RSZ-0038] Inserted 21 buffers in 25 nets.
    [INFO RSZ-0051] Resized 456 instances: 52 up, 0 up match, 0 down, 404 VT
    eco func: 25 cells added, 0 removed, 48 resized or moved, 385 threshold swaps, 216 nets rerouted
    eco func: route attempt 1 stopped after 569 s    (u_ahb_regs.way_mask_reg[6]_reg/SE)
    eco func: route attempt 2 stopped after 941 s    (u_tag_pipe.new_entry2[21]_reg/SE)
    eco func: route attempt 3 ended after 1154 s, peak 35791.25 MB
    eco func: worst setup -22.9 ps, worst hold 2.5 ps, 11 pins over their slew limit at the end
    eco capture: 0 cells added, 0 removed, 0 resized or moved, 0 threshold swaps, 0 nets rerouted
    eco shift: worst setup 344.4 ps, worst hold -4.6 ps before repair
    eco shift: 3 cells added, 0 removed, 0 resized or moved, 0 threshold swaps, 6 nets rerouted

The route stopped at the same two scan-enable pins, in the same order, as in the first trial,
and neither register had a changed cell within 3 um. So the stops repeat exactly, and the
retries cost two partial routes each time. The 11 pins left over the slew limit are all scan
enables of split clock gates on two nets (wire21104 and wire21105 in the trial, 61 and 54 loads
from one BUFx16f), which the slew repair had split. They routed to 321 to 329 ps, 21% over an
estimate that the 15% margin had held under 272 ps. At a margin of 5 the same nets came out at
340 ps. The stage now uses the margin of global route (25%).

Capture mode found nothing to repair. The shift session's route of its 6 nets was killed by
the kernel's out-of-memory handler at 35.7 GB, because the detailed route of the next layout
had started beside it. So the shift session has not yet been seen to end here.

ECO stage in the run of 2db7e0e
-------------------------------

The first full run with the stage on by default (``make signoff`` on a clone of 2db7e0e, 14
threads, nothing else running in its routes)::

    eco func: worst setup -43.3 ps, worst hold -1.2 ps before repair
    eco func: 74 cells added, 0 removed, 25 resized or moved, 624 threshold swaps, 218 nets rerouted
    eco func: route attempt 1 stopped after 603 s    (u_wbh_fifo.storage[22][28]_reg/SE)
    eco func: route attempt 2 stopped after 1220 s   (u_bank_sched.cand_act[23]_reg/D and
                                                      u_rsph_fifo.storage[31][0]_reg/SI)
    eco func: route attempt 3 ended after 1387 s, peak 35960.29 MB
    eco func: worst setup 0.5 ps, worst hold 2.4 ps, 8 pins over their slew limit at the end
    eco capture: 0 cells added, 0 removed, 0 resized or moved, 0 threshold swaps, 0 nets rerouted
    eco shift: worst setup -20.4 ps, worst hold -3.1 ps before repair
    eco shift: route attempt 1 ended after 1219 s, peak 35734.71 MB
    eco shift: worst setup -20.4 ps, worst hold 0.9 ps, 8 pins over their slew limit at the end

All three sessions ended with zero routing violations, in 63, 5 and 25 minutes. The func
session's route again stopped on pins of registers that the repair had not touched, this time a
D and an SI pin as well as a scan enable. Of the 72 slews that the repair found at its 25% margin
it mended all but the scan enables of the split gates _108697_ and _108699_ (one net of 45
loads from a BUFx16f, 58 um from the farthest gate), which stayed at 320 to 323 ps.

The shift session did not repair setup, which until then only func did, and shift missed it by
20.4 ps at the end of the scan_en repeater chain (runs/setup.rst). Since 0a7ec3c the shift
session repairs setup as well. A trial of that session on this run's capture database (stopped
before its route) swapped the threshold of one buffer and estimated +22.7 ps. A threshold swap
keeps the wires, so the estimate rests on the extracted parasitics.

Shift session with the constraints read after the parasitics
------------------------------------------------------------

With 9cc7f78 the ECO's shift session was run again on the capture database of the 2db7e0e run
(scratch folder, alone on the machine)::

    eco shift: worst setup 17.6 ps, worst hold -15.9 ps before repair
    [INFO RSZ-0046] Found 26 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco shift: 28 cells added, 0 removed, 0 resized or moved, 0 threshold swaps, 56 nets rerouted
    eco shift: route attempt 1 ended after 1107 s, peak 35630.37 MB
    eco shift: worst setup 17.6 ps, worst hold -1.2 ps, 8 pins over their slew limit at the end

The two port paths that sign-off had found (scan_in[15], and removal from uclk_rst_n) are
mended, and the removal checks end at +3.2 ps. Two other scan-in paths (scan_in[12] and
scan_in[7]) end at -1.2 and -0.9 ps after the route, so the session's hold margin of 2 ps is
raised to 5.

The same session with the margin of 5 ps (f4040c5)::

    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco shift: 37 cells added, 0 removed, 0 resized or moved, 0 threshold swaps, 74 nets rerouted
    eco shift: route attempt 1 ended after 1051 s, peak 35413.75 MB
    eco shift: worst setup 17.6 ps, worst hold 1.4 ps, 8 pins over their slew limit at the end

Shift hold then meets at +1.4 ps (tclk) and +6.8 ps (removal) in the flow's extracted timing.
The database was not finished or signed off, since the session's figures come from a scratch
copy of one ECO session on the 2db7e0e run.

Slow nets split before the design repair
----------------------------------------

In the release run of 9a5e280 the scan enable of the split clock gates came out at 0.3197 ns at
FF, against 0.32, on the same repair as in the run of 2db7e0e, where it was 0.3231 ns. The ECO
finds that net from the extracted slews, but repair_design judges its buffering by wire
estimates. It cut the net that feeds the gates (net15889, 50 loads at 322 ps) with one
BUFx16f, whose output net then routed at 323 ps, as a net made in the session has no
parasitics until it is routed.

Since 6060106 the func session splits first, while every net has its extracted wires: each
net with a load over 288 ps (the limit less a tenth) and more than 12 loads gets its loads
split into clusters of at most 12, halved along the longer side, with a BUFx4f at each
cluster's centre. On the routed database of the release run (scratch folder, the session's
order of steps), with a global route after the split::

    split_slow_nets: net14711, 80 loads at up to 312.0 ps, 8 buffers
    split_slow_nets: net15889, 50 loads at up to 322.3 ps, 6 buffers
    split_slow_nets: net5750, 51 loads at up to 300.5 ps, 7 buffers
    grt_after net14711 loads 8 worst slew 40.0
    grt_after eco_split_net_120787 loads 10 worst slew 92.1
    violators grt after: 0

The new nets read 30 to 92 ps at global route. The global-route estimate read 211 ps on
net14711 where extraction read 312, so these figures are low by up to a half, which still
leaves them far under the limit. The same commit gives the setup repair a margin of 5 ps,
because the release run's func session repaired setup to +0.9 ps and its hold buffers and
route then took 1.4 ps. Both went through the ECO stage of the run of 4919e39 (runs/signoff.rst),
whose func session split the same three nets with 21 buffers::

    eco func: 21 buffers split the loads of slow nets
    eco func: 113 cells added, 0 removed, 39 resized or moved, 658 threshold swaps, 311 nets rerouted
    eco func: worst setup 3.6 ps, worst hold 4.7 ps, 0 pins over their slew limit at the end

Sign-off then read a worst slew of 0.2992 ns at FF (from 0.3197) and setup +3.6 ps at SS (from
-0.5).

Why the ECO's route found no access point (DRT-1231)
----------------------------------------------------

In every func session of the ECO stage the detailed route stopped on DRT-1231 at the same three
registers, none of which the repair had touched. The routed database of the release run of 1.1
(5_route.odb, read with a scratch script, not part of the flow) shows what they share::

    pin                                   wire end on M2      pin's M2 shape        access point
    u_wbh_fifo.storage[22][28]_reg/SE     x 155610 y 129015   x 154597..155615      155601, M1
    u_bank_sched.cand_act[23]_reg/D       x  88920 y  15777   x  88898..89050        88929, M2
    u_rsph_fifo.storage[31][0]_reg/SI     x 124830 y 268803   x 124721..124844      124749, M2

Each net's routed M2 wire ends exactly on a line of the global-route grid (570 nm, so x is 273,
156 and 219 grid steps), over the pin's M2 shape, which crosses the line, while the pin's access
point lies on the other side. The detailed router cuts the die into workers of seven grid steps
whose edges move from pass to pass. The first stop came in pass 0 (273 = 7 x 39), the other two
in pass 2 (156 and 219 are both 2 more than a multiple of 7), and every wire end of this kind in
the database lies 0, 2 or 5 steps past a multiple of 7. In an incremental route a worker takes a
pin as its own when a wire of the pin's net ends inside its box on the pin's metal, and then
needs one of the pin's access points inside that box, or raises DRT-1231 (read in the router's
public source, FlexDRWorker::initNet_term_helper and the search-repair net setup before it). The worker on the wire's side of the line has none. Neither the cells' neighbours nor
a strap or a halo take part: the cause is the routed wire's end on a worker's edge, which the
first route leaves and the ECO's route reads again. Moving cells would only move the case to
other pins, since a flop's M2 pins are about 1 um long and the grid lines are 0.57 um apart.

From commit 92f0bf3, flow/eco.tcl finds every such pin before the first attempt (a wire end on
a grid line, on a pin shape of the same metal that crosses the line, with a preferred access
point off the line) and routes those nets again with the changed ones. On 5_route.odb of 1.1
it finds 75 nets in 14 s, the three above among them.

The func session of the ECO on that database with this change (scratch clone of 92f0bf3, the
routed database and the libraries of the 1.1 release run, 14 threads; other runs shared the
machine, so its times are not comparable with the release run's)::

    eco func: 113 cells added, 0 removed, 39 resized or moved, 658 threshold swaps, 311 nets rerouted
    eco func: 75 nets whose wire ends on a router worker's edge over a pin routed again
    eco func: 392 nets to route
    eco func: route attempt 1 ended after 2029 s, peak 35831.18 MB
    eco func: worst setup 3.6 ps, worst hold 4.7 ps, 0 pins over their slew limit at the end

The repair made the same changes as in the release run, the route ended on its first attempt
with no violation (34 minutes, where the release run's three attempts took 14, 26 and 30), and
the session ended with the release run's figures. The script's retry on DRT-1231 stays in place
for a case that this search does not cover.

The repair's stop on RSZ-0074
-----------------------------

On the east-edge trial's placement (runs/clock_tree.rst) the func session's setup repair
stopped in its buffer removal::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5853/Y' and net
    'net5846' at grid (96045, 120555): found route to 1 pins, expected 3

The repair builds the tree of a net that it considers from the net's wire, and, where the wire
does not serve, from the global router's route of the net. The ECO session starts the global
router incrementally on a routed database, which gives it no route for a routed net, so that
tree holds the driver alone and the repair stops. A scratch session on 5_route.odb of 1.1, with
the ECO session's steps up to the repair and then ``repair_timing -setup -setup_margin 40
-sequence unbuffer -max_passes 20`` (buffer removal alone, at a margin that puts 732 endpoints in
its reach), stopped the same way before its first removal::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6699/Y' and net
    'net6692' at grid (153045, 118275): found route to 1 pins, expected 50

The same session with every wire held aside during a full global route (``$wire detach``,
``global_route``, ``$wire attach``) and then the incremental start went through the 732
endpoints of the pass without the stop, and was stopped by hand in its later phases to free
memory for a detailed route. From commit 93c21c7 the ECO's repair starts that way (three to four
minutes of global routing). The east-edge trial's placement was not rebuilt to run its own case
again, so its fix is shown on the release placement's case only.

The ECO stage on the first placement with spares
------------------------------------------------

The full run of the first placement with spare cells and the scan_en tree (a clean clone of
7881512, with the flow's ECO script replaced by each later form in turn; 14 threads; other runs
shared the machine) took its func session three times, each on the same 5_route.odb, which read
-63.5 ps of setup and -1.4 ps of hold before repair:

- 93c21c7 (global routes for every net, wires attached again for the repair): the repair
  resized 447 cells (44 up, 403 to a faster threshold) and added one buffer and 29 hold buffers,
  but 1,242 nets lost their wires where 243 were to be routed, 11 of them clock nets. Stopped
  before its route; cb7dc20 keeps the wires aside until the incremental route has ended.
- cb7dc20: 252 nets to route (179 changed, 73 on a worker's edge), routed on the first attempt
  with no violation, but the session ended at -39.8 ps on 45 endpoints where the repair had read
  +5.3 ps: the repair cloned a BUFx12f driver of 50 loads, and the clone's net, without any
  estimate (EST-0027), routed at 142.7 ps. 06f8979 times the nets that the repair changes from
  their global routes and reads the extracted parasitics again for the rest (the session then
  starts from the same -63.5 ps, so the SPEF holds for every unchanged net).
- 06f8979: the same repair as in the first form (447 resized, one buffer, 29 hold buffers, no
  clone), +4.6 ps estimated, 244 nets to route, routed on the first attempt with no violation::

      eco func: worst setup -13.6 ps, worst hold 5.1 ps, 0 pins over their slew limit at the end
      func slow setup {mclk} wns_ps -13.6 tns_ps -151.7 failing_endpoints 21

So on this placement the route no longer stops, but the func session ends 18.2 ps under its own
estimate and 13.6 ps short of closing setup. The worst path after the route runs through
place5808 (BUFx10, 40 loads, 36.1 fF), whose next gate reads 107.8 ps. The repair only swapped
place5808's threshold, but it changed a cell among the net's loads, so the whole net (net5801)
was routed again, and came out at 77.9 um of wire against 74.1 um before; its delay before the
ECO and the repair's estimate of it were not read in this session. Among the 73 nets that the
worker-edge search routed again are one uclk leaf net (uclk_tree_net_1_10, 15 pins) and 19
scan_en tree nets of 34 to 39 pins, so the ECO now reroutes some clock and scan_en leaf nets
that it did not change; their effect on the tree has not been measured. On the layout of 1.1
the 1.1 form of the ECO ended at its estimate (+3.6 ps); this placement also starts 20.2 ps
further from closing. The capture and shift sessions, finishing and sign-off were not run on
this layout.

The first layout of the fixed RTL
---------------------------------

The RTL with the three fixes of runs/rtl_fixes.rst was laid out from an empty build folder on a
clone of 2ed0059 (14 backend threads, not a release run), to see what the fixes cost and to try
the ECO's second func round. Synthesis gave 66,727 cells (1,034 more than the RTL of 1.1, 89 of
them flops), and the tree stage reads better than the first placement with spares:

======================= ================= ================ ============ ====================
Stage                   mclk WNS (ps)     uclk WNS (ps)    Hold (ps)    Hold buffers f/c/s
======================= ================= ================ ============ ====================
placement               -9.0 (6 ep.)      +55.6            n/a
tree stage              +6.0              +18.6            +8.0         4,508 / 16 / 44
global route, func      -22.4 (53 ep.)    -6.8 (6 ep.)     +8.0         117 / 23 / 10
detailed route          0 violations in 68.7 minutes
ECO func, before repair -37.5             (all clocks)     -1.7
======================= ================= ================ ============ ====================

The six placement endpoints run from a tag syndrome register in P3 into the replay queue's
reason registers. The worst endpoint after the tree, before its repair (-141.1 ps), was the
enable of a split clock gate of the pending-update table's row 2, also fed from P3; the
repair ended at +6.0 ps with 640 cells resized.

The ECO's func session stopped twice before its repair could run. Its split of slow nets (the
ECO stage's own, for net11782 with 113 loads at 324.5 ps and net9567 with 51 at 301.9 ps) used
insert_buffer, which legalizes each new buffer at once, and the legalizer had never been set
up in a session opened on a routed database, so the first call stopped with SIGFPE in
``Opendp::pointOffMacro``. Buffers made directly in the database (fd501bd) got past it, but the
repair that followed stopped with EST-0104 ("inconsistent parasitics state"). The stage now
legalizes once with every cell locked before the split (6b22138), which set the legalizer up
and moved nothing on this database (0.0 um displacement in a scratch session, where
insert_buffer then placed a buffer on net11782). With that, the first func round ran through:

======================================== ==========================================
Step                                     Figure
======================================== ==========================================
before repair                            -37.5 ps setup (185 endpoints), -1.7 ps hold
split of slow nets                       2 nets, 23 buffers
design repair                            102 buffers on 73 nets, 9 cells resized
setup repair, estimate                   +5.6 ps (186 resized, 166 of them threshold swaps)
hold repair                              2 buffers, +5.0 ps
route                                    389 nets (71 of them worker-edge nets), first
                                         attempt, 32 minutes, 0 violations, 36.4 GB
after the route, extracted               -8.3 ps setup (21 endpoints), -0.7 ps hold (1)
======================================== ==========================================

::

    eco func: worst setup -8.3 ps, worst hold -0.7 ps, 0 pins over their slew limit at the end
    func slow setup {mclk} wns_ps -8.3 tns_ps -89.0 failing_endpoints 21

The worst paths before and after run from ``u_tag_pipe.p4_cmd_reg`` into the scheduler's
candidate registers (``cand_col[18]``, then ``cand_act[9]``), through the new entry's
eligibility, which the fix of the scheduler lengthened (the urgent hold and the hit limit for
late hits). The route again gave back about 14 ps of the estimate, as on the first placement
with spares (18.2 ps). The second func round started from this database at -8.3 ps setup and
-0.3 ps hold, resized four cells (three up, one threshold swap) and added one hold buffer to
an estimate of +5.6 ps and +5.0 ps, and had 27 nets to route (8 changed, 19 worker-edge nets).
Its route had not finished when the session ended, so whether it closes the gap is not known; the capture and shift
sessions, the views and sign-off did not run on this layout.

The second round finished in the next session, from the same build folder: -5.9 ps setup on 12
endpoints and +4.4 ps hold, 11.5 ps under its estimate, though only 27 nets were routed again.
Four resized cells cannot move 38 endpoints by 14 ps, so the estimate itself was wrong. A
scratch session on the first round's database repeated the repair and timed the worst new
endpoint (``u_tag_pipe.p3_match[0]``, from the scheduler's probe) at each step:

================================================ ============ ====================
Parasitics in the session                        Worst setup  ``p3_match[0]``
================================================ ============ ====================
extracted                                        -8.3         -6.4
global route estimate of every net               -9.0         -2.8
estimate, then the extracted read over it        -8.3         -6.4
after the repair (4 cells resized)               +5.6         +11.3
after the repair, the extracted read again       -4.2         -3.7
================================================ ============ ====================

On that path the whole difference is one net: place6921, a BUFx10 with 40 loads, whose wire
to place6919 timed 59.2 ps in the repair's view and 74.3 ps extracted. The repair times every
net that it touches from its global route, even where the wire stays, and a second call of the
repair sees the same estimates and stops at the same point (a scratch pass gave -3.7 ps).

The ECO stage now reads the extracted SPEF again after each call of the setup repair, for
every net whose pins the repair kept, and gives the next call a margin of 5 ps plus the gap
between the repair's own figure and that reading (f2f4406, 6ac5d4b). On the same database the
passes read -4.2 ps at a margin of 5, +2.8 ps at 15 and +9.1 ps at 18, with 385 threshold swaps
and 24 nets to route.

The shift session of the old form ran out of memory in its route (the kernel stopped the
router at 35.8 GB) while the scratch session above ran beside it. No other session runs beside
a detailed route on this machine.

With that form (6ac5d4b) the ECO stage ran again from the same 5_route.odb, in the same build
folder, with 14 threads:

========================================= ==================================================
Step                                      Figure
========================================= ==================================================
func 1, before repair                     -37.5 ps setup, -1.7 ps hold
func 1, split and design repair           23 buffers on 2 nets, 102 buffers on 73 nets
func 1, setup pass 1, margin 5 ps         +5.6 ps as repaired, -12.1 ps read again (198
                                          rewired nets estimated)
func 1, setup pass 2, margin 23 ps        +26.9 ps as repaired, +10.1 ps read again
func 1, changes                           141 cells added, 791 threshold swaps, 32 resized
                                          or moved, 401 nets routed on the first attempt
                                          (33.6 minutes, 36.2 GB)
func 1, after the route                   +13.3 ps setup, -0.7 ps hold (one endpoint, FF)
func 2                                    one hold buffer, 21 nets routed (30.8 minutes),
                                          +13.3 ps setup, +4.4 ps hold
capture                                   nothing to repair, +13.3 ps, +4.4 ps
shift                                     14 hold buffers, 43 nets routed (28.3 minutes),
                                          hold -7.3 ps before, +2.9 ps after
========================================= ==================================================

::

    eco func: setup pass 2 at a margin of 23.0 ps, worst setup 26.9 ps as repaired and 10.1 ps
      with the extracted parasitics read again (198 rewired nets estimated)
    eco func: worst setup 13.3 ps, worst hold -0.7 ps, 0 pins over their slew limit at the end
    func slow setup {mclk} wns_ps 13.3 tns_ps 0.0 failing_endpoints 0
    func slow setup {uclk} wns_ps 90.5 tns_ps 0.0 failing_endpoints 0

The route came out 3.2 ps better than the reading, so the reading, unlike the repair's own
figure, can be trusted here. The second pass also lifted uclk from +16.6 ps to +90.5 ps, since
its margin of 23 ps covered every uclk path below it, mostly by threshold swaps.
