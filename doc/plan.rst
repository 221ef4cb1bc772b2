============================
Doradito slice specification
============================

Doradito is one slice of a 128 MB memory-side cache that lives in a DRAM die stacked on the
compute die. The chip has 16 slices, and each one owns 8 MB of the stacked DRAM through its own
pseudo-channel. A slice takes 64-byte line reads and line writes from the mesh, looks up the
sector tag on die, and serves the line from the stacked DRAM. On a miss it fetches the line from
main memory over the mesh, and when it replaces a sector it writes the victim's dirty lines back
to main memory.

The block is one flat level named ``doradito`` in ASAP7, with 21 SRAM macros. The standard
cells were planned at 50,000, and the first synthesis came out higher (see Units). The main
clock ``mclk`` runs at 900 MHz, the mesh clock ``uclk`` at 1.1 GHz and the register port clock
``hclk`` at 250 MHz. All three are asynchronous to each other.

The ports, the register map and the outcome of every collision at the ports are specified in
the interface specification. This document covers the inside of the slice, its clocks, resets,
test structure and floorplan.


Operation
=========

The cache is 8-way set associative over 512 sets. Each way holds a 2 KB sector of 32 lines, with
one tag per sector and a valid and a dirty bit per line. A sector at (set, way) lives in one DRAM
row, and its 32 lines are that row's 32 columns, one BL8 burst each.

A read that hits a valid line queues a DRAM read. The line comes back through the DFI data path,
is checked and corrected, lands in an outbound buffer slot and goes out as a two-beat response
on ``mesh_rsp``. A write carries a full line. It lands in an inbound write slot in uclk, is
looked up in mclk, marks its line valid and dirty, queues a DRAM write and is acknowledged as
soon as it commits in P4. Writes never need a fetch, because every write covers the whole line.

A read of an invalid line in a present sector takes a miss id (0 to 15) and sends a one-beat
memory read on ``mesh_mrq``. The fill comes back on ``mesh_fill`` into the inbound fill slot that
belongs to that miss id. The fill then passes through the tag pipeline like a lookup: it marks
the line valid and clean and queues one command that writes the line to DRAM, copies it to an
outbound slot and answers the original read.

A request to an absent sector replaces a victim. Invalid ways are taken first, then the RRIP
choice. If the victim has dirty lines, one of two eviction engines reads each dirty line out of
DRAM into an outbound slot and sends it as a two-beat write-back. The victim's tag is written
invalid when the eviction starts, and every request to the set waits until the last write-back
has left on ``mesh_mrq``. The waiting request then finds an invalid way and allocates it. A
victim without dirty lines is overwritten at once.

Some examples with the default timing:

* A read of line 5 of sector 0x1234 in set 17 that is present in way 3 reads DRAM bank 1, row
  {3, 1} = 0x61, column 5.
* A stream of row-hit reads across banks issues one RD every two mclk cycles, which is one line
  per two cycles on the data bus (28.8 GB/s).
* A write to line 9 of an absent sector whose victim has 20 dirty lines waits until those 20
  lines have been read out of DRAM and have left as write-backs, then allocates the way and
  commits.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Clock
     - Contents
   * - ``doradito``
     - all
     - Top level. Clock controllers, hclk mux, reset synchronizers, the eight header and slot
       FIFOs, the eight line-data register files, the ready and fill-mask synchronizers.
   * - ``dllc_mesh_port``
     - uclk
     - The four mesh links with their boundary flops, input FIFOs (``dllc_mesh_in_fifo``),
       outbound links (``dllc_mesh_out_link``), credit counters and message framing. Write-slot
       free list, two-entry request header queue, write side of the inbound buffers, read side
       of the outbound buffers, outstanding-read set and pending-fill mask. Strict priority of
       write-backs over memory reads on ``mesh_mrq``.
   * - ``dllc_tag_pipe``
     - mclk
     - P0 to P4. Arbitration, the tag, state and RRIP arrays, the pending-update table
       (``dllc_tag_pending``), the replay queue (``dllc_tag_replay``), SEC-DED check and
       correction of the tag entries (``dllc_secded32_*``), eight comparators, way select, RRIP
       victim choice, the initial sweep, the admission counts for the command queue and write
       acks. It contains the miss tracking (``dllc_miss_track``): 16 miss entries, two eviction
       engines, and the outbound-slot and miss-id free lists.
   * - ``dllc_bank_sched``
     - mclk
     - Command queue of ``CMD_QUEUE_DEPTH`` entries (24, accepted 24 to 48) with an age
       matrix, bank state and timers (``dllc_sched_timer``), channel timers, refresh, the
       initial wait and PREA, the probe of queued ways. S0 and S1.
   * - ``dllc_dfi_path``
     - mclk
     - Write data from the inbound buffers with SEC-DED encode per 64 bits
       (``dllc_ecc_encode``) and error injection. Read data with correction per 64 bits
       (``dllc_ecc_correct``) into the outbound buffers, read return order, poison, fill
       copies, error events. Pushes response and write-back headers and freed write slots.
   * - ``dllc_ahb_regs``
     - hclk, mclk
     - AHB-Lite slave, the registers, interrupt. The configuration copy to mclk. Error events
       counted on the mclk side and sent to hclk as increments.
   * - ``dllc_occ``
     - mclk, uclk
     - One on-chip clock controller at each fast clock root.
   * - wrappers
     -
     - ``dllc_sram_256x128``, ``dllc_rf_64x64``, ``dllc_rf_128x64``, ``dllc_clock_gate``
       (ICGx1), ``dllc_clock_mux``, ``dllc_sync`` (two flops), ``dllc_reset_sync``,
       ``dllc_async_fifo`` (Gray pointers).

``CMD_QUEUE_DEPTH`` is the sizing parameter. The first estimate by unit was mesh port 8,000
cells, tag pipeline 10,000, miss tracking 5,000, scheduler 15,000 at depth 32 (about 350 cells
an entry), DFI path 7,000, register port 3,000 and clocking 300, with hold buffers at the macro
inputs on top. The first synthesis gave about 66,000 cells at depth 32, with most of the excess
in the tag pipeline and in the top level, whose crossing FIFOs keep their storage in flops (the
run record "Cell counts by unit" has the split). No depth in the accepted range reaches 50,000,
so the depth is set to 24, the smallest, which comes nearest. The outline is fixed from the
synthesized area (see Floorplan).


Mesh port
=========

Inbound
-------

Each inbound channel has a boundary register and a four-beat input FIFO. The slice takes the
header fields from beat 0, including a fill's id and poison, and the write-slot field of a read
header is don't-care. A request leaves its FIFO only when the two-entry local header queue has
room and, for a write, a write slot is free. The header takes its queue entry with beat 0 and
is pushed into ``reqh`` once its last beat is in the inbound buffer's write register, so the
push lands at the earliest on the same uclk edge as the buffer write of that beat. A fill
notice goes into ``filln`` the same way. The mclk side sees either entry only after the Gray
pointer has crossed, by which time the data is in the buffer.

The write slot for the next write is chosen from the previous cycle's free list, which keeps the
priority encoder off the request path. This is safe because two write allocations are at least
two uclk cycles apart.

A fill cut by a transaction reset between its beats needs no drop state of its own. Its id is
still outstanding, so the pending-fill mask set by the reset covers the remaining beats (see
Resets).

Outbound
--------

Each outbound link carries a one-beat source and a two-beat source whose data sits in the
outbound buffer (``ackh`` and ``rsph`` on ``mesh_rsp``, ``mrqh`` and ``wbh`` on ``mesh_mrq``).
On ``mesh_rsp`` the two sources alternate. On ``mesh_mrq`` write-backs have strict priority
over memory reads. The two links share the buffer's read port and alternate when both want it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Outbound beat
   * - m
     - a credit pulse is on ``mesh_*_credit``
   * - d
     - the beat is decided against a credit (the credit of cycle m at the earliest in d = m + 1)
       and, for a data beat, the outbound buffer is read
   * - d + 1
     - buffer data in the stage register
   * - d + 2
     - beat on the link
   * - d + 3
     - for the second beat, the slot is offered on ``ofree``

A credit pulsed in cycle m can therefore carry a beat in cycle m + 3, and four credits sustain
one beat a cycle when the mesh stop returns a credit in the cycle after it takes a beat. A beat
once decided always goes out, even if a transaction reset arrives before it reaches the link.
The slot of a message cut that way is not returned, because the release flags are reset with the
transaction state. ``mesh_*_data`` is zero on write acks, memory reads, finishing beats and idle
cycles, and ``mesh_mrq_id`` is 0 on write-backs.


