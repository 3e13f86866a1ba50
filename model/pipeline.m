-- Mullite-TSM counter bank pipeline, one rule per core_clk cycle
--
-- One bank with two rows. Each macro exists twice: S0 reads the row's current copy, S3
-- writes the copy that S0 is not reading, and a table names the current copy of each row.
-- Commands from the list manager and events share the issue slot; fires go to the list
-- manager, which locks rows, re-arms them and serves one command at a time.

const
  VALUE_MAX: 3;
  THRESHOLD_MAX: 3;
  INCREMENT_MAX: 2;

type
  Row: scalarset(2);
  Copy: 0..1;
  Value: 0..VALUE_MAX;
  Threshold: 1..THRESHOLD_MAX;
  Increment: 1..INCREMENT_MAX;

  -- Value macro and list macro fields of one row; distance is 0 while there is no head
  RowRecord: record
    value: Value;
    distance: Value;
    head_valid: boolean;
    fire_pending: boolean;
  end;

  OpKind: enum { EVENT, LOCK, CLOSE_HEAD, CLOSE_KEEP };

  -- A CLOSE_HEAD without a threshold leaves the list empty
  Op: record
    kind: OpKind;
    row: Row;
    increment: Increment;
    threshold: Threshold;
  end;

  Stage: record
    valid: boolean;
    op: Op;
  end;

  ManagerState: enum { MANAGER_IDLE, MANAGER_COMMAND, MANAGER_OWNER };

var
  -- Macros and copy table
  memory: array [Copy] of array [Row] of RowRecord;
  current_copy: array [Row] of Copy;

  -- Pipeline
  s0: Stage;
  s0_copy: Copy;
  s1: Stage;
  s1_data: RowRecord;
  s2: Stage;
  s2_memory: RowRecord;
  s2_select_s3: boolean;
  s2_select_h1: boolean;
  s2_select_h2: boolean;
  s3: Stage;
  s3_record: RowRecord;
  s3_fire: boolean;
  s3_reply: RowRecord;
  h1_valid: boolean;
  h1_row: Row;
  h1_record: RowRecord;
  h2_record: RowRecord;

  -- List manager
  manager: ManagerState;
  manager_row: Row;
  fire_queued: array [Row] of boolean;

  -- Checker state
  reference: array [Row] of RowRecord;
  fired: array [Row] of boolean;

-- Row update of S2, also the reference semantics
procedure apply(op: Op; var row: RowRecord; var fire: boolean);
var zero: boolean;
begin
  switch op.kind
  case EVENT:
    zero := op.increment >= row.distance;
    row.value := (row.value + op.increment > VALUE_MAX ? VALUE_MAX : row.value + op.increment);
    if row.head_valid then
      row.distance := (zero ? 0 : row.distance - op.increment);
    end;
  case LOCK:
    zero := row.distance = 0;
    row.fire_pending := true;
  case CLOSE_HEAD:
    row.head_valid := !isundefined(op.threshold);
    if row.head_valid then
      zero := row.value >= op.threshold;
      row.distance := (zero ? 0 : op.threshold - row.value);
    else
      zero := true;
      row.distance := 0;
    end;
    row.fire_pending := false;
  case CLOSE_KEEP:
    zero := row.distance = 0;
    row.fire_pending := false;
  end;
  fire := row.head_valid & zero & !row.fire_pending;
  if fire then row.fire_pending := true; end;
end;

function in_flight(r: Row): boolean;
begin
  return (s0.valid & s0.op.row = r) | (s1.valid & s1.op.row = r)
       | (s2.valid & s2.op.row = r) | (s3.valid & s3.op.row = r);
end;

