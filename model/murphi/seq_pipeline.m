-- One firing of "cycle" is one core_clk cycle, and its parameters are that
-- cycle's inputs.  Every unit reads the state as it stands at the start of the
-- cycle, and all writes take effect at its end.  Pictures, tags and job
-- numbers are relative as in seq_lines.m.

const
  SLOTS: 3;
  LAYERS: 1;
  LINES: 3;
  CTU_ROWS: 2;
  TAGS: 4;
  QUEUE: 2;
  PARTS: 2;
  ENTRIES: 2;
  PAIRS: 2;
  STRIP: 2;

  -- each set false gives its rule's counterexample
  VALID_WHEN_WRITTEN: true;
  PIN_SET_WINS: true;
  ALLOCATION_WINS: true;

  NEXT: 0;
  CURRENT: 1;
  PREVIOUS: 2;
  OLD: 4;
  BEATS: 3;

type
  slot_t: 0..SLOTS-1;
  slot_pick_t: 0..SLOTS;
  layer_t: 0..LAYERS-1;
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  count_t: 0..CTU_ROWS;
  part_t: 0..PARTS-1;
  entry_t: 0..ENTRIES-1;
  entry_pick_t: 0..ENTRIES;
  need_t: 0..1;
  queue_t: 0..QUEUE-1;
  depth_t: 0..QUEUE;
  age_t: 0..OLD;
  job_age_t: NEXT..PREVIOUS;
  pair_t: 0..PAIRS-1;
  beat_t: 0..BEATS;
  line_state_t: enum { FREE, WAIT, GRANTED, FILLING, VALID };
  event_t: enum { QUIET, COMMAND, BASE_ROW, BASE_PICTURE, BASE_START, COMMIT, CORE_RESET };

  slot_r: record
    state: line_state_t;
    layer: layer_t;
    line: line_t;
    tag: tag_t;
    last_use: depth_t;
    pinned: boolean;
    issued: 0..PARTS;
    arrived: beat_t;
    written: beat_t;
    age: age_t;
    due: boolean;
  end;

  job_r: record
    layer: layer_t;
    age: job_age_t;
    lines: array [need_t] of line_t;
    slots: array [need_t] of slot_t;
    allocated: 0..2;
  end;

  entry_r: record
    busy: boolean;
    slot: slot_t;
    tag: tag_t;
    line: line_t;
    part: part_t;
    beats: 0..2;
  end;

  ar_r: record
    valid: boolean;
    entry: entry_t;
  end;

  hold_r: record
    full: boolean;
    slot: slot_t;
    tag: tag_t;
    line: line_t;
  end;

  base_r: record
    valid: boolean;
    count: count_t;
  end;

  report_r: record
    valid: boolean;
    tag: tag_t;
    count: count_t;
  end;

var
  slots: array [slot_t] of slot_r;
  jobs: array [queue_t] of job_r;
  depth: depth_t;
  allocating: depth_t;
  running: boolean;
  strip_left: 0..STRIP;
  entries: array [entry_t] of entry_r;
  ar: ar_r;
  in_flight: array [entry_t] of 0..2;
  hold: hold_r;
  base: array [layer_t] of base_r;
  report: array [layer_t] of report_r;
  configured: boolean;
  commit_pending: boolean;
  may_reset: boolean;

function ctu_row(line: line_t): count_t;
begin
  if line = LINES - 1 then return 1; else return 0; endif;
end;

function beats_of(part: part_t): 1..2;
begin
  if part = 0 then return 2; else return 1; endif;
end;

function pair_line(pair: pair_t; k: need_t): line_t;
begin
  if pair = 0 then return k;
  elsif pair = 1 then return (k + 1) % LINES;
  else return (k * 2) % LINES;
  endif;
end;

function job_tag(i: queue_t): tag_t;
begin
  return (TAGS + CURRENT - jobs[i].age) % TAGS;
end;

function memory_holds(layer: layer_t; age: age_t; line: line_t): boolean;
begin
  if !base[layer].valid then return false; endif;
  return (age = CURRENT & base[layer].count > ctu_row(line)) | age = PREVIOUS;
