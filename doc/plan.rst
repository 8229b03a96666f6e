.. ===========================================================================
.. plan.rst
.. Specification, floorplan and clocking of Monocacy-LPM
.. ===========================================================================

===============================
Monocacy-LPM specification
===============================

1 Design
========

Monocacy-LPM is the downstream side of a PCIe Gen5 fanout switch with one x16
upstream port and four x4 downstream ports. It holds the TLP queues and the
link power manager of the four downstream ports, and is built in ASAP7 for a
1.0 GHz core clock at the SS corner (0.63 V, 100 C). Its pins and registers
are specified in the Monocacy-LPM interface document; this document gives the
structure behind them, the floorplan, the clocking and the budgets.

The block has two levels, listed in the table below. The partition
``lpm_port`` serves one port. It is hardened once and placed four times as two
mirrored pairs. The top ``lpm_top`` holds the four partitions and the spine,
which is top-level logic between them.

=========== =========================================================== ==========
Level       Contents                                                    SRAMs
=========== =========================================================== ==========
lpm_port    queues, order tags, release engine, egress, power unit      8
spine       stream fan-out, upstream power management, register file,   0
            configuration transfer, resets
lpm_top     four partitions and the spine                               32
=========== =========================================================== ==========

The sizing parameter is ``ORDER_ENTRIES``, the number of non-posted and
completion header entries that carry an order tag (32 to 64, even). It is a
module default of ``lpm_port`` and is never overridden at an instance. Its
value and the cell counts behind it are given in section 6.

2 Partition
===========

2.1 Units
---------

Traffic enters at the spine-side edge, is written to the SRAMs, and leaves at
the outer edge. The units are listed in the table below, one Verilog module
each.

================ ==============================================================
Unit             Function
================ ==============================================================
lpm_ingress      Registers the stream, classifies the header beat, writes
                 header and payload rows, keeps per-entry metadata
lpm_order        Order tag array, posted requester ID table, tag-empty bits
lpm_release      One-cycle pick among the three queue heads against the
                 partner's credits, SRAM read addresses, credit returns
lpm_egress       SRAM read data to the data-link stream, skid buffer
lpm_power        L0s idle timer, L1 accept or reject, exit request, L1.2
                 permission and the pair exchange
lpm_ram_hdr      Two 64x64 register files side by side, 64 x 128 bits
lpm_ram_data     Two 128x64 register files side by side, 128 x 128 bits
lpm_clock_gate   Integrated clock gate with its test enable on ``scan_en``
lpm_sync         Two-flop synchronizer
================ ==============================================================

2.2 Queues and ordering
-----------------------

The posted queue is a ring of 64 header slots. A posted slot is live from the
cycle its header beat is accepted until its release, whether or not its
payload is complete. Each non-posted or completion entry gets a 64-bit order
tag on enqueue, one bit per posted slot, set for every live posted slot that
it must follow. A bit is left clear where the PCIe ordering table lets the
entry pass: a completion with RO set, or an entry with IDO set whose DW1 ID
differs from that slot's requester ID. Releasing posted slot k clears column k
in every tag. A tag written in the cycle that releases slot k is formed
without bit k, so a set and a clear never meet on one bit.

The posted head never waits for the other queues, so posted requests always
pass non-posted requests and completions. Non-posted and completion entries
have separate rings, so completions pass blocked non-posted requests. A
non-posted or completion head is eligible when its tag is empty and the
partner's credits cover it.

2.3 Release pick
----------------

The release pick takes one cycle, from registered head pointers, registered
tag-empty bits and registered credit bits to the ``raddr_in`` pins of the
header SRAMs. Two credit bits are registered a cycle ahead for each class:
the credits cover the head, and the credits cover the head and the entry after
it. When a class was picked in the previous cycle, its second bit and the
next entry's tag-empty bit are used. The pick is then a three-way round robin
and a pointer mux, and a one-beat TLP can be picked in every cycle without
sending a TLP beyond the partner's credits.

The ordering rules and this pick pipeline were model-checked before the RTL
was written, at two posted slots, two non-posted and two completion entries
and two requester IDs. The models, the decisions they fixed and what they
leave out are described in the Monocacy-LPM release order models document.
With R1, R2 and R8 applied no fault was found, and removing any one of them
gives a counterexample. A head that may go is picked within 4 cycles in the
model.

