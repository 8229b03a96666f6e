.. ===========================================================================
.. release_1_2.rst
.. Release 1.2: new layout from the mended RTL
.. ===========================================================================

============================================
Release 1.2: new layout from the mended RTL
============================================

Release 1.2 is a new layout of both levels, built from ``rtl/`` with the
release 1.1 changes folded in (the configuration sender's round-robin pick
and the gated ``sw<n>_tlp_ready``) and three defects of release 1.1 mended.
The release 1.1 ECO is no longer built; its patches and scripts run at
commit ecff24d. Runs 48 (partition) and 49 (top) are the signed-off
release: SIGNOFF PASS at both levels, with every own check passing.

========================= ===================================================
Defect                    Change
========================= ===================================================
Hang after an L1 entry    ``lpm_power`` ends the release hold at the first L0
that ends in Recovery     sample after any sample out of L0 and L0s
                          (``hold_left_l0``)
``up_exit_req`` dropped   ``lpm_upstream`` ends the exit only on an L0 sample
after one cycle           taken after the exit rose (``exit_seen``)
Ready and hreadyout       ``lpm_reset_sync`` synchronizes assertion as well as
between clock edges       release, and holds a reset seen at one edge only for
                          a second cycle
========================= ===================================================

1 Constraints and flow
======================

Each reset pin now reaches only the D pin of its synchronizer's first
stage. The exception bounds that path to 1.0 ns with no hold check, and the
pin takes an input delay of 0 against its own clock so that the bound has a
start: without it the flow's ``check_setup`` after global placement stopped
on both first stages as unconstrained. The synchronizers are ordinary scan
flops, and ``flow/scan_swap.tcl`` stops on any flop without a scan twin.

The first top route (run 43) read hold +4.7 ps at FF after repair on
global-route parasitics and -2.4 ps once extracted:

.. code-block:: text

   sw0_tlp_data[10] (in)                          0.2260
   input1481/Y (BUFx2_ASAP7_75t_R)                0.2471
   u_spine0.capture_data[10]_reg/D                0.2598   arrival
   library hold time                              0.2623   required
   slack (VIOLATED)                              -0.0025

Sign-off also found the two pins of the reset synchronizers' test bypass at
410 ps of slew at SS: ``test_mode`` is under case analysis in the flow, so
it gets no port buffer, and the scanned synchronizers were placed 100 um
from the pin. ``flow/repair_top.tcl`` is a new stage between route and
finish. On the route stage's extraction, with the spine trim applied, it
puts a BUFx2 in front of every endpoint under 5 ps of hold at FF and a BUFx4
at the driver or port of every net within 20 ps of the slew limit at SS,
legalizes only those buffers and reroutes their nets.

2 Runs
======

Runs 42 to 44 were made in a working clone. Runs 45 and 46 are one ``make
signoff THREADS=8`` from a fresh clone of 45beed5 with an empty build
folder; their partition and top DEFs are byte-identical to those of runs
42 and 44. Run 47 is the top built again after the one-edge reset hold was
added to the synchronizer, in a copy of the run 45 and 46 build folder with
that change applied before it was committed as d3dff05; the partition is
not affected and stands as run 45.

====================== ========== ========== ========== ========== ========== ========== ==========
Figure                 Release    Run 45     Run 44     Run 46     Run 47     Run 48     Run 49
                       1.1        partition  top        top        top        partition  top
====================== ========== ========== ========== ========== ========== ========== ==========
Setup at SS            +35.8      +50.4      +77.7      +77.7      +61.5      +50.4      +61.5
Hold at FF             +4.3       +0.8       +5.3       +5.3       +5.8       +0.8       +5.8
Repair buffers         none       none       6          6          7          none       7
Router violations      0          0          0          0          0          0          0
====================== ========== ========== ========== ========== ========== ========== ==========

The own checks of runs 45 and 46 passed: the four-state reset check, scan
shift through 8 partition chains and 35 top chains (23,659 flops, the
synchronizers now on chains 32 to 34), flat timing (func +35.9 ps SS, +3.0
ps FF hold), SLVT share (11.41% assembled), floorplan (76 checks) and the
clock figures (insertion 449.0 and 261.9 ps, skew 64.0 and 37.6 ps, tap
spread 1.4 and 1.3 ps, SS and FF). ``make handoff RUN=46`` wrote 39 files
with every standalone SDC check passing. On run 47 the same own checks
passed: scan shift through 35 chains (23,663 flops), flat timing (func
+34.4 ps SS, +3.0 ps FF hold), SLVT share 11.27% assembled, and the clock
figures (insertion 455.2 and 265.4 ps, skew 65.7 and 39.0 ps, tap spread
3.0 and 2.6 ps). ``signoff`` gave SIGNOFF OPEN at both levels on d3dff05
(25 checks passed at each), with only the bench's fabric_reset run and the
checks that it stops open. No hand-off was made from run 47.

