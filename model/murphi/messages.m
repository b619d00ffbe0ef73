-- Message protocol of the directory slice: three cores, two lines in one set of one way

const
  CORE_COUNT: 3;
  LINE_COUNT: 2;
  POINTERS: 2;
  BANK_WRITES: 1;
  HANDLER_WRITES: 1;
  LOCK_COUNT: 2;
  RECORD_COUNT: 2;
  QUEUE_DEPTH: 3;
  COMMAND_DEPTH: 3;

  -- Protocol variants. Each one set to false is expected to fail.
  PUT_ACK: true;
  PARITY_HOLD: true;
  PARITY_HOLD_TRAPS: true;
  PARITY_HOLD_BY_TABLE: true;
  PARITY_KEEP: true;
  RECORDS_IN_ORDER: true;

  -- A core of the design acks an Inv in any state. The model treats an Inv
  -- to a core without a copy as an error, to show that none is sent.
  ACK_ANY_INV: false;

type
  Core: scalarset(CORE_COUNT);
  -- Line 0 is shared by every core. Line 1 is used by one core at a time and
  -- is there to take the way from line 0 and to share its set.
  Line: 0..LINE_COUNT - 1;
  Token: 0..BANK_WRITES + HANDLER_WRITES - 1;
  LockIndex: 0..LOCK_COUNT - 1;
  Version: 0..1;
  CoreSet: array[Core] of boolean;

  -- Cores
  CoreState: enum {CORE_I, CORE_S, CORE_M, CORE_IS, CORE_IM, CORE_SM, CORE_PUT};
  Cache: record
    state: CoreState;
    version: Version;
  end;
  RequestType: enum {REQ_GETS, REQ_GETM, REQ_PUT};

  -- Slice to core, ordered for each core and line
  MessageType: enum {MSG_GRANT_S, MSG_GRANT_M, MSG_INV, MSG_NACK, MSG_PUT_ACK};
  Message: record
    kind: MessageType;
    token: Token;
    for_put: boolean;
  end;
  Queue: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH - 1] of Message;
  end;
  Ack: record
    valid: boolean;
    token: Token;
  end;

  -- Directory entry
  DirState: enum {DIR_I, DIR_S, DIR_M, DIR_O};
  Entry: record
    state: DirState;
    tag: Line;
    sharers: CoreSet;
    lock: boolean;
    bad: boolean;
  end;

  -- Engine tables
  WriteKind: enum {WRITE_GRANT, WRITE_VICTIM, WRITE_HANDLER};
  PendingWrite: record
    valid: boolean;
    kind: WriteKind;
    line: Line;
    requester: Core;
    grant_m: boolean;
    lock: LockIndex;
    to_send: CoreSet;
    waiting: CoreSet;
  end;
  TrapKind: enum {TRAP_READ_OVERFLOW, TRAP_WRITE_OWNED, TRAP_PUT_OWNED,
                  TRAP_VICTIM_OWNED, TRAP_PARITY};
  Trap: record
    kind: TrapKind;
    src: Core;
    line: Line;
    state: DirState;
    sharers: CoreSet;
    locked: boolean;
    lock: LockIndex;
    received: boolean;
  end;
  Lock: record
    valid: boolean;
    parity: boolean;
  end;
  Command: record
    line: Line;
    state: DirState;
    sharers: CoreSet;
    parity: boolean;
  end;

  -- Handler
  Handling: record
    active: boolean;
    kind: TrapKind;
    src: Core;
    line: Line;
    state: DirState;
    holders: CoreSet;
  end;

var
  cache: array[Core] of array[Line] of Cache;
  get_request: array[Core] of array[Line] of RequestType;
  put_request: array[Core] of array[Line] of boolean;
  inbox: array[Core] of array[Line] of Queue;
  ack: array[Core] of array[Line] of Ack;

  way: Entry;
  set_locked: boolean;
  rewritten: boolean;

  writes: array[Token] of PendingWrite;
  locks: array[LockIndex] of Lock;
  trap_count: 0..RECORD_COUNT;
  traps: array[0..RECORD_COUNT - 1] of Trap;
  command_count: 0..COMMAND_DEPTH;
  commands: array[0..COMMAND_DEPTH - 1] of Command;

  handling: array[LockIndex] of Handling;
  software: array[Line] of CoreSet;

  memory: array[Line] of Version;
  latest: array[Line] of Version;


