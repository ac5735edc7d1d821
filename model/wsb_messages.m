const
  PORTS: 2;
  SLICES: 2;
  LINES: 2;
  DOMAINS: 2;
  EPOCHS: 2;
  BYTES: 2;
  WRITES: 4;
  OPS: 3;
  QDEPTH: 4;
  MLINES: 2;
  ENTRIES: 2;
  BUFFERS: 2;

type
  port_t: 0..PORTS-1;
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  byte_t: 0..BYTES-1;
  write_t: 0..WRITES-1;
  op_t: 0..OPS-1;
  pc_t: 0..OPS;
  queue_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  mline_t: 0..MLINES-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFERS-1;
  seq_t: 0..WRITES;
  count_t: 0..WRITES;

  wmask_t: array[write_t] of boolean;
  bytes_t: array[byte_t] of write_t;

  item_t: record
    fence: boolean;
    write: write_t;
    domain: domain_t;
    epoch: epoch_t;
  end;

  mline_state_t: record
    valid: boolean;
    open: boolean;
    ready: boolean;
    tracked: boolean;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    data: bytes_t;
    strobe: array[byte_t] of boolean;
    writes: wmask_t;
    after: array[mline_t] of boolean;
  end;

  entry_phase_t: enum { E_FREE, E_WAIT, E_SENT, E_RETRY };

  entry_state_t: record
    phase: entry_phase_t;
    mline: mline_t;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    writes: wmask_t;
    older: array[entry_t] of boolean;
    allow_retry: boolean;
    got_dbid: boolean;
    got_comp: boolean;
    data_sent: boolean;
    dbid: buffer_t;
  end;

  slice_state_t: record
    queue: array[queue_t] of item_t;
    queued: qcount_t;
    mlines: array[mline_t] of mline_state_t;
    entries: array[entry_t] of entry_state_t;
    count: array[domain_t] of array[epoch_t] of count_t;
    marker: array[domain_t] of array[epoch_t] of boolean;
    failed: array[domain_t] of array[epoch_t] of boolean;
    oldest: array[domain_t] of 0..EPOCHS;
    grants: 0..2;
  end;

  request_t: record
    valid: boolean;
    allow_retry: boolean;
  end;

  response_t: record
    dbid_resp: boolean;
    comp: boolean;
    comp_dbid: boolean;
    retry_ack: boolean;
    failed: boolean;
    dbid: buffer_t;
  end;

  slot_t: record
    open: boolean;
    need_dbid: boolean;
    need_comp: boolean;
    dbid: buffer_t;
  end;

  buffer_state_t: record
    busy: boolean;
    slice: slice_t;
    line: line_t;
  end;

  data_flit_t: record
    valid: boolean;
    slice: slice_t;
    data: bytes_t;
    strobe: array[byte_t] of boolean;
    writes: wmask_t;
  end;

  fence_state_t: record
    open: boolean;
    epoch: epoch_t;
    drained: array[slice_t] of boolean;
    failed: boolean;
  end;

  write_ghost_t: record
    tagged: boolean;
    epoch: epoch_t;
    seq: seq_t;
    comp: boolean;
    failed: boolean;
  end;

var
  pc: array[port_t] of pc_t;
  open_epoch: array[domain_t] of epoch_t;
  next_seq: seq_t;
  slices: array[slice_t] of slice_state_t;
  requests: array[slice_t] of array[entry_t] of request_t;
  responses: array[slice_t] of array[entry_t] of response_t;
  grants_in_flight: array[slice_t] of 0..2;
  slots: array[slice_t] of array[entry_t] of slot_t;
  buffers: array[buffer_t] of buffer_state_t;
  data_flits: array[buffer_t] of data_flit_t;
  memory: array[line_t] of bytes_t;
  fences: array[domain_t] of fence_state_t;
  fences_done: 0..1;
  fence_error_seen: boolean;

  expected: array[line_t] of bytes_t;
  last_seq: array[line_t] of 0..WRITES;
  ghost: array[write_t] of write_ghost_t;

-- scenario
-- port 0: write 0 (line 0, domain 0, byte 0), write 1 (line 1, domain 0, both bytes), fence of domain 0
-- port 1: write 2 (line 0, domain 1, both bytes), write 3 (line 0, domain 0, byte 1)