Tag pipeline and scheduler
==========================

Cycle table
-----------

The tag pipeline takes one lookup or one update per mclk cycle. The table follows one request
without contention, from its P0 slot to its first DRAM command at the PHY.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - P0 arbitrate
     - Pick one operation (see below) and check admission. Drive the address and enables of two
       tag macros, four state macros and the RRIP register file.
   * - 1
     - P1 read
     - Macros and register file read. Data registered next to each macro.
   * - 2
     - P2 check
     - SEC-DED syndrome of each of the eight way entries. Tag compare on the raw bits. The
       newest pending row of the set replaces the macro data. Line select of the valid and dirty
       bits at the state macros. Scheduler probe driven with the set.
   * - 3
     - P3 decide
     - The state row posted by the pass in P4 replaces the one from P2. Hit or miss, hazard
       match against miss entries, eviction engines and the replay queue, victim choice and new
       RRPV, resource checks (outbound slot, miss id, eviction engine, pending-update table),
       command formed. A request that must wait is squashed here. At the end of the cycle the
       tag and state rows enter the pending-update table, and the miss, eviction and replay
       entries are written, so the next lookup's P3 sees them.
   * - 4
     - P4 commit
     - Command inserted into the queue with its eligibility computed alongside. RRIP row
       written. Write ack or memory read pushed.
   * - 5
     - S0 pick
     - Scheduler picks the command.
   * - 6
     - S1 issue
     - Command in the DFI output register, at the PHY. Bank and channel timers load from it.

Tag check to command is six cycles without contention, against a limit of eight. Every pass
reaches the queue in P4 exactly four cycles after P0, which an assertion in the tag pipeline
checks. A command that finds its bank ready (a row hit, an activate to a precharged bank or a
precharge) reaches the PHY two cycles after insertion, because its eligibility is computed in
P4. The DFI data follows the column command by ``t_wl`` or ``t_rl`` as given in the interface
specification.

Arbitration at P0
-----------------

P0 picks, in this order:

#. the initial sweep, which owns P0 until all 512 sets are written;
#. a pending update that holds a tag repair (a corrected entry, or an uncorrectable entry
   written invalid);
#. a pending update, when the table holds two or more waiting entries or the oldest has waited
   four cycles;
#. a fill notice from ``filln``;
#. a replay;
#. a new request from ``reqh``;
#. any other pending update.

The table chooses the update for a P0 slot a cycle ahead, and in that slot P0 takes nothing
else. Updates that wait a little merge with later updates to the same row, which is what keeps
a sequential write stream at the DRAM rate. A fill notice behaves like a lookup of its set.

Admission is checked in P0 for three resources:

* the command queue must hold one free entry for every pass in P1 to P4, one for this pass, and
  one for every dirty line the eviction engines have still to queue (``cq_free`` against the
  sum);
* the write-ack FIFO (``ackh_free``) must have room for every write in P1 to P4 and this one;
* the replay queue must have room for every new request in P1 to P3 and this one.

One entry a pass is enough because a pass queues at most one command. The write-backs come from
the eviction engines, which are counted separately. The pending-update table is checked in P3
instead, against the rows that pass would open, and a pass without room is squashed and
replays. Requests therefore never need to be dropped after P0.

An eviction engine queues its write-backs only in cycles when P4 inserts nothing and the queue
has room for every pass in P1 to P3 plus one. If an engine has waited three cycles for that,
P0 stops taking new requests from ``reqh`` until the engine gets its slot. Fills and replays
are still taken.

Pending-update table
--------------------

Every tag or state row update is held in a four-entry pending-update table from P3 until its
macro write, including the wait for a P0 slot. An entry holds the set, the array (tag or
state), the macro group and the whole new row. A lookup in P2 takes the newest pending row of
its set and array in place of what the macro returned.

An entry stays visible to P2 through the cycle after its own P0 slot. A lookup that read the
macro in the same cycle as the write therefore still sees the new row. Updates to one row merge
into the entry while it waits. Once the entry has taken its P0 slot, a later update to the same
row opens a new entry, because merging into a row that is already being written would lose it.

A row posted by P3 enters the table at the end of that cycle, so the lookup one cycle behind it
has already left P2 without it. P3 makes up for this. A state row that the pass now in P4
posted for the same set replaces the row the lookup brought from P2, and a tag row posted for
the same set squashes the lookup, which replays at once. The second case is rare, and handling
it this way keeps a tag compare out of P3. The way that the pass in P4 queued a command or a
memory read for is also taken out of the victim choice.

RRIP updates do not go through the table. Each pass writes back the whole RRIP field of its set,
so it must start from the newest one, or it would undo the updates of the passes ahead of it in
the same set. The register file returns the old field when a read meets a write to it at the
same edge, so the last P4 write is kept for a cycle and replaces the field read in P1. A P4
write to the same set replaces the field again while the pass is in P1 or P2, and the write of
the pass directly ahead is taken at the start of P3 through a select registered in P2. That
covers the four passes that can be ahead of a lookup.

Replay
------

A request squashed in P3 goes into an eight-entry replay queue with the reason it waits:

* a miss is outstanding for its set and column, whatever the tag (until the fill has passed
  P3);
* its set is under eviction (until every write-back of the victim has left the slice);
* an older request to the same line is waiting in the replay queue or is being squashed ahead of
  it in the pipeline;
* no outbound slot, miss id or eviction engine is free, the pending-update table has no room,
  or every way allowed for allocation is busy (retried every eight cycles);
* a correctable tag error was found in its set, or the pass ahead posted a tag row for its set
  (replay at once).

An entry keeps its place while it passes the pipeline again and is released only when the pass
completes in P3. An entry may replay when its reason has cleared and no older entry for the
same line is still waiting. Requests to one line therefore take effect in the order in which
they first entered P0, and that is the order in which they arrived on ``mesh_req``.

Victim choice
-------------

A way is eligible as a victim when ``WAY_MASK`` allows it, no miss is outstanding in it, no
eviction engine holds it, the scheduler probe reports no queued command to its bank and row, and
the pass in P4 has not queued a command or memory read to it. The probe is driven with the set
in P2, counts the entry being inserted in that cycle, and answers in P3. Among eligible ways
the lowest-numbered invalid way is taken. Otherwise the RRIP choice is the lowest-numbered
eligible way with the largest RRPV, and the RRPV of every way in the set is raised by 3 minus
that value, saturating at 3. A lookup that finds its sector present, read or write, sets the
way's RRPV to 0, a new sector gets 2, and the sweep writes 3. If no
way is eligible, the request replays. ``WAY_MASK`` limits allocation only, so lines in other
ways still hit.

Tag errors
----------

A way entry with a single-bit error squashes the lookup, because the compare runs on the raw
bits and a flipped bit could make a tag match falsely. The entry is written back corrected,
counted and flagged, and the lookup replays once. An entry with a double-bit error, or one still
wrong on the replay, is written invalid with a correct code in the same pass, counted and
flagged. Only that way is removed from the match, and the other seven ways decide hit or miss
as usual. The dirty lines of the sector in that way are lost, and later reads of them return
main memory's copy.

A fill whose way was written invalid in the meantime still issues its ``WRITE_FILL``, because
that is the only command that answers the read that missed. The line lands in a way that no tag
names, which is harmless because the way stays out of the victim choice until the miss entry is
released and a new sector clears its state bits.

Scheduler
---------

The scheduler keeps an open-page policy. Each entry's eligibility (column, activate or
precharge) is registered a cycle ahead from its bank state, the per-bank timers and the
registered channel timers (column spacing, ``t_rrd``, ``t_faw``, read-to-write and
write-to-read turnaround). The command picked two cycles back is not yet in the timers, so its
bank and the commands it times are held off in that step. In the pick cycle, a column command or
single-bank precharge picked in the last cycle blocks every column command and precharge, and an
activate blocks every activate. The oldest eligible command goes first, with no priority for row
hits. A row conflict counts as queued from the insertion of the conflicting command, or from the
ACT that leaves a queued command in conflict. Row hits queued before that keep the row open
until they have issued, so no row is closed for a younger command while an older one waits for
it. Later row hits are served only while fewer than 8 column commands have gone to the bank
since the conflict was queued, and the bank then precharges. Commands to one DRAM location (bank,
row and column) keep their queue order, because each entry points at the previous entry for its
location and is not eligible until that one has issued. ``t_wl`` below 2 is treated as 2.

