================================
Doradito interface specification
================================

The slice has four kinds of port. The mesh port on the north edge carries line requests in and
responses out, and memory reads and write-backs out with their fills in, all on uclk. The PHY
port on the south edge drives the stacked DRAM pseudo-channel in a DFI style on mclk. The
AHB-Lite register port and the interrupt on the west edge run on hclk, and the test pins sit on
the west edge too. Every port is registered at the boundary, inputs into a flop and outputs
from a flop.

This document gives what is seen at the ports and registers, fully enough to verify the slice
from. The inside of the slice is in the Doradito slice specification (the plan).


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mclk``
     - in
     - 1
     -
     - south, middle
     - 900 MHz main clock from the PHY
   * - ``mclk_rst_n``
     - in
     - 1
     - async
     - south
     - active low, asserted asynchronously
   * - ``uclk``
     - in
     - 1
     -
     - north, middle
     - 1.1 GHz mesh clock
   * - ``uclk_rst_n``
     - in
     - 1
     - async
     - north
     - active low, also resets the mesh stop's state for this port
   * - ``hclk``
     - in
     - 1
     -
     - west
     - 250 MHz configuration clock
   * - ``hclk_rst_n``
     - in
     - 1
     - async
     - west
     - active low
   * - ``tclk``
     - in
     - 1
     -
     - west
     - 100 MHz test clock

Mesh request channel, inbound
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mesh_req_valid``
     - in
     - 1
     - uclk
     - north
     - one beat in this cycle
   * - ``mesh_req_opcode``
     - in
     - 1
     - uclk
     - north
     - 0 read (one beat), 1 write (two beats)
   * - ``mesh_req_addr``
     - in
     - 42
     - uclk
     - north
     - line address, byte address [47:6]
   * - ``mesh_req_id``
     - in
     - 8
     - uclk
     - north
     - requester tag, returned in the response
   * - ``mesh_req_data``
     - in
     - 256
     - uclk
     - north
     - write data beat
   * - ``mesh_req_last``
     - in
     - 1
     - uclk
     - north
     - last beat of the message
   * - ``mesh_req_credit``
     - out
     - 1
     - uclk
     - north
     - one-cycle pulse returns one beat credit

Mesh response channel, outbound
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mesh_rsp_valid``
     - out
     - 1
     - uclk
     - north
     - one beat in this cycle
   * - ``mesh_rsp_opcode``
     - out
     - 1
     - uclk
     - north
     - 0 read data (two beats), 1 write ack (one beat)
   * - ``mesh_rsp_id``
     - out
     - 8
     - uclk
     - north
     - id of the request
   * - ``mesh_rsp_data``
     - out
     - 256
     - uclk
     - north
     - read data beat, zero on a write ack, a finishing beat (see Resets) and an idle cycle
   * - ``mesh_rsp_last``
     - out
     - 1
     - uclk
     - north
     - last beat of the message
   * - ``mesh_rsp_poison``
     - out
     - 1
     - uclk
     - north
     - the line is uncorrectable
   * - ``mesh_rsp_credit``
     - in
     - 1
     - uclk
     - north
     - one-cycle pulse returns one beat credit

Mesh fill channel, inbound
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mesh_fill_valid``
     - in
     - 1
     - uclk
     - north
     - one beat in this cycle
   * - ``mesh_fill_id``
     - in
     - 4
     - uclk
     - north
     - miss id of the memory read
   * - ``mesh_fill_data``
     - in
     - 256
     - uclk
     - north
     - line data beat
   * - ``mesh_fill_last``
     - in
     - 1
     - uclk
     - north
     - last beat of the message
   * - ``mesh_fill_poison``
     - in
     - 1
     - uclk
     - north
     - memory's copy is uncorrectable
   * - ``mesh_fill_credit``
     - out
     - 1
     - uclk
     - north
     - one-cycle pulse returns one beat credit

