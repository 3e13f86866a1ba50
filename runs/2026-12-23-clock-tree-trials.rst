Clock tree trials
=================

The first clock tree on the placed design (RTL of this record's commit,
build/flow/place.odb copied to a scratch folder) used the tree builder with
LVT BUFx12 buffers, clusters of 24 sinks within 40 um and a buffer every
60 um. Setup and hold then closed after repair, but the insertion delay at SS
was far above the specification's 350 ps and the skew above 80 ps::

   Clock core_clk  slow  402.57  602.78 latency   200.21 skew
   Clock ctl_clk   slow  317.16  378.62 latency    61.46 skew
   Clock host_clk  slow  155.93  235.97 latency    80.04 skew

A clock path to a register in the list manager shows where the time goes.
Every level of the tree costs 40 to 48 ps at SS with LVT buffers, the tree
has seven to eight levels across the 625-um strip, and the clock mux (an RVT
AO22x2) adds 80 ps on its own::

   33.14   33.14 ^ core_clk (in)
   80.10  113.24 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   ... eight levels of BUFx12_ASAP7_75t_L, 26 to 48 ps each ...
   47.10  537.58 ^ clkbuf_leaf_512_core_clock_regs/Y (BUFx12_ASAP7_75t_L)

The tree builder was then run alone (no repair) on the same placed database,
with the macro clock pins taken off and hung on the nearest register leaf
afterwards, and the arrivals read at SS from every register and macro clock
pin. Figures are minimum, mean and maximum arrival in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers, clusters, spacing
     - core_clk
     - ctl_clk
     - host_clk
   * - base
     - LVT BUFx12, 24 in 40 um, 60 um
     - 437 / 505 / 560
     - 345 / 348 / 365
     - 172 / 179 / 218
   * - C
     - LVT BUFx12 to x24, 40 in 60 um, 100 um
     - 422 / 486 / 594
     - 345 / 348 / 364
     - 176 / 186 / 217
   * - A
     - SLVT BUFx12, 24 in 40 um, 60 um
     - 391 / 459 / 508
     - 333 / 335 / 354
     - 155 / 162 / 197
   * - B
     - SLVT BUFx12 to x24, 40 in 60 um, 100 um
     - 382 / 444 / 553
     - 333 / 335 / 354
     - 159 / 169 / 198
   * - D
     - B, with the clock muxes and gates in SLVT
     - 330 / 396 / 506
     - 304 / 306 / 330
     - 138 / 148 / 178
   * - E
     - D, 20 in 30 um
     - 342 / 403 / 509
     - 310 / 312 / 339
     - 121 / 150 / 167
   * - F
     - D, BUFx16f and x24 only, 30 in 45 um, 80 um, balanced levels
     - 352 / 397 / 503
     - 310 / 312 / 339
     - 129 / 155 / 173
   * - G
     - D, BUFx24 at the leaves
     - 341 / 409 / 524
     - 310 / 312 / 339
     - 144 / 153 / 184
   * - H
     - D, 150 um spacing
     - 335 / 392 / 492
     - 310 / 312 / 339
     - 144 / 153 / 184

SLVT on the clock path (buffers, muxes and clock gates) took about 110 ps off
the mean. Cluster size, spacing and leaf buffers moved the figures by 10 to
20 ps only. Trial F has the smallest spread on the gated branches and was
taken for the flow. Binned by position along the strip, the arrivals of trial
F spread by 60 to 80 ps within every 80-um slice, and the largest arrivals
(near 500 ps) sit at the two ends of the strip. The gated branches (5,892
registers behind 133 clock gates) arrive with the ungated ones, so the spread
is in the leaves, not in the gating.

What this leaves open: with the tree builder as it is, core_clk's insertion at
SS stays near 400 ps on average, against 350 ps, and its skew near 150 ps,
against 80 ps. ctl_clk reaches only the register block at the west end and
arrives about 90 ps before core_clk, so the flow delays its root until the
two agree. A spine along the strip with its own repeaters, in place of the
builder's H-tree, is the next step for insertion and skew; it was not tried.
