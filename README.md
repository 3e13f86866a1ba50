# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (144,778 in the routed design, fill and taps aside).

Release 1.0 passes the sign-off command (SIGNOFF PASS with the release bars,
29 checks passed) but is not signed off against the specification, because
the project's clock checks fail on its routed design (`make check-clocks` on
the release build of commit 15e0449). At SS, `core_clk` has 428.5 ps of
insertion and 147.7 ps of skew (114.3 ps at FF), and the skew between
`core_clk` and `ctl_clk` is the same 147.7 ps. `host_clk` has 96.3 ps of
skew, and `scan_clk` in shift has 671.8 ps of insertion and 194.2 ps of
skew. The specification allows 350 ps of insertion (420 ps on `ctl_clk`)
and 80 ps of skew.

![Routed layout of release 1.0 (release build of commit 15e0449), M2 to M7 with the M7 supply straps](runs/layout_route.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## State at release 1.0

Release 1.0 is the commit that adds the release note *Mullite-TSM release
1.0*, with the flow of
commit 15e0449. Its build ran from a clean clone with `make signoff`,
which built the flow from synthesis to GDS (10,557 s at 8 threads) and ran
`make checks`. Two parts of that target had to be run again by hand: its
sign-off step was given `--release --record`, which the command refuses in
one run (SIGNOFF ERROR), and make stopped before the simulations once the
clock checks had failed (the target now goes on with `-k`). So `make sims`
ran on its own, and the sign-off command ran in full through
`make signoff-run`, first with `--record` (runs/signoff.csv) and then with
the release bars (`--release`), both on the build's final database.
The release run, at commit a2b0a9d (which records those figures) on the
clone's build folder, with the locked limits compared, gave
**SIGNOFF PASS**: 29 checks passed and none is open (not applicable:
frozen, antenna, rebuilt, levels, faults); it took 4,717 s at `-j 14`
and peaked at 20.1 GiB. Release 1.0 therefore passes the sign-off command,
and the clock misses below are what keep it from being signed off.

The RTL is frozen (see *Mullite-TSM specification*, section RTL freeze).
The routed design has no routing-rule, DRC or LVS violation; setup and hold
pass in both modes at SS, TT and FF (setup +13.4 ps, hold +4.5 ps func and
+6.5 ps shift, both at FF); clock-pin slew and signal slew are within their
limits, which the run of commit 63e0c72 had missed on 6 clock pins and 4
signal pins. The fixes: registers far from their clock leaf move to a
nearer sibling leaf at the clock stage, and the electrical repair on
global-route parasitics takes a 40-ps slew margin.

Still open, each in `signoff/pending` with its figure (the sign-off command
does not measure them; the project's `make checks` does):

- the clock distribution's own targets: `core_clk` reaches 428.5 ps at SS
  with 147.7 ps of skew, also to `ctl_clk` (targets 350 and 80 ps),
  `host_clk` spreads 96.3 ps at SS, and `scan_clk` in shift reaches
  671.8 ps with 194.2 ps of skew;
- detailed routing peaks at 41,462 MiB, over the 40-GB aim.

A second design of the clock distribution is under way for release 1.1.

The run record *Release 1.0 build: sibling clock leaves and a 40-ps slew
margin* has the detail, and the release note *Mullite-TSM release 1.0*
(in doc/) the contents, hand-off views, limits and rebuild.

Figures come from the release build unless the row names another run: the
bench, coverage and mutants from the full sign-off run, the flow from its
stage logs (build/flow), the project's checks from `make checks` and
`make sims` on build/flow/final.odb, and sign-off from the full run.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Events per cycle, uniform distinct-bank pairs (`bench_events_per_cycle`) | at least 2.0 | 2.0000 | bench `test=workload`, release run | met |
| Events per cycle, two fixed banks | 2.0 (plan) | 2.0000 | bench `test=two_banks`, release run | met |
| Event to release, resident list | at most 10 core cycles | 10 | bench `test=pipeline` | met |
| Bench runs | all pass | 10 of 10 (bench: 16 of 16 items) | release run | met |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 (90%) / 14 of 20 (70%) | release run | met |
| Coverage, lines and branches | 90% | 96.9% lines, 95.5% branches | release run | met |
| Instances at synthesis | within 1.5 x 100,000 without buffers | 128,238 (117,363 without buffers), 22,914 registers | synth stage log, release build | met |
| Outline | 5:1, fixed at freeze | core 624.078 x 125.280 um, die 628.398 x 129.600 um (81,440 um2) | floorplan stage log, release build | frozen |
| Utilization at floorplan / after placement / routed | 52% | 52.03% / 54.91% / 56.85% | check-floorplan and check-area, release build | met |
| Scan chains | 8, within one flop | 8 of 2,864 to 2,865 flops, 2 lockup latches, ordered by leaf; all 8 shift in `make sims` | cts stage log and scan-sim, release build | met |
| Final netlist against the RTL, equivalence (`rtl`, `equiv`) | pass | pass, `equiv` 6 of 6 and `rtl` 6 of 6 items | release run | met |
| Setup / hold after the trees, SS and FF | positive | +2.9 ps / +15.0 ps func (3,123 hold cells), +14.3 ps shift (7,827) | cts_func and cts stage logs, release build | met at this stage |
| Insertion and skew, core_clk, clock stage, SS (FF) | 350 ps, 80 ps | 442.5 ps (291.1), 143.4 ps (96.0) | check-clocks on cts_func.odb, release build | open |
| Setup at global route, func, SS | positive | -22.7 ps after repair (6 endpoints) | route stage log, release build | met only after the Vt swaps |
| Hold at global route, func / shift | positive | +7.6 ps after 562 cells / +10.1 ps after 64 | route stage log, release build | met |
| Detailed route | no violations | 0 after 7 passes, every net routed, 6,156 s | detail_route stage log, release build | met |
| Detailed route peak memory | under 40 GB | 41,462 MiB at 8 threads with jemalloc (44,592 with glibc, f760f4a) | detail_route stage usage, release build | open |
| Setup, SS, TT and FF, func | positive | +13.4 / +183.2 / +274.9 ps | release run | met |
| Hold, SS, TT and FF, func / shift | positive | +36.8 / +20.3 / +4.5 ps func; +27.1 / +16.6 / +6.5 ps shift | release run | met |
| Insertion, core_clk, routed, SS (FF) | 350 ps | 428.5 ps, mean 383.9 (298.8) | check-clocks on final.odb, extracted, release build | open at SS |
| Skew within core_clk and to ctl_clk, routed, SS (FF) | 80 ps | 147.7 ps (114.3) | same | open |
| Insertion and skew, ctl_clk, routed, SS | 420 ps, 80 ps | 317.1 ps, 5.2 ps | same | met |
| Insertion and skew, host_clk, routed, SS (FF) | 350 ps, 80 ps | 220.3 ps, 96.3 ps (66.2) | same | skew open at SS |
| Insertion and skew, scan_clk in shift, routed, SS | 350 ps, 80 ps | 671.8 ps, 194.2 ps | same | open |
| Hold buffers | under 10% of cell area | 4.05% (11,576 hold cells) | check-area on final.odb, release build | met |
| SLVT share | at most 25% of instances | 1.82% of 144,778 | check-area on final.odb, release build | met |
| Routing rules, DRC, LVS | clean | clean (0 router and 0 DRC violations, LVS 7 of 7 items) | release run | met |
| Clock-pin slew, TT | at most 60 ps | 47.8 ps worst, 0 of 22,916 pins over (84.2 ps at 63e0c72) | release run | met |
| Signal slew, SS | at most 320 ps | 255.8 ps worst, 0 pins over (344.9 ps at 63e0c72) | release run | met |
| Power, TT, workload / static IR drop | record / at most 3% | 214.1 mW (macros 176.1 mW, estimates) / 1.15% VDD, 1.39% VSS | release run | met |

## Toward release 1.1

The flow now builds every clock tree itself (specification, section
*Clock tree, power and hold*): root buffers at the pins, the M6 spine,
SLVT selects that drive only their tap buffers, three cells under every
select, the 133 clock gates cloned into leaf clusters and sized from the
Liberty, a driver of its own for every macro clock pin, and a straight
scan line with spurs of its own kind. Figures in ps from `make
check-clocks`; the clock stage's are placement estimates.

| Figure, SS (FF) | Limit | Release 1.0, routed | Second design, clock stage (eb9ddd1) | Second design, global route | Second design, routed | Third design, clock stage (f7c8790) |
| --- | --- | --- | --- | --- | --- | --- |
| `core_clk` insertion | 350 | 428.5 (298.8) | 365.4 (257.5) | 390.9 (291.7) | 383.1 (288.6) | 350.6 (245.4) |
| `core_clk` skew, and to `ctl_clk` | 80 | 147.7 (114.3) | 57.9 (47.1) | 96.6 (89.5) | 101.2 (91.2) | 55.8 (45.0) |
| `host_clk` skew | 80 | 96.3 (66.2) | 33.9 (27.3) | 43.8 (37.4) | 46.0 (38.8) | 29.0 (21.5) |
| `scan_clk` insertion in shift | 350 | 671.8 (474.3) | 433.3 (318.9) | 422.4 (303.0) | 462.8 (358.4) | 417.5 (306.9) |
| `scan_clk` skew in shift | 80 | 194.2 (165.7) | 50.0 (49.8) | 112.3 (97.0) | 112.1 (100.7) | 51.5 (63.7) |
| Hold cells after the clock stage, func / shift | | 3,123 / 7,827 | 1,966 / 1,229 | | | 1,644 / 1,222 |
| Hold buffers, share of cell area | 10% | 4.05% | | | 1.49% | |
| Detailed route peak memory (MiB) | 40 GB | 41,462 | | | 20,632 | |
| Hold at FF, func / shift, flow extraction | positive | +4.5 / +9.2 | | +9.4 / -0.1 | -7.3 / -12.4 | |

On the global-route parasitics of the second design's build, `core_clk`
reaches 390.9 ps at SS, 25.5 ps more than at the clock stage, and its skew
grows from 57.9 to 96.6 ps. On one database the two estimates differ at a
list manager register under tap 3 by 55 ps (335.6 ps from placement,
390.9 ps from global routing), 21 ps of it already at the input of its
branch buffer, with the same wire capacitance on those nets. The global
router keeps its clock layers (M6 and M7) only for clock nets that drive no
clocked pin, by its guides: the leaf nets run on M2 and M3, and 27 of the
76 branch nets, which drive clock gate clones, on M4 and M5, where the
clock stage estimated M6 and M7 (run record *Second clock design at the
clock stage*). Those layers are not the main cause, though: a
resistance-aware global route that lifts the leaf nets onto M4 to M7 leaves
the figures where they were, and on the routed path the difference lies on
the tap net (48.7 ps from the tap buffer to the far branch, against 15.8 ps
estimated). The routed and extracted design of the same build (detailed
route 3,120 s, 0 violations, 20,632 MiB; Vt swaps: 500 for setup, 56 for
shift hold) follows the global route, not the clock stage: 383.1 ps and
101.2 ps at SS, with setup +13.2 ps and hold missing by 7.3 ps (func) and
12.4 ps (shift) at FF in the flow's own extraction. The next design must
take its estimate from a global route at the clock stage. On that final
database `make sims` passes (all 8 chains, reordered by leaf on the new
trees, shift through; the reset simulation leaves no control output
unknown) and both bad-input tests fail as they must. The clock rows of
`signoff/pending` carry these figures; the sign-off command has not yet
been run on any design of the new flow. Whether the extracted routed design
follows the clock stage or the global route decides the next design; its
detailed route was running when this was written. The clock rows of
`signoff/pending` carry these figures.

## Known weaknesses

- Operations behind the marker entry of a spilled part are never spilled
  themselves; only the prefix ahead of the marker is.
- The list macro's field `spare` (`list_row_t` in `rtl/tsm_pkg.sv`) holds the
  near-watermark flag under that name.
- Three mutants of the main draw survive: the refill FIFO write clock
  inverted, a macro copy enable stuck at 1, and the victim drop decode. The
  first two have no effect seen at the ports in zero-delay simulation; the
  third only changes when spills happen, which the specification leaves free.
- The bench's victim-order case expects the exact order, which holds only
  while the selector tree settles between spills.
- The scan shift simulation clocks every scan flop straight from `scan_clk`,
  because in zero-delay simulation data raced through flops behind later tree
  buffers; the trees are checked to pass `scan_clk`, and shift hold is left
  to static timing.
- The reset simulation releases the three resets together at their minimum
  length; single-domain resets are covered by the bench.
- Release 1.1 is the second clock design (run record *Second clock design
  at the clock stage*). The third design (two tap buffers a select, host
  macro drivers on the host select) reached 350.6 ps at SS at the clock
  stage against 365.4 ps, but its global route kept 285 units of overflow
  in two gcells below the north edge's `evt_data` pins, and with that
  overflow the repair on global-route parasitics re-ran the congested
  rip-up for every repeater and did not finish; it was not routed (run
  record *Release 1.1 build*).
- `scan_clk` in shift reaches 462.8 ps at SS on the routed design (417.5 ps
  for the third design at its clock stage), against 350 ps. Three designs
  have missed it (release 1.0's line through the spine's splits, 671.8 ps
  routed; the straight line with spurs; the tap buffer pairs). The line
  costs about 0.30 ps/um once bare, the kit's extraction gives the
  0.160-um wire the resistance of the minimum width, and the select and
  local tree add about 170 ps; the specification's section *Clock budget*
  has the derivation.
- The clock stage's placement estimate of the local clock nets is too
  optimistic: the routed design reads 17.7 ps more insertion and 43.3 ps
  more skew for `core_clk` at SS than the clock stage, where the
  specification asks for about 15 ps. The branch nets that drive clock gate
  clones count as leaf nets for the global router, which routes them on the
  signal layers, and each tap net spans its eighth from one BUFx24: at TT
  the clones' and leaf buffers' inputs read up to 172 ps of slew (run
  record *Release 1.1 build*). The clock stage estimates every clock wire
  on M6 and M7.
- The routed ECO's clock-slew split moves the late registers of a clock net
  behind a new buffer, so their clock arrives later by about its delay; its
  hold repair runs on the new arrivals, and setup after it is read only in
  the final stage's summary and the sign-off.
- The shift hold margin on the scan inputs (15 ps more in the repair
  session) and the 12-ps target of the shift hold swaps are set from one
  measured gap between the flow's and the sign-off's timing (10.4 ps on
  one `scan_in` path), not from a study of that gap.
- Setup is not met at global route: the repair there stops 40.9 ps short
  (release 1.0: 22.7 ps), and the routed design reads -23.2 ps before the
  Vt swaps (500 cells) bring it to +13.2 ps. The flow thus leans on the
  swaps after the route, which have room left (2.29% SLVT against the 25%
  limit); the routed ECO adds buffers for hold and clock slew, not setup.
- The unit picture takes the unit of a logic cell from the nets it
  touches, since flat synthesis names only the registers.

## Building and testing

Tools needed, all on the build machine's PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, GNU make, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (Debian package `rumur`), and `make flow-gds` needs
jemalloc for the detailed router (Debian package `libjemalloc2`, at
/usr/lib/x86_64-linux-gnu/libjemalloc.so.2); that stage fails without it.

| Command | What it does |
| --- | --- |
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff`, the flow through placement, the floorplan and scan check (and its bad-input test), and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | Synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make flow-gds` | The flow on to the clock distribution and trees, routing, the ECO by Vt swaps (setup in func, hold on scan-only cells in shift), the hold ECO by buffers in each mode with a detailed route of their nets, fill, the final database and GDS (`FLOW_FINAL_FROM=route_vt` takes the final database from the Vt swaps, `route` straight from the detailed route) |
| `make unit-picture`, `make clock-picture` | Pictures of the cells by unit and of the clock trees by level |
| `make handoff` | The hand-off views of the final routed database into `build/handoff` |
| `make checks` | Skew and insertion of every clock in both modes, hold-buffer and SLVT shares, each with its bad-input test |
| `make sims` | Four-state reset simulation and scan shift simulation, each with its bad-input test |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` in full (options in `SIGNOFF_FLAGS`) and the project's own checks; each part runs even when an earlier one fails |
| `make model` | The two Murphi protocol models |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone with an empty HOME took 24.4 minutes (1,463 s)
on 15 cores at commit ae6ad2d, beside a detailed route (1,114 s at
ae519e8).
The release build's `make flow-gds` took 10,557 s at 8 threads from an
empty build folder, and its detailed routing peaked at 41,462 MiB, so a
machine with 48 GB should have swap. The full `signoff run` with
`--record` took 5,765 s at `-j 10` beside the hand-off and the project's
simulations, and peaked at 19.7 GiB.

To rebuild release 1.0 from a clean checkout:

    make signoff                                  # flow to GDS, full sign-off, project checks
    make signoff-run SIGNOFF_FLAGS=--record       # only after a change that moves the figures
    make signoff-run SIGNOFF_FLAGS=--release      # the release bars, against runs/signoff.csv
    make handoff                                  # hand-off views into build/handoff

The sign-off command refuses `--record` and `--release` in one run.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the four SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/cases/` | Inputs of the testbench |
| `model/` | Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks |
| `mk/` | Make rules of the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `handoff/` | Hand-off views of release 1.0 kept in the repository (generated by `make handoff`) |
| `runs/` | Run table, records, sign-off figures (runs/signoff.csv) and layout pictures |
| `doc/` | Specification, interface, design review, integration notes and the release note |
