Mullite-TSM integration notes
=============================

Mullite-TSM is one hard block, ``mullite_tsm``, placed in the NIC between the
match pipeline to the north and the host interface to the south. It is a strip
of 628.398 x 129.600 um (core 624.078 x 125.280 um with a 2.16-um margin),
routed on M1 to M7, with its supply pins on M7. It runs on two clocks from
the chip clock controller, one from the host interface and one from the test
controller. The behaviour at the ports and registers is specified in
*Mullite-TSM interface*, and the reasons for the sizes in *Mullite-TSM
specification*.

Release 1.2 (the fourth clock design, flow of commit 3060e51) is the
current release. It passes the sign-off command with the release bars, and
on its routed design two clock targets are missed, the ``scan_clk``
insertion in shift and the skew over every clock sink, SRAM clock pins
included. Both are listed under Open items. The views kept under
``handoff/`` and the figures below come from the release's build of
record.

Every view below is built by ``make handoff`` from the final routed database,
and the files kept in the repository under ``handoff/`` name the database and
commit that they came from in their manifest.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block with fill, and its SHA-256
   * - Netlist
     - Verilog of the final database, once in full and once without taps,
       fill, decap and other physical-only cells
   * - Constraints
     - ``func`` and ``shift``, each flattened into one SDC file as the
       sign-off reads it, and the insertion delay of every routed tree
   * - Abstract
     - LEF with the pins on their edges and layers, the M7 supply straps, and
       a blockage over each layer that the block uses
   * - Timing models
     - Liberty at SS, TT and FF, functional mode, each written in a session
       with that corner alone
   * - Parasitics
     - SPEF at SS, TT and FF, extracted with the kit's RC rules
   * - Hold report
     - Hold slack of both modes at every corner, the ten worst paths of each,
       and the hold-buffer share of standard-cell area

The kit has one RC rules file, so the three SPEF files carry the same wires;
they differ only in name. The shift constraints hold the scan flops' SE
pins at 1 rather than the ``scan_en`` port, so OpenSTA passes ``scan_clk``
through the clock gates and times every register in shift; the hold report
lists the number of endpoints that it timed in each mode and corner, the
count that the sign-off gives. The SRAM and register-file views are typical
only, so every timing figure that passes through a macro is an estimate.

Outline and pins
----------------

The block is used in R0. Every layer from M1 to M7 is blocked over the whole
outline in the abstract, so no chip net may route across the block. Signal
pins are on M5 on the north and south edges and on M4 on the west edge; the
east edge has none. Positions are along the edge from the south-west corner of
the die, read from the placed database by ``make handoff`` (the pin map in
the abstract view).

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - North
     - M5
     - ``evt_valid[1:0]``, ``evt_ready[1:0]``, ``evt_data[127:0]``
     - 291.9 to 384.1
   * - North
     - M5
     - ``rel_valid``, ``rel_ready``, ``rel_data[127:0]``
     - 311.1 to 323.6
   * - North
     - M5
     - ``core_clk``, ``ctl_clk``, ``core_rst_n``
     - 313.3, 315.2, 323.7
   * - South
     - M5
     - ``refill_valid``, ``refill_ready``, ``refill_data[127:0]``
     - 301.9 to 314.4
   * - South
     - M5
     - ``spill_valid``, ``spill_ready``, ``spill_data[127:0]``
     - 314.5 to 326.9
   * - South
     - M5
     - ``host_clk``, ``host_rst_n``
     - 314.2, 301.8
   * - West
     - M4
     - ``s_axil_*``, ``ctl_rst_n``
     - 59.3 to 128.7
   * - West
     - M4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_out[7:0]``
     - 59.6 to 70.2
   * - West
     - M4
     - ``scan_in[7:0]``
     - 127.7 to 128.4

The event lane 0 pins lie west of the release port and lane 1 east of it. The
supply pins are 58 ``VDD`` and 58 ``VSS`` straps on M7, 0.544 um wide at a
pitch of 10.8 um, each running the full height of the block, so they can be
reached from either long edge or from the chip's grid above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Pin
   * - ``core_clk``
     - chip clock controller
     - 1.1198 ns (893 MHz)
     - north
   * - ``ctl_clk``
     - chip clock controller, ``core_clk``'s source divided 2:1
     - 2.2396 ns
     - north
   * - ``host_clk``
     - host interface, asynchronous to the others
     - 1.000 ns
     - south
   * - ``scan_clk``
     - test controller, shift only
     - 10.0 ns
     - west

