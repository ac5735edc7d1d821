module wsb_tracker
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // allocation
  input  logic alloc_valid,
  output logic alloc_ready,
  input  logic [LINE_BITS-1:0] alloc_line,
  input  logic [LINE_INDEX_BITS-1:0] alloc_index,
  input  logic [DOMAIN_BITS-1:0] alloc_domain,
  input  logic [EPOCH_BITS-1:0] alloc_epoch,
  input  logic alloc_full,

  // fence state of the epoch counters
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] next_a_group,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] look_group,
  input  logic look_last,
  input  logic look_error,
  input  logic last_a_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_a_group,
  input  logic last_a_error,
  input  logic last_b_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_b_group,
  input  logic last_b_error,
  input  logic last_c_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_c_group,
  input  logic last_c_error,

  // requests to send
  output logic req_valid,
  output logic [TXN_BITS-1:0] req_entry,
  output logic [LINE_BITS-1:0] req_line,
  output logic req_full,
  output logic req_allow_retry,
  output logic [3:0] req_pcrd_type,
  input  logic req_room,

  // responses
  input  logic rsp_valid,
  input  logic [4:0] rsp_opcode,
  input  logic [7:0] rsp_txn,
  input  logic [7:0] rsp_dbid,
  input  logic [1:0] rsp_error,
  input  logic [3:0] rsp_pcrd_type,

  // data to send
  output logic dbid_valid,
  output logic [TXN_BITS-1:0] dbid_entry,
  output logic [7:0] dbid_dbid,
  output logic [LINE_INDEX_BITS-1:0] dbid_index,
  input  logic sent_valid,
  input  logic [TXN_BITS-1:0] sent_entry,
  output logic dat_hold,

  // completion
  output logic dec_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] dec_group,
  output logic fast_drain,
  output logic fast_error,
  output logic err_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] err_group,
  output logic empty
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int GROUP_BITS = DOMAIN_BITS + EPOCH_BITS;

  // lowest set bit by a binary tree, the lower half winning at every node
  localparam int PICK_LEVELS = $clog2(ENTRIES);
  localparam int PICK_LEAVES = 1 << PICK_LEVELS;

  function automatic logic [PICK_LEVELS:0] first_set(input logic [ENTRIES-1:0] bits);
    logic [PICK_LEAVES-1:0] found;
    logic [PICK_LEVELS-1:0] place [PICK_LEAVES];
    found = PICK_LEAVES'(bits);
    for (int leaf = 0; leaf < PICK_LEAVES; leaf++) begin
      place[leaf] = '0;
    end
    for (int level = 1; level <= PICK_LEVELS; level++) begin
      for (int node = 0; node < (PICK_LEAVES >> level); node++) begin
        if (found[2*node]) begin
          place[node] = place[2*node];
        end else begin
          place[node] = place[2*node+1] | PICK_LEVELS'(1 << (level - 1));
        end
        found[node] = found[2*node] || found[2*node+1];
      end
    end
    return {found[0], place[0]};
  endfunction

  // entry state
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] has_prev;
  logic [ENTRIES-1:0] want_send;
  logic [ENTRIES-1:0] wait_grant;
  logic [ENTRIES-1:0] allow_retry;
  logic [ENTRIES-1:0] comp_seen;
  logic [ENTRIES-1:0] data_done;
  logic [ENTRIES-1:0] last_live;
  logic [ENTRIES-1:0] last_error;
  logic [ENTRIES-1:0] full;
  logic [LINE_BITS-1:0] line [ENTRIES];
  logic [LINE_INDEX_BITS-1:0] index [ENTRIES];
  logic [GROUP_BITS-1:0] group [ENTRIES];
  logic [TXN_BITS-1:0] prev [ENTRIES];
  logic [3:0] pcrd_type [ENTRIES];

  // response decode
  logic rsp_in_range;
  logic [TXN_BITS-1:0] rsp_entry;
  logic [ENTRIES-1:0] rsp_hit;
  logic is_retry;
  logic is_comp;
  logic is_dbid;
  logic is_grant;
  logic rsp_any;
  logic [GROUP_BITS-1:0] rsp_group;
  logic [LINE_INDEX_BITS-1:0] rsp_index;
  logic comp_now;

  assign rsp_in_range = rsp_txn < 8'(ENTRIES);
  assign rsp_entry = rsp_txn[TXN_BITS-1:0];
  assign is_retry = rsp_opcode == RSP_RETRY_ACK;
  assign is_comp = rsp_opcode == RSP_COMP || rsp_opcode == RSP_COMP_DBID_RESP;
  assign is_dbid = rsp_opcode == RSP_DBID_RESP || rsp_opcode == RSP_COMP_DBID_RESP;
  assign is_grant = rsp_opcode == RSP_PCRD_GRANT;
  assign rsp_any = rsp_valid && rsp_in_range && !is_grant;

  // the TxnID is decoded in two halves to keep the fanout of the flit register low
  localparam int LOW_BITS = TXN_BITS / 2;
  localparam int HIGH_BITS = TXN_BITS - LOW_BITS;
  logic [(1 << LOW_BITS)-1:0] rsp_low;
  logic [(1 << HIGH_BITS)-1:0] rsp_high;
  logic [ENTRIES-1:0] rsp_select;
  logic [ENTRIES-1:0] comp_hit;

  always_comb begin
    for (int k = 0; k < (1 << LOW_BITS); k++) begin
      rsp_low[k] = rsp_entry[LOW_BITS-1:0] == LOW_BITS'(k);
    end
    for (int k = 0; k < (1 << HIGH_BITS); k++) begin
      rsp_high[k] = rsp_any && rsp_entry[TXN_BITS-1:LOW_BITS] == HIGH_BITS'(k);
    end
    rsp_group = '0;
    rsp_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rsp_select[i] = rsp_low[i % (1 << LOW_BITS)] && rsp_high[i >> LOW_BITS];
      rsp_hit[i] = rsp_select[i];
      comp_hit[i] = rsp_select[i] && is_comp && data_done[i];
      if (rsp_select[i]) begin
        rsp_group = rsp_group | group[i];
        rsp_index = rsp_index | index[i];
      end
    end
  end

  assign comp_now = |comp_hit;

  assign err_valid = is_comp && rsp_any && rsp_error != 2'b00;
  assign err_group = rsp_group;

  // last data flit sent
  // An entry whose Comp is already in completes one cycle after its last flit, behind any Comp of
  // that cycle. Data flits pause while such a completion waits, so at most one is ever pending.
  logic [ENTRIES-1:0] sent_hit;
  logic sent_comp;
  logic [GROUP_BITS-1:0] sent_group;
  logic defer_valid;
  logic [TXN_BITS-1:0] defer_entry;
  logic [GROUP_BITS-1:0] defer_group;
  logic defer_fire;

  always_comb begin
    sent_group = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sent_hit[i] = sent_valid && sent_entry == TXN_BITS'(i);
      if (sent_entry == TXN_BITS'(i)) begin
        sent_group = sent_group | group[i];
      end
    end
  end

  assign sent_comp = |(sent_hit & comp_seen) || (is_comp && rsp_any && rsp_entry == sent_entry);
  // a waiting completion gives way to any Comp flit, which keeps comp_now off its path
  assign defer_fire = defer_valid && !(rsp_any && is_comp);
  assign dat_hold = defer_valid;

  // the capture runs while nothing waits, to keep the deep sent_comp off an enable
  always_ff @(posedge clk) begin
    if (rst) begin
      defer_valid <= 1'b0;
    end else if (sent_valid && sent_comp) begin
      defer_valid <= 1'b1;
    end else if (defer_fire) begin
      defer_valid <= 1'b0;
    end
    if (!defer_valid) begin
      defer_entry <= sent_entry;
      defer_group <= sent_group;
    end
  end

  // completion
  logic free_now;
  logic [TXN_BITS-1:0] free_entry;
  logic [ENTRIES-1:0] free_hit;
  logic freed_valid;
  logic [TXN_BITS-1:0] freed_entry;

  assign free_now = comp_now || defer_fire;
  assign free_entry = comp_now ? rsp_entry : defer_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_hit[i] = comp_hit[i] || (defer_fire && defer_entry == TXN_BITS'(i));
    end
  end

  assign dec_valid = free_now;
  assign dec_group = comp_now ? rsp_group : defer_group;

  // a notice that is still on its way to the entries is matched against the response directly
  logic notice_a_hit;
  logic notice_b_hit;
  logic notice_c_hit;

  logic comp_drain;
  logic comp_error;

  assign notice_a_hit = last_a_valid && rsp_group == last_a_group;
  assign notice_b_hit = last_b_valid && rsp_group == last_b_group;
  assign notice_c_hit = last_c_valid && rsp_group == last_c_group;
  assign comp_drain = |(rsp_hit & last_live) || notice_a_hit || notice_b_hit || notice_c_hit;
  assign comp_error = |(rsp_hit & last_error) || (notice_a_hit && last_a_error) || (notice_b_hit && last_b_error)
                      || (notice_c_hit && last_c_error) || rsp_error != 2'b00;

  // An entry freed by its last data flit reports the drain in the same way. Its own Comp, which
  // came earlier, marked the entry if it carried an error.
  logic [ENTRIES-1:0] defer_hit;
  logic defer_notice_a;
  logic defer_notice_b;
  logic defer_notice_c;
  logic defer_drain;
  logic defer_error;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      defer_hit[i] = defer_entry == TXN_BITS'(i);
    end
  end

  assign defer_notice_a = last_a_valid && defer_group == last_a_group;
  assign defer_notice_b = last_b_valid && defer_group == last_b_group;
  assign defer_notice_c = last_c_valid && defer_group == last_c_group;
  assign defer_drain = |(defer_hit & last_live) || defer_notice_a || defer_notice_b || defer_notice_c;
  assign defer_error = |(defer_hit & last_error) || (defer_notice_a && last_a_error) || (defer_notice_b && last_b_error)
                       || (defer_notice_c && last_c_error);

  assign fast_drain = comp_now ? comp_drain : (defer_fire && defer_drain);
  assign fast_error = comp_now ? comp_error : defer_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_now;
    end
    freed_entry <= free_entry;
  end

  // free entry pick
  // The pick register always names a free entry when alloc_ready is high. An entry freed while
  // no other is free is picked in the same edge, so it can be allocated in the next cycle.
  logic pick_valid;
  logic [TXN_BITS-1:0] pick_entry;
  logic alloc_fire;
  logic [ENTRIES-1:0] pick_mask;
  logic [ENTRIES-1:0] free_other;
  logic free_other_any;
  logic [TXN_BITS-1:0] free_other_entry;

  assign alloc_fire = alloc_valid && pick_valid;
  assign alloc_ready = pick_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pick_mask[i] = pick_valid && pick_entry == TXN_BITS'(i);
    end
  end

  assign free_other = ~occupied & ~pick_mask;

  assign {free_other_any, free_other_entry} = first_set(free_other);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else if (!pick_valid || alloc_fire) begin
      pick_valid <= free_other_any || free_now;
      pick_entry <= free_other_any ? free_other_entry : free_entry;
    end
  end

  // same-line search
  // The new line is compared with every entry in the cycle after the allocation and the raw
  // result is registered; the tail mask and the encoding follow one cycle later. The tail bits are
  // read only then, so they hold every earlier allocation and drop any entry freed in between.
  logic s1_valid;
  logic [TXN_BITS-1:0] s1_entry;
  logic [LINE_BITS-1:0] s1_line;
  logic [GROUP_BITS-1:0] s1_group;
  logic s2_valid;
  logic [TXN_BITS-1:0] s2_entry;
  logic [ENTRIES-1:0] same_line_q;
  logic [ENTRIES-1:0] match;
  logic match_any;
  logic [TXN_BITS-1:0] match_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= alloc_fire;
      s2_valid <= s1_valid;
    end
    s1_entry <= pick_entry;
    s1_line <= alloc_line;
    s1_group <= {alloc_domain, alloc_epoch};
    s2_entry <= s1_entry;
    for (int j = 0; j < ENTRIES; j++) begin
      same_line_q[j] <= line[j] == s1_line;
    end
  end

  assign look_group = s1_group;
  assign match = same_line_q & tail;
  assign match_any = |match;

  always_comb begin
    match_entry = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (match[j]) begin
        match_entry = match_entry | TXN_BITS'(j);
      end
    end
  end

  // age matrix, lower triangle only
  logic [ENTRIES-1:0] older [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = 0; j < i; j++) begin : g_age_bit
      logic j_older_q;
      always_ff @(posedge clk) begin
        if (rst) begin
          j_older_q <= 1'b0;
        end else if (alloc_fire && pick_entry == TXN_BITS'(i)) begin
          j_older_q <= 1'b1;
        end else if (alloc_fire && pick_entry == TXN_BITS'(j)) begin
          j_older_q <= 1'b0;
        end
      end
      assign older[i][j] = j_older_q;
      assign older[j][i] = !j_older_q;
    end
  end

  // oldest issuable entry, sent in the next cycle
  // A new entry without an older one of its line is selected in the cycle it is linked when no
  // linked entry waits, because it is then the oldest candidate.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] select_q;
  logic candidate_any;
  logic fresh_fire;

  assign candidate = want_send & ~has_prev;
  assign candidate_any = |candidate;
  assign fresh_fire = req_room && !candidate_any && s2_valid && !match_any;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i] && !(|(candidate & older[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      select_q <= '0;
    end else begin
      req_valid <= req_room && (candidate_any || (s2_valid && !match_any));
      for (int i = 0; i < ENTRIES; i++) begin
        select_q[i] <= req_room && (oldest[i] || (fresh_fire && s2_entry == TXN_BITS'(i)));
      end
    end
  end

  // request fields of the selected entry
  always_comb begin
    req_entry = '0;
    req_line = '0;
    req_pcrd_type = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select_q[i]) begin
        req_entry = req_entry | TXN_BITS'(i);
        req_line = req_line | line[i];
        req_pcrd_type = req_pcrd_type | pcrd_type[i];
      end
    end
  end

  assign req_full = |(select_q & full);
  assign req_allow_retry = |(select_q & allow_retry);

  // dbid to the data side
  always_ff @(posedge clk) begin
    if (rst) begin
      dbid_valid <= 1'b0;
    end else begin
      dbid_valid <= is_dbid && rsp_any;
    end
    dbid_entry <= rsp_entry;
    dbid_dbid <= rsp_dbid;
    dbid_index <= rsp_index;
  end

  // credit grants per type and the retry queue
  // A grant takes four cycles (candidates, pick, apply, settle), so the candidate vector and the
  // pick each have a cycle of their own. The settle cycle lets the registered grant_any see the
  // count after the take. Nothing but the apply step clears a waiting entry.
  localparam int GRANT_BITS = TXN_BITS + 1;
  localparam logic [1:0] GRANT_LOOK = 2'd0;
  localparam logic [1:0] GRANT_PICK = 2'd1;
  localparam logic [1:0] GRANT_APPLY = 2'd2;
  localparam logic [1:0] GRANT_SETTLE = 2'd3;

  logic [GRANT_BITS-1:0] grant_count [16];
  logic [15:0] grant_any;
  logic [1:0] grant_state;
  logic [ENTRIES-1:0] grant_candidate_q;
  logic grant_found;
  logic [TXN_BITS-1:0] grant_first;
  logic [TXN_BITS-1:0] grant_entry_q;
  logic [3:0] grant_type;
  logic grant_take;

  always_comb begin
    grant_type = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant_entry_q == TXN_BITS'(i)) begin
        grant_type = pcrd_type[i];
      end
    end
  end

  assign {grant_found, grant_first} = first_set(grant_candidate_q);

  assign grant_take = grant_state == GRANT_APPLY;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_state <= GRANT_LOOK;
      grant_candidate_q <= '0;
      grant_any <= '0;
      for (int t = 0; t < 16; t++) begin
        grant_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 16; t++) begin
        grant_any[t] <= grant_count[t] != '0;
      end
      case (grant_state)
        GRANT_LOOK: begin
          grant_state <= GRANT_PICK;
        end
        GRANT_PICK: begin
          grant_state <= grant_found ? GRANT_APPLY : GRANT_LOOK;
        end
        GRANT_APPLY: begin
          grant_state <= GRANT_SETTLE;
        end
        default: begin
          grant_state <= GRANT_LOOK;
        end
      endcase
      for (int t = 0; t < 16; t++) begin
        logic add;
        logic take;
        add = rsp_valid && is_grant && rsp_pcrd_type == 4'(t);
        take = grant_take && grant_type == 4'(t);
        if (add && !take) begin
          grant_count[t] <= grant_count[t] + GRANT_BITS'(1);
        end else if (take && !add) begin
          grant_count[t] <= grant_count[t] - GRANT_BITS'(1);
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        grant_candidate_q[i] <= wait_grant[i] && grant_any[pcrd_type[i]];
      end
    end
    grant_entry_q <= grant_first;
  end

  // notice targets
  // Entries are compared with a notice's group one cycle ahead of the notice, to keep the wide
  // fanout of the group apart from the entry updates. An entry allocated in that edge is left
  // out, because its own lookup already sees the state behind the notice.
  logic [ENTRIES-1:0] notice_a_target;
  logic [ENTRIES-1:0] notice_b_target;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        notice_a_target[i] <= 1'b0;
        notice_b_target[i] <= 1'b0;
      end else begin
        notice_a_target[i] <= occupied[i] && group[i] == next_a_group;
        notice_b_target[i] <= occupied[i] && group[i] == last_c_group;
      end
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        occupied[i] <= 1'b0;
        tail[i] <= 1'b0;
        has_prev[i] <= 1'b0;
        want_send[i] <= 1'b0;
        wait_grant[i] <= 1'b0;
        comp_seen[i] <= 1'b0;
        data_done[i] <= 1'b0;
        last_live[i] <= 1'b0;
        last_error[i] <= 1'b0;
      end else begin
        if (alloc_fire && pick_entry == TXN_BITS'(i)) begin
          occupied[i] <= 1'b1;
          last_live[i] <= 1'b0;
          last_error[i] <= 1'b0;
        end

        if (s1_valid && s1_entry == TXN_BITS'(i)) begin
          if (look_last) begin
            last_live[i] <= 1'b1;
          end
          if (look_last && look_error) begin
            last_error[i] <= 1'b1;
          end
        end

        if (last_a_valid && occupied[i] && notice_a_target[i]) begin
          last_live[i] <= 1'b1;
          if (last_a_error) begin
            last_error[i] <= 1'b1;
          end
        end
        if (last_b_valid && occupied[i] && notice_b_target[i]) begin
          last_live[i] <= 1'b1;
          if (last_b_error) begin
            last_error[i] <= 1'b1;
          end
        end

        if (s2_valid && s2_entry == TXN_BITS'(i)) begin
          tail[i] <= 1'b1;
          has_prev[i] <= match_any;
          want_send[i] <= !fresh_fire;
        end else if (freed_valid && prev[i] == freed_entry) begin
          has_prev[i] <= 1'b0;
        end

        if (s2_valid && match[i]) begin
          tail[i] <= 1'b0;
        end

        if (req_room && oldest[i]) begin
          want_send[i] <= 1'b0;
        end

        if (grant_take && grant_entry_q == TXN_BITS'(i)) begin
          wait_grant[i] <= 1'b0;
          want_send[i] <= 1'b1;
        end

        if (rsp_hit[i] && is_retry) begin
          wait_grant[i] <= 1'b1;
        end
        if (rsp_hit[i] && is_comp) begin
          comp_seen[i] <= 1'b1;
        end
        if (rsp_hit[i] && is_comp && rsp_error != 2'b00) begin
          last_error[i] <= 1'b1;
        end
        if (sent_hit[i]) begin
          data_done[i] <= 1'b1;
        end

        if (free_hit[i]) begin
          occupied[i] <= 1'b0;
          tail[i] <= 1'b0;
          has_prev[i] <= 1'b0;
          want_send[i] <= 1'b0;
          wait_grant[i] <= 1'b0;
          comp_seen[i] <= 1'b0;
          data_done[i] <= 1'b0;
          last_live[i] <= 1'b0;
          last_error[i] <= 1'b0;
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_fire && pick_entry == TXN_BITS'(i)) begin
        line[i] <= alloc_line;
        index[i] <= alloc_index;
        group[i] <= {alloc_domain, alloc_epoch};
        full[i] <= alloc_full;
        allow_retry[i] <= 1'b1;
        pcrd_type[i] <= '0;
      end else if (rsp_hit[i] && is_retry) begin
        allow_retry[i] <= 1'b0;
        pcrd_type[i] <= rsp_pcrd_type;
      end
      if (s2_valid && s2_entry == TXN_BITS'(i)) begin
        prev[i] <= match_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= !(|occupied);
    end
  end

  // The checks below start once reset has acted: from a random start the
  // state before the first reset means nothing. The flag has no function
  // and synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // entry bookkeeping checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      a_pick_free: assert (!pick_valid || !occupied[pick_entry]);
      a_grant_waits: assert (!grant_take || wait_grant[grant_entry_q]);
    end
  end

endmodule
