module wsb_merge_tags
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // request queue head
  input  logic head_valid,
  input  logic head_fence,
  input  logic [LINE_BITS-1:0] head_line,
  input  logic head_half,
  input  logic head_beats,
  input  logic [DOMAIN_BITS-1:0] head_domain,
  input  logic [EPOCH_BITS-1:0] head_epoch,
  output logic head_pop,

  // epoch broadcasts
  input  logic closed_valid,
  input  logic [DOMAIN_BITS-1:0] closed_domain,
  input  logic [EPOCH_BITS-1:0] closed_epoch,
  input  logic completed_valid,
  input  logic [DOMAIN_BITS-1:0] completed_domain,
  input  logic [EPOCH_BITS-1:0] completed_epoch,
  input  logic [9:0] hold_cycles,

  // data operations
  output logic op_valid,
  output logic op_first,
  output logic [LINE_INDEX_BITS-1:0] op_index,
  output logic op_half,
  output logic op_beats,
  input  logic op_ready,
  input  logic [LINES-1:0] line_busy,
  input  logic full_valid,
  input  logic [LINE_INDEX_BITS-1:0] full_index,
  input  logic free_valid,
  input  logic [LINE_INDEX_BITS-1:0] free_index,

  // tracker allocation and epoch events
  output logic alloc_valid,
  input  logic alloc_ready,
  output logic [LINE_BITS-1:0] alloc_line,
  output logic [LINE_INDEX_BITS-1:0] alloc_index,
  output logic [DOMAIN_BITS-1:0] alloc_domain,
  output logic [EPOCH_BITS-1:0] alloc_epoch,
  output logic alloc_full,
  output logic count_valid,
  output logic [DOMAIN_BITS-1:0] count_domain,
  output logic [EPOCH_BITS-1:0] count_epoch,
  output logic marker_valid,
  output logic [DOMAIN_BITS-1:0] marker_domain,
  output logic [EPOCH_BITS-1:0] marker_epoch,

  // memory test
  input  logic [WAYS-1:0] bist_en,
  input  bist_cmd_t bist [WAYS],
  output logic [WAYS-1:0] bist_fail,

  output logic idle
);

  localparam int TAG_WORD_BITS = 46;
  localparam int TIMER_BITS = 10;
  localparam int OVERFLOW_ENTRIES = 16;
  localparam int SLOT_BITS = $clog2(OVERFLOW_ENTRIES);
  localparam int GROUP = 8;
  localparam int GROUPS = LINES / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP);

  function automatic logic [WAY_BITS-1:0] way_of(logic [WAYS-1:0] onehot);
    way_of = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        way_of = WAY_BITS'(w);
      end
    end
  endfunction

  // reads on even cycles, writes and tracker lookups on odd cycles
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // per-line state
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_open;
  logic [LINES-1:0] line_ready;
  logic [LINES-1:0] line_held;
  logic [LINES-1:0] line_asked;
  logic [LINES-1:0] line_full;
  logic [DOMAIN_BITS-1:0] line_domain [LINES];
  logic [EPOCH_BITS-1:0] line_epoch [LINES];
  logic [WAYS-1:0] line_after [LINES];
  logic [TIMER_BITS-1:0] line_timer [LINES];

  // age order per set, one bit per pair of ways in the order 01 02 03 12 13 23, set when the
  // lower way holds the older line
  logic [5:0] set_age [SETS];

  // per-domain epochs
  logic [EPOCH_BITS-1:0] open_epoch [DOMAINS];
  logic [EPOCH_BITS-1:0] oldest_epoch [DOMAINS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DOMAINS; d++) begin
        open_epoch[d] <= '0;
        oldest_epoch[d] <= '0;
      end
    end else begin
      if (closed_valid) begin
        open_epoch[closed_domain] <= closed_epoch + 1'b1;
      end
      if (completed_valid) begin
        oldest_epoch[completed_domain] <= completed_epoch + 1'b1;
      end
    end
  end

  // tag pipeline registers
  logic s1_valid;
  logic s1_fence;
  logic [LINE_BITS-1:0] s1_line;
  logic s1_half;
  logic s1_beats;
  logic [DOMAIN_BITS-1:0] s1_domain;
  logic [EPOCH_BITS-1:0] s1_epoch;
  logic s2_valid;
  logic s2_fence;
  logic [LINE_BITS-1:0] s2_line;
  logic s2_half;
  logic s2_beats;
  logic [DOMAIN_BITS-1:0] s2_domain;
  logic [EPOCH_BITS-1:0] s2_epoch;
  logic [WAYS-1:0] s2_address_match;
  logic [WAYS-1:0] s2_owner_match;
  logic [OVERFLOW_ENTRIES-1:0] s2_overflow_wait;

  // overflow lines
  logic [OVERFLOW_ENTRIES-1:0] overflow_valid;
  logic [LINE_BITS-1:0] overflow_line [OVERFLOW_ENTRIES];
  logic [LINE_INDEX_BITS-1:0] overflow_index [OVERFLOW_ENTRIES];
  logic [OVERFLOW_ENTRIES-1:0] overflow_leaving;
  logic [SLOT_BITS-1:0] overflow_slot;
  logic spare_valid;
  logic [LINE_INDEX_BITS-1:0] spare_index;

  // pending tag write
  logic write_valid;
  logic [WAY_BITS-1:0] write_way;
  logic [SET_BITS-1:0] write_set;
  logic [TAG_WORD_BITS-1:0] write_word;

  // tracker lookup
  logic look_valid;
  logic [LINE_INDEX_BITS-1:0] look_index;
  logic look_read;

  // tag memories
  logic [TAG_WORD_BITS-1:0] tag_rdata [WAYS];
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] tag_we;
  logic [SET_BITS-1:0] tag_addr [WAYS];

  assign look_read = look_valid && phase && !(write_valid && (write_way == look_index[LINE_INDEX_BITS-1:SET_BITS]));

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic write_here;
    logic lookup_here;

    assign write_here = write_valid && (write_way == WAY_BITS'(w));
    assign lookup_here = look_read && (look_index[LINE_INDEX_BITS-1:SET_BITS] == WAY_BITS'(w));
    assign tag_ce[w] = phase ? (write_here || lookup_here) : head_valid;
    assign tag_we[w] = phase && write_here;
    assign tag_addr[w] = !phase ? head_line[SET_BITS-1:0] : (write_here ? write_set : look_index[SET_BITS-1:0]);

    wsb_sram #(
      .DEPTH(SETS),
      .WIDTH(TAG_WORD_BITS)
    ) u_tag (
      .clk(clk),
      .ce(tag_ce[w]),
      .we(tag_we[w]),
      .addr(tag_addr[w]),
      .wdata(write_word),
      .rdata(tag_rdata[w]),
      .bist_en(bist_en[w]),
      .bist(bist[w]),
      .bist_fail(bist_fail[w])
    );
  end

  // stage 2 decision
  logic [SET_BITS-1:0] s2_set;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_open;
  logic [WAYS-1:0] way_ready;
  logic [WAYS-1:0] way_asked;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_mergeable;
  logic [WAYS-1:0] way_oldest;
  logic [WAYS-1:0] way_waiting;
  logic [5:0] age;
  logic merge_any;
  logic free_any;
  logic overflow_wait;
  logic overflow_ok;
  logic use_spare;
  logic [WAY_BITS-1:0] merge_way;
  logic [WAY_BITS-1:0] free_way;
  logic decide;
  logic do_merge;
  logic do_alloc;
  logic do_marker;
  logic set_stall;
  logic s2_done;
  logic new_ready;
  logic new_held;
  logic [LINE_INDEX_BITS-1:0] new_index;
  logic [LINES-1:0] taken;

  assign s2_set = s2_line[SET_BITS-1:0];
  assign age = set_age[s2_set];

  for (genvar w = 0; w < WAYS; w++) begin : g_way_state
    assign way_valid[w] = line_valid[w*SETS + int'(s2_set)];
    assign way_open[w] = line_open[w*SETS + int'(s2_set)];
    assign way_ready[w] = line_ready[w*SETS + int'(s2_set)];
    assign way_asked[w] = line_asked[w*SETS + int'(s2_set)];
  end

  logic [WAYS-1:0] leaving_set;
  logic [WAYS-1:0] guarded_set;
  logic head_closing;
  logic [LINE_INDEX_BITS-1:0] queue_head_index;
  logic [LINES-1:0] eligible;
  logic queue_open;
  logic fetch_valid;
  logic [LINE_INDEX_BITS-1:0] fetch_index;

  // A line on its way into the queue ahead of the tracker takes no merge, because the queue holds
  // only lines with no write in flight. That covers a line the lookup may pick in this or the
  // next cycle, one being looked up or fetched, and the queue head once the tracker has an entry
  // for it. A merge into any other line of the queue takes that line out of the queue again.
  for (genvar w = 0; w < WAYS; w++) begin : g_way_leaving
    localparam logic [WAY_BITS-1:0] WAY = WAY_BITS'(w);

    assign leaving_set[w] = taken[w*SETS + int'(s2_set)];
    assign guarded_set[w] = leaving_set[w]
                            || (eligible[w*SETS + int'(s2_set)] && queue_open)
                            || (fetch_valid && (fetch_index == {WAY, s2_set}))
                            || (head_closing && (queue_head_index == {WAY, s2_set}));
  end

  assign way_hit = s2_address_match & way_valid;
  assign way_mergeable = way_hit & way_open & ~guarded_set & s2_owner_match;
  assign way_waiting = way_hit & ~way_asked & ~leaving_set;
  assign merge_any = |way_mergeable;
  assign free_any = !(&way_valid);

  // A write whose set is full of ready lines takes a free line of another set, unless an older line
  // of its address still waits for the tracker. A set that still has an open line stalls the write
  // and readies its oldest line as before. An overflow line is closed from the start, and its line
  // address stays in the overflow table until the line is taken for the tracker, which holds back
  // later writes of that address.
  assign overflow_wait = |s2_overflow_wait;
  assign overflow_ok = spare_valid && !(&overflow_valid) && (&way_ready) && (way_waiting == '0);
  assign use_spare = !free_any && overflow_ok;

  always_comb begin
    merge_way = '0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_mergeable[w]) begin
        merge_way = WAY_BITS'(w);
      end
      if (!way_valid[w]) begin
        free_way = WAY_BITS'(w);
      end
    end
  end

  assign way_oldest[0] = age[0] && age[1] && age[2];
  assign way_oldest[1] = !age[0] && age[3] && age[4];
  assign way_oldest[2] = !age[1] && !age[3] && age[5];
  assign way_oldest[3] = !age[2] && !age[4] && !age[5];

  assign decide = s2_valid && !phase;
  assign do_marker = decide && s2_fence;
  assign do_merge = decide && !s2_fence && !overflow_wait && merge_any && op_ready;
  assign do_alloc = decide && !s2_fence && !overflow_wait && !merge_any && (free_any || overflow_ok) && op_ready;
  assign set_stall = decide && !s2_fence && !overflow_wait && !merge_any && !free_any && !overflow_ok;
  assign s2_done = do_marker || do_merge || do_alloc;
  assign new_index = use_spare ? spare_index : {free_way, s2_set};

  // a line of an epoch that is already closed, or closing in this cycle, is ready at once
  assign new_ready = (s2_epoch != open_epoch[s2_domain])
                     || (closed_valid && (closed_domain == s2_domain) && (closed_epoch == s2_epoch));
  assign new_held = (s2_epoch != oldest_epoch[s2_domain])
                    && !(completed_valid && (completed_domain == s2_domain) && ((completed_epoch + 1'b1) == s2_epoch));

  // The checks below start once reset has acted: from a random start the
  // state before the first reset means nothing. The flag has no function
  // and synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // only the youngest line of an address is open, and a request in the compare stage never
  // waits behind a held one, so the bypass of the write in flight covers every tag write
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!decide || ((way_mergeable & (way_mergeable - 1'b1)) == '0));
      assert (!(phase && s1_valid && s2_valid));
    end
  end

  // stage 0 read and stage 1 compare
  assign head_pop = !phase && head_valid && (!s2_valid || s2_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (!phase) begin
        s1_valid <= head_pop;
        if (s2_done) begin
          s2_valid <= 1'b0;
        end
      end else begin
        s1_valid <= 1'b0;
        if (s1_valid) begin
          s2_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      s1_fence <= head_fence;
      s1_line <= head_line;
      s1_half <= head_half;
      s1_beats <= head_beats;
      s1_domain <= head_domain;
      s1_epoch <= head_epoch;
    end
  end

  // compare, with the tag write of this cycle taking the place of the stale word
  logic [WAYS-1:0] address_match;
  logic [WAYS-1:0] owner_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic bypass;
    logic [40:0] word;

    // the home set in bits 40:36 keeps an overflow line from matching in the set it sits in
    assign bypass = write_valid && (write_way == WAY_BITS'(w)) && (write_set == s1_line[SET_BITS-1:0]);
    assign word = bypass ? write_word[40:0] : tag_rdata[w][40:0];
    assign address_match[w] = (word[40:7] == {s1_line[SET_BITS-1:0], s1_line[LINE_BITS-1:SET_BITS]});
    assign owner_match[w] = (word[6:0] == {s1_domain, s1_epoch});
  end

  always_ff @(posedge clk) begin
    if (phase && s1_valid) begin
      s2_fence <= s1_fence;
      s2_line <= s1_line;
      s2_half <= s1_half;
      s2_beats <= s1_beats;
      s2_domain <= s1_domain;
      s2_epoch <= s1_epoch;
      s2_address_match <= address_match;
      s2_owner_match <= owner_match;
    end
  end

  // overflow table compare, with the entry written in this cycle taken from the decision stage
  logic [OVERFLOW_ENTRIES-1:0] overflow_match;
  logic apply_overflow;
  logic [SLOT_BITS-1:0] apply_slot;

  for (genvar k = 0; k < OVERFLOW_ENTRIES; k++) begin : g_overflow_match
    assign overflow_match[k] = (overflow_valid[k] && !overflow_leaving[k] && (overflow_line[k] == s1_line))
                               || (apply_overflow && (apply_slot == SLOT_BITS'(k)) && (s2_line == s1_line));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_overflow_wait <= '0;
    end else if (phase && s1_valid) begin
      s2_overflow_wait <= overflow_match;
    end else begin
      s2_overflow_wait <= s2_overflow_wait & ~overflow_leaving;
    end
  end

  // tag write, data operation and epoch events
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      op_valid <= 1'b0;
      count_valid <= 1'b0;
      marker_valid <= 1'b0;
    end else begin
      write_valid <= do_alloc;
      op_valid <= do_merge || do_alloc;
      count_valid <= do_alloc;
      marker_valid <= do_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (do_alloc) begin
      write_way <= new_index[LINE_INDEX_BITS-1:SET_BITS];
      write_set <= new_index[SET_BITS-1:0];
      write_word <= {5'b0, s2_line[SET_BITS-1:0], s2_line[LINE_BITS-1:SET_BITS], s2_domain, s2_epoch};
    end
    if (decide) begin
      op_first <= !merge_any;
      op_index <= merge_any ? {merge_way, s2_set} : new_index;
      op_half <= s2_half;
      op_beats <= s2_beats;
      count_domain <= s2_domain;
      count_epoch <= s2_epoch;
      marker_domain <= s2_domain;
      marker_epoch <= s2_epoch;
    end
  end

  // the decision is registered and applied to the line state in the odd cycle that follows,
  // which keeps its fanout to every line off the decision path
  logic apply_alloc;
  logic apply_stall;
  logic [SET_BITS-1:0] apply_set;
  logic [SET_BITS-1:0] apply_home;
  logic [WAY_BITS-1:0] apply_way;
  logic [WAYS-1:0] apply_hit;
  logic [WAYS-1:0] apply_oldest;
  logic [WAYS-1:0] apply_after;
  logic [5:0] apply_age;
  logic apply_ready;
  logic apply_held;
  logic [DOMAIN_BITS-1:0] apply_domain;
  logic [EPOCH_BITS-1:0] apply_epoch;
  logic alloc_ready_now;
  logic alloc_held_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_alloc <= 1'b0;
      apply_stall <= 1'b0;
      apply_overflow <= 1'b0;
    end else begin
      apply_alloc <= do_alloc;
      apply_stall <= set_stall;
      apply_overflow <= do_alloc && use_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      apply_set <= new_index[SET_BITS-1:0];
      apply_way <= new_index[LINE_INDEX_BITS-1:SET_BITS];
      apply_home <= s2_set;
      apply_hit <= way_hit;
      apply_oldest <= way_oldest;
      apply_after <= way_waiting;
      apply_ready <= new_ready || use_spare;
      apply_slot <= overflow_slot;
      apply_held <= new_held;
      apply_domain <= s2_domain;
      apply_epoch <= s2_epoch;
    end
  end

  // broadcasts that arrive while the decision is being applied
  assign alloc_ready_now = apply_ready
                           || (closed_valid && (closed_domain == apply_domain) && (closed_epoch == apply_epoch));
  assign alloc_held_now = apply_held
                          && !(completed_valid && (completed_domain == apply_domain) && ((completed_epoch + 1'b1) == apply_epoch));

  // age update, the new line becomes the youngest of its set; the age is read here and not at the
  // decision because an overflow line joins a set other than the one looked up
  assign apply_age = set_age[apply_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        set_age[s] <= '0;
      end
    end else if (apply_alloc) begin
      case (apply_way)
        2'd0: set_age[apply_set] <= {apply_age[5], apply_age[4], apply_age[3], 3'b000};
        2'd1: set_age[apply_set] <= {apply_age[5], 2'b00, apply_age[2:1], 1'b1};
        2'd2: set_age[apply_set] <= {1'b0, apply_age[4], 1'b1, apply_age[2], 1'b1, apply_age[0]};
        default: set_age[apply_set] <= {1'b1, 1'b1, apply_age[3], 1'b1, apply_age[1:0]};
      endcase
    end
  end

  // per-line state
  logic [LINES-1:0] eligible_next;
  logic queue_return;
  logic queue_pop;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    localparam int WAY = i / SETS;
    localparam int SET = i % SETS;
    logic this_set;
    logic allocated;
    logic closed_by_newer;
    logic needed;
    logic epoch_closed;
    logic epoch_released;
    logic timer_expired;
    logic made_full;
    logic freed;
    logic closing;
    logic draining;
    logic returned;
    logic [WAYS-1:0] leaving;

    // An overflow line sits outside its home set, so the older lines of its address are found in
    // the home set that the decision looked up.
    assign this_set = (apply_set == SET_BITS'(SET));
    assign allocated = apply_alloc && this_set && (apply_way == WAY_BITS'(WAY));
    assign closed_by_newer = apply_alloc && (apply_home == SET_BITS'(SET)) && apply_hit[WAY];
    assign needed = apply_stall && this_set && apply_oldest[WAY];
    assign epoch_closed = closed_valid && (closed_domain == line_domain[i]) && (closed_epoch == line_epoch[i]);
    assign epoch_released = completed_valid && (completed_domain == line_domain[i])
                            && ((completed_epoch + 1'b1) == line_epoch[i]);
    assign timer_expired = (hold_cycles != '0) && (line_timer[i] >= hold_cycles);
    assign made_full = full_valid && (full_index == LINE_INDEX_BITS'(i));
    assign freed = free_valid && (free_index == LINE_INDEX_BITS'(i));
    assign closing = queue_pop && (queue_head_index == LINE_INDEX_BITS'(i));
    assign returned = queue_return && (op_index == LINE_INDEX_BITS'(i));

    // A ready line with a write in flight is not looked up, so it closes once the tracker has a
    // free entry and its writes drain. While the tracker is full it keeps taking merges.
    assign draining = alloc_ready && line_valid[i] && line_ready[i] && !line_held[i] && !line_asked[i]
                      && (line_after[i] == '0) && line_busy[i];

    for (genvar w = 0; w < WAYS; w++) begin : g_leaving
      assign leaving[w] = taken[w*SETS + SET];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        line_valid[i] <= 1'b0;
        line_open[i] <= 1'b0;
        line_ready[i] <= 1'b0;
        line_held[i] <= 1'b0;
        line_asked[i] <= 1'b0;
        line_full[i] <= 1'b0;
        line_after[i] <= '0;
        line_timer[i] <= '0;
      end else if (allocated) begin
        line_valid[i] <= 1'b1;
        line_open[i] <= !apply_overflow;
        line_ready[i] <= alloc_ready_now;
        line_held[i] <= alloc_held_now;
        line_asked[i] <= 1'b0;
        line_full[i] <= 1'b0;
        line_after[i] <= apply_after & ~leaving;
        line_timer[i] <= '0;
      end else begin
        if (freed) begin
          line_valid[i] <= 1'b0;
        end
        if (closed_by_newer || closing || draining) begin
          line_open[i] <= 1'b0;
        end
        if (closed_by_newer || needed || epoch_closed || timer_expired || made_full) begin
          line_ready[i] <= 1'b1;
        end
        if (epoch_released) begin
          line_held[i] <= 1'b0;
        end
        if (taken[i]) begin
          line_asked[i] <= 1'b1;
        end
        if (returned) begin
          line_asked[i] <= 1'b0;
        end
        if (made_full) begin
          line_full[i] <= 1'b1;
        end
        line_after[i] <= line_after[i] & ~leaving;
        if (line_valid[i] && !line_ready[i] && !timer_expired) begin
          line_timer[i] <= line_timer[i] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        line_domain[i] <= apply_domain;
        line_epoch[i] <= apply_epoch;
      end
    end

    assign taken[i] = look_valid && (look_index == LINE_INDEX_BITS'(i));
    assign eligible_next[i] = line_valid[i] && line_ready[i] && !line_held[i] && !line_asked[i] && !taken[i]
                              && (line_after[i] == '0) && !line_busy[i];
  end

  // tracker lookup in two cycles, first the lowest candidate of each group of eight, then a round
  // robin over the groups; picks are never in consecutive cycles, so the group registers have
  // always seen the taken line masked off
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [LINES-1:0] candidate;
  logic [GROUPS-1:0] group_any;
  logic [MEMBER_BITS-1:0] group_member [GROUPS];
  logic [GROUPS-1:0] group_above;
  logic [GROUPS-1:0] above_mask;
  logic [GROUP_BITS-1:0] pick_group;
  logic [LINE_INDEX_BITS-1:0] pick_index;
  logic pick_load;
  logic [QUEUE_BITS-1:0] queue_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  assign candidate = eligible & ~taken & ~line_busy;

  // lowest candidate per group
  always_ff @(posedge clk) begin
    if (rst) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |candidate[g*GROUP +: GROUP];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_member[g] <= '0;
      for (int k = GROUP - 1; k >= 0; k--) begin
        if (candidate[g*GROUP + k]) begin
          group_member[g] <= MEMBER_BITS'(k);
        end
      end
    end
  end

  // round robin over the groups, from above the last pick
  assign group_above = group_any & above_mask;

  always_comb begin
    pick_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = GROUP_BITS'(g);
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_above[g]) begin
        pick_group = GROUP_BITS'(g);
      end
    end
  end

  // the line a stalled write waits for goes ahead of the round robin
  logic urgent_valid;
  logic [LINE_INDEX_BITS-1:0] urgent_index;
  logic urgent_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_valid <= 1'b0;
      urgent_candidate <= 1'b0;
    end else begin
      if (apply_stall) begin
        urgent_valid <= 1'b1;
      end else if (pick_load && urgent_candidate) begin
        urgent_valid <= 1'b0;
      end
      urgent_candidate <= urgent_valid && !apply_stall && !(pick_load && urgent_candidate)
                          && candidate[urgent_index];
    end
  end

  always_ff @(posedge clk) begin
    if (apply_stall) begin
      urgent_index <= {way_of(apply_oldest), apply_set};
    end
  end

  // Overflow lines come next, so that their table entries are given back early. One entry a
  // cycle is read out in turn and checked against the candidates in the next. An entry that has
  // left by then still names a line that is a candidate or is passed over, so no check is needed.
  logic [SLOT_BITS-1:0] probe_slot;
  logic probe_live;
  logic [LINE_INDEX_BITS-1:0] probe_index;
  logic probe_candidate;
  logic [LINE_INDEX_BITS-1:0] probe_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_slot <= '0;
      probe_live <= 1'b0;
      probe_candidate <= 1'b0;
    end else begin
      probe_slot <= probe_slot + 1'b1;
      probe_live <= overflow_valid[probe_slot];
      probe_candidate <= probe_live && candidate[probe_index];
    end
  end

  always_ff @(posedge clk) begin
    probe_index <= overflow_index[probe_slot];
    probe_line <= probe_index;
  end

  assign pick_index = urgent_candidate ? urgent_index
                      : probe_candidate ? probe_line : {pick_group, group_member[pick_group]};
  // a pick also needs a free slot in the cycle before, which the merge guard has seen
  logic queue_open_before;

  assign queue_open = (queue_used < QUEUE_BITS'(QUEUE_DEPTH));
  assign pick_load = !look_valid && ((group_any != '0) || urgent_candidate || probe_candidate)
                     && queue_open && queue_open_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_open_before <= 1'b0;
    end else begin
      queue_open_before <= queue_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      above_mask <= '0;
    end else begin
      if (pick_load) begin
        look_valid <= 1'b1;
      end else if (look_read) begin
        look_valid <= 1'b0;
      end
      if (look_valid) begin
        for (int g = 0; g < GROUPS; g++) begin
          above_mask[g] <= (GROUP_BITS'(g) > look_index[LINE_INDEX_BITS-1:MEMBER_BITS]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      look_index <= pick_index;
    end
  end

  // Free line for the next overflow, found in two stages like the lookup. The second stage leaves
  // out the group of the line that the last decision allocates, which the first has not yet seen.
  logic [GROUPS-1:0] spare_group_any;
  logic [MEMBER_BITS-1:0] spare_group_member [GROUPS];
  logic [GROUPS-1:0] spare_group_open;
  logic [GROUP_BITS-1:0] spare_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      spare_group_any[g] <= !(&line_valid[g*GROUP +: GROUP]);
      spare_group_member[g] <= '0;
      for (int k = 0; k < GROUP; k++) begin
        if (!line_valid[g*GROUP + k]) begin
          spare_group_member[g] <= MEMBER_BITS'(k);
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_spare_group
    assign spare_group_open[g] = spare_group_any[g]
                                 && !(apply_alloc && ({apply_way, apply_set[SET_BITS-1:MEMBER_BITS]} == GROUP_BITS'(g)));
  end

  always_comb begin
    spare_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (spare_group_open[g]) begin
        spare_group = GROUP_BITS'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= |spare_group_open;
    end
  end

  always_ff @(posedge clk) begin
    spare_index <= {spare_group, spare_group_member[spare_group]};
  end

  // overflow table, an entry leaves when its line is taken for the tracker
  always_comb begin
    overflow_slot = '0;
    for (int k = OVERFLOW_ENTRIES - 1; k >= 0; k--) begin
      if (!overflow_valid[k]) begin
        overflow_slot = SLOT_BITS'(k);
      end
    end
  end

  for (genvar k = 0; k < OVERFLOW_ENTRIES; k++) begin : g_overflow
    assign overflow_leaving[k] = overflow_valid[k] && look_valid && (look_index == overflow_index[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        overflow_valid[k] <= 1'b0;
      end else if (apply_overflow && (apply_slot == SLOT_BITS'(k))) begin
        overflow_valid[k] <= 1'b1;
      end else if (overflow_leaving[k]) begin
        overflow_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (apply_overflow && (apply_slot == SLOT_BITS'(k))) begin
        overflow_line[k] <= s2_line;
        overflow_index[k] <= {apply_way, apply_set};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!apply_overflow || !line_valid[{apply_way, apply_set}]);
      assert (!apply_overflow || !overflow_valid[apply_slot]);
    end
  end

  // tag read return, with the line's domain and epoch from its flops
  logic [DOMAIN_BITS-1:0] fetch_domain;
  logic [EPOCH_BITS-1:0] fetch_epoch;
  logic [TAG_ADDR_BITS-1:0] fetch_tag;
  logic [SET_BITS-1:0] fetch_home;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= look_read;
    end
  end

  always_ff @(posedge clk) begin
    if (look_read) begin
      fetch_index <= look_index;
      fetch_domain <= line_domain[look_index];
      fetch_epoch <= line_epoch[look_index];
    end
  end

  assign fetch_tag = tag_rdata[fetch_index[LINE_INDEX_BITS-1:SET_BITS]][35:7];
  assign fetch_home = tag_rdata[fetch_index[LINE_INDEX_BITS-1:SET_BITS]][40:36];

  // queue ahead of the tracker, so that a freed entry is taken again at once; a slot is reserved
  // at the pick, and lines leave in pick order, which keeps the order of the after masks. A line
  // taken out by a merge is open, so no later line of its address waits behind it.
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [LINE_BITS-1:0] queue_line [QUEUE_DEPTH];
  logic [LINE_INDEX_BITS-1:0] queue_index [QUEUE_DEPTH];
  logic [DOMAIN_BITS-1:0] queue_domain [QUEUE_DEPTH];
  logic [EPOCH_BITS-1:0] queue_epoch [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] removed;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [LINE_BITS-1:0] next_line [QUEUE_DEPTH];
  logic [LINE_INDEX_BITS-1:0] next_index [QUEUE_DEPTH];
  logic [DOMAIN_BITS-1:0] next_domain [QUEUE_DEPTH];
  logic [EPOCH_BITS-1:0] next_epoch [QUEUE_DEPTH];

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue_merge
    assign removed[k] = queue_valid[k] && op_valid && !op_first && (queue_index[k] == op_index);
  end

  assign queue_head_index = queue_index[0];
  assign head_closing = queue_valid[0] && alloc_ready;
  assign queue_pop = head_closing && !removed[0];
  assign queue_return = |removed;
  assign kept = queue_valid & ~removed & ~QUEUE_DEPTH'(queue_pop);

  // compaction, then the fetched line at the tail
  always_comb begin
    int slot;
    slot = 0;
    next_valid = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      next_line[k] = queue_line[k];
      next_index[k] = queue_index[k];
      next_domain[k] = queue_domain[k];
      next_epoch[k] = queue_epoch[k];
    end
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (kept[k]) begin
        next_valid[slot] = 1'b1;
        next_line[slot] = queue_line[k];
        next_index[slot] = queue_index[k];
        next_domain[slot] = queue_domain[k];
        next_epoch[slot] = queue_epoch[k];
        slot = slot + 1;
      end
    end
    if (fetch_valid && (slot < QUEUE_DEPTH)) begin
      next_valid[slot] = 1'b1;
      next_line[slot] = {fetch_tag, fetch_home};
      next_index[slot] = fetch_index;
      next_domain[slot] = fetch_domain;
      next_epoch[slot] = fetch_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_line <= next_line;
    queue_index <= next_index;
    queue_domain <= next_domain;
    queue_epoch <= next_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_used <= '0;
    end else begin
      queue_used <= queue_used + QUEUE_BITS'(pick_load) - QUEUE_BITS'(queue_pop) - QUEUE_BITS'(queue_return);
    end
  end

  // every line in the queue or on its way in has no write in flight
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!fetch_valid || !(&kept));
      assert (!fetch_valid || !line_busy[fetch_index]);
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        assert (!queue_valid[k] || removed[k] || !line_busy[queue_index[k]]);
      end
      assert (!do_merge || !leaving_set[merge_way]);
    end
  end

  // allocation request to the tracker
  assign alloc_valid = queue_valid[0] && !removed[0];
  assign alloc_line = queue_line[0];
  assign alloc_index = queue_index[0];
  assign alloc_domain = queue_domain[0];
  assign alloc_epoch = queue_epoch[0];
  assign alloc_full = line_full[queue_index[0]];

  assign idle = (line_valid == '0) && !s1_valid && !s2_valid && !apply_alloc && !op_valid && !look_valid && !fetch_valid
                && (queue_valid == '0);

endmodule
