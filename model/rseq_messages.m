-- ============================================================================
-- rseq_messages.m : resequencing protocol, message level
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PLANES       : 4;
  SHARE        : 1;
  CELLS        : 4;
  CONTEXTS     : 2;
  MULTICAST    : 1;
  SEQ          : 8;
  HALF         : 4;
  WINDOW       : 2;
  SLOTS        : 2;

type
  plane_t      : scalarset(PLANES);
  cell_t       : scalarset(CELLS);
  context_t    : 0..CONTEXTS-1;
  seq_t        : 0..SEQ-1;
  offset_t     : 0..WINDOW-1;
  slot_t       : 0..SLOTS-1;
  credit_t     : 0..SHARE;
  count_t      : 0..CELLS;
  cell_state_t : enum { FREE, FILLING, WRITTEN };

  link_t : record
    busy       : boolean;
    context    : context_t;
    seq        : seq_t;
  end;

  cell_rec_t : record
    state      : cell_state_t;
    keep       : boolean;
    plane      : plane_t;
    context    : context_t;
    seq        : seq_t;
  end;

  entry_t : record
    synced     : boolean;
    expected   : seq_t;
    bitmap     : array[offset_t] of boolean;
    slot       : array[slot_t] of cell_t;
  end;

  queue_t : record
    count      : count_t;
    item       : array[0..CELLS-1] of cell_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- Every stored number of a context is kept relative to the sender's next
-- number, which is therefore always 0. Only its slot phase (next mod SLOTS)
-- is kept, so states that differ by a shift of all numbers are one state.
var
  -- fabric
  slot_phase     : array[context_t] of slot_t;
  copy_ready     : boolean;
  sender_credit  : array[plane_t] of credit_t;
  link           : array[plane_t] of link_t;
  quiesced       : boolean;

  -- block
  outstanding    : array[plane_t] of credit_t;
  cell           : array[cell_t] of cell_rec_t;
  entry          : array[context_t] of entry_t;
  class_queue    : array[context_t] of queue_t;

-- ============================================================================
-- Numbers
-- ============================================================================

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target - origin + SEQ) % SEQ;
end;

function slot_of(c: context_t; s: seq_t): slot_t;
begin
  return (s + slot_phase[c]) % SLOTS;
end;

function behind_sender(s: seq_t): seq_t;
begin
  return distance(s, 0);
end;

-- The fabric never holds two live numbers of one context half the sequence
-- space apart, so a number is issued only while every live number of its
-- context stays within HALF of it.
function lead_ok(c: context_t): boolean;
begin
  if entry[c].synced & behind_sender(entry[c].expected) >= HALF then
    return false;
  end;
  for p: plane_t do
    if link[p].busy & link[p].context = c & behind_sender(link[p].seq) >= HALF then
      return false;
    end;
  end;
  for k: cell_t do
    if cell[k].state != FREE & cell[k].context = c & behind_sender(cell[k].seq) >= HALF then
      return false;
    end;
  end;
  return true;
end;

function older(s: seq_t): seq_t;
begin
  return (s - 1 + SEQ) % SEQ;
end;

-- shift every stored number of c down by one after the sender issues one
procedure renumber(c: context_t);
begin
  slot_phase[c] := (slot_phase[c] + 1) % SLOTS;
  for p: plane_t do
    if link[p].busy & link[p].context = c then
      link[p].seq := older(link[p].seq);
    end;
  end;
  for k: cell_t do
    if cell[k].state != FREE & cell[k].context = c then
      cell[k].seq := older(cell[k].seq);
    end;
  end;
  if entry[c].synced then
    entry[c].expected := older(entry[c].expected);
  end;

end;

-- ============================================================================
-- Buffer and queues
-- ============================================================================

-- The pulse reaches the sender at once. A sender may hold a credit unused
-- for any time, so a pulse delay adds no behaviour.
procedure return_credit(p: plane_t);
begin
  outstanding[p] := outstanding[p] + 1;
  sender_credit[p] := sender_credit[p] + 1;
end;

