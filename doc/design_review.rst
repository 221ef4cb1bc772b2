=============
Design review
=============

The architecture plan was reviewed against the statement of work before design work began. Each
finding below came with a failing case, and the plan and the specification now carry its fix.
A second review of the plan added six cases (S1 to S6), and one more case (A1) came up while the
specification was written. Two cases came from the routed layout: L1 has a decision rather than
a fix (the layout of release 1.2 meets its limit), and L2 is fixed in the capture
constraints. Three faults (R1 to R3) were found in the RTL after
release 1.1.

The RTL is now written and carries every RTL fix below. The two Murphi models have been run, and
their findings and counterexamples are in the last section. All twelve testbench runs pass under
``signoff run signoff/doradito.toml --only lock,design,bench`` on commit 3daedb9, and the last
column names the run and step that covers each case. A step is named by the label it passes to
``settle_traffic``, which the failure messages repeat, or by its task. The RTL assertions are
evaluated in every run, and a failing one fails the run. Where a run covers a case only in part,
the entry says what is missing.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row-hit RD to bank 3 is picked in cycle t, and bank 7's RD, qualified only by its
       registered bank-ready bit, is picked in t + 1. The two BL8 bursts overlap on the data
       bus. ACT pairs break ``t_rrd`` the same way.
     - high
     - The pick is also qualified by registered channel timers (column spacing, ``t_rrd``,
       ``t_faw``, turnarounds) and by the command class picked in the last cycle. The queue
       depth is 24, and the pick loop's timing was checked at placement, where mclk misses by at most 5.3 ps with ideal clocks.
     - Passes. The DRAM model checks every command of every run except ``test=occ`` against the bank
       and channel rules (column spacing, ``t_rrd``, ``t_faw``, turnarounds). The case is driven by
       step "read stream" of ``test=workload`` (row-hit reads across the 16 banks) and step
       "activates across banks" of ``test=dram_timing``.
   * - R2
     - Write W to an invalid line of a present sector enters P0 in cycle 0 and read R to the
       same line in cycle 1. R reads the old state row in cycle 2, before W's update has a P0
       slot, misses and returns memory's copy after W was acknowledged. A write stream into one
       sector also replays every line and falls to about 100 lines per kcycle.
     - high
     - A pending-update table holds every tag and state update from P3 until its macro write.
       P2 takes the newest pending row of the set, and updates to one row merge.
     - Pipeline model passes and finds PL1, PL2, PL3 and PL8 when planted. The bench passes in
       ``test=collisions``, step "write then read" (one line written and read 0 to 6 uclk cycles
       apart, for a present line, an absent line of a present sector and an absent sector) and step
       "writes to one state row". The write stream of ``test=workload`` gives at least 500 lines per
       kcycle, because ``dram_lines_per_kcycle`` 500 is the lower of its two figures.
   * - R3
     - Sixteen writes and sixteen fills arrive together within message credits, 64 beats in 32
       uclk cycles, but the inbound register files take one beat a cycle. Half the beats have
       nowhere to go.
     - high
     - Credits count beats of a four-beat FIFO per inbound channel, and the single write port
       alternates between the FIFOs. A request leaves its FIFO only with a header entry and a
       write slot free.
     - Partly. ``test=saturate`` passes with both inbound channels loaded (two read misses per
       write, fills after 4 to 12 uclk cycles). Every read and the final read-back are checked, and
       the mesh model fails a credit returned beyond four beats. No check confirms that both
       channels were full at once.
   * - R4
     - Write A waits in slot 0 behind a miss while writes in slots 1 to 15 complete. A returned
       count of 15 lets a ring pointer hand slot 0 to a new write, which overwrites A's data.
     - high
     - Free lists on the allocating side, and freed slot numbers returned through asynchronous
       FIFOs (``wfree``, ``ofree``), never as a count. The FIFOs are in the RTL top.
     - Passes in ``test=collisions``, step "write held behind a miss". The held write waits for a
       fill delayed by 1,500 uclk cycles while 60 later writes reuse the slots, and every line is
       read back.
   * - R5
     - Read R hits clean line k of sector V. Write X to line k of an absent sector picks V as
       victim from RRIP state read before R's promotion. X's WR to the same bank, row and
       column is eligible at once and overtakes R while R waits on a turnaround. R returns X's
       data.
     - high
     - Commands to one DRAM location keep their queue order, and a way with a miss outstanding
       or a queued command is never a victim (scheduler probe).
     - Pipeline model passes and finds PL4 when planted. The bench passes in ``test=collisions``,
       step "victim with a queued read". Only the victim way is allowed, a write is sent ahead of R
       to set up a turnaround, and X follows R by 0 to 8 uclk cycles.
   * - R6
     - A ``uclk_rst_n`` pulse frees every write slot in uclk while a write still sits in slot 5
       in mclk, and a new write overwrites it. After an ``mclk_rst_n`` alone, a fill owed for
       miss id 3 arrives after the sweep and is taken by a new miss with id 3.
     - high
     - Either fast reset resets the transaction state of both domains. The link logic is reset
       by ``uclk_rst_n`` alone, as is the mesh stop. A pending-fill mask discards fills owed
       from before a reset and keeps their ids out of use (settled further in S4). The
       synchronizer structure is in the RTL top.
     - Message model passes with one reset of each kind and finds MS1 when planted. The bench covers
       it in part. ``test=resets`` passes each reset alone in mid-traffic with fills owed
       (``reset_in_traffic``), ``mclk_rst_n`` alone at 40 consecutive uclk offsets into a crossing
       write and read miss, and ``uclk_rst_n`` alone at one offset in each four (``sweep_step``). A
       first access follows every reset. ``test=reset_min`` passes with seeds 1 and 2. The late fill
       after ``mclk_rst_n`` alone is never produced (see MS1).
   * - R7
     - Two bits of way 2's entry in set 100 are flipped. Every lookup of set 100 is squashed to
       wait for a correction that never comes, and requests to the set never finish.
     - high
     - One correction replay per lookup. An uncorrectable entry, or one still wrong after the
       replay, is written invalid with a correct code, counted and flagged. Its sector's dirty
       lines are lost, and the specification says so.
     - Passes in ``test=errors``, steps "lookup of a corrected tag" (single error) and "lookup of an
       uncorrectable tag" (double error in the way of a dirty line). The read completes, the
       sector's lines fall back to memory's copy, and the counters, ``STATUS`` and ``err_irq`` are
       checked. A tag still wrong after the replay (a stuck bit) is never injected.
   * - R8
     - ``scan_en`` may change anywhere in tclk's high phase. A mux selected by ``scan_en``
       switches from the closed fast gate to a high tclk and gives every fast flop an extra
       edge, and a fast gate with SE on ``scan_en`` lets a part pulse through.
     - high
     - The test path is the OR of a tclk gate enabled by ``scan_en`` and a fast gate enabled by
       the pulse counter with SE tied low, chosen against the functional path by
       ``test_mode``. This is in the RTL (``dllc_occ``).
     - Partly. ``test=occ`` passes on the RTL with one and two pulses. Each capture is checked
       against the shift-mode trace of uclk and of mclk, and an output may move only on fast edge
       F5 to F6 (F7 for two pulses) after T0. The fall of ``scan_en`` is swept from 0.5 to 4.5 ns
       after a rising tclk edge in 0.5 ns steps, and its rise over the same offsets after T1 or
       T2 (``sweep_point``), in nine credit captures and 18 captures ahead of the PREA for each
       pulse count. The netlist pulse simulation (``make sim-occ``) has run on the routed
       netlist with extracted delays (and before that on the clock tree database), sweeping
       ``scan_en`` over the tclk high phase in 50 ps steps: pulse counts, edge spacing and the
       return to tclk pass at every observed leaf. On the layout of release 1.2 each capture
       pulse's high and low phases equal the functional clock's at the same leaf.
   * - R9
     - The DRAM read of a dirty victim line has an uncorrectable word, and the write-back goes
       out as good data. A fill with poison is written to DRAM with a fresh code, and a later
       hit returns it clean.
     - high
     - ``mesh_mrq`` carries poison, and a poisoned line is written to DRAM with check bits 0
       and 1 of every word inverted.
     - Passes in ``test=errors``, steps "eviction of an uncorrectable dirty line" (the write-back
       must carry poison) and "poisoned fill" with "reads of a line stored poisoned" (every later
       read returns poison). The DRAM model checks that a poisoned line is stored with check bits 0
       and 1 of every word inverted.
   * - R10
     - Six 16.72 um macro columns, two 15 um channels and a 42 um center column make 172.3 um
       against a 172.0 um core, or 169.5 um with 10% fewer cells. A 15 um channel inside 2 um
       halos leaves 11 um rows, which get no taps.
     - high
     - 18 um channels (14 um rows inside the halos), and the center column takes the rest,
       33.2 um at the smallest core. Every macro's pins face open rows.
     - Not a bench item. ``make check-floorplan`` in CI checks channel widths, halos, orientation,
       pins, scan chains and layers, and ``make check-floorplan-selftest`` shows each check failing
       on a damaged database. The early sign-off run passes its tap rule.
   * - R11
     - With eligibility prepared a cycle ahead, a command inserted in P4 (cycle 4) can first be
       picked in cycle 6 and reaches the PHY in cycle 7.
     - low
     - A new entry's eligibility is computed in P4 with its insertion, so tag check to command
       stays at six cycles against the limit of eight.
     - Partly. The RTL assertion ``tag_to_queue`` (four cycles from P0 to queue insertion) holds in
       every run. Nothing checks the two cycles from insertion to the DFI command, and
       ``test=basic`` does not measure them.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Write W0 to line 0 has posted its state update. W1 to line 1 of the same sector takes
       P0 in cycle 9 and reads the old row in cycle 10, while W0's update takes P0. The table
       entry ends with the macro write at the edge into cycle 11, so W1 in P2 finds neither.
       W1 writes the row back with line 0 clean, and a later eviction drops W0's acknowledged
       data.
     - high
     - A pending entry stays visible to P2 through the cycle after its own P0 slot, and an
       update that arrives after its entry has taken P0 opens a new entry.
     - Pipeline model finds this as PL1 when planted. The bench passes in ``test=collisions``, step
       "writes to one state row". Lines 0 and 1 are clean in the only allowed way, the writes are 0
       to 10 uclk cycles apart and the sector is then evicted. Both lines must be written back once
       and read back with their new data.
   * - S2
     - Way 5 holds sector X with dirty line L, and way 2's entry has a double error. A read of
       L matches way 5, but treating the whole lookup as a miss fetches a stale L from memory
       and allocates X a second time. A stuck bit does this on every lookup of the set.
     - high
     - Only the faulty way leaves the match. The other seven ways decide hit or miss as usual.
     - Passes in ``test=errors``, step "hit beside an uncorrectable way". The double error is in a
       way other than L's, and the read must return L's data, which memory does not hold. A stuck
       tag bit is not modelled.
   * - S3
     - ``mclk_rst_n`` alone hits after beat 0 of a write-back has left. Beat 1 never comes, and
       the mesh stop, not reset, takes the first beat of the next message as the old beat 1.
       Inbound, beat 1 of a half-taken write is later passed on as the start of a request.
     - high
     - Message framing sits in the link logic, outside the transaction reset. A started
       outbound message is finished with beat 1 poisoned, and the rest of a started inbound
       message is discarded up to ``last``. The link reset is separate in the RTL top.
     - Passes in ``test=resets``. ``mclk_rst_n`` alone cuts outbound read data and a write-back
       between their beats (``cut_outbound``, beat 1 must be poisoned and zero) and an inbound
       write (``cut_inbound``). Steps "fill cut by mclk_rst_n, beat 1 right after" and "fill cut
       by mclk_rst_n, beat 1 after ready" (``cut_fill``) reset once the slice has taken beat 0 of
       a fill. Beat 1 follows a uclk cycle after the reset or after ready, and must be discarded
       with its credit. While it is owed, exactly 15 of 16 held read misses may go out.
   * - S4
     - Fill 5 is half received when ``uclk_rst_n`` alone hits. The mesh stop forgets it, the
       mask keeps id 5 forever, and sixteen such losses hang every miss. Conversely, both
       resets together clear the mask while memory still owes fill 5, and a new miss with id 5
       takes the old data.
     - high
     - The mesh stop discards this slice's reads and fills during ``uclk_rst_n``, whose minimum
       length covers the longest memory read (2 us assumed, to be confirmed by the
       integrator). Every ``uclk_rst_n`` clears the mask, and ``mclk_rst_n`` alone sets it.
     - Message model finds the second half as MS2 when planted. Passes in ``test=resets``, step
       "fill cut by uclk_rst_n" (``cut_fill_by_link_reset``). ``uclk_rst_n`` alone comes once the
       slice has taken beat 0 of a fill, and then 16 read misses with their fills held back must
       all be in flight at once and complete (``hold_misses``). ``reset_in_traffic``,
       ``sweep_step`` and ``test=reset_min`` also pass ``uclk_rst_n`` in mid-traffic. The mesh
       model drops owed fills at ``uclk_rst_n``, as the fix assumes. The second half is covered
       under MS2.
   * - S5
     - In shift mode ``scan_en`` may take about 4.7 ns to reach the last SE pin, but the uclk
       controller, started by the fall of ``scan_en``, pulses about 2.7 ns later, so some flops
       capture scan data. Capture mode fixes ``scan_en`` at 0 and cannot see it. A fall early in
       tclk's high phase also keeps the tclk gate high for up to 5 ns over the fast pulses.
     - high
     - Both counters start from ``scan_en`` sampled low by the next rising tclk edge, when SE
       has settled and the tclk gate is closed, and ``scan_en`` stays low until the pulses end.
       This is in the RTL (``dllc_occ``).
     - Partly. In ``test=occ`` (see R8) ``scan_en`` falls at nine points 0.5 ns apart across tclk's
       high phase, stays low at T0 and T1, and each capture must add exactly one or two fast edges.
       The SE delay cannot show in the RTL. The netlist pulse simulation on the routed netlist
       with extracted delays passes on counts and edges (see R8).
   * - S6
     - Bank 3 has row 17 open when ``mclk_rst_n`` alone hits. The DRAM keeps the row open, but
       the scheduler restarts idle and activates row 40 in bank 3 with no precharge. A bench
       whose DRAM model resets with the slice does not notice.
     - high
     - After every transaction reset the scheduler waits out the longest bank timing, issues
       PREA, and only then allows ACT.
     - Passes in ``test=resets`` (``reset_in_data_phase``, ``mclk_rst_n`` alone 0 to 3 mclk cycles
       after a WR or RD, so a bank is open) and in the reset step of ``test=dram_timing``. The DRAM
       model keeps its banks across resets and fails a command before PREA, a PREA inside ``t_ras``,
       ``t_rtp`` or write recovery, and an ACT to an open bank.

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Dirty line L is evicted and its write-back waits in ``wbh`` for ``mesh_mrq`` credits. A
       read of L then misses and pushes a memory read into ``mrqh``. If the uclk side takes
       ``mrqh`` first, memory answers the read before it has the write-back, and the read
       returns stale data.
     - high
     - The uclk side gives ``wbh`` strict priority over ``mrqh``, and the eviction ends only
       when every write-back has left the link (MS3), so a read of L cannot be queued before
       L's write-back is gone. The mesh and memory keep the order of ``mesh_mrq`` messages to
       one line.
     - Message model passes and finds MS3 when planted. The bench passes in ``test=evict``, step
       "requests during an eviction". A 32-line dirty sector is evicted and its lines are read and
       written at once, while its 64 write-back beats queue for the link. The memory model answers
       each read with what it holds when the read arrives. Credits are not held back.


