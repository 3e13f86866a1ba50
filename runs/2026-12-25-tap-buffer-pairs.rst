Tap buffer pairs and host macro drivers at the clock stage
==========================================================

The second clock design (run record *Second clock design at the clock
stage*) left ``core_clk`` at 365.4 ps at SS on the clock stage's estimate,
with the tap net the costliest part of the local tree: one BUFx24 beside
each select drove eight branch buffers spread over its whole eighth, which
took 67 ps with its net on the path to the far tap. The host tree's four
macro clock pins led their registers by only 3.5 to 7.1 ps at FF, because
that tree is short. This trial changes those two causes and nothing else
(``flow/clock_local.tcl``):

- A tree of eight branches has two tap buffers beside its select, each
  driving the four branches of one half of the eighth (the first cut of
  the equal-count halving), and a macro driver hangs on the nearer of the
  two.
- The host tree's macro drivers hang on the host select, beside its tap
  buffer, one level earlier.

It ran in a build folder of its own from the second design's placement
(same stamps), to the end of the clock stage, on the working tree of the
commit that adds this record. Figures are placement estimates.

Result
------

``make check-clocks`` on that build's ``cts.odb``, against the second
design, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second design, SS (FF)
     - Tap pairs, SS (FF)
     - Limit
   * - ``core_clk`` insertion, latest register
     - 365.4 (257.5)
     - 350.6 (245.4)
     - 350
   * - ``core_clk`` skew, and to ``ctl_clk``
     - 57.9 (47.1)
     - 55.8 (45.0)
     - 80
   * - ``host_clk`` insertion and skew
     - 187.0, 33.9 (122.9, 27.3)
     - 218.2, 29.0 (131.0, 21.5)
     - 350, 80
   * - Host macro leads
     - 12.3 to 15.8 (3.5 to 7.1)
     - 40.3 to 44.6 (20.2 to 24.7)
     - 20 to 100 (10 to 60)
   * - ``scan_clk`` insertion and skew in shift
     - 433.3, 50.0 (318.9, 49.8)
     - 417.5, 51.5 (306.9, 63.7)
     - 350, 80
   * - Hold cells, functional / shift
     - 1,966 / 1,229
     - 1,644 / 1,222
     -

On the far tap's path the two BUFx12f tap buffers (23 to 30 fF each, in
place of one BUFx24 at 46 to 54 fF) took the span from the select's output
to the branch buffer's from 111.3 ps to 92.0 ps at SS, and the select, now
loaded by two buffers, from 38.3 to 44.2 ps with its drop::

    stage                         cell                 SS      FF
    tap select                    AO22x2_SL          188.6   133.9
    tap buffer                    BUFx12f_SL         219.8   150.9
    branch buffer                 BUFx24_SL          280.6   197.5
    leaf (clone)                  ICGx1_SL           324.2   224.4
    register clock pin                               324.7   225.0

The latest register is now in tap 1 (a gated leaf of the list manager's
slice, 350.6 ps). ``core_clk`` still misses 350 ps at SS on the clock
stage's estimate, by 0.6 ps, and its own aim of about 315 ps by 36 ps;
the host leads now meet their window. The shift hold repair left one
endpoint at -0.9 ps at the clock stage, which the repair after global route
takes. This design replaces the second in the flow; the routed build of
this session was made with the second (commit eb9ddd1).

The tree picture is ``runs/clocks_cts_tap_pairs.png``.
