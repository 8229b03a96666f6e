.. ===========================================================================
.. release_1_1.rst
.. Release 1.1: functional ECO on the release 1.0 top
.. ===========================================================================

====================================================
Release 1.1: functional ECO on the release 1.0 top
====================================================

Release 1.1 fixes errata F1 and F2 of release 1.0 (design review, Review of
release 1.0) by a functional ECO on the routed top database of release 1.0.
The RTL of 1.0 stays as released. ``eco/rtl.patch`` holds the RTL change,
which ``make eco-src`` applies to a copy in ``build/eco1/src`` together with
the bench change in ``eco/bench.patch``. The partition is not touched, and
its 1.0 database and views stand.

========================= ===================================================
Change                    RTL
========================= ===================================================
F1, words in turn         ``lpm_cfg_tx`` keeps the last word sent (register
                          ``last``, four flops kept binary) and sends the
                          first dirty word after it
F2, ready low in reset    ``lpm_spine_port`` drives
                          ``south_tlp_ready = ready_out & rst_n``
========================= ===================================================

1 The ECO stage
===============

The patched top is synthesized with the settings of 1.0
(``build/eco1/1_synth.v``). ``flow/eco_cones.py`` then simulates every net of
the release's routed netlist and of the patch over the same 81,920 random
values of the shared leaves (input ports, register and macro outputs) at
five densities of ones. An endpoint whose value differs has changed, and its
cone is taken from the patch back to the first nets whose values an old net
already has. Four registers of the patch (``u_spine<n>.ready_out_reg``) are
paired by their next state with the release's ``sw<n>_tlp_ready_reg``,
because synthesis names a register after the net it drives. The plan against
the release netlist copies 323 cells and 4 new registers into 37 changed
endpoints (20 configuration data flops, 13 dirty flops and the four ready
outputs) and leaves 242 cells of the database without a load.

``flow/eco_top.tcl`` applies the plan to ``build/lpm_top/6_final.odb``. It
removes the fill, creates the cells, places each new cell by the endpoints
and new cells around it, connects each old signal from its nearest copy
(a clock pin only to a net that already clocks registers), moves the
endpoints, removes the cells left dead, and puts each new register into the
fabric scan chain after the nearest register on its clock net. The new cells
are legalized with every start cell locked, repair adds buffers and
setup fixes only where the new logic needs them, and only the nets whose
connections changed are rerouted. Fill, extraction and GDS follow as in the
release (``flow/finish_top.tcl``, ``flow/gds.py``).

2 Runs 29 to 31
===============

Three ECO runs were made on the release top database rebuilt in this build
folder, whose figures equal the release's.

Run 29 placed and routed the ECO with 0 router violations, but the
extracted timing of the finish stage read -13.7 ps at SS on the new ready
path of ``sw2``:

.. code-block:: text

   u_core_reset.second_stage_reg/QN (DFFASRHQNx1_ASAP7_75t_L)   523.7
   _12347_/Y (AO21x1_ASAP7_75t_R)                               581.4
   _14461_/Y (BUFx2_ASAP7_75t_SL)                               630.3
   load_slew4792/Y (BUFx12f_ASAP7_75t_R)                        673.4
   load_slew4791/Y (BUFx12f_ASAP7_75t_R)                        729.2
   eco1_cell_273/Y (NOR2x1_ASAP7_75t_R)                         825.9
   output2639/Y (BUFx2_ASAP7_75t_R)                             894.3
   sw2_tlp_ready (out)                                          895.3
   data required time                                           881.5
   slack (VIOLATED)                                             -13.7

The synchronized reset reaches the south pins through the spine's reset
tree, and the new NOR2x1 drove the port buffer at 85 ps of slew. The stage
now runs ``repair_timing -setup`` with a 20 ps margin after repair of slew
and load, which reaches only the two new ready paths because the release's
setup paths keep over 60 ps. Hold repair stays out, because placement
estimates of the routed nets would move hold on old paths by more than the
release's few picoseconds.

Run 30 met setup (+35.8 ps at sign-off), but the sign-off equivalence check
failed: 17 of 2,686 registers' next states differed from the synthesized
patch (10 configuration data flops, 5 dirty flops, ``last[0]`` and
``last[1]``), and the RTL and gate-level checks failed with them. The plan
had used 3,072 random values at three densities, and 17 cone nets had been
matched to old nets that differ only in rare states. A simulation of run 30's
netlist against the patch at 16 times as many values showed 13 of the
endpoints different. The plan now uses 81,920 values at five densities, and
a plan at four times that many values is identical.

