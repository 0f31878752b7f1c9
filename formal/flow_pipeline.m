-- Flow-table slot B protocol, cycle by cycle, one set of two ways

const
  -- 1 = the insert engine writes back a handed way that it does not replace
  HANDOVER_REFRESH : 1;

  -- slot B cycle of the holder's decision, counted from its read
  DECIDE_AT : 4;
  INSERT_WAIT_MAX : 12;

type
  Way : 0..1;
  -- key 3 is only ever inserted, so that an insert can evict
  KeyId : 1..3;
  AppId : 0..1;
  Stage : 0..4;

  Entry : record
    valid : boolean;
    active : boolean;
    key : KeyId;
    app : AppId;
  end;

  Client : enum { NOBODY, INSERTER, AGER };
  EngineState : enum { IDLE, REQ, WAIT, WRITE };
  Op : enum { INSERT, DELETE };

  -- a hit on an entry with the activity bit clear, on its way to a write-back
  Token : record
    full : boolean;
    way : Way;
    key : KeyId;
    app : AppId;
    -- ghost: the holder's write to this way was granted since the read
    in_window : boolean;
    -- ghost, in the buffer only: formed after the insert engine decided
    after_decision : boolean;
  end;

  Engine : record
    state : EngineState;
    timer : 0..DECIDE_AT;
    handed : array [Way] of boolean;
    writes : array [Way] of boolean;
    wait : 0..INSERT_WAIT_MAX;
  end;

  Command : record
    op : Op;
    key : KeyId;
    app : AppId;
    target : Way;
  end;

var
  slot_a : boolean;
  table : array [Way] of Entry;
  lock : Client;
  stage : array [Stage] of Token;
  buffer : Token;
  inserter : Engine;
  command : Command;
  ager : Engine;
  aging_gap : boolean;
  raw_pending : boolean;

  -- ghost state for the checks
  present : array [KeyId] of boolean;
  expected_app : array [KeyId] of AppId;
  lost_hit : array [Way] of boolean;

-- functions

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  e.active := false;
  undefine e.key;
  undefine e.app;
end;

procedure ClearToken(var t : Token);
begin
  t.full := false;
  undefine t.way;
  undefine t.key;
  undefine t.app;
  undefine t.in_window;
  undefine t.after_decision;
end;

procedure ResetEngine(var e : Engine);
begin
  e.state := IDLE;
  undefine e.timer;
  undefine e.wait;
  for w : Way do
    e.handed[w] := false;
    e.writes[w] := false;
  end;
end;

function AnyWrite(e : Engine) : boolean;
begin
  for w : Way do
    if e.writes[w] then return true; end;
  end;
  return false;
end;

function FirstWrite(e : Engine) : Way;
begin
  for w : Way do
    if e.writes[w] then return w; end;
  end;
  error "no write pending";
end;

-- the flow of a discarded hit stays with its activity bit clear
function Owed(t : Token) : boolean;
begin
  return table[t.way].valid & table[t.way].key = t.key & !table[t.way].active;
end;

procedure Discard(t : Token; excused : boolean);
begin
  if !excused & Owed(t) then
    lost_hit[t.way] := true;
  end;
end;

-- removal of a way by aging or eviction, checked at its write grant
procedure CheckRemoval(w : Way; writer : Client);
begin
  assert !lost_hit[w] "removed a way whose earlier hit was lost";
  if buffer.full & buffer.way = w then
    assert writer = INSERTER & buffer.after_decision "removed a way with a write-back waiting";
  end;
end;

-- an engine write cancels the write-backs to its way, in flight or waiting
procedure CancelWriteBacks(w : Way; writer : Client);
begin
  for s : Stage do
    if stage[s].full & stage[s].way = w then
      Discard(stage[s], stage[s].in_window);
      ClearToken(stage[s]);
    end;
  end;
  if buffer.full & buffer.way = w then
    Discard(buffer, writer = INSERTER & buffer.after_decision);
    ClearToken(buffer);
  end;
end;

procedure WriteWay(w : Way; e : Entry; writer : Client);
begin
  assert lock = writer "write to a set locked by another client";
  for s : Stage do
    if stage[s].full & stage[s].way = w then
      stage[s].in_window := true;
    end;
  end;
  if table[w].valid then
    present[table[w].key] := false;
  end;
  table[w] := e;
  if e.valid then
    assert !present[e.key] "duplicate key in the set";
    present[e.key] := true;
    expected_app[e.key] := e.app;
  end;
  lost_hit[w] := false;
  CancelWriteBacks(w, writer);
end;

-- decisions

procedure DecideInsert();
var
  match : boolean;
  free : boolean;
  idle : boolean;
  target : Way;
