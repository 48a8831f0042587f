-- Messages between the top, one plane slice and the plane's transmitter
--
-- Each pass sends a lookup to the slice, takes exactly one backlog back and
-- then sends an assignment for the cells that this plane takes, which the
-- slice counts and hands to the transmitter as descriptors. The transmitter
-- returns credits through the slice and reports departures to it. Timing is
-- left out, so a message stays on its link, in order, for as long as the
-- checker likes, and a core reset can meet any of them. Each link holds a few
-- messages at most, since the design takes every message in a fixed time.

const
  DESTINATIONS: 2;
  MAX_CELLS: 2;
  SLOTS: 2;
  PASSES: 2;
  LINK_DEPTH: 3;
  SEQUENCE_SPAN: 8;
  RESETS: 1;
  HEALTH_CHANGES: 3;

  TOP_WAITS_FOR_SLICE_SWEEP: true;
  CREDITS_AFTER_ACTIVE: true;
  DROP_UNHEALTHY_CONTINUATIONS: true;

type
  dest_t: 0..DESTINATIONS - 1;
  cells_t: 1..MAX_CELLS;
  placed_t: 0..2;
  sequence_t: 0..SEQUENCE_SPAN - 1;
  slot_count_t: 0..SLOTS;
  backlog_t: 0..SLOTS * 2;
  pass_index_t: 0..PASSES - 1;
  link_index_t: 0..LINK_DEPTH - 1;

  top_state_t: enum { TOP_ACTIVE, TOP_RESET_PENDING, TOP_RESET, TOP_SWEEP };
  slice_state_t: enum { SLICE_ACTIVE, SLICE_RESET, SLICE_SWEEP };
  transmitter_state_t: enum { TRANSMITTER_ACTIVE, TRANSMITTER_RESET, TRANSMITTER_IDLE };
  kind_t: enum { LOOKUP, ASSIGN };

  message_t: record
    kind: kind_t;
    dest: dest_t;
    count: placed_t;
    sequence: sequence_t;
  end;

  pass_t: record
    dest: dest_t;
    cells: cells_t;
    sequence: sequence_t;
    continuation: boolean;
    dropped: boolean;
  end;

  continuation_t: record
    dest: dest_t;
    cells: cells_t;
    sequence: sequence_t;
  end;

var
  -- top
  top_state: top_state_t;
  health: boolean;
  credit: slot_count_t;
  passes: array [pass_index_t] of pass_t;
  pass_count: 0..PASSES;
  answered: 0..PASSES;
  queue: array [pass_index_t] of continuation_t;
  queue_count: 0..PASSES;

  -- links
  to_slice: array [link_index_t] of message_t;
  to_slice_count: 0..LINK_DEPTH;
  backlogs: 0..PASSES;
  descriptors: array [dest_t] of slot_count_t;
  departures: array [dest_t] of slot_count_t;
  credit_returns: slot_count_t;
  credit_forwarded: slot_count_t;

  -- slice
  slice_state: slice_state_t;
  backlog: array [dest_t] of backlog_t;

  -- transmitter
  transmitter_state: transmitter_state_t;
  held: array [dest_t] of slot_count_t;
  owed: slot_count_t;

  -- reference, sequence numbers reserved and not yet sent to the plane
  outstanding: array [dest_t] of array [sequence_t] of boolean;
  resets_left: 0..RESETS;
  health_changes_left: 0..HEALTH_CHANGES;

function continuation_in_flight(): boolean;
begin
  for i: pass_index_t do
    if i < pass_count & passes[i].continuation & !passes[i].dropped then
      return true;
    end;
  end;
  return false;
end;

function request_ready(): boolean;
begin
  return top_state = TOP_ACTIVE & queue_count = 0 & !continuation_in_flight();
end;

function top_running(): boolean;
begin
  return top_state = TOP_ACTIVE | top_state = TOP_RESET_PENDING;
end;

function cells_on_the_way(): 0..LINK_DEPTH * 2;
var total: 0..LINK_DEPTH * 2;
begin
  total := 0;
  for i: link_index_t do
    if i < to_slice_count & to_slice[i].kind = ASSIGN then
      total := total + to_slice[i].count;
    end;
  end;
  return total;
end;

