Mullite-TSM specification
=========================

Mullite-TSM is the triggered-operation spill manager of an 800 GbE NIC. The
match pipeline reports counter events, two per ``core_clk`` cycle. The block
adds each increment to its counter, and when a counter reaches the threshold of
a pending operation, that operation leaves on the release port. The host posts
operations against counters. Up to 1,024 operations are held on chip; when the
store runs low, the least urgent lists are spilled to host memory, and they are
fetched back when their counter comes close to them.

The block is one flat level, ``mullite_tsm``, on ASAP7, closed at 893 MHz. Its
ports and registers are specified in *Mullite-TSM interface*; this document
describes how the block works inside and why it is sized as it is.

Function
--------

An event names a counter (11-bit id), an increment and a failure flag. The
value of a counter is unsigned and saturates at 2^32 - 1. Each counter has a
list of pending operations sorted by threshold and then by arrival. For each
counter the block keeps the *distance*: the count still needed to reach the
first entry of its list. A counter fires when an increment is at least its
distance, and the distance then clamps at zero, so no comparison ever depends
on a signed or wrapped difference.

When a counter fires, the list engine walks its list from the head and
releases every operation whose threshold the value has reached, in order, then
re-arms the counter with the new head. Between counters the order of releases
is free.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Event ingest and crossbar
     - ``tsm_ingest``
     - core
     - Two lane skid registers at the north port, bank steering, collision
       arbitration.
   * - Counter bank, 8 copies
     - ``tsm_counter_bank``
     - core
     - Two copies each of the value macro (256x64) and list macro (256x32), a
       256-bit copy table, the read-modify-write pipeline, a 4-entry event
       queue, an 8-entry fire queue and a 256-bit refill table.
   * - Op store
     - ``tsm_op_store``
     - core
     - Four 256x128 macros holding 1,024 entries.
   * - List manager
     - ``tsm_list_manager``
     - core
     - The list engine: free list, posts, release walks, spills, merges.
   * - Victim selector
     - ``tsm_victim_select``
     - core
     - ``VICTIM_ENTRIES`` flop entries (a multiple of 8; 32 in the block,
       4 per bank), pipelined tournament tree.
   * - Spill and refill engine
     - ``tsm_spill_refill``
     - core
     - Host stream framing, credits, the in-flight table, markers and replay.
   * - Release sequencer
     - ``tsm_release``
     - core
     - Release queue and the port register.
   * - Registers
     - ``tsm_regs``
     - ctl and core
     - AXI4-Lite slave and settings on ``ctl_clk``, statistics counters on
       ``core_clk``.
   * - Host FIFOs, 4 copies
     - ``tsm_host_fifo``
     - core and host
     - 128x64 two-clock macro, Gray pointers, two-stage synchronizers.

SRAMs, clock gates, clock muxes and synchronizers are reached only through
the wrappers ``tsm_sram_*``, ``tsm_clock_gate``, ``tsm_clock_mux`` and
``tsm_sync``.

Counters and the bank pipeline
------------------------------

A counter id has 11 bits. The row is ``id[10:3]`` and the bank is
``id[2:0] ^ id[5:3] ^ id[8:6]``, so that strided ids spread over the banks and
the mapping stays one to one.

.. list-table:: Bank records
   :header-rows: 1

   * - Macro
     - Fields
   * - Value (256x64)
     - value[31:0], distance[31:0]
   * - List (256x32)
     - head[9:0], head valid, behind valid, head is marker, refilling,
       fire pending, next tag[15:0], near watermark

Two copies of each macro
~~~~~~~~~~~~~~~~~~~~~~~~

Every event needs a read and a write of its row, and the kit's macros are
single port. With one copy per bank, a stream that sends new rows of two fixed
banks every cycle would run at one event per cycle, half the required rate,
and even a uniform stream loses a few percent whenever a write-back buffer
fills. Each bank therefore keeps two copies of each macro and a 256-bit flop
table that names, for each row, the copy holding its current record. A read
goes to the current copy; the write of the same cycle goes to the other copy,
and the table then points the row there. A bank reads and writes in every
cycle, so it takes one event per cycle whatever the row pattern, and two lanes
on distinct banks sustain two events per cycle. This costs 16 more macros
(8,427 um2) than a plan with one copy, and the floorplan below is sized for
all 40.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Issue. A command from the list manager goes ahead of an event; it is
       held one cycle in a local register before it issues, so that its copy
       lookup starts from a flop. Both macros of the row's current copy are
       read. The row is compared with the ops in S1, S2 and H1, and the hit
       bits are registered.
   * - S1
     - The macro outputs are registered. The update from a history record
       (H1 or H2), if one is selected, is computed here.
   * - S2
     - The update from S3's result and from the macro data, then a mux of the
       three candidate updates by the registered hit bits (youngest match
       first: S3, then H1 and H2, else the macro data). A command's field
       writes are applied here, and fire and refill detection runs on the
       result.
   * - S3
     - Result register. Both macros of the other copy are written. The fire
       queue, the refill table, the victim update and the command reply.
   * - H1, H2
     - The last two results, kept for forwarding only.

An op issued one, two or three cycles after another on the same row reads the
macro before that write lands, so it must take the other op's result from the
pipeline. The compare happens in S0 and every candidate other than S3 is
computed a cycle ahead, so the only one-cycle loop is the S3 to S2 path: the
32-bit add and distance subtract on S3's result and the final select. A
command's reply leaves the bank one cycle after the command is taken plus the
four stages.

A command that writes the head re-arms the row: the distance becomes
``threshold - value`` (zero if the value is already there), computed with the
current, forwarded value, so an event that arrived during a list walk is never
lost. Fire detection runs on every written row: a row fires when its head is
an operation (head valid, head is marker clear), its distance is zero and
fire pending is clear. It then sets
fire pending and queues a fire request with the counter, the value and the
head. A row that starts with its spilled part asks for a refill when its
distance is at or below ``REFILL_WATERMARK`` and refilling and fire pending
are clear. It then sets refilling and marks the row in the refill table
(section Refill requests).

Fire queue and admission
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has an 8-entry fire queue, and it holds fire requests only. An
event is admitted into S0 only when the queue has a free slot for it, one
for every op already in S0 to S2 and one more for a command (a request
raised in S3 already counts as queued). A firing op therefore never waits in
S3. A bank command is taken only while the queue has one free slot beyond
the ops in S0 to S2, since the command can queue a fire request too (the
re-arm of a closing command). Events wait while a command is offered or
held, so the command keeps the slot that it was taken with.

``command_ready`` leaves the bank from a flop. The flop is loaded from the
next values of the registers that the test reads, so it equals the test on
the present values in every cycle. Those next values depend on the list
manager only through its own registers (the command offer and the ready that
pops the fire queue). We register it because the list manager
reads it across the strip, and the path from a bank's request through the
test into the list manager's idle choice was the longest of ``core_clk`` at
placement.

