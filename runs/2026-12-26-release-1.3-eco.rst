Release 1.3 ECO
===============

Release 1.2's list manager can wait for good on a bank whose fire queue is
full (*Mullite-TSM design review*, CR-24). Release 1.3 fixes it as a
functional ECO on the routed release 1.2 database, with the release's RTL,
flow and constraints left as they are: the change is ``eco/rtl.patch`` on a
copy of the RTL, the same change as gates (``eco/list_manager_delta.v``),
and the ECO stages of ``make eco``. This record covers the fault, the fix
and its checks, the rebuild of release 1.2 that the ECO starts from, the
ECO stages and the sign-off.

The fault on the bench
----------------------

The patched bench (``eco/tb.patch``) was run on release 1.2's RTL with the
sign-off command's bench (a configuration that differs from
``signoff/mullite_tsm_eco.toml`` only in naming the released RTL). Both new
cases hang, each in its first way in, and the second part of
``full_fire_queue`` hangs when run alone (``+test=hand_back_full_fire_queue``):

::

    fail run/test=full_fire_queue: BENCH FAIL hang: rel_valid low for 2000 cycles since cycle 7941
      with 8 releases owed, evt_ready 10 since cycle 8127 with 2 events offered, the CONFIRM_ACK of
      counter 1207 taken at the refill port in cycle 7861
    BENCH FAIL hang: rel_valid low for 2000 cycles since cycle 8549 with 6 releases owed, evt_ready
      10 since cycle 8735 with 2 events offered, the POST of counter 1764 waiting behind refill
      requests of counters 1683 and 1690
    fail run/test=merge_beside_full_bank: BENCH FAIL hang: rel_valid low for 2000 cycles since
      cycle 18287 with 2 releases owed, evt_ready 10 since cycle 18288 with 2 events offered, the
      CONFIRM_ACK of counter 564 taken in cycle 18288, the merge of counter 560 waiting

The engine model (*Protocol models*, section Engine model) finds the same
hang with one bank, a fire queue of two, two table slots and two counters
(counterexample 19, in the specification's section Fire queue and
admission).

The fix
-------

The first form of the fix (commit 1098418) withdrew an opening command that
its bank refused and sent a refused confirm from idle. A reading of it with
directed cases found that a confirm or merge for a full bank was offered,
withdrawn and offered again, in turn with refill hand-backs, so that the
merges for other banks never ran (CR-25): ``merge_beside_full_bank`` hangs
on it, with 393 confirm offers before the hang watch. The second form reads
the bank's ``command_ready`` at idle: a refused confirm goes once its bank
has room, and a merge goes to the lowest complete slot whose bank has room.
On the patched RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Patched bench (12 runs)
     - 18 of 18 items, ``bench_events_per_cycle`` 2.0
   * - Mutants, all modules / control logic
     - 27 of 30 / 14 of 20 (bars 85% and 70%)
   * - Coverage, lines / branches
     - 96.97% / 95.73%
   * - Engine model, release 1.2 / release 1.3
     - hangs in 346,446 states / every invariant holds in 12,653,221
       states; the liveness check finds the first known limit
   * - Directed probes (``make eco-probes``)
     - the two probes of the first known limit hang, the other three pass
       (waits of 6,427 and 8,059 cycles)

Four cases stay open, each reached by a probe (specification, section Known
limits of release 1.3). The first, fire queues holding only refill
requests while every table slot waits on them, is a hang that release 1.2
shares, and closing it needs a register.

The change as gates
-------------------

``eco/list_manager_delta.v`` computes the patched next state of 166
register D pins from release 1.2's register outputs and the old D nets,
with no new register; ``eco/list_manager_delta.tsv`` (written by
``eco/delta_ports.py``) ties its 630 ports to the database. Each bank's
``command_ready`` and the spill branch's condition are rebuilt from their
registers, because flat synthesis left no net that carries them alone. The
equivalence check of the sign-off command, on the delta inserted into the
release's placed database (``place.odb``, logic only) against the patched
RTL's synthesis, passed 6 of 6 items in 90 s; the same database against the
released synthesis fails with 163 registers' next states differing.

The first mapping was 20 cells deep and read -404 ps of setup through the
change at SS on the clock-stage database with placement estimates. Mapping
each bank's room beside the bank with ``request_valid`` last, and the
choices that the banks decide in modules of their own (three copies, each
serving one group of registers), took it to -335 ps before repair; a trial
repair on that database reached -32 ps with 64 buffers and 135 cells sized
up, and -5.9 ps after 215 SLVT swaps more. The ECO itself repairs with Vt
swaps and sizing alone.

