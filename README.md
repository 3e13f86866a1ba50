# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (137,470 in the routed design, fill and taps aside).

Release 1.1 passes the sign-off command (SIGNOFF PASS with the release bars,
29 checks passed), and the project's simulations, area and floorplan checks
pass, but it is not signed off
against the specification, because the project's clock checks still fail
on its routed design (`make check-clocks` on the release build of the flow
of commit 3e2dbe1). At SS, `core_clk` has 383.1 ps of insertion and
101.2 ps of skew (91.2 ps at FF), the skew between `core_clk` and `ctl_clk`
is the same 101.2 ps, and `scan_clk` in shift has 462.8 ps of insertion and
112.1 ps of skew; the macro clock pins lead their registers by 8.0 to
63.9 ps (`core_clk`) and 2.9 to 6.8 ps (`host_clk`) at FF against a
designed 10 to 60 ps. The specification allows 350 ps of insertion (420 ps
on `ctl_clk`) and 80 ps of skew; `ctl_clk` (301.3 ps, 8.0 ps) and
`host_clk` (188.5 ps, 46.0 ps) meet them. Three designs of the clock
distribution have missed the `core_clk` and `scan_clk` targets, and each
miss stands in `signoff/pending` with its best figure and what limits it.
Release 1.0 (flow of commit 15e0449) passed the sign-off command too, with
428.5 ps and 147.7 ps on `core_clk`.

![Routed layout of release 1.1 (release build of the flow of commit 3e2dbe1), M2 to M7 with the M7 supply straps](runs/layout_route_1.1.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, and the
release note *Mullite-TSM release 1.1* in `doc/release.rst`.

## State at release 1.1

Release 1.1 is the commit that adds the release note *Mullite-TSM release
1.1*, with the flow of commit 3e2dbe1: the second clock design (run record
*Second clock design at the clock stage*) and a last routed ECO for
clock-pin slew and hold. Its build ran in a clean clone whose build folder
began as a copy of the second design's routed build (flow of commit
eb9ddd1): the stages from synthesis to the detailed route have the same
inputs at 3e2dbe1, so their stamps held, and the clone built the Vt-swap
ECO, the ECO rounds, fill and GDS with `make flow-gds`, then ran `make
signoff SIGNOFF_FLAGS=--record` (the flow's stamps, the sign-off command
with `--record`, `make checks`, `make sims` and the floorplan checks).
The sign-off command with the release bars (`make signoff-run
SIGNOFF_FLAGS='--release --out build/signoff/release'`, from the repository
at commit 6913039 on the same final database, the locked limits compared)
ran beside the record run and gave **SIGNOFF PASS**: 29 checks passed and
none is open (not applicable: frozen, antenna, rebuilt, levels, faults); it
took 5,528 s at `-j 8` and peaked at 19.5 GiB. Its record bars compared the
figures with runs/signoff.csv as committed then, which the first release
build's record run had written (hold -4.6 ps there, +3.5 ps here, within
the bar of 2% of the period); the record run of this build, also SIGNOFF
PASS (27 checks; lock and record have nothing to judge in a clone), wrote
the runs/signoff.csv that is now committed. A first build of the flow of
commit cdcdd10 failed the sign-off on shift hold (-4.6 ps at FF behind
clock gates), which commits 4dae011 to 3e2dbe1 mend. The run record
*Release 1.1 build* has the detail, and the release note the contents,
hand-off views, limits and rebuild.

