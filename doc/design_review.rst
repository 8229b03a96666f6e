.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

==============================
Monocacy-LPM design review
==============================

1 Findings
==========

The plan was read against the requirements for ordinary operation, for
limits, errors and mode changes, and for its budgets, by readers who had no
part in it and were given only the requirements and the plan. Each finding
below is a case that fails under the plan as first written. The table gives
the fix now in the specification and the bench run (``test=NAME``) or flow run
that covers it, with the directed case inside that run in parentheses.

===== ============================================ ========= ============================================ ==============================
No.   Failing case                                 Severity  Fix                                          Covered by
===== ============================================ ========= ============================================ ==============================
R1    One NP header credit, two eligible reads:    serious   Two credit bits per class registered a cycle test=credits, test=ordering;
      the second is picked on an eligibility bit             ahead (head, head and next); after a pick of pick model
      registered before the first pick, so a TLP             the class the second bit is used
      goes out with no credit
R2    Posted slot 5 released on the edge that an   serious   A tag written in the cycle that releases     test=ordering, test=random;
      NP tag is written from the old live mask:              slot k is formed without bit k; a posted     pick model
      bit 5 stays set and the read hangs. A                  slot is live from its header beat
      completion behind an incomplete long write
      could pass it if live meant readable
R3    A read arrives after the L1 accept and       serious   Exit request is a level (in L1 and a TLP     test=power
      before L1 is reported; no valid is sampled             queued or waking); L1 rejected while
      in L1, so no exit is requested                         traffic is queued or in flight; the bound
                                                             counts from the later of first valid and L1
R4    A core reset alone clears the egress credit  serious   ``sw<n>_credit_init`` reloads the switch     test=core_reset,
      counts while the partner keeps its limits,             core's counts; ``dl<n>_tl_reset`` restarts   test=link_down
      and the switch core's counts of discarded              flow control, egress counts restart at
      TLPs leak                                              ``dl<n>_link_up``
R5    Port 2 in L1.2 at a core reset alone comes   serious   The power unit follows ``dl<n>_pm_state``    test=core_reset
      out in L0 and never requests the exit                  from the first cycle after reset
R6    A 9 um macro pin channel: 288 nets at 88%    serious   Channels of 14 um, write masks tied in the   partition global route
      of its tracks after derating, before hold              channel; partition about 123 x 91 um         (runs/)
      buffers
R7    SRAM rows at about 3.7 W/mm2 with bumps 57   serious   Bumps 40 um apart on each rail, pad-shaped   ``ir`` at both levels
      um apart per rail: top drop about 2.3%                 sources, split 0.5% partition and 2.5% top   (runs/)
      against a 2.0% share
R8    Data credits returned at the pick let the    moderate  Each credit returns when its row is read     test=credits
      switch core refill a row before a stalled
      egress has read it
R9    ``up_l1_req`` stays high while port 2 leaves moderate  ``up_l1_req`` needs all four asleep, from    test=power, test=pair
      L1 for a queued read                                   the register that drives ``up_exit_req``
R10   A core reset alone restores the core's copy  moderate  Full configuration transfer after a core     test=core_reset,
      of the L1.2 threshold; a stale acknowledge             reset; a sender out of reset waits for its   test=fabric_reset
      after a short reset loses a status word                acknowledge low for two cycles
R11   Outline sized from the non-scan netlist:     moderate  Outline from the scan netlist, 56% measured  floorplan check
      placed utilization near 60%                            after global placement
R12   Mirrored M4 pins land half a pitch off the   moderate  Pins on M4 and M5 only, each copy's origin   floorplan check
      top's tracks                                           chosen to put its pins on track
S1    A TLP held in the egress skid buffer during  serious   A TLP counts as queued until the data-link   test=power
      L1 entry: no TLP is queued, so the link                layer takes its last beat; no new pick from
      sleeps on it and ``up_l1_req`` may rise                an L1 accept until L1 and then L0
S2    The pair's L1.2 rule is open: one port may   serious   Each port sends a ready-for-L1.2 bit; L1.2   test=pair
      stop the shared reference clock under its              is allowed only while both are ready, and
      partner's active link, or neither enters               both ports drop it on one edge when either
      first                                                  exits or stops being ready
