Release 1.1 build: the third design's global route, the second design's sign-off and the routed ECO
====================================================================================================

The run of record of release 1.1. It decided three things: the third clock
design is not routed, the second clock design is released, and the routed
database gets a last ECO for clock-pin slew and hold.

Third design at global route
----------------------------

A clean clone of commit 6a7014c (the third design, run record *Tap buffer
pairs and host macro drivers at the clock stage*) was built with
``make flow-cts`` and then ``make signoff`` at 8 threads. Synthesis,
placement and the clock stage repeated the figures of that run record
exactly (shift hold -0.9 ps after 1,222 cells). Its global route stopped
after the 50 rip-up iterations with 285 units of overflow, 132 on M6 and
153 on M7, in two gcells of 0.57 um at x = 292.4 um, y = 127.1 to 128.3 um,
below the north edge's ``evt_data`` pins (usage 99 against a capacity of 19
and 25). The global route of the same design in a probe session, kept with
its overflow, has the core root net, one of the new tap nets
(``clktap_core_3_1_net``), the scan line and three scan spur nets in guides
through that spot on M6 and M7, with their spaced rules. The second design,
with one tap net less in each eighth, cleared the same spot in two
iterations.

Commit 5cab6bf let the global route keep up to 1,000 units of overflow
for the detailed router, read from the router's final congestion report.
The route stage then ran on, with setup at -243.0 ps before repair (the
second design: -106.7 ps), but its first electrical repair on
global-route parasitics had not finished after 38 minutes: with overflow
left, every repeater that the repair adds makes the router re-run its
congested rip-up for the dirty nets (a stack trace showed
``FastRouteCore::run`` under ``Resizer::resizeToTargetSlew``), where the
second design's whole route stage took 44 minutes. The run was stopped.
Closing that overflow needs a change at the north edge (the spaced rule on
the spur nets there, or the pin row), which would be a fourth design; the
flow went back to the second design (commit cdcdd10), whose routed build
was at hand.

The second design in the sign-off
---------------------------------

The sign-off command ran in full on the second design's routed database
(build of commit eb9ddd1, final database taken after the Vt swaps; 4,511 s
at ``-j 7``, 20.0 GiB): 26 checks passed; it failed slack, clocks and record.

- Hold at FF: -7.318 ps in func (18 of 26,784 endpoints) and -12.428 ps in
  shift (3 endpoints), the same worst figures as the flow's own extraction
  (-7.3 and -12.4 ps).
- Clock-pin slew at TT: 67.342 ps at ``g_bank[0].u_bank.held_command[3]_reg``
  (limit 60), 3 of 22,916 pins over.
- Record: cell area and timed endpoints moved from release 1.0's record, as
  the new trees must.
- Every other check passed: routing (the clock nets' spaced and wide rules
  included), DRC, LVS, electrical (signal slew and capacitance at every
  corner), setup at SS, TT and FF (+13.2 ps), IR drop, power, crossings,
  the RTL and equivalence checks with the 1,094 clock gate clones.

The three slow pins lie at the far ends of two clock gate clones' nets and
one leaf net that span 25 to 34 um. The same pins read 62.5 ps at FF and
79.1 ps at SS, so the wire sets them, not the driver. Upstream the routed
local trees are slow too: at TT the inputs of the 1,227 clones and 1,128
leaf buffers, on the branch nets, read a median of 66 and 58 ps and up to
172 ps, and the inputs of the 76 branch buffers, on the tap nets, up to
147 ps (41 over 60 ps). A branch net that drives a clone counts as a leaf
net for the global router, which gives it the signal layers (M2 and M3
for most), and a tap net spans its eighth from one BUFx24. This is where
the routed design departs from the clock stage's estimate (specification,
section Clock budget).

Routed ECO
----------

Two rounds on the routed database, after the Vt swaps (commits 6a7014c,
5131943, 4dae011, 162ab20 and 3e2dbe1):

