Release 1.0 build: sibling clock leaves and a 40-ps slew margin
===============================================================

The run of record of release 1.0. The full sign-off of the run record
*Repairs after global route, shift hold swaps and the jemalloc route* left
two checks open: clock-pin slew at TT on six ``host_clk`` synchronizer pins
(84.2 ps against 60) and signal slew at SS on four pins of two long nets
(0.3449 ns against 0.32). This build changes two stages:

- ``flow/clock_repair.tcl`` (commits 7001be8 and 15e0449): before the cut
  of wide and heavy tree nets, a register more than 15 um from its leaf
  buffer moves to the leaf of a sibling buffer (a load of the same parent
  net, so at the same level) that is at least 4 um nearer. Read on the
  trees before the repair, the six slow registers lay 20.6 to 22.6 um from
  their leaf buffer and 13.5 to 14.8 um from a sibling. A first version
  (7001be8) did not count leaves that also drive the tree builder's dummy
  loads and asked for 8 um; its clock stage left the six registers where
  they were (by 0.2 um) and was stopped.
- ``flow/route.tcl`` (commit 14a0dd7): both electrical repairs on
  global-route parasitics take a slew margin of 40 ps (10 ps before).

The build ran from a clean clone of the repository in a folder of its own
(its build folder a link to an empty folder under /var/cache), with
``make signoff JOBS=10 SIGNOFF_FLAGS='--release --record'``: the flow to
GDS, the sign-off command with the release bars, and the project's checks
and simulations. The clone first ran ``make flow-report`` at commit
14a0dd7 and was then pulled to 15e0449; the stages up to the placement
report have the same inputs at both commits, so their stamps held, and
every later stage ran at 15e0449.

Stage times
-----------

Each stage's elapsed time and peak resident memory from ``/usr/bin/time``
(build/flow/logs/STAGE.usage), at 8 threads. ``place`` and ``report`` ran
beside a clean-clone CI run, and ``cts_func`` beside the clock stage's
trial debug session::

    synth           103 s     949 MiB
    floorplan        11 s     737 MiB
    pdn               9 s     627 MiB
    scan              8 s     661 MiB
    place           347 s   1,553 MiB
    report          166 s   3,483 MiB
    cts_func        624 s   3,042 MiB
    cts             670 s   3,431 MiB
    route         1,927 s   5,434 MiB
    detail_route  6,156 s  41,462 MiB
    eco_vt          330 s   3,894 MiB
    final           187 s   5,581 MiB
    gds              20 s   1,683 MiB

In all 10,557 s (2 hours 56 minutes) to GDS, 58% of it in detailed
routing.

Clock stage
-----------

::

    CTS 4 registers on 4 upper tree nets moved to their nearest leaf nets
    CTS 654 registers under 123 parent nets moved to a nearer sibling leaf
    CTS 149 wide or heavy tree nets cut into groups behind 305 new buffers
    CTS func hold repair added 3123 cells: BUFx2_ASAP7_75t_L 3123
    TIMING cts_func-after setup wns 2.9 ps tns 0.0 ps
    TIMING cts_func-after hold wns 15.0 ps tns 0.0 ps
    CTS shift hold repair added 7827 cells: BUFx2_ASAP7_75t_L 7827
    TIMING cts_shift-after hold wns 14.3 ps tns 0.0 ps

The cut took 149 nets and 305 buffers, against 181 and 385 in the flow of
commit 63e0c72. The six ``g_spill_fifo[1]`` registers
now hang on the sibling leaf ``clknet_leaf_1_g_refill_fifo[0]...`` whose
BUFx16f stands at (299.1, 71.7) um, and their old leaf keeps the 14 registers
beside its buffer. ``make check-clocks`` on cts_func.odb (placement
estimate): ``core_clk`` 442.5 ps insertion and 143.4 ps skew at SS (445.9
and 149.5 ps at f760f4a), ``host_clk`` skew 99.7 ps.

