Repairs after global route, shift hold swaps and the jemalloc route
===================================================================

The full sign-off of the run record *Clock net repair, spacing-only clock
rule and the routed ECO* failed on the patches that its ECO session lost
(routing, DRC, LVS), on shift hold at TT and FF on one ``scan_in[2]`` path
(-8.2 ps at FF, where the flow's extraction read +2.2 ps), on electrical
slew at SS (30 pins of one INVx1 net), and on clock-pin slew at TT (6 host
FIFO synchronizer pins). This run rebuilds the flow from an empty build
folder on a new machine, with the swap fix of commit 23b7d55 and these
changes (commit dc80cca):

- ``flow/route.tcl``: ``repair_design`` with 10 ps of slew margin and 10 fF
  of capacitance margin, and a second ``repair_design`` after the setup and
  hold repairs, whose sizing can leave a gate too weak for its net.
- ``flow/route_shift.tcl``: in the shift hold repair on global-route
  parasitics, the ``scan_in`` ports' minimum input delay is 15 ps lower than
  the mode's, so their paths get 25 ps of margin; the mode's constraints are
  unchanged.
- ``flow/eco_vt_hold.tcl`` (new, in the ``eco_vt`` stage): shift hold to
  12 ps at the fast corner on extracted parasitics, by swapping cells that
  serve the scan path alone to the next slower Vt. No wire changes.
- The detailed router runs with jemalloc preloaded (Debian package
  libjemalloc2); the stage fails if the library is missing.
- ``flow/eco.tcl`` (out of the chain) reads parasitics written by
  ``flow/extract.tcl`` in a session of its own; it was not run.

Synthesis, floorplan, placement and the clock stage are unchanged, and
their stages repeated the figures of commit f760f4a exactly (clock stage:
setup +1.1 ps, hold +14.8 ps func and +14.7 ps shift).

Stage times
-----------

``make flow-gds`` from an empty build folder at 8 threads, each stage's
elapsed time and peak resident memory from ``/usr/bin/time``
(build/flow/logs/STAGE.usage); ``eco_vt`` is the run with the shift hold
swaps::

    synth            65 s     951 MiB
    floorplan         8 s     735 MiB
    pdn               8 s     626 MiB
    scan              6 s     660 MiB
    place           249 s   1,552 MiB
    report          145 s   3,480 MiB
    cts_func        677 s   3,037 MiB
    cts             702 s   3,425 MiB
    route         1,124 s   5,391 MiB
    detail_route  7,221 s  41,394 MiB
    eco_vt          331 s   3,896 MiB
    final           196 s   5,589 MiB
    gds              22 s   1,687 MiB

In all 10,754 s (about 3 hours) to GDS, two thirds of it in detailed
routing.

Global route
------------

::

    TIMING route_global-before setup wns -106.0 ps tns -18201.5 ps
    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0038] Inserted 73 buffers in 35 nets.
    ROUTE func hold repair on global-route parasitics added 1293 cells
    ROUTE electrical violations before the last repair:
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    TIMING route_global-after setup wns 0.9 ps tns 0.0 ps
    TIMING route_global-after hold wns 10.6 ps tns 0.0 ps
    TIMING route_global_shift-before hold wns -39.6 ps tns -363.7 ps
    ROUTE shift hold repair on global-route parasitics added 126 cells
    TIMING route_global_shift-after hold wns 7.8 ps tns 0.0 ps

No overflow; the stage took 1,124 s. With the margins, the first repair
found 35 slew misses, and the timing repairs left one more, which the
second repair mended. The shift repair's worst hold before repair
(-39.6 ps) includes the 15 ps taken from the scan inputs.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 44721.   (first pass, 39:01)
    [INFO DRT-0199]   Number of violations = 6256.
    [INFO DRT-0199]   Number of violations = 4262.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE detailed route: 0 violations, 0 antenna violations, every net routed
    detail_route: done in 7220.71 s, peak memory 41394 MiB

With jemalloc, the router's resident memory read by ps was 12.9 GiB early
in the first pass, 8.5 GiB as the second pass began and 26.4 GiB in its
middle; the router's own figures after each pass were 5.2 to 6.7 GB, where
glibc had held 39 GB. The peak, 41,394 MiB by ``/usr/bin/time``, reached
in the first pass, is only 3,198 MiB under glibc's 44,592 MiB (commit
f760f4a) and still over the 40-GB aim. The route took 7,221 s against 8,059 s.
The peak lies inside the first pass, whose workers of one batch hold their
data together; the thread count stays pinned at 8.

Vt-swap ECO
-----------

