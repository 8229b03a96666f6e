.. ===========================================================================
.. second_pass.rst
.. Sign-off runs of both levels on the changed RTL
.. ===========================================================================

==============================================================
Runs 23 and 24: SIGNOFF PASS at both levels on the changed RTL
==============================================================

Run 23 takes the partition of run 22 from its routed database to sign-off,
and run 24 builds the top on it. Both ran in ``build/`` at 8 threads from
the commits named below. The stages of run 22 up to routing were not redone,
since their inputs are unchanged, and a run of ``make signoff`` from a clean
checkout at f3c007e reproduced that routed database (section 5).

1 Reroute in rounds
===================

The reroute stage (``flow/route_fix.tcl``) now works in rounds. Each round
reroutes every net with a pin within 1.5 um of a violation that the last
one left, and a cell whose pin lies under an M1 or M2 short is mirrored in
place. That rule replaces the instance name that the stage named before,
and on run 22 it picked the same AO21 (``_32528_``). The driver
(``flow/route_fix.sh``) runs up to three rounds, each again on a pin that
loses its access points (DRT-1231). The rounds on run 22 went as the table
below gives.

===== ========= ======================= ==================================== ==========
Round Nets      Attempts                Violations by iteration              Left
===== ========= ======================= ==================================== ==========
1     116       2 (DRT-1231 on the SE   946, 260, 205, 111, 79, 71, 50, 50,  1
                pin of ``u_order.g_      6, 6, 6, 1 ... 1 (24 iterations)
                slot[7].requester_id
                [2]_reg``)
2     104       2 (the same pin)        843, 187, 132, 112, 73, 42, 22, 17,  0
                                        17, 1, 0
===== ========= ======================= ==================================== ==========

Round 1 ended where the trial at 6 threads had ended, on one M3 spacing
violation between ``_06523_`` and a VSS via at (96.98, 12.69) um. Round 2
cleared it. The two rounds took 59 and 35 minutes.

2 ECO and its reroute
=====================

The ECO (``flow/eco.tcl``) swapped 83 cells to SLVT for setup and 2 drivers
for slew, which took setup at SS from -57.4 ps to +23.5 ps with hold at FF
at +3.1 ps. One of the slew drivers was the scan flop
``u_egress.header_data[101]_reg``, and the finish stage then stopped::

    [ERROR FLW-0072] ECO swap of u_egress.header_data[101]_reg to SDFHx1_ASAP7_75t_SL: no such instance or master

The swap list held the timer's name of the flop, without the escapes of
the bus bit that the database keeps. It now holds the database's name.
With the flop in SLVT, one pin was still over the limit::

    _27147_/A2                            320.00  322.04   -2.04 (VIOLATED)

The flop's QN drives 31 um of wire (23.3 fF) from (48, 42) um to the
AOI21 ``_27147_`` at (17, 42) um, with one near load beside it. A new
stage, ``flow/eco_route.tcl`` (driven by ``flow/eco_route.sh``), applies
the swaps and puts a BUFx4 at the driver of every pin still within 20 ps
of the slew limit, as long as the pin has 40 ps of setup slack. Only the
new buffers move in legalization, and their nets are routed again. On run
23 it placed one buffer (477.3 ps of setup slack at the pin), rerouted 3
nets after one DRT-1231 retry on the same SE pin, and ended with no router
violation.

3 Run 23: partition sign-off
============================

``signoff run signoff/lpm_port.toml --record`` gave SIGNOFF PASS (29
passed, with frozen, antenna, levels, faults and record not applicable).
The main figures are given in the table below, against run 19, the last
sign-off of the RTL before the link-down change.

=============================== ============== ==============
Figure                          Run 19         Run 23
=============================== ============== ==============
Setup WNS, SS                   +20.5 ps       +23.5 ps
Hold WNS, FF                    +5.1 ps        +3.1 ps
Worst slew, SS                  318.8 ps       298.9 ps
Static IR drop, VDD and VSS     0.365%, 0.457% 0.366%, 0.451%
Power, TT, workload             26.91 mW       26.98 mW
Cell area                       4,387.0 um2    4,404.7 um2
Cells (no buffers or ties)      21,857         22,019
Die area                        10,389 um2     10,389 um2
Port-register skew, SS          not recorded   20.1 ps
=============================== ============== ==============

The worst paths at sign-off are::

    setup/func/SS   0.023455 ns, enq_id[10]_reg/QN to tag_empty[3]_reg/D
    hold/func/FF    0.003088 ns, u_egress.incoming[130]_reg/QN to posted_last_dw[15]_reg/SI
    slew/func/SS    0 pins over; worst wire4510/A 0.2989 ns (at most 0.32)

Hold at FF is 2 ps below run 19's and rests on a scan path. The routed
partition is shown below.

.. image:: pictures/lpm_port_run23_routed.png

4 Run 24: top sign-off
======================

