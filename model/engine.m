-- Mullite-TSM bank fire queue and list engine, one rule per core_clk cycle
--
-- One bank with its fire queue, refill port and admission rule, and the list engine with its
-- idle priorities, bank commands and in-flight table. The bank pipeline is reduced to the ops
-- in flight, and row data to what decides fires and refills.

const
  FIRE_QUEUE_DEPTH: 2;
  IN_FLIGHT_SLOTS: 2;
  -- Release 1.3 marks an acknowledged confirm, withdraws an opening command that its bank
  -- refuses, sends a confirmed slot's command from idle and locks a merge only when its bank is
  -- ready. false gives release 1.2.
  RELEASE_1_3: true;
  -- The park holds one refill request of a bank that cannot take a command while a confirmed or
  -- complete slot waits on it, and sends that slot's command with it. A confirm that a fire
  -- launch passes over gets the next turn. false gives release 1.3.
  PARK: true;
  -- Refill requests wait in a bit of their row and leave the bank on a port of their own, only
  -- into table room, and after a fire launch that held other work back the next idle cycle goes
  -- to that work. The fire queue then holds only fires, and the park and the hand-back are gone,
  -- while the confirm turn stays. Needs RELEASE_1_3 and PARK; false gives the park design.
  REFILL_PORT: true;
  -- A waiting refill that was refused a near victim is deferred. A refill request offered while
  -- the table has no refill room and a waiting refill is deferred sends that refill back to its
  -- bank, which raises it again at once or at the row's next write, and the request then takes
  -- its slot. Needs REFILL_PORT; false gives the refill port design without the return.
  REFILL_RETURN: true;
  -- The liveness properties are checked only when true, since their final pass runs on one
  -- thread and takes longer than the rest of the run
  CHECK_LIVENESS: false;
  -- The property that every refill request waiting in its bank enters the table has the longest
  -- paths to its goal and takes most of the final pass
  REQUEST_LIVENESS: true;
  -- false leaves out the victim selector and so every spill
  SPILLS: true;
  -- A spill holds its table slot until SPILL_ACK. false frees the slot at the spill's close, as
  -- if it were sent and acknowledged at once, which the liveness runs use to stay within time.
  HELD_SPILLS: true;
  CHOICES: 5;

type
  Counter: scalarset(3);
  Slot: 0..IN_FLIGHT_SLOTS - 1;
  QueueIndex: 0..FIRE_QUEUE_DEPTH - 1;
  QueueCount: 0..FIRE_QUEUE_DEPTH;
  Choice: 0..CHOICES - 1;

  Head: enum { HEAD_NONE, HEAD_OPERATION, HEAD_MARKER };

  -- low: the distance is zero under an operation head, or within the refill watermark under
  -- a marker head. It is undefined without a head.
  RowRecord: record
    head: Head;
    low: boolean;
    fire_pending: boolean;
    refilling: boolean;
  end;

  RequestKind: enum { REQUEST_FIRE, REQUEST_REFILL };

  Request: record
    valid: boolean;
    kind: RequestKind;
    counter: Counter;
  end;

  -- REARM writes the head and clears fire_pending, UNLOCK only clears fire_pending
  -- RETURN clears refilling and raises the refill again only when nearer is set
  CommandKind: enum { COMMAND_LOCK, COMMAND_REARM, COMMAND_UNLOCK, COMMAND_CLEAR_REFILLING, COMMAND_RETURN };

  Command: record
    kind: CommandKind;
    counter: Counter;
    head: Head;
    low: boolean;
    nearer: boolean;
  end;

  -- An event picks its counter in S2, the only stage that acts on it here
  Op: record
    valid: boolean;
    command: boolean;
  end;

  EventEffect: record
    counter: Counter;
    reaches: boolean;
  end;

  SlotState: enum {
    SLOT_SPILL_HELD,
    SLOT_REFILL_WAITING,
    SLOT_REFILL_REQUESTED,
    SLOT_REFILL_COMPLETE,
    SLOT_REFILL_CONFIRMING,
    SLOT_REFILL_CONFIRMED
  };

  TableSlot: record
    valid: boolean;
    state: SlotState;
    sent: boolean;
    blocked: boolean;
    deferred: boolean;
    counter: Counter;
  end;

  BeatKind: enum { BEAT_REFILL_HEADER, BEAT_SPILL_ACK, BEAT_CONFIRM_ACK };

  Beat: record
    valid: boolean;
    kind: BeatKind;
    slot: Slot;
  end;

  CounterHolder: record
    valid: boolean;
    counter: Counter;
  end;

  State: enum {
    STATE_IDLE,
    STATE_COMMAND,
    STATE_REPLY,
    STATE_RX_MATCH,
    STATE_RX,
    STATE_SEND,
    STATE_WALK,
    STATE_POST_START,
    STATE_SPILL_CHECK,
    STATE_SPILL_START,
    STATE_MERGE_START,
    STATE_CONFIRM_DONE,
    STATE_REFILL_RETURN
  };

