Clock net repair, spacing-only clock rule and the routed ECO
============================================================

The routed design of the run record *Designed clock distribution* failed
sign-off on DRC and routing (the distribution's double-width rule), on slack
(setup -43.1 ps at SS; hold at TT and FF, with the routed ECO rounds not
run), on clock-pin slew (10 host FIFO pins at TT) and on electrical slew
(the list manager's level-2 clock net). This run changes the clock stage and
the ECO and runs the flow again from the clock stage, on the placement of
that run (commit 91eeac1's netlist, flow of commit f760f4a):

- ``flow/clock_repair.tcl``, after the tree builder: registers that hang on
  an upper tree net move to their nearest leaf net, and builder nets with
  more than 8 buffer loads, more than 32 register loads, or register loads
  over more than 40 um (half perimeter) are cut along their longer side into
  groups, each behind a BUFx12f at its centre.
- The distribution's non-default rule is double spacing at each layer's own
  width. The deck's width tables allow only 0.024 and 0.120 um on M5 and
  0.032 and 0.160 um on M6 and M7, and no bend in a wide M5 wire.
- The functional ECO round repairs setup by sizing and Vt swap before hold,
  and every net whose pins change loses its wires for the router
  (``flow/eco.tcl``, commit f760f4a).
- The detailed route and the shift ECO round run with a fixed malloc mmap
  threshold, to test whether glibc's heaps hold the router's memory.
- After the buffer ECO's detailed route failed (below), a setup ECO by Vt
  swaps alone (``flow/eco_vt.tcl``, commit 88f7dd0) takes its place in the
  chain to GDS.

Clock stage
-----------

::

    CTS 4 registers on 4 upper tree nets moved to their nearest leaf nets
    CTS 181 wide or heavy tree nets cut into groups behind 385 new buffers
    CTS 86 clock gates moved up their trees by 112 levels in all
    CTS 15 pad buffers under the taps
    TIMING cts_func-before setup wns -104.0 ps tns -15814.6 ps
    TIMING cts_func-before hold wns -55.9 ps tns -12463.4 ps
    CTS func hold repair added 3226 cells: BUFx2_ASAP7_75t_L 3226
    TIMING cts_func-after setup wns 1.1 ps tns 0.0 ps
    TIMING cts_func-after hold wns 14.8 ps tns 0.0 ps

``make check-clocks`` on cts_func.odb (placement estimate)::

    FIGURE core_clk_insertion_mean_slow_ps 403.01 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 445.88 350 FAIL
    FIGURE core_clk_skew_slow_ps 149.51 80 FAIL
    FIGURE ctl_clk_insertion_max_slow_ps 371.62 420 PASS
    FIGURE host_clk_skew_slow_ps 102.48 80 FAIL
    FIGURE core_clk_skew_fast_ps 99.94 80 FAIL

The cut adds a level to 181 nets, and the clock stage's figures are worse
than the previous run's (426.4 ps and 127.3 ps): the earliest and latest
sinks are macro clock pins (bank 3's list 1 and bank 7's list 0), and the
registers alone spread 143.6 ps.

Shift::

    CTS shift: core_clk registers at 673.0 ps
    CTS shift: ctl_clk registers at 538.1 ps after 12 delay buffers
    CTS shift: host_clk registers at 675.3 ps after 7 delay buffers
    SCAN 8 chains of 22914 flops, 2 tree changes, 1604 leaves, 64546 um
    CTS shift hold repair added 7767 cells: BUFx2_ASAP7_75t_L 7767
    TIMING cts_shift-after hold wns 14.7 ps tns 0.0 ps

Global route
------------

No overflow (M2 and M3 at 37.6%, M6 at 27.0%)::

    TIMING route_global-before setup wns -106.0 ps tns -18201.5 ps
    TIMING route_global_func-hold-before setup wns 13.7 ps tns 0.0 ps
    TIMING route_global_func-hold-before hold wns -42.9 ps tns -7199.6 ps
    ROUTE func hold repair on global-route parasitics added 1296 cells
    TIMING route_global-after setup wns 0.9 ps tns 0.0 ps
    TIMING route_global-after hold wns 10.6 ps tns 0.0 ps
    ROUTE shift hold repair on global-route parasitics added 119 cells
    TIMING route_global_shift-after hold wns 7.8 ps tns 0.0 ps

Against the previous run, setup before repair is -106.0 ps instead of
-199.6, and the repair now meets both setup and hold.

``make check-clocks`` on route_global.odb (global-route estimate)::

    FIGURE core_clk_insertion_mean_slow_ps 414.71 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 501.44 350 FAIL
    FIGURE core_clk_skew_slow_ps 201.44 80 FAIL
    FIGURE host_clk_skew_slow_ps 112.05 80 FAIL
    FIGURE core_clk_skew_fast_ps 149.46 80 FAIL
    FIGURE scan_clk_insertion_max_slow_ps 771.94 350 FAIL
    FIGURE scan_clk_skew_slow_ps 237.20 80 FAIL

Where the spread comes from, by ``scripts/clock_spread.tcl`` on the same
database (register clock pins only, SS)::

    SPREAD tap                          branch  flops      min     mean      max
    SPREAD u_core_clock_mux.u_mux_tap_3 gated    1906    392.2    424.6    501.4
    SPREAD u_core_clock_mux.u_mux_tap_2 gated    1550    395.6    423.7    466.7
    SPREAD u_core_clock_mux.u_mux_tap_6 gated    1538    378.3    409.3    435.9
    ...
    SPREAD bin  380 ps    452
    SPREAD bin  400 ps   5352
    SPREAD bin  410 ps  10132
    SPREAD bin  440 ps    621
    SPREAD bin  470 ps    272

::

    SPREAD registers within 50 ps of the latest (501.4 ps), by unit: g_refill_fifo[1] 12 g_spill_fifo[1] 7 u_spill_refill 6 g_bank[3] 14 u_list_manager 327

Of the 366 registers within 50 ps of the latest, 327 are the list
manager's, under its operation clock gate at tap 3; the earliest are the
fire rows of banks 4 and 7 (378 ps). Below 450 ps lie 21,508 of the 21,905
registers, which span 72 ps. The list manager's gated subtree is the
largest single cause of the ``core_clk`` skew; the macro clock pins, whose
advance is set by whole tree levels, are the next (earliest and latest
sinks at the clock stage).

Picture of the trees at the clock stage (``make clock-picture`` on
cts.odb): runs/clocks_cts.png.

Detailed route
--------------

Eight threads, pinned, with ``MALLOC_MMAP_THRESHOLD_=262144``::

    [INFO DRT-0199]   Number of violations = 45277.    (first pass)
    [INFO DRT-0199]   Number of violations = 6223.
    [INFO DRT-0199]   Number of violations = 3854.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE detailed route: 0 violations, 0 antenna violations, every net routed
    detail_route: done in 8058.54 s, peak memory 44592 MiB

With the distribution's wires at their own width the router finished clean
in its sixth pass, where the previous run kept 232 violations (261 of 265 at
its tenth pass on the wide M5 wires).

Memory (review row CR-8). The resident size rose as before (16.4 GB at
2:12 and 26.9 GB at 5:06 into the first pass, against 16.4 and 30.2 GB at
1:51 and 4:09 without the setting), so the fixed mmap threshold does not
lower it. A look at the process's memory map in the first pass found
27.3 GB in 417 of glibc's 64-MB per-thread heaps and 7.6 GB in the main
heap, of 39 GB resident. A test of the first pass on the earlier design's
global route with jemalloc preloaded (``LD_PRELOAD=libjemalloc.so.2``, 8
threads, stopped after 31:43 including pin access, the last minutes beside
the ECO route below) read::

    elapsed time = 00:02:03, memory = 14791.11 (MB).
    elapsed time = 00:04:40, memory = 5014.54 (MB).
    elapsed time = 00:06:53, memory = 9250.98 (MB).
    elapsed time = 00:10:56, memory = 25064.31 (MB).
    elapsed time = 00:14:20, memory = 7857.79 (MB).
    elapsed time = 00:18:23, memory = 17144.70 (MB).
    Maximum resident set size (kbytes): 33913120

where glibc held 30.2 to 39.1 GB over the same part of the same pass. The
router's live data between batches of workers is therefore under 8 GB, and
glibc keeps the freed scratch memory of the workers. The test did not reach
the end of the first pass, so the full route's peak with jemalloc is not
yet measured; the flow still runs the route with the setting above.

Buffer ECO rounds
-----------------

The functional round (``make flow-eco``) read the routed design at
-5.3 ps of setup and +4.1 ps of hold (extracted, SS and FF)::

    TIMING eco_func-setup setup wns 10.6 ps tns 0.0 ps
    ECO func: new cells by name and master: {holdN BUFx2_ASAP7_75t_L} 293
    ECO func: 597 cells new, changed or removed, 1202 nets routed again

The shift round added its hold buffers and started the detailed route of
the nets that both rounds left without wires. The router works over the
whole block, and its first pass read::

    Completing 50% with 2946966 violations.
    elapsed time = 00:23:28, memory = 45505.98 (MB).
    Completing 60% with 3108653 violations.
    elapsed time = 00:27:04, memory = 46859.20 (MB).

with 17 GB in swap, and it was stopped. The first detailed route of the same design read 45,277 over its whole
first pass; the likely cause of the difference is under Full sign-off. The buffer rounds stay as ``make
flow-eco`` and ``make flow-eco-shift``, out of the chain.

Setup ECO by Vt swaps
---------------------

The cells of one function and drive share one layout in every Vt flavour,
so a swap moves no pin and the routed wires stand. ``flow/eco_vt.tcl``
swaps the LVT cells on every setup path under the flow's 10-ps margin at
SS to SLVT::

    TIMING eco_vt-before setup wns -5.3 ps tns -5.3 ps
    TIMING eco_vt-before hold wns 4.1 ps tns 0.0 ps
    ECO vt pass 1: 11 endpoints under the margin, 87 cells swapped, setup wns 12.7 ps
    TIMING eco_vt-after-func setup wns 12.7 ps tns 0.0 ps
    TIMING eco_vt-after-func hold wns 4.1 ps tns 0.0 ps

A first version passed the margin in seconds where the command takes ps,
swapped 20 cells for +1.2 ps, and then stopped on the shift constraints,
which OpenSTA does not take in the same session as the functional port
budgets; the stage of record checks the functional mode only.

Final database
--------------

::

    FINAL 1020811 filler cells, 16646 tap cells
    TIMING final-func setup wns 12.7 ps tns 0.0 ps
    TIMING final-func hold wns 4.1 ps tns 0.0 ps

``make checks`` on final.odb with its extracted parasitics::

    FIGURE core_clk_insertion_mean_slow_ps 385.47 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 462.02 350 FAIL
    FIGURE core_clk_skew_slow_ps 185.49 80 FAIL
    FIGURE ctl_clk_insertion_max_slow_ps 322.33 420 PASS
    FIGURE host_clk_skew_slow_ps 115.19 80 FAIL
    FIGURE core_clk_insertion_max_fast_ps 325.90 350 PASS
    FIGURE core_clk_skew_fast_ps 141.60 80 FAIL
    FIGURE host_clk_skew_fast_ps 87.93 80 FAIL
    FIGURE scan_clk_insertion_max_slow_ps 702.93 350 FAIL
    FIGURE scan_clk_skew_slow_ps 219.24 80 FAIL
    FIGURE hold_buffer_area_pct 4.39 10 PASS
    FIGURE slvt_instance_pct 1.88 25 PASS
    NOTE 12408 hold buffers; 12568 buffers and delay cells added since placement, clock tree aside

Against the previous routed design, ``core_clk`` insertion fell from 489.7
to 462.0 ps and its skew from 205.3 to 185.5 ps at SS, and ``scan_clk`` in
shift from 717.6 / 247.3 to 702.9 / 219.2 ps; the ``host_clk`` skew rose
from 107.4 to 115.2 ps. The clock stage (445.9 ps, 149.5 ps) and the routed
design still differ by 16 ps of insertion and 36 ps of skew, so the 15-ps
agreement is not shown. Both fault tests of ``make checks`` failed as they
must.

``make sims`` on the final netlist: the scan shift simulation passes all 8
chains (2,864 to 2,865 flops, 2 lockup latches), its bad-input test fails
as it must, and the reset simulation passes.

Routed picture (``scripts/layout_picture.tcl`` on final.odb, M2 to M7):
runs/layout_route.png.


Full sign-off
-------------

``signoff run signoff/mullite_tsm.toml -j 10 --record`` on this final.odb
(build/signoff/mullite_tsm, 5,558 s, 16.1 GiB peak) wrote runs/signoff.csv::

    SIGNOFF FAIL mullite_tsm (not signed off): 21 passed; failed: crossings, routing, drc, lvs, slack, electrical; open: clocks

Against the previous full run (commit fbdae27), functional setup and hold
now pass at SS, TT and FF (setup +12.7 ps at SS, hold +4.1 ps at FF),
shift hold passes at SS, the clock-pin slew at TT fell from 134.2 to
90.0 ps on 6 pins, and the electrical slew passes at TT and FF, with
30 pins left at SS. The crossings check passes but for its pending row,
which matches nothing now. Worst paths of each mode and corner, from the
sign-off's timing reports::

    func SS setup  +540.4  u_core_reset_sync.sync_second_reg -> u_core_reset_to_host.sync_first_reg
    func SS hold    +40.3  g_bank[0].u_bank.g_event_row[1].row_data[15]_reg -> g_bank[0].u_bank.s0_increment[15]_reg
    func TT hold    +22.7  g_bank[6].u_bank.s3_row[1]_reg -> g_bank[6].u_bank.g_fire_row[5].row_data[46]_reg
    func FF hold     +4.1  u_list_manager.hold[2]_reg -> u_release.port_body[2]_reg
    shift SS setup +4182.6 g_bank[5].u_bank.g_fire_row[6].row_data[25]_reg -> scan_out[6]
    shift SS hold    +5.3  scan_in[2] -> g_bank[2].u_bank.held_command[71]_reg
    shift TT hold    -1.1  scan_in[2] -> g_bank[2].u_bank.held_command[71]_reg
    shift FF hold    -8.2  scan_in[2] -> g_bank[2].u_bank.held_command[71]_reg

The setup report of each corner lists the path of the first group that it
reports (a reset synchronizer at SS); the worst setup slack of the run is
the recorded ``setup_slack_ns`` of 0.012688 ns.

The routing, DRC and LVS checks read the routed design as damaged::

    fail rules/Min_Area/M2: 38394 ...
    fail rules/Corner_Spacing/M3: 9829 ...
    fail rule/V1.M2.EN.2: 41130 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS ...

The detailed route ended with 0 violations. The cause is the Vt-swap ECO
session: it extracted parasitics and then wrote route_vt.odb, and OpenRCX
orders the wires of the database that it extracts and drops the router's
patch shapes, which the final stage already writes its database ahead of
extraction to keep. One net read in the three databases::

    route     _000135_ {PATH 71, POINT 102, TECH_VIA 36, RECT 4}
    route_vt  _000135_ {PATH 1, JUNCTION 9, POINT 43, ITERM 11, TECH_VIA 36}
    final     _000135_ {PATH 1, JUNCTION 9, POINT 43, ITERM 11, TECH_VIA 36}

In the GDS, a stacked VIA12 and VIA23 inside
``g_refill_fifo[0].u_fifo.write_word[28]_reg`` at (306.98, 9.13) um keeps
only the vias' own 28 x 18 nm M2 pads, where the router had put a patch.
The same loss is the likely cause of the buffer ECO's failed detailed
route: its functional round also extracted and then wrote
route_eco_func.odb, so the shift round's router would have found every
patch of the block missing (3.1 million violations); this is not yet
verified by a run. The swaps are now applied to route.odb in a session that does
not extract (``flow/eco_vt_apply.tcl``, commit 23b7d55). A partial
sign-off of that fix was started but did not finish: the machine was
replaced before its results were read, so none of its figures are used.
The run record *Repairs after global route, shift hold swaps and the
jemalloc route* has the next full run, from an empty build folder.