Found in the layout
===================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - L1
     - The mclk tree from the pin at the middle of the south edge reaches its latest register at
       358.7 ps at SS with the 5% late derate (layout of commit 4919e39), over the 350 ps
       insertion limit. The trunk takes three buffers and 138 um (89 ps) to the middle of the
       sinks, and ten cells stand between the pin and every register. Five tree structures
       missed the limit.
     - medium
     - The pin stays at the middle of the south edge. mclk belongs to the PHY interface on that
       edge; on the east or west edge the chip would carry it about 145 um from the PHY and add
       to the DFI paths' PHY-to-register latency what the block saves, a cost that the block's
       port budgets, counted from its mean register arrival, cannot show. A layout with the pin
       on the east edge read 305.8 ps, and was not taken. The check keeps the derate, and
       the integration notes tell the chip's clock tree to allow for the measured insertion. A sixth tree structure, every clock net above the leaves
       on M6 and M7, read 353.4 ps against 353.3 ps on the first placement with spare cells,
       with more skew, and was not taken.
     - ``make check-clock-tree`` failed on this row alone in release 1.1 and passes in release
       1.2: 349.0 ps at SS in func and 349.1 ps in capture, skew 72.5 ps, 0.9 ps inside the limit
       with no traced cause for the change. The slice specification (Clock tree budget) and the
       clock tree runs give the figures.
   * - L2
     - Each controller's root mux (AO22) takes its enable on A2 from a latch that is open while
       the fast clock is low, so the enable must change only after A1 has fallen and settle
       before A1 rises. OpenSTA infers no clock gating check on an AO22, so no mode timed that
       margin (about 41 ps at SS and 20 ps at FF after the fall); it held only because the tree
       stage places the controller's cells together at the clock pin.
     - medium
     - Capture times it: data checks from A1 to A2 of each root mux, hold against the falling
       edge and setup against the next rise, at every corner (the capture constraints, Root
       mux enables). ``make check-latch`` reads the same margins and also fails an enable
       launched on the rising edge, which the data checks pass.
     - Passes on the release 1.1 layout: hold +10.6 ps at worst (uclk, FF), setup +346.4 ps;
       sign-off's slack check reads the same figures. Passes on the release 1.2 layout: hold
       +10.0 ps at worst (mclk, FF), setup +345.9 ps (uclk, SS). ``make check-latch-selftest`` fails on
       three damaged copies (late, early and inverted latch). No flow stage has timed the
       checks yet.

