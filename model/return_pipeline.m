-- Geyser-VFU return pipeline

const
  -- merge width M: 4, or 2 for two merge cycles a beat
  MERGE_WIDTH: 4;
  HALVES: 4 / MERGE_WIDTH;
  TAGS: 8;
  ENTRIES: 3;
  SLACK: 3;
  CREDITS: 8;
  FIGURE_MAX: 31;
  KINDS: 11;
  VEC4: 10;
  RECORDS: TAGS + 1 + ENTRIES;

type
  tag_t: 0..TAGS-1;
  tags_t: 0..TAGS;
  entry_t: 0..ENTRIES-1;
  entries_t: 0..ENTRIES;
  parity_t: 0..1;
  beats_t: 0..8;
  comps_t: 1..4;
  written_t: 0..4;
  kind_t: 0..KINDS-1;
  figure_t: 0..FIGURE_MAX;
  owed_t: 0..CREDITS;
  wait_t: 0..SLACK;
  records_t: 0..RECORDS;
  record_kind_t: enum { RECORD_FILL, RECORD_DATA, RECORD_ZERO };

  record_t: record
    kind: record_kind_t;
    first: boolean;
    last: boolean;
    parity: parity_t;
    comps: comps_t;
  end;

  fetch_t: record
    beats: beats_t;
    comps: comps_t;
    issued: beats_t;
    merged: beats_t;
    written: written_t;
    parity: parity_t;
    arrived: boolean;
    wait: wait_t;
  end;

  slot_t: record
    owned: boolean;
    present: boolean;
    last: boolean;
    fetch: entry_t;
  end;

  beat_t: record
    valid: boolean;
    fill: boolean;
    tag: tag_t;
  end;

var
  -- fetch table, oldest at head
  fetches: array [entry_t] of fetch_t;
  head: entry_t;
  count: entries_t;
  next_parity: parity_t;

  -- only vec4 fetches so far, and no fill
  pure: boolean;

  -- coalescer and tag allocation
  issue_entry: entry_t;
  issue_pending: entries_t;
  next_tag: tag_t;

  -- merge sequencer and queue
  slots: array [tag_t] of slot_t;
  read_pointer: tag_t;
  staging: array [parity_t] of entry_t;
  beat: beat_t;

  -- second merge cycle of the beat merged in the last cycle, at M = 2
  half_pending: boolean;
  half_entry: entry_t;

  -- the beat at the read pointer has already waited a cycle in the queue
  queue_late: boolean;

  -- writeback bookings
  book_entry: entry_t;
  book_pending: entries_t;
  port_left: figure_t;
  buffer_left: array [parity_t] of figure_t;

  -- credit logic
  owed: owed_t;
  backlog: figure_t;
  buffer_wait: array [parity_t] of figure_t;
  records: array [0..RECORDS-1] of record_t;
  record_count: records_t;

  -- descriptor fill in flight
  fill_issued: boolean;
  fill_sent: boolean;
  fill_return_ahead: tags_t;

  -- L1, and the credit register that it samples at the next edge
  credit_wire: boolean;
  l1_credits: owed_t;
  l1_next: tag_t;
  l1_owed: tags_t;
  young: boolean;
  young_fill: boolean;

-- Fetch kinds: zero-request with 1 or 4 components, one beat and two beats with 1 to 4, and vec4 FP32
function kind_beats(k: kind_t): beats_t;
begin
  if k = VEC4 then
    return 8;
  elsif k < 2 then
    return 0;
  end;
  return (k - 2) / 4 + 1;
end;

function kind_comps(k: kind_t): comps_t;
begin
  if k = VEC4 then
    return 4;
  elsif k < 2 then
    return 1 + 3 * k;
  end;
  return (k - 2) % 4 + 1;
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function age(x: figure_t; gap: 0..3): figure_t;
begin
  if x > gap then
    return x - gap;
  end;
  return 0;
end;

function ready(e: entry_t): boolean;
begin
  return fetches[e].beats = 0 | fetches[e].merged = fetches[e].beats;
end;

