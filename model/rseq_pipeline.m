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

  -- Wait bounds of the sweep in cycles (specification, section 4.4), and
  -- waits that a run must reach. A group here has two lanes, not four, and
  -- GROUP_CYCLES is the bound for two.
  BOUNDS        : true;
  SWEEP_WAIT    : 14;
  PARK_WAIT     : 14;
  GROUP_CYCLES  : 18;
  SWEEP_HELD    : 3;
  PARK_HELD     : 1;
  GROUP_HELD    : 3;

  -- Headers leave every context as it is and always write back, and only a
  -- waiting context times out. This keeps the tables out of the state.
  TIMING_ONLY   : false;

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
  source_t     : enum { BANK_READ, FROM_COMPARE, FROM_WRITE_BACK, FROM_PARK };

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

  -- timeout waiting for its bank write
  park_t : record
    valid      : boolean;
    context    : context_t;
    state      : context_state_t;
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
  parked         : park_t;

  -- The sweep has reached the group of context 0 after its age passed the
  -- timeout. The group holds contexts 0 to LANES-1, one in each lane.
  due            : boolean;
  due_lanes      : array[lane_t] of boolean;
  due_wait       : 0..SWEEP_WAIT+1;
  group_wait     : 0..GROUP_CYCLES;
  park_wait      : 0..PARK_WAIT+1;

  -- atomic model
  spec           : array[context_t] of context_state_t;

-- ============================================================================
-- Context map
-- ============================================================================

-- Contexts 0 to LANES-1 take one lane each and the others share lane 0. With
-- two lanes, contexts 0, 2, 3 and 4 share lane 0, so four headers of one lane
-- can meet.
function lane_of(c: context_t): lane_t;
begin
  return c < LANES ? c : 0;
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
  if TIMING_ONLY then
    o.keep := true;
    o.changed := true;
    return o;
  end;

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
  if TIMING_ONLY then
    o.changed := s.synced & exists i: offset_t do s.bitmap[i] end;
    return o;
  end;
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

-- a timeout in write-back is parked, not written
function lane_written(l: lane_t): boolean;
begin
  return write_back.valid & !write_back.sweep & write_back.result.changed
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

function header_waits_in_lane(l: lane_t): boolean;
begin
  return exists p: plane_t do
    waiting[p].valid & lane_of(waiting[p].context) = l
  end;
end;

function context_waits(c: context_t): boolean;
begin
  return spec[c].synced & exists i: offset_t do spec[c].bitmap[i] end;
end;

-- One timeout at a time is parked, so the sweep waits while a timeout is in
-- write-back or parked.
function sweep_paused(): boolean;
begin
  return parked.valid
       | write_back.valid & write_back.sweep & write_back.result.changed;
end;

function sweep_may_issue(c: context_t): boolean;
begin
  return !lane_written(lane_of(c)) & !sweep_paused();
end;

-- The visit issued right after a timeout would need the parked write too,
-- so it is cancelled in its compare cycle.
function follows_timeout(): boolean;
begin
  return compare.valid & compare.sweep & compare.expected.changed;
end;

-- The block parks the entry alone and reads the slot words from the bank.
-- A timeout changes slot words only by releasing them, and released slots
-- are undefined here, so the model parks the whole word.
function stored(c: context_t): context_state_t;
begin
  if parked.valid & parked.context = c then
    return parked.state;
  end;
  return bank[c];
end;

function stored_matches(c: context_t): boolean;
var s: context_state_t;
begin
  s := stored(c);
  return s = spec[c];
end;

-- input state: newest registered state of the context, else a bank read
procedure select_source(var o: operation_t);
begin
  if in_compare(o.context) then
    o.source := FROM_COMPARE;
  elsif in_write_back(o.context) then
    o.source := FROM_WRITE_BACK;
    o.read_data := write_back.result.state;
  elsif parked.valid & parked.context = o.context then
    o.source := FROM_PARK;
    o.read_data := stored(o.context);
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
  undefine parked;
  parked.valid := false;
  due := false;
  for l: lane_t do
    due_lanes[l] := false;
  end;
  due_wait := 0;
  group_wait := 0;
  park_wait := 0;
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
    !pin[p].valid & (HEADER_BUDGET = 0 | headers_sent[p] < HEADER_BUDGET)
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
    since_header[p] := 0;
    if HEADER_BUDGET != 0 then
      headers_sent[p] := headers_sent[p] + 1;
      if headers_sent[p] = HEADER_BUDGET then
        undefine since_header[p];
      end;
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
    was_paused: boolean;
    was_parked: boolean;
