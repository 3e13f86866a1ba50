First routed design
===================

The flow of commit 545bf7f took the frozen RTL from the global route of
build/flow through detailed routing, fill and the GDS merge
(``make flow-gds``), and the full sign-off run then read the result. This is
the first routed database of the design.

Detailed route
--------------

The router ran with 12 threads and a cap of 16 passes, on M2 to M7. It
finished in 96 minutes with a peak of 47.6 GB, which filled the machine's
48 GB and reached into swap. The violations by pass were:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 46,870
   * - 1
     - 6,780
   * - 2
     - 4,345
   * - 3
     - 267
   * - 4 to 10
     - 127 down to 101
   * - 11
     - 76
   * - 12 (guides and tiles)
     - 0

::

   ROUTE detailed route: 0 violations, 0 antenna violations, every net routed
   detail_route: done in 5781.19 s, peak memory 47584 MiB

The first pass left most of its violations on M2 (16,491 end-of-line
keep-outs, 6,014 rechecks and 2,700 shorts); they cleared by the third pass.
The kit's technology LEF has no antenna rules, so the antenna check has
nothing to judge.

Fill and final timing
---------------------

The final stage placed 993,743 filler cells beside 16,599 taps and wrote the
database, DEF, netlist and SPEF. With OpenRCX parasitics and both corners
loaded, the functional mode read::

   TIMING final-func setup wns -164.9 ps tns -1343.1 ps
   TIMING final-func hold wns -213.5 ps tns -84679.4 ps

Hold has not been repaired since the clock tree stage, by design of the
global route stage, so the hold figure is that of global route
(-210.4 ps) carried through; ``flow/eco.tcl`` is the repair that comes next.
Setup lost about 107 ps from global route (-57.5 ps): routed clock and
signal wires are longer than the global router's estimates near the FIFO
macros, where the clock nets, which route on M4 and above, must go round.

The GDS merge took 22 s and wrote 278 MB; the fakeram and fakeregfile macros
are empty cells in it, as the kit ships no layout for them.

What was not run
----------------

The hold repair on the routed database, shift-mode repair after the tree
stage, and any ECO on this database.
