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
  THRESHOLD_MAX: 3;
  DEPTH: 2;
  POSITIONS: 3;
  SEQUENCES: 8;

  -- Unsent spills go oldest sequence first; false sends the one in the lowest table slot first
  OLDEST_FIRST: true;

  -- The host puts a spill of the operations ahead of a spilled part in front of its region;
  -- false merges every spill behind the descriptors of equal threshold
  PREFIX_IN_FRONT: true;

  -- A list within the watermark is spilled for a refill only when it is farther from its
  -- threshold than the refill's counter; false spills it for any refill that cannot reserve
  NEAR_FARTHER: true;

  -- A spill made for a refill that cannot reserve claims the room for that refill, and while it
  -- waits no other refill reserves; false lets any waiting refill take the room
  ROOM_CLAIM: true;

  -- A claimed refill that no eligible list may be spilled for gives up its claim, so that the
  -- next waiting refill asks for room; false keeps the claim until that refill reserves
  CLAIM_DROP: true;

  -- A refill that cannot reserve asks for a spill, and drops its claim, only while no spill is
  -- queued or waits for its SPILL_ACK, and until then spills are made for the level; false lets
  -- it ask while another spill is in flight
  ONE_SPILL: true;

  -- Spills made once events and new posts stop are counted, and more than REST_SPILLS of them
  -- with no post taken in between is an error
  CHECK_REST: false;
  REST_SPILLS: 4;

  -- With deadlock detection on, a state after the calm rule in which a taken operation is due
  -- and no rule can fire is an error. That check leaves the resets out (RESETS false).
  CHECK_STALL: false;
  RESETS: true;

type
  Counter: scalarset(COUNTERS);
  Entry: scalarset(ENTRIES);
  Value: 0..VALUE_MAX;
  Threshold: 1..THRESHOLD_MAX;
  Distance: 0..THRESHOLD_MAX;
  OpId: 0..POSTS-1;
  OpCount: 0..POSTS;
  ListIndex: 0..ENTRIES-1;
  ListLength: 0..ENTRIES;
  ChunkCount: 0..CHUNK;
  ReserveIndex: 0..CHUNK;
  ReserveCount: 0..CHUNK+1;
  Available: 0..ENTRIES;
  Position: 0..POSITIONS-1;
  Sequence: 0..SEQUENCES-1;
  TableSlot: 0..COUNTERS-1;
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
    behind: boolean;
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

  -- spilled is the row's head_is_marker: the list starts with the spilled part, which has no
  -- store entry, and first is that part's first threshold. Like the row's distance, first is
  -- lost once the value reaches it. The reservation holds the chunk and one entry more for a
  -- marker.
  CounterState: record
    value: Value;
    spilled: boolean;
    first: Threshold;
    list: array [ListIndex] of Entry;
    length: ListLength;
    spill: SpillState;
    sequence: Sequence;
    table_slot: TableSlot;
    behind: boolean;
    held: array [OpId] of Entry;
    held_length: OpCount;
    refill: RefillState;
    reserved: array [ReserveIndex] of Entry;
    reserved_count: ReserveCount;
    merged: ChunkCount;
    position: Position;
    more: boolean;
    next: Threshold;
  end;

  Region: record
    descriptors: array [OpId] of Descriptor;
    length: OpCount;
    front: Position;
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
  next_sequence: Sequence;
  slot: SlotState;
  slot_counter: Counter;
  slot_descriptor: Descriptor;
  linked: boolean;
  marker_pending: boolean;
  core_unechoed: boolean;
  taken: OpCount;
  room_claim: Counter;

  -- Streams
  to_host: Channel;
  to_block: Channel;

  -- Host
  regions: array [Counter] of Region;
  newest: Sequence;
  host_credits: 0..1;
  created: OpCount;
  sent: OpCount;
  base: OpCount;

  -- Checker state
  operations: array [OpId] of Operation;
  calm: boolean;
  rest_spills: 0..REST_SPILLS + 1;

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
  return !counters[c].spilled & counters[c].length > 0 & !store[counters[c].list[0]].marker;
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
    counter.spilled := false;
    counter.length := 0;
    counter.spill := SPILL_IDLE;
    counter.held_length := 0;
    counter.refill := REFILL_IDLE;
    counter.reserved_count := 0;
  end;