procedure free_cell(k: cell_t);
var p: plane_t;
begin
  if cell[k].state = FREE then
    error "cell freed twice";
  end;
  p := cell[k].plane;
  undefine cell[k];
  cell[k].state := FREE;
  return_credit(p);
end;

procedure push(var q: queue_t; k: cell_t);
begin
  if q.count = CELLS then
    error "queue overflow";
  end;
  q.item[q.count] := k;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i := 0 to CELLS-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

-- ============================================================================
-- Context engine
-- ============================================================================

-- release the cell at the expected number
procedure release_head(c: context_t);
var k: cell_t;
    s: seq_t;
    t: seq_t;
begin
  s := entry[c].expected;
  k := entry[c].slot[slot_of(c, s)];
  if cell[k].state = FREE | !cell[k].keep then
    error "released pointer to a cell that is not kept";
  end;
  if cell[k].context != c | cell[k].seq != s then
    error "slot pointer holds another cell";
  end;
  if class_queue[c].count > 0 then
    t := cell[class_queue[c].item[class_queue[c].count - 1]].seq;
    if t = s then
      error "number released twice";
    end;
    if distance(t, s) >= HALF then
      error "numbers released out of order";
    end;
  end;
  cover "cell released before its payload is written" cell[k].state = FILLING;
  push(class_queue[c], k);
  undefine entry[c].slot[slot_of(c, s)];
end;

-- move the window up by shift numbers, releasing present cells passed over
procedure advance(c: context_t; shift: seq_t);
begin
  alias e: entry[c] do
    for step := 1 to shift do
      if e.bitmap[0] then
        release_head(c);
      end;
      for i := 0 to WINDOW-2 do
        e.bitmap[i] := e.bitmap[i + 1];
      end;
      e.bitmap[WINDOW-1] := false;
      e.expected := (e.expected + 1) % SEQ;
    end;
  end;
end;

procedure release_run(c: context_t);
begin
  while entry[c].bitmap[0] do
    advance(c, 1);
  end;
end;

procedure mark(c: context_t; d: offset_t; k: cell_t);
begin
  entry[c].bitmap[d] := true;
  entry[c].slot[slot_of(c, (entry[c].expected + d) % SEQ)] := k;
end;

-- classify one arrival, true if the cell is kept
function classify(c: context_t; s: seq_t; k: cell_t): boolean;
var d: seq_t;
begin
  if !entry[c].synced then
    entry[c].synced := true;
    entry[c].expected := s;
  end;
  d := distance(entry[c].expected, s);

  if d < WINDOW then
    if entry[c].bitmap[d] then
      cover "duplicate inside the window" true;
      return false;
    end;
    mark(c, d, k);
    release_run(c);
    return true;
  end;

  if d >= HALF then
    cover "duplicate behind the window" true;
    return false;
  end;

  -- window slide
  cover "slide passes a present cell" exists i: offset_t do
    entry[c].bitmap[i] & i <= d - WINDOW end;
  cover "slide passes the whole window" d - WINDOW + 1 >= WINDOW;
  advance(c, d - WINDOW + 1);
  mark(c, WINDOW - 1, k);
  cover "slide releases the run at the new expected number" entry[c].bitmap[0];
  release_run(c);
  return true;
end;

procedure take_header(p: plane_t; credited: boolean; c: context_t; s: seq_t);
var k: cell_t;
    found: boolean;
begin
  if outstanding[p] = 0 then
    if credited then
      error "credited header found no credit outstanding";
    end;
    cover "header without credit discarded" true;
    return;
  end;
  if !credited then
    error "header without credit was accepted";
  end;
  outstanding[p] := outstanding[p] - 1;

  found := false;
  for j: cell_t do
    if !found & cell[j].state = FREE then
      k := j;
      found := true;
    end;
  end;
  if !found then
    error "no free cell for a credited header";
  end;

  cell[k].state := FILLING;
  cell[k].plane := p;
  cell[k].context := c;
  cell[k].seq := s;
  cell[k].keep := true;
  cell[k].keep := classify(c, s, k);
