module wsb_resp_queue (
  input  logic clk,
  input  logic rst,

  input  logic alloc_valid,
  input  logic alloc_fence,
  input  logic [9:0] alloc_id,
  input  logic [4:0] alloc_domain,
  input  logic [1:0] alloc_epoch,
  output logic [5:0] alloc_slot,
  output logic slot_valid,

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
  logic [5:0] tail_slot;

  // pick stage
  logic [SLOTS-1:0] pickable;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pop;
  logic [5:0] pick_slot;
  logic pop_valid;
  logic next_read;

  // free slot search
  logic [SLOTS-1:0] taken;
  logic [5:0] first_free;
  logic [5:0] second_free;
  logic any_free;
  logic any_second;

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;
  logic unused_rdata;

  // Two candidates are searched from registered state, so the slot for the
  // next allocation never waits on this cycle's allocation.
  assign taken = busy | (SLOTS'(slot_valid) << alloc_slot);

  always_comb begin
    first_free = '0;
    any_free = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!busy[k]) begin
        first_free = 6'(k);
        any_free = 1'b1;
      end
    end
  end

  always_comb begin
    second_free = '0;
    any_second = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!taken[k]) begin
        second_free = 6'(k);
        any_second = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      alloc_slot <= '0;
    end else if (!slot_valid) begin
      slot_valid <= any_free;
      alloc_slot <= first_free;
    end else if (alloc_valid) begin
      slot_valid <= any_second;
      alloc_slot <= second_free;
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
  assign has_tail = link_valid && (tail != '0);

  always_comb begin
    tail_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (tail[k]) begin
        tail_slot = tail_slot | 6'(k);
      end
    end
  end

  // response pick, lowest slot first
  // While a link write owns the SRAM port, a slot with a successor is held
  // back because its pointer must be read in the cycle it leaves, and the
  // slot being linked is held back so it cannot leave before it is linked.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pickable[k] = busy[k] && head[k] && done[k] && !(link_valid && (has_next[k] || link_match[k]));
    end
  end

  always_comb begin
    pick = '0;
    pick_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (pickable[k]) begin
        pick = SLOTS'(1) << k;
        pick_slot = 6'(k);
      end
    end
  end

  always_comb begin
    rsp_id = '0;
    rsp_resp = RESP_OKAY;
    for (int k = 0; k < SLOTS; k++) begin
      if (pick[k]) begin
        rsp_id = rsp_id | id[k];
        rsp_resp = rsp_resp | (failed[k] ? RESP_SLVERR : RESP_OKAY);
      end
    end
  end

  assign rsp_valid = (pickable != '0);
  assign pop_valid = rsp_valid && rsp_ready;
  assign pop = pop_valid ? pick : '0;

  // next pointers
  always_comb begin
    ram_ce = has_tail || (pop_valid && has_next[pick_slot]);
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
      next_read <= pop_valid && has_next[pick_slot];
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
            if (fence[k] && fence_complete[domain[k]] && (fence_epoch[domain[k]] == epoch[k])) begin
              done[k] <= 1'b1;
              failed[k] <= fence_error[domain[k]];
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
        epoch[k] <= alloc_epoch;
      end
    end
  end

  assign empty = (busy == '0);

endmodule