end;

-- Room claim
function room_for(c: Counter): boolean;
begin
  if isundefined(room_claim) then return true; end;
  return room_claim = c;
end;

procedure drop_claim(c: Counter);
begin
  if room_for(c) then undefine room_claim; end;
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
    for i: ReserveIndex do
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

function sequence_is_new(s: Sequence): boolean;
var ahead: Sequence;
begin
  if isundefined(newest) then return true; end;
  ahead := (s + SEQUENCES - newest) % SEQUENCES;
  return ahead >= 1 & ahead < SEQUENCES / 2;
end;

procedure host_apply_spill(message: Message);
var place: OpCount;
var last: Threshold;
begin
  alias region: regions[message.counter] do
    cover "replayed spill dropped" !sequence_is_new(message.sequence);
    if sequence_is_new(message.sequence) then
      assert region.length + message.count <= POSTS "host region overflow";
      if region.length > 0 then
        last := message.descriptors[message.count - 1].threshold;
        cover "spill ties with the first descriptor of the region" last = region.descriptors[0].threshold;
      end;
      cover "spill of the operations behind a spilled part applied" message.behind;
      if PREFIX_IN_FRONT & !message.behind then
        for i := POSTS - 1 to 0 by -1 do
          if i < region.length then
            region.descriptors[i + message.count] := region.descriptors[i];
          end;
        end;
        for i: OpId do
          if i < message.count then region.descriptors[i] := message.descriptors[i]; end;
        end;
        region.length := region.length + message.count;
      else
        -- Each descriptor goes behind every one of equal or lower threshold
        for k: OpId do
          if k < message.count then
            place := 0;
            for i: OpId do
              if i < region.length then
                if region.descriptors[i].threshold <= message.descriptors[k].threshold then
                  place := i + 1;
                end;
              end;
            end;
            for i := POSTS - 1 to 1 by -1 do
              if i > place & i <= region.length then
                region.descriptors[i] := region.descriptors[i - 1];
              end;
            end;
            region.descriptors[place] := message.descriptors[k];
            region.length := region.length + 1;
          end;
        end;
      end;
      region.front := (region.front + POSITIONS * POSTS - message.count) % POSITIONS;
      newest := message.sequence;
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
  next_sequence := 0;
  slot := SLOT_FREE;
  undefine slot_counter;
  undefine slot_descriptor;
  core_unechoed := true;
  taken := 0;
  undefine room_claim;
  unlink();
  undefine newest;
  host_credits := 0;
  created := 0;
  sent := 0;
  base := 0;
  undefine operations;
  calm := false;
  rest_spills := 0;
end;

-- Counter events

procedure arm(c: Counter; t: Threshold);
begin
  if t > counters[c].value then
    counters[c].first := t;
  else
    undefine counters[c].first;
  end;
end;

ruleset c: Counter do
  rule "event"
    !calm & counters[c].value < VALUE_MAX
  ==>
  begin
    counters[c].value := counters[c].value + 1;
    if counters[c].spilled & !isundefined(counters[c].first) then
      arm(c, counters[c].first);
    end;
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

-- A post below a spilled part that is not yet due goes ahead of it, behind a new marker entry
function marker_needed(): boolean;
begin
  if slot != SLOT_FULL then return false; end;
  if !counters[slot_counter].spilled | isundefined(counters[slot_counter].first) then return false; end;
  return slot_descriptor.threshold < counters[slot_counter].first;
end;

-- The marker entry comes from outside the credits; while there is none the post waits and
-- calls for a spill
function marker_starved(): boolean;
begin
  return marker_needed() & available() = 0;
end;

rule "insert post"
  slot = SLOT_FULL & !marker_starved()
