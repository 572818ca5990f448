-- Pictures are stored as ages relative to their layer's base picture, tags
-- relative to the base's tag, and job numbers relative to the oldest job.
-- The protocol compares them only modulo their range, so the behaviour is the
-- same and the state space closes.  Unused fields are left undefined.

const
  SLOTS: 3;
  LAYERS: 2;
  LINES: 2;
  CTU_ROWS: 2;
  TAGS: 4;
  QUEUE: 2;
  NUMBERS: 8;
  PARTS: 2;
  ENTRIES: 2;
  PAIRS: 1;

  -- each set false gives its rule's counterexample
  STALE_FLUSH: true;
  USE_PIN: true;
  PARTNER_ABANDONS: true;

  GRANT_AHEAD: true;

  -- picture ages: 0 is the picture after the base's, 1 the base's own
  NEXT: 0;
  CURRENT: 1;
  PREVIOUS: 2;
  OLD: 4;

type
  slot_t: scalarset(SLOTS);
  layer_t: scalarset(LAYERS);
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  count_t: 0..CTU_ROWS;
  number_t: 0..NUMBERS-1;
  part_t: 0..PARTS-1;
  entry_t: scalarset(ENTRIES);
  need_t: 0..1;
  queue_t: 0..QUEUE-1;
  depth_t: 0..QUEUE;
  age_t: 0..OLD;
  job_age_t: NEXT..PREVIOUS;
  pair_t: 0..PAIRS-1;
  line_state_t: enum { FREE, WAIT, GRANTED, FILLING, VALID };

  slot_r: record
    state: line_state_t;
    layer: layer_t;
    line: line_t;
    tag: tag_t;
    last_use: number_t;
    pinned: boolean;
    issued: 0..PARTS;
    filled: array [part_t] of boolean;
    age: age_t;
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
    layer: layer_t;
    line: line_t;
    tag: tag_t;
    part: part_t;
    beats: 0..2;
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
  oldest: number_t;
  entries: array [entry_t] of entry_r;
  in_flight: array [entry_t] of 0..4;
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

function number_of(index: depth_t): number_t;
begin
  return (oldest + index) % NUMBERS;
end;

-- the memory holds the base's rows once reconstructed, and keeps a picture
-- while the base works on the next one (two buffers a layer)
function memory_holds(layer: layer_t; age: age_t; line: line_t): boolean;
begin
  if !base[layer].valid then return false; endif;
  return (age = CURRENT & base[layer].count > ctu_row(line)) | age = PREVIOUS;
end;

function report_current(layer: layer_t): boolean;
begin
  return !report[layer].valid
       | (report[layer].tag = 0 & report[layer].count = base[layer].count);
end;

function grant_allowed(s: slot_t): boolean;
var r: report_r;
begin
  r := report[slots[s].layer];
  if !r.valid then return false; endif;
  return (r.tag = slots[s].tag & r.count > ctu_row(slots[s].line))
       | (GRANT_AHEAD & r.tag = (slots[s].tag + 1) % TAGS);
end;

function older(last_use: number_t): boolean;
var distance: number_t;
begin
  distance := (oldest + NUMBERS - last_use) % NUMBERS;
  return distance != 0 & distance < NUMBERS / 2;
end;

function in_use(s: slot_t): boolean;
begin
  if USE_PIN then return slots[s].pinned; endif;
  return !older(slots[s].last_use);
end;

function evictable(s: slot_t): boolean;
begin
  if slots[s].state = FREE then return true; endif;
  return slots[s].state = VALID & !in_use(s);
end;

function holds(s: slot_t; layer: layer_t; line: line_t; tag: tag_t): boolean;
begin
  return slots[s].state != FREE & slots[s].layer = layer
       & slots[s].line = line & slots[s].tag = tag;
end;

function previous_picture_busy(layer: layer_t): boolean;
begin
  return exists i: queue_t do
    i < depth & jobs[i].layer = layer & jobs[i].age = PREVIOUS
  endexists;
end;

-- the command source sends a layer's pictures in order, each within one
-- picture of the base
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

function next_line_hits(): boolean;
var k: need_t;
begin
  k := jobs[allocating].allocated;
  for s: slot_t do
    if holds(s, jobs[allocating].layer, jobs[allocating].lines[k], job_tag(allocating)) then
      return true;
    endif;
  endfor;
  return false;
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
    if PARTNER_ABANDONS then in_flight[e] := 0; endif;
  endfor;
  for l: layer_t do
    undefine report[l];
    report[l].valid := false;
  endfor;
  depth := 0;
  allocating := 0;
  running := false;
  oldest := 0;
  configured := false;
end;

procedure start(reset_allowed: boolean);
begin
  for l: layer_t do
    base[l].valid := false;
    base[l].count := 0;
  endfor;
  for e: entry_t do in_flight[e] := 0; endfor;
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