end;

function satisfied(r: report_r; tag: tag_t; line: line_t): boolean;
begin
  if !r.valid then return false; endif;
  return (r.tag = tag & r.count > ctu_row(line)) | r.tag = (tag + 1) % TAGS;
end;

function input_report(layer: layer_t): report_r;
var r: report_r;
begin
  r.valid := base[layer].valid;
  r.tag := 0;
  r.count := base[layer].count;
  return r;
end;

function holds(s: slot_t; layer: layer_t; line: line_t; tag: tag_t): boolean;
begin
  return slots[s].state != FREE & slots[s].layer = layer
       & slots[s].line = line & slots[s].tag = tag;
end;

function evictable(s: slot_t): boolean;
begin
  return slots[s].state = FREE | (slots[s].state = VALID & !slots[s].pinned);
end;

function stale(s: slot_t): boolean;
begin
  return slots[s].state = VALID & report[slots[s].layer].valid
       & slots[s].tag = (report[slots[s].layer].tag + 2) % TAGS;
end;

function previous_picture_busy(layer: layer_t): boolean;
begin
  return exists i: queue_t do
    i < depth & jobs[i].layer = layer & jobs[i].age = PREVIOUS
  endexists;
end;

function picture_in_order(layer: layer_t; age: job_age_t): boolean;
var last: job_age_t;
    found: boolean;
begin
  found := false;
  for i: queue_t do
    if i < depth then
      if jobs[i].layer = layer then
        last := jobs[i].age;
        found := true;
      endif;
    endif;
  endfor;
  if !found then return true; endif;
  return age <= last & last - age <= 1;
end;

function core_idle(): boolean;
begin
  return depth = 0 & !ar.valid & !hold.full
       & forall e: entry_t do !entries[e].busy endforall;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].busy := false;
end;

procedure core_reset();
begin
  for s: slot_t do clear_slot(s); endfor;
  undefine jobs;
  for e: entry_t do
    clear_entry(e);
    in_flight[e] := 0;
  endfor;
  undefine ar;
  ar.valid := false;
  undefine hold;
  hold.full := false;
  for l: layer_t do
    undefine report[l];
    report[l].valid := false;
  endfor;
  depth := 0;
  allocating := 0;
  running := false;
  strip_left := 0;
  configured := false;
end;

procedure start(reset_allowed: boolean);
begin
  for l: layer_t do
    base[l].valid := false;
    base[l].count := 0;
  endfor;
  core_reset();
  commit_pending := true;
  may_reset := reset_allowed;
end;

startstate "one core reset allowed"
begin
  start(true);
end;

startstate "no core reset"
begin
  start(false);
end;

-- bank_busy says that the running strip reads the bank of the fill write
-- in this cycle
ruleset event: event_t; layer: layer_t; age: job_age_t; pair: pair_t;
        arready: boolean; beat: entry_pick_t; bank_busy: boolean do
rule "cycle"
  -- one environment event a cycle, and only parameters that matter
  (event = COMMAND | (age = NEXT & pair = 0))
  & (event = COMMAND | event = BASE_START | event = BASE_ROW | event = BASE_PICTURE
     | layer = 0)
  & (event != COMMAND | (configured & !commit_pending & depth < QUEUE
                         & picture_in_order(layer, age)))
  & (event != BASE_START | !base[layer].valid)
  & (event != BASE_ROW | (base[layer].valid & base[layer].count < CTU_ROWS))
  & (event != BASE_PICTURE | (base[layer].valid & base[layer].count = CTU_ROWS
                              & !previous_picture_busy(layer)))
  & (event != COMMIT | !commit_pending)
  & (event != CORE_RESET | may_reset)
  & (!arready | ar.valid)
  & (beat = ENTRIES | (in_flight[beat] > 0 & !hold.full))
  & (!bank_busy | (running & (hold.full | beat != ENTRIES)))