==>
var e: Entry;
var m: Entry;
begin
  alias counter: counters[slot_counter] do
    if marker_needed() then
      cover "post ahead of a spilled part" true;
      allocate(m);
      store[m].marker := true;
      store[m].threshold := counter.first;
      allocate(e);
      store[e].marker := false;
      store[e].threshold := slot_descriptor.threshold;
      store[e].op := slot_descriptor.op;
      assert counter.length + 2 <= ENTRIES "list overflow";
      for i := ENTRIES - 1 to 2 by -1 do
        if i < counter.length + 2 then counter.list[i] := counter.list[i - 2]; end;
      end;
      counter.list[0] := e;
      counter.list[1] := m;
      counter.length := counter.length + 2;
      counter.spilled := false;
      undefine counter.first;
      drop_claim(slot_counter);
    else
      if counter.spilled then
        cover "post behind a spilled part" !isundefined(counter.first);
        cover "post behind a due spilled part" isundefined(counter.first);
      end;
      allocate(e);
      store[e].marker := false;
      store[e].threshold := slot_descriptor.threshold;
      store[e].op := slot_descriptor.op;
      insert_entry(slot_counter, e);
    end;
  end;
  operations[slot_descriptor.op].inserted := true;
  rest_spills := 0;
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
  var e: Entry;
  begin
    walking := true;
    while walking do
      release(c, counters[c].list[0]);
      remove_head(c);
      walking := counters[c].length > 0;
      if walking then
        walking := !store[counters[c].list[0]].marker & head_threshold(c) <= counters[c].value;
      end;
    end;

    -- A walk that stops at a marker entry frees it and leaves the spilled part at the head
    if counters[c].length > 0 then
      if store[counters[c].list[0]].marker then
        cover "walk stops at a marker entry" true;
        e := counters[c].list[0];
        arm(c, store[e].threshold);
        counters[c].spilled := true;
        remove_head(c);
        release_entry(e);
      end;
    end;
  end;
end;

-- List engine: spill

function refill_wanted(c: Counter): boolean;
begin
  if counters[c].refill != REFILL_IDLE | !counters[c].spilled then return false; end;
  if isundefined(counters[c].first) then return true; end;
  return counters[c].first <= counters[c].value + WATERMARK;
end;

-- A refill reserves its chunk and one entry for a marker
function refill_blocked(): boolean;
begin
  return available() < 2 & exists c: Counter do refill_wanted(c) end;
end;

function spill_in_flight(): boolean;
begin
  return exists c: Counter do counters[c].spill != SPILL_IDLE end;
end;

-- One spill frees enough for a reservation, so a blocked refill asks for room only once the
-- spills in flight are acknowledged. Until then spills are made for the level.
function refill_starved(): boolean;
begin
  return refill_blocked() & !(ONE_SPILL & spill_in_flight());
end;

function spill_unsent(): boolean;
begin
  return exists c: Counter do counters[c].spill = SPILL_QUEUED end;
end;

-- The row's distance, zero once the value has reached the spilled part or the head
function distance(c: Counter): Distance;
var target: Threshold;
begin
  if counters[c].spilled then
    if isundefined(counters[c].first) then return 0; end;
    target := counters[c].first;
  else
    target := head_threshold(c);
  end;
  if target <= counters[c].value then return 0; end;
  return target - counters[c].value;
end;

-- A victim has an operation on chip, ahead of its spilled part and not due, or behind it
function eligible(c: Counter): boolean;
begin
  if counters[c].spill != SPILL_IDLE | counters[c].refill != REFILL_IDLE then return false; end;
  if counters[c].length = 0 then return false; end;
  return counters[c].spilled | head_threshold(c) > counters[c].value;
end;

function far_victim(c: Counter): boolean;
begin
  if !eligible(c) then return false; end;
  return distance(c) > WATERMARK;
end;

-- A list within the watermark would come straight back, so it goes only to make room for a
-- refill, and only for one whose counter is nearer still
function victim_for(c: Counter; r: Counter): boolean;
begin
  if !eligible(c) | !refill_wanted(r) | !room_for(r) then return false; end;
  return distance(c) > WATERMARK | !NEAR_FARTHER | distance(c) > distance(r);
end;

function age(s: Sequence): Sequence;
begin
  return (next_sequence + SEQUENCES - s) % SEQUENCES;
