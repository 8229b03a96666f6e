.. ===========================================================================
.. rtl_freeze.rst
.. RTL freeze of Monocacy-LPM
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 7a3fca4. The units, the testbench and the flow up
to routing have run on it without a change to the RTL: scan swap and stitch
(8 chains in each partition, 35 at the top), the partition's clock tree and
route, the top's H-tree and route, and sign-off's size, structure and
crossings checks on the partition. The frozen outlines are given in the
table below.

=========== =========================== ========================================
Level       Outline                     Note
=========== =========================== ========================================
lpm_port    126.576 x 82.080 um         ORDER_ENTRIES = 32, eight SRAMs
lpm_top     323.244 x 171.450 um        four partitions and a 60.024 um spine
=========== =========================== ========================================

From this commit on, continuous integration also runs coverage. On the frozen
RTL the bench covers 100% of lines and 99.4% of branches. Sign-off's
equivalence, RTL and gate-level simulation checks, and the top's crossings
check, had not run at the freeze. A later change to the RTL needs a reason
from a report, a review or a failing test.
