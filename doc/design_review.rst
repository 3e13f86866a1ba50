Mullite-TSM design review
=========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
finding below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. The first series (DR-1 to DR-12)
came from the first review of the plan; the second series (SR-1 to SR-6) from
a second review of the plan and the requirements; the IM rows from the
bring-up of the RTL, the bench and the flow; the CR rows from a review of the
first routed design and of the later releases; the MC rows from the protocol
model checks.

Bench runs are named by their ``+test`` argument (the run list of the
testbench); the part of a run that covers a row is given in brackets.

First series
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Counter 5 holds 10; +1 issues in cycle 0 and +1 in cycle 2. The second
       reads 10 from the macro and compares only with S3, so both write 11.
       Rows X, Y, X fail the same way.
     - serious
     - S1 compares the row with S2, S3 and the history H1; S2 takes the
       youngest match among S3, H1 and H2.
     - pipeline model check; bench ``pipeline`` (row gaps of 1 to 6, X Y X)
   * - DR-2
     - An append to counter 9 waits at the head of the refill FIFO for a busy
       bit that only refill data behind it clears; with the store full, an
       append waits for entries that only an acknowledgement behind it frees.
     - serious
     - Posts only against credits, each backed by a post-queue slot and a
       store entry; every refill beat is taken at once.
     - message model check; bench ``store`` (full store)
   * - DR-3
     - Spill level 32, 33 entries free, counter 300 needs 40 back: nothing
       spills and the counter never releases. A counter with 500 resident and
       600 spilled operations needs more than the store.
     - serious
     - 64-entry refill pool, chunks of at most 32 from the front, release up to
       the marker, spills of other counters when a chunk can't be reserved.
     - message model check; bench ``store`` (spill level edge) and
       ``refill_pool`` (spilled part longer than the store)
   * - DR-4
     - Counter 77 has 10 descriptors in host memory, takes 3 appends and is
       chosen again; the new spill overwrites the old region.
     - serious
     - A spill is put in front of the region, never over it, and the victim
       selector skips counters with a spill or refill in flight.
     - message model check; bench ``store`` (spill, append, spill)
   * - DR-5
     - Two banks hit every cycle with new rows give one event per cycle.
     - serious
     - Two copies of each bank macro and a copy table; each bank reads and
       writes every cycle (SR-1).
     - bench ``two_banks`` (``events_per_cycle_two_banks``) and ``workload``
   * - DR-6
     - Lane 0 bursts on bank 5 and lane 1's next event is also for bank 5;
       with lane 0 always first, lane 1 waits for the whole burst.
     - minor
     - After a collision the lane that lost goes first.
     - bench ``pipeline`` (lane fairness)
   * - DR-7
     - A threshold of 0x9000_0000 at value 0x10 reads as a negative distance;
       95 less 0xFFFF_FF00 wraps to 351.
     - serious
     - Unsigned distance, fire when the increment is at least the distance,
       clamp at zero, saturating value.
     - bench ``pipeline`` (table of wide values)
   * - DR-8
     - An append of 150 to counter 33 is about to link after its first entry
       when +20 fires the counter and frees that entry.
     - serious
     - The list lock (fire pending): every list operation takes it first, and
       a post that finds it set is retried after the walk.
     - message model check; bench ``pipeline`` (append and fire)
   * - DR-9
     - A host reset alone during a refill loses its beats and strands the
       reserved entries; a core reset alone makes beat 6 read as a header, and
       a post in the first cycle after it finds no free list.
     - serious
     - Typed beats, markers with a 16-bit epoch and drop until the echo,
       replay of what was not answered, the refill FIFO read held until the
       free list is built.
     - message model check; bench ``host_reset``, ``core_reset`` and
       ``reset_sweep``
   * - DR-10
     - The append after tag 65,535 takes tag 0 and would sort first.
     - minor
     - Order never depends on comparing tags.
     - message model check (narrow tag)
   * - DR-11
     - Eight 43-um slices, the op store and four FIFO macros side by side come
       to 480 to 500 um against a 475-um core.
     - serious
     - 38-um slices with 13-um channels, copies stacked two high, FIFO macros
       two high in two columns, and a width budget.
     - first floorplan; floorplan check in CI
   * - DR-12
     - ``scan_clk`` from the west pin to the centre muxes and down the
       functional tree takes 395 to 495 ps.
     - serious
     - 90 ps of trunk on M7, 20 ps of mux, 230 ps of tree.
     - first clock tree run; insertion script in both modes (not run yet)

