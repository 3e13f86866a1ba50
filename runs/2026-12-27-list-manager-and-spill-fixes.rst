List manager and spill fixes
============================

Release 1.2's list manager has five faults that are reached with legal
inputs: the hang on a full fire queue (*Mullite-TSM design review*, CR-24
and CR-25), fire queues full of refill requests and the fixed refill order
(CR-26), spills replayed out of order after a link loss (CR-27), a store
that fills with spilled parts (CR-28) and host stream work held off by a
stream of fires (CR-29). This record covers the fixes in the RTL, the bench
cases that show each fault, the protocol models and a trial synthesis. The
fixed RTL has not been laid out, and no sign-off has run on it.

The changes
-----------

- The release 1.3 fix of CR-24 (``eco/rtl.patch``) is applied to the RTL.
- Unsent spills are sent oldest sequence first.
- The refill offer goes round robin over the banks. One refill request can be
  parked in the list manager when every refill slot waits on its bank, and
  the waiting slot's command goes in its row. A confirm passed over by a fire
  launch takes the next idle turn, and so does the host stream's work.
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
list manager cases, and on the fixed RTL at commit be045e9 (one bench build,
``+test=NAME``). In the bench they run as two runs, ``fire_queues`` and
``spills``, each of which stops at its first failing case.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2's RTL
     - Fixed RTL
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

The hang that remains
---------------------

With thirteen counters of one bank asking for refills while the host holds
its answers, the fixed RTL still stops. A debug print of the list manager's
idle cycles (not committed) showed every refill slot on bank 1 (one
confirmed, two complete), the park holding counter 1394 and bank 1's fire
queue holding only refill requests: each hand-back takes the head and the
bank raises it again, so ``command_ready`` of bank 1 never rises. The engine
model finds the same state with four counters (*Protocol models*,
counterexample 25): the parked request frees one row, which the first
waiting command takes, and a refill request raised in between takes the
row that the slot's second command needs. A fix on the bank's side (refill
requests never taking the queue's last row, with the raise deferred and not
lost) was not tried.

Models
------

``make model`` at 4 threads on the shared machine: the messages model passes
(2,963,436 states, 148 s), its small-store variant passes, and its three
expected failures fail as listed (counterexamples 22 to 24); the engine model
passes (7,278,338 states, 192 s), its liveness check passes at three counters
and fails at four (counterexample 25), and release 1.2's variant hangs. The
engine model does not hold the host stream's turn after a fire launch
(commit 498c1b9), which came after it.

Trial synthesis
---------------

``make flow-place`` at commit 722fc1f (the first spill change alone) gave
129,735 instances (118,891 without buffers) and 23,495 registers against
128,238 and 22,914 for release 1.2, and a placed setup slack of -66.2 ps at
SS against -85.2 ps. The 581 registers more are mostly the banks' reply
registers, whose value and distance the list manager now reads to learn a
spilled part's first threshold. The later changes add 26 flops.

Not run
-------

The layout of the fixed RTL, its sign-off and the project's checks on it
have not run. In the sign-off bench on the merged testbench, ``spills``
passes and ``fire_queues`` stops at ``refill_only_fire_queue``; mutants and
coverage were not run on it.