function total_held(): 0..SLOTS * DESTINATIONS;
var total: 0..SLOTS * DESTINATIONS;
begin
  total := 0;
  for d: dest_t do
    total := total + held[d];
  end;
  return total;
end;

function total_descriptors(): 0..SLOTS * DESTINATIONS;
var total: 0..SLOTS * DESTINATIONS;
begin
  total := 0;
  for d: dest_t do
    total := total + descriptors[d];
  end;
  return total;
end;

-- Sequence numbers are kept relative to the destination's next number, so
-- states that differ only in where the numbers stand are one state. The span
-- stands in for 2^16 numbers, which never wrap onto a live one.
function range_free(dest: dest_t; cells: cells_t): boolean;
begin
  for i := 0 to MAX_CELLS - 1 do
    if i < cells & outstanding[dest][i] then
      return false;
    end;
  end;
  return true;
end;

procedure advance_sequence(dest: dest_t; cells: cells_t);
var rotated: array [sequence_t] of boolean;
begin
  for s: sequence_t do
    rotated[s] := outstanding[dest][(s + cells) % SEQUENCE_SPAN];
  end;
  outstanding[dest] := rotated;
  for i: pass_index_t do
    if i < pass_count & passes[i].dest = dest & !passes[i].dropped then
      passes[i].sequence := (passes[i].sequence + SEQUENCE_SPAN - cells) % SEQUENCE_SPAN;
    end;
    if i < queue_count & queue[i].dest = dest then
      queue[i].sequence := (queue[i].sequence + SEQUENCE_SPAN - cells) % SEQUENCE_SPAN;
    end;
  end;
  for i: link_index_t do
    if i < to_slice_count & to_slice[i].kind = ASSIGN & to_slice[i].dest = dest then
      to_slice[i].sequence := (to_slice[i].sequence + SEQUENCE_SPAN - cells) % SEQUENCE_SPAN;
    end;
  end;
end;

procedure send(kind: kind_t; dest: dest_t; count: placed_t; sequence: sequence_t);
begin
  assert to_slice_count < LINK_DEPTH "link to the slice overflows";
  undefine to_slice[to_slice_count];
  to_slice[to_slice_count].kind := kind;
  to_slice[to_slice_count].dest := dest;
  if kind = ASSIGN then
    to_slice[to_slice_count].count := count;
    to_slice[to_slice_count].sequence := sequence;
  end;
  to_slice_count := to_slice_count + 1;
end;

procedure push_pass(dest: dest_t; continuation: boolean; dropped: boolean;
                    cells: cells_t; sequence: sequence_t);
begin
  undefine passes[pass_count];
  passes[pass_count].dest := dest;
  passes[pass_count].continuation := continuation;
  passes[pass_count].dropped := dropped;
  if !dropped then
    passes[pass_count].cells := cells;
    passes[pass_count].sequence := sequence;
  end;
  pass_count := pass_count + 1;
end;

procedure pop_pass();
begin
  for i: pass_index_t do
    if i + 1 < pass_count then
      passes[i] := passes[i + 1];
    end;
  end;
  pass_count := pass_count - 1;
  undefine passes[pass_count];
end;

procedure clear_links();
begin
  undefine to_slice;
  to_slice_count := 0;
  backlogs := 0;
  for d: dest_t do
    descriptors[d] := 0;
    departures[d] := 0;
  end;
  credit_returns := 0;
  credit_forwarded := 0;
end;

procedure clear_top();
begin
  credit := 0;
  undefine passes;
  pass_count := 0;
  answered := 0;
  undefine queue;
  queue_count := 0;
  for d: dest_t do
    for s: sequence_t do
      outstanding[d][s] := false;
    end;
  end;
end;

procedure clear_transmitter();
begin
  for d: dest_t do
    held[d] := 0;
  end;
  owed := 0;
end;

startstate "after power-on reset"
begin
  top_state := TOP_SWEEP;
  slice_state := SLICE_SWEEP;
  transmitter_state := TRANSMITTER_IDLE;
  health := true;
  clear_top();
  clear_links();
  clear_transmitter();
  for d: dest_t do
    backlog[d] := 0;
  end;
  resets_left := RESETS;
  health_changes_left := HEALTH_CHANGES;
end;

-- request port and continuation queue

ruleset dest: dest_t; cells: cells_t do
rule "request"
  request_ready() & pass_count < PASSES & to_slice_count < LINK_DEPTH
  & range_free(dest, cells)
