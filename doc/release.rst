Mullite-TSM release 1.2
=======================

Release 1.2 is the third hand-off of the Mullite-TSM block, ``mullite_tsm``:
the triggered-operation spill manager of the 800 GbE NIC, one flat block on
ASAP7 with ``core_clk`` at 893 MHz. It replaces release 1.1 with the fourth
design of the clock distribution, routed on its own layers before the
signal nets, and with shift constraints that time every register.

Release 1.2 passes the sign-off command with the release bars (SIGNOFF
PASS, 29 checks passed) and the project's simulations, area, clock
wire and floorplan checks. Every clock target of the specification is met
on the routed design but one: ``scan_clk`` in shift has 410.7 ps of
insertion at SS against 350 ps (its skew, 56.4 ps, meets 80 ps). Four
designs have missed that figure from the west-edge scan pin, 585 um from
the far tap, and it stands in ``signoff/pending`` with its derivation
(specification, section Clock budget). ``core_clk`` has 298.0 ps of
insertion and 58.3 ps of skew at SS (212.8 and 53.4 ps at FF), which is
also the skew to ``ctl_clk``, and every macro clock pin leads its
registers by 17.6 to 58.4 ps at FF.

The release is the commit that adds this note, with the flow of commit
3060e51. Every figure below comes from the build of record of 2026-12-25
unless the line names another run: a clean clone whose build folder began
empty, whose stages were kept by their content stamps as the flow's commits
landed, and which reached GDS with ``make flow-gds`` at commit 3060e51;
then ``make checks``, ``make sims`` and the sign-off command with
``--record`` in that clone, and the sign-off command with ``--release``
from the repository at commit 58342da on the same final database. The run
records *Fourth clock design* and *Release 1.2 build* have the stage logs.

Changes from release 1.1
------------------------

- ``core_clk`` trunks (specification, section Clock tree, power and hold).
  On each side a far line of BUFx12f repeaters from a root buffer at the
  pin carries only the far select, and a near line from a second root
  buffer carries the three nearer selects through spurs of the trunk's own
  buffers and wire. At the clock stage this takes the far select's input
  from 152.4 ps to 123.2 ps at SS and brings the tap means within 12.8 ps
  of each other (24.2 ps with the split spine).
- Two tap buffers a select, each driving the branches of one half of its
  eighth, and the host macro drivers on the host select.
- The clock distribution (root, trunks, spurs, selects, taps, branches,
  macro drivers, the scan line and the ``ctl_clk`` and ``host_clk``
  distribution, 149 nets) is routed alone after the clock stage, on M6 and
  M7 apart from pin access (``make flow-clock-route``), its cells held
  firm and its nets kept by every later route and ECO. The router's clock
  layer range could not do this, since it leaves out every net that drives
  a register clock pin, a clock gate clone's included. ``make
  check-clock-wires`` is new and bounds each distribution net's wire below
  M5.
- The shift constraints hold the scan flops' SE pins instead of the
  ``scan_en`` port, so OpenSTA passes ``scan_clk`` through the clock gate
  clones and times every register in shift, in every stage, ECO and
  hand-off report (28,367 shift endpoints in the hold report, the sign-off's
  count, against 17,742 in release 1.1).
- The route stage merges the distribution's estimate into the global
  route's parasitics, and its first electrical repair and its setup repair
  each run inside an incremental global route. Setup at global route is
  met (+1.9 ps after repair, -40.9 ps in release 1.1), and the Vt swaps
  after the route fell from 500 to 380.
- The build of record began from an empty build folder (release 1.1 took
  its stages up to the detailed route from an earlier build).
- Figures against release 1.1, routed, at SS: ``core_clk`` insertion 383.1
  to 298.0 ps and skew 101.2 to 58.3 ps (also to ``ctl_clk``); ``scan_clk``
  in shift 462.8 to 410.7 ps and 112.1 to 56.4 ps; macro clock leads at FF
  8.0 to 63.9 ps to 17.6 to 58.4 ps; the routed trees now agree with the
  clock stage within 12.1 ps (17.7 ps of insertion and 43.3 ps of skew in
  release 1.1); hold buffers 1.53% to 1.08% of cell area (4,210 to 2,934
  cells).