Second series
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With single-port banks and a 4-entry write-back buffer, two fixed banks
       with new rows give 1.0 event per cycle, and a uniform stream about
       1.97, against 2.0.
     - serious
     - Two copies of each bank macro (16 more macros) and a copy table per
       bank; the floorplan is sized for 40 macros.
     - bench ``workload`` and ``two_banks``
   * - SR-2
     - 20 counters each hold 48 spilled and 48 newer resident operations; two
       refills of 32 empty the pool; a third counter reaches a spilled
       threshold and no victim exists, since every list has a spilled part.
     - serious
     - Prefix spills: every operation ahead of a counter's marker can go back
       to host memory, so refilled entries can always be given back.
     - message model check; bench ``refill_pool``
   * - SR-3
     - A host reset clears the refill FIFO holding operations 0 to 31 of a
       counter whose host front has already moved to 32; the replay fetches
       32 to 39.
     - serious
     - The host moves its front only on REFILL_CONFIRM with the chunk's
       position, sent after the merge and repeated until acknowledged.
     - message model check; bench ``host_reset`` (mid refill)
   * - SR-4
     - Tags 0 to 39 at one threshold are spilled; the second chunk (32 to 39)
       is merged ahead of the first as the spilled entry that is always older.
     - serious
     - The marker stays behind the last merged entry, so each chunk is merged
       at the marker, behind the one before.
     - message model check; bench ``store`` (equal thresholds)
   * - SR-5
     - A host reset clears all eight credits in the spill FIFO and nothing can
       be posted again; a one-bit epoch repeats after two resets.
     - serious
     - After every reset a marker with a 16-bit epoch, drop until its echo;
       the host zeroes credits at the marker and the block grants again.
     - message model check; bench ``host_reset`` (credits) and
       ``core_reset``
   * - SR-6
     - ``rel_ready`` low, bank 0 fires more counters than the list manager
       holds; a request waiting in S3 stops the bank, and the walk's closing
       re-arm cannot pass it.
     - serious
     - An 8-entry fire queue per bank and admission that keeps a slot for
       every op in the pipeline and one for a command.
     - pipeline model check; bench ``pipeline`` (release backlog)

Implementation findings
-----------------------

Faults found while the RTL, the bench and the flow were brought up, after
both reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IM-1
     - Counter 12 is spilled with sequence 40. Exactly 65,536 spills later
       it is spilled again and the block-wide sequence is 40 again; a host
       that compares with the counter's last applied sequence drops the new
       spill as a replay, and its operations are lost.
     - serious
     - The host applies a spill only when its sequence is 1 to 32,767 ahead
       of the newest one it has applied (*Mullite-TSM interface*, section
       What the host must do).
     - bench host model; ``host_reset`` and ``reset_sweep`` (replays checked
       against applied spills)
   * - IM-2
     - An SRAM clock pin joined to a register leaf of its tree pulls the
       routed wire round the macro into that leaf: at global route the
       leaf's registers arrive up to 200 ps late, -333.8 ps setup and
       -194.2 ps hold before repair.
     - serious
     - Each macro clock pin gets a buffer of its own beside the pin, fed
       from the net that drives the nearest leaf.
     - flow run records (Clock tree and global route in the flow)
   * - IM-3
     - In shift mode every flop's D pin was timed, so functional paths
       between the three trees, all on ``scan_clk``, asked for 11,658 hold
       repairs that shift does not need.
     - minor
     - The shift constraints switch off the scan flops' D checks, as the
       functional ones switch off SI.
     - sign-off timing in shift mode
   * - IM-4
     - With the FIFO macros on the south edge, the placer put host-side
       FIFO logic and port registers behind the spill and refill macros,
       and the tree builder clustered them with registers in the channel.
       Their routed clock wire went round the FIFO stack: 0.70 ns of clock
       slew, 0.29 ns in one leaf buffer, 142 ps of host port-register skew
       and up to -213 ps of hold in the first full sign-off run.
     - serious
     - The FIFO block stands on a 16.2-um band of rows above the south
       edge, under the spill and refill pins, which holds the port
       registers and the host side of the FIFOs.
     - floorplan check (``make check-floorplan``); sign-off clocks and
       electrical checks

Closure findings
----------------