::

    TIMING eco_vt-before setup wns -2.6 ps tns -4.2 ps
    ECO vt pass 1: 17 endpoints under the margin, 124 cells swapped, setup wns 16.4 ps
    TIMING eco_vt-after-func hold wns 5.0 ps tns 0.0 ps
    TIMING eco_vt_hold-before hold wns 0.9 ps tns 0.0 ps
    ECO vt hold pass 1: 3 shift endpoints under 12.0 ps at the fast corner, 2 cells swapped, shift hold wns 6.9 ps
    ECO vt hold pass 2: 3 shift endpoints under 12.0 ps at the fast corner, 0 cells swapped, shift hold wns 6.9 ps
    ECO vt: 126 cells swapped in route_vt.odb

The three shift endpoints left under 12 ps have no scan-only cell on their
path that is not already RVT. A trial of the hold swaps on route_global.odb
with global-route parasitics, before the route, swapped two hold buffers
from LVT to RVT and raised the shift hold from 7.3 to 10.2 ps.

Final database
--------------

::

    FINAL 1020583 filler cells, 16646 tap cells
    TIMING final-func setup wns 16.4 ps tns 0.0 ps
    TIMING final-func hold wns 5.0 ps tns 0.0 ps
    FINAL GDS of 270526600 bytes in build/flow/final.gds

``make checks`` on final.odb with its extracted parasitics::

    FIGURE core_clk_insertion_mean_slow_ps 386.04 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 461.77 350 FAIL
    FIGURE core_clk_skew_slow_ps 184.38 80 FAIL
    FIGURE ctl_clk_insertion_max_slow_ps 323.22 420 PASS
    FIGURE host_clk_insertion_max_slow_ps 236.64 350 PASS
    FIGURE host_clk_skew_slow_ps 113.74 80 FAIL
    FIGURE core_clk_insertion_max_fast_ps 325.54 350 PASS
    FIGURE core_clk_skew_fast_ps 141.07 80 FAIL
    FIGURE host_clk_skew_fast_ps 86.18 80 FAIL
    FIGURE scan_clk_insertion_max_slow_ps 702.38 350 FAIL
    FIGURE scan_clk_skew_slow_ps 217.06 80 FAIL
    FIGURE hold_buffer_area_pct 4.39 10 PASS
    FIGURE slvt_instance_pct 1.91 25 PASS
    FIGURE instance_count 143718 - INFO
    NOTE 12412 hold buffers; 12612 buffers and delay cells added since placement, clock tree aside

Both fault tests failed as they must. ``make sims``: the scan shift
simulation passes all 8 chains, its bad-input test fails as it must, and
the reset simulation passes.

The host FIFO leaf whose clock pins missed the 60-ps slew at TT in the
previous sign-off, ``clknet_leaf_0_g_refill_fifo[0].u_fifo.u_ram.write_clk``,
is unchanged by these repairs: a BUFx16f at (267.6, 72.6) um, fed from a
cut buffer at (294.6, 70.2) um, drives 20 registers of
``g_spill_fifo[1]`` spread from x = 264 to 290 um over 114.8 um of wire,
most of it on M2 and M3. The tree repair placed the leaf buffer at the
centre of its group, at the far end from its feed, and six registers sit
about 22 um east of it.

Routed picture (``scripts/layout_picture.tcl`` on final.odb, M2 to M7):
runs/layout_route.png.

Full sign-off
-------------

``signoff run signoff/mullite_tsm.toml -j 10 --record`` on this final.odb
(build/signoff/mullite_tsm, 4,025 s, 20.1 GiB peak by ``/usr/bin/time``),
with the pending list of commit 23b7d55, wrote runs/signoff.csv::

    SIGNOFF FAIL mullite_tsm (not signed off): 22 passed; failed: routing, drc, lvs, slack; open: clocks, electrical

Routing, DRC, LVS and slack fail only on their pending rows, which nothing
fails under any more (``nothing fails under the pending row ...: remove the
row``): the routed design has no routing-rule or DRC violation, the GDS
holds every wire, and setup and hold pass in both modes at SS, TT and FF.
Those 26 rows are removed from signoff/pending with this record. The two
open checks are the pending misses:

- clocks: clock-pin slew at TT of 84.2 ps on the same 6 host FIFO
  synchronizer pins (90.0 ps before; 60 ps allowed);
- electrical: slew at SS on 4 pins of two long nets, worst 0.3449 ns at
  ``_215222_/B2`` (30 pins and 0.374 ns before; 0.32 ns allowed).

