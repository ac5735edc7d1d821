module wsb_epoch_tagger (
  input  logic clk,
  input  logic rst,

  input  logic [1:0] cmd_valid,
  input  logic [1:0] cmd_fence,
  input  logic [1:0][33:0] cmd_line,
  input  logic [1:0] cmd_half,
  input  logic [1:0] cmd_beats,
  input  logic [1:0][4:0] cmd_domain,
  input  logic [1:0][1:0] cmd_slice,
  input  logic [1:0][5:0] cmd_slot,
  output logic [1:0] cmd_ready,

  input  logic [3:0] req_space,
  input  logic [3:0] order_space,
  input  logic [31:0][1:0] oldest_epoch,
  output logic [31:0][1:0] current_epoch,

  input  logic [1:0] fence_accept,
  input  logic [1:0][2:0] fence_in_flight,
  output logic [1:0] fence_open_ok,

  output logic tag_valid,
  output logic tag_fence,
  output logic tag_port,
  output logic [1:0] tag_slice,
  output logic [33:0] tag_line,
  output logic tag_half,
  output logic tag_beats,
  output logic [4:0] tag_domain,
  output logic [1:0] tag_epoch,
  output logic [6:0] tag_tag,

  output logic close_valid,
  output logic [4:0] close_domain,
  output logic [1:0] close_epoch
);

  typedef struct packed {
    logic fence;
    logic [33:0] line;
    logic half;
    logic beats;
    logic [4:0] domain;
    logic [1:0] slice;
    logic [5:0] slot;
  } cmd_t;

  cmd_t [1:0] cmd_in;
  cmd_t [1:0] held;
  cmd_t [1:0] spare;
  logic [1:0] held_valid;
  logic [1:0] spare_valid;
  logic [1:0] spare_valid_next;
  logic [1:0] load;
  logic [1:0] grant;
  logic [1:0][1:0] held_epoch;
  logic [1:0][31:0] held_select;
  logic [1:0] held_full;
  logic [1:0] fence_grant;
  logic [31:0] domain_full;
  logic [1:0] eligible;
  logic last_port;
  logic port;
  logic granted;

  // command registers per port
  // a skid pair, so the port sees a registered ready and the grant below
  // never reaches back to the port queues in the same cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cmd_in[p] = '{fence: cmd_fence[p], line: cmd_line[p], half: cmd_half[p], beats: cmd_beats[p],
                    domain: cmd_domain[p], slice: cmd_slice[p], slot: cmd_slot[p]};
      load[p] = cmd_valid[p] && cmd_ready[p];
      if (!held_valid[p] || grant[p]) begin
        spare_valid_next[p] = 1'b0;
      end else begin
        spare_valid_next[p] = spare_valid[p] || load[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      spare_valid <= '0;
      cmd_ready <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!held_valid[p] || grant[p]) begin
          held_valid[p] <= spare_valid[p] || load[p];
        end
      end
      spare_valid <= spare_valid_next;
      cmd_ready <= ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!held_valid[p] || grant[p]) begin
        held[p] <= spare_valid[p] ? spare[p] : cmd_in[p];
      end
      if (!spare_valid[p]) begin
        spare[p] <= cmd_in[p];
      end
    end
  end

  // per-port checks against the target request paths
  // a fourth open fence of the domain waits until the slices have closed the
  // oldest. The full flags are a cycle old, so a fence is also held back in
  // the cycle after any fence was tagged, whose epoch they do not count yet.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_select[p] = 32'd1 << held[p].domain;
      held_epoch[p] = '0;
      for (int d = 0; d < 32; d++) begin
        held_epoch[p] = held_epoch[p] | (held_select[p][d] ? current_epoch[d] : 2'd0);
      end
      held_full[p] = (held_select[p] & domain_full) != '0;
      if (held[p].fence) begin
        eligible[p] = held_valid[p] && (req_space == 4'hF) && !held_full[p] && !close_valid;
      end else begin
        eligible[p] = held_valid[p] && req_space[held[p].slice] && order_space[held[p].slice];
      end
    end
  end

  // round robin between the ports
  always_comb begin
    port = 1'b0;
    if (eligible[1] && (!eligible[0] || !last_port)) begin
      port = 1'b1;
    end
  end

  assign granted = eligible != 2'b00;
  assign grant[0] = granted && !port;
  assign grant[1] = granted && port;
  assign fence_grant[0] = grant[0] && held[0].fence;
  assign fence_grant[1] = grant[1] && held[1].fence;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_port <= 1'b0;
    end else if (granted) begin
      last_port <= port;
    end
  end

  // current epoch per domain
  always_ff @(posedge clk) begin
    if (rst) begin
      current_epoch <= '0;
    end else begin
      for (int d = 0; d < 32; d++) begin
        if ((fence_grant[0] && held_select[0][d]) || (fence_grant[1] && held_select[1][d])) begin
          current_epoch[d] <= current_epoch[d] + 2'd1;
        end
      end
    end
  end

  // fence admission at the ports
  // a fence is accepted at a port only while it cannot become the fourth
  // open fence of any domain, counting every fence still on its way to
  // the tagger. The answer is registered and each port takes at most one
  // fence in three cycles, so up to two fences can be unseen here. When
  // only one more fits, each port gets one cycle in six, three apart.
  logic [31:0][1:0] open_count;
  logic any_open;
  logic any_two_open;
  logic any_three_open;
  logic [1:0] most_open;
  logic [1:0] most_open_seen;
  logic [4:0] fence_level;
  logic [2:0] phase;

  always_comb begin
    any_open = 1'b0;
    any_two_open = 1'b0;
    any_three_open = 1'b0;
    for (int d = 0; d < 32; d++) begin
      open_count[d] = current_epoch[d] - oldest_epoch[d];
      any_open = any_open || (open_count[d] != 2'd0);
      any_two_open = any_two_open || open_count[d][1];
      any_three_open = any_three_open || (open_count[d] == 2'd3);
    end
    if (any_three_open) begin
      most_open = 2'd3;
    end else if (any_two_open) begin
      most_open = 2'd2;
    end else begin
      most_open = {1'b0, any_open};
    end
  end

  // the open count is registered, so a fence tagged in the last cycle is
  // counted on its own until the count includes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      most_open_seen <= '0;
      domain_full <= '0;
    end else begin
      most_open_seen <= most_open;
      for (int d = 0; d < 32; d++) begin
        domain_full[d] <= (open_count[d] == 2'd3);
      end
    end
  end

  // fences held here are neither in flight at the ports nor open yet
  always_comb begin
    fence_level = 5'(most_open_seen) + 5'(close_valid) + 5'(fence_in_flight[0]) + 5'(fence_in_flight[1])
                  + 5'(fence_accept[0]) + 5'(fence_accept[1]);
    for (int p = 0; p < 2; p++) begin
      fence_level = fence_level + 5'(held_valid[p] && held[p].fence) + 5'(spare_valid[p] && spare[p].fence);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      fence_open_ok <= '0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      fence_open_ok[0] <= (fence_level <= 5'd1) || ((fence_level == 5'd2) && (phase == 3'd0));
      fence_open_ok[1] <= (fence_level <= 5'd1) || ((fence_level == 5'd2) && (phase == 3'd3));
    end
  end

  // tagged request and epoch close
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      tag_valid <= granted;
      close_valid <= granted && held[port].fence;
    end
  end

  always_ff @(posedge clk) begin
    tag_fence <= held[port].fence;
    tag_port <= port;
    tag_slice <= held[port].slice;
    tag_line <= held[port].line;
    tag_half <= held[port].half;
    tag_beats <= held[port].beats;
    tag_domain <= held[port].domain;
    tag_epoch <= held_epoch[port];
    tag_tag <= {port, held[port].slot};
    close_domain <= held[port].domain;
    close_epoch <= held_epoch[port];
  end

endmodule
