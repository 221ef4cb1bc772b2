Runs
====

One row a run that decided something. Slack is the worst setup slack at SS (0.63 V, 100 C) with
5% OCV and the specification's uncertainties, in func and capture (the two agree on both fast
clocks), with ideal clocks before the tree. "Hold" is not judged before the clock tree. Areas
are standard cells only. From the clock tree on, slack is taken with the clocks propagated,
setup at SS and hold at FF, and "Hold" is the worst hold slack over func, capture and shift. Each run is the make target named in the first column on the commit
in the second.

=============================== ======== ========== ============== ============ ======== ======= ========= ========== ======================
Run                             Commit   Stage      mclk WNS (ps)  uclk WNS     TNS (ps) Hold    Overflow  Area um2   Hold buffers f/c/s
=============================== ======== ========== ============== ============ ======== ======= ========= ========== ======================
``synth``, first full netlist   c71a636* synthesis  not timed      not timed    n/a      n/a     n/a       10,001     
``place``, first placement      a780430* placement  -786           -943         -355,639 n/a     n/a       n/a        
``place``, repaired             6b30328* placement  +1.0           +38.2        0        n/a     n/a       n/a        
``place``, after the RTL fixes  9ac8db7* placement  -5.3           +6.9         -7.0     n/a     n/a       12,115     
``place``, current              0e900bd  placement  0.0            +16.0        0        n/a     n/a       12,109     
``place``, link and scan fixes  8e93d44  placement  +0.6           +97.0        0        n/a     n/a       12,105     
``cts``, first tree             d752a3b  clock tree -199.4         +66.8        -43,733  -34.0   n/a       13,835     
``route``, global route         d752a3b  global rt. -234.7         +50.4        -73,021  -3.8 f   0         13,893    
``place``, macros on M4 tracks  e0c505f  placement  +0.2           +91.8        0        n/a     n/a       12,119     
``cts``, macros on M4 tracks    e0c505f  clock tree -180.9         -7.0         -34,890  -20.0   n/a       n/a        
``route``, global route         e0c505f  global rt. -220.8         -13.1        -58,660  met f   0         13,882     
``place``, ports buffered       71e718a  placement  -29.9          +23.4        -393     n/a     n/a       12,201     
``cts``, ICGx5 clones           4b3c8d0  clock tree -123.4         -82.3        -16,580  -15.5   n/a       n/a        12,077 / 797 / 4,390
``route``, global, three modes  3da1574  global rt. -143.6         -76.9        -27,826  met     0         n/a        
``finish``, routed, extracted   3da1574  routed     -129.2         -31.2        -21,522  -24.8   0         13,966     
``cts``, setup repair in tree   2ddd66e  clock tree -34.9          -60.3        -2,965   +1.6    n/a       n/a        10,493 / 124 / 2,657
``route``, global route         2ddd66e  global rt. -72.0          -54.9        -8,570   -4.2    0         n/a        
``signoff``, routed, extracted  2ddd66e  routed     -68.8          -15.5        -6,354   -22.0   0         13,872     
``cts``, scripted leaf level    afd90eb  clock tree -52.6          +62.9        -1,305   +1.6    n/a       n/a        12,729 / 440 / 27
``route``, global route         afd90eb  global rt. -45.2          met          -923     -7.2 f  0         n/a        1 / 312 / 117
``finish``, routed, extracted   afd90eb  routed     -59.9          met          -1,865   -10.7   0         14,076     
``cts``, scripted tree          f8a77b2  clock tree -24.1          +105.6       -256     +8.0    n/a       n/a        3,897 / 226 / 74
``route``, global route         f8a77b2  global rt. -59.7          +82.2        -2,567   met     0         n/a        204 / 89 / 10
``finish``, routed, extracted   f8a77b2  routed     -67.1          +58.2        -4,664   -4.6    0         13,224     
``cts``, depth fixes, two steps 2db7e0e  clock tree +6.5           +18.5        0        +8.0    n/a       n/a        4,309 / 6 / 37
``route``, global route         2db7e0e  global rt. -25.7          -4.8         -1,059   +7.6    0         n/a        133 / 53 / 9
``signoff``, ECO in three modes 2db7e0e  routed     +0.5           +16.8        0        -15.9 s 0         13,190     4 / 0 / 2
``signoff``, release 1.0        9a5e280  routed     -0.5           +16.3        -0.5     +1.4    0         13,194     25 / 3 / 36
``signoff``, ECO split, margin  4919e39  routed     +3.6           +16.4        0        +1.4    0         13,196     25 / 0 / 36
``signoff``, release 1.1        58c6367  routed     +3.6           +16.4        0        +1.4    0         13,196     25 / 0 / 36
``place``, scan_en tree         a7ea135  placement  +0.1           +4.3         0        n/a     n/a       12,240
``cts``, scan_en tree           a7ea135  clock tree +6.3           +15.1        0        -14.8   n/a       n/a        4,608 / 3 / 45
``cts``, spares clustered       99f053a  clock tree -4.6           +17.6        -31      +7.8    n/a       n/a        4,403 / 4 / 82
``cts``, spares on leaves       ed53d77  clock tree +4.8           +19.6        0        +7.2    n/a       n/a        4,305 / 9 / 36
``route``, global, spares       ed53d77  global rt. -35.1          -2.7         -1,708   +8.0    0         n/a        155 / 34 / 10
``place``, RTL fixes            2ed0059  placement  -9.0           +55.6        -34.2    n/a     n/a       12,665
``cts``, RTL fixes              2ed0059  clock tree +6.0           +18.6        0        +8.0    n/a       n/a        4,508 / 16 / 44
``route``, global, RTL fixes    2ed0059  global rt. -22.4          -6.8         -314     +8.0    0         n/a        117 / 23 / 10
``signoff``, release 1.2        df68b70  routed     +13.3          +90.5        0        +2.1 s  0         13,617     2 / 0 / 14
=============================== ======== ========== ============== ============ ======== ======= ========= ========== ======================

