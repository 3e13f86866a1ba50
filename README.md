# Mullite-TSM

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. It
takes two counter events per cycle from the match pipeline, keeps 2,048
counters and up to 1,024 triggered operations on chip, releases each
operation when its counter reaches the operation's threshold, and spills the
least urgent lists to host memory when the store runs low. It is one flat
block on ASAP7 at 893 MHz (`core_clk`), with a 446.5 MHz control clock, a
1 GHz host clock and a scan clock, 40 SRAM macros and about 128,000
instances at synthesis in release 1.2 (135,604 in its routed design, fill
and taps aside); the RTL on main synthesizes to 157,339.

Release 1.2 passes the sign-off command with the release bars (SIGNOFF
PASS, 29 checks passed, none open) on its build of record (flow of
commit 3060e51, built from an empty build folder), and the project's
simulations, area, clock wire and floorplan checks pass on the same
database. Two clock targets of the specification are missed on the routed
design, and both stand in `signoff/pending`. `scan_clk` in shift reaches
410.7 ps of insertion at SS against 350 ps, which four designs have missed
from a west-edge pin 585 um from the far tap. The skew over every clock
sink reads 95.4 ps on `core_clk` and to `ctl_clk` at SS and 97.1 ps on
`scan_clk` in shift against 80 ps, because the SRAM clock pins are fed 37
to 41 ps ahead of the earliest register at SS for the macros' hold; over
the registers alone it is 58.3 and 56.4 ps. `core_clk` has 298.0 ps of
insertion at SS.

**The sources on main are ahead of the signed-off layout.** Release 1.2's
list manager has known faults (design review CR-24 and CR-26 to CR-31): it
can hang on a full fire queue or on fire queues full of refill requests, it
can replay spills out of order after a link loss and so lose operations, its
store can fill with spilled parts so that posts stop for good, and with more
work near its thresholds than the store holds it spills and refills the same
lists without end. The RTL on main carries the fixes, with a change to the
host protocol (SPILL_BEGIN's behind bit, a merge of such a spill into the
host's region, and two entries held for each credit; *Mullite-TSM
interface*): refill requests wait in a table in each bank and reach the list
manager on a port of their own, so the fire queues hold only fires; a list
near its threshold is spilled for a refill only when it is farther than the
refill's counter, with the room going to that refill; and refused refills
give their table slots to new requests, no refill is weighed against a
victim that the selector has not yet shown again, and one spill at a time is
made for refills (run records *Spill and refill churn* and *Refused
refills*). In the function run of commit d89c6e6 (RTL of 5c0e76a) every
bench run passes, with `bench_events_per_cycle` 2.0, and mutants (28 of 30,
control 14 of 20, at its bar of 70%), coverage (96.4% of lines, 95.0% of
branches) and size (144,150 cells without buffers) meet their bars; the
function run of commit f2c7ab5 (same RTL) gave the same figures, its bench
runs taking 58 s in all. On the outline fixed at RTL freeze (52% then) the
RTL's utilization is 56.18% at floorplan. Two stated limits remain
(specification, section *Known limits*): posts stop while every entry
outside the refill pool holds an operation within the watermark and no
event comes (model counterexample 24), and a refill that a new request
displaces from the in-flight table stays in host memory, even once events
have made room, until its own counter's next event or list operation.