Nothing else stops younger commands from reloading the turnaround timers and the precharge
timer that the oldest command waits on. So an entry that has been the oldest in the queue for 64
cycles outside refresh gets the pick alone, and younger commands are held back until its column
command issues. It may then still need a precharge, an activate and the column command, so it
issues within B = 80 + max(``t_ras``, ``t_wl`` + 2 + ``t_wr``, ``t_rtp``) + max(``t_rp``,
``t_faw``) + ``t_rcd`` cycles of becoming the oldest, not counting refresh. A queued command has
at most 31 older entries, so it issues within 32 x B cycles plus the refreshes in that time:
4,448 cycles (4.9 us) with the default timing. The limit of 64 is above the wait that bank
timing alone causes with the default timing, so streams keep their full rate.

``cq_free`` counts an entry free one cycle after its column command is picked, so it can be
one low but never above the true count. A new entry's slot is chosen a cycle ahead among the
entries that ``cq_free`` counts.

Refresh is owed every ``t_refi`` and postponed while commands are queued. It starts when the
queue is empty with at least one owed, or when 7 are owed with the queue busy. The scheduler
then holds the queue, waits until every bank's precharge timers allow it, issues PREA, waits
``t_rp``, issues REF and holds the queue for ``t_rfc``. It issues further REFs, ``t_rfc`` apart,
for as long as the same rule still asks for one. The interval count starts when the scheduler
reports ready, and refreshes owed before a transaction reset are lost.

After every transaction reset the bank state is unknown, because the DRAM is not reset with the
slice. The scheduler issues only NOP until ``dfi_init_complete`` is high and it has counted
max(``t_ras``, ``t_wl`` + 2 + ``t_wr``, ``t_rc``, ``t_rtp``, ``t_rfc``) cycles from the release
of the transaction reset. That count follows the current configuration, so that a copy arriving
during the wait extends it. The scheduler then issues one PREA and reports ready ``t_rp`` - 1 cycles later. No
ACT comes before that PREA.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Array
     - Macro
     - Count
     - Organization
   * - Tags
     - ``fakeram_256x128``
     - 4
     - Row = set[7:0]. set[8] picks the pair (macros 0 and 1, or 2 and 3). Macro 0 or 2 holds
       ways 0 to 3, macro 1 or 3 ways 4 to 7.
   * - Line valid and dirty
     - ``fakeram_256x128``
     - 8
     - Row = set[7:0]. set[8] picks the group (macros 0 to 3, or 4 to 7). Macro k of a group
       holds ways 2k and 2k + 1.
   * - RRIP state
     - ``fakeregfile_128x64``
     - 1
     - Row = set[8:2], four sets a row, written with the mask of one set's 16 bits. Both ports
       on mclk.
   * - Inbound line data
     - ``fakeregfile_64x64``
     - 4
     - 64 entries of 256 bits (one beat), write on uclk, read on mclk. 16 write slots and 16
       fill slots of two beats.
   * - Outbound line data
     - ``fakeregfile_64x64``
     - 4
     - 64 entries of 256 bits, write on mclk, read on uclk. 32 slots of two beats for
       responses and write-backs.

A lookup reads two tag macros and four state macros, 256 tag bits and 512 state bits. The
256x128 macros have one port and no write mask, so every update takes a P0 slot and a state
update is a read-modify-write of the whole row. Read hits write only the RRIP file, whose write
port is separate, so a read-hit stream runs at one lookup a cycle. Register file reads present
the address and ``ren`` at one edge and give the data after it.

The kit ships no usable behavioural model of the register files, so we write our own behind the
wrappers. All macro Liberty is typical only, so timing through the macros carries a 10% derate
and every figure that rests on it is an estimate.

Tag row
-------

Way w sits at bits [32(w mod 4) + 31 : 32(w mod 4)] of its macro's 128-bit row.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of the entry
     - Field
     - Notes
   * - [23:0]
     - tag
     - byte address [47:24]
   * - [24]
     - valid
     - sector present
   * - [25]
     - spare
     - written 0
   * - [30:26]
     - check
     - Hamming check bits, bit 26 + j at position 2^j
   * - [31]
     - parity
     - XOR of bits [30:0], so the whole entry has even parity

The code is the (32,26) extended Hamming code. Data bit i sits at the i-th Hamming position that
is not a power of two (3, 5, 6, 7, 9 and so on), and each check bit is the XOR of the data bits
whose position has that bit set. The syndrome is the overall parity with the XOR of the
positions of all set bits. Parity 1 is a single error at the position given (0 is the parity
bit), and parity 0 with a non-zero position is a double error. An all-zero entry is a valid
codeword with the valid bit clear.

The macros power up with unknown content, so nothing may look up a set before the sweep has
written it. The sweep writes zero rows into the tag and state macros, which makes every entry
invalid with a correct code, and writes RRPV 3 into every way, one set per cycle.

State row
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of the row
     - Field
   * - [31:0]
     - valid bits of way 2k, bit i for line i
   * - [63:32]
     - dirty bits of way 2k
   * - [95:64]
     - valid bits of way 2k + 1
   * - [127:96]
     - dirty bits of way 2k + 1

RRIP row
--------

Set s uses bits [16(s mod 4) + 15 : 16(s mod 4)] of row s / 4, and within that field way w has
its 2-bit RRPV at [2w + 1 : 2w].

Line-data buffers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Buffer
     - Entry address
     - Allocation
   * - Inbound
     - {region, slot[3:0], beat}
     - Region 0 holds write data, slots from a free list in uclk, freed through ``wfree`` when
       beat 1 of the DRAM write has been read and is in the data stage. Region 1 holds fills,
       slot = miss id, reused once the fill has been read out and the id is not masked.
   * - Outbound
     - {oslot[4:0], beat}
     - Slots from a free list in mclk (miss tracking), taken when a DRAM read or a fill copy is
       queued, freed through ``ofree`` once the message has left on the mesh.

Beat 0 holds bytes 0 to 31 of the line and beat 1 bytes 32 to 63. The single inbound write port
takes one beat a uclk cycle and alternates between the request and fill FIFOs when both hold
data. A request leaves its FIFO only when the header queue has room and, for a write, a write
slot is free, so a full slice backs up into credits and loses nothing. Every miss owns its fill
slot from the moment its memory read is queued, so the fill FIFO always drains.

The outbound buffer's single write port belongs to the read returns from the PHY. A fill is
copied to its outbound slot as its beats pass for the DRAM write, and a beat that loses the port
to a read return is marked and read again from the fill slot later, in a cycle when neither the
DRAM write nor a read return needs a buffer port. There is no read-beat queue, so nothing can
overflow. The response header goes out with whichever copy of the fill completes the line.

Command queue entry
-------------------

The tag pipeline inserts one entry a cycle in P4 with op (0 RD, 1 WR), bank[3:0], row[7:0],
col[4:0] and a 20-bit payload that the scheduler hands back unchanged with the column command.
``cq_free`` is a registered count of free entries (see Scheduler for its lag).

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - payload[19:18]
     - Kind
     - Meaning
     - Fields
   * - 0
     - READ_RESPOND
     - read hit, send a data response
     - [17:10] req_id, [9:5] oslot
   * - 1
     - READ_WRITEBACK
     - read a dirty victim line and write it back
     - [10] eviction engine, [9:5] oslot, [4:0] column
   * - 2
     - WRITE_REQUEST
     - mesh write
     - [4:1] wslot
   * - 3
     - WRITE_FILL
     - write a fill to DRAM, copy it to an outbound slot and answer the read
     - [17:10] req_id, [9:5] oslot, [4:1] fill id, [0] poison

Miss tracking
-------------

Each of the 16 miss entries holds its set, column, way and the id of the read that missed, and
the hazard check matches on set and column. A miss stops being a hazard when its fill commits
in P3, and the entry and its id are released when the data path reports that the fill slot has
been read out (``fill_read_valid``). Each of the two eviction engines holds the victim's tag,
set, way and dirty mask. An engine inserts one READ_WRITEBACK command per dirty line (see
Arbitration at P0), with an outbound slot for each, and counts the write-backs it has queued
against the slots that come back on ``ofree``. The eviction ends, and the set is released, when
every dirty line is queued and every one of those slots has come back. Ending it when the data
is read out of DRAM would let a later memory read of a line leave ahead of its write-back (see
"Design review", item MS3).

