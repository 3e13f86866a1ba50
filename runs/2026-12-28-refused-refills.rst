Refused refills
===============

The churn fix of commit 6e4ce7f kept a refill that was refused a near victim
in its slot of the in-flight table, deferred, and tried it again 255 cycles
after the last refusal (*Mullite-TSM design review*, CR-31). Two faults came
with it. Refills hold at most three of the four slots, and three refused
ones held all three: ``STATE_IDLE`` takes a request from the refill port only
with ``refill_room``, so a refill raised later never reached the table, and
no spill was ever tried for it, even when its operations were due. And when
the pause ended, every deferred refill was tried back to back. A try locks
its victim, which leaves the victim selector (``victim_drop_valid``), and the
refusal's row write brings it back only through the selector's registered
tree some cycles later, so the next try was weighed against the next list
and refused while a farther list was on chip.

The fix
-------

Commit b2f7b77 makes three changes to the list manager and one to the bank.

- A new refill request that finds no refill room while a refused refill waits
  takes that refill's slot. The engine sends the refused counter's bank a
  return command (``STATE_REFILL_RETURN``), which clears refilling. The
  command carries the distance the refill was refused at, kept in the slot's
  threshold field while it waits, and the bank's refill test for that one
  command compares against it (``limit_refill``) in place of the watermark.
  The refill is thus raised again at once if the counter has come nearer
  since, or is due, and otherwise when the row is next written.
- After a spill try that ends without a spill, no spill starts for
  ``VICTIM_SETTLE`` (16) cycles. The selector checks at elaboration that the
  bank pipeline and its tree fit in that time.
- A refill asks for a spill only while no spill waits for its SPILL_ACK and
  the free counts have settled. One spill frees enough for a reservation, and
  a second try before the acknowledgement could drop the room claim and let
  the spilled counter's own refill take the room.

Commit 1cc0e3f then stops a victim that could not be spilled anyway (no
head, only its spilled part, refilling or a fire pending) from counting as a
near refusal. Only the selector's lag offers such a victim, and as a refusal
it deferred the refill, dropped its claim and overwrote its refused distance.
Commit 5c0e76a keeps the row's near mark (spare) through the return command.
The bank had set it from the same limited test as the refill, so a returned
row lost its mark although it was still within the watermark, and a list
with operations behind its spilled part could be spilled once for the spill
level.

Bench cases
-----------

Both cases are in the ``spills`` run, and the host answers every beat at
once.

``refill_table_refused`` spills 16 counters whole with eight posts each at
their value plus 6,003 to 6,024, and counter D (1100) with four at plus
20,003 to 20,012. Then 240 counters get four posts each at plus 1,005 to
1,020 until the credits stop, ``REFILL_WATERMARK`` goes to 10,000 and each of
the 16 gets an event of increment 0. Eight are refilled (the eighth in part)
until ``FREE_ENTRIES`` reads 1, and the others wait. 3,000 cycles later D gets
an event of 20,007, and its two due operations must be released within 2,000
cycles.

``refill_retry_victim`` refills near lists (at 2,003) until fewer than two
entries are available, with counter V at 4,701 on chip. RI (at 5,003) and RJ
(at 4,803) ask 2,000 cycles apart, and neither may cause a SPILL_BEGIN or
REFILL_REQUEST. Then RJ gets an event of 200, which brings it to 4,603, nearer
than V. V must be spilled and RJ's REFILL_REQUEST must follow within 1,500
cycles, and after 2,000 cycles of settling the host streams must stay quiet
for 5,000.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``refill_table_refused``
     - ``refill_retry_victim``
   * - commit 6e4ce7f
     - fail: D at value 20,007 owes 2 releases 2,000 cycles after its event,
       0 REFILL_REQUEST and 0 SPILL_BEGIN beats
     - fail: RJ is not refilled within 1,500 cycles and V stays on chip
   * - commit b2f7b77
     - pass: D's request 279 cycles after its event (1 SPILL_BEGIN, of
       counter 1024 at 6,003)
     - pass: RJ's request 316 cycles after its event; 0 and 0 beats in the
       window
   * - b2f7b77 with ``slot_deferred`` held at 0 (hand mutant)
     - fail, as on 6e4ce7f
     - pass
   * - b2f7b77 with the settle wait removed (hand mutant)
     - pass
     - fail, as on 6e4ce7f
   * - commit 1cc0e3f
     - pass
     - pass
   * - commit 5c0e76a
     - pass
     - pass

With both cases the ``spills`` run reaches about 523 us of simulated time
(29 s of wall time, 16 s before), and its watchdog went from 500 to 700 us.
All twelve runs pass on commit 1cc0e3f with the cases (``signoff run --only
lock,design,bench``), with ``bench_events_per_cycle`` 2.0 and 96 s of runs in
all on the loaded machine, against the bench's 40-s budget.