-- Sets of cores

function Count(s: CoreSet): 0..CORE_COUNT;
var n: 0..CORE_COUNT;
begin
  n := 0;
  for c: Core do
    if s[c] then n := n + 1; end;
  end;
  return n;
end;

function Empty(s: CoreSet): boolean;
begin
  return Count(s) = 0;
end;

procedure ClearSet(var s: CoreSet);
begin
  for c: Core do s[c] := false; end;
end;


-- Message queues

procedure Push(c: Core; l: Line; m: Message);
begin
  assert inbox[c][l].count < QUEUE_DEPTH "message queue to a core overflows";
  inbox[c][l].slot[inbox[c][l].count] := m;
  inbox[c][l].count := inbox[c][l].count + 1;
end;

procedure Reply(c: Core; l: Line; kind: MessageType);
var m: Message;
begin
  undefine m;
  m.kind := kind;
  Push(c, l, m);
end;

procedure SendNack(c: Core; l: Line; r: RequestType);
var m: Message;
begin
  undefine m;
  m.kind := MSG_NACK;
  m.for_put := r = REQ_PUT;
  Push(c, l, m);
end;

procedure SendInv(c: Core; l: Line; t: Token);
var m: Message;
begin
  undefine m;
  m.kind := MSG_INV;
  m.token := t;
  Push(c, l, m);
end;

procedure Pop(c: Core; l: Line);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    inbox[c][l].slot[i] := inbox[c][l].slot[i + 1];
  end;
  undefine inbox[c][l].slot[QUEUE_DEPTH - 1];
  inbox[c][l].count := inbox[c][l].count - 1;
end;

procedure PutDone(c: Core; l: Line);
begin
  if PUT_ACK then
    Reply(c, l, MSG_PUT_ACK);
  end;
end;


-- Engine resources

function FreeBankWrite(): boolean;
begin
  return exists t: 0..BANK_WRITES - 1 do !writes[t].valid end;
end;

function FreeLock(): boolean;
begin
  return exists i: LockIndex do !locks[i].valid end;
end;

function RecordCredit(): boolean;
begin
  return trap_count < RECORD_COUNT;
end;

function TrapCredits(): boolean;
begin
  return FreeLock() & RecordCredit();
end;

-- Lock the way (or the set, for parity) and queue its record as read. A put
-- owned record only reports its src and takes no lock.
procedure TakeTrap(kind: TrapKind; src: Core; l: Line);
var i: LockIndex;
    found: boolean;
begin
  if kind != TRAP_PUT_OWNED then
    found := false;
    for j: LockIndex do
      if !found & !locks[j].valid then
        i := j;
        found := true;
      end;
    end;
    locks[i].valid := true;
    locks[i].parity := kind = TRAP_PARITY;
    if kind = TRAP_PARITY then
      set_locked := true;
      rewritten := false;
    else
      way.lock := true;
    end;
  end;

  undefine traps[trap_count];
  traps[trap_count].kind := kind;
  if kind != TRAP_VICTIM_OWNED & kind != TRAP_PARITY then
    traps[trap_count].src := src;
  end;
  if way.state != DIR_I then
    traps[trap_count].line := way.tag;
  end;
  traps[trap_count].state := way.state;
  traps[trap_count].sharers := way.sharers;
  if kind = TRAP_PARITY then
    traps[trap_count].locked := way.lock;
  end;
  if kind != TRAP_PUT_OWNED then
    traps[trap_count].lock := i;
  end;
  traps[trap_count].received := PARITY_KEEP;
  trap_count := trap_count + 1;
end;