Found in the RTL after release 1.1
==================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scheduler takes the oldest eligible command, and younger commands keep reloading the
       turnaround and precharge timers that the oldest waits on. A write behind a read stream
       waits for a forced refresh (about 24 us), a read behind a write stream and a conflicting
       write sees its row activated and precharged again and again, and with ``t_rcd`` = 20 and
       ``t_ras`` = 4 the read is never answered.
     - high
     - An entry that has been the oldest for 64 cycles outside refresh gets the pick alone, and
       hits queued before a bank's conflict keep the row open (slice specification,
       Scheduler).
     - ``test=dram_timing``, the three starvation steps: each fails on the RTL of release 1.1
       and passes now (Runs, RTL fixes after release 1.1).
   * - R2
     - A lookup that reads its set's RRIP field before the P4 writes of up to four passes ahead
       of it writes their ways back with the old RRPVs. After eight back-to-back hits to one set
       a new sector evicts way 1 to 7 instead of way 0 in about one round in five.
     - medium
     - Each lookup starts from the newest field of its set (slice specification, Pending-update
       table).
     - ``test=evict``, the RRIP step (32 rounds): fails on the RTL of release 1.1 in 14 to 24
       rounds, passes now.
   * - R3
     - The reset synchronizers clear their outputs asynchronously, and the outputs enter the
       synchronous logic as data, so a reset near a clock edge reaches each flop through its own
       path. A credit counter can land on 7 or 0, a memory read can leave without its
       outstanding bit, and the DFI command's bits can split into an illegal command.
     - high
     - A registered output stage in every synchronizer, so each domain takes the reset at one
       edge (slice specification, Resets).
     - ``make check-resets``: the structural check fails on the RTL of release 1.1 (659 uses of
       a reset outside clear pins and synchronizer stages) and passes now, and its unit bench
       fails when the output changes between clock edges. No zero-delay run can show the fault.