end;

-- The spill that goes next among the unsent ones
function sent_first(c: Counter): boolean;
begin
  for d: Counter do
    if d != c & counters[d].spill = SPILL_QUEUED then
      if OLDEST_FIRST then
        if age(counters[d].sequence) > age(counters[c].sequence) then return false; end;
      else
        if counters[d].table_slot < counters[c].table_slot then return false; end;
      end;
    end;
  end;
  return true;
end;

function no_other_unsent(c: Counter): boolean;
begin
  return forall d: Counter do d = c | counters[d].spill != SPILL_QUEUED end;
end;

procedure send_spill(c: Counter);
var message: Message;
begin
  alias counter: counters[c] do
    undefine message;
    message.kind := SPILL;
    message.counter := c;
    message.sequence := counter.sequence;
    message.behind := counter.behind;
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

procedure spill(c: Counter);
var prefix: ListLength;
var drop: ListLength;
var used: boolean;
begin
  if CHECK_REST & calm & rest_spills <= REST_SPILLS then rest_spills := rest_spills + 1; end;
  alias counter: counters[c] do
    if counter.spilled then
      cover "spill of the operations behind a spilled part" true;
      prefix := counter.length;
      drop := prefix;
      counter.behind := true;
    else
      prefix := marker_index(c);
      drop := prefix;
      counter.behind := false;
    end;
    for i: OpId do
      if i < prefix then counter.held[i] := counter.list[i]; end;
    end;
    counter.held_length := prefix;

    -- A marker entry that ends the spilled run is freed, and the row is re-armed at the
    -- spilled part's first threshold
    if !counter.spilled then
      arm(c, store[counter.held[0]].threshold);
      counter.spilled := true;
      if prefix < counter.length then
        cover "spill ends at a marker entry" true;
        release_entry(counter.list[prefix]);
        drop := prefix + 1;
      end;
    end;
    for i: ListIndex do
      if i + drop < counter.length then counter.list[i] := counter.list[i + drop]; end;
    end;
    for i: ListIndex do
      if i >= counter.length - drop & i < counter.length then undefine counter.list[i]; end;
    end;
    counter.length := counter.length - drop;

    counter.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % SEQUENCES;
    if !OLDEST_FIRST then
      -- The lowest table slot that no other spill holds
      counter.table_slot := COUNTERS - 1;
      for s := COUNTERS - 1 to 0 by -1 do
        used := false;
        for d: Counter do
          if d != c & counters[d].spill != SPILL_IDLE then
            if counters[d].table_slot = s then used := true; end;
          end;
        end;
        if !used then counter.table_slot := s; end;
      end;
    end;
    counter.spill := SPILL_QUEUED;
  end;
end;

ruleset c: Counter do
  -- Spills wait in the table until the link is up, and while it is, an unsent spill goes
  -- before any new one
  rule "spill"
    !refill_starved() & far_victim(c)
    & (available() < SPILL_LEVEL | marker_starved())
    & !(linked & spill_unsent())
  ==>
  begin
    cover "spill for a post that waits for a marker entry" marker_starved();
    spill(c);
  end;

  rule "send spill"
    linked & counters[c].spill = SPILL_QUEUED & sent_first(c) & has_space(to_host)
  ==>
  begin
    cover "spill sent ahead of another unsent one" !no_other_unsent(c);
    send_spill(c);
  end;
end;

-- While a refill is starved, every spill is made for one waiting refill, the claimed one while
-- it waits
ruleset c: Counter; r: Counter do
  rule "spill for a refill"
    refill_starved() & victim_for(c, r) & !(linked & spill_unsent())
  ==>
  begin
    cover "list within the watermark spilled for a nearer refill" distance(c) <= WATERMARK;
    if ROOM_CLAIM then room_claim := r; end;
    spill(c);
  end;
end;

-- The victim selector offers the eligible list farthest from its threshold, and when even that
-- one is refused to the claimed refill, the claim is dropped. With no such list nothing is tried
-- and the claim stands. A list whose counter waits for a refill holds a table slot, so an offer
-- of it is withdrawn, not refused.
function offered(c: Counter): boolean;
begin
  return eligible(c) & !refill_wanted(c);
