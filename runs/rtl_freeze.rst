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

Changes after the freeze
========================

The RTL changed once after the freeze, for two cases of the second plan
review (design review S5 and S6), both of which broke a rule of the
interface at the pins. The outlines did not change. The table below lists
the change by unit.

================= ==============================================================
Unit              Change
================= ==============================================================
lpm_release       Drains the queues without a credit check while the link is
                  down, and marks each beat of a discarded TLP with a drop bit
lpm_release_queue Eligibility without credits while the link is down, none in
                  the cycle that it comes up
lpm_egress        Drops marked beats at the output, valid from a flop with the
                  link pin, one ``np_discard`` pulse per discarded request
lpm_ingress       Drops beats without ``sop`` while no TLP is open
lpm_port          New output ``sw_np_discard``
lpm_spine_port    ``sw<n>_np_discard`` through the credit-return stages, and a
                  wake bit from header beats only
lpm_top           New outputs ``sw0_np_discard`` to ``sw3_np_discard``
================= ==============================================================