- The core-to-control skew allowance for the chip's clock controller is
  now 8.7 ps with ``ctl_clk`` early and 28.6 ps with it late (7.3 and
  22.8 ps in release 1.1).

State
-----

The release run (``signoff run signoff/mullite_tsm.toml --release``, from
the repository at commit 58342da, on the build of record's final database)
gave **SIGNOFF PASS**: 29 checks passed and none is open; frozen, antenna,
rebuilt, levels and faults had nothing to judge. It took about 4,980 s at
``-j 8``; its peak memory was not recorded. Its record bars compared the
figures with runs/signoff.csv as the record run of the same database wrote
it.

The routed design has no routing-rule, DRC or LVS violation (1,274,342 um
of wire, 1.59 million vias); setup is +9.9, +190.9 and +281.9 ps at SS, TT
and FF in the functional mode; hold is +30.3, +18.3 and +4.3 ps in func and
+20.9, +13.8 and +4.4 ps in shift, every macro input and the paths between
``core_clk`` and ``ctl_clk`` included; the worst clock-pin slew is 53.4 ps
at TT (limit 60) and the worst signal slew 280.3 ps at SS (limit 320).
Power is 210.1 mW at TT on the bench's workload (the macros' share from
estimates) and static IR drop 1.32% on VDD and 1.12% on VSS (limit 3%). The
bench passes 16 of 16 items at 2.0 events per cycle, mutants 27 of 30
(control logic 14 of 20), coverage 96.9% of lines and 95.5% of branches;
equivalence and the RTL check pass.

The project's own checks on the same database (``make checks`` and ``make
sims`` with its extracted parasitics):

.. list-table:: SS (FF)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - State
   * - ``core_clk`` insertion
     - 350 ps
     - 298.0 (212.8)
     - met
   * - Skew within ``core_clk``, and to ``ctl_clk``
     - 80 ps
     - 58.3 (53.4)
     - met
   * - ``ctl_clk`` insertion, skew
     - 420 ps, 80 ps
     - 255.2, 7.7 (174.9, 4.4)
     - met
   * - ``host_clk`` insertion, skew
     - 350 ps, 80 ps
     - 211.4, 28.5 (128.2, 22.3)
     - met
   * - ``scan_clk`` insertion, skew, in shift
     - 350 ps, 80 ps
     - 410.7, 56.4 (312.1, 71.9)
     - insertion open (pending)
   * - Macro clock leads
     - 20 to 100 ps (10 to 60 ps)
     - ``core_clk`` 37.2 to 68.9 (17.6 to 49.7), ``host_clk`` 37.7 to 42.1
       (19.0 to 23.4), ``scan_clk`` 40.0 to 67.0 (19.6 to 58.4)
     - met
   * - Clock stage against routed, ``core_clk`` and ``scan_clk``
     - about 15 ps
     - within 12.1 ps on every insertion and skew figure
     - met
   * - Distribution wire below M5
     - pin access
     - at worst 0.86 um a pin; trunks 99.5%, taps 98.7%, branches 90.5%
       of their wire on M5 to M7
     - met
   * - Hold buffers, SLVT share
     - 10% of cell area, 25% of instances
     - 1.08% (2,934 cells), 2.21% of 135,604
     - met
   * - Scan shift and reset simulation
     - pass
     - all 8 chains of 2,864 to 2,865 flops shift through the final
       netlist; no watched output unknown after reset
     - met

