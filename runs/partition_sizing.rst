.. ===========================================================================
.. partition_sizing.rst
.. First synthesis of lpm_port and the choice of ORDER_ENTRIES
.. ===========================================================================

=====================================
Run 1 and 2: partition sizing
=====================================

The partition was synthesized with ``flow/synth.tcl`` at the SS corner of
ASAP7 (flops, ties and buffers LVT, logic from LVT, RVT and SLVT), with
``ORDER_ENTRIES`` set to 32, 48 and 64 by ``chparam`` on a scratch copy. The
RTL default was then set to the value whose count comes nearest the planned
22,000 cells. The results are given in the table below.

============== ======== =================== ======= ====== ============ =====
ORDER_ENTRIES  Cells    Without buffers,    Flops   ICGs   Cell area    SLVT
                        ties                                um2
============== ======== =================== ======= ====== ============ =====
32             24,319   21,857              5,229   165    3,285        18.2%
48             30,519   27,439              6,401   181    4,069        17.4%
64             36,617   32,839              7,571   197    4,816        17.2%
============== ======== =================== ======= ====== ============ =====

``ORDER_ENTRIES`` is therefore 32: 16 non-posted and 16 completion entries,
each with a 64-bit order tag. The order-tag array dominates the size (about
20,500 generic cells of 30,200 at 64 entries). The tags' synchronous reset
was then dropped, since a tag and its tag-empty bit are read only after the
enqueue has written them; the count at 32 moved from 24,319 to 24,327 cells,
because the reset had been folded into existing gates.

The eight SRAMs add 2,018 um2. The spine, synthesized with the partition as
a black box, is 10,273 cells (9,149 without buffers and ties), 2,674 flops and
1,421 um2, with 13.4% SLVT. The spine is smaller than the planned 14,000
cells: no logic was added to reach a size.
