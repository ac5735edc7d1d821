module wsb_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  input  logic gpu0_awvalid,
  output logic gpu0_awready,
  input  logic [9:0] gpu0_awid,
  input  logic [39:0] gpu0_awaddr,
  input  logic [7:0] gpu0_awlen,
  input  logic [2:0] gpu0_awsize,
  input  logic [1:0] gpu0_awburst,
  input  logic [7:0] gpu0_awstream,
  input  logic gpu0_awfence,
  input  logic gpu0_wvalid,
  output logic gpu0_wready,
  input  logic [255:0] gpu0_wdata,
  input  logic [31:0] gpu0_wstrb,
  input  logic gpu0_wlast,
  output logic gpu0_bvalid,
  input  logic gpu0_bready,
  output logic [9:0] gpu0_bid,
  output logic [1:0] gpu0_bresp,

  input  logic gpu1_awvalid,
  output logic gpu1_awready,
  input  logic [9:0] gpu1_awid,
  input  logic [39:0] gpu1_awaddr,
  input  logic [7:0] gpu1_awlen,
  input  logic [2:0] gpu1_awsize,
  input  logic [1:0] gpu1_awburst,
  input  logic [7:0] gpu1_awstream,
  input  logic gpu1_awfence,
  input  logic gpu1_wvalid,
  output logic gpu1_wready,
  input  logic [255:0] gpu1_wdata,
  input  logic [31:0] gpu1_wstrb,
  input  logic gpu1_wlast,
  output logic gpu1_bvalid,
  input  logic gpu1_bready,
  output logic [9:0] gpu1_bid,
  output logic [1:0] gpu1_bresp,

  output logic chi0_txreq_flitv,
  output logic [62:0] chi0_txreq_flit,
  input  logic chi0_txreq_lcrdv,
  output logic chi0_txdat_flitv,
  output logic [301:0] chi0_txdat_flit,
  input  logic chi0_txdat_lcrdv,
  input  logic chi0_rxrsp_flitv,
  input  logic [26:0] chi0_rxrsp_flit,
  output logic chi0_rxrsp_lcrdv,
  output logic chi0_txlinkactivereq,
  input  logic chi0_txlinkactiveack,
  input  logic chi0_rxlinkactivereq,
  output logic chi0_rxlinkactiveack,

  output logic chi1_txreq_flitv,
  output logic [62:0] chi1_txreq_flit,
  input  logic chi1_txreq_lcrdv,
  output logic chi1_txdat_flitv,
  output logic [301:0] chi1_txdat_flit,
  input  logic chi1_txdat_lcrdv,
  input  logic chi1_rxrsp_flitv,
  input  logic [26:0] chi1_rxrsp_flit,
  output logic chi1_rxrsp_lcrdv,
  output logic chi1_txlinkactivereq,
  input  logic chi1_txlinkactiveack,
  input  logic chi1_rxlinkactivereq,
  output logic chi1_rxlinkactiveack,

  output logic chi2_txreq_flitv,
  output logic [62:0] chi2_txreq_flit,
  input  logic chi2_txreq_lcrdv,
  output logic chi2_txdat_flitv,
  output logic [301:0] chi2_txdat_flit,
  input  logic chi2_txdat_lcrdv,
  input  logic chi2_rxrsp_flitv,
  input  logic [26:0] chi2_rxrsp_flit,
  output logic chi2_rxrsp_lcrdv,
  output logic chi2_txlinkactivereq,
  input  logic chi2_txlinkactiveack,
  input  logic chi2_rxlinkactivereq,
  output logic chi2_rxlinkactiveack,

  output logic chi3_txreq_flitv,
  output logic [62:0] chi3_txreq_flit,
  input  logic chi3_txreq_lcrdv,
  output logic chi3_txdat_flitv,
  output logic [301:0] chi3_txdat_flit,
  input  logic chi3_txdat_lcrdv,
  input  logic chi3_rxrsp_flitv,
  input  logic [26:0] chi3_rxrsp_flit,
  output logic chi3_rxrsp_lcrdv,
  output logic chi3_txlinkactivereq,
  input  logic chi3_txlinkactiveack,
  input  logic chi3_rxlinkactivereq,
  output logic chi3_rxlinkactiveack,

  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_phase,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  import wsb_pkg::*;

  // core reset
  logic core_rst_n_sync;
  logic core_rst_sampled_n;
  logic core_rst;
  logic [3:0] slice_rst_n;

  wsb_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_pin_n(core_rst_n),
    .rst_n_out(core_rst_n_sync),
    .sampled_n(core_rst_sampled_n)
  );

  assign core_rst = !core_rst_n_sync;

  // The GPU ports' registers enter reset one edge after the rest of the top,
  // so their handshakes are masked from the top's own edge. Each port has its
  // own copy of the synchronizer's second stage, because the synchronized
  // reset reaches the ports' outputs too late through its fanout.
  logic [1:0] port_halt_stage;
  logic [1:0] port_halt;

  always_ff @(posedge core_clk) begin
    port_halt_stage <= {2{!core_rst_sampled_n}};
  end

  assign port_halt = test_mode ? {2{core_rst}} : port_halt_stage;

  // one stage per slice, placed beside its slice, and one per datapath
  // unit, so the synchronized reset never crosses the die in one cycle.
  // The tagger, the crossbar and the fence unit each take a copy of their
  // own, because one shared copy reached them through 530 ps of buffers, and
  // the fence unit takes one for each group of eight domains.
  // The stream table keeps the synchronized reset, because the register
  // block may send it a command in the first cycle after reset.
  logic [1:0] port_rst;
  logic [1:0] queue_rst;
  logic [2:0] center_rst;
  logic [3:0] fence_rst;
  logic [3:0] edge_rst;

  always_ff @(posedge core_clk) begin
    slice_rst_n <= {4{core_rst_n_sync}};
    port_rst <= {2{!core_rst_n_sync}};
    queue_rst <= {2{!core_rst_n_sync}};
    center_rst <= {3{!core_rst_n_sync}};
    fence_rst <= {4{!core_rst_n_sync}};
    edge_rst <= {4{!core_rst_n_sync}};
  end

  // configuration clock and registers
  logic cfg_clk;
  logic cfg_rst;
  logic cfg_phase;
  logic cfg_in_reset;
  logic gpu_enable;
  logic link_enable;
  logic [9:0] hold_cycles;
  logic table_cmd_valid;
  logic table_cmd_write;
  logic [7:0] table_cmd_index;
  logic table_cmd_unmap;
  logic [4:0] table_cmd_domain;
  logic table_rsp_valid;
  logic table_rsp_mapped;
  logic [4:0] table_rsp_domain;
  logic status_idle;
  logic [3:0] status_links_up;
  logic [1:0] slverr_pulse;
  logic config_gpu_enable;
  logic config_link_enable;
  logic [9:0] config_hold_cycles;

  wsb_cfg_div u_cfg_div (
    .core_clk(core_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .phase(cfg_phase),
    .cfg_in_reset(cfg_in_reset)
  );

  assign s_axil_phase = cfg_phase;

  wsb_axil_regs u_axil_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .phase(cfg_phase),
    .cfg_in_reset(cfg_in_reset),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .gpu_enable(config_gpu_enable),
    .link_enable(config_link_enable),
    .hold_cycles(config_hold_cycles),
    .table_cmd_valid(table_cmd_valid),
    .table_cmd_write(table_cmd_write),
    .table_cmd_index(table_cmd_index),
    .table_cmd_unmap(table_cmd_unmap),
    .table_cmd_domain(table_cmd_domain),
    .table_rsp_valid(table_rsp_valid),
    .table_rsp_mapped(table_rsp_mapped),
    .table_rsp_domain(table_rsp_domain),
    .status_idle(status_idle),
    .status_links_up(status_links_up),
    .slverr_pulse(slverr_pulse)
  );

  // static controls cross the die in two register stages
  // gpu_enable is left out, because a port must stop accepting writes by the
  // time the register write that cleared it has been answered. The register
  // block holds back the B of a CTRL write by one cfg_clk cycle for this.
  logic [1:0] link_enable_stage;
  logic [1:0][9:0] hold_cycles_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_enable_stage <= '1;
      hold_cycles_stage <= {2{10'd64}};
    end else begin
      link_enable_stage <= {link_enable_stage[0], config_link_enable};
      hold_cycles_stage <= {hold_cycles_stage[0], config_hold_cycles};
    end
  end

  assign gpu_enable = config_gpu_enable;
  assign link_enable = link_enable_stage[1];
  assign hold_cycles = hold_cycles_stage[1];

  // test access and memory bist
  logic mbist_rst;
  logic mbist_start;
  logic [4:0] mbist_done;
  logic [38:0] mbist_fail;
  logic top_bist_busy;
  logic top_bist_done;
  logic top_bist_en;
  bist_cmd_t top_bist;
  logic [2:0] top_bist_fail;

  wsb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .mbist_rst(mbist_rst),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // the engine may only start while the core is held in reset, and it owns
  // the macros only while that reset lasts.
  wsb_mbist u_mbist (
    .clk(core_clk),
    .rst(mbist_rst),
    .start(mbist_start && core_rst),
    .busy(top_bist_busy),
    .done(top_bist_done),
    .bist(top_bist)
  );

  assign top_bist_en = top_bist_busy && core_rst;

  // gpu ports
  logic [1:0] lookup_valid;
  logic [1:0][7:0] lookup_stream;
  logic [1:0] lookup_grant;
  logic result_mapped;
  logic [4:0] result_domain;
  logic [1:0] cmd_valid;
  logic [1:0] cmd_fence;
  logic [1:0][33:0] cmd_line;
  logic [1:0] cmd_half;
  logic [1:0] cmd_beats;
  logic [1:0][4:0] cmd_domain;
  logic [1:0][1:0] cmd_slice;
  logic [1:0] cmd_ready;
  logic [1:0] slot_valid;
  logic [1:0][5:0] alloc_slot;
  logic [1:0] alloc_valid;
  logic [1:0] alloc_fence;
  logic [1:0][9:0] alloc_id;
  logic [1:0][4:0] alloc_domain;
  logic [1:0] error_valid;
  logic [1:0][5:0] error_slot;
  logic [1:0] beat_valid;
  logic [1:0][1:0] beat_slice;
  logic [1:0][255:0] beat_data;
  logic [1:0][31:0] beat_strb;
  logic [1:0] beat_last;
  logic [1:0] beat_ready;
  logic [1:0] rsp_valid;
  logic [1:0][9:0] rsp_id;
  logic [1:0][1:0] rsp_resp;
  logic [1:0] rsp_ready;
  logic [1:0] fence_open_ok;
  logic [1:0] fence_accept;
  logic [1:0][2:0] fence_in_flight;
  logic [1:0] port_idle;
  logic [1:0] queue_empty;

  wsb_gpu_port u_port0 (
    .clk(core_clk),
    .rst(port_rst[0]),
    .halt(port_halt[0]),
    .gpu_enable(gpu_enable),
    .awvalid(gpu0_awvalid),
    .awready(gpu0_awready),
    .awid(gpu0_awid),
    .awaddr(gpu0_awaddr),
    .awlen(gpu0_awlen),
    .awsize(gpu0_awsize),
    .awburst(gpu0_awburst),
    .awstream(gpu0_awstream),
    .awfence(gpu0_awfence),
    .wvalid(gpu0_wvalid),
    .wready(gpu0_wready),
    .wdata(gpu0_wdata),
    .wstrb(gpu0_wstrb),
    .wlast(gpu0_wlast),
    .bvalid(gpu0_bvalid),
    .bready(gpu0_bready),
    .bid(gpu0_bid),
    .bresp(gpu0_bresp),
    .lookup_valid(lookup_valid[0]),
    .lookup_stream(lookup_stream[0]),
    .lookup_grant(lookup_grant[0]),
    .result_mapped(result_mapped),
    .result_domain(result_domain),
    .cmd_valid(cmd_valid[0]),
    .cmd_fence(cmd_fence[0]),
    .cmd_line(cmd_line[0]),
    .cmd_half(cmd_half[0]),
    .cmd_beats(cmd_beats[0]),
    .cmd_domain(cmd_domain[0]),
    .cmd_slice(cmd_slice[0]),
    .cmd_ready(cmd_ready[0]),
    .slot_valid(slot_valid[0]),
    .alloc_valid(alloc_valid[0]),
    .alloc_fence(alloc_fence[0]),
    .alloc_id(alloc_id[0]),
    .alloc_domain(alloc_domain[0]),
    .alloc_slot(alloc_slot[0]),
    .error_valid(error_valid[0]),
    .error_slot(error_slot[0]),
    .beat_valid(beat_valid[0]),
    .beat_slice(beat_slice[0]),
    .beat_data(beat_data[0]),
    .beat_strb(beat_strb[0]),
    .beat_last(beat_last[0]),
    .beat_ready(beat_ready[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_id(rsp_id[0]),
    .rsp_resp(rsp_resp[0]),
    .rsp_ready(rsp_ready[0]),
    .fence_open_ok(fence_open_ok[0]),
    .fence_accept(fence_accept[0]),
    .fence_in_flight(fence_in_flight[0]),
    .slverr_pulse(slverr_pulse[0]),
    .idle(port_idle[0])
  );

  wsb_gpu_port u_port1 (
    .clk(core_clk),
    .rst(port_rst[1]),
    .halt(port_halt[1]),
    .gpu_enable(gpu_enable),
    .awvalid(gpu1_awvalid),
    .awready(gpu1_awready),
    .awid(gpu1_awid),
    .awaddr(gpu1_awaddr),
    .awlen(gpu1_awlen),
    .awsize(gpu1_awsize),
    .awburst(gpu1_awburst),
    .awstream(gpu1_awstream),
    .awfence(gpu1_awfence),
    .wvalid(gpu1_wvalid),
    .wready(gpu1_wready),
    .wdata(gpu1_wdata),
    .wstrb(gpu1_wstrb),
    .wlast(gpu1_wlast),
    .bvalid(gpu1_bvalid),
    .bready(gpu1_bready),
    .bid(gpu1_bid),
    .bresp(gpu1_bresp),
    .lookup_valid(lookup_valid[1]),
    .lookup_stream(lookup_stream[1]),
    .lookup_grant(lookup_grant[1]),
    .result_mapped(result_mapped),
    .result_domain(result_domain),
    .cmd_valid(cmd_valid[1]),
    .cmd_fence(cmd_fence[1]),
    .cmd_line(cmd_line[1]),
    .cmd_half(cmd_half[1]),
    .cmd_beats(cmd_beats[1]),
    .cmd_domain(cmd_domain[1]),
    .cmd_slice(cmd_slice[1]),
    .cmd_ready(cmd_ready[1]),
    .slot_valid(slot_valid[1]),
    .alloc_valid(alloc_valid[1]),
    .alloc_fence(alloc_fence[1]),
    .alloc_id(alloc_id[1]),
    .alloc_domain(alloc_domain[1]),
    .alloc_slot(alloc_slot[1]),
    .error_valid(error_valid[1]),
    .error_slot(error_slot[1]),
    .beat_valid(beat_valid[1]),
    .beat_slice(beat_slice[1]),
    .beat_data(beat_data[1]),
    .beat_strb(beat_strb[1]),
    .beat_last(beat_last[1]),
    .beat_ready(beat_ready[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_id(rsp_id[1]),
    .rsp_resp(rsp_resp[1]),
    .rsp_ready(rsp_ready[1]),
    .fence_open_ok(fence_open_ok[1]),
    .fence_accept(fence_accept[1]),
    .fence_in_flight(fence_in_flight[1]),
    .slverr_pulse(slverr_pulse[1]),
    .idle(port_idle[1])
  );

  // stream table
  wsb_stream_map u_stream_map (
    .clk(core_clk),
    .rst(core_rst),
    .lookup_valid(lookup_valid),
    .lookup_stream(lookup_stream),
    .lookup_grant(lookup_grant),
    .result_mapped(result_mapped),
    .result_domain(result_domain),
    .table_cmd_valid(table_cmd_valid),
    .table_cmd_write(table_cmd_write),
    .table_cmd_index(table_cmd_index),
    .table_cmd_unmap(table_cmd_unmap),
    .table_cmd_domain(table_cmd_domain),
    .table_rsp_valid(table_rsp_valid),
    .table_rsp_mapped(table_rsp_mapped),
    .table_rsp_domain(table_rsp_domain),
    .bist_en(top_bist_en),
    .bist(top_bist),
    .bist_fail(top_bist_fail[0])
  );

  // ordering point
  logic [3:0] req_space;
  logic [3:0] order_space;
  logic [31:0][1:0] oldest_epoch;
  logic [31:0][1:0] current_epoch;
  logic tag_valid;
  logic tag_fence;
  logic tag_port;
  logic [1:0] tag_slice;
  logic [33:0] tag_line;
  logic tag_half;
  logic tag_beats;
  logic [4:0] tag_domain;
  logic [1:0] tag_epoch;
  logic [6:0] tag_tag;
  logic close_valid;
  logic [4:0] close_domain;
  logic [1:0] close_epoch;

  wsb_epoch_tagger u_tagger (
    .clk(core_clk),
    .rst(center_rst[0]),
    .cmd_valid(cmd_valid),
    .cmd_fence(cmd_fence),
    .cmd_line(cmd_line),
    .cmd_half(cmd_half),
    .cmd_beats(cmd_beats),
    .cmd_domain(cmd_domain),
    .cmd_slice(cmd_slice),
    .cmd_slot(alloc_slot),
    .cmd_ready(cmd_ready),
    .req_space(req_space),
    .order_space(order_space),
    .oldest_epoch(oldest_epoch),
    .current_epoch(current_epoch),
    .fence_accept(fence_accept),
    .fence_in_flight(fence_in_flight),
    .fence_open_ok(fence_open_ok),
    .tag_valid(tag_valid),
    .tag_fence(tag_fence),
    .tag_port(tag_port),
    .tag_slice(tag_slice),
    .tag_line(tag_line),
    .tag_half(tag_half),
    .tag_beats(tag_beats),
    .tag_domain(tag_domain),
    .tag_epoch(tag_epoch),
    .tag_tag(tag_tag),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch)
  );

  // crossbar
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0] req_fence;
  logic [3:0][33:0] req_line;
  logic [3:0] req_half;
  logic [3:0] req_beats;
  logic [3:0][4:0] req_domain;
  logic [3:0][1:0] req_epoch;
  logic [3:0][6:0] req_tag;
  logic [3:0] wdat_valid;
  logic [3:0] wdat_ready;
  logic [3:0][255:0] wdat_data;
  logic [3:0][31:0] wdat_strb;
  logic [3:0] wdat_last;
  logic crossbar_empty;

  wsb_crossbar u_crossbar (
    .clk(core_clk),
    .rst(center_rst[1]),
    .tag_valid(tag_valid),
    .tag_fence(tag_fence),
    .tag_port(tag_port),
    .tag_slice(tag_slice),
    .tag_line(tag_line),
    .tag_half(tag_half),
    .tag_beats(tag_beats),
    .tag_domain(tag_domain),
    .tag_epoch(tag_epoch),
    .tag_tag(tag_tag),
    .req_space(req_space),
    .order_space(order_space),
    .beat_valid(beat_valid),
    .beat_slice(beat_slice),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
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
    .empty(crossbar_empty)
  );

  // fence completion
  logic [3:0] drain_valid;
  logic [3:0][4:0] drain_domain;
  logic [3:0][1:0] drain_epoch;
  logic [3:0] drain_error;
  logic [3:0] drain_idle;
  logic [31:0] fence_complete;
  logic [1:0][31:0][1:0] queue_epoch;
  logic [31:0] fence_error;
  logic close_done_valid;
  logic [4:0] close_done_domain;
  logic [1:0] close_done_epoch;
  logic fence_idle;

  wsb_fence_unit u_fence_unit (
    .clk(core_clk),
    .rst(fence_rst),
    .drain_valid(drain_valid),
    .drain_domain(drain_domain),
    .drain_epoch(drain_epoch),
    .drain_error(drain_error),
    .current_epoch(current_epoch),
    .slices_oldest(oldest_epoch),
    .queue_epoch(queue_epoch),
    .complete(fence_complete),
    .complete_error(fence_error),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .idle(fence_idle)
  );

  // write acks, registered and split by port
  logic [3:0] ack_valid;
  logic [3:0][6:0] ack_tag;
  logic [3:0] ack_seen;
  logic [3:0][6:0] ack_seen_tag;
  logic [1:0][3:0] port_ack;
  logic [3:0][5:0] ack_slot;

  always_ff @(posedge core_clk) begin
    if (center_rst[2]) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_seen_tag <= ack_tag;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ack_slot[s] = ack_seen_tag[s][5:0];
      port_ack[0][s] = ack_seen[s] && !ack_seen_tag[s][6];
      port_ack[1][s] = ack_seen[s] && ack_seen_tag[s][6];
    end
  end

  // response queues
  // a fence slot takes its epoch from the tag register
  logic [1:0] fence_tagged;

  assign fence_tagged[0] = tag_valid && tag_fence && !tag_port;
  assign fence_tagged[1] = tag_valid && tag_fence && tag_port;

  wsb_resp_queue u_resp_queue0 (
    .clk(core_clk),
    .rst(queue_rst[0]),
    .alloc_valid(alloc_valid[0]),
    .alloc_fence(alloc_fence[0]),
    .alloc_id(alloc_id[0]),
    .alloc_domain(alloc_domain[0]),
    .alloc_slot(alloc_slot[0]),
    .slot_valid(slot_valid[0]),
    .epoch_valid(fence_tagged[0]),
    .epoch_slot(tag_tag[5:0]),
    .epoch_value(tag_epoch),
    .ack_valid(port_ack[0]),
    .ack_slot(ack_slot),
    .error_valid(error_valid[0]),
    .error_slot(error_slot[0]),
    .fence_complete(fence_complete),
    .fence_error(fence_error),
    .fence_epoch(queue_epoch[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_id(rsp_id[0]),
    .rsp_resp(rsp_resp[0]),
    .rsp_ready(rsp_ready[0]),
    .empty(queue_empty[0]),
    .bist_en(top_bist_en),
    .bist(top_bist),
    .bist_fail(top_bist_fail[1])
  );

  wsb_resp_queue u_resp_queue1 (
    .clk(core_clk),
    .rst(queue_rst[1]),
    .alloc_valid(alloc_valid[1]),
    .alloc_fence(alloc_fence[1]),
    .alloc_id(alloc_id[1]),
    .alloc_domain(alloc_domain[1]),
    .alloc_slot(alloc_slot[1]),
    .slot_valid(slot_valid[1]),
    .epoch_valid(fence_tagged[1]),
    .epoch_slot(tag_tag[5:0]),
    .epoch_value(tag_epoch),
    .ack_valid(port_ack[1]),
    .ack_slot(ack_slot),
    .error_valid(error_valid[1]),
    .error_slot(error_slot[1]),
    .fence_complete(fence_complete),
    .fence_error(fence_error),
    .fence_epoch(queue_epoch[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_id(rsp_id[1]),
    .rsp_resp(rsp_resp[1]),
    .rsp_ready(rsp_ready[1]),
    .empty(queue_empty[1]),
    .bist_en(top_bist_en),
    .bist(top_bist),
    .bist_fail(top_bist_fail[2])
  );

  // slices and their chi edge registers
  logic [3:0] slice_mbist_done;
  logic [3:0][8:0] slice_mbist_fail;
  logic [3:0] link_up;

  logic [3:0] slice_txreq_flitv;
  logic [3:0][62:0] slice_txreq_flit;
  logic [3:0] slice_txreq_lcrdv;
  logic [3:0] slice_txdat_flitv;
  logic [3:0][301:0] slice_txdat_flit;
  logic [3:0] slice_txdat_lcrdv;
  logic [3:0] slice_rxrsp_flitv;
  logic [3:0][26:0] slice_rxrsp_flit;
  logic [3:0] slice_rxrsp_lcrdv;
  logic [3:0] slice_txlinkactivereq;
  logic [3:0] slice_txlinkactiveack;
  logic [3:0] slice_rxlinkactivereq;
  logic [3:0] slice_rxlinkactiveack;

  wsb_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:8]),
    .scan_out(scan_out[23:8]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_fence(req_fence[0]),
    .req_line(req_line[0]),
    .req_half(req_half[0]),
    .req_beats(req_beats[0]),
    .req_domain(req_domain[0]),
    .req_epoch(req_epoch[0]),
    .req_tag(req_tag[0]),
    .wdat_valid(wdat_valid[0]),
    .wdat_ready(wdat_ready[0]),
    .wdat_data(wdat_data[0]),
    .wdat_strb(wdat_strb[0]),
    .wdat_last(wdat_last[0]),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .close_hold_cycles(hold_cycles),
    .ack_valid(ack_valid[0]),
    .ack_tag(ack_tag[0]),
    .drain_valid(drain_valid[0]),
    .drain_domain(drain_domain[0]),
    .drain_epoch(drain_epoch[0]),
    .drain_error(drain_error[0]),
    .drain_idle(drain_idle[0]),
    .chi_link_enable(link_enable),
    .chi_txreq_flitv(slice_txreq_flitv[0]),
    .chi_txreq_flit(slice_txreq_flit[0]),
    .chi_txreq_lcrdv(slice_txreq_lcrdv[0]),
    .chi_txdat_flitv(slice_txdat_flitv[0]),
    .chi_txdat_flit(slice_txdat_flit[0]),
    .chi_txdat_lcrdv(slice_txdat_lcrdv[0]),
    .chi_rxrsp_flitv(slice_rxrsp_flitv[0]),
    .chi_rxrsp_flit(slice_rxrsp_flit[0]),
    .chi_rxrsp_lcrdv(slice_rxrsp_lcrdv[0]),
    .chi_txlinkactivereq(slice_txlinkactivereq[0]),
    .chi_txlinkactiveack(slice_txlinkactiveack[0]),
    .chi_rxlinkactivereq(slice_rxlinkactivereq[0]),
    .chi_rxlinkactiveack(slice_rxlinkactiveack[0]),
    .mbist_rst(mbist_rst),
    .mbist_start(mbist_start),
    .mbist_done(slice_mbist_done[0]),
    .mbist_fail(slice_mbist_fail[0])
  );

  wsb_chi_edge u_edge0 (
    .clk(core_clk),
    .rst(edge_rst[0]),
    .slice_txreq_flitv(slice_txreq_flitv[0]),
    .slice_txreq_flit(slice_txreq_flit[0]),
    .slice_txreq_lcrdv(slice_txreq_lcrdv[0]),
    .slice_txdat_flitv(slice_txdat_flitv[0]),
    .slice_txdat_flit(slice_txdat_flit[0]),
    .slice_txdat_lcrdv(slice_txdat_lcrdv[0]),
    .slice_rxrsp_flitv(slice_rxrsp_flitv[0]),
    .slice_rxrsp_flit(slice_rxrsp_flit[0]),
    .slice_rxrsp_lcrdv(slice_rxrsp_lcrdv[0]),
    .slice_txlinkactivereq(slice_txlinkactivereq[0]),
    .slice_txlinkactiveack(slice_txlinkactiveack[0]),
    .slice_rxlinkactivereq(slice_rxlinkactivereq[0]),
    .slice_rxlinkactiveack(slice_rxlinkactiveack[0]),
    .chi_txreq_flitv(chi0_txreq_flitv),
    .chi_txreq_flit(chi0_txreq_flit),
    .chi_txreq_lcrdv(chi0_txreq_lcrdv),
    .chi_txdat_flitv(chi0_txdat_flitv),
    .chi_txdat_flit(chi0_txdat_flit),
    .chi_txdat_lcrdv(chi0_txdat_lcrdv),
    .chi_rxrsp_flitv(chi0_rxrsp_flitv),
    .chi_rxrsp_flit(chi0_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi0_rxrsp_lcrdv),
    .chi_txlinkactivereq(chi0_txlinkactivereq),
    .chi_txlinkactiveack(chi0_txlinkactiveack),
    .chi_rxlinkactivereq(chi0_rxlinkactivereq),
    .chi_rxlinkactiveack(chi0_rxlinkactiveack),
    .link_up(link_up[0])
  );

  wsb_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:24]),
    .scan_out(scan_out[39:24]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_fence(req_fence[1]),
    .req_line(req_line[1]),
    .req_half(req_half[1]),
    .req_beats(req_beats[1]),
    .req_domain(req_domain[1]),
    .req_epoch(req_epoch[1]),
    .req_tag(req_tag[1]),
    .wdat_valid(wdat_valid[1]),
    .wdat_ready(wdat_ready[1]),
    .wdat_data(wdat_data[1]),
    .wdat_strb(wdat_strb[1]),
    .wdat_last(wdat_last[1]),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .close_hold_cycles(hold_cycles),
    .ack_valid(ack_valid[1]),
    .ack_tag(ack_tag[1]),
    .drain_valid(drain_valid[1]),
    .drain_domain(drain_domain[1]),
    .drain_epoch(drain_epoch[1]),
    .drain_error(drain_error[1]),
    .drain_idle(drain_idle[1]),
    .chi_link_enable(link_enable),
    .chi_txreq_flitv(slice_txreq_flitv[1]),
    .chi_txreq_flit(slice_txreq_flit[1]),
    .chi_txreq_lcrdv(slice_txreq_lcrdv[1]),
    .chi_txdat_flitv(slice_txdat_flitv[1]),
    .chi_txdat_flit(slice_txdat_flit[1]),
    .chi_txdat_lcrdv(slice_txdat_lcrdv[1]),
    .chi_rxrsp_flitv(slice_rxrsp_flitv[1]),
    .chi_rxrsp_flit(slice_rxrsp_flit[1]),
    .chi_rxrsp_lcrdv(slice_rxrsp_lcrdv[1]),
    .chi_txlinkactivereq(slice_txlinkactivereq[1]),
    .chi_txlinkactiveack(slice_txlinkactiveack[1]),
    .chi_rxlinkactivereq(slice_rxlinkactivereq[1]),
    .chi_rxlinkactiveack(slice_rxlinkactiveack[1]),
    .mbist_rst(mbist_rst),
    .mbist_start(mbist_start),
    .mbist_done(slice_mbist_done[1]),
    .mbist_fail(slice_mbist_fail[1])
  );

  wsb_chi_edge u_edge1 (
    .clk(core_clk),
    .rst(edge_rst[1]),
    .slice_txreq_flitv(slice_txreq_flitv[1]),
    .slice_txreq_flit(slice_txreq_flit[1]),
    .slice_txreq_lcrdv(slice_txreq_lcrdv[1]),
    .slice_txdat_flitv(slice_txdat_flitv[1]),
    .slice_txdat_flit(slice_txdat_flit[1]),
    .slice_txdat_lcrdv(slice_txdat_lcrdv[1]),
    .slice_rxrsp_flitv(slice_rxrsp_flitv[1]),
    .slice_rxrsp_flit(slice_rxrsp_flit[1]),
    .slice_rxrsp_lcrdv(slice_rxrsp_lcrdv[1]),
    .slice_txlinkactivereq(slice_txlinkactivereq[1]),
    .slice_txlinkactiveack(slice_txlinkactiveack[1]),
    .slice_rxlinkactivereq(slice_rxlinkactivereq[1]),
    .slice_rxlinkactiveack(slice_rxlinkactiveack[1]),
    .chi_txreq_flitv(chi1_txreq_flitv),
    .chi_txreq_flit(chi1_txreq_flit),
    .chi_txreq_lcrdv(chi1_txreq_lcrdv),
    .chi_txdat_flitv(chi1_txdat_flitv),
    .chi_txdat_flit(chi1_txdat_flit),
    .chi_txdat_lcrdv(chi1_txdat_lcrdv),
    .chi_rxrsp_flitv(chi1_rxrsp_flitv),
    .chi_rxrsp_flit(chi1_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi1_rxrsp_lcrdv),
    .chi_txlinkactivereq(chi1_txlinkactivereq),
    .chi_txlinkactiveack(chi1_txlinkactiveack),
    .chi_rxlinkactivereq(chi1_rxlinkactivereq),
    .chi_rxlinkactiveack(chi1_rxlinkactiveack),
    .link_up(link_up[1])
  );

  wsb_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:40]),
    .scan_out(scan_out[55:40]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_fence(req_fence[2]),
    .req_line(req_line[2]),
    .req_half(req_half[2]),
    .req_beats(req_beats[2]),
    .req_domain(req_domain[2]),
    .req_epoch(req_epoch[2]),
    .req_tag(req_tag[2]),
    .wdat_valid(wdat_valid[2]),
    .wdat_ready(wdat_ready[2]),
    .wdat_data(wdat_data[2]),
    .wdat_strb(wdat_strb[2]),
    .wdat_last(wdat_last[2]),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .close_hold_cycles(hold_cycles),
    .ack_valid(ack_valid[2]),
    .ack_tag(ack_tag[2]),
    .drain_valid(drain_valid[2]),
    .drain_domain(drain_domain[2]),
    .drain_epoch(drain_epoch[2]),
    .drain_error(drain_error[2]),
    .drain_idle(drain_idle[2]),
    .chi_link_enable(link_enable),
    .chi_txreq_flitv(slice_txreq_flitv[2]),
    .chi_txreq_flit(slice_txreq_flit[2]),
    .chi_txreq_lcrdv(slice_txreq_lcrdv[2]),
    .chi_txdat_flitv(slice_txdat_flitv[2]),
    .chi_txdat_flit(slice_txdat_flit[2]),
    .chi_txdat_lcrdv(slice_txdat_lcrdv[2]),
    .chi_rxrsp_flitv(slice_rxrsp_flitv[2]),
    .chi_rxrsp_flit(slice_rxrsp_flit[2]),
    .chi_rxrsp_lcrdv(slice_rxrsp_lcrdv[2]),
    .chi_txlinkactivereq(slice_txlinkactivereq[2]),
    .chi_txlinkactiveack(slice_txlinkactiveack[2]),
    .chi_rxlinkactivereq(slice_rxlinkactivereq[2]),
    .chi_rxlinkactiveack(slice_rxlinkactiveack[2]),
    .mbist_rst(mbist_rst),
    .mbist_start(mbist_start),
    .mbist_done(slice_mbist_done[2]),
    .mbist_fail(slice_mbist_fail[2])
  );

  wsb_chi_edge u_edge2 (
    .clk(core_clk),
    .rst(edge_rst[2]),
    .slice_txreq_flitv(slice_txreq_flitv[2]),
    .slice_txreq_flit(slice_txreq_flit[2]),
    .slice_txreq_lcrdv(slice_txreq_lcrdv[2]),
    .slice_txdat_flitv(slice_txdat_flitv[2]),
    .slice_txdat_flit(slice_txdat_flit[2]),
    .slice_txdat_lcrdv(slice_txdat_lcrdv[2]),
    .slice_rxrsp_flitv(slice_rxrsp_flitv[2]),
    .slice_rxrsp_flit(slice_rxrsp_flit[2]),
    .slice_rxrsp_lcrdv(slice_rxrsp_lcrdv[2]),
    .slice_txlinkactivereq(slice_txlinkactivereq[2]),
    .slice_txlinkactiveack(slice_txlinkactiveack[2]),
    .slice_rxlinkactivereq(slice_rxlinkactivereq[2]),
    .slice_rxlinkactiveack(slice_rxlinkactiveack[2]),
    .chi_txreq_flitv(chi2_txreq_flitv),
    .chi_txreq_flit(chi2_txreq_flit),
    .chi_txreq_lcrdv(chi2_txreq_lcrdv),
    .chi_txdat_flitv(chi2_txdat_flitv),
    .chi_txdat_flit(chi2_txdat_flit),
    .chi_txdat_lcrdv(chi2_txdat_lcrdv),
    .chi_rxrsp_flitv(chi2_rxrsp_flitv),
    .chi_rxrsp_flit(chi2_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi2_rxrsp_lcrdv),
    .chi_txlinkactivereq(chi2_txlinkactivereq),
    .chi_txlinkactiveack(chi2_txlinkactiveack),
    .chi_rxlinkactivereq(chi2_rxlinkactivereq),
    .chi_rxlinkactiveack(chi2_rxlinkactiveack),
    .link_up(link_up[2])
  );

  wsb_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[71:56]),
    .scan_out(scan_out[71:56]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_fence(req_fence[3]),
    .req_line(req_line[3]),
    .req_half(req_half[3]),
    .req_beats(req_beats[3]),
    .req_domain(req_domain[3]),
    .req_epoch(req_epoch[3]),
    .req_tag(req_tag[3]),
    .wdat_valid(wdat_valid[3]),
    .wdat_ready(wdat_ready[3]),
    .wdat_data(wdat_data[3]),
    .wdat_strb(wdat_strb[3]),
    .wdat_last(wdat_last[3]),
    .close_valid(close_valid),
    .close_domain(close_domain),
    .close_epoch(close_epoch),
    .close_done_valid(close_done_valid),
    .close_done_domain(close_done_domain),
    .close_done_epoch(close_done_epoch),
    .close_hold_cycles(hold_cycles),
    .ack_valid(ack_valid[3]),
    .ack_tag(ack_tag[3]),
    .drain_valid(drain_valid[3]),
    .drain_domain(drain_domain[3]),
    .drain_epoch(drain_epoch[3]),
    .drain_error(drain_error[3]),
    .drain_idle(drain_idle[3]),
    .chi_link_enable(link_enable),
    .chi_txreq_flitv(slice_txreq_flitv[3]),
    .chi_txreq_flit(slice_txreq_flit[3]),
    .chi_txreq_lcrdv(slice_txreq_lcrdv[3]),
    .chi_txdat_flitv(slice_txdat_flitv[3]),
    .chi_txdat_flit(slice_txdat_flit[3]),
    .chi_txdat_lcrdv(slice_txdat_lcrdv[3]),
    .chi_rxrsp_flitv(slice_rxrsp_flitv[3]),
    .chi_rxrsp_flit(slice_rxrsp_flit[3]),
    .chi_rxrsp_lcrdv(slice_rxrsp_lcrdv[3]),
    .chi_txlinkactivereq(slice_txlinkactivereq[3]),
    .chi_txlinkactiveack(slice_txlinkactiveack[3]),
    .chi_rxlinkactivereq(slice_rxlinkactivereq[3]),
    .chi_rxlinkactiveack(slice_rxlinkactiveack[3]),
    .mbist_rst(mbist_rst),
    .mbist_start(mbist_start),
    .mbist_done(slice_mbist_done[3]),
    .mbist_fail(slice_mbist_fail[3])
  );

  wsb_chi_edge u_edge3 (
    .clk(core_clk),
    .rst(edge_rst[3]),
    .slice_txreq_flitv(slice_txreq_flitv[3]),
    .slice_txreq_flit(slice_txreq_flit[3]),
    .slice_txreq_lcrdv(slice_txreq_lcrdv[3]),
    .slice_txdat_flitv(slice_txdat_flitv[3]),
    .slice_txdat_flit(slice_txdat_flit[3]),
    .slice_txdat_lcrdv(slice_txdat_lcrdv[3]),
    .slice_rxrsp_flitv(slice_rxrsp_flitv[3]),
    .slice_rxrsp_flit(slice_rxrsp_flit[3]),
    .slice_rxrsp_lcrdv(slice_rxrsp_lcrdv[3]),
    .slice_txlinkactivereq(slice_txlinkactivereq[3]),
    .slice_txlinkactiveack(slice_txlinkactiveack[3]),
    .slice_rxlinkactivereq(slice_rxlinkactivereq[3]),
    .slice_rxlinkactiveack(slice_rxlinkactiveack[3]),
    .chi_txreq_flitv(chi3_txreq_flitv),
    .chi_txreq_flit(chi3_txreq_flit),
    .chi_txreq_lcrdv(chi3_txreq_lcrdv),
    .chi_txdat_flitv(chi3_txdat_flitv),
    .chi_txdat_flit(chi3_txdat_flit),
    .chi_txdat_lcrdv(chi3_txdat_lcrdv),
    .chi_rxrsp_flitv(chi3_rxrsp_flitv),
    .chi_rxrsp_flit(chi3_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi3_rxrsp_lcrdv),
    .chi_txlinkactivereq(chi3_txlinkactivereq),
    .chi_txlinkactiveack(chi3_txlinkactiveack),
    .chi_rxlinkactivereq(chi3_rxlinkactivereq),
    .chi_rxlinkactiveack(chi3_rxlinkactiveack),
    .link_up(link_up[3])
  );

  // bist status, slice s macro m at 9s+m, then the top macros
  assign mbist_done = {top_bist_done, slice_mbist_done};
  assign mbist_fail = {top_bist_fail, slice_mbist_fail[3], slice_mbist_fail[2], slice_mbist_fail[1], slice_mbist_fail[0]};

  // block status
  // idle is reported only after every unit has been idle for eight cycles
  // in a row, so a write handed from one unit to the next is never missed.
  // Both status words then pass two more register stages on their way to
  // the register block in the corner.
  logic [3:0] slice_idle;
  logic [1:0] port_idle_seen;
  logic [1:0] queue_empty_seen;
  logic crossbar_empty_seen;
  logic fence_idle_seen;
  logic all_idle;
  logic [2:0] idle_cycles;
  logic block_idle;
  logic [1:0] idle_stage;
  logic [1:0][3:0] links_up_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slice_idle <= '0;
      port_idle_seen <= '0;
      queue_empty_seen <= '0;
      crossbar_empty_seen <= 1'b0;
      fence_idle_seen <= 1'b0;
    end else begin
      slice_idle <= drain_idle;
      port_idle_seen <= port_idle;
      queue_empty_seen <= queue_empty;
      crossbar_empty_seen <= crossbar_empty;
      fence_idle_seen <= fence_idle;
    end
  end

  assign all_idle = (&port_idle_seen) && (&queue_empty_seen) && crossbar_empty_seen && fence_idle_seen
                    && (&slice_idle);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle_cycles <= '0;
      block_idle <= 1'b0;
    end else begin
      if (!all_idle) begin
        idle_cycles <= '0;
        block_idle <= 1'b0;
      end else if (idle_cycles == 3'd7) begin
        block_idle <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle_stage <= '0;
      links_up_stage <= '0;
    end else begin
      idle_stage <= {idle_stage[0], block_idle};
      links_up_stage <= {links_up_stage[0], link_up};
    end
  end

  assign status_idle = idle_stage[1];
  assign status_links_up = links_up_stage[1];

  // top chains are stitched after placement
  assign scan_out[7:0] = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in[7:0];

endmodule