procedure StartWrite(kind: WriteKind; src: Core; l: Line; grant_m: boolean);
var t: Token;
    found: boolean;
begin
  found := false;
  for j: 0..BANK_WRITES - 1 do
    if !found & !writes[j].valid then
      t := j;
      found := true;
    end;
  end;
  undefine writes[t];
  writes[t].valid := true;
  writes[t].kind := kind;
  writes[t].line := l;
  if kind = WRITE_GRANT then
    writes[t].requester := src;
    writes[t].grant_m := grant_m;
  end;
  writes[t].to_send := way.sharers;
  if kind = WRITE_GRANT then
    writes[t].to_send[src] := false;
  end;
  ClearSet(writes[t].waiting);
  way.lock := true;
end;

procedure QueueCommand(cmd: Command);
begin
  assert command_count < COMMAND_DEPTH "engine command queue overflows";
  commands[command_count] := cmd;
  command_count := command_count + 1;
end;

-- Write an entry through the bank command queue.
procedure WriteEntry(l: Line; state: DirState; sharers: CoreSet; parity: boolean);
var cmd: Command;
begin
  undefine cmd;
  if state != DIR_I then
    cmd.line := l;
  end;
  cmd.state := state;
  cmd.sharers := sharers;
  if state = DIR_I | state = DIR_O then
    ClearSet(cmd.sharers);
  end;
  cmd.parity := parity;
  QueueCommand(cmd);
end;

-- The running lock that a held parity record waits for
function WayBusy(): boolean;
begin
  return (exists t: 0..BANK_WRITES - 1 do writes[t].valid end)
       | (PARITY_HOLD_TRAPS
          & exists i: LockIndex do locks[i].valid & !locks[i].parity end);
end;

-- Draft rule: a record received while the way was locked carries the entry
-- that the release wrote.
procedure PatchParityRecords(state: DirState; l: Line; sharers: CoreSet);
begin
  if !PARITY_KEEP then
    for k := 0 to RECORD_COUNT - 1 do
      if k < trap_count then
        if traps[k].kind = TRAP_PARITY & traps[k].received then
          traps[k].state := state;
          if state = DIR_I then
            undefine traps[k].line;
          else
            traps[k].line := l;
          end;
          traps[k].sharers := sharers;
          if state = DIR_I | state = DIR_O then
            ClearSet(traps[k].sharers);
          end;
        end;
      end;
    end;
  end;
end;


-- Directory lookup, outcomes in order of precedence

procedure Lookup(c: Core; l: Line; r: RequestType);
var hit: boolean;
    n: 0..CORE_COUNT;