==>
begin
  send(LOOKUP, dest, 0, 0);
  if health then
    for i := 0 to MAX_CELLS - 1 do
      if i < cells then
        outstanding[dest][i] := true;
      end;
    end;
    push_pass(dest, false, false, cells, 0);
    advance_sequence(dest, cells);
  else
    push_pass(dest, false, true, cells, 0);
  end;
end;
end;

rule "continuation enters"
  top_running() & queue_count > 0 & pass_count < PASSES
  & to_slice_count < LINK_DEPTH
==>
var head: continuation_t;
begin
  head := queue[0];
  for i: pass_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  send(LOOKUP, head.dest, 0, 0);
  if health | !DROP_UNHEALTHY_CONTINUATIONS then
    push_pass(head.dest, true, false, head.cells, head.sequence);
  else
    -- dropped and logged with its range
    for i := 0 to MAX_CELLS - 1 do
      if i < head.cells then
        outstanding[head.dest][(head.sequence + i) % SEQUENCE_SPAN] := false;
      end;
    end;
    push_pass(head.dest, true, true, head.cells, head.sequence);
  end;
end;

-- selector, oldest answered pass first

rule "top assigns"
  top_running() & answered > 0 & to_slice_count < LINK_DEPTH
==>
var head: pass_t;
var cap: placed_t;
var placed: placed_t;
begin
  head := passes[0];
  pop_pass();
  answered := answered - 1;
  if !head.dropped then
    cap := 0;
    if health then
      cap := (credit < 2) ? credit : 2;
    end;
    placed := (head.cells < cap) ? head.cells : cap;
    if placed > 0 then
      assert placed <= credit "credit goes negative";
      credit := credit - placed;
      send(ASSIGN, head.dest, placed, head.sequence);
    end;
    if head.cells > placed then
      assert queue_count < PASSES "continuation queue overflows";
      queue[queue_count].dest := head.dest;
      queue[queue_count].cells := head.cells - placed;
      queue[queue_count].sequence := (head.sequence + placed) % SEQUENCE_SPAN;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- slice

rule "slice takes a message"
  to_slice_count > 0
==>
var message: message_t;
var sequence: sequence_t;
begin
  message := to_slice[0];
  for i: link_index_t do
    if i + 1 < to_slice_count then
      to_slice[i] := to_slice[i + 1];
    end;
  end;
  to_slice_count := to_slice_count - 1;
  undefine to_slice[to_slice_count];

  if slice_state != SLICE_ACTIVE then
    error "message reaches a slice in reset or sweep";
  end;
  if message.kind = LOOKUP then
    assert backlogs < PASSES "more backlogs than lookups";
    backlogs := backlogs + 1;
  else
    backlog[message.dest] := backlog[message.dest] + message.count;
    descriptors[message.dest] := descriptors[message.dest] + message.count;
    -- after the top's reset the numbers are lost, and the transmitter drops them
    if top_state != TOP_RESET then
      for i := 0 to 1 do
        if i < message.count then
          sequence := (message.sequence + i) % SEQUENCE_SPAN;
          assert outstanding[message.dest][sequence] "sequence number sent twice or never reserved";
          outstanding[message.dest][sequence] := false;
        end;
      end;
    end;
  end;
end;

rule "top takes a backlog"
  backlogs > 0
==>
begin
  backlogs := backlogs - 1;
  switch top_state
  case TOP_ACTIVE, TOP_RESET_PENDING:
    if answered < pass_count then
      answered := answered + 1;
    else
      error "backlog without a lookup waiting for it";
    end;
  case TOP_RESET:
  case TOP_SWEEP:
    error "backlog reaches the top during its sweep";
  end;
end;

ruleset dest: dest_t do
rule "slice takes a departure"
  departures[dest] > 0
==>
begin
  departures[dest] := departures[dest] - 1;
  if slice_state = SLICE_ACTIVE then
    if backlog[dest] = 0 then
      error "departure for a descriptor the slice never sent";
    end;
    backlog[dest] := backlog[dest] - 1;
  end;
end;
end;

rule "slice forwards credit"
  credit_returns > 0