end;

rule "drop claim"
  CLAIM_DROP & !isundefined(room_claim) & refill_starved() & !(linked & spill_unsent())
  & (exists c: Counter do offered(c) end)
  & !(exists c: Counter do offered(c) & victim_for(c, room_claim) end)
==>
begin
  undefine room_claim;
end;

-- List engine: refill

ruleset c: Counter do
  -- Unsent spills go first, so a refill request follows its counter's spill on the stream
  rule "request refill"
    linked & refill_wanted(c) & room_for(c) & !spill_unsent() & available() >= 2 & has_space(to_host)
  ==>
  var want: ChunkCount;
  var e: Entry;
  var message: Message;
  begin
    cover "refill requested before its spill is acknowledged" counters[c].spill = SPILL_WAIT;
    cover "refill of one entry" available() = 2;
    drop_claim(c);
    alias counter: counters[c] do
      want := (available() - 1 > CHUNK ? CHUNK : available() - 1);
      for i: ReserveIndex do
        if i <= want then
          allocate(e);
          counter.reserved[i] := e;
        end;
      end;
      counter.reserved_count := want + 1;
      counter.refill := REFILL_WAIT;
      undefine message;
      message.kind := REFILL_REQUEST;
      message.counter := c;
      message.count := want;
      push(to_host, message);
    end;
  end;

  -- The chunk is the reservation less its last entry, which becomes the marker entry for
  -- what remains in host memory when the list has none
  rule "merge refill"
    counters[c].refill = REFILL_STAGED
  ==>
  var chunk: ChunkCount;
  var spare: Entry;
  var ahead: ListLength;
  var old: array [ListIndex] of Entry;
  var old_length: ListLength;
  var rest: ListLength;
  var merged: ChunkCount;
  var marker_entry: Entry;
  var marker_placed: boolean;
  begin
    alias counter: counters[c] do
      chunk := counter.reserved_count - 1;
      spare := counter.reserved[chunk];
      if counter.spilled then
        cover "merge into a list headed by its spilled part with operations behind" counter.length > 0;
        ahead := 0;
        rest := 0;
        if counter.more then
          cover "marker entry taken from the reservation" true;
          store[spare].marker := true;
          marker_entry := spare;
        else
          release_entry(spare);
        end;
      else
        ahead := marker_index(c);
        assert ahead < counter.length "refill merged without a marker";
        rest := ahead + 1;
        marker_entry := counter.list[ahead];
        release_entry(spare);
      end;
      old := counter.list;
      old_length := counter.length;
      undefine counter.list;
      counter.length := 0;
      cover "chunk merged ahead of a kept marker and later entries" counter.more & rest < old_length;

      -- Entries ahead of the marker stay in front
      for i: ListIndex do
        if i < ahead then
          counter.list[counter.length] := old[i];
          counter.length := counter.length + 1;
        end;
      end;

      -- Chunk in place of the marker, ahead of equal thresholds
      merged := 0;
      marker_placed := !counter.more;
      while merged < chunk | rest < old_length do
        if merged < chunk
           & (rest >= old_length
              | store[counter.reserved[merged]].threshold <= store[old[rest]].threshold) then
          counter.list[counter.length] := counter.reserved[merged];
          merged := merged + 1;
        else
          -- Marker for the rest goes after the chunk and ahead of equal thresholds
          if !marker_placed & merged = chunk & store[old[rest]].threshold >= counter.next then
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
      if !counter.more & !counter.spilled then release_entry(marker_entry); end;

      counter.spilled := false;
      undefine counter.first;
      counter.merged := chunk;
      undefine counter.reserved;
      counter.reserved_count := 0;
      undefine counter.more;
      undefine counter.next;
      counter.refill := REFILL_MERGED;
    end;
  end;

  rule "send confirm"
    linked & counters[c].refill = REFILL_MERGED & !spill_unsent() & has_space(to_host)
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

