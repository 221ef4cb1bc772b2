Placement runs
==============

All runs are ``make place`` at SS with ideal clocks, 5% OCV and the specification's
uncertainties, timed in each mode by flow/report_timing.tcl (build/doradito/reports/).

First placement
---------------

The first placement repaired in one session with the func constraints. It left mclk at
-786 ps and uclk at -943 ps in func and capture, and shift at -95 ns on tclk::

    func mclk setup_wns_ps -786.2 setup_tns_ps -355639.4 failing_endpoints 1371
    func uclk setup_wns_ps -942.6 setup_tns_ps -6424.7 failing_endpoints 8
    shift tclk setup_wns_ps -95094.1 setup_tns_ps -1136485332.3 failing_endpoints 17717

The log of that session ends with ``[WARNING RSZ-0062] Unable to repair all setup
violations`` after working on all 1,524 violating endpoints. The shift miss has a clear cause:
in func and capture, scan_en and the reset bypass are held by case analysis, so repair_design
never built their fanout trees, and in shift the 16,838 scan enables and the reset pins hung on
single drivers. We now repair in three sessions: shift first (repair_design only, which builds
those trees), then func and capture, each with repair_design and repair_timing, and legalize
after each. Why the one-session repair left the fast clocks so far off was not isolated
separately. The paths of that run were not kept, so we only know that the three-session
sequence cleared them.

After the three-session repair
------------------------------

====================== ============ ============ ============== ==============
Run                    mclk (ps)    uclk (ps)    hclk (ps)      tclk, shift
====================== ============ ============ ============== ==============
First placement        -786.2       -942.6       +1249.1        -95094.1
Three sessions         +1.0         +38.2        +1215.6        +923.8
After the RTL fixes    -5.3         +6.9         +997.7         +818.9
Current (HEAD)         0.0          +16.0        +992.0         +1144.6
====================== ============ ============ ============== ==============

The "after the RTL fixes" run followed the fixes to the tag pipeline, scheduler, register port
and data path, which added about 100 cells beside the critical paths. The current run is the
same RTL with the crossing exceptions rewritten, and has one mclk endpoint at 0.0 ps. Both fast
clocks are inside the placement target (-55 ps for mclk, -45 ps for uclk). Hold, clock skew and
insertion are not judged before the clock tree, and nothing here is routed.

The placed design has 73,561 cells and 12,109 um2 of standard cells. SLVT is 1.5% of the cells,
LVT 95.9% and RVT 2.6%.