==>
var next_slots: array [slot_t] of slot_r;
    next_jobs: array [queue_t] of job_r;
    next_entries: array [entry_t] of entry_r;
    next_ar: ar_r;
    next_hold: hold_r;
    next_in_flight: array [entry_t] of 0..2;
    next_report: array [layer_t] of report_r;
    next_depth: depth_t;
    next_allocating: depth_t;
    next_running: boolean;
    next_strip_left: 0..STRIP;
    finishing: boolean;
    s: slot_t;
    e: entry_t;
    k: need_t;
    pick: slot_pick_t;
    free_entry: entry_pick_t;
    hit: slot_pick_t;
    victim: slot_pick_t;
    allocated_slot: slot_pick_t;
    part: part_t;
begin
  if event = CORE_RESET then
    core_reset();
    may_reset := false;
    return;
  endif;

  next_slots := slots;
  next_jobs := jobs;
  next_entries := entries;
  next_ar := ar;
  next_hold := hold;
  next_in_flight := in_flight;
  next_report := report;
  next_depth := depth;
  next_allocating := allocating;
  next_running := running;
  next_strip_left := strip_left;

  -- progress register
  for l: layer_t do
    if base[l].valid then
      next_report[l] := input_report(l);
    endif;
  endfor;

  -- compare and grant, every waiting slot in parallel
  for i: slot_t do
    if slots[i].state = WAIT then
      if satisfied(report[slots[i].layer], slots[i].tag, slots[i].line) then
        assert memory_holds(slots[i].layer, slots[i].age, slots[i].line)
          "grant before the base row is reconstructed";
        next_slots[i].state := GRANTED;
        undefine next_slots[i].due;
      else
        assert !slots[i].due "grant later than two cycles after the report";
        next_slots[i].due := satisfied(input_report(slots[i].layer), slots[i].tag,
                                       slots[i].line);
      endif;
    endif;
  endfor;

  -- lines two pictures behind the report are dropped
  for i: slot_t do
    if stale(i) then
      assert !slots[i].pinned "flushed line in use";
      undefine next_slots[i];
      next_slots[i].state := FREE;
    endif;
  endfor;

  -- AR register and handshake
  if ar.valid & arready then
    e := ar.entry;
    next_in_flight[e] := in_flight[e] + entries[e].beats;
    next_ar.valid := false;
    undefine next_ar.entry;
  endif;

  -- AR pick, lowest slot and entry
  if !ar.valid | arready then
    pick := SLOTS;
    for i: slot_t do
      if pick = SLOTS & (slots[i].state = GRANTED | slots[i].state = FILLING)
         & slots[i].issued < PARTS then
        pick := i;
      endif;
    endfor;
    free_entry := ENTRIES;
    for i: entry_t do
      if free_entry = ENTRIES & !entries[i].busy then free_entry := i; endif;
    endfor;
    if pick != SLOTS & free_entry != ENTRIES then
      part := slots[pick].issued;
      next_entries[free_entry].busy := true;
      next_entries[free_entry].slot := pick;
      next_entries[free_entry].tag := slots[pick].tag;
      next_entries[free_entry].line := slots[pick].line;
      next_entries[free_entry].part := part;
      next_entries[free_entry].beats := beats_of(part);
      next_ar.valid := true;
      next_ar.entry := free_entry;
      next_slots[pick].issued := part + 1;
      next_slots[pick].state := FILLING;
    endif;
  endif;

  -- holding register drains when the strip leaves its bank alone
  if hold.full & !bank_busy then
    s := hold.slot;
    if slots[s].state != FILLING & !(slots[s].state = VALID & !VALID_WHEN_WRITTEN) then
      error "fill write into a slot that is not filling";
    endif;
    if !holds(s, slots[s].layer, hold.line, hold.tag) then
      error "fill write into a slot of another tag";
    endif;
    next_slots[s].written := next_slots[s].written + 1;
    if VALID_WHEN_WRITTEN & next_slots[s].written = BEATS then
      next_slots[s].state := VALID;
    endif;
    undefine next_hold;
    next_hold.full := false;
  endif;

  -- R beat
  -- The holding register carries its own destination, so the tracker entry
  -- can be reused as soon as the last beat has arrived.
  if beat != ENTRIES then
    e := beat;
    next_in_flight[e] := in_flight[e] - 1;
    if !entries[e].busy then error "R beat for an idle tracker entry"; endif;
    s := entries[e].slot;
    if slots[s].state != FILLING then error "R beat into a slot that is not filling"; endif;
    if !holds(s, slots[s].layer, entries[e].line, entries[e].tag) then
      error "R beat into a slot of another tag";
    endif;
    assert memory_holds(slots[s].layer, slots[s].age, slots[s].line)
      "R beat reads rows that are not reconstructed";

    next_slots[s].arrived := slots[s].arrived + 1;
    if bank_busy then
      next_hold.full := true;
      next_hold.slot := s;
      next_hold.tag := entries[e].tag;
      next_hold.line := entries[e].line;
    else
      next_slots[s].written := next_slots[s].written + 1;
      if VALID_WHEN_WRITTEN & next_slots[s].written = BEATS then
        next_slots[s].state := VALID;
      endif;
    endif;
    if !VALID_WHEN_WRITTEN & next_slots[s].arrived = BEATS then
      next_slots[s].state := VALID;
    endif;

    next_entries[e].beats := entries[e].beats - 1;
    if entries[e].beats = 1 then
      undefine next_entries[e];
      next_entries[e].busy := false;
    endif;
  endif;

  -- strip reader
  finishing := false;
  if running then
    if strip_left = 1 then
      finishing := true;
      next_running := false;
      next_strip_left := 0;
    else
      next_strip_left := strip_left - 1;
    endif;
  elsif depth > 0 & jobs[0].allocated = 2 then
    if slots[jobs[0].slots[0]].state = VALID & slots[jobs[0].slots[1]].state = VALID then
      for j: need_t do
        s := jobs[0].slots[j];
        assert holds(s, jobs[0].layer, jobs[0].lines[j], job_tag(0))
          "job reads a slot of another tag";
        assert slots[s].age = jobs[0].age "job reads a line of another picture";
        assert slots[s].written = BEATS "job reads a line before its last fill write";
      endfor;
      next_running := true;
      next_strip_left := STRIP;
    endif;
  endif;

  -- allocator, one line a cycle
  allocated_slot := SLOTS;
  if allocating < depth then
    k := jobs[allocating].allocated;
    hit := SLOTS;
    victim := SLOTS;
    for i: slot_t do
      if hit = SLOTS & holds(i, jobs[allocating].layer, jobs[allocating].lines[k],
                             job_tag(allocating)) then
        hit := i;
      endif;
      if victim = SLOTS & evictable(i) then victim := i; endif;
    endfor;

    if hit != SLOTS then
      allocated_slot := hit;
      if ALLOCATION_WINS | next_slots[hit].state != FREE then
        next_slots[hit].last_use := allocating;
        next_slots[hit].pinned := true;
      endif;
    elsif victim != SLOTS then
      allocated_slot := victim;
      if ALLOCATION_WINS | !stale(victim) then
        undefine next_slots[victim];
        next_slots[victim].state := WAIT;
        next_slots[victim].layer := jobs[allocating].layer;
        next_slots[victim].line := jobs[allocating].lines[k];
        next_slots[victim].tag := job_tag(allocating);
        next_slots[victim].last_use := allocating;
        next_slots[victim].pinned := true;
        next_slots[victim].issued := 0;
        next_slots[victim].arrived := 0;
        next_slots[victim].written := 0;
        next_slots[victim].age := jobs[allocating].age;
        next_slots[victim].due := false;
      endif;
    endif;

    if allocated_slot != SLOTS then
      next_jobs[allocating].slots[k] := allocated_slot;
      next_jobs[allocating].allocated := k + 1;
      if k = 1 then next_allocating := allocating + 1; endif;
    endif;
  endif;

  -- job finish
  -- The finishing job is number 0, so the others are renumbered from 0.
  if finishing then
    for i: slot_t do
      if slots[i].state != FREE & !isundefined(slots[i].pinned) then
        if slots[i].pinned & slots[i].last_use = 0
           & !(allocated_slot = i & PIN_SET_WINS) then
          next_slots[i].pinned := false;
          undefine next_slots[i].last_use;
        endif;
      endif;
      if next_slots[i].state != FREE & !isundefined(next_slots[i].last_use) then
        if next_slots[i].last_use > 0 then
          next_slots[i].last_use := next_slots[i].last_use - 1;
        endif;
      endif;
    endfor;
    for i: queue_t do
      if i + 1 < QUEUE then next_jobs[i] := next_jobs[i + 1]; endif;
    endfor;
    undefine next_jobs[QUEUE - 1];
    next_depth := depth - 1;
    next_allocating := next_allocating - 1;
  endif;

  -- commands
  if event = COMMAND then
    next_jobs[next_depth].layer := layer;
    next_jobs[next_depth].age := age;
    next_jobs[next_depth].lines[0] := pair_line(pair, 0);
    next_jobs[next_depth].lines[1] := pair_line(pair, 1);
    next_jobs[next_depth].allocated := 0;
    next_depth := next_depth + 1;
  endif;

  -- configuration apply after the drain
  if (commit_pending | !configured) & core_idle() then
    for i: slot_t do
      assert slots[i].state = FREE | slots[i].state = VALID "apply with a line in fill";
      undefine next_slots[i];
      next_slots[i].state := FREE;
    endfor;
    configured := true;
    commit_pending := false;
  endif;
  if event = COMMIT then commit_pending := true; endif;

  slots := next_slots;
  jobs := next_jobs;
  entries := next_entries;
  ar := next_ar;
  hold := next_hold;
  in_flight := next_in_flight;
  report := next_report;
  depth := next_depth;
  allocating := next_allocating;
  running := next_running;
  strip_left := next_strip_left;

  -- base encoder, seen at the inputs from the next cycle on
  if event = BASE_START then base[layer].valid := true; endif;
  if event = BASE_ROW then base[layer].count := base[layer].count + 1; endif;
  if event = BASE_PICTURE then
    base[layer].count := 0;
    if report[layer].valid then
      report[layer].tag := (report[layer].tag + TAGS - 1) % TAGS;
    endif;
    for i: queue_t do
      if i < depth then
        if jobs[i].layer = layer then jobs[i].age := jobs[i].age + 1; endif;
      endif;
    endfor;
    for i: entry_t do
      if entries[i].busy then
        if slots[entries[i].slot].layer = layer then
          entries[i].tag := (entries[i].tag + TAGS - 1) % TAGS;
        endif;
      endif;
    endfor;
    if hold.full then
      if slots[hold.slot].layer = layer then
        hold.tag := (hold.tag + TAGS - 1) % TAGS;
      endif;
    endif;
    for i: slot_t do
      if slots[i].state != FREE then
        if slots[i].layer = layer then
          slots[i].tag := (slots[i].tag + TAGS - 1) % TAGS;
          if slots[i].age < OLD then slots[i].age := slots[i].age + 1; endif;
        endif;
      endif;
    endfor;
  endif;
end;
endruleset;

invariant "one slot a tag"
  forall a: slot_t do forall b: slot_t do
    (a != b & slots[a].state != FREE & slots[b].state != FREE)
    -> !(slots[a].layer = slots[b].layer & slots[a].line = slots[b].line
         & slots[a].tag = slots[b].tag)
  endforall endforall;

invariant "allocated lines stay with their job"
  forall i: queue_t do forall k: need_t do
    (i < depth & k < jobs[i].allocated)
    -> (holds(jobs[i].slots[k], jobs[i].layer, jobs[i].lines[k], job_tag(i))
        & slots[jobs[i].slots[k]].pinned)
  endforall endforall;

invariant "tracker entry owns a filling slot"
  forall e: entry_t do
    entries[e].busy ->
      (slots[entries[e].slot].state = FILLING
       & holds(entries[e].slot, slots[entries[e].slot].layer, entries[e].line, entries[e].tag))
  endforall;

liveness "every accepted job completes"
  depth = 0;
