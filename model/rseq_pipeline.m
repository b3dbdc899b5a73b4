-- ============================================================================
-- rseq_pipeline.m : context engine pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PLANES        : 4;
  LANES         : 2;
  CONTEXTS      : 5;
  SEQ           : 8;
  HALF          : 4;
  WINDOW        : 2;
  SLOTS         : 2;
  HEADER_BUDGET : 1;
  HEADER_GAP    : 9;
  UNCONTENDED   : 6;
  LAST_CYCLE    : 8;

  -- arrival classes, numbered so that a prefix can be kept
  IN_ORDER      : 0;
  BEHIND        : 1;
  AHEAD         : 2;
  SLIDE         : 3;
  LAST_CHOICE   : 0;

type
  plane_t      : scalarset(PLANES);
  lane_t       : 0..LANES-1;
  context_t    : 0..CONTEXTS-1;
  seq_t        : 0..SEQ-1;
  offset_t     : 0..WINDOW-1;
  slot_t       : 0..SLOTS-1;
  age_t        : 0..LAST_CYCLE+1;
  release_t    : 0..WINDOW;
  choice_t     : 0..LAST_CHOICE;
  source_t     : enum { BANK_READ, FROM_COMPARE, FROM_WRITE_BACK };

  -- context word and the two slot words at one index
  context_state_t : record
    synced     : boolean;
    expected   : seq_t;
    bitmap     : array[offset_t] of boolean;
    slot       : array[slot_t] of plane_t;
  end;

  outcome_t : record
    state      : context_state_t;
    keep       : boolean;
    changed    : boolean;
    released   : release_t;
    release    : array[0..WINDOW-1] of plane_t;
  end;

  header_t : record
    valid      : boolean;
    context    : context_t;
    seq        : seq_t;
    age        : age_t;
    contended  : boolean;
  end;

  operation_t : record
    valid      : boolean;
    sweep      : boolean;
    cancelled  : boolean;
    plane      : plane_t;
    context    : context_t;
    seq        : seq_t;
    source     : source_t;
    read_data  : context_state_t;
    expected   : outcome_t;
    age        : age_t;
    contended  : boolean;
  end;

  write_back_t : record
    valid      : boolean;
    sweep      : boolean;
    plane      : plane_t;
    context    : context_t;
    result     : outcome_t;
    age        : age_t;
    contended  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- fabric inputs and receivers
  pin            : array[plane_t] of header_t;
  input_reg      : array[plane_t] of header_t;
  waiting        : array[plane_t] of header_t;
  headers_sent   : array[plane_t] of 0..HEADER_BUDGET;
  since_header   : array[plane_t] of 0..HEADER_GAP;

  -- engine
  bank           : array[context_t] of context_state_t;
  compare        : operation_t;
  write_back     : write_back_t;

  -- atomic model
  spec           : array[context_t] of context_state_t;

-- ============================================================================
-- Context map
-- ============================================================================

-- contexts 0, 2, 3 and 4 share lane 0, so four headers of one lane can meet
function lane_of(c: context_t): lane_t;
begin
  return c = 1 ? 1 : 0;
end;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target - origin + SEQ) % SEQ;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

-- ============================================================================
-- Compare and mark
-- ============================================================================

procedure clear_state(var s: context_state_t);
begin
  undefine s;
  s.synced := false;
  for i: offset_t do
    s.bitmap[i] := false;
  end;
end;

procedure release(var o: outcome_t);
var n: seq_t;
begin
  n := o.state.expected;
  o.release[o.released] := o.state.slot[slot_of(n)];
  o.released := o.released + 1;
  undefine o.state.slot[slot_of(n)];
end;

procedure advance(var o: outcome_t; shift: seq_t);
begin
  for step := 1 to shift do
    if o.state.bitmap[0] then
      release(o);
    end;
    for i := 0 to WINDOW-2 do
      o.state.bitmap[i] := o.state.bitmap[i + 1];
    end;
    o.state.bitmap[WINDOW-1] := false;
    o.state.expected := (o.state.expected + 1) % SEQ;
  end;