The same command run again on the same final.odb with the pending list
of commit 8915c49, which drops those 26 rows (build/signoff/mullite_tsm,
4,313 s, 19.8 GiB peak, while a CI trial and the trial below ran beside
it), wrote the same 15 figures to runs/signoff.csv and gave::

    SIGNOFF OPEN mullite_tsm (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

This second run is the run of record. Its open checks are the two pending
slew items, with the same figures.

Worst paths of each mode and corner, from the first run's timing reports
(slack in ps)::

    func SS setup   +555.7  u_core_reset_sync.sync_second_reg -> u_core_reset_to_host.sync_first_reg
    func SS hold     +39.7  g_bank[0].u_bank.g_event_row[1].row_data[15]_reg -> g_bank[0].u_bank.s0_increment[15]_reg
    func TT setup   +662.8  core_rst_n -> u_core_reset_sync.sync_first_reg
    func TT hold     +21.9  g_bank[6].u_bank.s3_row[1]_reg -> g_bank[6].u_bank.g_fire_row[5].row_data[46]_reg
    func FF setup   +713.3  core_rst_n -> u_core_reset_sync.sync_first_reg
    func FF hold      +5.0  u_list_manager.hold[21]_reg -> u_release.port_body[21]_reg
    shift SS setup +4190.3  g_bank[5].u_bank.g_fire_row[6].row_data[25]_reg -> scan_out[6]
    shift SS hold    +28.4  u_list_manager.fire_mask[7]_reg -> u_list_manager.fire_mask[6]_reg
    shift TT setup +4281.1  g_bank[5].u_bank.g_fire_row[6].row_data[25]_reg -> scan_out[6]
    shift TT hold    +16.5  u_list_manager.fire_mask[7]_reg -> u_list_manager.fire_mask[6]_reg
    shift FF setup +4338.8  g_bank[5].u_bank.g_fire_row[6].row_data[25]_reg -> scan_out[6]
    shift FF hold     +5.4  u_op_store.read_data[58]_reg -> u_list_manager.chunk_data[96]_reg

Each setup report lists the path of the first group that it reports (a
reset synchronizer); the worst setup slack of the run is the recorded
``setup_slack_ns`` of 0.016407 ns, and the worst hold the recorded
``hold_slack_ns`` of 0.005044 ns. The ``scan_in[2]`` path that missed by
8.2 ps at FF is no longer among the worst.

Other figures of the run: power 214.3 mW at TT on the bench's workload
(macros 176.1 mW, from their stated estimates; clock 18.5 mW; leakage
5.5 mW); static IR drop 1.40% on VDD (9.77 mV) and 1.43% on VSS (9.99 mV)
against 3%, with ideal supplies at the 174 M7 pin shapes of each rail;
0 of 145,687 signal nets open; 1,304,182 um of wire and 1,619,633 vias.

Slew trial
----------

After the run, a trial of an added pass in ``flow/eco_vt.tcl`` on a copy of
route.odb (build/flow_trial, not in the chain and not committed) swapped to
SLVT the driver of every net whose slew came within 40 ps of the limit,
unless the swap lowered the worst hold::

    ECO vt slew pass 1: 51 pins within 40.0 ps of the limit, 21 drivers swapped to SLVT
    ECO vt slew pass 2: 5 pins within 40.0 ps of the limit, 0 drivers swapped to SLVT
    _215222_/B2                           280.00  319.86  -39.86 (VIOLATED)
    u_list_manager.request_taken[4]_reg/D  280.00  293.76  -13.76 (VIOLATED)

The two nets of the sign-off's misses keep their slew with an SLVT driver:
a BUFx2 (``place19929``) drives 179.3 um of wire to ``_215222_/B2``, and an
AO32x1 (``_144935_``) drives 116.5 um to
``u_list_manager.request_taken[4]_reg``, 63 um from it. They need a
repeater or a larger driver, which the repair on global-route parasitics
gives only with a maximum wire length or a wider slew margin, or the buffer
ECO on the routed design.

A second trial, of the repair on global-route parasitics with a 40-ps slew
margin in place of 10 (``flow/route.tcl`` with that one change, on the
clock stage's cts.odb, build/flow_trial, not committed), took about 25
minutes for its first ``repair_design`` and then buffered both nets::

    [INFO RSZ-0034] Found 1351 slew violations.
    [INFO RSZ-0039] Resized 358 instances.
    [INFO RSZ-0038] Inserted 2080 buffers in 1010 nets.
    ROUTE func hold repair on global-route parasitics added 1290 cells
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 8 nets.
    TIMING route_global-after setup wns 0.9 ps tns 0.0 ps
    TIMING route_global-after hold wns 10.3 ps tns 0.0 ps
    TRIAL pins over 280 ps on global-route parasitics:
    _215222_/B2 ^ 27.54:36.25 v 27.36:34.37
    u_list_manager.request_taken[4]_reg/D ^ 89.68:158.41 v 82.85:128.35

The report of pins over 280 ps listed none. The change costs 0.8% of cell
area and no slack at global route. It has not been
taken through detailed routing and sign-off, so the flow of record keeps
the 10-ps margin.