function op_count(p: port_t): pc_t;
begin
  if p = 0 then return 3; else return 2; endif;
end;

function op_is_fence(p: port_t; i: op_t): boolean;
begin
  return p = 0 & i = 2;
end;

function op_write(p: port_t; i: op_t): write_t;
begin
  if p = 0 then return i; else return i + 2; endif;
end;

function write_line(w: write_t): line_t;
begin
  if w = 1 then return 1; else return 0; endif;
end;

function write_domain(w: write_t): domain_t;
begin
  if w = 2 then return 1; else return 0; endif;
end;

function write_strobe(w: write_t; b: byte_t): boolean;
begin
  if w = 0 then return b = 0; endif;
  if w = 3 then return b = 1; endif;
  return true;
end;

function slice_of(l: line_t): slice_t;
begin
  return l;
end;

-- the home retries only slice 0 and answers with RespErr only on slice 1, to keep the run short
function retries_on(s: slice_t): boolean;
begin
  return s = 0;
end;

function errors_on(s: slice_t): boolean;
begin
  return s = 1;
end;

-- helpers

procedure push_item(s: slice_t; fence: boolean; w: write_t; d: domain_t; e: epoch_t);
begin
  assert slices[s].queued < QDEPTH "slice queue overflow";
  alias it: slices[s].queue[slices[s].queued] do
    it.fence := fence;
    if fence then undefine it.write; else it.write := w; endif;
    it.domain := d;
    it.epoch := e;
  endalias;
  slices[s].queued := slices[s].queued + 1;
end;

procedure pop_item(s: slice_t);
begin
  for i: queue_t do
    if i + 1 < slices[s].queued then
      slices[s].queue[i] := slices[s].queue[i + 1];
    endif;
  endfor;
  undefine slices[s].queue[slices[s].queued - 1];
  slices[s].queued := slices[s].queued - 1;
end;

function free_mline(s: slice_t): 0..MLINES;
begin
  for m: mline_t do
    if !slices[s].mlines[m].valid then return m; endif;
  endfor;
  return MLINES;
end;

function free_entry(s: slice_t): 0..ENTRIES;
begin
  for t: entry_t do
    if slices[s].entries[t].phase = E_FREE then return t; endif;
  endfor;
  return ENTRIES;
end;

procedure clear_mline(s: slice_t; m: mline_t);
begin
  undefine slices[s].mlines[m];
  slices[s].mlines[m].valid := false;
end;

procedure clear_entry(s: slice_t; t: entry_t);
begin
  undefine slices[s].entries[t];
  slices[s].entries[t].phase := E_FREE;
end;

procedure clear_response(s: slice_t; t: entry_t);
begin
  undefine responses[s][t];
  responses[s][t].dbid_resp := false;
  responses[s][t].comp := false;
  responses[s][t].comp_dbid := false;
  responses[s][t].retry_ack := false;
end;

procedure mark_comp(s: slice_t; t: entry_t; err: boolean);
begin
  alias en: slices[s].entries[t] do
    for w: write_t do
      if en.writes[w] then
        ghost[w].comp := true;
        ghost[w].failed := err;
      endif;
    endfor;
    if err then slices[s].failed[en.domain][en.epoch] := true; endif;
  endalias;
end;

function all_done(): boolean;
begin
  for p: port_t do
    if pc[p] != op_count(p) then return false; endif;
  endfor;
  for d: domain_t do
    if fences[d].open then return false; endif;
  endfor;
  for s: slice_t do
    if slices[s].queued != 0 then return false; endif;
    for m: mline_t do
      if slices[s].mlines[m].valid then return false; endif;
    endfor;
    for t: entry_t do
      if slices[s].entries[t].phase != E_FREE then return false; endif;
    endfor;
    if grants_in_flight[s] != 0 | slices[s].grants != 0 then return false; endif;
  endfor;
  for b: buffer_t do
    if buffers[b].busy | data_flits[b].valid then return false; endif;
  endfor;
  return true;
end;

-- epoch tagger

