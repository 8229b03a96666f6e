.. ===========================================================================
.. interface.rst
.. Ports, registers and behaviour at the block's pins
.. ===========================================================================

=========================
Monocacy-LPM interface
=========================

1 Overview
==========

``lpm_top`` is the downstream side of a PCIe Gen5 fanout switch with four x4
downstream ports. It takes routed TLPs from the switch core on four 128-bit
streams, holds them in per-port queues, releases them in PCIe order against
the link partner's credits, and manages the power state of each link. This
document gives everything that is seen at the pins of ``lpm_top`` and in its
registers. A testbench that drives and checks only these pins is written from
it. The internal partition ``lpm_port`` is described in the plan.

All times are in cycles of ``core_clk`` unless stated. An edge means a rising
edge of the named clock. A signal is *sampled at edge t* when its value just
before edge t is the one taken. A registered output *changes at edge t* when
its new value is seen just after edge t.

2 Clocks and resets
===================

The block has two clocks and two resets, listed in the table below.

============== ====== ========================================================
Port           Dir    Function
============== ====== ========================================================
core_clk       in     Core clock, 1.0 GHz. Every port except ``ahb_*``.
fabric_clk     in     Register file clock, 250 MHz, asynchronous to core.
core_rst_n     in     Core domain reset, asynchronous, active low.
fabric_rst_n   in     Fabric domain reset, asynchronous, active low.
scan_en        in     Scan shift enable. Low in function mode.
test_mode      in     Test mode. Bypasses the reset synchronizers. Low in
                      function mode.
scan_in[34:0]  in     Scan chain inputs.
scan_out[34:0] out    Scan chain outputs.
============== ====== ========================================================

Each reset is synchronized to its own clock by two flops inside the block, for
assertion as well as release, so a reset changes every output only after a
clock edge. Let E0 be the edge at which the synchronized reset is asserted. It
is the second edge of the clock after the pin falls, or the third when the
fall is too close to the first edge for the first stage to take it. A transfer
at E0 is taken by logic that is not yet in reset, and from E1 on no transfer
is accepted (sections 2.1 and 2.2). Release takes effect in the same way on
the second or third edge after the pin rises.

A reset takes effect only while its clock runs. To be sure of a reset, a pin
must be held low for at least two cycles of its running clock (2 ns for
``core_rst_n``, 8 ns for ``fabric_rst_n``), which covers at least one rising
edge with margin for the first stage. A shorter pulse either resets the
domain or not. A pin seen low at one edge only resets the domain for two
cycles, and release then comes one edge later than above. At power-up,
neither reset pin may rise before the other domain's reset has taken effect:
``core_rst_n`` stays low until ``fabric_rst_n`` has been low for four cycles
of the running ``fabric_clk`` (16 ns, across four of its rising edges), and
``fabric_rst_n`` until ``core_rst_n`` has been low for four cycles of the
running ``core_clk`` (4 ns). Apart from that, the two resets are independent,
and either may be applied alone while the other domain keeps running.

The figure of four comes from the configuration and status senders, which
take their reset values at E1 of their own domain's reset: the third edge
after the pin falls, or the fourth when the fall is too close to the first
edge for the first stage to take it. Until then their request and data flops
hold what they powered up with, and a receiving domain already out of reset
takes a request that it sees high (section 2.2), so it would run a word that
was never sent. Four cycles cover E1 in both cases, and the pin that rises
after them leaves the request low before the receiving domain first samples
it.

2.1 Core reset alone
--------------------

While the core domain is in reset, and in the first cycle after:

* every ``sw<n>_tlp_ready`` is low, so no TLP is accepted;
* every ``sw<n>_credit_init`` is high;
* every ``dl<n>_tl_reset`` is high, every ``dl<n>_tlp_valid`` is low and no
  power request or answer is driven (``dl<n>_l0s_req``, ``dl<n>_exit_req``,
  ``dl<n>_l12_allow``, ``dl<n>_l1_accept`` and ``dl<n>_l1_reject`` are low);
* ``up_l1_req`` and ``up_exit_req`` are low and ``up_ltr_valid`` is low.

The outputs reach the values above at the edges given in the table below,
counted from E0 of the core reset (section 2). The spine's registers take
their reset values at E1. The partitions take the reset through a register
in the spine, so their registers, and the data-link outputs, follow at E2.

=================================================== ============== ==============
Outputs                                             Change at      First sampled
                                                                   at reset value
