Release 1.3 build
=================

The layout of the list manager and spill fixes (run record *List manager
and spill fixes*) is a new run of the flow from synthesis, at 8 threads,
on the RTL of commit 14b44b0, first with the flow of commit 85c9c75 and,
from the shift clock stage on, with that of commit 6a4c32c (section Detailed
route and restart). It is not an
ECO on release 1.2's database: the refill tables add 2,048 flops and the
list manager's idle choice changed, so most of the netlist moved. The
build folder held the earlier trial placements of the same session, and
every stage from synthesis on ran again for this RTL.

Clock stage
-----------

The macro clock drivers are now held back at the clock stage: each early
driver on a tap net becomes the fastest SLVT buffer that brings its SRAM
clock pin to the latest register of its clock less 72 ps at SS (section
*Macro clock pins* of the specification), in two passes, and no cell is
added. A trial on release 1.2's placement took the skew over every sink
at the clock stage from 90.8 to 71.9 ps at SS (commit a3290f7). On this
build, ``make check-clocks`` on ``cts.odb`` (placement estimates) reads:

.. list-table:: Clock stage, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - This build
     - Release 1.2's clock stage
   * - ``core_clk`` insertion, latest sink
     - 350
     - 321.9 (221.9)
     - 305.9 (209.1)
   * - ``core_clk`` skew over every sink, and to ``ctl_clk``
     - 80
     - 78.7 (68.3)
     - 90.8 at SS
   * - ``core_clk`` skew over registers only
     - 
     - 58.2 (49.0)
     - 48.2 (41.3)
   * - ``host_clk`` skew over every sink
     - 80
     - 71.9 (47.0)
     - 
   * - ``scan_clk`` insertion in shift
     - 350
     - 419.1 (305.3)
     - 417.5 (306.9)
   * - ``scan_clk`` skew over every sink in shift
     - 80
     - 93.2 (84.8)
     - 
   * - Macro clock lead, ``core_clk``
     - 20 to 100 (10 to 60)
     - 30.6 to 47.1 (20.6 to 40.4)
     - 
   * - Macro clock lead, ``scan_clk`` in shift
     - 20 to 100 (10 to 60)
     - 22.0 to 66.9 (18.9 to 60.9)
     - 

The registers spread wider than in release 1.2 (263.7 to 321.9 ps at SS),
so the target of the held-back pins is later and a few pins, already on
the slowest buffer of the list, stay below it. In shift the macro drivers
keep their functional choice, and ``scan_clk``'s skew over every sink and
its largest macro lead at FF (60.9 ps against 60) miss at the clock stage.

Stages
------

.. list-table:: Stage time at 8 threads and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 363
     - 1,962
     - 
   * - floorplan, power grid, scan swap
     - 52
     - 808
     - 25,653 flops swapped for scan twins
   * - placement and its report
     - 1,195
     - 3,726
     - core_clk -115.7 / -13,384.6 ps at SS
   * - clock stage, func
     - 1,894
     - 3,460
     - setup -514.0 before repair, +9.5 after; hold +14.9 after 1,837
       buffers
   * - clock stage, shift
     - 1,219
     - 3,699
     - hold -46.8 before, 0.0 after 1,308 buffers; 8 chains of 3,206 to
       3,207 flops, 2 lockup latches
   * - distribution route
     - 2,515
     - 14,157
     - 
   * - route
     - 2,732
     - 7,260
     - no overflow (M2 46.1%, M6 36.5%, M7 2.0%); setup -42.4 ps before
       repair and -11.5 ps after; hold +5.0 ps func, 0.0 ps shift after 20
       buffers

The shift stage first stopped with ODB-0440: the functional hold repair
had put a buffer after a lockup latch, and the latch's output net outlived
the buffer, empty, under the name that the new latch's net takes (commit
85c9c75 removes it).

Global route
------------

``make check-clocks`` on ``route_global.odb``, each mode and corner with
that stage's own SPEF (global-route parasitics, the distribution on the
clock stage's estimate):

.. list-table:: Global route, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - This build
   * - ``core_clk`` insertion, latest sink
     - 350
     - 313.1 (216.4)
   * - ``core_clk`` skew over every sink, and to ``ctl_clk``
     - 80
     - 76.2 (65.3)
   * - ``core_clk`` skew over registers only
     - 
     - 56.6 (46.8)
   * - ``host_clk`` skew over every sink
     - 80
     - 70.2 (46.4)
   * - ``ctl_clk`` skew
     - 80
     - 12.9 (7.3)
   * - ``scan_clk`` insertion in shift
     - 350
     - 416.4 (302.8)
   * - ``scan_clk`` skew over every sink in shift
     - 80
     - 90.9 (82.7)
   * - Macro clock lead, ``core_clk``
     - 20 to 100 (10 to 60)
     - 30.6 to 46.7 (21.1 to 40.1)
   * - Macro clock lead, ``scan_clk`` in shift
     - 20 to 100 (10 to 60)
     - 21.6 to 61.4 (18.5 to 58.9)