begin
  hit := false;
  if way.state != DIR_I then
    hit := way.tag = l;
  end;

  -- locked set or line
  if set_locked | (hit & way.lock) then
    SendNack(c, l, r);
    return;
  end;

  -- parity error in the set
  if way.bad then
    if TrapCredits() then
      TakeTrap(TRAP_PARITY, c, l);
    end;
    SendNack(c, l, r);
    return;
  end;

  -- miss
  if !hit then
    if r = REQ_PUT then
      PutDone(c, l);
    elsif way.state = DIR_I then
      assert !way.lock "free way is locked";
      way.tag := l;
      ClearSet(way.sharers);
      way.sharers[c] := true;
      if r = REQ_GETS then
        way.state := DIR_S;
        Reply(c, l, MSG_GRANT_S);
      else
        way.state := DIR_M;
        Reply(c, l, MSG_GRANT_M);
      end;
    elsif way.lock then
      SendNack(c, l, r);
    elsif way.state = DIR_O then
      if TrapCredits() then
        TakeTrap(TRAP_VICTIM_OWNED, c, l);
      end;
      SendNack(c, l, r);
    else
      if FreeBankWrite() then
        StartWrite(WRITE_VICTIM, c, way.tag, false);
      end;
      SendNack(c, l, r);
    end;
    return;
  end;

  -- overflowed line
  if way.state = DIR_O then
    if r = REQ_PUT & RecordCredit() then
      TakeTrap(TRAP_PUT_OWNED, c, l);
      PutDone(c, l);
    elsif r != REQ_PUT & TrapCredits() then
      if r = REQ_GETS then
        TakeTrap(TRAP_READ_OVERFLOW, c, l);
      else
        TakeTrap(TRAP_WRITE_OWNED, c, l);
      end;
    else
      SendNack(c, l, r);
    end;
    return;
  end;

  -- S or M
  n := Count(way.sharers);
  if r = REQ_PUT then
    if way.sharers[c] then
      way.sharers[c] := false;
      if n = 1 then
        way.state := DIR_I;
        undefine way.tag;
      end;
    end;
    PutDone(c, l);
  elsif way.state = DIR_M & way.sharers[c] then
    Reply(c, l, MSG_GRANT_M);
  elsif way.state = DIR_S & r = REQ_GETS & way.sharers[c] then
    Reply(c, l, MSG_GRANT_S);
  elsif way.state = DIR_S & r = REQ_GETS & n < POINTERS then
    way.sharers[c] := true;
    Reply(c, l, MSG_GRANT_S);
  elsif way.state = DIR_S & r = REQ_GETS then
    if TrapCredits() then
      TakeTrap(TRAP_READ_OVERFLOW, c, l);
    else
      SendNack(c, l, r);
    end;
  elsif way.state = DIR_S & way.sharers[c] & n = 1 then
    way.state := DIR_M;
    Reply(c, l, MSG_GRANT_M);
  else
    if FreeBankWrite() then
      StartWrite(WRITE_GRANT, c, l, r = REQ_GETM);
    else
      SendNack(c, l, r);
    end;
  end;
end;


-- Start state

startstate
begin
  for c: Core do
    for l: Line do
      cache[c][l].state := CORE_I;
      undefine cache[c][l].version;
      undefine get_request[c][l];
      put_request[c][l] := false;
      inbox[c][l].count := 0;
      undefine inbox[c][l].slot;
      ack[c][l].valid := false;
      undefine ack[c][l].token;
    end;
  end;

  way.state := DIR_I;
  undefine way.tag;
  ClearSet(way.sharers);
  way.lock := false;
  way.bad := false;
  set_locked := false;
  undefine rewritten;

  for t: Token do
    undefine writes[t];
    writes[t].valid := false;
  end;
  for i: LockIndex do
    locks[i].valid := false;
    undefine locks[i].parity;
    undefine handling[i];
    handling[i].active := false;
  end;
  trap_count := 0;
  undefine traps;
  command_count := 0;
  undefine commands;

  for l: Line do
    ClearSet(software[l]);
    memory[l] := 0;
    latest[l] := 0;
  end;
end;


-- Cores

function Idle(c: Core; l: Line): boolean;
begin
  return cache[c][l].state = CORE_I & isundefined(get_request[c][l])
         & !put_request[c][l] & inbox[c][l].count = 0 & !ack[c][l].valid;
end;

function MayRequest(c: Core; l: Line): boolean;
begin
  return l = 0 | forall d: Core do d = c | Idle(d, l) end;
end;

