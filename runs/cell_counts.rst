Cell counts by unit
===================

These counts come from the first synthesis with every unit body in place (``make synth``,
ASAP7 at SS, LVT and RVT offered to ABC, clock gates of eight or more flops). Each unit was
kept as its own module through mapping and counted with ``stat`` before the design was
flattened, so a unit's count holds its own logic only. The top row holds the asynchronous
FIFOs, synchronizers, clock controllers and the eight line-data register files.

=================== ========== ============ ============ ====== =========
Unit                Plan cells Cells        Flops        Gates  Area um2
=================== ========== ============ ============ ====== =========
``dllc_mesh_port``  8,000      9,920        3,990        12     1,654
``dllc_tag_pipe``   15,000     20,413 + 13  4,121        46     2,895
``dllc_bank_sched`` 15,000     14,804       2,915        48     2,115
``dllc_dfi_path``   7,000      7,399        2,094        49     1,174
``dllc_ahb_regs``   3,000      2,642        708          2      375
top                 300        10,704 + 8   3,897        100    1,788
Total               48,300     65,882 + 21  17,725       257    10,001
=================== ========== ============ ============ ====== =========

The plan row for ``dllc_tag_pipe`` adds its estimate for miss tracking, which lives inside
that unit. Macros are counted after the plus sign and left out of the area column, which is
standard cells only. "Gates" counts the clock gates from synthesis.

The table above is at ``CMD_QUEUE_DEPTH`` 32. We are about 16,000 cells over the 50,000 of the plan. Most of the excess is in the top
(the header and slot FIFOs keep their storage in flops, about 3,700 of them with their read
multiplexers) and in the tag pipeline. ``CMD_QUEUE_DEPTH`` at 24, the smallest accepted,
would take off roughly 2,800 cells at the plan's 350 a queue entry, which is not enough on
its own. The flat netlist has 67,301 cells after tie cells and port buffers.

The top now sets the depth to 24, and the next synthesis of the same units gave these counts.
The scheduler lost 2,768 cells, about 346 an entry.

=================== ============
Unit                Cells
=================== ============
``dllc_mesh_port``  9,929
``dllc_tag_pipe``   20,326 + 13
``dllc_bank_sched`` 12,036
``dllc_dfi_path``   7,417
``dllc_ahb_regs``   2,848
top                 10,702 + 8
Total               63,258 + 21
=================== ============
