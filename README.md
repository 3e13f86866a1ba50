# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (155,412 after the clock trees and hold repair).

![Routed layout of commit 4f8dc61: macros hatched, M3 and M5 wires](runs/layout_route.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see *Mullite-TSM
specification*, section RTL freeze), and the flow runs from the RTL to a
routed database and GDS (`make flow-gds`). The last full sign-off run
(build/signoff/mullite_tsm, at commit 7bf273d; verdict SIGNOFF FAIL, 23
checks passed) judged the first routed design. It passes routing,
equivalence, structure, crossings, DRC, LVS, the power grid, power, the SDC
checks, coverage, mutants and the bench. It fails on slack, clock and
electrical checks, and on the figures record (`runs/signoff.csv`), which
needs a full run with `--record` that has not been made.

Since that run the FIFO block stands on a band of port rows above the south
edge (review row IM-4), which took the host_clk leaves out from behind the
FIFO macros. The routed design of commit 4f8dc61 has a setup WNS of -21.0 ps
(TNS -113 ps) and a hold WNS of -131.4 ps with extracted parasitics, against
-164.9 and -213.5 ps before. The hold repair on the routed database
(`flow/eco.tcl`, `make flow-eco`) met hold at SS and FF within its 15-ps
margin, but with 10,249 new cells (the repair reports 619 hold buffers),
and the detailed route of the 18,605 nets they touch did not converge, so
the round was stopped and is not yet in the chain to GDS
(runs/2026-12-23-port-band-and-hold-repair.rst). The shift round is written
(`make flow-eco-shift`) but not run. No sign-off run has
judged this design yet. Every miss stands in `signoff/pending` and in the
table below.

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
| Instances at synthesis | within 1.5 x 100,000 without buffers | 128,110 (117,343 without buffers) | build/flow synth | met |
| Utilization at floorplan | 52% | 52.00% | build/flow floorplan | met |
| Outline | 5:1, fixed at freeze | core 624.078 x 125.280 um, die 628.398 x 129.600 um | build/flow floorplan | frozen |
| Scan chains | 8, within one flop | 8 of 2,856 to 2,857 flops, 2 lockup latches | check-floorplan, scan-sim on place.odb | met |
| Scan shift simulation | every chain | all 8 pass (ideal scan clock, see below) | scan-sim | met |
| Four-state reset simulation | no control output unknown | all known (epoch given a random start) | reset-sim on synth.v | met |
| Setup after the tree, SS, func | positive | -0.7 ps (1 endpoint) | build/flow cts, placement parasitics | open |
| Hold after the tree, SS and FF, func | positive | +13.4 ps | build/flow cts | met at this stage |
| Hold after the tree, shift | positive | -79.9 ps (TNS -66.7 ns) | build/flow cts | open |
| Setup and hold at global route, func | positive | -53.3 / -119.0 ps before repair | runs/2026-12-23-clock-tree-and-global-route.rst | open |
| Skew within core_clk, SS (FF) | 80 ps | 112.8 ps (104.6) | check-clocks on cts.odb | open |
| Insertion, core_clk, SS (FF) | 350 ps | 491 ps, mean 432 (358) | check-clocks on cts.odb | open |
| Insertion, ctl_clk, SS (FF) | 420 ps | 440 ps (309) | check-clocks on cts.odb | open |
| Skew core_clk to ctl_clk, SS (FF) | 80 ps | 112.8 ps (104.6) | check-clocks on cts.odb | open |
| Insertion and skew, scan_clk in shift, SS | 350 ps, 80 ps | 786 ps, 324.8 ps | check-clocks on cts.odb | open |
| Hold buffers | under 10% of cell area | 8.59% | check-area on cts.odb | met at this stage |
| SLVT share | at most 25% of instances | 1.15% | check-area on cts.odb | met |
| Equivalence, structure, crossings | pass | pass | `signoff run -D stage=cts --only logic` | met |
| Final netlist against the RTL (`rtl`) | pass | 302 of 302 outputs equal; 1,463 registers unmatched by name, 24 next states differ | same run | open |
| Detailed route | no violations | 0 after 13 passes, 96 min, 47.6 GB | runs/2026-12-23-first-routed-design.rst | met |
| Setup, func, SS, extracted | positive | -20.4 ps (1 of 25,695 endpoints) | signoff slack | open |
| Output setup, func, SS | positive | -164.9 ps (22 of 279, `spill_data`) | signoff slack | open |
| Hold, func, SS / TT / FF | positive | -165.8 / -190.6 / -213.5 ps (644 / 1,180 / 2,205 endpoints) | signoff slack | open |
| Hold, shift, SS / TT / FF | positive | -197.1 / -213.6 / -230.1 ps | signoff slack | open |
| Output hold, shift, SS / TT / FF | positive | -44.1 / -61.8 / -75.6 ps (`spill_data`) | signoff slack | open |
| Final netlist against the RTL (`rtl`), full run | pass | 1,487 of 22,866 next states differ, 2 FIFO macro inputs | signoff rtl | open |
| Setup / hold, routed design of 4f8dc61, extracted, before hold repair | positive | -21.0 ps (TNS -113) / -131.4 ps (TNS -54,876) | eco_func stage log | open |
| Hold after the functional hold round, SS and FF | positive | +15.0 ps at repair (10,249 new cells); its detailed route stopped, not converging | eco_func stage log | open |
| Skew within core_clk, routed, SS (FF) | 80 ps | 196.5 ps (174.9) | check-clocks on route.odb of 4f8dc61, extracted | open |
| Insertion, core_clk, routed, SS | 350 ps | 560.5 ps, mean 450.1 | same | open |
| Insertion, ctl_clk, routed, SS | 420 ps | 371.6 ps | same | met |
| Skew within host_clk, routed, SS (FF) | 80 ps | 159.9 ps (156.3) | same | open |
| Insertion and skew, scan_clk in shift, routed, SS | 350 ps, 80 ps | 771.5 ps, 405.5 ps | same | open |
| Clock slew and pin slew | at most 0.32 ns | 0.70 ns at SS on two host_clk leaf inputs, 145 pins over | signoff electrical | open |
| Minimum pulse width, func | positive | -203 ps at SS on one spill FIFO register | signoff slack | open |
| Clock-pin slew at TT | at most 60 ps | 717 ps on 32 pins of the FIFO-channel host_clk leaves | signoff clocks | open |
| Port-register skew, host_clk | within 50 ps of the mean | 142 ps at SS, 240 of 259 registers over | signoff clocks | open |
| SDC, exceptions, constraints | pass | pass | signoff sdc, exceptions, constrained | met |
| DRC, LVS | no error | pass, pass | signoff drc, lvs | met |
| Power grid, power, static IR drop (3% per rail) | pass | pass | signoff grid, power, ir | met |
| Gate simulation | all runs | 20 of 20 | build/signoff/gatesim | met |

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
  to static timing. Only chains 0 and 7 change tree.
