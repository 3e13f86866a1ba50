-- Mullite-TSM host protocol: list engine, spill and refill, credits and resets
--
-- A spill (SPILL_BEGIN, SPILL_DESC beats, SPILL_END) and a refill answer
-- (REFILL_HEADER, REFILL_DESC beats) each travel as one message here. Both sides act
-- only on a complete message, and a reset that cuts one loses all of it.

const
  COUNTERS: 2;
  ENTRIES: 5;
  POOL: 2;
  CHUNK: 2;
  SPILL_LEVEL: 3;
  WATERMARK: 1;
  POSTS: 3;
  VALUE_MAX: 2;
  THRESHOLD_MAX: 2;
  DEPTH: 1;
  POSITIONS: 3;
  SEQUENCES: 2;

type
  Counter: scalarset(COUNTERS);
  Entry: scalarset(ENTRIES);
  Value: 0..VALUE_MAX;
  Threshold: 1..THRESHOLD_MAX;
  OpId: 0..POSTS-1;
  OpCount: 0..POSTS;
  ListIndex: 0..ENTRIES-1;
  ListLength: 0..ENTRIES;
  ChunkIndex: 0..CHUNK-1;
  ChunkCount: 0..CHUNK;
  Available: 0..ENTRIES;
  Position: 0..POSITIONS-1;
  Sequence: 0..SEQUENCES-1;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;

  Descriptor: record
    threshold: Threshold;
    op: OpId;
  end;

  -- Op store entry; op is undefined in a marker
  StoreEntry: record
    marker: boolean;
    threshold: Threshold;
    op: OpId;
  end;

  MessageType: enum {
    SPILL, REFILL_REQUEST, REFILL_CONFIRM, CREDIT, MARKER,
    POST, REFILL_ANSWER, SPILL_ACK, CONFIRM_ACK, MARKER_ECHO
  };

  -- Fields that a message type does not use stay undefined
  Message: record
    kind: MessageType;
    counter: Counter;
    sequence: Sequence;
    count: OpCount;
    position: Position;
    remaining: OpCount;
    next: Threshold;
    core: boolean;
    descriptors: array [OpId] of Descriptor;
  end;

  Channel: record
    messages: array [Slot] of Message;
    fill: Fill;
  end;

  SpillState: enum { SPILL_IDLE, SPILL_QUEUED, SPILL_WAIT };
  RefillState: enum { REFILL_IDLE, REFILL_WAIT, REFILL_STAGED, REFILL_MERGED, REFILL_ACK_WAIT };
  SlotState: enum { SLOT_FREE, SLOT_GRANTED, SLOT_FULL };
  OpStatus: enum { OP_LIVE, OP_RELEASED, OP_DISCARDED };

  CounterState: record
    value: Value;
    list: array [ListIndex] of Entry;
    length: ListLength;
    spill: SpillState;
    sequence: Sequence;
    held: array [OpId] of Entry;
    held_length: OpCount;
    refill: RefillState;
    reserved: array [ChunkIndex] of Entry;
    reserved_count: ChunkCount;
    merged: ChunkCount;
    position: Position;
    more: boolean;
    next: Threshold;
  end;

  Region: record
    descriptors: array [OpId] of Descriptor;
    length: OpCount;
    front: Position;
    applied: Sequence;
  end;

  -- Counter and threshold are dropped once the host can no longer send the operation
  Operation: record
    counter: Counter;
    threshold: Threshold;
    status: OpStatus;
    inserted: boolean;
  end;

var
  -- Block
  store: array [Entry] of StoreEntry;
  free: array [Entry] of boolean;
  free_count: Available;
  counters: array [Counter] of CounterState;
  slot: SlotState;
  slot_counter: Counter;
  slot_descriptor: Descriptor;
  linked: boolean;
  marker_pending: boolean;
  core_unechoed: boolean;
  taken: OpCount;

  -- Streams
  to_host: Channel;
  to_block: Channel;

  -- Host
  regions: array [Counter] of Region;
  host_credits: 0..1;
  created: OpCount;
  sent: OpCount;
  base: OpCount;

  -- Checker state
  operations: array [OpId] of Operation;
  calm: boolean;

-- Store and lists

function available(): Available;
begin
  if slot = SLOT_FREE then return free_count; end;
  assert free_count > 0 "post slot without a backing entry";
  return free_count - 1;
end;

