Clock tree and global route in the flow
=======================================

These runs took the placed design of the frozen RTL through the flow's clock
tree stage (``flow/cts.tcl``) and global routing (``flow/route.tcl``) in
build/flow. Timing is at SS for setup and at SS and FF for hold, with both
corners loaded, 5% derates and the 3% setup uncertainty.

First tree in the flow
----------------------

With the settings of trial F (*Clock tree trials*), SLVT on the clock path
and SLVT allowed to setup repair, the functional repair closed setup but left
hold misses that repair could not touch::

   TIMING cts_func-after setup wns -0.7 ps tns -1.1 ps
   TIMING cts_func-after hold wns -66.3 ps tns -974.4 ps

The worst path launches from a gated register at 254 ps and captures at a
register of bank 6 at 407 ps (FF). The capture leaf is driven over 60 to
130 um of wire by a tree buffer that the builder had left at its branch
point (``clkbuf_5_23__f_core_clock_regs`` at x = 448 um, its 14 leaves at
x = 509 to 579 um). The endpoint is on the forwarding loop, so it has no
setup slack to give to hold buffers. The flow now moves any tree buffer that
sits more than 40 um from the centre of its loads 80% of the way to them. On
the trial database this took the latest core_clk arrival at SS from 460 to
420 ps, and in the flow the functional hold closed::

   CTS 14 clock buffers moved towards their loads
   TIMING cts_func-after setup wns -0.7 ps tns -0.7 ps
   TIMING cts_func-after hold wns 13.3 ps tns 0.0 ps

Shift mode
----------

Hold repair in shift first found 11,658 endpoints, most of them functional D
pins between the three trees, which all carry ``scan_clk`` in this mode. With
``scan_en`` held high the scan flops take SI, so their D checks are now
switched off in the shift constraints, as the SI checks are in the functional
mode. What remained after repair is still open::

   TIMING cts_shift-before hold wns -111.6 ps tns -116082.2 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   TIMING cts_shift-after hold wns -74.9 ps tns -62779.6 ps

The worst of these are the functional output ports (``spill_data``), timed
in shift against the mean ``scan_clk`` arrival, which the ``core_clk`` tree
sets at about 430 ps while the host registers see ``scan_clk`` at 265 ps
(FF). The other part is SI paths between neighbouring flops on different
leaves. Stitching the chains by clock leaf after the tree, and balancing the
host tree against the core tree in shift, are the next steps.

Global route
------------

Global routing gave no overflow with the layer adjustments of
``flow/route.tcl`` (M2 0.5, M3 0.3, M4 0.25, M5 0.15, M6 0, M7 0.1), and
23.9% use of the resources. Timing on the global-route parasitics was far
worse than at the tree stage::

   TIMING route_global-before setup wns -333.8 ps tns -37940.9 ps
   TIMING route_global-before hold wns -194.2 ps tns -81438.0 ps

The worst setup path is an input of the refill stream. Its capture clock is
right, but the launch side counts from a host_clk leaf that reads 280 ps
(SS), because a FIFO macro's clock pin had been joined to that leaf and the
routed wire runs round the macro. Every register on such a leaf moved with
it. The macro clock pins now get a buffer of their own beside the pin, driven
from the net that feeds the nearest leaf. On the same placed database, global
routing without repair then gave::

   TIMING grb setup wns -53.3 ps tns -6298.8 ps
   TIMING grb hold wns -119.0 ps tns -13880.3 ps

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - on the nearest register leaf
     - -333.8 / -37,940.9
     - -194.2 / -81,438.0
   * - on a buffer of their own
     - -53.3 / -6,298.8
     - -119.0 / -13,880.3

The flow's own run (commit 081d784) then added the shift-mode pass of the
tree stage, whose 12,128 hold buffers on the scan paths change the placement
and the routes, and gave on global route::

   TIMING route_global-before setup wns -225.7 ps tns -31896.6 ps
   TIMING route_global-before hold wns -210.4 ps tns -92359.4 ps
   TIMING route_global-after setup wns -57.5 ps tns -159.5 ps
   TIMING route_global-after hold wns -210.4 ps tns -94415.6 ps

The worst setup paths are inputs of the refill stream, timed from the mean
host_clk arrival, against registers whose leaf reads 294 ps at SS. The leaf
drives 31 registers within 10 x 15 um in the FIFO channel, so the delay is in
the routed clock wire that reaches it round the FIFO macros; the clock nets
route on M4 to M7 only, and M4 is closed over the macros.

Hold repair on global-route parasitics is slow at this size, because every
inserted buffer is routed again before the next timing update: the first
pass over 3,422 endpoints had not ended after 10 minutes, and that run was
stopped when the macro clock fault was found. Global route now repairs setup
only, and hold is left to a repair on the routed database (``flow/eco.tcl``,
written but not yet run).

Detailed route
--------------

A trial detailed route on an earlier database of this design was stopped by
the kernel for memory at 43 GB, at 90% of its first pass (27,685 violations
at 80 to 90%). Its memory grew from 16 GB at pin access to 39 GB. The router
needs swap on a 48-GB machine at this size.