ruleset p: port_t do
  rule "tag write"
    pc[p] < op_count(p) & !op_is_fence(p, pc[p])
  ==>
  var w: write_t;
      l: line_t;
      d: domain_t;
  begin
    w := op_write(p, pc[p]);
    l := write_line(w);
    d := write_domain(w);
    ghost[w].tagged := true;
    ghost[w].epoch := open_epoch[d];
    ghost[w].seq := next_seq;
    next_seq := next_seq + 1;
    for b: byte_t do
      if write_strobe(w, b) then expected[l][b] := w; endif;
    endfor;
    push_item(slice_of(l), false, w, d, open_epoch[d]);
    pc[p] := pc[p] + 1;
  endrule;

  rule "tag fence"
    pc[p] < op_count(p) & op_is_fence(p, pc[p])
  ==>
  var d: domain_t;
  begin
    d := 0;
    assert !fences[d].open "fence model holds one open fence per domain";
    fences[d].open := true;
    fences[d].epoch := open_epoch[d];
    fences[d].failed := false;
    for s: slice_t do
      fences[d].drained[s] := false;
      push_item(s, true, 0, d, open_epoch[d]);
    endfor;
    open_epoch[d] := open_epoch[d] + 1;
    pc[p] := pc[p] + 1;
  endrule;
endruleset;

-- slice: allocation stage

