Runs
====

Every run that decided something in the first pass, newest last. Timing is at
the SS corner with 5% derates and 3% setup uncertainty. Up to placement it
comes from the flow's report stage (placement parasitics, ideal clocks); from
the clock tree on, from the stage's own summary with propagated clocks, both
corners loaded and hold at the worse of SS and FF. Hold is the worst hold
slack over the functional clocks unless the row says shift.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS / TNS (ps)
     - host_clk WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, cells + macros (um2)
     - Record
   * - 20:36, first RTL
     - synthesis, placement
     - -291.3 / -162,176
     - -518.2
     - 24.0
     - not routed
     - not routed
     - 16,069 + 23,595
     - first synthesis; placed timing
   * - 22:40, ``VICTIM_ENTRIES`` 64 and 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,318 + 23,595 at 32
     - first synthesis
   * - 22:53 (build/rtl_timing run 3)
     - placement
     - -30.4 / -1,420
     - -12.5
     - 
     - not routed
     - not routed
     - 
     - placed timing
   * - 23:05 (run 4, 32 entries)
     - placement
     - -51.5 / -3,239
     - -52.5
     - 12.2
     - not routed
     - not routed
     - 
     - placed timing
   * - 00:05, commit a6fc03e (build/flow)
     - placement
     - -154.4 / -15,121
     - +269.4
     - 10.5
     - not routed
     - not routed
     - 15,819 + 23,595
     - placed timing
   * - 01:00, commit after a6fc03e (build/flow)
     - placement
     - -53.5 / -4,239
     - +198.0
     - 10.2
     - not routed
     - not routed
     - 17,031 + 23,595
     - placed timing
   * - 03:30, commit da8b047, clock tree with LVT buffers (scratch folder)
     - clock tree, repair
     - -0.6 / -0.6
     - 
     - +12.7
     - not routed
     - not routed
     - 
     - clock tree trials
   * - 03:50 to 04:20, trials base to H (scratch folder)
     - clock tree, no repair
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - clock tree trials
   * - 04:40, commit 898ad9e (build/flow)
     - clock tree, repair in both modes
     - -0.7 / -0.7
     - 
     - +13.3 func, -74.9 shift
     - not routed
     - not routed
     - 57.6% utilization
     - clock tree and global route
   * - 05:20, commit 898ad9e (build/flow)
     - global route, before repair
     - -333.8 / -37,941
     - 
     - -194.2
     - 0
     - not routed
     - 
     - clock tree and global route
   * - 05:55, macro clock buffers (scratch folder)
     - global route, no repair
     - -53.3 / -6,299
     - 
     - -119.0
     - 0
     - not routed
     - 
     - clock tree and global route
   * - 06:40, commit 081d784 (build/flow)
     - global route, setup repair
     - -57.5 / -159.5
     - 
     - -210.4
     - 0
     - 
     - 155,412 instances at the tree
     - clock tree and global route
   * - 08:27, commit 545bf7f (build/flow)
     - detailed route, fill, GDS
     - -164.9 / -1,343 (extracted)
     - 
     - -213.5
     - 0
     - 0 (router)
     - 993,743 fillers, 16,599 taps
     - first routed design
   * - 13:50, commit 4f8dc61 (build/flow), FIFO block on the port band
     - detailed route
     - -21.0 / -113 (extracted)
     - 
     - -131.4
     - 0
     - 0 (router)
     - 
     - port band and hold repair
   * - 16:15, same, hold repair, functional round
     - hold repair; detailed route stopped
     - 
     - 
     - +15.0 at repair (10,249 new cells)
     - congested (GRT-0116 without -allow_congestion)
     - 2,004,543 at 30% of the first pass
     - 
     - port band and hold repair
   * - 19:33, registers kept out of merging, frozen outline, op store on the band
     - placement
     - -91.5 / -4,645
     - 196.3
     - 10.1
     - not routed
     - not routed
     - 17,088 + 23,595 at synthesis
     - designed clock distribution
   * - 20:31, designed distribution, first trial (taps on the spine, M5 estimate)
     - clock stage, functional mode
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - designed clock distribution
   * - 20:54, designed distribution of record, functional mode
     - clock stage
     - -3.0 / -19.8 after repair
     - 
     - +15.0 after 3,592 buffers (-52.2 before)
     - not routed
     - not routed
     - 
     - designed clock distribution
   * - 21:36, same, shift mode, chains by leaf
     - clock stage
     - 
     - 
     - shift +13.4 after 7,976 buffers
     - not routed
     - not routed
     - 
     - designed clock distribution
   * - 22:25, same, global route and hold repair on its parasitics
     - global route
     - -27.4 / -142.3 after repair (-199.6 before)
     - 
     - -46.6 (TNS -782) after 1,932 cells; shift +10.6 after 99
     - none
     - not routed
     - 
     - designed clock distribution
   * - 00:59, same, detailed route, final and full sign-off
     - sign-off (SIGNOFF FAIL, 22 passed)
     - -43.1 / -908 (extracted)
     - 
     - -42.3 at FF, -7.1 at TT (40 endpoints); shift met
     - none
     - 232 (router), 228 Rect Only M5 and 66 DRC markers (sign-off)
     - 20,586 + 23,595
     - designed clock distribution
   * - 03:28 (24 Dec), tree nets cut at their loads, spacing-only clock rule, commit f760f4a
     - clock stage
     - +1.1 after repair (-104.0 before)
     - 
     - +14.8 after 3,226 buffers; shift +14.7 after 7,767
     - not routed
     - not routed
     - 
     - clock net repair, spacing-only clock rule and the routed ECO
   * - 03:58, same, global route and hold repair on its parasitics
     - global route
     - +0.9 after repair (-106.0 before)
     - 
     - +10.6 after 1,296 cells; shift +7.8 after 119
     - none
     - not routed
     - 
     - clock net repair, spacing-only clock rule and the routed ECO
   * - 06:28, same, detailed route
     - detailed route
     - -5.3 (extracted, in the ECO stage)
     - 
     - +4.1
     - none
     - 0 (router), 8,059 s, 44,592 MiB
     - 
     - clock net repair, spacing-only clock rule and the routed ECO
   * - 07:00, buffer ECO rounds
     - ECO, stopped in detailed route
     - +10.6 after sizing (func round)
     - 
     - 293 hold buffers (func round)
     - 
     - 3.1 million at 60% of the first pass, stopped
     - 
     - clock net repair, spacing-only clock rule and the routed ECO
   * - 07:34, Vt-swap ECO (88f7dd0), final and full sign-off
     - sign-off (SIGNOFF FAIL, 21 passed)
     - +12.7 (87 cells to SLVT)
     - 
     - func +4.1 at FF; shift -8.2 at FF on one scan_in path (sign-off)
     - none
     - patches lost by extraction in the ECO session: 38,394 M2 minimum-area (routing), 41,130 V1 enclosure (DRC)
     - 20,598 + 23,595
     - clock net repair, spacing-only clock rule and the routed ECO
   * - 11:00 (24 Dec, new machine), flow from an empty build folder to the clock stage, commit 23b7d55
     - clock stage
     - +1.1 after repair (-104.0 before), as at f760f4a
     - 
     - +14.8; shift +14.7, as at f760f4a
     - not routed
     - not routed
     - 
     - repairs after global route, shift hold swaps and the jemalloc route
   * - 11:36, repair after the timing repairs, scan-in hold margin (dc80cca), global route
     - global route
     - +0.9 after repair (-106.0 before)
     - 
     - +10.6 after 1,293 cells; shift +7.8 after 126
     - none
     - not routed
     - 
     - repairs after global route, shift hold swaps and the jemalloc route
   * - 13:37, same, detailed route with jemalloc
     - detailed route
     - -2.6 (extracted, in the ECO stage)
     - 
     - +5.0
     - none
     - 0 (router), 7,221 s, 41,394 MiB
     - 
     - repairs after global route, shift hold swaps and the jemalloc route
   * - 14:05, Vt-swap ECO with shift hold swaps, final and full sign-off (63e0c72)
     - sign-off (SIGNOFF FAIL, 22 passed; routing, DRC, LVS and slack fail only on stale pending rows)
     - +16.4 (124 cells to SLVT)
     - 
     - func +5.0 at FF; shift +5.4 at FF (sign-off)
     - none
     - 0 (routing and DRC checks)
     - 20,605 + 23,595
     - repairs after global route, shift hold swaps and the jemalloc route
   * - 15:18, full sign-off again on the same final.odb, stale pending rows removed (8915c49)
     - sign-off (SIGNOFF OPEN, 26 passed; open: clocks and electrical, both pending)
     - +16.4
     - 
     - func +5.0 at FF; shift +5.4 at FF
     - none
     - 0 (routing and DRC checks)
     - 20,605 + 23,595
     - repairs after global route, shift hold swaps and the jemalloc route
   * - 17:33, clock stage trial with registers moved to sibling leaves (7001be8's first version)
     - clock stage (func)
     - +2.3
     - 
     - +14.6 (3,232 cells)
     - not routed
     - not routed
     - 
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 18:01, release build from a clean clone (15e0449), clock stage
     - clock stage (func, shift)
     - +2.9
     - 
     - +15.0 (3,123 cells); shift +14.3 (7,827)
     - not routed
     - not routed
     - 
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 19:02, same, global route with a 40-ps slew margin
     - global route
     - -22.7 / -52.3
     - 
     - +7.6 after 562 cells; shift +10.1 after 64
     - none
     - not routed
     - 
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 20:52, same, detailed route, Vt-swap ECO, final
     - GDS
     - -42.5 extracted, +13.4 after 116 cells to SLVT
     - 
     - +4.5; shift +9.2 at FF
     - none
     - 0 (router), 6,156 s, 41,462 MiB
     - 20,853 + 23,595
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 22:30, full sign-off with --record on that final.odb (15e0449)
     - sign-off (SIGNOFF FAIL, 25 passed; clocks and electrical fail only on their stale pending rows, removed in a2b0a9d)
     - +13.4
     - 
     - func +4.5 at FF
     - none
     - 0 (routing and DRC checks)
     - 20,853 + 23,595
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 23:54, release run (--release) on the same final.odb at a2b0a9d
     - sign-off (SIGNOFF PASS, 29 passed)
     - +13.4
     - 
     - func +4.5 at FF; shift +6.5 at FF
     - none
     - 0 (routing and DRC checks)
     - 20,853 + 23,595
     - release 1.0 build: sibling clock leaves and a 40-ps slew margin
   * - 2026-12-25 05:28, second clock design (eb9ddd1), clock stage
     - clock trees
     - +8.4 / 0 after repair (-556.3 before)
     - 
     - +14.7 after 1,966 cells; shift 0.0 after 1,229
     - not routed
     - not routed
     - 
     - second clock design at the clock stage
   * - 06:13, same, global route
     - global route
     - -40.9 / -1,024 after repair (-106.7 before)
     - 
     - +9.4 after 569 cells; shift -0.1 after 334
     - none
     - not routed
     - 
     - second clock design at the clock stage
   * - 05:57, third clock design (f7c8790), clock stage, own build folder
     - clock trees
     - +9.3 / 0 after repair (-546.5 before)
     - 
     - +15.0 after 1,644 cells; shift -0.9 after 1,222
     - not routed
     - not routed
     - 
     - tap buffer pairs and host macro drivers at the clock stage
   * - 07:17, second clock design (eb9ddd1), detailed route, Vt-swap ECO, final
     - GDS
     - -23.2 extracted, +13.2 after 500 cells to SLVT
     - 
     - -7.3 at FF; shift -12.4 at FF after 56 swaps
     - none
     - 0 (router), 3,120 s, 20,632 MiB
     - 
     - second clock design at the clock stage
   * - 2026-12-25 09:42, third clock design (6a7014c), clean clone, global route
     - global route, stopped
     - -243.0 / -40,955 before repair
     - 
     - -40.9 before repair
     - 285 units on M6 and M7 in two gcells at the north port row
     - not routed
     - 
     - release 1.1 build
   * - 09:53, second clock design's routed database (eb9ddd1), full sign-off
     - sign-off, FAIL (26 passed)
     - +13.2 (sign-off, SS)
     - 
     - -7.3 at FF; shift -12.4 at FF; clock-pin slew 67.3 ps at TT
     - none
     - 0 (routing and DRC checks)
     - 20,073 + 23,595
     - release 1.1 build
   * - 11:08, first release 1.1 build (flow of cdcdd10): routed ECO for clock slew and hold, final, sign-off with --record
     - sign-off, FAIL (26 passed)
     - +13.2 (sign-off, SS)
     - 
     - +3.6 at FF after 4 clock splits and 83 buffers; shift -4.6 at FF in the sign-off after 9 (+4.7 in the flow, gated registers untimed)
     - none
     - 0 (routing and DRC checks); ECO route 1,754 s, 24,782 MiB
     - 20,081 + 23,595
     - release 1.1 build
   * - 13:39, release 1.1 build (flow of 3e2dbe1): routed ECO with the gated registers timed in shift, final
     - GDS
     - +13.2 / 0 extracted
     - 
     - +3.5 at FF after 83 buffers; shift +4.5 at FF after 29
     - none
     - 0 (router); ECO route 1,569 s with the shift round, 20,432 MiB
     - 20,082 + 23,595
     - release 1.1 build
   * - 15:14, release 1.1 sign-off: --record in the clone and --release from the repository, side by side
     - sign-off, SIGNOFF PASS (29 passed with the release bars)
     - +13.2 (SS)
     - 
     - func +3.5, shift +4.5, both at FF
     - none
     - 0 (routing and DRC checks), LVS clean
     - 20,082 + 23,595
     - release 1.1 build
   * - 17:20, fourth clock design, clock stage of the build of record (f32307e)
     - clock stage
     - +9.3 / 0 (placement estimates)
     - 
     - +14.7 func (1,627 cells), -0.8 shift (1,222)
     - not routed
     - not routed
     - 
     - fourth clock design
   * - 20:53, release 1.2 build of record, route stage (3060e51)
     - global route
     - +1.9 / 0 after repair (-33.0 before)
     - 
     - +11.6 func (no cells), 0.0 shift (11)
     - none
     - not routed
     - 
     - release 1.2 build
   * - 22:50, release 1.2 build of record (3060e51): detailed route, Vt swaps, buffer ECO, final, GDS
     - GDS
     - +9.9 / 0 (flow's extraction)
     - 
     - +4.3 func at FF after 33 buffers, +4.4 shift after 41
     - none
     - 0 (router), 4,225 s, 20,529 MiB
     - 19,881 + 23,595
     - release 1.2 build
   * - release 1.2 sign-off: --record in the clone (2026-12-25, 27 passed), then --release from the repository (2026-12-26 00:29, 58342da) on the same final.odb
     - sign-off, SIGNOFF PASS (29 passed with the release bars)
     - +9.9 (SS)
     - 
     - func +4.3, shift +4.4, both at FF
     - none
     - 0 (routing and DRC checks), LVS clean
     - 19,881 + 23,595
     - release 1.2 build
   * - 2026-12-26, release 1.2 rebuilt from an empty build folder (flow of 3060e51, at 1098418)
     - GDS
     - +9.9 / 0 (flow's extraction)
     - 
     - +4.3 func at FF after 33 buffers, +4.4 shift after 41
     - none
     - 0 (router), 4,463 s, 20,545 MiB
     - 
     - release 1.3 ECO
   * - 2026-12-26, release 1.3 ECO on the rebuilt database (``make eco``, 12 threads)
     - detailed route of the 1,638 touched nets, not finished
     - 
     - 
     - 
     - 
     - 1,874 after 6 iterations at the targets; DRT-1231 in iteration 2 with padding
     - 
     - release 1.3 ECO
   * - 2026-12-27, first spill change alone (722fc1f), ``make flow-place`` at 4 threads
     - synthesis, placement
     - -66.2 / -3,383.8
     - +190.8
     - +10.0
     - not routed
     - not routed
     - 17,361 + 23,595
     - list manager and spill fixes
   * - 2026-12-27, park and turns (9cc3512), ``make flow-place``
     - synthesis, placement
     - -223.9 / -79,937.7
     - +154.7
     - +10.1
     - not routed
     - not routed
     - 
     - list manager and spill fixes
   * - 2026-12-27, refill table, ready registered in the bank (d1a5d06)
     - synthesis, placement
     - -2,442.6 / -299,823.8
     - +97.1
     - +10.1
     - not routed
     - not routed
     - 
     - list manager and spill fixes
   * - 2026-12-27, ready copy in the list manager (14b44b0), the build
     - first pass into the detailed route (stopped); rerun from the shift clock stage
     - -115.7 / -13,384.6 placed; +9.5 after the clock stage; -11.5 / -131.1 at global route after repair
     - +216.2 placed
     - +14.9 func, 0.0 shift after the clock stage; +5.0 func, 0.0 shift at global route
     - none
     - 
     - 19,721 + 23,595 at synthesis
     - release 1.3 build
   * - 2026-12-27, the same build from the route stage on, as a trial (flow of 6ffd198)
     - detailed route, then the ECO stages
     - -12.1 / -215.4 at global route after repair
     - 
     - +5.0 func, 0.0 shift at global route
     - none
     - 0 after the detailed route (9,098 s, 22,733 MiB)
     - 
     - release 1.3 build
   * - 2026-12-27, churn fix (6e4ce7f), new build from synthesis
     - global route; detailed route started
     - -190.4 / -10,641.8 placed; +6.1 after the functional clock stage; -7.6 / -27.4 at global route after repair
     - +168.1 placed
     - +14.2 func after the clock stage; +7.3 func, 0.0 shift at global route
     - none
     - 
     - 20,257 + 23,595 at floorplan
     - release 1.3 build
   * - 2026-12-28, refused-refill fixes (5c0e76a), build of record from an empty build folder
     - final database and GDS, with 3 M6 shorts left by the hold ECO route session (the first two runs stopped on DRT-1231); not signed off
     - -125.8 / -21,998.9 placed; +9.2 after the functional clock stage; -46.1 / -1,490.5 at global route after repair; -32.1 routed, +10.0 after 1,138 Vt swaps
     - +208.0 placed
     - +13.4 func, 0.0 shift after the clock stage; +6.1 func, 0.0 shift at global route; -8.0 func, -15.2 shift routed after the Vt swaps, before the hold ECO
     - none
     - 39 after the detailed route (8,366 s, 23,385 MiB), in one band over bank 2's op store SRAM
     - 20,328 + 23,595 at floorplan
     - release 1.3 build
   * - 2026-12-30, the same RTL (5c0e76a), flow of d03e395 (M6 kept at a tenth in the global route, repair rounds after the hold ECO's route session), from an empty build folder
     - final database and GDS, routed clean after the first repair round; sign-off with ``--record``: 27 checks passed, ``rtl`` failed beside ``make checks``
     - -125.8 / -21,998.9 placed; +9.2 after the functional clock stage; -72.8 / -1,014.1 at global route after repair; -71.0 routed, +10.4 after 1,401 Vt swaps; +9.9 at sign-off
     - +208.0 placed
     - +13.4 func, 0.0 shift after the clock stage; +3.2 func, 0.0 shift at global route; +2.0 func, +5.2 shift at FF at sign-off
     - none
     - 2 after the detailed route (5,187 s, 23,724 MiB), 3 after the hold ECO's route session, 0 after the first repair round
     - 20,328 + 23,595 at floorplan
     - release 1.3 build