- ``flow/eco_slew.tcl`` reads the typical Liberty alone with the extracted
  parasitics and lists every register clock pin over 55 ps at TT. On the
  second design it read the sign-off's TT slews to the picosecond (67.342,
  67.308 and 65.240 ps). The functional round of ``flow/eco.tcl`` then
  splits each listed net with a BUFx6f at the late pins' centre, taking
  every load within 10 um of it (4 nets, 5 loads).
- ``flow/eco.tcl`` repairs hold with a 5-ps margin in each mode (at most 1%
  more cells), locks every other cell while the new ones are legalized, and
  removes the wires only of the nets on new or changed cells; a route
  session of its own then routes those nets.

A trial on the second design's routed database (4 threads, in that build
folder) added 83 hold buffers in func and 10 in shift, and routed them with
0 violations in 27 minutes of detailed routing (the router re-checks the
whole block; peak 24.3 GiB). Extracted after: setup +13.2 ps, hold +3.6 ps
in func and +4.7 ps in shift at FF, and 55.2 ps of clock-pin slew at TT at
worst.

First release build
-------------------

A clean clone of commit cdcdd10 took a copy of the second design's build
folder; the stages from synthesis to the detailed route kept their stamps,
and ``make signoff SIGNOFF_FLAGS=--record`` ran the rest: the Vt-swap ECO
(432 s), the two ECO rounds (354 s and 1,754 s, peak 24,782 MiB), the final
stage (232 s) and GDS (24 s), then the sign-off command with ``--record``
(4,616 s at ``-j 8``). The sign-off failed one item of 36 in slack: shift
hold at FF, -4.616 ps from ``u_victim.g_bank[1].entry_distance[1][25]_reg``
to the scan input of ``g_bank[1].u_bank.h2_record[62]_reg`` (2 endpoints),
where the flow's shift round had read +4.7 ps. Every other check passed,
clock-pin slew at TT included (55.176 ps, 0 of 22,916 pins over).

The cause: the shift round read the mode's constraints as they stand, with
``scan_en`` held at 1, and OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so the registers behind the 1,227
clones were untimed there; the sign-off times them. The global route's
shift repair already freed ``scan_en`` and held the scan flops' SE pins
instead. Commit 4dae011 does the same in the ECO's shift round, which then
found 23 endpoints under its 5-ps margin (-14.0 ps worst) and added 29
buffers. The Vt-swap stage's shift swaps
(``flow/eco_vt_hold.tcl``) still read the constraints as they stand, so
they see only the ungated registers; the buffer round covers the rest.

With those 29 buffers the detailed router, run in the shift round's
session after the repair, stopped on a segmentation fault while reading the
design (``dbTechVia::getBBox`` under ``io::Parser::updateNetRouting``),
twice. The same database, written and opened in a new session, read
without fault, so commit 162ab20 moves the route into a session of its
own; its first run of that session ended on a top-level ``return``, which
OpenROAD refuses in a script it runs, after it had routed and written the
database, and commit 3e2dbe1 ends it with ``exit``.

Release build
-------------

The release build is a clean clone whose build folder began as a copy of
the first release build's: the stages through the Vt-swap ECO kept their
stamps (their inputs are the same at 3e2dbe1), and ``make flow-gds`` at
3e2dbe1 ran the ECO rounds, the final stage and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak (MiB)
     - Result
   * - Synthesis to the detailed route
     - 7,455
     - 20,632
     - from the second design's build (flow of eb9ddd1); detailed route
       0 violations
   * - Vt-swap ECO
     - 432
     - 3,853
     - 500 cells to SLVT, setup -23.2 to +13.2 ps; 56 shift swaps
   * - ECO, functional round
     - 277
     - 5,563
     - 5 clock pins over 55 ps at TT (67.3 ps worst), 4 nets split; 83
       hold buffers
   * - ECO, shift round and route
     - 1,569
     - 20,432
     - 29 hold buffers; 0 violations; shift hold +4.5 ps at FF with the
       gated registers timed; clock-pin slew 55.1 ps at TT at worst
   * - Final stage, GDS
     - 223
     - 5,552
     - setup +13.2 ps, hold +3.5 ps (func, worse of SS and FF)