The layout of that RTL is the build of commit d03e395, run from an empty
build folder to GDS with the flow on main (run record *Release 1.3 build*,
section *Build with the repair rounds*): the global route keeps a tenth of
M6's capacity, the shift hold repair works to 10 ps, the hold ECO's route
session routes afresh the nets of the pins listed in
`flow/eco_access_pins.txt`, and repair rounds after that session route
afresh the nets of its violations. The detailed route left 2 violations
and the route session 3, all over the op store's bank 2 SRAM at its east
(pin) edge; the first repair round routed their 4 signal nets afresh with
0 violations. On its final database the sign-off command with `--record`
(runs/signoff.csv is that run's) passed 27 checks and failed one, `rtl`
(861 of 25,757 registers' next states differ from the RTL, behind 6
registers that it could not pair), in a run that shared the machine with
`make checks`; run again alone on the same database and tree
(`--only rtl`), `rtl` passed 6 of 6 items in 282 s.
The sign-off command with the release bars then ran on it once and failed
`rtl` again (5 of 6 items; the machine and the build folder were lost
before that run ended), so it is not signed off, and the last signed-off
layout is still release 1.2's, which builds from its release commit,
62b455e. A rebuild of the same tree from an empty build folder repeats
every stage figure so far; it had not reached its final database when
this was written (run record *Release 1.3 build*, section *Rebuild on a
slower machine*). In the `--record` run: setup +9.9 ps at SS and hold +2.0 ps at FF
in func, shift hold +5.2 ps at FF; routing 0 violations and 0 of 170,467
nets open; DRC and LVS pass; 215.1 mW at TT; IR drop 1.55% on VDD and
1.35% on VSS; clock-pin slew 54.0 ps at TT. `make sims` passes on it. `make
checks` passes the area, hold-buffer (1.18%), SLVT (3.22%) and clock wire
figures, and misses the three clock items of `signoff/pending`: `scan_clk`
insertion in shift (429.7 ps at SS against 350), the skew over every clock
sink (`core_clk` 92.5 ps and `scan_clk` in shift 91.4 ps at SS against 80)
and the `host_clk` register files' clock lead (14.7 ps at SS against at
least 20). Its test with a weak clock buffer, which makes the most loaded
`core_clk` leaf buffer weak, has not run on this final database; on the
clock-stage database of the same flow (`cts_func.odb`, placement
estimates) the weak buffer widens the `core_clk` skew over every sink from
85.8 to 147.2 ps and fails the `core_clk` insertion (390.7 ps against 350),
which passes as built (329.2 ps). The hand-off views have not been written
from this build.
Earlier builds of the list manager fixes were stopped when
the RTL changed. The build of commit 14b44b0 went on to GDS as a trial of
the late stages on the same floorplan: no overflow, 0 violations after a
9,098-s detailed route, and setup +10.6 ps and hold +4.3 ps on its final
database in the flow's own timing (picture
`runs/layout_route_1.3_trial.png`). It is not a release candidate, and the
sign-off command has not run on it. The
scripts of the earlier ECO attempt at release 1.3 (`eco/`, `mk/eco.mk`,
`mk/probes.mk` and `signoff/mullite_tsm_eco.toml`) stay in the tree,
outside the build and CI, and run at commit e98f28f.

![Routed layout of release 1.2 (build of record, flow of commit 3060e51), M2 to M7 with the M7 supply straps](runs/layout_route_1.2_build.png)