begin
  match := false;
  free := false;
  idle := false;
  for w : Way do
    if !match & table[w].valid & table[w].key = command.key then
      match := true;
      target := w;
    end;
  end;

  if command.op = INSERT & !match then
    for w : Way do
      if !free & !table[w].valid then
        free := true;
        target := w;
      end;
    end;
    if !free then
      for w : Way do
        if !idle & !table[w].active & !inserter.handed[w] then
          idle := true;
          target := w;
        end;
      end;
    end;
  end;

  if match | free | idle then
    inserter.writes[target] := true;
    command.target := target;
  end;

  if HANDOVER_REFRESH = 1 then
    for w : Way do
      if inserter.handed[w] then
        inserter.writes[w] := true;
      end;
    end;
  else
    for w : Way do
      if inserter.handed[w] & !inserter.writes[w] then
        lost_hit[w] := true;
      end;
    end;
  end;
end;

procedure DecideAging();
begin
  for w : Way do
    if table[w].valid & !ager.handed[w] then
      ager.writes[w] := true;
    end;
  end;
end;

-- aging acts on a handed way only until that way's write is granted
procedure HandToAging(w : Way);
begin
  if ager.state = WAIT then
    ager.handed[w] := true;
  else
    -- the arbiter chose this write in this cycle, so the next slot B stays empty
    if w = FirstWrite(ager) then
      aging_gap := true;
    end;
    ager.writes[w] := false;
  end;
end;

-- grants

procedure GrantRead(var e : Engine; who : Client);
begin
  assert lock = NOBODY "second read-modify-write on the set";
  lock := who;
  e.state := WAIT;
  e.timer := 0;
  undefine e.wait;

  -- the insert engine takes a waiting write-back with its word, aging only marks its way
  if buffer.full then
    e.handed[buffer.way] := true;
    if who = INSERTER then
      ClearToken(buffer);
    end;
  end;
end;

procedure GrantInsertWrite();
var
  w : Way;
  e : Entry;
begin
  if !isundefined(command.target) & inserter.writes[command.target] then
    w := command.target;
  else
    w := FirstWrite(inserter);
  end;
  if !isundefined(command.target) & w = command.target then
    if command.op = INSERT then
      if table[w].valid & table[w].key != command.key then
        CheckRemoval(w, INSERTER);
      end;
      e.valid := true;
      e.active := true;
      e.key := command.key;
      e.app := command.app;
    else
      ClearEntry(e);
    end;
  else
    assert table[w].valid "handed way no longer valid";
    e := table[w];
    e.active := true;
  end;
  inserter.writes[w] := false;
  WriteWay(w, e, INSERTER);
  if !AnyWrite(inserter) then
    lock := NOBODY;
    ResetEngine(inserter);
    undefine command;
    if buffer.full then
      buffer.after_decision := false;
    end;
  end;
end;

procedure GrantAgingWrite();
var
  w : Way;
  e : Entry;
begin
  w := FirstWrite(ager);
  if table[w].active then
    e := table[w];
    e.active := false;
  else
    CheckRemoval(w, AGER);
    ClearEntry(e);
  end;
  ager.writes[w] := false;
  WriteWay(w, e, AGER);
  if !AnyWrite(ager) then
    lock := NOBODY;
    ResetEngine(ager);
  end;
end;

procedure GrantWriteBack();
var
  w : Way;
begin
  assert lock = NOBODY "write-back granted to a locked set";
  w := buffer.way;
  assert table[w].valid & table[w].key = buffer.key & table[w].app = buffer.app
    "stale write-back";
  table[w].active := true;
  lost_hit[w] := false;
  ClearToken(buffer);
end;

procedure Arbitrate();
begin
  if inserter.state = REQ & lock != AGER then
    GrantRead(inserter, INSERTER);
  elsif inserter.state = WRITE then
    GrantInsertWrite();
  elsif ager.state = REQ & lock != INSERTER then
    GrantRead(ager, AGER);
  elsif ager.state = WRITE & aging_gap then
    aging_gap := false;
    if !AnyWrite(ager) then
      lock := NOBODY;
      ResetEngine(ager);
    end;
  elsif ager.state = WRITE then
    GrantAgingWrite();
  elsif raw_pending then
    raw_pending := false;
  elsif buffer.full & lock = NOBODY then
    GrantWriteBack();
  end;
end;

-- holders count cycles from their read and decide in R+4
procedure StepEngines();
begin
  if inserter.state = WAIT then
    if inserter.timer = DECIDE_AT then
      DecideInsert();
      undefine inserter.timer;
      if AnyWrite(inserter) then
        inserter.state := WRITE;
      else
        lock := NOBODY;
        ResetEngine(inserter);
        undefine command;
      end;
    else
      inserter.timer := inserter.timer + 1;
    end;
  elsif inserter.state = REQ then
    assert inserter.wait < INSERT_WAIT_MAX "insert read starved";
    inserter.wait := inserter.wait + 1;
  end;

  if ager.state = WAIT then
    if ager.timer = DECIDE_AT then
      DecideAging();
      undefine ager.timer;
      if AnyWrite(ager) then
        ager.state := WRITE;
      else
        lock := NOBODY;
        ResetEngine(ager);
      end;
    else
      ager.timer := ager.timer + 1;
    end;
  end;
