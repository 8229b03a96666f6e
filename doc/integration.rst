.. ===========================================================================
.. integration.rst
.. Notes for chip integration of Monocacy-LPM
.. ===========================================================================

==============================
Monocacy-LPM integration notes
==============================

1 Hand-off
==========

``lpm_top`` is handed to chip integration as a hard block. The views are
built by ``make`` from this repository and are listed in the table below.

============================ ====================================================
View                         File
============================ ====================================================
Top GDS                      ``build/lpm_top/6_final.gds``
Top netlist                  ``build/lpm_top/6_final.v``
Top parasitics               ``build/lpm_top/6_final.spef``
Partition abstract           ``build/lpm_port/lpm_port.lef``
Partition timing models      ``build/lpm_port/lpm_port_{slow,typical,fast}.lib``
Partition GDS and netlist    ``build/lpm_port/6_final.gds``, ``6_final.v``
Partition parasitics         ``build/lpm_port/6_final.spef``
Constraints                  ``constraints/lpm_top.sdc``, ``constraints/lpm_port.sdc``
H-tree script                ``flow/htree.tcl``
============================ ====================================================

The constraint files read ``SIGNOFF_MODE`` (``func`` or ``shift``). Without
it they give the flow's constraints, in which ``scan_en`` is left free. The
partition's file leaves out ``set_driving_cell`` when ``SDC_FOR_VIEWS`` is
set, since a timing model written with it counts the driving cell into every
arc.

2 Pins
======

The pin sides follow the floorplan of the specification. ``sw<n>_`` pins lie
on the spine's south edge on M5 and M7, ``up_``, ``ahb_``, ``scan_*`` and
``test_mode`` on its north edge, and ``dl<n>_`` on the die's west edge (ports 0
and 1) and east edge (ports 2 and 3) on M4, beside their partitions. The pin
order is written by the floorplan scripts (``flow/floorplan_top.tcl`` and
``flow/floorplan_port.tcl``) from the port names, in bit order within each
group, and is checked by ``scripts/check_floorplan.tcl``.

3 Clocks, resets and test
=========================

``core_clk`` enters at the middle of the spine's south edge, and the block
builds its own tree from there. The chip's clock must reach that pin with a
slew the ASAP7 buffers accept. ``fabric_clk`` is asynchronous to
``core_clk``. Both resets are asynchronous and are synchronized inside the
block. In function mode ``scan_en`` and ``test_mode`` must be tied low. In
shift mode both are high, both clocks run at 100 MHz and both resets are held
inactive. The 35 scan chains may invert.

4 Power
=======

The block has one supply, VDD, with VSS. The top's M8 and M9 mesh is fed from
C4 bumps 40 um apart on each rail, with VDD and VSS bumps over each macro row.
The specification's static IR-drop limit of 3% per rail is shared as 0.5% in
the partition and 2.5% at the top, and the bump grid must be kept as the
floorplan gives it. The SRAM power used in the analysis is the
specification's estimate (2.0 mW per 128x64 and 1.2 mW per 64x64 macro), since
the kit's SRAM views are not characterized.
