const
  REQUESTS: 6;
  FIFO_DEPTH: 2;
  WAYS: 2;
  SLOTS: 3;
  ENTRIES: 2;
  LINES: 3;
  DOMAINS: 2;
  EPOCHS: 2;
  BYTES: 2;

type
  request_t: 0..REQUESTS-1;
  next_t: 0..REQUESTS;
  fifo_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  byte_t: 0..BYTES-1;
  count_t: 0..REQUESTS;

  tag_t: record
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
  end;

  way_state_t: record
    valid: boolean;
    open: boolean;
    ready: boolean;
    tracked: boolean;
    after: array[slot_t] of boolean;
    older: array[slot_t] of boolean;
    domain: domain_t;
    epoch: epoch_t;
    strobe: array[byte_t] of boolean;
    data: array[byte_t] of request_t;
    writes: array[request_t] of boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    match: array[slot_t] of boolean;
  end;

  request_info_t: record
    marker: boolean;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    strobe: array[byte_t] of boolean;
  end;

  data_write_t: record
    valid: boolean;
    way: slot_t;
    request: request_t;
    deferred: 0..2;
  end;

  entry_phase_t: enum { E_FREE, E_WAIT, E_ISSUED };

  entry_state_t: record
    phase: entry_phase_t;
    way: slot_t;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    older: array[entry_t] of boolean;
    data_read: boolean;
    got_comp: boolean;
    writes: array[request_t] of boolean;
  end;

var
  scenario: 0..5;
  request_total: next_t;
  next_request: next_t;
  fifo: array[fifo_t] of request_t;
  fifo_count: fifo_count_t;
  lookup_gap: boolean;
  stage0: stage_t;
  stage1: stage_t;
  stage2: stage_t;
  tags: array[slot_t] of tag_t;
  ways: array[slot_t] of way_state_t;
  data_write: data_write_t;
  entries: array[entry_t] of entry_state_t;
  count: array[domain_t] of array[epoch_t] of count_t;
  marker: array[domain_t] of array[epoch_t] of boolean;
  open_epoch: array[domain_t] of 0..EPOCHS;
  oldest: array[domain_t] of 0..EPOCHS;
  close_done_pending: array[domain_t] of boolean;
  marker_position: array[domain_t] of array[epoch_t] of request_t;
  finished: boolean;

  memory: array[line_t] of array[byte_t] of request_t;
  expected: array[line_t] of array[byte_t] of request_t;
  last_seq: array[line_t] of 0..REQUESTS;
  requests: array[request_t] of request_info_t;
  entered: array[request_t] of boolean;
  completed: array[request_t] of boolean;

-- request attributes, chosen as each request enters the slice

function is_marker(r: request_t): boolean;
begin
  return requests[r].marker;
end;

function req_line(r: request_t): line_t;
begin
  return requests[r].line;
end;

function req_domain(r: request_t): domain_t;
begin
  return requests[r].domain;
end;

function req_epoch(r: request_t): epoch_t;
begin
  return requests[r].epoch;
end;

function same_line(r: request_t; l: line_t): boolean;
begin
  return !requests[r].marker & requests[r].line = l;
end;

function req_strobe(r: request_t; b: byte_t): boolean;
begin
  return !requests[r].marker & requests[r].strobe[b];
end;

-- helpers

function open_way(l: line_t): 0..WAYS;
var found: 0..WAYS;
begin
  found := WAYS;
  for w: way_t do
    if ways[w].valid & ways[w].open & tags[w].line = l then
      found := w;
    endif;
  endfor;
  return found;
end;

function free_way(): 0..WAYS;
begin
  for w: way_t do
    if !ways[w].valid then return w; endif;
  endfor;
  return WAYS;
end;

-- slots WAYS and up are lines of other sets, where a write to a full set may overflow
function free_spare(): 0..SLOTS;
begin
  for s: slot_t do
    if s >= WAYS & !ways[s].valid then return s; endif;
  endfor;
  return SLOTS;
end;

function free_entry(): 0..ENTRIES;
begin
  for t: entry_t do
    if entries[t].phase = E_FREE then return t; endif;
  endfor;
  return ENTRIES;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_way(w: slot_t);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure clear_entry(t: entry_t);
begin
  undefine entries[t];
  entries[t].phase := E_FREE;
end;