In the functional mode every clock target is met at global route, the skew
over every sink included. In shift, ``scan_clk`` misses its insertion as in
every design since release 1.0, and its skew over every sink misses too,
since the macro drivers keep their functional choice.

A shift-stage counterpart was first tried on release 1.2's placement (a
copy of that build, the stage scripts run by hand): the host select's scan
spur sized on its registers' mean (it had stopped at 4.4 um, 50 to 57 ps
from its aim) and each macro driver still earlier than ``scan_clk``'s
latest register less 72 ps stepped to the next slower buffer, drivers on a
select's own net left alone. At global route that read ``scan_clk`` skew
over every sink 74.9 ps at SS and 63.9 ps at FF (91.9 and 81.9 ps before),
insertion 411.8 ps at SS, hold at the SRAM inputs +5.2 ps in shift at
worst, and 13 shift hold buffers at global route. A first form that also
slowed the host drivers on the host select sped the host tree by 15 ps and
broke the host macro leads (10.9 ps at SS). The figures above are from this
build's first shift clock stage, without that change.

Detailed route and restart
--------------------------

The detailed route started at 09:58 and its first pass ended after about
62 minutes with 61,624 violations (50,233 in release 1.2's build, whose
whole detailed route took 4,225 s). Every stage of this build ran about 2.5
to 3 times slower than the same stage of release 1.2's build (clock stage
1,894 s against 586 s, global route 2,732 s against 1,043 s), on a machine
reading 2.0 GHz and shared with trial runs of the clock stage at 4 threads.

Beside the detailed route, the sign-off command ran its logic checks on the
global route's netlist (``-D stage=route_global --only
gatesim,equiv,rtl,structure,crossings``): equivalence and structure passed,
and crossings failed on one unlisted crossing,
``g_refill_fifo[1].u_fifo.write_word[51]_reg`` (``host_clk``) to
``scan_out[3]`` (``core_clk``). The shift clock stage had ordered chain 3's
trees by shortest wire and put its host registers last, and in ``func`` the
last flop still drives ``scan_out``. The restitch now skips a tree order
that ends on the host tree (commit 6a4c32c).
The detailed route was stopped in its second pass at 11:27, and the build
went on from the shift clock stage with that fix and the shift-stage
hold-back above (commits 6a1b70a and 3c40e85), so that every stage from the shift clock stage on runs
again.

The shift clock stage of the rerun took 2,103 s (3,708 MiB). Its hold
repair added 1,307 buffers (hold -46.1 ps before, 0.0 ps after), chain 3
now starts on the host tree, and the chains keep 2 tree changes and 2
lockup latches. On its ``cts.odb`` the sign-off's crossings check passes (7
of 7 items, ``-D stage=cts --only crossings``), and ``make check-clocks``
reads ``scan_clk`` in shift at:

.. list-table:: Shift clock stage of the rerun, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - Rerun
     - First pass
   * - ``scan_clk`` insertion, latest sink
     - 350
     - 422.1 (305.3)
     - 419.1 (305.3)
   * - ``scan_clk`` skew over every sink
     - 80
     - 72.7 (65.7)
     - 93.2 (84.8)
   * - ``scan_clk`` skew over registers only
     - 
     - 51.5 (49.2)
     - 55.0
   * - Macro clock lead, ``scan_clk``
     - 20 to 100 (10 to 60)
     - 22.8 to 44.1 (19.5 to 42.4)
     - 22.0 to 66.9 (18.9 to 60.9)

The functional clock stage is the first pass's, kept by its stamp. The
rerun's distribution route took 2,801 s (14,164 MiB).
The logic checks of the first pass's global-route netlist also gave
``rtl`` 6 of 6 items passed (1,517 s) and ``gatesim`` 24 of 24 (2,879 s at
``-j 6`` beside the route), so the gate-level runs fit the time-outs with
the bench's longer runs. The project's floorplan check passes on the
build's floorplan and placement (utilization 56.02% at floorplan on the
frozen outline, 59.16% after placement), and ``signoff run --early`` on its
``place.odb`` passes placement, sdc, constrained and exceptions.

The rerun as a trial
--------------------

The churn fix (run record *Spill and refill churn*) changed the list
manager after this build had reached its distribution route, so the build
of commit 14b44b0 no longer lays out the RTL on main. It went on to GDS as
a trial of the late stages on the same floorplan and flow, beside the new
build below.

