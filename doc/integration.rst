.. ===========================================================================
.. integration.rst
.. Notes for chip integration of Monocacy-LPM
.. ===========================================================================

==============================
Monocacy-LPM integration notes
==============================

1 Design
========

``lpm_top`` is the downstream side of a PCIe Gen5 fanout switch in ASAP7: the
TLP hold queues and the link power manager of four x4 downstream ports. It
runs on a 1.0 GHz core clock and a 250 MHz register-file clock, and it is
handed to the chip as one hard block of 323.244 x 171.450 um with one supply
(VDD and VSS). Inside it, the partition ``lpm_port`` (126.576 x 82.080 um,
eight SRAMs) is placed four times as two mirrored pairs on either side of a
spine 60.024 um wide. Signals are routed on M2 to M7, and M8 and M9 carry
power.

Release 1.3 is signed off. Its layout is runs 50 (partition) and 51 (top),
from one ``make signoff THREADS=8`` in a clone of d02f81a, whose later
stages and sign-off steps ran at 24eafe0. Both levels give SIGNOFF PASS
against the figures recorded for the release, and every one of the
project's own checks passes. The run record *Release 1.3: new layout with
two power defects mended* gives the course of the run.

The figures in these notes are those of runs 50 and 51. Figures that rest on
the SRAMs' typical-only view or on their estimated power are estimates, as
section 8 lists.

2 Hand-off views
================

2.1 Files
---------

``make handoff RUN=N``, run after ``make signoff``, writes the views below
into ``build/handoff/`` from the final databases of both levels. It starts no
flow stage. ``MANIFEST.tsv`` records the SHA-256 of every file with the
commit and the run number N. The release hand-off was made from run 51
(``make handoff RUN=51``). Its manifest lists 39 files, and all eight
standalone SDC files pass their checks (four of four at each level). The
manifest names commit 311eedd, which leaves the RTL, constraints and flow
of 24eafe0 unchanged.

=================================== ================================================ =======
File                                Content                                          Corner
=================================== ================================================ =======
``top/lpm_top.gds``                 Top layout with the partition's GDS merged
``top/lpm_top.v``                   Top netlist, which instantiates ``lpm_port``
``top/lpm_top_ss.spef``             Top parasitics                                   SS
``top/lpm_top_ff.spef``             Top parasitics, the same extraction as SS        FF
``top/lpm_top_slow.lib``            Top timing model                                 SS
``top/lpm_top_typical.lib``         Top timing model                                 TT
``top/lpm_top_fast.lib``            Top timing model                                 FF
``top/lpm_top.lef``                 Top abstract
``port/lpm_port.lef``               Partition abstract
``port/lpm_port_slow.lib``          Partition timing model                           SS
``port/lpm_port_typical.lib``       Partition timing model                           TT
``port/lpm_port_fast.lib``          Partition timing model                           FF
``port/lpm_port.v``                 Partition netlist
``port/lpm_port.spef``              Partition parasitics, one extraction for every   all
                                    corner and every copy
``sdc/LEVEL_MODE_CORNER.sdc``       Standalone constraints, eight files: LEVEL       SS, FF
                                    ``lpm_top`` or ``lpm_port``, MODE ``func`` or
                                    ``shift``, CORNER ``ss`` or ``ff``
``sdc/check_LEVEL.txt``             Check of the four standalone files of a level    SS, FF
``flat/MODE_CORNER.txt``            Flat timing of both levels, with each session's  SS, FF
                                    log and parasitic annotation report
``flat/excerpt.txt``                Worst setup and hold path of each flat report    SS, FF
``pins/lpm_port.txt``               Partition pin order
``pins/lpm_top.txt``                Top pin order, partition copies and their pins
``MANIFEST.tsv``                    File, SHA-256, commit, run and note for each
                                    file above
=================================== ================================================ =======

The SRAM cells (``fakeregfile_64x64``, ``fakeregfile_128x64``) are empty in
the GDS, because the kit has LEF views of them only. The abstract obstructs
every layer that the block occupies, M1 to M9, so no chip wire may cross the
block. The H-tree script is handed over as source (``flow/htree.tcl`` with
``flow/htree_measure.tcl``), not built.

2.2 Corners
-----------

The corner conditions are the nominal voltage and temperature in the headers
of the kit's Liberty files, as the table below gives them.

====== ============================= ======= =========== ==========================================
Corner Views                         Supply  Temperature Used for
====== ============================= ======= =========== ==========================================
SS     ``*_slow.lib``, ``*_ss.*``    0.63 V  100 C       setup and hold sign-off, slew
TT     ``*_typical.lib``             0.70 V  25 C        power and static IR drop
FF     ``*_fast.lib``, ``*_ff.*``    0.77 V  0 C         setup and hold sign-off
====== ============================= ======= =========== ==========================================

The SRAMs have a single Liberty view, at TT (0.70 V, 25 C). It stands in at
every corner with a 10% derate on their cell delays (0.90 early, 1.10 late),
beside the 5% derate on every other cell and net. Sign-off also times both
modes at TT, where runs 50 and 51 have no violation, but the specification
sets its timing targets at SS and FF.

