Designed clock distribution
===========================

The first routed design spread ``core_clk`` by 196.5 ps and reached 560.5 ps
at SS after one tree-builder pass over the whole strip, and shift mode took
12,038 hold buffers. This run replaces that pass with a designed distribution
(*Mullite-TSM specification*, section Clock tree, power and hold), orders the
scan chains after the trees, and repairs hold before detailed routing. It
also carries three changes below the clock stage, so the flow was rebuilt
from synthesis:

- every register kept out of merging in synthesis (review row CR-9): 22,914
  registers, 64 more, and 128,238 instances;
- the outline taken as frozen (624.078 x 125.280 um core), since the new
  cell area would have widened the die past the locked 81,441 um2;
- the op store pairs on the 16.2-um band beside the FIFO block, the host
  region (CR-6).

All figures are from build/flow at commits 344180a and 91adb95 (the flow
scripts as run); the clock figures are ``make check-clocks`` runs on the
database named.

Placement
---------

Same figures as the frozen netlist's placement, within a few ps::

    REPORT func core_clk   setup       -91.5      -4645.3      24699
    REPORT func host_clk   setup       196.3          0.0       1114
    REPORT shift scan_clk   hold         22.1          0.0      26179

``make check-floorplan`` passes, with the op store on the band.

Clock stage
-----------

The spine, the eight tap muxes, the scan line, the ``ctl_clk`` trunk and the
host root are 34 cells, placed by the script and held FIRM once legal::

    CLOCK spine at y 111.02 um, scan line at y 106.70 um
    CLOCK core tap 0 at x 41.16 um: 1397 sinks
    ...
    CLOCK core tap 7 at x 587.23 um: 1054 sinks
    CLOCK ctl_clk trunk to x 12.62 um: 186 sinks
    CLOCK host_clk root at 316.15, 15.29 um: 824 sinks
    CTS 104 clock gates moved up their trees by 113 levels in all
    CTS 15 pad buffers under the taps
    CTS 44 macro clock pins on buffers of their own, 90.0 ps ahead of their registers at the slow corner

A first trial on the same placement, with the tap muxes on the spine,
clusters of 30 sinks within 45 um and clock wires estimated on M5 alone, put
the taps' registers at 399 to 412 ps before padding. The run of record places
each mux at the centre of its eighth's sinks, takes clusters of 20 within
30 um, and estimates clock wires on M6 and M5: 384 to 391 ps. In both, the
spine and mux take about 230 ps and the local trees about 170 ps, where the
plan allowed about 150 and 110.

Arrivals along one tap at SS, placement estimate (first trial)::

    clk_core_spine_0      BUFx24   in  11.6  out  39.4
    clk_core_spine_1_0    BUFx16f  in 109.7  out 138.9
    clk_core_spine_2_0    BUFx12f  in 153.0  out 177.9
    u_core_clock_mux.u_mux AO22x2  in 182.6  out 239.0

``make check-clocks`` on cts_func.odb (placement estimate)::

    FIGURE core_clk_insertion_mean_slow_ps 396.84 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 426.40 350 FAIL
    FIGURE core_clk_skew_slow_ps 127.29 80 FAIL
    FIGURE ctl_clk_insertion_max_slow_ps 365.00 420 PASS
    FIGURE host_clk_skew_slow_ps 108.50 80 FAIL
    FIGURE core_clk_skew_fast_ps 96.82 80 FAIL

Repair at the clock stage, with the added cells counted from the database::

    TIMING cts_func-before hold wns -52.2 ps tns -14425.7 ps
    CTS func hold repair added 3592 cells: BUFx2_ASAP7_75t_L 3592
    TIMING cts_func-after setup wns -3.0 ps tns -19.8 ps
    TIMING cts_func-after hold wns 15.0 ps tns 0.0 ps

The database count equals the repair's own message (RSZ-0032, 3,592).

Shift mode
----------

The first shift run stopped because OpenSTA passes no edge through a clock
gate whose SE is held at 1; the scan balance now holds SE on the scan flops
alone, as the clock figures do. The ``ctl_clk`` and ``host_clk`` selects took
12 and 6 delay buffers::

    CTS shift: core_clk registers at 666.8 ps
    CTS shift: ctl_clk registers at 530.5 ps after 12 delay buffers
    CTS shift: host_clk registers at 658.6 ps after 6 delay buffers

``ctl_clk`` reached the limit of 12 buffers 136 ps early. The scan line is
slow: the port buffers that placement gave ``scan_clk`` cost 90 ps before the
line starts, and each 80-um BUFx24 step about 37 ps, so the core taps see
``scan_clk`` at about 440 ps and the registers at 667 ps.

The chains were then ordered by leaf::

    SCAN 8 chains of 22914 flops, 2 tree changes, 1499 leaves, 65302 um (by location: 2 tree changes, 15715 leaves, 66697 um)
    SCAN leaf steps: 753 to earlier leaves, 712 to later ones, the latest 14.0 ps later; 13 synchronizers on two leaves
    CTS shift hold repair added 7976 cells: BUFx2_ASAP7_75t_L 7976
    TIMING cts_shift-after hold wns 13.4 ps tns 0.0 ps

On the first tree the shift repair put in 12,038 buffers. Most of the 7,976
left are steps inside one leaf with 0 to 15 ps of slack at FF, under the
15-ps margin, which no order can remove (run record *Scan chains by clock
leaf*).

The rtl and equivalence checks on the clock stage's database, with its eight
core muxes::

    signoff run --only equiv,rtl -D stage=cts_func
    FAIL  rtl          6 of 8 items passed, 177 s
        fail pending/registers: nothing fails under the pending row mullite_tsm:rtl:registers: remove the row
        fail pending/macros: nothing fails under the pending row mullite_tsm:rtl:macros: remove the row