ruleset s: slice_t do
  rule "slice takes marker"
    slices[s].queued > 0 & slices[s].queue[0].fence
  ==>
  begin
    alias it: slices[s].queue[0] do
      slices[s].marker[it.domain][it.epoch] := true;
    endalias;
    pop_item(s);
  endrule;

  rule "slice merges write"
    slices[s].queued > 0 & !slices[s].queue[0].fence
  ==>
  var w: write_t;
      l: line_t;
      d: domain_t;
      e: epoch_t;
      hit: 0..MLINES;
      m: 0..MLINES;
  begin
    w := slices[s].queue[0].write;
    d := slices[s].queue[0].domain;
    e := slices[s].queue[0].epoch;
    l := write_line(w);
    hit := MLINES;
    for i: mline_t do
      alias ml: slices[s].mlines[i] do
        if ml.valid & ml.open & ml.line = l then
          assert hit = MLINES "two open lines for one address";
          hit := i;
        endif;
      endalias;
    endfor;

    if hit != MLINES & slices[s].mlines[hit].domain = d & slices[s].mlines[hit].epoch = e then
      alias ml: slices[s].mlines[hit] do
        for b: byte_t do
          if write_strobe(w, b) then
            ml.data[b] := w;
            ml.strobe[b] := true;
          endif;
        endfor;
        ml.writes[w] := true;
      endalias;
      pop_item(s);
    else
      m := free_mline(s);
      if m = MLINES then
        -- set full: the write stalls and every line of the set is made ready
        for i: mline_t do
          if slices[s].mlines[i].valid & !slices[s].mlines[i].ready then
            slices[s].mlines[i].ready := true;
            slices[s].mlines[i].open := false;
          endif;
        endfor;
      else
        alias ml: slices[s].mlines[m] do
          ml.valid := true;
          ml.open := true;
          ml.ready := false;
          ml.tracked := false;
          ml.line := l;
          ml.domain := d;
          ml.epoch := e;
          for b: byte_t do
            ml.strobe[b] := write_strobe(w, b);
            if write_strobe(w, b) then ml.data[b] := w; else undefine ml.data[b]; endif;
          endfor;
          for v: write_t do ml.writes[v] := (v = w); endfor;
          for i: mline_t do
            ml.after[i] := false;
            alias older: slices[s].mlines[i] do
              if i != m & older.valid & older.line = l then
                older.open := false;
                older.ready := true;
                if !older.tracked then ml.after[i] := true; endif;
              endif;
            endalias;
          endfor;
        endalias;
        slices[s].count[d][e] := slices[s].count[d][e] + 1;
        pop_item(s);
      endif;
    endif;
  endrule;

  -- readiness is left free here (timer, full line, epoch close, stalled write)
  ruleset m: mline_t do
    rule "line becomes ready"
      slices[s].mlines[m].valid & !slices[s].mlines[m].ready
    ==>
    begin
      slices[s].mlines[m].ready := true;
      slices[s].mlines[m].open := false;
    endrule;

    rule "line enters tracker"
      slices[s].mlines[m].valid & slices[s].mlines[m].ready & !slices[s].mlines[m].tracked
      & slices[s].oldest[slices[s].mlines[m].domain] = slices[s].mlines[m].epoch
      & forall i: mline_t do !slices[s].mlines[m].after[i] endforall
      & free_entry(s) != ENTRIES
    ==>
    var t: entry_t;
    begin
      t := free_entry(s);
      alias ml: slices[s].mlines[m] do
        alias en: slices[s].entries[t] do
          en.phase := E_WAIT;
          en.mline := m;
          en.line := ml.line;
          en.domain := ml.domain;
          en.epoch := ml.epoch;
          en.writes := ml.writes;
          en.allow_retry := true;
          en.got_dbid := false;
          en.got_comp := false;
          en.data_sent := false;
          undefine en.dbid;
          for u: entry_t do
            en.older[u] := u != t & slices[s].entries[u].phase != E_FREE;
          endfor;
        endalias;
        ml.tracked := true;
      endalias;
      for i: mline_t do
        if slices[s].mlines[i].valid then slices[s].mlines[i].after[m] := false; endif;
      endfor;
    endrule;
  endruleset;

  -- tracker and CHI port

  ruleset t: entry_t do
    rule "entry sends WriteUnique"
      slices[s].entries[t].phase = E_WAIT
      & forall u: entry_t do
          !(slices[s].entries[t].older[u] & slices[s].entries[u].phase != E_FREE
            & slices[s].entries[u].line = slices[s].entries[t].line)
        endforall
    ==>
    begin
      slices[s].entries[t].phase := E_SENT;
      requests[s][t].valid := true;
      requests[s][t].allow_retry := true;
    endrule;

    rule "entry resends with credit"
      slices[s].entries[t].phase = E_RETRY & slices[s].grants > 0
    ==>
    begin
      slices[s].grants := slices[s].grants - 1;
      slices[s].entries[t].phase := E_SENT;
      slices[s].entries[t].allow_retry := false;
      requests[s][t].valid := true;
      requests[s][t].allow_retry := false;
    endrule;

    rule "slice receives DBIDResp"
      responses[s][t].dbid_resp
    ==>
    begin
      alias en: slices[s].entries[t] do
        if en.phase != E_SENT | en.got_dbid then error "unexpected DBIDResp"; endif;
        en.got_dbid := true;
        en.dbid := responses[s][t].dbid;
      endalias;
      responses[s][t].dbid_resp := false;
      undefine responses[s][t].dbid;
    endrule;

    rule "slice receives Comp"
      responses[s][t].comp
    ==>
    begin
      alias en: slices[s].entries[t] do
        if en.phase != E_SENT | en.got_comp then error "unexpected Comp"; endif;
        en.got_comp := true;
        mark_comp(s, t, responses[s][t].failed);
      endalias;
      responses[s][t].comp := false;
      undefine responses[s][t].failed;
    endrule;

    rule "slice receives CompDBIDResp"
      responses[s][t].comp_dbid
    ==>
    begin
      alias en: slices[s].entries[t] do
        if en.phase != E_SENT | en.got_dbid | en.got_comp then error "unexpected CompDBIDResp"; endif;
        en.got_dbid := true;
        en.got_comp := true;
        en.dbid := responses[s][t].dbid;
        mark_comp(s, t, responses[s][t].failed);
      endalias;
      clear_response(s, t);
    endrule;

    rule "slice receives RetryAck"
      responses[s][t].retry_ack
    ==>
    begin
      alias en: slices[s].entries[t] do
        if en.phase != E_SENT | en.got_dbid | en.got_comp | !en.allow_retry then
          error "unexpected RetryAck";
        endif;
        en.phase := E_RETRY;
      endalias;
      clear_response(s, t);
    endrule;

    rule "entry sends data"
      slices[s].entries[t].phase = E_SENT & slices[s].entries[t].got_dbid & !slices[s].entries[t].data_sent
    ==>
    begin
      alias en: slices[s].entries[t] do
        alias ml: slices[s].mlines[en.mline] do
          alias fl: data_flits[en.dbid] do
            if fl.valid then error "data flit overwrites one in flight"; endif;
            fl.valid := true;
            fl.slice := s;
            fl.data := ml.data;
            fl.strobe := ml.strobe;
            fl.writes := ml.writes;
          endalias;
        endalias;
        clear_mline(s, en.mline);
        en.data_sent := true;
      endalias;
    endrule;

    rule "entry completes"
      slices[s].entries[t].phase = E_SENT & slices[s].entries[t].got_comp & slices[s].entries[t].data_sent
    ==>
    begin
      alias en: slices[s].entries[t] do
        slices[s].count[en.domain][en.epoch] := slices[s].count[en.domain][en.epoch] - 1;
      endalias;
      clear_entry(s, t);
      for u: entry_t do
        if slices[s].entries[u].phase != E_FREE then slices[s].entries[u].older[t] := false; endif;
      endfor;
    endrule;
  endruleset;

  rule "slice receives PCrdGrant"
    grants_in_flight[s] > 0
  ==>
  begin
    grants_in_flight[s] := grants_in_flight[s] - 1;
    slices[s].grants := slices[s].grants + 1;
  endrule;

  -- epoch counters

  ruleset d: domain_t; e: epoch_t do
    rule "slice reports drained"
      slices[s].marker[d][e] & slices[s].count[d][e] = 0
    ==>
    begin
      if !fences[d].open | fences[d].epoch != e | fences[d].drained[s] then
        error "unexpected drain report";
      endif;
      fences[d].drained[s] := true;
      fences[d].failed := fences[d].failed | slices[s].failed[d][e];
      slices[s].marker[d][e] := false;
      slices[s].failed[d][e] := false;
    endrule;
  endruleset;