The kit has one set of extraction rules, so the parasitics belong to no
corner. ``lpm_top_ss.spef`` and ``lpm_top_ff.spef`` are one extraction
written twice, and ``lpm_port.spef`` is read for each copy
(``read_spef -path u_port<n>``) at every corner.

The timing models are written one corner a session, because a session with
several corners gives every view the slow corner's clock-to-output. The
input driving cell is left out of them, since ``write_timing_model`` would
count it into every arc. They are written from the flow's constraints:
function-mode clocks, ``test_mode`` low and ``scan_en`` free.

2.3 Standalone constraints
--------------------------

The project's own constraints (``constraints/lpm_top.sdc``,
``constraints/lpm_port.sdc``) take the mode from an environment variable and
source the sign-off's Tcl for their port budgets, so they are not handed
over. The standalone files are plain SDC commands evaluated from them for
one level, mode and corner. They need no environment variable and source no
script. Times are in ps and capacitances in fF.

Each port budget is written as a number from the clock's ideal edge at the
level's clock pin. An input delay is the budget plus the clock's arrival at a
reference register clock pin, and an output delay is the budget less that
arrival. The reference pin is the register clock pin nearest the mean
arrival at that corner, so each file holds for its one corner only. The
header of each file states which arrival, early or late, each bound takes,
and lists for each clock the mean register arrival and the early and late
arrival at its reference pin.

The files set the clocks propagated and carry both derates. Their exceptions
name the block's own cells and pins, so they time the block's netlist with
its parasitics. ``sdc/check_lpm_top.txt`` compares the top's files with the
flat timing, and ``sdc/check_lpm_port.txt`` compares the partition's files
with the partition's own constraints, timed in the same session.

2.4 Flat timing
---------------

Flat timing reads both levels' netlists and parasitics with the clocks
propagated. Runs 50 and 51 gave the worst slacks below (``flat/excerpt.txt``
of the hand-off, committed as ``runs/flat_paths.txt``).

====== ====== ========== =========
Mode   Corner Setup (ps) Hold (ps)
====== ====== ========== =========
func   SS     +4.2       +26.2
func   FF     +199.1     +5.5
shift  SS     +772.6     +28.6
shift  FF     +887.3     +6.7
====== ====== ========== =========

Note that the Liberty models see only paths that cross the block's pins. A
chip timed with them can pass where flat timing of the block fails, so the
flat reports are the block's own result.

3 Clocks
========

3.1 Clock pins
--------------

Both clocks enter the spine as the table below gives, with positions from the
committed pin orders (section 5).

=========================== ================================ ================================
Item                        ``core_clk``                     ``fabric_clk``
=========================== ================================ ================================
Edge and position           south, x = 161.616 um            north, x = 162.444 um
Layer and pin size          M7, 0.032 x 0.192 um             M5, 0.032 x 0.192 um
Period, function mode       1.0 ns                           4.0 ns, asynchronous to
                                                             ``core_clk``
Period, shift mode          10 ns                            10 ns
Duty cycle in the SDC       50%                              50%
Uncertainty, setup and hold 30 ps and 8 ps                   30 ps and 8 ps
Driver in the SDC           ``BUFx2_ASAP7_75t_R``            ``BUFx2_ASAP7_75t_R``
Transition at the pin       at most 320 ps at SS             at most 320 ps at SS
First cell                  ``htree_root``                   root of the spine's
                            (``BUFx12_ASAP7_75t_L``) at the  ``fabric_clk`` tree
                            spine centre                     (``BUFx12_ASAP7_75t_L``)
=========================== ================================ ================================

The 320 ps is the specification's slew limit at SS, which is also the
``max_transition`` of the kit's Liberty. Every timing and clock figure of the
block was made with ``BUFx2_ASAP7_75t_R`` driving each clock pin, as the SDC
sets it. The transition that this driver gives at the pins was not recorded.

3.2 Insertion and skew
----------------------

The ``core_clk`` figures below come from ``scripts/clock_figures.tcl``, run
flat on both levels' netlists and parasitics. Each register arrival is taken
midway between its early and late arrival under the 5% derate. Insertion is
the latest register arrival from the ``core_clk`` pin, and skew is the spread
of all register arrivals across both levels. The earliest arrival is the
insertion less the skew.

================================= ========== ============ ========== =======
Figure                            SS         FF           Limit      Run
================================= ========== ============ ========== =======
Insertion, pin to any register    482.1 ps   292.5 ps     595 ps     51
Earliest register arrival         407.0 ps   243.4 ps                51
Skew across the hierarchy         75.1 ps    49.1 ps      100 ps     51
Tap arrival spread                5.8 ps     3.6 ps       20 ps      51
Port-register skew (sign-off)     5.9 ps     5.1 ps       50 ps      51
================================= ========== ============ ========== =======

Hold buffers take 6.3% of the top's cell area (run 51) and 5.7% of the
partition's (run 50), against the specification's limit of under 10%. The
chip must balance its own clock against these arrivals at each corner. The
port budgets of section 7.1 count from the mean register arrival, which the
header of each standalone SDC file gives for its corner. No run record holds
the mean. At TT the clock was measured only by the sign-off command's own
checks (clock slew and port-register skew).

3.3 H-tree
----------