var
  -- Bank: rows as S2 sees them, pipeline, command hold, fire queue
  rows: array [Counter] of RowRecord;
  s0: Op;
  s1: Op;
  s2: Op;
  s3_valid: boolean;
  s3_command: boolean;
  reply: RowRecord;
  command_issue: boolean;
  command_in_flight: boolean;
  s3_push: Request;
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  port: Request;

  -- Bank refill requests: the one raised in S3, the waiting rows and the refill port. The port
  -- may load any waiting row, which covers the rotation. Its counter is picked in a step of
  -- its own after the edge that loads it, and refill_raised keeps the row set at that edge,
  -- which the pick must pass over.
  s3_refill: CounterHolder;
  refill_wanted: array [Counter] of boolean;
  refill_port: CounterHolder;
  refill_raised: CounterHolder;

  -- List manager
  state: State;
  return_state: State;
  command: Command;
  op_counter: Counter;
  op_slot: Slot;
  received: Beat;
  table: array [Slot] of TableSlot;
  request_taken: boolean;
  fire_waiting: boolean;
  refill_pick: boolean;
  refill_taken: boolean;
  handed_back: boolean;
  spill_skip: boolean;
  post_blocked: boolean;
  parked: CounterHolder;
  confirm_turn: boolean;
  host_turn: boolean;

  -- Other units and the host: the refill stream head, the post queue head, whether the
  -- selector offers a victim while the store calls for a spill, and the answers that the host
  -- owes. The counter of a victim, and of a post not yet tried, is picked only when the spill
  -- check or the post's lock command first needs it, since nothing reads it before.
  rx: Beat;
  post: CounterHolder;
  victim_valid: boolean;
  owed: array [Slot] of boolean;

  -- Checker state
  active: array [Counter] of boolean;
  handed: array [Counter] of boolean;
  acknowledged: array [Slot] of boolean;
  cleared: array [Slot] of boolean;

-- Table decode

function refill_slot(s: Slot): boolean;
begin
  return table[s].valid & table[s].state != SLOT_SPILL_HELD;
end;

function refill_slot_of(c: Counter): boolean;
begin
  return exists s: Slot do refill_slot(s) & table[s].counter = c end;
end;

-- A refill slot whose counter still has refilling set on its account
function refilling_slot_of(c: Counter): boolean;
begin
  return exists s: Slot do refill_slot(s) & table[s].counter = c & !cleared[s] end;
end;

function has_free_slot(): boolean;
begin
  return exists s: Slot do !table[s].valid end;
end;

function free_slot(): Slot;
begin
  for s: Slot do
    if !table[s].valid then return s; end;
  end;
  error "no free slot";
end;

function in_state(s: Slot; wanted: SlotState): boolean;
begin
  return table[s].valid & table[s].state = wanted;
end;

function any_in(wanted: SlotState): boolean;
begin
  return exists s: Slot do in_state(s, wanted) end;
end;

function first_in(wanted: SlotState): Slot;
begin
  for s: Slot do
    if in_state(s, wanted) then return s; end;
  end;
  error "no slot in the wanted state";
end;

function unsent(s: Slot; spill: boolean): boolean;
begin
  if !table[s].valid then return false; end;
  if spill then
    if table[s].state != SLOT_SPILL_HELD then return false; end;
  elsif table[s].state != SLOT_REFILL_REQUESTED & table[s].state != SLOT_REFILL_CONFIRMING then
    return false;
  end;
  return !table[s].sent;
end;

function any_unsent(spill: boolean): boolean;
begin
  return exists s: Slot do unsent(s, spill) end;
end;

function first_unsent(spill: boolean): Slot;
begin
  for s: Slot do
    if unsent(s, spill) then return s; end;
  end;
  error "no unsent slot";
end;

function mergeable(s: Slot): boolean;
begin
  return in_state(s, SLOT_REFILL_COMPLETE) & !table[s].blocked;
end;

function any_mergeable(): boolean;
begin
  return exists s: Slot do mergeable(s) end;
end;

-- Waiting refills refused a near victim, and those that a refusal may still defer
function deferred(s: Slot): boolean;
begin
  return in_state(s, SLOT_REFILL_WAITING) & table[s].deferred;
end;

function any_deferred(): boolean;
begin
  return exists s: Slot do deferred(s) end;
end;

function first_deferred(): Slot;
begin
  for s: Slot do
    if deferred(s) then return s; end;
  end;
  error "no deferred slot";
end;

function starving(s: Slot): boolean;
begin
  return in_state(s, SLOT_REFILL_WAITING) & !table[s].deferred;
end;

function any_starving(): boolean;
begin
  return exists s: Slot do starving(s) end;
end;

function first_starving(): Slot;
begin
  for s: Slot do
    if starving(s) then return s; end;
  end;
  error "no starving slot";
end;

function parked_counter(c: Counter): boolean;
begin
  return parked.valid & parked.counter = c;
end;

function first_mergeable(): Slot;
begin
  for s: Slot do
    if mergeable(s) then return s; end;
  end;
  error "no mergeable slot";
end;

-- Refills keep one slot free for spills
function refill_room(): boolean;
var used: 0..IN_FLIGHT_SLOTS;
begin
  used := 0;
  for s: Slot do
    if refill_slot(s) then used := used + 1; end;
  end;
  return has_free_slot() & used < IN_FLIGHT_SLOTS - 1;
end;

-- The first command of a post, merge, spill, confirm or refill return, which release 1.3
-- withdraws when its bank refuses it
function opening(): boolean;
begin
  return return_state = STATE_POST_START | return_state = STATE_MERGE_START
       | return_state = STATE_SPILL_START | return_state = STATE_CONFIRM_DONE
       | return_state = STATE_REFILL_RETURN;
end;

-- Bank occupancy

function ops_in_flight(): 0..3;
begin
  return (s0.valid ? 1 : 0) + (s1.valid ? 1 : 0) + (s2.valid ? 1 : 0);
end;

function fire_used(): 0..FIRE_QUEUE_DEPTH + 2;
begin
  return queue_count + (s3_push.valid ? 1 : 0) + (port.valid ? 1 : 0);
end;

function command_room(): boolean;
begin
  return fire_used() + ops_in_flight() + 1 <= FIRE_QUEUE_DEPTH;
end;

function command_ready(): boolean;
begin
  return !command_in_flight & command_room();
end;

function event_admit(): boolean;
begin
  return fire_used() + ops_in_flight() + 2 <= FIRE_QUEUE_DEPTH;
end;

function event_possible(): boolean;
begin
  return state != STATE_COMMAND & !command_issue & event_admit();