=================================================== ============== ==============
``sw<n>_tlp_ready``                                 just after E0  E1
``sw<n>_credit_init``, ``sw<n>_cr_hdr``,            E1             E2
``sw<n>_cr_data``, ``sw<n>_np_discard``,
``up_l1_req``, ``up_exit_req``, ``up_ltr_valid``
``dl<n>_tlp_valid``, ``dl<n>_tl_reset``,            E2             E3
``dl<n>_l0s_req``, ``dl<n>_exit_req``,
``dl<n>_l12_allow``, ``dl<n>_l1_accept``,
``dl<n>_l1_reject``
=================================================== ============== ==============

A beat handed over on ``sw<n>_`` at E0 is taken by logic that is not yet in
reset, and is discarded with the queued TLPs. No beat is taken from E1 until
``sw<n>_credit_init`` has fallen. The data-link layer can still take a beat
at E2, which the port offered before its own reset, and it takes that beat
like any other. A TLP that is still open after E2 is never finished, and the
data-link layer must discard it when it samples ``dl<n>_tl_reset`` high. A
power request or answer sampled at E2 also comes from before the reset, and
the link going down overrides it. An L1 request sampled from E0 to the end
of the reset is never answered, and one sampled before E0 is never answered
after the reset.

Every TLP still queued after E2 is discarded. The switch core reloads its
counts of this port's credits (section 3.1) while ``sw<n>_credit_init`` is
high. The block's counts of the link partner's credits restart at the reset,
so the data-link layer must take the link down (``dl<n>_link_up`` low)
before ``dl<n>_tl_reset`` falls and initialize flow control again. The
counts then start from zero at the next rise of ``dl<n>_link_up``.

``sw<n>_credit_init`` falls at most 8 cycles after ``core_rst_n`` rises, and
``dl<n>_tl_reset`` falls two cycles before it. ``sw<n>_tlp_ready`` is low in
every cycle in which ``sw<n>_credit_init`` is high, and rises in the cycle
after ``sw<n>_credit_init`` falls, or later. No beat is therefore taken before
the switch core has reloaded its counts, and the first TLP after a reset is
charged against the reloaded counts.

The switch core is not reset with the core domain, so it may go on with a
TLP that the reset cut off and offer its remaining beats without ``sop``.
After a core reset, and in general whenever no TLP is open, the port takes
every beat that has ``sw<n>_tlp_sop`` low and discards it. It writes no row
and returns no credit for such a beat, and the switch core, having reloaded
its counts, owes none for it. The first beat with ``sop`` starts the next
TLP. The power unit keeps no link state across a reset and follows
``dl<n>_pm_state`` from the first cycle after it.

The core domain then asks the fabric domain for a full configuration
transfer. Until it arrives, the core runs the reset values of the
configuration registers. Within 2 us of the end of a core reset, the core
runs the values that a register read returns. The event counters restart at
zero.

2.2 Fabric reset alone
----------------------

``ahb_hreadyout`` falls just after E0 of the fabric reset (section 2), is
first sampled low at E1, and rises again on the second ``fabric_clk`` edge
after ``fabric_rst_n`` rises, or the third. The register file takes its reset
values at E1. An AHB transfer that meets the reset ends as follows:

* a transfer whose data phase ends at E0 or earlier completes normally, and
  a value that it writes is replaced by the reset value at E1;
* a transfer whose address phase is sampled at E0, or at a later edge before
  ``ahb_hreadyout`` rises, is held with ``ahb_hreadyout`` low until the
  reset ends and then completes with an OKAY response, and it writes nothing
  and returns no valid read data;
* an ERROR response still under way after E0 ends in the same way, with
  ``ahb_hresp`` falling at E1.

The AHB master need not be reset with the fabric domain. Every register
returns to its reset value, and the reset values are then transferred to the
core domain within 2 us. Traffic and power management in the core domain go on
without a break, running the configuration held before the reset until the
reset values arrive. Status values read in the first 2 us after a fabric reset
may be zero.

A reset of the sending domain in the middle of a configuration or status
transfer loses no word and doubles none. A sender out of reset waits until its
synchronized acknowledge has been low for 16 ``core_clk`` cycles (status
sender, core domain) or 2 ``fabric_clk`` cycles (configuration sender, fabric
domain) before its first request, which covers the latest acknowledge of the
transfer that the reset cut off. The derivation is in the specification,
section 4.3 (Configuration and status transfer). A reset of the receiving
domain may take the word that was cut off a second time. Every word carries
a value rather than a change, so the repeat alters nothing.

3 Ports
=======

Per-port signals carry the port number n (0 to 3) after their prefix.

3.1 Switch-core stream and credits (``sw<n>_``)
-----------------------------------------------

