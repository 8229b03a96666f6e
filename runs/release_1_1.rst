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
because synthesis names a register after the net it drives. There are 37
changed endpoints: 20 configuration data flops, 13 dirty flops and the four
ready outputs.

The first plan (runs 29 to 37) copied the whole cone of every changed
endpoint: 323 cells and 4 new registers, leaving 242 cells of the database
without a load. Most of those cells are the word multiplexer, whose select
comes from the new choice of word, so its copy replaces a multiplexer that
the database already has. The second plan (run 38 on) keeps the release's
multiplexer. The patch keeps the one-hot word that it sends as a net,
``u_cfg_tx.pick`` (none while no word is dirty), and ``--feed`` tells
``flow/eco_cones.py`` that the database's dirty registers may be read as
that net. An endpoint whose database cone, with those reads taken from
``pick``, gives the patch's value at every one of the 81,920 values is kept
in place, and only the reads inside its cone move. This holds for the 20
configuration data flops: the release's multiplexer finds the word from the
dirty bits, and a one-hot vector at the sent word makes it find that word.
The 13 dirty flops, which need the dirty bits themselves, and the four
ready outputs are copied from the patch as before. A net that the feed
changes may not drive logic outside the kept cones (none does here), and
before the plan is written, the database with the plan applied is
simulated against the patch at every endpoint (7,082 equal).

=================================== ============== ===============
Plan                                First (29-37)  Second (38 on)
=================================== ============== ===============
Endpoints kept in place, fed        0              20
Reads moved to ``pick``             0              39
Cells copied from the patch         323            173
Inverters for the QN reads          0              4
New registers                       4              4
Database cells left without a load  242            32
=================================== ============== ===============

The plan check was seen to fail on two broken plans, made with edited
copies of the script that were not kept: with the guard that keeps the
patch's own cones off nets that come to depend on ``pick`` removed, the
applied database had a combinational loop, and with the inverters for the
QN reads left out, 34 endpoints differed from the patch. With no ``--feed``
the script writes the first plan again, line for line.

``flow/eco_top.tcl`` applies the plan to ``build/lpm_top/6_final.odb``. It
removes the fill, creates the cells, places each new cell by the endpoints
and new cells around it, connects each old signal from its nearest copy
(a clock pin only to a net that already clocks registers), moves the
endpoints and the fed reads, removes the cells left dead, and puts each new register into the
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

The goals were sized from the first plan of the synthesized patch before
the first ECO run, and are kept unchanged for the second. The nets bound
was taken as about 1.2 times the nets that the first plan connects, and it
did not allow for the nets that the dead cells take with them.

================= ========== ========== ========== ========== ================================
Figure            Goal       Run 30     Run 31     Run 38     Note on run 38
================= ========== ========== ========== ========== ================================
cells_added       <= 360     329        336        190        173 copied, 4 inverters,
                                                              4 registers, 9 buffers
cells_removed     <= 280     224        243        32         32 predicted by the plan
cells_moved       0          0          0          0
cells_resized     none       5          5          5          start cells resized by repair
nets_rerouted     <= 700     857        881        329        met; runs 30 and 31 missed it
================= ========== ========== ========== ========== ================================

The ECO stage itself rerouted 588 nets in run 31, those whose connections
changed. A comparison of the start and final DEFs that the frozen check
writes shows what the 881 are: 336 new nets, 243 nets removed with the dead
cells, 252 nets whose connections changed and 53 whose connections stayed
but whose wires the router changed around the new cells. An earlier reading
of run 31, that the router had changed 293 nets around the new cells,
counted the removed nets among them. The figure is thus set by the size of
the copied cones, which the second plan cuts (section 5); the goals stay as
they were set before run 29.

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

5 Run 38: the release's multiplexer fed from the patch
======================================================

Run 38 is ``make eco-gds THREADS=8`` at commit 1fd35fe in the working build
folder, on the release top database of runs 35 and 36, then
``signoff run signoff/lpm_top-eco1.toml``. The ECO stage took 4 minutes:
181 cells and registers from the plan, 9 repair buffers, 32 dead cells
removed, 280 nets rerouted by the stage, and the router's passes went from
588 violations to 51, 30 and 0. Setup repair reached the same two new ready
paths as in run 31 (-27.5 ps to +23.7 ps on placement estimates, by 3
threshold-voltage swaps).