end;

procedure release_run(var o: outcome_t);
begin
  while o.state.bitmap[0] do
    advance(o, 1);
  end;
end;

procedure mark(var o: outcome_t; d: offset_t; p: plane_t);
begin
  o.state.bitmap[d] := true;
  o.state.slot[slot_of((o.state.expected + d) % SEQ)] := p;
end;

-- header: classify, mark, release the run
function apply_header(s: context_state_t; seq: seq_t; p: plane_t): outcome_t;
var o: outcome_t;
    d: seq_t;
begin
  undefine o;
  o.state := s;
  o.released := 0;

  if !s.synced then
    o.state.synced := true;
    o.state.expected := seq;
  end;
  d := distance(o.state.expected, seq);

  if d < WINDOW & !o.state.bitmap[d] then
    mark(o, d, p);
    release_run(o);
    o.keep := true;
  elsif d >= WINDOW & d < HALF then
    advance(o, d - WINDOW + 1);
    mark(o, WINDOW - 1, p);
    release_run(o);
    o.keep := true;
  else
    o.keep := false;
  end;
  o.changed := o.keep;
  return o;
end;

function unchanged(s: context_state_t): outcome_t;
var o: outcome_t;
begin
  undefine o;
  o.state := s;
  o.released := 0;
  o.keep := false;
  o.changed := false;
  return o;
end;

-- sweep visit to a context past its timeout
function apply_sweep(s: context_state_t): outcome_t;
var o: outcome_t;
    first: seq_t;
begin
  o := unchanged(s);
  if s.synced & exists i: offset_t do s.bitmap[i] end then
    first := 0;
    while !o.state.bitmap[first] do
      first := first + 1;
    end;
    advance(o, first);
    release_run(o);
    o.changed := true;
  end;
  return o;
end;

-- ============================================================================
-- Arbitration
-- ============================================================================

function lane_written(l: lane_t): boolean;
begin
  return write_back.valid & write_back.result.changed
       & lane_of(write_back.context) = l;
end;

function in_compare(c: context_t): boolean;
begin
  return compare.valid & compare.context = c;
end;

function in_write_back(c: context_t): boolean;
begin
  return write_back.valid & write_back.context = c;
end;

function bypasses(c: context_t): boolean;
begin
  return in_compare(c) | in_write_back(c);
end;

function eligible(p: plane_t): boolean;
begin
  return waiting[p].valid
       & (bypasses(waiting[p].context) | !lane_written(lane_of(waiting[p].context)));
end;

function header_ahead_in_lane(l: lane_t): boolean;
begin
  return exists p: plane_t do
    waiting[p].valid & lane_of(waiting[p].context) = l
    | input_reg[p].valid & lane_of(input_reg[p].context) = l
  end;
end;

-- A header of the lane on a fabric input could issue in the slot of the
-- sweep's write back, so the visit is cancelled in its compare cycle.
function header_on_input(l: lane_t): boolean;
begin
  return exists p: plane_t do
    pin[p].valid & lane_of(pin[p].context) = l
  end;
end;

function context_waits(c: context_t): boolean;
begin
  return spec[c].synced & exists i: offset_t do spec[c].bitmap[i] end;
end;

function sweep_may_issue(c: context_t): boolean;
begin
  return !header_ahead_in_lane(lane_of(c)) & !lane_written(lane_of(c));
end;

-- input state: newest registered state of the context, else a bank read
procedure select_source(var o: operation_t);
begin
  if in_compare(o.context) then
    o.source := FROM_COMPARE;
  elsif in_write_back(o.context) then
    o.source := FROM_WRITE_BACK;
    o.read_data := write_back.result.state;
  else
    o.source := BANK_READ;
    o.read_data := bank[o.context];
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure clear_pipeline();
begin
  for p: plane_t do
    undefine pin[p];
    pin[p].valid := false;
    undefine input_reg[p];
    input_reg[p].valid := false;
    undefine waiting[p];
    waiting[p].valid := false;
    headers_sent[p] := 0;
    since_header[p] := HEADER_GAP;
  end;
  undefine compare;
  compare.valid := false;
  undefine write_back;
  write_back.valid := false;
