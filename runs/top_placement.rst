.. ===========================================================================
.. top_placement.rst
.. Placement of lpm_top on the partition's early abstract
.. ===========================================================================

============================
Runs 6 and 7: top placement
============================

The top was placed on an abstract and a slow-corner timing model of the
placed partition (``make top-place THREADS=4``, ideal clocks). The die is
323.244 x 171.450 um, with the spine from x = 131.616 to 191.640 um. The
plan's 316 x 195 um followed from a first estimate of the partition at 123 x
91 um; the measured partition is wider and lower. All four copies' pins lie
on the top's tracks (R0, MX, MY and R180).

Run 6 missed by 741.5 ps, on ``scan_en``::

    -741.5 ps  scan_en -> u_port1/scan_en
    -292.0 ps  scan_en -> u_spine2.capture_data[76]_reg/SE
    -119.2 ps  scan_en -> u_stat_rx.u_receiver.req_sync_reg/SE

The flow's constraints leave ``scan_en`` free, so that placement and hold
repair see the shift paths, and budgeted it as a core-clock input at 1 GHz.
The path crosses the spine into each partition's own ``scan_en`` tree, which
does not fit one core cycle and does not need to: ``scan_en`` moves only
between shift and capture at the 10 ns test clock, and sign-off holds it by
case analysis in both modes. The flow now bounds its paths by a
``set_max_delay`` of 10 ns, which also covers the fabric-domain registers
that a core-clock multicycle did not reach.

============ ============ ==============
Run          WNS (ps)     TNS (ps)
============ ============ ==============
6            -741.5       -144,503.1
7            +99.0        0
============ ============ ==============

The worst paths of run 7 run from the core reset synchronizer to the credit
return registers of port 2 at the south edge, and from the configuration
handshake into the core domain::

      99.0 ps  u_core_reset.second_stage_reg/QN -> sw2_cr_hdr[2]_reg/D
     750.1 ps  config_data[12]_reg/QN -> u_cfg_rx.received[12]_reg/D

Utilization of the top, with the partitions counted as macros, is 79.1%
after global placement. The floorplan check passes on both levels (76 items).

The placed top of run 7 is shown below, with the spine in the middle.

.. image:: pictures/lpm_top_place.png