The data path builds a write-back address as {tag, set, ``SLICE_ID``, column}. Memory reads
carry the line address as it arrived on ``mesh_req``.


Address and DRAM mapping
========================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Byte address bits
     - Line address bits
     - Use
   * - [5:0]
     - none
     - byte in line
   * - [10:6]
     - [4:0]
     - line in sector, DRAM column
   * - [14:11]
     - [8:5]
     - slice, ignored by the cache, rebuilt from ``SLICE_ID`` on write-backs
   * - [23:15]
     - [17:9]
     - set (512)
   * - [47:24]
     - [41:18]
     - tag (24 bits)

The sector at (set, way) is in DRAM bank set[3:0], row {way[2:0], set[8:4]}, and line i of the
sector is column i. One column command moves one 64-byte line as a BL8 burst, two mclk cycles
of 256 bits on the DFI data bus. Consecutive sets therefore fall in different banks, and a
sequential stream in one slice moves to the next bank every 32 lines.


Data protection
===============

Line data carries a (72,64) SEC-DED code per 64-bit word, four words and 32 check bits a beat.
The code (a Hsiao code, every column of odd weight) is defined in the interface specification,
because its check bits are visible on the PHY port. A read with a single-bit error in a word is
corrected and counted. A read with an uncorrectable word is sent on with poison set, on a
response or a write-back, and counted. A fill with poison answers its read with poison set and
is written to DRAM with check bits 0 and 1 of every word inverted. The syndrome 0x03 matches no
column, so the next read decodes every word as uncorrectable and the mark survives. A write from
the mesh always writes a clean line.

The read path checks in two stages, syndrome and then correction, and reports one event per
line after beat 1. An uncorrectable word in either beat makes the line a UE and hides any
corrected words, so a line gives at most one event. A poisoned fill goes around the check and is
never counted. Error events reach the register port as described in the interface
specification. The error injection control flips data bits after encoding, one bit for a single
error and two for a double.

The read command FIFO has 24 entries. Reads issue at most every other cycle, so it covers
``t_rl`` plus PHY latency up to 46 cycles, well above the 31 that the interface allows. Writes
wait in an eight-entry FIFO for ``t_wl`` - 2 cycles and then read the inbound buffer. ``t_wl``
and ``t_rl`` below 2 are treated as 2.


Crossings
=========

Each crossing is one of the schemes below, and each timing exception names its crossing. The
Gray pointers and synchronized levels get a ``set_max_delay -datapath_only`` of one period of
the faster clock, and data held by a handshake gets one of two periods of the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 54

   * - Crossing
     - From, to
     - Depth
     - Scheme and contents
   * - ``reqh``
     - uclk to mclk
     - 8
     - asynchronous FIFO of {opcode, line address, req_id, wslot}, pushed from the two-entry
       header queue at the earliest on the edge that writes the last beat into the inbound
       buffer
   * - ``filln``
     - uclk to mclk
     - 16
     - asynchronous FIFO of {fill id, poison}, pushed at the earliest on the edge that writes
       the last beat of the fill into the inbound buffer
   * - ``wfree``
     - mclk to uclk
     - 16
     - asynchronous FIFO of freed write slots
   * - ``ofree``
     - uclk to mclk
     - 32
     - asynchronous FIFO of freed outbound slots
   * - ``ackh``
     - mclk to uclk
     - 8
     - asynchronous FIFO of write-ack ids, with ``ackh_free`` for admission in P0
   * - ``rsph``
     - mclk to uclk
     - 32
     - asynchronous FIFO of {req_id, oslot, poison}, data already in the outbound buffer
   * - ``mrqh``
     - mclk to uclk
     - 16
     - asynchronous FIFO of {line address, miss id}
   * - ``wbh``
     - mclk to uclk
     - 32
     - asynchronous FIFO of {line address, oslot, poison}, data already in the outbound buffer
   * - Line data
     - both ways
     - 
     - through the two-clock register files, read only after the header or slot number that
       names the entry has crossed
   * - Slice ready
     - mclk to uclk
     - 
     - the AND of the two ready flags registered in mclk, then a two-flop synchronizer of a
       level
   * - Pending-fill mask
     - uclk to mclk
     - 
     - two-flop synchronizer per bit, because each bit changes on its own
   * - Transaction reset
     - both pins to mclk and uclk
     - 
     - reset synchronizer per domain
   * - Configuration
     - hclk to mclk
     - 
     - toggle request and acknowledge, the whole register set held from the toggle until the
       acknowledge returns
   * - Error snapshot
     - mclk to hclk
     - 
     - toggle request and acknowledge that runs continuously, carrying the four error count increments,
       ``ERR_SET``, the new ``STATUS`` events, the inject done events and slice ready, held from
       the toggle until the acknowledge returns
   * - Resets
     - each pin to its domains
     - 
     - reset synchronizers
   * - ``scan_en`` into the controllers
     - tclk to mclk, uclk
     - 
     - tclk flop and two-flop synchronizer
   * - ``test_mode``
     - static pin
     - 
     - case analysis, no exception
   * - ``test_double_pulse``
     - static pin
     - 
     - a maximum delay of one uclk period to the pulse counters and no hold check, since it is
       set before a capture and held through it

Every asynchronous FIFO keeps its entries in write-clock flops and presents its head entry from a
read-clock register. The head register loads an entry only on an edge where the synchronized
write pointer already covers it, so no read-clock flop ever samples an entry that may still be
changing. The entry stays allocated until it is popped, which keeps the write side from reusing
it while the head holds a copy. An entry pushed into an empty FIFO reaches ``rd_valid`` on the
third read-clock edge after the write pointer moves (two synchronizer flops, then the head
register). While more entries are waiting, the next one loads on the edge of each pop, so a
stream has no bubble. The entries are therefore qualified data, whose load enable follows from
the write pointer's synchronizer.

``rsph`` and ``wbh`` cannot overflow because each entry holds one of the 32 outbound slots, and
``mrqh`` holds one of the 16 miss ids. A memory read of a line can only be queued after the
eviction of its sector has ended, which is after every write-back of that sector has left the
link and returned its slot on ``ofree``. The order on ``mesh_mrq`` therefore does not depend on
the two FIFOs crossing in step. The uclk side still sends a write-back ahead of any memory read
that is waiting at the same time.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Clock
     - Pin, edge
     - Period
     - Clocks
   * - mclk
     - south, middle
     - 1111 ps
     - tag pipeline, miss tracking, scheduler, DFI data path, inbound buffer read, outbound
       buffer write
   * - uclk
     - north, middle
     - 909 ps
     - mesh port, inbound buffer write, outbound buffer read
   * - hclk
     - west
     - 4000 ps
     - register port
   * - tclk
     - west
     - 10000 ps
     - every flop in shift, hclk flops in capture

Every clock is created on its own port and propagates through the controllers and muxes. We use
no generated clocks. The three functional clocks are asynchronous to each other. Each functional
clock may run at any frequency up to its rated one, in any ratio, and the figures given in ns
assume the rated frequencies.

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks defined
   * - func
     - 0, case analysis
     - 0, case analysis
     - mclk, uclk, hclk
   * - shift
     - 1, case analysis
     - free, timed as a tclk input
     - tclk only, reaching every tree
   * - capture
     - 1, case analysis
     - 0, case analysis
     - mclk and uclk at full rate through their controllers, tclk for the hclk flops

In func the controller muxes pass the fast pins straight through. In shift the tclk gate of
each controller is open and the hclk mux selects tclk. In capture the tclk gates are closed by
the case value of ``scan_en``, so the fast trees see only their controllers' pulses, and the
hclk flops see tclk. Crossings are not tested at speed.

Shift mode times only what a tclk edge captures there: the scan inputs, every scan enable and
controller gate against tclk, the controllers' own tclk paths, and the hclk flops. The
functional D pins, clock-gate enables and macro inputs of the mclk and uclk trees are cut,
because their controllers pass tclk only while ``scan_en`` is high, when every flop takes SI.
The controller's assertion ``tclk_only_in_shift`` checks that premise in every RTL run.

Clock controller
----------------