Every bad-input test of these checks fails as it must (a weak clock
buffer, SLVT cells, 80 um of M3 on a branch net, a broken chain, a flop
without reset).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Specification, interface, design review, integration notes
     - ``doc/`` (*Mullite-TSM specification*, *Mullite-TSM interface*,
       *Mullite-TSM design review*, *Mullite-TSM integration notes*)
   * - SystemVerilog RTL, 40 SRAM macros in four types
     - ``rtl/``, with the macros' simulation models in ``models/``
   * - Testbench with its reference model and ten runs
     - ``tb/``, ``tests/cases/``
   * - Protocol models (Murphi)
     - ``model/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Yosys and OpenROAD flow, one script a stage
     - ``flow/``
   * - The project's own checks (clock skew and insertion, clock wire by
       layer, hold-buffer and SLVT shares, floorplan and scan rules, reset
       and scan simulations)
     - ``scripts/``, ``mk/``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - Hand-off views kept in the repository
     - ``handoff/``
   * - Run records, run table, layout and clock tree pictures, sign-off
       figures
     - ``runs/``

Hand-off views
--------------

``make handoff`` builds them from the final routed database
(build/flow/final.odb) into build/handoff and stops if any is missing or
empty; *Mullite-TSM integration notes*, section Views, describes each one.
The views kept in ``handoff/`` come from the build of record's database
(``handoff/manifest.txt`` names it, commit 3060e51, clean tree). Each
Liberty model is written in a session with its corner alone and from
constraints without ``set_driving_cell``, so the FF model carries the FF
delays (``refill_ready`` clock-to-output 176.7 ps at FF against 323.5 ps at
SS at the smallest load). Hold slack in the hold report: func +30.3, +18.3
and +4.3 ps at SS, TT and FF on 27,063 endpoints; shift +20.9, +13.8 and
+4.4 ps on 28,367. The chip's clock controller must hold the pin-to-pin
skew between ``core_clk`` and ``ctl_clk`` under 8.7 ps with ``ctl_clk``
early and under 28.6 ps with it late (*Mullite-TSM integration notes*,
section Skew between core_clk and ctl_clk).

Known limits and weaknesses
---------------------------

Measured and unmet, in the project's pending list (the sign-off command
does not measure it; ``make checks`` does):

- ``scan_clk`` insertion in shift, 410.7 ps at SS (312.1 ps at FF) against
  350 ps. The far tap lies 585 um from the west pin, the line costs about
  0.30 ps/um at SS, and the select and local tree add about 200 ps (design
  review, CR-18).

Limits and weaknesses of the design and its checks:

- The shift hold repair margins by kind of chain step stay at 2, 10 and
  15 ps over the mode's uncertainty. Measured against the routed trees,
  39 of the 2,402 steps between leaves moved past their 10-ps margin at FF
  (by up to 35.1 ps) and still meet hold, the tightest by 4.4 ps; the
  data supports 12 ps there (specification, section Hold and repair).
- The distribution's own global route ends with 1 unit of overflow on M5
  on one branch net, which the detailed router resolves; the route stage
  times the distribution on the clock stage's estimate, because the global
  route gives nets that already have wires no parasitics.
- The incremental global routes write the router's congestion report to
  files with unreadable names in the working folder; they are not build
  outputs.
- The SRAM and register-file views are typical only, so every timing figure
  through a macro is an estimate, and the kit has one RC rules file, so the
  three corners' parasitics carry the same wires. The macro powers in the
  IR analysis are estimates.
- The smallest hold slack is 4.3 ps (func, FF) and 4.4 ps (shift, FF),
  and 8.7 ps is left for an early ``ctl_clk``. Flat timing of the chip with
  the block inside was not run, and it can read hold a few picoseconds
  worse than the block alone.
- Capture with ``scan_en`` low in scan mode is not a timed mode; only
  shift is timed. The abstract blocks every layer over the block.
- Operations behind the marker entry of a spilled part are never spilled;
  three mutants of the main draw survive (listed in the README); the scan
  and reset simulations have the limits the README lists.

The README's section Known weaknesses has the full list.

Rebuilding
----------

From a clean checkout on a machine with the tools named in the README
(``signoff``, Yosys with ``read_slang``, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3, the ASAP7 platform at ``$FLOW_HOME``, and the
Debian package ``libjemalloc2`` for the detailed router)::

    make signoff SIGNOFF_FLAGS=--record
    make signoff-run SIGNOFF_FLAGS=--release
    make handoff

