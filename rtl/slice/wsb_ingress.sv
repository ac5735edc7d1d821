module wsb_ingress
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // slice request and beat ports
  input  logic req_valid,
  output logic req_ready,
  input  logic req_fence,
  input  logic [LINE_BITS-1:0] req_line,
  input  logic req_half,
  input  logic req_beats,
  input  logic [DOMAIN_BITS-1:0] req_domain,
  input  logic [EPOCH_BITS-1:0] req_epoch,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic wdat_valid,
  output logic wdat_ready,
  input  logic [DATA_BITS-1:0] wdat_data,
  input  logic [STRB_BITS-1:0] wdat_strb,
  input  logic wdat_last,

  // epoch broadcasts
  input  logic close_valid,
  input  logic [DOMAIN_BITS-1:0] close_domain,
  input  logic [EPOCH_BITS-1:0] close_epoch,
  input  logic close_done_valid,
  input  logic [DOMAIN_BITS-1:0] close_done_domain,
  input  logic [EPOCH_BITS-1:0] close_done_epoch,
  output logic closed_valid,
  output logic [DOMAIN_BITS-1:0] closed_domain,
  output logic [EPOCH_BITS-1:0] closed_epoch,
  output logic completed_valid,
  output logic [DOMAIN_BITS-1:0] completed_domain,
  output logic [EPOCH_BITS-1:0] completed_epoch,

  // write acceptance
  output logic ack_valid,
  output logic [TAG_BITS-1:0] ack_tag,

  // request queue head
  output logic head_valid,
  output logic head_fence,
  output logic [LINE_BITS-1:0] head_line,
  output logic head_half,
  output logic head_beats,
  output logic [DOMAIN_BITS-1:0] head_domain,
  output logic [EPOCH_BITS-1:0] head_epoch,
  input  logic head_pop,

  // beat queue head
  output logic [2:0] beat_count,
  output logic [DATA_BITS-1:0] beat_data,
  output logic [STRB_BITS-1:0] beat_strb,
  input  logic beat_pop,

  output logic idle
);

  localparam int REQ_DEPTH = 4;
  localparam int BEAT_DEPTH = 4;
  localparam int ACK_DEPTH = 8;
  localparam int REQ_WIDTH = 1 + LINE_BITS + 2 + DOMAIN_BITS + EPOCH_BITS;

  // input registers
  logic req_sample;
  logic req_ready_q;
  logic req_ready_seen;
  logic req_fence_q;
  logic [LINE_BITS-1:0] req_line_q;
  logic req_half_q;
  logic req_beats_q;
  logic [DOMAIN_BITS-1:0] req_domain_q;
  logic [EPOCH_BITS-1:0] req_epoch_q;
  logic [TAG_BITS-1:0] req_tag_q;
  logic wdat_sample;
  logic wdat_ready_q;
  logic wdat_ready_seen;
  logic [DATA_BITS-1:0] wdat_data_q;
  logic [STRB_BITS-1:0] wdat_strb_q;
  logic wdat_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_sample <= 1'b0;
      req_ready_seen <= 1'b0;
      wdat_sample <= 1'b0;
      wdat_ready_seen <= 1'b0;
      closed_valid <= 1'b0;
      completed_valid <= 1'b0;
    end else begin
      req_sample <= req_valid;
      req_ready_seen <= req_ready_q;
      wdat_sample <= wdat_valid;
      wdat_ready_seen <= wdat_ready_q;
      closed_valid <= close_valid;
      completed_valid <= close_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_fence_q <= req_fence;
    req_line_q <= req_line;
    req_half_q <= req_half;
    req_beats_q <= req_beats;
    req_domain_q <= req_domain;
    req_epoch_q <= req_epoch;
    req_tag_q <= req_tag;
    wdat_data_q <= wdat_data;
    wdat_strb_q <= wdat_strb;
    wdat_last_q <= wdat_last;
    closed_domain <= close_domain;
    closed_epoch <= close_epoch;
    completed_domain <= close_done_domain;
    completed_epoch <= close_done_epoch;
  end

  // a transfer took place when valid met the ready that was driven
  logic req_push;
  logic wdat_push;

  assign req_push = req_sample && req_ready_seen;
  assign wdat_push = wdat_sample && wdat_ready_seen;

  // request queue, popped a cycle late to keep the tag decision off the count; pops are at
  // least two cycles apart, so the head is up to date before the next one
  logic [REQ_WIDTH-1:0] req_head;
  logic [$clog2(REQ_DEPTH):0] req_count;
  logic head_pop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pop_q <= 1'b0;
    end else begin
      head_pop_q <= head_pop;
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

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(head_pop && head_pop_q));
    end
  end

  wsb_ingress_fifo #(
    .WIDTH(REQ_WIDTH),
    .DEPTH(REQ_DEPTH)
  ) u_req_fifo (
    .clk(clk),
    .rst(rst),
    .push(req_push),
    .push_data({req_fence_q, req_line_q, req_half_q, req_beats_q, req_domain_q, req_epoch_q}),
    .pop(head_pop_q),
    .head(req_head),
    .count(req_count)
  );

  assign head_valid = (req_count != '0);
  assign {head_fence, head_line, head_half, head_beats, head_domain, head_epoch} = req_head;

  // beat queue
  logic [DATA_BITS+STRB_BITS-1:0] beat_head;

  wsb_ingress_fifo #(
    .WIDTH(DATA_BITS + STRB_BITS),
    .DEPTH(BEAT_DEPTH)
  ) u_beat_fifo (
    .clk(clk),
    .rst(rst),
    .push(wdat_push),
    .push_data({wdat_data_q, wdat_strb_q}),
    .pop(beat_pop),
    .head(beat_head),
    .count(beat_count)
  );

  assign {beat_data, beat_strb} = beat_head;

  // acceptance, matching each write request with its last beat
  logic ack_push;
  logic ack_pop;
  logic [TAG_BITS-1:0] ack_head;
  logic [$clog2(ACK_DEPTH):0] ack_count;
  logic [3:0] last_count;

  assign ack_push = req_push && !req_fence_q;
  assign ack_pop = (ack_count != '0) && (last_count != '0);

  wsb_ingress_fifo #(
    .WIDTH(TAG_BITS),
    .DEPTH(ACK_DEPTH)
  ) u_ack_fifo (
    .clk(clk),
    .rst(rst),
    .push(ack_push),
    .push_data(req_tag_q),
    .pop(ack_pop),
    .head(ack_head),
    .count(ack_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_count <= '0;
      ack_valid <= 1'b0;
    end else begin
      last_count <= last_count + 4'(wdat_push && wdat_last_q) - 4'(ack_pop);
      ack_valid <= ack_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_pop) begin
      ack_tag <= ack_head;
    end
  end

  // ready for one more after this cycle, assuming a transfer whenever ready is high; the request
  // queue leaves out its pops still to be applied, and the beat and acceptance pops only select
  // between two limits to keep them at the end of the path
  logic [$clog2(REQ_DEPTH)+1:0] req_space_used;
  logic [$clog2(ACK_DEPTH)+1:0] ack_space_used;
  logic [$clog2(BEAT_DEPTH)+1:0] beat_space_used;
  logic req_ready_next;
  logic wdat_ready_next;

  assign req_space_used = req_count + 4'(req_push) + 4'(req_ready_q);
  assign ack_space_used = ack_count + 5'(req_push) + 5'(req_ready_q);
  assign beat_space_used = beat_count + 4'(wdat_push) + 4'(wdat_ready_q);
  assign req_ready_next = (req_space_used < 4'(REQ_DEPTH))
                          && (ack_pop ? (ack_space_used <= 5'(ACK_DEPTH)) : (ack_space_used < 5'(ACK_DEPTH)));
  assign wdat_ready_next = beat_pop ? (beat_space_used <= 4'(BEAT_DEPTH)) : (beat_space_used < 4'(BEAT_DEPTH));

  // the copies that drive the ports are kept apart from those used inside
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      wdat_ready <= 1'b0;
      req_ready_q <= 1'b0;
      wdat_ready_q <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
      wdat_ready <= wdat_ready_next;
      req_ready_q <= req_ready_next;
      wdat_ready_q <= wdat_ready_next;
    end
  end

  assign idle = (req_count == '0) && !req_sample && (beat_count == '0) && !wdat_sample && (ack_count == '0);

endmodule
