module wsb_slice (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic req_valid,
  output logic req_ready,
  input  logic req_fence,
  input  logic [33:0] req_line,
  input  logic req_half,
  input  logic req_beats,
  input  logic [4:0] req_domain,
  input  logic [1:0] req_epoch,
  input  logic [6:0] req_tag,

  input  logic wdat_valid,
  output logic wdat_ready,
  input  logic [255:0] wdat_data,
  input  logic [31:0] wdat_strb,
  input  logic wdat_last,

  input  logic close_valid,
  input  logic [4:0] close_domain,
  input  logic [1:0] close_epoch,
  input  logic close_done_valid,
  input  logic [4:0] close_done_domain,
  input  logic [1:0] close_done_epoch,
  input  logic [9:0] close_hold_cycles,

  output logic ack_valid,
  output logic [6:0] ack_tag,
  output logic drain_valid,
  output logic [4:0] drain_domain,
  output logic [1:0] drain_epoch,
  output logic drain_error,
  output logic drain_idle,

  input  logic chi_link_enable,
  output logic chi_txreq_flitv,
  output logic [62:0] chi_txreq_flit,
  input  logic chi_txreq_lcrdv,
  output logic chi_txdat_flitv,
  output logic [301:0] chi_txdat_flit,
  input  logic chi_txdat_lcrdv,
  input  logic chi_rxrsp_flitv,
  input  logic [26:0] chi_rxrsp_flit,
  output logic chi_rxrsp_lcrdv,
  output logic chi_txlinkactivereq,
  input  logic chi_txlinkactiveack,
  input  logic chi_rxlinkactivereq,
  output logic chi_rxlinkactiveack,

  input  logic mbist_rst,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [8:0] mbist_fail
);

  import wsb_pkg::*;

  // the reset pin goes to one flop, whose fanout the layout buffers
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
  end

  // static settings
  logic [9:0] hold_cycles;
  logic link_enable;

  always_ff @(posedge core_clk) begin
    hold_cycles <= close_hold_cycles;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      link_enable <= 1'b0;
    end else begin
      link_enable <= chi_link_enable;
    end
  end

  // memory test
  logic mbist_rst_q;
  logic mbist_start_q;
  logic mbist_start_prev;
  logic mbist_busy;
  logic mbist_start_pulse;
  logic mbist_finished;
  logic [1:0] mbist_done_delay;
  bist_cmd_t bist;
  logic [8:0] bist_en_macro;
  bist_cmd_t bist_macro [9];
  logic [WAYS-1:0] tag_fail;
  logic [4:0] data_fail;

  always_ff @(posedge core_clk) begin
    mbist_rst_q <= mbist_rst;
    mbist_start_q <= mbist_start;
    mbist_start_prev <= mbist_start_q;
  end

  // a start counts only while the functional logic is held in reset
  assign mbist_start_pulse = mbist_start_q && !mbist_start_prev && rst;

  wsb_mbist u_mbist (
    .clk(core_clk),
    .rst(mbist_rst_q),
    .start(mbist_start_pulse),
    .busy(mbist_busy),
    .done(mbist_finished),
    .bist(bist)
  );

  // one copy of the test command per macro to split the fanout, and done held back by the
  // same delay plus the compare cycle so that the fail flags are final when it rises
  always_ff @(posedge core_clk) begin
    if (mbist_rst_q) begin
      mbist_done_delay <= '0;
    end else begin
      mbist_done_delay <= {mbist_done_delay[0], mbist_finished};
    end
  end

  // the engine owns the macros only while the slice is held in reset, and the clear on !rst
  // also covers an engine that was never reset and whose state is unknown
  always_ff @(posedge core_clk) begin
    if (mbist_rst_q || !rst) begin
      bist_en_macro <= '0;
    end else begin
      bist_en_macro <= {9{mbist_busy}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 9; m++) begin
      bist_macro[m] <= bist;
    end
  end

  assign mbist_done = mbist_done_delay[1];

  assign mbist_fail = {data_fail[4], data_fail[3:0], tag_fail};

  // ingress
  logic head_valid;
  logic head_fence;
  logic [LINE_BITS-1:0] head_line;
  logic head_half;
  logic head_beats;
  logic [DOMAIN_BITS-1:0] head_domain;
  logic [EPOCH_BITS-1:0] head_epoch;
  logic head_pop;
  logic [2:0] beat_count;
  logic [DATA_BITS-1:0] beat_data;
  logic [STRB_BITS-1:0] beat_strb;
  logic beat_pop;
  logic closed_valid;
  logic [DOMAIN_BITS-1:0] closed_domain;
  logic [EPOCH_BITS-1:0] closed_epoch;
  logic completed_valid;
  logic [DOMAIN_BITS-1:0] completed_domain;
  logic [EPOCH_BITS-1:0] completed_epoch;
  logic ingress_idle;

  wsb_ingress u_ingress (
    .clk(core_clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_fence(req_fence),
    .req_line(req_line),
    .req_half(req_half),
    .req_beats(req_beats),
    .req_domain(req_domain),
    .req_epoch(req_epoch),
    .req_tag(req_tag),
    .wdat_valid(wdat_valid),
    .wdat_ready(wdat_ready),
    .wdat_data(wdat_data),
    .wdat_strb(wdat_strb),
    .wdat_last(wdat_last),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .closed_valid(closed_valid),
    .closed_domain(closed_domain),
    .closed_epoch(closed_epoch),
    .completed_valid(completed_valid),
    .completed_domain(completed_domain),
    .completed_epoch(completed_epoch),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .head_valid(head_valid),
    .head_fence(head_fence),
    .head_line(head_line),
    .head_half(head_half),
    .head_beats(head_beats),
    .head_domain(head_domain),
    .head_epoch(head_epoch),
    .head_pop(head_pop),
    .beat_count(beat_count),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_pop(beat_pop),
    .idle(ingress_idle)
  );

  // merge tags
  logic op_valid;
  logic op_first;
  logic [LINE_INDEX_BITS-1:0] op_index;
  logic op_half;
  logic op_beats;
  logic op_ready;
  logic [LINES-1:0] line_busy;
  logic full_valid;
  logic [LINE_INDEX_BITS-1:0] full_index;
  logic free_valid;
  logic [LINE_INDEX_BITS-1:0] free_index;
  logic alloc_valid;
  logic alloc_ready;
  logic [LINE_BITS-1:0] alloc_line;
  logic [LINE_INDEX_BITS-1:0] alloc_index;
  logic [DOMAIN_BITS-1:0] alloc_domain;
  logic [EPOCH_BITS-1:0] alloc_epoch;
  logic alloc_full;
  logic count_valid;
  logic [DOMAIN_BITS-1:0] count_domain;
  logic [EPOCH_BITS-1:0] count_epoch;
  logic marker_valid;
  logic [DOMAIN_BITS-1:0] marker_domain;
  logic [EPOCH_BITS-1:0] marker_epoch;
  logic tags_idle;

  wsb_merge_tags u_merge_tags (
    .clk(core_clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_fence(head_fence),
    .head_line(head_line),
    .head_half(head_half),
    .head_beats(head_beats),
    .head_domain(head_domain),
    .head_epoch(head_epoch),
    .head_pop(head_pop),
    .closed_valid(closed_valid),
    .closed_domain(closed_domain),
    .closed_epoch(closed_epoch),
    .completed_valid(completed_valid),
    .completed_domain(completed_domain),
    .completed_epoch(completed_epoch),
    .hold_cycles(hold_cycles),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_index(op_index),
    .op_half(op_half),
    .op_beats(op_beats),
    .op_ready(op_ready),
    .line_busy(line_busy),
    .full_valid(full_valid),
    .full_index(full_index),
    .free_valid(free_valid),
    .free_index(free_index),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_line(alloc_line),
    .alloc_index(alloc_index),
    .alloc_domain(alloc_domain),
    .alloc_epoch(alloc_epoch),
    .alloc_full(alloc_full),
    .count_valid(count_valid),
    .count_domain(count_domain),
    .count_epoch(count_epoch),
    .marker_valid(marker_valid),
    .marker_domain(marker_domain),
    .marker_epoch(marker_epoch),
    .bist_en(bist_en_macro[3:0]),
    .bist(bist_macro[0:3]),
    .bist_fail(tag_fail),
    .idle(tags_idle)
  );

  // merge data
  logic dread_valid;
  logic dread_ready;
  logic [LINE_INDEX_BITS-1:0] dread_index;
  logic [6:0] dread_entry;
  logic ddata_valid;
  logic [6:0] ddata_entry;
  logic ddata_beat;
  logic [DATA_BITS-1:0] ddata_data;
  logic [STRB_BITS-1:0] ddata_be;
  logic data_idle;

  wsb_merge_data u_merge_data (
    .clk(core_clk),
    .rst(rst),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_index(op_index),
    .op_half(op_half),
    .op_beats(op_beats),
    .op_ready(op_ready),
    .line_busy(line_busy),
    .full_valid(full_valid),
    .full_index(full_index),
    .free_valid(free_valid),
    .free_index(free_index),
    .beat_count(beat_count),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_pop(beat_pop),
    .dread_valid(dread_valid),
    .dread_ready(dread_ready),
    .dread_index(dread_index),
    .dread_entry(dread_entry),
    .ddata_valid(ddata_valid),
    .ddata_entry(ddata_entry),
    .ddata_beat(ddata_beat),
    .ddata_data(ddata_data),
    .ddata_be(ddata_be),
    .bist_en(bist_en_macro[8:4]),
    .bist(bist_macro[4:8]),
    .bist_fail(data_fail),
    .idle(data_idle)
  );

  // tracker, chi port and epoch counters
  logic issue_idle;

  wsb_issue u_issue (
    .clk(core_clk),
    .rst(rst),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_line(alloc_line),
    .alloc_index(alloc_index),
    .alloc_domain(alloc_domain),
    .alloc_epoch(alloc_epoch),
    .alloc_full(alloc_full),
    .count_valid(count_valid),
    .count_domain(count_domain),
    .count_epoch(count_epoch),
    .marker_valid(marker_valid),
    .marker_domain(marker_domain),
    .marker_epoch(marker_epoch),
    .dread_valid(dread_valid),
    .dread_ready(dread_ready),
    .dread_index(dread_index),
    .dread_entry(dread_entry),
    .ddata_valid(ddata_valid),
    .ddata_entry(ddata_entry),
    .ddata_beat(ddata_beat),
    .ddata_data(ddata_data),
    .ddata_be(ddata_be),
    .drain_valid(drain_valid),
    .drain_domain(drain_domain),
    .drain_epoch(drain_epoch),
    .drain_error(drain_error),
    .idle(issue_idle),
    .link_enable(link_enable),
    .chi_txreq_flitv(chi_txreq_flitv),
    .chi_txreq_flit(chi_txreq_flit),
    .chi_txreq_lcrdv(chi_txreq_lcrdv),
    .chi_txdat_flitv(chi_txdat_flitv),
    .chi_txdat_flit(chi_txdat_flit),
    .chi_txdat_lcrdv(chi_txdat_lcrdv),
    .chi_rxrsp_flitv(chi_rxrsp_flitv),
    .chi_rxrsp_flit(chi_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi_rxrsp_lcrdv),
    .chi_txlinkactivereq(chi_txlinkactivereq),
    .chi_txlinkactiveack(chi_txlinkactiveack),
    .chi_rxlinkactivereq(chi_rxlinkactivereq),
    .chi_rxlinkactiveack(chi_rxlinkactiveack)
  );

  // idle report
  always_ff @(posedge core_clk) begin
    if (rst) begin
      drain_idle <= 1'b0;
    end else begin
      drain_idle <= ingress_idle && tags_idle && data_idle && issue_idle;
    end
  end

  // scan chains are stitched after placement
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
