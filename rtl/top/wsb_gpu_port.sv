module wsb_gpu_port (
  input  logic clk,
  input  logic rst,
  input  logic halt,
  input  logic gpu_enable,

  input  logic awvalid,
  output logic awready,
  input  logic [9:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic [7:0] awstream,
  input  logic awfence,
  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [9:0] bid,
  output logic [1:0] bresp,

  output logic lookup_valid,
  output logic [7:0] lookup_stream,
  input  logic lookup_grant,
  input  logic result_mapped,
  input  logic [4:0] result_domain,

  output logic cmd_valid,
  output logic cmd_fence,
  output logic [33:0] cmd_line,
  output logic cmd_half,
  output logic cmd_beats,
  output logic [4:0] cmd_domain,
  output logic [1:0] cmd_slice,
  input  logic cmd_ready,

  input  logic slot_valid,
  output logic alloc_valid,
  output logic alloc_fence,
  output logic [9:0] alloc_id,
  output logic [4:0] alloc_domain,
  input  logic [5:0] alloc_slot,
  output logic error_valid,
  output logic [5:0] error_slot,

  output logic beat_valid,
  output logic [1:0] beat_slice,
  output logic [255:0] beat_data,
  output logic [31:0] beat_strb,
  output logic beat_last,
  input  logic beat_ready,

  input  logic rsp_valid,
  input  logic [9:0] rsp_id,
  input  logic [1:0] rsp_resp,
  output logic rsp_ready,

  input  logic fence_open_ok,
  output logic fence_accept,
  output logic [2:0] fence_in_flight,

  output logic slverr_pulse,
  output logic idle
);

  import wsb_pkg::*;

  typedef struct packed {
    logic [9:0] id;
    logic [39:5] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [7:0] stream;
    logic fence;
  } aw_t;

  typedef struct packed {
    logic fence;
    logic error;
    logic [9:0] id;
    logic [33:0] line;
    logic half;
    logic [7:0] last_beat;
    logic [4:0] domain;
    logic [1:0] slice;
  } cmd_t;

  typedef struct packed {
    logic drop;
    logic complete;
    logic [1:0] slice;
    logic [7:0] last_beat;
    logic [5:0] slot;
  } route_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
  } beat_t;

  // aw edge register
  // the bus handshake decides admission, so awready is a register computed
  // one cycle ahead. The edge register loads every cycle and its valid bit
  // pushes into the address queue unconditionally, so awready leaves room
  // for the beat in the edge register as well as the one being accepted.
  aw_t aw_in;
  aw_t aw_edge;
  aw_t aw_head;
  logic aw_accept;
  logic aw_edge_valid;
  logic aw_pop;
  logic aw_valid;
  logic aw_space;
  logic aw_space_next;
  logic [2:0] aw_count;
  logic aw_room;
  logic b_done;
  logic b_done_error;
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;
  logic outstanding_room;
  logic write_waiting;
  logic fence_taken;
  logic fence_allowed;
  logic fence_leaves;

  assign aw_in = '{id: awid, addr: awaddr[39:5], len: awlen, size: awsize, burst: awburst,
                   stream: awstream, fence: awfence};
  // The port's own registers enter reset one edge after the rest of the top,
  // so the handshake outputs are masked with the top's reset from its first edge.
  logic awready_q;
  logic wready_q;
  logic bvalid_q;

  assign awready = awready_q && !halt;
  assign aw_accept = awvalid && awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_edge_valid <= 1'b0;
    end else begin
      aw_edge_valid <= aw_accept;
    end
  end

  always_ff @(posedge clk) begin
    aw_edge <= aw_in;
  end

  wsb_gpu_fifo #(
    .WIDTH($bits(aw_t)),
    .DEPTH(4)
  ) u_aw_fifo (
    .clk(clk),
    .rst(rst),
    .push(aw_edge_valid),
    .push_data(aw_edge),
    .pop(aw_pop),
    .head(aw_head),
    .valid(aw_valid),
    .space(aw_space),
    .space_next(aw_space_next),
    .count(aw_count)
  );

  // both answers are ready before the bus handshake selects one
  assign aw_room = aw_accept ? (({1'b0, aw_count} + {3'd0, aw_edge_valid}) <= 4'd2)
                             : (({1'b0, aw_count} + {3'd0, aw_edge_valid}) <= 4'd3);

  // responses owed to the master, counted from the edge register
  always_comb begin
    outstanding_next = outstanding;
    if (aw_edge_valid && !b_done) begin
      outstanding_next = outstanding + 7'd1;
    end else if (b_done && !aw_edge_valid) begin
      outstanding_next = outstanding - 7'd1;
    end
  end

  assign outstanding_room = aw_accept ? (outstanding_next < 7'(RQ_DEPTH - 1)) : (outstanding_next < 7'(RQ_DEPTH));

  // fence admission
  // the open fence level reaches the port two cycles late, so a port takes
  // at most one fence in any three cycles and the tagger leaves room for
  // the fences it has not yet seen.
  assign fence_taken = aw_accept && awfence;
  assign write_waiting = awvalid && !awready && !awfence;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_accept <= 1'b0;
    end else begin
      fence_accept <= fence_taken;
    end
  end

  assign fence_allowed = fence_open_ok && !fence_taken && !fence_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      awready_q <= 1'b0;
      idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      awready_q <= gpu_enable && aw_room && outstanding_room
                   && (fence_allowed || write_waiting);
      idle <= (outstanding_next == '0) && !aw_accept;
    end
  end

  // fences accepted and not yet tagged
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_in_flight <= '0;
    end else if (fence_accept && !fence_leaves) begin
      fence_in_flight <= fence_in_flight + 3'd1;
    end else if (fence_leaves && !fence_accept) begin
      fence_in_flight <= fence_in_flight - 3'd1;
    end
  end

  // w edge register and beat buffer
  beat_t w_edge;
  beat_t w_head;
  logic w_edge_valid;
  logic w_accept;
  logic w_pop;
  logic w_valid;
  logic w_space;
  logic w_space_next;
  logic [2:0] w_count;
  logic [2:0] w_count_next;
  logic w_room;
  logic unused_w;

  assign wready = wready_q && !halt;
  assign w_accept = wvalid && wready;
  assign w_count_next = w_count + {2'd0, w_edge_valid} - {2'd0, w_pop};
  assign w_room = w_accept ? (w_count_next <= 3'd2) : (w_count_next <= 3'd3);

  // Beats are taken only against an AW already taken, so a beat that the
  // GPU offers ahead of its AW stays with the GPU. A beat held here without
  // its AW would be lost by a core reset after a quiesce, which counts AWs.
  // The count takes an AW's beats from the edge register a cycle later, and
  // the handshakes of this cycle only select among sums of registers, which
  // keeps the bus inputs off its carry chain.
  logic [15:0] beats_owed;
  logic [15:0] beats_known;
  logic beats_due;

  assign beats_known = beats_owed + (aw_edge_valid ? {8'd0, aw_edge.len} + 16'd1 : 16'd0);
  assign beats_due = aw_accept || (beats_known > 16'd1) || ((beats_known == 16'd1) && !w_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed <= '0;
    end else if (w_accept) begin
      beats_owed <= beats_known - 16'd1;
    end else begin
      beats_owed <= beats_known;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_edge_valid <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      w_edge_valid <= w_accept;
      wready_q <= w_room && beats_due;
    end
  end

  always_ff @(posedge clk) begin
    w_edge <= '{data: wdata, strb: wstrb};
  end

  // The beat buffer pops on the crossbar's ready, which arrives late, so its
  // entries stay in place and only the head copy follows the pop.
  wsb_gpu_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(4),
    .LATE_POP(1'b1)
  ) u_w_fifo (
    .clk(clk),
    .rst(rst),
    .push(w_edge_valid),
    .push_data(w_edge),
    .pop(w_pop),
    .head(w_head),
    .valid(w_valid),
    .space(w_space),
    .space_next(w_space_next),
    .count(w_count)
  );

  // stream lookup, result the cycle after the grant
  logic lookup_pending;
  aw_t lookup_aw;
  logic [2:0] cmd_count;
  logic cmd_space;
  logic cmd_space_next;
  logic cmd_room;
  logic write_legal;
  logic error;
  logic [33:0] line;
  logic [1:0] slice;
  cmd_t cmd_in;
  cmd_t cmd_head;
  logic cmd_head_valid;
  logic cmd_pop;
  logic cmd_taken;

  assign cmd_room = ({1'b0, cmd_count} + {3'd0, lookup_pending}) < 4'd4;
  assign lookup_valid = aw_valid && cmd_room;
  assign lookup_stream = aw_head.stream;
  assign aw_pop = lookup_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_grant;
    end
  end

  // loaded every cycle, used only after a grant
  always_ff @(posedge clk) begin
    lookup_aw <= aw_head;
  end

  // request checks
  assign write_legal = ((lookup_aw.burst == 2'd1) || ((lookup_aw.burst == 2'd0) && (lookup_aw.len == 8'd0)))
                       && (lookup_aw.size == 3'd5)
                       && ((lookup_aw.len == 8'd0) || ((lookup_aw.len == 8'd1) && !lookup_aw.addr[5]));
  assign error = !result_mapped || (lookup_aw.fence ? (lookup_aw.len != 8'd0) : !write_legal);
  assign line = lookup_aw.addr[39:6];

  // slice hash
  always_comb begin
    slice = 2'b00;
    for (int k = 0; k < 17; k++) begin
      slice = slice ^ line[2*k +: 2];
    end
  end

  always_comb begin
    cmd_in.fence = lookup_aw.fence;
    cmd_in.error = error;
    cmd_in.id = lookup_aw.id;
    cmd_in.line = line;
    cmd_in.half = lookup_aw.addr[5];
    cmd_in.last_beat = lookup_aw.len;
    cmd_in.domain = result_domain;
    cmd_in.slice = slice;
  end

  wsb_gpu_fifo #(
    .WIDTH($bits(cmd_t)),
    .DEPTH(4)
  ) u_cmd_fifo (
    .clk(clk),
    .rst(rst),
    .push(lookup_pending),
    .push_data(cmd_in),
    .pop(cmd_pop),
    .head(cmd_head),
    .valid(cmd_head_valid),
    .space(cmd_space),
    .space_next(cmd_space_next),
    .count(cmd_count)
  );

  // command head, one per cycle
  route_t route_in;
  route_t route_head;
  logic route_valid;
  logic route_space;
  logic [2:0] route_count;
  logic route_space_next;
  logic route_pop;
  logic [7:0] beat_count;
  logic at_last;
  logic head_ready;
  logic fence_beat_seen;
  logic fence_strobes_clear;
  logic error_pop;

  // a fence waits until every earlier beat of the port has left, so the head
  // beat is its own and the strobes can be checked before it is tagged.
  assign head_ready = cmd_head_valid && slot_valid && route_space;
  assign fence_beat_seen = !route_valid && w_valid;
  assign fence_strobes_clear = (w_head.strb == '0);

  assign cmd_valid = head_ready && !cmd_head.error && (!cmd_head.fence || (fence_beat_seen && fence_strobes_clear));
  assign error_pop = head_ready && (cmd_head.error || (cmd_head.fence && fence_beat_seen && !fence_strobes_clear));
  assign cmd_taken = cmd_valid && cmd_ready;
  assign cmd_pop = cmd_taken || error_pop;
  assign fence_leaves = cmd_pop && cmd_head.fence;

  assign cmd_fence = cmd_head.fence;
  assign cmd_line = cmd_head.line;
  assign cmd_half = cmd_head.half;
  assign cmd_beats = cmd_head.last_beat[0];
  assign cmd_domain = cmd_head.domain;
  assign cmd_slice = cmd_head.slice;

  assign alloc_valid = cmd_pop;
  assign alloc_fence = cmd_head.fence && !error_pop;
  assign alloc_id = cmd_head.id;
  assign alloc_domain = cmd_head.domain;

  always_comb begin
    route_in.drop = cmd_head.fence || error_pop;
    route_in.complete = error_pop;
    route_in.slice = cmd_head.slice;
    route_in.last_beat = cmd_head.last_beat;
    route_in.slot = alloc_slot;
  end

  wsb_gpu_fifo #(
    .WIDTH($bits(route_t)),
    .DEPTH(4)
  ) u_route_fifo (
    .clk(clk),
    .rst(rst),
    .push(cmd_pop),
    .push_data(route_in),
    .pop(route_pop),
    .head(route_head),
    .valid(route_valid),
    .space(route_space),
    .space_next(route_space_next),
    .count(route_count)
  );

  // beat mover, in command order
  assign at_last = (beat_count == route_head.last_beat);
  assign beat_valid = route_valid && !route_head.drop && w_valid;
  assign beat_slice = route_head.slice;
  assign beat_data = w_head.data;
  assign beat_strb = w_head.strb;
  assign beat_last = at_last;
  assign w_pop = route_valid && w_valid && (route_head.drop || beat_ready);
  assign route_pop = w_pop && at_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (route_pop) begin
      beat_count <= '0;
    end else if (w_pop) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // rejected requests are answered once their last beat is gone
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= route_pop && route_head.complete;
    end
  end

  always_ff @(posedge clk) begin
    error_slot <= route_head.slot;
  end

  // b queue
  logic [11:0] b_head;
  logic b_push;
  logic b_pop;
  logic [1:0] b_count;
  logic b_space_next;

  assign b_push = rsp_valid && rsp_ready;
  assign bvalid = bvalid_q && !halt;
  assign b_pop = bvalid && bready;

  wsb_gpu_fifo #(
    .WIDTH(12),
    .DEPTH(2),
    .LATE_POP(1'b1)
  ) u_b_fifo (
    .clk(clk),
    .rst(rst),
    .push(b_push),
    .push_data({rsp_id, rsp_resp}),
    .pop(b_pop),
    .head(b_head),
    .valid(bvalid_q),
    .space(rsp_ready),
    .space_next(b_space_next),
    .count(b_count)
  );

  assign bid = b_head[11:2];
  assign bresp = b_head[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_done <= 1'b0;
      b_done_error <= 1'b0;
    end else begin
      b_done <= b_pop;
      b_done_error <= b_pop && (bresp == RESP_SLVERR);
    end
  end

  assign slverr_pulse = b_done_error;

  assign unused_w = ^{aw_space, aw_space_next, w_space, w_space_next, b_count, b_space_next, cmd_space, cmd_space_next, route_count,
                      route_space_next, wlast, awaddr[4:0], lookup_aw.stream};

endmodule