procedure allocate(var e: Entry);
var found: boolean;
begin
  found := false;
  for candidate: Entry do
    if !found & free[candidate] then
      e := candidate;
      found := true;
    end;
  end;
  assert found "allocation from an empty store";
  free[e] := false;
  free_count := free_count - 1;
end;

procedure release_entry(e: Entry);
begin
  assert !free[e] "entry freed twice";
  free[e] := true;
  free_count := free_count + 1;
  undefine store[e];
end;

function marker_index(c: Counter): ListLength;
begin
  for i: ListIndex do
    if i < counters[c].length then
      if store[counters[c].list[i]].marker then return i; end;
    end;
  end;
  return counters[c].length;
end;

function head_is_operation(c: Counter): boolean;
begin
  return counters[c].length > 0 & !store[counters[c].list[0]].marker;
end;

function head_is_marker(c: Counter): boolean;
begin
  return counters[c].length > 0 & store[counters[c].list[0]].marker;
end;

function head_threshold(c: Counter): Threshold;
begin
  return store[counters[c].list[0]].threshold;
end;

-- Posts go behind every entry of equal or lower threshold
procedure insert_entry(c: Counter; e: Entry);
var place: ListLength;
begin
  alias counter: counters[c] do
    assert counter.length < ENTRIES "list overflow";
    place := 0;
    for i: ListIndex do
      if i < counter.length then
        if store[counter.list[i]].threshold <= store[e].threshold then place := i + 1; end;
      end;
    end;
    for i := ENTRIES - 1 to 1 by -1 do
      if i > place & i <= counter.length then
        counter.list[i] := counter.list[i - 1];
      end;
    end;
    counter.list[place] := e;
    counter.length := counter.length + 1;
  end;
end;

procedure remove_head(c: Counter);
begin
  alias counter: counters[c] do
    for i: ListIndex do
      if i + 1 < counter.length then counter.list[i] := counter.list[i + 1]; end;
    end;
    counter.length := counter.length - 1;
    undefine counter.list[counter.length];
  end;
end;

-- Checked release

function earlier(a: OpId; b: OpId): boolean;
begin
  return operations[a].threshold < operations[b].threshold
       | (operations[a].threshold = operations[b].threshold & a < b);
end;

procedure retire(o: OpId);
begin
  undefine operations[o].counter;
  undefine operations[o].threshold;
  undefine operations[o].inserted;
end;

procedure release(c: Counter; e: Entry);
var o: OpId;
begin
  o := store[e].op;
  assert operations[o].status = OP_LIVE "operation released twice or after a core reset";
  assert operations[o].counter = c "operation released on another counter";
  assert operations[o].threshold <= counters[c].value "operation released early";
  for k: OpId do
    if k < created & k != o then
      if operations[k].status = OP_LIVE then
        if operations[k].inserted & operations[k].counter = c & earlier(k, o) then
          error "operation released ahead of an earlier one";
        end;
      end;
    end;
  end;
  operations[o].status := OP_RELEASED;
  retire(o);
  release_entry(e);
end;

-- Streams

function has_space(channel: Channel): boolean;
begin
  return channel.fill < DEPTH;
end;