- The reset simulation releases the three resets together at their minimum
  length; single-domain resets are covered by the bench.
- The `scan_clk` trunk is buffered every 100 um but routed on M4 to M7 like
  every clock, not on M7 alone.
- The shift round of the hold repair on the routed database
  (`make flow-eco-shift`) has not been run, and is not in the chain to GDS.
- The functional hold round on the routed database adds 10,249 cells,
  although the repair reports 619 hold buffers (RSZ-0032); no placed cell
  moves (all 157,723 are locked). The 18,605 nets that those buffers touch
  did not route again (two million violations in the detailed router's first
  pass), so the routed design still has no hold repair. The repair has to
  come before detailed routing, or the routed clock skew that calls for it
  has to fall.
- On the routed design of 4f8dc61 the clock buffer of the refill FIFO [0]
  macro, `clkbuf_macro_32`, has an input slew of 461 ps at SS, over the
  320-ps limit: its net runs up the FIFO channel from the host_clk branch
  buffer in the band.
- Synthesis merges registers with equal inputs (`hit_s3` into the kept
  `history_s3_*` flops, and the reset-age, in-reset and write-pending flops
  of the two FIFOs of a stream), which leaves the `rtl` check without name
  pairs for 1,463 registers. Keeping every register out of merging proved
  all 22,977 registers of a synthesized netlist against the RTL, for 64 more
  flops; the change waits for the next full rebuild.
- The synthesis script's line that keeps the Gray pointer registers out of
  merging selects nothing (its pattern is passed as one word); the RTL has no
  duplicate Gray bit, so nothing is merged today.
- The routed clock trees spread more than their placement estimate:
  core_clk skew 196.5 ps at SS against 112.8 ps at the tree stage, and
  host_clk 159.9 ps, where the leaves above the FIFO stack arrive latest.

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
| `make flow-gds` | The flow on to clock trees, routing, fill, the final database and GDS |
| `make checks` | Skew and insertion of every clock in both modes, hold-buffer and SLVT shares, each with its bad-input test |
| `make sims` | Four-state reset simulation and scan shift simulation, each with its bad-input test |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` in full and the project's own checks |
| `make model` | The two Murphi protocol models |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone took 23 minutes on 15 cores at commit 510bdb2.
Detailed routing needs more than 43 GB at this size, so a machine with
48 GB needs swap for `make flow-gds`.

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
