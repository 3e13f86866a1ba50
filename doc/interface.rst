Mullite-TSM interface
=====================

This document gives what is seen at the ports and registers of ``mullite_tsm``,
fully enough to verify the block from. The block keeps counters and their
triggered operations: the match pipeline sends counter events, the host posts
operations against counters, and when a counter reaches the threshold of an
operation, that operation leaves on the release port. Lists that do not fit on
chip are spilled to host memory and fetched back when their counter nears them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 893 MHz (1.1198 ns). Events, release, counters, lists, host framing.
   * - ``ctl_clk``
     - in
     - 446.5 MHz, from the same source as ``core_clk``, divided 2:1 and
       edge-aligned with it. AXI4-Lite.
   * - ``host_clk``
     - in
     - 1.0 GHz, asynchronous to the other two. Spill and refill streams.
   * - ``scan_clk``
     - in
     - 100 MHz, scan shift only.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous at the pin, synchronized inside.
   * - ``ctl_rst_n``
     - in
     - Active low, as above.
   * - ``host_rst_n``
     - in
     - Active low, as above.

Every reset must be held low for at least 72 ns. That covers 64 ``core_clk``
cycles, 32 ``ctl_clk`` cycles and 72 ``host_clk`` cycles, which is the longest
that a reset takes to pass its own two-stage synchronizer, reach the other side
of each host FIFO through a second synchronizer and clear both sides. The
resets may be asserted and released in any order and at any time.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every counter and operation on chip is lost: values, lists, the post
       queue, spills and refills in flight. The host FIFOs of both directions
       are cleared. ``evt_ready`` stays low until the banks have cleared
       their 256 rows (261 ``core_clk`` cycles after ``core_rst_n`` rises,
       one more when its synchronizer resolves late), and until then
       ``refill_ready`` may be high and beats wait in the refill FIFO.
       The block then sends a core marker (kind 1) on the spill stream. The
       registers keep their settings.
   * - ``ctl_rst_n``
     - The settings return to their reset values and the AXI4-Lite port drops
       any transfer in progress. Counters, lists and statistics are kept.
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low
       during the reset.
   * - ``host_rst_n``
     - The host FIFOs of both directions are cleared, so every beat in flight
       is lost. The core keeps its state. ``spill_valid`` and ``refill_ready``
       are low during the reset. Afterwards the block sends a host marker
       (kind 0), drops refill beats until the echo, and then replays what was
       not answered.

A reset takes effect once it has passed its synchronizer, two to three cycles
of the clock concerned (two to three ``core_clk`` cycles and then four to five
``host_clk`` cycles for a core reset seen at the refill port). A beat taken by
the refill port in that window is dropped, and the marker that follows the
reset covers it. Spill beats can still leave in the window of a core reset,
ahead of the kind-1 MARKER, and the host drops them with everything else at
that marker. No port accepts a transfer while
the logic behind it is in reset:
``evt_ready`` is low while the core is in reset or clearing, ``refill_ready``
is low while either the host side or the core side of the refill FIFOs is in
reset, and the AXI4-Lite ready outputs are low while ``ctl_rst_n`` is
asserted.

Event port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``evt_valid``
     - in
     - 2
     - One bit per lane.
   * - ``evt_ready``
     - out
     - 2
     - One bit per lane.
   * - ``evt_data``
     - in
     - 128
     - Lane 0 in bits 63:0, lane 1 in bits 127:64.

Each lane is a valid/ready port clocked by ``core_clk``. An event is taken when
``evt_valid`` and ``evt_ready`` of its lane are both high at a rising edge.
Each lane may present a new event every cycle.

.. list-table:: Event word (per lane)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - increment
     - Unsigned amount added to the counter.
   * - 42:32
     - counter
     - Counter id, 0 to 2047.
   * - 43
     - failure
     - The event reports a failed transfer. It is counted in
       ``STAT_FAILURE_EVENTS`` and does not change the counter.
   * - 63:44
     - reserved
     - Ignored.