The ``core_clk`` tree above the partitions is placed and connected by
``flow/htree.tcl``, which ``flow/cts_top.tcl`` sources on the placed top
after reading its SDC. Every buffer is ``BUFx12_ASAP7_75t_L``, the root buffer
of the partition's own tree, so both levels of the clock path scale alike
from SS to FF. The buffers and nets are marked do-not-touch, so repair never
resizes or buffers them. The segments are given in the table below.

====================== =================== ===== ========================================== ========================
Net                    Driver              Layer Shape                                      Loads
====================== =================== ===== ========================================== ========================
``core_clk``           chip                M7    north from the pin to the root, 85.39 um   ``htree_root``
                                                 of M7 routed (run 51)
``core_clk_root``      ``htree_root``      M6    bar west and east from the spine centre,   ``htree_edge_west``,
                                                 53.66 um of M6 routed (run 51)             ``htree_edge_east``,
                                                                                            ``htree_spine``
``core_clk_west``      ``htree_edge_west`` M7    branch north and south at x = 133.84 um,   ``htree_tap_0``,
                                                 86.72 um of M7 routed (run 51)             ``htree_tap_1``
``core_clk_east``      ``htree_edge_east`` M7    branch north and south at x = 189.39 um,   ``htree_tap_2``,
                                                 86.72 um of M7 routed (run 51)             ``htree_tap_3``
``core_clk_tap_<n>``   ``htree_tap_<n>``         from the tap buffer across the partition   ``u_port<n>/core_clk``
                                                 halo to the partition's M4 clock pin
``core_clk_spine``     ``htree_spine``           delay stages, then the spine's own tree    spine registers
====================== =================== ===== ========================================== ========================

The root stands on the clock pin's M7 track (x = 161.616 um), on the M6 track
nearest the midpoint between the north and south taps (y = 85.668 um). The
west buffers are mirrored, so each branch has the same pin order as its
twin. The taps are the partitions' clock pins, each at the middle of its
copy's spine-side edge, and each tap buffer stands on its branch track at the
height of its tap. The table below gives them (pin positions from the
committed pin orders, branch tracks from run 51).

=== ============= ============ ============ ====================
Tap Copy          Pin x (um)   Pin y (um)   Tap buffer x (um)
=== ============= ============ ============ ====================
0   ``u_port0``   131.520      129.228      133.84
1   ``u_port1``   131.520      42.108       133.84
2   ``u_port2``   191.736      129.228      189.39
3   ``u_port3``   191.736      42.108       189.39
=== ============= ============ ============ ====================

The spine's registers hang on ``htree_spine``, one row above the root,
through a chain of ``BUFx4_ASAP7_75t_L`` delay stages and a tree from the
stock builder (root ``BUFx12_ASAP7_75t_L``, buffers ``BUFx4``, ``BUFx8`` and
``BUFx12`` in LVT). Stages are added until the spine registers meet the
partition registers at FF, where hold is decided, and the last stage is
sized to the smallest remaining error. After routing, the stages are trimmed
by threshold voltage alone on extracted parasitics. In run 51 eight
stages left the spine registers 7.4 ps after the partition registers at SS
and 8.4 ps before them at FF. The route report of each top run
(``build/lpm_top/6_route_report.txt``) lists the routed length of every tree
net by layer and the delay stages chosen.

The script needs the following inputs:

* the placed top database with its power grid, holding the four copies
  ``u_port0`` to ``u_port3`` as the only blocks on ``core_clk``;
* the clock ``core_clk`` defined by the SDC, from which it finds the clock
  pin;
* standard-cell rows at the root and tap heights, and the kit's M6 and M7
  track grids;
* for ``flow/htree_measure.tcl``, the partition's Liberty model of the corner
  (its shortest and longest clock tree path on ``core_clk``) and the
  ``clock_arrival`` procedures that the SDC loads.

It assumes the following, and stops with an error where it can check:

* ports 0 and 1 stand west of the spine and 2 and 3 east of it, with 0 and 2
  at the north;
* every copy has its clock pin at the middle of its spine-side edge, so the
  four taps are symmetric about the spine centre;
* the clock pin stands within 0.1 um of the midpoint between the west and
  east taps, so the pin cannot be moved;
* the branches take the first mirrored pair of M7 tracks that clears the M7
  supply straps by two pitches;
* the chip drives the pin as the SDC's ``BUFx2_ASAP7_75t_R`` does.

3.4 fabric_clk
--------------

``fabric_clk`` clocks the AHB-Lite register file and the fabric side of the
configuration and status handshakes, through a tree from the stock builder
(root ``BUFx12_ASAP7_75t_L``, buffers ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
LVT). Its insertion and skew were not measured by the project's scripts, and
no run record holds them. The header of each top standalone SDC file gives
its mean register arrival for that file's corner.

4 Resets, test mode and scan
============================

4.1 Pin states by mode
----------------------

Only the function and shift modes are timed. The pins that set the mode must
be driven as the table below gives.

================= ========================================== ====================
Pin               Function mode (``func``)                   Shift mode (``shift``)
================= ========================================== ====================
``core_rst_n``    asynchronous, active low, at any time,     held high
                  low for at least 2 ``core_clk`` cycles;
                  at power-up, low until ``fabric_rst_n``
                  has been low for 4 ``fabric_clk`` cycles
                  (section 4.2)