Model findings
==============

The models are described in "Protocol and pipeline models" (``model/README.rst``), and both
ran to completion with rumur 2025.02.02 on four threads:

==========  ==========  ==========  ==============
Model       States      Time        Result
==========  ==========  ==========  ==============
messages    5,428,396   97 s        No error found
pipeline    22,614,382  115 s       No error found
==========  ==========  ==========  ==============

Every planted fault (the ``Bug`` constant of each model) ends in a counterexample. A pass
covers only what the model contains:

* The message model has one requester with two ids, two lines in one set of one way, one line a
  sector, two miss ids and a memory that answers in order. It allows at most one ``mclk_rst_n``
  alone and one ``uclk_rst_n``, and both together behave as ``uclk_rst_n``. It leaves out beats
  within credit, the hclk domain, the configuration, the DRAM and data ECC. ``wbh`` and ``mrqh``
  are separate queues with no priority between them.
* The pipeline model has one set with two ways, three sectors of two lines and at most two
  requests. It leaves out more than one set, ``WAY_MASK``, DRAM timing, data ECC, stuck tag
  bits, write-ack and outbound-slot admission, and resets. RRIP is a free choice among the
  eligible ways. An eviction queues its write-backs in its own P4, with no eviction engine.

The RTL follows the decisions listed in the model README except in four places, which the
models therefore do not cover:

* The models forward a row formed in P3 to the lookup in P2 in the same cycle. The RTL instead
  lets P3 take the state row posted by the pass in P4, and replays a lookup whose set had a tag
  row posted by that pass (PL8 is the case to test).
* The README asks for three pending entries for each row in flight. The RTL has a four-entry
  table shared by all rows, checks room in P3 and replays a pass without room.
* The README admits a pass with two free queue entries for it and for each pass ahead. The RTL
  counts one entry a pass, because a pass queues at most one command, and counts the eviction
  engines' remaining lines separately.
* The README answers a fill whose way a tag error has written invalid without writing DRAM. The
  RTL still issues ``WRITE_FILL``, which is the only command that answers the read.

Each counterexample is matched to a bench step below. The bench cannot place a request in a given
P0 cycle, so the race steps sweep the spacing of their requests at the mesh port in uclk cycles
(0 to 6 for a write and a read, 0 to 10 for two writes, 0 to 8 for the victim race), and the
victim way is forced with ``WAY_MASK``. The bench does not record which P0 spacings a sweep
reached. Cycle numbers in the model README count from the first request's P0.

.. list-table::
   :header-rows: 1
   :widths: 6 40 20 34

   * - No.
     - Counterexample
     - In the RTL
     - Bench case
   * - MS1
     - Messages ``Bug 1``, no pending-fill mask. A fill owed from before ``mclk_rst_n`` alone
       arrives after the sweep and is taken as the fill of a new miss with the same id.
     - mask set by the transaction reset, masked ids never allocated
     - Partly. ``test=resets`` leaves fills owed at ``mclk_rst_n`` alone, and the mesh model fails a
       miss id reused while its fill is owed. Every fill comes back within about 400 uclk cycles of
       its request, inside the 512-cycle sweep, so no old fill arrives after ready.
   * - MS2
     - Messages ``Bug 2``, mask kept over ``uclk_rst_n``. The mesh stop drops a masked fill and
       its id is never freed.
     - every ``uclk_rst_n`` clears the mask
     - Passes in ``test=resets``, step "fills owed across mclk_rst_n and then uclk_rst_n"
       (``owed_fills_across_resets``). Three fills are held back over ``mclk_rst_n`` alone, and
       after ready exactly 13 of 14 held read misses may go out. ``uclk_rst_n`` alone follows
       while the three are still owed, and then 16 held misses must all be in flight and
       complete.
   * - MS3
     - Messages ``Bug 3``, eviction ended at read-out. A's write-back waits in ``wbh`` while a
       later read of A misses and its memory read leaves first. Memory returns the old A.
     - eviction ends when every write-back slot is back on ``ofree``
     - Passes in ``test=evict``, step "requests during an eviction" (see A1), without held credits.
   * - MS4
     - Messages ``Bug 4``, eviction never ended. No request can move after the write-back.
     - eviction ends on the last returned slot
     - Passes in ``test=evict``, steps "requests during an eviction" and "back-to-back evictions".
       Every step must finish within the 40 us bound of ``settle_traffic``.
   * - PL1
     - Pipeline ``Bug 1``, entry visible only until its macro write. W1 misses W0's new sector,
       allocates it a second time and W0's acknowledged line is lost.
     - entry visible through the cycle after its P0 slot
     - Partly. The S1 form, with the sector present in the only allowed way, passes in
       ``test=collisions``, step "writes to one state row". No step has S absent with two invalid
       ways, which only the random traffic can produce.
   * - PL2
     - Pipeline ``Bug 2``, update merged into an entry past P0. W1's data reaches DRAM but its
       line stays invalid.
     - a new entry is opened
     - Passes in ``test=collisions``, step "new sector beside a sector with no valid line" (0 to 6
       uclk cycles apart). A read allocates way 0 of a fresh set and its fill is held back, a
       write to an absent sector takes way 1, and a write to another line of the way 0 sector
       follows. Both ways share one state row, and both lines must read back.
   * - PL3
     - Pipeline ``Bug 3``, no pending row forwarded. R hits the old sector in a way that W has
       just taken and returns W's data.
     - pending rows forwarded in P2
     - Passes in ``test=collisions``, step "old sector read behind a write to its way" (0 to 6
       uclk cycles apart). With one way allowed, a write to an absent sector replaces the clean
       sector in it, and a read of the old sector's line in the same column follows. The read must
       return memory's copy, never the write's data.
   * - PL4
     - Pipeline ``Bug 4``, queue ordered by line address. W's write to the victim way issues
       ahead of R's queued read of the same column.
     - queue order by bank, row and column
     - Passes in ``test=collisions``, step "victim with a queued read" (see R5), with W 0 to 8 uclk
       cycles after R.
   * - PL5
     - Pipeline ``Bug 5``, an uncorrectable tag turns a hit into a miss and S0 ends up in two
       ways.
     - only the faulty way leaves the match
     - Passes in ``test=errors``, step "hit beside an uncorrectable way" (see S2). The faulty way is
       any way other than S0's.
   * - PL6
     - Pipeline ``Bug 6``, a double-bit tag error replayed without limit.
     - invalidated in the same pass
     - Passes in ``test=errors``, step "lookup of an uncorrectable tag". The read must finish within
       the bound of ``settle_traffic`` and return memory's copy.
   * - PL7
     - Pipeline ``Bug 7``, replay released at P0. R overtakes W, which is replaying after a
       single-bit correction, and returns the old data.
     - entry kept until the replay completes in P3
     - Passes in ``test=errors``, step "read behind a write that meets a tag error" (0 to 5 uclk
       cycles apart). Each round arms a single tag error, allocates a sector by a write, and sends a
       write and then a read of the allocated line or of an invalid line of the sector. The write
       is squashed and replays, and the read must return its data.
   * - PL8
     - Pipeline ``Bug 8``, the ``Bug 3`` sequence with only registered table entries seen in
       P2. R in P2 misses the row W forms in P3.
     - P3 takes the row of the pass in P4, tag rows replay the lookup (not model-checked)
     - Passes with the step of PL3. A copy of the RTL that prints this squash, run with seeds 1
       to 3, showed the read one cycle behind the write in P3 at gaps of 0 to 2 or 0 to 3 uclk
       cycles. The bench itself does not record it.