The first sign-off run, with ``--record``, passed every check but goals,
and goals failed only because the row in ``signoff/pending`` now had
nothing under it. With the row removed, the second run gave
``SIGNOFF PASS lpm_top-eco1: 32 passed``, with equivalence (2,686 of 2,686
registers), RTL, gate-level simulation, frozen, crossings, slack, DRC,
LVS, levels, mutants (29 of 30, 20 of 20), coverage (100% lines, 99.72%
branches) and record (18 of 18 figures) among them.

.. code-block:: text

   worst paths of run 38 at sign-off (func)
   setup         SS  +64.9 ps  dl2_tlp_ready to u_port2/dl_tlp_ready
   output setup  SS  +35.8 ps  u_core_reset.second_stage_reg/QN to sw2_tlp_ready
   hold          FF   +4.3 ps  scan_in[33] to u_cfg_rx.u_receiver.u_req_sync.first_stage_reg/SI
   output hold   FF  +45.4 ps  ahb_hrdata[27]_reg/QN to ahb_hrdata[27]

The configuration words now go through the new choice of word and then the
release's multiplexer. In an STA session on run 38's sign-off database
with its SS parasitics, the worst such path, ``u_cfg_tx.dirty[10]_reg`` to
``config_data[6]_reg``, arrives at 949.6 ps against the 4 ns fabric clock
(+3,139.2 ps): eight new cells, ending in the inverter ``eco1_cell_110``,
then ten cells of the release's multiplexer.

The project's own checks on run 38's database all passed: four-state check
of the patched RTL, scan shift through 35 chains (23,654 flops, the four
new registers on chain 34, 629 flops against 625 in 1.0, after
``u_cfg_tx.dirty[9]_reg``), flat timing
(func +23.5 ps SS setup and +3.5 ps FF hold, both in the partition as in
1.0; func FF setup +199.5 ps on the new ready path), SLVT share 12.91%
assembled, floorplan, and clock figures:

.. code-block:: text

   clock figures, flat       SS        FF
   tap_spread_ps             2.3       1.4
   insertion_ps              460.9     269.3
   skew_ps                   61.6      35.5
   hold_area_top_pct         6.3       6.3
   hold_area_port_pct        4.9       4.9

.. image:: pictures/lpm_top_eco1_changes.png

The picture (``make eco-picture``) shows the cells that the ECO added in red
and those it removed in blue. The configuration sender's new logic sits at
the spine's north-east corner, where the release placed the sender; the
four ready gates and the repair buffers lie near the port edges.

6 Release run
=============