Global route
------------

::

    TIMING route_global-before setup wns -206.1 ps tns -18576.0 ps
    [INFO RSZ-0034] Found 1340 slew violations.
    [INFO RSZ-0039] Resized 360 instances.
    [INFO RSZ-0038] Inserted 2060 buffers in 998 nets.
    (setup repair: 467 endpoints, -98.9 ps to -22.7 ps, RSZ-0062 at
     u_list_manager.request_taken[7]_reg/D)
    ROUTE func hold repair on global-route parasitics added 562 cells
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    TIMING route_global-after setup wns -22.7 ps tns -52.3 ps
    TIMING route_global-after hold wns 7.6 ps tns 0.0 ps
    ROUTE shift hold repair on global-route parasitics added 64 cells
    TIMING route_global_shift-after hold wns 10.1 ps tns 0.0 ps

No overflow; the stage took 1,927 s against 1,124 s at commit 63e0c72. The setup repair stopped 22.7 ps short on six list manager
endpoints (request_taken), where the flow of commit 63e0c72 met setup at
this point with +0.9 ps; the cell swaps after the route closed it (below).
Hold needed 562 cells in the functional repair (1,293 at 63e0c72).

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 45639.
    [INFO DRT-0199]   Number of violations = 6210.
    [INFO DRT-0199]   Number of violations = 4175.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE detailed route: 0 violations, 0 antenna violations, every net routed
    detail_route: done in 6156.02 s, peak memory 41461 MiB

The peak is 67 MiB over that of dc80cca and still over the 40-GB aim.

Vt-swap ECO and final database
------------------------------

::

    TIMING eco_vt-before setup wns -42.5 ps tns -44.9 ps
    ECO vt pass 1: 12 endpoints under the margin, 116 cells swapped, setup wns 13.4 ps
    TIMING eco_vt-after-func hold wns 4.5 ps tns 0.0 ps
    ECO vt hold pass 1: 4 shift endpoints under 12.0 ps at the fast corner, 0 cells swapped, shift hold wns 9.2 ps
    FINAL 1012223 filler cells, 16646 tap cells
    TIMING final-func setup wns 13.4 ps tns 0.0 ps
    TIMING final-func hold wns 4.5 ps tns 0.0 ps
    FINAL GDS of 270077542 bytes in build/flow/final.gds

Setup read 19.8 ps worse on the extracted routed design than at global
route; one pass of LVT-to-SLVT swaps on the failing paths (116 cells) left
+13.4 ps with no wire moved. The worst setup path after the swaps ends at
``g_bank[6].u_bank.s3_record[69]_reg/D``.

Project checks
--------------

``make checks`` on final.odb with its extracted parasitics (inside
``make signoff``)::

    FIGURE core_clk_insertion_mean_slow_ps 383.86 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 428.50 350 FAIL
    FIGURE core_clk_skew_slow_ps 147.66 80 FAIL
    FIGURE ctl_clk_insertion_max_slow_ps 317.06 420 PASS
    FIGURE host_clk_insertion_max_slow_ps 220.27 350 PASS
    FIGURE host_clk_skew_slow_ps 96.27 80 FAIL
    FIGURE core_clk_insertion_max_fast_ps 298.75 350 PASS
    FIGURE core_clk_skew_fast_ps 114.31 80 FAIL
    FIGURE host_clk_skew_fast_ps 66.23 80 PASS
    FIGURE scan_clk_insertion_max_slow_ps 671.82 350 FAIL
    FIGURE scan_clk_skew_slow_ps 194.16 80 FAIL
    FIGURE hold_buffer_area_pct 4.05 10 PASS
    FIGURE slvt_instance_pct 1.82 25 PASS
    FIGURE instance_count 144778 - INFO
    NOTE 11576 hold buffers; 13753 buffers and delay cells added since placement, clock tree aside