procedure make_ready(w: slot_t);
begin
  ways[w].ready := true;
  ways[w].open := false;
end;

function all_done(): boolean;
begin
  if next_request != request_total | fifo_count != 0 then return false; endif;
  if stage0.valid | stage1.valid | stage2.valid | data_write.valid then return false; endif;
  for w: slot_t do
    if ways[w].valid then return false; endif;
  endfor;
  for t: entry_t do
    if entries[t].phase != E_FREE then return false; endif;
  endfor;
  for d: domain_t do
    for e: epoch_t do
      if marker[d][e] then return false; endif;
    endfor;
  endfor;
  return forall d: domain_t do !close_done_pending[d] endforall;
end;

-- allocation stage: returns true when the request leaves the stage
function allocate(): boolean;
var r: request_t;
    l: line_t;
    d: domain_t;
    e: epoch_t;
    hit: 0..WAYS;
    w: 0..SLOTS;
    oldest_way: 0..WAYS;
begin
  r := stage2.request;

  -- marker is counted here, behind every earlier write
  if is_marker(r) then
    marker[req_domain(r)][req_epoch(r)] := true;
    return true;
  endif;

  l := req_line(r);
  d := req_domain(r);
  e := req_epoch(r);

  -- a write of the address of an overflow line waits until that line is taken for the tracker
  for s: slot_t do
    if s >= WAYS & stage2.match[s] & ways[s].valid & !ways[s].tracked then
      return false;
    endif;
  endfor;

  -- the match vector may be stale, so it is qualified with the current line flops
  hit := WAYS;
  for i: way_t do
    if stage2.match[i] & ways[i].valid & ways[i].open then
      if hit != WAYS then error "two open lines match one address"; endif;
      hit := i;
    endif;
  endfor;

  if hit != WAYS then
    if ways[hit].domain = d & ways[hit].epoch = e then
      if data_write.valid then return false; endif;
      data_write.valid := true;
      data_write.way := hit;
      data_write.request := r;
      data_write.deferred := 0;
      return true;
    endif;
  endif;

  -- a set full of ready lines, none of them an older line of this address still to be taken,
  -- sends the write to a free line elsewhere
  w := SLOTS;
  if free_way() != WAYS then
    w := free_way();
  elsif forall i: way_t do ways[i].ready & !(stage2.match[i] & !ways[i].tracked) endforall then
    w := free_spare();
  endif;
  if w = SLOTS | data_write.valid then
    -- set full: the oldest line of the set is made ready for the stalled write
    if w = SLOTS then
      oldest_way := WAYS;
      for i: way_t do
        if ways[i].valid & forall j: way_t do !(ways[j].valid & ways[j].older[i]) endforall then
          oldest_way := i;
        endif;
      endfor;
      if oldest_way != WAYS then
        if !ways[oldest_way].ready then make_ready(oldest_way); endif;
      endif;
    endif;
    return false;
  endif;

  -- tag write, bypassed to the two lookup stages behind
  tags[w].line := l;
  tags[w].domain := d;
  tags[w].epoch := e;
  if stage0.valid then stage0.match[w] := same_line(stage0.request, l); endif;
  if stage1.valid then stage1.match[w] := same_line(stage1.request, l); endif;

  alias nw: ways[w] do
    nw.valid := true;
    nw.open := w < WAYS;
    nw.ready := w >= WAYS;
    nw.tracked := false;
    nw.domain := d;
    nw.epoch := e;
    for b: byte_t do
      nw.strobe[b] := false;
      undefine nw.data[b];
    endfor;
    for q: request_t do nw.writes[q] := false; endfor;
    for i: slot_t do
      nw.after[i] := false;
      nw.older[i] := false;
    endfor;
  endalias;

  for i: way_t do
    if w < WAYS & i != w & ways[i].valid then
      ways[i].older[w] := true;
      if stage2.match[i] then
        make_ready(i);
        if !ways[i].tracked then ways[w].after[i] := true; endif;
      endif;
    endif;
  endfor;

  count[d][e] := count[d][e] + 1;
  data_write.valid := true;
  data_write.way := w;
  data_write.request := r;
  data_write.deferred := 0;
  return true;
end;

-- one core clock cycle

