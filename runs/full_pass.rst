.. ===========================================================================
.. full_pass.rst
.. Full sign-off of both levels, runs 16 and later
.. ===========================================================================

==============================================
Runs 16 and 17: full sign-off of both levels
==============================================

Run 16 is the partition with the M5 strap pitch at 3.552 um, built from its
power grid to GDS and views. Run 17 is the top, rebuilt from its floorplan
on the views of run 16. Both levels then had a full ``signoff run`` on the
level's configuration, recorded in the sign-off figures table.

Partition, run 16
=================

``signoff run signoff/lpm_port.toml`` passed 22 checks, among them IR, DRC,
equivalence, gate-level simulation, RTL, crossings, bench and mutants (30 of
30). The four other checks are given in the table below.

============= ======== ==================================================================
Check         Verdict  Figure and cause
============= ======== ==================================================================
routing       FAIL     7 router violations when the router stopped at iteration 24:
                       5 M3 spacing to supply via stacks near x = 22, 26 and 122 um,
                       y = 21 to 24 um, and 2 M2 shorts near (121.6, 23.7) um
lvs           FAIL     the same 2 M2 shorts
slack         OPEN     setup -4.6 ps at SS on 2 endpoints, ``dl_tlp_ready`` into
                       ``u_egress.queued[6]``; hold +6.9 ps at FF
electrical    OPEN     7 pins over the 320 ps slew limit at SS, worst ``_36030_/A1``
                       at 372 ps
============= ======== ==================================================================

The flow's own report read setup +4.9 ps at SS and hold +6.9 ps at FF, and
a routed utilization of 63.45% over 31,642 cells.

Three of the violations lie where an M3 strap pair (10.8 um pitch, offset
3.15 um) crossed the M2-to-M5 via stacks of an M5 pair (x = 121.80 and
121.99 um against M3 at 121.95 um). The pitch of 10.8 um is not a multiple
of the M5 pitch of 3.552 um, so the distance between the two kinds of strap
changes across the partition and reaches zero there.

Top, run 17
===========

On the views of run 16, ``signoff run signoff/lpm_top.toml`` passed every
check but ``levels``, which fails because the partition's run fails. Its
``electrical`` check was marked failed only because a pending row for it no
longer matched a miss; the row was removed and the check was not run again.
The flow read setup +28.3 ps at SS, hold +6.7 ps at FF and 79.98%
utilization over 15,072 cells, with 0 router violations. The slew misses of
run 15 are gone since the top's repair aims 30% below the slew limit and
buffers nets over 100 um.

The project's own checks on runs 16 and 17 gave the results below.

=========================== ===================================================
Check                       Result
=========================== ===================================================
Clock figures, SS           tap spread 1.7 ps, insertion 464.6 ps, skew 80.6 ps
Clock figures, FF           tap spread 1.1 ps, insertion 283.1 ps, skew 61.2 ps
Hold-buffer area            6.3% top, 6.6% partition
Flat timing, func SS        setup -18.5 ps (TNS -750.4 ps), ``dl1_tlp_ready``
                            into ``u_port1``'s ``egress.queued``
Flat timing, func FF,       pass
shift SS and FF
=========================== ===================================================

Changes for run 18
==================

* The M3 straps' pitch is three M5 pitches (10.656 um), and each pair stands
  midway between two M5 pairs, 1.4 um from the nearest via stack.
* Repair at global route aims 20 ps above the setup limit, 30% below the
  slew limit, and buffers nets over 100 um.

Run 18: partition route with the new M3 straps
===============================================

Run 18 rebuilt the partition from its power grid with the changes above, at
8 threads. The figures are given in the table below.

=============================== ==========================================
Figure                          Run 18
=============================== ==========================================
Setup at SS, global route       -36.2 ps before repair, +20.3 ps after
Hold at FF, global route        -11.3 ps before repair, +7.8 ps after
Global-route overflow           0
Detailed-route violations       0 after 17 iterations (3,373 s)
Setup at SS, extracted          +0.4 ps, ``release_valid_reg`` into
                                ``tag_empty[3]``
Hold at FF, extracted           +5.1 ps
Utilization, cells              62.97%, 30,888 cells
=============================== ==========================================

``signoff run signoff/lpm_port.toml`` on run 18 passed routing, LVS, slack
(setup +0.35 ps, hold +5.1 ps) and every other check but electrical: 3 pins
over the slew limit at SS, worst ``output3907/A`` at 336.9 ps. All three sit
on one net, an INVx1 driving 43 um of wire (19.4 fF) to an output's port
buffer, which is under the 100 um at which repair buffers a net.

Run 19: setup and slew ECO
==========================

Extracted setup came out 20 ps below the global-route figure, and run 16
had read 9.5 ps less at sign-off than in the flow. A scripted ECO stage
(``flow/eco.tcl`` with ``flow/eco_vt.tcl``) now runs on the routed database:

* It extracts, then swaps every combinational cell on the paths under
  20 ps at SS to its SLVT twin, which has the same outline and pins, so no
  wire changes. A swap that takes hold at FF through the cell under 5 ps
  (or under where it was) is taken back.
* It swaps the driver of each net with a pin over the slew limit the same
  way.
