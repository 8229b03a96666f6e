.. ===========================================================================
.. bench_mutants.rst
.. Testbench, mutants and four-state check on the RTL
.. ===========================================================================

=====================================
Bench and mutants on the RTL
=====================================

1 First top-level run
=====================

``signoff run signoff/lpm_top.toml --only lock,design,bench,mutants`` was run
on the RTL at freeze. Lock, design (14 items), bench (15 items) and mutants
(2 items) passed, in about 5 minutes on the build machine. The eleven bench
runs took 9.5 s together under the tool's Verilator build.

The mutants check caught 27 of 30 mutants drawn over all modules and 19 of
20 in control logic, against bars of 26 and 14. The bench had caught 25 of
30 before three tests were added: a check that the egress never idles while
a queue head may go, a write-then-request sweep that puts every order entry
behind every posted slot, and tighter data-credit, LTR-threshold and
reset-assertion tests. The four survivors of that run are still the
survivors of the top level and are described in section 4.

The four-state check (``scripts/xcheck.sh``, Icarus) passes on the RTL. It
was seen to fail, naming ``dl0..3_tlp_valid``, ``sop``, ``eop`` and
``last_dw``, on a copy of the RTL with the egress valid reset removed.

2 Partition survivors of run 10
===============================

Run 10, the first full sign-off of ``lpm_port``, failed its mutants check
with 25 of 30 caught (83.3%, against 85%). The partition is tested inside the
top-level testbench, and a mutant of ``lpm_port`` is active in all four port
instances. Each survivor was traced to a case at the pins that no run
reached, and a check of the behaviour that the interface specification
states was added for it. The RTL was not changed.

``lpm_power.v:153``, ``exit_request`` stuck at 0 in the L1 accept term
(mutant 7). The term decides the answer only when the LTSSM reports L1 at
one edge and L0 or L0s at the next, while the last queued TLP leaves in that
cycle. ``dl_exit_req`` is then high at every edge from t-2 to t+2, so the
request must be rejected. The partner model always leaves L1 through
Recovery and takes no beat in L1, so it never made this case. The port agent
now lets a test drive ``dl_pm_state`` and ``dl_tlp_ready`` itself. The
``power`` test holds each port in L1 with a read waiting in egress, raises
the L1 request, and moves the link straight to L0 (first round) or L0s
(second round) with the beat taken on the next edge.

``lpm_release_queue.v:127``, the completion queue's credit bit for the head
and the next entry stuck at 0 unless the header room after two is exactly
zero (mutant 15). A completion picked in one cycle can then never be followed
by another in the next. The one-credit tests work at the edge where the
mutant and the design agree, and the egress-busy check gives the pick
pipeline 12 cycles after each start of a class. The ``credits`` test now
queues 16 one-beat TLPs of each class while the link is down, and checks
that 16 beats leave in the 16 cycles after the first once the link is up with
credits not limiting.

``lpm_order.v:70``, the RO term of one posted slot's pass bit stuck at 0
(mutants 17 and 22). The RO test sent its completion against a few low
posted slots only. The ``ordering`` test now runs 66 rounds of a stalled
one-DW write, a read with RO set and a completion with RO set, so that the
write takes every posted slot in turn. The completion must leave and the
read must wait.

``lpm_power.v:125``, the idle count wrapping instead of holding at its top
value (mutant 19). No run was idle for more than 65,536 cycles. A new run,
``long_idle``, programs ``L0S_IDLE`` to 0xFFFF, 0xFFFE, 0x8000 and 0 on ports
0 to 3, stays idle for more than 65,835 cycles, and checks that L0s is still
requested and that ``L0SCNT`` reads the exact count.

``lpm_ingress.v:218``, posted payload also written to the non-posted and
completion payload bank (mutant 98). The row written is the next non-posted
payload row, which holds live data only when all 32 non-posted payload rows
are taken. The ``ordering`` test now fills them with sixteen 8-DW AtomicOps
held back by partner credits, sends a 16-DW and a 128-DW write that must
pass, then opens the credits. The agent compares every beat of the AtomicOps.

The runs that caught each mutant, and the first error they printed, are
listed in the table below.

====== ============= ==================================================================
Mutant Run           First error
====== ============= ==================================================================
7      power         ``L1 request accepted with a condition failing``
15     credits       ``full rate, class 2: port 0 sent 8 beats in 16 cycles``
17     ordering      ``egress idle for 43 cycles with TLP 159 (class 2, RO 1, ...)``
19     long_idle     ``dl_l0s_req not high after 65538 idle cycles (L0S_IDLE 32768)``
22     ordering      ``egress idle for 43 cycles with TLP 1a1 (class 2, RO 1, ...)``
98     ordering      ``TLP 21a beat 1 differs``
====== ============= ==================================================================