The sign-off command refuses ``--record`` and ``--release`` in one run, and
the release bars compare the figures with runs/signoff.csv, so a change
that moves them needs the record run and a commit of that file first. The
build of record's stages took 10,876 s at 8 threads from an empty build
folder to GDS, no stage over 20,529 MiB (detailed route 4,225 s); the
record run 4,321 s at ``-j 8`` (18.3 GiB), the release run about 4,980 s
and ``make handoff`` about 330 s. The release commit differs from the flow
of 3060e51 by documents, hand-off files and one comment in
``flow/clock_route.tcl``; because the stamps hash each script's text, a
rebuild at the release commit runs the distribution route and every stage
after it again.

Release 1.1
-----------

The note of release 1.1 follows as it was released; its figures are
release 1.1's.

Release 1.1 is the second hand-off of the Mullite-TSM block, ``mullite_tsm``:
the triggered-operation spill manager of the 800 GbE NIC, one flat block on
ASAP7 with ``core_clk`` at 893 MHz. It replaces release 1.0 with the second
design of the clock distribution and a last ECO on the routed database.

Release 1.1 passes the sign-off command (SIGNOFF PASS with the release
bars, 29 checks passed) and the project's
simulations and area checks, but it is not signed off against the
specification, because the project's clock checks still fail on its
routed design (``make check-clocks`` on the release build): at SS
``core_clk`` has 383.1 ps of insertion and 101.2 ps of skew (91.2 ps at
FF), the same 101.2 ps between ``core_clk`` and ``ctl_clk``, and
``scan_clk`` in shift has 462.8 ps and 112.1 ps; the macro clock pins lead
their registers by 8.0 to 63.9 ps (``core_clk``) and 2.9 to 6.8 ps
(``host_clk``) at FF, against a designed 10 to 60 ps. The specification
allows 350 ps of insertion (420 ps on ``ctl_clk``) and 80 ps of skew.
``ctl_clk`` (301.3 ps, 8.0 ps) and ``host_clk`` (188.5 ps, 46.0 ps) meet
theirs. Three designs of the distribution have missed the ``core_clk`` and
``scan_clk`` targets; each miss stands in ``signoff/pending`` with its best
figure and what limits it.

The release is the commit that adds this note, with the flow of commit
3e2dbe1. Every figure below comes from the release build of 2026-12-25
unless the line names another run: a clean clone whose build folder began
as a copy of the second design's routed build (flow of commit eb9ddd1,
whose stage inputs through the detailed route are the same at 3e2dbe1, so
their stamps held), which built the routed ECO, fill and GDS with ``make
flow-gds`` and then ran ``make signoff SIGNOFF_FLAGS=--record`` (the
sign-off command with ``--record``, then ``make checks``, ``make sims`` and
the floorplan checks), and the sign-off command with ``--release`` on the
same final database. The run record *Release 1.1 build* has the stage
logs.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock distribution (specification, section Clock tree, power and hold):
  the flow builds every tree itself, with no tree builder. Root buffers at
  the pins, with the placement buffers taken off ``scan_clk``; an M6 spine
  of 0.160-um runs to eight SLVT tap selects, each driving only its tap
  buffer; a fixed depth of three cells below each select; the 133 clock
  gates cloned into 1,094 leaf clusters sized from the Liberty; a driver of
  its own for each of the 44 macro clock pins; ``ctl_clk`` balanced to
  ``core_clk``'s mean with two buffers; a straight ``scan_clk`` line with
  spurs of its own kind. The clock mux wrapper names an SLVT AO22x2, a
  change after RTL freeze recorded in the specification.
- Routed ECO (``flow/eco_slew.tcl``, ``flow/eco.tcl``): every register
  clock pin over 55 ps of slew at TT has its net split by a buffer at the
  late pins (4 nets in this build), then hold buffers are added with a
  5-ps margin in each mode (83 in func, 29 in shift) and only their nets
  are routed again, in a session of their own (0 violations).