begin
  for l: lane_t do
    lane_access[l] := 0;
  end;
  was_paused := sweep_paused();
  was_parked := parked.valid;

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
    if write_back.result.changed & !write_back.sweep then
      bank[write_back.context] := write_back.result.state;
      lane_access[lane_of(write_back.context)] := 1;
      if parked.valid & parked.context = write_back.context then
        parked.valid := false;
      end;
    end;
  end;

  -- parked timeout: written when no bank is written and no header of its
  -- lane waits, then a timeout in write-back is parked
  if parked.valid & (forall l: lane_t do lane_access[l] = 0 end)
     & !header_waits_in_lane(lane_of(parked.context)) then
    bank[parked.context] := stored(parked.context);
    lane_access[lane_of(parked.context)] := 1;
    parked.valid := false;
  end;
  if write_back.valid & write_back.sweep & write_back.result.changed then
    if parked.valid then
      error "second timeout parked";
    end;
    parked.valid := true;
    parked.context := write_back.context;
    parked.state := write_back.result.state;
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
    next_compare.cancelled := follows_timeout();
    select_source(next_compare);
    if next_compare.cancelled then
      next_compare.expected := unchanged(spec[target]);
    else
      next_compare.expected := apply_sweep(spec[target]);
    end;
    spec[target] := next_compare.expected.state;
  end;
  if next_compare.valid
     & (next_compare.source = BANK_READ | next_compare.source = FROM_PARK) then
    if lane_access[lane_of(next_compare.context)] != 0 then
      error "bank read and written in one cycle";
    end;
  end;

  -- waits of the due group and of a parked timeout
  if due & !was_paused then
    group_wait := group_wait + 1;
  end;
  if due & sweep & !next_compare.cancelled then
    due_lanes[lane_of(target)] := false;
    due_wait := 0;
  elsif due & !was_paused then
    due_wait := due_wait + 1;
  else
    due_wait := 0;
  end;
  if due & !(exists l: lane_t do due_lanes[l] end) then
    due := false;
    group_wait := 0;
  end;
  if BOUNDS & was_parked & parked.valid then
    park_wait := park_wait + 1;
  else
    park_wait := 0;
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

function due_visit(c: context_t): boolean;
begin
  return due & c < LANES & due_lanes[lane_of(c)];
end;

function due_visit_allowed(): boolean;
begin
  return exists c: context_t do due_visit(c) & sweep_may_issue(c) end;
end;

-- A sweep visit that changes nothing is left out, so the sweep is shown
-- only where it finds a waiting context past its timeout. While a group is
-- due, the sweep visits only its contexts, waiting or not, in any order, and
-- takes every cycle that the rule allows.
ruleset c: context_t do
  rule "clock, sweep issues"
    !(exists p: plane_t do eligible(p) end) & sweep_may_issue(c)
    & (due ? due_visit(c) : context_waits(c))
  ==>
  var none: plane_t;
  begin
    clock(false, none, true, c);
  end;
end;

rule "clock, no issue"
  !(exists p: plane_t do eligible(p) end) & !due_visit_allowed()
==>
var none: plane_t;
begin
  clock(false, none, false, 0);
end;

-- The sweep reaches the group at any time after the age of context 0 passed
-- the timeout.
rule "sweep reaches the group of context 0"
  BOUNDS & !due & context_waits(0)
==>
begin
  due := true;
  for l: lane_t do
    due_lanes[l] := true;
  end;
  due_wait := 0;
  group_wait := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "idle contexts match the atomic model"
  forall c: context_t do
    bypasses(c) | stored_matches(c)
  end;

invariant "due sweep visit within its wait bound"
  due_wait <= SWEEP_WAIT;

invariant "due group visited within its bound"
  group_wait < GROUP_CYCLES;

invariant "parked timeout written within its wait bound"
  park_wait <= PARK_WAIT;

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

cover "header takes a parked entry"
  compare.valid & compare.source = FROM_PARK;

cover "parked entry replaced by a later write back"
  write_back.valid & !write_back.sweep & write_back.result.changed
  & parked.valid & parked.context = write_back.context;

cover "due sweep visit held off"
  due & due_wait = SWEEP_HELD;

cover "due group open"
  due & group_wait = GROUP_HELD;

cover "parked timeout held"
  park_wait = PARK_HELD;