``fabric_rst_n``  asynchronous, active low, at any time,     held high
                  low for at least 2 ``fabric_clk`` cycles;
                  at power-up, low until ``core_rst_n`` has
                  been low for 4 ``core_clk`` cycles
                  (section 4.2)
``scan_en``       tied low                                   high
``test_mode``     tied low                                   high
``core_clk``      1.0 GHz                                    100 MHz
``fabric_clk``    250 MHz                                    100 MHz
================= ========================================== ====================

Capture with ``test_mode`` high and ``scan_en`` low was not timed. The four
control pins stand on the spine's north edge: ``scan_en`` at x = 132.780 um
(M5), ``test_mode`` at 155.664 um (M7), ``core_rst_n`` at 155.964 um (M5)
and ``fabric_rst_n`` at 162.768 um (M7).

4.2 Resets
----------

The Monocacy-LPM interface, section 2 (Clocks and resets), gives the reset
rules. Each reset is synchronized to its own clock by two flops inside the
block, for assertion as well as release, so it reaches the logic and the
outputs only on timed paths from that clock. The synchronized reset is
asserted at edge E0, the second edge of the clock after the pin falls (the
third when the fall is too close to the first edge), and released on the
second or third edge after the pin rises. A reset takes effect only while its
clock runs, and section 4.1 gives how long each pin must be low.

At power-up, neither reset pin may rise before the other domain's reset has
taken effect: ``core_rst_n`` stays low until ``fabric_rst_n`` has been low for
four cycles of the running ``fabric_clk`` (16 ns, across four of its rising
edges), and ``fabric_rst_n`` until ``core_rst_n`` has been low for four
cycles of the running ``core_clk`` (4 ns). The configuration and status
senders take their reset values at E1 of their own domain's reset, the third
edge after the pin falls or the fourth. Until then their flops hold what they
powered up with, and a receiving domain already out of reset would take that
as a word and run it. After power-up, either reset may be applied alone while
the other domain runs. The core reset reaches the partitions through one
register stage, so they see a synchronous reset.

The reset pins have no port budget. The block bounds the path from each
reset pin to the D pin of its synchronizer's first stage to one core period,
1.0 ns (``set_max_delay -ignore_clock_latency``), with no hold check. In
``test_mode`` the synchronizers are bypassed and the pins reach the registers
directly, which is why shift mode holds both resets high.

At a reset the pins behave as follows (Monocacy-LPM interface, sections 2.1
(Core reset alone) and 2.2 (Fabric reset alone)):

* ``sw<n>_tlp_ready`` and ``ahb_hreadyout`` fall just after E0 of their own
  reset, so a beat or AHB transfer at E0 is taken by logic that is not yet in
  reset, and none is accepted from E1 until the reset ends;
* the spine's core registers and the register file take their reset values
  at E1, and the partitions theirs at E2;
* ``sw<n>_credit_init`` falls at most 8 cycles after ``core_rst_n`` rises;
* ``ahb_hreadyout`` rises on the second ``fabric_clk`` edge after
  ``fabric_rst_n`` rises, or the third;
* within 2 us of the end of a core reset, the core runs the values that a
  register read returns;
* within 2 us of a fabric reset, the core runs the registers' reset values.

4.3 Scan chains
---------------

In shift mode ``scan_in[k]`` shifts to ``scan_out[k]`` on each edge of the
chain's clock. Chains may invert, and ``scan_out`` is not used in function
mode (Monocacy-LPM interface, section 7 (Scan)). ``flow/scan_stitch.tcl``
cuts the placed flops of one clock domain into bands of equal length, so the
chains of one domain differ by at most one flop. The chains are listed in
the table below.

========= ============== ======================= =============================
Chains    Clock          Through                 Flops a chain
========= ============== ======================= =============================
0 to 7    ``core_clk``   ``u_port0``             655 or 656 (run 50)
8 to 15   ``core_clk``   ``u_port1``             655 or 656 (run 50)
16 to 23  ``core_clk``   ``u_port2``             655 or 656 (run 50)
24 to 31  ``core_clk``   ``u_port3``             655 or 656 (run 50)
32, 33    ``core_clk``   spine, core domain      1,029 or 1,030 (run 51)
34        ``fabric_clk`` spine, fabric domain    633 (run 51)
========= ============== ======================= =============================

In runs 50 and 51 the scan shift simulation passed through all 35 chains
with every flop on a chain and no unknown bit.

``scan_in[0:34]`` and ``scan_out[0:34]`` stand on the spine's north edge from
x = 133.072 to 155.340 um, alternating between M7 and M5. Each has a budget of
500 ps (minimum 0 ps) against its chain's clock in both modes.

5 Pin orders
============

5.1 Files and columns
---------------------

The committed pin orders list every pin of each level as
``flow/handoff_pins.tcl`` writes it from the level's final database.
``make handoff`` copies the ones that the build wrote, and sign-off holds the
committed copies equal to them. Runs 50 and 51 built pin orders equal to
the committed copies.

Each file opens with the die size. Its first table lists the level's own
pins edge by edge, clockwise from the north (N, E, S, W), each edge from its
west or south end. The columns are given in the table below.

