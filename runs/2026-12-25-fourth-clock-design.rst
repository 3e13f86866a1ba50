Fourth clock design
===================

Release 1.1 met the clock targets at its clock stage but lost 43 ps of skew
and 18 ps of insertion on the routed design, for three causes that its run
records name: the branch nets that drive clock gate clones were routed as
signal nets, one tap buffer drove its whole eighth, and the split spine took
152.4 ps to the far select. This design changes all three, and the shift
constraints now time the registers behind the clock gates:

- ``core_clk`` trunks (``flow/clock_trunks.tcl``). On each side a far line
  of BUFx12f repeaters from a BUFx16f root buffer at the pin carries only
  the far select; a near line from a second root buffer carries the three
  nearer selects, each through a spur of the trunk's own buffers and wire
  whose length the balance step sets by halving (``balance_by_spurs``,
  shared with the scan line).
- Two tap buffers a select, each driving the branches of one half of its
  eighth, and the host macro drivers on the host select (the third design's
  local tree, run record *Tap buffer pairs and host macro drivers at the
  clock stage*).
- The distribution routed alone after the clock stage
  (``flow/clock_route.tcl``), on M5 to M7 apart from pin access.
- Shift constraints that hold the scan flops' SE pins rather than the
  ``scan_en`` port.

The clock stage below is the build of record of release 1.2 (commit
f32307e, from an empty build folder); a trial of commit 08dbdff on the
release 1.1 placement gave the same figures to the 0.1 ps.

Far eighth against the spine
----------------------------

The trunks were to replace the spine only if they saved at least 20 ps to
the far select's input at the clock stage with the tap-to-tap spread no
worse. They save about 30 ps and halve the spread at SS:

.. list-table:: Clock stage, placement estimates, SS (FF) in ps
   :header-rows: 1

   * - Figure
     - Split spine (release 1.1, eb9ddd1)
     - Trunks (f32307e)
   * - Pin to the far select's input, west
     - 152.4
     - 123.2 (91.2)
   * - Pin to the far select's input, east
     - 152.4
     - 122.0 (90.1)
   * - Tap means, earliest to latest
     - 317.9 to 342.1
     - 275.4 to 288.2 (184.7 to 193.7)

Stages on the path to the far tap's latest register, and on the nearer
selects' paths (arrival at each cell's output, ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Cell
     - SS
     - FF
   * - far, tap 7
     - root ``clk_core_far_east_0`` (BUFx16f)
     - 44.3
     - 25.6
   * - 
     - repeater ``clk_core_far_east_1`` (BUFx12f)
     - 97.9
     - 67.1
   * - 
     - select input (A1)
     - 122.0
     - 90.1
   * - 
     - select (AO22x2)
     - 161.7
     - 113.6
   * - 
     - tap buffer ``clktap_core_7_0`` (BUFx12f)
     - 192.9
     - 130.7
   * - 
     - branch buffer (BUFx24)
     - 253.7
     - 177.2
   * - 
     - clone (ICGx1), then the clock pin
     - 297.3, 297.8
     - 204.2, 204.8
   * - near, tap 3
     - root ``clk_core_near_west_0`` (BUFx16f)
     - 43.0
     - 24.8
   * - 
     - spur drop buffer, turn buffer (BUFx12f, 129.6 um of spur)
     - 80.7, 109.5
     - 53.2, 73.0
   * - 
     - select input, select
     - 119.7, 153.3
     - 82.7, 103.1
   * - 
     - tap, branch, clone, clock pin
     - 184.8, 246.4, 297.1, 297.7
     - 119.6, 163.9, 197.4, 198.1
   * - near, tap 1
     - root, repeater ``clk_core_near_west_1``
     - 43.0, 86.6
     - 24.8, 57.9
   * - 
     - select input, select
     - 104.3, 139.8
     - 75.0, 96.5
   * - 
     - tap, branch, clone (ICGx5), clock pin
     - 176.6, 235.3, 291.4, 302.4
     - 115.7, 157.0, 193.3, 203.6