ruleset request_go: boolean; comp_entry: 0..ENTRIES; timer_way: 0..WAYS; done_domain: 0..DOMAINS;
        pick_slot: 0..SLOTS do
  rule "cycle"
    !finished
    & (!request_go | (next_request < request_total & fifo_count < FIFO_DEPTH))
    & (comp_entry = ENTRIES | (entries[comp_entry].phase = E_ISSUED & !entries[comp_entry].got_comp))
    & (timer_way = WAYS | (ways[timer_way].valid & !ways[timer_way].ready))
    & (done_domain = DOMAINS | close_done_pending[done_domain])
  ==>
  var fifo_was_full: boolean;
      read_this_cycle: boolean;
      left: boolean;
      t: 0..ENTRIES;
      pick: 0..SLOTS;
      r: request_t;
      drained: boolean;
  begin
    -- Comp from the home
    if comp_entry != ENTRIES then
      entries[comp_entry].got_comp := true;
    endif;

    -- close_done from the fence unit
    if done_domain != DOMAINS then
      oldest[done_domain] := oldest[done_domain] + 1;
      close_done_pending[done_domain] := false;
    endif;

    -- tracker: entry completion
    for u: entry_t do
      if entries[u].phase = E_ISSUED & entries[u].got_comp & entries[u].data_read then
        count[entries[u].domain][entries[u].epoch] := count[entries[u].domain][entries[u].epoch] - 1;
        for q: request_t do
          if entries[u].writes[q] then completed[q] := true; endif;
        endfor;
        clear_entry(u);
        for v: entry_t do
          if entries[v].phase != E_FREE then entries[v].older[u] := false; endif;
        endfor;
      endif;
    endfor;

    -- data read for the oldest issued entry, ahead of merges
    read_this_cycle := false;
    t := ENTRIES;
    for u: entry_t do
      if entries[u].phase = E_ISSUED & !entries[u].data_read then
        if !(data_write.valid & data_write.way = entries[u].way) then
          if t = ENTRIES then
            t := u;
          elsif entries[t].older[u] then
            t := u;
          endif;
        endif;
      endif;
    endfor;
    if t != ENTRIES then
      alias en: entries[t] do
        alias wy: ways[en.way] do
          for q: request_t do
            if wy.writes[q] & q < last_seq[en.line] then
              error "write reached memory after a later write of its line";
            endif;
          endfor;
          for q: request_t do
            if wy.writes[q] & q + 1 > last_seq[en.line] then last_seq[en.line] := q + 1; endif;
          endfor;
          for b: byte_t do
            if wy.strobe[b] then memory[en.line][b] := wy.data[b]; endif;
          endfor;
          en.writes := wy.writes;
        endalias;
        en.data_read := true;
        clear_way(en.way);
        for i: slot_t do
          if ways[i].valid then ways[i].older[en.way] := false; endif;
        endfor;
      endalias;
      read_this_cycle := true;
    endif;

    -- tracker: issue, oldest first, never past an older entry of the same line
    t := ENTRIES;
    for u: entry_t do
      if entries[u].phase = E_WAIT
         & forall v: entry_t do
             !(entries[u].older[v] & entries[v].phase != E_FREE & entries[v].line = entries[u].line)
           endforall then
        if t = ENTRIES then
          t := u;
        elsif entries[t].older[u] then
          t := u;
        endif;
      endif;
    endfor;
    if t != ENTRIES then
      for q: request_t do
        if entered[q] & !is_marker(q) & req_domain(q) = entries[t].domain & req_epoch(q) < entries[t].epoch
           & !completed[q] then
          error "later epoch issued before an earlier write completed";
        endif;
      endfor;
      entries[t].phase := E_ISSUED;
    endif;

    -- data banks: first writes and merges, at most two reads ahead of them
    if data_write.valid then
      if read_this_cycle & data_write.deferred < 2 then
        data_write.deferred := data_write.deferred + 1;
      else
        alias wy: ways[data_write.way] do
          if !wy.valid then error "data written to a line that is not live"; endif;
          for b: byte_t do
            if req_strobe(data_write.request, b) then
              wy.data[b] := data_write.request;
              wy.strobe[b] := true;
            endif;
          endfor;
          wy.writes[data_write.request] := true;
          if forall b: byte_t do wy.strobe[b] endforall then make_ready(data_write.way); endif;
        endalias;
        undefine data_write;
        data_write.valid := false;
      endif;
    endif;

    -- epoch counters: one drain report a cycle
    drained := false;
    for dd: domain_t do
      for ee: epoch_t do
        if !drained & marker[dd][ee] & count[dd][ee] = 0 then
          for q: request_t do
            if q < marker_position[dd][ee] & !is_marker(q) & req_domain(q) = dd & req_epoch(q) = ee & !completed[q] then
              error "drained while an earlier write of its epoch is live";
            endif;
          endfor;
          marker[dd][ee] := false;
          close_done_pending[dd] := true;
          drained := true;
        endif;
      endfor;
    endfor;

    -- allocation stage
    left := false;
    if stage2.valid then
      left := allocate();
      if left then clear_stage(stage2); endif;
    endif;

    -- readiness
    if timer_way != WAYS then
      if ways[timer_way].valid & !ways[timer_way].ready then make_ready(timer_way); endif;
    endif;
    for w: slot_t do
      if ways[w].valid & !ways[w].ready & ways[w].epoch != open_epoch[ways[w].domain] then
        make_ready(w);
      endif;
    endfor;

    -- tracker allocation of one ready line: overflow lines go first, but the lookup may take
    -- another eligible line ahead of them
    pick := SLOTS;
    for pass: 0..2 do
      for w: slot_t do
        if pick = SLOTS & (pass != 0 | w = pick_slot) & (pass != 1 | w >= WAYS)
           & ways[w].valid & ways[w].ready & !ways[w].tracked
           & oldest[ways[w].domain] = ways[w].epoch
           & forall i: slot_t do !ways[w].after[i] endforall then
          pick := w;
        endif;
      endfor;
    endfor;
    t := free_entry();
    if pick != SLOTS & t != ENTRIES then
      alias en: entries[t] do
        en.phase := E_WAIT;
        en.way := pick;
        en.line := tags[pick].line;
        en.domain := ways[pick].domain;
        en.epoch := ways[pick].epoch;
        en.data_read := false;
        en.got_comp := false;
        for q: request_t do en.writes[q] := false; endfor;
        for v: entry_t do
          en.older[v] := v != t & entries[v].phase != E_FREE;
        endfor;
      endalias;
      ways[pick].tracked := true;
      for i: slot_t do
        if ways[i].valid then ways[i].after[pick] := false; endif;
      endfor;
    endif;

    -- lookup pipeline moves on
    if !stage2.valid & stage1.valid then
      stage2 := stage1;
      clear_stage(stage1);
    endif;
    if !stage1.valid & stage0.valid then
      r := stage0.request;
      stage1.valid := true;
      stage1.request := r;
      for w: slot_t do
        stage1.match[w] := stage0.match[w] & ways[w].valid;
      endfor;
      clear_stage(stage0);
    endif;
    if !stage0.valid & !lookup_gap & fifo_count > 0 then
      r := fifo[0];
      stage0.valid := true;
      stage0.request := r;
      for w: slot_t do
        stage0.match[w] := !isundefined(tags[w].line) & same_line(r, tags[w].line);
      endfor;
      if fifo_count > 1 then fifo[0] := fifo[1]; endif;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
      lookup_gap := true;
    else
      lookup_gap := false;
    endif;

    -- ingress, with the close broadcast beside the marker
    if request_go then
      r := next_request;
      requests[r].epoch := open_epoch[requests[r].domain];
      if requests[r].marker then
        marker_position[requests[r].domain][requests[r].epoch] := r;
      endif;
      fifo[fifo_count] := r;
      fifo_count := fifo_count + 1;
      entered[r] := true;
      next_request := next_request + 1;
      if is_marker(r) then
        assert open_epoch[req_domain(r)] < EPOCHS - 1 "scenario closes more epochs than the model holds";
        open_epoch[req_domain(r)] := req_epoch(r) + 1;
      else
        for b: byte_t do
          if req_strobe(r, b) then expected[req_line(r)][b] := r; endif;
        endfor;
      endif;
    endif;

    -- one open line per address
    for l: line_t do
      for w: slot_t do
        for v: slot_t do
          if w < v & ways[w].valid & ways[w].open & ways[v].valid & ways[v].open
             & tags[w].line = l & tags[v].line = l then
            error "two open lines for one address";
          endif;
        endfor;
      endfor;
    endfor;

    if all_done() then finished := true; endif;
  endrule;