end;

-- ============================================================================
-- Checks
-- ============================================================================

function ownership_ok(): boolean;
var refs: array[cell_t] of count_t;
    k: cell_t;
begin
  for k: cell_t do
    refs[k] := 0;
  end;
  for c: context_t do
    if entry[c].synced then
      for i: offset_t do
        if entry[c].bitmap[i] then
          k := entry[c].slot[slot_of(c, (entry[c].expected + i) % SEQ)];
          refs[k] := refs[k] + 1;
        end;
      end;
    end;
  end;
  for q: context_t do
    for i := 0 to CELLS-1 do
      if i < class_queue[q].count then
        refs[class_queue[q].item[i]] := refs[class_queue[q].item[i]] + 1;
      end;
    end;
  end;
  for j: cell_t do
    k := j;
    switch cell[k].state
    case FREE:
      if refs[k] != 0 then return false; end;
    case FILLING:
      if cell[k].keep & refs[k] != 1 | !cell[k].keep & refs[k] != 0 then
        return false;
      end;
    case WRITTEN:
      if !cell[k].keep | refs[k] != 1 then return false; end;
    end;
  end;
  return true;
end;

function credits_ok(): boolean;
var in_use: array[plane_t] of count_t;
    on_link: credit_t;
begin
  for p: plane_t do
    in_use[p] := 0;
  end;
  for k: cell_t do
    if cell[k].state != FREE then
      in_use[cell[k].plane] := in_use[cell[k].plane] + 1;
    end;
  end;
  for p: plane_t do
    on_link := link[p].busy ? 1 : 0;
    if sender_credit[p] + on_link + in_use[p] != SHARE then
      return false;
    end;
    if outstanding[p] + in_use[p] != SHARE then
      return false;
    end;
  end;
  return true;
end;

-- slot words hold exactly the marked numbers, each pointing at its own cell
function slots_ok(): boolean;
var marked: array[slot_t] of boolean;
    k: cell_t;