Mesh memory-request channel, outbound
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mesh_mrq_valid``
     - out
     - 1
     - uclk
     - north
     - one beat in this cycle
   * - ``mesh_mrq_opcode``
     - out
     - 1
     - uclk
     - north
     - 0 memory read (one beat), 1 write-back (two beats)
   * - ``mesh_mrq_addr``
     - out
     - 42
     - uclk
     - north
     - line address
   * - ``mesh_mrq_id``
     - out
     - 4
     - uclk
     - north
     - miss id on a read, 0 on a write-back
   * - ``mesh_mrq_data``
     - out
     - 256
     - uclk
     - north
     - write-back data beat, zero on a read, a finishing beat and an idle cycle
   * - ``mesh_mrq_last``
     - out
     - 1
     - uclk
     - north
     - last beat of the message
   * - ``mesh_mrq_poison``
     - out
     - 1
     - uclk
     - north
     - the written-back line is uncorrectable
   * - ``mesh_mrq_credit``
     - in
     - 1
     - uclk
     - north
     - one-cycle pulse returns one beat credit

PHY
---

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``dfi_cmd``
     - out
     - 3
     - mclk
     - south
     - 0 NOP, 1 ACT, 2 RD, 3 WR, 4 PRE (one bank), 5 PREA, 6 REF (all banks), 7 not used
   * - ``dfi_bank``
     - out
     - 4
     - mclk
     - south
     - bank for ACT, RD, WR and PRE, zero otherwise
   * - ``dfi_address``
     - out
     - 8
     - mclk
     - south
     - row for ACT, column in [4:0] with [7:5] zero for RD and WR, zero otherwise
   * - ``dfi_wrdata``
     - out
     - 256
     - mclk
     - south
     - write data beat
   * - ``dfi_wrdata_ecc``
     - out
     - 32
     - mclk
     - south
     - check bits [8k+7:8k] for word k = ``dfi_wrdata[64k+63:64k]``
   * - ``dfi_wrdata_en``
     - out
     - 1
     - mclk
     - south
     - write data valid in this cycle
   * - ``dfi_rddata_en``
     - out
     - 1
     - mclk
     - south
     - read data expected from the DRAM in this cycle
   * - ``dfi_rddata``
     - in
     - 256
     - mclk
     - south
     - read data beat
   * - ``dfi_rddata_ecc``
     - in
     - 32
     - mclk
     - south
     - check bits of the read beat, same layout
   * - ``dfi_rddata_valid``
     - in
     - 1
     - mclk
     - south
     - read data beat valid
   * - ``dfi_init_complete``
     - in
     - 1
     - mclk
     - south
     - PHY and DRAM ready

AHB-Lite and interrupt
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - west
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - west
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - west
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - west
     - 1 write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - west
     - must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - west
     - write data in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - west
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - west
     - this slave's transfer ends in this cycle
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - west
     - read data in the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - west
     - 0 OKAY, 1 ERROR
   * - ``err_irq``
     - out
     - 1
     - hclk
     - west
     - level interrupt

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - tclk
     - west
     - shift when high, capture pulses after it falls
   * - ``scan_in``
     - in
     - 32
     - tclk
     - west
     - one bit per chain, unread until scan insertion
   * - ``scan_out``
     - out
     - 32
     - tclk
     - west
     - one bit per chain, tied low until scan insertion
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects the test clock paths and bypasses the reset synchronizers
   * - ``test_double_pulse``
     - in
     - 1
     - static
     - west
     - two capture pulses instead of one

In functional use ``test_mode``, ``test_double_pulse`` and ``scan_en`` are held low.


Mesh protocol
=============

Messages
--------

Every mesh channel carries a line as two 256-bit beats. Beat 0 holds bytes 0 to 31 of the line
and beat 1 bytes 32 to 63, with byte b of a beat at ``data[8b+7:8b]``. The header fields
(opcode, address, id, poison) are valid on every beat and equal on both beats of a message, and
the slice samples them on beat 0. Beats of one message are never interleaved with beats of
another message on the same channel, but may have idle cycles between them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 8 54

   * - Channel
     - Message
     - Opcode
     - Beats
     - Fields
   * - req
     - read
     - 0
     - 1
     - address, id, ``last`` = 1
   * - req
     - write
     - 1
     - 2
     - address, id, data, ``last`` on beat 1
   * - rsp
     - read data
     - 0
     - 2
     - id, data, poison, ``last`` on beat 1
   * - rsp
     - write ack
     - 1
     - 1
     - id, data zero, poison 0, ``last`` = 1
   * - fill
     - fill
     -
     - 2
     - miss id, data, poison, ``last`` on beat 1
   * - mrq
     - memory read
     - 0
     - 1
     - line address as received on ``mesh_req``, miss id, data zero, poison 0, ``last`` = 1
   * - mrq
     - write-back
     - 1
     - 2
     - line address {tag, set, ``SLICE_ID``, column}, id 0, data, poison, ``last`` on beat 1

