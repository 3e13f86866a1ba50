Port band and hold repair on the routed design
==============================================

The second routed design, from commit 4f8dc61 (build/flow), with the FIFO
block raised onto a band of port rows (review row IM-4), and the first hold
repair on the routed database (``flow/eco.tcl``, functional round). The
figures below are the stages' own summary lines, at SS with both corners
loaded, hold at the worse of SS and FF.

Why
---

In the first routed design the placer put host-side FIFO registers behind
the spill and refill macros, and the host_clk tree clustered them with
registers in the FIFO channel. Their clock wire routed round the FIFO stack
to the die's north edge and back, which gave the leaf buffers an input slew
of 0.70 ns and, through one leaf (``clkbuf_leaf_4``, 0.29 ns of cell delay),
the worst hold misses of both modes. With the band, 20 of the 27 host_clk
leaf buffers stand in the band under the FIFO block.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Time, memory
   * - placement (report stage, ideal clocks)
     - -86.0 / -5,451 (core_clk)
     - +10.2
     - 4.4 min
   * - tree, func, before repair
     - -134.2 / -21,722
     - -80.9 / -69,628
     -
   * - tree, func, after repair
     - +0.6 / 0
     - -33.2 / -1,538 (RSZ-0064: 113 hold buffers, the rest limited by setup)
     -
   * - tree, shift, after hold repair
     - +3,278.6
     - -96.0 / -93,398 (12,038 hold buffers)
     - 21 min for both modes
   * - global route, before repair
     - -196.6 / -38,501
     - -138.5 / -125,310
     -
   * - global route, after setup repair
     - -56.2 / -787
     - -137.5 / -122,902
     - 9.7 min, no overflow
   * - detailed route, extracted
     - -21.0 / -113
     - -131.4 / -54,876
     - 72 min, 47.6 GB
   * - hold repair, functional round, at repair (routed wires of the rest)
     - not reported
     - +15.0 / 0 (10,249 new cells)
     - 45 min to the end of repair

Detailed route::

    [INFO DRT-0199]   Number of violations = 45163.   (pass 0)
    [INFO DRT-0199]   Number of violations = 6524.
    [INFO DRT-0199]   Number of violations = 4291.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.       (pass 5)

Global route after repair, from the congestion report::

    M2    41.05%    M3    36.21%    M4    26.66%
    M5    13.54%    M6    25.50%    M7     0.59%    no overflow

Hold repair, functional round
-----------------------------

The repair reads the routed database, extracts it with OpenRCX, reads the
sign-off's functional constraints and repairs hold at SS and FF with a
15-ps margin::

    [INFO RSZ-0046] Found 3088 endpoints with hold violations.
        final |       0 |     619 |            0 |    +1.6% |  15.002 |   0.000 | g_bank[2].u_bank.s0_row[1]_reg/D
    [INFO RSZ-0032] Inserted 619 hold buffers.

The cells that were placed are locked while the new buffers are legalized.
The first attempt stopped in the incremental global route with GRT-0116
(congestion), since the hold buffers crowd the FIFO channel in front of the
macros' inputs; the round now lets the global router finish with congestion
and leaves it to the detailed router. In the second attempt::

    ECO func: 10249 cells new or moved, 18605 nets routed again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 1620951 violations.
        Completing 30% with 2004543 violations.

A diagnostic run of the same round (same database, same repair) then
counted the cells::

    [INFO RSZ-0032] Inserted 619 hold buffers.
    ECO func: 157723 placed cells locked, 10249 new
    ECO func: 10249 cells new or moved, 18605 nets routed again
    ECO func: placed cells that moved, by status:

Every one of the 10,249 cells is new: the repair's own count of 619 leaves
most of its buffers out, and no placed cell moved. A test on the tree
database with 300 buffers inserted and every other cell LOCKED (or FIRM)
moved none either. With 18,605 nets routed again among the wires of the
rest, the detailed router's first pass counted two million violations at
30%, with the machine at 46 GB and swapping, and the run was stopped. Ten
thousand hold buffers are too many to route in on this database: the repair
has to come before detailed routing, or the routed clock skew that calls for
it has to fall. The round stays out of the chain to GDS, and the design of
record is still route.odb.

Clock figures on the routed tree
--------------------------------

``make check-clocks`` with CHECK_DB=build/flow/route.odb and the extracted
parasitics of the hold round's first step:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS, earliest / mean / latest (ps)
     - Skew at SS / FF (ps)
     - Target
   * - core_clk
     - 364.1 / 450.1 / 560.5
     - 196.5 / 174.9
     - 350 ps, 80 ps
   * - ctl_clk
     - 362.3 / 366.7 / 371.6
     - 9.4 / 10.3
     - 420 ps, 80 ps
   * - host_clk
     - 141.5 / 182.9 / 301.4
     - 159.9 / 156.3
     - 350 ps, 80 ps
   * - core_clk against ctl_clk
     -
     - 198.3 / 180.3
     - 80 ps
   * - scan_clk, shift
     - 366.0 / 651.1 / 771.5
     - 405.5 / 319.1
     - 350 ps, 80 ps

The routed core_clk tree spreads by about 75% more than the placement
estimate of the tree stage (112.8 ps). The host_clk leaves that still stand
above the FIFO stack or behind the macros (leaves 1 to 4) arrive latest.

What was not run
----------------

The shift round of the hold repair (``make flow-eco-shift``) has not been
run; the shift-mode hold misses stand as the tree stage left them, apart from
what the routed wires changed. The synthesis change that the rtl check calls
for (registers kept out of merging) is not in this design.