A TLP with L payload beats holds the output for L + 1 cycles. The header row
is read in the pick cycle and the payload rows in the L cycles after it, so
the next pick comes L + 1 cycles after the last and the output carries one
beat in every cycle. A non-posted or completion TLP that must follow a
posted TLP is picked no earlier than three cycles after that TLP's pick,
because the posted release, the tag-empty bit and the eligibility bit are
registered in turn. Up to two idle cycles can therefore follow a posted TLP
of one or two beats when nothing else is eligible.

2.4 Credits
-----------

A header or payload row becomes readable one cycle after its TLP's last beat
is written. Its credit goes back to the switch core only in the cycle that
row is read, so a row is never written again before it has been read,
whatever ``dl_tlp_ready`` does. A read therefore never meets a write to the
same row.

3 Memories
==========

Each partition has eight ``fakeregfile`` macros, two-clock 1R1W with both
clocks on ``core_clk``. Only a typical Liberty view exists, so their
instances carry a 10% derate, and figures that rest on them are estimates. The
banks are listed in the table below.

======== ========================== ============ ================================
Bank     Macros                     Words x bits Use
======== ========================== ============ ================================
hdr_p    2 x fakeregfile_64x64      64 x 128     posted headers, slots 0 to 63
hdr_nc   2 x fakeregfile_64x64      64 x 128     NP headers in rows 0 to 31,
                                                 CPL headers in rows 32 to 63
dat_p    2 x fakeregfile_128x64     128 x 128    posted payload, 2 KB
dat_nc   2 x fakeregfile_128x64     128 x 128    NP payload in rows 0 to 31,
                                                 CPL payload in rows 32 to 127
======== ========================== ============ ================================

With ``ORDER_ENTRIES`` below 64, the non-posted and completion rings each use
the first ``ORDER_ENTRIES/2`` rows of their half of ``hdr_nc``. Rows are
always written whole, so the write masks are tied high by tie cells in the
pin channel. The kit's simulation model of these macros has other ports than
its LEF, so the project's own models (``sim/``) are used.

4 Clocks, resets and modes
==========================

The clocks are listed in the table below. Uncertainty is 30 ps for setup and
8 ps for hold on every clock.

============ ============ ================= ============ =========================
Clock        Port         Function mode     Shift mode   Domain
============ ============ ================= ============ =========================
core_clk     core_clk     1.0 ns            10 ns        partitions, most of spine
fabric_clk   fabric_clk   4.0 ns, async     10 ns        AHB-Lite register file
============ ============ ================= ============ =========================

The modes are ``func`` and ``shift``. Shift mode holds ``scan_en`` and
``test_mode`` at 1. Clock gates are ICG cells whose test enable is driven by
``scan_en``.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each is
synchronized in the spine by two flops, for assertion as well as release, so
it reaches the logic and the outputs only on timed paths from its own clock.
The core reset is distributed to the partitions through one register stage,
so each partition sees a synchronous reset. No flop has an asynchronous
reset, because ASAP7 has no scan flop with one, and the synchronizers are
scanned like every other flop. In ``test_mode`` the synchronizers are
bypassed.

4.1 Core reset alone
--------------------

A core reset alone discards every queued TLP and holds every
``sw<n>_tlp_ready`` low. Credit counts shared with blocks outside are
restarted on both sides: ``sw<n>_credit_init`` is high through the reset and
its first cycle after, and the switch core reloads its counts of this port's
credits while it is high. ``dl<n>_tl_reset`` rises one edge after
``sw<n>_credit_init``, is high through the reset and its first cycle after,
and falls two cycles before ``sw<n>_credit_init``, because the partition drops
both on one edge and the spine adds two register stages to
``sw<n>_credit_init``. The data-link layer takes the link down and initializes
flow control again, so the egress counts restart at the next rise of
``dl<n>_link_up``. The power unit keeps no link state across a reset and
follows the state reported on ``dl<n>_pm_state`` from the first cycle after.
The core domain then asks for a full configuration transfer, so it runs the
values that a register read returns.

4.2 Fabric reset alone
----------------------

