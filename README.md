# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis (143,718 in the routed design, fill and taps aside).

![Placed cells of commit 91eeac1 by unit, macros outlined](runs/units_place.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see *Mullite-TSM
specification*, section RTL freeze), and the flow runs from the RTL to a
routed database and GDS. The clock distribution is designed (review rows
CR-1 to CR-10): a `core_clk` spine on M6 with eight tap muxes that also
select `scan_clk`, a `ctl_clk` trunk, a `host_clk` tree in the host region,
macro clock pins hung for a designed advance, tree nets cut at their loads,
scan chains ordered by clock leaf, and hold repaired at the clock stage and
on global-route parasitics. The detailed route now ends with 0 violations
(the distribution's rule is double spacing at the layers' own width), and an
ECO by Vt swaps, which moves no wire, ends the chain to GDS (setup in the
functional mode, hold on scan-only cells in shift).

The full sign-off run of record (build/signoff/mullite_tsm, `--record`, on
build/flow/final.odb of the flow at commit 63e0c72, built from an empty
build folder, with the pending list of commit 8915c49; runs/signoff.csv)
gave SIGNOFF OPEN with 26 checks passed and none failed. The routed design
has no routing-rule or DRC violation, LVS passes, and setup and hold pass
in both modes at SS, TT and FF (setup +16.4 ps, hold +5.0 ps func and
+5.4 ps shift, both at FF). A first run on the same database failed
routing, DRC, LVS and slack only on 26 pending rows that nothing failed
under any more, which that commit removes. Two checks
stay open on pending misses:

- clocks: clock-pin slew at TT of 84.2 ps on 6 host FIFO synchronizer pins
  (60 ps allowed), behind a leaf buffer that the clock stage placed about
  22 um from them;
- electrical: slew at SS on 4 pins of two long nets (worst 0.3449 ns
  against 0.32 ns), which need a repeater or a larger driver. A trial of
  the global-route repair with a 40-ps slew margin buffered both (1,010
  nets, +0.8% area, no slack lost at global route); it has not been taken
  through detailed routing, so the flow of record keeps 10 ps.

Every miss is in `signoff/pending`. The distribution misses its own
targets: routed, `core_clk` reaches 461.8 ps at SS with 184.4 ps of skew,
`host_clk` spreads 113.7 ps, and `scan_clk` in shift reaches 702.4 ps with
217.1 ps of skew; the list manager's gated subtree holds 327 of the latest
366 `core_clk` registers. The detailed route, now with jemalloc, peaks at
41,394 MiB, over the 40-GB aim. The run records *Clock net repair,
spacing-only clock rule and the routed ECO* and *Repairs after global
route, shift hold swaps and the jemalloc route* have the detail.

Figures come from the RTL and flow of the commits named: the bench, coverage
and mutants from the full sign-off run, the flow from `make flow-gds`
(build/flow), the project's checks from `make checks` and `make sims` on
build/flow/final.odb, and sign-off from the full run.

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
| Setup after the trees, SS, func | positive | +1.1 ps | cts_func stage log, f760f4a | met |
| Hold after the trees, SS and FF | positive | +14.8 ps func (3,226 buffers), +14.7 ps shift (7,767) | cts stage logs, f760f4a | met at this stage |
| Insertion, core_clk, clock stage, SS | 350 ps | 445.9 ps, mean 403.0 | check-clocks on cts_func.odb, f760f4a | open |
| Skew within core_clk and to ctl_clk, clock stage, SS (FF) | 80 ps | 149.5 ps (99.9) | same | open |
| Insertion, ctl_clk, clock stage, SS | 420 ps | 371.6 ps | same | met |
| Skew within host_clk, clock stage, SS | 80 ps | 102.5 ps | same | open |
| Insertion and skew, scan_clk in shift, global route, SS | 350 ps, 80 ps | 771.9 ps, 237.2 ps | check-clocks on route_global.odb, f760f4a | open |
| Insertion and skew, core_clk, global route, SS | 350 ps, 80 ps | 501.4 ps, 201.4 ps | check-clocks on route_global.odb, f760f4a | open |
| Setup at global route, func, SS | positive | +0.9 ps after repair | route stage log, dc80cca | met |
| Hold at global route, func / shift | positive | +10.6 ps after 1,293 cells / +7.8 ps after 126 | route stage log, dc80cca | met |
| Detailed route | no violations | 0 after 8 passes, every net routed, 7,221 s | detail_route stage log, dc80cca | met |
| Detailed route peak memory | under 40 GB | 41,394 MiB at 8 threads with jemalloc (44,592 with glibc, f760f4a) | detail_route stage usage, dc80cca | open |
| Setup / hold, func, SS, TT and FF | positive | +16.4 ps / +5.0 ps | full sign-off run, 63e0c72 | met |
| Hold, shift, SS, TT and FF | positive | +5.4 ps at FF, +16.5 at TT, +28.4 at SS | full sign-off run, 63e0c72 | met |
| Insertion, core_clk, routed, SS (FF) | 350 ps | 461.8 ps, mean 386.0 (325.5) | check-clocks on final.odb, extracted, 63e0c72 | open |
| Skew within core_clk and to ctl_clk, routed, SS (FF) | 80 ps | 184.4 ps (141.1) | same | open |
| Insertion, ctl_clk, routed, SS | 420 ps | 323.2 ps | same | met |
| Insertion and skew, host_clk, routed, SS (FF) | 350 ps, 80 ps | 236.6 ps, 113.7 ps (86.2) | same | skew open |
| Insertion and skew, scan_clk in shift, routed, SS | 350 ps, 80 ps | 702.4 ps, 217.1 ps | same | open |
| Hold buffers | under 10% of cell area | 4.39% (12,412 hold cells) | check-area on final.odb, 63e0c72 | met |
| SLVT share | at most 25% of instances | 1.91% of 143,718 | check-area on final.odb, 63e0c72 | met |
| Routing rules, DRC, LVS | clean | clean | full sign-off run, 63e0c72 | met |
| Clock-pin slew, TT | at most 60 ps | 84.2 ps on 6 host FIFO pins | full sign-off run, 63e0c72 | open |
| Signal slew, SS | at most 320 ps | 344.9 ps, 4 pins of two long nets | full sign-off run, 63e0c72 | open |
| Power, TT, workload / static IR drop | record / at most 3% | 214.3 mW (macros 176.1 mW, estimates) / 1.43% | full sign-off run, 63e0c72 | met |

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
  In the release build, `core_clk` reaches 428.5 ps at SS with 147.7 ps of
  skew, `host_clk` spreads 96.3 ps at SS, and `scan_clk` in shift reaches
  671.8 ps with 194.2 ps of skew (targets 350 and 80 ps). Read on the flow
  of commit 63e0c72, the spine and tap mux took about 230 ps at SS and the
  local trees about 170 ps, against 150 and 110 ps in the plan, and the
  list manager's gated subtree was the latest part of `core_clk` (327 of
  the latest 366 registers). The clock gates are not resized, and a gate
  moves only by whole tree levels.
