Setup misses by class
=====================

scripts/setup_classes.tcl reads a routed layout with its extracted parasitics and sorts every
setup miss at the slow corner by the kind of endpoint (register D input, clock-gate enable,
macro pin, port), by unit, and by cause. The cause is taken in this order: hold buffers when
the hold buffers on the path delay it by at least the miss, skew when the capture clock
arrives earlier than the launch clock by at least the miss, wire when wires take more than 30%
of the data path, and logic depth otherwise. Gate enables count under the unit of the
registers that the gate clocks.

Layout of commit 2ddd66e
------------------------

func mode, final database and its SPEF (the run whose sign-off read -68.8 ps on mclk)::

    kind         unit             cause          count  worst_ps  cells  example
    gate_enable  u_tag_pipe       hold_buffers      81     -64.9     31  _107415__split2/ENA
    macro_pin    u_tag_pipe       hold_buffers       6     -27.3     26  u_tag_pipe.g_state[7].u_state.u_macro/addr_in[6]
    macro_pin    u_tag_pipe       skew               6     -26.3     22  u_tag_pipe.g_tag[3].u_tag.u_macro/addr_in[4]
    register     u_bank_sched     skew               9      -7.3     23  u_bank_sched.cand_act[14]_reg/D
    register     u_mesh_port      hold_buffers       2     -15.5     13  u_mesh_port.u_mrq_link.stage1_header[19]_reg/D
    register     u_tag_pipe       hold_buffers     141     -65.1     35  u_tag_pipe.u_miss_track.engine_pending[0][7]_reg/D
    register     u_tag_pipe       logic_depth        4     -68.8     29  u_tag_pipe.u_miss_track.engine_pending[0][18]_reg/D

Of the 249 endpoints, 230 carry hold buffers whose delay alone is at least their miss. The
buffers come from the three hold repairs after the tree (10,493 in func, 124 in capture and
2,657 in shift), which answer the split gates' extra stage and the shift mode's paths between
trees. Both causes are removed at their source from commits 92cd37a (shift times only what a
tclk edge captures) and 5a0785b (scripted leaf level), so the next layout is classed the same
way before any setup fix goes into the flow.

Layout of commit afd90eb
------------------------

func mode, final database and its SPEF (``make finish`` on a clean clone; the flow's final
report reads -59.9 ps on mclk, 129 endpoints, and uclk meets)::

    kind         unit             cause          count  worst_ps  cells  example
    gate_enable  u_tag_pipe       hold_buffers      23     -33.6     30  _108101__split5/ENA
    gate_enable  u_tag_pipe       skew               5     -44.7     30  _108101__split4/ENA
    macro_pin    u_tag_pipe       hold_buffers      19     -30.5     12  u_tag_pipe.g_tag[3].u_tag.u_macro/wd_in[17]
    macro_pin    u_tag_pipe       skew               1      -4.3     32  u_tag_pipe.g_tag[0].u_tag.u_macro/addr_in[3]
    register     u_bank_sched     hold_buffers       1     -11.1     20  u_bank_sched.entry_after[23]_reg/D
    register     u_bank_sched     logic_depth        3     -49.0     13  u_bank_sched.iss_payload[15]_reg/D
    register     u_tag_pipe       hold_buffers      39     -32.7     32  u_tag_pipe.u_pending.dirty[0][1]_reg/D
    register     u_tag_pipe       logic_depth        9     -59.9     30  u_tag_pipe.u_pending.dirty[0][0]_reg/D
    register     u_tag_pipe       skew              30     -39.0     32  u_tag_pipe.u_miss_track.engine_pending[1][1]_reg/D

The misses fell from 249 to 130 endpoints, and uclk closed. Hold buffers still cover the miss
on 82 endpoints, from the func session's 12,729 (the scan chains' reorder halves those in the
next layout). Skew now accounts for 36, all in the tag pipeline under late taps, and logic
depth for 12, the worst a 30-cell path into the pending table's dirty bits (-59.9 ps) and three
scheduler payload paths. Those twelve are left to setup repair in the tree stage and to the
ECO stage; none has been fixed at its cause in the RTL.

Layout of commit f8a77b2
------------------------

func mode, final database and the SPEF of ``make views`` (the flow's final report reads
-67.1 ps on mclk, 337 endpoints; uclk meets at +58.2 ps)::

    kind         unit             cause          count  worst_ps  cells  example
    gate_enable  u_tag_pipe       logic_depth        3     -27.7     29  _108050_/ENA
    gate_enable  u_tag_pipe       skew              27     -19.9     29  _108047_/ENA
    register     u_bank_sched     logic_depth       17     -67.1     14  u_bank_sched.probe_ways[4]_reg/D
    register     u_bank_sched     skew               1      -1.0     14  u_bank_sched.probe_ways[6]_reg/D
    register     u_tag_pipe       logic_depth      239     -52.7     30  u_tag_pipe.u_pending.row[3][87]_reg/D
    register     u_tag_pipe       skew              50     -35.6     31  u_tag_pipe.u_miss_track.engine_pending[0][11]_reg/D