Run 31 gave SIGNOFF OPEN on ``lpm_top-eco1``: 30 checks passed, among them
equivalence, RTL, gate-level simulation, frozen, DRC, LVS and slack, and the
goal on rerouted nets failed. ``signoff run --record`` wrote the
configuration's figures to ``runs/signoff.csv``.

3 ECO targets
=============

The goals were sized from the plan of the synthesized patch before the
first ECO run. The nets bound was taken as about 1.2 times the nets that
the plan connects, and it did not allow for nets that the router changes
around the new cells.

================= ========== ========== ========== ================================
Figure            Goal       Run 30     Run 31     Note
================= ========== ========== ========== ================================
cells_added       <= 360     329        336        323 copied, 4 registers, buffers
cells_removed     <= 280     224        243        242 predicted by the plan
cells_moved       0          0          0
cells_resized     none       5          5          start cells resized by repair
nets_rerouted     <= 700     857        881        missed, listed in signoff/pending
================= ========== ========== ========== ================================

The ECO stage itself rerouted 588 nets in run 31, those whose connections
changed. The router's first pass left 981 violations, which four more
passes cleared, and the other 293 nets' wires changed in that routing. The
goal is kept and the miss stands in ``signoff/pending``.

4 Bench
=======

Three top-level mutants had survived release 1.0 (27 of 30 caught). Each
now has a test at the pins, and the top's draw on the 1.0 RTL is 30 of 30
(20 of 20 in control logic), the partition's 30 of 30 and 20 of 20, from
``signoff run --only design,bench,mutants,coverage`` on each level with the
new bench.

=========================== ========== ============================================
Mutant                      Run        Test
=========================== ========== ============================================
``lpm_handshake_tx.v:56``,  registers  ``fabric_clk`` runs 0.4% slow (4.016 ns), so
status sender ready term               its edges slide along the core cycle. With
                                       the mutant some status words go more than 2
                                       us without a refresh, which a 360-read
                                       counter check under traffic finds. At
                                       exactly 4.0 ns the mutant visits every word
                                       and passes.
``lpm_clock_gate.v:13``,    ordering   ``scan_en`` is pulsed high across each
clock of slot 31's gate                falling edge of ``core_clk`` while an IDO
inverted                               read waits behind stalled writes in every
                                       posted slot. With the mutant slot 31 takes
                                       the read's ID and port 3 holds the read.
``lpm_handshake_rx.v:33``,  core_reset Six rounds of a fabric reset inside a core
status receiver capture                reset longer than 2 us. With the mutant the
term                                   receiver captures the sender's stale word
                                       and a counter reads 1 instead of 0.
=========================== ========== ============================================

The ECO bench (``eco/bench.patch``) adds a phase for each finding of the
review of release 1.0 to an existing run, since the bench already has
twelve runs. F1 in ``registers`` writes CTRL on every fabric cycle and
PCTRL0 once, 2 us in, and requires ``dl0_l0s_req`` to follow within 2 us,
then checks all 13 words under a second CTRL stream. F2 in ``core_reset``
drops ``core_rst_n`` 0.1 cycle before an edge at which all four ports offer
a beat with ready high. F3 in ``pair`` allows the exit request and the
L1.2 allow to be high together for at most one cycle. The patched bench was
run once on the 1.0 RTL with the tool's Verilator build. Ten runs passed and
``registers`` and ``core_reset`` failed, with these lines among others:

.. code-block:: text

   ERROR 56991.1 ns: config stream: PCTRL0 written at 52913.2 ns not in effect
     within 2 us (dl0_l0s_req fell 4078 ns after the write, 70 ns after the
     CTRL writes stopped)
   ERROR 61860.1 ns: config stream: port 0 L0s after 256 idle cycles,
     L0S_IDLE written 40
   ERROR 46855.6 ns: reset at an edge: sw0_tlp_ready high at the edge after
     core_rst_n fell
   ERROR 46969.1 ns: reset at an edge: port 0 took 1 beats with core_rst_n low