The switch core sends routed TLPs for port n on a 128-bit valid/ready
stream. A beat is transferred in a cycle in which both ``sw<n>_tlp_valid``
and ``sw<n>_tlp_ready`` are high.

====================== ==== ===================================================
Port                   Dir  Function
====================== ==== ===================================================
sw<n>_tlp_valid        in   Beat valid.
sw<n>_tlp_ready        out  Beat accepted. High whenever the port is out of
                            reset and ``sw<n>_credit_init`` is low. Falls
                            just after E0 of a core reset (section 2.1).
sw<n>_tlp_sop          in   First beat of a TLP (the header beat).
sw<n>_tlp_eop          in   Last beat of a TLP.
sw<n>_tlp_last_dw[1:0] in   On the last beat, the index of the last valid
                            DW (0 to 3). Ignored on other beats.
sw<n>_tlp_data[127:0]  in   Beat data. DW0 is bits 31:0, DW3 bits 127:96.
sw<n>_credit_init      out  High while the switch core must reload its
                            credit counts for this port (section 2.1).
sw<n>_cr_hdr[2:0]      out  Header credit return, one pulse a credit. Bit 0
                            posted, bit 1 non-posted, bit 2 completion.
sw<n>_cr_data[2:0]     out  Data credit return, one pulse a credit (16 bytes),
                            bits as for ``sw<n>_cr_hdr``.
sw<n>_np_discard       out  A non-posted request was discarded because the
                            link went down (section 4.11), one pulse a
                            request.
====================== ==== ===================================================

The header always occupies the whole first beat, so a 3DW header leaves DW3
unused, and payload starts on the next beat. A TLP with no payload is one
beat, with ``sop`` and ``eop`` both high and ``last_dw`` of 2 (3DW header) or
3 (4DW header). The largest payload is 512 bytes, or 32 beats. Beats of one
TLP are contiguous, but ``sw<n>_tlp_valid`` may be low between them. A TLP is
open from its accepted ``sop`` beat to its accepted ``eop`` beat, and
``sw<n>_tlp_sop`` is never high on a beat offered while a TLP is open.

The switch core sends a TLP only when it holds enough of this port's
credits. The credits of each port, advertised at every rise of
``sw<n>_credit_init`` and counted in the table below, are fixed.

============= ======= ==========================================================
Class         Headers Data credits (16 bytes each)
============= ======= ==========================================================
Posted        64      128
Non-posted    16      32
Completion    16      96
============= ======= ==========================================================

A TLP takes one header credit of its class and one data credit for each
payload beat. Each credit is returned by one pulse on ``sw<n>_cr_hdr`` or
``sw<n>_cr_data`` when the block has read the row that held it. At most one
header credit and one data credit are returned in a cycle. A TLP sent beyond
the credits is not detected and corrupts the queues. In a cycle with
``sw<n>_credit_init`` high no credit is returned. All credits are back once
the port has released every TLP that it accepted.

The non-posted and completion header credits are each ``ORDER_ENTRIES/2``,
with ``ORDER_ENTRIES`` = 32 as sized in the specification.

3.2 Data-link stream, credits and power management (``dl<n>_``)
---------------------------------------------------------------

Each port drives its data-link layer with a stream in the same format as
``sw<n>_``, and takes the link partner's credit limits, link state, power
handshakes and LTR from it. A core reset reaches these outputs one edge
after ``sw<n>_credit_init`` (section 2.1).

======================= ==== =================================================
Port                    Dir  Function
======================= ==== =================================================
dl<n>_tlp_valid         out  Beat valid.
dl<n>_tlp_ready         in   Beat accepted by the data-link layer. Low
                             whenever ``dl<n>_link_up`` is low.
dl<n>_tlp_sop           out  First beat of a TLP.
dl<n>_tlp_eop           out  Last beat of a TLP.
dl<n>_tlp_last_dw[1:0]  out  On the last beat, the index of the last valid DW.
dl<n>_tlp_data[127:0]   out  Beat data.
dl<n>_link_up           in   Data-link layer up; flow control initialized.
dl<n>_fc_ph[7:0]        in   Posted header credit limit.
dl<n>_fc_pd[11:0]       in   Posted data credit limit.
dl<n>_fc_nph[7:0]       in   Non-posted header credit limit.
dl<n>_fc_npd[11:0]      in   Non-posted data credit limit.
dl<n>_fc_cplh[7:0]      in   Completion header credit limit.
dl<n>_fc_cpld[11:0]     in   Completion data credit limit.
dl<n>_fc_infinite[5:0]  in   Partner advertised infinite credits: bits PH,
                             PD, NPH, NPD, CPLH, CPLD from bit 0.