endruleset;

-- home

ruleset s: slice_t; t: entry_t do
  rule "home retries request"
    requests[s][t].valid & requests[s][t].allow_retry & retries_on(s)
  ==>
  begin
    if slots[s][t].open then error "TxnID reused while open"; endif;
    undefine requests[s][t];
    requests[s][t].valid := false;
    responses[s][t].retry_ack := true;
    grants_in_flight[s] := grants_in_flight[s] + 1;
  endrule;

  ruleset b: buffer_t do
    rule "home accepts request"
      requests[s][t].valid & !buffers[b].busy & !data_flits[b].valid
      & forall c: buffer_t do !(buffers[c].busy & buffers[c].line = slices[s].entries[t].line) endforall
    ==>
    begin
      if slots[s][t].open then error "TxnID reused while open"; endif;
      alias en: slices[s].entries[t] do
        -- release order: every earlier-epoch write of the domain has Comp
        for w: write_t do
          if ghost[w].tagged & write_domain(w) = en.domain & ghost[w].epoch < en.epoch & !ghost[w].comp then
            error "later epoch reached the home before an earlier write had Comp";
          endif;
        endfor;
        buffers[b].busy := true;
        buffers[b].slice := s;
        buffers[b].line := en.line;
      endalias;
      slots[s][t].open := true;
      slots[s][t].need_dbid := true;
      slots[s][t].need_comp := true;
      slots[s][t].dbid := b;
      undefine requests[s][t];
      requests[s][t].valid := false;
    endrule;
  endruleset;

  ruleset err: boolean do
    rule "home sends CompDBIDResp"
      slots[s][t].open & slots[s][t].need_dbid & slots[s][t].need_comp & (!err | errors_on(s))
    ==>
    begin
      responses[s][t].comp_dbid := true;
      responses[s][t].failed := err;
      responses[s][t].dbid := slots[s][t].dbid;
      undefine slots[s][t];
      slots[s][t].open := false;
    endrule;

    rule "home sends Comp"
      slots[s][t].open & slots[s][t].need_comp & (!err | errors_on(s))
    ==>
    begin
      responses[s][t].comp := true;
      responses[s][t].failed := err;
      slots[s][t].need_comp := false;
      if !slots[s][t].need_dbid then
        undefine slots[s][t];
        slots[s][t].open := false;
      endif;
    endrule;
  endruleset;

  rule "home sends DBIDResp"
    slots[s][t].open & slots[s][t].need_dbid
  ==>
  begin
    responses[s][t].dbid_resp := true;
    responses[s][t].dbid := slots[s][t].dbid;
    slots[s][t].need_dbid := false;
    if !slots[s][t].need_comp then
      undefine slots[s][t];
      slots[s][t].open := false;
    endif;
  endrule;
