package wsb_tb_pkg;

  import wsb_pkg::*;

  localparam int MAX_WRITES = 16384;
  localparam int MAX_SLOTS = 8192;
  localparam int NONE = -1;
  localparam int ERROR_LIMIT = 20;

  // bench time and verdict
  int cycle;
  int errors;
  bit dut_ignore;
  bit trace;
  int described;

  // interconnect model settings
  int chi_mode;
  int chi_dbid_delay;
  int chi_comp_delay;
  int chi_dbid_after_comp;
  bit chi_random_delay;
  int chi_retry_pct;
  bit chi_retry_typed;
  int chi_grant_first;
  int chi_credit_pct;
  bit chi_req_stop;
  bit chi_reset;
  bit chi_err_armed;
  logic [33:0] chi_err_line;
  bit chi_err_lines [logic [33:0]];
  bit chi_retry_armed;
  logic [33:0] chi_retry_line;
  bit chi_retry_grant_first;
  bit chi_hold;
  // Comp alone is held, DBIDResp goes out on time
  bit chi_hold_comp;
  int lines_done;

  // bit group of every SRAM that holds a cell stuck at 0, NONE for none
  int ram_stuck_group = NONE;

  // WriteUniques of one watched line, in the order they reached CHI
  bit watch_on;
  logic [33:0] watch_line;
  logic [63:0] watch_enables [$];
  int watch_request [$];

  // lines and byte enables of the WriteUniques completed while sent_log_on is set
  bit sent_log_on;
  logic [33:0] sent_log_line [$];
  logic [63:0] sent_log_enables [$];

  // lines in the order their first WriteUnique reached CHI
  logic [33:0] request_log [$];

  // lines in the order their RetryAck was given
  logic [33:0] retry_log [$];

  // stream table as the bench wrote it
  bit map_valid [STREAMS];
  int map_domain [STREAMS];

  // write records
  int write_count;
  int w_port [MAX_WRITES];
  int w_id [MAX_WRITES];
  int w_stream [MAX_WRITES];
  logic [39:0] w_addr [MAX_WRITES];
  int w_len [MAX_WRITES];
  int w_size [MAX_WRITES];
  int w_burst [MAX_WRITES];
  bit w_fence [MAX_WRITES];
  logic [31:0] w_beat_strb [MAX_WRITES][4];
  int w_slot [MAX_WRITES];
  int w_seq [MAX_WRITES];
  int w_line_next [MAX_WRITES];
  int w_state [MAX_WRITES];
  bit w_shown [MAX_WRITES];
  bit w_ok [MAX_WRITES];
  int w_domain [MAX_WRITES];
  int w_epoch [MAX_WRITES];
  int w_aw_cycle [MAX_WRITES];
  int w_aw_order [MAX_WRITES];
  int w_beats_done [MAX_WRITES];
  int w_data_delay [MAX_WRITES];
  int w_b_cycle [MAX_WRITES];
  int w_b_next [MAX_WRITES];
  int w_domain_next [MAX_WRITES];
  logic [63:0] w_mask [MAX_WRITES];
  logic [63:0] w_pending [MAX_WRITES];
  int w_done [MAX_WRITES];
  int w_comp [MAX_WRITES];
  bit w_err [MAX_WRITES];
  int w_prior_done [MAX_WRITES];
  int w_fence_latency [MAX_WRITES];

  // lines
  int slot_count;
  int slot_of_line [logic [33:0]];
  logic [33:0] slot_line [MAX_SLOTS];
  int slot_first [MAX_SLOTS];
  int slot_last [MAX_SLOTS];
  int slot_writes [MAX_SLOTS];
  logic [511:0] slot_mem [MAX_SLOTS];
  logic [63:0] slot_mem_valid [MAX_SLOTS];

  // per domain lists
  int domain_epoch [DOMAINS];
  int domain_first [DOMAINS];
  int domain_last [DOMAINS];
  int fence_first [DOMAINS];
  int fence_last [DOMAINS];

  // expected responses per port and id, in AW order
  int b_head [2][1024];
  int b_tail [2][1024];
  int aw_order_next [2];
  int outstanding;

  // accepted writes with bytes not yet seen at the interconnect
  int unsent;

  // results
  int slverr_count;
  bit fence_measure;
  int fence_latency_max;
  int fence_latency_count;

  // The stuck cell is the lowest bit of its group. The wrapper ORs a group's
  // compare bits in a chain that starts there, so a fault anywhere in that
  // chain hides this bit.
  function automatic logic [63:0] stuck_bits(int width);
    if (ram_stuck_group == NONE || 8 * ram_stuck_group >= width) begin
      return '0;
    end
    return 64'h1 << (8 * ram_stuck_group);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (trace) begin
      $display("%0d: %s", cycle, message);
    end
  endfunction

  function automatic void describe_line(int slot);
    if (described >= 3) begin
      return;
    end
    described++;
    $display("  writes to line %h:", slot_line[slot]);
    for (int x = slot_first[slot]; x != NONE; x = w_line_next[x]) begin
      $display("    write %0d seq %0d port %0d id %0d stream %0d state %0d ok %0d domain %0d epoch %0d aw %0d b %0d mask %h pending %h",
               x, w_seq[x], w_port[x], w_id[x], w_stream[x], w_state[x], w_ok[x], w_domain[x], w_epoch[x],
               w_aw_cycle[x], w_b_cycle[x], w_mask[x], w_pending[x]);
    end
  endfunction

  function automatic int slice_of(logic [33:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int k = 0; k < 17; k++) begin
      fold = fold ^ line[2*k +: 2];
    end
    return int'(fold);
  endfunction

  // move a line to a slice without changing its set
  // bit 6 is the low bit of its pair in the fold and bit 5 the high bit
  function automatic logic [33:0] line_in_slice(logic [33:0] line, int slice);
    logic [33:0] moved;
    logic [1:0] change;
    moved = line;
    change = 2'(slice_of(line) ^ slice);
    moved[6] = moved[6] ^ change[0];
    moved[5] = moved[5] ^ change[1];
    return moved;
  endfunction

  // every data byte is the write's sequence number on its line, scrambled per
  // line and byte, so each byte seen at the interconnect names its write.
  function automatic logic [7:0] key_byte(logic [33:0] line, int index);
    logic [31:0] hash;
    hash = line[31:0] ^ {line[33:32], 30'h0};
    hash = hash * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash[7:0] ^ hash[23:16];
  endfunction

  function automatic void model_init();
    write_count = 0;
    slot_count = 0;
    errors = 0;
    described = 0;
    outstanding = 0;
    unsent = 0;
    slverr_count = 0;
    lines_done = 0;
    fence_measure = 1'b0;
    fence_latency_max = 0;
    fence_latency_count = 0;
    chi_mode = 0;
    chi_dbid_delay = 16;
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    chi_dbid_after_comp = 0;
    chi_credit_pct = 100;
    chi_req_stop = 1'b0;
    chi_retry_typed = 1'b0;
    chi_retry_armed = 1'b0;
    chi_hold = 1'b0;
    chi_hold_comp = 1'b0;
    chi_err_lines.delete();
    watch_on = 1'b0;
    watch_enables.delete();
    watch_request.delete();
    sent_log_on = 1'b0;
    sent_log_line.delete();
    sent_log_enables.delete();
    for (int port = 0; port < 2; port++) begin
      aw_order_next[port] = 0;
      for (int id = 0; id < 1024; id++) begin
        b_head[port][id] = NONE;
        b_tail[port][id] = NONE;
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      domain_epoch[d] = 0;
      domain_first[d] = NONE;
      domain_last[d] = NONE;
      fence_first[d] = NONE;
      fence_last[d] = NONE;
    end
    for (int s = 0; s < STREAMS; s++) begin
      map_valid[s] = 1'b0;
      map_domain[s] = 0;
    end
  endfunction

  function automatic int slot_get(logic [33:0] line);
    int slot;
    if (slot_of_line.exists(line)) begin
      return slot_of_line[line];
    end
    slot = slot_count;
    slot_count++;
    slot_of_line[line] = slot;
    slot_line[slot] = line;
    slot_first[slot] = NONE;
    slot_last[slot] = NONE;
    slot_writes[slot] = 0;
    slot_mem[slot] = '0;
    slot_mem_valid[slot] = '0;
    return slot;
  endfunction

  function automatic int beats_of(int w);
    return w_len[w] + 1;
  endfunction

  function automatic int half_of(int w, int beat);
    if (w_len[w] == 0) begin
      return int'(w_addr[w][5]);
    end
    return beat & 1;
  endfunction

  function automatic int new_write(int port, int id, int stream, logic [39:0] addr, int len, int size,
                                   int burst, bit fence, logic [31:0] strb0, logic [31:0] strb1);
    int w;
    int slot;
    w = write_count;
    if (w >= MAX_WRITES) begin
      fail("bench write table is full");
      $finish;
    end
    write_count++;
    w_port[w] = port;
    w_id[w] = id;
    w_stream[w] = stream;
    w_addr[w] = addr;
    w_len[w] = len;
    w_size[w] = size;
    w_burst[w] = burst;
    w_fence[w] = fence;
    for (int beat = 0; beat < 4; beat++) begin
      w_beat_strb[w][beat] = beat[0] ? strb1 : strb0;
    end
    w_state[w] = 0;
    w_shown[w] = 1'b0;
    w_ok[w] = 1'b0;
    w_beats_done[w] = 0;
    w_data_delay[w] = 0;
    w_b_cycle[w] = NONE;
    w_done[w] = NONE;
    w_comp[w] = NONE;
    w_err[w] = 1'b0;
    w_prior_done[w] = NONE;
    w_fence_latency[w] = NONE;
    w_mask[w] = '0;
    w_pending[w] = '0;
    w_slot[w] = NONE;
    w_seq[w] = 0;
    if (!fence) begin
      slot = slot_get(addr[39:6]);
      if (slot_writes[slot] >= 255) begin
        fail("bench wrote more than 255 times to one line");
      end
      slot_writes[slot]++;
      w_slot[w] = slot;
      w_seq[w] = slot_writes[slot];
      w_line_next[w] = NONE;
      if (slot_last[slot] == NONE) begin
        slot_first[slot] = w;
      end else begin
        w_line_next[slot_last[slot]] = w;
      end
      slot_last[slot] = w;
    end
    return w;
  endfunction

  function automatic logic [31:0] beat_strb(int w, int beat);
    return w_beat_strb[w][beat];
  endfunction

  // bytes without a strobe carry sequence number 0, which names no write.
  function automatic logic [255:0] beat_data(int w, int beat);
    logic [255:0] data;
    logic [33:0] line;
    int half;
    data = '0;
    if (w_fence[w]) begin
      return data;
    end
    line = w_addr[w][39:6];
    half = half_of(w, beat);
    for (int k = 0; k < 32; k++) begin
      if (w_beat_strb[w][beat][k]) begin
        data[8*k +: 8] = 8'(w_seq[w]) ^ key_byte(line, 32 * half + k);
      end else begin
        data[8*k +: 8] = key_byte(line, 32 * half + k);
      end
    end
    return data;
  endfunction

  function automatic bit must_before(int first, int second);
    if (w_state[first] == 0 || w_state[first] == 3 || w_state[second] == 0 || w_state[second] == 3) begin
      return 1'b0;
    end
    if (w_port[first] == w_port[second]) begin
      return w_aw_order[first] < w_aw_order[second];
    end
    return w_state[first] == 2 && w_b_cycle[first] <= w_aw_cycle[second];
  endfunction

  function automatic void aw_accepted(int w, int at);
    bit form_ok;
    int port;
    int domain;
    port = w_port[w];
    w_state[w] = 1;
    w_aw_cycle[w] = at;
    w_aw_order[w] = aw_order_next[port];
    aw_order_next[port]++;
    if (w_fence[w]) begin
      form_ok = w_len[w] == 0 && w_beat_strb[w][0] == '0;
    end else begin
      form_ok = w_size[w] == 5 && w_len[w] <= 1;
      form_ok = form_ok && (w_burst[w] == 1 || (w_burst[w] == 0 && w_len[w] == 0));
      form_ok = form_ok && !(w_len[w] == 1 && w_addr[w][5]);
    end
    w_ok[w] = form_ok && map_valid[w_stream[w]];
    domain = map_domain[w_stream[w]];
    w_domain[w] = domain;
    w_domain_next[w] = NONE;
    if (w_ok[w] && w_fence[w]) begin
      w_epoch[w] = domain_epoch[domain];
      domain_epoch[domain]++;
      if (fence_last[domain] == NONE) begin
        fence_first[domain] = w;
      end else begin
        w_domain_next[fence_last[domain]] = w;
      end
      fence_last[domain] = w;
    end else if (w_ok[w]) begin
      w_epoch[w] = domain_epoch[domain];
      for (int beat = 0; beat <= w_len[w]; beat++) begin
        w_mask[w][32 * half_of(w, beat) +: 32] = w_beat_strb[w][beat];
      end
      w_pending[w] = w_mask[w];
      if (w_mask[w] == '0) begin
        w_done[w] = at;
        w_comp[w] = at;
      end else begin
        unsent++;
      end
      if (domain_last[domain] == NONE) begin
        domain_first[domain] = w;
      end else begin
        w_domain_next[domain_last[domain]] = w;
      end
      domain_last[domain] = w;
    end

    // expected response
    w_b_next[w] = NONE;
    if (b_tail[port][w_id[w]] == NONE) begin
      b_head[port][w_id[w]] = w;
    end else begin
      w_b_next[b_tail[port][w_id[w]]] = w;
    end
    b_tail[port][w_id[w]] = w;
    outstanding++;
  endfunction

  function automatic void w_beat_done(int w, int beat, int at);
    if (w_beats_done[w] != beat) begin
      fail($sformatf("bench beat order broken on write %0d", w));
    end
    w_beats_done[w]++;
  endfunction

  function automatic bit fence_error(int fence);
    int domain;
    domain = w_domain[fence];
    for (int w = domain_first[domain]; w != NONE; w = w_domain_next[w]) begin
      if (w_ok[w] && w_err[w] && w_epoch[w] == w_epoch[fence]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // latest completion of the writes ordered before a fence, NONE while one is open
  function automatic int prior_done(int fence);
    int latest;
    int domain;
    if (w_prior_done[fence] != NONE) begin
      return w_prior_done[fence];
    end
    latest = 0;
    domain = w_domain[fence];
    for (int w = domain_first[domain]; w != NONE; w = w_domain_next[w]) begin
      if (w_ok[w] && must_before(w, fence)) begin
        if (w_done[w] == NONE) begin
          return NONE;
        end
        if (w_done[w] > latest) begin
          latest = w_done[w];
        end
      end
    end
    w_prior_done[fence] = latest;
    return latest;
  endfunction

  // A write completes when its Comp has arrived and both of its data flits
  // have been sent, whichever is later, in every response order.
  function automatic void fence_check(int fence, int first_seen);
    int domain;
    int latest_done;
    int latency;
    domain = w_domain[fence];
    latest_done = NONE;
    for (int w = domain_first[domain]; w != NONE; w = w_domain_next[w]) begin
      if (w_ok[w] && must_before(w, fence)) begin
        if (w_done[w] == NONE || w_done[w] >= first_seen) begin
          fail($sformatf("fence %0d (port %0d id %0d domain %0d) answered before write %0d completed on CHI",
                         fence, w_port[fence], w_id[fence], domain, w));
          return;
        end
        if (w_done[w] > latest_done) begin
          latest_done = w_done[w];
        end
      end
    end
    if (latest_done != NONE && latest_done > w_aw_cycle[fence]) begin
      latency = first_seen - latest_done;
      w_fence_latency[fence] = latency;
      if (fence_measure) begin
        fence_latency_count++;
        if (latency > fence_latency_max) begin
          fence_latency_max = latency;
        end
      end
    end
  endfunction

  function automatic void b_received(int port, int id, logic [1:0] resp, int at, int first_seen);
    int w;
    logic [1:0] expected;
    w = b_head[port][id];
    if (w == NONE) begin
      fail($sformatf("port %0d returned B for id %0d with no write outstanding", port, id));
      return;
    end
    b_head[port][id] = w_b_next[w];
    if (b_head[port][id] == NONE) begin
      b_tail[port][id] = NONE;
    end
    outstanding--;
    w_state[w] = 2;
    w_b_cycle[w] = at;
    if (w_beats_done[w] != beats_of(w)) begin
      fail($sformatf("port %0d answered write %0d before all of its beats", port, w));
    end
    if (!w_ok[w]) begin
      expected = RESP_SLVERR;
    end else if (w_fence[w] && fence_error(w)) begin
      expected = RESP_SLVERR;
    end else begin
      expected = RESP_OKAY;
    end
    if (resp != expected) begin
      fail($sformatf("port %0d id %0d write %0d (%s) answered %0d, expected %0d", port, id, w,
                     w_fence[w] ? "fence" : "write", resp, expected));
    end
    if (resp == RESP_SLVERR) begin
      slverr_count++;
    end
    if (w_fence[w] && w_ok[w]) begin
      fence_check(w, first_seen);
    end
  endfunction

  function automatic void byte_done(int w, int index, int comp_at, int at);
    w_pending[w][index] = 1'b0;
    if (w_pending[w] == '0 && w_done[w] == NONE) begin
      w_done[w] = at;
      w_comp[w] = comp_at;
      unsent--;
    end
  endfunction

  function automatic void release_check(int w, int request_at);
    int done_at;
    int domain;
    domain = w_domain[w];
    for (int fence = fence_first[domain]; fence != NONE; fence = w_domain_next[fence]) begin
      if (w_ok[fence] && must_before(fence, w)) begin
        done_at = prior_done(fence);
        if (done_at == NONE || done_at >= request_at) begin
          fail($sformatf("write %0d of domain %0d reached CHI at %0d before the writes ahead of fence %0d completed",
                         w, domain, request_at, fence));
          return;
        end
      end
    end
  endfunction

  function automatic bit listed(int items [$], int item);
    foreach (items[k]) begin
      if (items[k] == item) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void chi_complete(int slice, logic [33:0] line, logic [63:0] enables, logic [511:0] data,
                                       bit full, int request_at, int comp_at, int at, bit resp_err);
    int slot;
    int seq;
    int w;
    logic [7:0] value;
    int included [$];
    lines_done++;
    if (slice_of(line) != slice) begin
      fail($sformatf("line %h reached slice %0d, hash gives %0d", line, slice, slice_of(line)));
    end
    if (full != (enables == '1)) begin
      fail($sformatf("line %h sent as %s with byte enables %h", line, full ? "full" : "partial", enables));
    end
    if (enables == '0) begin
      fail($sformatf("line %h sent with no byte enabled", line));
    end
    if (!slot_of_line.exists(line)) begin
      fail($sformatf("line %h was never written", line));
      return;
    end
    slot = slot_of_line[line];
    for (int index = 0; index < 64; index++) begin
      if (enables[index]) begin
        value = data[8*index +: 8];
        seq = int'(value ^ key_byte(line, index));
        w = NONE;
        for (int x = slot_first[slot]; x != NONE; x = w_line_next[x]) begin
          if (w_seq[x] == seq) begin
            w = x;
          end
        end
        if (w == NONE || !w_ok[w] || !w_mask[w][index]) begin
          fail($sformatf("byte %0d of line %h (value %h, sequence %0d) belongs to no accepted write", index, line,
                         value, seq));
          describe_line(slot);
          continue;
        end
        slot_mem[slot][8*index +: 8] = value;
        slot_mem_valid[slot][index] = 1'b1;
        if (w_pending[w][index]) begin
          byte_done(w, index, comp_at, at);
        end
        // writes that may have been tagged before w count as merged under it.
        // between the ports the order is free, so this is lenient there.
        for (int y = slot_first[slot]; y != NONE; y = w_line_next[y]) begin
          if (y != w && w_ok[y] && w_pending[y][index] && !must_before(w, y)) begin
            byte_done(y, index, comp_at, at);
          end
        end
        if (resp_err) begin
          w_err[w] = 1'b1;
        end
        if (!listed(included, w)) begin
          included.push_back(w);
        end
      end
    end
    foreach (included[k]) begin
      release_check(included[k], request_at);
    end
  endfunction

  // after a core reset without the quiesce sequence the interconnect model is
  // reset too, so every earlier write is history and its bytes are dropped.
  function automatic void core_reset_model(bit lose);
    for (int w = 0; w < write_count; w++) begin
      if (lose) begin
        w_ok[w] = 1'b0;
      end
      if (lose && (w_state[w] == 0 || w_state[w] == 1)) begin
        w_state[w] = 3;
      end
    end
    if (lose) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        slot_mem_valid[slot] = '0;
      end
    end
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 1024; id++) begin
        b_head[port][id] = NONE;
        b_tail[port][id] = NONE;
      end
    end
    outstanding = 0;
    unsent = 0;
    for (int w = 0; w < write_count; w++) begin
      if (w_ok[w] && !w_fence[w] && w_done[w] == NONE) begin
        unsent++;
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      domain_epoch[d] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      map_valid[s] = 1'b0;
    end
  endfunction

  function automatic void final_check();
    int reported;
    bit covered;
    bit matched;
    bit newest;
    logic [7:0] value;
    reported = 0;
    for (int w = 0; w < write_count; w++) begin
      if (w_state[w] == 1 && reported < 5) begin
        fail($sformatf("write %0d (port %0d id %0d) never answered", w, w_port[w], w_id[w]));
        reported++;
      end
      if (w_state[w] != 3 && w_ok[w] && !w_fence[w] && w_done[w] == NONE && reported < 5) begin
        fail($sformatf("write %0d to line %h never completed on CHI", w, w_addr[w][39:6]));
        reported++;
      end
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      for (int index = 0; index < 64; index++) begin
        covered = 1'b0;
        matched = 1'b0;
        for (int x = slot_first[slot]; x != NONE; x = w_line_next[x]) begin
          if (w_ok[x] && w_mask[x][index]) begin
            covered = 1'b1;
            newest = 1'b1;
            for (int y = slot_first[slot]; y != NONE; y = w_line_next[y]) begin
              if (y != x && w_ok[y] && w_mask[y][index] && must_before(x, y)) begin
                newest = 1'b0;
              end
            end
            value = 8'(w_seq[x]) ^ key_byte(slot_line[slot], index);
            if (newest && slot_mem_valid[slot][index] && slot_mem[slot][8*index +: 8] == value) begin
              matched = 1'b1;
            end
          end
        end
        if (covered && !matched && reported < 10) begin
          fail($sformatf("memory byte %0d of line %h holds %h, not the last write to it", index,
                         slot_line[slot], slot_mem[slot][8*index +: 8]));
          reported++;
        end
      end
    end
  endfunction

endpackage