==>
begin
  if slice_state = SLICE_ACTIVE then
    assert credit_forwarded + credit_returns <= SLOTS "forwarded credit above the plane's slots";
    credit_forwarded := credit_forwarded + credit_returns;
  end;
  credit_returns := 0;
end;

rule "top takes credit"
  credit_forwarded > 0
==>
begin
  if top_state != TOP_RESET then
    assert credit + credit_forwarded <= SLOTS "credit above the plane's slots";
    credit := credit + credit_forwarded;
  end;
  credit_forwarded := 0;
end;

-- transmitter

ruleset dest: dest_t do
rule "transmitter takes a descriptor"
  descriptors[dest] > 0
==>
begin
  descriptors[dest] := descriptors[dest] - 1;
  if slice_state != SLICE_ACTIVE then
    error "descriptor reaches the transmitter while desc_active is low";
  end;
  assert total_held() < SLOTS "descriptor without a free slot";
  held[dest] := held[dest] + 1;
end;

rule "departure"
  transmitter_state = TRANSMITTER_ACTIVE & held[dest] > 0
  & departures[dest] < SLOTS
==>
begin
  held[dest] := held[dest] - 1;
  departures[dest] := departures[dest] + 1;
  owed := owed + 1;
end;
end;

ruleset amount: 1..2 do
rule "credit return"
  transmitter_state = TRANSMITTER_ACTIVE & owed >= amount
  & credit_returns + amount <= SLOTS
==>
begin
  owed := owed - amount;
  credit_returns := credit_returns + amount;
end;
end;

rule "transmitter starts"
  transmitter_state = TRANSMITTER_IDLE
  & (slice_state = SLICE_ACTIVE | !CREDITS_AFTER_ACTIVE)
==>
begin
  transmitter_state := TRANSMITTER_ACTIVE;
  owed := SLOTS;
end;

-- health and core reset

rule "health changes"
  health_changes_left > 0
==>
begin
  health := !health;
  health_changes_left := health_changes_left - 1;
end;

-- The assertion stops requests and resets the transmitter at once. The top's
-- logic resets a few edges later and the slice after it, so passes still run
-- and messages still reach a slice that has not yet reset.
rule "core reset asserted"
  resets_left > 0 & (top_state = TOP_ACTIVE | top_state = TOP_SWEEP)
==>
begin
  top_state := TOP_RESET_PENDING;
  transmitter_state := TRANSMITTER_RESET;
  owed := 0;
  resets_left := resets_left - 1;
end;

rule "top reset"
  top_state = TOP_RESET_PENDING
==>
begin
  top_state := TOP_RESET;
  clear_top();
end;

-- desc_active falls, and the transmitter drops what it holds
rule "slice reset"
  top_state = TOP_RESET & slice_state != SLICE_RESET
==>
begin
  slice_state := SLICE_RESET;
  clear_links();
  for d: dest_t do
    backlog[d] := 0;
  end;
  clear_transmitter();
end;

rule "core reset released"
  top_state = TOP_RESET & slice_state = SLICE_RESET
==>
begin
  top_state := TOP_SWEEP;
  slice_state := SLICE_SWEEP;
  transmitter_state := TRANSMITTER_IDLE;
end;

rule "slice sweep ends"
  slice_state = SLICE_SWEEP
==>
begin
  slice_state := SLICE_ACTIVE;
end;

rule "top sweep ends"
  top_state = TOP_SWEEP
  & (slice_state = SLICE_ACTIVE | !TOP_WAITS_FOR_SLICE_SWEEP)
==>
begin
  top_state := TOP_ACTIVE;
end;

-- checks

invariant "slice count matches the cells on the plane"
  forall d: dest_t do
    backlog[d] = descriptors[d] + held[d] + departures[d]
  end;

invariant "top credit matches the transmitter's free slots"
  transmitter_state = TRANSMITTER_ACTIVE & top_running()
  & slice_state = SLICE_ACTIVE
  -> credit + credit_forwarded + credit_returns + owed + total_held()
     + total_descriptors() + cells_on_the_way() = SLOTS;

invariant "no sequence number lost"
  top_state = TOP_ACTIVE & pass_count = 0 & queue_count = 0
  & cells_on_the_way() = 0
  -> forall d: dest_t do
       forall s: sequence_t do
         !outstanding[d][s]
       end
     end;

liveness "every pass can finish" pass_count = 0 & queue_count = 0;