-- One core_clk edge with an optional op taken into S0
procedure clock(issue: boolean; op: Op);
var issue_copy: Copy;
var read_data: RowRecord;
var current: RowRecord;
var updated: RowRecord;
var fire: boolean;
var select_s3: boolean;
var select_h1: boolean;
var select_h2: boolean;
begin
  -- Issue: the row written at this edge moves to the write copy
  if issue then
    if s3.valid & s3.op.row = op.row then
      cover "op issued into the copy being written" true;
      issue_copy := 1 - s0_copy;
    else
      issue_copy := current_copy[op.row];
    end;
  end;

  -- Macro read of S0 and write of S3, on different copies
  undefine read_data;
  if s0.valid then
    read_data := memory[s0_copy][s0.op.row];
  end;
  -- The copy left behind is stale and must never be read again, so it is undefined
  if s3.valid then
    memory[1 - s0_copy][s3.op.row] := s3_record;
    current_copy[s3.op.row] := 1 - s0_copy;
    undefine memory[s0_copy][s3.op.row];
  end;

  -- S2: forward mux, checked against the reference, and update
  undefine updated;
  fire := false;
  if s2.valid then
    if s2_select_s3 then
      current := s3_record;
    elsif s2_select_h1 then
      current := h1_record;
    elsif s2_select_h2 then
      current := h2_record;
    else
      current := s2_memory;
    end;
    if current != reference[s2.op.row] then
      error "S2 read a value other than the sum of all earlier updates";
    end;
    updated := current;
    apply(s2.op, updated, fire);
    reference[s2.op.row] := updated;
  end;

  -- S1: compare with S2, S3 and H1, which are S3, H1 and H2 at the next edge
  select_s3 := false;
  select_h1 := false;
  select_h2 := false;
  if s1.valid then
    if s2.valid & s2.op.row = s1.op.row then
      select_s3 := true;
    elsif s3.valid & s3.op.row = s1.op.row then
      select_h1 := true;
    elsif h1_valid & h1_row = s1.op.row then
      select_h2 := true;
    end;
  end;

  -- S3 leaves the pipeline: fire requests and command replies reach the list manager
  if s3.valid then
    if s3.op.kind = CLOSE_HEAD | s3.op.kind = CLOSE_KEEP then
      manager := MANAGER_IDLE;
      undefine manager_row;
    elsif s3.op.kind = LOCK then
      if s3_reply.fire_pending then
        manager := MANAGER_IDLE;
        undefine manager_row;
      else
        manager := MANAGER_OWNER;
      end;
    end;
    if s3_fire then
      if fire_queued[s3.op.row] then error "second fire request queued for one row"; end;
      fire_queued[s3.op.row] := true;
    end;
  end;

  -- Arm bookkeeping in S2 order
  if s2.valid then
    if s2.op.kind = CLOSE_HEAD | s2.op.kind = CLOSE_KEEP then
      fired[s2.op.row] := false;
    end;
    if fire then
      if fired[s2.op.row] then error "fire requested twice in one arm"; end;
      fired[s2.op.row] := true;
    end;
  end;

  -- History
  if h1_valid then
    h2_record := h1_record;
  else
    undefine h2_record;
  end;
  h1_valid := s3.valid;
  if s3.valid then
    h1_row := s3.op.row;
    h1_record := s3_record;
  else
    undefine h1_row;
    undefine h1_record;
  end;

  -- S3
  s3.valid := s2.valid;
  undefine s3.op;
  undefine s3_reply;
  s3_record := updated;
  s3_fire := fire;
  if s2.valid then
    s3.op := s2.op;
    if s2.op.kind = LOCK then s3_reply := current; end;
  else
    undefine s3_fire;
  end;

  -- S2
  s2 := s1;
  s2_memory := s1_data;
  s2_select_s3 := select_s3;
  s2_select_h1 := select_h1;
  s2_select_h2 := select_h2;
  if !s1.valid then
    undefine s2_select_s3;
    undefine s2_select_h1;
    undefine s2_select_h2;
  end;

  -- S1
  s1 := s0;
  s1_data := read_data;

  -- Results that no later op can select are dropped, so that a wrong select reads undefined data
  if !s2.valid | select_s3 | select_h1 | select_h2 then undefine s2_memory; end;
  if !(s2.valid & s2_select_h2) then undefine h2_record; end;
  if h1_valid then
    if !(s2.valid & s2_select_h1) & !(s1.valid & s1.op.row = h1_row) then undefine h1_record; end;
  end;

  -- S0: the copy bit holds while S0 is empty, since it also picks the write copy
  s0.valid := issue;
  undefine s0.op;
  if issue then
    s0.op := op;
    s0_copy := issue_copy;
  end;
end;