function all_spilled(): boolean;
begin
  return forall c: Counter do counters[c].spilled | marker_index(c) < counters[c].length end;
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
      cover "post taken while every counter holds a spilled part" all_spilled();
      slot := SLOT_FULL;
      taken := taken + 1;
      slot_counter := message.counter;
      slot_descriptor := message.descriptors[0];

    case REFILL_ANSWER:
      alias counter: counters[message.counter] do
        if counter.refill != REFILL_WAIT then error "REFILL_ANSWER without a request"; end;
        if message.count = 0 | message.count >= counter.reserved_count then
          error "REFILL_ANSWER count outside the reservation";
        end;

        -- The chunk and one spare entry stay reserved
        for i: ReserveIndex do
          if i < message.count then
            store[counter.reserved[i]].marker := false;
            store[counter.reserved[i]].threshold := message.descriptors[i].threshold;
            store[counter.reserved[i]].op := message.descriptors[i].op;
          elsif i > message.count & i < counter.reserved_count then
            release_entry(counter.reserved[i]);
            undefine counter.reserved[i];
          end;
        end;
        counter.reserved_count := message.count + 1;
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
        undefine counter.sequence;
        undefine counter.table_slot;
        undefine counter.behind;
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
      undefine newest;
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
  RESETS & !calm
==>
begin
  cover "host reset with a refill answer outstanding" exists c: Counter do counters[c].refill = REFILL_WAIT end;
  cover "host reset with a confirm outstanding" exists c: Counter do counters[c].refill = REFILL_ACK_WAIT end;
  cover "host reset with two spills unacknowledged" forall c: Counter do counters[c].spill != SPILL_IDLE end;
  unlink();
  if slot = SLOT_GRANTED then slot := SLOT_FREE; end;
  for c: Counter do
    if counters[c].spill = SPILL_WAIT then counters[c].spill := SPILL_QUEUED; end;
    if counters[c].refill = REFILL_WAIT then drop_refill(c); end;
    if counters[c].refill = REFILL_ACK_WAIT then counters[c].refill := REFILL_MERGED; end;
  end;
end;

rule "core reset"
  RESETS & !calm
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
  next_sequence := 0;
  slot := SLOT_FREE;
  undefine slot_counter;
  undefine slot_descriptor;
  taken := 0;
  undefine room_claim;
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

-- Liveness: once resets, events and new posts stop, every due operation is released, and a
-- host with posts left gets a credit with no release to make room
rule "calm"
  !calm
==>
begin
  calm := true;
end;

function due_taken(): boolean;
begin
  return exists o: OpId do
    o < created & operations[o].status = OP_LIVE & operations[o].inserted
    & operations[o].threshold <= counters[operations[o].counter].value
  end;
end;

-- Once nothing taken is due the block may stop
rule "at rest"
  CHECK_STALL & calm & !due_taken()
==>
begin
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
    for i: ReserveIndex do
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

-- A marker entry stands only between operations, so every one of them can be freed by
-- spilling the operations ahead of it
function well_formed(c: Counter): boolean;
var markers: 0..ENTRIES;
begin
  markers := 0;
  for i: ListIndex do
    if i < counters[c].length then
      if store[counters[c].list[i]].marker then
        if i = 0 then return false; end;
        markers := markers + 1;
      elsif operations[store[counters[c].list[i]].op].counter != c then
        return false;
      end;
      if i > 0 then
        if store[counters[c].list[i - 1]].threshold > store[counters[c].list[i]].threshold then return false; end;
      end;
    end;
  end;
  if counters[c].spilled then return markers = 0; end;
  return markers <= 1;
end;

invariant "lists are sorted and marker entries stand only between operations"
  forall c: Counter do well_formed(c) end;

-- Region descriptors that a refill has taken on chip and the host has not yet removed
function lent(c: Counter; i: OpId): boolean;
begin
  switch counters[c].refill
  case REFILL_STAGED:
    return regions[c].front = counters[c].position & i + 1 < counters[c].reserved_count;
  case REFILL_MERGED, REFILL_ACK_WAIT:
    return regions[c].front = counters[c].position & i < counters[c].merged;
  else
    return false;
  end;