The only exception to equal headers is a message that a transaction reset cuts after beat 0
(see Resets). Its beat 1 carries ``last`` and poison set and zero data. A receiver must
therefore treat an outbound message as poisoned when poison is set on either beat.

Credits
-------

Credits count beats. Each inbound channel (req, fill) has a four-beat input FIFO. After
``uclk_rst_n`` the mesh holds four credits for each inbound channel, sends a beat only with a
credit, and the slice pulses ``*_credit`` for one uclk cycle for each beat that leaves the FIFO.
A beat sent without a credit is a protocol error. When the FIFO is empty and the slice can take
the message, the credit for a beat that is on the pins in cycle n is pulsed in cycle n + 3.

For each outbound channel (rsp, mrq) the slice holds a counter that starts at four after
``uclk_rst_n``. It sends a beat only with a credit, and each ``*_credit`` pulse returns one. A
credit pulsed in cycle m can carry a beat in cycle m + 3. The mesh returns a credit only for a
beat it has taken, so the counter never exceeds four. Four credits therefore sustain one beat
a cycle on every channel when the mesh returns a credit in the cycle after it takes a beat and
sends a beat in the cycle after it sees a credit.

Rules the mesh keeps
--------------------

* A read is one beat with ``last`` = 1, a write and a fill are two beats with ``last`` on beat 1.
  Anything else is a protocol error.
* The cache ignores the slice bits (line address [8:5]). Two addresses that differ only there
  are the same line, and write-backs carry ``SLICE_ID`` in those bits. The mesh sends this slice
  only addresses whose slice bits equal ``SLICE_ID``.
* Ids need not be unique. Responses to two requests with the same id can come in either order.
* One fill comes back for every memory read, with the read's miss id. A fill for an id that has
  no read outstanding is a protocol error, except for the fills that the slice discards after a
  reset.
* The mesh and memory handle messages on ``mesh_mrq`` for one line in the order they were sent,
  and memory stores a poisoned write-back as poisoned.
* During ``uclk_rst_n`` the mesh stop discards this slice's memory reads and fills, and it sends
  nothing to the slice.

What the slice guarantees at the mesh port
------------------------------------------

* A miss id is sent on ``mesh_mrq`` again only after the last beat of its previous fill has been
  received, or after a ``uclk_rst_n``.
* A write-back of a line leaves ahead of any later memory read of the same line.
* Responses to different requests come in any order, including two requests to one line. The
  data a read returns follows the ordering rules below, whatever the order of the messages.


PHY protocol
============

The slice issues at most one command a cycle on ``dfi_cmd``. A command with no data uses only
``dfi_cmd``, ``dfi_bank`` and ``dfi_address``. For a WR at cycle c, ``dfi_wrdata_en`` is high in
cycles c + ``t_wl`` and c + ``t_wl`` + 1 with beat 0 and then beat 1. For an RD at cycle c,
``dfi_rddata_en`` is high in cycles c + ``t_rl`` and c + ``t_rl`` + 1. The PHY returns the two
beats of each read with ``dfi_rddata_valid`` high in two consecutive cycles, beat 0 first,
starting 1 to 16 cycles after the first ``dfi_rddata_en`` cycle, in command order. The slice
takes every returned beat and never holds the PHY off.

Check bits travel with their data. The slice writes a (72,64) SEC-DED code for every word,
except that a poisoned line is written with check bits 0 and 1 of every word inverted. The
testbench's DRAM model stores data and check bits as given and needs no knowledge of the code.

Check bit j of a word is the XOR of the data bits whose column has bit j set. The columns are:

* data bits 0 to 55: the 56 bytes of weight 3 in descending order, so bit 0 is 0xE0, bit 1 is
  0xD0 and bit 55 is 0x07;
* data bits 56 to 63: 0x2F rotated left by 0 to 7, so bit 56 is 0x2F and bit 63 is 0x97;
* check bit j: 1 << j.

The syndrome is the received check bits XOR the check bits of the received data. A zero
syndrome is a clean word, a syndrome equal to one column flips that bit, and any other non-zero
syndrome is uncorrectable. A poisoned word has syndrome 0x03.