.. list-table:: Trial from the route stage on, 8 threads
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - route
     - 2,544
     - 7,237
     - no overflow (M2 46.0%, M6 36.8%, M7 2.0%); setup -43.3 ps before
       repair, -12.1 ps after; hold +5.0 ps func with no buffer, 0.0 ps
       shift after 24 buffers (-20.6 before)
   * - detailed route
     - 9,098
     - 22,733
     - 61,926 violations after the first pass, 6,300 after the second,
       0 at the end; no antenna violation, every net routed
   * - ECO by Vt swaps
     - 935
     - 4,709
     - 1,109 cells LVT to SLVT for setup (+10.7 ps after), 1,382 swaps in
       all with the shift hold swaps
   * - hold ECO, func
     - 744
     - 6,420
     - 8 clock nets split for slew (23 loads); hold -23.6 ps before, 150
       buffers
   * - hold ECO, shift, and the route of both rounds
     - 5,411
     - 22,414
     - 116 buffers; 0 violations after the route, every net routed; shift
       hold +0.6 ps after; 4 of 25,655 register clock pins over the ECO's
       55-ps slew target at TT (56.2 ps worst)

   * - final database and GDS
     - 576 and 56
     - 6,072 and 1,750
     - setup +10.6 ps, hold +4.3 ps func (flow's extraction); 928,691 fill
       and 16,646 tap cells; GDS of 302 MB

The detailed route ran on 7.6 cores on average (17.6 hours of CPU time in
2.3 hours), so it is bound by its threads; the flow now runs it, and the
ECO's route session, at twelve. The trial's routed layout, M2 to M7, is
``runs/layout_route_1.3_trial.png``. The sign-off command has not run on
the trial's final database.

``make checks`` on the trial's ``final.odb`` with its extracted parasitics
passes the hold-buffer share (1.07%), the SLVT share (2.65%) and the clock
wire check (0.68 um a pin below M5 at worst), each of whose bad-input tests
fails as it must. The clock figures miss in both modes:

.. list-table:: Trial, routed and extracted, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - Routed
     - Global route
   * - ``core_clk`` insertion, latest sink
     - 350
     - 325.1 (242.0)
     - 313.1 (216.4)
   * - ``core_clk`` skew over every sink, and to ``ctl_clk``
     - 80
     - 93.6 (93.3)
     - 76.2 (65.3)
   * - ``core_clk`` skew over registers only
     - 
     - 79.5 (82.6)
     - 56.6 (46.8)
   * - ``host_clk`` skew over every sink
     - 80
     - 64.6 (42.6)
     - 70.2 (46.4)
   * - ``scan_clk`` insertion in shift
     - 350
     - 423.2 (332.0)
     - 416.4 (302.8)
   * - ``scan_clk`` skew over every sink in shift
     - 80
     - 97.9 (104.1)
     - 90.9 (82.7)
   * - ``scan_clk`` skew over registers only in shift
     - 
     - 76.0 (88.3)
     - 

The registers spread about 23 ps wider than at global route, where release
1.2's build agreed with its clock stage within 12.1 ps. The earliest
register is ``u_victim.g_bank[3].g_low_stage[1].g_low_node[0].held[31]_reg``
at 245.6 ps and the latest ``g_bank[6].u_bank.h2_record[2]_reg`` at 325.1
ps at SS, and the earliest sink an SRAM clock pin at 231.5 ps. Because the tree as built already misses the ``core_clk`` skew, the clock
check's bad-input test cannot show a new miss, and ``make checks`` fails on
it.

A comparison of every ``core_clk`` register's arrival at SS on the
trial's global route (its own SPEF, the distribution on the clock stage's
estimate) and on its final database (extracted), with a scratch OpenSTA
script that is not part of the project, finds two causes. The leaf wires
agree within 9.4 ps, and the mean arrival is 6.0 ps earlier routed. The
spread comes from above the leaves:

- Branch nets timed on the clock stage's estimate. On
  ``clkbranch_core_6_50_net`` (its BUFx24 at 478.2, 61.3 um) the stage from
  the branch buffer's input to its leaves' inputs takes 62.0 ps at global
  route and 91.5 ps routed, so the 14 registers of
  ``clkleaf_core_6_1991_net`` (bank 6's record registers) arrive 28 ps
  later. The net's wire is the one of the distribution route (the same 39
  pins and the same resistance in the distribution's own extraction and in
  the final one; 17.4 fF routed against 13.7 fF alone and 22.0 fF in the
  estimate), so the estimate, not the detailed route, is what is off.
- The routed ECO's clock-slew split. Taking loads off a gated leaf net
  speeds the registers left on it: on ``g_bank[5].u_bank.g_fire_row[6]``'s
  clock gate the stage to ``row_data[32]_reg`` takes 35.7 ps routed and
  54.3 ps at global route, while the moved loads arrive later behind
  their new buffer.

Neither is mended at this commit. The balance at the clock stage would need
the distribution's extracted delays, and the split would need to keep the
registers on both sides of it within the skew.

New build
---------

The new build runs the flow of commit dafad53 from synthesis on the RTL of
commit 6e4ce7f, at 8 threads (12 in the detailed route).