-- Staging buffer fetch[0] is free once the previous fetch of that parity has converted its last component
function buffer_free(e: entry_t): boolean;
var previous: entry_t;
begin
  if (e + ENTRIES - head) % ENTRIES < 2 then
    return true;
  end;
  previous := (e + ENTRIES - 2) % ENTRIES;
  return fetches[previous].written = fetches[previous].comps;
end;

-- Book finished fetches on the writeback port in fetch order
procedure book();
var p: parity_t;
begin
  while book_pending > 0 & ready(book_entry) do
    p := fetches[book_entry].parity;
    assert port_left + fetches[book_entry].comps <= FIGURE_MAX "port_left overflow";
    port_left := port_left + fetches[book_entry].comps;
    buffer_left[p] := port_left;
    book_entry := next_entry(book_entry);
    book_pending := book_pending - 1;
  end;
end;

procedure push_record(kind: record_kind_t; e: entry_t; first: boolean; last: boolean);
begin
  assert record_count < RECORDS "record queue overflow";
  records[record_count].kind := kind;
  if kind = RECORD_FILL then
    undefine records[record_count].first;
    undefine records[record_count].last;
    undefine records[record_count].parity;
    undefine records[record_count].comps;
  else
    records[record_count].first := first;
    records[record_count].last := last;
    records[record_count].parity := fetches[e].parity;
    records[record_count].comps := fetches[e].comps;
  end;
  record_count := record_count + 1;
end;

