-- Geyser-VFU return messages

const
  TAGS: 4;
  ENTRIES: 2;
  MAX_REQUESTS: 3;
  DESCRIPTORS: 2;
  CREDITS: 4;
  OUTSTANDING: TAGS + 1;

type
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  entries_t: 0..ENTRIES;
  requests_t: 0..MAX_REQUESTS;
  descriptor_t: 0..DESCRIPTORS-1;
  credits_t: 0..CREDITS;
  outstanding_t: 0..OUTSTANDING;

  unit_phase_t: enum { UNIT_RUN, UNIT_RESET_PENDING, UNIT_RESET, UNIT_RELEASE_PENDING };
  slot_state_t: enum { SLOT_FREE, SLOT_ISSUED, SLOT_HELD };

  -- A request names a queue slot or, for a fill, a descriptor entry
  request_t: record
    fill: boolean;
    tag: tag_t;
    entry: descriptor_t;
    epoch: boolean;
  end;

  fetch_t: record
    requests: requests_t;
    issued: requests_t;
    merged: requests_t;
  end;

  slot_t: record
    state: slot_state_t;
    fetch: entry_t;
  end;

var
  -- reset
  rst_low: boolean;
  unit_phase: unit_phase_t;
  epoch: boolean;

  -- unit: front end and descriptor cache
  descriptor_valid: array [descriptor_t] of boolean;
  fill_pending: boolean;
  fill_entry: descriptor_t;

  -- unit: fetch table and coalescer
  fetches: array [entry_t] of fetch_t;
  head: entry_t;
  count: entries_t;
  next_tag: tag_t;
  slots: array [tag_t] of slot_t;
  read_pointer: tag_t;

  -- unit: requests in issue order and credits
  expected: array [0..OUTSTANDING-1] of request_t;
  expected_count: outstanding_t;
  uncredited: outstanding_t;
  owed: outstanding_t;

  -- wires
  request: request_t;
  request_valid: boolean;
  credit_wire: credits_t;
  beats: array [0..CREDITS-1] of request_t;
  beat_count: credits_t;

  -- L1
  l1_credits: credits_t;
  l1_owed: array [0..OUTSTANDING-1] of request_t;
  l1_owed_count: outstanding_t;

function unit_running(): boolean;
begin
  return unit_phase = UNIT_RUN | unit_phase = UNIT_RESET_PENDING;
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

-- Fetch whose requests the coalescer is issuing, if any
function issuing(var e: entry_t): boolean;
var position: entries_t;
begin
  position := 0;
  e := head;
  while position < count do
    if fetches[e].issued < fetches[e].requests then
      return true;
    end;
    e := next_entry(e);
    position := position + 1;
  end;
  return false;
end;

function can_issue(): boolean;
var e: entry_t;
begin
  return issuing(e) & slots[next_tag].state = SLOT_FREE;
end;

procedure clear_unit();
begin
  for d: descriptor_t do
    descriptor_valid[d] := false;
  end;
  fill_pending := false;
  undefine fill_entry;
  for e: entry_t do
    undefine fetches[e];
  end;
  head := 0;
  count := 0;
  next_tag := 0;
  for t: tag_t do
    slots[t].state := SLOT_FREE;
    undefine slots[t].fetch;
  end;
  read_pointer := 0;
  for i: 0..OUTSTANDING-1 do
    undefine expected[i];
  end;
  expected_count := 0;
  uncredited := 0;
  owed := 0;
  request_valid := false;
  undefine request;
end;

procedure clear_l1();
begin
  l1_credits := 0;
  for i: 0..OUTSTANDING-1 do
    undefine l1_owed[i];
  end;
  l1_owed_count := 0;
end;

procedure offer(fill: boolean; tag: tag_t; entry: descriptor_t);
begin
  assert !request_valid "request register overwritten";
  assert expected_count < OUTSTANDING "too many requests outstanding";
  request_valid := true;
  request.fill := fill;
  request.epoch := epoch;
  if fill then
    undefine request.tag;
    request.entry := entry;
  else
    request.tag := tag;
    undefine request.entry;
  end;
  expected[expected_count] := request;
  expected_count := expected_count + 1;
  uncredited := uncredited + 1;
end;

startstate
begin
  rst_low := false;
  unit_phase := UNIT_RUN;
  epoch := false;
  clear_unit();
  credit_wire := 0;
  for i: 0..CREDITS-1 do
    undefine beats[i];
  end;
  beat_count := 0;
  clear_l1();
end;

-- Front end: dispatch on a hit, fill request on a miss
ruleset d: descriptor_t; n: requests_t do
  rule "dispatch"
    unit_running() & !fill_pending & count < ENTRIES & descriptor_valid[d]
  ==>
  var e: entry_t;
  begin
    e := (head + count) % ENTRIES;
    fetches[e].requests := n;
    fetches[e].issued := 0;
    fetches[e].merged := 0;
    count := count + 1;
  end;
end;

ruleset d: descriptor_t do
  rule "fill request"
    unit_running() & !fill_pending & !descriptor_valid[d] & !request_valid
  ==>
  begin
    fill_pending := true;
    fill_entry := d;
    offer(true, 0, d);
  end;