The top was built on run 23's views with ``make top-gds`` and routed with
no violation at the first pass (route report: 0 overflow, 0 violations,
setup +47.9 ps at SS and hold +10.1 ps at FF after repair). The H-tree
taps arrive within 2.3 ps of each other at SS, and the spine needed seven
delay stages, which left its registers 3.5 ps after the partitions' at SS
and 4.5 ps before them at FF. ``signoff run signoff/lpm_top.toml --record``
gave SIGNOFF PASS (30 passed, with frozen, antenna, faults and record not
applicable), its ``levels`` check reading run 23's PASS. The figures are
given in the table below against run 20.

=============================== ============== ==============
Figure                          Run 20         Run 24
=============================== ============== ==============
Setup WNS, SS                   +83.5 ps       +65.2 ps
Hold WNS, FF                    +5.9 ps        +4.2 ps
Worst slew, SS                  263.6 ps       285.3 ps
Static IR drop, VDD and VSS     1.643%, 1.946% 1.648%, 1.951%
Power, TT, workload             117.4 mW       117.6 mW
Cell area                       2,083 um2      2,121.6 um2
Port-register skew, SS          31.5 ps        4.1 ps
Exceptions (endpoints)          14 (260)       22 (256)
=============================== ============== ==============

The exceptions now name the handshake registers and the reset
synchronizers one by one, so there are more of them over fewer endpoints.
The worst paths at sign-off are::

    setup/func/SS   0.065192 ns, dl2_tlp_ready to u_port2/dl_tlp_ready
    hold/func/FF    0.004235 ns, scan_in[33] to u_cfg_rx.u_receiver.u_req_sync.first_stage_reg/SI
    slew/func/SS    0 pins over; worst _12102_/A 0.2853 ns (at most 0.32)

The routed top is shown below.

.. image:: pictures/lpm_top_run24_routed.png

5 The project's own checks
==========================

Each step of ``make signoff`` after the two ``signoff run`` calls was run
by hand on runs 23 and 24, with the commands of the Makefile, and every one
passed. Their figures are given in the table below.

=================== ======================================================
Step                Result
=================== ======================================================
Four-state check    pass, ``sw<n>_np_discard`` among the outputs
Scan shift          8 partition chains of 655 or 656 flops; 35 top chains,
                    the spine's of 1,026, 1,027 (``core_clk``) and 625
                    (``fabric_clk``) flops; no miss and no unknown
Flat timing         func SS setup +23.5 ps, func FF hold +3.5 ps, shift SS
                    setup +755.0 ps, shift FF hold +3.5 ps
SLVT share          13.25% partition, 9.79% top, 12.86% assembled (32%)
Floorplan           77 checks passed, routed
Clock figures, SS   insertion 460.9 ps, skew 61.6 ps, tap spread 2.3 ps
Clock figures, FF   insertion 269.3 ps, skew 35.5 ps, tap spread 1.4 ps
Hold buffers        6.4% of the top's cell area, 4.9% of the partition's
=================== ======================================================

The flat hold at FF (+3.5 ps) lies inside a partition copy, from
``u_order.live[41]_reg`` to ``u_order.live[35]_reg``, and the excerpt is
committed as ``runs/flat_paths.txt``. ``make handoff RUN=24`` then built
every hand-off view from these databases in 9 minutes, and all eight
standalone SDC files reproduced the project's setup and hold WNS and the
slack of every port (450 partition and 1,647 top ports) within 0.1 ps.

6 Clean checkout
================

``make signoff`` was started at 8 threads from a clean clone of f3c007e
with an empty build folder. Its synthesis, placement, clock tree and route
of the partition reproduced run 22 exactly: the same netlist, the same
violation count at every router iteration (22,302 down to 1) and the same
router report. It was stopped in the reroute stage, because the ECO had to
change (section 2) and the run could no longer end inside the session. No
release run has therefore been made on the signed-off commit.

``signoff run --release`` then ran on runs 23 and 24 at fc667ae, each with
an ``--out`` of its own, and gave SIGNOFF PASS at both levels (30 and 31
passed). Its ``record`` check compared 17 and 18 figures with
``runs/signoff.csv`` and found none outside its bounds, so it left nothing
to clear.

7 What is open
==============

* The release run, ``make signoff`` from a clean checkout of the signed-off
  commit. It takes about four hours at 8 threads.
* Hold at FF is +3.1 ps in the partition and +3.5 ps flat, against +5.1 ps
  and +5.7 ps in runs 19 and 20.
* Three mutants of the top survive (27 of 30 caught, one proved
  equivalent), as at commit 5dfeff9.
* The violation count after detailed routing is written three times
  (``flow/detailed_route.tcl``, ``flow/route_fix.tcl``,
  ``flow/eco_route.tcl``), as is the retry on DRT-1231 in the two drivers,
  and the driver search of the slew pass (``flow/eco_vt.tcl`` and
  ``flow/eco_route.tcl``). Joining them changes the routing stages' inputs,
  which would route the partition again.