========== ====================================================================
Column     Content
========== ====================================================================
edge       Die edge: N, E, S or W
position   Centre of the pin along its edge, in um from the edge's west end
           (N, S) or south end (E, W)
layer      Pin layer
dir        ``input``, ``output`` or ``inout``
pin        Port name, one bus bit a line
========== ====================================================================

The partition is drawn as port 0: its spine-side edge is east (M4, with
``core_clk`` at 41.052 um and the tracks on either side of it kept free), its
outer edge west (M4, the ``dl_`` pins), its pair edge south (M5, the two
``pair_`` pins) and its die edge north, where the macro row stands. The
``VDD`` and ``VSS`` rows stand for the M5 supply straps, which are pins
across the whole partition, so their edge and position do not locate one
pin.

The top has 1,649 signal pins, and its M9 supply straps are listed as
``VDD`` and ``VSS`` in the same way as the partition's. The ``sw<n>_`` pins (142 a port) and
``core_clk`` are on the south edge, ports 0 and 1 west of ``core_clk`` and 2
and 3 east of it. The scan, test, reset, ``up_``, ``fabric_`` and ``ahb_``
pins are on the north edge. Both edges alternate between M5 and M7, on their
own tracks, with pins of 0.032 x 0.192 um. The ``dl<n>_`` pins (225 a port)
are on M4 on the west edge (ports 0 and 1) and the east edge (ports 2 and 3),
with pins of 0.192 x 0.024 um. Each faces its partition's own ``dl_`` pin
across the port-buffer channel, on the same M4 track.

5.2 Partition copies
--------------------

The second table of the top's file gives each copy's master, orientation and
lower-left corner. The copies and the sides that their edges face are given
in the table below.

=========== ====== ========== ========= ========== ========== ==========
Copy        Orient x (um)     y (um)    Spine side Outer side Pair side
=========== ====== ========== ========= ========== ========== ==========
``u_port0`` R0     5.040      88.176    east       west       south
``u_port1`` MX     5.040      1.080     east       west       north
``u_port2`` MY     191.640    88.176    west       east       south
``u_port3`` R180   191.640    1.080     west       east       north
=========== ====== ========== ========= ========== ========== ==========

The third table lists every partition pin of every copy at the top: its
layer, the centre of the pin in the top's coordinates, and the track that it
lands on in the top's grid. ``y N`` is the Nth track of a horizontal layer
(M4) and ``x N`` the Nth track of a vertical layer (M5), counted from the
grid's origin. A pin off the grid would read ``off track``, and none does.

5.3 Tracks of mirrored copies
-----------------------------

The partition's pins are on M4 and M5 only, and both layers have tracks at
12 nm plus a whole number of 48 nm pitches in the partition and at the top.
The partition's outline is a whole number of pitches (2,637 by 1,710). A copy
that is not mirrored on an axis has its origin on a multiple of 48 nm on that
axis. A copy mirrored on an axis has its origin half a pitch (24 nm) off that
grid, so a pin that stood 12 nm plus k pitches from the far edge lands 12 nm
plus a whole number of pitches from the top's origin. Thus ``u_port1`` (MX)
stands at y = 1.080 um, ``u_port2`` (MY) at x = 191.640 um and ``u_port3``
(R180) on both. ``flow/floorplan_port.tcl`` checks every partition pin in all
four orientations, and ``flow/floorplan_top.tcl`` checks every pin of every
placed copy on the top's tracks.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply, with the pins below.

============ ===== =============================================================
Level        Layer Pins
============ ===== =============================================================
``lpm_top``  M9    ``VDD`` and ``VSS`` straps, 1.6 um wide, 10 um apart on each
                   net and 5 um from each other. The feed points lie on ``VDD``
                   straps at x = 7.5 + 10k um and ``VSS`` straps at
                   x = 2.5 + 10k um.
``lpm_port`` M5    ``VDD`` and ``VSS`` straps, 0.120 um wide, at a pitch of
                   3.552 um, joined inside the block by the top's M6 straps
============ ===== =============================================================

Under the M9 straps the top has an M8 mesh of the same size, M7 and M6
straps, and M5 straps over the spine's rows. The partition's pins are inside
the block, and the chip makes no connection to them.

6.2 Bumps
---------

The block is fed from C4 bumps with 16 um pads, 40 um apart on each rail in
both directions, in columns 20 um apart that alternate between VDD and VSS.
The outer rows stand over the macro rows. ``flow/pdn_top.tcl`` places them on
the frozen die as the table below gives, 32 bumps a rail.

====== ================================== ==========================================
Rail   Column x (um)                      Row y (um)
====== ================================== ==========================================
VDD    11.622 + 40k, for k = 0 to 7       25.725, 65.725, 105.725, 145.725
VSS    31.622 + 40k, for k = 0 to 7       25.725, 65.725, 105.725, 145.725
====== ================================== ==========================================

A VDD pad covers two VDD straps and a VSS pad one VSS strap.
``signoff/lpm_top.power.toml`` gives sign-off each bump as four feed points
on every strap of its net under the pad, 2 um and 6 um either side of the
bump's centre. The chip's bump map must put the block's bumps at these
positions, because the IR-drop figures assume them.