``dfi_init_complete`` must stay high once it has risen. Until it is high the slice issues only
NOP. After every transaction reset the slice issues only NOP until ``dfi_init_complete`` is high
and max(``t_rc``, ``t_ras``, ``t_wl`` + 2 + ``t_wr``, ``t_rtp``, ``t_rfc``) cycles have passed
since the release, then one PREA, and no ACT before it. This covers a bank that the DRAM still
has open, a write still being written and a refresh still running from before the reset,
because the DRAM is not reset with the slice.

DRAM timing rules
-----------------

Timing parameters come from the registers and count mclk cycles. Whatever the registers hold,
the hardware keeps a column-to-column spacing of 2 (a burst takes two cycles), ``t_wl`` of at
least 2 and ``t_rl`` of at least 2. The testbench checks every rule below per bank and across
the channel, and keeps its DRAM state across the slice's resets.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - From, to
     - Scope
     - Minimum distance or rule
   * - ACT to RD or WR
     - same bank
     - ``t_rcd``
   * - ACT to PRE
     - same bank
     - ``t_ras``
   * - ACT to ACT
     - same bank
     - ``t_rc``
   * - PRE to ACT
     - same bank
     - ``t_rp``
   * - ACT to ACT
     - any bank
     - ``t_rrd``
   * - ACT count
     - channel
     - at most 4 in any window of ``t_faw`` cycles
   * - RD or WR to RD or WR
     - any bank
     - 2
   * - WR to RD
     - any bank
     - ``t_wl`` + 2 + ``t_wtr``
   * - RD to WR
     - any bank
     - ``t_rtw``
   * - RD to PRE
     - same bank
     - ``t_rtp``
   * - WR to PRE
     - same bank
     - ``t_wl`` + 2 + ``t_wr``
   * - RD or WR
     - same bank
     - only to the open row
   * - ACT
     - same bank
     - only to a precharged bank
   * - REF
     - channel
     - only with every bank precharged, and at least ``t_rp`` after the PRE or PREA that
       closed the last bank
   * - REF to any command
     - channel
     - ``t_rfc``
   * - REF rate
     - channel
     - one every ``t_refi`` on average, at most eight postponed, counted from ``t_rp`` - 1
       cycles after the PREA that follows each transaction reset
   * - PREA
     - channel
     - counts as a PRE of every bank for the rules above

With no other command queued, a command issues at most 6 cycles after the rules allow it.
PREA and PRE to an already precharged bank are legal. A WR or RD burst that a reset cuts short
leaves that column's content undefined, which does not matter because every sector is invalid
after the sweep.


Register port
=============

Protocol
--------

The register port is an AHB-Lite slave. A transfer is taken in its address phase when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY get
an OKAY response and do nothing. A good transfer ends with no wait state: ``ahb_hreadyout``
stays high, read data is on ``ahb_hrdata`` in the data phase, and write data is taken from
``ahb_hwdata`` at the end of the data phase. A later transfer reads the new value.

An address outside the map, ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0 get
a two-cycle ERROR response: ``ahb_hreadyout`` low and ``ahb_hresp`` high in the first data-phase
cycle, both high in the second. ``ahb_hrdata`` is 0, and a write with ERROR changes nothing.
Writes to read-only registers and bits are ignored with OKAY, and reserved bits read 0.

Register map
------------