Figures come from the release build unless the row names another run: the
bench, coverage and mutants from the sign-off run with `--record`, the flow
from its stage logs (build/flow; the stages up to the detailed route from
the second design's build, which they repeat), the project's checks from
`make checks` and `make sims` on build/flow/final.odb, and sign-off from the
release run.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Events per cycle, uniform distinct-bank pairs (`bench_events_per_cycle`) | at least 2.0 | 2.0000 | bench `test=workload`, record run | met |
| Events per cycle, two fixed banks | 2.0 (plan) | 2.0000 | bench `test=two_banks`, record run | met |
| Event to release, resident list | at most 10 core cycles | 10 | bench `test=pipeline` | met |
| Bench runs | all pass | 10 of 10 (bench: 16 of 16 items) | record run | met |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 (90%) / 14 of 20 (70%) | record run | met |
| Coverage, lines and branches | 90% | 96.9% lines, 95.5% branches | record run | met |
| Instances at synthesis | within 1.5 x 100,000 without buffers | 128,198 (117,321 without buffers), 22,914 registers | record run (size) | met |
| Outline | 5:1, fixed at freeze | core 624.078 x 125.280 um, die 628.398 x 129.600 um (81,440 um2) | floorplan stage log | frozen |
| Utilization, floorplan / routed | 52% | 52.03% / 55.86% | floorplan stage log; check-area | met |
| Scan chains | 8, within one flop | 8 of 2,864 to 2,865 flops, 2 lockup latches, ordered by leaf (2 tree changes); all 8 shift in `make sims` | cts stage log; scan-sim | met |
| Final netlist against the RTL, equivalence (`rtl`, `equiv`) | pass | pass, `equiv` 6 of 6 and `rtl` 6 of 6 items | record run | met |
| Setup / hold after the trees, SS and FF | positive | +8.4 ps / +14.7 ps func (1,966 hold cells), 0.0 ps shift (1,229) | cts_func and cts stage logs | met at this stage |
| Insertion and skew, core_clk, clock stage, SS (FF) | about 315 ps, 60 ps | 365.4 ps (257.5), 57.9 ps (47.1) | check-clocks on cts.odb (second design's build) | insertion open |
| Setup at global route, func, SS | positive | -40.9 ps after repair (-106.7 before) | route stage log | met only after the Vt swaps |
| Hold at global route, func / shift | positive | +9.4 ps after 569 cells / -0.1 ps after 334 | route stage log | met after the routed ECO |
| Global route overflow | none | none | route stage log | met |
| Detailed route | no violations | 0, every net routed, 3,120 s | detail_route stage log | met |
| Routed ECO | | Vt swaps: 500 cells for setup, 56 for shift hold; 4 clock nets split for slew; 83 hold buffers in func and 29 in shift, their nets routed with 0 violations in a session of their own | eco_vt, eco_func and eco_shift stage logs | |
| Peak memory of a stage | under 40 GB | 20,632 MiB (detailed route); 20,432 MiB (ECO shift round and route) | stage usage files | met |
| Setup, SS, TT and FF, func | positive | +13.2 / +192.1 / +288.3 ps | release run | met |
| Hold, SS, TT and FF, func / shift | positive | +27.4 / +14.5 / +3.5 ps func; +21.9 / +13.9 / +4.5 ps shift | release run | met |
| Clock-pin slew, TT | at most 60 ps | 55.1 ps worst, 0 of 22,916 pins over | release run | met |
| Signal slew, SS | at most 320 ps | 252.2 ps worst, 0 pins over | release run | met |
| Routing rules, DRC, LVS | clean | routing 0 violations, DRC pass (3 items), LVS pass (7 items) | release run | met |
| Power, TT, workload / static IR drop | record / at most 3% | 210.6 mW (macros 176.1 mW, estimates) / 1.41% VDD, 1.20% VSS | release run | met |
| Sign-off command with the release bars | SIGNOFF PASS | PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults) | release run | met |
| Insertion, core_clk, routed, SS (FF) | 350 ps | 383.1 ps, mean 326.5 (288.6) | check-clocks on final.odb, extracted | open |
| Skew within core_clk and to ctl_clk, routed, SS (FF) | 80 ps | 101.2 ps (91.2) | same | open |
| Insertion and skew, ctl_clk, routed, SS | 420 ps, 80 ps | 301.3 ps, 8.0 ps | same | met |
| Insertion and skew, host_clk, routed, SS (FF) | 350 ps, 80 ps | 188.5 ps, 46.0 ps (38.8) | same | met |
| Insertion and skew, scan_clk in shift, routed, SS | 350 ps, 80 ps | 462.8 ps, 112.1 ps | same | open |
| Macro clock lead, FF | 10 to 60 ps | core_clk 8.0 to 63.9 ps, host_clk 2.9 to 6.8 ps | same | open |
| Clock stage against routed, core_clk, SS | within about 15 ps | insertion +17.7 ps, skew +43.3 ps | check-clocks on cts.odb and final.odb | open |
| Hold buffers | under 10% of cell area | 1.53% (4,210 hold cells) | check-area on final.odb | met |
| SLVT share | at most 25% of instances | 2.29% of 137,470 | check-area on final.odb | met |

## Toward release 1.2

Release 1.2 is the fourth clock design (run record *Fourth clock design*
and the specification's section *Clock tree, power and hold*): two M6
trunk lines a side from root buffers at the `core_clk` pin, the far select
alone on one and the nearer selects on the other through spurs of the
trunk's own kind; two tap buffers a select; the host macro drivers on the
host select; the whole distribution routed alone on M6 and M7 before the
signal nets (`make flow-clock-route`) and held through the later routes;
and shift constraints that hold the scan flops' SE pins, so that OpenSTA
times every register in shift. Its build of record runs from an empty
build folder in a clean clone; it is not signed off yet, and release 1.1
stays the hand-off until it is.

## Clock designs

Figures in ps from `make check-clocks`, SS (FF); the clock stage's are
placement estimates. Release 1.1 is the second design, routed.

| Figure, SS (FF) | Limit | Release 1.0, routed | Second design, clock stage (eb9ddd1) | Second design, global route | Release 1.1 (second design), routed | Third design, clock stage (f7c8790) | Fourth design, clock stage (f32307e) | Fourth design, distribution extracted (2103e23) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `core_clk` insertion | 350 | 428.5 (298.8) | 365.4 (257.5) | 390.9 (291.7) | 383.1 (288.6) | 350.6 (245.4) | 305.9 (209.1) | 284.5 (199.5) |
| `core_clk` skew, and to `ctl_clk` | 80 | 147.7 (114.3) | 57.9 (47.1) | 96.6 (89.5) | 101.2 (91.2) | 55.8 (45.0) | 48.2 (41.3) | 55.1 (50.0) |
| `host_clk` skew | 80 | 96.3 (66.2) | 33.9 (27.3) | 43.8 (37.4) | 46.0 (38.8) | 29.0 (21.5) | 29.0 (21.5) | 24.0 (18.4) |
| `scan_clk` insertion in shift | 350 | 671.8 (474.3) | 433.3 (318.9) | 422.4 (303.0) | 462.8 (358.4) | 417.5 (306.9) | 417.5 (306.9) | 373.7 (281.5) |
| `scan_clk` skew in shift | 80 | 194.2 (165.7) | 50.0 (49.8) | 112.3 (97.0) | 112.1 (100.7) | 51.5 (63.7) | 51.5 (63.7) | 64.1 (66.3) |
| Hold cells after the clock stage, func / shift | | 3,123 / 7,827 | 1,966 / 1,229 | | | 1,644 / 1,222 | 1,627 / 1,222 | |
| Hold buffers, share of cell area | 10% | 4.05% | | | 1.53% | | | |

The routed design of release 1.1 follows the global route, not the clock
stage. The third design was not routed: its global route kept 285 units of
overflow at the north port row (run record *Release 1.1 build*). The
fourth design's distribution-extracted column reads the distribution
routed and extracted alone, with placement estimates for every other net;
its trunk lines have no neighbouring wire yet, which is why insertion reads
about 21 ps less than the clock stage.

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
- The detailed router, run in the ECO's shift round after its hold repair,
  stopped on a segmentation fault while reading the design, and read the
  same database without fault in a new session; the route therefore runs
  in a session of its own. The cause inside the tool was not found.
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
`.ci/run` on a clean clone with an empty HOME took 20.2 minutes (1,214 s)
on 15 cores at commit e52b867 (release 1.1), and 1,270 s at 6b3d6a1 beside
a sign-off run.
The flow of release 1.1 takes about 9,960 s from an empty build folder to
GDS at 8 threads (the stage times in the run record *Release 1.1 build*:
7,455 s to the detailed route, then 2,500 s of ECO, fill and GDS); its
largest stage peaks at 20,632 MiB. The full `signoff run` with `--record`
of the first release build took 4,616 s at `-j 8` and peaked at about
20 GiB.

To rebuild release 1.1 from a clean checkout:

    make signoff SIGNOFF_FLAGS=--record           # flow to GDS, full sign-off with the record, project checks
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
| `handoff/` | Hand-off views of release 1.1 kept in the repository (generated by `make handoff`) |
| `runs/` | Run table, records, sign-off figures (runs/signoff.csv) and layout pictures |
| `doc/` | Specification, interface, design review, integration notes and the release note |