6.3 Current
-----------

The block draws 118.4 mW at TT on the testbench's workload run (run 51),
with each copy of the partition counted at its own 27.12 mW (run 50). At the
TT supply of 0.70 V that is about 169 mA into VDD and out of VSS, or about
5.3 mA a bump on average. Of the total, 51.2 mW is the specification's SRAM
estimate (2.0 mW for each of the 16 ``fakeregfile_128x64`` and 1.2 mW for
each of the 16 ``fakeregfile_64x64``). Power at SS and FF, peak current and
the current of each bump were not measured.

6.4 Static IR drop
------------------

The specification's static IR-drop limit of 3% per rail covers the block
from its bumps to its cells. It is shared as 0.5% in the partition and 2.5%
at the top, because the drops of the two levels add. The drops measured on
the estimated power are given in the table below, at TT.

====== ================== ================== ======= =============
Rail   Partition (run 50) Top (run 51)       Sum     Limit
====== ================== ================== ======= =============
VDD    0.365% (2.6 mV)    1.657% (11.6 mV)   2.022%  3%
VSS    0.453% (3.2 mV)    1.962% (13.7 mV)   2.415%  3%
====== ================== ================== ======= =============

The partition's worst points are at ``clkbuf_sram_7`` (VDD) and
``clkbuf_sram_3`` (VSS), and the top's are inside ``u_port2`` (VDD) and
``u_port0`` (VSS). The specification leaves no share of the 3% to the chip. The
drop in the chip's package and bumps, ahead of the feed points, is outside
the block's analysis and must be budgeted by the chip in addition to the
block's 3%. The block's timing was signed off at the corner supplies of
section 2.2 with no derate for supply drop. Runs 50 and 51 left 0.978%
(VDD) and 0.585% (VSS) of the block's 3% unused.

7 Interface rules
=================

7.1 Budgets
-----------

The specification's port budgets at the top are given in the table below.
Each counts from the mean clock arrival at the block's registers and has a
minimum of 0 ps. An input budget is the time that the chip may take before
the pin, and an output budget the time that it may take after the pin. Every
input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded
with 5 fF. Shift mode keeps the same budgets against its 10 ns clocks.

===================== ============== ============ ============ ================
Pins                  Clock          Input max    Output max   Edge
===================== ============== ============ ============ ================
``sw<n>_``            ``core_clk``   550 ps       550 ps       spine south
``dl<n>_``            ``core_clk``   400 ps       400 ps       west and east
``up_``               ``core_clk``   500 ps       500 ps       spine north
``ahb_``              ``fabric_clk`` 1.8 ns       1.8 ns       spine north
``scan_*[0:33]``      ``core_clk``   500 ps       500 ps       spine north
``scan_*[34]``        ``fabric_clk`` 500 ps       500 ps       spine north
===================== ============== ============ ============ ================

The standalone SDC files give these budgets as numbers from the ideal clock
edge for each corner (section 2.3). The reset pins have no budget (section
4.2).

7.2 Switch-core stream
----------------------

The Monocacy-LPM interface, section 3.1 (Switch-core stream and credits),
gives the rules that the switch core must keep:

* a beat is transferred in a cycle in which ``sw<n>_tlp_valid`` and
  ``sw<n>_tlp_ready`` are both high;
* the header occupies the whole first beat, payload starts on the next beat,
  and the largest payload is 512 bytes (32 beats);
* beats of one TLP are contiguous, although valid may be low between them,
  and ``sw<n>_tlp_sop`` is never high on a beat offered while a TLP is open;
* a TLP is sent only when the switch core holds enough of the port's
  credits, because a TLP sent beyond them is not detected and corrupts the
  queues.

Each credit comes back as one pulse on ``sw<n>_cr_hdr`` or ``sw<n>_cr_data``
when the block reads the row that held it, with at most one header and one
data credit a cycle. The credits of each port are fixed, as the table below
gives (one data credit is 16 bytes).

============ ======= ============
Class        Headers Data credits
============ ======= ============
Posted       64      128
Non-posted   16      32
Completion   16      96
============ ======= ============

7.3 Credits after a core reset
------------------------------

The Monocacy-LPM interface, section 2.1 (Core reset alone), gives the
following rules:

* ``sw<n>_credit_init`` is high through a core reset and its first cycle
  after, and the switch core reloads its counts of the port's credits while
  it is high;
* ``sw<n>_tlp_ready`` is low in every cycle with ``sw<n>_credit_init`` high
  and rises in the cycle after it falls, or later, so the first TLP is
  charged against the reloaded counts;
* no credit is returned in a cycle with ``sw<n>_credit_init`` high;
* ``dl<n>_tl_reset`` rises one edge after ``sw<n>_credit_init``, is high
  through the reset and its first cycle after, and falls two cycles before
  ``sw<n>_credit_init``;
* the block's counts of the partner's credits restart at the reset, so the
  data-link layer must take the link down (``dl<n>_link_up`` low) before
  ``dl<n>_tl_reset`` falls and initialize flow control again, and the counts
  start from zero at the next rise of ``dl<n>_link_up``;
* every queued TLP is discarded;
* the power unit keeps no link state across the reset and follows
  ``dl<n>_pm_state`` from the first cycle after it.