ruleset c: Core; l: Line do

  rule "core sends GetS"
    cache[c][l].state = CORE_I & isundefined(get_request[c][l])
    & MayRequest(c, l)
  ==>
  begin
    cache[c][l].state := CORE_IS;
    get_request[c][l] := REQ_GETS;
  end;

  rule "core sends GetM"
    (cache[c][l].state = CORE_I | cache[c][l].state = CORE_S)
    & isundefined(get_request[c][l]) & MayRequest(c, l)
  ==>
  begin
    if cache[c][l].state = CORE_I then
      cache[c][l].state := CORE_IM;
    else
      cache[c][l].state := CORE_SM;
    end;
    get_request[c][l] := REQ_GETM;
  end;

  -- With PutAck the core waits in CORE_PUT. Without it the core cannot tell
  -- an accepted Put from one still in flight, so it goes straight to I.
  rule "core sends Put"
    (cache[c][l].state = CORE_S | cache[c][l].state = CORE_M)
    & !put_request[c][l]
  ==>
  begin
    if cache[c][l].state = CORE_M then
      memory[l] := cache[c][l].version;
    end;
    undefine cache[c][l].version;
    if PUT_ACK then
      cache[c][l].state := CORE_PUT;
    else
      cache[c][l].state := CORE_I;
    end;
    put_request[c][l] := true;
  end;

  rule "core receives"
    inbox[c][l].count > 0
    & !(inbox[c][l].slot[0].kind = MSG_NACK & inbox[c][l].slot[0].for_put
        & put_request[c][l])
  ==>
  var m: Message;
      s: CoreState;
  begin
    m := inbox[c][l].slot[0];
    s := cache[c][l].state;
    Pop(c, l);

    switch m.kind
    case MSG_GRANT_S:
      if s != CORE_IS then error "GrantS in unexpected core state"; end;
      cache[c][l].state := CORE_S;
      cache[c][l].version := memory[l];

    -- Every M holder writes once, as soon as it has the line.
    case MSG_GRANT_M:
      if s = CORE_IM then
        cache[c][l].version := memory[l];
      elsif s != CORE_SM then
        error "GrantM in unexpected core state";
      end;
      cache[c][l].state := CORE_M;
      cache[c][l].version := 1 - cache[c][l].version;
      latest[l] := cache[c][l].version;

    case MSG_INV:
      assert !ack[c][l].valid "second ack in flight";
      switch s
      case CORE_S:
        cache[c][l].state := CORE_I;
        undefine cache[c][l].version;
      case CORE_M:
        memory[l] := cache[c][l].version;
        cache[c][l].state := CORE_I;
        undefine cache[c][l].version;
      case CORE_SM:
        cache[c][l].state := CORE_IM;
        undefine cache[c][l].version;
      case CORE_PUT:
      else
        -- Without PutAck a core cannot tell whether a Put is still in
        -- flight, so it must answer any Inv.
        if PUT_ACK & !ACK_ANY_INV then error "Inv to a core that holds no copy"; end;
      end;
      ack[c][l].valid := true;
      ack[c][l].token := m.token;

    case MSG_NACK:
      if m.for_put then
        if PUT_ACK & s != CORE_PUT then error "Nack of a Put in unexpected core state"; end;
        put_request[c][l] := true;
      else
        switch s
        case CORE_IS:
          get_request[c][l] := REQ_GETS;
        case CORE_IM, CORE_SM:
          get_request[c][l] := REQ_GETM;
        else
          error "Nack of a Get in unexpected core state";
        end;
      end;

    case MSG_PUT_ACK:
      if s != CORE_PUT then error "PutAck in unexpected core state"; end;
      cache[c][l].state := CORE_I;
    end;
  end;

end;


-- Directory

ruleset c: Core; l: Line do

  rule "directory looks up Get"
    !isundefined(get_request[c][l])
  ==>
  var r: RequestType;
  begin
    r := get_request[c][l];
    undefine get_request[c][l];
    Lookup(c, l, r);
  end;

  rule "directory looks up Put"
    put_request[c][l]
  ==>
  begin
    put_request[c][l] := false;
    Lookup(c, l, REQ_PUT);
  end;

end;

-- Engine commands enter the bank in order.
rule "bank applies command"
  command_count > 0
==>
var cmd: Command;
begin
  cmd := commands[0];
  for k := 0 to COMMAND_DEPTH - 2 do
    commands[k] := commands[k + 1];
  end;
  undefine commands[COMMAND_DEPTH - 1];
  command_count := command_count - 1;

  -- The bank marks the failing way of a locked set when a release rewrites
  -- it. The parity unlock then leaves the entry alone, because its record
  -- may be older than that write.
  if !(cmd.parity & PARITY_KEEP & rewritten) then
    way.state := cmd.state;
    if cmd.state = DIR_I then
      undefine way.tag;
    else
      way.tag := cmd.line;
    end;
    way.sharers := cmd.sharers;
    way.bad := false;
  end;
  way.lock := false;
  if cmd.parity then
    set_locked := false;
    undefine rewritten;
  elsif set_locked then
    rewritten := true;
  end;
