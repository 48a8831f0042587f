-- Enqueue forwarding window of the low-power slice as a ring, against the shift window
--
-- Entries 0 and 1 are registers, and the writes of ages 2 to DEPTH-1 sit in
-- a ring of DEPTH-2 slots that shifting tags (valid and slot index) name.
-- The reference is release 1.3's window, in which every entry shifts by one
-- age each cycle. A register that the ring does not load keeps its old
-- contents in the design. Here its address becomes undefined once no valid
-- age names it, so any use of a stale register stops the run. Words are left
-- out, because each word loads under the same enable as its address, and two
-- word addresses are enough, because an address is only compared with the
-- probe.

const
  DEPTH: 8;
  RESET_TAGS: true;
  REUSE_OLDEST_SLOT: true;
  COMPARE_LEAVING: false;

  RING: DEPTH - 2;
  LEAVING: DEPTH;
  NONE: DEPTH + 1;

type
  address_t: 0..1;
  age_t: 0..DEPTH - 1;
  ring_age_t: 2..DEPTH - 1;
  slot_t: 0..RING - 1;
  match_t: 0..NONE;

  entry_t: record
    valid: boolean;
    address: address_t;
  end;

var
  -- ring
  valid: array [0..1] of boolean;
  address: array [0..1] of address_t;
  slot_address: array [slot_t] of address_t;
  age_valid: array [ring_age_t] of boolean;
  age_slot: array [ring_age_t] of slot_t;
  select: array [0..1] of boolean;
  slot_select: array [slot_t] of boolean;
  select_fallback: boolean;

  -- reference
  window: array [age_t] of entry_t;

  -- a reset has been applied, the last cycle was out of reset, its probe
  started: boolean;
  selection_loaded: boolean;
  probe: address_t;

function slot_in_use(slot: slot_t): boolean;
begin
  for k: ring_age_t do
    if age_valid[k] & age_slot[k] = slot then
      return true;
    end;
  end;
  return false;
end;

function newest_in_window(address: address_t): match_t;
begin
  for k: age_t do
    if window[k].valid & window[k].address = address then
      return k;
    end;
  end;
  return NONE;
end;

startstate "power-up"
begin
  undefine valid;
  undefine address;
  undefine slot_address;
  undefine age_valid;
  undefine age_slot;
  undefine select;
  undefine slot_select;
  undefine select_fallback;
  for k: age_t do
    undefine window[k];
    window[k].valid := false;
  end;
  started := false;
  selection_loaded := false;
  undefine probe;
end;

-- One rule is one clock cycle. Its parameters are the cycle's inputs: the
-- reset, a write with its word address, and the word that the pass merging
-- in the next cycle probes.
ruleset reset: boolean; writing: boolean; write_address: address_t;
        probe_address: address_t do
rule "cycle"
  (reset | started)
  & (!reset | (!writing & probe_address = 0))
  & (writing | write_address = 0)
==>
var match: array [0..LEAVING] of boolean;
var newest: match_t;
var expected: match_t;
var oldest_slot: slot_t;
begin
  -- merge of this cycle's pass, by the selection loaded at the last edge
  if selection_loaded then
    expected := newest_in_window(probe);
    assert select_fallback = (expected = NONE)
           & select[0] = (expected = 0)
           & select[1] = (expected = 1)
           & forall s: slot_t do
               slot_select[s] = (expected >= 2 & expected < DEPTH
                                 & age_slot[expected] = s)
             end
           "merge takes another entry than the newest write to the probe";
  end;

  -- compare one cycle ahead, against the window as it will stand
  if reset then
    undefine select;
    undefine slot_select;
    undefine select_fallback;
    undefine probe;
  else
    match[0] := writing & write_address = probe_address;
    match[1] := valid[0] & address[0] = probe_address;
    match[2] := valid[1] & address[1] = probe_address;
    for k := 3 to DEPTH - 1 do
      match[k] := age_valid[k - 1] & slot_address[age_slot[k - 1]] = probe_address;
    end;
    -- the oldest write leaves at the edge and must not take part
    match[LEAVING] := COMPARE_LEAVING & age_valid[DEPTH - 1]
                      & slot_address[age_slot[DEPTH - 1]] = probe_address;

    newest := NONE;
    for k := 0 to LEAVING do
      if match[k] & newest = NONE then
        newest := k;
      end;
    end;

    select[0] := newest = 0;
    select[1] := newest = 1;
    for s: slot_t do
      slot_select[s] := ((newest = 2 | newest = LEAVING) & age_slot[DEPTH - 1] = s)
                        | (newest >= 3 & newest < DEPTH & age_slot[newest - 1] = s);
    end;
    select_fallback := newest = NONE;
    probe := probe_address;
  end;

  -- edge
  if reset then
    valid[0] := false;
    valid[1] := false;
    for k: ring_age_t do
      age_valid[k] := false;
    end;
    if RESET_TAGS then
      for k: ring_age_t do
        age_slot[k] := k - 2;
      end;
    end;
  else
    -- loads, oldest first, each only when a write enters it
    if valid[1] then
      if REUSE_OLDEST_SLOT then
        slot_address[age_slot[DEPTH - 1]] := address[1];
      else
        slot_address[age_slot[2]] := address[1];
      end;
    end;
    if valid[0] then
      address[1] := address[0];
    end;
    if writing then
      address[0] := write_address;
    end;

    -- valid bits and tags on the free clock
    for k := DEPTH - 1 to 3 by -1 do
      age_valid[k] := age_valid[k - 1];
    end;
    age_valid[2] := valid[1];
    valid[1] := valid[0];
    valid[0] := writing;
    oldest_slot := age_slot[DEPTH - 1];
    for k := DEPTH - 1 to 3 by -1 do
      age_slot[k] := age_slot[k - 1];
    end;
    age_slot[2] := oldest_slot;
  end;

  -- stale registers
  if !valid[0] then
    undefine address[0];
  end;
  if !valid[1] then
    undefine address[1];
  end;
  for s: slot_t do
    if !slot_in_use(s) then
      undefine slot_address[s];
    end;
  end;

  -- reference
  if reset then
    for k: age_t do
      undefine window[k];
      window[k].valid := false;
    end;
  else
    for k := DEPTH - 1 to 1 by -1 do
      window[k] := window[k - 1];
    end;
    window[0].valid := writing;
    if writing then
      window[0].address := write_address;
    else
      undefine window[0].address;
    end;
  end;

  started := true;
  selection_loaded := !reset;
end;
end;

invariant "valid bits follow the window"
  started ->
    (valid[0] = window[0].valid & valid[1] = window[1].valid
     & forall k: ring_age_t do age_valid[k] = window[k].valid end);

invariant "tags name every slot once"
  started ->
    forall j: ring_age_t do
      forall k: ring_age_t do
        j = k | age_slot[j] != age_slot[k]
      end
    end;

invariant "no valid age names a stale register"
  started ->
    ((!valid[0] | !isundefined(address[0]))
     & (!valid[1] | !isundefined(address[1]))
     & forall k: ring_age_t do
         !age_valid[k] | !isundefined(slot_address[age_slot[k]])
       end);

invariant "every valid age holds its own write"
  started ->
    ((!valid[0] | address[0] = window[0].address)
     & (!valid[1] | address[1] = window[1].address)
     & forall k: ring_age_t do
         !age_valid[k] | slot_address[age_slot[k]] = window[k].address
       end);