dl<n>_tl_reset          out  Transaction layer in reset (section 2.1).
dl<n>_pm_state[2:0]     in   Link power state reported by the LTSSM.
dl<n>_l0s_req           out  Request transmitter L0s.
dl<n>_l1_req            in   Endpoint's L1 request, one pulse a request.
dl<n>_l1_accept         out  Accept the L1 request, one pulse.
dl<n>_l1_reject         out  Reject the L1 request, one pulse.
dl<n>_exit_req          out  Request L1 exit.
dl<n>_l12_allow         out  L1.2 permitted.
dl<n>_ltr_valid         in   The endpoint reports a latency requirement.
dl<n>_ltr_value[9:0]    in   LTR latency value.
dl<n>_ltr_scale[2:0]    in   LTR latency scale.
======================= ==== =================================================

The link power states on ``dl<n>_pm_state`` and ``up_link_state`` are coded
as follows.

====== ===============================================================
Code   State
====== ===============================================================
0      L0
1      L0s (transmitter or receiver)
2      L1.0
3      L1.1
4      L1.2
5      Recovery
6      Detect, polling or configuration (link not up)
7      Reserved, taken as 6
====== ===============================================================

"In L1" means a code of 2, 3 or 4.

3.3 Upstream power management (``up_``)
---------------------------------------

========================= ==== ================================================
Port                      Dir  Function
========================= ==== ================================================
up_l1_req                 out  All four ports sleep; upstream L1 may be
                               requested.
up_exit_req               out  A downstream port is leaving L1; the upstream
                               link must leave L1.
up_ltr_valid              out  At least one port reports a latency
                               requirement.
up_ltr_value[9:0]         out  Smallest downstream LTR, value.
up_ltr_scale[2:0]         out  Smallest downstream LTR, scale.
up_link_state[2:0]        in   Upstream link power state, coded as
                               ``dl<n>_pm_state``.
========================= ==== ================================================

3.4 Register file (``ahb_``)
----------------------------

The register file is an AHB-Lite slave with a 32-bit data bus, clocked by
``fabric_clk``. Every transfer completes with no wait state, except the
two-cycle ERROR response of section 5.

==================== ==== ====================================================
Port                 Dir  Function
==================== ==== ====================================================
ahb_hsel             in   Slave select.
ahb_haddr[11:0]      in   Byte address.
ahb_htrans[1:0]      in   Transfer type. NONSEQ and SEQ start a transfer.
ahb_hwrite           in   Write.
ahb_hsize[2:0]       in   Transfer size. Only 2 (word) is supported.
ahb_hwdata[31:0]     in   Write data, in the data phase.
ahb_hready           in   Previous transfer on the bus has completed.
ahb_hreadyout        out  This slave's transfer has completed.
ahb_hresp            out  ERROR response.
ahb_hrdata[31:0]     out  Read data.
==================== ==== ====================================================

An address phase is taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high.

4 Behaviour
===========

4.1 Classification and queues
-----------------------------

The header beat's DW0 holds Fmt in bits 31:29, Type in bits 28:24, Attr[2]
(IDO) in bit 18, Attr[1] (RO) in bit 13 and Length in bits 9:0. Bits 31:16
of DW1 hold the requester ID of a request and the completer ID of a
completion. The class is taken from Type as in the table below.

=================================== ================ =================
Type                                Examples         Class
=================================== ================ =================
00000 with Fmt[1] = 1               MWr              posted
10xxx (any Fmt)                     Msg, MsgD        posted
01010, 01011                        Cpl, CplD        completion
any other                           MRd, IO, Cfg,    non-posted
                                    AtomicOp
=================================== ================ =================

A port holds three queues, one per class, each first in, first out. The
posted queue holds up to 64 TLPs with 2 KB of payload. The non-posted queue
holds up to 16 TLPs with 512 bytes of payload and the completion queue up to
16 TLPs with 1.5 KB of payload. A TLP
is *queued* from the cycle its header beat is accepted on ``sw<n>_`` until
the cycle its last beat is accepted on ``dl<n>_``. A TLP can be released
only once all its beats have been accepted.

4.2 Ordering
------------

TLPs leave each port in an order that the PCIe ordering table allows, as
follows.

* A posted TLP never passes an earlier posted TLP.
* A non-posted or completion TLP never passes an earlier posted TLP, except
  a completion with RO set, and a non-posted or completion TLP with IDO set
  whose DW1 ID differs from that posted TLP's requester ID.
* A non-posted TLP never passes an earlier non-posted TLP, and a completion
  never passes an earlier completion.
