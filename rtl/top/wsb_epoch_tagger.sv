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
  output logic [1:0] cmd_taken,
  output logic [1:0][1:0] cmd_epoch,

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

  logic [1:0] eligible;
  logic last_port;
  logic port;
  logic granted;

  // per-port checks against the target request paths
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cmd_epoch[p] = current_epoch[cmd_domain[p]];
      if (cmd_fence[p]) begin
        // a fourth open fence of the domain waits for the oldest to complete
        eligible[p] = cmd_valid[p] && (req_space == 4'hF)
                      && ((cmd_epoch[p] - oldest_epoch[cmd_domain[p]]) != 2'd3);
      end else begin
        eligible[p] = cmd_valid[p] && req_space[cmd_slice[p]] && order_space[cmd_slice[p]];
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
  assign cmd_taken[0] = granted && !port;
  assign cmd_taken[1] = granted && port;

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
    end else if (granted && cmd_fence[port]) begin
      current_epoch[cmd_domain[port]] <= cmd_epoch[port] + 2'd1;
    end
  end

  // fence admission at the ports
  // a fence is accepted at a port only while it cannot become the fourth
  // open fence of any domain, counting every fence still on its way to
  // the tagger. When only one more fence fits, the ports take turns.
  logic [31:0][1:0] open_count;
  logic any_open;
  logic any_two_open;
  logic any_three_open;
  logic [1:0] most_open;
  logic [4:0] fence_level;
  logic turn;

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

  assign fence_level = 5'(most_open) + 5'(fence_in_flight[0]) + 5'(fence_in_flight[1])
                       + 5'(fence_accept[0]) + 5'(fence_accept[1]);
  assign fence_open_ok[0] = (fence_level <= 5'd1) || ((fence_level == 5'd2) && !turn);
  assign fence_open_ok[1] = (fence_level <= 5'd1) || ((fence_level == 5'd2) && turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  // tagged request and epoch close
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      tag_valid <= granted;
      close_valid <= granted && cmd_fence[port];
    end
  end

  always_ff @(posedge clk) begin
    tag_fence <= cmd_fence[port];
    tag_port <= port;
    tag_slice <= cmd_slice[port];
    tag_line <= cmd_line[port];
    tag_half <= cmd_half[port];
    tag_beats <= cmd_beats[port];
    tag_domain <= cmd_domain[port];
    tag_epoch <= cmd_epoch[port];
    tag_tag <= {port, cmd_slot[port]};
    close_domain <= cmd_domain[port];
    close_epoch <= cmd_epoch[port];
  end

endmodule
