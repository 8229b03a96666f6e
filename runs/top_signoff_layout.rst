.. ===========================================================================
.. top_signoff_layout.rst
.. Timing and layout sign-off of the routed top
.. ===========================================================================

=====================================
Run 13: top timing and layout checks
=====================================

After the H-tree buffers were joined to the supplies, the top was rebuilt from
its clock tree to GDS on the partition views of run 10, and ``signoff run
signoff/lpm_top.toml --only timing,layout`` was run on it. The partitions are
timed by their views, not flat. The results are given in the table below.

============= ======== ===================================================================
Check         Verdict  Figure and cause
============= ======== ===================================================================
placement     PASS     die 55,420 um2
grid          PASS     every supply pin on VDD or VSS, both fed at the bump points
routing       PASS     154.7 mm of signal wire, 0 router violations
slack         PASS     setup +61.7 ps at SS, hold +5.2 ps at FF, in func and shift
clocks        PASS     latency 422 ps, skew 10.9 ps, port skew 6.7 ps (top registers)
power         PASS     8.89 mW for the spine alone
ir            PASS     0.641% (4.49 mV), an estimate: the partitions' own power is not
                       counted until the partition has a sign-off run of its own
electrical    FAIL     46 pins over the 320 ps slew limit, and 993 ports with no buffer:
                       the top's flow inserts no port buffers yet
macros        FAIL     the layout was made with an older abstract of the partition than
                       the routed abstract now in the build folder
============= ======== ===================================================================

The first attempt of this check stopped on ``ir``, because the 14 H-tree and
delay buffers had no supply connection (``dont_touch`` cells are passed over
by ``global_connect``). The tree script now joins them as it creates them.
DRC, LVS, the function checks and the equivalence checks were not run on the
top.

Run 15
======

Run 15 adds ``buffer_ports`` at the top, as in the partition, and rebuilds
the top from its floorplan on the partition views of run 10, so that the
layout is also made with the abstract now in the build folder. ``signoff run
signoff/lpm_top.toml --only timing,layout`` then gives the results in the
table below.

=============== ============ ============ ======================================
Figure          Run 13       Run 15       Note
=============== ============ ============ ======================================
Setup WNS, SS   +61.7 ps     +30.5 ps     worst now on the scan outputs' path
                                          from the southern partitions
Hold WNS, FF    +5.2 ps      +5.5 ps
Tap spread      2.4 ps SS    1.2 ps SS,
                             0.8 ps FF
Ports without   993          0
a buffer
Slew misses     46           59           worst _10802_/Y, 496 ps into 30.7 fF
at SS
macros          FAIL         PASS
ir              0.641%       0.770%       without the partitions' power
=============== ============ ============ ======================================

Every check of the run passes except electrical, which stays open on the
slew misses at SS. The misses are not yet traced to their nets' drivers.