* A posted TLP is never held back by a non-posted or completion TLP, and a
  completion is never held back by a non-posted TLP.

Among TLPs that may go, the order is free. The block picks round robin among
the three queue heads that are eligible. A head is eligible when its whole
TLP has been accepted, it may pass every posted TLP still queued ahead of it,
and the link partner's credits cover it.

4.3 Link partner credits
------------------------

The ``dl<n>_fc_*`` inputs are the partner's credit limits, as counters
modulo 256 (headers) and 4096 (data), in PCIe's flow-control arithmetic. The
block counts the credits that it has consumed from zero at each rise of
``dl<n>_link_up``. A TLP is sent only when, for its header and data credits,
``(limit - (consumed + needed)) mod 2^bits <= 2^(bits-1)``, or that type is
infinite. The limits may rise in any cycle and never fall while the link is
up. No TLP is sent while ``dl<n>_link_up`` is low. A TLP is counted as
consumed when it is picked, before its beats are sent. While the link is
down, credits are not checked and every TLP picked is discarded (section
4.11).

4.4 Egress stream
-----------------

The egress sends each TLP exactly as it was received: the same beats with the
same ``sop``, ``eop``, ``last_dw`` and data. Beats of one TLP are sent in
consecutive cycles whenever ``dl<n>_tlp_ready`` is high. Once
``dl<n>_tlp_valid`` is high it stays high, with the same beat, until the beat
is accepted or the link goes down. ``dl<n>_tlp_ready`` may be low for any
number of cycles.

With credits not limiting and traffic queued, the port sends one beat in
every cycle, or 128 Gb/s at 1.0 GHz. The exception is a non-posted or
completion TLP that must follow a posted TLP, which is picked no earlier
than three cycles after that posted TLP. Up to two idle cycles can therefore
follow a posted TLP of one or two beats when nothing else is eligible.

4.5 Transmitter L0s
-------------------

The port is *idle* in a cycle in which no TLP is queued and
``dl<n>_link_up`` is high. With ``L0S_EN`` set, ``dl<n>_l0s_req`` rises
after the port has been idle for ``L0S_IDLE`` consecutive cycles, plus at
most 4 cycles of pipeline. It falls within 4 cycles after a header beat is
accepted on ``sw<n>_`` or ``dl<n>_link_up`` falls, and within 4 cycles after
``L0S_EN`` reaches the core domain cleared. A beat discarded for want of
``sop`` (section 2.1) does not make it fall. It never rises while a TLP
accepted two or more cycles earlier is still queued. An ``L0S_IDLE`` of zero
is taken as one.

4.6 L1 entry
------------

The endpoint's L1 request is a one-cycle pulse on ``dl<n>_l1_req``. For a
request sampled at edge t, exactly one of ``dl<n>_l1_accept`` and
``dl<n>_l1_reject`` is high in the cycle after edge t+2, and no other
request is sampled before the answer. The request is accepted when all of
the following hold at every edge from t-2 to t+2, and rejected when any of
them fails at every edge from t-2 to t+2:

* ``L1_EN`` is set in the core domain;
* ``dl<n>_link_up`` is high and ``dl<n>_pm_state`` is L0 or L0s;
* no TLP is queued for the port;
* ``dl<n>_exit_req`` is low.

A TLP whose header beat is sampled on ``sw<n>_`` after edge t does not count
as queued for the request. Where a condition changes within that window the
answer may be either. A TLP accepted on ``sw<n>_`` near an accepted request is
never stranded: it is sent before the link enters L1, or it raises the exit
request once L1 is reached (section 4.7).

After an accept the port starts no new TLP on ``dl<n>_`` until
``dl<n>_pm_state`` has been sampled out of L0 and L0s (L1, Recovery or any
other state) and then at L0, or until ``dl<n>_link_up`` is sampled low. Only
samples taken at edge t+3, at which the data-link layer samples the accept,
and later count. A data-link layer that samples the accept while its link is
out of L0 and L0s does not enter L1 for that accept. A TLP that was
already started is finished. TLPs that arrive in that time stay queued, and
wake the link as in section 4.7 if it reaches L1.

4.7 L1 exit
-----------

``dl<n>_exit_req`` is high while ``dl<n>_pm_state`` is in L1 and a TLP for
the port is queued. It falls within 2 cycles after ``dl<n>_pm_state`` is
sampled out of L1, and never rises while no TLP is queued.

Wake latency is counted from the later of two edges: the edge n at which a
``sw<n>_tlp_valid`` of the port is first sampled high (with
``sw<n>_tlp_ready`` high), and the edge at which ``dl<n>_pm_state`` is first
sampled in L1. ``dl<n>_exit_req`` is high after edge n + 6 at the latest. A
TLP that arrives during L1 entry therefore raises the exit as soon as L1 is
reached.

