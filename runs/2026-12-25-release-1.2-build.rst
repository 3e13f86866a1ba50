Release 1.2 build
=================

The build of record of release 1.2 runs in a clean clone of the repository
with a build folder that began empty (``make flow-scan`` at commit a276a93,
then ``make flow-cts`` and ``make flow-gds`` as the flow's commits landed,
each stage kept only where its inputs' content was unchanged). It is the
fourth clock design (run record *Fourth clock design*) at 8 threads. The
flow of the build is that of commit 3060e51; the commit that adds this
record changes only a comment in ``flow/clock_route.tcl`` (where the one
unit of overflow of the distribution's route lies); since the stamps hash
the scripts' text, a build of that commit runs the distribution route and
every stage after it again.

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

Detailed route
--------------

The detailed route took 4,225 s and 20,529 MiB (3,120 s in release 1.1):
50,233 violations after the first pass, then 5,208, 3,091, 83, 12, 12, 3
and 0; every net routed, no antenna violation. It kept the distribution's
wires: ``make check-clock-wires`` on ``route.odb`` reads the same wire by
class as on the distribution route within 2 um a class, the worst
distribution net below M5 at 0.86 um a pin, and the 2,399 leaf nets on the
signal layers (11,068 / 22,850 / 7,349 um on M2 / M3 / M4).

``make check-clocks`` on ``route.odb`` with its extraction
(``route_vt_before.spef``, written by the Vt-swap stage), before the ECO,
against the clock stage and the distribution extracted alone:

.. list-table:: ps, SS (FF)
   :header-rows: 1

   * - Figure
     - Clock stage
     - Distribution extracted
     - Detailed route, extracted
     - Limit
   * - ``core_clk`` insertion, latest register
     - 305.9 (209.1)
     - 284.5 (199.5)
     - 298.0 (212.7)
     - 350
   * - ``core_clk`` skew, and to ``ctl_clk``
     - 48.2 (41.3)
     - 55.1 (50.0)
     - 58.3 (53.4)
     - 80
   * - ``ctl_clk`` insertion, skew
     - 288.3, 5.9 (191.7, 2.7)
     - 258.4, 6.6 (170.6, 3.7)
     - 255.2, 7.7 (174.9, 4.4)
     - 420, 80
   * - ``host_clk`` insertion, skew
     - 218.2, 29.0 (131.0, 21.5)
     - 198.2, 24.0 (120.4, 18.4)
     - 211.4, 28.5 (128.2, 22.3)
     - 350, 80
   * - ``scan_clk`` insertion, skew, in shift
     - 417.5, 51.5 (306.9, 63.7)
     - 373.7, 64.1 (281.5, 66.3)
     - 410.7, 56.4 (312.1, 71.9)
     - 350, 80
   * - macro leads, ``core_clk``
     - 34.4 to 68.7 (16.6 to 46.6)
     - 42.2 to 64.9 (25.4 to 45.3)
     - 37.2 to 68.9 (17.6 to 49.7)
     - 20 to 100 (10 to 60)
   * - macro leads, ``host_clk``
     - 40.3 to 44.6 (20.2 to 24.7)
     - 37.5 to 41.3 (19.2 to 23.3)
     - 37.7 to 42.1 (19.0 to 23.4)
     - same

The routed design agrees with the clock stage within 12.1 ps on every
insertion and skew figure of ``core_clk`` and ``scan_clk`` at SS and FF
(release 1.1: 17.7 ps of insertion and 43.3 ps of skew at SS), and every
target but ``scan_clk``'s insertion is met on it. ``scan_clk`` stays about
60 ps over 350 ps, as the specification's derivation for a west-edge pin
gives (CR-18).

ECO and final database
----------------------

The routed database read -5.4 ps of setup and -13.8 ps of functional hold
at its first extraction, against -23.2 ps and -7.3 ps in release 1.1. The
Vt-swap stage swapped 380 cells to SLVT for setup (+10.0 ps after it) and
129 scan-only cells to a slower Vt for shift hold (-16.5 to -14.3 ps at
FF). The buffer ECO found no register clock pin over 55 ps of slew at TT
(53.4 ps at worst, 67.3 ps in release 1.1), so it split no clock net, and
added 33 hold buffers in the functional round and 41 in shift; their nets
routed with 0 violations. The final stage read +9.9 ps of setup and +4.3 ps
of hold on the flow's own extraction.

.. list-table:: Stages of the build of record, 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak (MiB)
   * - synthesis, floorplan, grid, scan, placement, report
     - 718
     - 3,401
   * - clock stage, functional and shift
     - 586 and 577
     - 3,167
   * - distribution route and its extraction
     - 1,232
     - 12,892
   * - global route and repairs, both modes
     - 1,043
     - 6,162
   * - detailed route
     - 4,225
     - 20,529
   * - Vt swaps, buffer ECO in func and in shift with its route
     - 320, 251 and 1,732
     - 20,213
   * - final database and GDS
     - 172 and 21
     - 5,462
   * - total
     - 10,876
     - 20,529

Project checks on the final database
------------------------------------

``make checks`` and ``make sims`` on ``build/flow/final.odb`` with its
extracted parasitics (``final.spef``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``core_clk`` insertion and skew, SS (FF)
     - 298.0 ps and 58.3 ps (212.8 and 53.4), met
   * - ``core_clk`` to ``ctl_clk`` skew
     - 58.3 ps (53.4), met
   * - ``ctl_clk``, ``host_clk``
     - 255.2 / 7.7 ps and 211.4 / 28.5 ps at SS, met
   * - ``scan_clk`` in shift
     - 410.7 ps of insertion (missed, 350), 56.4 ps of skew (met); 312.1 and
       71.9 ps at FF
   * - macro leads at SS (FF)
     - ``core_clk`` 37.2 to 68.9 (17.6 to 49.7), ``host_clk`` 37.7 to 42.1
       (19.0 to 23.4), ``scan_clk`` 40.0 to 67.0 (19.6 to 58.4), all in
       their windows
   * - distribution wire below M5
     - 0.86 um a pin at worst, against 2.0
   * - hold buffers, SLVT, utilization
     - 1.08% of cell area (2,934 cells), 2.21% of 135,604 instances, 55.61%
   * - bad-input tests
     - the weak clock buffer (skew 58.3 to 113.1 ps), the SLVT cells, the
       80 um of M3 on a branch net (8.24 um a pin) and the broken scan
       chain and flop without reset are all caught
   * - scan shift, reset
     - all 8 chains shift through the final netlist; no control output is
       unknown after reset
   * - floorplan and scan rules (``make check-floorplan`` and its
       bad-input test on ``place.odb``, run in the clone on 2026-12-26
       with every stage kept by its stamp)
     - all 10 rules pass (utilization 52.03% at the floorplan, 40 macros
       in facing pairs, clock pins at their edge centres, 8 chains of 2,864
       to 2,865 flops, M2 to M7); the flipped macro is caught

The hand-off views (``make handoff``, 26 files) read hold +30.3 / +18.3 /
+4.3 ps in the functional mode and +20.9 / +13.8 / +4.4 ps in shift at SS
/ TT / FF, on 27,063 and 28,367 endpoints. On release 1.1's database the
hold report timed 17,742 shift endpoints with the old constraints and
28,367 with the new ones, and the sign-off, run there with the new
constraints (``--only slack``), counted the same 28,367 (27,140 in its
release run with the old ones; the difference is the clock gates' SE
checks that the free ``scan_en`` adds). ``ctl_clk`` to ``core_clk`` hold is
8.7 ps and ``core_clk`` to ``ctl_clk`` hold 28.6 ps at FF.

The pictures of this build are ``runs/layout_route_1.2_build.png`` (M2 to
M7 with the supply straps) and ``runs/clocks_final_1.2_build.png`` (the
trees of the final database by level).

Sign-off with the record
------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` in the clone on this database
gave SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge; 4,321 s at ``-j 8``, peak
18.3 GiB. Its runs/signoff.csv is committed. From its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 release run
     - Release 1.2 build, record run
   * - Setup, SS / TT / FF (ps)
     - +13.2 / +192.1 / +288.3
     - +9.9 / +190.9 / +281.9
   * - Hold, func, SS / TT / FF (ps)
     - +27.4 / +14.5 / +3.5
     - +30.3 / +18.3 / +4.3
   * - Hold, shift, SS / TT / FF (ps)
     - +21.9 / +13.9 / +4.5
     - +20.9 / +13.8 / +4.4
   * - Clock-pin slew, TT (ps)
     - 55.1
     - 53.4
   * - Signal slew, SS (ps)
     - 252.2
     - 280.3
   * - Power, TT (mW) / IR drop VDD, VSS
     - 210.6 / 1.41%, 1.20%
     - 210.1 / 1.32%, 1.12%

Release run
-----------

``make signoff-run SIGNOFF_FLAGS='--release --out build/signoff/release'``
ran from the repository on the same final database on 2026-12-26, started
at commit 58342da; the two commits made while it ran (468bd8f and 714d195)
change only the hand-off manifest, a new measurement script, its make rule
and the specification, none of which the command reads. It gave SIGNOFF
PASS with 29 checks passed (the 27 of the record run, lock and record) and
none open; frozen, antenna, rebuilt, levels and faults had nothing to
judge. It took about 4,980 s at ``-j 8`` beside a CI run and the
measurement below; its peak memory was not recorded. The record check
passed its 17 items: each of the 15 figures that it compares with the
committed runs/signoff.csv equals its recorded value.

::

    PASS  slack        36 of 36 items passed, 2948 s
    PASS  clocks       16 of 16 items passed, 4594 s
    PASS  ir           2 of 2 items passed, 4910 s
    PASS  routing      6 of 6 items passed, 4957 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mullite_tsm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record run's: setup +9.9 / +190.9 / +281.9 ps, hold
func +30.3 / +18.3 / +4.3 ps and shift +20.9 / +13.8 / +4.4 ps at SS / TT
/ FF, clock-pin slew 53.4 ps at TT, signal slew 280.3 ps at SS, 210.1 mW,
IR drop 1.32% and 1.12%. The worst shift hold path at FF runs from
``g_bank[6].u_bank.g_fire_row[1].row_data[3]_reg`` to
``g_bank[6].u_bank.request[0]_reg/SI``.

Shift hold margins against the routed trees
-------------------------------------------

The shift hold repair gives each chain step a margin by kind (2 ps inside
a leaf, 10 ps between leaves, 15 ps at a tree change) on top of the
mode's 10-ps uncertainty. ``make shift-hold-agreement`` (new,
``scripts/shift_hold_agreement.tcl``) measured how far each step's hold
skew moved from the clock stage (``cts.odb``, placement estimate) to the
final database (``final.spef``), one corner per session. The skew is the
one the hold check sees: late capture clock arrival minus early launch
clock arrival, less the reconvergence credit; a lockup latch launches on
the falling edge. Every step is traced and classed as the repair does, and
the script stops if a hold path starts anywhere but the traced launch cell
or if its source latency disagrees with the launch pin's arrival; all
22,908 steps passed both tests at both corners. It took about 6.5 minutes
for both corners and 4.3 GB. Given a SPEF path that does not exist, or
the routed database with no SPEF, it stops with an error and writes no
figure.

::

    kind        steps  move_min move_mean  move_p99 move_p999  move_max  margin  over_margin
    FF
    same_leaf   20502     -3.51      0.11      1.00      2.02      5.03     2.0           21
    other_leaf   2402    -25.70      0.73     11.43     32.83     35.12    10.0           39
    other_tree      4    -15.54     -4.49      0.34      0.34      0.34    15.0            0
    SS
    same_leaf   20502     -3.89      0.12      0.96      2.03      5.44     2.0           21
    other_leaf   2402    -27.24      0.32      9.79     29.03     32.68    10.0           23
    other_tree      4    -28.40     -9.07      0.38      0.38      0.38    15.0            0

The margin inside a leaf holds. Between leaves the 99th percentile at FF
is 11.4 ps, so 12 ps would match it, and the tail reaches 35.1 ps: of the
7 steps that moved more than 20 ps, 6 lie in bank 6. The worst of them,
``g_bank[6].u_bank.g_fire_row[1].row_data[3]_reg`` to
``g_bank[6].u_bank.request[0]_reg/SI``, moved 32.8 ps and kept +4.38 ps of
hold at FF (+17.5 ps at the clock stage); it is the path that the
sign-off names as its worst shift hold at FF (+4.4 ps). The two lockup latch inputs moved by under
0.4 ps and the two steps after the latches have about 5 ns of slack, so
the 15-ps margin there buys nothing. Every step that moved past its margin
still meets hold. The flow keeps 2, 10 and 15 ps for this release; the
measurement supports 2, 12 and 2 ps. A flat margin large enough for the
tail would add cells on all 2,402 steps between leaves; timing the route
stage's repair on the distribution as routed might find those few steps,
and was not tried.

A trial took the measured margins (2, 12 and 2 ps) through the clock stage
and the route stage, in a clean clone of commit 25225f6 with only
``shift_hold_margins`` changed and the stages up to placement copied from
the build of record (their stamps held). It is not part of the release:

.. list-table:: Shift hold repair, margins 2 / 10 / 15 against 2 / 12 / 2 ps
   :header-rows: 1

   * - Figure
     - Build of record
     - Trial
   * - Shift hold before and after repair, clock stage
     - -39.2, -0.8 ps
     - -39.2, 0.0 ps
   * - Shift hold cells, clock stage
     - 1,222
     - 1,466
   * - Shift hold before repair and cells, global route
     - -13.3 ps, 11 cells
     - -15.4 ps, 17 cells
   * - Functional hold and setup after repair, global route
     - +11.6 ps, +1.9 ps
     - +11.5 ps, +2.1 ps

The margins cost 250 more shift hold cells (about 0.1% of the cell area)
and leave the functional mode as it was. The trial's detailed route was
stopped for time after 11 iterations and about 85 minutes, still at 171
violations (79 of them shorts on M6), where the build of record reached 0
after 9; whether these margins lift the routed design's worst shift hold
step, which moved 32.8 ps, was therefore not measured.

Not done
--------

The shift hold margins were measured but not changed, and no build has run
with 12 ps between leaves. The incremental global routes left six
congestion reports with unreadable file names in the checkout's root, each
the 1 unit of overflow on ``clkbranch_core_2_21``; they were removed by
hand, and the hand-off manifest was written again with the tree clean
(its views' hashes unchanged).
