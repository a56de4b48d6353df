-- design rules, each turned off in a copy by the Makefile to show its counterexample
const
  BASE_INTERLOCK: true;
  LOAD_USE_INTERLOCK: true;
  STORE_INTERLOCK: true;
  GROUP_STORE_MISS_INVALIDATES: true;
  RESET_SWEEP: true;

-- sizes
const
  PROGRAM_LENGTH: 4;
  SQ_DEPTH: 2;
  MODE_CHANGES: 2;

type
  Core: 0 .. 1;
  Op: enum { LOAD_X, LOAD_Y, LOAD_X_BASE, STORE_X, STORE_Y, ADD };
  Address: enum { X, Y };
  Value: 0 .. PROGRAM_LENGTH;
  Position: 0 .. PROGRAM_LENGTH;

  -- one instruction in D, E or W, with the macro outputs captured at the end of D
  Slot: record
    valid: boolean;
    position: Position;
    operand: Value;
    result: Value;
    read_valid: boolean;
    read_trusted: boolean;
    read_tag: Address;
    read_data: Value;
  end;

  -- both addresses map to the same cache line
  Line: record
    valid: boolean;
    trusted: boolean;
    tag: Address;
    data: Value;
  end;

  Entry: record
    address: Address;
    data: Value;
  end;

  Pipeline: record
    d: Slot;
    e: Slot;
    w: Slot;
    pc: Position;
    r: Value;
    line: Line;
    queue: array [0 .. SQ_DEPTH - 1] of Entry;
    count: 0 .. SQ_DEPTH;
    fill_pending: boolean;
    fill_address: Address;
    sweeping: boolean;
  end;

var
  program: array [0 .. PROGRAM_LENGTH - 1] of Op;
  core: array [Core] of Pipeline;
  memory: array [Address] of Value;
  lockstep: boolean;
  lockstep_at_reset: boolean;
  holding: boolean;
  changes_left: 0 .. MODE_CHANGES;
  reset_allowed: boolean;
  golden_position: Position;
  golden_r: Value;
  golden_memory: array [Address] of Value;

function is_load(o: Op): boolean;
begin
  return o = LOAD_X | o = LOAD_Y | o = LOAD_X_BASE;
end;

function is_store(o: Op): boolean;
begin
  return o = STORE_X | o = STORE_Y;
end;

function is_memory(o: Op): boolean;
begin
  return is_load(o) | is_store(o);
end;

function address_of(o: Op): Address;
begin
  if o = LOAD_Y | o = STORE_Y then return Y; else return X; endif;
end;

-- ADD and loads write r, ADD and stores read it, LOAD_X_BASE takes its base from it
function writes_r(s: Slot): boolean;
begin
  return s.valid & (program[s.position] = ADD | is_load(program[s.position]));
end;

function reads_r(s: Slot): boolean;
begin
  return s.valid & (program[s.position] = ADD | is_store(program[s.position]));
end;

function needs_base(s: Slot): boolean;
begin
  return s.valid & program[s.position] = LOAD_X_BASE;
end;

function slot_op_is(s: Slot; o: Op): boolean;
begin
  return s.valid & program[s.position] = o;
end;

function is_member(c: Core): boolean;
begin
  return lockstep | c = 0;
end;

function own_hit(s: Slot): boolean;
begin
  if !is_memory(program[s.position]) then return false; endif;
  return s.read_valid & s.read_tag = address_of(program[s.position])
         & (!lockstep | s.read_trusted);
end;

function d_waits(p: Pipeline): boolean;
var waits: boolean;
begin
  waits := false;
  if BASE_INTERLOCK & needs_base(p.d) & writes_r(p.e) then waits := true; endif;
  if LOAD_USE_INTERLOCK & reads_r(p.d) & p.e.valid then
    if is_load(program[p.e.position]) then waits := true; endif;
  endif;
  if STORE_INTERLOCK & p.d.valid then
    if is_memory(program[p.d.position])
       & ((p.e.valid & is_store(program[p.e.position]))
          | (p.w.valid & is_store(program[p.w.position]))) then
      waits := true;
    endif;
  endif;
  return waits;
end;

function w_blocked(p: Pipeline): boolean;
begin
  return p.w.valid & is_store(program[p.w.position]) & p.count = SQ_DEPTH;
end;

function pipeline_empty(c: Core): boolean;
begin
  return !core[c].d.valid & !core[c].e.valid & !core[c].w.valid
         & core[c].count = 0 & !core[c].fill_pending & !core[c].sweeping;
end;

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure squash(c: Core);
begin
  clear_slot(core[c].d);
  clear_slot(core[c].e);
  clear_slot(core[c].w);
end;