end;

function event_in_s2(): boolean;
begin
  return s2.valid & !s2.command;
end;

function requests_of(c: Counter; kind: RequestKind): 0..FIRE_QUEUE_DEPTH + 2;
var count: 0..FIRE_QUEUE_DEPTH + 2;
begin
  count := 0;
  if port.valid then
    if port.counter = c & port.kind = kind then count := count + 1; end;
  end;
  if s3_push.valid then
    if s3_push.counter = c & s3_push.kind = kind then count := count + 1; end;
  end;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].counter = c & queue[i].kind = kind then count := count + 1; end;
    end;
  end;
  return count;
end;

function request_for(c: Counter; kind: RequestKind): boolean;
begin
  return requests_of(c, kind) > 0;
end;

function fire_queued(): boolean;
begin
  return exists c: Counter do request_for(c, REQUEST_FIRE) end;
end;

function fire_at_head(): boolean;
begin
  if !port.valid | request_taken then return false; end;
  return port.kind = REQUEST_FIRE;
end;

function refill_waiting(): boolean;
begin
  return exists c: Counter do refill_wanted[c] end;
end;

function return_possible(): boolean;
begin
  return REFILL_RETURN & refill_pick & !refill_taken & any_deferred();
end;

-- A refill asks for a spill only while no spill waits for its SPILL_ACK
function refusal_possible(): boolean;
begin
  return REFILL_RETURN & any_starving() & !any_in(SLOT_SPILL_HELD);
end;

-- Work below the fires at idle, which gets the next idle cycle after a fire launch that held
-- it back. reserve stands for a waiting refill finding two entries available.
function host_work(refill_offered: boolean; reserve: boolean): boolean;
begin
  return any_unsent(true) | any_unsent(false) | (refill_offered & refill_room())
       | (any_in(SLOT_REFILL_WAITING) & reserve) | (REFILL_RETURN & refill_offered & any_deferred())
       | (victim_valid & has_free_slot())
       | any_mergeable() | (post.valid & !post_blocked);
end;

-- Number of choices the engine has in its current state. At idle a waiting refill may find
-- fewer than two entries available, and then lets the lower priorities go. A refill return
-- chosen then finds its counter nearer than at the refusal (choice 2) or not.
function choices(): 1..CHOICES;
begin
  switch state
  case STATE_IDLE:
    if return_possible() then return 3; end;
    return any_in(SLOT_REFILL_WAITING) ? 2 : 1;
  case STATE_WALK:
    return 5;
  case STATE_MERGE_START:
    return 4;
  case STATE_POST_START:
    return 3;
  case STATE_SPILL_START:
    return refusal_possible() ? 4 : 3;
  case STATE_SPILL_CHECK:
    return any_in(SLOT_SPILL_HELD) ? 2 : 1;
  else
    return 1;
  end;
end;

-- Closing re-arm picked by a choice: an operation or marker head, low or not. A close that
-- leaves the list empty is left out, since an operation head that no event reaches does the same.
procedure rearm(c: Counter; choice: 0..3);
begin
  undefine command;
  command.kind := COMMAND_REARM;
  command.counter := c;
  if choice < 2 then
    command.head := HEAD_OPERATION;
    command.low := choice = 1;
  else
    command.head := HEAD_MARKER;
    command.low := choice = 3;
  end;
end;

procedure unlock(c: Counter);
begin
  undefine command;
  command.kind := COMMAND_UNLOCK;
  command.counter := c;
end;

procedure offer(kind: CommandKind; c: Counter; next: State);
begin
  undefine command;
  command.kind := kind;
  command.counter := c;
  return_state := next;
  state := STATE_COMMAND;
end;

-- A confirm or merge lock that a park takes room for
procedure paired_command();
var s: Slot;
begin
  if any_in(SLOT_REFILL_CONFIRMED) then
    s := first_in(SLOT_REFILL_CONFIRMED);
    op_slot := s;
    offer(COMMAND_CLEAR_REFILLING, table[s].counter, STATE_CONFIRM_DONE);
  else
    s := first_mergeable();
    op_slot := s;
    op_counter := table[s].counter;
    offer(COMMAND_LOCK, table[s].counter, STATE_MERGE_START);
  end;
end;

-- The closing command of a list operation, already in the command register
procedure finish();
begin
  return_state := STATE_IDLE;
  state := STATE_COMMAND;
  undefine reply;
end;

procedure go_idle();
begin
  state := STATE_IDLE;
  undefine return_state;
  undefine command;
  undefine op_counter;
  undefine op_slot;
  undefine reply;
  undefine received;
end;

procedure clear_slot(s: Slot);
begin
  undefine table[s];
  table[s].valid := false;
  acknowledged[s] := false;
  cleared[s] := false;
end;

-- Start of a list operation, for the overlap check. A walk starts from its own fire request.
procedure begin_operation(c: Counter; walk: boolean);
begin
  if active[c] then error "two list operations on one counter overlap"; end;
  if walk then
    if !rows[c].fire_pending | rows[c].head != HEAD_OPERATION then
      error "a walk starts on a counter whose fired head has changed";
    end;
  elsif request_for(c, REQUEST_FIRE) then
    error "a list operation passes its lock while a fire request of its counter is queued";
  end;
  active[c] := true;
end;