- Figures against release 1.0, routed, at SS: ``core_clk`` insertion
  428.5 to 383.1 ps and skew 147.7 to 101.2 ps; ``host_clk`` skew 96.3 to
  46.0 ps (met); ``scan_clk`` 671.8 to 462.8 ps and 194.2 to 112.1 ps; hold
  buffers 4.05% to 1.53% of cell area (11,576 to 4,210 cells); detailed
  route peak 41,462 to 20,632 MiB, and no stage of the flow over 20,632
  MiB (the ECO's route session 20,432 MiB).
- The core-to-control skew allowance for the chip's clock controller is
  now 7.3 ps with ``ctl_clk`` early and 22.8 ps with it late (8.8 and
  48.4 ps in release 1.0).

State
~~~~~

The release run (``signoff run signoff/mullite_tsm.toml --release``, from
the repository at commit 6913039, on the release build's final database)
gave **SIGNOFF PASS**: 29 checks passed and none is open; frozen, antenna,
rebuilt, levels and faults had nothing to judge. It ran beside the record
run of the same database (``--record``, in the clone; SIGNOFF PASS, 27
checks), so its record bars compared the figures with runs/signoff.csv as
the first release build's record run had written it (the two databases
differ by the 29 shift hold buffers and their wires; hold -4.6 ps there
and +3.5 ps here, within the bar of 2% of the period), and the record of
this database is the runs/signoff.csv committed with this note.

The routed design has no routing-rule, DRC or LVS violation (1,301,496 um
of wire, 1.61 million vias); setup is +13.2, +192.1 and +288.3 ps at SS, TT and FF in the
functional mode; hold is +27.4, +14.5 and +3.5 ps in func and +21.9, +13.9
and +4.5 ps in shift, every macro input and the paths between ``core_clk``
and ``ctl_clk`` included; the worst clock-pin slew is 55.1 ps at TT (limit
60) and the worst signal slew 0.2522 ns at SS (limit 0.32). Power is
210.6 mW at TT on the bench's workload (176.1 mW of it in the macros, from
estimates) and static IR drop 1.41% on VDD and 1.20% on VSS (limit 3%).
The bench passes 16 of 16 items at 2.0 events per cycle, mutants 27 of 30
(control logic 14 of 20), coverage 96.9% of lines and 95.5% of branches;
equivalence and the RTL check pass with the 1,094 clock gate clones.

The project's own checks on the same database: hold buffers 1.53% of
standard-cell area (4,210 cells: 1,966 and 1,229 at the clock stage, 569
and 334 at global route, 83 and 29 in the routed ECO, func and shift) and
SLVT 2.29% of 137,470 instances, both met; ``make sims`` passes (all 8
chains shift through, and the four-state reset simulation leaves none of
the 14 watched outputs unknown), and both of its bad-input tests fail as
they must. ``make checks`` fails on the clock figures listed below; its
area checks pass, and both bad-input tests fail as they must (the clock
figures' test as mended in commit 38cd270 and run on the same database:
101.19 ps of ``core_clk`` skew as built, 177.23 ps with the latest leaf
buffer made weak). The clock
distribution's own targets are not met (above and below).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Specification, interface, design review, integration notes
     - ``doc/`` (*Mullite-TSM specification*, *Mullite-TSM interface*,
       *Mullite-TSM design review*, *Mullite-TSM integration notes*)
   * - SystemVerilog RTL, 40 SRAM macros in four types
     - ``rtl/``, with the macros' simulation models in ``models/``
   * - Testbench with its reference model and ten runs
     - ``tb/``, ``tests/cases/``
   * - Protocol models (Murphi)
     - ``model/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Yosys and OpenROAD flow, one script a stage
     - ``flow/``
   * - The project's own checks (clock skew and insertion, hold-buffer and
       SLVT shares, floorplan and scan rules, reset and scan simulations)
     - ``scripts/``, ``mk/``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - Hand-off views kept in the repository
     - ``handoff/``
   * - Run records, run table, layout pictures, sign-off figures
     - ``runs/``

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds them from the final routed database
(build/flow/final.odb) into build/handoff and stops if any is missing or
empty; *Mullite-TSM integration notes*, section Views, describes each one.
The views kept in ``handoff/`` come from the release build's database
(``handoff/manifest.txt`` names it). Hold slack there, from the hold report: func +27.4, +14.5 and +3.5 ps at SS, TT and FF; shift
+24.3, +13.9 and +4.5 ps, which leaves the registers behind clock gates
untimed (*Mullite-TSM integration notes*, section Views; the sign-off's
shift figures above time them); hold buffers 1.53% of standard-cell area.
The chip's clock controller must hold the pin-to-pin skew between
``core_clk`` and ``ctl_clk`` under 7.3 ps with ``ctl_clk`` early and under
22.8 ps with it late (*Mullite-TSM integration notes*, section Skew between
core_clk and ctl_clk).