.. list-table:: New build, stage time and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 245
     - 1,999
     - 156,730 instances, 143,625 without buffers, 25,706 registers
   * - floorplan, power grid, scan swap
     - 47
     - 810
     - utilization 56.09% at floorplan
   * - placement and its report
     - 638 and 259
     - 1,750 and 3,664
     - core_clk -190.4 / -10,641.8 ps at SS, the worst paths from the core
       reset synchronizer to the banks' refill tables through placement
       buffers; host_clk +168.1 ps
   * - clock stage, func
     - 1,774
     - 3,476
     - setup -368.7 ps before repair, +6.1 after; hold +14.2 after 2,154
       buffers
   * - clock stage, shift
     - 2,383
     - 3,720
     - hold -34.0 ps before, -0.3 ps after 1,293 buffers (left to the route
       stage's shift round)
   * - distribution route
     - 3,234
     - 14,176
     - 
   * - route
     - 2,944
     - 7,283
     - no overflow (M2 46.5%, M6 35.8%, M7 2.4%); setup -98.6 ps before
       repair, -7.6 ps after; hold +7.3 ps func with no buffer, 0.0 ps
       shift after 16 buffers (-11.8 before)
   * - detailed route, 12 threads (not finished at this commit)
     - 
     - 23,309 so far
     - 63,808 violations after the first pass (39 minutes, on 11.4 cores),
       7,520 after the second, 1,336 after the sixth (2 hours in)

The project's floorplan check passes on the new build's placement (56.09%
at floorplan, 59.26% after placement, 8 chains of 3,213 to 3,214 flops), and
``signoff run --early`` on its ``place.odb`` passes placement, sdc,
constrained and exceptions (670 s at ``-j 2``).

``make check-clocks`` on the new build's ``cts.odb`` (placement estimates):

.. list-table:: New build, clock stage, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - New build
     - Trial (first pass, rerun in shift)
   * - ``core_clk`` insertion, latest sink
     - 350
     - 326.4 (225.1)
     - 321.9 (221.9)
   * - ``core_clk`` skew over every sink, and to ``ctl_clk``
     - 80
     - 83.2 (71.7)
     - 78.7 (68.3)
   * - ``core_clk`` skew over registers only
     - 
     - 57.6 (51.4)
     - 58.2 (49.0)
   * - ``host_clk`` skew over every sink
     - 80
     - 68.6 (43.2)
     - 71.9 (47.0)
   * - ``scan_clk`` insertion in shift
     - 350
     - 427.1 (309.2)
     - 422.1 (305.3)
   * - ``scan_clk`` skew over every sink in shift
     - 80
     - 78.5 (70.1)
     - 72.7 (65.7)
   * - Macro clock lead, ``core_clk``
     - 20 to 100 (10 to 60)
     - 26.6 to 47.7 (17.6 to 41.2)
     - 30.6 to 47.1 (20.6 to 40.4)

The clock stage held the core macro pins back to 255.3 ps at SS (the
latest register, a gated one of bank 4 at 326.4 ps, less 72 ps), with 32
of the 44 macro drivers on BUFx4_ASAP7_75t_SL, and the earliest SRAM clock
pin still came at 243.2 ps. The skew over every sink therefore misses 80
ps at the clock stage by 3.2 ps at SS. The trial's first pass read 78.7 ps
at this stage and 76.2 ps at global route.


Build of 5c0e76a
----------------

The refused-refill fixes (run record *Refused refills*) changed the list
manager and the bank again, so the layout started once more from synthesis,
with the flow of commit ad79ca0, in the same build folder. The new build of
6e4ce7f was left at its detailed route, which the end of a session stopped
after its sixth pass. A run on commit b2f7b77 was stopped at its shift clock
stage when commit 1cc0e3f changed the list manager's near test, and the run
on 1cc0e3f at its distribution route when commit 5c0e76a changed the bank's
near mark. The table below is the run on 1cc0e3f up to its shift clock
stage, and the run on 5c0e76a follows it.

.. list-table:: Build of 1cc0e3f, stage time and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 306
     - 1,971
     - 157,389 instances, 144,306 without buffers, 25,720 registers
   * - floorplan, power grid, scan swap
     - 65
     - 812
     - utilization 56.21% at floorplan
   * - placement and its report
     - 737 and 350
     - 1,764 and 3,673
     - core_clk -81.5 / -7,163.1 ps at SS; host_clk +107.9 ps
   * - clock stage, func
     - 2,118
     - 3,415
     - setup -572.9 ps before repair, +9.1 after; hold +13.9 after 1,860
       buffers
   * - clock stage, shift
     - 2,426
     - 3,646
     - hold -40.1 ps before, 0.0 ps after 1,287 buffers

``make check-clocks`` on that run's ``cts.odb`` (placement estimates) read
``core_clk`` 320.9 ps of insertion (224.3 at FF), skew over every sink and to
``ctl_clk`` 77.8 ps (70.8) and over registers only 54.5 ps (50.0),
``host_clk`` skew 62.4 ps, and ``scan_clk`` in shift 428.6 ps of insertion
(314.6) and 71.8 ps of skew over every sink (67.1).

.. list-table:: Build of 5c0e76a, stage time and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 322
     - 1,971
     - 157,339 instances, 144,190 without buffers, 25,720 registers
   * - floorplan, power grid, scan swap
     - 64
     - 812
     - utilization 56.18% at floorplan
   * - placement and its report
     - 937 and 300
     - 1,764 and 3,756
     - core_clk -125.8 / -21,998.9 ps at SS; host_clk +208.0 ps
   * - clock stage, func
     - 2,070
     - 3,422
     - setup -590.5 ps before repair, +9.2 after; hold +13.4 after 2,147
       buffers
   * - clock stage, shift
     - 2,328
     - 3,726
     - hold -35.5 ps before, 0.0 ps after 1,375 buffers
   * - distribution route
     - 2,701
     - 14,273
     - 
   * - route
     - 2,931
     - 7,313
     - no overflow (M2 46.6%, M6 37.0%, M7 2.3%); setup -52.6 ps before
       repair, -46.1 ps after; hold +6.1 ps func with no buffer, 0.0 ps
       shift after 27 buffers (-10.4 before)

``make check-clocks`` on the ``cts.odb`` of 5c0e76a (placement estimates):

.. list-table:: Build of 5c0e76a, clock stage, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - 5c0e76a
     - 1cc0e3f
   * - ``core_clk`` insertion, latest sink
     - 350
     - 329.0 (228.6)
     - 320.9 (224.3)
   * - ``core_clk`` skew over every sink, and to ``ctl_clk``
     - 80
     - 85.5 (74.8)
     - 77.8 (70.8)
   * - ``core_clk`` skew over registers only
     - 
     - 58.8 (53.4)
     - 54.5 (50.0)
   * - ``host_clk`` skew over every sink
     - 80
     - 54.6 (44.4)
     - 62.4
   * - ``scan_clk`` insertion in shift
     - 350
     - 429.6 (309.9)
     - 428.6 (314.6)
   * - ``scan_clk`` skew over every sink in shift
     - 80
     - 77.2 (67.5)
     - 71.8 (67.1)
   * - Macro clock lead, ``core_clk``
     - 20 to 100 (10 to 60)
     - 24.7 to 49.2 (13.9 to 42.2)
     - 27.4 to 48.5 (14.3 to 41.8)

The two netlists differ in a few cells of each bank, and their placements
and clock stages differ in their details.

The project's floorplan check passes on the placement of 5c0e76a (56.18% at
floorplan, 59.41% after placement, 8 chains of 3,215 flops), and
``signoff run --early`` on its ``place.odb`` passes lock, placement, sdc,
constrained and exceptions (674 s at ``-j 2``).