No miss is covered by hold buffers any more (82 endpoints in the run of afd90eb): the func
session's hold repair inserted 3,897 buffers against 12,729. Setup got worse all the same,
because the flow repairs setup only in the tree stage, where it reached -23.3 ps, and the
routes then took the tag pipeline's paths into the pending table (u_pending.row, 30 cells, with
buffer trees of up to 50 loads on the way) and the scheduler's probe paths further. The global
route already read -59.7 ps. These are logic-depth paths: the ECO stage's setup repair, which
took a layout of this kind from -68.8 to -25.8 ps in estimates, is still off by default, and no
RTL change has been made for them.

Layout of commit 2db7e0e
------------------------

Commit a79ed36 changes the RTL of the two logic-depth classes above, with the function kept
(the bench's traces of all 12 runs are identical, and yosys and a k-induction miter prove the
old and new units equal). The pending table reduces each entry's dirty summary from its stored
row in P2 instead of storing it from P3, the victim choice searches each RRPV level on its own
and lets the largest level present only select among the results, and the scheduler's pick
applies the registered block bits after the age-matrix search instead of ahead of it. The
ECO stage now repairs by default (2db7e0e).

Worst mclk setup slack at SS in func, on the way through the flow::

    stage                          f8a77b2              2db7e0e
    placement                      -26.4 ps (48)        met
    tree stage, after repair       -24.1 ps (24)        +6.5 ps
    global route                   -59.7 ps             -25.7 ps (131)
    routed, extracted, before ECO  -67.1 ps (337)       -43.3 ps (139)
    after the ECO's func session   not run              +0.5 ps

The routed misses before the ECO all end in the tag pipeline, the worst at
u_miss_track.engine_pending, 29 cells from u_tag_pipe.mrqh_valid_reg through the miss
tracker's engine choice. The ECO's func session resized 648 cells for setup (629 of them by
threshold) and added 70 buffers for slews, and the extracted timing after its route met setup
with 0.5 ps to spare.

Shift mode now misses setup on tclk, at -20.4 ps on three SE pins (u_dfi_path.port_check[29]
and two more), which the ECO does not repair. scan_en reaches them through 38 buffers in
series, which design repair built along the net as load-slew and wire buffers. It gave +946 ps
at the tree stage, +157 ps at global route and -20.4 ps routed (the layout of f8a77b2 had
+1,172 ps and +355 ps). The shift session of the ECO now repairs setup too (0a7ec3c), and a
trial on this layout mended it with one threshold swap (+22.7 ps estimated). The lasting remedy
is a buffer tree for scan_en, built like the clock trees, instead of a repeater chain.

The sign-off of this layout met setup at every corner and mode (+0.5 ps on mclk at SS, and its
shift mode at SS did not read the flow's -20.4 ps miss). It found two hold misses in shift mode
that the flow's reports did not show::

    fail hold/shift/FF: -0.01591 ns, scan_in[15] to u_ahb_regs.snap_request_reg/SI; 21 of 35534 endpoints miss
    fail hold/shift/TT: -0.00355 ns, scan_in[15] to u_ahb_regs.snap_request_reg/SI; 2 of 35534 endpoints miss
    fail removal/shift/FF: -0.007524 ns, uclk_rst_n to u_mclk_tx_rst.meta_reg/RESETN; 4 of 218 endpoints miss

Both start at a port, whose budget counts from the clock's mean arrival (a reference register
at 0.273 ns at FF), and end at a register clocked 55 ps (snap_request_reg, 0.328 ns) and 61 ps
(meta_reg, 0.334 ns) later. The flow's shift session, which loads both corners, read a worst
hold of +0.9 ps on the same database. The two part at the reference register. The port budgets
count from the register that at_mean_arrival finds at the mean clock arrival when the SDC is
read. The flow read the SDC before the extracted parasitics, with wire estimates only, and got
u_ahb_regs.last_set[8]; sign-off reads it after them and gets u_dfi_path.check_data[131], about
30 ps earlier at FF. A session on this layout's database and SPEF gave both answers::

    SDC after the SPEF:   reference check_data[131]   scan_in[15] -15.9 ps   uclk_rst_n removal -7.5 ps
    SDC before the SPEF:  reference last_set[8]       scan_in[15] +14.0 ps   uclk_rst_n removal +22.3 ps

Since 9cc7f78 the ECO stage and the stage reports read the constraints after the parasitics. A
trial of the ECO's shift session on this layout's capture database then saw -15.9 ps of hold and
-7.5 ps of removal before repair, and 28 hold buffers took them to +2.1 and +4.1 ps in the
estimate. The same order also moves the scan_en port budget, so that session read shift setup
at +17.6 ps instead of -20.4 ps.