-- Op in S2: the row update, fire and refill detection, and the command checks
procedure update(op: Op; effect: EventEffect; var request: Request);
var row: RowRecord;
var c: Counter;
var s: Slot;
begin
  undefine request;
  request.valid := false;
  -- An event that reaches no threshold changes nothing, since every write has raised what its
  -- row asks for. A row whose refill came back without a raise asks at its next write, for which
  -- an event that reaches its counter's threshold stands.
  if !op.command & !effect.reaches then return; end;
  if op.command then
    c := command.counter;
  else
    c := effect.counter;
  end;
  row := rows[c];

  if op.command then
    -- The reply keeps only what the operation reads
    if command.kind = COMMAND_LOCK then
      reply := row;
      undefine reply.low;
      if return_state != STATE_SPILL_START then undefine reply.refilling; end;
      if return_state = STATE_MERGE_START then undefine reply.head; end;
    end;
    switch command.kind
    case COMMAND_LOCK:
      row.fire_pending := true;
    case COMMAND_REARM:
      if !active[c] then error "closing command on a counter without an operation"; end;
      active[c] := false;
      row.head := command.head;
      if command.head = HEAD_NONE then
        undefine row.low;
      else
        row.low := command.low;
      end;
      row.fire_pending := false;
    case COMMAND_UNLOCK:
      if !active[c] then error "closing command on a counter without an operation"; end;
      active[c] := false;
      row.fire_pending := false;
    case COMMAND_CLEAR_REFILLING:
      if refill_slot_of(c) then
        for t: Slot do
          if refill_slot(t) & table[t].counter = c then s := t; end;
        end;
        if !acknowledged[s] then
          error "refilling cleared before the counter's CONFIRM_ACK";
        end;
        cleared[s] := true;
      elsif !handed[c] then
        error "refilling cleared by something other than a confirm or a hand-back";
      end;
      handed[c] := false;
      row.refilling := false;
    case COMMAND_RETURN:
      if !deferred(op_slot) | table[op_slot].counter != c then
        error "refill returned that is not a deferred waiting refill";
      end;
      cleared[op_slot] := true;
      row.refilling := false;
    end;
  elsif effect.reaches & row.head != HEAD_NONE then
    row.low := true;
  end;

  if row.head = HEAD_OPERATION then
    if row.low & !row.fire_pending then
      if active[c] then error "fire requested for a counter under a list operation"; end;
      row.fire_pending := true;
      request.valid := true;
      request.kind := REQUEST_FIRE;
      request.counter := c;
    end;
  elsif row.head = HEAD_MARKER then
    if row.low & !row.refilling & !row.fire_pending
       & !(op.command & command.kind = COMMAND_RETURN & !command.nearer) then
      row.refilling := true;
      request.valid := true;
      request.kind := REQUEST_REFILL;
      request.counter := c;
    end;
  end;
  rows[c] := row;
end;