Release 1.2 rebuilt
-------------------

The ECO starts from release 1.2's final database, which this machine did
not have, so ``make flow-gds`` rebuilt it from an empty build folder at
commit 1098418 (the flow of 3060e51; later commits change neither the flow
nor its inputs) at 8 threads, with other runs beside it:

.. list-table:: Stages of the rebuild, 8 threads
   :header-rows: 1

   * - Stage
     - Time (s), rebuild
     - Time (s), build of record
     - Peak (MiB), rebuild
   * - synthesis, floorplan, grid, scan, placement, report
     - 689
     - 718
     - 3,401
   * - clock stage, functional and shift
     - 754 and 728
     - 586 and 577
     - 3,179
   * - distribution route and its extraction
     - 1,539
     - 1,232
     - 12,831
   * - global route and repairs, both modes
     - 1,362
     - 1,043
     - 6,160
   * - detailed route
     - 4,463
     - 4,225
     - 20,545
   * - Vt swaps, buffer ECO in func and in shift with its route
     - 485, 323 and 2,355
     - 320, 251 and 1,732
     - 20,209
   * - final database and GDS
     - 249 and 24
     - 172 and 21
     - 5,463
   * - total
     - 12,970
     - 10,876
     - 20,545

The rebuild's figures repeat the build of record's, but its files do not.
Synthesis gives 128,238 instances (117,363 without buffers) and 22,914
registers; the Vt-swap stage swapped the same 380 and 129 cells and the
buffer ECO added the same 33 and 41 hold buffers; the final stage reads
+9.9 ps of setup and +4.3 ps of hold; and ``make checks`` gives every clock
figure of the build of record to 0.01 ps (``core_clk`` 297.95 ps and
58.26 ps at SS, ``scan_clk`` in shift 410.68 ps and 56.36 ps), 55.61%
utilization, 1.08% hold-buffer area, 2.21% SLVT and 135,604 instances. The
final database and the GDS differ byte for byte from the build of record's
(sha256 3bc54ad7... against ed435d4f..., and 49329c5f... against
359d1efc..., both GDS of 268,518,504 bytes); the cause was not looked
into. The base configuration's full sign-off on the rebuilt database
(``signoff run signoff/mullite_tsm.toml -j 4``, 6,460 s, beside the ECO's
route) passed 28 checks, and its record check passed 17 of 17 items: every
figure of runs/signoff.csv repeats to the precision recorded there (setup
9.941 ps, hold 4.276 ps, 210.054 mW, 1,274,342 um of wire, 128,198
instances at synthesis, 55,499 timed endpoints). It failed one check,
``rtl``: 861 registers' next states were unmatched, all behind four flops
that synthesis leaves unnamed in the read path of the refill FIFOs. The
same check on the same database, run alone (``--only rtl -j 2``), passed 6
of 6 items in 226 s, with every one of the 22,977 registers proved; the
failing run had gone on to a second reading of the RTL that the passing
one did not need. So the failure came with the load of the detailed route
beside it, not from the database, and the verdict of that full run is
SIGNOFF FAIL.

ECO stages
----------