The setup miss at global route is larger than the earlier builds' (-7.6 and
-12.1 ps after repair). Its worst paths run inside the list manager, from a
slot of the in-flight table (``slots[122]``) through the idle choice to the
command register (``command_q[38]``), 1,396.5 ps of arrival against the
period; the idle choice gained the return of a refused refill in b2f7b77.
The routed ECO's threshold-voltage swaps closed -12.1 ps on the trial
(1,109 swaps), and the SLVT share stands at 2.65% of a 25% limit, so they
are the next step; the detailed route started at the end of this session
and will run again in the next. The skew over every ``core_clk`` sink misses 80
ps at the clock stage of 5c0e76a by 5.5 ps at SS, as that of 6e4ce7f did by
3.2 ps; the macro drivers are held back to the latest register less 72 ps,
and the registers themselves spread 58.8 ps.

Build of record
---------------

The build folder of the run above was lost with its checkpoints, so the
layout of 5c0e76a ran again from an empty build folder, from commit
f2c7ab5 (RTL of 5c0e76a, flow of ad79ca0), with ``make flow-gds`` at 8
threads (12 in the detailed route and the routed ECO). Every stage up to
the global route repeated the earlier run's figures exactly (placement
-125.8 ps, 2,147 and 1,375 hold buffers at the clock stages, -46.1 ps at
global route), in about half the stage time on a machine reading 2.45 GHz.
The detailed route ended its sixteen passes with 39 violations, all in one
band of M4 to M6 over the op store's bank 2 SRAM (x 341.7 to 358.7 um, y
88.0 to 93.5 um), where it had held between 65 and 92 since its fourth
pass. Commit cded7c7 then made the routed ECO's functional round take the
wires off the 27 nets named in the detailed route's report, so that its
route session routes them afresh on new guides; the stages from ``eco_func``
on ran with that flow.

.. list-table:: Build of record, stage time and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 158
     - 1,917
     - 157,339 instances, 144,190 without buffers, 25,720 registers
   * - floorplan, power grid, scan swap
     - 33
     - 811
     - utilization 56.18% at floorplan
   * - placement and its report
     - 443 and 202
     - 1,764 and 3,755
     - core_clk -125.8 / -21,998.9 ps at SS; host_clk +208.0 ps
   * - clock stage, func
     - 1,059
     - 3,428
     - setup +9.2 ps, hold +13.4 ps after 2,147 buffers
   * - clock stage, shift
     - 1,370
     - 3,735
     - hold 0.0 ps after 1,375 buffers; 8 chains of 3,215 flops, 2 tree
       changes, 2 lockup latches
   * - distribution route
     - 1,394
     - 14,254
     - 
   * - route
     - 1,574
     - 7,322
     - no overflow; setup -52.6 ps before repair, -46.1 ps after; hold
       +6.1 ps func, 0.0 ps shift after 27 buffers
   * - detailed route
     - 8,366
     - 23,385
     - 39 violations in one band over bank 2's op store SRAM, 0 antenna
       violations, every net routed
   * - Vt swaps
     - 735
     - 4,764
     - setup -32.1 ps routed, +10.0 ps after 1,138 LVT to SLVT swaps; 184
       swaps to a slower Vt on scan-only cells (shift hold -17.4 to -15.2
       ps)
   * - hold ECO, func
     - 580
     - 6,477
     - 4 clock nets split for slew (7 loads), 68 hold buffers, 27 nets of
       the detailed route's violations unrouted

