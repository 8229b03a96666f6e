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