``make eco`` at 12 threads on the rebuilt database (``ECO_THREADS`` is 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (s), peak (MiB)
   * - patched sources, their synthesis
     - 128,802 instances, 22,914 registers
     - 134, 970
   * - delta
     - 1,174 cells
     - 3, 95
   * - logic
     - 464 nets read, 166 D pins moved, 1,638 nets touched
     - 9, 1,563
   * - place, new cells at their targets
     - 1,174 cells placed, 1.32 um from their targets on average and
       9.00 um at most; 133,020 release cells locked, none moved; the
       1,044,879 filler cells removed, to be placed again by the final
       stage
     - 33, 2,927
   * - route (stopped by hand)
     - incremental global route of the 1,638 touched nets (the 464 release
       nets among them lose their wires), then the detailed route:
       9,446, 2,707, 2,380, 1,995, 1,918 and 1,874 violations after
       iterations 0 to 5
     - about 2,800, over 22,000
   * - place, four sites of padding beside each new cell
     - 2.95 um from the targets on average, 9.47 um at most
     - 37, 2,927
   * - route
     - 8,459 and 1,802 violations after iterations 0 and 1, then the
       router stopped in iteration 2 with DRT-1231 (the SI pin of
       ``g_bank[3].u_bank.g_fire_row[7].row_data[43]_reg``, a release scan
       flop, had no access point; pin access had found every pin
       accessible)
     - 1,342, 22,521

The new cells fill every free site beside the list manager when placed at
their targets (5-um bins at 96% and 94% cell area, with about a hundred new
cells each), and the first iteration leaves most of its violations there,
end-of-line keep-outs and shorts on M2 to M4. The padding takes those bins
to about 72%, but the router then fails on a pin that the ECO does not
touch. A second route at the targets, in a folder of its own, went on to
1,798, 1,770 and 1,644 violations after iterations 6 to 8, about 7% less an
iteration, and was stopped there, since at that rate sixteen iterations
would leave several hundred. The sign-off command's notes on closing give
the cure for DRT-1231 on ASAP7 ECOs (remove the wires of the net of the pin
named and route again), which ``eco/route.tcl`` now does, at most three
times; those notes also say that ``[frozen]`` placement counts a removed
cell, so the filler cells that the place stage removes have an ``except``
entry with its reason.

Two more routes ran at the end of the session, on 15 cores together:

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after each iteration
   * - two sites of padding (2.05 um from the targets on average), 5
       threads, in a folder of its own
     - 8,676, 2,265, 1,883, 1,088, 852, 573, 482, 417, 348, 308, 196, 149,
       121, 109, 87, 37 and 30 after iterations 0 to 15, where the router
       stopped at its limit of sixteen
   * - ``make eco`` with four sites of padding and the retry, 10 threads
     - 8,459 and 1,802, DRT-1231 on the same pin in iteration 2, the wires
       of its net (``_019018_``) removed, then a second detailed route from
       the start: 10,052, 3,425, 3,077, 2,335, 1,984, 1,865, 1,764, 1,735,
       1,668, 1,648 and 1,620 after its iterations 0 to 10

The route with two sites of padding ended with 30 violations at its
limit of sixteen iterations, still falling; the other stood at about 1,600
when last read. The place stage now pads each new cell by two sites and the
route stage allows 64 iterations (the router stops once it reaches 0); that
pair has not run yet. Fewer touched nets would also help: the 464 release
nets that the delta reads lose their wires and are routed again whole. The repair, fill, final database, GDS, records and
picture stages have run only on trial databases (the global route
database in place of the final one), so this record has no ECO database,
no layout picture of it and no changed-cell counts from it.

A trial of the repair on the global route database with its own
parasitics (not the final SPEF), by Vt swaps and sizing alone, took the
changed logic from -450.4 to +29.2 ps of setup at SS, +0.2 to +334.2 ps at
TT and +253.8 to +495.9 ps at FF, with 1,489 Vt swaps, and left its hold at
+40.0, +20.0 and +9.7 ps; no endpoint went under 0.

Sign-off
--------

The ECO's own configuration, ``signoff/mullite_tsm_eco.toml``, includes the
locked limits, names the patched design and bench, the patched synthesis,
the ECO's database and GDS, and a ``[frozen]`` table whose start is release
1.2's final database (keep: ports, pins, pin order, outline, placement and
the clock tree; goals: no cell moved or removed, at most the 1,174 cells of
the delta added). With no ECO database it has run only in part:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only lock,design,bench,mutants,coverage`` on the patched RTL
     - all five passed (bench 18 of 18 items in 12 runs, mutants 27 of 30
       and 14 of 20, coverage 96.97% and 95.73%), 847 s at ``-j 4``
   * - ``equiv`` on the delta inserted into release 1.2's ``place.odb``
       (logic only), against the patched synthesis
     - PASS, 6 of 6 items, 90 s
   * - the same database against the released synthesis
     - FAIL, 163 registers' next states differ, as they must
   * - ``make eco-bench`` in a clean clone
     - 18 of 18 items, 82 s

``--record`` and ``--release`` on an ECO database, ``frozen``, ``rtl`` and
the layout checks of release 1.3 have not run.

Not run or not met
------------------

- Release 1.3 is not built: the ECO's route stage fails (above), so the
  repair, fill, final database, GDS, records and picture on the real
  database, the ECO's sign-off with ``--record`` and ``--release``,
  ``make eco-checks``, ``make eco-sims`` and the hand-off views of release
  1.3 have not run. The layout picture of release 1.3 does not exist yet.
- The base configuration's full run on the rebuilt release 1.2 database is
  SIGNOFF FAIL on ``rtl`` alone, which passes when run by itself; a full run
  with the machine to itself has not been made on this rebuild.
- Four cases stay open in the fixed design (specification, section Known
  limits of release 1.3); ``make eco-probes`` judges three of them and
  prints the fourth (a refused spill's dropped victim) without judging it.
- The engine model leaves out the other banks, link loss with its replay,
  the op store and multi-beat messages (*Protocol models*, section Engine
  model).