The route session of the hold ECO then stopped twice in its first pass,
about seven minutes in, on a register file pin without an access point::

    [ERROR DRT-1231] Pin g_refill_fifo\[0\].u_fifo.u_ram.u_macro/rdata_out[27] does not have access point

The net on that pin (``g_refill_fifo[0].u_fifo.fetch_data[27]``) kept its
wires through both rounds, and no new cell stands within 3 um of the
macro's west edge. With that net routed afresh (commits 6996890 and
ba02964, ``flow/eco_access_pins.txt``) the router stopped on
``rdata_out[28]`` of the same macro, so commit 47c885c routes every net of
that macro afresh (210 nets). The cause inside the router was not found.
That third run passed the point of the first two. Its first pass ended
with 1,460 violations, its second with 147, its third with 81, its sixth
with 34 and its thirteenth with 4, and its later passes worked on the band
over bank 2's SRAM on one thread, as the detailed route's last eight
passes had (from 92 violations after its fourth pass to 39 after its
sixteenth, about an hour). It ended its sixteenth pass after about 100
minutes with every net routed and 3 violations, all M6 shorts at the
band's east end::

    Short  net24859 and VDD          (357.877, 89.600) - (358.595, 89.601) on M6
    Short  net31061 and net34052     (358.405, 89.920) - (358.595, 89.952) on M6
    Short  net24580 and net20538     (357.621, 87.744) - (358.187, 87.776) on M6

The sign-off's routing and DRC checks would fail on these three. The
shift stage took 6,526 s in all (6,105 MiB), and its route session's
timing read shift hold -0.3 ps. The final stage (303 s) then wrote
``final.odb`` with 920,342 fill and 16,646 tap cells, func setup +10.0 ps
and hold +2.5 ps in the flow's own timing, and the GDS (305 MB). The
sign-off command, ``make checks``, ``make sims`` on the final netlist and
``make handoff`` have not run on this build.

The band is 17 um wide over the SRAM and 5.5 um tall. The global route
gave 153 nets guides there (138 guide boxes on M6, 195 on M5), on M6 where the macro blocks M4
and below, and on M5 between supply straps every 5.4 um. Most of the nets join
logic cells that flat synthesis leaves unnamed, and 29 reach the op store
itself. The global route shows no overflow there, so the congestion
map does not warn of it; a lower M6 capacity over the op store SRAMs in
the global route would spread these nets. A first trial of it, a region
adjustment of 0.2 on M6 over each op store SRAM in a session of the first
global route alone, printed GRT-0113 (underflow in the capacity reduction)
for many cells and had not cleared its overflow after 23 rip-up
iterations, so it was stopped and nothing was judged from it. Without the
adjustment that global route gave 143 nets guides in the band, with M6 at
36.8% and M7 at 2.2% of their capacity over the whole block.

Build with the repair rounds
----------------------------

The layout of 5c0e76a ran once more from an empty build folder, with
``make flow-gds`` at 8 threads (14 in the detailed route and in the
routed ECO's sessions). The flow of commit 4e19bbe keeps a tenth of M6's
capacity from the global route (adjustments M2 0.5, M3 0.3, M4 0.25, M5
0.15, M6 0.1, M7 0.1), and that of commit 62e0f01 adds the repair rounds
after the hold ECO's route session and repairs shift hold to 10 ps on the
scan inputs. Every stage to the distribution route repeated the earlier
runs' figures (placement -125.8 ps, 2,147 and 1,375 hold buffers at the
clock stages). A global-route trial from the distribution route's
database had shown the cost and the gain of the M6 setting: no overflow,
M6 at 39.4% and M7 at 3.1% of their capacity, 1,967,519 um of wire
against 1,903,638 um with M6 closed, and 76 nets with M6 guides in a
slice of the band over bank 2's SRAM (y 88.6 to 94.0 um) against 82.