endruleset;

-- a free-running bit keeps the finished state from reading as a deadlock
rule "finished"
  finished
==>
begin
  lookup_gap := !lookup_gap;
endrule;

invariant "memory holds the last write of every byte"
  finished ->
    forall l: line_t do
      forall b: byte_t do
        (isundefined(expected[l][b]) & isundefined(memory[l][b]))
        | (!isundefined(expected[l][b]) & !isundefined(memory[l][b]) & expected[l][b] = memory[l][b])
      endforall
    endforall;

-- scenarios (lines 0, 1 and 2, all in the one set)

procedure set_write(r: request_t; l: line_t; d: domain_t; byte0: boolean; byte1: boolean);
begin
  requests[r].marker := false;
  requests[r].line := l;
  requests[r].domain := d;
  requests[r].strobe[0] := byte0;
  requests[r].strobe[1] := byte1;
end;

procedure set_marker(r: request_t; d: domain_t);
begin
  requests[r].marker := true;
  requests[r].domain := d;
end;

procedure load_scenario(n: 0..5);
begin
  undefine requests;
  if n = 0 then
    -- merge, a second domain on the line, a stalled write, then the next epoch held
    set_write(0, 0, 0, true, false);
    set_write(1, 0, 0, false, true);
    set_write(2, 0, 1, true, true);
    set_write(3, 0, 0, true, false);
    set_marker(4, 0);
    set_write(5, 1, 0, true, true);
    request_total := 6;
  elsif n = 1 then
    -- a write followed at once by its marker, the next epoch on the same line, an empty marker
    set_write(0, 0, 0, true, false);
    set_marker(1, 0);
    set_write(2, 0, 0, false, true);
    set_marker(3, 1);
    set_write(4, 1, 1, true, false);
    request_total := 5;
  elsif n = 2 then
    -- a stalled write takes the way of another line, and the next write must merge into it
    set_write(0, 1, 0, true, false);
    set_write(1, 0, 0, true, false);
    set_write(2, 0, 1, false, true);
    set_write(3, 0, 1, true, false);
    set_marker(4, 0);
    request_total := 5;
  elsif n = 3 then
    -- a full line, then further writes to the same line and the other line
    set_write(0, 0, 0, true, false);
    set_write(1, 0, 0, false, true);
    set_write(2, 0, 0, true, false);
    set_write(3, 1, 0, false, true);
    set_marker(4, 0);
    set_write(5, 0, 0, false, true);
    request_total := 6;
  elsif n = 4 then
    -- two lines hold both entries, their next lines fill the set, and the third line overflows
    set_write(0, 0, 0, true, true);
    set_write(1, 1, 0, true, true);
    set_write(2, 0, 0, true, true);
    set_write(3, 1, 0, true, true);
    set_write(4, 2, 0, true, false);
    set_write(5, 2, 0, false, true);
    request_total := 6;
  else
    -- as above, but the write that finds the set full has an older line still waiting in it
    set_write(0, 0, 0, true, true);
    set_write(1, 1, 0, true, true);
    set_write(2, 0, 0, true, true);
    set_write(3, 1, 0, true, true);
    set_write(4, 0, 1, true, false);
    set_write(5, 2, 0, false, true);
    request_total := 6;
  endif;
end;

ruleset n: 0..5 do
startstate
begin
  scenario := n;
  load_scenario(n);
  next_request := 0;
  undefine fifo;
  fifo_count := 0;
  lookup_gap := false;
  clear_stage(stage0);
  clear_stage(stage1);
  clear_stage(stage2);
  undefine tags;
  for w: slot_t do clear_way(w); endfor;
  undefine data_write;
  data_write.valid := false;
  for t: entry_t do clear_entry(t); endfor;
  for d: domain_t do
    for e: epoch_t do
      count[d][e] := 0;
      marker[d][e] := false;
    endfor;
    open_epoch[d] := 0;
    oldest[d] := 0;
  endfor;
  for d: domain_t do close_done_pending[d] := false; endfor;
  undefine marker_position;
  finished := false;
  undefine memory;
  undefine expected;
  for l: line_t do last_seq[l] := 0; endfor;
  for q: request_t do
    entered[q] := false;
    completed[q] := false;
  endfor;
end;
endruleset;