A counter value is unsigned and saturates at 2^32 - 1. An event is applied
exactly once, and events on one counter from one lane are applied in their
order. Events of the two lanes on one counter may be applied in either order,
which gives the same value since adds commute.

Each lane ends at the port in a two-entry register, so ``evt_ready`` comes from
a flop and a lane is held only when its register is full. From there each
event goes to its counter's bank, at most one event per bank per cycle. The
bank of counter ``c`` is ``c[2:0] ^ c[5:3] ^ c[8:6]``. Both lanes move on in
the same cycle whenever their next events name different banks and neither
bank is backed up. When both name one bank, one goes and the other waits a
cycle; the lane that waited goes first at the next collision. Under a burst of
both lanes on one bank the lanes therefore alternate, each at half the bank's
rate of one event per cycle.

Release port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``rel_valid``
     - out
     - 1
   * - ``rel_ready``
     - in
     - 1
   * - ``rel_data``
     - out
     - 128

A released operation is transferred when ``rel_valid`` and ``rel_ready`` are
high at a rising edge of ``core_clk``. ``rel_data`` holds the operation
descriptor below with bits 127:107 zero. Once raised, ``rel_valid`` stays high
and ``rel_data`` stays stable until the transfer.

.. list-table:: Operation descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - threshold
     - Counter value at which the operation is released.
   * - 79:32
     - handle
     - Command handle, opaque to the block.
   * - 95:80
     - tag
     - Arrival number of the operation on its counter, given by the block.
   * - 106:96
     - counter
     - Counter id.

Release rules:

* An operation is released once its counter's value is at or above its
  threshold, and never before.
* Operations of one counter are released in order of threshold and then
  arrival. An operation posted later with an equal threshold is released after
  the earlier one.
* Between counters the order is free.
* A post joins its counter's list when the list engine serves it, which can
  be some cycles after its POST beat is taken: the engine serves fire requests
  first. A release walk that runs in the meantime does not wait for it, so an
  operation is ordered against the other operations of its counter from the
  moment it is linked. An operation posted with a threshold that its counter
  has already reached is released at once after it is linked, unless the
  counter has also reached its spilled part: it is then released in order
  with the refilled operations, after their merge.
* Every operation is released exactly once unless a core reset discards it.
* With a resident list and no contention (``rel_ready`` high, no list
  operation running and no event of the other lane for the same bank ahead
  of it), the first operation that the event reaches leaves at most 10
  ``core_clk`` cycles after the event is taken, and each further operation of
  the same walk leaves three cycles after the one before.
* The tag is the counter's arrival count, starting at 0 after a core reset and
  wrapping at 2^16. Order never depends on comparing tags.

Host streams
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - out, in, out
     - 1, 1, 128
     - Block to host: spills, refill requests and confirms, credits, markers.
   * - ``refill_valid``, ``refill_ready``, ``refill_data``
     - in, out, in
     - 1, 1, 128
     - Host to block: posts, refill answers, acknowledgements, marker echoes.

Both are valid/ready streams on ``host_clk``. Once raised, ``spill_valid``
stays high and ``spill_data`` stays stable until the transfer, as on the
release port. The spill stream gives at most one beat every second
``host_clk`` cycle, because its port register loads only while empty, so that
``spill_ready`` reaches one flop alone. Every beat carries its type in bits
127:124. A message that is longer than one beat is sent as consecutive beats
of one stream, except that on the refill stream the host may put posts and
acknowledgements between the beats of a refill answer. Refill answers are not
interleaved with each other. The block takes every refill beat without waiting
for a later one, so the host can always make progress.

Spill stream beats
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 0x1
     - SPILL_BEGIN
     - counter 10:0, sequence 31:16, behind 32
   * - 0x2
     - SPILL_DESC
     - operation descriptor in bits 106:0
   * - 0x3
     - SPILL_END
     - counter 10:0, count 26:16 (1 to 1024), sequence 47:32
   * - 0x4
     - REFILL_REQUEST
     - counter 10:0, most descriptors wanted 21:16 (1 to 32)
   * - 0x5
     - REFILL_CONFIRM
     - counter 10:0, position 31:16, count 37:32
   * - 0x6
     - CREDIT
     - count 3:0 (1 to 8)
   * - 0x7
     - MARKER
     - epoch 15:0, kind 16 (1: on-chip state lost), posts taken 47:32

