List manager and spill fixes
============================

Release 1.2's list manager has five faults that are reached with legal
inputs: the hang on a full fire queue (*Mullite-TSM design review*, CR-24
and CR-25), fire queues full of refill requests and the fixed refill order
(CR-26), spills replayed out of order after a link loss (CR-27), a store
that fills with spilled parts (CR-28) and host stream work held off by a
stream of fires (CR-29). This record covers the fixes in the RTL, the bench
cases that show each fault, the protocol models and the timing of the fixed
RTL at placement. Its layout is the run record *Release 1.3 build*.

The changes
-----------

- The release 1.3 fix of CR-24 (``eco/rtl.patch``) is applied to the RTL.
- Unsent spills are sent oldest sequence first.
- A raised refill request waits in its bank's refill table, one bit a row,
  and reaches the list manager on a refill port of its own, which takes it
  only into table room, round robin over the banks. The fire queue holds
  only fires. A confirm passed over by a fire launch takes the next idle
  turn, and so does the host stream's work.
- A spill's victim leaves the selector only once its lock is taken (design
  review RR-2).
- A list that starts with its spilled part holds no store entry for it, and
  the operations behind a spilled part can be spilled. The host merges such a
  spill into its region by threshold (SPILL_BEGIN bit 32, behind), while a
  spill of the part ahead still goes in front. A refill reserves one entry
  more for a marker entry, and a credit holds two entries.

The design review of the spill changes (specification and interface only)
found two faults in the first form, SR-1 (a front spill merged behind equal
thresholds) and SR-2 (a post that needs a marker entry held at a full store),
and both are fixed as above. The messages model found SR-1 on its own
(counterexample 22).

Bench cases
-----------

Each case was run alone on release 1.2's RTL, with the testbench of the
list manager cases, and on the first fixed RTL at commit be045e9 (one bench
build, ``+test=NAME``), which parked one refill request in the list manager.
In the bench they run as two runs, ``fire_queues`` and ``spills``, each of
which stops at its first failing case. On the RTL with the refill port
(commit 14b44b0) the sign-off bench passes every run, ``fire_queues`` with
all five of its cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2's RTL
     - First fixed RTL (park)
   * - ``full_fire_queue``
     - hang: ``rel_valid`` low for 2,000 cycles with 8 releases owed
     - pass
   * - ``merge_beside_full_bank``
     - hang: 2 releases owed, the merge of counter 560 waiting
     - pass, once its order check allows a parked bank 2 request to go
       first (it failed the first form of that check)
   * - ``refill_only_fire_queue``
     - hang: 76 releases owed
     - hang: 64 releases owed (the park's limit, below)
   * - ``refill_offer_order``
     - 4 of 4 due operations of bank 7 not released within 1,000 cycles
     - pass
   * - ``confirm_behind_fires``
     - no REFILL_REQUEST within 3,000 cycles of the CONFIRM_ACK
     - pass
   * - ``spill_replay_order``
     - "new spill of counter 285 has sequence 2 after 0"
     - pass
   * - ``spill_replay_echo_wait``
     - "new spill of counter 321 has sequence 4 after 1"
     - pass
   * - ``posts_on_many_counters``
     - 960 of 1,100 posts taken, then none for 10,000 cycles
     - pass
   * - ``posts_behind_markers``
     - 360 of the second 600 posts taken, then none
     - pass; every post is taken, and the flush that follows takes about
       55,000 cycles (its limit is now 150,000)
   * - ``posts_behind_one_marker``
     - 959 of 1,000 posts taken, then none
     - pass

The ten runs of the bench before these cases pass on the fixed RTL, with
``bench_events_per_cycle`` 2.0.

Refill port
-----------

With thirteen counters of one bank asking for refills while the host holds
its answers, the first fixed RTL still stopped. A debug print of the list
manager's idle cycles (not committed) showed every refill slot on bank 1
(one confirmed, two complete), the park holding counter 1394 and bank 1's
fire queue holding only refill requests: each hand-back took the head and
the bank raised it again, so ``command_ready`` of bank 1 never rose. The
engine model found the same state with four counters (*Protocol models*,
counterexample 25): the parked request freed one row, which the first
waiting command took, and a refill request raised in between took the row
that the slot's second command needed.

The cause is that a refill request held a fire queue row while it waited
for table room. The requests now wait in a 256-bit table in each bank and
come out on a port of their own, and the list manager leaves them there
until it has room. Hand-back and park are gone. ``refill_only_fire_queue``
passes, and so do ``refill_offer_order`` and ``confirm_behind_fires``, whose
fires can no longer wait behind a refill request.

A review of the port from the specification alone found that a spill lock
withdrawn for want of fire queue room left its victim dropped from the
selector, so that a refill waiting for its reservation could wait for good
(RR-2). The victim is now dropped when the lock is taken. No bench case
reaches that state; the bench passes with the change.

Models
------

``make model`` at 4 threads on the shared machine: the messages model passes
(2,963,436 states, 148 s), its small-store variant passes, and its three
expected failures fail as listed (counterexamples 22 to 24); the engine model
passes (7,278,338 states, 192 s), its liveness check passes at three counters
and fails at four (counterexample 25), and release 1.2's variant hangs. The
engine model does not hold the host stream's turn after a fire launch
(commit 498c1b9), which came after it.

Timing at placement
-------------------

``make flow-place`` at 8 threads (the report stage, SS, placement
parasitics, ideal clocks). The first spill change alone gave 23,495
registers against 22,914 for release 1.2; the 581 more are mostly the
banks' reply registers, whose value and distance the list manager now reads
to learn a spilled part's first threshold. The refill tables add 2,048
flops; the table gives the flops that the scan stage swaps for scan twins.

.. list-table::
   :header-rows: 1

   * - Commit
     - core_clk WNS / TNS (ps)
     - Scan flops
     - Worst path
   * - release 1.2
     - -85.2
     - 
     - 
   * - 722fc1f, first spill change (4 threads)
     - -66.2 / -3,383.8
     - 
     - 
   * - 9cc3512, park and turns
     - -223.9 / -79,937.7
     - 23,514
     - a bank's ``request_valid`` through the ready test, across the strip,
       into the idle choice and the table (612 of 619 endpoints below
       -30 ps)
   * - d1a5d06, refill table, ready registered in the bank
     - -2,442.6 / -299,823.8
     - 25,645
     - the refill pick, a loop that came out as a chain of 256 stages
   * - 87141e1, the pick as a tree
     - -131.1
     - 25,645
     - the ready flop across the strip into the idle choice (-130.4 ps,
       207 endpoints) and ``op_slot`` through the next-state encoding into
       the command offer (-131.1 ps)
   * - 14b44b0, a copy of the ready in the list manager, the command offer
       as a flag
     - -115.7 / -13,384.6
     - 25,653
     - a table slot index through its fanout tree into the table's write
       (51 endpoints); the banks' S2 to S3 update at -94.9 ps

The layout of 14b44b0 continues in the run record *Release 1.3 build*.

Not run
-------

The layout of the fixed RTL, its sign-off and the project's checks on it
have not run. In the sign-off bench on the merged testbench, ``spills``
passes and ``fire_queues`` stops at ``refill_only_fire_queue``; mutants and
coverage were not run on it.