A fabric reset alone returns the registers to their reset values and holds
the AHB port in reset, with ``ahb_hreadyout`` low. The reset values are then
transferred to the core domain. Traffic is not interrupted.

4.3 Configuration and status transfer
-------------------------------------

Configuration crosses to the core domain, and status back, through a
four-phase handshake of two-flop synchronizers. Each configuration word has a
dirty bit, set by a write, and a write during that word's transfer sets it
again, so the core ends with the last value written.

A sender coming out of reset waits until its synchronized acknowledge has
been low for N of its own cycles before its first request. The acknowledge of
a transfer that the reset cut off can still be on its way, because the
receiver may have sampled the old request just before it fell. That
acknowledge rises at most two receiver periods after the fall and reaches the
sender's synchronizer output at most two sender periods later. The old
request falls no earlier than the first edge of the sender's reset, and the
next request rises no earlier than N + 2 sender cycles after that edge. N
must therefore satisfy (N + 2) T_tx > 2 T_rx + 2 T_tx, so that the late
acknowledge restarts the count instead of answering the new request. The
table below gives the minimum for each direction and the count that is
built.

============================== ====== ====== ================ ======= =====
Direction                      T_tx   T_rx   Late acknowledge Minimum Built
============================== ====== ====== ================ ======= =====
Status, core to fabric         1 ns   4 ns   10 ns            9       16
Configuration, fabric to core  4 ns   1 ns   10 ns            1       2
============================== ====== ====== ================ ======= =====

A reset of the receiving side takes a request that is still high again, so
the word is repeated rather than lost.

4.4 Link down
-------------

When ``dl<n>_link_up`` falls without a core reset, the port discards what it
holds, as the interface document gives in section 4.11 (Link down). The
release engine goes on picking in the queues' order without a credit check,
so every queue is read out at one row a cycle and every credit goes back to
the switch core. Each beat carries a drop bit from the read to the egress
output. The bit is set for every beat of a TLP picked while the link is down,
for every later beat of the TLP that was being read at the fall, and for
every beat in the egress pipeline in any cycle with the link down. A
dropped beat is consumed at the egress output without being offered to the
data-link layer. A non-posted TLP whose last beat is dropped gives a pulse on
``sw<n>_np_discard``, and the switch core answers it with Unsupported
Request.

5 Partition ports and budgets
=============================

The partition's ports are grouped by edge as in the table below, drawn for
port 0.

============================== ============= ==================================
Group                          Edge          Function
============================== ============= ==================================
sw\_, pm\_, cfg\_, stat\_      east (spine)  stream and credits, wake, power
                                             state, configuration, events
core_clk, core_rst_n, scan     east (spine)  clock tap at the middle of the edge
dl\_                           west (outer)  data-link stream, credits, LTSSM,
                                             power handshakes, LTR
pair\_                         south (pair)  L1.2 readiness to and from the
                                             partner
============================== ============= ==================================

The function and timing of each partition port are given in the table below.
Edges are those of ``core_clk`` at the partition's pins, and a port that
follows a ``dl_`` pin changes at the edge that samples that pin unless
stated.

=================================== ==== =====================================================
Port                                Dir  Function and timing
=================================== ==== =====================================================
core_rst_n                          in   Synchronous reset from a spine register, one edge
                                         behind the spine's own reset.
sw_tlp_valid, sw_tlp_sop,           in   The switch-core stream, two spine register stages
sw_tlp_eop, sw_tlp_last_dw,              behind the ``sw<n>_`` pins. Every beat offered while
sw_tlp_data                              ``sw_tlp_ready`` is high is taken.
sw_tlp_ready, sw_credit_init,       out  As the ``sw<n>_`` pins, which follow two spine
sw_cr_hdr, sw_cr_data,                   register stages later.
sw_np_discard
pm_wake                             in   High in the cycle in which a header beat
                                         (``sw_tlp_sop`` high) is offered on ``sw_`` and in
                                         the cycle after. Beats without ``sop`` leave it
                                         low. It counts as a queued TLP for the power unit
                                         until the partition's own count takes over.
