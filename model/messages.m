-- SCU message model

const
  PAIRS: 3;
  OFFSETS: 2;
  SETS: 2;
  TAGS: 2;
  MSHRS: 2;
  ROWS: 2;
  WB_DEPTH: 2;

  -- Rule variants, 0 is the rule as first planned
  FILL_RULE: 1;   -- 0 waiting or ready entries, 1 also a picked pair before its bank read, 2 install waits for the picked pair
  FLUSH_RULE: 2;  -- 0 window and pipeline empty, 1 last pair written, 2 every accepted pair written
  RAW_GUARD: 1;   -- 0 refill ignores write-backs in flight, 1 refill waits for their B responses

type
  pair_t: 0..PAIRS-1;
  count_t: 0..PAIRS;
  offset_t: 0..OFFSETS-1;
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  line_t: 0..SETS*TAGS-1;
  mshr_t: 0..MSHRS-1;
  row_t: 0..ROWS-1;
  wb_count_t: 0..WB_DEPTH;
  wb_t: 0..WB_DEPTH-1;
  bank_t: 0..1;
  beat_t: 0..2;

  pair_state_t: enum {
    P_SOURCE,       -- not yet sent
    P_INGRESS,      -- taken, waits for its weights
    P_WAIT_SET,     -- set reserved for a fill of another tag
    P_WAIT_VICTIM,  -- miss, fill not yet allowed
    P_WAIT_FILL,    -- miss, waits on an MSHR
    P_READY,        -- in the window, line present
    P_PICKED,       -- at the output tag stage, bank not yet read
    P_ACCUM,        -- product on its way to the output cache
    P_DONE          -- product written
  };

  pair_r: record
    state: pair_state_t;
    line: line_t;
    row: row_t;
    offset: offset_t;
    mshr: mshr_t;
  end;

  mshr_state_t: enum { M_FREE, M_READ, M_DATA };

  mshr_r: record
    state: mshr_state_t;
    line: line_t;
  end;

  set_r: record
    valid: boolean;
    tag: tag_t;
    data: line_t;
    reserved: boolean;
    fill_tag: tag_t;
  end;

  install_r: record
    full: boolean;
    mshr: mshr_t;
    data: line_t;
  end;

  miss_state_t: enum { OM_NONE, OM_VICTIM, OM_REFILL, OM_READ, OM_DATA };

  read_state_t: enum { RD_IDLE, RD_ISSUED, RD_SAMPLED };

  refill_read_r: record
    state: read_state_t;
    row: row_t;
    data: count_t;
  end;

  fill_read_r: record
    busy: boolean;
    line: line_t;
  end;

  weight_read_r: record
    busy: boolean;
    offset: offset_t;
    beats: beat_t;
  end;

  bank_r: record
    valid: boolean;
    offset: offset_t;
  end;

  wb_r: record
    row: row_t;
    data: count_t;
    committed: boolean;
  end;

  flush_state_t: enum { FL_IDLE, FL_RUN, FL_WAIT, FL_DONE };

var
  pairs: array [pair_t] of pair_r;
  mshrs: array [mshr_t] of mshr_r;
  sets: array [set_t] of set_r;
  fill_register: install_r;
  install: install_r;

  oc_valid: boolean;
  oc_row: row_t;
  oc_dirty: boolean;
  oc_value: count_t;
  miss_state: miss_state_t;
  refill_full: boolean;
  refill_row: row_t;
  refill_data: count_t;

  banks: array [bank_t] of bank_r;
  next_fetch: 0..OFFSETS;

  fill_reads: array [mshr_t] of fill_read_r;
  refill_read: refill_read_r;
  weight_read: weight_read_r;
  wb_queue: array [wb_t] of wb_r;
  wb_count: wb_count_t;
  memory: array [row_t] of count_t;

  written: array [row_t] of count_t;
  flush_state: flush_state_t;

-- Line fields

function set_of(line: line_t): set_t;
begin
  return line % SETS;
end;

function tag_of(line: line_t): tag_t;
begin
  return line / SETS;