Known limits and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured and unmet, each in the project's pending list (the sign-off
command does not measure them; ``make checks`` does):

- ``core_clk`` insertion 383.1 ps at SS (limit 350) and skew 101.2 ps at
  SS and 91.2 ps at FF (limit 80), which is also the skew to ``ctl_clk``;
  the routed local tree's tap and branch nets set it (run record *Release
  1.1 build*);
- ``scan_clk`` in shift: insertion 462.8 ps and skew 112.1 ps at SS;
- the macro clock pins' leads at FF: 8.0 to 63.9 ps on ``core_clk`` and
  2.9 to 6.8 ps on ``host_clk``, against 10 to 60 ps; hold at every macro
  input is met;
- the clock stage reads 17.7 ps less insertion and 43.3 ps less skew than
  the routed design, against the specification's 15 ps.

Limits and weaknesses of the design and its checks:

- Setup at global route ends 40.9 ps short; the routed design reads
  -23.2 ps before the Vt-swap ECO and +13.2 ps after it.
- The routed ECO's hold repair and clock-slew split run on the flow's own
  extraction, which read the sign-off's figures to the picosecond on the
  paths compared; the Vt-swap stage's shift swaps still time only the
  registers outside clock gates.
- The SRAM and register-file views are typical only, so every timing figure
  through a macro is an estimate, and the kit has one RC rules file, so the
  three corners' parasitics carry the same wires. The macro powers in the
  IR analysis are estimates.
- Capture with ``scan_en`` low in scan mode is not a timed mode; only
  shift is timed. The abstract blocks every layer over the block.
- Operations behind the marker entry of a spilled part are never spilled;
  three mutants of the main draw survive (listed in the README); the scan
  and reset simulations have the limits the README lists.
- The third clock design (two tap buffers a select) was not routed: its
  global route kept overflow at the north port row.

The README's section Known weaknesses has the full list.

Rebuilding
~~~~~~~~~~

From a clean checkout on a machine with the tools named in the README
(``signoff``, Yosys with ``read_slang``, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3, the ASAP7 platform at ``$FLOW_HOME``, and the
Debian package ``libjemalloc2`` for the detailed router)::

    make signoff SIGNOFF_FLAGS=--record
    make signoff-run SIGNOFF_FLAGS=--release
    make handoff

The sign-off command refuses ``--record`` and ``--release`` in one run, and
the release bars compare the figures with runs/signoff.csv, so a change
that moves them needs the record run and a commit of that file first.
The release build's stages took 9,956 s at 8 threads in all (7,455 s to
the detailed route in the second design's build, whose stamps it reused;
the ECO and the final stages 2,500 s), no stage over 20,632 MiB; the
release run 5,528 s at ``-j 8`` (19.5 GiB) beside the record run, and
``make handoff`` 516 s. The flow runs at a pinned thread count of 8, and
the ECO rounds of the first and the final release build repeated each
other's functional round exactly.

Release 1.0
-----------

The note of release 1.0 follows as it was released; its figures are
release 1.0's.