-- One core_clk edge. The bank may issue an event from its event queue, and an event in S2
-- acts on the counter and with the effect given.
procedure clock(event_wanted: boolean; effect: EventEffect; choice: Choice);
var ready: boolean;
var command_accept: boolean;
var event_issue: boolean;
var fire_any: boolean;
var refill_head: boolean;
var refill_offered: boolean;
var idle_free: boolean;
var main_start: boolean;
var fire_launch: boolean;
var take: boolean;
var refill_take: boolean;
var host_turn_next: boolean;
var work: boolean;
var idle_confirm: boolean;
var spill_start: boolean;
var handed_back_next: boolean;
var spill_skip_next: boolean;
var turn_next: boolean;
var confirm_ready: boolean;
var s: Slot;
var s2_request: Request;
var port_free: boolean;
var from_s3: boolean;
var from_s2: boolean;
var next_port: Request;
begin
  -- Bank outputs in this cycle
  ready := command_ready();
  command_accept := state = STATE_COMMAND & ready;
  event_issue := event_wanted & event_possible();
  fire_any := fire_at_head();
  if REFILL_PORT then
    refill_head := refill_port.valid & !refill_taken;
    refill_offered := refill_pick & !refill_taken;
    if refill_offered & !refill_port.valid then error "refill offered from a stale pick"; end;
  else
    refill_head := false;
    if port.valid & !request_taken then
      refill_head := port.kind = REQUEST_REFILL;
    end;
    refill_offered := refill_pick & !request_taken;
    if refill_offered & !refill_head then error "refill offered from a stale pick"; end;
  end;

  -- List manager
  idle_free := state = STATE_IDLE & !rx.valid;
  main_start := false;
  fire_launch := false;
  take := false;
  refill_take := false;
  host_turn_next := host_turn;
  handed_back_next := handed_back;
  spill_skip_next := spill_skip;
  turn_next := confirm_turn;
  confirm_ready := any_in(SLOT_REFILL_CONFIRMED) & ready;
  work := host_work(refill_offered, choice = 0);
  idle_confirm := false;
  spill_start := false;

  switch state
  case STATE_IDLE:
    handed_back_next := false;
    spill_skip_next := false;
    host_turn_next := false;
    if rx.valid then
      received := rx;
      undefine rx;
      rx.valid := false;
      state := STATE_RX_MATCH;
    elsif PARK & confirm_turn & confirm_ready then
      -- A confirm passed over by a fire launch goes ahead of the next one
      main_start := true;
      s := first_in(SLOT_REFILL_CONFIRMED);
      op_slot := s;
      offer(COMMAND_CLEAR_REFILLING, table[s].counter, STATE_CONFIRM_DONE);
    elsif fire_waiting & !(REFILL_PORT & host_turn) then
      -- a fire request seen in an earlier cycle launches below
    elsif any_unsent(true) then
      main_start := true;
      op_slot := first_unsent(true);
      state := STATE_SEND;
    elsif any_unsent(false) then
      main_start := true;
      op_slot := first_unsent(false);
      state := STATE_SEND;
    elsif PARK & !REFILL_PORT & parked.valid & refill_room() then
      s := free_slot();
      table[s].valid := true;
      table[s].state := SLOT_REFILL_WAITING;
      table[s].sent := false;
      table[s].blocked := false;
      table[s].deferred := false;
      table[s].counter := parked.counter;
      undefine parked;
      parked.valid := false;
    elsif refill_offered & refill_room() then
      s := free_slot();
      table[s].valid := true;
      table[s].state := SLOT_REFILL_WAITING;
      table[s].sent := false;
      table[s].blocked := false;
      table[s].deferred := false;
      if REFILL_PORT then
        refill_take := true;
        table[s].counter := refill_port.counter;
      else
        take := true;
        table[s].counter := port.counter;
      end;
    elsif PARK & !REFILL_PORT & refill_offered & !ready & !parked.valid
          & (any_in(SLOT_REFILL_CONFIRMED) | any_mergeable()) then
      -- The request is parked with refilling set, and the waiting slot's command takes the room
      main_start := true;
      take := true;
      parked.valid := true;
      parked.counter := port.counter;
      paired_command();
    elsif !REFILL_PORT & refill_offered & !handed_back then
      -- No table room: the request goes back to its bank, which raises it again
      main_start := true;
      handed_back_next := true;
      take := true;
      handed[port.counter] := true;
      offer(COMMAND_CLEAR_REFILLING, port.counter, STATE_IDLE);
    elsif any_in(SLOT_REFILL_WAITING) & choice = 0 then
      s := first_in(SLOT_REFILL_WAITING);
      table[s].state := SLOT_REFILL_REQUESTED;
      table[s].sent := false;
    elsif return_possible() then
      -- The offered request is taken from idle once the returned refill's slot is free
      main_start := true;
      s := first_deferred();
      op_slot := s;
      offer(COMMAND_RETURN, table[s].counter, STATE_REFILL_RETURN);
      command.nearer := choice = 2;
    elsif RELEASE_1_3 & confirm_ready & !fire_any then
      main_start := true;
      if fire_waiting then error "confirm command sent ahead of a waiting fire request"; end;
      idle_confirm := true;
      s := first_in(SLOT_REFILL_CONFIRMED);
      op_slot := s;
      offer(COMMAND_CLEAR_REFILLING, table[s].counter, STATE_CONFIRM_DONE);
    elsif victim_valid & has_free_slot() & !spill_skip then
      main_start := true;
      if fire_waiting & !(REFILL_PORT & host_turn) then
        error "spill started ahead of a waiting fire request";
      end;
      spill_start := true;
      op_slot := free_slot();
      victim_valid := false;
      state := STATE_SPILL_CHECK;
    elsif any_mergeable() then
      main_start := true;
      if fire_waiting & !(REFILL_PORT & host_turn) then
        error "merge started ahead of a waiting fire request";
      end;
      -- With the park, a merge never finds its bank without room at this size
      if !RELEASE_1_3 | ready then
        cover "a merge goes after a hand-back" REFILL_PORT | handed_back;
        s := first_mergeable();
        op_slot := s;
        op_counter := table[s].counter;
        offer(COMMAND_LOCK, table[s].counter, STATE_MERGE_START);
      end;
    elsif post.valid & !post_blocked then
      main_start := true;
      if fire_waiting & !(REFILL_PORT & host_turn) then
        error "post started ahead of a waiting fire request";
      end;
      cover "a post goes after a hand-back" REFILL_PORT | handed_back;
      undefine command;
      command.kind := COMMAND_LOCK;
      if !isundefined(post.counter) then
        op_counter := post.counter;
        command.counter := post.counter;
      end;
      return_state := STATE_POST_START;
      state := STATE_COMMAND;
    end;

    -- Release walk: the fire request carries the counter and its head. A confirm that could
    -- have gone is passed over.
    fire_launch := idle_free & fire_any & !main_start;
    if fire_launch then
      turn_next := confirm_ready;
      host_turn_next := fire_waiting & work;
      take := true;
      op_counter := port.counter;
      begin_operation(port.counter, true);
      state := STATE_WALK;
    end;

    -- With the refill port only fires fill the queue, so a refused confirm always has a fire
    -- ahead of it, whose launch gives it the confirm turn. With one bank the confirm from idle
    -- is then never reached.
    cover "confirm command sent from idle" REFILL_PORT | idle_confirm;
    cover "a spill goes after a hand-back" REFILL_PORT | (spill_start & handed_back);

  case STATE_COMMAND:
    if ready then
      state := STATE_REPLY;
    elsif PARK & !REFILL_PORT & opening() & request_taken then
      -- Sent with a parked request, which leaves the bank at this edge
    elsif RELEASE_1_3 & opening() then
      -- Withdrawn: nothing has changed, and idle chooses the operation again
      cover "opening command withdrawn" true;
      cover "confirm command withdrawn" return_state = STATE_CONFIRM_DONE;
      cover "refill return withdrawn" !REFILL_RETURN | !SPILLS | return_state = STATE_REFILL_RETURN;
      go_idle();
    end;

  case STATE_REPLY:
    if s3_valid & s3_command then
      state := return_state;
      undefine return_state;
      undefine command;
      if state = STATE_IDLE then go_idle(); end;
    end;

  -- Refill stream beat, taken at idle and matched against the table
  case STATE_RX_MATCH:
    state := STATE_RX;

  case STATE_RX:
    s := received.slot;
    switch received.kind
    case BEAT_REFILL_HEADER:
      table[s].state := SLOT_REFILL_COMPLETE;
      table[s].blocked := false;
      go_idle();
    case BEAT_SPILL_ACK:
      clear_slot(s);
      go_idle();
    case BEAT_CONFIRM_ACK:
      cover "CONFIRM_ACK meets a full fire queue" fire_used() = FIRE_QUEUE_DEPTH;
      acknowledged[s] := true;
      op_slot := s;
      if RELEASE_1_3 then
        table[s].state := SLOT_REFILL_CONFIRMED;
      end;
      offer(COMMAND_CLEAR_REFILLING, table[s].counter, STATE_CONFIRM_DONE);
      undefine received;
    end;

  case STATE_CONFIRM_DONE:
    clear_slot(op_slot);
    turn_next := false;
    go_idle();

  case STATE_REFILL_RETURN:
    clear_slot(op_slot);
    go_idle();

  case STATE_SEND:
    table[op_slot].sent := true;
    owed[op_slot] := true;
    go_idle();

  -- The release queue may hold the walk for any number of cycles
  case STATE_WALK:
    if choice > 0 then
      post_blocked := false;
      for t: Slot do
        if table[t].valid then table[t].blocked := false; end;
      end;
      rearm(op_counter, choice - 1);
      finish();
    end;

  -- Post: find, allocate, write and link are folded into the cycle after the reply
  case STATE_POST_START:
    if reply.fire_pending then
      post_blocked := true;
      post.counter := op_counter;
      go_idle();
    else
      begin_operation(op_counter, false);
      undefine post;
      post.valid := false;
      if choice = 0 & reply.head != HEAD_NONE then
        -- a post behind the head leaves the head as it is
        unlock(op_counter);
      else
        rearm(op_counter, choice = 2 ? 1 : 0);
      end;
      finish();
    end;

  -- Choice 1 is a victim whose spill is held
  case STATE_SPILL_CHECK:
    if refill_slot_of(op_counter) | choice = 1 then
      spill_skip_next := true;
      go_idle();
    else
      offer(COMMAND_LOCK, op_counter, STATE_SPILL_START);
    end;

  -- Choice 2 is a victim near its watermark, or no entry for a new marker, and choice 3 a near
  -- victim refused to a waiting refill, which defers that refill
  case STATE_SPILL_START:
    if reply.fire_pending then
      spill_skip_next := true;
      go_idle();
    else
      begin_operation(op_counter, false);
      if reply.head != HEAD_OPERATION | reply.refilling | choice >= 2 then
        spill_skip_next := true;
        if choice = 3 then
          s := first_starving();
          table[s].deferred := true;
        end;
        unlock(op_counter);
      else
        if HELD_SPILLS then
          s := op_slot;
          table[s].valid := true;
          table[s].state := SLOT_SPILL_HELD;
          table[s].sent := false;
          table[s].blocked := false;
        end;
        rearm(op_counter, choice + 2);
      end;
      finish();
    end;

  case STATE_MERGE_START:
    if reply.fire_pending then
      table[op_slot].blocked := true;
      go_idle();
    else
      begin_operation(op_counter, false);
      table[op_slot].state := SLOT_REFILL_CONFIRMING;
      table[op_slot].sent := false;
      rearm(op_counter, choice);
      finish();
    end;
  end;

  -- S2
  undefine s2_request;
  s2_request.valid := false;
  if s2.valid then
    update(s2, effect, s2_request);
  end;

  -- Refill port: a take clears the row's bit at the edge where the bank sees it, and the port
  -- loads again at the edge after. A single waiting row is loaded here, and with more the
  -- counter is picked after the edge.
  if REFILL_PORT then
    if refill_port.valid then
      if refill_taken then
        refill_wanted[refill_port.counter] := false;
        undefine refill_port;
        refill_port.valid := false;
      end;
    elsif refill_waiting() then
      refill_port.valid := true;
      if !exists c: Counter do exists d: Counter do c != d & refill_wanted[c] & refill_wanted[d] end end then
        for c: Counter do
          if refill_wanted[c] then refill_port.counter := c; end;
        end;
      end;
    end;

    -- S3 marks its raised request
    if s3_refill.valid then
      if refill_wanted[s3_refill.counter] then error "second refill request for one row"; end;
      refill_wanted[s3_refill.counter] := true;
      if isundefined(refill_port.counter) & refill_port.valid then refill_raised := s3_refill; end;
    end;
    undefine s3_refill;
    s3_refill.valid := false;
    if s2_request.valid & s2_request.kind = REQUEST_REFILL then
      s3_refill.valid := true;
      s3_refill.counter := s2_request.counter;
      undefine s2_request;
      s2_request.valid := false;
    end;
  end;

  -- Fire queue: the port register loads the oldest row, else S3's request, else S2's
  port_free := !port.valid | request_taken;
  from_s3 := false;
  from_s2 := false;
  if port_free then
    undefine next_port;
    next_port.valid := false;
    if queue_count > 0 then
      next_port := queue[0];
      for i: QueueIndex do
        if i < FIRE_QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[FIRE_QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    elsif s3_push.valid then
      next_port := s3_push;
      from_s3 := true;
    elsif s2_request.valid then
      next_port := s2_request;
      from_s2 := true;
    end;
    port := next_port;
  end;
  if s3_push.valid & !from_s3 then
    if queue_count = FIRE_QUEUE_DEPTH then error "fire queue overflow"; end;
    queue[queue_count] := s3_push;
    queue_count := queue_count + 1;
  end;
  undefine s3_push;
  s3_push.valid := false;
  if s2_request.valid & !from_s2 then
    s3_push := s2_request;
  end;

  -- Pipeline: a command leaves the hold register a cycle after it is taken
  if s3_valid & s3_command then command_in_flight := false; end;
  s3_valid := s2.valid;
  s3_command := s2.valid & s2.command;
  s2 := s1;
  s1 := s0;
  s0.valid := command_issue | event_issue;
  s0.command := command_issue;
  if !s0.valid then undefine s0.command; end;
  command_issue := command_accept;
  if command_accept then command_in_flight := true; end;

  -- Slot fields that no state of the slot reads
  for t: Slot do
    if table[t].valid then
      if table[t].state != SLOT_SPILL_HELD & table[t].state != SLOT_REFILL_REQUESTED
         & table[t].state != SLOT_REFILL_CONFIRMING then
        undefine table[t].sent;
      end;
      if table[t].state != SLOT_REFILL_COMPLETE then undefine table[t].blocked; end;
      if table[t].state != SLOT_REFILL_WAITING then undefine table[t].deferred; end;
    end;
  end;

  -- Registered engine signals
  request_taken := take;
  fire_waiting := fire_any & !fire_launch;
  refill_pick := refill_head;
  refill_taken := refill_take;
  handed_back := handed_back_next;
  spill_skip := spill_skip_next;
  confirm_turn := PARK & turn_next;
  host_turn := REFILL_PORT & host_turn_next;
end;

startstate
begin
  for c: Counter do
    rows[c].head := HEAD_NONE;
    undefine rows[c].low;
    rows[c].fire_pending := false;
    rows[c].refilling := false;
    active[c] := false;
    handed[c] := false;
    refill_wanted[c] := false;
  end;
  if REFILL_PORT & !(PARK & RELEASE_1_3) then error "the refill port needs PARK and RELEASE_1_3"; end;
  if REFILL_RETURN & !REFILL_PORT then error "the refill return needs REFILL_PORT"; end;
  undefine s3_refill;
  s3_refill.valid := false;
  undefine refill_port;
  refill_port.valid := false;
  undefine refill_raised;
  refill_raised.valid := false;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  s3_valid := false;
  s3_command := false;
  undefine reply;
  command_issue := false;
  command_in_flight := false;
  undefine s3_push;
  s3_push.valid := false;
  undefine queue;
  queue_count := 0;
  undefine port;
  port.valid := false;

  state := STATE_IDLE;
  undefine return_state;
  undefine command;
  undefine op_counter;
  undefine op_slot;
  undefine received;
  for s: Slot do
    undefine table[s];
    table[s].valid := false;
    owed[s] := false;
    acknowledged[s] := false;
    cleared[s] := false;
  end;
  request_taken := false;
  fire_waiting := false;
  refill_pick := false;
  refill_taken := false;
  handed_back := false;
  spill_skip := false;
  post_blocked := false;
  undefine parked;
  parked.valid := false;
  confirm_turn := false;
  host_turn := false;

  undefine rx;
  rx.valid := false;
  undefine post;
  post.valid := false;
  victim_valid := false;
end;

-- Cycles

-- A spill check, or the first cycle of a post's lock command, whose counter is not picked yet
function operation_pick_needed(): boolean;
begin
  return isundefined(op_counter)
         & (state = STATE_SPILL_CHECK | (state = STATE_COMMAND & return_state = STATE_POST_START));
end;

function refill_pick_needed(): boolean;
begin
  return refill_port.valid & isundefined(refill_port.counter);
end;

function pick_needed(): boolean;
begin
  return operation_pick_needed() | refill_pick_needed();
end;

ruleset event_wanted: boolean; choice: Choice do
  rule "cycle"
    !event_in_s2() & !pick_needed() & choice < choices() & (event_wanted -> event_possible())
  ==>
  var effect: EventEffect;
  begin
    undefine effect;
    clock(event_wanted, effect, choice);
  end;
end;

ruleset event_wanted: boolean; c: Counter; choice: Choice do
  rule "cycle with an event in S2 that reaches its counter's threshold"
    event_in_s2() & !pick_needed() & choice < choices() & (event_wanted -> event_possible())
  ==>
  var effect: EventEffect;
  begin
    effect.counter := c;
    effect.reaches := true;
    clock(event_wanted, effect, choice);
  end;
end;

ruleset event_wanted: boolean; choice: Choice do
  rule "cycle with an event in S2 that reaches nothing"
    event_in_s2() & !pick_needed() & choice < choices() & (event_wanted -> event_possible())
  ==>
  var effect: EventEffect;
  begin
    undefine effect;
    effect.reaches := false;
    clock(event_wanted, effect, choice);
  end;
end;

ruleset c: Counter do
  rule "victim or post counter picked"
    operation_pick_needed()
  ==>
  begin
    op_counter := c;
    if state = STATE_COMMAND then command.counter := c; end;
  end;
end;

ruleset c: Counter do
  rule "refill port loads a waiting row"
    refill_pick_needed() & refill_wanted[c] & !(refill_raised.valid & refill_raised.counter = c)
  ==>
  begin
    refill_port.counter := c;
    undefine refill_raised;
    refill_raised.valid := false;
  end;
end;

-- Other units and the host, which change their outputs between edges

ruleset s: Slot do
  rule "host answers"
    owed[s] & !rx.valid
  ==>
  begin
    owed[s] := false;
    rx.valid := true;
    rx.slot := s;
    switch table[s].state
    case SLOT_SPILL_HELD:
      rx.kind := BEAT_SPILL_ACK;
    case SLOT_REFILL_REQUESTED:
      rx.kind := BEAT_REFILL_HEADER;
    case SLOT_REFILL_CONFIRMING:
      rx.kind := BEAT_CONFIRM_ACK;
    else
      error "host answer owed for a slot that asked nothing";
    end;
  end;
end;

rule "post reaches the head of the post queue"
  !post.valid
==>
begin
  post.valid := true;
end;

rule "victim selector offers a counter"
  SPILLS & !victim_valid
==>
begin
  victim_valid := true;
end;


-- Properties

-- The engine waits for a bank whose fire queue is full and whose pipeline is empty. Only the
-- engine at idle takes requests from the queue, so nothing can ever make room.
invariant "a waiting bank command always gets room"
  (state = STATE_COMMAND & !(RELEASE_1_3 & opening()))
  -> !(fire_used() = FIRE_QUEUE_DEPTH & ops_in_flight() = 0 & !request_taken);

invariant "a closing command finds room at once"
  (state = STATE_COMMAND & return_state = STATE_IDLE & command.kind != COMMAND_CLEAR_REFILLING)
  -> command_ready();

invariant "the fire queue keeps a slot for every op in flight"
  fire_used() + ops_in_flight() + (command_issue ? 1 : 0) <= FIRE_QUEUE_DEPTH;

invariant "a queued request matches its row's flag"
  forall c: Counter do
    (request_for(c, REQUEST_FIRE) -> rows[c].fire_pending)
    & (request_for(c, REQUEST_REFILL) -> rows[c].refilling)
    & requests_of(c, REQUEST_FIRE) <= 1 & requests_of(c, REQUEST_REFILL) <= 1
    & (REFILL_PORT -> !request_for(c, REQUEST_REFILL))
  end;

invariant "refilling is set exactly while a request, a slot, the park or a hand-back holds it"
  forall c: Counter do
    rows[c].refilling
      = (request_for(c, REQUEST_REFILL) | (s3_refill.valid & s3_refill.counter = c) | refill_wanted[c]
         | refilling_slot_of(c) | parked_counter(c) | handed[c])
  end;

-- A row leaves the bank's table in the cycle after the list manager takes it
invariant "a refill request waits in its bank or in the table"
  forall c: Counter do
    (refill_wanted[c] & refilling_slot_of(c))
      -> (refill_taken & refill_port.valid & refill_port.counter = c)
  end;

invariant "the refill port offers a waiting row"
  (refill_port.valid & !isundefined(refill_port.counter)) -> refill_wanted[refill_port.counter];

invariant "a parked counter has no refill slot"
  forall c: Counter do
    parked_counter(c) -> !refill_slot_of(c)
  end;

-- A refill slot whose command waits for its bank (a merge's lock, or a confirm) can always
-- get it, and a parked request can always enter the table. The engine handing back refill
-- requests and withdrawing commands forever fails this.
liveness "a refill slot waiting on its bank gets its command"
  !CHECK_LIVENESS | !(any_in(SLOT_REFILL_CONFIRMED) | any_mergeable() | parked.valid);

-- Every refill request that waits in its bank can enter the table
liveness "a refill request waiting in its bank enters the table"
  !CHECK_LIVENESS | !REQUEST_LIVENESS | !refill_waiting();

-- Reached cases

cover "a bank command finds the fire queue full"
  state = STATE_COMMAND & !command_room();
cover "a closing re-arm takes the last slot"
  s3_valid & s3_command & state = STATE_REPLY & return_state = STATE_IDLE
  & command.kind = COMMAND_REARM & fire_used() = FIRE_QUEUE_DEPTH;
cover "refill request handed back"
  REFILL_PORT | (state = STATE_COMMAND & command.kind = COMMAND_CLEAR_REFILLING & handed[command.counter]);
cover "lock finds fire_pending set"
  (state = STATE_POST_START | state = STATE_SPILL_START | state = STATE_MERGE_START)
  & reply.fire_pending;
cover "fire queue full of refill requests while a refill slot waits on the bank"
  REFILL_PORT
  | (fire_used() = FIRE_QUEUE_DEPTH & !fire_queued() & (any_in(SLOT_REFILL_CONFIRMED) | any_mergeable()));

-- Reached cases of the park and the confirm turn. Release 1.3 reaches them trivially, and the
-- design those of the park.
cover "refill request parked with a confirm"
  !PARK | REFILL_PORT | (parked.valid & state = STATE_COMMAND & return_state = STATE_CONFIRM_DONE & request_taken);
cover "refill request parked with a merge lock"
  !PARK | REFILL_PORT | (parked.valid & state = STATE_COMMAND & return_state = STATE_MERGE_START & request_taken);
cover "command waits for its parked request to leave the bank"
  !PARK | REFILL_PORT | (state = STATE_COMMAND & opening() & request_taken & !command_ready());
cover "parked request with room in the table"
  !PARK | REFILL_PORT | (parked.valid & refill_room());
cover "confirm has its turn while a fire waits"
  !PARK | (state = STATE_IDLE & !rx.valid & confirm_turn & fire_waiting
           & any_in(SLOT_REFILL_CONFIRMED) & command_ready());

-- Reached cases of the refill port and the host turn, which the older designs reach trivially
cover "refill requests wait in the bank while its fire queue is full and a refill slot waits on it"
  !REFILL_PORT
  | (refill_waiting() & fire_used() = FIRE_QUEUE_DEPTH & (any_in(SLOT_REFILL_CONFIRMED) | any_mergeable()));
cover "two refill requests wait in the bank"
  !REFILL_PORT
  | exists c: Counter do exists d: Counter do c != d & refill_wanted[c] & refill_wanted[d] end end;
cover "a refill request is raised while the port holds another"
  !REFILL_PORT | (s3_refill.valid & refill_port.valid);
cover "a refill request is offered while the table has no refill room"
  !REFILL_PORT | (refill_pick & !refill_taken & !refill_room());
cover "a confirm is taken while refill requests wait in the bank"
  !REFILL_PORT
  | (state = STATE_COMMAND & return_state = STATE_CONFIRM_DONE & command_ready() & refill_waiting());
cover "host work has its turn while a fire waits"
  !REFILL_PORT
  | (state = STATE_IDLE & !rx.valid & host_turn & fire_waiting & host_work(refill_pick & !refill_taken, true));

-- Reached cases of the refill return, which the older designs and the runs without spills reach
-- trivially, since only a spill try defers a refill
cover "a refused refill goes back to its bank"
  !REFILL_RETURN | !SPILLS | (state = STATE_COMMAND & return_state = STATE_REFILL_RETURN & command_ready());
cover "a returned refill is raised again at once"
  !REFILL_RETURN | !SPILLS | (state = STATE_REPLY & return_state = STATE_REFILL_RETURN & s3_refill.valid);
cover "a refill request is still offered when a returned refill's slot is freed"
  !REFILL_RETURN | !SPILLS | (state = STATE_REFILL_RETURN & refill_pick & !refill_taken);
