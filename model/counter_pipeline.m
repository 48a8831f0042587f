-- Counter pipeline of one plane slice with the top's request stage, cycle by cycle
--
-- Each pass reads its enqueue word and its mirror word at the end of cycle 2,
-- is looked up and assigned in cycle 3, reaches the slice in cycle 4,
-- increments its lane in cycle 5 and writes the array from the write-back
-- register in cycle 6. This is the design's pipeline at half length, so the
-- enqueue read-to-write distance is 4 instead of 8, and a continuation still
-- re-enters exactly that distance behind its parent. Departures run their own
-- loop (edge register, departure array read, merge and increment, write to the
-- departure and mirror arrays).

const
  FWD_DEPTH: 4;
  STALL: false;
  QUEUE_SIZE: 4;
  MAX_ASSIGN: 1;
  DEPARTURES: false;
  CONTINUATIONS: true;

  -- pass positions, by cycle
  REQUEST: 1;
  READ: 2;
  SELECT: 3;
  ASSIGN: 4;
  INCREMENT: 5;

  -- read at the end of cycle 2, written at the end of cycle 6
  DISTANCE: 4;
  DEPARTURE_DEPTH: 2;

  -- destinations 0 and 1 share word 0, destination 2 is lane 0 of word 1
  DESTINATIONS: 3;
  NONE: 3;

  MODULUS: 16;
  TAG_STEP: 5;

type
  word_t: 0..1;
  lane_t: 0..1;
  dest_t: 0..DESTINATIONS - 1;
  choice_t: 0..DESTINATIONS;
  value_t: 0..MODULUS - 1;
  count_t: 0..MAX_ASSIGN;
  position_t: REQUEST..INCREMENT;
  window_index_t: 0..FWD_DEPTH - 1;
  departure_index_t: 0..DEPARTURE_DEPTH - 1;
  queue_index_t: 0..QUEUE_SIZE - 1;

  data_t: array [lane_t] of value_t;

  pass_t: record
    valid: boolean;
    dest: dest_t;
    continuation: boolean;
    count: count_t;
    enqueue_data: data_t;
    mirror_data: data_t;
  end;

  entry_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  departure_t: record
    valid: boolean;
    dest: dest_t;
    data: data_t;
  end;

  recent_t: record
    valid: boolean;
    dest: dest_t;
  end;

var
  -- slice tables
  enqueue: array [word_t] of data_t;
  departure: array [word_t] of data_t;
  mirror: array [word_t] of data_t;
  window: array [window_index_t] of entry_t;
  departure_window: array [departure_index_t] of entry_t;
  departure_port: departure_t;
  departure_read: departure_t;

  -- top
  pass: array [position_t] of pass_t;
  queue: array [queue_index_t] of dest_t;
  queue_count: 0..QUEUE_SIZE;

  -- reference
  decided: array [dest_t] of value_t;
  departed: array [dest_t] of value_t;
  recent: array [1..2] of recent_t;

-- Every count is kept relative to the reference count of its lane, which is
-- the sum of all updates already written back in pass order, plus a fixed tag
-- for the lane. A correct read of a lane then returns its tag. Counts never
-- steer the control, so this removes only states that differ by a constant
-- per lane, and the tags keep a read of the wrong lane or word visible.

function word_of(dest: dest_t): word_t;
begin
  return dest / 2;
end;

function lane_of(dest: dest_t): lane_t;
begin
  return dest % 2;
end;

function tag(word: word_t; lane: lane_t): value_t;
begin
  return (word * 2 + lane) * TAG_STEP % MODULUS;
end;

function plus(a: value_t; b: value_t): value_t;
begin
  return (a + b) % MODULUS;
end;

function minus(a: value_t; b: value_t): value_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

-- Newest matching window entry, else the array data
function merge_enqueue(data: data_t; word: word_t): data_t;
begin
  for i: window_index_t do
    if window[i].valid & window[i].word = word then
      return window[i].data;
    end;
  end;
  return data;
end;

function merge_departure(data: data_t; word: word_t): data_t;
begin
  for i: departure_index_t do
    if departure_window[i].valid & departure_window[i].word = word then
      return departure_window[i].data;
    end;
  end;
  return data;
end;

-- A pass at this position writes its word too late for a read now in the
-- request register, and too early to still be in the window at the increment
function beyond_window(position: position_t): boolean;
begin
  return position >= FWD_DEPTH + 2 & position <= DISTANCE + 1;
end;

function stalled(): boolean;
begin
  if !STALL | !pass[REQUEST].valid then
    return false;
  end;
  for p: position_t do
    if beyond_window(p) & pass[p].valid
       & word_of(pass[p].dest) = word_of(pass[REQUEST].dest) then
      return true;
    end;
  end;
  return false;