That spare slot is enough for one command, not for two in a row. A command
that takes it leaves the queue full, and only the list manager frees it, by
taking the bank's fire requests from idle. The commands that close an
operation always find room: a walk's close follows the walk's own take from
that queue, and the close of a post, merge or spill follows its lock, which
needed the slot and queued nothing (a locked row raises nothing), while
events cannot take the spare slot in between. The commands that open an
operation are another matter. A CONFIRM_ACK is taken at idle ahead of the
waiting fires, and the lock of a post, merge or spill can be sent while
fires wait or are still on their way from the bank, so their first command
can reach a bank whose queue a close has just filled. The list manager must
then not wait for ``command_ready``, since nothing else would free the
queue. An opening command that its bank does not take at once is withdrawn:
the list manager returns to idle, where the fire requests are served first,
and starts the operation again later (section List engine).

Refill requests wait in a table of their own (section Refill requests),
and the list manager serves every fire request from idle. A full fire queue
therefore always drains. It cannot fill with requests that wait for table
room while the commands that make that room wait for queue slots, and a
fire never waits behind a refill request. A 4-entry event queue in front of
S0 absorbs the cycles lost to commands and admission, so the lanes keep
running.

The engine model (*Protocol models*, section Engine model) shows such a
case with one bank, a fire queue of two, two table slots and two counters,
A and B of the same bank:

#. A's refill has been merged and its REFILL_CONFIRM is on its way to the
   host. A's head is an operation not yet due, the fire queue is empty and
   nothing is in flight.
#. A post locks B. Before the post's closing re-arm is offered, an event
   for A is admitted, as the admission rule allows with the queue empty.
#. The closing re-arm gives B a head that is already due. The bank takes
   it, since one slot is still free beyond the event in flight.
#. The event reaches A's threshold and queues A's fire request, and the
   re-arm then queues B's. The fire queue is full.
#. The list manager returns to idle with A's fire request waiting. In the
   same cycle the CONFIRM_ACK for A arrives, and a received beat is served
   ahead of a waiting fire.
#. The CONFIRM_ACK offers A's bank command (clear refilling). The bank
   refuses it, since the queue is full and nothing is in flight.
#. The list manager withdraws the command, marks A's slot confirmed and
   returns to idle. It serves the fires of A and B, which frees the queue,
   and sends the confirm once the bank has room.

A list manager that waited in its command state at step 6 would hang: the
bank admits no more events and no operation is released. The model finds
that hang when the withdrawal is left out (counterexample 19), and with it
finds no deadlock and none of the ordering faults that it checks. A design
that parked a refill request in the list manager instead of keeping it in
its bank fails the model's liveness check at four counters (counterexample
25). With the refill port the model passes its safety run and its
liveness checks at three counters and, without spills, at four and five
(*Protocol models*, section Engine model). The model reads a bank's ready
in the idle choice in the same cycle; the RTL's copy a cycle late is not
modelled.

Refill requests
~~~~~~~~~~~~~~~

The refill table has one bit a row. A row's bit is set in S3 when its
update raised a refill request. Refilling stays set until the list manager
clears it, with the command that follows CONFIRM_ACK or with the return of a
refused refill, so a row has at most one request at a time. The return
command raises the refill again only at a distance at or below its threshold
field (and the watermark), one less than the distance at the refusal, and
keeps the row's near mark. The bank offers one waiting row at a time to the list
manager on a port of its own:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``refill_request_valid``
     - bank to list manager
     - A request is offered.
   * - ``refill_request_counter``
     - bank to list manager
     - Counter id of the offered row.
   * - ``refill_request_ready``
     - list manager to bank
     - Takes the offer. It comes from a register and is high for one
       cycle.

The port offers the lowest waiting row after the row taken last, or, when
there is none, the lowest waiting row. For example, with rows 5, 9 and 200
waiting and row 7 taken last, the port offers 9, then 200, then 5. It holds
its offer until the list manager takes it. The row's bit and the port's
valid clear at the edge that takes it, and the port loads its next offer in
the cycle after. The list manager chooses a bank in one cycle and raises its
ready in the next, and it ignores that bank's port in the cycle its ready is
high, so an offer is taken once only. A
request waits in its bank for as long as the list manager's in-flight table
has no refill room (section List engine), for example while the host holds
its answers. It holds no fire queue slot meanwhile, and the bank's fires and
commands go on.

The list lock
~~~~~~~~~~~~~

Fire pending doubles as the lock of a counter's list. The bank sets it when it
queues a fire request. The list manager sets it with its first command before
any other change to a list, and its reply (the row as it stood before the
command) shows whether it was already set; if so, the operation is put back
and retried after the fire queues are served. The closing command of every
list operation clears it. Two list operations on one counter therefore never
overlap, and the head carried by a fire request stays valid until the walk
that serves it.

Operations and the store
------------------------

