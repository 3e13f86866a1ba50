Release 1.2 build
=================

The build of record of release 1.2 runs in a clean clone of the repository
with a build folder that began empty (``make flow-scan`` at commit a276a93,
then ``make flow-cts`` and ``make flow-gds`` as the flow's commits landed,
each stage kept only where its inputs' content was unchanged). It is the
fourth clock design (run record *Fourth clock design*) at 8 threads.

Route stage
-----------

Four attempts at the route stage failed or were stopped before the one that
stands, each on a fault of the new distribution handling:

- The global route skips every net that already has wires, and its
  estimate then gives those nets no wire at all; the route stage therefore
  reads the distribution's parasitics from a SPEF. Read after the
  global-route estimate, that SPEF replaced every other net's parasitics
  with nothing (OpenSTA's ``read_spef`` replaces its corner's whole set):
  setup read +112 ps, and the hold repair, whose new nets were estimated
  from placement, kept reading its worst endpoint fixed (+25.8 ps) while
  the global-route view kept it at -26.9 ps through three rounds (commits
  217a5e9 and 952444f). Each estimate of the route stage now writes the
  global route's SPEF, replaces the distribution nets' sections with the
  clock stage's estimate, and reads the result.
- With the distribution on M5 free, every vertical run took M5; the
  distribution route now runs on M6 and M7 (commit 988153b, run record
  *Fourth clock design*).
- With hold met at global route the hold rounds had nothing to do, and the
  setup repair's buffers were never legalized (DPL-0033; commit 609ac18
  legalizes and routes them in an incremental route of their own).
- The first electrical repair ran ahead of its incremental route, which
  left 791 new nets without guides once the repair timed on the SPEF read
  back, and the shift session found no global route (EST-0005; commit
  3060e51).

The stage that stands (commit 3060e51) took 1,043 s and
6,162 MiB. Its global route ended with no overflow on any layer (M2 37.2%,
M6 26.7%, M7 1.7% used); the north pin row has no congestion.

.. list-table:: Global route, SS for setup and the worse of SS and FF for hold (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1 (second design)
     - Release 1.2 build
   * - Setup before repair, func
     - -106.7
     - -33.0
   * - Setup after repair, func
     - -40.9
     - +1.9
   * - Hold before repair, func
     - -28.1
     - +9.6
   * - Hold after repair, func
     - +9.4 (569 cells)
     - +11.6 (no cells)
   * - Hold before and after repair, shift
     - -34.2, -0.1 (334 cells)
     - -13.3, 0.0 (11 cells)

The worst setup path before the repair ran from
``u_list_manager.request_seen[2]_reg`` to ``u_list_manager.slots[255]_reg``
(-33.0 ps): 18 cells, four of them repeaters on one high-fanout net of the
slot update (266 ps), from a register of tap 3 to one of tap 4. The repair
at global route closed it, so the Vt swaps after the route start from a
design with setup met.