procedure push(var channel: Channel; message: Message);
begin
  assert channel.fill < DEPTH "stream overflow";
  channel.messages[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure pop(var channel: Channel);
begin
  for i: Slot do
    if i + 1 < channel.fill then channel.messages[i] := channel.messages[i + 1]; end;
  end;
  channel.fill := channel.fill - 1;
  undefine channel.messages[channel.fill];
end;

procedure empty(var channel: Channel);
begin
  undefine channel.messages;
  channel.fill := 0;
end;

-- Counter state

procedure clear_counter(c: Counter);
begin
  alias counter: counters[c] do
    undefine counter;
    counter.value := 0;
    counter.length := 0;
    counter.spill := SPILL_IDLE;
    counter.sequence := 0;
    counter.held_length := 0;
    counter.refill := REFILL_IDLE;
    counter.reserved_count := 0;
  end;
end;

procedure close_refill(c: Counter);
begin
  alias counter: counters[c] do
    undefine counter.merged;
    undefine counter.position;
    undefine counter.more;
    undefine counter.next;
    counter.refill := REFILL_IDLE;
  end;
end;

procedure drop_refill(c: Counter);
begin
  alias counter: counters[c] do
    for i: ChunkIndex do
      if i < counter.reserved_count then release_entry(counter.reserved[i]); end;
    end;
    undefine counter.reserved;
    counter.reserved_count := 0;
    close_refill(c);
  end;
end;

procedure unlink();
begin
  empty(to_host);
  empty(to_block);
  linked := false;
  marker_pending := true;
end;

-- Host regions

procedure host_apply_spill(message: Message);
begin
  alias region: regions[message.counter] do
    cover "repeated spill dropped" !isundefined(region.applied) & region.applied = message.sequence;
    if isundefined(region.applied) | region.applied != message.sequence then
      assert region.length + message.count <= POSTS "host region overflow";
      for i := POSTS - 1 to 0 by -1 do
        if i < region.length then
          region.descriptors[i + message.count] := region.descriptors[i];
        end;
      end;
      for i: OpId do
        if i < message.count then region.descriptors[i] := message.descriptors[i]; end;
      end;
      region.length := region.length + message.count;
      region.front := (region.front + POSITIONS * POSTS - message.count) % POSITIONS;
      region.applied := message.sequence;
    end;
  end;
end;

procedure host_confirm(message: Message);
begin
  alias region: regions[message.counter] do
    cover "repeated confirm ignored" region.front != message.position;
    if region.front = message.position then
      assert message.count <= region.length "confirm beyond the region";
      for i: OpId do
        if i + message.count < region.length then
          region.descriptors[i] := region.descriptors[i + message.count];
        end;
      end;
      for i: OpId do
        if i >= region.length - message.count & i < region.length then
          undefine region.descriptors[i];
        end;
      end;
      region.length := region.length - message.count;
      region.front := (region.front + message.count) % POSITIONS;
    end;
  end;
end;

procedure clear_region(c: Counter);
begin
  undefine regions[c];
  regions[c].length := 0;
  regions[c].front := 0;
end;

startstate
begin
  for e: Entry do
    free[e] := true;
    undefine store[e];
  end;
  free_count := ENTRIES;
  for c: Counter do
    clear_counter(c);
    clear_region(c);
  end;
  slot := SLOT_FREE;
  undefine slot_counter;
  undefine slot_descriptor;
  core_unechoed := true;
  taken := 0;
  unlink();
  host_credits := 0;
  created := 0;
  sent := 0;
  base := 0;
  undefine operations;
  calm := false;
end;

-- Counter events

ruleset c: Counter do
  rule "event"
    !calm & counters[c].value < VALUE_MAX
  ==>
  begin
    counters[c].value := counters[c].value + 1;
  end;
end;

-- Credits

rule "grant credit"
  linked & slot = SLOT_FREE & available() > POOL & has_space(to_host)
==>
var message: Message;
begin
  undefine message;
  message.kind := CREDIT;
  push(to_host, message);
  slot := SLOT_GRANTED;
end;

-- List engine: post

rule "insert post"
  slot = SLOT_FULL
==>
var e: Entry;
begin
  allocate(e);
  store[e].marker := false;
  store[e].threshold := slot_descriptor.threshold;
  store[e].op := slot_descriptor.op;
  insert_entry(slot_counter, e);
  operations[slot_descriptor.op].inserted := true;
  slot := SLOT_FREE;
  undefine slot_counter;
  undefine slot_descriptor;
end;

-- List engine: release walk

ruleset c: Counter do
  rule "release walk"
    head_is_operation(c) & head_threshold(c) <= counters[c].value
  ==>
  var walking: boolean;
  begin
    walking := true;
    while walking do
      release(c, counters[c].list[0]);
      remove_head(c);
      walking := head_is_operation(c) & head_threshold(c) <= counters[c].value;
    end;
  end;
end;

-- List engine: spill

function refill_wanted(c: Counter): boolean;
begin
  return counters[c].refill = REFILL_IDLE & head_is_marker(c)
       & head_threshold(c) <= counters[c].value + WATERMARK;
end;

function refill_blocked(): boolean;
begin
  return available() = 0 & exists c: Counter do refill_wanted(c) end;
end;

procedure send_spill(c: Counter);
var message: Message;
begin
  alias counter: counters[c] do
    undefine message;
    message.kind := SPILL;
    message.counter := c;
    message.sequence := counter.sequence;
    message.count := counter.held_length;
    for i: OpId do
      if i < counter.held_length then
        message.descriptors[i].threshold := store[counter.held[i]].threshold;
        message.descriptors[i].op := store[counter.held[i]].op;
      end;
    end;
    push(to_host, message);
    counter.spill := SPILL_WAIT;
  end;
end;

ruleset c: Counter do
  -- A victim has an operation at its head that is not due, and nothing in flight
  rule "spill"
    linked & counters[c].spill = SPILL_IDLE & counters[c].refill = REFILL_IDLE
    & head_is_operation(c) & head_threshold(c) > counters[c].value
    & (available() < SPILL_LEVEL | refill_blocked())
    & (marker_index(c) < counters[c].length | available() > 0)
    & has_space(to_host)
  ==>
  var prefix: ListLength;
  var e: Entry;
  begin
    alias counter: counters[c] do
      prefix := marker_index(c);
      for i: OpId do
        if i < prefix then counter.held[i] := counter.list[i]; end;
      end;
      counter.held_length := prefix;
      for i: ListIndex do
        if i + prefix < counter.length then counter.list[i] := counter.list[i + prefix]; end;
      end;
      for i: ListIndex do
        if i >= counter.length - prefix & i < counter.length then undefine counter.list[i]; end;
      end;
      counter.length := counter.length - prefix;
      cover "prefix spill behind an existing marker" counter.length > 0;
      if counter.length = 0 then
        allocate(e);
        store[e].marker := true;
        counter.list[0] := e;
        counter.length := 1;
      end;
      store[counter.list[0]].threshold := store[counter.held[0]].threshold;
      counter.sequence := (counter.sequence + 1) % SEQUENCES;
    end;
    send_spill(c);
  end;

  rule "send spill again"
    linked & counters[c].spill = SPILL_QUEUED & has_space(to_host)
  ==>
  begin
    send_spill(c);
  end;
end;

-- List engine: refill

ruleset c: Counter do
  -- A refill request must follow its counter's spill on the stream
  rule "request refill"
    linked & refill_wanted(c) & counters[c].spill != SPILL_QUEUED
    & available() > 0 & has_space(to_host)
  ==>
  var want: ChunkCount;
  var e: Entry;
  var message: Message;
  begin
    cover "refill requested before its spill is acknowledged" counters[c].spill = SPILL_WAIT;
    cover "refill of one entry" available() = 1;
    alias counter: counters[c] do
      want := (available() > CHUNK ? CHUNK : available());
      for i: ChunkIndex do
        if i < want then
          allocate(e);
          counter.reserved[i] := e;
        end;
      end;
      counter.reserved_count := want;
      counter.refill := REFILL_WAIT;
      undefine message;
      message.kind := REFILL_REQUEST;
      message.counter := c;
      message.count := want;
      push(to_host, message);
    end;
  end;

  rule "merge refill"
    counters[c].refill = REFILL_STAGED
  ==>
  var marker: ListLength;
  var old: array [ListIndex] of Entry;
  var old_length: ListLength;
  var rest: ListLength;
  var merged: ChunkCount;
  var marker_entry: Entry;
  var marker_placed: boolean;
  begin
    alias counter: counters[c] do
      marker := marker_index(c);
      assert marker < counter.length "refill merged without a marker";
      marker_entry := counter.list[marker];
      old := counter.list;
      old_length := counter.length;
      undefine counter.list;
      counter.length := 0;

      -- Entries ahead of the marker stay in front
      for i: ListIndex do
        if i < marker then
          counter.list[counter.length] := old[i];
          counter.length := counter.length + 1;
        end;
      end;

      -- Chunk in place of the marker, ahead of equal thresholds
      rest := marker + 1;
      merged := 0;
      marker_placed := !counter.more;
      while merged < counter.reserved_count | rest < old_length do
        if merged < counter.reserved_count
           & (rest >= old_length
              | store[counter.reserved[merged]].threshold <= store[old[rest]].threshold) then
          counter.list[counter.length] := counter.reserved[merged];
          merged := merged + 1;
        else
          -- Marker for the rest goes after the chunk and ahead of equal thresholds
          if !marker_placed & merged = counter.reserved_count & store[old[rest]].threshold >= counter.next then
            store[marker_entry].threshold := counter.next;
            counter.list[counter.length] := marker_entry;
            counter.length := counter.length + 1;
            marker_placed := true;
          end;
          counter.list[counter.length] := old[rest];
          rest := rest + 1;
        end;
        counter.length := counter.length + 1;
      end;
      if !marker_placed then
        store[marker_entry].threshold := counter.next;
        counter.list[counter.length] := marker_entry;
        counter.length := counter.length + 1;
      end;
      if !counter.more then release_entry(marker_entry); end;
      cover "chunk merged ahead of a kept marker and later entries" counter.more & old_length > marker + 1;

      counter.merged := counter.reserved_count;
      undefine counter.reserved;
      counter.reserved_count := 0;
      undefine counter.more;
      undefine counter.next;
      counter.refill := REFILL_MERGED;
    end;
  end;

  rule "send confirm"
    linked & counters[c].refill = REFILL_MERGED & has_space(to_host)
  ==>
  var message: Message;
  begin
    undefine message;
    message.kind := REFILL_CONFIRM;
    message.counter := c;
    message.position := counters[c].position;
    message.count := counters[c].merged;
    push(to_host, message);
    counters[c].refill := REFILL_ACK_WAIT;
  end;
end;

-- Markers

rule "send marker"
  marker_pending & has_space(to_host)
==>
var message: Message;
begin
  undefine message;
  message.kind := MARKER;
  message.core := core_unechoed;
  message.count := taken;
  push(to_host, message);
  marker_pending := false;
end;

-- Block receive: every message is taken at once

rule "block receives"
  to_block.fill > 0
==>
var message: Message;
begin
  message := to_block.messages[0];
  pop(to_block);
  if !linked then
    -- Everything up to the echo of the current marker is stale
    if message.kind = MARKER_ECHO & !marker_pending then
      linked := true;
      core_unechoed := false;
    end;
  else
    switch message.kind
    case POST:
      if slot != SLOT_GRANTED then error "POST without a credit"; end;
      cover "post to a counter with a refill in flight" counters[message.counter].refill != REFILL_IDLE;
      slot := SLOT_FULL;
      taken := taken + 1;
      slot_counter := message.counter;
      slot_descriptor := message.descriptors[0];

    case REFILL_ANSWER:
      alias counter: counters[message.counter] do
        if counter.refill != REFILL_WAIT then error "REFILL_ANSWER without a request"; end;
        if message.count = 0 | message.count > counter.reserved_count then
          error "REFILL_ANSWER count outside the reservation";
        end;
        for i: ChunkIndex do
          if i < message.count then
            store[counter.reserved[i]].marker := false;
            store[counter.reserved[i]].threshold := message.descriptors[i].threshold;
            store[counter.reserved[i]].op := message.descriptors[i].op;
          elsif i < counter.reserved_count then
            release_entry(counter.reserved[i]);
            undefine counter.reserved[i];
          end;
        end;
        counter.reserved_count := message.count;
        counter.position := message.position;
        counter.more := message.remaining > 0;
        if message.remaining > 0 then counter.next := message.next; end;
        counter.refill := REFILL_STAGED;
      end;

    case SPILL_ACK:
      alias counter: counters[message.counter] do
        if counter.spill != SPILL_WAIT | counter.sequence != message.sequence then
          error "SPILL_ACK that matches no spill";
        end;
        for i: OpId do
          if i < counter.held_length then release_entry(counter.held[i]); end;
        end;
        undefine counter.held;
        counter.held_length := 0;
        counter.spill := SPILL_IDLE;
      end;

    case CONFIRM_ACK:
      alias counter: counters[message.counter] do
        if counter.refill != REFILL_ACK_WAIT | counter.position != message.position then
          error "CONFIRM_ACK that matches no confirm";
        end;
        close_refill(message.counter);
      end;

    case MARKER_ECHO:
      error "MARKER_ECHO while linked";

    else
      error "block received a block-to-host message";
    end;
  end;
end;

-- Host

rule "host receives"
  to_host.fill > 0 & has_space(to_block)
==>
var message: Message;
var answer: Message;
var n: OpCount;
begin
  message := to_host.messages[0];
  pop(to_host);
  undefine answer;
  switch message.kind
  case SPILL:
    host_apply_spill(message);
    answer.kind := SPILL_ACK;
    answer.counter := message.counter;
    answer.sequence := message.sequence;
    push(to_block, answer);

  case REFILL_REQUEST:
    alias region: regions[message.counter] do
      if region.length = 0 then error "REFILL_REQUEST for an empty region"; end;
      n := (message.count < region.length ? message.count : region.length);
      answer.kind := REFILL_ANSWER;
      answer.counter := message.counter;
      answer.count := n;
      answer.position := region.front;
      answer.remaining := region.length - n;
      if n < region.length then answer.next := region.descriptors[n].threshold; end;
      for i: OpId do
        if i < n then answer.descriptors[i] := region.descriptors[i]; end;
      end;
      push(to_block, answer);
    end;

  case REFILL_CONFIRM:
    host_confirm(message);
    answer.kind := CONFIRM_ACK;
    answer.counter := message.counter;
    answer.position := message.position;
    push(to_block, answer);

  case CREDIT:
    if host_credits = 1 then error "CREDIT beyond the post queue"; end;
    host_credits := host_credits + 1;

  case MARKER:
    host_credits := 0;
    if message.core then
      for c: Counter do
        clear_region(c);
      end;
      for o: OpId do
        if o < created then
          if operations[o].status != OP_RELEASED then
            operations[o].status := OP_DISCARDED;
            retire(o);
          end;
        end;
      end;
      base := created;
      sent := created;
    else
      -- Posts behind the block's count were lost with the stream, so send them again
      if base + message.count > sent then error "MARKER counts more posts than were sent"; end;
      cover "lost post sent again" base + message.count < sent;
      sent := base + message.count;
    end;
    answer.kind := MARKER_ECHO;
    push(to_block, answer);

  else
    error "host received a host-to-block message";
  end;
end;

procedure host_post(o: OpId);
var message: Message;
begin
  undefine message;
  message.kind := POST;
  message.counter := operations[o].counter;
  message.descriptors[0].threshold := operations[o].threshold;
  message.descriptors[0].op := o;
  push(to_block, message);
  sent := sent + 1;
  host_credits := host_credits - 1;
end;

ruleset c: Counter; t: Threshold do
  rule "host posts"
    !calm & host_credits > 0 & sent = created & created < POSTS & has_space(to_block)
  ==>
  begin
    operations[created].counter := c;
    operations[created].threshold := t;
    operations[created].status := OP_LIVE;
    operations[created].inserted := false;
    created := created + 1;
    host_post(created - 1);
  end;
end;

rule "host posts again"
  host_credits > 0 & sent < created & has_space(to_block)
==>
begin
  if operations[sent].status = OP_RELEASED then error "host sends again a released operation"; end;
  host_post(sent);
end;

-- Resets

rule "host reset"
  !calm
==>
begin
  cover "host reset with a refill answer outstanding" exists c: Counter do counters[c].refill = REFILL_WAIT end;
  cover "host reset with a confirm outstanding" exists c: Counter do counters[c].refill = REFILL_ACK_WAIT end;
  unlink();
  if slot = SLOT_GRANTED then slot := SLOT_FREE; end;
  for c: Counter do
    if counters[c].spill = SPILL_WAIT then counters[c].spill := SPILL_QUEUED; end;
    if counters[c].refill = REFILL_WAIT then drop_refill(c); end;
    if counters[c].refill = REFILL_ACK_WAIT then counters[c].refill := REFILL_MERGED; end;
  end;
end;

rule "core reset"
  !calm
==>
begin
  for e: Entry do
    free[e] := true;
    undefine store[e];
  end;
  free_count := ENTRIES;
  for c: Counter do
    clear_counter(c);
  end;
  slot := SLOT_FREE;
  undefine slot_counter;
  undefine slot_descriptor;
  taken := 0;
  core_unechoed := true;
  unlink();
  for o: OpId do
    if o < created then
      if operations[o].status = OP_LIVE then
        operations[o].status := OP_DISCARDED;
        undefine operations[o].inserted;
      end;
    end;
  end;
end;

-- Liveness: once resets, events and new posts stop, every due operation is released
rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- Properties

function entries_owned_once(): boolean;
var owners: array [Entry] of 0..2;
begin
  for e: Entry do
    owners[e] := (free[e] ? 1 : 0);
  end;
  for c: Counter do
    for i: ListIndex do
      if i < counters[c].length then
        if owners[counters[c].list[i]] = 1 then return false; end;
        owners[counters[c].list[i]] := 1;
      end;
    end;
    for i: OpId do
      if i < counters[c].held_length then
        if owners[counters[c].held[i]] = 1 then return false; end;
        owners[counters[c].held[i]] := 1;
      end;
    end;
    for i: ChunkIndex do
      if i < counters[c].reserved_count then
        if owners[counters[c].reserved[i]] = 1 then return false; end;
        owners[counters[c].reserved[i]] := 1;
      end;
    end;
  end;
  return forall e: Entry do owners[e] = 1 end;
end;

invariant "every entry is free or in exactly one list"
  entries_owned_once();

function sorted(c: Counter): boolean;
var markers: 0..ENTRIES;
begin
  markers := 0;
  for i: ListIndex do
    if i < counters[c].length then
      if store[counters[c].list[i]].marker then
        markers := markers + 1;
      elsif operations[store[counters[c].list[i]].op].counter != c then
        return false;
      end;
      if i > 0 then
        if store[counters[c].list[i - 1]].threshold > store[counters[c].list[i]].threshold then return false; end;
      end;
    end;
  end;
  return markers <= 1;
end;

invariant "lists are sorted and hold one marker at most"
  forall c: Counter do sorted(c) end;

-- Copies of every operation: resident and host copies are counted, others only noted
procedure count_copies(var copies: array [OpId] of 0..POSTS * 2; var seen: array [OpId] of boolean);
begin
  for o: OpId do
    copies[o] := 0;
    seen[o] := false;
  end;
  for c: Counter do
    for i: ListIndex do
      if i < counters[c].length then
        if !store[counters[c].list[i]].marker then
          copies[store[counters[c].list[i]].op] := copies[store[counters[c].list[i]].op] + 1;
        end;
      end;
    end;
    for i: OpId do
      if i < regions[c].length then
        copies[regions[c].descriptors[i].op] := copies[regions[c].descriptors[i].op] + 1;
      end;
      if i < counters[c].held_length then
        seen[store[counters[c].held[i]].op] := true;
      end;
    end;
  end;
  for i: Slot do
    for k: OpId do
      if i < to_block.fill then
        if !isundefined(to_block.messages[i].descriptors[k].op) then
          seen[to_block.messages[i].descriptors[k].op] := true;
        end;
      end;
      if i < to_host.fill then
        if !isundefined(to_host.messages[i].descriptors[k].op) then
          seen[to_host.messages[i].descriptors[k].op] := true;
        end;
      end;
    end;
  end;
  if slot = SLOT_FULL then seen[slot_descriptor.op] := true; end;
end;

-- An operation that the block has not counted is sent again after the next marker
function none_lost(): boolean;
var copies: array [OpId] of 0..POSTS * 2;
var seen: array [OpId] of boolean;
begin
  count_copies(copies, seen);
  return forall o: OpId do
    o < created -> (operations[o].status = OP_LIVE -> (copies[o] > 0 | seen[o] | o >= base + taken))
  end;
end;

invariant "no operation is lost"
  none_lost();

function quiet(): boolean;
begin
  return linked & to_host.fill = 0 & to_block.fill = 0 & slot != SLOT_FULL & sent = created
       & forall c: Counter do counters[c].spill = SPILL_IDLE & counters[c].refill = REFILL_IDLE end;
end;

function region_matches(c: Counter): boolean;
var marker: ListLength;
begin
  marker := marker_index(c);
  if regions[c].length = 0 then return marker = counters[c].length; end;
  if marker = counters[c].length then return false; end;
  return store[counters[c].list[marker]].threshold = regions[c].descriptors[0].threshold;
end;

function held_once(): boolean;
var copies: array [OpId] of 0..POSTS * 2;
var seen: array [OpId] of boolean;
begin
  count_copies(copies, seen);
  return forall o: OpId do
           o < created -> copies[o] = (operations[o].status = OP_LIVE ? 1 : 0)
         end
       & forall c: Counter do region_matches(c) end;
end;

invariant "a quiet block holds every live operation exactly once"
  quiet() -> held_once();

function granted_credits(): 0..DEPTH + 2;
var n: 0..DEPTH + 2;
begin
  n := host_credits;
  for i: Slot do
    if i < to_block.fill then
      if to_block.messages[i].kind = POST then n := n + 1; end;
    end;
    if i < to_host.fill then
      if to_host.messages[i].kind = CREDIT then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "credits match the post slot"
  linked -> granted_credits() = (slot = SLOT_GRANTED ? 1 : 0);

function due(): boolean;
begin
  return exists o: OpId do
    o < created & operations[o].status = OP_LIVE
    & operations[o].threshold <= counters[operations[o].counter].value
  end;
end;

liveness "due operations are released"
  calm -> !due();