.. list-table:: Store entry (256x128 rows, entry ``e`` in bank ``e[1:0]``, row ``e[9:2]``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - threshold
   * - 79:32
     - handle
   * - 95:80
     - tag
   * - 106:96
     - counter
   * - 116:107
     - next entry
   * - 117
     - next valid
   * - 118
     - marker

Lists are singly linked and sorted by threshold and then arrival. A new
operation goes behind every entry with a lower or equal threshold, so order
never depends on comparing tags, and a tag that wraps does no harm. Free
entries are linked through the store.

List engine
~~~~~~~~~~~

The list manager is one sequential engine: it runs one list operation at a
time, so two operations never overlap on any counter, and it keeps at most one
bank command in flight, waiting for its reply. The in-flight table of host
transactions (four slots: spills waiting for SPILL_ACK, refills waiting for
their answer, confirms waiting for CONFIRM_ACK) sits in the list manager, the
only unit that reads and writes it; ``tsm_spill_refill`` is the link layer
around it (markers, credits, the post queue, beat parsing and send order).
The table has *refill room* when a slot is free and refills hold fewer than
three, so that one slot is always left for the spills that free entries for
them.

At idle the engine starts the first of these that applies:

#. After a link loss, every slot is marked unsent and a half-received
   answer is made void. Then a beat from the refill stream, and then the
   freeing of a void answer's staged entries.
#. The command of a confirmed slot whose bank has room, once a fire launch
   has passed such a slot over (the confirm turn).
#. A fire request, round robin over the banks, unless the last fire launch
   held back work below it (the host turn).
#. The host stream's sends: unsent spills, oldest sequence first, then
   unsent refill requests and confirms.
#. A refill request from a bank's refill port, when the table has refill
   room.
#. The reservation for a refill waiting for its chunk: the refill that a
   spill was made for (section Spill), else the lowest slot that is not
   deferred, else the lowest slot.
#. The command of a confirmed slot whose bank has room, when no fire
   request is at any bank's head.
#. A spill, when store pressure calls for one.
#. A merge, for a complete slot whose bank has room, the lowest such slot
   first.
#. A post.

Whether a bank has room is read in this choice from a copy of its
``command_ready`` registered in the list manager, a cycle late, because the
bank's own flop lies across the strip. The command state reads the bank's
``command_ready`` itself, so a command chosen on a stale copy is taken or
withdrawn there like any other.

A refill take or a reservation can share its idle cycle with a fire launch,
since neither touches what the other does. The two turns keep a steady
stream of fires at other banks from holding off the rest. After a fire
launch that held back any work below the fires, the next idle cycle goes to
that work, and a confirmed slot that could have gone when a fire launched
goes ahead of the next fire. Such a stream therefore slows the host
stream's work but cannot hold it off.

A CONFIRM_ACK marks its slot confirmed and the engine sends its bank command
(clear refilling) at once; the slot is freed when the bank replies. If the
bank's fire queue has no room, the command is withdrawn and the slot stays
confirmed until its turn in the order above. While complete slots wait and
none of their banks has room, the engine starts no merge and no post in that
idle cycle. A full bank therefore holds back its own confirms and merges,
and posts only while one of its merges waits. The merges for other banks,
which lead to free table slots, go ahead. The lock of a post, merge or spill
that its bank refuses is withdrawn in the same way. Nothing has changed yet,
so the post stays at the head of its queue and the merge's slot stays
complete. A spill's victim leaves the selector only once its lock is taken
(or when the spill check finds its counter in the table), so a withdrawn
spill's victim is offered again, although its row may never be written
again.

Refill requests come from each bank's refill port (section Refill
requests). The engine picks one a cycle ahead from registered copies of the
ports, round robin over the banks starting after the bank last served, and
takes it into a free slot only when the table has refill room. Its
registered ready then pops the request from its bank. With no room the
request stays on offer in its bank.

The store keeps a free count and hands out entries from a never-used range
first and then from the free list, so no rebuild is needed after a reset.

Known limits
^^^^^^^^^^^^

A post is taken only against a credit, and credits come only while the
available count is above 64. When every entry outside the refill pool holds
an operation within ``REFILL_WATERMARK`` of its counter and no refill waits,
no spill is made for the spill level, so no credit comes until an event
releases one of them (*Protocol models*, counterexample 24).

A refill that cannot reserve its chunk, while no list that the victim
selector offers has a larger distance than the refill's counter, waits in its
table slot. Posts then wait as above, until an event releases operations or
brings the refill's counter nearer than a resident list. Refills hold at most
three of the four table slots, so a new refill request displaces a refused
one (section Spill). The displaced list stays in host memory, even once room
is made, until its counter's next event or list operation, and its release
then waits for the refill's round trip.

Posts and credits
~~~~~~~~~~~~~~~~~

The host posts operations over the refill stream, only against credits. The
block grants one credit for each free slot of its 8-slot post queue, and only
while entries outside the refill pool back it: credits never take the
*available* count, free entries less the refill reservations and less two
entries for each granted credit and filled post slot, below 64. The second
entry is for a marker entry that the post may need. Every POST is therefore
taken at once. The list manager then locks the counter, allocates the reserved
entry, gives it the counter's next tag, inserts it and re-arms the counter.

When the list starts with its spilled part, the lock reply gives the spilled
part's first threshold as the value plus the distance. A post below it goes
ahead, and a marker entry is allocated behind it, the second entry that its
credit held. Any other post joins the operations behind the spilled part. Once the distance is zero
the first threshold is no longer known, but the counter's refill is then due,
so the post joins the operations behind and the merge puts it in threshold
order. Such a post is released after that merge rather than at once.

Release walk
~~~~~~~~~~~~

A fire request starts a walk at the head it carries. Each operation whose
threshold is at or below the value is pushed to the release queue and freed.
The walk stops at the first operation above the value or at a marker entry,
and the closing command re-arms the counter with the new head and clears the
lock. A marker entry at which the walk stops is freed with the released
operations, and the list is left headed by its spilled part.

Event to release for a resident list, with ``rel_ready`` high, the list
manager idle and no event of the other lane for the same bank ahead of it,
counted in ``core_clk`` cycles from the edge that takes the event at the port:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - Lane register at the event port
   * - 2
     - Bank event queue row, which is the bank's input register
   * - 3 to 5
     - Bank S0, S1 and S2; the fire is found in S2
   * - 6
     - Fire request register (S3); the list manager takes it
   * - 7
     - Op store request register, read of the head issued
   * - 8
     - Store macro read
   * - 9
     - Store output registered, threshold compared, pushed to the release
       queue
   * - 10
     - Release port register

That is 10 cycles, exactly the limit. The event queue is not bypassed into S0
and the op store registers its request, because the crossbar with the copy
table lookup, and the list manager's choice with the macro address, each take
more than a cycle at the slow corner. The testbench measures this figure.

Spill
~~~~~

A spill starts when the available count (section Posts and credits) falls
below ``SPILL_LEVEL``, or when a refill cannot reserve its chunk. The victim
selector names the resident list with the largest distance among the lists
that it holds (section Victim selector) that have an operation on chip and
are neither locked nor refilling, so spills for the level can stop until rows
are next written. The list manager locks the victim and checks that no spill
or refill of it is in flight. It serves spills and merges ahead of posts, so
a steady stream of posts cannot hold off the spills that make room for it.

A list within ``REFILL_WATERMARK`` of its threshold would be fetched straight
back, and spilling it again and again would stop the store from draining, so
the bank marks such a row in the list macro's last bit (near watermark). When
the spill level alone calls for a spill and the victim is near, spills for the
level pause for 255 cycles. A near list is spilled only to make room for a
refill that cannot reserve its chunk, and only when its distance is larger
than the distance of the refill's own counter. The list manager reads that
distance from the refill counter's row, with a command that writes nothing,
before it locks the victim.

The room that such a spill makes goes to the refill it was made for: while
that refill waits, the next reservation is its own. One spill frees enough
for a reservation, so no spill is made for a refill while another spill waits
for its SPILL_ACK; a second try before the acknowledgement could drop the
claim and let the spilled counter's own refill take the room. A refill that
is refused a near victim gives up that claim and is deferred, so the next
waiting refill asks for room instead. Deferred refills ask again 255 cycles
after the last refusal, or once they leave the waiting state, and each try
reads two rows and sends nothing to the host. Every spill for a refill
therefore puts nearer operations on chip in place of farther ones, and with
no event and no post the swaps end and the block comes to rest.

A try locks its victim, which leaves the victim selector, and a refusal
writes the row back. The selector offers the list again only after the bank
pipeline and its tree, so for ``VICTIM_SETTLE`` (16) cycles after a try that
ends without a spill no spill starts. Otherwise the next try would be weighed
against the next list in place of the farther one, and refused wrongly. The
selector checks at elaboration that its tree fits in that time.

