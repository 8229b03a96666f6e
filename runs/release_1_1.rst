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
