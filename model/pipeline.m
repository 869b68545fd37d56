-- SCU scheduler and output cache pipeline model

const
  PAIRS: 3;
  WINDOW: 2;
  MSHRS: 2;
  SETS: 2;
  TAGS: 2;
  ROWS: 2;
  WB_DEPTH: 2;

  -- Rule variants, 0 is the rule as first planned or a check left out
  FILL_RULE: 1;      -- 0 only ready window entries hold a fill back, 1 as built, 2 issue register unchecked and the install waits for it
  ISSUE_CHECK: 1;    -- 0 a fill request ignores the issue register
  SKID_CHECK: 1;     -- 0 a fill request ignores the pair in the skid
  CYCLE2_CHECK: 1;   -- 0 a fill request ignores the pair in cycle 2
  CYCLE1_CHECK: 1;   -- 0 a fill request ignores the pair moving out of cycle 1
  SET_CHECK: 1;      -- 0 a fill request ignores a fill in flight for its set
  VALID_BYPASS: 1;   -- 0 cycle 1 reads the valid flop without the install finishing in its cycle
  WAKE_BYPASS: 1;    -- 0 cycle 2 writes a waiting entry even when its install finishes in that cycle
  MISS_SHARE: 1;     -- 0 cycle 1 compares with the MSHRs only, not with the pair allocating one in cycle 2
  ADMIT_RULE: 1;     -- 0 cycle 1 admits a pair with room for itself only, not for the pair in cycle 2
  VICTIM_RULE: 1;    -- 0 victim read at once, 1 after the pairs ahead have written
  RAW_GUARD: 1;      -- 0 refill ignores write-backs in flight, 1 refill waits for their B responses
  OUT_BYPASS: 1;     -- 0 no bypass, 1 one bypass stage
  HOLD_RULE: 1;      -- 0 the registered hold ignores a refill written in its cycle

  REFILL_ID: MSHRS;

type
  pair_t: 0..PAIRS-1;
  pair_count_t: 0..PAIRS;
  count_t: 0..PAIRS;
  line_t: 0..SETS*TAGS-1;
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  mshr_t: 0..MSHRS-1;
  mshr_count_t: 0..MSHRS;
  row_t: 0..ROWS-1;
  slot_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  wb_t: 0..WB_DEPTH-1;
  wb_count_t: 0..WB_DEPTH;
  stage_t: 5..10;
  read_id_t: 0..MSHRS;

  -- A waiting entry is woken by the install of its MSHR
  entry_r: record
    pair: pair_t;
    ready: boolean;
    mshr: mshr_t;
  end;

  slot_r: record
    valid: boolean;
    pair: pair_t;
  end;

  -- The issue register and the skid keep each pair's place in pick order
  issue_r: record
    valid: boolean;
    pair: pair_t;
    order: pair_t;
  end;

  -- Cycle 2 holds the hit and the MSHR match resolved from the cycle 1 reads
  lookup_r: record
    valid: boolean;
    pair: pair_t;
    hit: boolean;
    mshr: mshr_t;
  end;

  accumulate_r: record
    valid: boolean;
    pair: pair_t;
    read_data: count_t;
  end;

  last_write_r: record
    valid: boolean;
    row: row_t;
    data: count_t;
  end;

  mshr_state_t: enum { M_FREE, M_PENDING, M_RESERVED, M_READ, M_DATA };
  miss_state_t: enum { OM_NONE, OM_DRAIN, OM_VICTIM_DONE };
  refill_state_t: enum { RF_IDLE, RF_ISSUED, RF_SAMPLED, RF_SENT, RF_FULL };
  flush_state_t: enum { FL_IDLE, FL_WAIT, FL_DONE };

  wb_r: record
    row: row_t;
    data: count_t;
    committed: boolean;
  end;