Refills hold at most three table slots, and refused ones could hold all
three and keep every later request in its bank. A new refill request
therefore takes the slot of a deferred refill. That refill goes back to its
bank with a command that clears its refilling bit and carries the distance it
was refused at. The bank raises the refill again at once if the counter has
come nearer since or is due, and otherwise when the row is next written. A
refill at distance 0 is never refused, since a list at distance 0 has a fire
pending or a refill raised and is never a victim.

A counter's *spilled part* is what the host holds for it. It sorts as if it
had arrived before every operation that stands behind it on chip, and its
first threshold is the threshold of its first descriptor. A spill sends the
victim's operations ahead of its spilled part (the whole list when it has
none), or, when the list starts with its spilled part, every operation behind
it. They go as SPILL_BEGIN, one SPILL_DESC per operation and SPILL_END with the
count and a 16-bit sequence. The host puts operations from ahead of the
spilled part in front of the counter's region. They lie at or below its first
threshold, and one of equal threshold can only be a chunk entry, which came
from the front of the region. A spill of the operations behind the spilled
part sets behind in SPILL_BEGIN, and the host merges them into the region by
threshold, each behind every descriptor of equal or lower threshold, since
the spilled part sorts ahead of every operation behind it. On chip the spilled
operations are detached and
held until SPILL_ACK, so that a host reset can replay them, and they are freed
at the acknowledgement.

A list that starts with its spilled part needs no store entry for it. The list
row says so (head is marker), its distance measures the way to the spilled
part's first threshold, and its head names the first operation behind the
spilled part, if any (behind valid). A spill of the part ahead therefore
leaves the list headed by the spilled part, re-armed at the new first
threshold, and a spill of the operations behind leaves it with nothing on
chip. Either way a spilled counter holds no entry, so the store cannot fill
with spilled counters, and every operation on chip can be spilled.

A *marker entry* stands for the spilled part only where operations come ahead
of it: after a merge that leaves descriptors in host memory, and after a post
below the spilled part's first threshold. It is one store entry that carries
the first threshold and sorts as if it had arrived before every entry behind
it. A spill of the part ahead frees it, and so does a release walk that stops
at it.

Refill and merge
~~~~~~~~~~~~~~~~

When the list starts with its spilled part and the distance is at or below
``REFILL_WATERMARK``, the bank sets refilling and asks for a refill. The list
manager reserves ``REFILL_CHUNK`` entries (at most 32) and one more for a
marker entry from the refill pool of 64 entries, which posts never take, and
sends REFILL_REQUEST. If the pool cannot give the chunk, the refill waits in
its table slot, and a spill is started when the victim is not near or is
farther than the refill's counter (section Spill). The host answers with REFILL_HEADER
(count, its front position, the number remaining and the next threshold) and
the descriptors, which it keeps until confirmed.

Each descriptor is written into a reserved entry as it arrives and linked into
a staging chain. Only when the whole chunk is in does the merge start, so a
reset can never leave half a chunk in a list. The merge locks the counter and
puts the chunk in place of the spilled part, merged with the entries behind it
by threshold; on equal thresholds the chunk entry goes first, because the
spilled part sorts ahead of every entry behind it. When operations
remain in host memory, a marker entry (the reserved one, or the marker entry
that was already there) stays with the next threshold behind the last chunk
entry and ahead of later entries of equal threshold. A second chunk is
therefore merged behind the first, never ahead of it. When nothing remains, a
marker entry that was there is freed. The part of a reservation that the
answer does not use goes back at its header, and an unused marker reservation
when the merge closes.

After the merge the block sends REFILL_CONFIRM with the position and count of
the chunk. The host removes the chunk only if its front still equals that
position, and always acknowledges. Once REFILL_REQUEST is sent, refilling
stays set until CONFIRM_ACK, so a counter never asks for its next chunk while
the host may still hold the last one at its front. A replayed request before the confirm gets the same chunk,
and a replayed confirm after it is ignored.

Markers, epochs and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either side of the host FIFOs empties them in both directions. When
the reset ends, the block sends MARKER with a 16-bit epoch one more than the
last marker's before any other beat (the epoch register has no reset, so the
count goes on across core resets and an echo that the host still owed from
before a core reset cannot match), and drops every refill beat until
MARKER_ECHO with that epoch. The host answers in order, so every answer to a
request from before the reset is ahead of the echo and is dropped. At the
marker the host zeroes its credits, and after the echo the block grants
credits for its free post slots again, so no credit is lost or counted twice.
The block then replays the spills not acknowledged (same sequence, which the
host applies once), oldest sequence first, then the refill requests whose
answer was not complete (the staged entries are freed first) and the confirms
not acknowledged, whose order between them is free. A core reset sends the
marker with kind 1, at which the host drops every region.

The marker also carries the number of POST beats that the block has taken
against a credit since the core reset, counted modulo 65,536. A host reset can
empty the refill FIFOs while posts sent on credits are still in them, and
nothing else would tell the host that they were lost. The host compares the
count with the number it has sent and sends the missing posts again, first, on
the new credits. For example, if the host has sent 40 posts and the marker
says 37, posts 38 to 40 are sent again, in that order.

Spill sequences are block-wide and a replay keeps its number, so the host
applies a spill only when its sequence is ahead of the newest one it has
applied. A rule per counter would not do, because after 65,536 spills a new
spill of a counter can carry the same sequence as that counter's last one.

Victim selector
~~~~~~~~~~~~~~~

Each bank sends a victim update for every row it writes: the counter, its
distance and whether it can be spilled. The selector keeps ``VICTIM_ENTRIES /
8`` entries per bank. A present counter has its distance updated or is dropped
when it can no longer be spilled; an absent one takes a free entry or replaces
the entry of smallest distance when its own is larger. A tournament tree,
registered every few levels, gives the entry with the largest distance. Its
answer may be a few cycles old; the list manager's lock and checks make that
harmless. The array size moves the area most and does not change the event
rate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Port edge
     - Notes
   * - ``core_clk``
     - 1.1198 ns
     - chip clock controller
     - north, centre
     - main clock
   * - ``ctl_clk``
     - 2.2396 ns
     - same source, divided 2:1
     - north, centre
     - edge-aligned with ``core_clk``, timed against it both ways
   * - ``host_clk``
     - 1.000 ns
     - host interface
     - south, centre
     - asynchronous, crosses only through the host FIFOs
   * - ``scan_clk``
     - 10.0 ns
     - test controller
     - west
     - shift only

