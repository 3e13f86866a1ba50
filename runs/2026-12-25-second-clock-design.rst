Second clock design at the clock stage
======================================

Release 1.0 met the sign-off command but missed the specification's clock
targets on its routed design: ``core_clk`` 428.5 ps of insertion and
147.7 ps of skew at SS, ``host_clk`` 96.3 ps of skew, and ``scan_clk`` in
shift 671.8 ps and 194.2 ps. Its records named the stages at fault: an RVT
select driving its whole local tree (56 ps), about 90 ps of placement
buffers on ``scan_clk`` ahead of its line, local trees of about 170 ps with
up to twelve levels under a gate, and macro leads set by whole levels. This
run replaces the tree builder with trees that the flow builds itself
(``flow/clock_spine.tcl``, ``flow/clock_local.tcl``), as the specification's
section *Clock tree, power and hold* now describes, and judges them at the
clock stage. Every figure below is from the build folder of this session on
the working tree that the commit adding this record holds, placement
parasitics, SS and FF.

What was built
--------------

- ``core_clk``: root BUFx24 at the pin, the M6 spine (156-um runs on
  0.160-um wire), eight AO22x2 SLVT selects at the centres of the eighths'
  sinks, each driving a BUFx24 tap buffer beside it, eight branch buffers a
  tap at the centres of equal-count groups of leaves, and 2,355 leaf
  drivers, 1,094 of them clones of the 133 clock gates. The depth under a
  select is three cells for every register.
- ``ctl_clk``: root at the pin, four BUFx16f west along M6, select, two
  BUFx8 delay buffers, then the same three levels (17 leaves).
- ``host_clk``: root at the pin, select at the centre of the host flops,
  three levels (71 leaves under eight branches).
- 44 macro clock pins, each on its own driver fed from its tap buffer.
- ``scan_clk``: three placement buffers taken off the port, the pin moved
  level with the scan line, root at the pin and four BUFx12f 146.3 um
  apart, and spurs of two BUFx12f out and back for the nine nearer selects.

Five traps, and what each cost
------------------------------

The first trials gave figures that could not be trusted; each of these was
found, fixed and the trial run again.

1. The kit's extraction rules hold one width a layer. A routed 0.160-um M6
   trunk (``scripts/wide_wire_rc.tcl``) extracts at 11.95 ohm/um and
   0.155 fF/um in a dense context, the minimum width's resistance, so the
   wide wire earns nothing in any timing that the sign-off measures. The
   budget takes those figures.
2. A SPEF of the wide nets read over the placement estimate, in a session
   with both corners loaded, removed the estimate of every other clock net.
   The trials measured with it showed ``core_clk`` at 233 to 250 ps and a
   skew of 28 ps, trees without wire. The flow now estimates every clock
   net from placement alone.
3. ``repair_design`` put three buffers on ``scan_clk`` in placement although
   the net was marked dont_touch. The clock stage takes them out.
4. The clock stage frees ``scan_mode`` before its repairs, and data arrivals
   through the selects then reach the register clock pins (1.68 ns at the
   core registers). The ``ctl_clk`` balance measured those and added no
   delay; it now runs before the inputs are freed.
5. Moving a cell through the database leaves its nets' estimate as it was,
   so the first spur search measured spurs of fixed length. Each spur pin
   is now connected again after a move.

Far tap stages
--------------

Arrivals in ps at the outputs on the path to the far tap's latest register
(``flow/clock_balance.tcl``)::

    stage                         cell                 SS      FF
    spine centre (root)           BUFx24_SL           34.0    20.6
    spine quarter                 BUFx16f_SL         109.4    80.5
    spine eighth                  BUFx12f_SL         144.4   105.0
    tap select                    AO22x2_SL          182.7   130.6
    tap buffer                    BUFx24_SL          227.0   155.7
    branch buffer                 BUFx24_SL          294.0   208.3
    leaf (clone)                  ICGx1_SL           337.6   235.3
    register clock pin                               338.2   235.9

Against the specification's budget (30 ps to the root, 130 of spine,
25 of select, 130 of local tree, about 315 ps), the path to the select
takes 152 ps, the select 38 ps with its drop, and the local tree 156 ps, of
which the tap net costs 67 ps (44 ps in the tap buffer and 24 ps of wire to
the farthest branch).

Arrivals by tree
----------------