Each ``dllc_occ`` ends in one AO22 root mux. The fast clock enters its A1 pin in every mode,
and tclk enters B1 through an ICGx1 gate that ``scan_en`` enables, so that gate's latch takes a
change of ``scan_en`` only while tclk is low. A2 enables the fast clock through a DLLx1 latch
that is open while the fast clock is low, the same latch that an ICG holds. It is high in func
and for the one or two cycles that the pulse counter opens in capture. B2 is ``test_mode`` and
not the counter's enable, so tclk is selected in test mode except while the counter runs. The
capture pulses therefore pass exactly the cell, pin and wire of the functional clock, and come
out with its high and low phases. No gate with a constant enable sits on the functional path,
because OpenSTA passes no edge through an ASAP7 ICG held enabled. The latch output settles
about 40 ps after the fast clock falls at the slow corner, well inside the low phase. OpenSTA
infers no gating check on an AO22, so capture times this margin with data checks from A1 to A2
of each root mux, hold against the falling edge and setup against the next rising edge, at
every corner.

The pulse sequence, counting rising edges of the fast clock (F1 is the first after T0):

#. ``scan_en`` falls some time after a rising tclk edge. The tclk gate finishes its high pulse
   and closes when tclk goes low.
#. The next rising tclk edge T0 samples ``scan_en`` low in a tclk flop. By then ``scan_en`` has
   settled at every scan flop and the tclk gate is closed.
#. Two flops synchronize that flop into the fast clock (F1, F2). At F3 the counter loads one, or
   two when ``test_double_pulse`` is high. At F4 the gate enable rises.
#. The fast gate passes full-width pulses at F5, and at F6 when two are programmed. A
   metastable first synchronizer flop moves the pulses one edge later.
#. The counter re-arms only when the tclk flop samples ``scan_en`` high again.

The last pulse therefore ends by T0 + 7 x 1.111 ns = 7.8 ns on mclk and T0 + 6.4 ns on uclk,
inside one tclk period. ``scan_en`` must stay low at T0 and at the next rising tclk edge T1, and
may rise only after T1. The hclk flops capture at T0 and at T1, since their root is plain tclk,
and the pattern generator must model both edges.

The hclk root is a ``dllc_clock_mux`` that selects tclk when ``test_mode`` is high. Both muxes
are static and change only with the clocks stopped.

Both controllers and their trees must fit the insertion cap of 350 ps and the skew limit of
80 ps per fast domain in func and capture, over every register and macro clock pin, at the slow
and the fast corner. Insertion is read as the latest clock arrival at a sink with the 5% late
OCV derate that the constraints apply to every path. The mclk controller sits at the centroid
of the mclk sinks in the center column and the uclk controller in the north band. Macro clock pins are balanced with the
register tree. Clock buffers may use SLVT, and SLVT stays at most 35% of all cells.

Clock tree budget
-----------------

The mclk sinks (11,838 register clock pins and 22 macro clock pins) cover the whole core, from
the DFI flops along the south edge to the register files at the foot of the north band, about
230 um above them, and across the full 179 um width. From the pin at the middle of the south
edge the clock has to cover about 134 um to the middle of the sinks and then about 210 um of
balanced tree to the farthest leaf region. Every stage of that path costs at least a buffer
delay, so the budget is set per stage. The figures below are late arrivals at the slow corner
in func, with placement parasitics and M5 clock wires, measured on the tree stage of the
scripted leaf level (runs/clock_tree.rst).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Budget (ps)
     - Measured (ps)
     - Arrival (ps)
   * - pin and port buffer
     - 25
     - 27
     - 27
   * - root mux
     - 25
     - 25
     - 52
   * - trunk to the middle of the sinks
     - 60
     - 86 (three buffers, 134 um)
     - 138
   * - tree root and its levels
     - 150
     - 189 (four buffers)
     - 327
   * - leaf buffer or split gate, with its wire
     - 30
     - 26 to 35
     - 353 to 362
   * - capture: the controller's latch-enabled mux pin
     - 0
     - 0
     - 353 to 362
   * - spread between sinks
     - 30
     - about 50 (5% to 95%)
     -

The stages add up to 290 ps on a typical path and 320 ps at the latest pin, with the spread,
which leaves 30 ps under the 350 ps limit. The capture pulses take the functional clock's own
mux pin (Clock controller), so capture costs nothing over func.

The tree above the leaf level is built by script (flow/clock_tree.tcl): four levels of buffers,
each placed at the centroid of the cells it drives, and a trunk whose last buffer stands at the
middle of the sinks. The root mux takes the pin directly. In the routed layout of commit
2db7e0e the latest mclk pin (u_tag_pipe.last_state_row[18]_reg) reads, as the launch clock of
its worst path (late delays at SS, ps)::

    35.9  pin and root mux
    89.2  trunk, three buffers
    47.7  top level
    62.8  third level
    46.0  second level
    29.7  first level
    47.5  split clock gate and its wire
   358.9  at the clock pin

So the tree misses 350 ps by 9 ps, while the skew (63.6 ps at SS, 47.5 ps at FF) meets 80 ps.
Ten cells stand between the pin and every register, and the trunk alone takes a quarter of the
insertion: from the pin at the middle of the south edge it needs three buffers and 138 um of wire
(89 ps) to reach the middle of the sinks. Five tree structures have been built and routed on
this pin (Clock tree runs), and the best of them reads 358.7 ps at the slow corner with the 5%
late derate (release 1.1, the layout of commit 58c6367). The layout of release 1.2 (commit
df68b70), with the same tree structure and the fixed RTL, spare cells and the scan_en tree,
reads 349.0 ps in func and 349.1 ps in capture, with 72.5 ps of skew, so it meets the limit by
0.9 ps. No cause of the 9.7 ps between the two layouts has been traced, and with that little to
spare a later layout can miss the limit again.

Moving the pin was examined and is not taken. A layout built with only the mclk pin moved to
the middle of the east edge and routed in detail (Clock tree runs) reads the latest mclk pin
at 305.8 ps at SS with a skew of 43.4 ps: the trunk loses a buffer and 67 um (34.7 ps), and the
three upper tree levels take 21.2 ps less on that path. The middle of the west edge, tried to the
tree stage only, gains less than half of that. The pin stays at the middle of the south edge
for these reasons:

* mclk comes from the PHY and belongs to the PHY interface, which this specification places on
  the south edge with the DFI pins (Pins).
* On the east edge the chip would carry the clock about 145 um from the PHY along the east side
  of every slice in the array, where neighbouring slices face each other; the west edge needs
  the same route on the other side.
* That route on the chip hands back to the PHY-to-register latency of the DFI paths the trunk
  delay that the block saves. The DFI port budgets count from the block's own mean register
  arrival (the integration notes, Port budgets), so the block's sign-off cannot show that cost;
  the chip's clock tree would pay it.

The insertion check keeps its reading: the late arrival at the slow corner with the 5% OCV
derate, as the limit is stated above. Without the derate the same layout reads 341.6 ps; that
figure is information only, never the verdict. The chip's clock tree must allow for the measured
insertion (Doradito integration notes, Insertion). The next base-layer revision tries one more, different
tree structure on the south-edge pin.


Resets
======

Synchronizers
-------------

Each reset pin clears a two-flop reset synchronizer asynchronously and is released through it.
Flops use synchronous reset from a synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. That output comes from a third flop with no asynchronous clear, so it falls
at the first rising edge after the assertion and every synchronous flop of the domain takes the
reset at the same edge, the second. A reset that reached the logic between edges would reach
each flop through its own path, and at one edge some flops would take it while others did not.
Only the synchronizers' first two flops, the two-flop data synchronizers and the clock
controllers use asynchronous flops, and these stay out of the scan chains. The output stage is
an ordinary scan flop. In test mode each reset synchronizer is bypassed, so the pin drives its
domain directly.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Synchronizer
     - Source
     - Resets
   * - mclk local
     - ``mclk_rst_n``
     - mclk copy of the configuration and the mclk half of the register handshakes
   * - mclk transaction
     - ``mclk_rst_n`` and ``uclk_rst_n``
     - tag pipeline, miss tracking, scheduler, DFI path, mclk halves of the FIFOs
   * - uclk transaction
     - ``mclk_rst_n`` and ``uclk_rst_n``
     - uclk transaction logic of the mesh port, uclk halves of the FIFOs, ready synchronizer
   * - uclk link
     - ``uclk_rst_n``
     - input FIFOs, credit counters, message framing, outstanding-read set and pending-fill
       mask
   * - hclk
     - ``hclk_rst_n``
     - register port