4.8 L1.2 permission
-------------------

The two ports of a pair (0 with 1, 2 with 3) share a reference clock, so L1.2
needs both. A port is *ready for L1.2* when ``L12_EN`` is set, its
``dl<n>_pm_state`` is in L1, its exit request is low, and its latency
tolerance exceeds ``LTR_THRESHOLD`` (section 4.10). ``dl<n>_l12_allow`` is
high while both ports of the pair are ready, and the two ports of a pair
raise and drop it on the same edge. Either port's exit, or a change that
makes either port not ready, drops it for both. Each condition reaches
``dl<n>_l12_allow`` through its own pipeline, and the allow follows a change
in either port's readiness within 4 cycles. When the two ports become
ready on the same edge as one of them raises an exit request, L1.2 is not
allowed. A data-link layer whose ``dl<n>_l12_allow`` falls while in L1.2
returns the link to L1.0, which restarts the shared reference clock.

The allow lags the exit request by one edge. When ``dl<n>_exit_req`` rises
at edge e, ``dl<n>_l12_allow`` of both ports of the pair falls at edge e+1,
so for one cycle the port's exit request and both allows are high together.
A data-link layer that samples both high must act on the exit request.

4.9 Upstream power management
-----------------------------

A port *sleeps* when ``dl<n>_link_up`` is low, or when its ``dl<n>_pm_state``
is in L1 with its exit request low and no TLP queued. ``up_l1_req`` asks for
upstream L1 when all four ports sleep and ``UP_L1_EN`` is set. It rises within
4 cycles after all four ports sleep, and falls within 5 cycles after any of
these stops. A beat accepted on ``sw<n>_``, including one discarded for want
of ``sop``, holds ``up_l1_req`` low for up to 2 cycles.

A port's exit *begins* at the edge at which its ``dl<n>_exit_req`` rises, or
at which its ``dl<n>_pm_state`` is first sampled out of L1 after being in L1.
``up_exit_req`` is high after edge e + 5 at the latest, where e is the edge at
which any port's exit begins. It stays high while any port's exit request is
high, and until ``up_link_state`` is sampled at L0 at an edge after the one at
which ``up_exit_req`` rose. It is high for at least one cycle for each exit,
and falls within 4 cycles once no port's exit request is high and such a
sample has been taken. While ``up_exit_req`` is held, ``up_l1_req`` stays low,
even when all four ports sleep again. ``up_l1_req`` and ``up_exit_req`` come
from one register and are never high together, and ``up_l1_req`` falls no
later than ``up_exit_req`` rises.

4.10 Latency tolerance
----------------------

An LTR of value V and scale S means V x 32^S ns, with scales 6 and 7 taken as
5. ``LTR_THRESHOLD`` is coded in the same way from the TH_VAL and TH_SC fields
of LTRTH, as TH_VAL x 32^TH_SC ns. ``dl<n>_ltr_valid`` low means that the
endpoint has no requirement, which exceeds every threshold. A port's tolerance
exceeds ``LTR_THRESHOLD`` when it is strictly greater than the threshold's
latency.

``up_ltr_valid`` is high when any port with ``dl<n>_link_up`` high reports a
requirement, and ``up_ltr_value`` and ``up_ltr_scale`` are then the encoding
of the smallest such requirement, as reported; of equal latencies the lowest
port's encoding is given. The outputs follow a change of the inputs within 4
cycles.

4.11 Link down
--------------

A fall of ``dl<n>_link_up`` without a core reset means that the link partner
is gone or is being retrained. The port then discards the TLPs that it
holds, as a downstream port in DL_Down status must (PCI Express Base
Specification, Transaction Layer Behavior in DL_Down Status). Let d be the
first edge that samples ``dl<n>_link_up`` low and u the first edge that
samples it high again. The data-link layer takes no beat while
``dl<n>_link_up`` is low.

* ``dl<n>_tlp_valid`` is low from edge d. The TLP that was being sent is
  abandoned, and none of its remaining beats is ever sent, even when the
  link comes up again before they are read.
* Queued TLPs, and TLPs that arrive while the link is down, are taken in the
  usual order without a credit check, read out at the row-read rate of one
  row a cycle and discarded. Each credit is returned on ``sw<n>_cr_hdr`` and
  ``sw<n>_cr_data`` when its row is read, as for a TLP that is sent, so the
  switch core never backs up behind a dead link. With no TLP accepted after
  edge d, a full port is empty within 400 cycles of edge d.