Each clock has its own tree inside the block, rooted at a clock mux near its
pin that selects ``scan_clk`` in scan mode. The table below is the clock
insertion table of ``make handoff`` on the routed database of the release
1.2 build of record (the flow of commit 3060e51, build/flow/final.odb,
extracted parasitics; ``handoff/manifest.txt`` names the database): the
arrival of the late rising edge at the clock pins of the registers and
SRAMs, from the clock pin, with the mode's 5% OCV derates. The SRAM clock
pins are fed early to cover the macros' hold, so the minimum of each row
that has SRAMs is an SRAM pin.

.. list-table:: Insertion delay, min / mean / max (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 202.6 / 271.3 / 298.0
     - 159.5 / 214.3 / 238.3
     - 135.7 / 185.3 / 212.8
   * - ``ctl_clk``
     - 247.5 / 250.3 / 255.2
     - 197.1 / 199.3 / 202.6
     - 170.5 / 172.4 / 174.9
   * - ``host_clk``
     - 147.6 / 189.6 / 211.4
     - 108.5 / 138.3 / 156.6
     - 87.9 / 111.2 / 128.2
   * - ``scan_clk`` (shift)
     - 313.6 / 380.5 / 410.7
     - 255.7 / 314.1 / 343.2
     - 222.3 / 280.6 / 312.1

``make check-clocks`` takes the same sinks for its skew and gives the
figures over the registers alone beside them: the earliest ``core_clk``
register arrives at 239.7 ps at SS, against 202.6 ps for the earliest SRAM
pin here.

The targets of the specification are 350 ps of insertion (420 ps on
``ctl_clk``) and 80 ps of skew over every clock sink of each domain, at SS on
the routed design.
The chip tree should balance each clock to the block's mean arrival, because
the port budgets below count from it.

Skew between core_clk and ctl_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ctl_clk`` come from one source, and paths between them are
timed in both directions as ordinary synchronous paths. The constraints take
both rising edges as leaving their pins at the same time, and every second
``core_clk`` rising edge must coincide with a ``ctl_clk`` rising edge. Any
skew that the chip's clock controller adds between the two pins moves setup
and hold of these paths against each other. If ``ctl_clk`` arrives late by
``s``, the hold slack of ``core_clk`` to ``ctl_clk`` paths and the setup slack
of ``ctl_clk`` to ``core_clk`` paths both fall by ``s``; if it arrives early,
the other two fall. The controller must therefore hold the pin-to-pin skew,
in each direction, below the smaller of the two slacks that it eats.

.. list-table:: Slack of core and control paths, functional mode (ps)
   :header-rows: 1

   * - Launch to capture
     - Check
     - SS
     - TT
     - FF
   * - ``core_clk`` to ``ctl_clk``
     - hold
     - 69.0
     - 43.0
     - 28.6
   * - ``ctl_clk`` to ``core_clk``
     - setup
     - 351.4
     - 556.0
     - 673.1
   * - ``ctl_clk`` to ``core_clk``
     - hold
     - 47.1
     - 25.6
     - 8.7
   * - ``core_clk`` to ``ctl_clk``
     - setup
     - 390.4
     - 588.6
     - 690.9

These figures are in the hold report of ``make handoff`` on the same
database. The first two rows bound a late ``ctl_clk``, the last two an early
one. The smallest, 8.7 ps of ``ctl_clk`` to ``core_clk`` hold at FF, bounds
an early ``ctl_clk``, and 28.6 ps of ``core_clk`` to ``ctl_clk`` hold at FF
bounds a late one; the chip's clock controller must hold the pin-to-pin skew
between the two clocks under 8.7 ps with ``ctl_clk`` early and under
28.6 ps with it late, on top of the constraints' 10-ps hold uncertainty,
which these slacks already include. Release 1.1 allowed 7.3 and 22.8 ps,
release 1.0 8.8 and 48.4 ps.

Port budgets
------------

Every port is registered next to its pin. The budget is the input or output
delay that the block's constraints give the outside, counted from the mean
arrival of the port's clock at the block's registers. The neighbour owns that
part of the cycle and the block owns the rest. Minimum delays are 0, so the
outside must hold its data until the clock edge has reached the block's
registers (at their mean arrival). Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L`` and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (input and output delay)
     - Owner of the outside part
     - Left inside
   * - ``evt_*``, ``rel_*``
     - ``core_clk``
     - 500 ps
     - match pipeline, the abutting neighbour
     - about 590 ps
   * - ``spill_*``, ``refill_*``
     - ``host_clk``
     - 450 ps
     - host interface
     - about 520 ps
   * - ``s_axil_*``
     - ``ctl_clk``
     - 1,200 ps
     - chip fabric, across the die
     - about 970 ps
   * - ``scan_*``, and every port in shift
     - ``scan_clk``
     - 5,000 ps
     - test controller
     - the rest of 10 ns

The resets have no budget of their own. Each is asynchronous at its pin and
passes a two-flop synchronizer, with a 1,000-ps bound on the wire to the
first stage.

The flattened constraints source the sign-off command's SDC helper, which
takes as the reference of each port delay the register whose clock arrives
nearest the clock's mean. The insertion table names that register for each
clock and corner, so a chip flow without the helper can give the same
reference pin.

Resets
------

``core_rst_n``, ``ctl_rst_n`` and ``host_rst_n`` are active low, asynchronous
at their pins, and may be asserted and released in any order and at any time.
Each must be held low for at least 72 ns (64 ``core_clk``, 32 ``ctl_clk`` or
72 ``host_clk`` cycles), which covers a reset passing its own synchronizer,
the other side's synchronizer of the host FIFOs, and both sides of the FIFOs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it clears
     - Ports held off
   * - ``core_rst_n``
     - 72 ns
     - All counters and operations, the host FIFOs in both directions; the
       settings are kept
     - ``evt_ready`` low until the banks have cleared their rows, 261
       ``core_clk`` cycles after ``core_rst_n`` rises (``STATUS`` bit 0, one
       more cycle when its synchronizer resolves late); until then
       ``refill_ready`` may be high and beats wait in the refill FIFO
   * - ``ctl_rst_n``
     - 72 ns
     - The settings and any AXI4-Lite transfer in progress
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready`` low during
       the reset
   * - ``host_rst_n``
     - 72 ns
     - The host FIFOs in both directions; the core keeps its state
     - ``spill_valid`` and ``refill_ready`` low during the reset

A reset takes effect two to three cycles of its clock after the pin falls (two
to three ``core_clk`` cycles and then four to five ``host_clk`` cycles for a
core reset seen at the refill port), and a refill beat taken in that window is
dropped. After a core or host reset the block
starts the link again with a marker, as below.

Host rules
----------

The host side of the NIC must follow the protocol of *Mullite-TSM interface*,
section Host streams. The rules that are easiest to get wrong are these:

* Posts only against credits. Each CREDIT beat allows that many more POST
  beats. A POST without a credit is dropped and counted as a protocol error.
* Answers in order. The host serves the spill stream in order and answers in
  the order of the requests, and a MARKER_ECHO goes after every earlier
  answer.
* Markers and epochs. At a MARKER the host sets its credits to zero and
  answers MARKER_ECHO with the same epoch. The block drops every refill beat
  until that echo. A kind-1 marker (core reset) means every spilled region is
  lost, the newest spill sequence is forgotten and the post count restarts at
  zero. A kind-0 marker (host reset) carries the number of POST beats taken
  against a credit, modulo 65,536, and the host sends again, first and in
  order, every post after that number. For example, with 40 posts sent and a
  marker that says 37, posts 38 to 40 are sent again.
* Spill sequences. A spill is new when its sequence is 1 to 32,767 ahead of
  the newest one applied (modulo 65,536), or when none has been applied since
  the last kind-1 marker; its descriptors are merged into the counter's region
  by threshold, each behind every descriptor of equal or lower threshold
  already there. Any other spill is a replay and its descriptors are dropped. Every spill
  gets a SPILL_ACK, a replay too.
* Refill confirmation. A REFILL_REQUEST is answered with a header and up to
  the wanted number of descriptors from the front of the region, and nothing
  is removed. Descriptors are removed only at REFILL_CONFIRM, and only if its
  position equals the region's front. Every confirm gets a CONFIRM_ACK, so a
  replayed confirm does no harm.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - Length
     - 2,856 to 2,857 flops per chain, on the placed database
   * - Lockup latches
     - 2, where chains 0 and 7 change clock tree
   * - Shift
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at up to 100 MHz
   * - Functional
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``scan_in`` held at 0

The chains run through all three functional trees, which take ``scan_clk``
through their clock muxes in scan mode. The ASAP7 scan flop has an inverted
output only, so a chain inverts its data at every flop; the test patterns
must allow for this. No chain ends on a synchronizer's first stage. The
functional constraints assume ``scan_in`` low, so the chip must hold it low
outside test.

Power and IR drop
-----------------

The block has one supply, ``VDD`` and ``VSS``, with M1 and M2 rails, M5 and
M6 straps and the M7 straps that form its pins. The release sign-off run of
the routed database of release 1.0 (flow of commit 15e0449) reads 214.1 mW
at TT on the bench's workload: 176.1 mW in the macros (from the estimates
below), 18.2 mW in the clock trees, 16.7 mW in the registers and 5.5 mW of
leakage; the activity comes from a simulation without cell delays, so
glitch power is left out. Its static IR drop, with ideal supplies at the
174 M7 pin shapes of each rail, is 1.15% on VDD (8.07 mV, at the spill FIFO
macro at 305.0, 70.0 um) and 1.39% on VSS (9.76 mV, at a macro clock buffer
at 310.8, 50.2 um). The specification allows
3% of static drop per rail inside the block, counted from the M7 pins, so the
chip's own drop to those pins is budgeted apart from it. The IR analysis uses
3 mW per 256x128 macro, 2 mW per 256x64, and 1 mW per 256x32 or two-clock
macro; these are estimates.