pm_state, pm_link_up, pm_ltr_valid, out  ``dl_pm_state``, ``dl_link_up`` and the endpoint's
pm_ltr_value, pm_ltr_scale               LTR, registered.
pm_exit_req, pm_l0s_req,            out  The flops that drive ``dl_exit_req``,
pm_l12_allow                             ``dl_l0s_req`` and ``dl_l12_allow``.
pm_sleep                            out  The port sleeps (interface, section 4.9). One edge
                                         after ``pm_state`` and ``pm_link_up``.
pm_empty                            out  No TLP queued. Falls one edge after a header beat
                                         is sampled on ``sw_``, rises one edge after the
                                         last queued TLP's last beat is taken on ``dl_``.
pm_exit_begin                       out  One-cycle pulse at the edge at which ``dl_exit_req``
                                         rises, and another one edge after ``pm_state``
                                         leaves L1, so one exit can give two.
stat_tlp_in                         out  One-cycle pulse for each header beat accepted on
                                         ``sw_``, one edge after the edge that samples it.
stat_tlp_out                        out  One-cycle pulse for each TLP sent whole, at the
                                         edge at which ``dl_`` takes its last beat.
stat_l1_accept, stat_l1_reject      out  The flops that drive ``dl_l1_accept`` and
                                         ``dl_l1_reject``, one pulse for each answer.
stat_l0s_entry                      out  One-cycle pulse at the edge at which ``dl_l0s_req``
                                         rises.
cfg_l0s_en, cfg_l1_en, cfg_l12_en   in   Core copy of PCTRL, from spine registers. A
                                         change takes effect at the next edge.
cfg_l0s_idle                        in   Core copy of L0S, as ``cfg_l0s_en``.
cfg_ltr_th_value, cfg_ltr_th_scale  in   Core copy of LTRTH, as ``cfg_l0s_en``.
pair_l12_ready_out                  out  This port is ready for L1.2 (interface, section
                                         4.8), registered.
pair_l12_ready_in                   in   The partner's ``pair_l12_ready_out``.
                                         ``dl_l12_allow`` is registered from the two.
dl\_                                     As the ``dl<n>_`` pins at the top.
scan_en, test_mode, scan_in[7:0],        Eight scan chains, 8n to 8n+7 at the top.
scan_out[7:0]
=================================== ==== =====================================================

Every partition output comes straight from a flop, and every input from the
spine comes straight from a spine flop. Each spine-to-partition path
therefore has a flop at each end, and its budget is split between the two
levels.

A spine register beside the partition's edge launches every spine-side input
through at most 100 um of wire. At SS that is a clock-to-Q of 56 ps, a buffer
driving 100 um of 57 ps, about 19 ps of wire RC and about 17 ps of clock-path
variation (5% of 165 ps on each side), 150 ps in all. The minimum is the FF
clock-to-Q of about 33 ps less the same 17 ps. A spine-side output is
captured by a spine register beside the edge, so it may take 150 ps outside
the partition (wire, a repeater, setup and variation), and its minimum is the
spine register's hold of about 9 ps plus 17 ps of variation, taken as
-25 ps. The ``dl_`` ports carry the top's 400 ps plus the top's port buffer
(38 ps at SS) and the 5 um channel. The two copies of a pair share one cycle
across their channel, so each side of a ``pair_`` path gets 510 ps. The
budgets are given in the table below and stand in the partition's sign-off
configuration.

=================================== ============== ============== ==========
Ports                               Input (ps)     Output (ps)    Load (fF)
                                    min, max       min, max
=================================== ============== ============== ==========
sw\_, pm\_, cfg\_, stat\_, scan,    15, 150        -25, 150       20
core_rst_n, test_mode
dl\_                                0, 440         0, 440         5
pair\_                              15, 510        -25, 510       5
=================================== ============== ============== ==========

6 Floorplan
===========

6.1 Partition outline
---------------------

The partition is drawn as port 0, with its spine-side edge east, its outer
edge west, its pair edge south and the die edge north. Utilization is
standard-cell area (taps included, fill and decap excluded) plus macro area,
over core area. The outline is sized from the scan netlist so that
utilization after global placement is 56%, and the routed figure is reported
beside it. The height is a multiple of 4.32 um (16 rows) and the width a
multiple of 0.432 um (8 sites).

