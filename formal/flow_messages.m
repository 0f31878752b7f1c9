-- Flow-table slot B protocol as messages between the set, its lookups and its two engines

const
  -- 1 = the insert engine writes back a handed way that it does not replace
  HANDOVER_REFRESH : 1;

  LOOKUPS : 2;
  -- enough for every message in flight, which the overflow check shows
  QUEUE : 3;

type
  Way : 0..1;
  -- key 3 is only ever inserted, so that an insert can evict
  KeyId : 1..3;
  AppId : 0..1;
  LookupId : scalarset(LOOKUPS);
  Slot : 1..QUEUE;

  Entry : record
    valid : boolean;
    active : boolean;
    key : KeyId;
    app : AppId;
  end;

  Holder : enum { INSERTER, AGER };
  EngineState : enum { IDLE, WAIT_DATA, DECIDE, WAIT_ACK };
  Request : enum { NONE, READ, WRITE };
  Kind : enum { DATA, ACK, HANDOVER };
  Op : enum { INSERT, DELETE };

  -- a hit on an entry with the activity bit clear
  Token : record
    full : boolean;
    way : Way;
    key : KeyId;
    app : AppId;
    -- read before the holder's read, so formed before its decision
    early : boolean;
    -- ghost: the holder's write to this way was granted since the read
    in_window : boolean;
    -- ghost, in the buffer only: formed after the insert engine decided
    after_decision : boolean;
  end;

  Message : record
    kind : Kind;
    way : Way;
  end;

  Channel : record
    count : 0..QUEUE;
    slots : array [Slot] of Message;
  end;

  Engine : record
    state : EngineState;
    request : Request;
    handed : array [Way] of boolean;
    writes : array [Way] of boolean;
  end;

  Command : record
    op : Op;
    key : KeyId;
    app : AppId;
    target : Way;
  end;

var
  table : array [Way] of Entry;
  locked : boolean;
  owner : Holder;
  lookup : array [LookupId] of Token;
  buffer : Token;
  engine : array [Holder] of Engine;
  to_engine : array [Holder] of Channel;
  command : Command;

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
  undefine t.early;
  undefine t.in_window;
  undefine t.after_decision;
end;

procedure ResetEngine(h : Holder);
begin
  engine[h].state := IDLE;
  engine[h].request := NONE;
  for w : Way do
    engine[h].handed[w] := false;
    engine[h].writes[w] := false;
  end;
end;

procedure Send(h : Holder; k : Kind; w : Way);
var
  m : Message;
begin
  assert to_engine[h].count < QUEUE "channel to the engine overflows";
  undefine m;
  m.kind := k;
  if k = HANDOVER then
    m.way := w;
  end;
  to_engine[h].count := to_engine[h].count + 1;
  to_engine[h].slots[to_engine[h].count] := m;
end;

procedure Pop(h : Holder);
begin
  for s := 1 to QUEUE - 1 do
    to_engine[h].slots[s] := to_engine[h].slots[s + 1];
  end;
  undefine to_engine[h].slots[QUEUE];
  to_engine[h].count := to_engine[h].count - 1;
end;

function AnyWrite(h : Holder) : boolean;
begin
  for w : Way do
    if engine[h].writes[w] then return true; end;
  end;
  return false;
end;

function FirstWrite(h : Holder) : Way;
begin
  for w : Way do
    if engine[h].writes[w] then return w; end;
  end;
  error "no write pending";
end;

-- from the read grant to the last write grant
function InWork(h : Holder) : boolean;
begin
  return (engine[h].state = WAIT_DATA & engine[h].request = NONE) |
         engine[h].state = DECIDE |
         (engine[h].state = WAIT_ACK & AnyWrite(h));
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
procedure CheckRemoval(w : Way; writer : Holder);
begin
  assert !lost_hit[w] "removed a way whose earlier hit was lost";
  if buffer.full & buffer.way = w then
    assert writer = INSERTER & buffer.after_decision "removed a way with a write-back waiting";
  end;
end;

-- an engine write cancels the write-backs to its way, in flight or waiting
procedure CancelWriteBacks(w : Way; writer : Holder);
begin
  for i : LookupId do
    if lookup[i].full & lookup[i].way = w then
      Discard(lookup[i], lookup[i].in_window);
      ClearToken(lookup[i]);
    end;
  end;
  if buffer.full & buffer.way = w then
    Discard(buffer, writer = INSERTER & buffer.after_decision);
    ClearToken(buffer);
  end;