end;

-- after initialization every context and slot word is zero
startstate "initialized"
begin
  for c: context_t do
    clear_state(bank[c]);
    clear_state(spec[c]);
  end;
  clear_pipeline();
end;

-- Earlier traffic left context 0 waiting for its expected number with the
-- next one present, so the sweep can write its lane from the first cycle.
ruleset p: plane_t do
  startstate "context 0 waiting"
  begin
    for c: context_t do
      clear_state(bank[c]);
    end;
    bank[0].synced := true;
    bank[0].expected := 0;
    bank[0].bitmap[1] := true;
    bank[0].slot[slot_of(1)] := p;
    for c: context_t do
      spec[c] := bank[c];
    end;
    clear_pipeline();
  end;
end;

-- ============================================================================
-- Fabric inputs
-- ============================================================================

-- The number is chosen against the atomic model's expected number when the
-- header appears, which covers every class of arrival.
ruleset p: plane_t; c: context_t; choice: choice_t do
  rule "header on the fabric input"
    !pin[p].valid & headers_sent[p] < HEADER_BUDGET
    & since_header[p] = HEADER_GAP
  ==>
  var base: seq_t;
  begin
    base := spec[c].synced ? spec[c].expected : 0;
    pin[p].valid := true;
    pin[p].context := c;
    switch choice
    case IN_ORDER: pin[p].seq := base;
    case AHEAD:    pin[p].seq := (base + 1) % SEQ;
    case BEHIND:   pin[p].seq := (base + SEQ - 1) % SEQ;
    case SLIDE:    pin[p].seq := (base + WINDOW) % SEQ;
    end;
    headers_sent[p] := headers_sent[p] + 1;
    since_header[p] := 0;
    if headers_sent[p] = HEADER_BUDGET then
      undefine since_header[p];
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clock(header: boolean; chosen: plane_t; sweep: boolean; target: context_t);
var result: outcome_t;
    input: context_state_t;
    lane_access: array[lane_t] of 0..1;
    present: 0..2*PLANES;
    next_compare: operation_t;