Earliest, mean and latest register and count, ungated and gated apart, in
ps::

    SS     ungated                         gated
    core_0   307.6  315.8  329.3  1395     316.2  324.8  335.7   425
    core_1   327.9  340.4  349.7  1657     324.9  342.0  365.4  1456
    core_2   324.9  334.3  351.4  1874     321.4  332.3  345.5  1174
    core_3   324.2  333.5  346.8  1588     319.9  334.5  348.3  1277
    core_4   328.7  337.2  349.8  1425     324.8  337.2  353.5  1712
    core_5   324.2  341.8  351.4  1925     321.9  342.6  354.9  1278
    core_6   326.2  337.8  358.0  1838     321.2  335.7  358.5  1209
    core_7   314.0  321.0  335.0  1062     310.9  326.7  338.2   611
    ctl      268.1  270.4  275.2   186     before its two delay buffers
    host     153.1  159.4  187.0   824

    FF
    core_0   210.4  217.7  230.7  1395     217.7  224.7  231.3   425
    core_1   222.3  234.6  243.4  1657     220.9  235.8  254.0  1456
    core_2   223.1  231.4  251.4  1874     220.3  229.5  247.4  1174
    core_3   221.1  230.8  243.4  1588     218.1  231.1  242.4  1277
    core_4   224.4  233.7  246.4  1425     222.8  233.2  248.1  1712
    core_5   219.9  236.0  247.8  1925     218.3  237.4  248.5  1278
    core_6   222.8  234.4  255.8  1838     218.5  232.4  257.5  1209
    core_7   214.9  222.1  235.7  1062     214.8  226.9  235.9   611
    ctl      182.9  184.0  185.7   186     before its two delay buffers
    host      95.6  100.2  122.9   824

Gated and ungated registers of one tap arrive within a few ps of each other
on average; the spread inside a tap (about 35 ps) comes from where the
branch sits on the tap net. Two delay buffers after the ``ctl_clk`` select
brought its mean to 8.0 ps before ``core_clk``'s.

Macro leads
-----------

Lead of each macro clock pin over the mean register of its tree, from the
clock stage's list: 38.3 to 65.0 ps at SS and 22.4 to 45.3 ps at FF on the
40 pins of the core tree, and 12.3 to 15.8 ps at SS and 3.4 to 7.1 ps at FF
on the four pins of the host tree (the refill FIFOs' write clocks and the
spill FIFOs' read clocks), whose tree is too short to give its macro
drivers a branch level of lead.

Scan clock
----------

Before the spurs, the latest tree in shift arrived at 464.8 ps at SS. After
the first round of spurs the selects left on the line arrived at 408.2 ps,
and the second round aimed every spur there. The tree means then lay
between 400.7 and 409.0 ps for the eight taps and ``ctl_clk``, and at
390.5 ps for ``host_clk``.

Judgement
---------

``make check-clocks`` on this build's ``cts.odb`` (placement parasitics;
``CHECK_DB=build/flow/cts.odb``), in ps against the specification's limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, latest register
     - 365.4 (miss)
     - 257.5
     - 350
   * - ``core_clk`` skew
     - 57.9
     - 47.1
     - 80
   * - ``ctl_clk`` insertion and skew
     - 330.8, 5.9
     - 217.4, 2.7
     - 420, 80
   * - ``core_clk`` to ``ctl_clk`` skew
     - 57.9
     - 47.1
     - 80
   * - ``host_clk`` insertion and skew
     - 187.0, 33.9
     - 122.9, 27.3
     - 350, 80
   * - ``scan_clk`` insertion in shift
     - 433.3 (miss)
     - 318.9
     - 350
   * - ``scan_clk`` skew in shift
     - 50.0
     - 49.8
     - 80
   * - Macro lead, core tree
     - 46.6 to 68.3
     - 26.9 to 48.7
     - 20 to 100, 10 to 60
   * - Macro lead, host tree
     - 12.3 to 15.8 (miss)
     - 3.5 to 7.1 (miss)
     - 20 to 100, 10 to 60

Release 1.0's clock stage read 442.5 ps and 143.4 ps for ``core_clk`` at
SS. Skew is now within the limit in every domain and mode at the clock
stage, and the hold cells that the stage adds fell from 3,123 to 1,966 in
the functional mode and from 7,827 to 1,229 in shift (20,502 of the 22,908
chain steps stay inside one leaf, with a 2-ps margin). The clock stage's
own aims are not met: ``core_clk`` reaches 365.4 ps at SS against about
315 ps, because the local tree takes 156 ps where 130 were planned, most of
it on the tap net; ``scan_clk`` reaches 433.3 ps, its line costing about
0.30 ps/um bare once the wide wire gets no credit in extraction; and the
host tree is too short to give its macro pins their lead. The design went
on to routing all the same, to measure the agreement between the clock
stage and the routed design that the next design and the repair margins
need.

Global route
------------

The route stage of this build took 2,662 s at 8 threads (5,332 MiB) and
left no overflow. Setup read -106.7 ps before its repair and -40.9 ps after
it (TNS -1,024 ps), hold +9.4 ps in the functional mode after 569 cells and
-0.1 ps in shift after 334. ``make check-clocks`` on ``route_global.odb``
(global-route parasitics), in ps, SS (FF):

- ``core_clk``: 390.9 (291.7) insertion, 96.6 (89.5) skew, against 365.4
  and 57.9 at the clock stage;
- ``host_clk``: 43.8 (37.4) skew; ``ctl_clk`` 7.4 (3.9);
- ``scan_clk`` in shift: 422.4 (303.0) insertion, 112.3 (97.0) skew.