All registers are 32 bits wide at word addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x444C_0100
   * - 0x004
     - ``CTRL``
     - RW
     - interrupt enables, reset 0x0000_0003
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - ready and sticky error flags, reset 0 (``ready`` rises when the slice is ready)
   * - 0x00C
     - ``WAY_MASK``
     - RW
     - ways allowed for allocation, reset 0x0000_00FF
   * - 0x010
     - ``SLICE_ID``
     - RW
     - slice number for write-back addresses, reset 0
   * - 0x014
     - ``ERR_INJECT``
     - RW
     - error injection control, reset 0
   * - 0x020
     - ``DRAM_TIMING0``
     - RW
     - reset 0x2B1E_0D0D
   * - 0x024
     - ``DRAM_TIMING1``
     - RW
     - reset 0x050F_1004
   * - 0x028
     - ``DRAM_TIMING2``
     - RW
     - reset 0x0022_0608
   * - 0x02C
     - ``DRAM_REFRESH``
     - RW
     - reset 0x013B_0DB6
   * - 0x040
     - ``TAG_CE_COUNT``
     - RO, write clears
     - corrected tag entries
   * - 0x044
     - ``TAG_UE_COUNT``
     - RO, write clears
     - tag entries written invalid after an uncorrectable error
   * - 0x048
     - ``DATA_CE_COUNT``
     - RO, write clears
     - DRAM line reads with a corrected word
   * - 0x04C
     - ``DATA_UE_COUNT``
     - RO, write clears
     - DRAM line reads with an uncorrectable word
   * - 0x050
     - ``ERR_SET``
     - RO
     - location of the last errors, reset 0

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 40

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``CTRL``
     - [0]
     - irq_tag_ue_en
     - 1
     - ``STATUS.tag_ue`` raises ``err_irq``
   * - ``CTRL``
     - [1]
     - irq_data_ue_en
     - 1
     - ``STATUS.data_ue`` raises ``err_irq``
   * - ``CTRL``
     - [2]
     - irq_tag_ce_en
     - 0
     - ``STATUS.tag_ce`` raises ``err_irq``
   * - ``CTRL``
     - [3]
     - irq_data_ce_en
     - 0
     - ``STATUS.data_ce`` raises ``err_irq``
   * - ``STATUS``
     - [0]
     - ready
     - 0
     - RO, the slice is ready (sweep and initial PREA done)
   * - ``STATUS``
     - [1]
     - tag_ue
     - 0
     - W1C, an uncorrectable tag entry was found
   * - ``STATUS``
     - [2]
     - data_ue
     - 0
     - W1C, a DRAM read had an uncorrectable word
   * - ``STATUS``
     - [3]
     - tag_ce
     - 0
     - W1C, a tag entry was corrected
   * - ``STATUS``
     - [4]
     - data_ce
     - 0
     - W1C, a DRAM read had a corrected word
   * - ``WAY_MASK``
     - [7:0]
     - ways
     - 0xFF
     - bit w allows way w for allocation. 0 is sent to mclk as 0xFF but reads back 0
   * - ``SLICE_ID``
     - [3:0]
     - slice
     - 0
     - line address bits [8:5] of write-backs
   * - ``ERR_INJECT``
     - [0]
     - tag_arm
     - 0
     - flip bit 0 of the data of the next tag entry written valid, after encoding
   * - ``ERR_INJECT``
     - [1]
     - tag_double
     - 0
     - flip bit 1 as well
   * - ``ERR_INJECT``
     - [2]
     - data_arm
     - 0
     - flip bit 0 of word 0 of beat 0 of the next DRAM write, after encoding
   * - ``ERR_INJECT``
     - [3]
     - data_double
     - 0
     - flip bit 1 of that word as well
   * - ``DRAM_TIMING0``
     - [5:0]
     - t_rcd
     - 13
     -
   * - ``DRAM_TIMING0``
     - [13:8]
     - t_rp
     - 13
     -
   * - ``DRAM_TIMING0``
     - [21:16]
     - t_ras
     - 30
     -
   * - ``DRAM_TIMING0``
     - [29:24]
     - t_rc
     - 43
     -
   * - ``DRAM_TIMING1``
     - [5:0]
     - t_rrd
     - 4
     -
   * - ``DRAM_TIMING1``
     - [13:8]
     - t_faw
     - 16
     -
   * - ``DRAM_TIMING1``
     - [21:16]
     - t_wr
     - 15
     -
   * - ``DRAM_TIMING1``
     - [29:24]
     - t_rtp
     - 5
     -
   * - ``DRAM_TIMING2``
     - [5:0]
     - t_wtr
     - 8
     -
   * - ``DRAM_TIMING2``
     - [13:8]
     - t_rtw
     - 6
     -
   * - ``DRAM_TIMING2``
     - [19:16]
     - t_wl
     - 2
     - values below 2 act as 2
   * - ``DRAM_TIMING2``
     - [23:20]
     - t_rl
     - 2
     - values below 2 act as 2
   * - ``DRAM_REFRESH``
     - [15:0]
     - t_refi
     - 3510
     - average refresh interval
   * - ``DRAM_REFRESH``
     - [25:16]
     - t_rfc
     - 315
     -
   * - ``*_COUNT``
     - [15:0]
     - count
     - 0
     - saturates at 0xFFFF, any write clears it
   * - ``ERR_SET``
     - [8:0]
     - tag_set
     - 0
     - set of the last tag error, correctable or not
   * - ``ERR_SET``
     - [19:16]
     - data_bank
     - 0
     - bank of the last data error, correctable or not