Two more hand mutants of b2f7b77 passed the whole bench with these cases:
the one-spill term ``!(|slot_spill)`` removed from ``refill_starved``, and
the bank's ``limit_refill`` bound disabled, so that a returned refill asks
again at once whatever its distance. The first needs a host that answers
late. ``refill_claim_late_ack`` takes the state of ``refill_retry_victim``,
lowers the watermark to 4,650 so that V's spill raises no refill of its own,
and holds the host's answers for 1,000 cycles from just before RJ's event. V
is spilled for RJ, and RJ's REFILL_REQUEST must be the first after the
answers resume, within 300 cycles (22 on 5c0e76a). On the mutant RJ tries
again while V's SPILL_ACK is held, is refused and loses its claim, and the
first request after the hold is RI's::

   BENCH FAIL case refill_claim_late_ack: refill claim late ack: the first
   REFILL_REQUEST within 300 cycles of V's SPILL_ACK is for 1042, RJ (1043)
   expected, for which V was spilled

With it the ``spills`` run reaches 644 us against its 700-us watchdog. The
second mutant makes the returned refills cycle through the table inside the
block, and ``refill_churn_rest`` then ends with 1 operation in host memory
after the near work is released, against 85 on the design, where the lists
given back stay in host memory as the specification's known limits say.

Models
------

The messages model has a switch for the one-spill rule (``ONE_SPILL``), and
the engine model the return of a refused refill (``REFILL_RETURN``: a
deferral that stands for a refusal, and the return as a first command from
idle, withdrawn on a full fire queue). ``make -C model THREADS=2``, target by
target: ``messages`` (2,707,456 states, 223 s), ``messages_small``,
``messages_rest`` (119,240 states, with the cover point of a near list
spilled for a refill reached), ``messages_stall`` (7,872,827 states, 393 s),
``engine`` (15,421,394 states, 532 s, every cover point reached, the
return's four among them), ``engine_liveness`` and ``engine_liveness_4``
find no error; the seven variants that must fail do, on their
counterexamples. With ``ONE_SPILL`` the main size no longer spills a near
list for a refill, so ``messages`` leaves that cover point to the rest run,
and ``messages_ties`` runs without the switch (*Protocol models*). Neither
model has the settle wait or the selector's lag, the wait for settled
counts, or, in the messages model, the table's limit of three refills.

Three more checks close the hand mutants of the return and the selector
survivors of the function run below. ``refill_churn_rest`` now checks that
of the lists that waited refused at rest, at most three (the refills the
table still held) are fetched once the near work is released with no event
on their counters; on 5c0e76a three of 25 are fetched and 85 operations stay
in host memory, while a bank that asks again at once (the ``limit_refill``
bound disabled, or its bit 0 stuck at 1 with the case's odd refused distance
of 30,003) fetches 24 of 25. ``refill_return_near`` spills four lists whole
at 4,803, each with one post behind its spilled part, and has all four ask
while V (4,701) is the farthest resident list: the fourth displaces one of
the others, and no SPILL_BEGIN or REFILL_REQUEST may follow, also at
``SPILL_LEVEL`` 2047. On the bank of 1cc0e3f, whose return cleared the near
mark, two of the four were spilled for the level::

   BENCH FAIL case refill_return_near: 2 SPILL_BEGIN and 1 REFILL_REQUEST
   beats within 1500 cycles of the R lists' events, spilled 1036 1039,
   although no list on chip is farther than theirs

``victim_refilling_bank`` fills one bank's four selector entries with lists
that then start refilling while the host holds its answers, posts a nearer
list in that bank and raises the spill level: the new list must be spilled
within 1,000 cycles (33 on the design, for each bank in turn). With either
selector mutant that keeps a list that is no longer eligible, the new list is
never learned and stays on chip. All twelve runs pass on commit 7eaa654, and
the ``spills`` run reaches 778 us (its watchdog is now 1,000 us; 47 s of wall
time, 115 s for the whole bench).

Function run
------------

``signoff run --only lock,design,size,bench,coverage,mutants`` at ``-j 4``
beside the flow, first on commit 4f71f52's tree (RTL of 1cc0e3f) and then on
commit d89c6e6 (RTL of 5c0e76a with every case above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 4f71f52
     - d89c6e6
   * - Bench runs
     - all pass
     - 12 of 12
     - 12 of 12
   * - Coverage, lines / branches
     - 90%
     - 96.4% / 95.0%
     - 96.4% / 95.0%
   * - Mutants, all
     - 85%
     - 27 of 30
     - 28 of 30
   * - Mutants, control
     - 70%
     - 14 of 20
     - 14 of 20
   * - Cells without buffers and ties
     - 150,000
     - 144,260
     - 144,150

The survivor of the first run in the bank's limited refill bound (bit 0
stuck at 1) is caught in the second by ``refill_churn_rest``. The two
selector survivors (ids 100 and 104) leave one entry of one bank holding a
list that is no longer eligible. ``victim_refilling_bank`` catches the hand
mutants that do so for every entry of a bank, but with one stale entry the
list manager locks it once, gives it back and spills the nearer list 17
cycles later (51 cycles after the spill level rises, against 33 to 34 on the
design), and the specification gives no bound that this breaks. Against the
run of 1c9d198 (28 of 30, 16 of 20) the control draw lost these two.

Not covered
-----------

- The bench cannot set ``VICTIM_ENTRIES``, so only the default is run.
- At rest the list manager still tries each deferred refill every 255 cycles
  (a row read, a lock and its release). Nothing reaches the host streams, but
  the engine is not idle.