The two estimates differ at one list manager register under tap 3 by 55 ps
(335.6 ps from placement, 390.9 ps from the global route, on the same
database), 21 ps of it at the input of its branch buffer, with the same wire
capacitance on those nets. The router's guides show why: 27 of the 76 branch
nets of ``core_clk`` run mostly on M4 and M5 (for example
``clkbranch_core_3_31_net``: 68 guides on M4 and 30 on M5 against 37 on
M3), where the clock stage estimates M6 and M7, and 26 of them did so
before any repair. The leaf nets show it plainly: the 1,128 nets of the leaf
buffers hold 20,970 guides on M2 and 10,546 on M3, against 79 on M6 and
none on M7. The global router treats non-leaf clock nets apart (its binary
has ``grt::GlobalRouter::isNonLeafClock``), and every net that drives a
clocked pin (a register's, or a clock gate clone's CLK) is routed like a
signal net on M2 to M7; the tap nets, the spine and the branch nets of
``ctl_clk`` and ``host_clk``, which drive no clocked pin, keep M6 and M7.
That reading rests on the symbol name and the guides, not on the router's
source. On M2 and M3 a wire's resistance is three to four times that on M6
and M7 (46 and 36 ohm/um against 12), on M4 and M5 about 1.6 times. The clock stage therefore judges the trees on
wire that the router does not give them. The next design takes its
estimate from a global route at the clock stage, as the specification's
section *Clock tree, power and hold* intends, or keeps the branch nets off
clocked pins.

Routed design
-------------

The detailed route took 3,120 s at 8 threads and peaked at 20,632 MiB
(41,462 MiB in the release 1.0 build), with 0 violations after its passes
and every net routed. The Vt-swap ECO read setup -23.2 ps on the flow's
extraction and brought it to +13.2 ps with 500 swaps to SLVT, after which
functional hold read -7.3 ps at FF (12 endpoints under 0, most in banks 0
and 1 and the victim selector); 56 swaps on scan-only cells left shift hold
at -12.4 ps (4 endpoints). ``make check-clocks`` on ``final.odb`` with its
extracted parasitics, and ``make check-area``, in ps, SS (FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage
     - Global route
     - Routed
     - Limit
   * - ``core_clk`` insertion
     - 365.4 (257.5)
     - 390.9 (291.7)
     - 383.1 (288.6)
     - 350
   * - ``core_clk`` skew, and to ``ctl_clk``
     - 57.9 (47.1)
     - 96.6 (89.5)
     - 101.2 (91.2)
     - 80
   * - ``ctl_clk`` insertion and skew
     - 330.8, 5.9
     - 323.0, 7.4
     - 301.3, 8.0
     - 420, 80
   * - ``host_clk`` insertion and skew
     - 187.0, 33.9
     - 189.8, 43.8
     - 188.5, 46.0 (38.8)
     - 350, 80
   * - ``scan_clk`` insertion and skew in shift
     - 433.3, 50.0
     - 422.4, 112.3
     - 462.8, 112.1 (358.4, 100.7)
     - 350, 80
   * - Macro lead, core tree, FF
     - 26.9 to 48.7
     - 6.3 to 63.5
     - 8.0 to 63.9
     - 10 to 60
   * - Hold buffers, share of cell area
     -
     -
     - 1.49%
     - 10%
   * - SLVT, share of instances
     -
     -
     - 2.29% of 137,354
     - 25%

Stage by stage, at the latest routed register (``u_list_manager.new_head_threshold[10]``,
tap 4), routed and extracted against the clock stage's estimate of the
same path, in ps at SS::

    output of                   clock stage   routed
    tap select                     180.4       180.6
    tap buffer                     226.5       213.6
    branch buffer input            242.3       262.3
    branch buffer                  293.0       318.2
    clone input                    304.8       339.9
    clone (ICGx1)                  346.6       382.3

The spine and select agree to 0.2 ps; the difference lies in the local
nets, 33 ps more on the tap net from its buffer to this branch (48.7 ps
against 15.8) and 10 ps more on the branch net. A global route of the third
design with ``-resistance_aware``, which lifted the leaf nets from M2 and
M3 onto M4 to M7, left ``core_clk`` where it was (383.4 ps and 92.4 ps at
SS against 383.8 and 93.2), so the layers of the leaf nets are not the main
cause; the route of the tap nets is the next thing to read.

The routed design follows the global route, within 8 ps of insertion and
5 ps of skew at SS, and not the clock stage, which it misses by 17.7 ps and
43.3 ps. So the clock stage's estimate does not hold the 15-ps agreement
that the specification asks for; the cause is the layers that the router
gives the nets that drive clocked pins (above). The latest ``core_clk``
register is in the list manager (``u_list_manager.new_head_threshold[10]``),
and the earliest in bank 0. ``host_clk`` now meets its skew, the hold
buffers take 1.49% of the cell area (4.05% in release 1.0), and the
detailed route stays under the 40-GB aim. ``make sims`` on this final
database passed: the scan shift simulation shifted all 8 chains (2,864 to
2,865 flops, ordered by leaf on the new trees), the reset simulation left
no control output unknown, and both bad-input tests failed as they must.
The sign-off command was not run on this build.

The tree picture is ``runs/clocks_cts.png`` (``make clock-picture`` on this
build's ``cts.odb``).
