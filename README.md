# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (155,412 after the clock trees and hold repair).

![Routed layout: macros hatched, M3 and M5 wires](runs/layout_route.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see *Mullite-TSM
specification*, section RTL freeze), and the flow now runs from the RTL to a
routed database and GDS (`make flow-gds`). The first full sign-off run on it
(`make signoff-run`, build/signoff/mullite_tsm, at commit 7bf273d; verdict
SIGNOFF FAIL, 23 checks passed) passes routing,
equivalence, structure, crossings, DRC, LVS, the power grid, power, the SDC
checks, coverage, mutants and the bench, and fails on slack, clock and
electrical checks: hold is
not yet repaired after routing (-166 ps at SS, -213 ps at FF), and one
host_clk branch in the FIFO channel has a clock slew of 0.70 ns. The gate
simulation failed in that run on a bench fault, fixed since and passing in
its own run (build/signoff/gatesim). The figures record (`runs/signoff.csv`)
has not been written: it needs a full run with `--record`, which has not been
made. Every miss stands in `signoff/pending` and in the table below.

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
- The hold repair stage on the routed database (`flow/eco.tcl`) has not been
  run yet.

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
`.ci/run` on a clean clone took 22 minutes on 15 cores at the trial netlist.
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
