# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 120,000
instances.

![Placed layout](runs/layout_place.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. It has been taken through placement; clock
tree, routing and the full sign-off run have not been done yet. See the table
below and `signoff/pending`.

TARGETS_TABLE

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

`build/` is where every result goes; nothing in it is committed.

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