The macro row fixes the width: eight macros of 8.36 um and four pin channels
of about 14.9 um. The scan netlist at ``ORDER_ENTRIES`` = 32 has 3,666 um2 of
cells and 2,060 um2 of macros, so with the taps the core is 126.576 x
81.540 um and the outline 126.576 x 82.080 um (19 steps of 4.32 um, 293 of
0.432 um). Utilization after global placement is 55.99% (runs/, run 5).

6.2 Macro row and pin channels
------------------------------

The eight macros stand in one row along the die edge. Each bank is a pair
facing each other across a pin channel (left macro MY, right macro R0), and
the banks stand back to back. The header banks are in the middle of the row,
above the release engine and the order tags, and the payload banks at the
ends. Ingress logic is placed on the spine side, the egress on the outer
side.

A bank has 288 live nets (two macros of 6 read and 6 write address bits, two
enables, 64 data in, 64 data out and two clocks; the write masks are tied).
They leave the channel only through its open end, on M3 (pitch 36 nm) and M5
(48 nm). A 14 um channel has 389 M3 and 291 M5 tracks, 680 in all, so the
nets take 42% of them, and with a quarter of the tracks held back by the
global router's derating about 56%. That leaves room for hold buffers on the
macro inputs, about five an input. A 9 um channel would be at 66% before
derating.

6.3 Top
-------

The top is placed west to east as follows: a port-buffer channel of about
5 um, ports 0 (north, R0) and 1 (south, MX), the spine, ports 2 (north, MY)
and 3 (south, R180), and a port-buffer channel. Pair partners face each other
across a plain channel of 5 um, within the 10 um limit. The spine width is set
by its south pin field: 564 ``sw<n>_`` signals (133 inputs and 8 outputs a
port), half on M5 and half on M7 at two pitches each (96 and 128 nm), need
about 36 um. The register stages beside each partition and the room for the
H-tree trunk set the rest, 60.024 um in all. With the measured partition the
die is 323.244 x 171.450 um: two partitions and a 5 um pair channel high, and
two partitions, the spine and two 5 um port-buffer channels wide. Register stages in the spine stand at its south
edge (``sw<n>_`` capture) and beside each partition's spine-side edge (launch
into the partition). The register file and the upstream power management
stand at the north end. The partition pins are on M4 (east and west edges) and
M5 (north and south), and each mirrored copy's origin is chosen so that its
pins land on the top's tracks.

7 Clock tree
============

``core_clk`` enters at the middle of the spine's south edge and runs on M7 to
the root at the spine center. The H-tree is a script of placed buffers and
routed wires: from the root, M6 west and east to the two spine edges, then M7
north and south to a tap at each partition's clock pin, in the middle of its
spine-side edge. All four branches have the same buffers and wire shapes, so
the mirrored copies see one arrival. The spine's registers hang on a separate
branch from the root, built to the same total insertion.

Spine-to-partition and cross-spine paths share only the root. With about
165 ps of unshared clock path on each side, 5% OCV takes about 17 ps and hold
uncertainty 8 ps, about 25 ps in all at FF, against a clock-to-Q of about
33 ps. The spine branch and the taps must therefore agree within a few
picoseconds, or the partition's inputs carry hold buffers by budget. The
budget of the clock figures is given in the table below.

=============================== ============================ ===================
Figure                          Target                       First estimate
=============================== ============================ ===================
tap arrivals, spread            at most 20 ps at SS and FF   under 5 ps
insertion, pin to any register  at most 595 ps               about 380 ps
skew across the hierarchy       at most 100 ps
hold buffers                    under 10% of cell area
=============================== ============================ ===================

8 Power grid
============

The partition has M1 and M2 rails, M3 straps, and M5 straps that are its
supply pins and cross the macros' M4 rails. The top has M6 and M7 straps that
join the partitions' M5, and an M8 and M9 mesh fed from C4 bumps, 40 um apart
on each rail, with VDD and VSS bumps over each macro row. Each bump is given
to sign-off as the points of the straps under its 16 um pad.

The SRAM row draws about 3 W/mm2 (8 macros of 1.2 and 2.0 mW, 12.8 mW, over
the row's 123 x 34 um). The static IR-drop limit of 3% per rail is shared
between the levels, since their drops add: 0.5% in the partition, whose
supply pins are close to every cell, and 2.5% at the top.
