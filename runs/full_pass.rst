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