The list manager's wait on a full fire queue (releases 1.0 to 1.2)
------------------------------------------------------------------

Releases 1.0, 1.1 and 1.2 can hang with operations owed. Each bank's
8-slot fire queue keeps one slot spare for a bank command beyond the ops in
flight. A release walk's closing re-arm can take that slot, and a bank
command offered before the list manager serves the bank's fires then waits
for ``command_ready`` for good, because only the list manager at idle frees
the queue. Two commands reach that state (*Mullite-TSM design review*,
CR-24):

- the command of a CONFIRM_ACK for a counter of that bank, taken at idle
  ahead of the fires already queued;
- after a refill request is handed back for want of an in-flight table
  slot, the lock of a post, merge or spill for that bank while another
  refill request sits at the head of its queue.

What it takes is a bank whose fire queue fills while the list manager is
busy, most often because ``rel_ready`` is held low during a walk, and a
refill, confirm or post for a counter of the same bank at that moment.
When it happens ``rel_valid`` stays low although releases are owed, and
``evt_ready`` falls at the next event for that bank and stays low. Nothing
but ``core_rst_n`` recovers the block, and a core reset discards every
counter and operation, so the host must post them again.

A system on those releases can make the hang rarer and can recover from
it, but cannot rule it out. Keeping ``rel_ready`` high, and answering
refill requests and confirms promptly, keeps the fire queues short. A
watchdog that sees ``evt_ready`` low for a bank's events, or ``rel_valid``
low while the system's own count of owed releases is above zero, for
longer than the longest walk that its lists allow, can then assert
``core_rst_n`` and post the operations again.