end;

-- Pair queries

function accepted(i: pair_t): boolean;
begin
  return pairs[i].state != P_SOURCE;
end;

function in_window(i: pair_t): boolean;
begin
  return pairs[i].state = P_WAIT_SET | pairs[i].state = P_WAIT_VICTIM
       | pairs[i].state = P_WAIT_FILL | pairs[i].state = P_READY;
end;

function all_accepted(): boolean;
begin
  return forall i: pair_t do accepted(i) end;
end;

function offset_closed(k: offset_t): boolean;
begin
  return all_accepted()
       | exists i: pair_t do accepted(i) & pairs[i].offset > k end;
end;

function before_multiply(i: pair_t): boolean;
begin
  return pairs[i].state = P_INGRESS | in_window(i) | pairs[i].state = P_PICKED;
end;

function picked_pair_exists(): boolean;
begin
  return exists i: pair_t do pairs[i].state = P_PICKED end;
end;

function accum_pair_exists(): boolean;
begin
  return exists i: pair_t do pairs[i].state = P_ACCUM end;
end;

function wb_pending(row: row_t): boolean;
begin
  return exists w: wb_t do w < wb_count & wb_queue[w].row = row end;
end;

-- Victim line still needed by a pair that has not read its bank
function victim_needed(s: set_t): boolean;
begin
  if !sets[s].valid then
    return false;
  end;
  return exists j: pair_t do
           (pairs[j].state = P_READY
            | (FILL_RULE = 1 & pairs[j].state = P_PICKED))
           & pairs[j].line = sets[s].tag * SETS + s
         end;
end;