end;

-- lookups

-- the response cycle G+4 forms the write-back
procedure FormWriteBack();
var
  t : Token;
begin
  t := stage[4];
  if t.full then
    if lock = INSERTER & inserter.state = WAIT then
      inserter.handed[t.way] := true;
    else
      if lock = AGER & (ager.state = WAIT | ager.writes[t.way]) then
        HandToAging(t.way);
      end;

      -- a newer write-back replaces a waiting one, which is dropped
      buffer := t;
      undefine buffer.in_window;
      buffer.after_decision := lock = INSERTER;
    end;
  end;
  ClearToken(stage[4]);
end;

procedure Lookup(k : KeyId);
var
  hit : boolean;
begin
  hit := false;
  for w : Way do
    if table[w].valid & table[w].key = k then
      assert !hit "duplicate key in the set";
      hit := true;
      assert present[k] & expected_app[k] = table[w].app "lookup misses the last write";
      if !table[w].active then
        stage[0].full := true;
        stage[0].way := w;
        stage[0].key := k;
        stage[0].app := table[w].app;
        stage[0].in_window := false;
      end;
    end;
  end;
  if !hit then
    assert !present[k] "lookup misses the last write";
  end;
end;

procedure Shift();
begin
  for s := 4 to 1 by -1 do
    stage[s] := stage[s - 1];
  end;
  ClearToken(stage[0]);
end;

startstate "after the clearing sweep"
begin
  slot_a := true;
  for w : Way do
    ClearEntry(table[w]);
    lost_hit[w] := false;
  end;
  lock := NOBODY;
  for s : Stage do
    ClearToken(stage[s]);
  end;
  ClearToken(buffer);
  ResetEngine(inserter);
  ResetEngine(ager);
  aging_gap := false;
  undefine command;
  raw_pending := false;
  for k : KeyId do
    present[k] := false;
    undefine expected_app[k];
  end;
end;

-- one core cycle with what arrives in it: a lookup in slot A (0 = none),
-- a flow command when the engine is idle, an aging visit, a raw read
ruleset look : 0..2; cmd : 0..7; tick : 0..1; raw : 0..1 do
  rule "cycle"
    (look = 0 | slot_a) &
    (cmd = 0 | inserter.state = IDLE) &
    (tick = 0 | ager.state = IDLE) &
    (raw = 0 | !raw_pending)
  ==>
  begin
    Shift();

    -- arrivals
    if cmd != 0 then
      if cmd <= 4 then
        command.op := INSERT;
        command.key := (cmd - 1) / 2 + 1;
        command.app := (cmd - 1) % 2;
      elsif cmd <= 6 then
        command.op := DELETE;
        command.key := cmd - 4;
      else
        command.op := INSERT;
        command.key := 3;
        command.app := 0;
      end;
      inserter.state := REQ;
      inserter.wait := 0;
    end;
    if tick = 1 then
      ager.state := REQ;
    end;
    if raw = 1 then
      raw_pending := true;
    end;

    -- slot A: response and lookup read
    if slot_a then
      FormWriteBack();
      if look != 0 then
        Lookup(look);
      end;
    else
      Arbitrate();
    end;

    StepEngines();
    slot_a := !slot_a;
  end;
end;

invariant "one read-modify-write per set"
  !(inserter.state != IDLE & inserter.state != REQ & ager.state != IDLE & ager.state != REQ);

invariant "lock held by a client in its read-modify-write"
  (lock = INSERTER -> (inserter.state = WAIT | inserter.state = WRITE)) &
  (lock = AGER -> (ager.state = WAIT | ager.state = WRITE)) &
  ((inserter.state = WAIT | inserter.state = WRITE) -> lock = INSERTER) &
  ((ager.state = WAIT | ager.state = WRITE) -> lock = AGER);

invariant "no duplicate key"
  forall k : KeyId do
    !(table[0].valid & table[1].valid & table[0].key = k & table[1].key = k)
  end;

invariant "no lost insert"
  forall k : KeyId do
    present[k] ->
      exists w : Way do
        table[w].valid & table[w].key = k & table[w].app = expected_app[k]
      end
  end;

invariant "a write-back waits under a lock only where the holder has no claim on its way"
  buffer.full ->
    (lock = NOBODY) |
    (lock = INSERTER & inserter.state = WRITE) |
    (lock = AGER & (ager.handed[buffer.way] | (ager.state = WRITE & !ager.writes[buffer.way])));

liveness "every command finishes"
  inserter.state = IDLE & ager.state = IDLE & !raw_pending & !buffer.full;
