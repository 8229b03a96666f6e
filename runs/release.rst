.. ===========================================================================
.. release.rst
.. Release 1.0: one make signoff from a clean checkout
.. ===========================================================================

============================================================
Release 1.0: runs 25 and 26, SIGNOFF PASS from a clean clone
============================================================

Release 1.0 is commit b9c13fc. Run 25 (the partition) and run 26 (the top)
are one ``make signoff THREADS=8`` started from a fresh ``git clone`` of that
commit with no build folder, on 2026-12-23. It built both levels from the
RTL to GDS, wrote the partition's timing views one corner per session, wrote
both pin orders, ran ``signoff run`` on both levels and then the project's
own checks. It started at 11:52:47 and ended at 13:42:35 (1 h 50 min).

1 Stage times
=============

The times below are read from the dates of each stage's output file in the
release build folder.

=================================== ========= ========
Stage                               Ended     Minutes
=================================== ========= ========
Partition synthesis to clock tree   11:56:07  3.3
Partition detailed route            12:26:01  29.9
Partition reroute, rounds 1 and 2   12:59:57  34.0
Partition ECO and ECO route         13:08:53  8.9
Partition finish, GDS, three views  13:11:15  2.4
Top synthesis to GDS                13:21:00  9.8
``signoff run``, partition          13:28:52  7.9
``signoff run``, top                13:36:53  8.0
Own checks                          13:42:35  5.7
=================================== ========= ========

The reroute stage took the same two rounds as in run 23: round 1 with a
retry on the DRT-1231 pin ``u_order.g_slot[7].requester_id[2]_reg/SE``,
left one violation, and round 2 cleared it. The ECO went from -57.4 ps to
+23.5 ps at SS in four rounds with 83 cells swapped to SLVT and hold at
+3.1 ps at FF, and the ECO route placed the one slew buffer in front of
``_27147_/A2`` with 0 router violations, all as in run 23.

2 Verdicts
==========

=================== ======================================================
Step                Result
=================== ======================================================
``lpm_port``        SIGNOFF PASS, 29 passed (lock, frozen, antenna, levels
                    and faults not applicable; lock because the clone
                    has no lock folder beside it)
``lpm_top``         SIGNOFF PASS, 30 passed (lock, frozen, antenna and
                    faults not applicable, for the same reason)
Four-state check    XCHECK PASS
Scan shift          partition: 8 chains of 655 or 656 flops, 5,243 flops;
                    top: 35 chains, 23,650 flops; no miss
Flat timing         func SS setup +23.5 ps hold +18.4 ps; func FF setup
                    +274.3 ps hold +3.5 ps; shift SS setup +755.0 ps hold
                    +15.9 ps; shift FF setup +874.9 ps hold +3.5 ps;
                    0 nets unannotated
SLVT share          13.25% partition, 9.79% top, 12.86% assembled (32%)
Floorplan           77 checks passed, routed
Clock figures, SS   insertion 460.9 ps, skew 61.6 ps, tap spread 2.3 ps
Clock figures, FF   insertion 269.3 ps, skew 35.5 ps, tap spread 1.4 ps
Hold buffers        6.4% of the top's cell area, 4.9% of the partition's
=================== ======================================================

``make signoff`` printed ``sign-off: 11 passed, 0 failed``. Both
``[[rebuilt]]`` checks passed, so the pin orders built in the clone equal
the committed copies in ``doc/pins/``.

``signoff run --release`` was then run on the release databases from the
main checkout (where the lock comparison can run), each level with an
``--out`` of its own: the partition gave SIGNOFF PASS with 30 passed, lock
2 of 2 and record 17 of 17, and the top gave SIGNOFF PASS with 31 passed,
lock and record 18 of 18.

3 Differences
=============

Every figure that ``runs/signoff.csv`` holds (17 for the partition, 18 for
the top) came out equal, within the csv's rounding, in the release's
``report.json`` files, and so did every figure in the README's targets
table. The flat-timing excerpt built by the release run equals the
committed ``runs/flat_paths.txt`` byte for byte. The release found no
difference, so nothing was changed or copied over.

=============================== ============== ==============
Figure                          Runs 23, 24    Runs 25, 26
=============================== ============== ==============
Partition setup, SS             +23.5 ps       +23.455 ps
Partition hold, FF              +3.1 ps        +3.088 ps
Top setup, SS                   +65.2 ps       +65.192 ps
Top hold, FF                    +4.2 ps        +4.235 ps
Partition power, TT             26.98 mW       26.984 mW
Top power, TT                   117.6 mW       117.640 mW
Partition IR drop (worst rail)  0.451%         0.451%
Top IR drop (worst rail)        1.951%         1.951%
Partition cells (routed)        30,914         30,914
Top mutants                     27 of 30       27 of 30
Top branch coverage             99.71%         99.71%
=============================== ============== ==============

4 Hand-off
==========

``make handoff RUN=26`` in the release clone took 5 minutes and wrote 39
files with a ``MANIFEST.tsv`` naming commit b9c13fc and run 26. Every
checksum in the manifest matched its file (``sha256sum -c``). The flat
timing in the hand-off folder gave the same four figures as above, and all
eight standalone SDC files passed their check: setup and hold WNS within
0.1 ps of the project's, and no port slack different (450 partition ports
and 1,647 top ports at each mode and corner).

5 What is open or estimated
===========================

* Paths through the SRAMs use their typical-only timing view, and power
  and IR drop rest on their estimated power: those figures are estimates.
* Hold at FF is +3.1 ps in the partition and +3.5 ps flat, a thin margin
  (+5.1 ps and +5.7 ps in runs 19 and 20).
* Three mutants of the top survive (27 of 30 caught against the bar of 26):
  the status sender's ready term, one requester-ID slot clock gate
  inverted, and the status receiver's capture term. ``runs/bench_mutants.rst``
  gives why no run shows them at the pins.
* Gate-level simulation with delays was not run; ``signoff`` simulates the
  netlists without delay.

6 Runs 27 and 28: the routing code joined
=========================================

After the release, commit 4185fe9 joined the three repeated pieces of the
routing stages (``runs/second_pass.rst``, section 7): the detailed route
with its violation count is one procedure in ``flow/detailed_route.tcl``
for the route, reroute and ECO route stages of both levels, the retry on
DRT-1231 is one shell function in ``flow/access_retry.sh`` for both
drivers, and the slew pass's driver search is one procedure
(``eco_vt_driver``). Before the run, both drivers were run on a stand-in for
OpenROAD that stops once on a pin without access point and then ends a
round with violations left: the reroute driver retried with the pin, went
to a second round and ended with status 0, and with a stand-in that
crashes it ended with status 1, as before.

``make signoff THREADS=8`` from a fresh clone of 4185fe9 with no build
folder (runs 27 and 28) ran from 14:30:17 to 16:33:32, beside a run of the
continuous-integration script, and ended ``sign-off: 11 passed, 0
failed``, with SIGNOFF PASS at both levels. Against the release, the
router's violation count at every iteration of the partition's detailed
route, its report, the reroute rounds, the ECO's swap list, both levels'
final DEF and netlist and the flat-timing excerpt are the same byte for
byte, and the partition's SPEF differs only in its date line. Of the 89 and
97 figures in the two ``report.json`` files, only ``rtl_simulation_s``
differs (10.3 s against 10.1 s, and 10.0 s against 11.2 s), a wall-clock
time. The own checks printed the same lines. Release 1.0 stays commit
b9c13fc, and from 4185fe9 on the flow rebuilds it unchanged.