Section 4.11 (Link down) of the same document adds that a core reset gives
no pulses on ``sw<n>_np_discard``. It also takes the link down, so a
non-posted request lost to it ends in a completion timeout at its requester.

7.4 Reset in the middle of a TLP
--------------------------------

The switch core is not reset with the core domain, so it may go on with a
TLP that the reset cut off and offer the remaining beats without ``sop``.
The Monocacy-LPM interface, section 2.1 (Core reset alone), gives the
block's answer. Whenever no TLP is open, after a core reset included, the
port takes every beat that has ``sw<n>_tlp_sop`` low and discards it. It
writes no row and returns no credit for such a beat, and the switch core,
having reloaded its counts, owes none for it. The first beat with ``sop``
starts the next TLP, and a first beat in the first cycle that
``sw<n>_tlp_ready`` is high is accepted like any other (section 6 (Requests
that meet) of the same document).

7.5 Link down
-------------

A fall of ``dl<n>_link_up`` without a core reset means that the link partner
is gone or is being retrained. The Monocacy-LPM interface, section 4.11
(Link down), gives the rules, with d the first edge that samples
``dl<n>_link_up`` low and u the first edge that samples it high again:

* the data-link layer takes no beat while ``dl<n>_link_up`` is low;
* ``dl<n>_tlp_valid`` is low from edge d, and the TLP that was being sent is
  abandoned, none of its remaining beats ever being sent;
* queued TLPs, and TLPs that arrive while the link is down, are read out in
  the usual order at one row a cycle, without a credit check, and discarded,
  and each credit is returned on ``sw<n>_cr_hdr`` or ``sw<n>_cr_data`` when
  its row is read;
* with no TLP accepted after edge d, a full port is empty within 400 cycles
  of edge d;
* each discarded non-posted request gives one pulse on ``sw<n>_np_discard``,
  in the order in which the requests were accepted, and a request that was
  partly sent counts as discarded;
* the switch core must answer each such request with a completion of status
  Unsupported Request, built from its own record of it, since the block
  forms no completion and does not report discarded posted TLPs or
  completions;
* from edge u the port sends against the new partner's credits, counted from
  zero, and the first beat sent after edge u has ``sop`` high;
* every TLP accepted before edge u is sent whole or discarded, the discarded
  ones being the earliest accepted in each class, and every TLP whose header
  beat is accepted at edge u or later is sent unless the link goes down
  again.

7.6 Data-link layer
-------------------

The Monocacy-LPM interface, in sections 3.2 (Data-link stream, credits and
power management), 4.3 (Link partner credits), 4.4 (Egress stream), 4.6 (L1
entry) and 4.8 (L1.2 permission), gives the rules at ``dl<n>_``:

* ``dl<n>_tlp_ready`` is low whenever ``dl<n>_link_up`` is low, and it may be
  low for any number of cycles;
* once ``dl<n>_tlp_valid`` is high it stays high with the same beat until
  the beat is accepted or the link goes down;
* the credit limits ``dl<n>_fc_*`` are counters modulo 256 (headers) and 4096
  (data), which may rise in any cycle and never fall while the link is up;
* ``dl<n>_l1_req`` is a one-cycle pulse, answered by one pulse on
  ``dl<n>_l1_accept`` or ``dl<n>_l1_reject`` in the cycle after edge t+2 for a
  request sampled at edge t, and no other request is sampled before the
  answer;
* a data-link layer that samples ``dl<n>_l1_accept`` at edge t+3 while its
  link is out of L0 and L0s does not enter L1 for that accept;
* a data-link layer whose ``dl<n>_l12_allow`` falls while in L1.2 returns
  the link to L1.0.

7.7 Upstream power management
-----------------------------

The Monocacy-LPM interface, in sections 3.3 and 4.9 (Upstream power
management), gives the rules at ``up_``:

* ``up_exit_req`` means that the upstream link must leave L1, and it is high
  after edge e + 5 at the latest, e being the edge at which any port's exit
  begins;
* it stays high while any port's exit request is high and until
  ``up_link_state`` is sampled at L0 at an edge after the one at which
  ``up_exit_req`` rose, and for at least one cycle for each exit;
* ``up_l1_req`` and ``up_exit_req`` come from one register and are never high
  together;
* ``up_link_state`` carries the upstream link state coded as
  ``dl<n>_pm_state``.

8 Estimates and figures not measured
====================================

The SRAMs have a typical-only timing view, and their power is the
specification's estimate, so the figures in the table below are estimates.

========================================= ===========================================
Figure                                    Rests on
========================================= ===========================================
Setup and hold of paths through the       The SRAMs' typical-only view, derated 10%
SRAMs at SS and FF: both levels' timing   at every corner
models, the standalone SDC checks and the
flat timing (runs 50 and 51)
Clock arrivals inside the partitions      The SRAM clock-pin load of the typical view
(run 51)
Power, 118.4 mW (run 51) and 27.12 mW a   The specification's SRAM power of 2.0 mW
partition (run 50)                        and 1.2 mW a macro, with the kit's
                                          placeholder internal power removed
Current, 169 mA a rail (from run 51)      The same power estimate
Static IR drop (runs 50 and 51)           The same power estimate
========================================= ===========================================