end;

-- A flipped bit anywhere in the entry, found by the next lookup of the set
rule "parity error"
  !way.bad
==>
begin
  way.bad := true;
end;


-- Engine

ruleset t: Token; c: Core do

  rule "engine sends Inv"
    writes[t].valid & writes[t].to_send[c]
  ==>
  begin
    writes[t].to_send[c] := false;
    writes[t].waiting[c] := true;
    SendInv(c, writes[t].line, t);
  end;

end;

ruleset c: Core; l: Line do

  rule "engine takes ack"
    ack[c][l].valid
  ==>
  var t: Token;
      owner: CoreSet;
  begin
    t := ack[c][l].token;
    ack[c][l].valid := false;
    undefine ack[c][l].token;
    if !writes[t].valid then error "ack names no waiting write"; end;
    if !writes[t].waiting[c] | writes[t].line != l then
      error "ack from a core that was not invalidated";
    end;
    writes[t].waiting[c] := false;

    -- last ack
    if Empty(writes[t].waiting) & Empty(writes[t].to_send) then
      switch writes[t].kind
      case WRITE_GRANT:
        ClearSet(owner);
        owner[writes[t].requester] := true;
        if writes[t].grant_m then
          Reply(writes[t].requester, l, MSG_GRANT_M);
          WriteEntry(l, DIR_M, owner, false);
          PatchParityRecords(DIR_M, l, owner);
        else
          Reply(writes[t].requester, l, MSG_GRANT_S);
          WriteEntry(l, DIR_S, owner, false);
          PatchParityRecords(DIR_S, l, owner);
        end;
      case WRITE_VICTIM:
        ClearSet(owner);
        WriteEntry(l, DIR_I, owner, false);
        PatchParityRecords(DIR_I, l, owner);
      case WRITE_HANDLER:
      end;
      undefine writes[t];
      writes[t].valid := false;
    end;
  end;

end;

-- Receipt time only matters to the patching rule.
rule "engine receives trap record"
  !PARITY_KEEP
  & exists k: 0..RECORD_COUNT - 1 do k < trap_count & !traps[k].received end
==>
var done: boolean;
begin
  done := false;
  for k := 0 to RECORD_COUNT - 1 do
    if !done & k < trap_count & !traps[k].received then
      traps[k].received := true;
      done := true;
    end;
  end;
end;


-- Handler

-- The hold is decided from the engine's own tables. The lock bit in the
-- record is never cleared, so a hold on it would last forever.
function Held(r: Trap): boolean;
begin
  if !PARITY_HOLD | r.kind != TRAP_PARITY then
    return false;
  elsif PARITY_HOLD_BY_TABLE then
    return WayBusy();
  end;
  return r.locked;
end;

-- The broken variant lets the handler take any record, not only the oldest.
ruleset k: 0..RECORD_COUNT - 1 do

rule "handler reads trap record"
  k < trap_count & (k = 0 | !RECORDS_IN_ORDER)
  & traps[k].received & !Held(traps[k])
==>
var oldest: Trap;
begin
  oldest := traps[k];
  for j := 0 to RECORD_COUNT - 1 do
    if j >= k & j + 1 < RECORD_COUNT then
      traps[j] := traps[j + 1];
    end;
  end;
  undefine traps[RECORD_COUNT - 1];
  trap_count := trap_count - 1;

  -- A put owned report only takes src off the handler's list.
  if oldest.kind = TRAP_PUT_OWNED then
    software[oldest.line][oldest.src] := false;
    return;
  end;

  alias h: handling[oldest.lock] do
    assert !h.active "lock index in use twice";
    undefine h;
    h.active := true;
    h.kind := oldest.kind;
    if !isundefined(oldest.src) then
      h.src := oldest.src;
    end;
    if !isundefined(oldest.line) then
      h.line := oldest.line;
    end;
    h.state := oldest.state;
    if oldest.state = DIR_O then
      h.holders := software[oldest.line];
    else
      h.holders := oldest.sharers;
    end;
    if oldest.kind != TRAP_PARITY then
      undefine h.state;
    end;
  end;