On the patched RTL all twelve runs pass and print ``PCTRL0 in effect 30 ns
after its write``, ``all 13 words in effect`` and ``0 0 0 0 beats taken in
reset``. The ECO draw is 29 of 30 (20 of 20 in control logic). Its survivor,
``lpm_stat_rx.v:39`` with ``resync`` stuck at 1, keeps every configuration
word dirty. Under 1.0's lowest-word-first sender that starved the other
words and was caught. Under the 1.1 sender the same values are sent again
in turn, and PCTRL0 took effect 199 ns after its write instead of 30 ns,
within the 2 us bound, so no test at the pins can see it without a tighter
bound than the specification gives. Coverage of the patched RTL is 100% of
lines and 99.72% of branches.

5 Release run
=============

Runs 32 to 34 are one ``make signoff THREADS=8`` from a fresh clone of
6992f38 with no build folder. It built both levels of 1.0, then the ECO,
and ran ``signoff run`` on each level and the project's own checks, from
22:38:22 to 01:31:10 (2 h 53 min, beside other work on the machine). The
ECO stage gave the same counts as run 31 (336 added, 243 removed, 588 nets
rerouted, 0 router violations) and the same frozen table. Runs 35 to 37 are
a ``make signoff THREADS=8`` of bb8a0ad, which changes only the bench, in
the working build folder. Its final DEF and netlist of both tops are
byte-identical to runs 33 and 34.

=================== ==================================== ====================================
Step                Runs 32 to 34 (6992f38)              Runs 35 to 37 (bb8a0ad)
=================== ==================================== ====================================
``lpm_port``        SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
``lpm_top``         SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
``lpm_top-eco1``    SIGNOFF OPEN, 30 passed, goals open  SIGNOFF OPEN, 31 passed, goals open
Own checks          19 passed                            19 passed
=================== ==================================== ====================================

The clone has no lock folder beside it, so lock is not applicable there.
The table below compares the release 1.0 top (run 33) with the ECO top
(run 34). Flat figures are from ``scripts/flat_timing.sh`` on both levels.

============================== ============ ============
Figure                         1.0 (run 33) 1.1 (run 34)
============================== ============ ============
Cells added / removed / moved  none         336 / 243 / 0
Nets rerouted                  none         881
Top setup at SS (sign-off)     +65.2 ps     +35.3 ps
Top hold at FF (sign-off)      +4.2 ps      +4.2 ps
Flat func setup SS / hold FF   +23.5 / +3.5 +23.5 / +3.5
Flat func setup FF             +274.3 ps    +199.1 ps
Clock tap spread SS / FF       2.3 / 1.4 ps 2.3 / 1.4 ps
Insertion SS                   460.9 ps     460.9 ps
Skew SS / FF                   61.6 / 35.5  61.6 / 35.5
Top power, TT (estimate)       117.64 mW    117.65 mW
Top cell area                  2,121.6 um2  2,132.9 um2
============================== ============ ============

The worst flat setup path at FF is now the new ready path
(``u_core_reset.second_stage_reg`` to ``sw2_tlp_ready``). At SS the flat
worst path stays in the partition.

6 Open
======

* ``lpm_top-eco1:goals:nets_rerouted``, 881 against 700 (section 3).
* ECO mutant survivor ``lpm_stat_rx.v:39`` (section 4).
* ``core_rst_n`` must fall 0.5 ns before an edge for ready to be low at it.
  The pin-to-pin path through the synchronizer's clear arc is not
  constrained, and its 468 ps at SS comes from a timing run with the clear
  arcs enabled on run 31's database.
* The bench's egress-idle check ignores a credit grant that has just
  arrived, so a grant of 64 posted credits at once to a stalled port raised
  a false error on 1.0. The new phase grants 8 at a time.
* The specification does not state that ``scan_en`` acts only at clock
  edges in function mode, on which the slot gate test rests, nor what the
  status registers read during a long core reset.
* The gate-level runs of the new bench phases (gatesim in runs 35 to 37)
  are zero-delay, as for 1.0.

7 Hand-off
==========

``make handoff RUN=37 RELEASE=1.1`` built ``build/handoff_1.1`` from the ECO
top and the partition of 1.0 in the working build folder of runs 35 to 37:
39 files with a manifest naming commit ee494c8 and run 37, every checksum
matching. The standalone SDC files of both levels passed their checks
against the flat timing (top) and the partition's own SDC.