function pairs_to(r: row_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: pair_t do
    if pairs[j].row = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_mshr_exists(): boolean;
begin
  return exists m: mshr_t do mshrs[m].state = M_FREE end;
end;

-- Miss that may request its fill now
function fill_allowed(i: pair_t): boolean;
var s: set_t;
begin
  s := set_of(pairs[i].line);
  return !sets[s].reserved
       & !(sets[s].valid & sets[s].tag = tag_of(pairs[i].line))
       & !victim_needed(s);
end;

-- Lookup of one pair

procedure lookup(i: pair_t);
var s: set_t;
var t: tag_t;
begin
  s := set_of(pairs[i].line);
  t := tag_of(pairs[i].line);
  undefine pairs[i].mshr;
  if sets[s].reserved & sets[s].fill_tag != t then
    pairs[i].state := P_WAIT_SET;
  elsif sets[s].valid & sets[s].tag = t & !sets[s].reserved then
    pairs[i].state := P_READY;
  elsif exists m: mshr_t do mshrs[m].state != M_FREE & mshrs[m].line = pairs[i].line end then
    for m: mshr_t do
      if mshrs[m].state != M_FREE & mshrs[m].line = pairs[i].line then
        pairs[i].mshr := m;
      end;
    end;
    pairs[i].state := P_WAIT_FILL;
  else
    pairs[i].state := P_WAIT_VICTIM;
  end;
end;

procedure push_write_back(row: row_t; data: count_t);
begin
  assert wb_count < WB_DEPTH "write-back queue overflow";
  wb_queue[wb_count].row := row;
  wb_queue[wb_count].data := data;
  wb_queue[wb_count].committed := false;
  wb_count := wb_count + 1;
end;

procedure drop_output_row();
begin
  oc_valid := false;
  oc_dirty := false;
  undefine oc_row;
  undefine oc_value;
end;

startstate "layer started"
begin
  for i: pair_t do
    pairs[i].state := P_SOURCE;
    undefine pairs[i].line;
    undefine pairs[i].row;
    undefine pairs[i].offset;
    undefine pairs[i].mshr;
  end;
  for m: mshr_t do
    mshrs[m].state := M_FREE;
    undefine mshrs[m].line;
    fill_reads[m].busy := false;
    undefine fill_reads[m].line;
  end;
  for s: set_t do
    sets[s].valid := false;
    undefine sets[s].tag;
    undefine sets[s].data;
    sets[s].reserved := false;
    undefine sets[s].fill_tag;
  end;
  fill_register.full := false;
  undefine fill_register.mshr;
  undefine fill_register.data;
  install.full := false;
  undefine install.mshr;
  undefine install.data;

  oc_valid := false;
  undefine oc_row;
  oc_dirty := false;
  undefine oc_value;
  miss_state := OM_NONE;
  refill_full := false;
  undefine refill_row;
  undefine refill_data;

  for b: bank_t do
    banks[b].valid := false;
    undefine banks[b].offset;
  end;
  next_fetch := 0;

  refill_read.state := RD_IDLE;
  undefine refill_read.row;
  undefine refill_read.data;
  weight_read.busy := false;
  undefine weight_read.offset;
  undefine weight_read.beats;
  for w: wb_t do
    undefine wb_queue[w];
  end;
  wb_count := 0;
  for r: row_t do
    memory[r] := 0;
    written[r] := 0;
  end;
  flush_state := FL_IDLE;
end;

-- Pair stream

ruleset i: pair_t; line: line_t; row: row_t; step: 0..1 do
  rule "take pair"
    pairs[i].state = P_SOURCE
    & ((i = 0 & step = 0)
       | (i > 0 & accepted(i - 1) & pairs[i - 1].offset + step < OFFSETS))
    & flush_state = FL_IDLE
  ==>
  begin
    pairs[i].state := P_INGRESS;
    pairs[i].line := line;
    pairs[i].row := row;
    if i = 0 then
      pairs[i].offset := 0;
    else
      pairs[i].offset := pairs[i - 1].offset + step;
    end;
  end;
end;

-- An empty offset 0 is the no-work word ahead of the first pair
ruleset line: line_t; row: row_t do
  rule "take pair after empty offset 0"
    pairs[0].state = P_SOURCE & flush_state = FL_IDLE & OFFSETS > 1
  ==>
  begin
    pairs[0].state := P_INGRESS;
    pairs[0].line := line;
    pairs[0].row := row;
    pairs[0].offset := 1;
  end;
end;

-- Ingress to window, in order, once the weights are loaded

ruleset i: pair_t do
  rule "lookup"
    pairs[i].state = P_INGRESS
    & (forall j: pair_t do j < i -> !(pairs[j].state = P_INGRESS) end)
    & banks[pairs[i].offset % 2].valid
    & banks[pairs[i].offset % 2].offset = pairs[i].offset
  ==>
  begin
    lookup(i);
  end;

  rule "look up again after install"
    pairs[i].state = P_WAIT_SET
    & !(sets[set_of(pairs[i].line)].reserved
        & sets[set_of(pairs[i].line)].fill_tag != tag_of(pairs[i].line))
  ==>
  begin
    lookup(i);
  end;

  rule "look up again after miss"
    pairs[i].state = P_WAIT_VICTIM
    & (sets[set_of(pairs[i].line)].reserved
       | (sets[set_of(pairs[i].line)].valid
          & sets[set_of(pairs[i].line)].tag = tag_of(pairs[i].line)))
  ==>
  begin
    lookup(i);
  end;

  rule "request fill"
    pairs[i].state = P_WAIT_VICTIM
    & fill_allowed(i)
    & free_mshr_exists()
  ==>
  var s: set_t;
  var m: mshr_t;
  begin
    s := set_of(pairs[i].line);
    for n: mshr_t do
      if mshrs[n].state = M_FREE then
        m := n;
      end;
    end;
    mshrs[m].state := M_READ;
    mshrs[m].line := pairs[i].line;
    fill_reads[m].busy := true;
    fill_reads[m].line := pairs[i].line;
    sets[s].reserved := true;
    sets[s].fill_tag := tag_of(pairs[i].line);
    for j: pair_t do
      if pairs[j].state = P_WAIT_VICTIM & pairs[j].line = pairs[i].line then
        pairs[j].state := P_WAIT_FILL;
        pairs[j].mshr := m;
      end;
    end;
  end;
end;

-- Feature fill install

rule "install fill"
  install.full
  & (FILL_RULE != 2
     | !exists j: pair_t do
          pairs[j].state = P_PICKED
          & sets[set_of(mshrs[install.mshr].line)].valid
          & pairs[j].line = sets[set_of(mshrs[install.mshr].line)].tag * SETS
                            + set_of(mshrs[install.mshr].line)
        end)
==>
var m: mshr_t;
var s: set_t;
var t: tag_t;
begin
  m := install.mshr;
  s := set_of(mshrs[m].line);
  t := tag_of(mshrs[m].line);
  assert mshrs[m].state = M_DATA "install without fill data";
  assert sets[s].reserved & sets[s].fill_tag = t "install into a set not reserved for the line";
  sets[s].valid := true;
  sets[s].tag := t;
  sets[s].data := install.data;
  sets[s].reserved := false;
  undefine sets[s].fill_tag;
  for j: pair_t do
    if pairs[j].state = P_WAIT_FILL & pairs[j].mshr = m then
      pairs[j].state := P_READY;
      undefine pairs[j].mshr;
    end;
  end;
  mshrs[m].state := M_FREE;
  undefine mshrs[m].line;
  install.full := false;
  undefine install.mshr;
  undefine install.data;
end;

-- Oldest ready pick, stopped while the output tag stage holds a pair

ruleset i: pair_t do
  rule "pick"
    pairs[i].state = P_READY
    & !picked_pair_exists()
    & (forall j: pair_t do j < i -> pairs[j].state != P_READY end)
  ==>
  begin
    pairs[i].state := P_PICKED;
  end;

  rule "output hit, read bank"
    pairs[i].state = P_PICKED
    & miss_state = OM_NONE
    & oc_valid & oc_row = pairs[i].row
  ==>
  var s: set_t;
  begin
    s := set_of(pairs[i].line);
    assert sets[s].valid & sets[s].data = pairs[i].line "pair reads another line";
    assert banks[pairs[i].offset % 2].valid
         & banks[pairs[i].offset % 2].offset = pairs[i].offset "pair multiplied by other weights";
    oc_dirty := true;
    pairs[i].state := P_ACCUM;
  end;

  rule "output miss"
    pairs[i].state = P_PICKED
    & miss_state = OM_NONE
    & !(oc_valid & oc_row = pairs[i].row)
  ==>
  begin
    miss_state := OM_VICTIM;
  end;

  rule "accumulate"
    pairs[i].state = P_ACCUM
  ==>
  begin
    assert oc_valid & oc_row = pairs[i].row & oc_dirty "product written to a row that is not resident";
    oc_value := oc_value + 1;
    written[pairs[i].row] := written[pairs[i].row] + 1;
    pairs[i].state := P_DONE;
  end;
end;

-- Output miss: victim, refill request, refill install

rule "read victim"
  miss_state = OM_VICTIM
  & !accum_pair_exists()
  & (!(oc_valid & oc_dirty) | wb_count < WB_DEPTH)
==>
begin
  if oc_valid & oc_dirty then
    push_write_back(oc_row, oc_value);
  end;
  drop_output_row();
  miss_state := OM_REFILL;
end;

ruleset i: pair_t do
  rule "request refill"
    miss_state = OM_REFILL
    & pairs[i].state = P_PICKED
    & (RAW_GUARD = 0 | !wb_pending(pairs[i].row))
  ==>
  begin
    assert refill_read.state = RD_IDLE "second refill read";
    refill_read.state := RD_ISSUED;
    refill_read.row := pairs[i].row;
    miss_state := OM_READ;
  end;
end;

rule "install refill"
  miss_state = OM_DATA
==>
var row: row_t;
begin
  row := refill_row;
  assert refill_data = written[row] "refill returned stale data";
  oc_valid := true;
  oc_row := row;
  oc_dirty := false;
  oc_value := refill_data;
  refill_full := false;
  undefine refill_row;
  undefine refill_data;
  miss_state := OM_NONE;
end;

-- Weights, fetched one offset at a time into a free bank

rule "fetch weights"
  !weight_read.busy
  & next_fetch < OFFSETS
  & (!banks[next_fetch % 2].valid
     | (offset_closed(banks[next_fetch % 2].offset)
        & forall j: pair_t do
            accepted(j) & pairs[j].offset = banks[next_fetch % 2].offset -> !before_multiply(j)
          end))
==>
begin
  banks[next_fetch % 2].valid := false;
  undefine banks[next_fetch % 2].offset;
  weight_read.busy := true;
  weight_read.offset := next_fetch;
  weight_read.beats := 2;
  next_fetch := next_fetch + 1;
end;

-- R channel, any order across IDs, stalled while the fill register is full

ruleset m: mshr_t do
  rule "R fill beat"
    fill_reads[m].busy & !fill_register.full
  ==>
  begin
    assert mshrs[m].state = M_READ & mshrs[m].line = fill_reads[m].line "unexpected fill response";
    fill_register.full := true;
    fill_register.mshr := m;
    fill_register.data := fill_reads[m].line;
    mshrs[m].state := M_DATA;
    fill_reads[m].busy := false;
    undefine fill_reads[m].line;
  end;
end;

rule "pass fill beat"
  fill_register.full & !install.full
==>
begin
  install := fill_register;
  fill_register.full := false;
  undefine fill_register.mshr;
  undefine fill_register.data;
end;

rule "sample refill"
  refill_read.state = RD_ISSUED
==>
begin
  refill_read.state := RD_SAMPLED;
  refill_read.data := memory[refill_read.row];
end;

rule "R refill beat"
  refill_read.state = RD_SAMPLED & !fill_register.full
==>
begin
  assert miss_state = OM_READ & !refill_full "unexpected refill response";
  refill_full := true;
  refill_row := refill_read.row;
  refill_data := refill_read.data;
  refill_read.state := RD_IDLE;
  undefine refill_read.row;
  undefine refill_read.data;
  miss_state := OM_DATA;
end;

rule "R weight beat"
  weight_read.busy & !fill_register.full
==>
begin
  assert !banks[weight_read.offset % 2].valid "weight beat into a loaded bank";
  weight_read.beats := weight_read.beats - 1;
  if weight_read.beats = 0 then
    banks[weight_read.offset % 2].valid := true;
    banks[weight_read.offset % 2].offset := weight_read.offset;
    weight_read.busy := false;
    undefine weight_read.offset;
    undefine weight_read.beats;
  end;
end;

-- Write-backs: memory commits in order and answers with B in order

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

-- Flush and done

rule "start flush"
  flush_state = FL_IDLE
  & all_accepted()
  & (FLUSH_RULE = 0 ->
       (forall j: pair_t do !in_window(j) & pairs[j].state != P_PICKED & pairs[j].state != P_ACCUM end)
       & miss_state = OM_NONE)
  & (FLUSH_RULE = 1 -> pairs[PAIRS - 1].state = P_DONE)
  & (FLUSH_RULE = 2 -> forall j: pair_t do pairs[j].state = P_DONE end)
==>
begin
  flush_state := FL_RUN;
end;

rule "flush output row"
  flush_state = FL_RUN
  & (!(oc_valid & oc_dirty) | wb_count < WB_DEPTH)
==>
begin
  if oc_valid & oc_dirty then
    push_write_back(oc_row, oc_value);
  end;
  drop_output_row();
  flush_state := FL_WAIT;
end;

rule "report done"
  flush_state = FL_WAIT & wb_count = 0
==>
begin
  assert forall j: pair_t do pairs[j].state = P_DONE end "done with a pair not written";
  assert forall r: row_t do memory[r] = pairs_to(r) end "done with memory short of a product";
  flush_state := FL_DONE;
end;

rule "idle after done"
  flush_state = FL_DONE
==>
begin
end;

liveness "layer completes" flush_state = FL_DONE;