The following were not measured, or not recorded in a run record:

* timing and clock figures at TT, and power at SS and FF;
* the insertion and skew of ``fabric_clk``;
* the transition at the clock pins, and the mean register arrival of either
  clock outside the standalone SDC headers;
* peak current, the current of each bump and dynamic IR drop.

9 Errata of earlier releases
============================

Release 1.3 is a new layout built from the RTL with two defects of release
1.2 mended, not an ECO on the release 1.2 databases. It fixes the errata of
the earlier releases listed in the table below, which gives what an
integrator of an older release must do to avoid each. In releases 1.0 and
1.1, E0 is the first ``core_clk`` edge after ``core_rst_n`` falls. The
spine's registers take their reset values at E0 and the partitions' at E1.

======== ========= ========================================== ==========================================
Erratum  Releases  Case                                       What the integrator must do
======== ========= ========================================== ==========================================
F1       1.0       The configuration sender always takes the  Software must not keep writing one control
                   lowest-numbered waiting word (CTRL, then   register while it waits for another to
                   PCTRL, L0S and LTRTH of ports 0 to 3). A   take effect. Once the control-register
                   register written on every ``fabric_clk``   writes stop, every written value is in the
                   cycle holds back every higher-numbered one core within 2 us.
                   for as long as those writes go on, so a
                   written value can miss the 2 us rule.
F2       1.0       ``sw<n>_tlp_ready`` has a synchronous      The switch core must take a beat handed
                   reset. When ``core_rst_n`` falls shortly   over at E0 as lost with the TLPs that the
                   before a ``core_clk`` edge E0, ready is    reset discards. The credit reload while
                   still high at E0, so the switch core can   ``sw<n>_credit_init`` is high covers its
                   hand over a beat there, which the port     credits, so nothing else is needed.
                   discards.
F4       1.0, 1.1  A port hangs after an accepted L1 request  When an accepted L1 entry ends in Recovery
                   that the link leaves through Recovery. The instead of L1, the data-link layer must
                   release hold after the accept ends only at drop ``dl<n>_link_up`` for at least one
                   an L0 sample that follows an L1 sample, so cycle, which discards the TLPs that the
                   the port starts no TLP and rejects every   port holds (Monocacy-LPM interface,
                   later L1 request until ``dl<n>_link_up``   section 4.11).
                   falls or the core domain is reset.
F5       1.0, 1.1  ``up_exit_req`` drops after one cycle when The upstream port must take every rise of
                   ``up_link_state`` is sampled at L0 on the  ``up_exit_req`` as a request to leave L1,
                   edge at which ``up_exit_req`` rose, and    even when it falls again after one cycle.
                   stays low while the upstream link goes on
                   into L1.
F6       1.0, 1.1  ``ahb_hreadyout`` in both releases, and    Assert ``core_rst_n`` only while every
                   ``sw<n>_tlp_ready`` in release 1.1, are    ``sw<n>_tlp_valid`` is low and the switch
                   gated by a synchronized reset whose flops  core takes no account of
                   are cleared asynchronously, so they change ``sw<n>_tlp_ready``, or reset the switch
                   between clock edges when a reset is        core with the core domain. Assert
                   asserted. A beat can be handed over at an  ``fabric_rst_n`` only while no AHB
                   edge at which the logic is already in      transfer to the block is under way, or
                   reset, and ready can change inside the     reset the AHB master with it.
                   setup and hold window of the switch core's
                   flops, which is why F2 was not fully fixed
                   by 1.1.
F7       1.2       After an accepted L1 request, a link       A data-link layer whose link state left L0
                   sample taken at edge t+2, before the       and L0s, or whose link went down, only
                   data-link layer sees the accept, ends the  between the request and edge t+2 must not
                   release hold. When the link leaves L0 for  enter L1 for that accept. It can send a
                   Recovery or goes down only up to t+2 and   new L1 request once the link is back in L0.
                   the data-link layer then enters L1, the
                   port can start a TLP during the entry.
F8       1.0 to    ``up_exit_req`` forgets an L0 sample taken The upstream port must report L0 on
         1.2       while a port's exit is still under way.    ``up_link_state`` for at least one cycle
                   When the upstream link is back in L0 and   after every port's exit request has
                   then idles in L0s, ``up_exit_req`` stays   fallen, or accept that upstream L1 waits
                   high, and ``up_l1_req`` stays low, until   until the upstream link next returns to L0.
                   the link next returns to L0.
======== ========= ========================================== ==========================================

No part of F2 remains in releases 1.2 and 1.3. ``sw<n>_tlp_ready`` falls
only on a timed path from the ``core_clk`` edge at which the synchronized
reset is asserted, so the switch core and the port always agree on the last
beat handed over. That beat is taken by logic that is not yet in reset and is
discarded with the queued TLPs, whose credits the reload covers, and no beat
is taken while the logic behind the port is in reset.

In releases 1.0 and 1.1 the data-link layer takes a beat at E1 like any
other, and it must discard a TLP that is still open after E1 when it samples
``dl<n>_tl_reset`` high. The Monocacy-LPM interface, section 2.1 (Core reset
alone), gives the edge of each output in releases 1.2 and 1.3.
