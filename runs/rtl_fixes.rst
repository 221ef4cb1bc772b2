RTL fixes after release 1.1
===========================

Three faults were found in the RTL of release 1.1 after its layout was signed off: the
scheduler could starve its oldest command, back-to-back lookups of one set lost RRPV updates,
and the transaction reset reached synchronous logic between clock edges. Each got a test that
fails on the RTL of 1.1 (commit b0f0c46 carries it unchanged) and passes after the fixes, whose
RTL is complete at 48ea70e. The figures below come from ``tb/run.sh`` on those two RTL states,
with the default seed unless a range of seeds is named.

Scheduler starvation
--------------------

The scheduler takes the oldest eligible command, but nothing bounded how long the oldest could
stay ineligible while younger commands issued. Every younger RD reloaded the read-to-write timer
that an older WR waited on, every younger WR reloaded the write-to-read timer, and the precharge
of a younger conflicting command became eligible at ``t_ras`` and closed the row that an older
command waited for. With ``t_rcd`` = 20 and ``t_ras`` = 4 that precharge came first every time,
so the read was never answered.

The fix (a9174e9) gives an entry that has been the oldest for 64 cycles outside refresh the pick
alone, and keeps a row open while a hit queued before the bank's conflict waits for it. The hit
limit now stops only the hits that came after the conflict. The new steps of the ``dram_timing``
run send the three inputs of the fault report and ask for an answer within 1 us, which is
tighter than the worst case that the slice specification gives (32 x B cycles, 4.9 us with the
default timing) but well above what the fixed scheduler needs here.

========================================= ============================ ==========================
Input                                     b0f0c46                      48ea70e
========================================= ============================ ==========================
A: WR and RD behind a read stream         not answered within 1 us     answered in 125 to 136 ns
B: RD behind a write stream and a         ACT, PRE, ACT, PRE ... (45   answered in 125 to 136 ns
conflicting WR                            commands), no RD in 1 us
C: ``t_rcd`` 20, ``t_ras`` 4              ACT, PRE, ACT, PRE ... (88   ACT, RD, PRE, ACT, WR
                                          commands), no answer
Read and write streams (lines/kcycle)     500, 500                     500, 500
Mixed workload end (ns)                   37,145                       37,145
Tag check to command (cycles)             6                            6
========================================= ============================ ==========================

With a limit of 32 the streams kept 500 but the mixed workload ended at 39,014 ns, and at 16 at
44,971 ns, so 64 was taken. A unit-level stress of 20,000 random commands on four banks saw the
oldest entry wait at most 110 cycles outside refresh with the default timing and 213 with every
field near its maximum, against B = 139 and 314.

Lost RRPV updates
-----------------

A lookup read its set's RRIP field in P1 and wrote the whole field back in P4. A lookup that
read before the writes of up to four passes ahead of it in the same set wrote their ways back
with the old values, so their hits were lost. The fix (0d7dd23) keeps the last P4 write a cycle
for a read at the same edge, merges a P4 write to the same set in P1 and P2, and takes the
write of the pass directly ahead at the start of P3 through a select registered in P2.

The new step of the ``evict`` run fills the eight ways of a fresh set, sends eight back-to-back
write hits 2 to 9 uclk cycles apart, and then allocates a ninth sector, which must take way 0.
On b0f0c46 it failed in 14 to 24 of 32 rounds over seeds 1 to 7, with victims in ways 1, 2, 3,
5 and 7. It passes every round with the fixes.

Transaction reset between clock edges
-------------------------------------

Each reset synchronizer cleared its output asynchronously, and the output entered the
synchronous logic as data, so a reset near a clock edge reached each flop through its own path.
Zero-delay simulation never shows this, and no black-box step of the testbench can. The fix
(48ea70e) takes the output from a third flop without an asynchronous clear, so every
synchronous flop of a domain takes the reset at the second rising edge after the assertion.

``make check-resets`` reads the RTL through Yosys and fails where a reset pin or an
asynchronously cleared flop reaches anything but clear pins and synchronizer stages, and a unit
bench drives the pin at every phase and fails when the output changes between clock edges.

============================================ ============================== ==================
Check                                        b0f0c46                        48ea70e
============================================ ============================== ==================
Structural check                             FAIL, 659 uses                 PASS, 0
Unit bench, output between edges             FAIL, 696 errors               PASS
Output falls after the assertion             at once                        1st rising edge
Output rises after the release               2 edges                        3 edges
============================================ ============================== ==================

The 659 uses on b0f0c46 include ``u_uclk_tx_rst.held`` reaching the mesh fill credit through
``pass_ok``, ``u_uclk_link_rst.held`` reaching the mrq credit counter's synchronous reset, and
``u_mclk_tx_rst.held`` reaching the reset of ``dfi_cmd``. The ``resets`` run also asserts
``mclk_rst_n`` alone at 20 phases against four events on a busy link; it passes on both commits,
as expected of a zero-delay run.