end;

procedure WriteWay(w : Way; e : Entry; writer : Holder);
begin
  assert locked & owner = writer "write to a set locked by another client";
  for i : LookupId do
    if lookup[i].full & lookup[i].way = w then
      lookup[i].in_window := true;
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

procedure Release();
begin
  locked := false;
  undefine owner;
  if buffer.full then
    buffer.after_decision := false;
  end;
end;

-- decisions, taken on the data of the read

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
        if !idle & !table[w].active & !engine[INSERTER].handed[w] then
          idle := true;
          target := w;
        end;
      end;
    end;
  end;

  if match | free | idle then
    engine[INSERTER].writes[target] := true;
    command.target := target;
  end;

  for w : Way do
    if engine[INSERTER].handed[w] & !engine[INSERTER].writes[w] then
      if HANDOVER_REFRESH = 1 then
        engine[INSERTER].writes[w] := true;
      else
        lost_hit[w] := true;
      end;
    end;
  end;
end;

procedure DecideAging();
begin
  for w : Way do
    if table[w].valid & !engine[AGER].handed[w] then
      engine[AGER].writes[w] := true;
    end;
  end;
end;

startstate "after the clearing sweep"
begin
  for w : Way do
    ClearEntry(table[w]);
    lost_hit[w] := false;
  end;
  locked := false;
  undefine owner;
  for i : LookupId do
    ClearToken(lookup[i]);
  end;
  ClearToken(buffer);
  for h : Holder do
    ResetEngine(h);
    to_engine[h].count := 0;
    undefine to_engine[h].slots;
  end;
  undefine command;
  for k : KeyId do
    present[k] := false;
    undefine expected_app[k];
  end;
end;

-- requests from outside

ruleset op : Op; k : KeyId; a : AppId do
  rule "flow command"
    engine[INSERTER].state = IDLE & (op = INSERT | a = 0) & (k != 3 | (op = INSERT & a = 0))
  ==>
  begin
    command.op := op;
    command.key := k;
    if op = INSERT then
      command.app := a;
    end;
    engine[INSERTER].state := WAIT_DATA;
    engine[INSERTER].request := READ;
  end;
end;

rule "aging visit"
  engine[AGER].state = IDLE
==>
begin
  engine[AGER].state := WAIT_DATA;
  engine[AGER].request := READ;
end;

-- lookups read the set at once and are never held

ruleset i : LookupId; k : KeyId do
  rule "lookup reads"
    !lookup[i].full & k != 3
  ==>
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
          lookup[i].full := true;
          lookup[i].way := w;
          lookup[i].key := k;
          lookup[i].app := table[w].app;
          lookup[i].early := false;
          lookup[i].in_window := false;
        end;
      end;
    end;
    if !hit then
      assert !present[k] "lookup misses the last write";
    end;
  end;
end;

function Pending(h : Holder; w : Way) : boolean;
begin
  for s : Slot do
    if s <= to_engine[h].count & to_engine[h].slots[s].kind = HANDOVER & to_engine[h].slots[s].way = w then
      return true;
    end;
  end;
  return false;
end;

-- the insert engine takes a hand-over until its decision, aging for a way
-- until that way's write is granted
function TakesHandOver(w : Way) : boolean;
begin
  if !locked then
    return false;
  end;
  if engine[owner].state = WAIT_DATA | engine[owner].state = DECIDE then
    return true;
  end;
  return owner = AGER & engine[AGER].writes[w];
end;

ruleset i : LookupId do
  rule "lookup forms its write-back"
    lookup[i].full
  ==>
  var
    t : Token;
    handed : boolean;
  begin
    t := lookup[i];
    ClearToken(lookup[i]);
    handed := TakesHandOver(t.way);

    -- a way already handed over is not sent again, because it would carry the same word
    if handed & !engine[owner].handed[t.way] & !Pending(owner, t.way) then
      Send(owner, HANDOVER, t.way);
    end;

    -- aging only marks the way, so the write-back stays in the buffer
    if !(handed & owner = INSERTER) then
      -- a newer write-back replaces a waiting one, which is dropped
      buffer := t;
      undefine buffer.early;
      undefine buffer.in_window;
      buffer.after_decision := locked & owner = INSERTER;
    end;
  end;