The mclk and uclk domains share transaction state (slots, miss ids, queues), so either pin
resets that state in both domains, and it leaves reset only when both pins are released. An
assertion reaches both transaction synchronizers at once, and each side takes it at the second
rising edge of its own clock. Whatever the other side changes from then on passes two
synchronizer flops and can be acted on at the third edge at the earliest, so neither side can
act on half-reset state, whatever the ratio of the clocks. On release the two sides leave reset a few cycles apart, which is harmless
because nothing crosses until the slice is ready.

After the transaction reset is released, the tag pipeline sweeps all 512 sets, one per cycle,
and the scheduler waits out the longest bank timing and issues PREA. The slice is ready when
both are done, which is at least 512 mclk cycles (569 ns) after release with the default
timing. The uclk side sees ready through a synchronizer. Until then it passes no beat out of its
input FIFOs and raises no new outbound valid, although beats within credit are still taken into
the input FIFOs. The sweep comes after release and is not part of any minimum reset length.

Link framing and the pending-fill mask
--------------------------------------

The link framing, the input FIFOs and the credit counters are reset by ``uclk_rst_n`` alone, and
the chip resets the mesh stop's state for this port with the same pin, so the two ends always
agree on credits and message boundaries. A beat already decided when the transaction reset
reaches uclk still goes out. If the reset hits between beat 0 and beat 1 of an outbound
two-beat message, the link finishes the message with beat 1 (when it has a credit), ``last``
and poison set and data zero. If beat 0 of an inbound write has left its FIFO when the
transaction reset hits, the link discards the following beats of that message up to and
including ``last``. A fill cut the same way is discarded through the pending-fill mask, because
its id is still outstanding.

The uclk side keeps the set of miss ids with a memory read sent and no last fill beat received.
While the transaction reset is asserted by ``mclk_rst_n`` and ``uclk_rst_n`` is high, the
pending-fill mask takes that set. A fill for a masked id is discarded with its credits returned,
also during the reset, and its bit clears on its last beat. The mask reaches mclk bit by bit
through synchronizers, and the miss tracking never allocates a masked id. Every ``uclk_rst_n``
clears both the outstanding set and the mask, because the chip's mesh stop discards this slice's
memory reads and fills while ``uclk_rst_n`` is low, and the minimum length of ``uclk_rst_n``
covers the longest memory read.

What each reset does
--------------------

``mclk_rst_n`` alone resets the transaction state of both domains and the mclk copy of the
configuration. Every request already taken out of the input FIFOs is dropped without a
response, and the tags are swept invalid, so dirty lines are lost and the chip must flush the
slice first. The mclk side asks for the configuration again after release and uses the defaults
until it arrives. The link keeps running: the mesh may keep sending within credit, started
messages are completed or discarded as above, and fills owed from before the reset are
discarded through the mask.

``uclk_rst_n`` alone resets the link and the transaction state of both domains. The input FIFOs
are emptied, both ends return to four credits per channel, and the outstanding set and mask are
cleared. The mclk configuration copy is kept. The DRAM sequence after release is the same as for
``mclk_rst_n``.

``hclk_rst_n`` alone returns every register to its default and loses an AHB transfer in
progress. The mclk copy of the configuration stays as it was until the next write that starts a
copy (interface specification, Configuration and error timing), which copies the whole register
set, so software must rewrite every register it had changed. Error events that cross during the
reset are lost from the counters. Mesh and DFI traffic go on.

Both ``mclk_rst_n`` and ``uclk_rst_n`` together do both of the above. Only the register port
keeps its state.

Minimum lengths
---------------

A reset pin must be low long enough that every synchronizer it reaches has seen at least two
rising edges of its clock while the pin is low, that every flop with synchronous reset has taken
the reset on one of them, and that every handshake the reset cuts has returned to idle on the
other side. A low pulse of length L contains at least floor(L / T) rising edges of a clock of
period T whatever its phase, so three edges need L > 3T. We then round up. The registered
output stage of each synchronizer delays both the assertion and the release by one edge, so each
domain stays in reset as long as it would without it, one cycle later, and the lengths below
still hold. A 16 ns pulse spans at least 17 uclk edges and 14 mclk edges.

``mclk_rst_n`` reaches the mclk synchronizers (three edges need 3.3 ns), the uclk transaction
synchronizer (2.7 ns) and the mclk ends of the two toggle handshakes with hclk, which it forces
to 0. The snapshot handshake may restart only after the hclk side has followed that 0 with its
acknowledge (two synchronizer edges and one to act, 3 x 4 ns = 12 ns) and the mclk side has
taken the acknowledge (3.3 ns), otherwise a new snapshot could change while hclk still captures
the old one. That is 15.3 ns in all, and we set 16 ns.

``uclk_rst_n`` reaches the uclk synchronizers (2.7 ns) and the mclk transaction synchronizer
(3.3 ns). It must also outlast the longest memory read, because the mesh stop discards this
slice's reads and fills only while the pin is low, and a fill owed from before the reset must
not arrive after it. The longest memory read, from the last beat of a read on ``mesh_mrq`` to
the last beat of its fill at the mesh stop, is a parameter of the chip. We assume 2 us, and the
integrator must confirm it. The minimum is that figure.

``hclk_rst_n`` reaches only the hclk synchronizer (12 ns for three edges) and the hclk ends of
the two handshakes, which settle in 3 hclk cycles on the hclk side plus 3 mclk cycles on the
other (15.3 ns). We set 16 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 20 22

   * - Reset
     - Clears
     - Minimum
     - In cycles
     - Ports
   * - ``mclk_rst_n``
     - transaction state of both domains, mclk configuration copy
     - 16 ns
     - 15 mclk, 18 uclk, 4 hclk
     - mesh links keep running, no new outbound message until ready, DFI NOP, AHB unaffected
   * - ``uclk_rst_n``
     - link, transaction state of both domains, outstanding set and mask
     - 2,000 ns (chip parameter)
     - 1,800 mclk, 2,200 uclk
     - mesh outputs low and nothing accepted, DFI NOP, AHB unaffected
   * - ``hclk_rst_n``
     - registers, AHB transfer in progress
     - 16 ns
     - 4 hclk
     - AHB idle (``hreadyout`` high, OKAY), ``err_irq`` low, mesh and DFI unaffected
   * - both fast pins
     - all of the above except the register port
     - 2,000 ns
     - 1,800 mclk, 2,200 uclk
     - as for ``uclk_rst_n``, and the mclk configuration copy returns to its defaults

A pin may be released on any phase of any clock. The interface specification gives, for each
port, the first cycle after release in which a transfer is taken and what happens to credits,
outstanding fills and messages in flight.


Test
====

There are 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each chain stays within one
functional domain, and the chains are split among mclk, uclk and hclk in proportion to their
scan flops, with at least one each. The split is taken from the flop counts of the synthesized
netlist, rounding so that the three counts add up to 32. For example, 6,000 mclk flops, 3,500
uclk flops and 500 hclk flops give 19.2, 11.2 and 1.6, so 19, 11 and 2 chains of about 320
flops, which shift in about 3.2 us at 100 MHz. Chains are stitched by location after global
placement.

Our own script swaps every scannable flop to SDFH. SDFH has only a QN output, so every stage of
a chain inverts and a chain with an odd number of flops returns its input inverted. The chain
description records the length and inversion of each chain, and the shift simulation checks
every chain against it. Clock gates are ICGx1 with SE driven by ``scan_en``, except the fast
gates of the clock controllers. Scan ports stand in the RTL, with ``scan_out`` tied low until
insertion.

The shift simulation drives a pattern through every chain. The pulse simulation runs each
clock controller in the routed netlist with extracted delays, with ``scan_en`` falling anywhere
in tclk's high phase, and shows exactly the programmed one or two full-width pulses and a clean
return to tclk.

Scan enable tree
----------------

``scan_en`` enters at the north-west corner and drives 17,274 pins in the placed netlist:

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 30

   * - Load
     - Pins
     - Pin (fF, SS)
     - Notes
   * - SE of the scan flops (SDFH)
     - 17,021
     - 1.05
     - every chain flop
   * - SE of the synthesized clock gates (ICGx1)
     - 250
     - 0.41
     - split into clones at the tree stage
   * - the clock controllers
     - 3
     - 0.41, 0.60
     - ENA of the two tclk gates, and the inverter ahead of the shared ``scan_en`` sample flop

