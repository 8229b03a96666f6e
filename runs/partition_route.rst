.. ===========================================================================
.. partition_route.rst
.. Clock tree, routing and first sign-off of lpm_port
.. ===========================================================================

=============================================
Runs 8 to 10: partition clock tree and route
=============================================

Runs 8 to 10 take the placed partition of run 5 through the clock tree,
global and detailed routing, fill, GDS and views (``make port-views
port-gds THREADS=4``), and run ``signoff run signoff/lpm_port.toml --only
timing,layout``.

The SRAM clock pins are taken off ``core_clk`` before the tree is built.
Hung straight on a leaf of the register tree, they arrived 195 ps late,
since each clock pin loads 25 fF. Each macro now has its own BUFx12 in its
channel, fed two levels above the nearest leaf. The clock figures of run 8
are given in the table below.

====================================== =================================
Figure                                 Value
====================================== =================================
Register clock arrival, SS             273 to 342 ps, mean 306 ps
Register clock arrival, FF             148 to 189 ps, mean 170 ps
Hold buffers                           3,117 cells, 227 um2, 5.25% of
                                       cell area
Setup WNS at SS, after tree / repair   -8.8 / +41.0 ps
Hold WNS at FF, after tree / repair    -39.9 / +9.7 ps
====================================== =================================

The first global route of run 9 overflowed by 2,482, about 1,560 of it
inside the macros. Buffers that legalization left in one pin channel drove
SRAM pins in another, mostly the write data shared by the header and payload
banks, and M2 and M4, the only horizontal layers, are blocked over the
macros. The clock stage now moves such cells just below the macro row (365
cells). That left 29 overflows on M4 beside an M5 strap column at x =
22.8 um, which a layer adjustment of 0.15 on M4 removed. Detailed routing
then went from 16,733 violations to 0 in about 20 iterations (44 minutes on
4 threads).

Run 10 is the first sign-off of the routed partition. Its results are given
in the table below.

=============== ======== ============================================================
Check           Verdict  Figure and cause
=============== ======== ============================================================
routing         PASS     0 router violations, 241.7 mm of wire
placement,      PASS     30,153 cells, 62.4% utilization routed
grid, macros
clocks          PASS     insertion 330 ps, skew 73.6 ps, port skew 15.8 ps, clock
                         slew 21 ps
slack           FAIL     setup -13.6 ps at SS (8 endpoints): three hold buffers on a
                         write-data stem shared with the order-tag logic; hold
                         -7.3 ps at FF on one scan input behind a late clock gate
electrical      FAIL     114 pins over the 320 ps slew limit, worst the unbuffered
                         ``dl_tlp_data`` outputs; 35 ports with no buffer
ir              FAIL     VDD 0.88%, VSS 0.70% against 0.5%, with the kit's
                         placeholder SRAM power (about 5.4 mW a macro, against the
                         specification's 1.2 and 2.0 mW)
=============== ======== ============================================================

Sign-off's slack equals the final report of the flow. DRC and LVS were not
run on this GDS.