![Final database of the build of commit d03e395 (RTL of 5c0e76a), not signed off, M2 to M7 with the M7 supply straps](runs/layout_route_1.3_build.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, and the
release note *Mullite-TSM release 1.2* in `doc/release.rst`.

## State at release 1.2

Release 1.2 is the commit that adds the release note *Mullite-TSM release
1.2*, with the flow of commit 3060e51: the fourth clock design (run record
*Fourth clock design* and the specification's section *Clock tree, power
and hold*). Two M6 trunk lines a side run from root buffers at the
`core_clk` pin, the far select alone on one and the nearer selects on the
other through spurs of the trunk's own kind; each select drives two tap
buffers; the host macro drivers hang on the host select; the whole
distribution is routed alone on M6 and M7 before the signal nets (`make
flow-clock-route`) and held through the later routes; and the shift
constraints hold the scan flops' SE pins, so that OpenSTA times every
register in shift.

The build of record ran in a clean clone from an empty build folder, the
stages kept by their content stamps as the flow's commits landed, and
reached GDS with the flow of commit 3060e51 (10,876 s of stage time at 8
threads, no stage over 20,529 MiB; run record *Release 1.2 build*). The
clone then ran `make checks`, `make sims` and the sign-off command with
`--record` (SIGNOFF PASS, 27 checks; lock and record have nothing to judge
in a clone; 4,321 s at `-j 8`, 18.3 GiB), whose runs/signoff.csv is
committed. The sign-off command with the release bars (`make signoff-run
SIGNOFF_FLAGS='--release --out build/signoff/release'`, from the repository
at commit 58342da on the same final database, the locked limits compared)
gave **SIGNOFF PASS**: 29 checks passed and none is open (not applicable:
frozen, antenna, rebuilt, levels, faults); it took about 4,980 s at `-j 8`
beside the shift hold measurement and a CI run (its peak memory was not
recorded; the record run of the same database peaked at 18.3 GiB).

Figures come from the build of record unless the row names another run:
the bench, coverage, mutants and sign-off from the release run, the flow
from its stage logs (build/flow), and the project's checks from `make
checks` and `make sims` on build/flow/final.odb with its extracted
parasitics.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Events per cycle, uniform distinct-bank pairs (`bench_events_per_cycle`) | at least 2.0 | 2.0 | bench `test=workload`, release run | met |
| Events per cycle, two fixed banks | 2.0 (plan) | 2.0 | bench `test=two_banks`, release run | met |
| Event to release, resident list | at most 10 core cycles | 10 | bench `test=pipeline` | met |
| Bench runs | all pass | 10 of 10 (bench: 16 of 16 items) | release run | met |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 (90%) / 14 of 20 (70%) | release run | met |
| Coverage, lines and branches | 90% | 96.9% lines, 95.5% branches | release run | met |
| Instances at synthesis | within 1.5 x 100,000 without buffers | 128,198 (117,321 without buffers), 22,914 registers | release run (size) | met |
| Outline | 5:1, fixed at freeze | core 624.078 x 125.280 um, die 628.398 x 129.600 um (81,440 um2) | floorplan stage log | frozen |
| Utilization, floorplan / routed | 52% | 52.03% / 55.61% | floorplan stage log; check-area | met |
| Scan chains | 8, within one flop | 8 of 2,864 to 2,865 flops, 2 lockup latches, ordered by leaf (2 tree changes); all 8 shift in `make sims` | cts stage log; scan-sim | met |
| Final netlist against the RTL, equivalence (`rtl`, `equiv`) | pass | pass | release run | met |
| Insertion and skew over registers only, `core_clk`, clock stage, SS (FF) | about 330 ps, 60 ps | 305.9 ps (209.1), 48.2 ps (41.3) | check-clocks on cts.odb | met |
| Setup / hold after the trees, func | positive | +9.3 ps / +14.7 ps (1,627 hold cells); shift -0.8 ps (1,222 cells) | cts_func and cts stage logs | shift met at global route |
| Setup at global route, func, SS | positive | +1.9 ps after repair (-33.0 before) | route stage log | met |
| Hold at global route, func / shift | positive | +11.6 ps (no cells) / 0.0 ps (11 cells) | route stage log | met |
| Global route overflow | none | none | route stage log | met |
| Detailed route | no violations | 0, every net routed, 4,225 s | detail_route stage log | met |
| Routed ECO | | Vt swaps: 380 cells for setup, 129 for shift hold; no clock net split for slew; 33 hold buffers in func and 41 in shift, their nets routed with 0 violations | eco_vt, eco_func and eco_shift stage logs | |
| Peak memory of a stage | under 40 GB | 20,529 MiB (detailed route) | stage usage files | met |
| Setup, SS, TT and FF, func | positive | +9.9 / +190.9 / +281.9 ps | release run | met |
| Hold, SS, TT and FF, func / shift | positive | +30.3 / +18.3 / +4.3 ps func; +20.9 / +13.8 / +4.4 ps shift | release run | met |
| Clock-pin slew, TT | at most 60 ps | 53.4 ps worst, 0 of 22,916 pins over | release run | met |
| Signal slew, SS | at most 320 ps | 280.3 ps worst, 0 pins over | release run | met |
| Routing rules, DRC, LVS | clean | routing 0 violations, 0 of 138,212 nets open; DRC pass (3 items); LVS pass (7 items, 0 of 138,214 nets open) | release run | met |
| Power, TT, workload / static IR drop | record / at most 3% | 210.1 mW (macros 176.1 mW, estimates) / 1.32% VDD, 1.12% VSS | release run | met |
| Sign-off command with the release bars | SIGNOFF PASS | PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults) | release run | met |
| Insertion, `core_clk`, routed, SS (FF) | 350 ps | 298.0 ps (212.8) | check-clocks on final.odb, extracted | met |
| Skew over every clock sink, SRAM clock pins included, within `core_clk` and to `ctl_clk`, routed, SS (FF) | 80 ps | 95.4 ps (77.1); over registers only 58.3 ps (53.4) | `make handoff` insertion table on final.odb, same sinks (over every sink); check-clocks (registers only) | open (pending) |
| Insertion and skew, `ctl_clk`, routed, SS (FF) | 420 ps, 80 ps | 255.2 ps, 7.7 ps (174.9, 4.4) | check-clocks on final.odb, extracted | met |
| Insertion and skew, `host_clk`, routed, SS (FF) | 350 ps, 80 ps | 211.4 ps, 63.8 ps (128.2, 40.3); skew over registers only 28.5 ps (22.3) | `make handoff` insertion table on final.odb, same sinks (over every sink); check-clocks (registers only) | met |
| Insertion and skew, `scan_clk` in shift, routed, SS (FF) | 350 ps, 80 ps | 410.7 ps, 97.1 ps (312.1, 89.8); skew over registers only 56.4 ps (71.9) | `make handoff` insertion table on final.odb, same sinks (over every sink); check-clocks (registers only) | open (pending) |
| Macro clock lead, SS (FF) | 20 to 100 ps (10 to 60 ps) | `core_clk` 37.2 to 68.9 (17.6 to 49.7), `host_clk` 37.7 to 42.1 (19.0 to 23.4), `scan_clk` 40.0 to 67.0 (19.6 to 58.4) | check-clocks on final.odb, extracted | met |
| Clock stage against routed, `core_clk` and `scan_clk`, SS and FF | within about 15 ps | within 12.1 ps on every insertion and skew figure over registers only | check-clocks on cts.odb and final.odb | met |
| Distribution wire below M5 | pin access only | 0.86 um a pin at worst; trunks 99.5%, taps 98.7%, branches 90.5% of wire on M5 to M7 | check-clock-wires on final.odb | met |
| Hold buffers | under 10% of cell area | 1.08% (2,934 hold cells) | check-area on final.odb | met |
| SLVT share | at most 25% of instances | 2.21% of 135,604 | check-area on final.odb | met |
| Scan shift and reset simulation | pass | all 8 chains shift through the final netlist; no control output unknown after reset | make sims | met |

## Clock designs

Figures in ps from `make check-clocks`, SS (FF); the clock stage's are
placement estimates. Release 1.1 is the second design, routed, and release
1.2 the fourth, routed.

| Figure, SS (FF) | Limit | Release 1.0, routed | Second design, clock stage (eb9ddd1) | Second design, global route | Release 1.1 (second design), routed | Third design, clock stage (f7c8790) | Fourth design, clock stage (f32307e) | Fourth design, distribution extracted (2103e23) | Fourth design, routed (3060e51) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `core_clk` insertion | 350 | 428.5 (298.8) | 365.4 (257.5) | 390.9 (291.7) | 383.1 (288.6) | 350.6 (245.4) | 305.9 (209.1) | 284.5 (199.5) | 298.0 (212.8) |
| `core_clk` skew over registers only, and to `ctl_clk` | 80 | 147.7 (114.3) | 57.9 (47.1) | 96.6 (89.5) | 101.2 (91.2) | 55.8 (45.0) | 48.2 (41.3) | 55.1 (50.0) | 58.3 (53.4) |
| `host_clk` skew over registers only | 80 | 96.3 (66.2) | 33.9 (27.3) | 43.8 (37.4) | 46.0 (38.8) | 29.0 (21.5) | 29.0 (21.5) | 24.0 (18.4) | 28.5 (22.3) |
| `scan_clk` insertion in shift | 350 | 671.8 (474.3) | 433.3 (318.9) | 422.4 (303.0) | 462.8 (358.4) | 417.5 (306.9) | 417.5 (306.9) | 373.7 (281.5) | 410.7 (312.1) |
| `scan_clk` skew over registers only in shift | 80 | 194.2 (165.7) | 50.0 (49.8) | 112.3 (97.0) | 112.1 (100.7) | 51.5 (63.7) | 51.5 (63.7) | 64.1 (66.3) | 56.4 (71.9) |
| Hold cells after the clock stage, func / shift | | 3,123 / 7,827 | 1,966 / 1,229 | | | 1,644 / 1,222 | 1,627 / 1,222 | | |
| Hold buffers, share of cell area | 10% | 4.05% | | | 1.53% | | | | 1.08% |

The routed design of release 1.1 follows the global route, not the clock
stage. The third design was not routed: its global route kept 285 units of
overflow at the north port row (run record *Release 1.1 build*). The
fourth design's distribution-extracted column reads the distribution
routed and extracted alone, with placement estimates for every other net;
its trunk lines have no neighbouring wire yet, which is why insertion reads
about 21 ps less than the clock stage.

## Known weaknesses

- The list macro's field `spare` (`list_row_t` in `rtl/tsm_pkg.sv`) holds the
  near-watermark flag under that name.
- Two mutants of the main draw survive: the refill FIFO write clock
  inverted and a macro copy enable stuck at 1, which have no effect seen at
  the ports in zero-delay simulation. Four of the control draw survive: the
  confirm turn left set after its confirm, which only reorders a confirm
  against fires; a spill given up for a table match that does not let the
  lower priorities go once, which the specification does not state; the
  selector's mask of a dropped counter two cycles longer; and a fire queue
  row written while the queue is full, which admission seems to keep out of
  reach. Two more of the control draw survive on the RTL of 5c0e76a: one
  selector entry that keeps a list no longer eligible, by a removal stuck
  off or a write stuck on. The list manager then locks that list once,
  gives it back and spills the next one 17 cycles later, which no stated
  bound forbids (run record *Refused refills*).
- The engine model reads a bank's ready in the idle choice in the same
  cycle, while the RTL reads a copy registered a cycle late; the model
  does not hold the late copy. It does not model the list manager's read of
  a starved refill's distance or the room claim either. Neither model has
  the settle wait after a spill try (the selector's lag) or the wait for
  settled counts, and the messages model has no limit of three refills, so
  the return of a refused refill is modelled only in the engine model. A
  withdrawn spill lock keeping its victim in the selector (design review
  RR-2) has no directed bench case.
- The churn case (`refill_churn_rest`) and the refused-refill cases
  (`refill_table_refused`, `refill_retry_victim`, `refill_claim_late_ack`,
  `refill_return_near`) reach the deferral, the room claim, the return of a
  refused refill, the settle wait and the one-spill rule, but no bench case
  checks the claim drop of model counterexample 28 on its own. Which
  refused refill a new request displaces (the lowest table slot) is not
  stated in the specification, and the bench does not depend on it.
  The bench cannot set `VICTIM_ENTRIES`, so only the default of 32 is
  simulated.
- The bench runs took about 115 s in all on the loaded machine (the
  `spills` run 47 s of it), against the bench's 40-s budget, which slows
  gatesim and mutants.
- A refill displaced from the in-flight table by a new request stays in
  host memory, even once room is made, until its counter's next event or
  list operation (specification, section *Known limits*); the bench checks
  that it does. At rest with refills deferred, the list manager also tries
  each of the three it holds again every 255 cycles (a row read, a lock and
  its release); nothing reaches the host streams, but the engine is not
  idle.
- On the routed trial build (RTL of 14b44b0) the clock registers spread
  about 23 ps wider than at its global route: `core_clk` skew over every
  sink 93.6 ps at SS, and 79.5 ps over registers alone, against 76.2 and
  56.6 ps at global route (run record *Release 1.3 build*). Two causes are
  found and not mended: branch nets whose routed delay exceeds the clock
  stage's estimate by up to 30 ps, and the routed ECO's clock-slew split,
  which speeds the registers left on a split leaf net by up to 19 ps. The
  build of 1cc0e3f runs the same flow and will show the same.
- Three model runs take over the five minutes the models are kept under:
  the pipeline (343 s at three threads, 203 s at four in an earlier run),
  `engine` (532 s at two threads) and `messages_stall` (393 s at two
  threads), on the shared machine.
- The bench's victim-order case expects the exact order, which holds only
  while the selector tree settles between spills.
- The scan shift simulation clocks every scan flop straight from `scan_clk`,
  because in zero-delay simulation data raced through flops behind later tree
  buffers; the trees are checked to pass `scan_clk`, and shift hold is left
  to static timing.
- The reset simulation releases the three resets together at their minimum
  length; single-domain resets are covered by the bench.
- `scan_clk` in shift reaches 410.7 ps at SS on the routed fourth design,
  against 350 ps; four designs have missed it (release 1.0's line through
  the spine's splits, 671.8 ps routed; release 1.1, 462.8 ps; the third
  design, 417.5 ps at its clock stage; the fourth). The line costs about
  0.30 ps/um once bare, the kit's extraction gives the 0.160-um wire the
  resistance of the minimum width, and the select and local tree add about
  200 ps; the specification's section *Clock budget* has the derivation.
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
- The route stage times the routed clock distribution on the clock stage's
  placement estimate, because the global route gives nets that already
  have wires no parasitics; the distribution extracted alone, with no
  signal wire beside it, reads about 21 ps less insertion. The routed
  design agrees with the clock stage within 12.1 ps.
- The distribution's global route gives M2 to M5 no capacity and ends with
  1 unit of overflow on M5, on one branch net (`clkbranch_core_2_21` at
  x = 189 um, y = 99 um), which it leaves to the detailed router
  (`-allow_congestion`); the clock wire check then bounds
  each distribution net's wire below M5. The detailed router does not hold
  to the guides' layers: with a 0.160-um wire rule it took spurs and a scan
  line segment onto M4, so every distribution net takes the spaced
  minimum-width rule.
- The shift hold repair margins by kind of chain step (2, 10 and 15 ps
  over the mode's uncertainty) stay as they were. Measured on the release
  build (`make shift-hold-agreement`, specification section *Hold and
  repair*), the hold skew of steps between leaves moved by up to 11.4 ps
  at the 99th percentile and 35.1 ps at worst at FF from the clock stage to
  the routed design, so 39 of 2,402 such steps moved past their 10-ps
  margin (6 of the 7 that moved over 20 ps lie in bank 6); every one
  still meets hold, the tightest by 4.4 ps. The data supports 12 ps
  between leaves and no more than 2 ps at the lockup latches; the flow has
  not been run with them.
- In the route stage's incremental global routes the router wrote its
  congestion report (the one unit of overflow on `clkbranch_core_2_21`) to
  files with unreadable names in the working folder, six in the release 1.2
  build; they are not build outputs and were removed by hand. The cause in
  the tool was not looked into.
- The unit picture takes the unit of a logic cell from the nets it
  touches, since flat synthesis names only the registers.
- The sign-off command's `rtl` check failed with 861 registers unmatched,
  behind registers that synthesis leaves unnamed in the refill FIFOs' read
  path, in full runs that shared the machine: on the rebuilt release 1.2
  database beside a 12-thread detailed route, and on the build of
  d03e395 beside `make checks`. Run alone on the same databases it passed
  6 of 6 items both times; the cause inside the check was not looked into.
  Full sign-off runs should not share the machine.
- The detailed router's last passes and the hold ECO's route session
  leave a few violations in the strip between the op store's bank 2 SRAM's
  east (pin) edge (x 358.43 um) and the M5 supply straps at x 358.80 to
  359.11 um, at y 88.9 to 91.7 um. There the M6 supply straps' edges fall
  1 nm inside the neighbouring M6 tracks (a wire on the track at y 89.616
  um overlaps VDD by 1 nm). In the build of d03e395 the detailed route
  left 2 and the route session 3, and the first repair round routed their
  nets afresh with none left; nothing shows that a repair round always
  clears them. The route session also stops on pins without an access
  point (DRT-1231) on nets that no round touched; `flow/eco_access_pins.txt`
  names the cells and pins whose nets it routes afresh, and that list is
  kept by hand, from the runs that stopped (run record *Release 1.3 build*).
- The clock stage holds each macro clock driver back to the latest
  register of its clock less 72 ps, which leaves the `host_clk` register
  files 14.7 to 17.8 ps ahead of their mean register at SS, against at
  least 20 ps (`signoff/pending`).
- `make checks`' test with a weak clock buffer has been run on a clock-stage
  database only, not on a final one; whether it fails a figure there that
  the routed tree passes is not yet shown.
- A post to a counter that has already reached its spilled part joins the
  operations behind it and is released after the next merge, not at once,
  since the spilled part's first threshold is no longer known on chip.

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
| `make flow-gds` | The flow on to the clock distribution and trees, the distribution's own route on M6 and M7, routing, the ECO by Vt swaps (setup in func, hold on scan-only cells in shift), the hold ECO by buffers in each mode with a detailed route of their nets, the repair rounds that route the nets of the route session's violations again, fill, the final database and GDS. The final database comes from the repair rounds by default; `FLOW_FINAL_FROM=route_eco` takes it from the hold ECO's route session, `route_vt` from the Vt swaps and `route` straight from the detailed route |
| `make unit-picture`, `make clock-picture` | Pictures of the cells by unit and of the clock trees by level |
| `make handoff` | The hand-off views of the final routed database into `build/handoff` |
| `make checks` | Skew and insertion of every clock in both modes, hold-buffer and SLVT shares, routed clock wire by layer for each class of clock net, each with its bad-input test |
| `make shift-hold-agreement` | Hold skew of every scan chain step in shift at SS and FF, and its move from the clock stage to the final database by kind of step, beside the shift hold repair's margins (a measurement, not part of `make checks`) |
| `make sims` | Four-state reset simulation and scan shift simulation, each with its bad-input test |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` in full (options in `SIGNOFF_FLAGS`) and the project's own checks; each part runs even when an earlier one fails |
| `make model` | The three Murphi models and their variants, outside CI: messages (the design passes its runs, the rest and stall checks included; six variants must fail: the first host tie rule, the lowest-slot replay, the small store's near limit, a starved refill that spills any victim, the distance rule without the room claim, and the claim kept when its refill is refused), pipeline, and the fire queues and refill ports with the list engine (the design passes its safety run and its liveness runs at three counters and, without spills, at four; release 1.2 must hang, and the liveness checks of the first release 1.3 design and of the park design with four counters must fail) |

`build/` is where every result goes; nothing in it is committed. A run of
`.ci/run` on a clean clone with an empty HOME took 21.5 minutes (1,292 s)
at commit 19f72b0 with the default `JOBS=8` on an otherwise idle machine,
22.8 minutes (1,370 s) at commit 25225f6 beside an 8-thread clock stage,
and 27.3 minutes (1,635 s) at commit 468bd8f with `JOBS=4` beside the
release run; release 1.1's took 20.2 minutes (1,214 s) at commit e52b867.
With the list manager cases the sign-off bench check took 548 s at `-j 4`
beside an 8-thread detailed route, its build included, and its twelve runs
48 s in all beside a synthesis and a 4-thread clock stage (84 s beside the route); the
mutants check took 1,542 s and coverage 755 s in the same run. A CI run has
not been timed since.
The build of commit d03e395 took 17,568 s of stage time from an empty
build folder to GDS (5,187 s in the detailed route at 14 threads, 23,724
MiB; 3,468 s in the hold ECO's shift round and route session and 1,412 s
in the repair rounds, each peaking near 24,500 MiB), and its sign-off run
with `--record` took 7,160 s at `-j 8`, beside `make checks` and `make
sims` for its first hour.
The flow of the release 1.2 build takes 10,876 s from an empty build
folder to GDS at 8 threads, no stage over 20,529 MiB (run record *Release
1.2 build*); the flow of release 1.1 took about 9,960 s. On that build the
full `signoff run` took 4,321 s with `--record` (18.3 GiB) and about 4,980 s
with `--release`, each at `-j 8`. The release commit differs from the
flow of commit 3060e51 by documents, hand-off files and one comment in
`flow/clock_route.tcl`, and the stamps hash each script's text, so a
rebuild at the release commit runs the distribution route and every stage
after it again.

To rebuild and sign off the design from a clean checkout (release 1.2 from
a checkout of its release commit, 62b455e):

    make signoff SIGNOFF_FLAGS=--record           # flow to GDS, full sign-off with the record, project checks
    make signoff-run SIGNOFF_FLAGS=--release      # the release bars, against runs/signoff.csv
    make handoff                                  # hand-off views into build/handoff

The earlier ECO attempt at release 1.3 runs from a checkout of commit
e98f28f (`make eco`, `make eco-bench` and `make eco-probes` there); its
route stage did not finish.

The sign-off command refuses `--record` and `--release` in one run.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the four SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `eco/` | The earlier ECO attempt at release 1.3, which runs at commit e98f28f: the patches to copies of the RTL and the bench, the change as gates with its port table, the ECO stages and the known-limit probes |
| `tests/cases/` | Inputs of the testbench |
| `model/` | Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks |
| `mk/` | Make rules of the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `handoff/` | Hand-off views of release 1.2 kept in the repository (generated by `make handoff`) |
| `runs/` | Run table, records, sign-off figures (runs/signoff.csv) and layout pictures |
| `doc/` | Specification, interface, design review, integration notes and the release note |