"Hold buffers" counts the buffers that the hold repairs of the func, capture and shift sessions
inserted at that stage. "f" marks a hold figure of the func mode alone, where the other modes were not timed at that
stage. "s" marks the sign-off's figure where it is worse than the flow's (shift at FF; the flow read +0.9 ps, and +2.9 ps for release 1.2).
The ``signoff`` rows of 2db7e0e, 9a5e280, 4919e39 and 58c6367 give slack after the ECO stage, whose hold buffers they count; before the ECO the routed mclk slack was
-43.3 ps in each. The release run's tree and global-route stages gave the databases of 2db7e0e byte for byte, and the run of 4919e39
took them, and the routed database, from the release run's build folder. Release 1.1 built the layout of 4919e39 from an
empty build folder, with the same figures throughout; its stage times and memory are in runs/signoff.rst.
The row of release 1.2 also gives slack after the ECO stage (-37.5 ps routed before it); its tree and global-route
stages are those of the three "RTL fixes" rows, database for database.
runs/clock_tree.rst gives the clock tree runs and their figures, and runs/spares.rst the runs
with spare cells, whose tree and global-route stages ran with two threads. The two ``scan_en`` tree rows
read hold as the stage reports now do, with the constraints read after the parasitics. The
release 1.1 run's tree stage reads -14.7 ps that way, on the same scan-in paths (Scan enable
runs). The scan_en and spare rows each carry one change of the next base layer alone. The three
"RTL fixes" rows are the first layout of the RTL with the fixes of runs/rtl_fixes.rst, with
all the next base layers (runs/routing.rst, The first layout of the fixed RTL).

A star means the run used that commit's RTL with flow scripts and constraints that were
committed later (in b33b837), so it cannot be repeated exactly from the history. DRC counts and global-route
overflow appear once the design is routed. runs/cell_counts.rst has the cell counts by unit and
the choice of the command queue depth. runs/placement.rst gives the causes and fixes between
the placement runs.

RTL freeze is declared at commit 71e718a, the last RTL change (the tag entry's constant bits,
called for by the sign-off rtl check). Later RTL changes need a reason from a report, a review
or a failing test. The three fixes after release 1.1 (a9174e9, 0d7dd23, 48ea70e) each came with
a test that fails on the RTL before them (runs/rtl_fixes.rst).