end;

end;

ruleset i: LockIndex; c: Core do

  -- Each invalidate takes a pending write of the handler's share.
  rule "handler invalidates"
    handling[i].active & handling[i].holders[c]
    & (handling[i].kind = TRAP_WRITE_OWNED | handling[i].kind = TRAP_VICTIM_OWNED)
    & !(handling[i].kind = TRAP_WRITE_OWNED & handling[i].src = c)
    & exists t: Token do t >= BANK_WRITES & !writes[t].valid end
  ==>
  var found: boolean;
  begin
    found := false;
    for t: Token do
      if !found & t >= BANK_WRITES & !writes[t].valid then
        found := true;
        undefine writes[t];
        writes[t].valid := true;
        writes[t].kind := WRITE_HANDLER;
        writes[t].line := handling[i].line;
        writes[t].lock := i;
        ClearSet(writes[t].to_send);
        writes[t].to_send[c] := true;
        ClearSet(writes[t].waiting);
      end;
    end;
    handling[i].holders[c] := false;
  end;

end;

-- The port holds an unlock until the handler's invalidates for its lock are
-- acknowledged.
ruleset i: LockIndex do

  rule "handler unlocks"
    handling[i].active
    & !(exists t: Token do
          t >= BANK_WRITES & writes[t].valid & writes[t].lock = i end)
    & (handling[i].kind != TRAP_WRITE_OWNED
       | forall c: Core do !handling[i].holders[c] | c = handling[i].src end)
    & (handling[i].kind != TRAP_VICTIM_OWNED | Empty(handling[i].holders))
  ==>
  var list: CoreSet;
      state: DirState;
      l: Line;
      n: 0..CORE_COUNT;
  begin
    list := handling[i].holders;
    if !isundefined(handling[i].line) then
      l := handling[i].line;
    end;

    switch handling[i].kind
    case TRAP_READ_OVERFLOW:
      list[handling[i].src] := true;
      Reply(handling[i].src, l, MSG_GRANT_S);
    case TRAP_WRITE_OWNED:
      list[handling[i].src] := true;
      Reply(handling[i].src, l, MSG_GRANT_M);
    end;

    n := Count(list);
    switch handling[i].kind
    case TRAP_WRITE_OWNED:
      state := DIR_M;
    case TRAP_VICTIM_OWNED:
      state := DIR_I;
    case TRAP_PARITY:
      state := handling[i].state;
    else
      if n = 0 then
        state := DIR_I;
      elsif n > POINTERS then
        state := DIR_O;
      else
        state := DIR_S;
      end;
    end;

    -- A parity record may predate the release of its way, so its unlock
    -- leaves the software list alone.
    if handling[i].kind != TRAP_PARITY then
      if state = DIR_O then
        software[l] := list;
      elsif !isundefined(handling[i].line) then
        ClearSet(software[l]);
      end;
    end;
    if state = DIR_I then
      undefine l;
    end;
    WriteEntry(l, state, list, handling[i].kind = TRAP_PARITY);
    if handling[i].kind != TRAP_PARITY then
      PatchParityRecords(state, l, list);
    end;

    undefine handling[i];
    handling[i].active := false;
    locks[i].valid := false;
    undefine locks[i].parity;
  end;

end;


-- Properties

invariant "single writer, multiple readers"
  forall l: Line do
    forall a: Core do
      cache[a][l].state = CORE_M ->
        forall b: Core do
          a = b | (cache[b][l].state != CORE_M & cache[b][l].state != CORE_S
                   & cache[b][l].state != CORE_SM)
        end
    end
  end;