Each functional clock reaches its tree through ``tsm_clock_mux``, which
selects ``scan_clk`` when ``scan_mode`` is high. In the layout the
``core_clk`` mux has eight copies, one at each tap of the clock trunks (see
Clock tree, power and hold). Settings pass from ``ctl_clk``
to ``core_clk`` registers, and statistics back, as ordinary timed paths,
because the two clocks come from one source with aligned edges. The host clock
crosses only through the Gray-coded FIFO pointers and the resets, each signal
synchronized once by two flops.

Scan
----

In ``shift`` mode ``scan_mode`` and ``scan_en`` are high and only ``scan_clk``
runs, through the clock muxes. Eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``) run through all three functional trees. Placement stitches
them by position, and the clock stage orders them again once the trees are
built: each chain covers one eighth of the flops along the strip, takes the
flops of a clock leaf together, and goes from the leaves that arrive latest
to the earliest in 15-ps steps, so that a shift path mostly runs from a later
clock to an earlier one. A chain changes tree at two places in all, each
through a lockup latch, and no chain ends on a synchronizer's first stage
or on the host tree (in ``func`` the last flop still drives ``scan_out``,
which is timed against ``core_clk``).
ASAP7 has no scan flop with a reset pin, which the synchronous resets allow
for; its SDFH flop has an inverted output only, so the chains invert at every
flop. Clock gates take ``scan_en`` as their test enable. The shift
constraints hold the scan flops' SE pins at 1 rather than the ``scan_en``
port: OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so a port held at 1 would leave every register behind a gate
untimed in every stage and report that times the mode.

Floorplan
---------

The outline is a strip of aspect 5:1 between the match pipeline (north) and
the host interface (south). Utilization, standard cells plus macros over the
core area, is 52% at the first full synthesis, and the outline is fixed at RTL
freeze.

.. list-table:: Macros
   :header-rows: 1

   * - Instances
     - Kit macro
     - Size (um)
     - Count
     - Area (um2)
   * - Bank value macros, two copies
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16
     - 11,236
   * - Bank list macros, two copies
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 16
     - 5,618
   * - Op store
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
   * - Host FIFOs
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124

The macros cover 23,595 um2. Their pins are all on one edge (M4), so each pair
faces a shared channel with one macro mirrored, and the registers that drive
them sit in that channel.

From west to east: the register block and the west-edge pins, banks 0 to 3,
the centre, and banks 4 to 7. Each bank is a slice with its value and list
macros facing a channel, copy 0 on the south edge and copy 1 stacked above
it, and its pipeline and victim entries north of them. The centre holds the
op store in two facing pairs, the list manager and release sequencer between
them towards the north, and the spill and refill engine with the FIFO macros
stacked two high in two columns that face one channel. The FIFO block and
both op store pairs stand on a band of rows 16.2 um high above the south
edge, under the spill and refill pins. This band is the host region: it holds
the port registers and the host side of the FIFOs, about 850 flops or
1,900 um2 of rows, so that the ``host_clk`` tree reaches all of them without
crossing a macro (*Mullite-TSM design review*, IM-4 and CR-6). Under the FIFO
block alone the band held about 430 um2. The
event and release ports sit at the north centre and the spill and refill
ports at the south centre. The two event lanes run east and west along the
north band.

.. list-table:: Width budget
   :header-rows: 1

   * - Along the strip
     - Width (um)
   * - Register block and west-edge port registers
     - 10
   * - Eight bank slices (16.72 + 13 + 8.36)
     - 8 x 38 = 304
   * - Op store, two facing pairs with 18-um channels
     - 2 x 51.4 = 103
   * - FIFO columns and their channel
     - 2 x 8.4 + 10 = 27
   * - Halos and margin
     - about 30
   * - Total
     - about 474

Stacking the two copies keeps the width of the plan with one copy; the height
must then hold two 42-um macros, 84 um plus halos. The outline that 52%
utilization gives is wider and taller than this budget, and the spare width
goes to the channels and the logic between slices. The figures of the first
synthesis and the resulting outline are recorded in the runs table.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section. With 17,058 um2 of
standard cells at synthesis and 23,595 um2 of macros, 52% utilization at 5:1
gives the outline below, which is now fixed. Later RTL changes need a reason
from a report, a review or a failing test, and are recorded in the runs
table.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - Core
     - 624.078 x 125.280
     - 78,184
   * - Die (2.16-um margin on each side)
     - 628.398 x 129.600
     - 81,440

Changes after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``tsm_clock_mux`` instantiates ``AO22x2_ASAP7_75t_SL`` in place of
       ``AO22x2_ASAP7_75t_R``, and the layout loads each select with its tap
       buffer alone
     - In release 1.0 the RVT select drove its whole local tree and took
       56 ps at SS on the path to the latest registers (*Mullite-TSM design
       review*, CR-11 to CR-15). The function is unchanged.
   * - The list manager withdraws an opening command that its bank
       refuses, marks a slot confirmed at its CONFIRM_ACK and sends a
       refused confirm from idle once its bank has room, and merges only
       into a bank with room
     - A bank command could wait for good on a fire queue that a closing
       re-arm had filled, since only the list manager at idle frees it
       (*Mullite-TSM design review*, CR-24 and CR-25; sections Fire queue
       and admission and List engine).
   * - A raised refill request waits in its bank's refill table, not in
       the fire queue, and reaches the list manager on a port of its own.
       The list manager takes refill requests round robin over the banks
       and only into table room, and hands none back
     - Fire queues full of refill requests hung the block, and one bank's
       refill requests held back another's and the fires behind them. A
       first fix that parked one request in the list manager still hung
       when more counters of one bank asked for refills than its queue and
       the park could hold (design review, CR-26; sections Refill requests
       and List engine).
   * - A confirm passed over by a fire launch, and the host stream's work
       held back by one, get the next idle turn
     - A steady stream of fires held off confirms and the host stream's
       work (design review, CR-26 and CR-29).
   * - ``command_ready`` of each bank is a register loaded from the next
       values of what it tests, and the idle choice reads a copy of it
       registered in the list manager
     - At placement the path from a bank's request through the ready test
       into the list manager's idle choice was the worst of ``core_clk``
       (-223.9 ps), and with the ready registered in the bank, the path
       from that flop across the strip was (-130.4 ps). Only the idle
       choice sees the ready a cycle late.
   * - A spill's victim leaves the selector when its lock is taken
     - A withdrawn spill lock left its victim out of the selector, and a
       refill could then wait for good (design review, RR-2).
   * - Unsent spills are sent oldest sequence first
     - After a link loss a newer spill could go first, and the host then
       dropped the older one as a replay (design review, CR-27).
   * - A list that starts with its spilled part holds no store entry for
       it; the operations behind a spilled part can be spilled, flagged by
       SPILL_BEGIN's behind bit; a credit holds two entries
     - The store filled with marker entries and with operations behind
       markers, and posts stopped for good (design review, CR-28, SR-1 and
       SR-2).

