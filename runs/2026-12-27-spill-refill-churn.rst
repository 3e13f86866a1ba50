Spill and refill churn
======================

With more operations within ``REFILL_WATERMARK`` than the op store holds,
the list manager of commit 6ffd198 went on spilling and refilling the same
lists with no event and no post (*Mullite-TSM design review*, CR-30). A
refill that could not reserve its chunk set ``refill_starved``, which gave
``spill_wanted``, and the spill took whatever list the victim selector
named: ``near_refused`` was cleared while ``refill_starved`` was set, so the
victim's distance was never compared with that of the refill's counter. The
refilled row was written, entered the selector, and became the next
victim. Nothing was lost, but the host streams carried a spill and a refill
request about every 140 cycles.

The fix
-------

The fix went in as three commits. The first (51b82ed) reads the distance of
the starved refill's counter from its row before the victim's lock
(``STATE_SPILL_PROBE``, a command that writes nothing), and keeps a near
victim unless its distance is larger. The compare is registered, so the
lock reply waits one cycle in ``STATE_SPILL_START`` when the spill is for
a refill. A refill refused that way is deferred, and deferred refills ask
again 255 cycles after the last refusal.

The messages model then found that the distance rule alone does not come to
rest (*Protocol models*, counterexample 27): counter A, spilled for B's
refill, asks for its own refill, and when the acknowledgement of A's spill
frees the room, A's refill can reserve first. B starves again and A is
spilled for it again. The second commit (1c9d198) records the slot of the
refill that a spill was made for, and while that refill waits the next
reservation goes to it.

With three counters the model then found the claim holding due work back
(counterexample 28): the spill for the claimed refill freed one entry where
it needed two, no victim was farther than it, and every later spill was
tried for it, so a nearer refill whose operation was due never got one. The
third commit (6e4ce7f) drops the claim when the claimed refill is refused a
near victim, as well as deferring it.

Bench case
----------

``refill_churn_rest`` (run ``spills``) builds the input of the fault: 40
counters (1024 to 1063) with four posts each at their value plus 30,003 to
30,012, spilled whole at ``SPILL_LEVEL`` 2047 and ``REFILL_WATERMARK`` 0;
then 240 counters (256 to 495) with four posts each at plus 10,005 to
10,020 until the credits stop; then ``REFILL_WATERMARK`` 100,000 and an
event of increment 0 on each of the 40. The host answers every beat at once.
After 6,000 cycles of settling the case counts SPILL_BEGIN and
REFILL_REQUEST beats over 20,000 cycles and fails unless both are zero. It
then releases the near work and checks that every operation of the 40
counters comes back and is released once, in order.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - commit 6ffd198
     - ``BENCH FAIL case refill_churn_rest``: 140 SPILL_BEGIN and 140
       REFILL_REQUEST beats in 20,000 cycles, ``FREE_ENTRIES`` 5
   * - first form of the distance rule (compare not registered, no room
       claim; not committed)
     - pass: last spill stream beat 1,505 cycles after the last event
   * - first form with ``near_refused_refill`` held at 0 (hand mutant)
     - fail: 132 SPILL_BEGIN and 133 REFILL_REQUEST beats
   * - commit 6ff501f
     - pass: 0 and 0 beats, ``FREE_ENTRIES`` 1 and 97 operations in host
       memory at rest; drained with nothing pending
   * - commit 6e4ce7f
     - pass (the whole bench: twelve runs, 90 s in all)

The credits stopped with 959 operations on chip, 160 in host memory and
``FREE_ENTRIES`` 65. The case adds about 73,500
core cycles to the ``spills`` run (251 to 334 us simulated). All twelve runs
pass at commit 6ff501f (``signoff run --only lock,design,bench``), with
``bench_events_per_cycle`` 2.0; the runs took 86 s in all on the loaded
machine, against the bench's 40-s budget. The bench cannot set
``VICTIM_ENTRIES``, so only the default of 32 is run.

Not covered
-----------

- The churn case reaches the deferral and its 255-cycle retry, but no case
  checks the order in which deferred refills ask again, or the room claim
  on its own.
- At rest the list manager still tries each deferred refill every 255
  cycles (a row read, a lock and its release). Nothing reaches the host
  streams, but the engine is not idle.
- ``engine.m`` does not model the distance read.