Against the flow of commit 63e0c72, ``core_clk`` skew at SS fell from
184.4 to 147.7 ps and insertion from 461.8 to 428.5 ps, ``host_clk`` skew
from 113.7 to 96.3 ps (66.2 ps at FF, now within 80), and ``scan_clk`` in
shift from 702.4 / 217.1 to 671.8 / 194.2 ps. The cause of these gains was
not traced path by path; the sibling-leaf move is the only change to the
trees. Both fault tests failed as they must; so did the floorplan check's.

Routed picture (``scripts/layout_picture.tcl`` on final.odb, M2 to M7):
runs/layout_route.png.

Hand-off and simulations
------------------------

``make handoff`` on final.odb (542 s, beside the sign-off run): 26 files,
manifest of commit 15e0449 on a clean tree. Hold slack there: func +36.8,
+20.3 and +4.5 ps at SS, TT and FF; shift +28.4, +16.8 and +9.2 ps; worst
``ctl_clk`` to ``core_clk`` hold 8.8 ps and ``core_clk`` to ``ctl_clk``
hold 48.4 ps at FF (10.7 and 45.6 ps at 63e0c72).

``make sims`` (555 s): the reset simulation passes and its bad-input test
fails as it must; the scan shift simulation passes all 8 chains of
final.odb and its bad-input test fails as it must.

``make signoff`` itself did not run to its end as meant: its sign-off step
was called with ``--release --record``, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), and make stopped the project checks at the
failing clock checks before the simulations. The target now runs the
project checks with ``-k``, and the README gives the record and release
runs as commands of their own.

Sign-off with --record
----------------------

``make signoff-run JOBS=10 SIGNOFF_FLAGS=--record`` in the clone, on
final.odb (5,765 s, peak 19.7 GiB, beside the hand-off and the
simulations)::

    SIGNOFF FAIL mullite_tsm (not signed off): 25 passed; failed: clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Clocks and electrical failed only on their four pending rows ("nothing
fails under the pending row ... remove the row"): clock-pin slew at TT and
signal slew at SS are now within their limits. Lock was not applicable in
the clone, which has no locked copy beside it. Figures written to
runs/signoff.csv: setup_slack_ns 0.013358, hold_slack_ns 0.00453,
cell_area_um2 20853.1, power_mw 214.05, wire_length_um 1,298,634 (1.621
million vias); static IR drop 1.394% (9.758 mV); 0 DRC violations.
Slack: setup +13.4 ps at SS, +183.2 at TT and +274.9 at FF in func.

Release run
-----------

``make signoff-run JOBS=14 SIGNOFF_FLAGS=--release`` in the main working
copy at commit a2b0a9d (runs/signoff.csv of the run above, the pending
rows of the slews removed), its build folder the clone's, so that the
locked limits were compared (4,717 s, peak 20.1 GiB)::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mullite_tsm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of that run: setup +13.4 / +183.2 / +274.9 ps (func, SS / TT /
FF), hold +36.8 / +20.3 / +4.5 ps func and +27.1 / +16.6 / +6.5 ps shift;
worst clock-pin slew 47.8 ps at TT on
``g_bank[7].u_bank.g_fire_row[0].row_data[33]_reg/CLK`` (0 of 22,916 pins
over 60 ps); worst signal slew 0.2558 ns at SS on ``place14211/A`` (0 over
0.32 ns); power 214.1 mW at TT (macros 176.1, clock 18.2, leakage 5.5);
static IR drop 1.15% on VDD and 1.39% on VSS; 0 DRC violations; wire
1,298,634 um. The bench, coverage and mutant figures equal those of the
run with ``--record`` (16 of 16 bench items, 96.9% of lines, 95.5% of
branches, mutants 90% and 70% for control logic).

The project's own targets that the sign-off command does not measure stay
open with their figures in the pending list: the clock distribution's
insertion and skew (above) and the detailed route's memory.