- The macro clock advance is set by whole tree levels, so the macros lead
  their registers by 90 to 190 ps at SS instead of the designed 90 ps, and
  the host FIFO macros' read clocks lead by about 170 ps.
- The `scan_clk` line starts behind the port buffers that placement gave the
  port (about 90 ps), its repeaters cost about 37 ps per 80 um, and the
  `ctl_clk` select ran out of delay buffers 135 ps early (12 of 12).
- About 8,000 of the shift hold buffers sit on steps inside one clock leaf
  with 0 to 15 ps of slack at FF, under the 15-ps repair margin.
- Detailed routing peaks at 41,462 MiB at 8 threads with jemalloc, over
  the 40-GB aim; the peak lies inside the first pass (44,592 MiB with
  glibc).
- The buffer ECO rounds on the routed database (`make flow-eco`,
  `make flow-eco-shift`) are out of the chain: their router read 3.1
  million violations, likely because the functional round wrote its
  database after extraction, which drops the router's patches. They now
  read parasitics from a session of their own (`flow/extract.tcl`) but
  have not been run since, so a miss on the routed design that needs a
  buffer has no repair there; the Vt swaps are the only routed ECO.
- The shift hold margin on the scan inputs (15 ps more in the repair
  session) and the 12-ps target of the shift hold swaps are set from one
  measured gap between the flow's and the sign-off's timing (10.4 ps on
  one `scan_in` path), not from a study of that gap.
- The clock stage's `core_clk` figures and the routed design's differ by
  14.0 ps of insertion and 4.3 ps of skew at SS, but by 18.3 ps of skew at
  FF (96.0 against 114.3 ps), so the 15-ps agreement holds at SS only
  (release build, `make check-clocks` on cts_func.odb and final.odb).
- Setup is not met at global route: the repair there stopped 22.7 ps short
  on six list manager endpoints, and the routed design read -42.5 ps before
  the Vt swaps (116 cells) brought it to +13.4 ps. The flow thus leans on
  the swaps after the route, which have room left (1.82% SLVT against the
  25% limit) but cannot add a buffer.
- The sibling-leaf move of the clock stage (a register more than 15 um from
  its leaf buffer, a sibling at least 4 um nearer) is set from one leaf,
  the `host_clk` leaf that missed the clock slew; its effect on the other
  653 registers it moved was read only through the clock figures.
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
| `make flow-gds` | The flow on to the clock distribution and trees, routing, the ECO by Vt swaps (setup in func, hold on scan-only cells in shift), fill, the final database and GDS (`FLOW_FINAL_FROM=route` takes the final database straight from the detailed route, `route_eco` from the buffer ECO rounds) |
| `make unit-picture`, `make clock-picture` | Pictures of the cells by unit and of the clock trees by level |
| `make handoff` | The hand-off views of the final routed database into `build/handoff` |
| `make checks` | Skew and insertion of every clock in both modes, hold-buffer and SLVT shares, each with its bad-input test |
| `make sims` | Four-state reset simulation and scan shift simulation, each with its bad-input test |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` in full and the project's own checks |
| `make model` | The two Murphi protocol models |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone took 17.9 minutes (1,073 s) on 15 cores at commit 5610c6b.
Detailed routing peaks at 41,394 MiB at 8 threads, so a machine with 48 GB
should have swap for `make flow-gds`. A full `signoff run` on the routed
design took 4,025 s at `-j 10` and peaked at 20.1 GiB.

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
