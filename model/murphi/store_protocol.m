-- design rules, each turned off in a copy by the Makefile to show its counterexample
const
  VOTER_REJECTS_AFTER_MISMATCH: true;
  POINTER_PARITY: true;
  EXCLUSION_CLEARS_QUEUE: true;
  REPLAY_ONLY_AFTER_VERDICT: true;
  REPLAY_DROPPED_ON_ACCEPT: true;
  REPLAY_KEPT_OVER_MODE_CHANGE: true;
  REPLAY_OTHER_ADDRESS_WAITS: true;

-- sizes
const
  CORES: 3;
  SQ_DEPTH: 2;
  RETIRE_DEPTH: 3;
  PROGRAM_LENGTH: 4;
  STORE_COUNT: 2;
  LOAD_COUNT: 2;

type
  Core: 0 .. CORES - 1;
  Mode: enum { INDEPENDENT, DUAL, TRIPLE };
  Position: 0 .. PROGRAM_LENGTH;
  Word: 0 .. LOAD_COUNT;
  ReadCount: 0 .. LOAD_COUNT + 1;
  Address: 0 .. LOAD_COUNT - 1;
  StoreNumber: 0 .. STORE_COUNT;
  ReadState: enum { READ_IDLE, READ_REQUESTED, READ_TAKEN };
  Recovery: enum { NO_RECOVERY, ROLLBACK, EXCLUSION };
  Upset: enum { CLEAN, NEXT_VALUE, REGISTER };

  Entry: record
    position: Position;
    wrong: boolean;
    parity_good: boolean;
    voted: boolean;
  end;

  Queue: record
    entries: array [0 .. SQ_DEPTH - 1] of Entry;
    count: 0 .. SQ_DEPTH;
    pointer_upset: boolean;
  end;

  Bundle: record
    position: Position;
    data: Word;
    wrong: array [Core] of boolean;
  end;

var
  mode: Mode;
  active: array [Core] of boolean;
  corrupt: array [Core] of Upset;
  pc: Position;
  shadow_pc: Position;

  retire: array [0 .. RETIRE_DEPTH - 1] of Bundle;
  retire_count: 0 .. RETIRE_DEPTH;
  rejecting: boolean;

  queue: array [Core] of Queue;
  stores_sent: StoreNumber;

  read_state: ReadState;
  read_data: Word;
  read_flushed: boolean;
  kept_valid: boolean;
  kept_address: Address;
  kept_data: Word;
  kept_pending: boolean;
  device_reads: array [Address] of ReadCount;
  same_address: boolean;

  recovery: Recovery;
  recovery_core: Core;
  recovery_flushed: boolean;
  change_pending: boolean;
  change_target: Mode;
  change_allowed: boolean;
  fault_allowed: boolean;

-- program of the group: two stores, then two uncached loads of one address or of two
function is_store(p: Position): boolean;
begin
  return p <= 1;
end;

function store_number(p: Position): StoreNumber;
begin
  return p;
end;

function load_address(p: Position): Address;
begin
  if same_address then
    return 0;
  endif;
  return p - 2;
end;

-- the device read that a load must see, counted at its own address
function load_number(p: Position): Word;
begin
  if same_address then
    return p - 2;
  endif;
  return 0;
end;

function device_read_limit(a: Address): ReadCount;
begin
  if same_address then
    if a = 0 then return LOAD_COUNT; endif;
    return 0;
  endif;
  return 1;
end;

function member(m: Mode; c: Core): boolean;
begin
  switch m
    case INDEPENDENT: return c = 0;
    case DUAL: return c <= 1;
    case TRIPLE: return true;
  endswitch;
end;

function lockstep(m: Mode): boolean;
begin
  return m != INDEPENDENT;
end;