S3    A beat taken in the cycle after reset while  serious   Already handled: ready is low in every cycle test=core_reset (credit_init)
      ``sw<n>_credit_init`` is still high is lost            with ``credit_init`` high, at the partition
      to the reload, so a queue can be overrun by            and at the spine's pins, so the first beat
      one TLP                                                is charged against the reloaded counts
S4    A status request cut off by a short core     serious   Already handled in the RTL (16 core cycles   test=fabric_reset (short_resets)
      reset: a late acknowledge of the old                   of low acknowledge before a status request,
      transfer answers the new request, and the              2 fabric cycles before a configuration
      word is lost                                           request). The minimum per direction is now
                                                             derived in the specification, and the plan
                                                             and interface agree with the RTL
S5    Link down without a reset: a TLP cut off at  serious   Fixed after freeze: the TLP being sent is    test=link_down (link_drop)
      beat 10 resumes at beat 11 after                       abandoned, queued and arriving TLPs are read
      retraining, queued TLPs go to the next                 out at one row a cycle and discarded with
      device, and with the link down no credits              their credits returned, each discarded
      return                                                 non-posted request pulses
                                                             ``sw<n>_np_discard`` for the switch core's
                                                             Unsupported Request, and the first TLP after
                                                             link up starts with ``sop``
S6    A core reset in mid-TLP: the remaining beats serious   Fixed after freeze: the ingress takes and    test=core_reset (reset_mid_tlp)
      arrive without ``sop`` and are taken as a              drops every beat without ``sop`` while no
      header or as payload of no TLP                         TLP is open, writing no row and returning
                                                             no credit. The spine's wake bit takes only
                                                             header beats
===== ============================================ ========= ============================================ ==============================

The budget pass also worked the release pick at SS, the insertion delay, the
tap spread, the wake paths and the south pin field, and found them within
budget. Hold between the spine and the partitions at FF had about 8 ps to
spare, so it is budgeted in the plan (section 7).

2 Review of release 1.0
=======================

The released RTL was read against the specification for ordinary traffic,
the power unit, the spine and the register file, and for limits, resets and
link down, with a short directed simulation of each failing case. The table
below lists the three findings and their fixes in release 1.1. For each it
names the bench run (``test=NAME``) on the 1.1 sources and, in parentheses,
what the covering phase of that run checks.

===== ============================================ ========= ============================================ ==================================
No.   Failing case                                 Severity  Fix                                          Covered by
===== ============================================ ========= ============================================ ==================================
F1    CTRL is written on every ``fabric_clk``      serious   ECO for 1.1: waiting words are sent in turn, test=registers (one word written
      cycle and PCTRL0 once in the middle. The               starting after the last word sent. The worst again on every cycle while another
      configuration sender always takes the                  case is derived in the specification         is written once, its core value
      lowest-numbered waiting word, so PCTRL0 does           (section 5)                                  checked within the bound)
      not reach the core while the CTRL writes go
      on, against the specification's 2 us rule
      for written values (section 5)
F2    ``core_rst_n`` falls just before edge E0     serious   ECO for 1.1: every ready that accepts a      test=core_reset (reset falling
      with ``sw0_tlp_valid`` and ``sw0_tlp_ready``           ``core_clk`` transfer is gated by the        just before an edge with a beat
      high. Ready has a synchronous reset, so the            synchronized reset. The data-link outputs    offered on every port: no beat
      switch core hands over a beat at E0 and the            change at E1, which the specification now    taken at E0, data-link outputs at
      spine discards it, against the rule that no            states with the data-link layer's rule for a their reset values from E2)
      port accepts a transfer while the logic                beat taken there (section 2.1)
      behind it is in reset
F3    Both ports of a pair in L1 with L1.2         minor     None in the RTL, since 1.1 keeps the         test=pair (exit request and both
      allowed, then a read for port 0.                       partition. The one-edge lag is stated in the allows compared edge by edge
      ``dl0_exit_req`` rises at edge e and both              specification (section 4.8)                  around a read for each port)
      ``dl<n>_l12_allow`` fall at e+1, so an exit
      request and the allow are high together for
      one cycle
===== ============================================ ========= ============================================ ==================================