Release 1.0 is the first hand-off of the Mullite-TSM block, ``mullite_tsm``:
the triggered-operation spill manager of the 800 GbE NIC, one flat block on
ASAP7 with ``core_clk`` at 893 MHz.

Release 1.0 passes the sign-off command but is not signed off against the
specification, because the project's clock checks fail on its routed design
(``make check-clocks`` on the release build of commit 15e0449). At SS,
``core_clk`` has 428.5 ps of insertion and 147.7 ps of skew (114.3 ps at FF),
and the skew between ``core_clk`` and ``ctl_clk`` is the same 147.7 ps.
``host_clk`` has 96.3 ps of skew, and ``scan_clk`` in shift has 671.8 ps of
insertion and 194.2 ps of skew. The specification allows 350 ps of insertion
(420 ps on ``ctl_clk``) and 80 ps of skew.

The release is the commit that adds this note, with the flow of commit
15e0449. Every figure below comes from the release build of 2026-12-24
unless the line names another run: a clean clone of commit 15e0449 built
with ``make signoff`` (flow to GDS and ``make checks``), then ``make sims``,
and the sign-off command in full through ``make signoff-run``, once with
``--record`` and once with ``--release``, on that build's final database.
The run record *Release 1.0 build: sibling clock leaves and a 40-ps slew
margin* has the stage logs.

State
~~~~~

The release run (``signoff run signoff/mullite_tsm.toml --release``, at
commit a2b0a9d, which records the build's figures, on the build's final
database) gave **SIGNOFF PASS**: 29 checks passed and none is open; frozen,
antenna, rebuilt, levels and faults had nothing to judge. The routed design
has no routing-rule, DRC or LVS violation (1,298,634 um of wire, 1.62
million vias); setup is +13.4, +183.2 and +274.9 ps at SS, TT and FF in
the functional mode; hold is +36.8, +20.3 and +4.5 ps in func and +27.1,
+16.6 and +6.5 ps in shift; the worst clock-pin slew is 47.8 ps at TT
(limit 60) and the worst signal slew 0.2558 ns at SS (limit 0.32). Power
is 214.1 mW at TT on the bench's workload (176.1 mW of it in the macros,
from estimates) and static IR drop 1.15% on VDD and 1.39% on VSS (limit
3%). The bench passes 16 of 16 items at 2.0 events per cycle, mutants
27 of 30 (control logic 14 of 20), coverage 96.9% of lines and 95.5% of
branches; equivalence and the RTL check pass.

The project's own checks on the same database: hold buffers 4.05% of
standard-cell area, SLVT 1.82% of 144,778 instances, both met; all 8 scan
chains shift in the scan simulation and the four-state reset simulation
passes. The clock distribution's own targets are not met (below).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Specification, interface, design review, integration notes
     - ``doc/`` (*Mullite-TSM specification*, *Mullite-TSM interface*,
       *Mullite-TSM design review*, *Mullite-TSM integration notes*)
   * - SystemVerilog RTL, 40 SRAM macros in four types
     - ``rtl/``, with the macros' simulation models in ``models/``
   * - Testbench with its reference model and ten runs
     - ``tb/``, ``tests/cases/``
   * - Protocol models (Murphi)
     - ``model/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Yosys and OpenROAD flow, one script a stage
     - ``flow/``
   * - The project's own checks (clock skew and insertion, hold-buffer and
       SLVT shares, floorplan and scan rules, reset and scan simulations)
     - ``scripts/``, ``mk/``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - Hand-off views kept in the repository
     - ``handoff/``
   * - Run records, run table, layout pictures, sign-off figures
     - ``runs/``

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds them from the final routed database
(build/flow/final.odb) into build/handoff and stops if any is missing or
empty; *Mullite-TSM integration notes*, section Views, describes each one.

- GDS with its SHA-256 (build/handoff/gds; rebuilt, not committed);
- the final netlist in Verilog, in full and without physical-only cells
  (build/handoff/netlist; rebuilt, not committed);
