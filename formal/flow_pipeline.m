-- Flow-table slot B protocol, cycle by cycle, one set of two ways

const
  -- 1 = the protocol as first written, 0 = with the fix
  WB_CANCELS_WB : 0;
  -- 1 = the insert engine writes back a handed way that it does not replace
  HANDOVER_REFRESH : 1;

  -- slot B cycle of the holder's decision, counted from its read
  DECIDE_AT : 4;
  INSERT_WAIT_MAX : 12;

type
  Way : 0..1;
  KeyId : 1..2;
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
    cancelled : boolean;
    window : boolean;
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
  undefine t.cancelled;
  undefine t.window;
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

-- removal of a way by aging or eviction
procedure CheckRemoval(w : Way);
begin
  assert !lost_hit[w] "removed a way whose earlier hit was lost";
  for s : Stage do
    if stage[s].full & !stage[s].cancelled & stage[s].way = w then
      assert stage[s].window "removed a way with an earlier hit in flight";
    end;
  end;
end;

-- a write to the set cancels the write-backs of lookups in flight
procedure CancelInFlight(w : Way);
begin
  for s : Stage do
    if stage[s].full & !stage[s].cancelled then
      stage[s].cancelled := true;
      if !stage[s].window & stage[s].way != w then
        lost_hit[stage[s].way] := true;
      end;
    end;
  end;
end;

procedure WriteWay(w : Way; e : Entry; writer : Client);
begin
  assert lock = writer "write to a set locked by another client";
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
  CancelInFlight(w);
  ClearToken(buffer);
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
      if idle then
        CheckRemoval(target);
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
      if !table[w].active then
        CheckRemoval(w);
      end;
      ager.writes[w] := true;
    end;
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

  -- a waiting write-back goes to the new holder
  if buffer.full then
    e.handed[buffer.way] := true;
    ClearToken(buffer);
  end;
end;

procedure GrantInsertWrite();
var
  w : Way;
  e : Entry;
begin
  w := FirstWrite(inserter);
  if !isundefined(command.target) & w = command.target then
    if command.op = INSERT then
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
  assert lock = NOBODY "write-back to a locked set";
  w := buffer.way;
  assert table[w].valid & table[w].key = buffer.key & table[w].app = buffer.app
    "stale write-back";
  table[w].active := true;
  lost_hit[w] := false;
  ClearToken(buffer);
  if WB_CANCELS_WB = 1 then
    CancelInFlight(w);
  end;
end;

procedure Arbitrate();
begin
  if inserter.state = REQ & lock != AGER then
    GrantRead(inserter, INSERTER);
  elsif inserter.state = WRITE then
    GrantInsertWrite();
  elsif ager.state = REQ & lock != INSERTER then
    GrantRead(ager, AGER);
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
  if t.full & !t.cancelled then
    if lock = INSERTER | lock = AGER then
      if (lock = INSERTER & inserter.state = WAIT) | (lock = AGER & ager.state = WAIT) then
        if lock = INSERTER then
          inserter.handed[t.way] := true;
        else
          ager.handed[t.way] := true;
        end;
      elsif !t.window then
        lost_hit[t.way] := true;
      end;
    else
      -- a newer write-back replaces a waiting one, which is dropped
      buffer := t;
      undefine buffer.cancelled;
      undefine buffer.window;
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
        stage[0].cancelled := false;
        stage[0].window := lock != NOBODY;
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
  undefine command;
  raw_pending := false;
  for k : KeyId do
    present[k] := false;
    undefine expected_app[k];
  end;
end;

-- one core cycle with what arrives in it: a lookup in slot A (0 = none),
-- a flow command when the engine is idle, an aging visit, a raw read
ruleset look : 0..2; cmd : 0..6; tick : 0..1; raw : 0..1 do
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
      else
        command.op := DELETE;
      end;
      if command.op = INSERT then
        command.key := (cmd - 1) / 2 + 1;
        command.app := (cmd - 1) % 2;
      else
        command.key := cmd - 4;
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

invariant "write-back buffer empty while the set is locked"
  lock != NOBODY -> !buffer.full;

liveness "every command finishes"
  inserter.state = IDLE & ager.state = IDLE & !raw_pending & !buffer.full;
