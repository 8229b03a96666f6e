.. ===========================================================================
.. top_clock_route.rst
.. H-tree, clock tree and routing of lpm_top
.. ===========================================================================

=========================================
Runs 11 and 12: top clock tree and route
=========================================

Runs 11 and 12 take the placed top of run 7 through the scripted H-tree, the
clock trees of the spine's registers and of ``fabric_clk``, routing on M2 to
M7, fill and GDS (``make top-gds``), with the partition by the timing views
of run 10. The H-tree buffer is BUFx12_ASAP7_75t_L, the partition's own root
buffer, so that both levels move alike between SS and FF. The M7 branches
stand at x = 133.84 and 189.39 um, mirrored about the clock port's track and
clear of the M7 straps. The routed branches are 86.72 um each and the M6 bar
53.66 um. The router drew them straight along the buffers, so no guide or
special wire was needed.

The spine's 2,047 core registers hang on their own branch from the root. BUFx4
delay stages are added until they meet the partition registers at FF, and
after routing the stages are trimmed by threshold voltage alone on extracted
parasitics (3 RVT and 3 SLVT this run), because placement estimates put the
spine about 6 ps later against the taps than extraction does. The partition's
insertion is taken from its timing view. The clock stage report of the
partition counts the SDC's port driver (305.8 ps mean at SS with it, 236.7 ps
without), so it was not used. An instance and a net both named
``htree_root`` made OpenSTA misread the SPEF (STA-1652), so the tree's nets
are named ``core_clk_*`` and its instances ``htree_*``.

The clock figures (``scripts/clock_figures.tcl``, partition by its view and,
in parentheses, flat with the partition netlist and SPEF of run 10) are given
in the table below.

====================================== ================ ================ ==========
Figure                                 SS               FF               Target
====================================== ================ ================ ==========
Tap arrival spread                     2.4 (2.6) ps     1.5 (1.6) ps     20 ps
Insertion, pin to any register         462.3 (457.5) ps 268.0 (264.6) ps 595 ps
Skew across the hierarchy              88.6 (76.3) ps   49.2 (43.3) ps   100 ps
Spine minus partition registers        +4.0 (+5.3) ps   -4.0 (-5.5) ps
Hold buffers in the top's cell area    9.3%                              10%
Hold buffers in the partition's area   6.0%                              10%
====================================== ================ ================ ==========

The script failed as it must on a copy of the tree with ``htree_tap_2``
resized to BUFx2: tap spread 26.2 ps and skew 107.8 ps at SS.

Timing at each step is given in the table below (partition by its views).

================================ ============== ==============
Step                             Setup WNS, SS  Hold WNS, FF
================================ ============== ==============
After the tree                   +35.3 ps       -46.0 ps
After repair (2,475 buffers)     +35.3 ps       +10.0 ps
Global route (overflow 0)        +52.6 ps       +10.2 ps
Routed, extracted (0 violations) +62.3 ps       +5.1 ps
================================ ============== ==============

``signoff run signoff/lpm_top.toml --only routing`` passed 6 of 6 items, and
``--only slack,clocks`` 33 of 33 and 16 of 16, with the partition timed by its
views. DRC and LVS of the top's GDS have not been run. The hold buffers of the
top, at 9.3% of its cell area, come from the ``sw*`` and ``ahb_*`` inputs,
whose minimum input delay of 0 at the mean clock arrival needs about 45 ps of
delay each at FF with 240 ps of insertion and 5% OCV. The run used the top
placement of run 7 and the partition views of run 10, both older than the
partition's closing run.

.. image:: pictures/lpm_top_routed.png