begin
  for l: lane_t do
    lane_access[l] := 0;
  end;

  -- c3: decision visible, fixed write back
  if write_back.valid then
    if !write_back.sweep then
      if write_back.age > LAST_CYCLE then
        error "decision after the plane's next header";
      end;
      if !write_back.contended & write_back.age > UNCONTENDED then
        error "uncontended decision later than six cycles";
      end;
    end;
    if write_back.result.changed then
      bank[write_back.context] := write_back.result.state;
      lane_access[lane_of(write_back.context)] := 1;
    end;
  end;

  -- c2: compare and mark
  if compare.valid then
    if compare.source = FROM_COMPARE then
      if !write_back.valid | write_back.context != compare.context then
        error "bypass source left the pipeline";
      end;
      input := write_back.result.state;
    else
      input := compare.read_data;
    end;
    if compare.sweep & compare.cancelled then
      result := unchanged(input);
    elsif compare.sweep then
      result := apply_sweep(input);
    else
      result := apply_header(input, compare.seq, compare.plane);
    end;
    if result != compare.expected then
      error "pipeline outcome differs from the atomic model";
    end;
  end;

  -- c1: issue, applied to the atomic model in issue order
  undefine next_compare;
  next_compare.valid := false;
  if header then
    next_compare.valid := true;
    next_compare.sweep := false;
    next_compare.context := waiting[chosen].context;
    next_compare.plane := chosen;
    next_compare.seq := waiting[chosen].seq;
    next_compare.age := waiting[chosen].age;
    next_compare.contended := waiting[chosen].contended;
    select_source(next_compare);
    next_compare.expected := apply_header(spec[next_compare.context],
                                          next_compare.seq, chosen);
    spec[next_compare.context] := next_compare.expected.state;
    undefine waiting[chosen];
    waiting[chosen].valid := false;
  elsif sweep then
    next_compare.valid := true;
    next_compare.sweep := true;
    next_compare.context := target;
    next_compare.cancelled := header_on_input(lane_of(target));
    select_source(next_compare);
    if next_compare.cancelled then
      next_compare.expected := unchanged(spec[target]);
    else
      next_compare.expected := apply_sweep(spec[target]);
    end;
    spec[target] := next_compare.expected.state;
  end;
  if next_compare.valid & next_compare.source = BANK_READ then
    if lane_access[lane_of(next_compare.context)] != 0 then
      error "bank read and written in one cycle";
    end;
  end;

  -- pipeline registers
  if compare.valid then
    undefine write_back;
    write_back.valid := true;
    write_back.sweep := compare.sweep;
    write_back.context := compare.context;
    write_back.result := result;
    if !compare.sweep then
      write_back.plane := compare.plane;
      write_back.age := compare.age + 1;
      write_back.contended := compare.contended;
    end;
  else
    undefine write_back;
    write_back.valid := false;
  end;
  compare := next_compare;
  if compare.valid & !compare.sweep then
    compare.age := compare.age + 1;
  end;

  -- receivers
  for p: plane_t do
    if waiting[p].valid then
      if waiting[p].age >= LAST_CYCLE then
        error "header still waiting at the plane's next header";
      end;
      waiting[p].age := waiting[p].age + 1;
    end;
    if input_reg[p].valid then
      if waiting[p].valid then
        error "waiting header overwritten";
      end;
      waiting[p] := input_reg[p];
      waiting[p].age := 1;
    end;
    input_reg[p] := pin[p];
    if pin[p].valid then
      input_reg[p].age := 0;
      input_reg[p].contended := false;
    end;
    undefine pin[p];
    pin[p].valid := false;
    if !isundefined(since_header[p]) & since_header[p] < HEADER_GAP then
      since_header[p] := since_header[p] + 1;
    end;
  end;

  -- contention: more than one header held at once
  present := 0;
  for p: plane_t do
    if waiting[p].valid then present := present + 1; end;
    if input_reg[p].valid then present := present + 1; end;
  end;
  if present > 1 then
    for p: plane_t do
      if waiting[p].valid then waiting[p].contended := true; end;
      if input_reg[p].valid then input_reg[p].contended := true; end;
    end;
  end;
end;

-- The arbiter may take any eligible header, which covers round robin.
ruleset p: plane_t do
  rule "clock, header issues"
    eligible(p)
  ==>
  begin
    clock(true, p, false, 0);
  end;
end;

-- A sweep visit that changes nothing is left out, so the sweep is shown
-- only where it finds a waiting context past its timeout.
ruleset c: context_t do
  rule "clock, sweep issues"
    !(exists p: plane_t do eligible(p) end)
    & context_waits(c) & sweep_may_issue(c)
  ==>
  var none: plane_t;
  begin
    clock(false, none, true, c);
  end;
end;

rule "clock, no issue"
  !(exists p: plane_t do eligible(p) end)
==>
var none: plane_t;
begin
  clock(false, none, false, 0);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "idle contexts match the atomic model"
  forall c: context_t do
    bypasses(c) | bank[c] = spec[c]
  end;

cover "four headers of one lane waiting"
  forall p: plane_t do
    waiting[p].valid & lane_of(waiting[p].context) = 0
  end;

cover "header bypasses from compare"
  compare.valid & compare.source = FROM_COMPARE & !compare.sweep;

cover "header bypasses from write back"
  compare.valid & compare.source = FROM_WRITE_BACK & !compare.sweep;

cover "sweep visit cancelled"
  compare.valid & compare.sweep & compare.cancelled;

cover "sweep releases a timed out run"
  write_back.valid & write_back.sweep & write_back.result.released > 0;

cover "decision in the eighth cycle"
  write_back.valid & !write_back.sweep & write_back.age = LAST_CYCLE;
