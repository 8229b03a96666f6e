.. ===========================================================================
.. models.rst
.. Murphi models of the release order
.. ===========================================================================

=====================================
Monocacy-LPM release order models
=====================================

1 Models
========

The release ordering rules of ``lpm_order`` and ``lpm_release`` are checked
in two Murphi models with Rumur (Debian package ``rumur``). ``lpm_order.m``
holds the messages between the switch core, the port and the link partner.
``lpm_pick.m`` holds the release pick pipeline cycle by cycle, with the
registered state that the plan gives it. Both are run at the smallest size at
which requests collide: two posted slots, two non-posted entries, two
completion entries and two requester IDs.

``make model`` calls ``model/run.sh``, which generates each checker with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it with a
limit of 300 s in ``build/model/``. A model passes only when it prints its
normal completion with no error. ``model/run.sh --bad`` runs the broken
variants, each a good model with one patch of ``model/bad/`` applied, and each
must stop on the error that its fault causes. The runs are outside CI.

Free fields are cleared to undefined (an empty entry, a read row, an idle
ingress or egress), and requester IDs are a symmetric type, so that states
which differ only in such fields are counted once. Each model also names
the states that it must reach (covers), and a cover that is never reached
fails the run.

2 Message model
===============

2.1 Contents
------------

The switch core sends a TLP only when it holds a header credit of its class
and, for a posted write, the data credits for its payload. The port writes
the header into the tail entry of its class and the payload beats into the
posted payload ring, one message per beat. The release engine picks a head
that is readable, has an empty order tag and is covered by the partner's
credits. Header credits go back to the switch core when the header is
picked, and each data credit when its row is read by the egress, which may
stall between rows for any time. The link partner frees a received TLP at
any time and returns its credits. Each message is handled by the state it
arrives in, and any other state is an error (a header for an entry still in
use, a payload beat for a row not yet read, a credit beyond the advertised
count, a TLP beyond the partner's buffer).

The sizes of the message model are given in the table below.

=============================== ===============================================
Item                            Size
=============================== ===============================================
Entries per class               2
Posted payload ring             2 rows
Posted write payload            1 or 2 rows
Non-posted and completion       one beat, no payload
Requester IDs                   2
Attributes                      IDO on non-posted requests, RO on completions
Partner buffer                  1 header per class, 2 posted data credits
Start states                    all credits granted, or non-posted credits
                                withheld for ever
=============================== ===============================================

2.2 Properties
--------------

The message model checks the properties in the table below.

==================== ==========================================================
Property             Check
==================== ==========================================================
Slot ownership       A header never arrives for an entry still in use, and
                     the switch core's header credits always equal the free
                     entries of their class.
Row ownership        A payload beat never arrives for a row that has not been
                     read, and no data credit is lost.
Partner credits      The partner's buffer never overflows, and no credit is
                     granted beyond it.
Data                 Each payload row read for a TLP was written by that
                     TLP's entry.
Order                A posted TLP never passes an earlier posted TLP. A
                     request or completion never passes an earlier posted
                     TLP unless RO (completion) or IDO with a different ID
                     allows it. Each entry keeps, for checking only, the
                     posted slots that were queued when it arrived.
Deadlock             From every state a state is reachable in which every
                     queue is empty, except the non-posted queue when its
                     credits are withheld (liveness). Rumur's deadlock check
                     is also on.
Reached              Covers: posted passes a waiting request and a waiting
                     completion, a request or completion passes a queued
                     posted TLP, a completion passes a waiting request.
==================== ==========================================================

3 Pick pipeline model
=====================

3.1 Registered state
--------------------

Each rule of the pipeline model is one ``core_clk`` cycle. Its inputs are
nondeterministic: a beat on the switch-core stream (a header of any kind that
ingress credits allow, a payload beat, or none) and one credit returned by
the partner. The registers of the model are listed in the table below.

======================== ======================================================
Register                 Function
======================== ======================================================
``head``, ``tail``       Queue pointers of each class
``valid``, ``ready``     Entry holds a TLP (live), and its rows are readable
``id``                   Posted requester ID table
``tag``                  Order tag of each NP and CPL entry, one bit per
                         posted slot
``tag_empty``            Registered tag-empty bit of each NP and CPL entry
``cover_head``           Per class, the credits cover the head (registered a
                         cycle ahead)
``cover_next``           Per class, the credits cover the head and the entry
                         after it (registered a cycle ahead)
``picked``               Class picked in the previous cycle, if any
``last_winner``          Round robin pointer
``egress_data``          A payload row is read in this cycle
``filling``              A posted write waits for its payload beat
``write_*``              Ingress row write of this cycle
credit counters          Partner header credits per class, posted data credits
======================== ======================================================

3.2 One cycle
-------------

A header beat accepted in cycle t takes the tail entry of its class, which is
live from the next cycle. An NP or CPL tag is formed in cycle t from the
registered live bits and the posted ID table, without the slot released in
cycle t, and is written with its tag-empty bit at the end of the cycle. The
row is written in cycle t+1, and the entry is readable one cycle after its
last row is written (t+2 for a one-beat TLP).

The pick in cycle t reads only registers. A head is eligible when it is live
and readable, its tag-empty bit is set (NP and CPL) and its credit bit is
set. The credit bit is ``cover_next`` when the same class was picked in cycle
t-1 and ``cover_head`` otherwise. The three-way round robin starts after the
last winner. A pick consumes the partner's credits, returns the header credit
to the switch core, advances the head pointer and, for posted slot k, clears
column k in every tag. Both credit bits are loaded at the end of cycle t from
the counters and pointers of cycle t, before that cycle's pick and grant. A
posted write's payload row is read in the cycle after its pick, and no pick is
made in that cycle.

3.3 Traffic mixes
-----------------

A reset chooses one of three traffic mixes, listed in the table below. The
full product of the three classes with every kind of TLP and finite credits
runs far past five minutes, so every kind is checked against posted traffic
and the three classes together carry fewer kinds.

=============== ======================================= =======================
Mix             TLPs                                    Partner header credits
=============== ======================================= =======================
REQUESTS        posted message (one beat), posted       2 per class
                write (one row), NP read with and
                without IDO
COMPLETIONS     posted message, posted write,           2 per class
                completion plain, with RO, with IDO
ALL_CLASSES     posted write, NP read with and without  1 posted, 1 NP,
                IDO, completion plain or with RO        completion infinite
=============== ======================================= =======================

The partner advertises one posted data credit in every mix.

3.4 Properties
--------------

The pipeline model checks the properties in the table below.

==================== ==========================================================
Property             Check
==================== ==========================================================
Credits              A TLP is never picked beyond the partner's header or
                     data credits.
Ownership            A header is never written into a live entry, the switch
                     core's credits equal the free entries, and a row is
                     never read in the cycle it is written.
Order                Posted never passes posted, and a request or completion
                     is never picked while a posted slot that it must follow
                     is live. The slots that each entry must follow are kept
                     for checking only, set on arrival from the live bits by
                     the PCIe rule and cleared when the slot is picked.
No hang (R2)         Every tag bit names a live posted slot that the entry
                     must follow, and every such slot is in the tag. The
                     tag-empty bit equals its tag.
Wait                 A head that could go on its live tag and credit
                     counters is picked within 4 cycles.
Reached              Covers: back-to-back picks of one class, the second
                     credit bit holding back a head, a release and a header
                     of one class in one cycle, a tag written in the cycle
                     that releases a slot it names, an entry written behind a
                     posted TLP that is live but not readable.
==================== ==========================================================

Together with the no-hang invariant the wait bound is the deadlock check: a
posted head waits only for credits, and a tag holds only live posted slots,
each of which is released once its credits arrive.

4 Decisions
===========

The plan leaves the following choices open. Each was taken as below and is
what the RTL follows.

1. The second credit bit is set when the head is a one-beat TLP, the entry
   after it is live, the header credits are at least 2 and the data credits
   cover the entry after it. With one entry queued the bit is clear. Two
   other forms were run and also pass: an absent entry counted as covered,
   and both payloads summed. A second bit that needs only one header credit
   fails at once.
2. The credit bits are loaded from the counters at the start of the cycle,
   so a credit granted in cycle t is seen by the pick in cycle t+2.
3. The tag-empty bit is loaded from the next value of its tag, after the
   column clear and a new tag of that cycle. After a pick the head pointer
   has already moved on, so the "next entry's tag-empty bit" is the one that
   the head pointer selects, and no second bit is kept. A run with the bit
   loaded one cycle late, from the tag before the clear, also passes with the
   same wait bound.
4. A multi-beat TLP holds the pick for its payload beats. In the cycle after
   them the class was not picked in the previous cycle, so the first credit
   bit, loaded after the counters were charged, is used.
5. A header credit returns to the switch core in the cycle its header is
   picked, a data credit in the cycle its row is read. The whole TLP's
   credits are taken from the partner's at the pick.
6. The round robin pointer is the last winner, moves only on a pick, and
   tries P, NP and CPL in turn after it.
7. A class that the partner advertises as infinite is covered by its credit
   bits whatever the counters hold.
8. RO on a request and any attribute on a posted TLP leave the order tags
   unchanged.

5 Left out
==========

The models leave out the following:

* payload on requests and completions, and posted payloads longer than two
  rows (message model) or one row (pipeline model);
* IDO on completions and withheld completion credits in the message model;
* posted messages, IDO on completions and finite completion credits in the
  ALL_CLASSES mix;
* egress back-pressure in the pipeline model (the egress takes a beat in
  every cycle), and partner data credits for requests and completions;
* a TLP number on payload rows (a row carries its writer's entry, so a row
  of a later TLP in the same entry would pass the data check);
* credits as limits modulo 256 and 4096, link down, and every reset;
* the power unit.

6 Results
=========

The runs of ``model/run.sh`` gave the figures in the table below (Rumur
2025.02.02, four threads).

==================== =========== ============ ======= ==========================
Model                States      Rules fired  Time    Verdict
==================== =========== ============ ======= ==========================
``lpm_order.m``      2,122,944   9,093,008    53 s    no error found
``lpm_pick.m``       2,168,988   15,166,103   91 s    no error found
==================== =========== ============ ======= ==========================

The pipeline states split as 236,744 (REQUESTS), 249,300 (COMPLETIONS) and
1,682,944 (ALL_CLASSES) in single-mix runs. The message model's time
includes about 35 s for the liveness proof. Repeated runs on the shared
machine took between 48 s and 56 s, and between 89 s and 91 s.

Each broken variant stops on the error in the table below. Their traces come
from a four-thread search and need not be the shortest, so the state counts
vary from run to run.

======================================== ======================= ==============
Variant                                  Error                   Finding
======================================== ======================= ==============
``lpm_order_data_credit_at_pick``        payload row written     R8
                                         before it was read
``lpm_pick_one_credit_bit``              TLP released beyond the R1
                                         partner's credits
``lpm_pick_tag_keeps_released_slot``     no tag bit for a        R2
                                         released or passable
                                         posted slot
``lpm_pick_tag_from_readable``           tag holds every posted  R2
                                         slot the entry must
                                         follow
======================================== ======================= ==============

No fault was found in the rules as the plan states them with R1, R2 and R8
applied, and each of those fixes is needed. Two further results bear on the
RTL and its testbench:

* Because the tag is formed a cycle before the row is written, a posted TLP
  is live but not yet readable in the cycle after its header beat, whatever
  its length. A one-beat posted message followed at once by a read shows the
  hazard of R2 as well as a long write does.
* The wait bound is exact: with a limit of 3 cycles the pipeline model stops
  on "eligible head not picked in time". A head waits one cycle for a
  credit granted in the previous cycle, then for one pick of each other class
  and the payload beat of a posted write. The bound was checked for one-row
  payloads only.

7 Counterexamples as directed tests
===================================

Each counterexample is kept as a directed test in
``tests/cases/model_counterexamples.txt``, in terms of port 0's pins.
Because the RTL's pipeline depth may differ from the model's, each test
sweeps the colliding arrival over a few cycles.

7.1 Payload credit returned at the pick (R8)
--------------------------------------------

The model sent posted write A with one row, picked A with its egress stalled
before the row was read, returned A's data credit at the pick, and let the
switch core send write B with two rows into the ring. B's second beat went
into A's row. The test fills the posted payload credits, holds
``dl0_tlp_ready`` low inside the first write, and checks that no
``sw0_cr_data[0]`` pulse comes before its row is read and that every TLP
leaves with its own payload.

7.2 One credit, back-to-back reads (R1)
---------------------------------------

With one NP header credit the model accepted reads A and B in consecutive
cycles, picked A in cycle 2 and B in cycle 3 on the first credit bit loaded
before A's pick. The test repeats this in every class with one header credit
and checks that the second TLP leaves only after the limit rises.

7.3 Posted release meets a new tag (R2)
---------------------------------------

The model accepted posted messages P0 and P1 and, in the cycle that P0 was
picked, a read with IDO and P0's requester ID. Its tag kept P0's bit, so the
read would wait until slot 0 is used and released again. The test sweeps the
read's arrival across P0's release and checks that it leaves after P1 with no
further traffic.

7.4 Request behind a posted TLP not yet readable (R2)
-----------------------------------------------------

The model accepted a posted message and, in the next cycle, a read that must
follow it. A tag formed from readable slots missed the message. The test
holds the posted credits at zero so that the posted TLP waits, and checks
that the read (and a completion right behind a 512-byte write) does not pass
it.

7.5 Round robin worst wait
--------------------------

The pipeline model run with a wait limit of 3 cycles stopped on a read B that
could go in cycle 7 and was picked in cycle 11, after its credit bit caught
up, a completion, a posted write and the write's payload beat. The test
repeats the sequence with one posted and one NP header credit and checks
that B leaves after no more than one TLP of each other class.