``err_irq`` is the OR of ``STATUS[4:1]`` each ANDed with its enable in ``CTRL[3:0]``. It is a
flop loaded from the next values of both registers, so it changes on the same hclk edge as the
register bit that causes the change. An event in the same cycle as a write that clears its
``STATUS`` bit or counter wins: the bit stays set, and the counter holds the new event.

Configuration and error timing
------------------------------

The mclk side works from its own copy of the configuration. A write to any register from
``WAY_MASK`` to ``DRAM_REFRESH`` or to a count register sends the whole register set to mclk by
a request and acknowledge handshake. Writes to ``CTRL`` and ``STATUS`` start no copy. A write is
in use in mclk at most 64 ns (16 hclk cycles) after the end of its data phase. The testbench
changes ``DRAM_TIMING*``, ``DRAM_REFRESH`` and ``WAY_MASK`` only while no request is
outstanding, and waits those 64 ns before it relies on the new values. Changing ``t_wl`` or
``t_rl`` with commands in flight is not supported, because the data path times the commands
already issued with the new value.

Error injection is armed the same way, and the arm bit reads 0 once the error has been
injected. Each arm is applied once. The exception is an ``mclk_rst_n`` that comes after the
injection but before its done event has reached hclk. The arm still reads 1 then, and the copy
sent after the reset applies it once more.

The mclk side counts error events since its last snapshot and sends those increments, with the
last error location and the new ``STATUS`` events, to hclk continuously. The hclk side adds each
increment into its count registers, saturating at 0xFFFF, so ``mclk_rst_n`` alone leaves the
counts and ``ERR_SET`` as they were, and ``hclk_rst_n`` returns them to 0 for good. ``STATUS``,
the counters and ``ERR_SET`` show an event at most 64 ns after the mesh message of the request
that met it has left the slice. An event that has not reached hclk when ``mclk_rst_n`` is
asserted may be lost. A write to a count register sets it to the events captured in
that same cycle, and later events add on, so a clear never loses an event.

Counting rules:

* ``TAG_CE_COUNT`` counts each tag entry corrected, and ``TAG_UE_COUNT`` each entry written
  invalid because it had a double-bit error or was still wrong after its replay. An entry with
  a stuck bit can therefore count once in each.
* ``DATA_CE_COUNT`` counts each DRAM line read (response or write-back) with at least one
  corrected word and no uncorrectable word, and ``DATA_UE_COUNT`` each line read with at least
  one uncorrectable word. Either count moves by at most one a line, after beat 1. A line stored
  poisoned counts as uncorrectable every time it is read.
* A fill with poison set is not a DRAM error and is not counted.

Injection examples: with ``tag_arm`` set, the next sector allocation stores a tag entry with one
flipped bit. The next lookup of that set corrects it, counts one in ``TAG_CE_COUNT``, sets
``STATUS.tag_ce`` and writes the set to ``ERR_SET.tag_set``. With ``tag_double`` also set, that
lookup writes the entry invalid instead, counts one in ``TAG_UE_COUNT`` and sets
``STATUS.tag_ue``, which raises ``err_irq`` with the default ``CTRL``. With ``data_arm`` and
``data_double`` set, the next DRAM write stores a line that reads back with poison.


Ordering and collisions
=======================

Requests to one line take effect in the order in which their first beat arrived on
``mesh_req``. A read returns the data of the last write to that line that arrived before it,
whether or not that write has been acknowledged yet. If no such write exists since the line was
last fetched, it returns memory's copy. A write is acknowledged once it has committed in the
tag pipeline, so an acknowledged write is seen by every later read.

In the tables below, A arrived before B. "Order free" means that the testbench must accept
either order of the messages.

