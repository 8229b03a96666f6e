.. ===========================================================================
.. partition_closing.rst
.. First closing pass on lpm_port after run 10
.. ===========================================================================

=======================================
Run 14: partition closing, first pass
=======================================

Run 14 takes the misses of run 10 back to their causes and re-runs the
partition from its power grid. Every fix went into one run. It reached
global route with timing met, but its detailed route had not converged when
the session's time ran out, so there is no new routed database and no new
sign-off verdict for the partition.

The causes found, and the fixes, are these.

* Setup at SS, -13.6 ps. Three hold buffers (85 ps) sat on the shared stem
  of ``u_dat_nc.write_data[26]``, inserted for the SRAM's write-data hold
  but also in front of the order-tag logic on the same net. Before hold
  repair, each SRAM input whose net feeds other logic now gets a buffer of
  its own at the macro pin (529 inputs), so the hold padding lands on a
  private branch. Hold buffers fell from 3,117 to 2,521. Global route had
  also sent a ``core_clk`` branch to the SRAM clock buffers along the
  0.27 um strip above the macro row, 160 um of wire ahead of
  ``clkbuf_5_31``. M2 and M4 are now closed over that strip during routing.
  Before repair, that took global-route setup from -158 to -47.7 ps and hold
  from -91.8 to -12.1 ps.
* Hold at FF, -7.3 ps. The same skew, and ``repair_timing`` giving up on one
  scan input (RSZ-0064). After hold repair, any endpoint still under 5 ps
  with 150 ps of setup slack gets a buffer in front of it (three this run).
* Slew and port buffers. Outputs such as ``dl_tlp_data[32]`` were driven by
  an INVx1 that also fed internal logic. ``buffer_ports`` now puts 258 input
  and 185 output buffers at the partition's pins, and repair at global route
  aims 20% below the slew limit, since extracted slews came out up to a
  third worse than the estimate.
* IR drop, 0.88%. Over each ``hdr_nc`` SRAM only one M5 strap reached its 18
  M4 rails, each carrying 0.53 mA through about 11.6 ohm (6.2 mV, as
  measured), with the kit's placeholder SRAM power. Cells in the pin
  channels were at 3.65 mV, 3 um from the nearest strap. The M5 pitch went
  from 5.4 to 1.8 um, for a predicted 2.4 mV (0.34%). That figure comes from
  the project's rail model, not from sign-off. Sign-off now also takes the
  SRAMs' power as the specification's estimate, without the kit's
  placeholder tables.

The figures before and after are given in the table below.

=============================== ===================== =========================
Figure                          Run 10 (sign-off)     Run 14
=============================== ===================== =========================
Setup WNS, TNS at SS            -13.6 ps, -32.6 ps    +1.4 ps, 0 (global route)
Hold WNS at FF                  -7.3 ps               +3.1 ps (global route)
Global-route overflow           0                     0 (306.2 mm, was 297.6)
Detailed-route violations       0                     621 after 14 iterations
Placement setup WNS             +71.7 ps              +47.8 ps
=============================== ===================== =========================

The denser grid is the likely cause of the slow detailed route: a via stack
from M2 to M5 at every 1.8 um strap crowds M3 and M4. After 3 iterations run
14 had 4,220 violations where run 9 had 787. The next attempt is a 1.8 um
pitch over the macro row only, as a macro grid, and a wider pitch over the
logic. The routability-driven placer also reported a divergence (GPL-0999)
and went back to an earlier iteration. The floorplan check still passes.
Slew, port buffers and IR drop were not measured on run 14.