-- base encoder

ruleset l: layer_t do

  rule "base starts layer"
    !base[l].valid
  ==>
  begin
    base[l].valid := true;
  end;

  -- the core samples the level every cycle, so it sees every change while it
  -- is out of reset
  rule "base completes a CTU row"
    base[l].valid & base[l].count < CTU_ROWS & report_current(l)
  ==>
  begin
    base[l].count := base[l].count + 1;
  end;

  -- the command source keeps the dependent view within one picture of the base
  rule "base starts next picture"
    base[l].valid & base[l].count = CTU_ROWS & report_current(l)
    & !previous_picture_busy(l)
  ==>
  begin
    base[l].count := 0;
    if report[l].valid then
      report[l].tag := (report[l].tag + TAGS - 1) % TAGS;
    endif;
    for e: entry_t do
      if entries[e].busy then
        if entries[e].layer = l then
          entries[e].tag := (entries[e].tag + TAGS - 1) % TAGS;
        endif;
      endif;
    endfor;
    for i: queue_t do
      if i < depth then
        if jobs[i].layer = l then jobs[i].age := jobs[i].age + 1; endif;
      endif;
    endfor;
    for s: slot_t do
      if slots[s].state != FREE then
        if slots[s].layer = l then
          slots[s].tag := (slots[s].tag + TAGS - 1) % TAGS;
          if slots[s].age < OLD then slots[s].age := slots[s].age + 1; endif;
        endif;
      endif;
    endfor;
  end;

  rule "progress report"
    base[l].valid
    & (!report[l].valid | report[l].tag != 0 | report[l].count != base[l].count)
  ==>
  var changed: boolean;
  begin
    changed := !report[l].valid | report[l].tag != 0;
    report[l].valid := true;
    report[l].tag := 0;
    report[l].count := base[l].count;

    -- a line two pictures behind the report is never needed again and must
    -- not survive until its tag comes round
    if changed & STALE_FLUSH then
      for s: slot_t do
        if slots[s].state != FREE then
          if slots[s].layer = l & slots[s].tag = (report[l].tag + 2) % TAGS then
            assert slots[s].state = VALID & !in_use(s) "flushed line in use";
            clear_slot(s);
          endif;
        endif;
      endfor;
    endif;
  end;

endruleset;

-- commands

ruleset l: layer_t; age: job_age_t; pair: pair_t do
  rule "accept command"
    configured & !commit_pending & depth < QUEUE & picture_in_order(l, age)
  ==>
  begin
    jobs[depth].layer := l;
    jobs[depth].age := age;
    jobs[depth].lines[0] := pair_line(pair, 0);
    jobs[depth].lines[1] := pair_line(pair, 1);
    jobs[depth].allocated := 0;
    depth := depth + 1;
  end;
endruleset;

-- allocator, in job order ahead of the reader
-- A miss may take any evictable slot here, not only the lowest, so that
-- slots are symmetric.

procedure allocated_to(s: slot_t);
var k: need_t;
begin
  k := jobs[allocating].allocated;
  jobs[allocating].slots[k] := s;
  jobs[allocating].allocated := k + 1;
  if k = 1 then allocating := allocating + 1; endif;
end;

ruleset s: slot_t do

  rule "allocate hit"
    allocating < depth
    & holds(s, jobs[allocating].layer, jobs[allocating].lines[jobs[allocating].allocated],
            job_tag(allocating))
  ==>
  begin
    slots[s].last_use := number_of(allocating);
    if USE_PIN then slots[s].pinned := true; endif;
    allocated_to(s);
  end;

  rule "allocate miss"
    allocating < depth & !next_line_hits() & evictable(s)
  ==>
  begin
    clear_slot(s);
    slots[s].state := WAIT;
    slots[s].layer := jobs[allocating].layer;
    slots[s].line := jobs[allocating].lines[jobs[allocating].allocated];
    slots[s].tag := job_tag(allocating);
    slots[s].last_use := number_of(allocating);
    if USE_PIN then slots[s].pinned := true; endif;
    slots[s].issued := 0;
    for p: part_t do slots[s].filled[p] := false; endfor;
    slots[s].age := jobs[allocating].age;
    allocated_to(s);
  end;

endruleset;

-- progress grant, AR issue and fill

ruleset s: slot_t do

  rule "grant"
    slots[s].state = WAIT & grant_allowed(s)
  ==>
  begin
    assert memory_holds(slots[s].layer, slots[s].age, slots[s].line)
      "grant before the base row is reconstructed";
    slots[s].state := GRANTED;
  end;

  ruleset e: entry_t do
    rule "AR issue"
      (slots[s].state = GRANTED | slots[s].state = FILLING)
      & slots[s].issued < PARTS & !entries[e].busy
    ==>
    var part: part_t;
    begin
      part := slots[s].issued;
      entries[e].busy := true;
      entries[e].slot := s;
      entries[e].layer := slots[s].layer;
      entries[e].line := slots[s].line;
      entries[e].tag := slots[s].tag;
      entries[e].part := part;
      entries[e].beats := beats_of(part);
      in_flight[e] := in_flight[e] + beats_of(part);
      slots[s].issued := part + 1;
      slots[s].state := FILLING;
    end;
  endruleset;