One line
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Requests
     - State of the line
     - Outcome
   * - read A, read B
     - valid
     - both return the same data, order free
   * - read A, read B
     - miss outstanding, or A misses
     - B waits for the fill, both return the fill data, order free
   * - read A, write B
     - valid
     - A returns the data from before B, B is acknowledged, order free
   * - read A, write B
     - A misses
     - B waits for the fill, A returns the fill data, then B writes
   * - write A, read B
     - any
     - B returns A's data, even if B arrives before A's ack
   * - write A, write B
     - any
     - both acknowledged, order free, later reads return B's data
   * - any A, any B
     - a miss outstanding for the line
     - both wait for the fill, then take effect in order A, B
   * - any A, any B
     - the set is under eviction
     - both wait until every write-back of the victim has left on ``mesh_mrq``, then take
       effect in order A, B
   * - write A to an absent sector, read B
     - victim dirty
     - A starts the eviction and waits with B, then allocates and commits, B returns A's data
   * - fill for the line, any request
     - request waiting for that fill
     - the fill takes effect first and answers the read that missed, the waiting requests
       follow in arrival order, and a fill never overwrites a later write
   * - any request
     - line in the victim sector of an eviction
     - waits for the eviction, then misses, its memory read leaves after the write-back of
       that line, and the fill returns the written-back data

Two requests to different lines are independent, except that requests to a set under eviction
wait as above, and the order of their messages is free. A request also waits while a miss is
outstanding for another line with the same set and line-in-sector bits, and is then served as
usual.

No bound is given on how long a request may wait while it replays for a resource inside the
slice (an outbound slot, a miss id, an eviction engine, room in the pending-update table or an
allocatable way), because a request that arrives later can take a freed resource first. The same
holds for the requests that wait behind it.

Errors on the path
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - correctable tag error in any way of the set
     - the entry is corrected, the request replays once and then behaves as without the error,
       keeping its place among requests to its line
   * - uncorrectable tag error in another way than the one that holds the line
     - that way is written invalid, the other seven ways decide, so a hit stays a hit
   * - uncorrectable tag error in the way that holds the line
     - the way is written invalid and the request misses, the sector's dirty lines are lost,
       and reads of them return memory's copy (the last write-back of each line, or the
       memory's own content)
   * - correctable data error on a DRAM read
     - data corrected, counted
   * - uncorrectable data error on a DRAM read
     - the response or write-back carries poison on both beats, counted
   * - fill with poison
     - the read that missed gets poison, the line is stored poisoned, and later reads of it get
       poison until a write replaces the line
   * - a fill for a way that a tag error has written invalid since the miss
     - the fill still answers the read that missed, and later requests to the line miss

DRAM and buffers
----------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two commands to one bank, row and column
     - issued in the order the tag pipeline queued them
   * - two commands to one bank and row, different columns
     - order free
   * - two commands to one bank, different rows
     - order free, with PRE and ACT between them under the timing rules
   * - commands to different banks
     - order free
   * - read data from the PHY
     - taken in command order
   * - a victim way with a command queued or a miss outstanding
     - never chosen, so a queued read of an old sector's line always issues before the new
       sector's write to the same column
   * - new lines of a sector and the dirty lines of its victim
     - the new lines are written only after every dirty line has been read out and has left as a
       write-back
   * - write slot reuse
     - a write slot is given to a new write only after the DRAM write of its previous data
       has read it
   * - fill slot reuse
     - a miss id (and its fill slot) is reused only after its fill has been read out of the
       slot and its id is not masked
   * - outbound slot reuse
     - an outbound slot is reused only after its message has left on the mesh

Every one of these holds for any number of requests in flight, within the credits.


Resets at the ports
===================

The reset pins may be asserted and released on any phase of any clock. Below, the first rising
edge of a clock after an assertion is the first that comes more than a flop's setup time after
it, and an assertion that falls within that window counts from the next edge. The minimum low
times are derived in the Doradito slice specification (Resets, Minimum lengths): 16 ns for
``mclk_rst_n`` and ``hclk_rst_n``, and the longest memory read (assumed 2 us, a chip parameter)
for ``uclk_rst_n``. The slice is ready at least 512 mclk cycles after the transaction reset is
released, and at most 576 mclk cycles after the release, or ``t_rp`` + 64 cycles after the start
PREA if that is later. ``STATUS.ready`` shows ready within 6 hclk plus 3 mclk cycles, reads 0
from 6 hclk plus 5 mclk cycles after a transaction reset is asserted, and after ``hclk_rst_n``
alone may read 0 for up to 6 hclk cycles after the release.

