.. ===========================================================================
.. partition_placement.rst
.. Placement of lpm_port: scan_en tree and channel mouths
.. ===========================================================================

====================================
Runs 3 to 5: partition placement
====================================

Runs 3 to 5 take ``lpm_port`` through floorplan, power grid, scan swap and
stitch, and placement (``make port-place THREADS=4``).

Run 3, on the 64-entry netlist, missed by 873.6 ps. Every one of the worst
paths started at ``scan_en``::

    -873.6 ps  scan_en -> dl_tlp_data[36]_reg/SE
    -873.6 ps  scan_en -> u_egress.g_queue[1].place_beat[36]_reg/SE

``repair_design`` had built a chain of about 40 buffers on the 7,500-load
``scan_en`` net. With ``set_max_fanout 24`` in the place stage it builds a
tree instead.

Run 4, on the 32-entry netlist, met timing but a trial global route showed 7
overflows, all at the mouth of the ``hdr_p`` pin channel (y about 53.6 um, 4
on M3 and 3 on M5). Soft blockages keep global placement out of the channels
but not legalization: 215 repair buffers had been placed in them, each adding
a net through the mouth. Synthesis also gives each write-mask bit a tie cell
of its own, which stayed away from the SRAM pins. Run 5 closes the channels
with hard blockages while repair buffers are legalized, reopens them, and
moves each write-mask tie next to its SRAM pin. The before-and-after figures
are in the table below (global route on M2 to M5 with the kit's layer
adjustment of 0.25, on a scratch copy of the placed database).

=============================== ========= ========= ========= ============ =========
Run                             Channel   Ties in   Overflow  Wirelength   GR time
                                cells     channels            mm
=============================== ========= ========= ========= ============ =========
4, soft channels only           215       few       7         320.8        5:25
5a, hard channels during repair 0         61 of 512 0         305.0        1:35
5, ties moved to their pins     0         512       0         271.8        0:52
=============================== ========= ========= ========= ============ =========

Run 5 gives the figures below, at the SS corner with ideal clocks.

=============================================== =========================
Figure                                          Value
=============================================== =========================
Outline                                         126.576 x 82.080 um
Pin channels                                    14.924 um
Utilization after global placement              55.99%
Utilization after legalization                  57.23%
WNS, TNS                                        +71.7 ps, 0
Cells (no taps, no macros)                      25,174
Scan chains                                     8, of 653 to 654 flops
=============================================== =========================

The worst paths start at ``dl_tlp_ready`` (440 ps of input budget) and end
at the egress queue counters::

      71.7 ps  dl_tlp_ready -> u_egress.queued[6]_reg/D
     119.8 ps  dl_tlp_ready -> dl_tlp_data[121]_reg/D

The floorplan check (``scripts/check_floorplan.tcl``) passes on this
database. It was seen to fail on two bad inputs: a copy of the floorplan
script with a target utilization of 0.62 (``FAIL lpm_port
target_utilization``), and a copy of the placed database with one header
macro turned to R0 (four failures: orientation, pin channel, back to back and
keep-outs).

The placed partition of run 5 is shown below (macro row along the die edge at
the top, spine side to the right).

.. image:: pictures/lpm_port_place.png
