.. ===========================================================================
.. closure.rst
.. Rebuild of the partition after the link-down change
.. ===========================================================================

=====================================================
Runs 21 and 22: partition rebuilt on the changed RTL
=====================================================

The RTL changed after the freeze for design review cases S5 and S6 (link
down discards the port's TLPs, the ingress drops beats outside a TLP, and
the partition has a new output ``sw_np_discard``). The constraints and flow
changed with it: the top's cross-domain exceptions now name the handshake
registers, the slew ECO keeps a 20 ps margin, and extraction, fill, area,
routing and the GDS merge are each one script for both levels. Every stage
of the partition therefore ran again at 8 threads.

1 Run 21: outline derived from the netlist
==========================================

The floorplan still sized the outline from the netlist's cell area at 56%
utilization. The new netlist is 23 um2 larger, so the outline grew to
127.440 x 82.080 um (10,460 um2), above the 10,390 um2 goal of the locked
limits. The run was judged at global route and stopped there. The table
below compares it with run 18, the last partition routed on the old RTL.

=============================== ============ ============
Figure                          Run 18       Run 21
=============================== ============ ============
Outline width                   126.576 um   127.440 um
Mean register clock arrival, SS 306.8 ps     344.8 ps
Hold buffers after the tree     2,754        3,289
Global-route wire length        301,593 um   330,212 um
Setup after global route, SS    -36.2 ps     -98.0 ps
Hold after global route, FF     -11.3 ps     -38.7 ps
Hold after repair, FF           +7.8 ps      -11.3 ps
=============================== ============ ============

The incremental global route after repair then ran for 40 minutes in its
maze router without a line of output, and the run was stopped. The
floorplan now keeps the frozen outline of 126.576 x 82.080 um and stops
when utilization falls more than a point off 56% (56.39% on this netlist).

2 Run 22: frozen outline
========================

With the frozen outline the clock tree and hold came back to the old
figures, as the table below gives.

=============================== ============ ============
Figure                          Run 18       Run 22
=============================== ============ ============
Utilization after global place  55.99%       56.22%
Mean register clock arrival, SS 306.8 ps     305.6 ps
Register arrival spread, SS     56.4 ps      65.3 ps
Hold buffers after the tree     2,754        2,606
Setup after the tree's repair   +12.7 ps     +6.0 ps
Global-route wire length        301,593 um   308,798 um
Setup after route repair, SS    +20.3 ps     -10.5 ps
Hold after route repair, FF     +7.8 ps      +6.3 ps
Router violations               0            1
=============================== ============ ============

After route repair the worst setup paths run from ``scan_en`` into the SE
pins of the ingress size clock gates (-10.5 ps). They are timed only in the
flow, which leaves ``scan_en`` free, and sign-off holds ``scan_en`` by case
analysis in both modes. The router stopped at iteration 24 with one M2
short::

    violation type: Short
        srcs: net:_14911_ net:_15054_
        bbox = (96.9970, 13.8420) - (97.0430, 13.8600) on Layer M2

The short lies on the A2 pin of the AO21 ``_32528_``, which abuts the
buffer ``_32710_`` that drives ``_15054_``.

3 Reroute stage
===============

A reroute stage now follows routing (``flow/route_fix.tcl``, driven by
``flow/route_fix.sh``). It takes the wires of the nets that the router
names out of the database and routes them again, and it stops on any
violation left. Its attempts on run 22 went as follows.

* The two nets alone: the router stopped with DRT-1231, a pin without an
  access point, on ``u_order.g_slot[7].requester_id[2]_reg/SE``, a net that
  was not touched. The driver now runs the stage again with that pin's net
  rerouted too.
* The two nets and the SE net: the router ended at iteration 24 with the
  same short, now between ``_14911_`` and ``_15033_``, at (97.00, 13.88) um.
* Every net with a pin within 1.5 um of the short (116 nets), and
  ``_32528_`` mirrored in place so that its pins open away from the buffer.
  This form was tried on a copy of run 22's routed database at 6 threads,
  so its result stands for that trial only. The short was gone, and the
  router ended at iteration 24 with one other violation nearby::

      violation type: Metal Spacing
          srcs: net:_06523_ net:VSS
          bbox = (96.9810, 12.6730) - (96.9840, 12.7070) on Layer M3

The crowded stretch of order logic around (97, 13) um keeps the router
from a clean result. A fourth form, which takes the nets around each
violation that a reroute leaves into another round, was not written.

4 ECO on run 22 before the reroute
==================================

The ECO ran once on run 22's routed database before the reroute stage
existed. It swapped 78 cells to SLVT and took setup from -56.8 ps to
+22.4 ps at SS in the flow's session, with hold at +3.1 ps at FF. The slew
pass left three pins over the 320 ps limit, all on one net::

    _27147_/A2                            320.00  362.10  -42.10 (VIOLATED)
    hold6222/A                            320.00  325.50   -5.50 (VIOLATED)
    u_egress.header_data[101]_reg/QN      320.00  325.44   -5.44 (VIOLATED)

The driver is the scan flop ``u_egress.header_data[101]_reg`` (SDFHx1), which
the ECO did not swap. For slew alone the ECO may now swap a scan flop to its
SLVT twin, under the same hold floor of 5 ps.

5 Review of the worst setup path of run 19
==========================================

The worst flat path of run 19 starts at ``release_valid_reg``. Read on run
19's routed partition at SS, its QN net has 5 loads and 16.0 fF (12.1 fF of
it wire) and a slew of 156.8 ps, and its cone reaches all 32 x 64 order tag
bits and the 32 ``tag_empty`` bits. The launch clock arrives at 352.8 ps
through ``clkbuf_leaf_257_core_clk_regs`` and the capture of
``tag_empty[13]`` at 309.3 ps through ``clkbuf_leaf_20_core_clk_regs``. The
two branches share the tree down to ``clkbuf_5_6_0``, and reconvergence
pessimism gives back 38.1 ps, so the real skew is about 5 ps and the tree is
balanced there. The time goes in the data path: 132.7 ps of clock-to-QN,
an inverter and three AND5 stages (about 360 ps). Duplicating
``release_valid`` for the tag logic and the SRAM side would halve the QN
load. That change was not made, and the VT swap on the paths under 20 ps
still closes this path.

6 Pictures and what is open
===========================

The congestion map at run 22's global route and the routed partition of
run 22, before the reroute stage, are given below.

.. image:: pictures/lpm_port_run22_congestion.png

.. image:: pictures/lpm_port_run22_routed.png

No form of the reroute gave a clean partition, so neither level has had a
``signoff run`` on the changed RTL, and the top has not been rebuilt. The open items stand in ``signoff/pending``. The
bench, mutants and coverage were run on the changed RTL through ``signoff
run --only lock,design,bench,mutants,coverage`` at commit 5dfeff9, with the
results in the table below.

========= ========== =============================== ==========================
Level     Bench      Mutants (all, control)          Coverage (lines, branches)
========= ========== =============================== ==========================
lpm_top   16 of 16   27 of 30, 20 of 20              100%, 99.71%
lpm_port  15 of 15   30 of 30, 20 of 20              100%, 100%
========= ========== =============================== ==========================

The four-state check (``scripts/xcheck.sh``) passes with
``sw<n>_np_discard`` among the checked outputs.