Runs 48 and 49 are one ``make signoff THREADS=8`` in a fresh clone with an
empty build folder. The layout was built from ba5b73c, and the clone was
brought to eaee73d before the sign-off steps ran. The commits in between
change only the bench, documents and ``signoff/pending``, so no stage was
redone. The partition's DEF is byte-identical to run 45's and the top's to
run 47's. ``signoff`` gave SIGNOFF PASS at both levels (29 checks passed at
the partition, 30 at the top, and the record check within 2% of
``runs/signoff.csv`` at both). All 11 steps of ``make signoff`` passed,
with the figures of run 47: flat func +34.4 ps SS and +3.0 ps FF hold,
shift +720.7 ps SS and +7.6 ps FF hold, SLVT share 11.27% assembled,
insertion 455.2 and 265.4 ps, skew 65.7 and 39.0 ps, tap spread 3.0 and 2.6
ps, and scan shift through 35 chains (23,663 flops). ``make handoff
RUN=49`` in the same build, at 3aa3504, wrote 39 files, and every
standalone SDC check passed (four of four at each level). The worst flat
paths are in ``runs/flat_paths.txt``:

.. code-block:: text

   ==== func ss setup: slack 34.4 ps
   Startpoint: dl1_link_up (input port clocked by core_clk)
   Endpoint: u_port1/u_release.u_non_posted.head_ready_reg

3 Bench
=======

Each defect has a test that failed on the RTL before the mends (1a81771)
and passes after them:

* ``entry_to_recovery`` (power run): an accepted L1 request, four cycles of
  Recovery and back to L0, then a one-beat posted write. Before:
  ``TLP not sent within 24 cycles (taken at 26, L0 at 9, sent at -1)`` on
  all four ports. After: sent in 11 cycles.
* ``upstream_entry_at`` (power run): the upstream link enters L1 at offsets
  -7 to +2 around a port's exit. Before: fails at x+0, ``up_exit_req high
  at edges x+0 to x+0, fell with no L0 sample of up_link_state``. After:
  passes at all ten offsets.
* Checks in the port agent and the bus monitor that ``sw<n>_tlp_ready`` and
  ``ahb_hreadyout`` change only at an edge of their own clock, with
  ``test_reset_at_edge`` (core_reset run, eight phases of the pin's fall)
  and ``test_fabric_reset_phases`` (fabric_reset run, six phases). Before:
  ``sw_tlp_ready changed to 0 at 2336.350 ns, between core_clk edges``.
  After: passes, with a beat taken at E0 on every port in 8 of 8 phases.

The release 1.1 test that dropped ``core_rst_n`` 0.1 cycle before an edge
and required ready low at that edge assumed an asynchronous assertion. It
now checks that ready stays high through E0 and that the beat taken there
is discarded with the queued TLPs.

The fabric_reset run's short-reset test first failed on one-cycle core
resets: with assertion synchronized, a pin seen low at one edge only gave a
one-cycle reset, and the spine left reset at the edge at which the
partitions took theirs (``sw_credit_init rose again 7 edges into a core
reset``). The synchronizer now holds such a reset for a second cycle (run
47).

The run then failed later in the same test, 40 cycles after a two-cycle
core reset:

.. code-block:: text

   ERROR port 2 cycle 71171: egress idle for 2237 cycles with TLP c5
   (class 2, RO 1, IDO 0, ID 4000) free to go

The fault was in the bench. A posted TLP of 13 beats was picked in the
cycle in which the link came up, while the port still sampled the link
down, so its rows were read and dropped at one row a cycle (interface,
section 4.11) for 13 cycles after the rise. The completion behind it was
picked when that reading ended and sent. The check counted the reading as
idle time, because nothing was offered on ``dl2_``. It now treats the
egress as busy while a picked TLP still has rows to be read, and allows
its ten cycles from the end of that reading (a5966cd).

With the run passing, the top's mutant draw had one survivor: the
configuration sender's ``resync`` stuck at 1, which keeps every word
waiting. A new check in the registers run writes one control register on
an idle register file and times it to ``dl<n>_l0s_req`` or ``up_l1_req``
against 41.6 ns, one word in flight plus the update and the pin pipeline.
The worst write took 10.3 ns, and the mutant fails 10 of 11 writes at 155 to
423 ns (1ece6e4).

The bench's link partner used to take the link down at the first edge that
sampled ``core_rst_n`` low, so no beat was ever taken on ``dl<n>_`` after
E0. In the new ``beats_through_reset`` test (core_reset run) the partner
sees only ``dl<n>_tl_reset`` and keeps ``dl<n>_tlp_ready`` high until it
samples it high at E3. Twelve resets on four ports, at four phases of the
pin's fall, gave 48 beats taken at each of E0, E1 and E2, 28 TLPs finished
in that window and 38 left open, as the interface, section 2.1, allows. A
beat offered at E3 fails the test, as does a model that closes the window
at E1 (eaee73d).

The sign-off of eaee73d then judged the bench as below.

====================== ===================== =====================
Figure                 Partition, run 48     Top, run 49
====================== ===================== =====================
Bench items            15 of 15              16 of 16
Gate-level items       24 of 24              24 of 24
Mutants caught         30 of 30              30 of 30
Control mutants        20 of 20              20 of 20
Lines covered          100%                  100%
Branches covered       100%                  99.7%
====================== ===================== =====================

4 Not checked or open
=====================

* Hold at FF is thin in the partition (+0.8 ps) and flat (+3.0 ps).
* An ERROR response under way when the register file is reset ends early,
  with ``ahb_hresp`` falling at E1.
* Run 47 was built in a copied build folder, not from a clean checkout.
  Runs 48 and 49 rebuilt the same layout from a clean checkout.
* The single-write check never meets a word already in flight, so the
  32 ns of its bound for such a word is not exercised.
* The egress-idle check waits for as long as a picked TLP has rows left to
  read, so a port that stopped reading in the middle of a TLP would be
  caught by the drain's time-out rather than by that check.