var
  -- Pair list, filled in as the pairs are sent
  pair_line: array [pair_t] of line_t;
  pair_row: array [pair_t] of row_t;
  pair_written: array [pair_t] of boolean;
  pairs_sent: pair_count_t;

  -- Scheduler
  ingress: slot_r;
  stage1: slot_r;
  stage2: lookup_r;
  window: array [slot_t] of entry_r;
  window_count: window_count_t;
  mshr_state: array [mshr_t] of mshr_state_t;
  mshr_line: array [mshr_t] of line_t;
  candidate: mshr_t;
  tag_write: boolean;
  tag_write_line: line_t;

  -- Feature cache: tag macro, valid flops, bank contents, fill path
  set_valid: array [set_t] of boolean;
  set_tag: array [set_t] of tag_t;
  set_data: array [set_t] of line_t;
  fill_full: boolean;
  fill_mshr: mshr_t;
  install_full: boolean;
  install_mshr: mshr_t;
  install_wait: 0..2;
  install_done: boolean;
  done_mshr: mshr_t;

  -- Issue register, skid, hold known from the last cycle, and the count of
  -- pairs picked and issued
  stage4: issue_r;
  skid: issue_r;
  hold_known: boolean;
  picks: pair_count_t;
  issues: pair_count_t;

  -- Output cache, one index shared by every row
  pipe: array [stage_t] of accumulate_r;
  last_write: last_write_r;
  oc_valid: boolean;
  oc_row: row_t;
  oc_dirty: boolean;
  oc_data: count_t;
  miss_state: miss_state_t;
  refill_state: refill_state_t;
  refill_row: row_t;
  refill_data: count_t;
  flush_state: flush_state_t;

  -- AXI and memory
  fill_out: array [mshr_t] of boolean;
  r_valid: boolean;
  r_id: read_id_t;
  wb_queue: array [wb_t] of wb_r;
  wb_count: wb_count_t;
  memory: array [row_t] of count_t;

  -- Sums written into the output cache per row
  written: array [row_t] of count_t;

-- Field and queue queries

function set_of(line: line_t): set_t;
begin
  return line % SETS;
end;

function tag_of(line: line_t): tag_t;
begin
  return line / SETS;
end;

function pair_set(p: pair_t): set_t;
begin
  return set_of(pair_line[p]);
end;

function pair_tag(p: pair_t): tag_t;
begin
  return tag_of(pair_line[p]);
end;

function wb_pending(row: row_t): boolean;
begin
  return exists w: wb_t do w < wb_count & wb_queue[w].row = row end;
end;

function pipe_empty(): boolean;
begin
  return forall k: stage_t do !pipe[k].valid end;
end;

function reserved(m: mshr_t): boolean;
begin
  return mshr_state[m] = M_RESERVED | mshr_state[m] = M_READ | mshr_state[m] = M_DATA;
end;

function free_count(): mshr_count_t;
var n: mshr_count_t;
begin
  n := 0;
  for m: mshr_t do
    if mshr_state[m] = M_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_lookup(var stage: lookup_r);
begin
  stage.valid := false;
  undefine stage.pair;
  undefine stage.hit;
  undefine stage.mshr;
end;

procedure clear_slot(var slot: slot_r);
begin
  slot.valid := false;
  undefine slot.pair;
end;

procedure clear_issue(var slot: issue_r);
begin
  slot.valid := false;
  undefine slot.pair;
  undefine slot.order;
end;

procedure clear_accumulate(var stage: accumulate_r);
begin
  stage.valid := false;
  undefine stage.pair;
  undefine stage.read_data;
end;

procedure remove_entry(e: slot_t);
begin
  for k: slot_t do
    if k >= e & k + 1 < window_count then
      window[k] := window[k + 1];
    end;
  end;
  undefine window[window_count - 1];
  window_count := window_count - 1;
end;

procedure push_write_back(row: row_t; data: count_t);
begin
  assert wb_count < WB_DEPTH "write-back queue overflow";
  wb_queue[wb_count].row := row;
  wb_queue[wb_count].data := data;
  wb_queue[wb_count].committed := false;
  wb_count := wb_count + 1;
end;