3 Results
=========

The partition was run with ``signoff run signoff/lpm_port.toml --only
lock,design,bench,mutants`` and the top with ``signoff run
signoff/lpm_top.toml --only lock,design,bench,mutants,coverage``, both on the
bench of this revision. Every check in them passed. The figures are given in
the table below beside those of run 10 (partition) and run 15 (top).

======================== ============ ============ ============ ============
Figure                   Run 10       Partition,   Run 15       Top,
                         (partition)  this bench   (top)        this bench
======================== ============ ============ ============ ============
mutants, all modules     25 of 30     30 of 30     27 of 30     27 of 30
mutants, control logic   19 of 20     20 of 20     19 of 20     19 of 20
line coverage            100%         not run      100%         100%
branch coverage          99.43%       not run      99.39%       99.70%
bench runs               11           12           11           12
RTL simulation, total    5.9 s        9.8 s        5.6 s        10.9 s
egress_gbps              127.89       127.89       127.89       127.89
l1_exit_cycles           2            2            2            2
upstream_exit_cycles     3            3            3            3
======================== ============ ============ ============ ============

The specification asks for an egress rate of at least 126 Gb/s, an exit
request within 6 cycles and an upstream exit within 5. The one branch still
not covered at the top is the test-mode bypass of ``lpm_reset_sync.v:28``.
One partition mutant (a clock gate's scan enable) was set aside by the tool's
rule and redrawn, as in run 10. Gate-level simulation of the new tests was
not run.

4 Open weaknesses
=================

The top-level draw leaves four survivors, the same as in section 1. They
stand as open weaknesses of the bench.

* ``lpm_handshake_tx.v:56``, ``~request`` stuck at 1 in the status sender's
  ready term. The status handshake kept the same behaviour at the pins in
  every run.
* ``lpm_clock_gate.v:13``, the clock of one requester-ID slot gate inverted.
  In a zero-delay simulation the gated register still loads the same value.
* ``lpm_handshake_rx.v:33``, ``req_sync`` stuck at 1 in the status receiver's
  capture term. As the first, no run showed a difference at the pins.
* ``lpm_ingress.v:130``, the reset of ``tlp_posted`` of port 1 removed. The
  register is read only on payload beats, and it is written on every header
  beat. After a core reset the switch core starts with a header beat, so the
  value held across the reset is overwritten before any read. It can show
  only if a payload beat is the first beat accepted after a reset. This is
  not proven, and the tool's proof from a zero start with free inputs cannot
  rule it out.

The test for mutant 7 relies on the LTSSM going from L1 straight to L0 or
L0s. The interface specification does not forbid this, but a link normally
passes through Recovery, and through Recovery the accept term without
``exit_request`` gives the same answer.

5 Faults at the reset edges
===========================

Two one-line faults of the RTL passed every test of continuous integration
at commit a035985. Each now has a test that fails on it, and each is planted
by the sign-off's fault check from a patch in ``tests/faults/``
(``[[fault]]`` in the sign-off configurations). The RTL is unchanged.

``lpm_egress.v:249``, the reset value of ``np_discard`` set to 1. The
partition's ``sw_np_discard`` is then high after every edge that samples its
reset low. No pin of ``lpm_top`` can show this. The partition's
``sw_credit_init`` is high after each of those edges and after the first edge
that samples the reset high, and ``np_discard`` is low again by then. The
spine registers both in the same cycle and clears the pin's pulse while
``credit_init`` is high. The Monocacy-LPM specification, section 5, gives
the partition's ``sw_np_discard`` the behaviour of the ``sw<n>_`` pins,
which give no pulse for a core reset, so the fault is found at the
partition's own pins.

A new partition testbench (``tb/lpm_port_tb.sv``) drives ``lpm_port`` alone.
It checks the reset values of the ``sw_``, ``dl_`` and ``stat_`` outputs
after every edge that samples the reset low. It matches each
``sw_np_discard`` pulse to the oldest non-posted request discarded at a link
down and requires one pulse for each. It checks credit returns, whole TLPs on
``dl_`` and L1 answers three edges after their requests, around 20 core
resets with a request at each of five edges about the reset.
``scripts/port_bench.sh`` runs it at ``ORDER_ENTRIES`` = 32 and at 64, the
larger size built from a copy of ``lpm_port.v`` with the module default
changed. The bench is also an extra bench of the partition's sign-off, so it
takes part in the partition's mutants.

``lpm_power.v:75``, the reset of ``l1_request`` removed. A ``dl<n>_l1_req``
sampled at E1 of a core reset, the partition's last edge before its own
reset, is then held through the reset. Two edges after the partition leaves
reset it gives a ``dl<n>_l1_reject`` with no request. No run had made a
request in the edges about a core reset. The ``core_reset`` run gains the
test ``l1_request_at_reset``. In four rounds each port takes a request at
one of E-1, E0, E1 and E2, one port a round at each. The request sampled at
E-1 must be answered, sampled at E2, the others never, and no port may
answer after the reset until its next request, which must then be accepted.
The Monocacy-LPM interface, section 2.1, now states that rule. The port
agent's L1 answer check now forgets a request whose answer falls due inside
a core reset.

The results are given in the table below. The runs were ``sh
scripts/port_bench.sh`` with the design's files and with each patch applied
to a copy of ``rtl/``, ``signoff run ... --only faults`` at both levels, and
the top-level bench in a scratch copy with the ``np_discard`` patch.

==================== ====================== ======================
Fault                Partition bench        Top-level bench,
                     (32 and 64)            core_reset run
==================== ====================== ======================
none                 pass                   pass
np_discard reset 1   fail at cycle 1        pass
l1_request unreset   fail at cycle 1927     fail at cycle 49563
==================== ====================== ======================

The partition bench reports the first fault as ``sw_np_discard is not 0 in
reset`` and the second as ``L1 answer with no request (reject)``, at cycles
1927, 2929, 4040 and 4930, one for each style of the reset sweep. The
top-level bench reports the second as ``L1 accept or reject with no
request`` on port 2, then as ``L1 request at E1, round 0: port 2 gave 1
answers after the reset with no request``. Without a fault the new test
prints "4, 0, 0 and 0 answers in reset to 4 requests each at E-1, E0, E1 and
E2, 0 after".

With the partition bench as an extra bench, ``signoff run
signoff/lpm_port.toml --only lock,design,bench,mutants,faults`` passed every
check: bench 15 of 15, mutants 30 of 30 and control 20 of 20, faults 2 of 2.
``signoff run signoff/lpm_top.toml --only
lock,design,bench,mutants,coverage,faults`` passed too: bench 16 of 16,
lines 100% and branches 99.716% (the test-mode bypass of
``lpm_reset_sync.v:32`` is the one branch missed), mutants 30 of 30 and
control 20 of 20, faults 1 of 1. The partition bench takes about 0.1 s of
simulation at each size, and each of its two builds about 15 s. Gate-level
simulation of the new tests is part of the full sign-off and was not run
with these runs.

The partition bench takes 16 non-posted and 16 completion header credits at
both sizes, the number at ``ORDER_ENTRIES`` = 32. At 64 the order entries
from 16 to 31 of each ring are reached only as the rings wrap, never with
more than 16 in use. The bench drives the configuration inputs with fixed
values (L1 enabled, L0s and L1.2 off), so the partition's L0s and L1.2
outputs are checked only for their reset values.

One ``make signoff THREADS=8`` in a fresh clone of de33250 with an empty
build folder then rebuilt both levels as runs 52 (partition) and 53 (top),
with the RTL and flow of release 1.3. The partition routed as in run 50:
43 router violations after detailed route, then 7, 1 and none after the
three reroute rounds. Both levels gave SIGNOFF PASS, and every step of
``make signoff`` passed, 12 of 12 with the new partition bench. The figures
equal those of runs 50 and 51, and the record check passed against them at
both levels. The flat excerpt equals the one committed from run 51.

======================= ============================ ============================
Check                   Partition (run 52)           Top (run 53)
======================= ============================ ============================
signoff                 SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
bench                   15 of 15                     16 of 16
gatesim                 24 of 24                     24 of 24
mutants                 30 of 30, control 20 of 20   30 of 30, control 20 of 20
coverage                lines 100%, branches 100%    lines 100%, branches 99.716%
faults                  2 of 2                       1 of 1
setup at SS, hold at FF +22.9 ps, +4.7 ps            +25.8 ps, +4.4 ps
======================= ============================ ============================

Gate-level simulation of ``l1_request_at_reset`` therefore ran on the
synthesized and final netlists of both levels, with no cell delays. The
partition bench is an extra bench, which the gatesim check does not run. The
faults check was not applicable before these runs, because no fault was
listed, which is why each level passes one more check than in runs 50 and
51.