invariant "readers see the latest write"
  forall l: Line do
    forall c: Core do
      (cache[c][l].state = CORE_S | cache[c][l].state = CORE_M
       | cache[c][l].state = CORE_SM) -> cache[c][l].version = latest[l]
    end
  end;

invariant "entry within its pointers"
  Count(way.sharers) <= POINTERS
  & (way.state = DIR_M -> Count(way.sharers) = 1)
  & (way.state = DIR_S -> Count(way.sharers) >= 1);

-- A core with a copy is in the entry's pointers or the handler's list, or is
-- about to be: in a command on its way to the bank, a trap in hand or an
-- invalidation that has not been acknowledged.
function Tracked(c: Core; l: Line): boolean;
begin
  if software[l][c] then
    return true;
  end;
  if way.state = DIR_S | way.state = DIR_M then
    if way.tag = l & way.sharers[c] then
      return true;
    end;
  end;
  for k := 0 to COMMAND_DEPTH - 1 do
    if k < command_count then
      if commands[k].state = DIR_S | commands[k].state = DIR_M then
        if commands[k].line = l & commands[k].sharers[c] then
          return true;
        end;
      end;
    end;
  end;
  for i: LockIndex do
    if handling[i].active then
      if !isundefined(handling[i].line) then
        if handling[i].line = l & handling[i].holders[c] then
          return true;
        end;
      end;
    end;
  end;
  for t: Token do
    if writes[t].valid then
      if writes[t].line = l & (writes[t].to_send[c] | writes[t].waiting[c]) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "every holder is in the pointers or the handler's list"
  forall l: Line do
    forall c: Core do
      (cache[c][l].state = CORE_S | cache[c][l].state = CORE_M
       | cache[c][l].state = CORE_SM) -> Tracked(c, l)
    end
  end;

liveness "every request is answered"
  forall c: Core do
    forall l: Line do
      cache[c][l].state = CORE_I | cache[c][l].state = CORE_S
      | cache[c][l].state = CORE_M
    end
  end
  & !set_locked & !way.lock;


-- Scenarios that the run must reach

cover "read overflow to software"
  way.state = DIR_O;

cover "victim invalidated"
  exists t: 0..BANK_WRITES - 1 do writes[t].valid & writes[t].kind = WRITE_VICTIM end;

cover "victim owned trap"
  exists i: LockIndex do handling[i].active & handling[i].kind = TRAP_VICTIM_OWNED end;

cover "write owned trap with handler invalidate"
  exists t: Token do writes[t].valid & writes[t].kind = WRITE_HANDLER end
  & exists i: LockIndex do handling[i].active & handling[i].kind = TRAP_WRITE_OWNED end;

-- A Put to this line now gets Nack for want of a record credit alone.
cover "no record credit for a Put to an unlocked O line"
  trap_count = RECORD_COUNT & way.state = DIR_O & !way.lock & !set_locked
  & exists i: LockIndex do !locks[i].valid end;

cover "put owned report ahead of a trap from the same core"
  trap_count = 2 & traps[0].kind = TRAP_PUT_OWNED & traps[1].kind != TRAP_PUT_OWNED
  & traps[1].kind != TRAP_PARITY & traps[1].kind != TRAP_VICTIM_OWNED
  & traps[0].src = traps[1].src;

cover "Put crosses Inv"
  exists c: Core do exists l: Line do
    cache[c][l].state = CORE_PUT & ack[c][l].valid
  end end;

cover "parity record held by a running write"
  trap_count > 0 & traps[0].kind = TRAP_PARITY & Held(traps[0]);

cover "parity record held by a trap on its way"
  exists k: 0..RECORD_COUNT - 1 do
    k < trap_count & traps[k].kind = TRAP_PARITY
  end
  & exists i: LockIndex do locks[i].valid & !locks[i].parity end;

cover "parity unlock after a release rewrote the way"
  set_locked & rewritten
  & exists i: LockIndex do handling[i].active & handling[i].kind = TRAP_PARITY end;

cover "parity error found while the set is locked by a trap"
  set_locked & way.lock;