function pairs_to(r: row_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: pair_t do
    if pair_row[p] = r then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  for p: pair_t do
    undefine pair_line[p];
    undefine pair_row[p];
    pair_written[p] := false;
  end;
  pairs_sent := 0;

  clear_slot(ingress);
  clear_slot(stage1);
  clear_lookup(stage2);
  for e: slot_t do
    undefine window[e];
  end;
  window_count := 0;
  for m: mshr_t do
    mshr_state[m] := M_FREE;
    undefine mshr_line[m];
    fill_out[m] := false;
  end;
  candidate := 0;
  tag_write := false;
  undefine tag_write_line;

  for s: set_t do
    set_valid[s] := false;
    undefine set_tag[s];
    undefine set_data[s];
  end;
  fill_full := false;
  undefine fill_mshr;
  install_full := false;
  undefine install_mshr;
  install_wait := 0;
  install_done := false;
  undefine done_mshr;

  clear_issue(stage4);
  clear_issue(skid);
  hold_known := false;
  picks := 0;
  issues := 0;
  for k: stage_t do
    clear_accumulate(pipe[k]);
  end;
  last_write.valid := false;
  undefine last_write.row;
  undefine last_write.data;
  oc_valid := false;
  undefine oc_row;
  oc_dirty := false;
  undefine oc_data;
  miss_state := OM_NONE;
  refill_state := RF_IDLE;
  undefine refill_row;
  undefine refill_data;
  flush_state := FL_IDLE;

  r_valid := false;
  undefine r_id;
  for w: wb_t do
    undefine wb_queue[w];
  end;
  wb_count := 0;
  for r: row_t do
    memory[r] := 0;
    written[r] := 0;
  end;
end;

-- One clock cycle of the unit

rule "clock"
  flush_state != FL_DONE
==>
var
  leave4: boolean;
  held: boolean;
  bank_read: boolean;
  refill_written: boolean;
  miss_at_edge: miss_state_t;
  install_now: boolean;
  install_set: set_t;
  done_set: set_t;
  pick: boolean;
  pick_slot: slot_t;
  pick_pair: pair_t;
  occupied: 0..1;
  lookup_ready: boolean;
  tag_read: boolean;
  p2: pair_t;
  free_id: mshr_t;
  matched: boolean;
  ready_now: boolean;
  allocate: boolean;
  wait_id: mshr_t;
  next_stage2: lookup_r;
  request: boolean;
  request_line: line_t;
  victim_used: boolean;
  set_filling: boolean;
  next_candidate: mshr_t;
  found: boolean;
  sent: boolean;
  wrote: boolean;
  write_row: row_t;
  write_data: count_t;
  read9: count_t;
  read9_valid: boolean;
  base: count_t;
  p: pair_t;
  s: set_t;
  line: line_t;
  m: mshr_t;
begin
  -- Decide the output tag stage from the state at the clock edge
  leave4 := stage4.valid & oc_valid & oc_row = pair_row[stage4.pair];
  held := stage4.valid & !leave4;
  miss_at_edge := miss_state;

  -- Grant the install from registered state only, with the issue register
  -- empty or its pair held in the last cycle and no refill written then
  install_now := false;
  if install_full then
    install_set := set_of(mshr_line[install_mshr]);
    install_now := !stage4.valid | hold_known;
    if FILL_RULE = 2
       & ((stage4.valid & pair_set(stage4.pair) = install_set)
          | (skid.valid & pair_set(skid.pair) = install_set)) then
      install_now := false;
    end;

    -- Check that a beat waits at most three cycles in the install register,
    -- the last two behind the issue register and the skid draining
    if install_now | FILL_RULE = 2 then
      install_wait := 0;
    else
      assert install_wait < 2 "fill held in the install register for a fourth cycle";
      install_wait := install_wait + 1;
    end;
  end;
  if install_done then
    done_set := set_of(mshr_line[done_mshr]);
  end;

  -- Read the issue register's bank unless its hold is known, and check that a
  -- pair leaving cycle 4 has read its bank
  bank_read := stage4.valid & !hold_known & !install_now;
  assert !leave4 | bank_read "pair leaves cycle 4 without its bank read";

  -- Pick the oldest ready entry unless the skid is full or a beat waits to install
  pick := false;
  if !skid.valid & !install_full then
    for e: slot_t do
      if !pick & e < window_count & window[e].ready then
        pick := true;
        pick_slot := e;
        pick_pair := window[e].pair;
      end;
    end;
  end;

  -- Admit a lookup when the window and the MSHRs have room for it and for cycle 2
  occupied := 0;
  if stage2.valid & ADMIT_RULE = 1 then
    occupied := 1;
  end;
  lookup_ready := !tag_write & window_count + occupied < WINDOW & free_count() > occupied;
  tag_read := stage1.valid & lookup_ready;

  -- Resolve cycle 2: hit, wait on the matched MSHR, or allocate the lowest free one
  allocate := false;
  undefine free_id;
  for n: mshr_t do
    if isundefined(free_id) & mshr_state[n] = M_FREE then
      free_id := n;
    end;
  end;
  if stage2.valid then
    p2 := stage2.pair;
    matched := !isundefined(stage2.mshr);
    ready_now := stage2.hit
                 | (WAKE_BYPASS = 1 & matched & install_done & stage2.mshr = done_mshr);
    allocate := !stage2.hit & !matched;
    if allocate then
      assert !isundefined(free_id) "miss with no free MSHR";
      wait_id := free_id;
    elsif matched then
      wait_id := stage2.mshr;
    end;
  end;

  -- Read the valid bit, the tag macro and the MSHR lines in cycle 1
  clear_lookup(next_stage2);
  if tag_read then
    p := stage1.pair;
    s := pair_set(p);
    line := pair_line[p];
    next_stage2.valid := true;
    next_stage2.pair := p;
    next_stage2.hit := (set_valid[s] | (VALID_BYPASS = 1 & install_done & done_set = s))
                       & !isundefined(set_tag[s]) & set_tag[s] = pair_tag(p);
    for n: mshr_t do
      if mshr_state[n] != M_FREE & mshr_line[n] = line then
        assert isundefined(next_stage2.mshr) "two MSHRs hold one line";
        next_stage2.mshr := n;
      end;
    end;
    if MISS_SHARE = 1 & allocate & pair_line[p2] = line then
      next_stage2.mshr := free_id;
    end;
  end;

  -- Test the candidate MSHR for a fill request
  request := false;
  m := candidate;
  if mshr_state[m] = M_PENDING then
    request_line := mshr_line[m];
    s := set_of(request_line);
    victim_used := exists e: slot_t do
                     e < window_count & window[e].ready & pair_set(window[e].pair) = s
                   end;
    if FILL_RULE = 1 & ISSUE_CHECK = 1 & stage4.valid & pair_set(stage4.pair) = s then
      victim_used := true;
    end;
    if FILL_RULE = 1 & SKID_CHECK = 1 & skid.valid & pair_set(skid.pair) = s then
      victim_used := true;
    end;
    if FILL_RULE != 0 & CYCLE2_CHECK = 1 & stage2.valid
       & pair_set(p2) = s & pair_line[p2] != request_line then
      victim_used := true;
    end;
    if FILL_RULE != 0 & CYCLE1_CHECK = 1 & tag_read
       & pair_set(stage1.pair) = s & pair_line[stage1.pair] != request_line then
      victim_used := true;
    end;
    set_filling := SET_CHECK = 1
                   & exists n: mshr_t do reserved(n) & set_of(mshr_line[n]) = s end;
    request := !victim_used & !set_filling;
  end;

  -- Move the candidate on to the next pending MSHR
  next_candidate := candidate;
  found := false;
  for k := 1 to MSHRS - 1 do
    if !found & mshr_state[(candidate + k) % MSHRS] = M_PENDING then
      next_candidate := (candidate + k) % MSHRS;
      found := true;
    end;
  end;

  -- Write the accumulate stage; the read in cycle 9 sees the macro before this write
  wrote := false;
  read9_valid := pipe[9].valid & oc_valid;
  if read9_valid then
    read9 := oc_data;
  end;
  if pipe[10].valid then
    p := pipe[10].pair;
    assert !pair_written[p] "product written twice";
    assert oc_valid & oc_row = pair_row[p] "product written to a row that is not resident";
    if OUT_BYPASS = 1 & last_write.valid & last_write.row = pair_row[p] then
      base := last_write.data;
    else
      base := pipe[10].read_data;
    end;
    assert base = written[pair_row[p]] "accumulate read a stale sum";
    write_data := base + 1;
    oc_data := write_data;
    written[pair_row[p]] := written[pair_row[p]] + 1;
    pair_written[p] := true;
    wrote := true;
    write_row := pair_row[p];
  end;

  -- Output miss: victim read, refill read, refill write
  refill_written := false;
  if miss_state = OM_VICTIM_DONE & refill_state = RF_FULL then
    refill_written := true;
    assert refill_data = written[refill_row] "refill returned stale data";
    oc_valid := true;
    oc_row := refill_row;
    oc_dirty := false;
    oc_data := refill_data;
    refill_state := RF_IDLE;
    undefine refill_row;
    undefine refill_data;
    miss_state := OM_NONE;
  end;
  if miss_state = OM_DRAIN
     & (VICTIM_RULE = 0 | (pipe_empty() & !wrote))
     & (!(oc_valid & oc_dirty) | wb_count < WB_DEPTH) then
    if oc_valid & oc_dirty then
      push_write_back(oc_row, oc_data);
    end;
    oc_valid := false;
    oc_dirty := false;
    undefine oc_row;
    undefine oc_data;
    miss_state := OM_VICTIM_DONE;
  end;
  if miss_state != OM_NONE & refill_state = RF_IDLE & stage4.valid
     & (RAW_GUARD = 0 | !wb_pending(pair_row[stage4.pair])) then
    refill_state := RF_ISSUED;
    refill_row := pair_row[stage4.pair];
  end;
  if stage4.valid & !leave4 & miss_at_edge = OM_NONE then
    miss_state := OM_DRAIN;
  end;

  -- Advance the accumulate pipeline
  pipe[10] := pipe[9];
  if read9_valid then
    pipe[10].read_data := read9;
  end;
  pipe[9] := pipe[8];
  pipe[8] := pipe[7];
  pipe[7] := pipe[6];
  pipe[6] := pipe[5];
  clear_accumulate(pipe[5]);

  -- Register the hold for the next cycle's bank port
  hold_known := held & (HOLD_RULE = 0 | !refill_written);

  -- Leave the output tag stage and read the feature bank
  if leave4 then
    p := stage4.pair;
    s := pair_set(p);
    assert !isundefined(set_data[s]) & set_data[s] = pair_line[p] "pair reads another line";
    assert stage4.order = issues "pair issued out of pick order";
    issues := issues + 1;
    oc_dirty := true;
    pipe[5].valid := true;
    pipe[5].pair := p;
    clear_issue(stage4);
  end;

  if wrote then
    last_write.valid := true;
    last_write.row := write_row;
    last_write.data := write_data;
  else
    last_write.valid := false;
    undefine last_write.row;
    undefine last_write.data;
  end;

  -- Finish an install: valid bit, wake-up, MSHR freed
  if install_done then
    set_valid[done_set] := true;
    for e: slot_t do
      if e < window_count & !window[e].ready & window[e].mshr = done_mshr then
        window[e].ready := true;
        undefine window[e].mshr;
      end;
    end;
    mshr_state[done_mshr] := M_FREE;
    undefine mshr_line[done_mshr];
  end;

  -- Write the tag macro and clear the valid bit the cycle after a request
  if tag_write then
    s := set_of(tag_write_line);
    assert !(install_done & done_set = s) "tag write and install finish in one set";
    set_tag[s] := tag_of(tag_write_line);
    set_valid[s] := false;
  end;

  -- Write the four banks
  if install_now then
    assert !isundefined(set_tag[install_set]) & set_tag[install_set] = tag_of(mshr_line[install_mshr])
      "install into a set tagged for another line";
    set_data[install_set] := mshr_line[install_mshr];
    install_done := true;
    done_mshr := install_mshr;
    install_full := false;
    undefine install_mshr;
  else
    install_done := false;
    undefine done_mshr;
  end;

  -- Move a beat on from the AXI fill register, or take an R beat while that register is empty
  if fill_full & !install_full & !install_now then
    install_full := true;
    install_mshr := fill_mshr;
    fill_full := false;
    undefine fill_mshr;
  elsif r_valid & !fill_full then
    if r_id = REFILL_ID then
      assert refill_state = RF_SENT & miss_state != OM_NONE "unexpected refill beat";
      refill_state := RF_FULL;
    else
      assert mshr_state[r_id] = M_READ "unexpected fill beat";
      mshr_state[r_id] := M_DATA;
      fill_full := true;
      fill_mshr := r_id;
    end;
    r_valid := false;
    undefine r_id;
  end;

  -- Send the AR of one reserved MSHR
  sent := false;
  for n: mshr_t do
    if !sent & mshr_state[n] = M_RESERVED then
      mshr_state[n] := M_READ;
      fill_out[n] := true;
      sent := true;
    end;
  end;

  -- Load the issue register from the skid or the pick, or the skid from the
  -- pick behind a held pair
  if !stage4.valid & skid.valid then
    assert !pick "pick with the skid full";
    stage4 := skid;
    clear_issue(skid);
  elsif pick then
    assert window[pick_slot].pair = pick_pair "pick lost its entry";
    if stage4.valid then
      skid.valid := true;
      skid.pair := pick_pair;
      skid.order := picks;
    else
      stage4.valid := true;
      stage4.pair := pick_pair;
      stage4.order := picks;
    end;
    picks := picks + 1;
    remove_entry(pick_slot);
  end;
  assert stage4.valid | !skid.valid "skid full behind an empty issue register";

  -- Write the cycle 2 pair into the window
  if stage2.valid then
    assert window_count < WINDOW "window overflow";
    window[window_count].pair := p2;
    window[window_count].ready := ready_now;
    if ready_now then
      undefine window[window_count].mshr;
    else
      window[window_count].mshr := wait_id;
    end;
    window_count := window_count + 1;
  end;
  if allocate then
    assert !exists n: mshr_t do mshr_state[n] != M_FREE & mshr_line[n] = pair_line[p2] end
      "two MSHRs hold one line";
    mshr_state[free_id] := M_PENDING;
    mshr_line[free_id] := pair_line[p2];
  end;

  -- Reserve the candidate and write its tag in the next cycle
  if request then
    mshr_state[candidate] := M_RESERVED;
    tag_write := true;
    tag_write_line := request_line;
  else
    tag_write := false;
    undefine tag_write_line;
  end;
  candidate := next_candidate;

  -- Advance cycles 1 and 2 and the ingress register
  stage2 := next_stage2;
  if tag_read then
    clear_slot(stage1);
  end;
  if ingress.valid & !stage1.valid then
    stage1 := ingress;
    clear_slot(ingress);
  end;

  -- Check that every waiting entry sits on an MSHR of its own line
  for e: slot_t do
    if e < window_count & !window[e].ready then
      assert mshr_state[window[e].mshr] != M_FREE
             & mshr_line[window[e].mshr] = pair_line[window[e].pair]
        "entry waits on an MSHR of another line";
    end;
  end;

  -- Flush once every pair sent has been written
  if flush_state = FL_IDLE & pairs_sent = PAIRS
     & (forall q: pair_t do pair_written[q] end)
     & (!(oc_valid & oc_dirty) | wb_count < WB_DEPTH) then
    assert miss_state = OM_NONE & pipe_empty() & !stage4.valid & !skid.valid & window_count = 0
      "flush with work in flight";
    assert (forall n: mshr_t do mshr_state[n] = M_FREE end) & !tag_write & !fill_full
           & !install_full & !install_done
      "flush with a fill in flight";
    if oc_valid & oc_dirty then
      push_write_back(oc_row, oc_data);
    end;
    oc_valid := false;
    oc_dirty := false;
    undefine oc_row;
    undefine oc_data;
    flush_state := FL_WAIT;
  elsif flush_state = FL_WAIT & wb_count = 0 then
    assert forall r: row_t do memory[r] = pairs_to(r) end "done with memory short of a product";
    flush_state := FL_DONE;
  end;
end;

-- Pair stream

ruleset line: line_t; row: row_t do
  rule "send pair"
    !ingress.valid & pairs_sent < PAIRS
  ==>
  begin
    pair_line[pairs_sent] := line;
    pair_row[pairs_sent] := row;
    ingress.valid := true;
    ingress.pair := pairs_sent;
    pairs_sent := pairs_sent + 1;
  end;
end;

-- Memory: R beats in any order across IDs, writes committed late

ruleset m: mshr_t do
  rule "offer fill beat"
    fill_out[m] & !r_valid
  ==>
  begin
    fill_out[m] := false;
    r_valid := true;
    r_id := m;
  end;
end;

rule "read output row"
  refill_state = RF_ISSUED
==>
begin
  refill_data := memory[refill_row];
  refill_state := RF_SAMPLED;
end;

rule "offer refill beat"
  refill_state = RF_SAMPLED & !r_valid
==>
begin
  refill_state := RF_SENT;
  r_valid := true;
  r_id := REFILL_ID;
end;

rule "commit write"
  exists w: wb_t do w < wb_count & !wb_queue[w].committed end
==>
var done: boolean;
begin
  done := false;
  for w: wb_t do
    if !done & w < wb_count & !wb_queue[w].committed then
      memory[wb_queue[w].row] := wb_queue[w].data;
      wb_queue[w].committed := true;
      done := true;
    end;
  end;
end;

rule "B response"
  wb_count > 0 & wb_queue[0].committed
==>
begin
  for w: wb_t do
    if w + 1 < wb_count then
      wb_queue[w] := wb_queue[w + 1];
    end;
  end;
  undefine wb_queue[wb_count - 1];
  wb_count := wb_count - 1;
end;

rule "idle after done"
  flush_state = FL_DONE
==>
begin
end;

liveness "layer completes" flush_state = FL_DONE;