We build the net at placement as a buffer tree, the same way as the scripted clock tree. Each
level groups the pins below it by location and puts one buffer at each group's centroid, from
the leaves up, and the port buffer drives the top buffer through a trunk. This happens before
the shift session's design repair, which then has nothing left to do on ``scan_en``. Left to
that repair, the unbuffered net became a comb of 266 repeaters, 36 deep at placement in the
release 1.1 run, whose delay (3.5 ns at SS) used most of the 4.7 ns that the shift port budget
leaves.

Every net of the tree must stay under the slew limit of 0.32 ns once routed, and under the
ECO stage's repair target, 25% below the limit (0.24 ns). Routed scan-enable nets have come out
up to 21% above their placement estimate, so every net is sized for at most 0.24 / 1.21 =
0.2 ns at SS by the placement estimate. Bisection halves a group until it fits, so the leaves
hold 17,274 / 2^k pins. With k = 9 that is 34 pins, about 36 fF of pins and 8 fF of wire,
which a BUFx6f (about 2 ps of output slew per fF at SS) drives at about 0.1 ns. With k = 8 a
leaf would take 67 pins and about the whole 0.2 ns, and nothing would be left for the clones
that the tree stage adds. Above the leaves the wires set the sizes. The kit estimates 32 ohm and 0.17 fF per
um, so a 120 um branch has about 3.9 kohm and 21 fF. In a trial without the trunk, the port
buffer drove the 215 um from the pin to the middle of the loads at 0.37 ns. Levels 2 and 3
therefore keep each group within 100 and 130 um, and the trunk has a buffer every 120 um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 16 12 12 14

   * - Level
     - Buffer
     - Fanout limit
     - Span limit (um)
     - Buffers
     - Largest group
     - Worst slew (ns)
   * - 1, leaves
     - BUFx6f
     - 40
     - 40
     - 560
     - 34
     - 0.106
   * - 2
     - BUFx8
     - 20
     - 100
     - 35
     - 18
     - 0.121
   * - 3
     - BUFx12f
     - 8
     - 130
     - 8
     - 5
     - 0.061
   * - 4
     - BUFx16f
     - 4
     - none
     - 2
     - 4
     - 0.099
   * - 5, top
     - BUFx16f
     - 4
     - none
     - 1
     - 2
     - 0.071
   * - trunk
     - BUFx16f
     - 
     - 120 apart
     - 1
     - 1
     - 0.115
   * - port buffer
     - BUFx4
     - 
     - 
     - 1
     - 1
     - 0.104

The slews are the placement estimates at SS in the placement run of commit a7ea135 (Scan enable
runs). The span limit splits some leaf groups further, so there are 560 leaves rather than 512,
a few of them with a single pin. Every SE pin is seven buffers from the pin (the port buffer,
the trunk buffer and the five levels), and the tree's delay is about 0.5 ns at SS.

Spare cells (names beginning ``spare_``) tie SE low and stay out of the tree. The tree stage
changes the leaves twice. Each split clock gate's clones take their SE from the original gate's
net, and the controllers move to their clock pins, about 250 um from their leaf. In the tree
stage of commit a7ea135 that added 824 pins (up to 33 on one leaf), and the stage's design
repair put 14 buffers under six leaves, so a few clones sit nine buffers from the pin. The
shift session of placement checks after its own repair that ``scan_en`` passes only the tree's
buffers, and stops otherwise.


Floorplan
=========

Outline
-------

The macro area is fixed by the kit's abstracts:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 12
     - 16.72 x 84.0
     - 16,853.8
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - 1,872.6
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 280.9
   * - total
     - 21
     - 
     - 19,007.3

With about 7,500 um2 of standard cells (50,000 cells at 0.15 um2 on average) and 56%
utilization, counted as macro and cell area over core area, the core is (19,007 + 7,500) / 0.56
= 47,334 um2. At an aspect of 1.6, taller than wide, the width is sqrt(47,334 / 1.6) = 172.0 um
and the height 275.2 um. If the cells come out 10% smaller (6,750 um2), the core is 169.5 um by
271.3 um. The outline is fixed at RTL freeze from the synthesized cell area by the same
formula. Core and die coincide in these figures, and pins sit on the die edge.