.. list-table:: Build with the repair rounds, stage time and peak memory
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak MiB
     - Result
   * - synthesis
     - 179
     - 1,979
     - 157,339 instances
   * - floorplan, power grid, scan swap
     - 34
     - 811
     - utilization 56.18% at floorplan; 8 chains of 3,215 flops, 2
       lockup latches
   * - placement and its report
     - 438 and 272
     - 1,764 and 3,755
     - core_clk -125.8 / -21,998.9 ps at SS; host_clk +208.0 ps
   * - clock stage, func
     - 1,107
     - 3,418
     - setup +9.2 ps, hold +13.4 ps after 2,147 buffers
   * - clock stage, shift
     - 1,306
     - 3,739
     - hold 0.0 ps after 1,375 buffers
   * - distribution route
     - 1,319
     - 14,235
     - 
   * - route
     - 1,663
     - 7,354
     - no overflow; setup -131.3 ps before repair, -72.8 ps after (worst
       path from ``g_bank[0].u_bank.request[26]_reg`` to
       ``u_list_manager.op_value[16]_reg``, mostly wire); hold +3.2 ps
       func with no cells, 0.0 ps shift after 31 buffers
   * - detailed route
     - 5,187
     - 23,724
     - 2 violations (M6, over bank 2's SRAM at x 357.6 to 358.6 um, y 88.9
       to 89.8 um), 0 antenna violations, every net routed; violations
       after its passes 63,475, 6,288, 3,486, 122, 24, 18 and 2 from the
       thirteenth
   * - Vt swaps
     - 493
     - 4,790
     - setup -71.0 ps routed, +10.4 ps after 1,401 LVT to SLVT swaps; 180
       swaps to a slower Vt on scan-only cells (shift hold -18.1 to -15.9
       ps)
   * - hold ECO, func
     - 396
     - 6,513
     - 6 clock nets split for slew (13 loads), 77 hold buffers, the 4 nets
       of the detailed route's violations unrouted
   * - hold ECO, shift, and its route session
     - 3,468
     - 24,511
     - 199 hold buffers (shift hold -13.2 ps before); 3 violations, every
       net routed; shift hold +5.2 ps after the route; 0 of 25,722
       register clock pins over 55 ps at TT
   * - repair rounds
     - 1,412
     - 24,479
     - first round: the 4 signal nets of the 3 violations routed afresh,
       0 violations; second round: nothing to mend
   * - final and GDS
     - 270 and 24
     - 6,138 and 1,765
     - 917,630 fill and 16,646 tap cells; func setup +10.3 ps, hold +2.0
       ps in the flow's timing

The route session first stopped in its second pass on a scan enable pin
without an access point::

    [ERROR DRT-1231] Pin spill_data\[56\]_reg/SE does not have access point

No new cell stands beside that register; ``place21484`` abuts it and
was placed at the placement stage. With that net's wires removed as well
(commit d03e395, ``flow/eco_access_pins.txt``) the session ran its
sixteen passes (2,918 violations after the first, 142, 54, then 8 and 3
from the fifth) and ended with::

    Metal Spacing  _075403_ and bank 2's SRAM  (358.432, 91.680) - (358.501, 91.704) on M4
    Short          net20259 and VDD            (357.781, 89.600) - (358.595, 89.601) on M6
    Short          net24578 and net22520       (357.877, 91.648) - (358.059, 91.680) on M6

All three lie in the strip between the SRAM's east (pin) edge at x 358.43
um and the M5 supply straps at x 358.80 to 359.11 um. The M6 tracks lie
at 16 + 64k nm, and the M6 supply straps' edges fall 1 nm inside the
tracks next to them (VSS 88.929 to 89.217 um, VDD 89.313 to 89.601 um):
a wire on the track at y 89.616 um overlaps VDD by 1 nm, and one on the
track at 88.912 um stands 1 nm from VSS, which is where the detailed
route's two violations and the VDD short lie. The first repair round
removed the wires of the four signal nets, gave them new guides and
routed them in 1,088 s (86 violations after its first pass, 14, 5, and
0 after its seventh); the second round found no violation and passed the
database on. The repair rounds' first run stopped at once: their command
set FLOW_MODE for the jemalloc test rather than for OpenROAD (commit
d03e395 mends it).

The sign-off command then ran on the final database with ``--record``
(commit d03e395's tree, ``-j 8``, 7,160 s, beside ``make checks`` with two
threads a session and ``make sims`` for its first hour). It passed 27
checks: setup +9.9 ps at SS and hold +2.0 ps at FF in func, shift hold
+5.2 ps at FF; routing 0 violations, 0 shorts and 0 of 170,467 nets open;
DRC 258 rules clean; LVS 7 of 7 items; 215.1 mW at TT; IR drop 1.55% on
VDD and 1.35% on VSS; clock-pin slew 54.0 ps at TT; mutants 28 of 30 and
14 of 20; coverage 96.4% of lines and 95.0% of branches. It failed
``rtl``: 861 of 25,757 registers' next states differ from the RTL, and
every difference comes through 6 registers of the final netlist without a
partner (four unnamed ones, ``_279768_`` to ``_279771_``, and the lockup
latches). Run again alone on the same database and tree (``--only rtl``,
``--out build/signoff/rtl``, the machine otherwise idle), ``rtl`` passed 6
of 6 items in 282 s. The release bars have not been run on this build.

``make sims`` passed (reset simulation, and all 8 chains of 3,215 flops
shifting through the final netlist, each with its bad-input test).
``make checks`` on ``final.odb`` with its extracted parasitics passed the
area figures (hold buffers 1.18% of cell area, SLVT 3.22% of 167,860
instances, utilization 60.53%) and the clock wire figures (0.97 um a pin
below M5 at worst), and missed:

.. list-table:: make checks, clock figures missed, SS (FF), ps
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``scan_clk`` insertion in shift, latest sink
     - 350
     - 429.7 (321.8); mean 382.3
   * - skew over every sink, ``core_clk`` and to ``ctl_clk``
     - 80
     - 92.5 (73.2); registers alone 68.5 (54.2)
   * - skew over every sink, ``scan_clk`` in shift
     - 80
     - 91.4 (84.3); registers alone 73.0 (70.2)
   * - ``host_clk`` register-file clock lead over the mean register
     - at least 20 (10)
     - 14.7 to 17.8 (11.5 to 14.6)

The test with a weak clock buffer widened the ``core_clk`` skew from 92.5
to 100.5 ps, and since that figure already fails as built and no other
figure turned from pass to fail, the test reports itself failed.

The sign-off command with the release bars then ran on the same final
database (``--release``, ``-j 10``, the machine otherwise idle). Its log
showed lock, size, structure, design, bench, coverage, equiv, grid, drc,
crossings, lvs, mutants and gatesim passed, and ``rtl`` failed again, with
5 of 6 items. The build folder and that run's report were lost with the
machine before the run ended, so the rest of its verdict and its figures
are not known.

Rebuild on a slower machine
---------------------------

The build folder of the build with the repair rounds did not survive, so
the same tree (RTL of 5c0e76a, flow of d03e395) ran again with ``make
flow-gds`` from an empty build folder, on a machine whose cores read 2.0
GHz. Every figure that its stages print so far equals the earlier run's,
and its stages took 1.2 to 2.4 times as long (the clock stages and the
distribution route shared the machine with the ``rtl`` runs below):

.. list-table:: Rebuild, stage time and result
   :header-rows: 1

   * - Stage
     - Seconds (earlier run)
     - Result
   * - synthesis
     - 315 (179)
     - 157,339 instances, 144,190 without buffers, 25,720 registers
   * - floorplan, power grid, scan swap
     - 68 (34)
     - utilization 56.18%; 8 chains of 3,215 flops, 2 lockup latches
   * - placement and its report
     - 805 and 329 (438 and 272)
     - core_clk -125.8 / -21,998.9 ps at SS
   * - clock stage, func
     - 2,088 (1,107)
     - setup +9.2 ps, hold +13.4 ps
   * - clock stage, shift
     - 2,211 (1,306)
     - hold 0.0 ps
   * - distribution route
     - 3,106 (1,319)
     -
   * - route
     - 3,583 (1,663)
     - setup -72.8 ps after repair; hold +3.2 ps func, 0.0 ps shift
   * - detailed route
     - 11,979 (5,187)
     - 2 violations, as in the earlier run (63,475, 6,288, 3,486, 122 and
       24 after its first five passes); peak 23,675 MiB

The Vt swaps were running when this was written. At the earlier run's
pace the stages from the Vt swaps to the repair rounds take about 5,500 s
before the final stage, and here about twice that, so the final
database and the sign-off runs on it were not reached in this run.

``rtl`` alone and beside other checks, on the rebuild's earlier databases
(``-D stage=...``):

.. list-table:: rtl on earlier databases of the rebuild
   :header-rows: 1

   * - Database
     - Run
     - rtl
   * - scan.odb (flops swapped, no chains)
     - ``--only rtl``, ``-j 2``
     - pass, 6 of 6, 436 s; nothing left unproved
   * - scan.odb
     - with size, structure, equiv, gatesim and crossings, ``-j 6``
     - pass, 6 of 6, 754 s
   * - place.odb (chains stitched, 2 lockup latches)
     - ``--only rtl``, ``-j 1``
     - pass, 6 of 6, 455 s; the two lockup latches unpaired and nothing
       else
   * - place.odb
     - with size, structure, equiv, gatesim and crossings, ``-j 6``, beside
       the clock stage
     - pass, 6 of 6, 2,156 s

On these databases the four unnamed synthesis registers
``_279768_`` to ``_279771_`` (``DFFHQNx1`` on ``core_clock``, whose
outputs lost their names in synthesis) are paired with the RTL in every
run, loaded or not. What makes them unpaired in a whole run on the final
database is not known: the two whole runs on it failed ``rtl`` and the
one run of ``rtl`` alone on it passed. (crossings failed on place.odb,
whose chains are not yet ordered by leaf: a ``host_clk`` synchronizer
stage ends chain 7 there; the clock stage orders the chains by clock
leaf, and crossings passed on the earlier final database.)

The bad-input test of the clock figures made the latest ``core_clk`` leaf
buffer weak; on the earlier final database that leaf drove a light load
and the test failed by its own rule. It now weakens the leaf that drives
the most register clock pins, the latest of those (commit d4cd9ea). On
the rebuild's ``cts_func.odb`` (placement estimates) it chose
``clkleaf_core_0_137`` (``BUFx8`` to ``HB1xp67``, 16 register clock pins
of 1,134 leaves), the ``core_clk`` skew over every sink rose from 85.75
to 147.18 ps and the insertion from 329.24 to 390.67 ps against 350, a
figure that passes as built, and the test passed.