``make check-clocks`` on the final database, in ps, SS (FF): ``core_clk``
insertion 383.1 (288.6), mean 326.6 (236.2), skew 101.2 (91.2), also to
``ctl_clk``; ``ctl_clk`` 301.3 (204.1) and 8.0 (4.5); ``host_clk`` 188.5
(130.5) and 46.0 (38.8); ``scan_clk`` in shift 462.8 (358.4) and 112.1
(100.7); macro leads ``core_clk`` 25.3 to 82.1 (8.0 to 63.9), ``host_clk``
12.2 to 15.8 (2.9 to 6.8), ``scan_clk`` 28.0 to 85.0 (15.2 to 62.0).
``make check-area``: hold buffers 1.53% of standard-cell area (4,210
cells), SLVT 2.29% of 137,470 instances, utilization 55.86%.

Hold cells by origin, counted from the database: 1,966 (func) and 1,229
(shift) at the clock stage, 569 and 334 at global route, 83 and 29 in the
routed ECO, 4,210 in all, which is the count of ``make check-area``.

The routed layout is runs/layout_route_1.1.png.

Sign-off
~~~~~~~~

Two full runs of the sign-off command on this final database ran side by
side at ``-j 8`` each:

- ``make signoff SIGNOFF_FLAGS=--record`` in the clean clone: SIGNOFF PASS,
  27 checks passed (lock and record have nothing to judge in a clone); it
  wrote runs/signoff.csv, committed with the release note.
- ``make signoff-run SIGNOFF_FLAGS='--release --out build/signoff/release'``
  from the repository at commit 6913039 (build folder linked to the
  release build's): **SIGNOFF PASS**, 29 checks passed, none open; not
  applicable: frozen, antenna, rebuilt, levels, faults. 5,528 s, peak
  19.5 GiB. Its record bars compared with runs/signoff.csv as committed at
  6913039, the first release build's record (hold -4.616 ps there, +3.475
  ps here; cell area 20,080.7 and 20,082.2 um2), all 17 within their bars.

The two runs were side by side, not one after the other as the release
procedure has them, because the session had no time left for two runs in
a row after the shift-round fix; the record of this database is the file
now committed, and a later release run compares with it.

.. list-table:: Release run, slack by mode and corner (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +13.2
     - +192.1
     - +288.3
   * - Hold, func
     - +27.4
     - +14.5
     - +3.5
   * - Hold, shift
     - +21.9
     - +13.9
     - +4.5

Clock-pin slew at TT 55.094 ps at worst (0 of 22,916 pins over 60), signal
slew 0.2522 ns at SS (limit 0.32), routing 0 violations, DRC and LVS
clean, power 210.6 mW at TT, static IR drop 1.41% (VDD) and 1.20% (VSS).

Project checks
~~~~~~~~~~~~~~

``make signoff`` in the clone went on to the project's checks on the same
database (the whole target took 6,115 s and exited with an error, as
``make checks`` fails on the clock targets):

- the floorplan and scan check passes, and fails on the flipped macro as
  it must;
- ``make sims``: the reset simulation passes (none of the 14 watched
  outputs unknown) and fails on the flop without reset; the scan shift
  simulation passes on all 8 chains (277 s) and fails on the broken chain;
- ``make checks``: the clock figures miss as listed above, the area
  figures pass, and the area check fails on the SLVT copy as it must. The
  clock figures' bad-input test did not pass there: it weakened the latest
  leaf buffer of the west tap only, and timed the faulty copy on placement
  estimates against an extracted base, so it read 99.84 ps of skew against
  101.19 ps as built, not a wider one. Commit 38cd270 weakens the latest
  leaf of the whole tree and times the copy on the same SPEF; ``make
  checks`` at that commit on the same database gives 101.19 ps as built and
  177.23 ps with the weak buffer, and the check fails on it as it must.