The first synthesis has 10,001 um2 of standard cells at depth 32 (run record "Cell counts by
unit"). The same formula then gives (19,007 + 10,001) / 0.56 = 51,800 um2, a core of 179.9 um by
287.9 um. The synthesis at depth 24 falls between the two, so the band and row figures below
are lower bounds. The extra width goes to the center column and the extra height to the north
and south bands.

At RTL freeze the synthesized netlist has 9,710.3 um2 of standard cells, so the core is
(19,007.3 + 9,710.3) / 0.56 = 51,281 um2, and its width sqrt(51,281 / 1.6) = 179.03 um. Rounded
up to the 0.054 um site grid this is 179.064 um (3,316 sites), and 1.6 times that, rounded up to
the 0.27 um row grid, gives a height of 286.740 um (1,062 rows). With margins of 38 sites and
8 rows on each side for the pins and end caps, the die is 183.168 um by 291.060 um, or 53,313
um2. These two core figures are the floorplan's frozen setting, so that synthesis changes made
during timing closure cannot move the outline.

The long sides face east and west, so that the 84 um macros stack two high (168 um) in a middle
band with room for logic above and below: (275.2 - 168) / 2 = 53.6 um each at the first
estimate, 51.6 um at the smallest core. Band edges are snapped to the 0.27 um row grid.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Band
     - y (um), first estimate
     - Contents
   * - North
     - 221.6 to 275.2
     - mesh boundary flops and input FIFOs, header and slot FIFOs, the eight line-data register
       files, uclk controller
   * - Middle
     - 53.6 to 221.6
     - two macro banks and the center column (P1 to P4, miss entries, RRIP register file,
       mclk controller)
   * - South
     - 0 to 53.6
     - command queue and scheduler, DFI data path, register port at the south-west, hclk mux

Macro banks
-----------

Each bank has three columns of two macros, flush with the middle band's edges. Counting from
the die edge, column 1 faces east into a channel, column 2 faces west into that channel, and
column 3 faces the center (the east bank is the mirror image). The macros' pins are on their
west edge, so the placement script picks the orientation from the side each macro must face.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Position
     - Column 1 (die edge)
     - Column 2
     - Column 3 (center)
   * - West, upper
     - state 4 (ways 0, 1)
     - state 5 (ways 2, 3)
     - tag 2 (ways 0 to 3)
   * - West, lower
     - state 0 (ways 0, 1)
     - state 1 (ways 2, 3)
     - tag 0 (ways 0 to 3)
   * - East, upper
     - state 7 (ways 6, 7)
     - state 6 (ways 4, 5)
     - tag 3 (ways 4 to 7)
   * - East, lower
     - state 3 (ways 6, 7)
     - state 2 (ways 4, 5)
     - tag 1 (ways 4 to 7)

A lookup reads either the lower row (set[8] = 0) or the upper row, so its 256 tag bits arrive at
the center column from both sides and its state macros are split evenly. The state macros face
the channels, where their line select and read-modify-write registers sit, so only four bits a
macro travel to the center for a lookup.

Row budget across the die:

* six macro columns and two channels: 6 x 16.72 + 2 x 18 = 136.3 um;
* center column: 172.0 - 136.3 = 35.7 um at the first estimate, 169.5 - 136.3 = 33.2 um at the
  smallest core;
* rows inside the 2 um halos: 18 - 4 = 14 um in each channel, 33.2 - 4 = 29.2 um in the center
  column at the smallest core.

Channels are 18 um so that their rows stay 14 um wide inside the halos and get taps. The center
column then holds P1 to P4, the miss entries and the RRIP register file, about 2,300 um2 against
29.2 x 168 = 4,906 um2 of rows, under half. Every macro input needs about 50 ps of hold at
every corner, which can take several buffers an input, so the channels and the center column
keep that room.

As placed, the RRIP register file sits at the head of the center column, in the gap between the
register-file pairs of the north band, and not beside the tag columns. The tag macros' pins run
the full 84 um of their edges, so a register file beside them would cover pins. Its read data
still reaches P2 within the center column.

The north band holds the eight 64x64 register files in facing pairs across 18 um channels
(2 x 8.36 + 18 = 34.7 um a pair, 139 um for four), in a row from about y = 225 to 253. That
leaves about 20 um of full-width rows along the north edge for the boundary flops and the input
FIFOs. Macros are placed by script, found by master name and role.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Edge
     - Pins
     - Layers
     - Contents
   * - North
     - 1,152
     - M5, M7
     - the four mesh channels, ``uclk`` and ``uclk_rst_n`` at the middle
   * - South
     - 597
     - M5, M7
     - DFI, ``mclk`` and ``mclk_rst_n`` at the middle
   * - West
     - 157
     - M4, M6
     - AHB-Lite, ``err_irq``, ``hclk``, ``hclk_rst_n``, ``tclk``, scan and test pins
   * - East
     - 0
     -
     -

The north edge is the tight one. Split evenly, 1,152 pins between M5 (48 nm pitch, 3,583
tracks over 172 um) and M7 (64 nm pitch, 2,687 tracks) would put 576 pins on each layer, one
every 0.30 um, which is one pin in every six M5 tracks or every five M7 tracks. The pin placer
chooses the layer of each pin, and the split is not even (703 on M5 and 449 on M7 in the layout
of commit 3da1574), but both layers stay well below their track counts. The clocks and their
resets are placed by script, each clock at the middle of its edge and its reset 2 um to the
west. Signals stay on M1 to M7.

Spare cells
-----------

Once a release is out, the changes that reach it are functional fixes found in the chip's
verification, and each must cost metal masks only. The base layers therefore carry spare
cells, laid out in groups. A group holds what a typical fix of a few gates needs:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx2``
     - 5
     - a signal of the wrong polarity, and with NAND2 or NOR2 an AND or an OR
   * - ``NAND2x1``
     - 4
     - one more term in an enable or a condition
   * - ``NOR2x1``
     - 3
     - the same for an active-low term
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a 2:1 mux with an inverter, or two product terms in one cell
   * - ``XOR2x1``
     - 1
     - a compare or parity bit, or a polarity that a signal selects
   * - ``BUFx2``
     - 1
     - a rewired net that now runs to a far load, or a new short path that needs hold delay
   * - ``SDFHx1``
     - 3
     - a missing pipeline stage or state bit, in the design's own scan flop
   * - ``TIELOx1``
     - 1
     - holds every data input of the group low

Every spare is LVT, as is most of the logic around it. A group takes about 6.6 um of one row
for the tie cell and the logic spares, and 4.1 um of the row above for the flops, and
detailed placement legalizes it with the rest.

The flow finds the standard-cell regions from the macros' outlines and halos and the core.
The middle band is the height of the SRAM banks, the bands above and below it span the core,
and the openings between the SRAM columns are the two channels and the center column. Each
region gets a regular grid, and a group stands at the middle of each grid cell, moved to the
nearest two rows that hold it. The number of groups follows the logic, about one group for
every 1,240 logic cells that the region holds after global placement:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 12 10 18

   * - Region
     - Size (um)
     - Logic cells
     - Grid
     - Groups
     - Grid cell (um)
   * - South band (scheduler, DFI path, register port)
     - 179.1 x 57.1
     - 17,378
     - 7 x 2
     - 14
     - 25.6 x 28.5
   * - North band (mesh port, FIFOs, register files)
     - 179.1 x 57.4
     - 18,537
     - 5 x 3
     - 15
     - 35.8 x 19.1
   * - West channel
     - 14.0 x 172.2
     - 6,237
     - 1 x 5
     - 5
     - 14.0 x 34.4
   * - Center column (tag pipeline)
     - 38.7 x 172.2
     - 24,944
     - 2 x 10
     - 20
     - 19.3 x 17.2
   * - East channel
     - 14.0 x 172.2
     - 5,773
     - 1 x 5
     - 5
     - 14.0 x 34.4

The cell counts are those of the global placement built from commit 99f053a (three more cells
lie outside the five regions). The center column holds a third of the logic on
under a quarter of the rows (3.8 cells per um2, against 1.7 in the south band), so it
gets the finest grid, a group every 17 um, two abreast. The south band holds the scheduler but
is the sparsest region, so it gets fewer groups than its area alone would give. The lower line
of the north band falls between the register-file pairs, in the channels in front of them.

No logic cell may stand farther than 30 um from the middle of a group, so that the wires of a
fix stay short. A group at the middle of a grid cell is at most half the cell's diagonal from
any point in it: 19.2 um in the south band, 20.3 um in the north band, 18.6 um in the channels
and 13.0 um in the center column. That leaves room for the groups moved off the register files
and for legalization. In the routed layout of release 1.2 the farthest logic cell is 20.3 um
from a group.

The 59 groups hold 1,239 spare cells and 59 tie cells; the spare cells are 1.46% of the 85,096
cells of the routed layout of release 1.2. The die outline is unchanged.

Each logic spare has its inputs on the tie net of its group and its output open, and it is
dont_touch, as are the tie cell and the tie net. No repair can then resize, buffer or remove a
spare, and the tie repair before the tree leaves the tie net whole, because it passes over a
dont_touch tie cell. A spare flop has D, SI and SE on the tie net and QN open, and its clock
pin on the root net of the domain of the nearest register without a clock gate. The tree
stage clusters the registers of each domain into leaves as before and then hangs each spare
flop on the nearest leaf net of its domain, so the spares add load to some leaves but no leaf
buffer. Clustered with the registers, the spare flops had given mclk 27 more leaves, and the
latest mclk register clock pin read 384.5 ps at the tree stage against 372.6 ps without
spares (func, SS, placement parasitics). Hung on the nearest leaf, it reads 372.6 ps again.
A flop with a tied clock would be an unclocked register in every mode. The flops stay
free of dont_touch, because the tree builder stops on a dont_touch flop.

Every spare instance and net is named ``spare_``, then the region and the group, for example
``spare_center_07_nand2_1``, its tie cell ``spare_center_07_tie`` and its tie net
``spare_center_07_low``. Scan stitching, the chain reorder, the chain description and our own
checks skip that prefix, so the spare flops stay off the chains. The spares are in the netlist,
and in the cell and SLVT counts. ``make check-final`` holds the layout to this section: the
count of each cell, free logic spares, spare flops on a clock leaf and off the chains, and the
30 um reach. ``make spare-find`` lists the free spares of a kind nearest an instance or a
point of the final layout.


Power grid
==========

The grid has M1 and M2 rails along the 0.27 um rows, M5 and M6 straps over the macros' M4 power
pins and the register files, M7 straps, and an M8 and M9 mesh that carries the block's supply
pins. The static drop must stay within 3% of the supply on each rail, about 21 mV at the
nominal 0.7 V, with the stated macro powers:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Macro
     - Count
     - Power each
     - Current each at 0.7 V
     - Total
   * - ``fakeram_256x128``
     - 12
     - 2.5 mW
     - 3.6 mA
     - 30.0 mW
   * - ``fakeregfile_64x64``
     - 8
     - 1.0 mW
     - 1.4 mA
     - 8.0 mW
   * - ``fakeregfile_128x64``
     - 1
     - 0.8 mW
     - 1.1 mA
     - 0.8 mW

The densest load is a column of two 256x128 macros, 7.1 mA over 168 um, so the M5 straps over
each macro column must be tied to the M8 and M9 mesh along its whole height. The block is one
flat level and takes the whole 3% of the specification's limit. The standard cell share of the
power comes from the activity of the workload run.


Verification
============

The testbench is written from this specification and the interface specification by someone
other than the RTL's author. It checks every response against a reference model of memory and
every DRAM command against the programmed timing, per bank and across the channel. Its DRAM
model is never reset by the slice's resets. Errors are injected through the error injection
register. The runs are ``test=basic``, ``test=collisions``, ``test=evict``, ``test=errors``,
``test=resets``, ``test=reset_min``, ``test=dram_timing``, ``test=ahb``, ``test=saturate``,
``test=occ`` and ``test=workload``. The workload run prints ``FIGURE dram_lines_per_kcycle N``
as defined in the interface specification, and goes on to mixed traffic for the power activity.

Zero-delay simulation puts a reset edge cleanly on one side of every clock edge, so no run can
show a reset that reaches the logic between edges. ``make check-resets`` checks that structure
instead: it reads the RTL through Yosys with ``test_mode`` low and fails where a reset pin or an
asynchronously cleared flop reaches anything but clear pins and synchronizer stages, and a unit
testbench fails when a synchronizer's output changes between clock edges.

Two Murphi models check the ordering rules: a message model (one requester, one memory, two
lines in one set, one way, and a reset of each domain) and a cycle model of the pipeline with
all its tables. Both ran to completion with no error (5,428,396 and 22,614,382 states), and
every planted fault gives a counterexample. "Design review" (Model findings) lists what they
found, what each model leaves out, and the bench case planned for each counterexample.