Refill stream beats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 0x8
     - POST
     - threshold 31:0, handle 79:32, counter 106:96 (tag bits ignored)
   * - 0x9
     - REFILL_HEADER
     - counter 10:0, count 21:16 (0 to 32), position 47:32, remaining 63:48
       (65,535 when more remain), next threshold 95:64 (any value when none
       remains)
   * - 0xA
     - REFILL_DESC
     - operation descriptor in bits 106:0
   * - 0xB
     - SPILL_ACK
     - counter 10:0, sequence 31:16
   * - 0xC
     - CONFIRM_ACK
     - counter 10:0, position 31:16
   * - 0xD
     - MARKER_ECHO
     - epoch 15:0

Bits not named are zero when sent and ignored when received. A refill beat that
the block does not expect in its state is dropped and counted in
``STAT_PROTOCOL_ERRORS``: an unknown or spill-direction type, a POST with no
credit outstanding, a REFILL_HEADER for a counter with no request in flight,
while another answer is open or with more descriptors than were asked for, a
REFILL_DESC with no answer open, an acknowledgement that matches nothing in
flight, and a MARKER_ECHO while no marker waits for one. Beats dropped while
the block waits for a marker echo are not counted.

What the host must do
~~~~~~~~~~~~~~~~~~~~~

The host keeps one region per counter, an ordered list of descriptors (the
counter's spilled part), with a 16-bit front position. It also keeps the
newest spill sequence it has applied and the number of POST beats it has sent
since the last kind-1 marker. It serves the spill stream in order and sends its
answers in the order of the requests.

* SPILL_BEGIN, SPILL_DESC beats and SPILL_END: the block numbers new spills
  one after another in one sequence for the whole block, from 0 after a core
  reset, and replays a spill with its own number, so
  a spill is new when its sequence is 1 to 32,767 ahead of the newest one
  applied (modulo 65,536), or when none has been applied since the last
  kind-1 marker. A new spill's descriptors are put in front of the region, in
  the order received, or, when the spill has behind set, merged into the
  region by threshold in the order received, each one behind every descriptor
  of equal or lower threshold already there. The front position goes back by
  the count, and the spill's sequence becomes the newest applied. Any other
  spill is a replay, and its descriptors are dropped. In both cases the host answers SPILL_ACK with the
  counter and sequence. A spill cut short by a host reset (no SPILL_END) is
  dropped. Note that comparing with the last sequence of the same counter is
  not enough, because the block-wide sequence can come round to it again
  after 65,536 spills.
* REFILL_REQUEST: the host answers REFILL_HEADER with the first
  ``n = min(wanted, length)`` descriptors, its front position, the number that
  remain after them and the threshold of the first descriptor that remains
  (the first one after the chunk), then ``n``
  REFILL_DESC beats. It removes nothing.
* REFILL_CONFIRM: if the position equals the front, the host removes ``count``
  descriptors from the front and moves the front on by ``count``. It answers
  CONFIRM_ACK in every case, so a repeated confirm is harmless.
* CREDIT: the host may send that many more POST beats.
* MARKER: the host sets its credits to zero. For kind 1 it clears every
  region, forgets the newest sequence and sets its post count to zero. For
  kind 0 the posts-taken field says how many of its POST beats the block has
  taken against a credit since the core reset (modulo 65,536; it is 0 in a
  kind-1 marker), so the beats sent after that many were lost in the
  host FIFOs. The host sends those posts again, in their first order and
  ahead of new posts, as credits arrive, and sets its post count back to the
  posts-taken field. It answers MARKER_ECHO with the same epoch after all its
  earlier answers.

What the block does
~~~~~~~~~~~~~~~~~~~

* The block grants one credit for each free slot of its 8-slot post queue, but
  credits never take the available count below 64. The available count is
  ``FREE_ENTRIES`` less the chunks reserved for refills, each with one entry
  more for a marker, and two entries held for each granted credit and queued
  post, the second for a marker. A POST is therefore always taken at once. The operation gets the counter's next tag and joins its list behind
  every operation with a lower or equal threshold.
* When the available count falls below ``SPILL_LEVEL``, or a refill cannot
  reserve its chunk, the block chooses the least urgent (largest distance to
  its next threshold) of the lists that the victim selector holds
  (``VICTIM_ENTRIES`` / 8 a bank, each learned when its row is written) and
  that have an operation on chip, so spills for the level can stop until rows
  are next written. It spills the operations ahead of the counter's spilled
  part, or the whole list when there is none, or, when the list starts with
  its spilled part, the operations behind it. A counter
  with a refill in flight, from its REFILL_REQUEST up to its CONFIRM_ACK, or
  with a fire pending, is not chosen. A counter whose distance is at or
  below ``REFILL_WATERMARK`` would be fetched back at once, so it is spilled
  only to make room for a refill that cannot reserve its chunk, and only when
  its distance is larger than that of the refill's counter. The room then
  goes to that refill. When no such list is on chip, the refill waits until
  an event releases operations or brings its counter nearer, so with no
  event and no post the block comes to rest. No spill is made for a refill
  while another spill waits for its SPILL_ACK. The block keeps at most three
  refills between the raised request and CONFIRM_ACK. When a fourth counter
  asks and one of the three waits after a refusal, the new request takes its
  place, and that counter asks again at its next event or list operation, or
  at once if it is due or has come nearer since it was refused. When the
  spill level alone calls for a spill and the least urgent list is that
  near, spills for the level pause for 255 cycles. The on-chip copies are
  freed when SPILL_ACK arrives.
* When a spilled counter comes within ``REFILL_WATERMARK`` of its spilled part
  (the distance is at or below the setting), the block reserves a chunk of up
  to ``REFILL_CHUNK`` entries and sends REFILL_REQUEST. It merges the answer
  only when all its beats have arrived, then sends REFILL_CONFIRM, and asks for
  the next chunk of that counter only after CONFIRM_ACK. A changed
  ``REFILL_WATERMARK`` applies to a counter from its next event or list
  operation.
* A chunk may be smaller than ``REFILL_CHUNK`` when the store is nearly
  full.
* After every core or host reset, the block first sends MARKER with an epoch
  one more than the last marker's (the epoch counts on across core resets and
  has no defined start value, so an echo owed from before a reset never
  matches; kind 1 is repeated until a kind-1 marker has been echoed), drops
  refill beats until MARKER_ECHO with that epoch, then grants credits for its
  free post slots, and replays the spills not acknowledged (same sequence),
  oldest sequence first, then the refill requests whose answer had not fully
  arrived (their staged entries are freed first) and the confirms not
  acknowledged, whose order between them is free.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes on one bank in a cycle
     - Both may be taken into their port registers. Towards the bank one goes
       and the other waits one cycle; the lane that waited goes first at the
       next collision.
   * - Both lanes on one counter in a cycle
     - As above; both increments are applied, in either order.
   * - A post and a fire on one counter
     - The list engine serves one list operation at a time. A post that is
       served before the release walk is released by that walk if the value
       has reached it; otherwise it waits for the next fire. No operation is
       lost or released twice.
   * - A refill and a post on one counter
     - The post joins the resident list behind the spilled part when its
       threshold is equal or higher, or when the counter has reached the
       spilled part, so after the merge it follows every older operation of
       equal threshold.
   * - A spill and a release on one counter
     - Never at once: a counter with a fire pending is not chosen as a victim,
       and a spilled part waits in host memory until the counter nears it.
   * - AXI4-Lite read and write of one register in the same cycle
     - The write channel is served first; the read returns the new value.
   * - A statistics read while the statistic counts
     - The read returns the count at the ``ctl_clk`` edge that accepts the
       read address. Counts are exact (no event lost between reads).
   * - Statistics clear while counting
     - Counts taken in the cycle of the clear are lost; later ones count.
   * - A statistics read and a ``STAT_CLEAR`` in the same cycle
     - The read may return the count before or after the clear.

