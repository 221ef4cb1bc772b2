Throughput windows around refreshes
===================================

The workload run programs ``t_refi`` to 65535, so its windows never meet a REF. To find which
windows reach 500 at the reset timing (``t_refi`` 3510, ``t_rfc`` 315), we ran each stream of
the Throughput section 40,448 lines long in a scratch copy of the testbench at commit
``c4362a6``: the workload run's sector setup, then a stream mode that logs every mclk cycle with
``dfi_wrdata_en`` or ``dfi_rddata_en`` and every REF, and a Python count of N over every window
of 2,048 cycles. Seeds 1 to 3, about 10 s of simulation each. The stream mode was not added to
``tb/run.sh``.

Cycle 0 is the first mclk edge after the stream's first request beat. Once seven refreshes are
owed, the scheduler forces one every 3,510 cycles, and each stream saw 19 REFs. Around each REF
the data bus is idle from 14 cycles before it (28 in the write stream) to 330 after it, which is
``t_rfc`` + ``t_rcd`` + ``t_rl``. Away from the refreshes neither stream has an idle cycle after
its first 32.

========================================================= =========== ============
Windows of 2,048 cycles                                   Read, min N Write, min N
========================================================= =========== ============
holding a REF and the ``t_rfc`` after it                  416         412
clear of every refresh by 0 cycles, from cycle 100        496         492
clear by 16 cycles, from cycle 100                        500         496
clear by 32 cycles, from cycle 100                        500         500
clear by 32 cycles, from cycle 0                          492         492
========================================================= =========== ============

The smallest clearance that gives 500 in every window is 15 cycles for reads and 29 for writes,
and the smallest start is cycle 32 (31 with seeds 2 and 3). The interface specification's
Throughput section states 32 cycles of clearance and a start at cycle 100. Not run: a stream
that starts while refreshes are owed, other timing values, and mixed traffic.