-- reference: the group's stream executed one instruction at a time
procedure check_retire(c: Core; s: Slot; value: Value);
var o: Op;
begin
  o := program[s.position];
  assert s.position = golden_position "instruction retired out of program order";
  if is_load(o) then
    assert value = golden_memory[address_of(o)] "load returned a stale or foreign value";
  elsif is_store(o) then
    assert s.operand = golden_r "store data is not the register value";
  else
    assert value = (golden_r + 1) % (PROGRAM_LENGTH + 1) "add used a stale operand";
  endif;
end;

procedure golden_step(p: Position);
var o: Op;
begin
  o := program[p];
  if is_load(o) then
    golden_r := golden_memory[address_of(o)];
  elsif is_store(o) then
    golden_memory[address_of(o)] := golden_r;
  else
    golden_r := (golden_r + 1) % (PROGRAM_LENGTH + 1);
  endif;
  golden_position := p + 1;
end;

-- one clock edge of one member, with the group hit already formed
procedure clock(c: Core; group_hit: boolean; var retired: boolean);
var d, e, w: Slot;
    o: Op;
    written: boolean;
    waits: boolean;
    moves: boolean;
    operand: Value;
    value: Value;
begin
  d := core[c].d;
  e := core[c].e;
  w := core[c].w;
  waits := d_waits(core[c]);
  written := false;
  retired := false;

  if w_blocked(core[c]) then
    return;
  endif;

  -- W
  if w.valid then
    o := program[w.position];
    if is_load(o) then
      if !group_hit then
        squash(c);
        core[c].pc := w.position;
        core[c].fill_pending := true;
        core[c].fill_address := address_of(o);
        return;
      endif;
      value := w.read_data;
      check_retire(c, w, value);
      core[c].r := value;
    elsif is_store(o) then
      check_retire(c, w, w.operand);
      core[c].queue[core[c].count].address := address_of(o);
      core[c].queue[core[c].count].data := w.operand;
      core[c].count := core[c].count + 1;
      if group_hit then
        core[c].line.data := w.operand;
        core[c].line.trusted := lockstep;
        written := true;
      elsif GROUP_STORE_MISS_INVALIDATES & core[c].line.valid
            & core[c].line.tag = address_of(o) then
        undefine core[c].line;
        core[c].line.valid := false;
        written := true;
      endif;
    else
      check_retire(c, w, w.result);
      core[c].r := w.result;
    endif;
    retired := true;
  endif;

  -- E to W
  core[c].w := e;
  if e.valid & program[e.position] = ADD then
    core[c].w.result := (e.operand + 1) % (PROGRAM_LENGTH + 1);
  endif;
  clear_slot(core[c].e);

  -- D to E, with forwarding from E and W
  moves := d.valid & !waits;
  if moves then
    assert !(needs_base(d) & writes_r(e)) "address add used the result of E";
    if reads_r(d) then
      if writes_r(e) then
        if program[e.position] = ADD then
          operand := (e.operand + 1) % (PROGRAM_LENGTH + 1);
        else
          operand := core[c].r;
        endif;
      elsif writes_r(w) then
        if program[w.position] = ADD then
          operand := w.result;
        else
          operand := w.read_data;
        endif;
      else
        operand := core[c].r;
      endif;
      d.operand := operand;
    endif;
    if is_memory(program[d.position]) then
      assert !written "single-port cache macro read and written at one edge";
      d.read_valid := core[c].line.valid;
      if core[c].line.valid then
        d.read_trusted := core[c].line.trusted;
        d.read_tag := core[c].line.tag;
        d.read_data := core[c].line.data;
      endif;
    endif;
    core[c].e := d;
    clear_slot(core[c].d);
  endif;

  -- F to D
  if !core[c].d.valid & core[c].pc < PROGRAM_LENGTH & !holding & !core[c].sweeping then
    clear_slot(core[c].d);
    core[c].d.valid := true;
    core[c].d.position := core[c].pc;
    core[c].pc := core[c].pc + 1;
  endif;
end;

procedure reset_core(c: Core);
begin
  squash(c);
  core[c].pc := 0;
  core[c].r := 0;
  undefine core[c].queue;
  core[c].count := 0;
  core[c].fill_pending := false;
  undefine core[c].fill_address;
  core[c].sweeping := RESET_SWEEP;
end;

procedure restart_reference();
begin
  golden_position := 0;
  golden_r := 0;
  for a: Address do
    golden_memory[a] := memory[a];
  endfor;
end;

ruleset i0: Op; i1: Op; i2: Op; i3: Op; start_lockstep: boolean do
  startstate "reset"
  begin
    program[0] := i0;
    program[1] := i1;
    program[2] := i2;
    program[3] := i3;
    for a: Address do
      memory[a] := 0;
    endfor;
    for c: Core do
      undefine core[c].line;
      core[c].line.valid := false;
      reset_core(c);
    endfor;
    lockstep := start_lockstep;
    lockstep_at_reset := start_lockstep;
    holding := false;
    changes_left := MODE_CHANGES;
    reset_allowed := true;
    restart_reference();
  end;