Clock tree, power and hold
--------------------------

Targets are 80 ps of skew within each domain and between ``core_clk`` and
``ctl_clk``, and 350 ps of insertion (420 ps on ``ctl_clk``), at SS and FF
on the routed design, with ``scan_clk`` held to the same figures in shift.
The flow builds every clock tree itself, from placed cells and nets, so that
each register sees the same stages: no tree builder runs. This is the fourth
clock design. Release 1.0 left the local trees to the tree builder under a
split spine; release 1.1 built every tree but kept the spine, one tap buffer
a select, and routed its branch nets as signal nets, and lost 43 ps of skew
between the clock stage and the routed design (*Mullite-TSM design review*,
CR-11 to CR-23). The scripts are ``flow/clock_trunks.tcl`` (distribution),
``flow/clock_local.tcl`` (local trees), ``flow/clock_balance.tcl`` (trunk
spurs, pads and reports), ``flow/clock_shift.tcl`` (scan clock) and
``flow/clock_route.tcl`` (the distribution's own route), with their settings
in ``flow/clock_config.tcl``.

Distribution
~~~~~~~~~~~~

``core_clk`` enters at the north centre (x = 313.26 um). Four root buffers
(BUFx16f, SLVT like every cell of the trees) stand in the top rows just
below the pin, so that the pin net is one short drop. On each side two lines
of BUFx12f repeaters, about 136 um apart, run along M6 at 8.64 um above the
macro band: the far line carries only the far select (tap 0 in the west, tap
7 in the east, about 273 um from the pin), and the near line carries the
three nearer selects. A select on a line costs that line about a third more
delay per um (the scan line read 0.43 ps/um with its drops against 0.30
bare), which is why the far select has a line of its own. The near line
runs 2.16 um below the far line.

The nearer selects arrive early, so each takes its line through a spur of
the trunk's own kind: a BUFx12f at its drop, which keeps the drop's wire off
the line, and a second at a turn, with M6 wire out and back. The clock stage
sets each spur's length by halving until the select's registers arrive with
the latest tap's (``balance_by_spurs`` in ``flow/clock_procs.tcl``). A select
early by less than about two buffers (45 ps) gets the drop buffer alone. A
delay cell's delay falls to about 0.57 of its SS figure at FF and a repeated
line's to about 0.71, so only a spur of the line's kind tracks the far tap
across corners. Each select (the synthesized ``tsm_clock_mux`` at tap 0 and
seven copies with the same select nets) stands at the centre of its eighth's
sinks and drives only the two tap buffers beside it.

The far line was compared with the split spine of release 1.1 at the clock
stage, on the same placement: the far select's input arrives at 123.2 ps
(west) and 122.0 ps (east) at SS, against 152.4 ps through the spine, and
the eight taps' register means lie within 12.8 ps of each other at SS,
against 24.2 ps with the spine (run record *Fourth clock design*).

M6 takes only the widths of its width table in the technology LEF (0.032,
0.160, 0.288 um and up), and a wider wire needs 0.072 um of spacing. The
kit's extraction rules hold one M6 width, so a 0.160-um wire extracts with
the minimum width's resistance (11.95 ohm/um) and only its spacing shows,
in the capacitance (0.155 fF/um in a dense context, against 0.152 fF/um for
minimum width with a free track on each side); the sign-off extracts it the
same way. The clock stage still marks the trunk lines, their spurs and the
scan line for 0.160-um wire (rule ``clock_wide``), but the distribution
route gives every distribution net minimum width with a free track on each
side (``clock_spaced``): with the wide rule the detailed router took the
spurs and a scan line segment off their M6 guides onto M4 for 60 to 208 um,
and with the spaced rule it kept them on M5 and M6 (run record *Fourth
clock design*).

``ctl_clk`` has its root buffer at its north pin (x = 315.18 um), beside the
``core_clk`` roots, and a line of BUFx12f about every 100 um west along M6 to
the register block, where its select stands. Delay buffers after the select
bring the mean of its registers to within 10 ps of ``core_clk``'s at SS.
``host_clk`` has its root buffer at the south pin and its select at the
centre of the host flops, in the host region.

Distribution route
~~~~~~~~~~~~~~~~~~

Every clock net above the leaf drivers' outputs is routed on M6 and M7
before any signal net: the pin nets, trunk lines, spurs and drops, select outputs,
tap and branch nets, the macro drivers' inputs, the scan line and its spurs,
and the ``ctl_clk`` and ``host_clk`` distribution (``flow/clock_nets.tcl``
finds them by walking from the clock ports). The global router cannot do
this by its clock layer range, because it keeps the clock layers only for
clock nets that drive no register clock pin, and a clock gate clone's CLK
counts as one; in release 1.1 the branch nets that drive clones took M2 to
M5. So the distribution is routed in a stage of its own after the clock
stage (``make flow-clock-route``): only these nets go to the global router
(``set_nets_to_route``), with M2 to M5 given no capacity so that only the via
stacks of pin access land there and the nets run on M6 and M7, the layers
that the clock stage estimates, and the detailed router completes them.
Left free, the global router put every vertical run on M5, whose 19.3
ohm/um against M7's 12.5 slowed the long branch nets by up to 40 ps. The
later global routes skip every net that already has wires (GRT-0241) and
give it no parasitics, so the route stage takes the distribution's
parasitics from the clock stage's estimate, which this stage writes, in
the same SPEF as the global route's own (a SPEF that is read replaces
every net's parasitics of its corner). The cells on the distribution are
held in place and its nets kept from the repairs, since a cell that moves
in an incremental global route has its nets' wires destroyed and routed
again as signal nets. The later detailed routes and ECOs keep those wires. Only the leaf nets, from a leaf
driver or clone to its registers within about 20 um, take the signal layers.
``make check-clock-wires`` counts the routed wire of each class of clock net
by layer.

The ``core_clk`` and ``ctl_clk`` pins enter inside the ``evt_data`` pin row,
and their root buffers stand just below the pin row's gcells, so that each
pin net is one straight drop; no other distribution net runs there.

Local trees
~~~~~~~~~~~

Below each select the tree has a fixed depth of three cells: a tap buffer,
a branch buffer and a leaf driver. The registers of an eighth (and those of
the register block and the host region) are cut along the longer side at the
median into leaf clusters of at most 20 clock pins within 20 um (half
perimeter), 10 pins behind a clock gate, except that a group of fewer than
12 pins is not cut for its span alone. Registers behind a clock gate are
clustered apart from free registers, gate by gate, and by the eighth in
which each register stands, not the gate. A free cluster gets a buffer; a
gated cluster gets a copy of its clock gate with the gate's enable and test
enable. The first cluster of a gate keeps the synthesized instance, so each
RTL gate keeps its name.

Leaf drivers are chosen from the kit's Liberty (``flow/clock_cells.tcl``,
generated by ``scripts/clock_cells.py``) at the cluster's own load, pins and
an estimate of its wire: the buffer or clock gate whose delay at SS and at FF
is nearest that of a BUFx6f at 20 fF (32.9 and 18.9 ps), with clock-pin slew
at TT of at most 55 ps. A gate is never sized like the buffer it replaces:
an ICGx1 into 20 fF takes 98.7 ps at SS, an ICGx5 40.8 ps, so gated clusters
are kept to half the load of free ones. The DC gate types are not used. The
leaves of each tree are then cut into eight parts of equal count (four for
``ctl_clk``), each with a branch buffer at its centre, chosen as the
smallest that drives its load within 25 ps at SS and 45 ps of slew at TT.
Each select drives two tap buffers side by side, each driving the four
branch buffers of one half of its eighth (the first cut of the halving).
One tap buffer across the whole eighth took 67 ps to the far branch with its
net in release 1.1. Equal depth balances the eight local trees; a pad
buffer between a select and its tap buffers takes only a residue of more
than 30 ps at the clock stage.