The same releases have further faults of the list manager (design review
CR-26 to CR-29): fire queues that hold only refill requests can hang the
block while the host holds its answers, spills that a link loss left unsent
can go out newest first, so that the host drops an older one as a replay and
its operations are lost, and the store can fill with spilled parts so that
no credit comes again. A host that answers promptly, and keeps fewer lists
than the store holds entries, makes these unlikely.

The RTL after release 1.2 fixes these faults and CR-24. A bank command that
its bank refuses is withdrawn, and each bank keeps its refill requests in a
table of their own, so its fire queue holds only fires and always drains
(*Mullite-TSM specification*, sections Fire queue and admission and Refill
requests). The limit that remains for the host (specification, section
Known limits) is that credits stop while every store entry outside the 64-entry refill pool holds an
operation within ``REFILL_WATERMARK`` of its counter and no refill waits,
and they come again when an event releases one of those operations. It is a
pause while events go on, but it does not end if the system's events depend
on posts that wait for those credits. The host avoids it by keeping
``REFILL_WATERMARK`` small, so that few operations are that near their
counters at once, and by keeping the operations within that distance well
below the 960 entries outside the refill pool.

The same RTL changes the host protocol for the next release: SPILL_BEGIN
bit 32 (behind) marks a spill of the operations behind a counter's spilled
part, which the host merges into the region by threshold instead of putting
it in front (*Mullite-TSM interface*, What the host must do). A host written
for release 1.2 puts every spill in front, which is right only while that
bit is clear. No hand-off view of that RTL exists.

Open items
----------

* ``scan_clk`` in shift reaches 410.7 ps of insertion at SS on the release
  1.2 build of record, against the specification's 350 ps. Four designs of
  the tree have missed the insertion from the west-edge scan pin, 585 um
  from the far tap, and it stands in the pending list with its figure. On
  release 1.1 ``core_clk`` also missed its insertion (383.1 ps) and the
  macro clock leads left their windows at FF; on the release 1.2 build
  both are met.
* The skew over every clock sink misses 80 ps on release 1.2: 95.4 ps on
  ``core_clk`` and to ``ctl_clk`` at SS, and 97.1 ps at SS and 89.8 ps at
  FF on ``scan_clk`` in shift. The SRAM clock pins are fed early for the
  macros' hold and arrive 37 to 41 ps ahead of the earliest register at
  SS. Over the registers alone the skew is 58.3 ps and 56.4 ps. The miss
  stands in the pending list with its figure.
* The routed database's last repairs are an ECO by Vt swaps (380 cells for
  setup in the functional mode, 129 for hold on scan-only cells in shift)
  and a buffer ECO that adds 33 and 41 hold buffers; no clock net needed a
  split for slew at TT (53.4 ps at worst).
* Capture with ``scan_en`` low in scan mode is not a constrained mode; only
  shift is timed.
* The abstract blocks every layer over the whole outline, so feedthroughs
  over the block are not possible.