end;

-- slot B grants, in any order

ruleset h : Holder do
  rule "grant read"
    engine[h].request = READ & !locked
  ==>
  begin
    assert !locked "second read-modify-write on the set";
    locked := true;
    owner := h;
    engine[h].request := NONE;
    for i : LookupId do
      if lookup[i].full then
        lookup[i].early := true;
      end;
    end;

    -- a waiting write-back is handed over ahead of the data
    if buffer.full then
      Send(h, HANDOVER, buffer.way);
      if h = INSERTER then
        ClearToken(buffer);
      end;
    end;
    Send(h, DATA, 0);
  end;

  -- a hand-over still on its way to aging holds off aging's next write
  rule "grant write"
    engine[h].request = WRITE & to_engine[h].count = 0
  ==>
  var
    w : Way;
    e : Entry;
  begin
    if h = INSERTER & !isundefined(command.target) & engine[h].writes[command.target] then
      w := command.target;
    else
      w := FirstWrite(h);
    end;

    if h = INSERTER then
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
    elsif table[w].active then
      e := table[w];
      e.active := false;
    else
      CheckRemoval(w, AGER);
      ClearEntry(e);
    end;

    engine[h].writes[w] := false;
    engine[h].request := NONE;
    WriteWay(w, e, h);
    if !AnyWrite(h) then
      Release();
    end;
    Send(h, ACK, 0);
  end;
end;

rule "grant write-back"
  buffer.full & !locked
==>
var
  w : Way;
begin
  assert !locked "write-back granted to a locked set";
  w := buffer.way;
  assert table[w].valid & table[w].key = buffer.key & table[w].app = buffer.app
    "stale write-back";
  table[w].active := true;
  lost_hit[w] := false;
  ClearToken(buffer);
end;

-- engines take messages in order, and one they do not expect is an error

ruleset h : Holder do
  rule "engine receives"
    to_engine[h].count > 0
  ==>
  var
    m : Message;
  begin
    m := to_engine[h].slots[1];
    Pop(h);
    switch m.kind
    case DATA:
      if engine[h].state != WAIT_DATA then
        error "data in a state that does not expect it";
      end;
      engine[h].state := DECIDE;
    case ACK:
      if engine[h].state != WAIT_ACK then
        error "acknowledge in a state that does not expect it";
      end;
      if AnyWrite(h) then
        engine[h].request := WRITE;
      else
        ResetEngine(h);
        if h = INSERTER then
          undefine command;
        end;
      end;
    case HANDOVER:
      if engine[h].state = WAIT_DATA | engine[h].state = DECIDE then
        engine[h].handed[m.way] := true;
      elsif h = AGER & engine[h].state = WAIT_ACK & engine[h].writes[m.way] then
        engine[h].writes[m.way] := false;
        if !AnyWrite(h) then
          Release();
          ResetEngine(h);
        end;
      else
        error "hand-over in a state that does not expect it";
      end;
    end;
  end;

  -- a lookup that read before the holder takes four cycles, which is less
  -- than the holder's read-to-decision time
  rule "engine decides"
    engine[h].state = DECIDE & to_engine[h].count = 0 &
    forall i : LookupId do !(lookup[i].full & lookup[i].early) end
  ==>
  begin
    if h = INSERTER then
      DecideInsert();
    else
      DecideAging();
    end;
    if AnyWrite(h) then
      engine[h].state := WAIT_ACK;
      engine[h].request := WRITE;
    else
      Release();
      ResetEngine(h);
      if h = INSERTER then
        undefine command;
      end;
    end;
  end;
end;

invariant "one read-modify-write per set"
  !(InWork(INSERTER) & InWork(AGER));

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
  (buffer.full & locked) ->
    (owner = INSERTER & engine[INSERTER].state = WAIT_ACK) |
    (owner = AGER &
      (engine[AGER].handed[buffer.way] | Pending(AGER, buffer.way) |
       (engine[AGER].state = WAIT_ACK & !engine[AGER].writes[buffer.way])));

liveness "every command finishes"
  engine[INSERTER].state = IDLE & engine[AGER].state = IDLE & !buffer.full &
  to_engine[INSERTER].count = 0 & to_engine[AGER].count = 0;