end;

-- An operation is at home on chip (a list, a staged chunk or the post slot), in a held spill,
-- in host memory, or released. A held spill that the host has applied and a chunk that the
-- host has not yet removed are in both places, and count once.
function placed_once(): boolean;
var chip: array [OpId] of 0..ENTRIES + 1;
var held: array [OpId] of 0..ENTRIES;
var host: array [OpId] of 0..POSTS * COUNTERS;
var lent_copies: array [OpId] of 0..POSTS * COUNTERS;
var o: OpId;
begin
  for k: OpId do
    chip[k] := 0;
    held[k] := 0;
    host[k] := 0;
    lent_copies[k] := 0;
  end;
  for c: Counter do
    for i: ListIndex do
      if i < counters[c].length then
        if !store[counters[c].list[i]].marker then
          o := store[counters[c].list[i]].op;
          chip[o] := chip[o] + 1;
        end;
      end;
    end;
    if counters[c].refill = REFILL_STAGED then
      for i: ReserveIndex do
        if i + 1 < counters[c].reserved_count then
          o := store[counters[c].reserved[i]].op;
          chip[o] := chip[o] + 1;
        end;
      end;
    end;
    for i: OpId do
      if i < counters[c].held_length then
        o := store[counters[c].held[i]].op;
        held[o] := held[o] + 1;
      end;
      if i < regions[c].length then
        o := regions[c].descriptors[i].op;
        host[o] := host[o] + 1;
        if lent(c, i) then lent_copies[o] := lent_copies[o] + 1; end;
      end;
    end;
  end;
  if slot = SLOT_FULL then
    chip[slot_descriptor.op] := chip[slot_descriptor.op] + 1;
  end;

  for k: OpId do
    if k < created then
      if chip[k] + held[k] > 1 | host[k] > 1 then return false; end;
      if lent_copies[k] > 0 & held[k] > 0 then return false; end;
      switch operations[k].status
      case OP_LIVE:
        if k < base + taken then
          if held[k] = 0 & chip[k] + host[k] - lent_copies[k] != 1 then return false; end;
        else
          -- Not yet taken by the block: only on a stream, or lost and posted again
          if chip[k] + held[k] + host[k] != 0 then return false; end;
        end;
      case OP_RELEASED:
        -- After a core reset the host keeps its regions until the core marker reaches it
        if chip[k] + held[k] != 0 | (host[k] != lent_copies[k] & !core_unechoed) then return false; end;
      case OP_DISCARDED:
        if chip[k] + held[k] != 0 then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "every operation is on chip, in host memory or released, exactly once"
  placed_once();

function quiet(): boolean;
begin
  return linked & to_host.fill = 0 & to_block.fill = 0 & slot != SLOT_FULL & sent = created
       & forall c: Counter do counters[c].spill = SPILL_IDLE & counters[c].refill = REFILL_IDLE end;
end;

-- Once the value reaches the spilled part, the row no longer knows its threshold, and a post
-- behind it may go below it
function region_matches(c: Counter): boolean;
var marker: ListLength;
var front: Threshold;
begin
  marker := marker_index(c);
  if regions[c].length = 0 then return !counters[c].spilled & marker = counters[c].length; end;
  front := regions[c].descriptors[0].threshold;
  if counters[c].spilled then
    if isundefined(counters[c].first) then return front <= counters[c].value; end;
    return counters[c].first = front;
  end;
  if marker = counters[c].length then return false; end;
  return store[counters[c].list[marker]].threshold = front;
end;

invariant "a quiet block has a spilled part exactly where the host holds descriptors"
  quiet() -> forall c: Counter do region_matches(c) end;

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

invariant "the block comes to rest once events and posts stop"
  rest_spills <= REST_SPILLS;

function claim_waits(): boolean;
begin
  if isundefined(room_claim) then return true; end;
  return refill_wanted(room_claim);
end;

invariant "a room claim names a waiting refill"
  claim_waits();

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

liveness "a host with posts left gets a credit"
  calm -> (host_credits > 0 | (created = POSTS & base + taken = created & slot != SLOT_FULL));