The clones' enables are timed as data, like every enable of a clock gate.
The sign-off's ``equiv`` and ``rtl`` checks prove clock gates as enables of
the registers behind them, so a clone is seen as the enable of its own
cluster's registers, the same signal as the RTL gate's.

Macro clock pins
~~~~~~~~~~~~~~~~

Each macro clock pin has its own driver beside the pin, fed from the nearer
of the two tap buffers of its eighth, beside the branch buffers, so that it
leads the registers of its eighth by about a branch stage. The host tree
drives the read clocks of the spill FIFOs and the write clocks of the refill
FIFOs; the core tree over the FIFO channel drives their other four pins. The
host tree is short (its registers arrive about 160 ps after the pin at SS),
and from its tap buffer its four drivers led by only 3 to 7 ps at FF in
release 1.1, so they hang on the host select, one stage earlier. The lead
needed at FF is the macros' 50-ps hold and the 10-ps uncertainty, less the
launching flop's clock-to-Q and the wire. The clock stage lists the lead of
every macro pin at SS and FF, and ``make check-clocks`` holds every one to
20 to 100 ps at SS and 10 to 60 ps at FF.

The skew target covers every clock sink, so the lead counts against it. In
each tree that clocks an SRAM the earliest sink is an SRAM clock pin, and
the skew over every sink is the spread of the registers plus the time by
which that pin arrives ahead of the earliest register.
``make check-clocks`` judges skew and insertion over every sink and
reports the figures over the registers alone beside them. From the tap
buffer an SRAM pin would arrive 37 to 41 ps ahead of the earliest register
at SS (release 1.2), more lead than hold needs, so the clock stage holds it
back: once the taps are balanced, each early driver is swapped for the
fastest SLVT buffer (BUFx12f down to BUFx4) that brings its pin to the
latest register of its clock less 72 ps at SS, in two passes, the second
from the measured arrivals. No cell is added. In shift, where
``scan_clk``'s registers arrive later, the shift clock stage steps each
driver that is still earlier than ``scan_clk``'s latest register less 72 ps
to the next slower buffer, and leaves the drivers on the host select's own
net alone, since slowing them would speed the whole host tree. The host
select's scan spur is sized on its registers' mean arrival.

Scan clock
~~~~~~~~~~

``scan_clk`` enters the west edge level with the scan line, 4.32 um below the
far trunk line. Its root buffer stands at the pin, and BUFx12f repeaters
follow at equal steps of about 146 um straight east along 0.160-um M6 to the
far tap's select; each select takes the line by a drop. The nearer selects
(the other taps, ``ctl_clk``'s and ``host_clk``'s) take the line through
spurs of its own kind, set by halving as for the ``core_clk`` trunks. The
spurs take their drops off the line, so the selects left on it arrive
earlier once the spurs are in, and a second round aims every spur at the
latest of those.

Clock budget
~~~~~~~~~~~~

The budget of the fourth design is taken from the stages that release 1.1
measured at SS to the latest register: about 34 ps to the root buffer at
the pin, 95 ps of bare trunk and drop at 0.30 ps/um over the 273 um to the
far select, 36 ps of select and tap buffer, 136 ps of local tree and 26 ps
of spread between the far tap's path and the latest register, about 327 ps
at the clock stage. That leaves about 20 ps for the difference between the
clock stage and the routed design, so a design passes at the clock stage
with at most about 330 ps of insertion and 60 ps of skew at SS. The table
sets the clock stage's own figures beside it, on the path from the pin to
the latest register of the far tap (``u_core_clock_mux.u_mux_tap_7``), on
the release 1.1 placement (run record *Fourth clock design*).

.. list-table:: ``core_clk`` to the far tap's latest register, fourth design (ps)
   :header-rows: 1

   * - Part
     - Budget, SS
     - Clock stage, SS
     - Clock stage, FF
   * - Pin and root buffer (BUFx16f)
     - 34
     - 44.3
     - 25.6
   * - Trunk line and drop, to the select's input
     - 95
     - 77.7
     - 64.5
   * - Select and tap buffer (AO22x2, BUFx12f)
     - 36
     - 70.9
     - 40.6
   * - Branch buffer and leaf (clone), to the clock pin
     - 136
     - 104.9
     - 74.1
   * - Spread to the latest register of the tree
     - 26
     - 8.1
     - 4.3
   * - Total
     - 327
     - 305.9
     - 209.1

The trunk came in under its budget, and the select and tap buffer over it:
the AO22x2 select takes about 40 ps at SS with the slew of the trunk's end
at its input. The derivation below belongs to the second design and is kept
for its line and wire figures.

The budget follows ``core_clk`` and ``scan_clk`` from their pins to the
latest register of the far tap (``u_core_clock_mux.u_mux_tap_7``, 584 um
from the west pin), at SS and FF. ``scripts/clock_budget_geometry.tcl``
reads the cells and positions of the built trees from the clock stage's
tree database, and ``scripts/clock_budget.py`` derives each stage from
them: a cell's delay is its rising arc in the kit's NLDM Liberty at the
stage's load and input slew, a wire's is the Elmore delay of its RC tree,
and the same nets are also timed in OpenSTA from a SPEF that the script
writes. Horizontal wire uses the extracted M6 figures below and vertical
wire the kit's M5 (19.30 ohm/um, 0.172 fF/um). Every figure of the
derivation is an estimate: no net is routed, and via resistance, detours
and OCV are left out. The derivation was made on the trees of an
intermediate build of the second design (leaf reference BUFx4f, one tap
buffer a tap); the column beside it is the clock stage's own figure on the
build of commit eb9ddd1 (leaf reference BUFx6f, clock wire estimated on
M6 and M7).