procedure pop_record();
begin
  for r: 0..RECORDS-2 do
    if r + 1 < record_count then
      records[r] := records[r + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

-- Move the coalescer past issued fetches; an empty fetch gives its record here
procedure skip_issued();
begin
  while issue_pending > 0 & fetches[issue_entry].issued = fetches[issue_entry].beats do
    if fetches[issue_entry].beats = 0 then
      push_record(RECORD_ZERO, issue_entry, false, false);
    end;
    issue_entry := next_entry(issue_entry);
    issue_pending := issue_pending - 1;
  end;
end;

function oldest_unmerged(): entry_t;
var e: entry_t;
begin
  e := head;
  while fetches[e].merged = fetches[e].beats do
    e := next_entry(e);
  end;
  return e;
end;

procedure merge(m: tag_t);
var e: entry_t;
begin
  e := slots[m].fetch;
  assert e = oldest_unmerged() "merge out of fetch order";
  staging[fetches[e].parity] := e;
  slots[m].owned := false;
  slots[m].present := false;
  undefine slots[m].last;
  undefine slots[m].fetch;
  read_pointer := (read_pointer + 1) % TAGS;
  if HALVES = 1 then
    fetches[e].merged := fetches[e].merged + 1;
    book();
  else
    half_pending := true;
    half_entry := e;
  end;
end;

-- Place element dwords 2 and 3 of the beat merged in the last cycle
procedure merge_second_half();
begin
  fetches[half_entry].merged := fetches[half_entry].merged + 1;
  half_pending := false;
  undefine half_entry;
  book();
end;

-- Oldest beat that the L1 owes, and whether it may go at the next edge
function fill_next(): boolean;
begin
  return fill_issued & !fill_sent & fill_return_ahead = 0;
end;

function can_send(): boolean;
begin
  if l1_credits = 0 then
    return false;
  end;
  if fill_next() then
    return !(young & young_fill);
  end;
  if l1_owed = 0 then
    return false;
  end;
  return !(young & !young_fill & l1_owed = 1);
end;

function can_issue_data(): boolean;
begin
  return issue_pending > 0 & !slots[next_tag].owned;
end;

-- Rotate the fetch table to head 0 and the tags by an even step to read pointer 0 or 1.
-- Entry numbers and tags matter only by order and bank, so this merges equivalent states.
procedure normalize();
var
  entry_shift: entry_t;
  tag_shift: tag_t;
  moved_fetches: array [entry_t] of fetch_t;
  moved_slots: array [tag_t] of slot_t;
begin
  entry_shift := head;
  if entry_shift != 0 then
    for e: entry_t do
      moved_fetches[(e + ENTRIES - entry_shift) % ENTRIES] := fetches[e];
    end;
    fetches := moved_fetches;
    for t: tag_t do
      if slots[t].owned then
        slots[t].fetch := (slots[t].fetch + ENTRIES - entry_shift) % ENTRIES;
      end;
    end;
    for q: parity_t do
      if !isundefined(staging[q]) then
        staging[q] := (staging[q] + ENTRIES - entry_shift) % ENTRIES;
      end;
    end;
    issue_entry := (issue_entry + ENTRIES - entry_shift) % ENTRIES;
    book_entry := (book_entry + ENTRIES - entry_shift) % ENTRIES;
    if half_pending then
      half_entry := (half_entry + ENTRIES - entry_shift) % ENTRIES;
    end;
    head := 0;
  end;

  tag_shift := read_pointer - read_pointer % 2;
  if tag_shift != 0 then
    for t: tag_t do
      moved_slots[(t + TAGS - tag_shift) % TAGS] := slots[t];
    end;
    slots := moved_slots;
    read_pointer := read_pointer - tag_shift;
    next_tag := (next_tag + TAGS - tag_shift) % TAGS;
    l1_next := (l1_next + TAGS - tag_shift) % TAGS;
    if beat.valid & !beat.fill then
      beat.tag := (beat.tag + TAGS - tag_shift) % TAGS;
    end;
  end;
end;

procedure cycle(send: boolean; issue: 0..2);
var
  base_backlog: figure_t;
  base_wait: array [parity_t] of figure_t;
  aged_backlog: figure_t;
  aged_wait: array [parity_t] of figure_t;
  gap: 0..2;
  e: entry_t;
  p: parity_t;
  first: boolean;
  last: boolean;
  grant: boolean;
  k: tag_t;
  bypass: boolean;
  write: boolean;
  read: boolean;
  h: entry_t;
  queued: boolean;
  data_in: boolean;
  merge_pass: boolean;
  start: figure_t;
  delay: figure_t;
  floor: figure_t;
  second: boolean;
begin
  -- the merge state at the start of the cycle
  queued := slots[read_pointer].present;
  data_in := beat.valid & !beat.fill;
  second := half_pending;
  for t: tag_t do
    if slots[t].present then
      assert HALVES = 2 & t = read_pointer "beat waits in the queue";
    end;
  end;

  -- choose the base figures
  if owed > 0 | beat.valid | second | queued then
    base_backlog := backlog;
    base_wait := buffer_wait;
  else
    base_backlog := port_left;
    base_wait := buffer_left;
  end;
  if owed > 0 then
    gap := 1;
  else
    gap := 2;
  end;
  aged_backlog := age(base_backlog, gap);
  for q: parity_t do
    aged_wait[q] := age(base_wait[q], gap);
  end;

  -- merge delay of the new beat in the worst train, at M = 2 at most two cycles
  if HALVES = 1 then
    merge_pass := true;
    floor := 0;
  else
    start := 0;
    if second then
      start := start + 1;
    end;
    if queued then
      start := start + 2;
    end;
    if data_in then
      start := start + 2;
    end;
    -- the new beat arrives three edges on at the earliest, right after the owed ones
    if owed = 0 then
      delay := age(start, 3);
    elsif owed = 1 & start < 2 then
      delay := 1;
    else
      delay := age(start, 1) + owed;
      if owed = 1 then
        delay := delay - 1;
      end;
    end;
    merge_pass := delay <= 2;
    floor := delay + 1;
  end;

  -- decide the credit for the oldest record
  grant := false;
  if record_count > 0 then
    switch records[0].kind
    case RECORD_FILL:
      if owed < CREDITS then
        grant := true;
        backlog := aged_backlog;
        buffer_wait := aged_wait;
        pop_record();
      end;
    case RECORD_DATA:
      p := records[0].parity;
      first := records[0].first;
      last := records[0].last;
      if owed < CREDITS & (!first | aged_wait[p] = 0) & (!last | aged_backlog <= SLACK) & merge_pass then
        grant := true;
        backlog := aged_backlog;
        buffer_wait := aged_wait;
        if last then
          if aged_backlog > floor then
            backlog := aged_backlog + records[0].comps;
          else
            backlog := floor + records[0].comps;
          end;
          buffer_wait[p] := backlog;
        end;
        pop_record();
      elsif HALVES = 1 then
        assert !pure "vec4 stream held back";
      else
        assert !pure | (!merge_pass & owed < CREDITS & (!first | aged_wait[p] = 0) & (!last | aged_backlog <= SLACK))
          "vec4 stream held back by more than the merge";
      end;
    case RECORD_ZERO:
      p := records[0].parity;
      assert base_backlog + records[0].comps <= FIGURE_MAX "backlog overflow";
      backlog := base_backlog + records[0].comps;
      buffer_wait := base_wait;
      buffer_wait[p] := backlog;
      pop_record();
    end;
  end;

  -- merge sequencer; at M = 2 the cycle after a merge only finishes it
  if second then
    merge_second_half();
  end;
  bypass := false;
  write := false;
  read := false;
  k := read_pointer;
  if beat.valid then
    if beat.fill then
      assert fill_issued & fill_sent "unexpected fill beat";
      fill_issued := false;
      fill_sent := false;
    else
      k := beat.tag;
      assert slots[k].owned & !slots[k].present "beat for a slot that is not waiting";
      if !second & k = read_pointer & buffer_free(slots[k].fetch) then
        bypass := true;
      else
        write := true;
      end;
    end;
  end;
  if !second & !bypass & slots[read_pointer].present then
    if buffer_free(slots[read_pointer].fetch) & !(write & k % 2 = read_pointer % 2) then
      read := true;
    end;
  end;
  assert !queued | read | !queue_late "queued beat not merged within two cycles of its arrival";
  queue_late := queued & !read;
  if write then
    slots[k].present := true;
  end;
  if bypass | read then
    merge(read_pointer);
  end;

  -- writeback port
  if count > 0 then
    h := head;
    if ready(h) then
      if fetches[h].beats > 0 then
        assert staging[fetches[h].parity] = h "staging overwritten before conversion";
      end;
      assert port_left > 0 "writeback not booked";
      port_left := port_left - 1;
      for q: parity_t do
        if buffer_left[q] > 0 then
          buffer_left[q] := buffer_left[q] - 1;
        end;
      end;
      fetches[h].written := fetches[h].written + 1;
      if fetches[h].written = fetches[h].comps then
        if fetches[h].beats > 0 & staging[fetches[h].parity] = h then
          undefine staging[fetches[h].parity];
        end;
        undefine fetches[h];
        head := next_entry(h);
        count := count - 1;
      end;
    end;
  end;

  -- count the wait of every fetch whose last beat is in
  for q: entry_t do
    if (q + ENTRIES - head) % ENTRIES < count then
      if fetches[q].arrived & fetches[q].written = 0 then
        assert fetches[q].wait < SLACK "return bound exceeded";
        fetches[q].wait := fetches[q].wait + 1;
      end;
    end;
  end;

  -- L1 beat for the next edge
  if send then
    if fill_next() then
      beat.valid := true;
      beat.fill := true;
      undefine beat.tag;
      fill_sent := true;
    else
      beat.valid := true;
      beat.fill := false;
      beat.tag := l1_next;
      if slots[l1_next].last then
        e := slots[l1_next].fetch;
        fetches[e].arrived := true;
        fetches[e].wait := 0;
      end;
      l1_next := (l1_next + 1) % TAGS;
      l1_owed := l1_owed - 1;
      if fill_issued & !fill_sent then
        fill_return_ahead := fill_return_ahead - 1;
      end;
    end;
    l1_credits := l1_credits - 1;
    owed := owed - 1;
  else
    beat.valid := false;
    undefine beat.fill;
    undefine beat.tag;
  end;

  -- request taken at the next edge
  young := issue != 0;
  young_fill := issue = 2;
  if issue = 1 then
    e := issue_entry;
    slots[next_tag].owned := true;
    slots[next_tag].present := false;
    slots[next_tag].fetch := e;
    fetches[e].issued := fetches[e].issued + 1;
    slots[next_tag].last := fetches[e].issued = fetches[e].beats;
    push_record(RECORD_DATA, e, fetches[e].issued = 1, fetches[e].issued = fetches[e].beats);
    next_tag := (next_tag + 1) % TAGS;
    l1_owed := l1_owed + 1;
    skip_issued();
  elsif issue = 2 then
    fill_issued := true;
    fill_sent := false;
    fill_return_ahead := l1_owed;
    push_record(RECORD_FILL, 0, false, false);
    pure := false;
  end;

  -- credit registered at the next edge. The L1 takes it one edge later, which the merge test
  -- at M = 2 counts on. At M = 4 the L1 takes it at once, which only adds trains.
  if HALVES = 2 then
    if credit_wire then
      l1_credits := l1_credits + 1;
    end;
    credit_wire := grant;
  elsif grant then
    l1_credits := l1_credits + 1;
  end;
  if grant then
    owed := owed + 1;
  end;

  -- drop the predicted figures while nothing is in flight
  if owed = 0 & !beat.valid & !half_pending & !slots[read_pointer].present then
    undefine backlog;
    undefine buffer_wait;
  end;

  normalize();
end;

startstate
begin
  for e: entry_t do
    undefine fetches[e];
  end;
  head := 0;
  count := 0;
  next_parity := 0;
  pure := true;
  issue_entry := 0;
  issue_pending := 0;
  next_tag := 0;
  for t: tag_t do
    slots[t].owned := false;
    slots[t].present := false;
    undefine slots[t].last;
    undefine slots[t].fetch;
  end;
  read_pointer := 0;
  half_pending := false;
  undefine half_entry;
  queue_late := false;
  for q: parity_t do
    undefine staging[q];
    buffer_left[q] := 0;
  end;
  undefine buffer_wait;
  beat.valid := false;
  undefine beat.fill;
  undefine beat.tag;
  book_entry := 0;
  book_pending := 0;
  port_left := 0;
  owed := 0;
  undefine backlog;
  for r: 0..RECORDS-1 do
    undefine records[r];
  end;
  record_count := 0;
  fill_issued := false;
  fill_sent := false;
  fill_return_ahead := 0;
  credit_wire := false;
  l1_credits := 0;
  l1_next := 0;
  l1_owed := 0;
  young := false;
  young_fill := false;
end;

-- Dispatch: the front end stalls while its fill is in flight
ruleset kind: kind_t do
  rule "dispatch"
    count < ENTRIES & issue_pending = 0 & !fill_issued
  ==>
  var e: entry_t;
  begin
    e := (head + count) % ENTRIES;
    fetches[e].beats := kind_beats(kind);
    fetches[e].comps := kind_comps(kind);
    fetches[e].issued := 0;
    fetches[e].merged := 0;
    fetches[e].written := 0;
    fetches[e].arrived := false;
    fetches[e].wait := 0;
    fetches[e].parity := next_parity;
    next_parity := 1 - next_parity;
    count := count + 1;
    issue_pending := issue_pending + 1;
    book_pending := book_pending + 1;
    if kind != VEC4 then
      pure := false;
    end;
    skip_issued();
    book();
    normalize();
  end;
end;

-- One clock cycle: the L1 may send a beat, and one request may be taken
ruleset send: boolean; issue: 0..2 do
  rule "cycle"
    (!send | can_send()) &
    (issue != 1 | can_issue_data()) &
    (issue != 2 | !fill_issued)
  ==>
  begin
    cycle(send, issue);
  end;
end;

invariant "every beat merges on arrival, or at M = 2 from the queue at the read pointer"
  forall t: tag_t do !slots[t].present | (HALVES = 2 & t = read_pointer) end;

invariant "credits held by the L1 within the cap"
  l1_credits <= owed & owed <= CREDITS;

liveness "every fetch can drain"
  count = 0 & owed = 0 & !beat.valid;
