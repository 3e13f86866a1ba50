# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances.

![Placed layout](runs/layout_place.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. It has been taken through placement; clock
tree, routing and the full sign-off run have not been done yet. See the table
below and `signoff/pending`.

Figures from the RTL of the commit that carries this table: the bench and mutants from
`signoff run --only lock,design,bench,mutants` (build/signoff/function), the
flow from `make flow-place` (build/flow, 01:00), the floorplan check and
`signoff run --early` on that placed database.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Events per cycle, uniform distinct-bank pairs (`bench_events_per_cycle`) | at least 2.0 | 2.0000 | bench `test=workload` | met |
| Events per cycle, two fixed banks | 2.0 (plan) | 2.0000 | bench `test=two_banks` | met |
| Event to release, resident list | at most 10 core cycles | 10 | bench `test=pipeline` | met |
| Bench runs | all pass | 10 of 10 | bench | met |
| Mutants, all modules | 85% | 73% (22 of 30) | mutants | open |
| Mutants, control logic | 70% | met | mutants | met |
| Instances at first synthesis | nearest 50,000 with `VICTIM_ENTRIES` 32 to 80 | 109,693 at 32 (128,120 at 64) | runs/2026-12-22-first-synthesis.rst | 32 chosen; twice the estimate |
| Synthesized cells without buffers | at most 150,000 (1.5 x 100,000) | 117,077 (127,907 with buffers) | build/flow | met |
| Utilization at floorplan | 52% | 52.00% | build/flow | met |
| Outline | 5:1 | core 625.0 x 125.0 um, die 629.3 x 129.3 um | build/flow | not frozen |
| Placed core_clk WNS | no worse than -56 ps | -53.5 ps (TNS -4,239 ps) | build/flow | met |
| Placed host_clk WNS | about 5% of 1.0 ns | +198.0 ps | build/flow | met |
| Placed ctl_clk WNS | positive | +302.4 ps | build/flow | met |
| Placed scan_clk (shift) setup, hold | positive | +3,656.1, +10.1 ps | build/flow | met |
| Scan chains | 8, within one flop | 8 of 2,854 to 2,855 flops, 2 lockup latches | check-floorplan | met |
| Floorplan rules (halos, pin sides, facing pairs, layers) | as specified | all pass | check-floorplan | met |
| Constraints (`--early`: sdc, constrained, exceptions, taps) | pass | PARTIAL, 5 of 5 checks pass | signoff early | met |
| Setup and hold at SS and FF, both modes, extracted | positive | not run | | open |
| Skew 80 ps, insertion 350 ps (420 on ctl_clk) | | not run (no clock tree) | | open |
| Hold buffers under 10%, SLVT at most 25%, IR drop 3% | | not run | | open |

What is closed at this commit: the specification, interface and review table;
the protocol models; the full RTL and testbench with all ten runs passing and
both throughput figures at 2.0; constraints for both modes; the flow through
placement with a designed floorplan, power grid and stitched scan chains; the
floorplan check and its bad-input test; CI. Placed timing is within the trial limits
(runs/2026-12-22-placed-timing.rst). What is open: mutant survivors and the
post count that MARKER still lacks (signoff/pending), and everything from the
clock tree on.

## Building and testing

Tools needed, all on the build machine's PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, GNU make, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian
package `rumur`).

| Command | What it does |
| --- | --- |
| `make test` | What CI runs (`.ci/run`): lock, design, bench and mutants through `signoff`, the flow through placement, the floorplan and scan check (and its bad-input test), and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | Synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make model` | The two Murphi protocol models |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone took 22 minutes on 15 cores (bench and mutants 9,
flow through placement 10, checks and `--early` 3).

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
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Run table and records |
| `doc/` | Specification, interface and design review |