.. list-table:: M6 trunks extracted with the kit's rules (``scripts/wide_wire_rc.tcl``)
   :header-rows: 1

   * - Trunk
     - Width (um)
     - Spacing (um)
     - R (ohm/um)
     - C, dense (fF/um)
   * - Spine runs and scan line (``clock_wide``)
     - 0.160
     - 0.072
     - 11.95
     - 0.155
   * - Other distribution (``clock_spaced``)
     - 0.032
     - 0.096
     - 11.93
     - 0.152
   * - Minimum width and spacing
     - 0.032
     - 0.032
     - 11.93
     - 0.252

.. list-table:: ``core_clk`` to the far tap's latest register at SS (ps)
   :header-rows: 1

   * - Part
     - Plan
     - Derived, Elmore
     - Derived, OpenSTA
     - Clock stage, eb9ddd1
   * - Pin, root and spine, to the select's input
     - 160
     - 157.0
     - 136.1
     - 152.4
   * - Select and its drop
     - 25
     - 29.1
     - 29.2
     - 30.3
   * - Local tree: tap buffer, branch buffer, leaf
     - 130
     - 153.9
     - 140.9
     - 155.5
   * - Total
     - 315
     - 340.0
     - 306.2
     - 338.2

At FF the same path derives to 247.0 ps (Elmore) and 212.5 ps (OpenSTA)
against 235.9 ps at the clock stage. The local tree is where the budget
breaks: one tap buffer beside its select reaches branch buffers spread over
the whole eighth through about 180 um of net. The third design split that
net between two tap buffers (run record *Tap buffer pairs and host macro
drivers at the clock stage*) and was not routed. On the routed design the
branch nets that drive clock gate clones count as leaf nets for the global
router, which gives them the signal layers, and their far clone inputs
see 148 to 172 ps of slew at TT (run record *Release 1.1 build*).

For ``scan_clk`` the far registers derive to 404 ps at SS in OpenSTA
(478 ps Elmore) and 293 ps at FF, against 350. A bare line of the same
buffers costs the figures below; the built line costs 0.43 ps/um at SS in
OpenSTA, because each segment carried the drops of the selects that it
passes, which the spurs of the shift stage later take off it. A bare line
with this select and local tree below it brings the far registers to about
352 ps, so the line alone cannot close the far tap.

.. list-table:: BUFx12f_SL line on extracted 0.160-um M6 (ps/um)
   :header-rows: 1

   * - Spacing (um)
     - SS, Elmore
     - SS, OpenSTA
     - FF, Elmore
     - FF, OpenSTA
   * - 120
     - 0.363
     - 0.309
     - 0.282
     - 0.229
   * - 146 (as built)
     - 0.367
     - 0.303
     - 0.292
     - 0.230

At FF the line falls to about 0.76 of its SS delay per um. The plan's 0.26
to 0.30 ps/um for the wide wire needs a width-scaled resistance, which the
extraction does not give.

Hold and repair
~~~~~~~~~~~~~~~

Hold is expected from three places: core-to-control paths, the macros' 50-ps
hold at every corner, and shift paths between trees. Balanced core and
control trees, the macro clock lead, lockup latches, the chain order and delay
cells cover them. Hold buffers stay under 10% of standard-cell area, and SLVT
cells under 25% of instances.

The scan chains are ordered after the trees, by leaf (see Scan). The hold
repair margin follows the kind of step, from the agreement between the clock
stage and the routed design. In shift, every chain step has one launching
flop, so each capturing clock pin gets the mode's 10-ps hold uncertainty plus
a margin for its step: 2 ps inside one leaf, where both ends share every
clock wire, 10 ps between leaves and 15 ps between trees. In the functional
mode the margin is 15 ps at the clock stage and 10 ps at global route.

These shift margins were measured against the routed trees of the release
1.2 build (``make shift-hold-agreement``). For each of the 22,908 chain
steps we take the hold skew that its check sees (capture clock arrival
minus launch clock arrival, less the reconvergence credit) on the clock
stage's estimate and on the final database's extraction, and the move
between the two:

.. list-table:: Move of the hold skew, clock stage to routed, FF (SS) in ps
   :header-rows: 1

   * - Step
     - Steps
     - 99th percentile
     - Largest
     - Over the margin
   * - Inside one leaf (2 ps)
     - 20,502
     - 1.0 (1.0)
     - 5.0 (5.4)
     - 21 (21)
   * - Between leaves (10 ps)
     - 2,402
     - 11.4 (9.8)
     - 35.1 (32.7)
     - 39 (23)
   * - Into and out of a lockup latch (15 ps)
     - 4
     - 0.3 (0.4)
     - 0.3 (0.4)
     - 0 (0)

So 2 ps holds inside a leaf, and between leaves the 99th percentile at FF
needs 12 ps. The two latch inputs moved by less than half a picosecond,
and the two steps after the latches launch on the falling edge with about
5 ns of slack, so 15 ps buys nothing there. The tail between leaves, up to
35 ps, is beyond any flat margin, and 6 of the 7 steps that moved more
than 20 ps lie in bank 6. It comes from the routed clock nets; the route
stage's repair times the distribution on the clock stage's estimate, and a
repair on the distribution's own extraction was not tried. The flow of
release 1.2 keeps 2, 10 and 15 ps; a trial of 2, 12 and 2 ps through
global route added 250 shift hold cells (1,466 at the clock stage against
1,222, 17 at global route against 11) and changed nothing in the
functional mode. Every step whose skew moved past its
margin still met hold in the routed design, the tightest by 4.4 ps at FF,
which is also the block's worst shift hold slack.

Timing is repaired in three places. After the trees, setup is repaired at SS
and hold at SS and FF in the functional mode, then hold in shift after the
chains are ordered, on placement parasitics; setup repair may swap cells to
SLVT, and hold buffers are LVT. A hold repair is repeated while it leaves
misses and still adds cells. After global routing, setup is repaired again,
and hold in both modes, on global-route parasitics, so that detailed routing
starts with hold met. The global route leaves the routed distribution out,
so its parasitics there are the clock stage's estimate, read from a SPEF
that the distribution route writes. Each hold round reads the global-route
parasitics back from a SPEF and estimates its new buffers' nets from
placement; those estimates can hide a miss until the incremental route
ends, so up to three rounds run, each on fresh parasitics. On the routed database with extracted parasitics, the
Vt-swap ECO then takes the setup endpoints that are left and the shift hold
on scan-only cells; a last round splits every clock net with a register
clock pin over 55 ps of slew at TT (the limit is 60) and adds hold buffers
with a 5-ps margin in each mode, and only the nets of those cells are routed
again.

Power
~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins. Signals route on M2 to M7, and clock nets that drive
no clocked pin on M6 and M7. Static IR drop stays within 3% per rail, with
3, 2 and 1 mW for the 256x128, 256x64 and smaller macros; these power
figures are estimates.