The first routed design and its sign-off run were read against the
requirements with the kit's Liberty and RC tables, and the clock, scan and
hold plan was revised. Figures of the revised design name the database that
gave them, and the run record *Designed clock distribution* has the detail.
Rows CR-11 to CR-15 come from a reading of the second clock design against
the kit, and CR-16 to CR-23 from a reading of release 1.1's run records and
of the fourth clock design against the measured stages, the kit and the
router's commands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - One tree-builder pass over the whole strip: routed, ``core_clk``
       spreads by 196.5 ps and reaches 560.5 ps at SS, where the clock
       stage estimated 112.8 ps; BUFx24 leaves and clock wires on M4 to M7.
     - serious
     - M6 spine with balanced taps at the centre, quarter and eighth points,
       eight local trees, clock nets on M5 to M7 with double spacing on the
       distribution, estimated on M6 and M5. Since release 1.1 the flow
       builds the local trees itself, with clock nets on M6 and M7 (CR-11
       to CR-15).
     - ``make check-clocks`` at the clock stage and on the routed design.
       Not met: on the routed design of release 1.0 (flow of commit
       15e0449), 428.5 ps insertion and 147.7 ps skew at SS (461.8 and
       184.4 ps at 63e0c72) (pending rows); at 63e0c72 the list manager's
       gated subtree held 327 of the latest 366 registers (run records
       *Clock net repair, spacing-only clock rule and the routed ECO* and
       *Release 1.0 build: sibling clock leaves and a 40-ps slew margin*).
       Met on release 1.2 (flow of 3060e51): 298.0 ps and 58.3 ps at SS
       on the routed design (CR-16, CR-17)
   * - CR-2
     - The scan select at the roots: 314 um of M6 trunk, the select and the
       tree give 400 to 430 ps in shift.
     - serious
     - Scan selects at the eight taps, the ``ctl_clk`` mux in the register
       block and the ``host_clk`` root, fed by one repeated M6 line with the
       spine's splits and delay buffers on the nearer selects.
     - ``scan_clk`` figures in shift. Not met: 671.8 ps insertion and
       194.2 ps skew at SS on the routed design of release 1.0 (702.4 and
       217.1 ps at 63e0c72) (pending rows). Release 1.2, routed:
       410.7 ps and 56.4 ps at SS, skew met (CR-18)
   * - CR-3
     - Chains stitched by position step between leaves and trees at
       random; the tree stage put in 12,038 shift hold buffers.
     - serious
     - Chains ordered after the trees by leaf, latest leaf first, with a
       lockup latch at each of the two changes of tree.
     - shift hold buffers at the clock stage (7,976; 7,767 in the run of
       f760f4a, 7,827 in the release build); ``make sims`` shifts all 8
       chains of the final netlist
   * - CR-4
     - 133 clock gates below a designed spine: gated branches unbalanced,
       and an ICGx1 into 20 fF gives a 134-ps clock slew at TT.
     - serious
     - Every gated net named to the tree builder, so each gate drives a
       buffer tree; gates moved up their tree to the free registers'
       arrival; taps padded to one delay; registers only on leaf nets and
       wide nets cut at their loads, after registers far from their leaf
       move to a nearer sibling leaf. Gates are not resized.
     - skew within ``core_clk``; the sign-off's clock slew check at TT and
       its electrical slew check: both met in the release build (15e0449);
       84.2 ps on 6 ``host_clk`` pins behind one leaf at 63e0c72, 90.0 ps
       at 88f7dd0. Release 1.2 release run: clock-pin slew 53.4 ps at
       TT, ``core_clk`` skew 58.3 ps at SS
   * - CR-5
     - Hold repaired only after detailed routing: 10,249 new cells against
       the repair's 619, and the reroute did not converge.
     - serious
     - Hold repaired at the clock stage in both modes (15 ps margin) and on
       global-route parasitics (10 ps). The clock stage's repair counts its
       cells from the database. The buffer ECO on the routed database
       could not be routed (3.1 million violations in its router's first
       pass), so the chain ends with an ECO by Vt swaps, which moves no
       wire: setup in the functional mode, and shift hold on scan-only
       cells to 12 ps at FF. The scan inputs get 15 ps more hold margin in
       the shift repair on global-route parasitics.
     - the full sign-off runs of the release build (15e0449): hold met in
       both modes at SS, TT and FF (worst +4.5 ps func and +9.2 ps shift
       at FF in the hand-off's hold report; +5.0 and +5.4 ps at 63e0c72,
       -8.2 ps shift at FF at 88f7dd0); hold buffers 4.05% of cell area
       (``make checks``); run records *Repairs after global route, shift
       hold swaps and the jemalloc route* and *Release 1.0 build: sibling
       clock leaves and a 40-ps slew margin*. Release 1.2 release run: hold
       +4.3 ps func and +4.4 ps shift at FF; hold buffers 1.08%; the shift
       margins by kind of step measured against its routed trees
       (``make shift-hold-agreement``, specification section Hold and
       repair)
   * - CR-6
     - About 850 host flops need 1,900 um2 of rows and the band under the
       FIFO block holds 430 um2; ``spill_data`` misses output setup by
       165 ps and host port registers spread 142 ps.
     - serious
     - The band extended under both op store pairs, with the spill and
       refill pins over it.
     - floorplan check; the sign-off's port skew and output setup on the
       spill and refill ports
   * - CR-7
     - The macros need 50 ps of hold at every corner; hung beside the leaf
       their clock leads by 1 to 2 ps and about 6,000 hold buffers follow.
     - serious
     - Each macro clock buffer hung one or more levels above the leaves for
       a designed advance of 90 ps at SS and 45 ps at FF, added back in the
       clock figures.
     - hold at the macro inputs at FF; hold-buffer share
   * - CR-8
     - Detailed routing peaked at 47.6 GB on a 48-GB machine at 12 threads.
     - serious
     - Detailed routing and the ECO rounds pinned at 14 threads (at 8 up
       to release 1.3's trial build: 22,733 MiB in 9,098 s, and the ECO's
       route session 22,414 MiB in 5,411 s; at 12 on the build of record of
       5c0e76a: 23,385 MiB), the router with jemalloc
       preloaded. Met on the build of the second clock design
       (commit eb9ddd1): 20,632 MiB in 3,120 s. Before it: 41,462 MiB at 8 threads with
       jemalloc in the release build (15e0449; 41,394 MiB at dc80cca),
       44,592 MiB with glibc (f760f4a), where 27.3 GB
       of 39 GB resident lay in glibc's per-thread heaps. With jemalloc the
       router falls to 5 to 7 GB between passes; the peak lies inside the
       first pass.
     - peak memory of each stage in the flow log (``/usr/bin/time``); run
       records *Clock net repair, spacing-only clock rule and the routed
       ECO* and *Repairs after global route, shift hold swaps and the
       jemalloc route*
   * - CR-9
     - Synthesis merges registers with equal inputs, so 1,463 RTL registers
       have no partner in the netlist.
     - minor
     - Every register kept out of merging (64 more flops).
     - the sign-off's rtl check: 8 of 8 items on the clock stage's
       database (``signoff run --only equiv,rtl -D stage=cts_func``)
   * - CR-10
     - The committed pictures show only wires.
     - minor
     - Pictures of the cells by unit (``make unit-picture``) and of the
       clock trees by level (``make clock-picture``).
     - the pictures in runs/ and the README
   * - CR-11
     - The scan line cannot bring the far tap to 350 ps: the best
       minimum-width M6 line costs 0.36 ps/um at SS, and through the spine's
       splits the far registers arrive at about 398 ps.
     - serious
     - A straight line east from the west pin (pin level with the line, root
       buffer at the pin, placement buffers removed) on 0.160-um M6 with
       BUFx12f every 146 um; every nearer select on a spur of two BUFx12f
       and M6 wire out and back, its length set by halving at the clock
       stage. Not met: the kit's extraction gives the wide wire the minimum
       width's resistance, so the line costs about 0.30 ps/um bare; see the
       row ``clock_scan_clk_shift`` in signoff/pending.
     - ``make check-clocks`` in shift at the clock stage and on the routed
       design; run record *Second clock design at the clock stage*. Release
       1.1 build (flow of 3e2dbe1), routed: 462.8 ps and 112.1 ps at SS,
       missed by three designs (run record *Release 1.1 build*). Release
       1.2 build, routed: 410.7 ps and 56.4 ps at SS (CR-18)
   * - CR-12
     - Clock gate clones sized like buffers arrive late and slew: an ICGx1
       into 20 fF takes 98.7 ps at SS with 134.6 ps of slew at TT.
     - serious
     - Every gate cloned into leaf clusters of at most 10 registers, each
       clone chosen from the Liberty table at its own load to the delay of
       the reference leaf (BUFx6f at 20 fF) at SS and FF, with at most
       55 ps of slew at TT; no DC types (``flow/clock_local.tcl``).
     - gated and ungated arrivals by tap at the clock stage (run record
       *Second clock design at the clock stage*); the sign-off's clock-pin
       slew at TT. On the routed second design three register pins behind
       two clones and one leaf read up to 67.3 ps at TT in the sign-off;
       the release 1.1 build splits those nets in its routed ECO (4 nets,
       55.2 ps worst after; run record *Release 1.1 build*). Release 1.2
       release run: 53.4 ps at TT with no net split
   * - CR-13
     - A macro driver one stage above the leaves leads by 10 to 17 ps at FF,
       too little for the macros' 50-ps hold.
     - serious
     - Each macro clock pin on a driver of its own fed from the tap buffer,
       beside the branch buffers: 38 to 65 ps of lead at SS and 22 to 45 ps
       at FF on the core tree at the clock stage, listed for every pin by
       the clock stage and ``make check-clocks``.
     - hold at the macro inputs at FF and SS in the sign-off; the lead
       figures of ``make check-clocks``. Release 1.1 build: core leads 25.3
       to 82.1 ps at SS and 8.0 to 63.9 ps at FF, outside the window at FF
       (pending row ``clock_macro_lead``), with hold at every macro input
       met in both modes at every corner. Release 1.2 build: core leads
       17.6 to 49.7 ps at FF, in the window (CR-20)
   * - CR-14
     - Double-width M6 is not a legal width, and at minimum width the
       spine's four stages take about 128 ps at SS.
     - serious
     - 0.160-um M6 at 0.072-um spacing on the two 156-um runs and the scan
       line (rule ``clock_wide``), minimum width with a free track each
       side on the rest; the wide wire's RC taken from one extracted trunk
       (``scripts/wide_wire_rc.tcl``: 11.95 ohm/um and 0.155 fF/um, the
       same resistance as the minimum width, because the kit's extraction
       rules hold one width).
     - the sign-off's routing and DRC checks; the stage delays of the
       spine in the run record *Second clock design at the clock stage*.
       Release 1.1 sign-off run: routing 0 violations, DRC clean. Release
       1.2 takes the spaced minimum-width rule on every distribution net
       (CR-16); its release run is clean too
   * - CR-15
     - The host tree rule named the wrong FIFO clock pins, which left the
       refill FIFOs' write ports without a lead.
     - minor
     - The host tree drives the spill FIFOs' read clocks and the refill
       FIFOs' write clocks, the core tree over the FIFO channel the other
       four, each on a driver of its own. In the second design the host
       tree is short, so its four pins led by only 12 to 16 ps at SS and 3
       to 7 ps at FF; the third design feeds their drivers from the host
       select, 20.2 to 24.7 ps at FF at the clock stage (not routed).
     - hold at every FIFO macro input at FF in both modes in the sign-off:
       met in the release 1.1 sign-off run; the host leads of 2.9 to
       6.8 ps at FF stay in the pending row ``clock_macro_lead``
   * - CR-16
     - The distribution nets were routed as signal nets: the global router
       keeps its clock layers only for clock nets that drive no register
       clock pin, and a clone's CLK counts as one, so 27 of 76 branch nets
       ran mostly on M4 and M5 and the clone and leaf inputs read up to
       172 ps of slew at TT.
     - serious
     - Every clock net above the leaf drivers' outputs routed on M5 to M7
       in a stage of its own after the clock stage (``set_nets_to_route``,
       M2 to M4 given no capacity apart from pin access, the detailed
       router completing them); the later global routes skip nets with
       wires, and the route stage times them on the clock stage's estimate.
     - ``make check-clock-wires`` on the final database of the release 1.2
       build of record (flow of 3060e51): trunks 99.5%, taps 98.7% and
       branches 90.5% of their wire on M5 to M7, at worst 0.86 um a pin
       below M5; routed ``core_clk`` 298.0 ps and 58.3 ps at SS, within
       12.1 ps of the clock stage (run records *Fourth clock design* and
       *Release 1.2 build*)
   * - CR-17
     - The split spine takes 152.4 ps from the pin to the far select, and a
       trunk that carries the selects' spurs about 0.40 ps/um, no better.
     - serious
     - Two lines a side from root buffers at the pin, the far select alone
       on one, the nearer selects on the other by spurs of the trunk's own
       kind; budget restated from release 1.1's stages (about 330 ps and
       60 ps at the clock stage).
     - far select input 123.2 and 122.0 ps at SS at the clock stage, tap
       means within 12.8 ps (24.2 ps with the spine); ``core_clk`` 305.9 ps
       and 48.2 ps at the clock stage, 298.0 ps and 58.3 ps routed (run
       records *Fourth clock design* and *Release 1.2 build*)
   * - CR-18
     - The scan line cannot bring the far tap within 350 ps from the west
       pin: about 175 ps of bare line and 198 ps below the select.
     - serious
     - None beyond the least-delay line; the target stays in the pending
       list with this derivation and its best figure.
     - ``scan_clk`` in shift at SS and FF on the final database (pending
       row ``clock_scan_clk_shift``): 410.7 ps and 56.4 ps at SS routed,
       417.5 ps and 51.5 ps at the clock stage
   * - CR-19
     - The ``core_clk`` and ``ctl_clk`` pins lie inside the ``evt_data``
       pin row, so a rule that keeps every distribution net out of its
       gcells would cut both roots off.
     - serious
     - The root buffers stand in the top rows right below the pins, each
       pin net one short drop; no other distribution net is placed there.
     - the full global route of the release 1.2 build of record with no
       overflow on any layer; the distribution's own route leaves 1 unit on
       M5 on a branch net at x = 189 um, away from the pins (run record
       *Release 1.2 build*)
   * - CR-20
     - The host macro pins led by 2.9 to 6.8 ps at FF from the host tap
       buffer, short of the 10 ps needed.
     - serious
     - The host macro drivers on the host select.
     - host macro leads 20.2 to 24.7 ps at FF at the clock stage and 19.0
       to 23.4 ps routed (``make check-clocks`` on the final database);
       hold at every FIFO input met in the sign-off with ``--record`` and
       with ``--release`` on that database (+4.3 ps func and +4.4 ps shift at FF overall)
   * - CR-21
     - The shift constraints held ``scan_en`` at 1, which reaches the
       clones' test enables, so OpenSTA timed no register behind a clock
       gate in shift; the hand-off read +4.7 ps where the sign-off read
       -4.6 ps.
     - serious
     - The shift constraints hold the scan flops' SE pins instead; every
       stage, ECO and report uses them as they are.
     - the hand-off hold report's shift endpoint count against the
       sign-off's: 28,367 and 28,367 on the release 1.1 database, against
       17,742 with the old constraints; crossings check unchanged
   * - CR-22
     - Setup read -40.9 ps at global route, and 500 Vt swaps after the
       route closed it; the worst paths were not named.
     - minor
     - Setup at global route reported with its worst paths; the faster
       trees lower the clock paths' OCV.
     - the route stage's setup report: -33.0 ps before and +1.9 ps after
       the repair at global route, worst path named; 380 Vt swaps after the
       route for -5.4 ps (run record *Release 1.2 build*)
   * - CR-23
     - Release 1.1 took its stages up to the detailed route from an earlier
       build's folder.
     - minor
     - The build of record of release 1.2 starts from an empty build
       folder.
     - the stage logs of that build, from synthesis in an empty folder
       to GDS, and the sign-off with ``--release`` on its final database:
       SIGNOFF PASS, 29 checks (run record *Release 1.2 build*)
   * - CR-24
     - A bank command can wait for good on a fire queue that a closing
       re-arm has just filled, since only the list manager at idle frees
       it: a CONFIRM_ACK taken at idle ahead of the waiting fires, or the
       lock of a post, merge or spill in the idle cycle after a refill
       hand-back. ``rel_valid`` stays low and ``evt_ready`` falls until a
       core reset (releases 1.0 to 1.2).
     - serious
     - An opening command that its bank refuses is withdrawn, a confirm
       waits in its slot and is sent from idle once its bank has room, and
       merges go only to a bank with room (specification, section List
       engine).
     - bench run ``fire_queues``, case ``full_fire_queue`` (both ways in;
       hangs on release 1.2's RTL); engine model (*Protocol models*,
       counterexample 19)
   * - CR-25
     - The first form of the fix offered a waiting confirm or merge to its
       full bank, withdrew it and offered it again, in turn with refill
       hand-backs, so merges for other banks, which free the table slots
       that the full bank's refill requests need, never ran.
     - serious
     - The idle confirm and the merge choice read the bank's
       ``command_ready``: a full bank holds back only its own confirms and
       merges, and posts while one of its merges waits.
     - bench run ``fire_queues``, case ``merge_beside_full_bank`` (hangs on
       release 1.2's RTL and on the first form; it checks that bank 6's
       merge completes while bank 2 holds eight refill requests, and allows
       a bank 2 request to enter the table first)
   * - CR-26
     - Fire queues that hold only refill requests while every refill slot
       waits on such a bank: each hand-back takes the head request and the
       bank raises it again into the slot just freed, so the queue never
       drains (a hang, also in releases 1.0 to 1.2). The refill offer's
       fixed bank order holds a higher bank's refill request, and the fires
       behind it, for as long as the host holds its answers. A refused
       confirm waits for an idle cycle with no fire at any bank's head.
     - serious, moderate, minor
     - The refill offer goes round robin over the banks, and a confirm
       passed over by a fire launch takes the next idle turn. Refill
       requests leave the fire queue. Each bank marks a raised request in
       a 256-bit table, one bit a row, and offers one at a time on a refill
       port of its own, which the list manager takes only into table room
       (specification, section Refill requests). The fire queue then holds
       only fires, which the engine always serves, so it drains. A first
       form, which parked one request in the list manager, still hung with
       more refilling counters on one bank than its rows and the park
       absorb.
     - bench run ``fire_queues``: ``refill_offer_order`` and
       ``confirm_behind_fires`` fail on release 1.2's RTL and pass;
       ``refill_only_fire_queue`` hangs on release 1.2's RTL and on the
       first form and passes with the refill port; with the refill port
       the sign-off bench passes every run, at 2.0 events per cycle
       (``bench_events_per_cycle``); engine model counterexample 25 (the
       first form, at four counters), and the engine model's liveness
       checks of the refill port at three and four counters
   * - CR-27
     - After a link loss the list manager sent its unacknowledged spills
       in table slot order. A new spill takes the lowest free slot, so once
       an acknowledged spill's slot was reused, a newer spill went out
       first. The host applies it and then takes the older one as a replay
       and drops it, and the block frees that spill's operations at its
       SPILL_ACK, so they are lost.
     - serious
     - Unsent spills are sent oldest sequence first (age back from the
       next sequence).
     - bench run ``spills``, cases ``spill_replay_order`` and
       ``spill_replay_echo_wait`` (each fails on release 1.2's RTL); the
       host model's check that sequences come in order after a marker;
       message model (*Protocol models*)
   * - CR-28
     - A spilled part kept a marker entry in the op store, and a list whose
       head was a marker was never spilled. Spilling a one-operation list
       freed nothing, and operations behind a marker stayed on chip, so
       with one post on each of 1,100 far counters only 960 were taken,
       and posts stopped for good.
     - serious
     - A list that starts with its spilled part holds no store entry for
       it, and the operations behind a spilled part can be spilled; the
       host merges such a spill into its region by threshold (SPILL_BEGIN
       bit behind), while a spill of the part ahead still goes in front.
     - bench run ``spills``, cases ``posts_on_many_counters``,
       ``posts_behind_markers`` and ``posts_behind_one_marker`` (each fails
       on release 1.2's RTL and passes on the fixed RTL); message model
       (*Protocol models*)
   * - CR-29
     - Under a steady stream of fires at other banks, every idle cycle had
       a fire waiting, and the sends, refill offers, reservations, spills,
       merges and posts below the fires never ran: a counter's next
       REFILL_REQUEST after its confirm waited for as long as the stream.
     - moderate
     - After a fire launch that held such work back, the next idle cycle
       goes to that work.
     - bench run ``fire_queues``, case ``confirm_behind_fires``
   * - CR-30
     - With more operations within ``REFILL_WATERMARK`` than the store
       holds, a refill that could not reserve its chunk spilled whatever
       list the victim selector named, and the distances were never
       compared. The refilled list became the next victim, so with no
       event and no post the block spilled and refilled lists of equal
       distance about every 140 cycles for as long as it was left alone.
     - moderate
     - A near list is spilled for such a refill only when its distance is
       larger than that of the refill's counter, which is read from its
       row first, and the room goes to that refill. A refused refill gives
       up that claim and is deferred, and the next waiting one asks for
       room.
     - bench run ``spills``, case ``refill_churn_rest`` (fails on the RTL
       before the fix); messages model (*Protocol models*, counterexamples
       26 to 28)
   * - CR-31
     - The fix of CR-30 left refused refills in their table slots. Three of
       them held every refill slot, so a refill raised later, even for a
       counter whose operations were due, never reached the table and its
       operations stayed in host memory. Deferred refills were also tried
       back to back, each against the list that stood in for the victim the
       try before had locked, so a refill was refused while a farther list
       was on chip.
     - serious
     - A new refill request takes the slot of a refused one, which goes
       back to its bank and asks again at its next event, or at once if it
       has come nearer. No spill starts for ``VICTIM_SETTLE`` cycles after a
       try that ends without one, and none is made for a refill while a
       spill waits for its acknowledgement. The return keeps the row's near
       mark.
     - bench run ``spills``, cases ``refill_table_refused`` and
       ``refill_retry_victim`` (each fails on the RTL before the fix),
       ``refill_claim_late_ack``, ``refill_return_near`` and the displaced
       lists' check of ``refill_churn_rest``

Review of the spill changes
---------------------------

The changes of CR-28 were reviewed from the requirements and the
specification alone, working cases through them step by step.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A merge leaves chunk entries whose threshold equals the next one in
       host memory ahead of the marker entry. A later spill of that part,
       merged by threshold behind equal descriptors, put an older operation
       behind a newer one of the same threshold.
     - serious
     - A spill of the part ahead goes in front of the region, as before;
       only a spill of the operations behind the spilled part is merged,
       and SPILL_BEGIN says which (bit behind).
     - messages model (counterexample 22 without the fix); the host
       model's check that a front spill lies at or below the region's
       first threshold and a behind spill at or above it; no directed
       bench case yet
   * - SR-2
     - A post below a spilled part needs a marker entry as well as its
       own. With the available count at zero it was withdrawn and held the
       post queue while every list on chip was near.
     - serious
     - A credit holds two entries, the second for a possible marker entry,
       so a credited post is always linked at once.
     - messages model (the restated counterexample 9); no directed bench
       case yet
   * - SR-3
     - The reservation of a chunk plus a marker entry fits only one full
       chunk at the available count's floor of 64.
     - minor
     - None needed: a second refill takes a smaller chunk, as it could
       before.
     - none

Review of the refill port
-------------------------

The refill table and port, the fire queue that holds only fires and the
list engine's refill offer were reviewed from the requirements and the
specification alone, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The specification did not say when the port's valid falls after a
       take or how long the list manager ignores a bank it has just
       served. Read one way, an offer copied before the take is taken a
       second time, two slots refill one counter and the chunk is
       released twice.
     - serious (in the text)
     - The specification now states it: the valid clears at the taking
       edge, the port reloads a cycle later, and the list manager ignores
       the bank while its ready is high. The RTL did this already.
     - sign-off bench (fire_queues, refill_pool, spills)
   * - RR-2
     - A spill's lock refused by a bank whose fire queue has no room was
       withdrawn after its victim had left the selector. With no other
       victim and no later write to that row, a refill waiting for its
       reservation waited for good.
     - serious
     - The victim leaves the selector only when its lock is taken (or
       when the spill check finds its counter in the table).
     - no directed bench case; the bench passes with the change
   * - RR-3
     - The bank's ``refill_valid`` and ``refill_ready`` read like the
       host refill stream's ports of the same names.
     - minor
     - Renamed ``refill_request_valid``, ``refill_request_ready`` and
       ``refill_request_counter``.
     - none

Protocol model findings
-----------------------

The message and pipeline models (*Protocol models*, sections Decisions and
Counterexamples) each found the cases below when one rule was left out. Each
fix is a rule of the specification and of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - The host posts a(1) on a credit; a host reset empties the refill FIFO
       before the block takes the POST. The marker exchange restores credits,
       but nothing tells the host that a(1) was lost.
     - serious
     - MARKER carries the count of POST beats taken since the last core reset,
       and the host sends again every post after it.
     - message model check; bench ``host_reset``
   * - MC-2
     - A core reset discards a post, and a host reset before the kind-1 marker
       is echoed turns it into a kind-0 marker, so the host keeps its regions.
     - serious
     - Kind 1 is repeated until a kind-1 marker is echoed.
     - message model check; bench ``core_reset``
   * - MC-3, MC-4
     - A kept marker placed behind a newer post of equal threshold, or a
       chunk merged behind one, releases the newer operation first.
     - serious
     - Chunk entries go ahead of resident entries of equal threshold, and the
       kept marker goes right after the last chunk entry (SR-4).
     - message model check; bench ``store`` (equal thresholds)
   * - MC-5
     - A counter spilled again between its merge and CONFIRM_ACK puts its
       descriptors in host memory twice.
     - serious
     - No victim while a refill is in flight, up to CONFIRM_ACK.
     - message model check; bench ``refill_pool``
   * - MC-6 to MC-13
     - Lost beats at a host reset: a refill request ahead of its spill, a
       repeated confirm or spill applied twice, a marker entry taken from a
       credit's backing, a post ahead of an equal threshold, and a spill,
       confirm or refill reservation not sent again.
     - serious
     - Replays in order (spills before refill requests), position-checked
       confirms, sequence-checked spills, a whole-list spill only with an
       entry outside the credit reserve, posts behind equal thresholds.
     - message model check; bench ``host_reset``
   * - MC-14 to MC-17
     - Without H2, with S1 comparing only with S2, without the issue-time
       copy-table bypass, or with the fire decision outside the forwarded
       record, an event reads stale data or fires twice.
     - serious
     - H1 and H2, S1 compares with S2, S3 and H1, the bypass, fire pending in
       the forwarded record.
     - pipeline model check; bench ``pipeline`` (row gaps)
   * - MC-18
     - A list operation that goes on after its lock finds fire pending set
       clears it while the fire is still queued, and the counter fires twice.
     - serious
     - The operation backs off and is retried after the walk.
     - pipeline model check; bench ``pipeline`` (append and fire)
