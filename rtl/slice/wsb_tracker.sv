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
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] look_group,
  input  logic look_last,
  input  logic look_error,
  input  logic last_a_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_a_group,
  input  logic last_a_error,
  input  logic last_b_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_b_group,
  input  logic last_b_error,

  // requests to send
  output logic req_valid,
  output logic [TXN_BITS-1:0] req_entry,
  output logic [LINE_BITS-1:0] req_line,
  output logic req_full,
  output logic req_allow_retry,
  output logic [3:0] req_pcrd_type,
  input  logic req_pop,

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
  localparam int REQ_SLOTS = 4;

  // entry state
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] linked;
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

  // free entry search
  logic alloc_ready_q;
  logic [TXN_BITS-1:0] free_entry_q;
  logic free_any;
  logic [TXN_BITS-1:0] free_entry;
  logic alloc_fire;

  always_comb begin
    free_any = 1'b0;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        free_any = 1'b1;
        free_entry = TXN_BITS'(i);
      end
    end
  end

  assign alloc_fire = alloc_valid && alloc_ready_q;
  assign alloc_ready = alloc_ready_q;

  // an allocation is followed by one idle cycle so the same-line search of the next one sees its tail bit
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready_q <= 1'b0;
    end else begin
      alloc_ready_q <= !alloc_fire && free_any;
    end
    free_entry_q <= free_entry;
  end

  // same-line search
  logic s1_valid;
  logic [TXN_BITS-1:0] s1_entry;
  logic [LINE_BITS-1:0] s1_line;
  logic [GROUP_BITS-1:0] s1_group;
  logic s2_valid;
  logic [TXN_BITS-1:0] s2_entry;
  logic [ENTRIES-1:0] s2_match;
  logic [ENTRIES-1:0] match_live;
  logic [TXN_BITS-1:0] match_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= alloc_fire;
      s2_valid <= s1_valid;
    end
    s1_entry <= free_entry_q;
    s1_line <= alloc_line;
    s1_group <= {alloc_domain, alloc_epoch};
    s2_entry <= s1_entry;
    for (int j = 0; j < ENTRIES; j++) begin
      s2_match[j] <= occupied[j] && tail[j] && line[j] == s1_line;
    end
  end

  assign look_group = s1_group;
  assign match_live = s2_match & occupied;

  always_comb begin
    match_entry = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (match_live[j]) begin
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
        end else if (alloc_fire && free_entry_q == TXN_BITS'(i)) begin
          j_older_q <= 1'b1;
        end else if (alloc_fire && free_entry_q == TXN_BITS'(j)) begin
          j_older_q <= 1'b0;
        end
      end
      assign older[i][j] = j_older_q;
      assign older[j][i] = !j_older_q;
    end
  end

  // oldest issuable entry
  logic [ENTRIES-1:0] issuable_q;
  logic [ENTRIES-1:0] select_q;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest;
  localparam int CREDIT_BITS = $clog2(REQ_SLOTS + 1);
  logic [CREDIT_BITS-1:0] req_credit;
  logic select_fire;

  assign candidate = issuable_q & ~select_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i] && !(|(candidate & older[i]));
    end
  end

  assign select_fire = req_credit != '0 && |candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuable_q <= '0;
      select_q <= '0;
      req_credit <= CREDIT_BITS'(REQ_SLOTS);
    end else begin
      issuable_q <= linked & want_send & ~has_prev;
      select_q <= select_fire ? oldest : '0;
      if (select_fire && !req_pop) begin
        req_credit <= req_credit - CREDIT_BITS'(1);
      end else if (req_pop && !select_fire) begin
        req_credit <= req_credit + CREDIT_BITS'(1);
      end
    end
  end

  // request fields of the selected entry
  logic [TXN_BITS-1:0] select_entry;
  logic [LINE_BITS-1:0] select_line;
  logic [3:0] select_pcrd_type;

  always_comb begin
    select_entry = '0;
    select_line = '0;
    select_pcrd_type = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select_q[i]) begin
        select_entry = select_entry | TXN_BITS'(i);
        select_line = select_line | line[i];
        select_pcrd_type = select_pcrd_type | pcrd_type[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= |select_q;
    end
    req_entry <= select_entry;
    req_line <= select_line;
    req_full <= |(select_q & full);
    req_allow_retry <= |(select_q & allow_retry);
    req_pcrd_type <= select_pcrd_type;
  end

  // response decode
  logic rsp_in_range;
  logic [TXN_BITS-1:0] rsp_entry;
  logic [ENTRIES-1:0] rsp_select;
  logic [ENTRIES-1:0] rsp_hit;
  logic is_retry;
  logic is_comp;
  logic is_dbid;
  logic is_grant;
  logic [GROUP_BITS-1:0] rsp_group;
  logic [LINE_INDEX_BITS-1:0] rsp_index;
  logic comp_now;

  assign rsp_in_range = rsp_txn < 8'(ENTRIES);
  assign rsp_entry = rsp_txn[TXN_BITS-1:0];
  assign is_retry = rsp_opcode == RSP_RETRY_ACK;
  assign is_comp = rsp_opcode == RSP_COMP || rsp_opcode == RSP_COMP_DBID_RESP;
  assign is_dbid = rsp_opcode == RSP_DBID_RESP || rsp_opcode == RSP_COMP_DBID_RESP;
  assign is_grant = rsp_opcode == RSP_PCRD_GRANT;

  always_comb begin
    rsp_group = '0;
    rsp_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rsp_select[i] = rsp_in_range && rsp_entry == TXN_BITS'(i);
      if (rsp_select[i]) begin
        rsp_group = rsp_group | group[i];
        rsp_index = rsp_index | index[i];
      end
    end
  end

  assign rsp_hit = rsp_valid ? rsp_select : '0;
  assign comp_now = is_comp && |(rsp_hit & data_done);

  assign err_valid = is_comp && |rsp_hit && rsp_error != 2'b00;
  assign err_group = rsp_group;

  // dbid to the data side
  always_ff @(posedge clk) begin
    if (rst) begin
      dbid_valid <= 1'b0;
    end else begin
      dbid_valid <= is_dbid && |rsp_hit;
    end
    dbid_entry <= rsp_entry;
    dbid_dbid <= rsp_dbid;
    dbid_index <= rsp_index;
  end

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
      if (sent_hit[i]) begin
        sent_group = sent_group | group[i];
      end
    end
  end

  assign sent_comp = |(sent_hit & comp_seen) || (is_comp && |rsp_hit && rsp_entry == sent_entry);
  assign defer_fire = defer_valid && !comp_now;
  assign dat_hold = defer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_valid <= 1'b0;
    end else if (sent_valid && sent_comp) begin
      defer_valid <= 1'b1;
    end else if (defer_fire) begin
      defer_valid <= 1'b0;
    end
    if (sent_valid && sent_comp) begin
      defer_entry <= sent_entry;
      defer_group <= sent_group;
    end
  end

  // completion
  logic [ENTRIES-1:0] free_hit;
  logic freed_valid;
  logic [TXN_BITS-1:0] freed_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_hit[i] = (comp_now && rsp_hit[i]) || (defer_fire && defer_entry == TXN_BITS'(i));
    end
  end

  assign dec_valid = comp_now || defer_fire;
  assign dec_group = comp_now ? rsp_group : defer_group;
  // a notice that is still on its way to the entries is matched against the response directly
  logic notice_a_hit;
  logic notice_b_hit;

  assign notice_a_hit = last_a_valid && rsp_group == last_a_group;
  assign notice_b_hit = last_b_valid && rsp_group == last_b_group;
  assign fast_drain = comp_now && (|(rsp_hit & last_live) || notice_a_hit || notice_b_hit);
  assign fast_error = |(rsp_hit & last_error) || (notice_a_hit && last_a_error) || (notice_b_hit && last_b_error) || rsp_error != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= dec_valid;
    end
    freed_entry <= comp_now ? rsp_entry : defer_entry;
  end

  // credit grants per type and the retry queue
  localparam int GRANT_BITS = TXN_BITS + 1;
  logic [GRANT_BITS-1:0] grant_count [16];
  logic [15:0] grant_any;
  logic [ENTRIES-1:0] grant_candidate;
  logic [ENTRIES-1:0] grant_first;
  logic [ENTRIES-1:0] grant_select_q;
  logic grant_select_valid;
  logic [3:0] grant_type_q;
  logic [3:0] grant_first_type;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      grant_any[t] = grant_count[t] != '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      grant_candidate[i] = wait_grant[i] && grant_any[pcrd_type[i]];
    end
    grant_first = '0;
    grant_first_type = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (grant_candidate[i]) begin
        grant_first = '0;
        grant_first[i] = 1'b1;
        grant_first_type = pcrd_type[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_select_valid <= 1'b0;
      grant_select_q <= '0;
      grant_type_q <= '0;
      for (int t = 0; t < 16; t++) begin
        grant_count[t] <= '0;
      end
    end else begin
      if (grant_select_valid) begin
        grant_select_valid <= 1'b0;
      end else begin
        grant_select_valid <= |grant_candidate;
        grant_select_q <= grant_first;
        grant_type_q <= grant_first_type;
      end
      for (int t = 0; t < 16; t++) begin
        logic add;
        logic take;
        add = rsp_valid && is_grant && rsp_pcrd_type == 4'(t);
        take = grant_select_valid && grant_type_q == 4'(t);
        if (add && !take) begin
          grant_count[t] <= grant_count[t] + GRANT_BITS'(1);
        end else if (take && !add) begin
          grant_count[t] <= grant_count[t] - GRANT_BITS'(1);
        end
      end
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        occupied[i] <= 1'b0;
        linked[i] <= 1'b0;
        tail[i] <= 1'b0;
        has_prev[i] <= 1'b0;
        want_send[i] <= 1'b0;
        wait_grant[i] <= 1'b0;
        comp_seen[i] <= 1'b0;
        data_done[i] <= 1'b0;
        last_live[i] <= 1'b0;
        last_error[i] <= 1'b0;
      end else begin
        if (alloc_fire && free_entry_q == TXN_BITS'(i)) begin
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

        if (last_a_valid && occupied[i] && group[i] == last_a_group) begin
          last_live[i] <= 1'b1;
          if (last_a_error) begin
            last_error[i] <= 1'b1;
          end
        end
        if (last_b_valid && occupied[i] && group[i] == last_b_group) begin
          last_live[i] <= 1'b1;
          if (last_b_error) begin
            last_error[i] <= 1'b1;
          end
        end

        if (s2_valid && s2_entry == TXN_BITS'(i)) begin
          linked[i] <= 1'b1;
          tail[i] <= 1'b1;
          has_prev[i] <= |match_live;
          want_send[i] <= 1'b1;
        end else if (freed_valid && prev[i] == freed_entry) begin
          has_prev[i] <= 1'b0;
        end

        if (s2_valid && match_live[i]) begin
          tail[i] <= 1'b0;
        end

        if (select_fire && oldest[i]) begin
          want_send[i] <= 1'b0;
        end

        if (grant_select_valid && grant_select_q[i]) begin
          wait_grant[i] <= 1'b0;
          want_send[i] <= 1'b1;
        end

        if (rsp_hit[i] && is_retry) begin
          wait_grant[i] <= 1'b1;
        end
        if (rsp_hit[i] && is_comp) begin
          comp_seen[i] <= 1'b1;
        end
        if (sent_hit[i] && !sent_comp) begin
          data_done[i] <= 1'b1;
        end

        if (free_hit[i]) begin
          occupied[i] <= 1'b0;
          linked[i] <= 1'b0;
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
      if (alloc_fire && free_entry_q == TXN_BITS'(i)) begin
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

endmodule