Runs 39 to 41 are the release 1.1 run: one ``make signoff THREADS=8`` from
a fresh clone of 1fd35fe with no build folder, from 03:38:20 to 06:31:02
(2 h 53 min, beside other work on the machine). It built both levels of
1.0, then the ECO with the second plan, ran ``signoff run`` on each level
and on the ECO, and the project's own checks on each: ``sign-off: 20
passed, 0 failed``. The final DEF and netlist of the partition, the 1.0 top
and the ECO top are byte-identical to those of the working build (runs 35,
36 and 38), and both flat excerpts equal the committed ones (1.0's
``runs/flat_paths.txt`` and run 38's).

=================== ============================================
Step                Runs 39 to 41 (1fd35fe)
=================== ============================================
``lpm_port``        SIGNOFF PASS, 29 passed (run 39)
``lpm_top``         SIGNOFF PASS, 30 passed (run 40)
``lpm_top-eco1``    SIGNOFF PASS, 31 passed (run 41)
Own checks          17 passed: four-state, scan shift (partition,
                    top, ECO top), flat timing and excerpt (1.0 and
                    ECO), SLVT share, floorplan and clock figures at
                    SS and FF (1.0 and ECO)
=================== ============================================

The clone has no lock folder beside it, so lock is not applicable there.
In the working build, whose ECO database is byte-identical,
``signoff run signoff/lpm_top-eco1.toml --release`` (own ``--out``) then
gave ``SIGNOFF PASS lpm_top-eco1: 32 passed``, with lock, goals and record
(18 of 18 figures) among them and nothing open. The table below compares the release 1.0 top (run 40) with the ECO
top of the release run (run 41) and with the first plan's (run 34). Flat
figures are from ``scripts/flat_timing.sh`` on both levels.

============================== ============ ============== ==============
Figure                         1.0 (run 40) 1.1 (run 41)   First plan
                                                           (run 34)
============================== ============ ============== ==============
Cells added / removed / moved  none         190 / 32 / 0   336 / 243 / 0
Nets rerouted                  none         329            881
Top setup at SS (sign-off)     +65.2 ps     +35.8 ps       +35.3 ps
Top hold at FF (sign-off)      +4.2 ps      +4.3 ps        +4.2 ps
Flat func setup SS / hold FF   +23.5 / +3.5 +23.5 / +3.5   +23.5 / +3.5
Flat func setup FF             +274.3 ps    +199.5 ps      +199.1 ps
Clock tap spread SS / FF       2.3 / 1.4 ps 2.3 / 1.4 ps   2.3 / 1.4 ps
Insertion SS / FF              460.9 /      460.9 /        460.9 /
                               269.3 ps     269.3 ps       269.3 ps
Skew SS / FF                   61.6 / 35.5  61.6 / 35.5    61.6 / 35.5
Hold buffers, top              6.4%         6.3%           6.4%
Top power, TT (estimate)       117.64 mW    117.65 mW      117.65 mW
Top cell area                  2,121.6 um2  2,138.8 um2    2,132.9 um2
============================== ============ ============== ==============

The worst flat setup path at FF is the new ready path
(``u_core_reset.second_stage_reg`` to ``sw2_tlp_ready``), as with the first
plan. At SS the flat worst path stays in the partition. The top's cell
area is 6 um2 larger than with the first plan, which removed the
release's multiplexer with the cells it copied.

Runs 32 to 37 were made with the first plan. Runs 32 to 34 are one ``make
signoff THREADS=8`` from a fresh clone of 6992f38 with no build folder,
from 22:38:22 to 01:31:10: SIGNOFF PASS for both levels of 1.0 (29 and 30
passed), SIGNOFF OPEN for the ECO (30 passed, the nets goal open) and 19
own checks passed. Runs 35 to 37 are a ``make signoff THREADS=8`` of
bb8a0ad, which changes only the bench, in the working build folder: SIGNOFF
PASS with 30 and 31 passed, SIGNOFF OPEN for the ECO with 31 passed, and
the final DEF and netlist of both tops byte-identical to runs 33 and 34.

7 Open
======

* ECO mutant survivor ``lpm_stat_rx.v:39`` (section 4).
* ``core_rst_n`` must fall 0.5 ns before an edge for ready to be low at it.
  The pin-to-pin path through the synchronizer's clear arc is not
  constrained. Its 468 ps at SS comes from a timing run with the clear
  arcs enabled on run 31's database; the same run on run 38's sign-off
  database and parasitics gave 467.3 ps at SS and 269.7 ps at FF
  (``sw2_tlp_ready``).
* The bench's egress-idle check ignores a credit grant that has just
  arrived, so a grant of 64 posted credits at once to a stalled port raised
  a false error on 1.0. The new phase grants 8 at a time.
* The specification does not state that ``scan_en`` acts only at clock
  edges in function mode, on which the slot gate test rests, nor what the
  status registers read during a long core reset.
* The gate-level runs of the new bench phases (gatesim in runs 35 to 38)
  are zero-delay, as for 1.0.
* The feed needs a net that the patch keeps through synthesis
  (``(* keep *)`` on ``u_cfg_tx.pick``) and the mapping of registers to it,
  named in ``eco/eco.mk``; ``flow/eco_cones.py`` finds no such cut by
  itself. The plan rests on simulation at 81,920 values; the proof is the
  sign-off equivalence check, which proved all 2,686 registers' next states
  and 642 outputs of run 38 equal to the synthesized patch.

8 Hand-off
==========

``make handoff RUN=41 RELEASE=1.1`` in the clone of the release run built
``build/handoff_1.1`` from the ECO top of run 41 and the partition of 1.0
in 5 min 38 s: 39 files with a manifest naming commit 1fd35fe and run 41,
every checksum matching (``sha256sum -c`` on the manifest). The standalone
SDC files of both levels, 8 of 8, passed their checks against the flat
timing (top) and the partition's own SDC.

The hand-off of the first plan, ``make handoff RUN=37 RELEASE=1.1`` on the
working build of runs 35 to 37 (commit ee494c8), is superseded by this one.