begin
  for c: context_t do
    for j: slot_t do
      marked[j] := false;
    end;
    if entry[c].synced then
      for i: offset_t do
        if entry[c].bitmap[i] then
          marked[slot_of(c, (entry[c].expected + i) % SEQ)] := true;
          k := entry[c].slot[slot_of(c, (entry[c].expected + i) % SEQ)];
          if cell[k].context != c | cell[k].seq != (entry[c].expected + i) % SEQ then
            return false;
          end;
        end;
      end;
    end;
    for j: slot_t do
      if marked[j] = isundefined(entry[c].slot[j]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Each queue holds released numbers in order, all behind the expected number.
-- Releases happen only at the expected number, which only moves up, so this
-- gives the delivery order without keeping any history.
function order_ok(): boolean;
var count: count_t;
    s: seq_t;
begin
  for c: context_t do
    count := class_queue[c].count;
    for i := 0 to CELLS-1 do
      if i < count then
        s := cell[class_queue[c].item[i]].seq;
        if !entry[c].synced | distance(s, entry[c].expected) = 0
           | distance(s, entry[c].expected) > HALF then
          return false;
        end;
        if i + 1 < count then
          if distance(s, cell[class_queue[c].item[i + 1]].seq) = 0
             | distance(s, cell[class_queue[c].item[i + 1]].seq) >= HALF then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return (forall p: plane_t do !link[p].busy & sender_credit[p] = SHARE end)
       & (forall k: cell_t do cell[k].state = FREE end)
       & (forall q: context_t do class_queue[q].count = 0 end);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for c: context_t do
    slot_phase[c] := 0;
    undefine entry[c];
    entry[c].synced := false;
    for i: offset_t do
      entry[c].bitmap[i] := false;
    end;
    undefine class_queue[c];
    class_queue[c].count := 0;
  end;
  for p: plane_t do
    sender_credit[p] := SHARE;
    outstanding[p] := SHARE;
    undefine link[p];
    link[p].busy := false;
  end;
  for k: cell_t do
    undefine cell[k];
    cell[k].state := FREE;
  end;
  copy_ready := false;
  quiesced := false;
end;

-- ============================================================================
-- Fabric
-- ============================================================================

ruleset c: context_t; p: plane_t do
  rule "send"
    !quiesced & sender_credit[p] > 0 & !link[p].busy & lead_ok(c)
  ==>
  begin
    link[p].busy := true;
    link[p].context := c;
    link[p].seq := 0;
    sender_credit[p] := sender_credit[p] - 1;
    renumber(c);
    copy_ready := copy_ready | c = MULTICAST;
  end;
end;

-- A number is lost upstream of the credited links, so no credit leaks.
ruleset c: context_t do
  rule "lose"
    !quiesced & lead_ok(c)
  ==>
  begin
    renumber(c);
    copy_ready := copy_ready | c = MULTICAST;
  end;
end;

-- a further copy of the last multicast number, on any plane
ruleset p: plane_t do
  rule "multicast copy"
    !quiesced & copy_ready & sender_credit[p] > 0 & !link[p].busy
  ==>
  begin
    link[p].busy := true;
    link[p].context := MULTICAST;
    link[p].seq := SEQ - 1;
    sender_credit[p] := sender_credit[p] - 1;
  end;
end;

-- A sender that kept stale credits over a reset sends a header while the
-- block counts none outstanding. It reaches the receiver at once, because a
-- stale header left on the link could take a credit returned meanwhile.
ruleset p: plane_t do
  rule "header without credit"
    !quiesced & outstanding[p] = 0 & !link[p].busy
  ==>
  begin
    take_header(p, false, 0, 0);
  end;
end;

rule "stop arrivals"
  !quiesced
==>
begin
  quiesced := true;
end;

rule "resume arrivals"
  quiesced & drained()
==>
begin
  quiesced := false;
end;

-- ============================================================================
-- Receiver and context engine
-- ============================================================================

ruleset p: plane_t do
  rule "header"
    link[p].busy
  ==>
  begin
    take_header(p, true, link[p].context, link[p].seq);
    undefine link[p];
    link[p].busy := false;
  end;
end;

-- fourth pair written
ruleset k: cell_t do
  rule "payload written"
    cell[k].state = FILLING
  ==>
  begin
    if cell[k].keep then
      cell[k].state := WRITTEN;
    else
      free_cell(k);
    end;
  end;
end;

-- Timeout stands for any sweep visit to a waiting context past its age.
ruleset c: context_t do
  rule "timeout"
    entry[c].synced & exists i: offset_t do entry[c].bitmap[i] end
  ==>
  var first: seq_t;
  begin
    first := 0;
    while !entry[c].bitmap[first] do
      first := first + 1;
    end;
    if first = 0 then
      error "waiting context holds a present expected number";
    end;
    cover "timeout" true;
    advance(c, first);
    release_run(c);
  end;
end;

-- ============================================================================
-- Queue manager and egress
-- ============================================================================

ruleset q: context_t do
  rule "deliver"
    class_queue[q].count > 0
    & cell[class_queue[q].item[0]].state != FILLING
  ==>
  var k: cell_t;
  begin
    k := class_queue[q].item[0];
    if cell[k].state != WRITTEN then
      error "queue head is not a written cell";
    end;
    if cell[k].context != q then
      error "cell in another context's queue";
    end;
    cover "multicast cell delivered" q = MULTICAST;
    pop(class_queue[q]);
    free_cell(k);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "every buffer cell in use"
  forall k: cell_t do cell[k].state != FREE end;

cover "both contexts waiting"
  forall c: context_t do entry[c].synced & entry[c].bitmap[WINDOW-1] end;

invariant "cell ownership" ownership_ok();

invariant "credits conserved per plane" credits_ok();

invariant "slot words hold the marked cells" slots_ok();

invariant "queues in sequence order" order_ok();

invariant "expected number is never present"
  forall c: context_t do
    entry[c].synced -> !entry[c].bitmap[0]
  end;

liveness "buffer drains without arrivals"
  !quiesced | drained();
