module wsb_crossbar (
  input  logic clk,
  input  logic rst,

  input  logic tag_valid,
  input  logic tag_fence,
  input  logic tag_port,
  input  logic [1:0] tag_slice,
  input  logic [33:0] tag_line,
  input  logic tag_half,
  input  logic tag_beats,
  input  logic [4:0] tag_domain,
  input  logic [1:0] tag_epoch,
  input  logic [6:0] tag_tag,
  output logic [3:0] req_space,
  output logic [3:0] order_space,

  input  logic [1:0] beat_valid,
  input  logic [1:0][1:0] beat_slice,
  input  logic [1:0][255:0] beat_data,
  input  logic [1:0][31:0] beat_strb,
  input  logic [1:0] beat_last,
  output logic [1:0] beat_ready,

  output logic [3:0] req_valid,
  input  logic [3:0] req_ready,
  output logic [3:0] req_fence,
  output logic [3:0][33:0] req_line,
  output logic [3:0] req_half,
  output logic [3:0] req_beats,
  output logic [3:0][4:0] req_domain,
  output logic [3:0][1:0] req_epoch,
  output logic [3:0][6:0] req_tag,

  output logic [3:0] wdat_valid,
  input  logic [3:0] wdat_ready,
  output logic [3:0][255:0] wdat_data,
  output logic [3:0][31:0] wdat_strb,
  output logic [3:0] wdat_last,

  output logic empty
);

  localparam int QUEUE_DEPTH = 4;

  // the order queue's head selects between the two ports for all 289 bits
  // of a slice's write data, so the queue keeps one copy of each entry per
  // group of bits to keep every copy's load near its slice's pins.
  localparam int WDAT_BITS = 256 + 32 + 1;
  localparam int ORDER_COPIES = 8;
  localparam int COPY_BITS = (WDAT_BITS + ORDER_COPIES - 1) / ORDER_COPIES;

  typedef struct packed {
    logic fence;
    logic [33:0] line;
    logic half;
    logic beats;
    logic [4:0] domain;
    logic [1:0] epoch;
    logic [6:0] tag;
  } req_t;

  req_t tag_req;
  req_t [3:0] req_head;
  logic [3:0] req_push;
  logic [3:0] req_pop;
  logic [3:0][2:0] req_count;
  logic [3:0] order_push;
  logic [3:0] order_pop;
  logic [3:0] order_valid;
  logic [3:0] order_head;
  logic [3:0][ORDER_COPIES-1:0] order_copy;
  logic [3:0][WDAT_BITS-1:0] wdat_word;
  logic [3:0][1:0][WDAT_BITS-1:0] beat_copy;
  logic [3:0][2:0] order_count;
  logic [3:0] wdat_take;
  logic [3:0] unused_space;
  logic [3:0] unused_space_next;
  logic [3:0] unused_order_space;
  logic [3:0] unused_order_space_next;

  typedef struct packed {
    logic [1:0] slice;
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;

  beat_t [1:0] beat_in;
  beat_t [1:0] beat_spare;
  logic [1:0] held_valid;
  logic [1:0] spare_valid;
  logic [1:0] spare_valid_next;
  logic [1:0] beat_load;
  logic [1:0] beat_take;

  // beat registers per port
  // a skid pair, so the ports see a registered ready and a slice's ready
  // never reaches the wide port buffers in the same cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beat_in[p] = '{slice: beat_slice[p], data: beat_data[p], strb: beat_strb[p], last: beat_last[p]};
      beat_load[p] = beat_valid[p] && beat_ready[p];
      if (!held_valid[p] || beat_take[p]) begin
        spare_valid_next[p] = 1'b0;
      end else begin
        spare_valid_next[p] = spare_valid[p] || beat_load[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      spare_valid <= '0;
      beat_ready <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!held_valid[p] || beat_take[p]) begin
          held_valid[p] <= spare_valid[p] || beat_load[p];
        end
      end
      spare_valid <= spare_valid_next;
      beat_ready <= ~spare_valid_next;
    end
  end

  // the spare select and the load enable reach every bit of a wide
  // register that is spread out between the ports and the slices, so each
  // group of bits has its own copy of the select, of the valid bit and of
  // the target slice, and works out its own load enable. each slice reads
  // the held beats from a copy of its own, which the layout places at that
  // slice's pins, so the long way from the ports has the whole cycle and
  // only a 2:1 select stands before the pins.
  localparam int BEAT_BITS = $bits(beat_t);
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = (BEAT_BITS + GROUPS - 1) / GROUPS;

  logic [1:0][GROUPS-1:0] use_spare;
  logic [1:0][GROUPS-1:0] group_valid;
  logic [1:0][GROUPS-1:0][1:0] group_slice;
  logic [1:0][GROUPS-1:0] group_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_load[p][g] = !group_valid[p][g];
        for (int s = 0; s < 4; s++) begin
          if (order_valid[s] && wdat_ready[s] && (order_head[s] == 1'(p)) && (group_slice[p][g] == 2'(s))) begin
            group_load[p][g] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      use_spare <= '0;
      group_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        use_spare[p] <= {GROUPS{spare_valid_next[p]}};
        for (int g = 0; g < GROUPS; g++) begin
          if (group_load[p][g]) begin
            group_valid[p][g] <= spare_valid[p] || beat_load[p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_load[p][g]) begin
          group_slice[p][g] <= use_spare[p][g] ? beat_spare[p].slice : beat_in[p].slice;
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < WDAT_BITS; b++) begin
          if (group_load[p][b / GROUP_BITS]) begin
            beat_copy[s][p][b] <= use_spare[p][b / GROUP_BITS] ? beat_spare[p][b] : beat_in[p][b];
          end
        end
      end
      if (!spare_valid[p]) begin
        beat_spare[p] <= beat_in[p];
      end
    end
  end

  assign tag_req = '{fence: tag_fence, line: tag_line, half: tag_half, beats: tag_beats,
                     domain: tag_domain, epoch: tag_epoch, tag: tag_tag};

  for (genvar s = 0; s < 4; s++) begin : g_slice

    // request path, fences go to every slice
    assign req_push[s] = tag_valid && (tag_fence || (tag_slice == 2'(s)));
    assign req_pop[s] = req_valid[s] && req_ready[s];

    wsb_gpu_fifo #(
      .WIDTH($bits(req_t)),
      .DEPTH(QUEUE_DEPTH)
    ) u_req_fifo (
      .clk(clk),
      .rst(rst),
      .push(req_push[s]),
      .push_data(tag_req),
      .pop(req_pop[s]),
      .head(req_head[s]),
      .valid(req_valid[s]),
      .space(unused_space[s]),
      .space_next(unused_space_next[s]),
      .count(req_count[s])
    );

    // one tagged request can already sit in the tag register, so a path
    // offers space only while two entries are free.
    assign req_space[s] = (req_count[s] <= 3'(QUEUE_DEPTH - 2));

    assign req_fence[s] = req_head[s].fence;
    assign req_line[s] = req_head[s].line;
    assign req_half[s] = req_head[s].half;
    assign req_beats[s] = req_head[s].beats;
    assign req_domain[s] = req_head[s].domain;
    assign req_epoch[s] = req_head[s].epoch;
    assign req_tag[s] = req_head[s].tag;

    // source port of each write, in the slice's request order
    assign order_push[s] = tag_valid && !tag_fence && (tag_slice == 2'(s));
    assign order_pop[s] = wdat_take[s] && wdat_last[s];

    wsb_gpu_fifo #(
      .WIDTH(ORDER_COPIES),
      .DEPTH(QUEUE_DEPTH)
    ) u_order_fifo (
      .clk(clk),
      .rst(rst),
      .push(order_push[s]),
      .push_data({ORDER_COPIES{tag_port}}),
      .pop(order_pop[s]),
      .head(order_copy[s]),
      .valid(order_valid[s]),
      .space(unused_order_space[s]),
      .space_next(unused_order_space_next[s]),
      .count(order_count[s])
    );

    assign order_space[s] = (order_count[s] <= 3'(QUEUE_DEPTH - 2));

    // beats of the port at the head of the order
    assign order_head[s] = order_copy[s][0];
    assign wdat_valid[s] = order_valid[s] && held_valid[order_head[s]] && (group_slice[order_head[s]][0] == 2'(s));

    for (genvar b = 0; b < WDAT_BITS; b++) begin : g_wdat_bit
      assign wdat_word[s][b] = order_copy[s][b / COPY_BITS] ? beat_copy[s][1][b] : beat_copy[s][0][b];
    end

    assign wdat_data[s] = wdat_word[s][WDAT_BITS-1:33];
    assign wdat_strb[s] = wdat_word[s][32:1];
    assign wdat_last[s] = wdat_word[s][0];
    assign wdat_take[s] = wdat_valid[s] && wdat_ready[s];

  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beat_take[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (wdat_take[s] && (order_head[s] == 1'(p))) begin
          beat_take[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= (req_valid == '0) && (order_valid == '0) && !tag_valid && (held_valid == '0) && (spare_valid == '0);
    end
  end

endmodule