Taps 3 and 4 got spurs of two buffers (129.6 and 118.3 um); taps 1, 2, 5
and 6 were within 45 ps of the latest tap and got the drop buffer or
nothing. The select inputs fall to 0.69 to 0.74 of their SS arrival at FF,
so the spurs track the far line across corners to within about 7 ps.

Arrivals by tree
----------------

Clock stage of the build of record, ps, late rising edge. Ungated and gated
registers apart: earliest, mean, latest, count.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS ungated
     - SS gated
     - FF ungated
     - FF gated
   * - core 0
     - 267.9 / 281.4 / 299.3 (1,395)
     - 276.7 / 290.5 / 305.9 (425)
     - 180.3 / 192.0 / 208.4
     - 190.0 / 199.2 / 209.1
   * - core 1
     - 267.5 / 280.1 / 290.7 (1,657)
     - 264.5 / 282.0 / 302.4 (1,456)
     - 174.1 / 187.3 / 198.2
     - 172.8 / 189.2 / 203.6
   * - core 2
     - 272.5 / 282.6 / 299.0 (1,874)
     - 269.1 / 281.0 / 293.1 (1,174)
     - 176.4 / 186.1 / 205.5
     - 173.6 / 184.5 / 201.5
   * - core 3
     - 282.6 / 288.1 / 296.2 (1,588)
     - 278.2 / 288.3 / 297.8 (1,277)
     - 183.7 / 191.3 / 200.1
     - 180.7 / 191.2 / 199.0
   * - core 4
     - 281.8 / 288.4 / 298.6 (1,425)
     - 278.0 / 288.1 / 302.1 (1,712)
     - 182.7 / 191.5 / 202.8
     - 181.0 / 190.8 / 204.6
   * - core 5
     - 271.2 / 287.4 / 298.4 (1,925)
     - 268.9 / 287.7 / 302.1 (1,278)
     - 173.2 / 189.1 / 200.4
     - 171.7 / 190.2 / 202.4
   * - core 6
     - 262.1 / 275.7 / 295.0 (1,838)
     - 257.7 / 275.0 / 295.5 (1,209)
     - 171.9 / 185.0 / 205.7
     - 167.8 / 184.3 / 207.4
   * - core 7
     - 274.4 / 282.1 / 294.6 (1,062)
     - 274.4 / 287.4 / 297.8 (611)
     - 183.5 / 191.7 / 204.6
     - 186.2 / 196.5 / 204.8
   * - ctl
     - 250.2 / 252.4 / 257.2 (186)
     - 
     - 171.6 / 172.7 / 174.4
     - 
   * - host
     - 189.3 / 196.1 / 218.2 (824)
     - 
     - 109.5 / 114.6 / 131.0
     - 

After one delay buffer behind its select (31.3 ps early before it),
``ctl_clk``'s registers sit 0.8 ps after ``core_clk``'s mean at SS. The
clock stage's hold repair added 1,627 cells in the functional mode (1,966
in release 1.1) and 1,222 in shift (1,229).

``make check-clocks`` on the clock stage's ``cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, latest register
     - 305.9
     - 209.1
     - 350 (about 330 at the clock stage)
   * - ``core_clk`` skew
     - 48.2
     - 41.3
     - 80 (about 60 at the clock stage)
   * - ``core_clk`` to ``ctl_clk`` skew
     - 48.2
     - 41.3
     - 80
   * - ``host_clk`` insertion, skew
     - 218.2, 29.0
     - 131.0, 21.5
     - 350, 80
   * - ``scan_clk`` in shift, insertion, skew
     - 417.5, 51.5
     - 306.9, 63.7
     - 350, 80
   * - macro leads, ``core_clk``
     - 34.4 to 68.7
     - 16.6 to 46.6
     - 20 to 100 (SS), 10 to 60 (FF)
   * - macro leads, ``host_clk``
     - 40.3 to 44.6
     - 20.2 to 24.7
     - same

The tree picture is ``runs/clocks_cts_trunks.png``.

Distribution route
------------------

The route of the distribution alone was first tried on release 1.1's tree
database, to see what the installed router does with nets that already have
wires:

- With the global router's signal layers set to M5-M7 it stops (GRT-0228);
  with M2-M7 and M2 to M4 given no capacity it routes only the nets given
  to ``set_nets_to_route``, on M5 and M6 with one gcell of M1 to M4 guide at
  each pin, and the detailed router then routes only the guided nets (135
  nets, 0 violations, 545 s, 13.1 GB).
- A later full global route skips every net that has a wire (136,313
  routed against 136,448, GRT-0241 for each skipped net) and counts the
  wires as blockage. An estimate from that global route then gives the
  skipped nets no wire at all: the far select's input read 50.9 ps at SS
  against 122.6 ps estimated. The route stage therefore reads the
  distribution's parasitics from a SPEF after each of its estimates.
- The full detailed route kept 131 of the 135 nets bit for bit and moved 4
  branch nets by at most 2 um a layer, every pin reached, 0 violations; an
  ECO buffer on a leaf net left every distribution wire as it was.
- A cell on a distribution net that moves inside an incremental global route
  has its nets' wires destroyed and routed again as ordinary nets, so the
  distribution route sets every such cell FIRM and the nets do-not-touch.

On the build of record the distribution route took 690 s and 12.7 GB (149
nets, 0 violations). The detailed router took the nets of the clock stage's
0.160-um rule off their M6 guides for long runs of M4, on all guides that
the global router had put on M6:

.. list-table:: Distribution wire by class, um (M2 / M3 / M4 / M5 / M6; share on M5 to M7)
   :header-rows: 1

   * - Class
     - 0.160-um rule on the trunks, spurs and scan line
     - Spaced minimum-width rule on every net
   * - trunk (14)
     - 2.6 / 4.4 / 2.1 / 201.7 / 1235.0; 99.4%
     - 2.7 / 4.4 / 1.8 / 201.2 / 1235.8; 99.4%
   * - spur (6)
     - 0.2 / 0.8 / 123.6 / 134.4 / 124.8; 67.5%
     - 0.8 / 0.9 / 0.6 / 135.2 / 247.4; 99.4%
   * - scan line (4)
     - 0.2 / 1.1 / 148.3 / 36.1 / 430.6; 75.7%
     - 0.2 / 0.7 / 0.8 / 35.3 / 577.8; 99.7%
   * - scan spur (16)
     - 3.1 / 2.6 / 270.6 / 295.1 / 1962.9; 89.1%
     - 1.2 / 3.6 / 5.3 / 287.6 / 2230.2; 99.6%
   * - tap (19)
     - 3.6 / 13.5 / 11.6 / 1100.2 / 1082.4; 98.7%
     - 3.6 / 13.5 / 12.7 / 1099.9 / 1081.1; 98.7%
   * - branch (76)
     - 110.0 / 369.4 / 339.0 / 4057.7 / 3598.3; 90.3%
     - 109.2 / 363.9 / 343.6 / 4078.0 / 3588.8; 90.4%

The two runs took the same guides; only the wire rule differs. The kit's
extraction gives the 0.160-um wire the minimum width's resistance, so the
wide rule bought nothing measurable, and the distribution route now gives
every distribution net the spaced rule (commit 489b048). The branch nets'
wire below M5 is their pin access: 20 to 43 pins each.

Both runs put every vertical run on M5, which the global router had free,
at 19.3 ohm/um against 12.5 on M7. Measured on the distribution extracted
alone with placement estimates for every other net, a branch net of 41
pins over 81 um (``clkbranch_core_2_17``) took 84 ps from its buffer's
output to a far leaf's output, about twice the estimate, and ``core_clk``
read 323.6 ps and 92.5 ps of skew at SS. The distribution's global route
now gives M5 no capacity either, so the nets run on M6 and M7, the layers
that the clock stage estimates (commit 988153b; one branch net,
``clkbranch_core_2_21``, leaves 1 unit of overflow on M5 to the detailed
router). The build of record's
distribution route then took 1,232 s and 12.9 GB, 149 nets, 0 violations,
and ``make check-clock-wires`` on it reads:

.. list-table:: Distribution wire by class on M6 and M7, um (M2 / M3 / M4 / M5 / M6 / M7; share on M5 to M7)
   :header-rows: 1

   * - Class
     - Wire
   * - root (4)
     - 0.3 / 1.1 / 0.5 / 1.3 / 3.1 / 8.0; 87.1%
   * - trunk (14)
     - 2.3 / 3.6 / 2.0 / 1.5 / 1235.0 / 200.7; 99.5%
   * - spur (6)
     - 0.8 / 1.2 / 0.4 / 1.7 / 247.5 / 134.5; 99.4%
   * - select (10)
     - 8.7 / 2.5 / 0.6 / 0.5 / 18.6 / 73.6; 88.7%
   * - tap (19)
     - 5.6 / 9.5 / 12.5 / 12.9 / 1083.0 / 1100.4; 98.8%
   * - branch (76)
     - 170.7 / 469.5 / 204.7 / 228.8 / 3925.7 / 3922.8; 90.5%
   * - scan line (4)
     - 0.2 / 1.4 / 4.8 / 2.0 / 573.7 / 38.7; 99.0%
   * - scan spur (16)
     - 1.6 / 3.2 / 4.7 / 3.4 / 2234.9 / 309.9; 99.6%

The worst distribution net below M5 has 0.86 um of wire a pin
(``clkbranch_core_7_56``), against the check's 2.0 um a pin for pin access.

Estimates against the distribution's own extraction
---------------------------------------------------

The distribution extracted alone, with no signal wire beside it, reads
faster than the clock stage's estimate on the trunk lines: the far select's
input at 96.8 ps against 123.2 ps at SS, the nearer selects' 13 to 15 ps
earlier. The wire capacitance of the first far segment was 14.3 fF
extracted against 26.3 fF estimated, because its neighbours are not routed
yet. The routed spine of release 1.1 agreed with its estimate to 0.2 ps
once every net was routed beside it, so the stages up to the detailed route
time the distribution on the clock stage's estimate (a SPEF of the
placement estimate cut down to the distribution nets), not on this
extraction.

Measured on the M6 and M7 route of the build of record, with the
distribution's extraction merged into the placement estimate of every
other net (``CHECK_SPEF_PARTIAL``, ``scripts/partial_spef.tcl``), ``make
check-clocks`` reads:

.. list-table::
   :header-rows: 1

   * - Figure, SS (FF)
     - Clock stage
     - Distribution extracted
   * - ``core_clk`` insertion, earliest / mean / latest
     - 257.7 / 283.7 / 305.9 (167.8 / 189.2 / 209.1)
     - 229.3 / 258.2 / 284.5 (149.4 / 172.4 / 199.5)
   * - ``core_clk`` skew, and to ``ctl_clk``
     - 48.2 (41.3)
     - 55.1 (50.0)
   * - ``host_clk`` insertion, skew
     - 218.2, 29.0 (131.0, 21.5)
     - 198.2, 24.0 (120.4, 18.4)
   * - ``scan_clk`` insertion, skew, in shift
     - 417.5, 51.5 (306.9, 63.7)
     - 373.7, 64.1 (281.5, 66.3)
   * - macro leads, ``core_clk`` / ``host_clk``
     - 34.4 to 68.7 / 40.3 to 44.6 (16.6 to 46.6 / 20.2 to 24.7)
     - 42.2 to 64.9 / 37.5 to 41.3 (25.4 to 45.3 / 19.2 to 23.3)

Skew agrees within 7 ps at SS and 9 ps at FF; insertion reads about 21 ps
less, the trunk lines' sparse context.

A first measurement of the whole trees at this point read the
distribution's SPEF over placement estimates and is void: OpenSTA's
``read_spef`` replaces the parasitics of every net of its corner, so every
other net, the leaf nets among them, had no wire at all. The same read
after the global-route estimate emptied the route stage's signal nets in
the builds of commits 217a5e9 and earlier (+112 ps of setup and hold
misses that no repair could reach, with the worst endpoint at -26.9 ps
whatever the repair added); since commit 952444f the route stage merges
the two into one SPEF. With that, the global route of the build of record
read -19.5 ps of setup and +9.6 ps of hold before any repair, against
-106.7 ps and -28.1 ps in release 1.1. The figures on the final database
are in the run record *Release 1.2 build*.
