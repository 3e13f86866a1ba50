# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (144,487 in the routed design, fill and taps aside).

![Placed cells of commit 91eeac1 by unit, macros outlined](runs/units_place.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see *Mullite-TSM
specification*, section RTL freeze), and the flow runs from the RTL to a
routed database and GDS. Since the first full pass the clock distribution is
designed rather than left to one tree-builder pass (review rows CR-1 to
CR-10): a `core_clk` spine on M6 with eight tap muxes that also select
`scan_clk`, a `ctl_clk` trunk to the register block, a `host_clk` tree in a
host region that now spans both op store pairs, macro clock pins hung for a
designed advance, scan chains ordered by clock leaf, and hold repaired at
the clock stage and on global-route parasitics before detailed routing.
Every register is now kept out of merging in synthesis, which closes the
`rtl` check (8 of 8 items on the clock stage's database).

A full sign-off run of the routed design (build/signoff/mullite_tsm, on
build/flow/final.odb of the flow at commit 56928d3, final database taken
straight from the detailed route) passes lock, design, bench, coverage,
mutants, gate simulation, size, structure, equivalence, rtl, placement,
macros, grid, power, IR drop, LVS, parasitics, corners, SDC, constraints and
exceptions. Hold now passes in shift at every corner and in the functional
mode at SS, and the host port skew and the spill and refill output budgets
pass. It fails on slack (functional hold at TT and FF, setup at SS), clocks
(clock-pin slew at TT on 10 host FIFO pins), DRC (the double-width rule of
the clock distribution's wires, which the deck forbids on M5 to M7) and
crossings (a configuration entry for `scan_out` that no longer matches
anything); every miss is in `signoff/pending`. The routed ECO rounds, which
would take the 40 functional hold endpoints left, were not run.

The distribution does not yet meet its targets: at the clock stage
`core_clk` reaches 426 ps at SS with 127 ps of skew, and 508 ps with 213 ps
of skew on global-route parasitics; in shift `scan_clk` reaches 703 ps. The
causes and the attempts are in the run record *Designed clock
distribution* and in `signoff/pending`.

Figures come from the RTL and flow of the commits named: the bench, coverage
and mutants from `make function` (build/signoff/function), the flow from
`make flow-gds` (build/flow), the project's checks from `make checks` and
`make sims` on the databases named, and sign-off from the full run.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Events per cycle, uniform distinct-bank pairs (`bench_events_per_cycle`) | at least 2.0 | 2.0000 | bench `test=workload` | met |
| Events per cycle, two fixed banks | 2.0 (plan) | 2.0000 | bench `test=two_banks` | met |
| Event to release, resident list | at most 10 core cycles | 10 | bench `test=pipeline` | met |
| Bench runs | all pass | 10 of 10 | bench | met |
| Mutants, all modules | 26 of 30 | 27 of 30 | mutants | met |
| Mutants, control logic | 14 of 20 | 14 of 20 | mutants | met |
| Coverage, lines and branches | 90% | 96.9% lines, 95.5% branches | coverage | met |
| Instances at synthesis | within 1.5 x 100,000 without buffers | 128,238 (117,363 without buffers), 22,914 registers | build/flow synth, 91eeac1 | met |
| Outline | 5:1, fixed at freeze | core 624.078 x 125.280 um, die 628.398 x 129.600 um (81,440 um2) | build/flow floorplan, 91eeac1 | frozen |
| Utilization at floorplan | 52% | 52.03% | check-floorplan | met |
| Scan chains | 8, within one flop | 8 of 2,864 to 2,865 flops, 2 lockup latches, ordered by leaf | cts stage log, 91adb95 | met |
| Final netlist against the RTL (`rtl`), equivalence | pass | pass, 8 of 8 items | `signoff run --only equiv,rtl -D stage=cts_func` | met |
| Setup after the trees, SS, func | positive | -3.0 ps (TNS -19.8 ps) | cts_func stage log | open |
| Hold after the trees, SS and FF | positive | +15.0 ps func (3,592 buffers), +13.4 ps shift (7,976) | cts stage logs | met at this stage |
| Insertion, core_clk, clock stage, SS (FF) | 350 ps | 426.4 ps, mean 396.8 (291.9) | check-clocks on cts_func.odb | open |
| Skew within core_clk and to ctl_clk, clock stage, SS (FF) | 80 ps | 127.3 ps (96.8) | same | open |
| Insertion, ctl_clk, clock stage, SS | 420 ps | 365.0 ps | same | met |
| Skew within host_clk, clock stage, SS | 80 ps | 108.5 ps | same | open |
| Insertion and skew, scan_clk in shift, clock stage, SS | 350 ps, 80 ps | 702.7 ps, 171.7 ps | check-clocks on cts.odb | open |
| Insertion and skew, core_clk, global route, SS | 350 ps, 80 ps | 507.8 ps, 213.1 ps | check-clocks on route_global_unrepaired.odb | open |
| Setup at global route, func, SS | positive | -27.4 ps (TNS -142 ps) after repair | route stage log | open |
| Hold at global route, func / shift | positive | -46.6 ps (TNS -782 ps) after 1,932 cells / +10.6 ps after 99 | route stage log | open |
| Detailed route | no violations | 232 after 16 passes, every net routed, 9,154 s | detail_route stage log | open |
| Detailed route peak memory | under 40 GB | 45.8 GiB at 8 threads | detail_route stage usage | open |
| Setup / hold, routed, extracted, func, SS and FF | positive | -43.1 ps (TNS -908) / -42.3 ps (TNS -661) | final stage log | open |
| Insertion, core_clk, routed, SS (FF) | 350 ps | 489.7 ps, mean 382.8 (377.8) | check-clocks on final.odb, extracted | open |
| Skew within core_clk and to ctl_clk, routed, SS (FF) | 80 ps | 205.3 ps (186.2) | same | open |
| Insertion, ctl_clk, routed, SS | 420 ps | 317.5 ps | same | met |
| Insertion and skew, host_clk, routed, SS (FF) | 350 ps, 80 ps | 238.4 ps, 107.4 ps (83.3) | same | skew open |
| Insertion and skew, scan_clk in shift, routed, SS | 350 ps, 80 ps | 717.6 ps, 247.3 ps | same | open |
| Hold buffers | under 10% of cell area | 4.82% (13,599 hold cells) | check-area on final.odb | met |
| SLVT share | at most 25% of instances | 1.50% of 144,487 | check-area on final.odb | met |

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
- The designed clock distribution misses its insertion and skew targets.
  The spine and tap mux take about 230 ps at SS and the local trees about
  170 ps, against 150 and 110 ps in the plan. The tree builder's gated
  subtrees go three buffer levels deep under the large clock gates of the
  list manager and the victim selector, and on global-route parasitics one
  of their level-2 nets costs 163 ps, so `core_clk` spreads by 213 ps there
  against 127 ps at the clock stage. The clock gates are not resized, and a
  gate moves only by whole tree levels.
- The macro clock advance is set by whole tree levels, so the macros lead
  their registers by 90 to 190 ps at SS instead of the designed 90 ps, and
  the host FIFO macros' read clocks lead by about 170 ps.
- The `scan_clk` line starts behind the port buffers that placement gave the
  port (90 ps), its repeaters cost about 37 ps per 80 um, and the `ctl_clk`
  select ran out of delay buffers 136 ps early (12 of 12).
- About 8,000 of the shift hold buffers sit on steps inside one clock leaf
  with 0 to 15 ps of slack at FF, under the 15-ps repair margin.
- Detailed routing peaks at 43.8 GB at 8 threads (47.6 GB at 12), over the
  40-GB aim, so a 48-GB machine has little room for anything else while it
  runs.
- The unit picture takes the unit of a logic cell from the nets it
  touches, since flat synthesis names only the registers.

## Building and testing

Tools needed, all on the build machine's PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, GNU make, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (Debian package `rumur`).

| Command | What it does |
| --- | --- |
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff`, the flow through placement, the floorplan and scan check (and its bad-input test), and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | Synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make flow-gds` | The flow on to the clock distribution and trees, routing, the hold ECO rounds, fill, the final database and GDS (`FLOW_FINAL_FROM=route` takes the final database straight from the detailed route) |
| `make unit-picture`, `make clock-picture` | Pictures of the cells by unit and of the clock trees by level |
| `make handoff` | The hand-off views of the final routed database into `build/handoff` |
| `make checks` | Skew and insertion of every clock in both modes, hold-buffer and SLVT shares, each with its bad-input test |
| `make sims` | Four-state reset simulation and scan shift simulation, each with its bad-input test |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` in full and the project's own checks |
| `make model` | The two Murphi protocol models |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone took 22 minutes on 15 cores at commit 444aa20.
Detailed routing peaks at 43.8 GB at 8 threads, so a machine with 48 GB
should have swap for `make flow-gds`.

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
| `runs/` | Run table and records |
| `doc/` | Specification, interface and design review |
