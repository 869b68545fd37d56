-- SCU scheduler and output cache pipeline model

const
  PAIRS: 3;
  WINDOW: 2;
  MSHRS: 2;
  SETS: 2;
  TAGS: 2;
  ROWS: 2;
  WB_DEPTH: 2;

  -- Rule variants, 0 is the rule as first planned or a rule left out
  FILL_RULE: 1;      -- 0 ready window entries, 1 also the pair at the output tag stage, 2 install waits for that pair
  LOOKUP_BYPASS: 1;  -- 0 cycle 2 uses what cycle 1 sampled, 1 cycle 2 sees installs, requests and reservations up to its own cycle
  VICTIM_RULE: 1;    -- 0 victim read at once, 1 after the pairs ahead have written
  RAW_GUARD: 1;      -- 0 refill ignores write-backs in flight, 1 refill waits for their B responses
  OUT_BYPASS: 1;     -- 0 no bypass, 1 one bypass stage

  REFILL_ID: MSHRS;

type
  pair_t: 0..PAIRS-1;
  pair_count_t: 0..PAIRS;
  count_t: 0..PAIRS;
  line_t: 0..SETS*TAGS-1;
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  mshr_t: 0..MSHRS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  wb_t: 0..WB_DEPTH-1;
  wb_count_t: 0..WB_DEPTH;
  stage_t: 5..10;
  read_id_t: 0..MSHRS;

  entry_state_t: enum { E_READY, E_FILL, E_MISS };

  entry_r: record
    pair: pair_t;
    state: entry_state_t;
    mshr: mshr_t;
  end;

  -- Cycle 1 and cycle 2 registers. Only LOOKUP_BYPASS 0 uses the sampled fields.
  lookup_r: record
    valid: boolean;
    pair: pair_t;
    tag: tag_t;
    sampled_valid: boolean;
    sampled_reserved: boolean;
    sampled_fill_tag: tag_t;
    sampled_mshr: mshr_t;
  end;

  slot_r: record
    valid: boolean;
    pair: pair_t;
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

  mshr_state_t: enum { M_FREE, M_READ, M_DATA };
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
  stage1: lookup_r;
  stage2: lookup_r;
  window: array [slot_t] of entry_r;
  window_count: window_count_t;
  mshr_state: array [mshr_t] of mshr_state_t;
  mshr_line: array [mshr_t] of line_t;

  -- Feature cache: tag macro, valid flops, reservations, bank contents
  set_valid: array [set_t] of boolean;
  set_tag: array [set_t] of tag_t;
  set_data: array [set_t] of line_t;
  set_reserved: array [set_t] of boolean;
  set_fill_tag: array [set_t] of tag_t;
  install_full: boolean;
  install_mshr: mshr_t;
  install_data: line_t;
  install_wait: 0..1;

  -- Output cache, one index shared by every row
  stage4: slot_r;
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

function mshr_for(line: line_t): boolean;
begin
  return exists m: mshr_t do mshr_state[m] != M_FREE & mshr_line[m] = line end;
end;

-- Victim line still needed by a pair that has not read its bank
function victim_needed(s: set_t): boolean;
begin
  if !set_valid[s] then
    return false;
  end;
  if exists e: slot_t do
       e < window_count & window[e].state = E_READY & pair_set(window[e].pair) = s
     end then
    return true;
  end;
  return FILL_RULE = 1 & stage4.valid & pair_set(stage4.pair) = s;
end;

procedure clear_lookup(var stage: lookup_r);
begin
  stage.valid := false;
  undefine stage.pair;
  undefine stage.tag;
  undefine stage.sampled_valid;
  undefine stage.sampled_reserved;
  undefine stage.sampled_fill_tag;
  undefine stage.sampled_mshr;
end;