endruleset;

ruleset b: buffer_t do
  rule "home receives data"
    data_flits[b].valid
  ==>
  var low: 0..WRITES;
      high: 0..WRITES;
  begin
    alias fl: data_flits[b] do
      if !buffers[b].busy | buffers[b].slice != fl.slice then error "unexpected data flit"; endif;

      -- same line: every write of this line is later in tagging order than the last one stored
      for w: write_t do
        if fl.writes[w] & ghost[w].seq < last_seq[buffers[b].line] then
          error "write reached memory after a later write of its line";
        endif;
      endfor;
      high := 0;
      for w: write_t do
        if fl.writes[w] & ghost[w].seq + 1 > high then high := ghost[w].seq + 1; endif;
      endfor;
      last_seq[buffers[b].line] := high;

      for i: byte_t do
        if fl.strobe[i] then memory[buffers[b].line][i] := fl.data[i]; endif;
      endfor;
    endalias;
    undefine data_flits[b];
    data_flits[b].valid := false;
    undefine buffers[b];
    buffers[b].busy := false;
  endrule;
endruleset;

-- fence unit

ruleset d: domain_t do
  rule "fence completes"
    fences[d].open & forall s: slice_t do fences[d].drained[s] endforall
  ==>
  var any_error: boolean;
  begin
    any_error := false;
    for w: write_t do
      if ghost[w].tagged & write_domain(w) = d & ghost[w].epoch = fences[d].epoch then
        if !ghost[w].comp then error "fence completed before an earlier write had Comp"; endif;
        if ghost[w].failed then any_error := true; endif;
      endif;
    endfor;
    if any_error != fences[d].failed then error "fence response does not carry the write error"; endif;
    fence_error_seen := fence_error_seen | fences[d].failed;
    for s: slice_t do
      slices[s].oldest[d] := fences[d].epoch + 1;
    endfor;
    undefine fences[d];
    fences[d].open := false;
    fences_done := fences_done + 1;
  endrule;
endruleset;

rule "all writes and fences done"
  all_done()
==>
begin
endrule;

invariant "memory holds the last write of every byte"
  all_done() ->
    forall l: line_t do
      forall i: byte_t do
        (isundefined(expected[l][i]) & isundefined(memory[l][i]))
        | (!isundefined(expected[l][i]) & !isundefined(memory[l][i]) & expected[l][i] = memory[l][i])
      endforall
    endforall;

startstate
begin
  for p: port_t do pc[p] := 0; endfor;
  for d: domain_t do
    open_epoch[d] := 0;
    undefine fences[d];
    fences[d].open := false;
  endfor;
  next_seq := 0;
  fences_done := 0;
  fence_error_seen := false;
  for s: slice_t do
    undefine slices[s].queue;
    slices[s].queued := 0;
    for m: mline_t do clear_mline(s, m); endfor;
    for t: entry_t do
      clear_entry(s, t);
      undefine requests[s][t];
      requests[s][t].valid := false;
      clear_response(s, t);
      undefine slots[s][t];
      slots[s][t].open := false;
    endfor;
    for d: domain_t do
      for e: epoch_t do
        slices[s].count[d][e] := 0;
        slices[s].marker[d][e] := false;
        slices[s].failed[d][e] := false;
      endfor;
      slices[s].oldest[d] := 0;
    endfor;
    slices[s].grants := 0;
    grants_in_flight[s] := 0;
  endfor;
  for b: buffer_t do
    undefine buffers[b];
    buffers[b].busy := false;
    undefine data_flits[b];
    data_flits[b].valid := false;
  endfor;
  for l: line_t do
    undefine memory[l];
    undefine expected[l];
    last_seq[l] := 0;
  endfor;
  for w: write_t do
    undefine ghost[w];
    ghost[w].tagged := false;
    ghost[w].comp := false;
    ghost[w].failed := false;
  endfor;
end;