* It writes the swaps as a script, which the finish stage applies to the
  routed database before fill.

The first form of the ECO ran inside the finish stage, after extraction.
Extraction drops the router's patches from the database in memory, so that
database, written afterwards, failed sign-off on 708 M4 min-area violations
and 14 wires missing from the GDS. The ECO's decisions now come from a
session of their own, and finish writes the database before it extracts.

On run 18's routed database the ECO swapped 29 cells for setup and 1 for
slew: setup went from +0.4 to +20.5 ps at SS, and hold stayed at +5.1 ps at
FF. ``signoff run signoff/lpm_port.toml`` on run 19 gave SIGNOFF PASS on 27
checks. Its main figures are given in the table below.

=============== ============================================================
Check           Figure
=============== ============================================================
slack           setup +20.5 ps at SS, hold +5.1 ps at FF
electrical      0 pins over; worst slew ``output3885/A`` 318.8 ps (limit 320)
routing         0 violations, 0 opens, 244.5 mm of wire
ir              VSS 0.457% (3.2 mV at ``clkbuf_sram_3``), VDD 0.365%
                (limit 0.5%)
clocks          port skew 22.0 ps at SS (limit 50), clock slew 35.9 ps at TT
drc, lvs        pass
=============== ============================================================

The worst slew is 1.2 ps under the limit: the partition has no margin
there.

.. image:: pictures/lpm_port_routed.png

The congestion map of run 18's global route:

.. image:: pictures/lpm_port_congestion.png

Run 20: top on the views of run 19
==================================

The top was rebuilt from its floorplan at 8 threads on the partition views
written by the first form of the ECO. The views of run 19 were then
compared with those byte for byte (``cmp``): the LEF and the three Liberty
models are identical, so the top's stages were kept, and only its GDS was
merged again with run 19's partition GDS. The flow's figures are given in
the table below.

=============================== ==========================================
Figure                          Run 20
=============================== ==========================================
Setup at SS, global route       +58.3 ps (after repair +58.3 ps)
Hold at FF, global route        +1.5 ps before repair, +9.7 ps after
Global-route overflow           0
Detailed-route violations       0
Setup, hold (extracted)         +85.0 ps at SS, +4.6 ps at FF
Utilization, cells              79.98%, 15,093 cells
Tap arrival spread              0.7 ps at SS, 0.8 ps at FF
=============================== ==========================================

``signoff run signoff/lpm_top.toml`` on run 20 gave SIGNOFF PASS on 30
checks, ``levels`` among them (the partition's run 19 passed). Its main
figures are given in the table below.

=============== ============================================================
Check           Figure
=============== ============================================================
slack           setup +83.5 ps at SS (``dl2_tlp_ready`` into ``u_port2``),
                hold +5.9 ps
electrical      0 pins over; worst slew ``_11405_/Y`` 263.6 ps at SS
routing         0 violations, 0 opens of 16,469 nets, 159.9 mm of wire
ir              VSS 1.946% (13.6 mV in ``u_port0``), VDD 1.643% (limit 2.5%)
clocks          port skew 31.5 ps at SS on ``core_clk`` (limit 50)
power           117.4 mW at TT on the workload test
drc, lvs        pass
=============== ============================================================

The project's own checks were run on runs 19 and 20, each by its script
alone, with the results below.

=========================== ===================================================
Check                       Result
=========================== ===================================================
Flat timing, func           setup +20.5 ps at SS, hold +5.7 ps at FF
Flat timing, shift          setup +746.2 ps at SS, hold +5.7 ps at FF
Clock figures, SS           tap spread 0.6 ps, insertion 453.7 ps, skew 55.6 ps
Clock figures, FF           tap spread 0.6 ps, insertion 272.9 ps, skew 42.6 ps
Hold-buffer area            6.3% top, 5.3% partition
SLVT share                  14.57% partition, 9.33% top, 14.00% assembled
Scan shift                  8 partition chains, 35 top chains, all flops on a
                            chain
Floorplan                   77 items pass; routed partition utilization 62.97%
Four-state reset            pass
=========================== ===================================================

Flat timing no longer misses. Its worst setup path at SS in func is now
inside each copy of the partition, ``release_valid_reg`` into
``tag_empty[13]`` at +20.5 ps in all four; the path from ``dl1_tlp_ready``
that missed by 18.5 ps in run 17 is not among the worst, so it has at least
that much. Its own slack was not read out.

.. image:: pictures/lpm_top_routed.png

The worst setup and hold path of each flat-timing report of runs 19 and 20
(func and shift, SS and FF) are in ``runs/flat_paths.txt``, written by
``scripts/flat_excerpt.py`` from the reports of ``scripts/flat_timing.sh``.

Clean checkout
==============

``make signoff THREADS=8`` was run on a fresh clone of commit a8871f8 with
an empty build folder. It rebuilt both levels from the sources and passed
all 11 steps, among them SIGNOFF PASS on ``lpm_port`` (28 checks, the
comparison with the recorded figures included) and on ``lpm_top`` (31
checks). The partition's ECO script and final report, the partition's LEF
and slow Liberty model, and the top's final report and netlist came out
byte-identical to those of runs 19 and 20, as did the flat-timing excerpt.