startstate
begin
  for c: Copy do
    for r: Row do
      memory[c][r].value := 0;
      memory[c][r].distance := 0;
      memory[c][r].head_valid := false;
      memory[c][r].fire_pending := false;
    end;
  end;
  for r: Row do
    undefine memory[1][r];
    current_copy[r] := 0;
    reference[r] := memory[0][r];
    fired[r] := false;
    fire_queued[r] := false;
  end;
  undefine s0;
  s0.valid := false;
  s0_copy := 0;
  undefine s1;
  s1.valid := false;
  undefine s1_data;
  undefine s2;
  s2.valid := false;
  undefine s2_memory;
  undefine s2_select_s3;
  undefine s2_select_h1;
  undefine s2_select_h2;
  undefine s3;
  s3.valid := false;
  undefine s3_record;
  undefine s3_fire;
  undefine s3_reply;
  h1_valid := false;
  undefine h1_row;
  undefine h1_record;
  undefine h2_record;
  manager := MANAGER_IDLE;
  undefine manager_row;
end;

-- Cycles

rule "idle cycle"
  true
==>
var op: Op;
begin
  undefine op;
  clock(false, op);
end;

ruleset r: Row; i: Increment do
  rule "event"
    true
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := EVENT;
    op.row := r;
    op.increment := i;
    clock(true, op);
  end;
end;

-- List manager: a release walk ends with a re-arm of the new head, or with an empty list
ruleset r: Row; t: Threshold; empty: boolean do
  rule "release walk closes"
    manager = MANAGER_IDLE & fire_queued[r] & !(empty & t > 1)
  ==>
  var op: Op;
  begin
    fire_queued[r] := false;
    undefine op;
    op.kind := CLOSE_HEAD;
    op.row := r;
    if !empty then op.threshold := t; end;
    manager := MANAGER_COMMAND;
    manager_row := r;
    clock(true, op);
  end;
end;

-- List manager: a post or spill locks the row first and backs off if it is locked
ruleset r: Row do
  rule "lock"
    manager = MANAGER_IDLE
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := LOCK;
    op.row := r;
    manager := MANAGER_COMMAND;
    manager_row := r;
    clock(true, op);
  end;
end;

ruleset t: Threshold; empty: boolean do
  rule "list operation closes with a new head"
    manager = MANAGER_OWNER & !(empty & t > 1)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := CLOSE_HEAD;
    op.row := manager_row;
    if !empty then op.threshold := t; end;
    manager := MANAGER_COMMAND;
    clock(true, op);
  end;
end;

rule "list operation closes with the head kept"
  manager = MANAGER_OWNER
==>
var op: Op;
begin
  undefine op;
  op.kind := CLOSE_KEEP;
  op.row := manager_row;
  manager := MANAGER_COMMAND;
  clock(true, op);
end;

-- Properties

invariant "a row with nothing in flight holds its reference record in its current copy"
  forall r: Row do
    !in_flight(r) -> memory[current_copy[r]][r] = reference[r]
  end;

invariant "a row that reached its threshold has requested its fire"
  forall r: Row do
    (!in_flight(r) & reference[r].head_valid & reference[r].distance = 0) -> reference[r].fire_pending
  end;

invariant "a queued fire belongs to a row with fire_pending set"
  forall r: Row do
    fire_queued[r] -> reference[r].fire_pending
  end;

-- Reached cases

cover "forward from S3" s2.valid & s2_select_s3;
cover "forward from H1" s2.valid & s2_select_h1;
cover "forward from H2" s2.valid & s2_select_h2;
cover "rows X, Y, X forward from H1" s2.valid & s2_select_h1 & s3.valid & s3.op.row != s2.op.row;
cover "op on a row right behind its fire" s3.valid & s3_fire & s2.valid & s2.op.row = s3.op.row;
cover "lock finds fire_pending set" s3.valid & s3.op.kind = LOCK & s3_reply.fire_pending;
cover "re-arm fires at once" s3.valid & s3.op.kind = CLOSE_HEAD & s3_fire;
cover "unlock fires a threshold reached under the lock" s3.valid & s3.op.kind = CLOSE_KEEP & s3_fire;

liveness "fire requests are served"
  forall r: Row do !fire_queued[r] end;