endruleset;

-- power-up contents of the tag and data macros
ruleset t: Address; v: Value; trusted: boolean do
  rule "tags at power-up"
    reset_allowed & core[0].sweeping = RESET_SWEEP & golden_position = 0
    & core[0].pc = 0 & !core[0].line.valid
  ==>
  begin
    for c: Core do
      core[c].line.valid := true;
      core[c].line.trusted := trusted;
      core[c].line.tag := t;
      core[c].line.data := v;
    endfor;
  end;
endruleset;

rule "clock, independent"
  !lockstep & !core[0].fill_pending & !core[0].sweeping
  & (core[0].d.valid | core[0].e.valid | core[0].w.valid
     | (core[0].pc < PROGRAM_LENGTH & !holding))
==>
var retired: boolean;
    position: Position;
begin
  if core[0].w.valid then position := core[0].w.position; endif;
  clock(0, core[0].w.valid & own_hit(core[0].w), retired);
  if retired then golden_step(position); endif;
end;

rule "clock, lockstep"
  lockstep & !core[0].fill_pending & !core[1].fill_pending
  & !core[0].sweeping & !core[1].sweeping
  & (core[0].d.valid | core[0].e.valid | core[0].w.valid
     | (core[0].pc < PROGRAM_LENGTH & !holding))
==>
var hit: boolean;
    retired0, retired1: boolean;
    position: Position;
begin
  assert core[0].pc = core[1].pc & core[0].d.valid = core[1].d.valid
         & core[0].e.valid = core[1].e.valid & core[0].w.valid = core[1].w.valid
    "lockstep members out of step";
  hit := core[0].w.valid & own_hit(core[0].w) & own_hit(core[1].w);
  if core[0].w.valid then position := core[0].w.position; endif;
  clock(0, hit, retired0);
  clock(1, hit, retired1);
  assert retired0 = retired1 "lockstep members retired differently";
  if retired0 then
    assert core[0].r = core[1].r "lockstep members disagree";
    golden_step(position);
  endif;
end;

-- line fill after a miss, once for a group, after the store queue has drained
rule "fill"
  core[0].fill_pending & core[0].count = 0
  & (!lockstep | (core[1].fill_pending & core[1].count = 0))
==>
var a: Address;
begin
  a := core[0].fill_address;
  for c: Core do
    if is_member(c) then
      core[c].line.valid := true;
      core[c].line.trusted := lockstep;
      core[c].line.tag := a;
      core[c].line.data := memory[a];
      core[c].fill_pending := false;
      undefine core[c].fill_address;
    endif;
  endfor;
end;

rule "store queue drains"
  core[0].count > 0 & (!lockstep | core[1].count > 0)
==>
begin
  if lockstep then
    assert core[0].queue[0].address = core[1].queue[0].address
           & core[0].queue[0].data = core[1].queue[0].data "queue heads differ";
  endif;
  memory[core[0].queue[0].address] := core[0].queue[0].data;
  for c: Core do
    if is_member(c) then
      for i: 0 .. SQ_DEPTH - 2 do
        core[c].queue[i] := core[c].queue[i + 1];
      endfor;
      undefine core[c].queue[SQ_DEPTH - 1];
      core[c].count := core[c].count - 1;
    endif;
  endfor;
end;

ruleset c: Core do
  rule "tag sweep after reset"
    core[c].sweeping
  ==>
  begin
    undefine core[c].line;
    core[c].line.valid := false;
    core[c].sweeping := false;
  end;
endruleset;

rule "hold fetch for a mode change"
  changes_left > 0 & !holding
==>
begin
  holding := true;
end;

-- checkpoint: the leaving core clears its trusted bits, a joining core loads the leader's state
rule "checkpoint"
  holding & pipeline_empty(0) & (!lockstep | pipeline_empty(1))
==>
begin
  if lockstep then
    for c: Core do
      if core[c].line.valid then core[c].line.trusted := false; endif;
    endfor;
  else
    core[1].pc := core[0].pc;
    core[1].r := core[0].r;
    squash(1);
  endif;
  lockstep := !lockstep;
  changes_left := changes_left - 1;
  holding := false;
end;

rule "reset"
  reset_allowed
==>
begin
  reset_allowed := false;
  for c: Core do
    reset_core(c);
  endfor;
  lockstep := lockstep_at_reset;
  holding := false;
  restart_reference();
end;

rule "program finished"
  core[0].pc = PROGRAM_LENGTH & pipeline_empty(0) & (!lockstep | pipeline_empty(1))
==>
begin
end;

invariant "group store queues in step"
  lockstep -> core[0].count = core[1].count