Registers
---------

The AXI4-Lite slave has 32-bit data and a 12-bit byte address, on
``ctl_clk``. Accesses are word-wide; ``s_axil_wstrb`` must be all ones for a
write to take effect (a partial write to a writable register is ignored and
answered OKAY). Unmapped addresses read as zero and answer SLVERR (``2'b10``);
writes to read-only or unmapped addresses are ignored and answer SLVERR. A
partial write to a read-only or unmapped address answers SLVERR. Bits that a
register's row does not name read as zero and are ignored when written. One
read and one write can be outstanding at a time. Address bits 1:0 are ignored.
A read of ``STAT_CLEAR`` returns zero and answers OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``IDENT``
     - RO
     - 0x4D54_0100
     - Block identifier and version.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0: the core is ready (rows cleared, free list built). Bit 1: the
       host link is up (the last marker is echoed).
   * - 0x008
     - ``FREE_ENTRIES``
     - RO
     - 1024
     - Free op store entries, 0 to 1024, counting the free entries of the
       refill pool and those that back granted credits.
   * - 0x010
     - ``SPILL_LEVEL``
     - RW
     - 96
     - Bits 10:0. Spill when the available count (``FREE_ENTRIES`` less
       refill reservations and the entries held for credits and queued posts,
       as under What the block does) is below this value.
   * - 0x014
     - ``REFILL_WATERMARK``
     - RW
     - 256
     - Bits 31:0. Distance at or below which a spilled part is fetched back.
   * - 0x018
     - ``REFILL_CHUNK``
     - RW
     - 32
     - Bits 5:0, 1 to 32; 0 and values above 32 are taken as 32, and the
       field reads back as written.
   * - 0x020
     - ``STAT_EVENTS``
     - RO
     - 0
     - Events taken that were not failures.
   * - 0x024
     - ``STAT_FAILURE_EVENTS``
     - RO
     - 0
     - Events taken with the failure bit.
   * - 0x028
     - ``STAT_POSTS``
     - RO
     - 0
     - POST beats taken against a credit.
   * - 0x02C
     - ``STAT_RELEASES``
     - RO
     - 0
     - Operations released.
   * - 0x030
     - ``STAT_SPILLS``
     - RO
     - 0
     - Spills sent, replays not counted.
   * - 0x034
     - ``STAT_REFILLS``
     - RO
     - 0
     - Refill chunks merged.
   * - 0x038
     - ``STAT_PROTOCOL_ERRORS``
     - RO
     - 0
     - Refill beats dropped as unexpected.
   * - 0x03C
     - ``STAT_MARKERS``
     - RO
     - 0
     - Markers sent.
   * - 0x040
     - ``STAT_CLEAR``
     - WO
     - n/a
     - Writing bit 0 as 1 clears every statistic.

Statistics are 32 bits, wrap at 2^32, count in the core domain and are reset by
``core_rst_n`` as well as by ``STAT_CLEAR``. Events, failures and releases show
in their statistic within four ``core_clk`` cycles of their transfer at the
port. Posts show when the core takes the beat from the refill FIFO, and
protocol errors then too, or, for answers and acknowledgements, when the list
engine serves the beat. Spills and markers show when the block makes them,
before the beat reaches the port, and refills when the chunk is merged.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - High in shift mode: every functional clock is replaced by ``scan_clk``.
   * - ``scan_en``
     - in
     - 1
     - High in shift mode: flops shift.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs.

In functional operation ``scan_mode`` and ``scan_en`` are low. In the RTL the
scan outputs are tied low; the chains are inserted after synthesis.