* Each discarded non-posted request gives one pulse on ``sw<n>_np_discard``,
  in the order in which the requests were accepted. A request that was
  partly sent when the link went down counts as discarded. The switch core
  answers each such request with a completion of status Unsupported Request,
  built from its own record of the request. The block forms no completion,
  and discarded posted TLPs and completions are not reported.
* From edge u the port sends TLPs against the new link partner's credits,
  counted from zero (section 4.3). The first beat sent after edge u has
  ``sop`` high. Every TLP accepted before edge u is either sent whole or
  discarded, a discarded one perhaps after a partly sent start, and in each
  class the discarded TLPs are the earliest accepted. Every TLP whose header
  beat is accepted at edge u or later is sent, unless the link goes down
  again.

A TLP is queued (section 4.1) until its last beat is sent or discarded, so
``EMPTY`` and the power unit see a discarded TLP leave in the same way as a
sent one. A core reset discards the queued TLPs without pulses on
``sw<n>_np_discard``. It also takes the link down, so a non-posted request
lost to it ends in a completion timeout at its requester.

5 Registers
===========

The registers are 32-bit words on word addresses. An access of another size,
or to an address with bits 1:0 not zero, gets a two-cycle ERROR response and
has no effect. A write to a read-only or unused address is ignored, and a
read of an unused address returns zero. Fields not listed read as zero.

==================== ======= ======================================================
Address              Name    Function
==================== ======= ======================================================
0x000                ID      Read-only, 0x4C504D01.
0x004                CTRL    Global control.
0x008                STATUS  Global status, read-only.
0x100 + 0x40 n       PCTRL   Port n control.
0x104 + 0x40 n       L0S     Port n L0s idle time.
0x108 + 0x40 n       LTRTH   Port n L1.2 LTR threshold.
0x10C + 0x40 n       PSTAT   Port n status, read-only.
0x110 + 0x40 n       TLPCNT  Port n TLP counters, read-only.
0x114 + 0x40 n       L1CNT   Port n L1 counters, read-only.
0x118 + 0x40 n       L0SCNT  Port n L0s counter, read-only.
==================== ======= ======================================================

The fields of each register are given in the table below.

========= ======= ========= ======= ============================================
Register  Bits    Name      Reset   Function
========= ======= ========= ======= ============================================
CTRL      0       UP_L1_EN  1       Permit ``up_l1_req``.
STATUS    2:0     UP_STATE  0       ``up_link_state``.
STATUS    3       UP_L1     0       ``up_l1_req``.
STATUS    4       UP_EXIT   0       ``up_exit_req``.
STATUS    5       LTR_V     0       ``up_ltr_valid``.
STATUS    15:6    LTR_VAL   0       ``up_ltr_value``.
STATUS    18:16   LTR_SC    0       ``up_ltr_scale``.
PCTRL     0       L0S_EN    1       Permit transmitter L0s.
PCTRL     1       L1_EN     1       Accept L1 requests.
PCTRL     2       L12_EN    0       Permit L1.2.
L0S       15:0    L0S_IDLE  0x0100  Idle cycles of ``core_clk`` before the L0s
                                    request.
LTRTH     9:0     TH_VAL    0       Threshold value.
LTRTH     12:10   TH_SC     0       Threshold scale.
PSTAT     2:0     PM_STATE  0       ``dl<n>_pm_state`` as received, code 7
                                    included.
PSTAT     3       LINK_UP   0       ``dl<n>_link_up``.
PSTAT     4       L0S_REQ   0       ``dl<n>_l0s_req``.
PSTAT     5       EXIT_REQ  0       ``dl<n>_exit_req``.
PSTAT     6       L12_ALLOW 0       ``dl<n>_l12_allow``.
PSTAT     7       EMPTY     0       No TLP queued for the port.
TLPCNT    15:0    TLP_IN    0       TLPs accepted on ``sw<n>_``, counted at
                                    the header beat, modulo 2^16.
TLPCNT    31:16   TLP_OUT   0       TLPs sent whole on ``dl<n>_``, modulo
                                    2^16. Discarded TLPs are not counted.
L1CNT     15:0    L1_ACC    0       L1 requests accepted, modulo 2^16.
L1CNT     31:16   L1_REJ    0       L1 requests rejected, modulo 2^16.
L0SCNT    15:0    L0S_ENT   0       Rises of ``dl<n>_l0s_req``, modulo 2^16.
========= ======= ========= ======= ============================================

