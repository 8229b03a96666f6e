.. ===========================================================================
.. bench_mutants.rst
.. Testbench, mutants and four-state check on the RTL
.. ===========================================================================

=====================================
Bench and mutants on the RTL
=====================================

``signoff run signoff/lpm_top.toml --only lock,design,bench,mutants`` was run
on the RTL of this revision. Lock, design (14 items), bench (15 items) and
mutants (2 items) passed, in about 5 minutes on the build machine. The
eleven bench runs took 9.5 s together under the tool's Verilator build. The
bench figures are given in the table below.

======================== ========= ===================== ==========
Figure                   Measured  Specification         Run
======================== ========= ===================== ==========
egress_gbps              127.89    at least 126          workload
l1_exit_cycles           2         at most 6             power
upstream_exit_cycles     3         at most 5             power
======================== ========= ===================== ==========

The mutants check caught 27 of 30 mutants drawn over all modules and 19 of
20 in control logic, against bars of 26 and 14. The bench had caught 25 of
30 before three tests were added: a check that the egress never idles while
a queue head may go, a write-then-request sweep that puts every order entry
behind every posted slot, and tighter data-credit, LTR-threshold and
reset-assertion tests. The survivors of this run are listed below, with
what is known of each. They stand as open weaknesses of the bench.

* ``lpm_handshake_tx.v:56``, ``~request`` stuck at 1 in the status sender's
  ready term. The status handshake kept the same behaviour at the pins in
  every run.
* ``lpm_clock_gate.v:13``, the clock of one requester-ID slot gate inverted.
  In a zero-delay simulation the gated register still loads the same value.
* ``lpm_handshake_rx.v:33``, ``req_sync`` stuck at 1 in the status receiver's
  capture term. As the first, no run showed a difference at the pins.
* ``lpm_ingress.v:130``, a reset term stuck inactive in the logic of
  ``u_ingress.tlp_posted`` of port 1. Not analysed yet.

The four-state check (``scripts/xcheck.sh``, Icarus) passes on the RTL. It
was seen to fail, naming ``dl0..3_tlp_valid``, ``sop``, ``eop`` and
``last_dw``, on a copy of the RTL with the egress valid reset removed.