end;

function continuation_in_flight(): boolean;
begin
  for p := REQUEST to SELECT do
    if pass[p].valid & pass[p].continuation then
      return true;
    end;
  end;
  return false;
end;

function request_ready(): boolean;
begin
  return queue_count = 0 & !continuation_in_flight() & !stalled();
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_departure(var d: departure_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_recent(var r: recent_t);
begin
  undefine r;
  r.valid := false;
end;

-- Rebase one lane of the enqueue side after the reference has moved by step
procedure rebase_enqueue(dest: dest_t; step: value_t);
var word: word_t;
var lane: lane_t;
begin
  word := word_of(dest);
  lane := lane_of(dest);
  enqueue[word][lane] := minus(enqueue[word][lane], step);
  for i: window_index_t do
    if window[i].valid & window[i].word = word then
      window[i].data[lane] := minus(window[i].data[lane], step);
    end;
  end;
  for p: position_t do
    if pass[p].valid & p >= SELECT & word_of(pass[p].dest) = word then
      pass[p].enqueue_data[lane] := minus(pass[p].enqueue_data[lane], step);
    end;
  end;
  decided[dest] := minus(decided[dest], step);
end;

procedure rebase_departure(dest: dest_t; step: value_t);
var word: word_t;
var lane: lane_t;
begin
  word := word_of(dest);
  lane := lane_of(dest);
  departure[word][lane] := minus(departure[word][lane], step);
  mirror[word][lane] := minus(mirror[word][lane], step);
  for i: departure_index_t do
    if departure_window[i].valid & departure_window[i].word = word then
      departure_window[i].data[lane] := minus(departure_window[i].data[lane], step);
    end;
  end;
  if departure_read.valid & word_of(departure_read.dest) = word then
    departure_read.data[lane] := minus(departure_read.data[lane], step);
  end;
  if pass[SELECT].valid & word_of(pass[SELECT].dest) = word then
    pass[SELECT].mirror_data[lane] := minus(pass[SELECT].mirror_data[lane], step);
  end;
  departed[dest] := minus(departed[dest], step);
end;

startstate "after the sweep"
begin
  for w: word_t do
    for l: lane_t do
      enqueue[w][l] := tag(w, l);
      departure[w][l] := tag(w, l);
      mirror[w][l] := tag(w, l);
    end;
  end;
  for i: window_index_t do
    clear_entry(window[i]);
  end;
  for i: departure_index_t do
    clear_entry(departure_window[i]);
  end;
  clear_departure(departure_port);
  clear_departure(departure_read);
  for p: position_t do
    clear_pass(pass[p]);
  end;
  undefine queue;
  queue_count := 0;
  for d: dest_t do
    decided[d] := 0;
    departed[d] := 0;
  end;
  for i := 1 to 2 do
    clear_recent(recent[i]);
  end;
end;

-- One rule is one clock cycle. The rule's parameters are the inputs of the
-- cycle: a new request, the selector's count and continuation for the pass in
-- cycle 3, and a departure on the plane port.
ruleset request: choice_t; count: count_t; leaves_continuation: boolean;
        departing: choice_t do
rule "cycle"
  (DEPARTURES | departing = NONE)
  & (CONTINUATIONS | !leaves_continuation)
  & (pass[SELECT].valid | (count = 0 & !leaves_continuation))
  & (request = NONE | request_ready())
==>
var stall: boolean;
var select: pass_t;
var increment: pass_t;
var written: entry_t;
var departure_written: entry_t;
var previous_window: array [window_index_t] of entry_t;
var previous_departure_window: array [departure_index_t] of entry_t;
var enqueue_read: data_t;
var mirror_read: data_t;
var departure_data: data_t;
var data: data_t;
var backlog: value_t;
var expected: value_t;
var dest: dest_t;
var departure_dest: dest_t;
var word: word_t;
var lane: lane_t;
begin
  stall := stalled();
  select := pass[SELECT];
  increment := pass[INCREMENT];

  -- lookup and selection, cycle 3
  if select.valid then
    dest := select.dest;
    word := word_of(dest);
    lane := lane_of(dest);
    data := merge_enqueue(select.enqueue_data, word);
    backlog := data[lane];
    data := merge_departure(select.mirror_data, word);
    backlog := minus(backlog, data[lane]);
    for p := ASSIGN to INCREMENT do
      if pass[p].valid & pass[p].dest = dest then
        backlog := plus(backlog, pass[p].count);
      end;
    end;
    expected := departed[dest];
    for i := 1 to 2 do
      if recent[i].valid & recent[i].dest = dest then
        expected := minus(expected, 1);
      end;
    end;
    expected := minus(decided[dest], expected);
    assert backlog = expected "backlog misses or repeats an update";
    decided[dest] := plus(decided[dest], count);
  end;

  -- enqueue increment, cycle 5
  clear_entry(written);
  if increment.valid then
    word := word_of(increment.dest);
    data := merge_enqueue(increment.enqueue_data, word);
    for l: lane_t do
      assert data[l] = tag(word, l) "enqueue increment reads a stale count";
    end;
    lane := lane_of(increment.dest);
    data[lane] := plus(data[lane], increment.count);
    written.valid := true;
    written.word := word;
    written.data := data;
  end;

  -- departure increment
  clear_entry(departure_written);
  if departure_read.valid then
    word := word_of(departure_read.dest);
    data := merge_departure(departure_read.data, word);
    for l: lane_t do
      assert data[l] = tag(word, l) "departure increment reads a stale count";
    end;
    departure_dest := departure_read.dest;
    lane := lane_of(departure_dest);
    data[lane] := plus(data[lane], 1);
    departure_written.valid := true;
    departure_written.word := word;
    departure_written.data := data;
  end;

  -- array reads see the word before this edge's write
  if pass[READ].valid then
    enqueue_read := enqueue[word_of(pass[READ].dest)];
    mirror_read := mirror[word_of(pass[READ].dest)];
  end;
  if departure_port.valid then
    departure_data := departure[word_of(departure_port.dest)];
  end;

  -- array writes from the write-back registers
  if window[0].valid then
    enqueue[window[0].word] := window[0].data;
  end;
  if departure_window[0].valid then
    departure[departure_window[0].word] := departure_window[0].data;
    mirror[departure_window[0].word] := departure_window[0].data;
  end;

  -- windows
  previous_window := window;
  for i: window_index_t do
    if i > 0 then
      window[i] := previous_window[i - 1];
    end;
  end;
  window[0] := written;
  previous_departure_window := departure_window;
  for i: departure_index_t do
    if i > 0 then
      departure_window[i] := previous_departure_window[i - 1];
    end;
  end;
  departure_window[0] := departure_written;

  -- enqueue pipeline
  pass[INCREMENT] := pass[ASSIGN];
  if select.valid & count > 0 then
    pass[ASSIGN].valid := true;
    pass[ASSIGN].dest := select.dest;
    pass[ASSIGN].count := count;
    pass[ASSIGN].enqueue_data := select.enqueue_data;
    undefine pass[ASSIGN].continuation;
    undefine pass[ASSIGN].mirror_data;
  else
    clear_pass(pass[ASSIGN]);
  end;
  if pass[READ].valid then
    pass[SELECT] := pass[READ];
    pass[SELECT].enqueue_data := enqueue_read;
    pass[SELECT].mirror_data := mirror_read;
  else
    clear_pass(pass[SELECT]);
  end;

  -- request stage: a continuation takes the slot ahead of a new request
  if stall then
    clear_pass(pass[READ]);
  else
    pass[READ] := pass[REQUEST];
    if queue_count > 0 then
      pass[REQUEST].valid := true;
      pass[REQUEST].dest := queue[0];
      pass[REQUEST].continuation := true;
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    elsif request != NONE then
      pass[REQUEST].valid := true;
      pass[REQUEST].dest := request;
      pass[REQUEST].continuation := false;
    else
      clear_pass(pass[REQUEST]);
    end;
  end;

  -- continuation queue
  if select.valid & leaves_continuation then
    assert queue_count < QUEUE_SIZE "continuation queue overflows";
    queue[queue_count] := select.dest;
    queue_count := queue_count + 1;
  end;

  -- departure pipeline
  if departure_port.valid then
    departure_read := departure_port;
    departure_read.data := departure_data;
  else
    clear_departure(departure_read);
  end;
  recent[2] := recent[1];
  if departing != NONE then
    departure_port.valid := true;
    departure_port.dest := departing;
    undefine departure_port.data;
    recent[1].valid := true;
    recent[1].dest := departing;
    departed[departing] := plus(departed[departing], 1);
  else
    clear_departure(departure_port);
    clear_recent(recent[1]);
  end;

  -- move the reference past this cycle's write-backs
  if increment.valid then
    rebase_enqueue(increment.dest, increment.count);
  end;
  if departure_written.valid then
    rebase_departure(departure_dest, 1);
  end;
end;
end;

invariant "mirror array equals departure array"
  forall w: word_t do
    forall l: lane_t do
      mirror[w][l] = departure[w][l]
    end
  end;

liveness "request port opens" request_ready();
