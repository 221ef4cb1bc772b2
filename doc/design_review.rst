=============
Design review
=============

The architecture plan was reviewed against the statement of work before design work began. Each
finding below came with a failing case, and the plan and the specification now carry its fix.
A second review of the plan added six cases (S1 to S6), and one more case (A1) came up while the
specification was written.

None of the testbench runs or models named here exist yet, so every entry in the last column is
planned. Where the fix is already in the RTL, the table says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
       ``t_faw``, turnarounds) and by the command class picked in the last cycle. Timing is
       closed at depth 48.
     - Planned: the bench's DRAM checker in every run, across the channel as well as per bank,
       ``test=dram_timing``, ``test=workload``.
   * - R2
     - Write W to an invalid line of a present sector enters P0 in cycle 0 and read R to the
       same line in cycle 1. R reads the old state row in cycle 2, before W's update has a P0
       slot, misses and returns memory's copy after W was acknowledged. A write stream into one
       sector also replays every line and falls to about 100 lines per kcycle.
     - high
     - A pending-update table holds every tag and state update from P3 until its macro write.
       P2 takes the newest pending row of the set, and updates to one row merge.
     - Planned: pipeline model, ``test=collisions`` (write then read of one line in
       consecutive cycles, two writes to one state row back to back), write window of
       ``test=workload``.
   * - R3
     - Sixteen writes and sixteen fills arrive together within message credits, 64 beats in 32
       uclk cycles, but the inbound register files take one beat a cycle. Half the beats have
       nowhere to go.
     - high
     - Credits count beats of a four-beat FIFO per inbound channel, and the single write port
       alternates between the FIFOs. A request leaves its FIFO only with a header entry and a
       write slot free.
     - Planned: ``test=saturate`` with both inbound channels full, whose mesh model asserts
       that no beat is sent without a credit and checks every line.
   * - R4
     - Write A waits in slot 0 behind a miss while writes in slots 1 to 15 complete. A returned
       count of 15 lets a ring pointer hand slot 0 to a new write, which overwrites A's data.
     - high
     - Free lists on the allocating side, and freed slot numbers returned through asynchronous
       FIFOs (``wfree``, ``ofree``), never as a count. The FIFOs are in the RTL top.
     - Planned: ``test=collisions`` (a write held behind a miss while later writes complete,
       data checked).
   * - R5
     - Read R hits clean line k of sector V. Write X to line k of an absent sector picks V as
       victim from RRIP state read before R's promotion. X's WR to the same bank, row and
       column is eligible at once and overtakes R while R waits on a turnaround. R returns X's
       data.
     - high
     - Commands to one DRAM location keep their queue order, and a way with a miss outstanding
       or a queued command is never a victim (scheduler probe).
     - Planned: message and pipeline models, ``test=evict`` built on this sequence.
   * - R6
     - A ``uclk_rst_n`` pulse frees every write slot in uclk while a write still sits in slot 5
       in mclk, and a new write overwrites it. After an ``mclk_rst_n`` alone, a fill owed for
       miss id 3 arrives after the sweep and is taken by a new miss with id 3.
     - high
     - Either fast reset resets the transaction state of both domains. The link logic is reset
       by ``uclk_rst_n`` alone, as is the mesh stop. A pending-fill mask discards fills owed
       from before a reset and keeps their ids out of use (settled further in S4). The
       synchronizer structure is in the RTL top.
     - Planned: message model with a reset of each domain, ``test=resets`` (each reset alone
       in mid-traffic, in each cycle of a crossing transfer, with a fill in flight, first
       access after release), ``test=reset_min``.
   * - R7
     - Two bits of way 2's entry in set 100 are flipped. Every lookup of set 100 is squashed to
       wait for a correction that never comes, and requests to the set never finish.
     - high
     - One correction replay per lookup. An uncorrectable entry, or one still wrong after the
       replay, is written invalid with a correct code, counted and flagged. Its sector's dirty
       lines are lost, and the specification says so.
     - Planned: ``test=errors`` with single and double tag errors injected through
       ``ERR_INJECT``.
   * - R8
     - ``scan_en`` may change anywhere in tclk's high phase. A mux selected by ``scan_en``
       switches from the closed fast gate to a high tclk and gives every fast flop an extra
       edge, and a fast gate with SE on ``scan_en`` lets a part pulse through.
     - high
     - The test path is the OR of a tclk gate enabled by ``scan_en`` and a fast gate enabled by
       the pulse counter with SE tied low, chosen against the functional path by
       ``test_mode``. This is in the RTL (``dllc_occ``).
     - Planned: ``test=occ`` on the RTL, pulse simulation of each controller in the routed
       netlist with ``scan_en`` falling anywhere in tclk's high phase.
   * - R9
     - The DRAM read of a dirty victim line has an uncorrectable word, and the write-back goes
       out as good data. A fill with poison is written to DRAM with a fresh code, and a later
       hit returns it clean.
     - high
     - ``mesh_mrq`` carries poison, and a poisoned line is written to DRAM with check bits 0
       and 1 of every word inverted.
     - Planned: ``test=errors`` (data double error on a dirty victim, poisoned fill, poison
       checked on the write-back and on the later response).
   * - R10
     - Six 16.72 um macro columns, two 15 um channels and a 42 um center column make 172.3 um
       against a 172.0 um core, or 169.5 um with 10% fewer cells. A 15 um channel inside 2 um
       halos leaves 11 um rows, which get no taps.
     - high
     - 18 um channels (14 um rows inside the halos), and the center column takes the rest,
       33.2 um at the smallest core. Every macro's pins face open rows.
     - Planned: CI floorplan check (row widths, orientation, taps), tap rule of the early
       sign-off run.
   * - R11
     - With eligibility prepared a cycle ahead, a command inserted in P4 (cycle 4) can first be
       picked in cycle 6 and reaches the PHY in cycle 7.
     - low
     - A new entry's eligibility is computed in P4 with its insertion, so tag check to command
       stays at six cycles against the limit of eight.
     - Planned: RTL assertion from P0 to the DFI command of an uncontended request,
       ``test=basic``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - Planned: pipeline model, ``test=collisions`` with this three-write sequence and an
       eviction of the sector.
   * - S2
     - Way 5 holds sector X with dirty line L, and way 2's entry has a double error. A read of
       L matches way 5, but treating the whole lookup as a miss fetches a stale L from memory
       and allocates X a second time. A stuck bit does this on every lookup of the set.
     - high
     - Only the faulty way leaves the match. The other seven ways decide hit or miss as usual.
     - Planned: ``test=errors`` with the double error in a way other than the addressed one,
       checking that the read hits (no memory read) and returns L's data.
   * - S3
     - ``mclk_rst_n`` alone hits after beat 0 of a write-back has left. Beat 1 never comes, and
       the mesh stop, not reset, takes the first beat of the next message as the old beat 1.
       Inbound, beat 1 of a half-taken write is later passed on as the start of a request.
     - high
     - Message framing sits in the link logic, outside the transaction reset. A started
       outbound message is finished with beat 1 poisoned, and the rest of a started inbound
       message is discarded up to ``last``. The link reset is separate in the RTL top.
     - Planned: ``test=resets`` with ``mclk_rst_n`` between the beats of each two-beat message,
       inbound and outbound.
   * - S4
     - Fill 5 is half received when ``uclk_rst_n`` alone hits. The mesh stop forgets it, the
       mask keeps id 5 forever, and sixteen such losses hang every miss. Conversely, both
       resets together clear the mask while memory still owes fill 5, and a new miss with id 5
       takes the old data.
     - high
     - The mesh stop discards this slice's reads and fills during ``uclk_rst_n``, whose minimum
       length covers the longest memory read (2 us assumed, to be confirmed by the
       integrator). Every ``uclk_rst_n`` clears the mask, and ``mclk_rst_n`` alone sets it.
     - Planned: message model, ``test=resets`` (repeated ``uclk_rst_n`` with fills in flight,
       then all 16 ids in use), ``test=reset_min``.
   * - S5
     - In shift mode ``scan_en`` may take about 4.7 ns to reach the last SE pin, but the uclk
       controller, started by the fall of ``scan_en``, pulses about 2.7 ns later, so some flops
       capture scan data. Capture mode fixes ``scan_en`` at 0 and cannot see it. A fall early in
       tclk's high phase also keeps the tclk gate high for up to 5 ns over the fast pulses.
     - high
     - Both counters start from ``scan_en`` sampled low by the next rising tclk edge, when SE
       has settled and the tclk gate is closed, and ``scan_en`` stays low until the pulses end.
       This is in the RTL (``dllc_occ``).
     - Planned: ``test=occ``, pulse simulation in the routed netlist with ``scan_en`` falling
       anywhere in tclk's high phase.
   * - S6
     - Bank 3 has row 17 open when ``mclk_rst_n`` alone hits. The DRAM keeps the row open, but
       the scheduler restarts idle and activates row 40 in bank 3 with no precharge. A bench
       whose DRAM model resets with the slice does not notice.
     - high
     - After every transaction reset the scheduler waits out the longest bank timing, issues
       PREA, and only then allows ACT.
     - Planned: ``test=resets`` and ``test=dram_timing`` with a DRAM model that keeps its
       state across the slice's resets.

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - The uclk side gives ``wbh`` strict priority over ``mrqh``. A read of L is pushed at
       least five mclk cycles after L's write-back, because requests to a set wait for its
       eviction, so the write-back is always seen first. The mesh and memory keep the order of
       ``mesh_mrq`` messages to one line.
     - Planned: ``test=evict`` with ``mesh_mrq`` credits held back during an eviction, then a
       read of an evicted line.
