module wsb_resp_queue (
  input  logic clk,
  input  logic rst,

  input  logic alloc_valid,
  input  logic alloc_fence,
  input  logic [9:0] alloc_id,
  input  logic [4:0] alloc_domain,
  output logic [5:0] alloc_slot,
  output logic slot_valid,

  input  logic epoch_valid,
  input  logic [5:0] epoch_slot,
  input  logic [1:0] epoch_value,

  input  logic [3:0] ack_valid,
  input  logic [3:0][5:0] ack_slot,
  input  logic error_valid,
  input  logic [5:0] error_slot,
  input  logic [31:0] fence_complete,
  input  logic [31:0] fence_error,
  input  logic [31:0][1:0] fence_epoch,

  output logic rsp_valid,
  output logic [9:0] rsp_id,
  output logic [1:0] rsp_resp,
  input  logic rsp_ready,

  output logic empty,

  input  logic bist_en,
  input  wsb_pkg::bist_cmd_t bist,
  output logic bist_fail
);

  import wsb_pkg::*;

  localparam int SLOTS = RQ_DEPTH;

  // slot status
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] failed;
  logic [SLOTS-1:0] has_next;
  logic [SLOTS-1:0] fence;
  logic [SLOTS-1:0] epoch_known;
  logic [9:0] id [SLOTS];
  logic [4:0] domain [SLOTS];
  logic [1:0] epoch [SLOTS];

  // link stage
  logic link_valid;
  logic [5:0] link_slot;
  logic [9:0] link_id;
  logic [SLOTS-1:0] link_match;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] tail;
  logic has_tail;
  logic tail_found;
  logic [5:0] tail_slot;

  // pick stage
  logic [SLOTS-1:0] pickable;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pop;
  logic [5:0] pick_slot;
  logic pick_valid;
  logic [9:0] pick_id;
  logic pop_valid;
  logic next_read;
  logic pick_failed;
  logic pick_has_next;

  // free slot search
  logic [1:0] candidate_found;
  logic [1:0][4:0] candidate;
  logic bank;
  logic other;

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;
  logic unused_rdata;

  // lowest set bit as a tree of two-way picks
  function automatic logic [5:0] lowest_half(input logic [SLOTS/2-1:0] bits);
    logic [SLOTS/2-1:0] found;
    logic [4:0] index [SLOTS/2];
    for (int k = 0; k < SLOTS / 2; k++) begin
      found[k] = bits[k];
      index[k] = 5'(k);
    end
    for (int step = 1; step < SLOTS / 2; step = step * 2) begin
      for (int k = 0; k < SLOTS / 2; k = k + 2 * step) begin
        if (!found[k]) begin
          found[k] = found[k + step];
          index[k] = index[k + step];
        end
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [6:0] lowest(input logic [SLOTS-1:0] bits);
    logic [5:0] low;
    logic [5:0] high;
    low = lowest_half(bits[SLOTS/2-1:0]);
    high = lowest_half(bits[SLOTS-1:SLOTS/2]);
    return low[5] ? {1'b1, 1'b0, low[4:0]} : {high[5], 1'b1, high[4:0]};
  endfunction

  // even and odd slots are searched apart from registered state. The bank
  // that gives a slot is skipped in the next cycle, because its candidate
  // was found before that allocation reached the busy flags.
  always_comb begin
    logic [SLOTS/2-1:0] free_even;
    logic [SLOTS/2-1:0] free_odd;
    for (int k = 0; k < SLOTS / 2; k++) begin
      free_even[k] = !busy[2 * k];
      free_odd[k] = !busy[2 * k + 1];
    end
    {candidate_found[0], candidate[0]} = lowest_half(free_even);
    {candidate_found[1], candidate[1]} = lowest_half(free_odd);
  end

  assign bank = alloc_slot[0];
  assign other = !bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      alloc_slot <= '0;
    end else if (alloc_valid) begin
      slot_valid <= candidate_found[other];
      alloc_slot <= {candidate[other], other};
    end else if (candidate_found[other]) begin
      slot_valid <= 1'b1;
      alloc_slot <= {candidate[other], other};
    end else begin
      slot_valid <= candidate_found[bank];
      alloc_slot <= {candidate[bank], bank};
    end
  end

  // same-id search for the new slot
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      match[k] = busy[k] && !has_next[k] && (id[k] == alloc_id);
    end
    // the slot still in the link stage is the tail of its id
    if (link_valid && (link_id == alloc_id)) begin
      match = SLOTS'(1) << link_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      link_slot <= alloc_slot;
      link_id <= alloc_id;
      link_match <= match;
    end
  end

  // link the new slot behind the tail of its id, unless that tail has left
  assign tail = link_match & busy;
  assign has_tail = link_valid && tail_found;

  assign {tail_found, tail_slot} = lowest(tail);

  // response pick, lowest slot first
  // while a link write owns the SRAM port, a slot with a successor is held
  // back because its pointer must be read in the cycle it leaves, and the
  // slot being linked is held back so it cannot leave before it is linked.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pickable[k] = busy[k] && head[k] && done[k] && !(link_valid && (has_next[k] || link_match[k]));
    end
  end

  // one-hot pick from eight groups of eight, then an and-or read of the
  // slot, which is shallower than encoding the slot and muxing by it.
  always_comb begin
    logic [7:0] group_any;
    logic [7:0] group_before;
    logic [SLOTS-1:0] slot_before;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pickable[8 * g +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_before[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        group_before[g] = group_before[g] | group_any[h];
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_before[k] = 1'b0;
      for (int j = 8 * (k / 8); j < k; j++) begin
        slot_before[k] = slot_before[k] | pickable[j];
      end
      pick[k] = pickable[k] && !group_before[k / 8] && !slot_before[k];
    end
    pick_valid = |group_any;
  end

  always_comb begin
    pick_slot = '0;
    pick_id = '0;
    pick_failed = 1'b0;
    pick_has_next = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      pick_slot = pick_slot | (pick[k] ? 6'(k) : 6'd0);
      pick_id = pick_id | (pick[k] ? id[k] : 10'd0);
      pick_failed = pick_failed | (pick[k] && failed[k]);
      pick_has_next = pick_has_next | (pick[k] && has_next[k]);
    end
  end

  // response register
  // the port's B queue sits far from the slots, so the picked response is
  // registered here and a slot leaves when it moves into this register.
  assign pop_valid = pick_valid && (!rsp_valid || rsp_ready);
  assign pop = pop_valid ? pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (pop_valid) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      rsp_id <= pick_id;
      rsp_resp <= pick_failed ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // next pointers
  always_comb begin
    // a read of the picked slot is harmless when nothing leaves
    ram_ce = has_tail || pick_valid;
    ram_we = has_tail;
    ram_addr = has_tail ? tail_slot : pick_slot;
    ram_wdata = {22'd0, link_slot};
  end

  wsb_sram #(
    .DEPTH(64),
    .WIDTH(28)
  ) u_next (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_en(bist_en),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  assign unused_rdata = ^ram_rdata[27:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_read <= 1'b0;
    end else begin
      next_read <= pop_valid && pick_has_next;
    end
  end

  // fence completion per slot
  // the slot's domain is decoded ahead and anded with the late completion
  // flags, so they pass an and-or tree rather than a deep mux.
  logic [SLOTS-1:0] fence_done_now;
  logic [SLOTS-1:0] fence_failed_now;

  always_comb begin
    logic [31:0] select;
    for (int k = 0; k < SLOTS; k++) begin
      select = 32'd1 << domain[k];
      fence_done_now[k] = fence[k] && epoch_known[k] && (fence_epoch[domain[k]] == epoch[k])
                          && ((select & fence_complete) != '0);
      fence_failed_now[k] = (select & fence_error) != '0;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      head <= '0;
      done <= '0;
      failed <= '0;
      has_next <= '0;
      fence <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (alloc_valid && (alloc_slot == 6'(k))) begin
          busy[k] <= 1'b1;
          head[k] <= 1'b0;
          done[k] <= 1'b0;
          failed[k] <= 1'b0;
          has_next[k] <= 1'b0;
          fence[k] <= alloc_fence;
        end else if (pop[k]) begin
          busy[k] <= 1'b0;
          head[k] <= 1'b0;
          done[k] <= 1'b0;
          has_next[k] <= 1'b0;
        end else begin
          if (link_valid && (link_slot == 6'(k)) && !has_tail) begin
            head[k] <= 1'b1;
          end
          if (next_read && (ram_rdata[5:0] == 6'(k))) begin
            head[k] <= 1'b1;
          end
          if (has_tail && tail[k]) begin
            has_next[k] <= 1'b1;
          end
          if (busy[k] && !done[k]) begin
            for (int s = 0; s < 4; s++) begin
              if (ack_valid[s] && (ack_slot[s] == 6'(k))) begin
                done[k] <= 1'b1;
              end
            end
            if (error_valid && (error_slot == 6'(k))) begin
              done[k] <= 1'b1;
              failed[k] <= 1'b1;
            end
            if (fence_done_now[k]) begin
              done[k] <= 1'b1;
              failed[k] <= fence_failed_now[k];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc_valid && (alloc_slot == 6'(k))) begin
        id[k] <= alloc_id;
        domain[k] <= alloc_domain;
      end
    end
  end

  // a fence learns its epoch when it is epoch_known, a few cycles after its
  // slot was given out, and cannot complete before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_known <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (alloc_valid && (alloc_slot == 6'(k))) begin
          epoch_known[k] <= 1'b0;
        end else if (epoch_valid && (epoch_slot == 6'(k))) begin
          epoch_known[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (epoch_valid && (epoch_slot == 6'(k))) begin
        epoch[k] <= epoch_value;
      end
    end
  end

  assign empty = (busy == '0) && !rsp_valid;

endmodule