function active_count(): 0 .. CORES;
var n: 0 .. CORES;
begin
  n := 0;
  for c: Core do
    if active[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function queues_empty(): boolean;
begin
  for c: Core do
    if queue[c].count != 0 | queue[c].pointer_upset then return false; endif;
  endfor;
  return true;
end;

function holding(): boolean;
begin
  return change_pending | recovery != NO_RECOVERY;
end;

function idle(): boolean;
begin
  return retire_count = 0 & read_state = READ_IDLE & queues_empty();
end;

-- queue handling
procedure push_entry(c: Core; p: Position);
begin
  queue[c].entries[queue[c].count].position := p;
  queue[c].entries[queue[c].count].wrong := corrupt[c] != CLEAN;
  queue[c].entries[queue[c].count].parity_good := true;
  queue[c].entries[queue[c].count].voted := false;
  queue[c].count := queue[c].count + 1;
end;

procedure pop_entry(c: Core);
begin
  for i: 0 .. SQ_DEPTH - 2 do
    queue[c].entries[i] := queue[c].entries[i + 1];
  endfor;
  undefine queue[c].entries[SQ_DEPTH - 1];
  queue[c].count := queue[c].count - 1;
end;

procedure clear_queue(c: Core);
begin
  undefine queue[c].entries;
  queue[c].count := 0;
  queue[c].pointer_upset := false;
end;

procedure drop_unvoted(c: Core);
begin
  for i: 0 .. SQ_DEPTH - 1 do
    if i < queue[c].count then
      if !queue[c].entries[i].voted then
        undefine queue[c].entries[i];
      endif;
    endif;
  endfor;
  while queue[c].count > 0 & isundefined(queue[c].entries[queue[c].count - 1].voted) do
    queue[c].count := queue[c].count - 1;
  endwhile;
end;

procedure mark_voted(c: Core);
var done: boolean;
begin
  done := false;
  for i: 0 .. SQ_DEPTH - 1 do
    if !done & i < queue[c].count then
      if !queue[c].entries[i].voted then
        queue[c].entries[i].voted := true;
        done := true;
      endif;
    endif;
  endfor;
  assert done "verdict on a store with no queue entry";
end;

-- retire path
procedure push_bundle(p: Position; d: Word);
begin
  retire[retire_count].position := p;
  if isundefined(d) then
    undefine retire[retire_count].data;
  else
    retire[retire_count].data := d;
  endif;
  for c: Core do
    if active[c] then
      retire[retire_count].wrong[c] := corrupt[c] != CLEAN;
    else
      undefine retire[retire_count].wrong[c];
    endif;
  endfor;
  retire_count := retire_count + 1;
end;

-- an upset of one value affects only the instruction that retires next
procedure upset_consumed();
begin
  for c: Core do
    if corrupt[c] = NEXT_VALUE then corrupt[c] := CLEAN; endif;
  endfor;
end;

procedure pop_bundle();
begin
  for i: 0 .. RETIRE_DEPTH - 2 do
    retire[i] := retire[i + 1];
  endfor;
  undefine retire[RETIRE_DEPTH - 1];
  retire_count := retire_count - 1;
end;

procedure start_recovery(kind: Recovery; c: Core);
begin
  assert recovery = NO_RECOVERY "second recovery with a single fault";
  recovery := kind;
  recovery_core := c;
  recovery_flushed := false;
  if kind = ROLLBACK then
    rejecting := true;
  endif;
end;

procedure accept(b: Bundle);
begin
  assert b.position = shadow_pc "accepted bundle is not the next instruction";
  if !is_store(b.position) then
    assert b.data = load_number(b.position) "load got data of another device read";
    kept_pending := false;
    if REPLAY_DROPPED_ON_ACCEPT then
      kept_valid := false;
      undefine kept_address;
      undefine kept_data;
    endif;
  else
    for c: Core do
      if active[c] then mark_voted(c); endif;
    endfor;
  endif;
  shadow_pc := b.position + 1;
end;

-- mode at reset, as mode_sel selects it, and the program's load addresses
ruleset m: Mode; same: boolean do
  startstate "reset"
  begin
    mode := m;
    same_address := same;
    for c: Core do
      active[c] := member(m, c);
      corrupt[c] := CLEAN;
      clear_queue(c);
    endfor;
    pc := 0;
    shadow_pc := 0;
    undefine retire;
    retire_count := 0;
    rejecting := false;
    stores_sent := 0;
    read_state := READ_IDLE;
    undefine read_data;
    read_flushed := false;
    kept_valid := false;
    undefine kept_address;
    undefine kept_data;
    kept_pending := false;
    for a: Address do
      device_reads[a] := 0;
    endfor;
    recovery := NO_RECOVERY;
    undefine recovery_core;
    recovery_flushed := false;
    change_pending := false;
    undefine change_target;
    change_allowed := true;
    fault_allowed := true;
  end;
endruleset;

-- group executes a store
rule "retire store"
  !holding() & pc < PROGRAM_LENGTH & is_store(pc) & read_state = READ_IDLE
  & retire_count < RETIRE_DEPTH
  & forall c: Core do !active[c] | queue[c].count < SQ_DEPTH endforall
==>
var none: Word;
begin
  undefine none;
  push_bundle(pc, none);
  for c: Core do
    if active[c] then push_entry(c, pc); endif;
  endfor;
  upset_consumed();
  pc := pc + 1;
end;

-- group requests an uncached read once its store queues are empty
rule "request uncached read"
  !holding() & pc < PROGRAM_LENGTH & !is_store(pc) & read_state = READ_IDLE
  & retire_count < RETIRE_DEPTH
  & forall c: Core do !active[c] | queue[c].count = 0 endforall
==>
begin
  read_state := READ_REQUESTED;
  read_flushed := false;
end;

-- memory port takes the read: request vote, then replay or device read
function request_wrong_count(): 0 .. CORES;
var n: 0 .. CORES;
begin
  n := 0;
  for c: Core do
    if active[c] & corrupt[c] = REGISTER then n := n + 1; endif;
  endfor;
  return n;
end;

-- A kept read waits for the verdict on the bundles ahead, which may be its own load. A read of
-- another address waits until the load of the last read is accepted or the group restarts, so that
-- the kept read is still there if that load is rolled back.
rule "memory port takes read"
  read_state = READ_REQUESTED
  & (request_wrong_count() = 0 | recovery = NO_RECOVERY)
  & !(REPLAY_ONLY_AFTER_VERDICT & kept_valid & kept_address = load_address(pc) & retire_count > 0)
  & !(REPLAY_OTHER_ADDRESS_WAITS & kept_pending & kept_valid & kept_address != load_address(pc))
==>
var wrong_core: Core;
begin
  for c: Core do
    if active[c] & corrupt[c] = REGISTER then wrong_core := c; endif;
  endfor;
  if request_wrong_count() > 0 & (mode != TRIPLE | active_count() < 3) then
    read_state := READ_IDLE;
    start_recovery(ROLLBACK, wrong_core);
  else
    if request_wrong_count() > 0 then
      active[wrong_core] := false;
      start_recovery(EXCLUSION, wrong_core);
    endif;
    kept_pending := true;
    if kept_valid & kept_address = load_address(pc) then
      read_data := kept_data;
    else
      assert device_reads[load_address(pc)] < device_read_limit(load_address(pc))
        "device read more often than the program loads";
      read_data := device_reads[load_address(pc)];
      device_reads[load_address(pc)] := device_reads[load_address(pc)] + 1;
      kept_valid := true;
      kept_address := load_address(pc);
      kept_data := read_data;
    endif;
    read_state := READ_TAKEN;
  endif;
end;

rule "read data returns"
  read_state = READ_TAKEN
==>
begin
  if !read_flushed then
    assert retire_count < RETIRE_DEPTH "no retire slot for a load";
    push_bundle(pc, read_data);
    upset_consumed();
    pc := pc + 1;
  endif;
  read_state := READ_IDLE;
  undefine read_data;
  read_flushed := false;
end;

-- voter, oldest bundle first
rule "vote"
  retire_count > 0
==>
var b: Bundle;
    wrong_count: 0 .. CORES;
    wrong_core: Core;
begin
  b := retire[0];
  pop_bundle();
  wrong_count := 0;
  for c: Core do
    if active[c] then
      if b.wrong[c] then
        wrong_count := wrong_count + 1;
        wrong_core := c;
      endif;
    endif;
  endfor;
  if rejecting & VOTER_REJECTS_AFTER_MISMATCH then
  elsif wrong_count = 0 then
    accept(b);
  elsif mode = TRIPLE & active_count() = 3 & wrong_count = 1 then
    active[wrong_core] := false;
    accept(b);
    start_recovery(EXCLUSION, wrong_core);
  else
    start_recovery(ROLLBACK, wrong_core);
  endif;
end;

-- memory port sends a voted store
rule "memory port sends store"
  read_state != READ_TAKEN
  & exists c: Core do
      active[c] & queue[c].count > 0 & !queue[c].pointer_upset
      & queue[c].entries[0].voted
    endexists
==>
var candidate: array [Core] of boolean;
    chosen: Core;
    found: boolean;
    agree: 0 .. CORES;
    best: 0 .. CORES;
begin
  for c: Core do
    candidate[c] := false;
    if active[c] & queue[c].count > 0 & !queue[c].pointer_upset then
      candidate[c] := queue[c].entries[0].voted & queue[c].entries[0].parity_good;
    endif;
  endfor;
  found := false;
  best := 0;
  for c: Core do
    if candidate[c] then
      agree := 0;
      for d: Core do
        if candidate[d] then
          if queue[d].entries[0].position = queue[c].entries[0].position
             & queue[d].entries[0].wrong = queue[c].entries[0].wrong then
            agree := agree + 1;
          endif;
        endif;
      endfor;
      if agree > best then
        best := agree;
        chosen := c;
        found := true;
      endif;
    endif;
  endfor;
  assert found "no queue head with good parity";
  for c: Core do
    if candidate[c] & c != chosen then
      assert queue[c].entries[0].position = queue[chosen].entries[0].position
             & queue[c].entries[0].wrong = queue[chosen].entries[0].wrong
             | best >= 2
        "differing good queue heads stop the group";
    endif;
  endfor;
  assert !queue[chosen].entries[0].wrong "a wrong store left the chip";
  assert store_number(queue[chosen].entries[0].position) = stores_sent
    "store lost, repeated or out of order";
  stores_sent := stores_sent + 1;
  for c: Core do
    if active[c] & queue[c].count > 0 & !queue[c].pointer_upset then
      if queue[c].entries[0].voted then pop_entry(c); endif;
    endif;
  endfor;
end;

-- store-queue pointer check
ruleset c: Core do
  rule "pointer parity error"
    POINTER_PARITY & queue[c].pointer_upset & active[c] & recovery = NO_RECOVERY
  ==>
  begin
    if mode = TRIPLE & active_count() = 3 then
      active[c] := false;
      start_recovery(EXCLUSION, c);
    else
      start_recovery(ROLLBACK, c);
    endif;
  end;
endruleset;

-- recovery: flush, drain, then restart from the shadow state
rule "recovery flush"
  recovery != NO_RECOVERY & !recovery_flushed
==>
begin
  if recovery = ROLLBACK then
    undefine retire;
    retire_count := 0;
    if read_state = READ_REQUESTED then
      read_state := READ_IDLE;
    elsif read_state = READ_TAKEN then
      read_flushed := true;
    endif;
    for c: Core do
      if active[c] then drop_unvoted(c); endif;
    endfor;
  else
    if EXCLUSION_CLEARS_QUEUE then
      clear_queue(recovery_core);
    else
      drop_unvoted(recovery_core);
    endif;
  endif;
  if queue[recovery_core].pointer_upset then
    clear_queue(recovery_core);
  endif;
  recovery_flushed := true;
end;

rule "recovery restart"
  recovery != NO_RECOVERY & recovery_flushed & idle()
==>
begin
  rejecting := false;
  for c: Core do
    active[c] := member(mode, c);
    corrupt[c] := CLEAN;
  endfor;
  assert recovery = ROLLBACK | pc = shadow_pc "resync before the group drained";
  pc := shadow_pc;
  kept_pending := false;
  recovery := NO_RECOVERY;
  undefine recovery_core;
  recovery_flushed := false;
end;

-- mode change at a checkpoint
ruleset m: Mode do
  rule "mode change requested"
    change_allowed & m != mode
  ==>
  begin
    change_allowed := false;
    change_pending := true;
    change_target := m;
  end;
endruleset;

rule "checkpoint"
  change_pending & recovery = NO_RECOVERY & !rejecting & idle()
==>
begin
  assert pc = shadow_pc "checkpoint with unvoted instructions";
  mode := change_target;
  kept_pending := false;
  for c: Core do
    active[c] := member(mode, c);
    corrupt[c] := CLEAN;
  endfor;
  if !REPLAY_KEPT_OVER_MODE_CHANGE then
    kept_valid := false;
    undefine kept_address;
    undefine kept_data;
  endif;
  change_pending := false;
  undefine change_target;
end;

-- single faults, only in a lockstep member
ruleset c: Core do
  rule "upset in retire value"
    fault_allowed & lockstep(mode) & active[c]
  ==>
  begin
    fault_allowed := false;
    corrupt[c] := NEXT_VALUE;
  end;

  rule "upset in retire value, register used later"
    fault_allowed & lockstep(mode) & active[c]
  ==>
  begin
    fault_allowed := false;
    corrupt[c] := REGISTER;
  end;

  rule "upset in queue head"
    fault_allowed & lockstep(mode) & active[c] & queue[c].count > 0
  ==>
  begin
    fault_allowed := false;
    queue[c].entries[0].parity_good := false;
    queue[c].entries[0].wrong := true;
  end;

  rule "upset in queue pointer"
    fault_allowed & lockstep(mode) & active[c]
  ==>
  begin
    fault_allowed := false;
    queue[c].pointer_upset := true;
  end;
endruleset;

rule "program finished"
  pc = PROGRAM_LENGTH & idle() & recovery = NO_RECOVERY & !change_pending
==>
begin
end;

invariant "every store sent once at the end"
  (pc = PROGRAM_LENGTH & idle() & recovery = NO_RECOVERY)
  -> (stores_sent = STORE_COUNT & shadow_pc = PROGRAM_LENGTH)

invariant "device read once for each load"
  (pc = PROGRAM_LENGTH & idle() & recovery = NO_RECOVERY)
  -> forall a: Address do device_reads[a] = device_read_limit(a) endforall

invariant "shadow state never ahead of the group"
  shadow_pc <= pc