A request is taken into the slice when its beat 0 leaves the input FIFO, which is the edge at
which its credit pulse rises. A request taken up to the first rising uclk edge after the
transaction reset is asserted is lost with no response, unless its response had already started
on the mesh. With ``mclk_rst_n`` alone, a beat that the slice had already decided to send when
the reset reached uclk still leaves. The last such beat is launched at the second rising uclk
edge after the assertion, so the mesh stop can sample it up to the third. A request that is
still in the input FIFO after the first rising uclk edge is kept and served after the slice is
ready.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``mclk_rst_n`` alone
     - ``uclk_rst_n`` alone
     - ``hclk_rst_n`` alone
   * - ``mesh_req``
     - beats within credit are taken into the FIFO throughout and served after ready, except a
       request that leaves the FIFO at the first rising uclk edge after the assertion, and the
       rest of a write whose beat 0 had been taken is discarded with its credits
     - nothing is taken from the second rising uclk edge after the assertion until release,
       the FIFO is emptied and the mesh holds four credits again
     - unaffected
   * - ``mesh_fill``
     - fills for reads sent before the reset are discarded as they arrive, with their credits,
       also during the reset
     - outstanding fills are discarded by the mesh stop, nothing is taken from the second rising
       uclk edge after the assertion until release, the FIFO is emptied and the mesh holds four
       credits again
     - unaffected
   * - ``mesh_rsp``
     - a started read-data message is finished with beat 1 poisoned and zero, then no valid until
       ready, queued responses and acks are lost
     - valid, ``opcode`` and ``last`` low from the second rising uclk edge after the assertion
       until release, a started message is forgotten by both ends, the counter restarts at four
     - unaffected
   * - ``mesh_mrq``
     - a started write-back is finished with beat 1 poisoned and zero, then no valid until ready,
       queued write-backs and reads are lost
     - as for ``mesh_rsp``
     - unaffected
   * - credits
     - the link keeps counting, and credit pulses on both sides go on
     - both ends restart at four per channel, and no credit pulse is sent for the initial four
     - unaffected
   * - PHY
     - NOP and data enables low from the second rising mclk edge after the assertion, returned
       read beats ignored, then the start sequence
     - as for ``mclk_rst_n``
     - unaffected
   * - AHB and ``err_irq``
     - unaffected, ``STATUS.ready`` reads 0 until ready, the mclk configuration copy returns to
       its defaults until the copy after release arrives, which is before the start PREA
     - unaffected, ``STATUS.ready`` reads 0 until ready
     - ``ahb_hreadyout`` high, ``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``err_irq`` low from the
       second rising hclk edge after the assertion, registers to defaults, a transfer in progress
       is lost, error events meanwhile are lost
   * - Data in the cache
     - every sector invalid after the sweep, dirty lines lost
     - as for ``mclk_rst_n``
     - unaffected, the mclk copy of the configuration keeps its values until the next register
       write copies the whole register set

Both fast pins together act as ``uclk_rst_n`` alone, and the mclk configuration copy also
returns to its defaults until the copy after release arrives.

A write that was taken before a transaction reset may or may not have been acknowledged, and in
either case its data is lost, because the sweep invalidates every sector. The chip must flush
the slice before it resets it in mid-traffic. A write-back finished with beat 1 poisoned leaves
memory with a poisoned copy of that line.

First transfer after a reset:

* After ``uclk_rst_n`` rises, the slice takes mesh beats sampled at the fourth rising uclk edge
  after the release and later. The mesh stop, reset by the same pin, must not send earlier.
* After ``hclk_rst_n`` rises, the slice takes AHB transfers whose address phase is sampled at the
  fourth rising hclk edge after the release and later.
* After ``mclk_rst_n`` alone the mesh may send at any time. Requests are held in the input FIFO
  and served once the slice is ready.


Throughput
==========

The workload run measures the DRAM side and prints ``FIGURE dram_lines_per_kcycle N``. N is the
number of lines moved on the DFI data bus per 1,000 mclk cycles, counted as the cycles with
``dfi_wrdata_en`` or ``dfi_rddata_en`` high divided by two, scaled to 1,000 cycles and rounded
down. It is measured for two streams, and N holds in every window of 2,048 cycles that keeps 32
cycles clear of each refresh, from its REF to ``t_rfc`` after it, once the stream has run 100
cycles:

* read hits across all 16 banks;
* sequential full-line writes into present sectors.

N is the lower of the two. The limit is 500, which is one line every two cycles, so neither
stream may leave a gap on the data bus inside its window. The mesh models return credits and
send beats with one cycle of turnaround for this run.
