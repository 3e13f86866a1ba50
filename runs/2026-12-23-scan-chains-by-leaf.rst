Scan chains by clock leaf
=========================

A trial of ``flow/restitch.tcl`` on plain trees. The placed design from the
flow's build folder just before commit 91eeac1 (place.odb, copied to a
scratch folder) was given one tree builder
run in the functional mode (SLVT BUFx16f and BUFx24, clusters of 30 sinks
within 45 um, no spine, macro clock pins left on their nets) and saved. Every
figure below comes from a later session on that database in shift mode with
both corners loaded, propagated clocks and placement parasitics.

Why
---

Placement stitches the chains in 10-um columns, so a chain steps between
leaves at every other flop. In shift all three trees carry ``scan_clk``, and a
step to a leaf that arrives later misses hold by the difference. On the trial
trees the leaves of ``core_clk`` arrive between 700 and 1,060 ps at SS, and
4,024 scan inputs missed hold at SS, the worst by 284 ps.

Order
-----

The clock stage now reorders the chains after the trees are built. Each of
the eight chains covers one region of the strip, cut along it by leaf centre
into equal flop counts. ``ctl_clk`` (185 flops) and ``host_clk`` (824 flops)
each go whole into one region, so the chains change tree only twice, as
before. Inside a region the leaves of one tree are taken in 15-ps buckets of
their mean clock arrival, latest first, and by nearest leaf inside a bucket.
Every leaf is walked to its nearest flop in turn. The arrival is the latest
rise at the CLK pin at SS, read from the timer's path iterator and checked
against ``report_arrival`` and ``report_checks`` on three flops (for example
700.47 and 809.73 ps early and late on ``held_command[60]_reg``).

.. list-table::
   :header-rows: 1

   * - Order
     - Tree changes
     - Leaf runs
     - Wire (um)
   * - by location
     - 2
     - 12,824
     - 67,032
   * - by leaf
     - 2
     - 1,240
     - 73,757

Inside the buckets 538 steps go to a later leaf, at most 14.9 ps later, and
669 go to an earlier one. Twelve synchronizers have their stages on two
leaves. The new scan-in wires reach across the strip, so the script ends with
``repair_design``, which put 34 buffers on 13 nets.

Hold in shift
-------------

Hold is the number of violating endpoints and the worst slack, in ps. The
ports and SRAM pins do not depend on the chains, and on these plain trees they
hold the worst figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - By location
     - By leaf
   * - SS, all endpoints
     - 4,565, -410.9
     - 644, -411.7
   * - SS, scan inputs
     - 4,024, -284.3
     - 103, -100.7
   * - FF, all endpoints
     - 7,570, -328.3
     - 1,646, -328.5
   * - FF, scan inputs
     - 6,247, -242.1
     - 335, -87.7
   * - hold buffers (repair_timing -hold -hold_margin 15)
     - 16,226 (1,182.9 um2)
     - 17,832 (1,300.0 um2)
   * - left after the repair, SS
     - 3,079, -346.4
     - 11, -27.4 (ports)
   * - left after the repair, FF
     - 4,715, -297.1
     - 64, -122.0 (61 ports, 3 scan inputs)

The repair gave up on the chains by location (RSZ-0064) with 2,851 scan
inputs still failing at SS, and the count did not change with
``-max_buffer_percent 100``, so its 16,226 buffers are not a bound. The
buffers were counted by listing the instances before and after.

The chains by leaf still take about 8,100 buffers that feed scan inputs alone.
At FF, 6,470 steps inside a leaf have between 0 and 15 ps of hold slack,
below the 15-ps margin, and each gets a buffer whatever the order. The worst
scan inputs left are the chain heads (the scan input port, with no minimum
input delay, feeds a flop on the latest leaf) and steps between a gated
branch and the free register tree of one bank (-58 to -38 ps at SS). These
leaves split near the clock mux, so the derates on the unshared part cost more
than the arrival difference.

Checks
------

``make scan-sim`` passed on the reordered database (8 chains, 2,864 or 2,865
flops, one lockup latch in chains 0 and 3), and ``make scan-sim-fault``
failed on chain 3, as it must. ``check_placement`` passed after
``detailed_placement``, where the largest move was 8.2 um. The trial used
neither the clock spine nor the scan selects, so the hold figures are for
comparison only. The reordering has not yet run inside the clock stage.