- the flattened constraints of ``func`` and ``shift`` and the insertion
  table of every routed tree at SS, TT and FF (``handoff/constraints``);
- the abstract LEF with the pin map (``handoff/abstract``);
- Liberty timing models at SS, TT and FF, each from a session with that
  corner alone, and SPEF at each corner (build/handoff; rebuilt, not
  committed);
- the hold report: hold slack of each mode at each corner, the ten worst
  paths, and the hold-buffer share (``handoff/hold``);
- the manifest of every file with its size and SHA-256, the commit and the
  database (``handoff/manifest.txt``).

The views kept in ``handoff/`` come from that database (commit 15e0449,
clean tree, database SHA-256 1f4cc965...). Hold slack there: func +36.8,
+20.3 and +4.5 ps at SS, TT and FF; shift +28.4, +16.8 and +9.2 ps; hold
buffers 4.05% of standard-cell area (11,576 cells). The chip's clock
controller must hold the pin-to-pin skew between ``core_clk`` and
``ctl_clk`` under 8.8 ps with ``ctl_clk`` early and under 48.4 ps with it
late (*Mullite-TSM integration notes*, section Skew between core_clk and
ctl_clk).

Known limits and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured and unmet, each in the project's pending list (the sign-off
command does not measure them; ``make checks`` does):

- ``core_clk`` insertion 428.5 ps at SS (limit 350) and skew 147.7 ps at
  SS and 114.3 ps at FF (limit 80), which is also the skew to ``ctl_clk``;
- ``host_clk`` skew 96.3 ps at SS (66.2 ps at FF);
- ``scan_clk`` in shift: insertion 671.8 ps and skew 194.2 ps at SS;
- detailed routing peaks at 41,462 MiB at 8 threads, over the 40-GB aim.

Limits and weaknesses of the design and its checks:

- Setup at global route ends 22.7 ps short; the routed design reads
  -42.5 ps before the Vt-swap ECO and +13.4 ps after it. The buffer ECO
  rounds on the routed database are out of the chain and were not run.
- The smallest hold margin is 4.5 ps (func, FF) and 8.8 ps for an early
  ``ctl_clk`` at the chip's clock controller. Flat timing of the chip with
  the block inside was not run.
- The SRAM and register-file views are typical only, so every timing figure
  through a macro is an estimate, and the kit has one RC rules file, so the
  three corners' parasitics carry the same wires. The macro powers in the
  IR analysis are estimates.
- Capture with ``scan_en`` low in scan mode is not a timed mode; only
  shift is timed. The abstract blocks every layer over the block.
- Operations behind the marker entry of a spilled part are never spilled;
  three mutants of the main draw survive (listed in the README); the scan
  and reset simulations have the limits the README lists.
- The clock stage's sibling-leaf move is set from one leaf, and its effect
  on the other registers that it moved is read only through the clock
  figures.

The README's section Known weaknesses has the full list.

Rebuilding
~~~~~~~~~~

From a clean checkout on a machine with the tools named in the README
(``signoff``, Yosys with ``read_slang``, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3, the ASAP7 platform at ``$FLOW_HOME``, and the
Debian package ``libjemalloc2`` for the detailed router)::

    make signoff JOBS=10 SIGNOFF_FLAGS='--release --record'
    make handoff

then, after a change that moves the figures,
``make signoff-run SIGNOFF_FLAGS=--record`` and a commit of
runs/signoff.csv before ``make signoff-run SIGNOFF_FLAGS=--release``; the
sign-off command refuses both options in one run.

The release build took 10,557 s from an empty build folder to GDS at 8
threads (detailed routing 6,156 s at 41,462 MiB: the machine needs swap
beside 48 GB of memory), the sign-off run with ``--record`` 5,765 s at
``-j 10`` (19.7 GiB), ``make handoff`` 542 s and ``make sims`` 555 s.
The flow runs at a pinned thread count of 8; earlier builds of the same
inputs repeated the figures of synthesis, placement and the clock stage
exactly.