endruleset;

-- R beats of different IDs come in any order, those of one ID in order
ruleset e: entry_t do
  rule "R beat"
    in_flight[e] > 0
  ==>
  var s: slot_t;
      part: part_t;
      complete: boolean;
  begin
    in_flight[e] := in_flight[e] - 1;
    if !entries[e].busy then
      error "R beat for an idle tracker entry";
    endif;

    s := entries[e].slot;
    if !holds(s, entries[e].layer, entries[e].line, entries[e].tag) then
      error "R beat into a slot of another tag";
    endif;
    if slots[s].state != FILLING then
      error "R beat into a slot that is not filling";
    endif;
    assert memory_holds(slots[s].layer, slots[s].age, slots[s].line)
      "R beat reads rows that are not reconstructed";

    entries[e].beats := entries[e].beats - 1;
    if entries[e].beats = 0 then
      part := entries[e].part;
      slots[s].filled[part] := true;
      clear_entry(e);
      complete := slots[s].issued = PARTS;
      for p: part_t do
        complete := complete & slots[s].filled[p];
      endfor;
      if complete then
        slots[s].state := VALID;
        undefine slots[s].issued;
        undefine slots[s].filled;
      endif;
    endif;
  end;
endruleset;

-- strip jobs, in order

rule "job start"
  !running & depth > 0 & jobs[0].allocated = 2
  & slots[jobs[0].slots[0]].state = VALID
  & slots[jobs[0].slots[1]].state = VALID
==>
begin
  for k: need_t do
    assert holds(jobs[0].slots[k], jobs[0].layer, jobs[0].lines[k], job_tag(0))
      "job reads a slot of another tag";
    assert slots[jobs[0].slots[k]].age = jobs[0].age
      "job reads a line of another picture";
  endfor;
  running := true;
end;

-- with pins, job numbers are kept relative to the oldest job
rule "job finish"
  running
==>
begin
  for s: slot_t do
    if slots[s].state != FREE then
      if USE_PIN & slots[s].pinned then
        if slots[s].last_use = 0 then
          slots[s].pinned := false;
          undefine slots[s].last_use;
        else
          slots[s].last_use := slots[s].last_use - 1;
        endif;
      endif;
    endif;
  endfor;
  if !USE_PIN then
    oldest := (oldest + 1) % NUMBERS;
  endif;

  for i: queue_t do
    if i + 1 < depth then
      jobs[i] := jobs[i + 1];
    endif;
  endfor;
  undefine jobs[depth - 1];
  depth := depth - 1;
  allocating := allocating - 1;
  running := false;
end;

-- configuration and reset

rule "commit"
  !commit_pending
==>
begin
  commit_pending := true;
end;

rule "configuration apply"
  (commit_pending | !configured) & depth = 0
  & forall e: entry_t do !entries[e].busy endforall
==>
begin
  for s: slot_t do
    assert slots[s].state = FREE | slots[s].state = VALID "apply with a line in fill";
    clear_slot(s);
  endfor;
  configured := true;
  commit_pending := false;
end;

rule "core reset"
  may_reset
==>
begin
  core_reset();
  may_reset := false;
end;

-- properties

invariant "one slot a tag"
  forall a: slot_t do forall b: slot_t do
    (a != b & slots[a].state != FREE & slots[b].state != FREE)
    -> !(slots[a].layer = slots[b].layer & slots[a].line = slots[b].line
         & slots[a].tag = slots[b].tag)
  endforall endforall;

invariant "tracker entry owns a filling slot"
  forall e: entry_t do
    entries[e].busy ->
      (slots[entries[e].slot].state = FILLING
       & holds(entries[e].slot, entries[e].layer, entries[e].line, entries[e].tag))
  endforall;

invariant "allocated lines stay with their job"
  forall i: queue_t do forall k: need_t do
    (i < depth & k < jobs[i].allocated)
    -> holds(jobs[i].slots[k], jobs[i].layer, jobs[i].lines[k], job_tag(i))
  endforall endforall;

invariant "slot in fill belongs to an unfinished job"
  forall s: slot_t do
    (slots[s].state = WAIT | slots[s].state = GRANTED | slots[s].state = FILLING)
    -> exists i: queue_t do
         i < depth & jobs[i].allocated > 0
         & (jobs[i].slots[0] = s | (jobs[i].allocated = 2 & jobs[i].slots[1] = s))
       endexists
  endforall;

liveness "every accepted job completes"
  depth = 0;