Both rows were removed: every register and macro input now matches.
The equivalence check passed in the same run.

Global route and hold before detailed routing
---------------------------------------------

Global route had no overflow. On its parasitics the functional mode read
-199.6 ps of setup and -110.0 ps of hold before repair. The ``core_clk``
figures on global-route parasitics (``make check-clocks`` on
route_global_unrepaired.odb) agree with the clock stage on the mean but not
on the latest register::

    FIGURE core_clk_insertion_mean_slow_ps 397.42 350 FAIL
    FIGURE core_clk_insertion_max_slow_ps 507.78 350 FAIL
    FIGURE core_clk_skew_slow_ps 213.11 80 FAIL

The latest register, ``u_list_manager.hold[86]_reg``, sits under the list
manager's operation clock gate, three buffer levels deep. One of those
levels, a BUFx16f driving 17 leaf buffers 34 um away, costs 163 ps on its
global route (298.5 to 461.5 ps) against about 40 ps at the clock stage. The
clock stage and the routed design therefore do not yet agree within 15 ps.

The first hold repair on global-route parasitics, with the router's own
incremental update, had not finished a pass over 548 endpoints after 15
minutes and was stopped. The repair now reads the global-route parasitics
back from a SPEF inside the incremental route. Starting the incremental
route after the repair crashed the legalizer's callback
(``grt::GlobalRouter::addDirtyNet``), so it starts before::

    TIMING route_global_func-hold-before hold wns -109.6 ps tns -19356.6 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    ROUTE func hold repair on global-route parasitics added 1932 cells
    TIMING route_global-after setup wns -27.4 ps tns -142.3 ps
    TIMING route_global-after hold wns -46.6 ps tns -782.2 ps
    [INFO RSZ-0032] Inserted 99 hold buffers.
    ROUTE shift hold repair on global-route parasitics added 99 cells
    TIMING route_global_shift-after hold wns 10.6 ps tns 0.0 ps

The functional round shows the gap between the repair's message and the
database that the routed round of the earlier design showed (619 reported,
10,249 new). A session that compared the instances of cts.odb and
route_global_func.odb found 1,932 new ``hold<N>`` cells, all BUFx2, beside
the setup repair's own cells (79 ``rebuffer<N>``, 33 ``wire<N>`` and
``load_slew<N>``, one clone). The message, like the ``Buffers`` column of
its table, counts only 17 of them. Where the repair met its margin (the
clock stage, 3,592 and 7,976, and the shift round here, 99) the two counts
agree. The flow therefore counts hold buffers from the database, by name
and master, and the project's hold-buffer share reads the ``hold<N>``
cells from the database too.

Detailed route
--------------

Eight threads, pinned::

    [INFO DRT-0199]   Number of violations = 45815.    (first pass)
    [INFO DRT-0199]   Number of violations = 6749.
    [INFO DRT-0199]   Number of violations = 4672.
    [INFO DRT-0199]   Number of violations = 336.      (fifth pass)
    [INFO DRT-0199]   Number of violations = 244.      (sixteenth pass)
    ROUTE detailed route: 232 violations, 0 antenna violations, every net routed

It took 9,154 s, and ``/usr/bin/time`` gave a peak of 45.8 GiB (47.6 GB at
12 threads on the earlier design, which had 11,000 fewer cells), so eight
threads did not bring the peak under 40 GB, and the threads' own share of
it is not the larger part. What holds the memory was not found in this
session. Of the 265 violations at the tenth pass, 261 were "Rect Only" on
M5, all on nets of the distribution (the scan line, the spine and the scan
port's buffer net), which carry the non-default rule of double width and
spacing on M5 to M7. The next change is to keep the double width on M6 and
M7 only; it is not in this run.

The ECO rounds on the routed database were not run in this session for
time; the final database was taken straight from the detailed route
(``make flow-gds FLOW_FINAL_FROM=route``).

Final database and sign-off
---------------------------

The final stage (fill, netlist, OpenRCX extraction) read the detailed
route's database::

    TIMING final-func setup wns -43.1 ps tns -908.0 ps
    TIMING final-func hold wns -42.3 ps tns -660.6 ps

``make checks`` on final.odb with its extracted parasitics: ``core_clk``
489.7 ps insertion (mean 382.8) and 205.3 ps skew at SS, ``ctl_clk`` 317.5 ps,
``host_clk`` skew 107.4 ps, ``scan_clk`` in shift 717.6 ps and 247.3 ps;
hold buffers 4.82% of standard-cell area (13,599 cells) and SLVT 1.50% of
144,487 instances.

The full sign-off run with ``--record`` (build/signoff/mullite_tsm, 5,456 s
at ``-j 10``) wrote runs/signoff.csv::

    SIGNOFF FAIL mullite_tsm (not signed off): 22 passed; failed: crossings, routing, drc, slack, clocks; open: electrical

Against the first full run (commit 7bf273d), rtl, functional hold at SS,
hold and output hold in shift at every corner, output setup on the spill
ports, minimum pulse width and the host port skew now pass. The new misses
come from the distribution's double-width wires (DRC rules M5.W.3, M6.W.3,
M7.W.3 and M5.AUX.3, and the router's Rect Only on M5) and from a
configuration entry for ``scan_out`` that the reordered chains no longer
match. Hold at TT (-7.1 ps, 10 endpoints) and FF (-42.3 ps, 30 endpoints)
is what the routed ECO rounds would have taken; they were not run.