procedure clear_slot(var slot: slot_r);
begin
  slot.valid := false;
  undefine slot.pair;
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
  clear_lookup(stage1);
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

  for s: set_t do
    set_valid[s] := false;
    undefine set_tag[s];
    undefine set_data[s];
    set_reserved[s] := false;
    undefine set_fill_tag[s];
  end;
  install_full := false;
  undefine install_mshr;
  undefine install_data;
  install_wait := 0;

  clear_slot(stage4);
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
  install_now: boolean;
  install_set: set_t;
  install_tag: tag_t;
  pick: boolean;
  pick_slot: slot_t;
  pick_pair: pair_t;
  request: boolean;
  request_slot: slot_t;
  request_line: line_t;
  request_mshr: mshr_t;
  stage2_moves: boolean;
  stage1_moves: boolean;
  ingress_moves: boolean;
  wrote: boolean;
  write_row: row_t;
  write_data: count_t;
  read9: count_t;
  read9_valid: boolean;
  base: count_t;
  p: pair_t;
  s: set_t;
  t: tag_t;
  state: entry_state_t;
  mshr: mshr_t;
  miss_at_edge: miss_state_t;
  new_stage2: lookup_r;
begin
  -- Decide output tag stage, install and pick from the state at the clock edge
  leave4 := stage4.valid & oc_valid & oc_row = pair_row[stage4.pair];
  miss_at_edge := miss_state;

  install_now := false;
  if install_full then
    install_set := set_of(mshr_line[install_mshr]);
    install_tag := tag_of(mshr_line[install_mshr]);
    install_now := !leave4;
    if FILL_RULE = 2 & stage4.valid & pair_set(stage4.pair) = install_set then
      install_now := false;
    end;

    -- Check that the pick gives the bank up within one cycle
    if install_now | FILL_RULE = 2 then
      install_wait := 0;
    else
      assert install_wait = 0 "fill held in the install register for a third cycle";
      install_wait := install_wait + 1;
    end;
  end;

  pick := false;
  if !(stage4.valid & !leave4) & !(install_full & !install_now) then
    for e: slot_t do
      if !pick & e < window_count & window[e].state = E_READY then
        pick := true;
        pick_slot := e;
        pick_pair := window[e].pair;
      end;
    end;
  end;

  -- Choose the oldest missing entry allowed to request a fill
  request := false;
  if exists m: mshr_t do mshr_state[m] = M_FREE end then
    for e: slot_t do
      if !request & e < window_count & window[e].state = E_MISS then
        s := pair_set(window[e].pair);
        if !set_reserved[s] & !victim_needed(s) then
          request := true;
          request_slot := e;
          request_line := pair_line[window[e].pair];
        end;
      end;
    end;
    if request then
      for m: mshr_t do
        if mshr_state[m] = M_FREE then
          request_mshr := m;
        end;
      end;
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
  if miss_state = OM_VICTIM_DONE & refill_state = RF_FULL then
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

  -- Leave the output tag stage and read the feature bank
  if leave4 then
    p := stage4.pair;
    s := pair_set(p);
    assert set_valid[s] & set_data[s] = pair_line[p] "pair reads another line";
    oc_dirty := true;
    pipe[5].valid := true;
    pipe[5].pair := p;
    clear_slot(stage4);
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

  -- Take an R beat unless the install register is full
  if r_valid & !install_full then
    if r_id = REFILL_ID then
      assert refill_state = RF_SENT & miss_state != OM_NONE "unexpected refill beat";
      refill_state := RF_FULL;
    else
      assert mshr_state[r_id] = M_READ "unexpected fill beat";
      mshr_state[r_id] := M_DATA;
      install_full := true;
      install_mshr := r_id;
      install_data := mshr_line[r_id];
    end;
    r_valid := false;
    undefine r_id;
  elsif install_now then
    -- Install the line: banks, tag macro, valid flop, wake-up
    assert set_reserved[install_set] & set_fill_tag[install_set] = install_tag
      "install into a set not reserved for the line";
    set_valid[install_set] := true;
    set_tag[install_set] := install_tag;
    set_data[install_set] := install_data;
    set_reserved[install_set] := false;
    undefine set_fill_tag[install_set];
    for e: slot_t do
      if e < window_count then
        if window[e].state = E_FILL & window[e].mshr = install_mshr then
          window[e].state := E_READY;
          undefine window[e].mshr;
        elsif window[e].state = E_MISS & pair_set(window[e].pair) = install_set
              & pair_tag(window[e].pair) = install_tag then
          window[e].state := E_READY;
        end;
      end;
    end;
    if LOOKUP_BYPASS = 1 & stage2.valid & pair_set(stage2.pair) = install_set then
      stage2.tag := install_tag;
    end;
    mshr_state[install_mshr] := M_FREE;
    undefine mshr_line[install_mshr];
    install_full := false;
    undefine install_mshr;
    undefine install_data;
  end;

  -- Pick the oldest ready entry into the output tag stage
  if pick then
    assert window[pick_slot].pair = pick_pair "pick lost its entry";
    stage4.valid := true;
    stage4.pair := pick_pair;
    remove_entry(pick_slot);
    if request & request_slot > pick_slot then
      request_slot := request_slot - 1;
    end;
  end;

  -- Request a fill: MSHR, AR and set reservation in one cycle
  if request then
    s := set_of(request_line);
    mshr_state[request_mshr] := M_READ;
    mshr_line[request_mshr] := request_line;
    fill_out[request_mshr] := true;
    set_reserved[s] := true;
    set_fill_tag[s] := tag_of(request_line);
    for e: slot_t do
      if e < window_count & window[e].state = E_MISS & pair_line[window[e].pair] = request_line then
        window[e].state := E_FILL;
        window[e].mshr := request_mshr;
      end;
    end;
  end;

  -- Look up in cycle 2 and write the window
  stage2_moves := stage2.valid & window_count < WINDOW;
  if stage2_moves then
    p := stage2.pair;
    s := pair_set(p);
    t := pair_tag(p);
    undefine mshr;
    if LOOKUP_BYPASS = 1 then
      if set_reserved[s] & set_fill_tag[s] != t then
        state := E_MISS;
      elsif set_reserved[s] then
        state := E_FILL;
        for m: mshr_t do
          if mshr_state[m] != M_FREE & mshr_line[m] = pair_line[p] then
            mshr := m;
          end;
        end;
        assert !isundefined(mshr) "set reserved without an MSHR for its line";
      elsif set_valid[s] & !isundefined(stage2.tag) & stage2.tag = t then
        state := E_READY;
      else
        state := E_MISS;
      end;
    else
      if stage2.sampled_reserved & stage2.sampled_fill_tag != t then
        state := E_MISS;
      elsif !isundefined(stage2.sampled_mshr) then
        state := E_FILL;
        mshr := stage2.sampled_mshr;
      elsif stage2.sampled_valid & !isundefined(stage2.tag) & stage2.tag = t then
        state := E_READY;
      else
        state := E_MISS;
      end;
    end;
    window[window_count].pair := p;
    window[window_count].state := state;
    if state = E_FILL then
      window[window_count].mshr := mshr;
    else
      undefine window[window_count].mshr;
    end;
    window_count := window_count + 1;
    clear_lookup(stage2);
  end;

  -- Read the tag macro in cycle 1, which an install takes for its own write
  stage1_moves := stage1.valid & !stage2.valid & !install_now;
  if stage1_moves then
    p := stage1.pair;
    s := pair_set(p);
    new_stage2 := stage1;
    if set_valid[s] then
      new_stage2.tag := set_tag[s];
    end;
    stage2 := new_stage2;
    clear_lookup(stage1);
  end;

  ingress_moves := ingress.valid & !stage1.valid;
  if ingress_moves then
    p := ingress.pair;
    s := pair_set(p);
    stage1.valid := true;
    stage1.pair := p;
    if LOOKUP_BYPASS = 0 then
      -- Sample the valid flop, reservation and MSHR match as cycle 1 sees them
      stage1.sampled_valid := set_valid[s];
      stage1.sampled_reserved := set_reserved[s];
      if set_reserved[s] then
        stage1.sampled_fill_tag := set_fill_tag[s];
      end;
      for m: mshr_t do
        if mshr_state[m] != M_FREE & mshr_line[m] = pair_line[p] then
          stage1.sampled_mshr := m;
        end;
      end;
    end;
    clear_slot(ingress);
  end;

  -- Flush once every pair sent has been written
  if flush_state = FL_IDLE & pairs_sent = PAIRS
     & (forall q: pair_t do pair_written[q] end)
     & (!(oc_valid & oc_dirty) | wb_count < WB_DEPTH) then
    assert miss_state = OM_NONE & pipe_empty() & !stage4.valid & window_count = 0
      "flush with work in flight";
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