Control registers (CTRL, PCTRL, L0S, LTRTH) read back the last value written
at once. A written value is in the core domain's copy at most 420 ns after
the ``fabric_clk`` edge that ends the write's data phase. ``UP_L1_EN`` is run
from that copy, and the ports run PCTRL, L0S and LTRTH one ``core_clk`` cycle
later. The bound is derived below.

Configuration crosses to the core domain as 13 words, numbered in this order:
CTRL, then PCTRL, L0S and LTRTH of port 0, port 1, port 2 and port 3. A write
marks its word as waiting, and a write to a word whose transfer is under way
marks it again, so the core ends with the last value written. Waiting words
are sent one at a time, in turn by number, starting after the last word sent.
One word takes 8 ``fabric_clk`` cycles (32 ns) from one request to the next,
as the table below gives.

================================================================ ==========
Step of one word                                                 fabric_clk
                                                                 cycles
================================================================ ==========
Request held until the acknowledge crosses back (3 ``core_clk``  3
cycles, then two synchronizer stages)
Request low until the dropped acknowledge crosses back (3        2
``core_clk`` cycles, then two synchronizer stages)
Acknowledge seen low for 2 cycles (section 2.2)                  2
Next word loaded and its request raised                          1
Total                                                            8
================================================================ ==========

The core copy of a word is updated at most 4 ns after the ``fabric_clk`` edge
that raises its request: up to 1 ns to the first ``core_clk`` edge, then the
second synchronizer stage, the capture and the update. The worst case is a
word written again at the edge at which its previous value is sent, while
each of the other 12 words is written again before its turn comes. The new
value then waits for those 12 words and is sent 13 x 32 ns = 416 ns after the
write, and it is in the core copy 4 ns later, at 420 ns.

Note that release 1.0 always sends the lowest-numbered waiting word, so a
word written on every ``fabric_clk`` cycle holds back every higher-numbered
word for as long as those writes go on (erratum F1). In release 1.0 a written
value is in the core within 2 us of the last write to any control register.

Status and counter registers show a value sampled in the core domain no more
than 2 us before the read, and a read never returns a value older than one
that an earlier read returned. All fields of one register are loaded at one
``core_clk`` edge, each from its pin or event no more than 3 cycles earlier.
TLP_IN lags further, and a TLP is counted in it 6 cycles after its header
beat is accepted on ``sw<n>_``. With core traffic stopped, a read made 2 us
later returns the exact count.

6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is as in
the table below.

================================================ =================================================
Case                                             Outcome
================================================ =================================================
An SRAM row is read and written in one cycle     Cannot happen: a row's credit is returned only
                                                 when it is read, so the switch core cannot send
                                                 a TLP into it before then.
A posted TLP is released in the cycle that a     The new TLP does not wait for the released one.
non-posted or completion TLP is accepted
A credit is returned in the cycle that a new     Both take effect; the new TLP's beat never goes
TLP arrives                                      into the row whose credit is being returned.
The endpoint's L1 request meets arriving         Rejected if the header beat of a TLP still queued
traffic                                          at edge t+2 was sampled on ``sw<n>_`` by edge t
                                                 (section 4.6). A TLP whose header beat is sampled
                                                 later stays queued and raises the exit request
                                                 once L1 is reached (section 4.7).
A TLP is picked before an L1 accept and waits    It counts as queued until the data-link layer
in egress                                        takes its last beat: the request is rejected, or
                                                 the exit is requested in L1.
The partner's exit during L1.2 entry             ``dl<n>_l12_allow`` falls for both ports on one
                                                 edge (section 4.8).
An AHB write to a control register while its     The core domain ends with the last value
transfer to the core domain is in flight         written, within the bound of section 5 from
                                                 that write.
One control register written on every            Both reach the core within the bound of
``fabric_clk`` cycle while another control       section 5 from their last write, because
register is written                              waiting words are sent in turn. Release 1.0
                                                 holds back the higher-numbered word until the
                                                 writes stop (erratum F1).
Two AHB writes to one register in consecutive    The second one wins.
cycles
First TLP beat in the first cycle that           Accepted and sent like any other.
``sw<n>_tlp_ready`` is high after a core reset
First AHB access in the first cycle that         Completed like any other; a read returns the
``ahb_hreadyout`` is high after a fabric reset   reset value.
================================================ =================================================

7 Scan
======

In shift mode ``scan_en`` and ``test_mode`` are both high and ``scan_in[k]``
shifts to ``scan_out[k]`` on each ``core_clk`` edge (chains 0 to 33) or
``fabric_clk`` edge (chain 34). Chains 8n to 8n+7 run through port n, chains
32 and 33 through the spine's core domain and chain 34 through its fabric
domain. Chains may invert. In function mode ``scan_out`` is not used.
