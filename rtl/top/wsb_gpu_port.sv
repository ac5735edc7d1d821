module wsb_gpu_port (
  input  logic clk,
  input  logic rst,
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
  input  logic cmd_taken,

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
  aw_t aw_in;
  aw_t aw_head;
  logic aw_push;
  logic aw_pop;
  logic aw_valid;
  logic aw_space;
  logic aw_space_next;
  logic [1:0] aw_count;
  logic b_handshake;
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;
  logic write_waiting;
  logic fence_leaves;

  assign aw_in = '{id: awid, addr: awaddr[39:5], len: awlen, size: awsize, burst: awburst,
                   stream: awstream, fence: awfence};
  assign aw_push = awvalid && awready;

  wsb_gpu_fifo #(
    .WIDTH($bits(aw_t)),
    .DEPTH(2)
  ) u_aw_fifo (
    .clk(clk),
    .rst(rst),
    .push(aw_push),
    .push_data(aw_in),
    .pop(aw_pop),
    .head(aw_head),
    .valid(aw_valid),
    .space(aw_space),
    .space_next(aw_space_next),
    .count(aw_count)
  );

  // responses owed to the master
  assign b_handshake = bvalid && bready;

  always_comb begin
    outstanding_next = outstanding;
    if (aw_push && !b_handshake) begin
      outstanding_next = outstanding + 7'd1;
    end else if (b_handshake && !aw_push) begin
      outstanding_next = outstanding - 7'd1;
    end
  end

  // while a new fence could be refused, awready rises only for a write
  // that is already waiting on the bus, so a fence is never taken blind.
  assign fence_accept = aw_push && awfence;
  assign write_waiting = awvalid && !awready && !awfence;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      awready <= 1'b0;
      idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      awready <= gpu_enable && aw_space_next && (outstanding_next < 7'(RQ_DEPTH))
                 && (fence_open_ok || write_waiting);
      idle <= (outstanding_next == '0);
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
  beat_t w_head;
  logic w_push;
  logic w_pop;
  logic w_valid;
  logic w_space_next;
  logic [2:0] w_count;
  logic unused_w;

  assign w_push = wvalid && wready;

  wsb_gpu_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(4)
  ) u_w_fifo (
    .clk(clk),
    .rst(rst),
    .push(w_push),
    .push_data({wdata, wstrb}),
    .pop(w_pop),
    .head(w_head),
    .valid(w_valid),
    .space(wready),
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

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      lookup_aw <= aw_head;
    end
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

  // b edge register
  logic [11:0] b_head;
  logic b_push;
  logic [1:0] b_count;
  logic b_space_next;

  assign b_push = rsp_valid && rsp_ready;

  wsb_gpu_fifo #(
    .WIDTH(12),
    .DEPTH(2)
  ) u_b_fifo (
    .clk(clk),
    .rst(rst),
    .push(b_push),
    .push_data({rsp_id, rsp_resp}),
    .pop(bready),
    .head(b_head),
    .valid(bvalid),
    .space(rsp_ready),
    .space_next(b_space_next),
    .count(b_count)
  );

  assign bid = b_head[11:2];
  assign bresp = b_head[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      slverr_pulse <= 1'b0;
    end else begin
      slverr_pulse <= b_handshake && (bresp == RESP_SLVERR);
    end
  end

  assign unused_w = ^{aw_space, aw_count, w_space_next, w_count, cmd_space, cmd_space_next, route_count,
                      route_space_next, b_count, b_space_next, wlast, awaddr[4:0], lookup_aw.stream};

endmodule