end;

rule "invalidate"
  unit_running() & !fill_pending
==>
begin
  for d: descriptor_t do
    descriptor_valid[d] := false;
  end;
end;

-- Coalescer: one data request at a time, tags in issue order
rule "data request"
  unit_running() & !request_valid & can_issue()
==>
var e: entry_t;
begin
  if issuing(e) then
    slots[next_tag].state := SLOT_ISSUED;
    slots[next_tag].fetch := e;
    fetches[e].issued := fetches[e].issued + 1;
    offer(false, next_tag, 0);
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

-- Credit: any issued request without a credit, within the cap
rule "credit"
  unit_running() & uncredited > 0 & owed < CREDITS
==>
begin
  uncredited := uncredited - 1;
  owed := owed + 1;
  assert credit_wire < CREDITS "credit wire overflow";
  credit_wire := credit_wire + 1;
end;

-- Receive the oldest beat on the wire
rule "receive beat"
  beat_count > 0
==>
var b: request_t;
begin
  b := beats[0];
  for i: 0..CREDITS-2 do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    end;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];

  assert unit_running() "beat while the unit is in reset";
  assert expected_count > 0 "beat with no request outstanding";
  assert b.epoch = epoch "beat for a request from before the reset";
  assert b.fill = expected[0].fill "beat of the wrong kind";
  if b.fill then
    assert fill_pending & b.entry = fill_entry & b.entry = expected[0].entry "fill for another entry";
    descriptor_valid[b.entry] := true;
    fill_pending := false;
    undefine fill_entry;
  else
    assert b.tag = expected[0].tag "beat out of order";
    assert slots[b.tag].state = SLOT_ISSUED "beat for a slot that is not waiting";
    slots[b.tag].state := SLOT_HELD;
  end;
  for i: 0..OUTSTANDING-2 do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];

  assert owed > 0 "beat without a credit";
  owed := owed - 1;
end;

-- Merge in tag order, then retire in fetch order
rule "merge"
  unit_running() & slots[read_pointer].state = SLOT_HELD
==>
var e: entry_t;
begin
  e := slots[read_pointer].fetch;
  fetches[e].merged := fetches[e].merged + 1;
  slots[read_pointer].state := SLOT_FREE;
  undefine slots[read_pointer].fetch;
  read_pointer := (read_pointer + 1) % TAGS;
end;

rule "retire"
  unit_running() & count > 0 & fetches[head].merged = fetches[head].requests
==>
begin
  undefine fetches[head];
  head := next_entry(head);
  count := count - 1;
end;

-- L1 takes the request, absorbs credits and returns beats in order
rule "L1 takes request"
  request_valid & !rst_low
==>
begin
  assert l1_owed_count < OUTSTANDING "L1 owes too many beats";
  l1_owed[l1_owed_count] := request;
  l1_owed_count := l1_owed_count + 1;
  request_valid := false;
  undefine request;
end;

rule "L1 absorbs credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !rst_low then
    assert l1_credits < CREDITS "L1 holds more credits than the cap";
    l1_credits := l1_credits + 1;
  end;
end;

rule "L1 sends beat"
  !rst_low & l1_credits > 0 & l1_owed_count > 0
==>
begin
  assert beat_count < CREDITS "beat wire overflow";
  beats[beat_count] := l1_owed[0];
  beat_count := beat_count + 1;
  for i: 0..OUTSTANDING-2 do
    if i + 1 < l1_owed_count then
      l1_owed[i] := l1_owed[i + 1];
    end;
  end;
  l1_owed_count := l1_owed_count - 1;
  undefine l1_owed[l1_owed_count];
  l1_credits := l1_credits - 1;
end;

-- Core reset: the L1 sees rst_n at once, the unit two edges later
rule "rst_n falls"
  unit_phase = UNIT_RUN
==>
begin
  rst_low := true;
  unit_phase := UNIT_RESET_PENDING;
  clear_l1();
end;

-- The beat wire is one register stage, so it has emptied when the unit's reset acts
rule "unit reset acts"
  unit_phase = UNIT_RESET_PENDING & beat_count = 0
==>
begin
  unit_phase := UNIT_RESET;
  clear_unit();
  epoch := !epoch;
end;

rule "rst_n rises"
  unit_phase = UNIT_RESET & credit_wire = 0
==>
begin
  rst_low := false;
  unit_phase := UNIT_RELEASE_PENDING;
end;

rule "unit reset ends"
  unit_phase = UNIT_RELEASE_PENDING
==>
begin
  unit_phase := UNIT_RUN;
end;

-- Credits in flight never exceed what the unit counts as owed
invariant "credit accounting"
  unit_phase != UNIT_RUN |
  l1_credits + credit_wire + beat_count = owed;

invariant "credits within the cap"
  owed <= CREDITS & l1_credits <= CREDITS;

invariant "requests within the tags"
  unit_phase != UNIT_RUN | l1_owed_count + beat_count + (request_valid ? 1 : 0) = expected_count;

liveness "every fetch can drain"
  unit_phase = UNIT_RUN & count = 0 & expected_count = 0;
