module wsb_tb;

  import wsb_pkg::*;
  import wsb_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HOLD = 12'h00C;
  localparam logic [11:0] REG_STREAM_INDEX = 12'h010;
  localparam logic [11:0] REG_STREAM_DATA = 12'h014;
  localparam logic [11:0] REG_ERRORS = 12'h018;

  localparam int FULL_LINES = 0;
  localparam int MIXED = 1;

  // entry overhead o of the specification (Throughput), cycles an entry is
  // held beyond the Comp latency
  localparam int ENTRY_OVERHEAD = 8;

  // data of the merge that blocks the bank queue in merge_queue_ways
  localparam int MERGE_BLOCK_CYCLES = 16;

  // overflow table entries of a slice, and the most cycles a write adds to
  // the slice's answers behind it: a request enters the tag pipeline every two
  // cycles, and a merge holds the data banks for up to four
  localparam int OVERFLOW_ENTRIES = 16;
  localparam int WRITE_CYCLES = 4;

  // merges that follow a run of writes to a full set in overflow_lines
  localparam int PROBES = 8;

  // full set of slice 0 in overflow_address_wait
  localparam int OVERFLOW_SET = 20;

  // half lines wait this long with the timer off in every_line_open
  localparam int OPEN_WAIT_CYCLES = 100;

  // Lines that must take tracker entries in the order written are sent this
  // many cycles apart, so each has its entry before the next is ready.
  localparam int ENTRY_GAP = 12;

  // answers to two pairs in tracker_line_pairs are this far apart, so that no
  // fence waits behind another's drain
  localparam int PAIRS = TRACKER_ENTRIES / 2;
  localparam int PAIR_GAP = 10;

  // Above 64 tracker entries there are more pairs than domains. Pair
  // j + DOMAINS then shares the domain and epoch of pair j.
  localparam int PAIR_DOMAINS = PAIRS < DOMAINS ? PAIRS : DOMAINS;

  // writes streamed through slice 0 in completion_bypass
  localparam int BYPASS_WRITES = 12;

  // cycles between one fence and the next write in fence_data_completion
  localparam int FENCE_GAP = 20;

  // domains whose close_done broadcasts go ahead of domain 31's in the
  // close_done_backlog cases, and how long its write of epoch 4 is watched
  localparam int BACKLOG_DOMAINS = 30;
  localparam int BACKLOG_WAIT_CYCLES = 100;

  // Writes streamed to one line in merged_line_stream. The bench names a
  // write by its sequence number on the line in every data byte, so a line
  // takes at most 255 writes. A round ends after STREAM_CYCLES at most, and
  // port 1 joins after STREAM_OTHER_START.
  localparam int STREAM_WRITES = 250;
  localparam int STREAM_CYCLES = 1000;
  localparam int STREAM_OTHER_START = 200;

  // Bounds of merged_line_stream. A line of the stream is ready 8 cycles
  // after allocation, and the next line of its address issues only once the
  // one before has had its Comp, 20 cycles after its request, so the line
  // reaches CHI every few tens of cycles. STREAM_SEND_LIMIT allows 150 for
  // the first request and between two. Port 1's fence is answered about 110
  // cycles after its AW when no line holds the slice back, and
  // STREAM_FENCE_LIMIT adds room for the requests that the stream takes.
  localparam int STREAM_SEND_LIMIT = 150;
  localparam int STREAM_FENCE_LIMIT = 200;

  // Slices, set and waits of queued_merge_late_beats. Without the stop the
  // fence is answered some 100 cycles after the held Comps go out.
  localparam int LATE_QUEUE_SLICE = 1;
  localparam int LATE_FENCE_SLICE = 3;
  localparam int LATE_FENCE_SET = 12;
  localparam int LATE_RELEASE_WAIT = 200;
  localparam int LATE_FENCE_LIMIT = 2000;

  // Bound of ready_line_drain_ways for the streamed line X. Once the first
  // write to X has its B, at most five requests are ahead of it in the slice
  // (the four-deep request queue and the tag pipeline), two cycles each, so
  // X is allocated within 10 cycles. It turns ready DRAIN_HOLD + 2 cycles
  // later and closes to merges in the next cycle. The merges then in flight
  // (one issued, two queued and one in the banks, three cycles each) are
  // written within 13 cycles. Up to three lower lines are looked up ahead of
  // X, two cycles apart, the lookup takes X 4 cycles after its last write,
  // and its WriteUnique is on the link within 7 cycles after that. X must
  // therefore reach CHI within 10 + 10 + 1 + 13 + 6 + 4 + 7 = 51 cycles of
  // that B. The stream goes on for DRAIN_AFTER writes after the WriteUnique.
  localparam int DRAIN_HOLD = 8;
  localparam int DRAIN_LIMIT = 51;
  localparam int DRAIN_AFTER = 2;
  localparam int DRAIN_HELD_WRITES = 3;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic tck;
  bit core_rst_drive;
  bit cfg_rst_drive;
  real period_ns;
  real high_ps;
  real low_ps;
  int watchdog;
  string test_name;

  // traffic mix
  bit traffic_stop;
  int line_pool_size;
  logic [33:0] line_pool [64];
  int stream_count;
  int fence_pct;
  int error_pct;
  int case_errors;

  // dut ports
  logic gpu0_awvalid;
  logic gpu0_awready;
  logic [9:0] gpu0_awid;
  logic [39:0] gpu0_awaddr;
  logic [7:0] gpu0_awlen;
  logic [2:0] gpu0_awsize;
  logic [1:0] gpu0_awburst;
  logic [7:0] gpu0_awstream;
  logic gpu0_awfence;
  logic gpu0_wvalid;
  logic gpu0_wready;
  logic [255:0] gpu0_wdata;
  logic [31:0] gpu0_wstrb;
  logic gpu0_wlast;
  logic gpu0_bvalid;
  logic gpu0_bready;
  logic [9:0] gpu0_bid;
  logic [1:0] gpu0_bresp;
  logic gpu1_awvalid;
  logic gpu1_awready;
  logic [9:0] gpu1_awid;
  logic [39:0] gpu1_awaddr;
  logic [7:0] gpu1_awlen;
  logic [2:0] gpu1_awsize;
  logic [1:0] gpu1_awburst;
  logic [7:0] gpu1_awstream;
  logic gpu1_awfence;
  logic gpu1_wvalid;
  logic gpu1_wready;
  logic [255:0] gpu1_wdata;
  logic [31:0] gpu1_wstrb;
  logic gpu1_wlast;
  logic gpu1_bvalid;
  logic gpu1_bready;
  logic [9:0] gpu1_bid;
  logic [1:0] gpu1_bresp;
  logic [3:0] txreq_flitv;
  logic [62:0] txreq_flit [4];
  logic [3:0] txreq_lcrdv;
  logic [3:0] txdat_flitv;
  logic [301:0] txdat_flit [4];
  logic [3:0] txdat_lcrdv;
  logic [3:0] rxrsp_flitv;
  logic [26:0] rxrsp_flit [4];
  logic [3:0] rxrsp_lcrdv;
  logic [3:0] txlinkactivereq;
  logic [3:0] txlinkactiveack;
  logic [3:0] rxlinkactivereq;
  logic [3:0] rxlinkactiveack;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_phase;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic [71:0] scan_out;

  wsb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .gpu0_awvalid(gpu0_awvalid),
    .gpu0_awready(gpu0_awready),
    .gpu0_awid(gpu0_awid),
    .gpu0_awaddr(gpu0_awaddr),
    .gpu0_awlen(gpu0_awlen),
    .gpu0_awsize(gpu0_awsize),
    .gpu0_awburst(gpu0_awburst),
    .gpu0_awstream(gpu0_awstream),
    .gpu0_awfence(gpu0_awfence),
    .gpu0_wvalid(gpu0_wvalid),
    .gpu0_wready(gpu0_wready),
    .gpu0_wdata(gpu0_wdata),
    .gpu0_wstrb(gpu0_wstrb),
    .gpu0_wlast(gpu0_wlast),
    .gpu0_bvalid(gpu0_bvalid),
    .gpu0_bready(gpu0_bready),
    .gpu0_bid(gpu0_bid),
    .gpu0_bresp(gpu0_bresp),
    .gpu1_awvalid(gpu1_awvalid),
    .gpu1_awready(gpu1_awready),
    .gpu1_awid(gpu1_awid),
    .gpu1_awaddr(gpu1_awaddr),
    .gpu1_awlen(gpu1_awlen),
    .gpu1_awsize(gpu1_awsize),
    .gpu1_awburst(gpu1_awburst),
    .gpu1_awstream(gpu1_awstream),
    .gpu1_awfence(gpu1_awfence),
    .gpu1_wvalid(gpu1_wvalid),
    .gpu1_wready(gpu1_wready),
    .gpu1_wdata(gpu1_wdata),
    .gpu1_wstrb(gpu1_wstrb),
    .gpu1_wlast(gpu1_wlast),
    .gpu1_bvalid(gpu1_bvalid),
    .gpu1_bready(gpu1_bready),
    .gpu1_bid(gpu1_bid),
    .gpu1_bresp(gpu1_bresp),
    .chi0_txreq_flitv(txreq_flitv[0]),
    .chi0_txreq_flit(txreq_flit[0]),
    .chi0_txreq_lcrdv(txreq_lcrdv[0]),
    .chi0_txdat_flitv(txdat_flitv[0]),
    .chi0_txdat_flit(txdat_flit[0]),
    .chi0_txdat_lcrdv(txdat_lcrdv[0]),
    .chi0_rxrsp_flitv(rxrsp_flitv[0]),
    .chi0_rxrsp_flit(rxrsp_flit[0]),
    .chi0_rxrsp_lcrdv(rxrsp_lcrdv[0]),
    .chi0_txlinkactivereq(txlinkactivereq[0]),
    .chi0_txlinkactiveack(txlinkactiveack[0]),
    .chi0_rxlinkactivereq(rxlinkactivereq[0]),
    .chi0_rxlinkactiveack(rxlinkactiveack[0]),
    .chi1_txreq_flitv(txreq_flitv[1]),
    .chi1_txreq_flit(txreq_flit[1]),
    .chi1_txreq_lcrdv(txreq_lcrdv[1]),
    .chi1_txdat_flitv(txdat_flitv[1]),
    .chi1_txdat_flit(txdat_flit[1]),
    .chi1_txdat_lcrdv(txdat_lcrdv[1]),
    .chi1_rxrsp_flitv(rxrsp_flitv[1]),
    .chi1_rxrsp_flit(rxrsp_flit[1]),
    .chi1_rxrsp_lcrdv(rxrsp_lcrdv[1]),
    .chi1_txlinkactivereq(txlinkactivereq[1]),
    .chi1_txlinkactiveack(txlinkactiveack[1]),
    .chi1_rxlinkactivereq(rxlinkactivereq[1]),
    .chi1_rxlinkactiveack(rxlinkactiveack[1]),
    .chi2_txreq_flitv(txreq_flitv[2]),
    .chi2_txreq_flit(txreq_flit[2]),
    .chi2_txreq_lcrdv(txreq_lcrdv[2]),
    .chi2_txdat_flitv(txdat_flitv[2]),
    .chi2_txdat_flit(txdat_flit[2]),
    .chi2_txdat_lcrdv(txdat_lcrdv[2]),
    .chi2_rxrsp_flitv(rxrsp_flitv[2]),
    .chi2_rxrsp_flit(rxrsp_flit[2]),
    .chi2_rxrsp_lcrdv(rxrsp_lcrdv[2]),
    .chi2_txlinkactivereq(txlinkactivereq[2]),
    .chi2_txlinkactiveack(txlinkactiveack[2]),
    .chi2_rxlinkactivereq(rxlinkactivereq[2]),
    .chi2_rxlinkactiveack(rxlinkactiveack[2]),
    .chi3_txreq_flitv(txreq_flitv[3]),
    .chi3_txreq_flit(txreq_flit[3]),
    .chi3_txreq_lcrdv(txreq_lcrdv[3]),
    .chi3_txdat_flitv(txdat_flitv[3]),
    .chi3_txdat_flit(txdat_flit[3]),
    .chi3_txdat_lcrdv(txdat_lcrdv[3]),
    .chi3_rxrsp_flitv(rxrsp_flitv[3]),
    .chi3_rxrsp_flit(rxrsp_flit[3]),
    .chi3_rxrsp_lcrdv(rxrsp_lcrdv[3]),
    .chi3_txlinkactivereq(txlinkactivereq[3]),
    .chi3_txlinkactiveack(txlinkactiveack[3]),
    .chi3_rxlinkactivereq(rxlinkactivereq[3]),
    .chi3_rxlinkactiveack(rxlinkactiveack[3]),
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
    .s_axil_phase(s_axil_phase),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(72'h0),
    .scan_out(scan_out)
  );

  // bench components
  wsb_tb_gpu #(.PORT(0)) gpu0 (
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
    .bresp(gpu0_bresp)
  );

  wsb_tb_gpu #(.PORT(1)) gpu1 (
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
    .bresp(gpu1_bresp)
  );

  wsb_tb_chi #(.SLICE(0)) chi0 (
    .txreq_flitv(txreq_flitv[0]),
    .txreq_flit(txreq_flit[0]),
    .txreq_lcrdv(txreq_lcrdv[0]),
    .txdat_flitv(txdat_flitv[0]),
    .txdat_flit(txdat_flit[0]),
    .txdat_lcrdv(txdat_lcrdv[0]),
    .rxrsp_flitv(rxrsp_flitv[0]),
    .rxrsp_flit(rxrsp_flit[0]),
    .rxrsp_lcrdv(rxrsp_lcrdv[0]),
    .txlinkactivereq(txlinkactivereq[0]),
    .txlinkactiveack(txlinkactiveack[0]),
    .rxlinkactivereq(rxlinkactivereq[0]),
    .rxlinkactiveack(rxlinkactiveack[0])
  );

  wsb_tb_chi #(.SLICE(1)) chi1 (
    .txreq_flitv(txreq_flitv[1]),
    .txreq_flit(txreq_flit[1]),
    .txreq_lcrdv(txreq_lcrdv[1]),
    .txdat_flitv(txdat_flitv[1]),
    .txdat_flit(txdat_flit[1]),
    .txdat_lcrdv(txdat_lcrdv[1]),
    .rxrsp_flitv(rxrsp_flitv[1]),
    .rxrsp_flit(rxrsp_flit[1]),
    .rxrsp_lcrdv(rxrsp_lcrdv[1]),
    .txlinkactivereq(txlinkactivereq[1]),
    .txlinkactiveack(txlinkactiveack[1]),
    .rxlinkactivereq(rxlinkactivereq[1]),
    .rxlinkactiveack(rxlinkactiveack[1])
  );

  wsb_tb_chi #(.SLICE(2)) chi2 (
    .txreq_flitv(txreq_flitv[2]),
    .txreq_flit(txreq_flit[2]),
    .txreq_lcrdv(txreq_lcrdv[2]),
    .txdat_flitv(txdat_flitv[2]),
    .txdat_flit(txdat_flit[2]),
    .txdat_lcrdv(txdat_lcrdv[2]),
    .rxrsp_flitv(rxrsp_flitv[2]),
    .rxrsp_flit(rxrsp_flit[2]),
    .rxrsp_lcrdv(rxrsp_lcrdv[2]),
    .txlinkactivereq(txlinkactivereq[2]),
    .txlinkactiveack(txlinkactiveack[2]),
    .rxlinkactivereq(rxlinkactivereq[2]),
    .rxlinkactiveack(rxlinkactiveack[2])
  );

  wsb_tb_chi #(.SLICE(3)) chi3 (
    .txreq_flitv(txreq_flitv[3]),
    .txreq_flit(txreq_flit[3]),
    .txreq_lcrdv(txreq_lcrdv[3]),
    .txdat_flitv(txdat_flitv[3]),
    .txdat_flit(txdat_flit[3]),
    .txdat_lcrdv(txdat_lcrdv[3]),
    .rxrsp_flitv(rxrsp_flitv[3]),
    .rxrsp_flit(rxrsp_flit[3]),
    .rxrsp_lcrdv(rxrsp_lcrdv[3]),
    .txlinkactivereq(txlinkactivereq[3]),
    .txlinkactiveack(txlinkactiveack[3]),
    .rxlinkactivereq(rxlinkactivereq[3]),
    .rxlinkactiveack(rxlinkactiveack[3])
  );

  wsb_tb_axil axil (
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .phase(s_axil_phase)
  );

  wsb_tb_tap tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // clocks
  initial begin
    period_ns = 0.8333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.4f ns", period_ns);
    end
    high_ps = $floor(period_ns * 500.0 + 0.5);
    low_ps = $floor(period_ns * 1000.0 + 0.5) - high_ps;
    // the clock starts high so that the first falling edge comes after
    // every bench variable has been set, whatever its power-up value.
    core_clk = 1'b1;
    forever begin
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #(low_ps * 1ps);
      core_clk = 1'b1;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #10ns;
      tck = !tck;
    end
  end

  // every pin is driven on the falling edge of core_clk, half a cycle away
  // from the edges at which the design samples, so no delta race remains in
  // RTL or in a netlist with zero-delay clock buffers.
  always @(negedge core_clk) begin
    cycle++;
    core_rst_n = core_rst_drive;
    cfg_rst_n = cfg_rst_drive;
    chi0.tick();
    chi1.tick();
    chi2.tick();
    chi3.tick();
    gpu0.tick();
    gpu1.tick();
    axil.tick();
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog expired in test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void push(int w);
    if (w_port[w] == 0) begin
      gpu0.aw_queue.push_back(w);
      gpu0.w_queue.push_back(w);
    end else begin
      gpu1.aw_queue.push_back(w);
      gpu1.w_queue.push_back(w);
    end
  endfunction

  function automatic logic [31:0] random_strobes();
    logic [31:0] strobes;
    int first;
    int last;
    first = int'($urandom % 32);
    last = first + int'($urandom % (32 - first));
    strobes = '0;
    for (int k = first; k <= last; k++) begin
      strobes[k] = 1'b1;
    end
    return strobes;
  endfunction

  function automatic int write_half(int port, int id, int stream, logic [33:0] line, int half, logic [31:0] strobes);
    int w;
    w = new_write(port, id, stream, {line, half[0], 5'h0}, 0, 5, 1, 1'b0, strobes, '0);
    push(w);
    return w;
  endfunction

  function automatic int write_full(int port, int id, int stream, logic [33:0] line);
    int w;
    w = new_write(port, id, stream, {line, 6'h0}, 1, 5, 1, 1'b0, '1, '1);
    push(w);
    return w;
  endfunction

  function automatic int write_raw(int port, int id, int stream, logic [39:0] addr, int len, int size, int burst,
                                   logic [31:0] strb0, logic [31:0] strb1);
    int w;
    w = new_write(port, id, stream, addr, len, size, burst, 1'b0, strb0, strb1);
    push(w);
    return w;
  endfunction

  function automatic int fence(int port, int id, int stream);
    int w;
    w = new_write(port, id, stream, 40'h0, 0, 5, 1, 1'b1, '0, '0);
    push(w);
    return w;
  endfunction

  function automatic int fence_raw(int port, int id, int stream, int len, logic [31:0] strobes);
    int w;
    w = new_write(port, id, stream, 40'h0, len, 5, 1, 1'b1, strobes, '0);
    push(w);
    return w;
  endfunction

  function automatic logic [33:0] random_line(int slice);
    logic [33:0] line;
    line = {2'($urandom), 32'($urandom)};
    return line_in_slice(line, slice);
  endfunction

  task automatic wait_b(int w, int limit);
    int start;
    start = cycle;
    while (w_state[w] != 2) begin
      if (cycle - start > limit) begin
        fail($sformatf("no B for write %0d (port %0d id %0d) within %0d cycles", w, w_port[w], w_id[w], limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic bit quiet();
    return outstanding == 0 && !gpu0.busy() && !gpu1.busy() && chi0.idle() && chi1.idle() && chi2.idle()
           && chi3.idle() && !chi0.retry_pending() && !chi1.retry_pending() && !chi2.retry_pending()
           && !chi3.retry_pending();
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d responses outstanding)", limit, outstanding));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic int first_unsent();
    for (int w = 0; w < write_count; w++) begin
      if (w_ok[w] && !w_fence[w] && w_done[w] == NONE) begin
        return w;
      end
    end
    return NONE;
  endfunction

  // Responses alone can pass while a line still waits in a slice (behind an
  // older line of its address, or parked on its timer), so a directed case
  // that counts requests also waits until every accepted write has been seen
  // whole at the interconnect. Between the ports the bench cannot tell which
  // of two writes to a line was tagged first, so STATUS.idle closes that gap.
  task automatic wait_settled(int limit);
    int start;
    int w;
    start = cycle;
    while (!quiet() || unsent != 0) begin
      if (cycle - start > limit) begin
        w = first_unsent();
        if (w != NONE) begin
          fail($sformatf("write %0d (port %0d id %0d) to line %h not seen at the interconnect within %0d cycles, %0d writes unsent",
                         w, w_port[w], w_id[w], w_addr[w][39:6], limit, unsent));
        end else begin
          fail($sformatf("traffic did not drain within %0d cycles (%0d responses outstanding)", limit, outstanding));
        end
        return;
      end
      @(posedge core_clk);
    end
    reg_poll(REG_STATUS, 32'h1, 32'h1, limit);
    wait_quiet(limit);
  endtask

  // register access
  task automatic axil_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata,
                             output logic [1:0] resp);
    int start;
    while (axil.op_busy) begin
      @(posedge core_clk);
    end
    axil.op_busy = 1'b1;
    axil.op_write = write;
    axil.op_addr = addr;
    axil.op_wdata = data;
    axil.op_done = 1'b0;
    axil.op_start = 1'b1;
    start = cycle;
    while (!axil.op_done) begin
      if (cycle - start > 400) begin
        fail($sformatf("AXI4-Lite access to %h not answered", addr));
        axil.op_abort = 1'b1;
        @(posedge core_clk);
        break;
      end
      @(posedge core_clk);
    end
    rdata = axil.op_rdata;
    resp = axil.op_resp;
    axil.op_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] resp;
    axil_access(1'b1, addr, data, unused, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("register write %h answered %0d", addr, resp));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_access(1'b0, addr, 32'h0, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("register read %h answered %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
    end
  endtask

  task automatic reg_poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, int limit);
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      reg_read(addr, data);
      if ((data & mask) === expected) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("register %h stayed at %h, waiting for %h under mask %h", addr, data, expected, mask));
        return;
      end
    end
  endtask

  task automatic map_stream(int stream, int domain);
    reg_write(REG_STREAM_INDEX, 32'(stream));
    reg_write(REG_STREAM_DATA, 32'(domain));
    map_valid[stream] = 1'b1;
    map_domain[stream] = domain;
  endtask

  task automatic unmap_stream(int stream);
    reg_write(REG_STREAM_INDEX, 32'(stream));
    reg_write(REG_STREAM_DATA, 32'h8000_0000);
    map_valid[stream] = 1'b0;
  endtask

  task automatic wait_links_up(int limit);
    int start;
    start = cycle;
    while (!(chi0.link_up() && chi1.link_up() && chi2.link_up() && chi3.link_up())) begin
      if (cycle - start > limit) begin
        fail("CHI links did not come up");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_links_down(int limit);
    int start;
    start = cycle;
    while (!(chi0.link_down() && chi1.link_down() && chi2.link_down() && chi3.link_down())) begin
      if (cycle - start > limit) begin
        fail("CHI links did not go down");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void chi_defaults();
    chi_mode = 0;
    chi_dbid_delay = 16;
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    chi_dbid_after_comp = 0;
    chi_random_delay = 1'b0;
    chi_retry_pct = 0;
    chi_grant_first = 0;
    chi_credit_pct = 100;
    chi_err_armed = 1'b0;
    chi_retry_armed = 1'b0;
    chi_hold = 1'b0;
    chi_hold_comp = 1'b0;
    chi_req_stop = 1'b0;
    chi_retry_typed = 1'b0;
  endfunction

  task automatic start(int streams, bit release_core);
    model_init();
    chi_defaults();
    traffic_stop = 1'b1;
    fence_pct = 0;
    error_pct = 0;
    chi_reset = 1'b1;
    dut_ignore = 1'b1;
    ram_stuck_group = NONE;
    gpu0.setup();
    gpu1.setup();
    axil.setup();
    tap.setup();
    core_rst_drive = 1'b0;
    cfg_rst_drive = 1'b0;
    wait_cycles(16);
    chi_reset = 1'b0;
    cfg_rst_drive = 1'b1;
    if (!release_core) begin
      return;
    end
    core_rst_drive = 1'b1;
    wait_cycles(1);
    dut_ignore = 1'b0;
    wait_links_up(200);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5753_0001);
    for (int s = 0; s < streams; s++) begin
      map_stream(s, s % DOMAINS);
    end
  endtask

  task automatic finish_run();
    wait_quiet(4000);
    final_check();
    chi0.final_check();
    chi1.final_check();
    chi2.final_check();
    chi3.final_check();
    $display("interconnect requests %0d, retried %0d",
             chi0.requests + chi1.requests + chi2.requests + chi3.requests,
             chi0.retries + chi1.retries + chi2.retries + chi3.retries);
    $display("run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // background traffic

  function automatic void make_pool(int size);
    line_pool_size = size;
    for (int k = 0; k < size; k++) begin
      line_pool[k] = random_line(k % SLICES);
    end
  endfunction

  function automatic void random_request(int port, int profile);
    int id;
    int stream;
    logic [33:0] line;
    int pick;
    id = int'($urandom % 16);
    stream = int'($urandom % stream_count);
    if (profile == FULL_LINES) begin
      void'(write_full(port, id, stream, random_line(int'($urandom % 4))));
      return;
    end
    line = line_pool[$urandom % line_pool_size];
    if (slot_of_line.exists(line) && slot_writes[slot_of_line[line]] >= 250) begin
      line = random_line(int'($urandom % 4));
    end
    pick = int'($urandom % 100);
    if (pick < fence_pct) begin
      void'(fence(port, id, stream));
    end else if (pick < fence_pct + error_pct) begin
      case ($urandom % 4)
        0: void'(write_raw(port, id, stream, {line, 6'h0}, 0, 4, 1, random_strobes(), '0));
        1: void'(write_raw(port, id, stream, {line, 6'h20}, 1, 5, 1, random_strobes(), random_strobes()));
        2: void'(write_raw(port, id, 200, {line, 6'h0}, 0, 5, 1, random_strobes(), '0));
        default: void'(fence_raw(port, id, stream, 0, 32'h1));
      endcase
    end else if ($urandom % 3 == 0) begin
      void'(write_raw(port, id, stream, {line, 6'h0}, 1, 5, 1, random_strobes(), random_strobes()));
    end else begin
      void'(write_half(port, id, stream, line, int'($urandom % 2), random_strobes()));
    end
  endfunction

  task automatic background(int port, int profile);
    while (!traffic_stop) begin
      if (port == 0 && gpu0.aw_queue.size() < 4) begin
        random_request(0, profile);
      end
      if (port == 1 && gpu1.aw_queue.size() < 4) begin
        random_request(1, profile);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic run_traffic(int profile, int length);
    traffic_stop = 1'b0;
    fork
      background(0, profile);
      background(1, profile);
    join_none
    wait_cycles(length);
    traffic_stop = 1'b1;
    wait_cycles(1);
  endtask

  task automatic close_domains(int count, int limit);
    int fences [$];
    for (int s = 0; s < count; s++) begin
      fences.push_back(fence(s % 2, 900 + s, s));
    end
    foreach (fences[k]) begin
      wait_b(fences[k], limit);
    end
  endtask

  // Uncontended fences: a write, its B, then a fence that waits only for
  // that write. Each response order is measured, because with Comp first
  // and with CompDBIDResp the write completes with its second data flit.
  task automatic fence_figure();
    string order_names [3] = '{"DBIDResp then Comp", "Comp then DBIDResp", "CompDBIDResp"};
    int order_max [3];
    int order_count [3];
    int w;
    int f;
    chi_defaults();
    wait_quiet(3000);
    for (int mode = 0; mode < 3; mode++) begin
      chi_mode = mode;
      chi_dbid_delay = mode == 0 ? 16 : 40;
      chi_comp_delay = 40;
      order_max[mode] = 0;
      order_count[mode] = 0;
      fence_measure = 1'b1;
      for (int k = 0; k < 4; k++) begin
        w = write_full(k % 2, 20, k, random_line(k));
        wait_b(w, 200);
        f = fence(k % 2, 21, k);
        wait_b(f, 300);
        if (w_fence_latency[f] != NONE) begin
          order_count[mode]++;
          if (w_fence_latency[f] > order_max[mode]) begin
            order_max[mode] = w_fence_latency[f];
          end
        end
      end
      fence_measure = 1'b0;
      wait_quiet(1000);
      if (order_count[mode] == 0) begin
        fail($sformatf("no uncontended fence was measured with %s", order_names[mode]));
      end
    end
    chi_defaults();
    $display("fence latency after the write completes: %s %0d, %s %0d, %s %0d cycles", order_names[0],
             order_max[0], order_names[1], order_max[1], order_names[2], order_max[2]);
    $display("FIGURE fence_latency_cycles %0d", fence_latency_max);
    if (fence_latency_max > 7) begin
      fail($sformatf("uncontended fence latency %0d cycles, limit 7", fence_latency_max));
    end
  endtask


  // directed tests

  function automatic void case_begin(string name);
    $display("test %s from cycle %0d", name, cycle);
    case_errors = errors;
  endfunction

  function automatic void case_end(string name);
    if (errors == case_errors) begin
      $display("test %s passed at cycle %0d", name, cycle);
    end else begin
      $display("test %s failed with %0d errors", name, errors - case_errors);
    end
  endfunction

  function automatic int held_at(int slice, logic [33:0] line);
    case (slice)
      0: return chi0.held(line);
      1: return chi1.held(line);
      2: return chi2.held(line);
      default: return chi3.held(line);
    endcase
  endfunction

  function automatic void release_at(int slice, logic [33:0] line);
    case (slice)
      0: chi0.release_line(line);
      1: chi1.release_line(line);
      2: chi2.release_line(line);
      default: chi3.release_line(line);
    endcase
  endfunction

  function automatic void release_everywhere();
    chi0.release_all();
    chi1.release_all();
    chi2.release_all();
    chi3.release_all();
  endfunction

  function automatic int retries_seen();
    return chi0.retries + chi1.retries + chi2.retries + chi3.retries;
  endfunction

  function automatic int txn_at(int slice, logic [33:0] line);
    case (slice)
      0: return chi0.txn_of(line);
      1: return chi1.txn_of(line);
      2: return chi2.txn_of(line);
      default: return chi3.txn_of(line);
    endcase
  endfunction

  // answer a held line once its request has reached the interconnect
  task automatic answer_line(logic [33:0] line, int limit);
    wait_held(line, limit);
    release_at(slice_of(line), line);
  endtask

  task automatic wait_held(logic [33:0] line, int limit);
    int start;
    start = cycle;
    while (held_at(slice_of(line), line) == 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("no request for line %h within %0d cycles", line, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_accepted(int w, int limit);
    int start;
    start = cycle;
    while (w_state[w] == 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("write %0d (port %0d id %0d) not accepted within %0d cycles", w, w_port[w], w_id[w], limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_done(int w, int limit);
    int start;
    start = cycle;
    while (w_done[w] == NONE) begin
      if (cycle - start > limit) begin
        fail($sformatf("write %0d to line %h not completed on CHI within %0d cycles", w, w_addr[w][39:6], limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // the interconnect holds this byte of the write's line as written by it
  function automatic bit byte_from(int w, int index);
    int slot;
    slot = w_slot[w];
    return slot_mem_valid[slot][index]
           && slot_mem[slot][8*index +: 8] == (8'(w_seq[w]) ^ key_byte(slot_line[slot], index));
  endfunction

  function automatic void watch(logic [33:0] line);
    watch_line = line;
    watch_on = 1'b1;
    watch_enables.delete();
    watch_request.delete();
  endfunction

  // protocol model counterexample: held lookup misses a tag on its way in
  task automatic held_lookup_bypass();
    logic [33:0] line_a;
    logic [33:0] line_b;
    int w [5];
    int f [2];
    case_begin("held_lookup_bypass");
    chi_comp_delay = 60;
    line_a = 34'h000;
    line_b = 34'h0A0;
    reg_write(REG_HOLD, 32'h0);
    map_stream(30, 0);
    map_stream(31, 1);
    watch(line_a);
    chi_hold = 1'b1;
    chi_mode = 1;

    // two ways of set 0 stay taken by lines waiting for DBIDResp
    void'(write_full(0, 1, 30, 34'h140));
    void'(write_full(0, 1, 30, 34'h1E0));
    w[1] = write_full(0, 1, 30, line_b);
    w[2] = write_half(0, 2, 30, line_a, 0, 32'h1);
    w[3] = write_half(0, 3, 31, line_a, 1, 32'h1);
    w[4] = write_half(0, 4, 31, line_a, 0, 32'h1);
    wait_accepted(w[4], 300);
    wait_cycles(40);

    // line B leaves the set, write 3 allocates, write 2 closes
    answer_line(line_b, 300);
    answer_line(line_a, 300);
    wait_cycles(40);
    chi_hold = 1'b0;
    release_everywhere();
    f[0] = fence(0, 5, 30);
    f[1] = fence(0, 6, 31);
    wait_b(f[1], 2000);
    wait_quiet(2000);
    watch_on = 1'b0;

    if (watch_enables.size() != 2) begin
      fail($sformatf("line A reached CHI %0d times, expected twice (write 2, then writes 3 and 4)",
                     watch_enables.size()));
    end else begin
      if (watch_enables[0] != 64'h1) begin
        fail($sformatf("first WriteUnique of line A enables %h, expected write 2 alone", watch_enables[0]));
      end
      if (watch_enables[1] != 64'h1_0000_0001) begin
        fail($sformatf("second WriteUnique of line A enables %h, expected bytes 0 and 32", watch_enables[1]));
      end
    end
    if (!byte_from(w[4], 0) || !byte_from(w[3], 32)) begin
      fail("line A does not end with write 4 in byte 0 and write 3 in byte 32");
    end
    for (int index = 0; index < 64; index++) begin
      if (!byte_from(w[1], index)) begin
        fail($sformatf("byte %0d of line B is not write 1", index));
        break;
      end
    end
    chi_defaults();
    case_end("held_lookup_bypass");
  endtask

  // protocol model counterexample: merge into a closed line of the address
  task automatic closed_line_hit();
    logic [33:0] line_a;
    int w [5];
    int f [2];
    case_begin("closed_line_hit");
    chi_comp_delay = 60;
    line_a = 34'h000;
    reg_write(REG_HOLD, 32'h1);
    map_stream(30, 0);
    map_stream(31, 1);
    watch(line_a);

    // DBIDResp is held with Comp, because a line leaves the set once its data is read
    chi_hold = 1'b1;
    w[1] = write_half(0, 1, 30, line_a, 0, 32'h1);
    wait_b(w[1], 300);
    wait_cycles(10);
    w[2] = write_half(0, 2, 30, line_a, 1, 32'h1);
    wait_b(w[2], 300);
    wait_cycles(10);
    w[3] = write_full(0, 3, 31, line_a);
    w[4] = write_half(0, 4, 30, line_a, 0, 32'h1);
    wait_accepted(w[4], 300);
    wait_cycles(40);
    chi_hold = 1'b0;
    release_everywhere();
    f[0] = fence(0, 5, 30);
    f[1] = fence(0, 6, 31);
    wait_b(f[1], 2000);
    wait_quiet(2000);
    watch_on = 1'b0;

    if (watch_enables.size() != 4) begin
      fail($sformatf("line A reached CHI %0d times, expected four lines", watch_enables.size()));
    end else if (watch_enables[2] != '1 || watch_enables[3] != 64'h1) begin
      fail($sformatf("last WriteUniques of line A enable %h then %h, expected the full line then byte 0",
                     watch_enables[2], watch_enables[3]));
    end
    if (!byte_from(w[4], 0)) begin
      fail("byte 0 of line A is not write 4");
    end
    for (int index = 1; index < 64; index++) begin
      if (!byte_from(w[3], index)) begin
        fail($sformatf("byte %0d of line A is not write 3", index));
        break;
      end
    end
    chi_defaults();
    case_end("closed_line_hit");
  endtask

  // protocol model counterexample: data read overtakes a waiting merge
  task automatic merge_before_read_once(int hold, int gap, int late, inout int merged);
    logic [33:0] line_a;
    logic [33:0] line_b;
    int w [5];
    int f [2];
    line_a = 34'h000;
    line_b = 34'h0A0;
    watch(line_a);
    w[1] = write_half(0, 1, 30, line_b, 0, 32'h1);
    w[2] = write_half(0, 2, 30, line_a, 0, 32'h1);
    w[3] = write_half(0, 3, 31, line_a, 1, 32'h1);
    wait_accepted(w[3], 300);
    wait_cycles(gap);
    w[4] = write_half(0, 4, 31, line_a, 0, 32'h1);
    w_data_delay[w[4]] = late;
    f[0] = fence(0, 5, 30);
    f[1] = fence(0, 6, 31);
    wait_b(f[1], 1000);
    wait_quiet(1000);
    watch_on = 1'b0;
    foreach (watch_enables[k]) begin
      if (watch_enables[k] == 64'h1_0000_0001) begin
        merged++;
      end
    end
    if (!byte_from(w[4], 0) || !byte_from(w[3], 32) || !byte_from(w[1], 0)) begin
      fail($sformatf("hold %0d, gap %0d, data %0d late: line A byte 0 is not write 4, byte 32 not write 3 or B byte 0 not write 1",
                     hold, gap, late));
    end
  endtask

  task automatic merge_before_read();
    int merged;
    case_begin("merge_before_read");
    map_stream(30, 0);
    map_stream(31, 1);
    chi_mode = 2;
    chi_dbid_delay = 1;
    merged = 0;
    for (int hold = 1; hold <= 4; hold++) begin
      reg_write(REG_HOLD, 32'(hold));
      for (int gap = 0; gap <= 4; gap++) begin
        merge_before_read_once(hold, gap, 0, merged);
      end
    end

    // the tracker issues the domain 1 line of A only after the line of write 2
    // has completed, about 50 cycles on, so these rounds hold back the data of
    // write 4 that long to keep its merge waiting until the line is read.
    for (int hold = 1; hold <= 4; hold++) begin
      reg_write(REG_HOLD, 32'(hold));
      merge_before_read_once(hold, 0, 50, merged);
      merge_before_read_once(hold, 1, 60, merged);
    end
    $display("merge_before_read: writes 3 and 4 shared a line in %0d of 28 timings", merged);
    if (merged == 0) begin
      fail("no timing of merge_before_read merged write 4 into the line of write 3");
    end
    chi_defaults();
    case_end("merge_before_read");
  endtask

  // an older partial line must not overwrite a newer write to its address
  task automatic older_line_overwrite();
    logic [33:0] line;
    int last;
    int f [2];
    case_begin("older_line_overwrite");
    reg_write(REG_HOLD, 32'd64);
    chi_comp_delay = 60;
    for (int port = 0; port < 2; port++) begin
      line = random_line(1 + port);
      void'(write_half(port, 1, 3, line, 0, '1));
      void'(write_half(port, 2, 5, line, 1, '1));
      last = write_full(port, 3, 3, line);
      f[0] = fence(port, 4, 3);
      f[1] = fence(port, 4, 5);
      wait_b(f[1], 2000);
      wait_quiet(2000);
      for (int index = 0; index < 64; index++) begin
        if (!byte_from(last, index)) begin
          fail($sformatf("byte %0d of line %h is not the last write to it", index, line));
          break;
        end
      end
    end
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    case_end("older_line_overwrite");
  endtask

  function automatic int first_request(logic [33:0] line);
    foreach (request_log[k]) begin
      if (request_log[k] == line) begin
        return k;
      end
    end
    return NONE;
  endfunction

  // a write to a full set makes its oldest line ready, and a fence closes
  // the open lines in every way
  task automatic set_full_order();
    logic [33:0] lines [8];
    logic [33:0] line;
    int writes [8];
    int f;
    int position [8];
    int done;
    int start;
    case_begin("set_full_order");
    reg_write(REG_HOLD, 32'h0);
    chi_comp_delay = 40;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int round = 0; round < 2; round++) begin
        request_log.delete();
        for (int k = 0; k < 8; k++) begin
          line = random_line(slice);
          line[4:0] = round == 0 ? 5'd9 : 5'd22;
          lines[k] = line_in_slice(line, slice);
        end
        for (int k = 0; k < 4; k++) begin
          writes[k] = write_half(round, 1, 8 + slice, lines[k], k % 2, 32'h1 << k);
        end
        wait_cycles(20);
        for (int k = 4; k < 8; k++) begin
          writes[k] = write_half(round, 1, 8 + slice, lines[k], k % 2, 32'h1 << k);
        end

        // The fence waits until four lines of the set have completed, so that writes 4 to 7
        // hold the four ways. A close that meets a stalled write readies the whole set, and the
        // write then takes an overflow line, whose order against the set is free.
        start = cycle;
        done = 0;
        while (done < 4) begin
          if (cycle - start > 2000) begin
            fail($sformatf("slice %0d: %0d lines of a full set completed within 2000 cycles", slice, done));
            break;
          end
          @(posedge core_clk);
          done = 0;
          foreach (writes[k]) begin
            done += w_done[writes[k]] != NONE;
          end
        end
        f = fence(round, 2, 8 + slice);
        wait_b(f, 2000);
        wait_quiet(2000);
        for (int k = 0; k < 8; k++) begin
          position[k] = first_request(lines[k]);
          if (position[k] == NONE) begin
            fail($sformatf("line %h of a full set never reached CHI", lines[k]));
          end
        end
        for (int k = 1; k < 5; k++) begin
          if (position[k] < position[k - 1]) begin
            fail($sformatf("slice %0d: line %0d of a full set reached CHI before the older line %0d", slice, k,
                           k - 1));
          end
        end
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    case_end("set_full_order");
  endtask

  // cfg_rst_n low for a long time while the core carries traffic
  task automatic cfg_reset_hold();
    int released;
    int edges;
    logic last_phase;
    logic [31:0] data;
    logic [1:0] resp;
    case_begin("cfg_reset_hold");
    cfg_rst_drive = 1'b0;
    wait_cycles(6);
    axil.quiet_check = 1'b1;
    repeat (1500) begin
      @(negedge core_clk);
      if (s_axil_phase !== 1'b1) begin
        fail("s_axil_phase low during a cfg reset, cfg_clk is no longer at the core rate");
        break;
      end
    end
    axil.quiet_check = 1'b0;

    // the pin rises at the next falling edge, then two synchronizer flops
    // and the phase register take one rising edge each
    @(posedge core_clk);
    cfg_rst_drive = 1'b1;
    @(negedge core_clk);
    released = cycle;
    edges = 0;
    while (s_axil_phase === 1'b1 && edges < 20) begin
      @(negedge core_clk);
      edges++;
    end
    if (edges != 3) begin
      fail($sformatf("s_axil_phase first low %0d cycles after cfg_rst_n rose, expected 3", edges));
    end

    // half rate from then on
    last_phase = s_axil_phase;
    repeat (200) begin
      @(negedge core_clk);
      if (s_axil_phase === last_phase || $isunknown(s_axil_phase)) begin
        fail($sformatf("s_axil_phase irregular %0d cycles after a cfg reset", cycle - released));
        break;
      end
      last_phase = s_axil_phase;
    end
    axil_access(1'b0, REG_ID, 32'h0, data, resp);
    if (resp != RESP_OKAY || data != 32'h5753_0001) begin
      fail($sformatf("first register read after a long cfg reset gave %h response %0d", data, resp));
    end
    reg_write(REG_HOLD, 32'd33);
    reg_expect(REG_HOLD, 32'h3FF, 32'd33);
    reg_write(REG_HOLD, 32'd64);
    case_end("cfg_reset_hold");
  endtask

  // PCrdGrant reaches the slice ahead of its RetryAck
  task automatic grant_before_retry();
    logic [33:0] line;
    int w;
    int f;
    int retries_before;
    case_begin("grant_before_retry");
    for (int grant_first = 1; grant_first >= 0; grant_first--) begin
      line = random_line(2);
      retries_before = retries_seen();
      chi_retry_line = line;
      chi_retry_grant_first = grant_first[0];
      chi_retry_armed = 1'b1;
      w = write_full(1, 1, 2, line);
      f = fence(1, 2, 2);
      wait_b(f, 1000);
      if (retries_seen() != retries_before + 1 || chi_retry_armed) begin
        fail("the armed RetryAck was not given");
      end
      if (w_done[w] == NONE) begin
        fail($sformatf("retried write %0d never completed", w));
      end
    end
    case_end("grant_before_retry");
  endtask

  // data to one slice, fence, flag to another slice of the same domain,
  // with the data retried; the flag must wait for the data's Comp
  task automatic flag_after_retried_data();
    logic [33:0] data_line;
    logic [33:0] flag_line;
    int data;
    int flag;
    int f;
    int retries_before;
    case_begin("flag_after_retried_data");
    chi_comp_delay = 120;
    for (int k = 0; k < 2; k++) begin
      data_line = random_line(k);
      flag_line = random_line(k + 2);
      retries_before = retries_seen();
      chi_retry_line = data_line;
      chi_retry_grant_first = k[0];
      chi_retry_armed = 1'b1;
      watch(flag_line);
      data = write_full(0, 6, 14, data_line);
      f = fence(0, 6, 14);
      flag = write_half(0, 6, 14, flag_line, 0, 32'h0000_000F);
      wait_b(flag, 1000);
      wait_b(f, 2000);
      wait_done(flag, 2000);
      wait_quiet(2000);
      if (retries_seen() != retries_before + 1) begin
        fail("the data write was not retried");
      end
      if (watch_request.size() != 1) begin
        fail($sformatf("flag line reached CHI %0d times", watch_request.size()));
      end else if (w_comp[data] == NONE || watch_request[0] <= w_comp[data]) begin
        fail($sformatf("flag request at %0d, data Comp at %0d", watch_request[0], w_comp[data]));
      end
    end
    watch_on = 1'b0;
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    case_end("flag_after_retried_data");
  endtask

  // a line of the slice in set k, so a fill never stalls on a full set
  function automatic logic [33:0] line_in_set(int slice, int k);
    logic [33:0] line;
    line = random_line(slice);
    line[4:0] = 5'(k % SETS);
    return line_in_slice(line, slice);
  endfunction

  function automatic int requests_at(int slice);
    case (slice)
      0: return chi0.requests;
      1: return chi1.requests;
      2: return chi2.requests;
      default: return chi3.requests;
    endcase
  endfunction

  function automatic bit all_requests_seen(int sent_before [SLICES], int count);
    for (int s = 0; s < SLICES; s++) begin
      if (requests_at(s) - sent_before[s] < count) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_requests(int sent_before [SLICES], int count, int limit);
    int start;
    start = cycle;
    while (!all_requests_seen(sent_before, count)) begin
      if (cycle - start > limit) begin
        fail($sformatf("fewer than %0d requests per slice reached CHI within %0d cycles", count, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_all_b(int writes [$], int limit);
    foreach (writes[k]) begin
      wait_b(writes[k], limit);
    end
  endtask

  // wait until no slice has sent a request for a while
  task automatic settle_requests(int limit);
    int total;
    int quiet_cycles;
    int start;
    start = cycle;
    total = -1;
    quiet_cycles = 0;
    while (quiet_cycles < 40 && cycle - start < limit) begin
      if (requests_at(0) + requests_at(1) + requests_at(2) + requests_at(3) == total) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
        total = requests_at(0) + requests_at(1) + requests_at(2) + requests_at(3);
      end
      @(posedge core_clk);
    end
  endtask

  // An idle tracker hands out the entry it has already picked, then the
  // lowest free ones. A single line leaves entry 0 picked unless it took
  // entry 0 itself, so such a line is followed by one more.
  task automatic start_entries_at_zero(int slice);
    logic [33:0] line;
    int w;
    for (int k = 0; k < 2; k++) begin
      line = line_in_set(slice, 31);
      w = write_full(0, 59, 0, line);
      wait_done(w, 500);
      wait_quiet(500);
      wait_cycles(8);
      if (txn_at(slice, line) != 0) begin
        return;
      end
    end
  endtask

  // Two lines of one address and epoch take each pair of tracker entries of
  // slice 0, and a fence closes each pair's epoch. The first Comp of a pair
  // tells the second entry that it holds the epoch's last line, so every
  // fence meets its latency. Pairs are answered newest first, then oldest
  // first, so neither a later link nor a later notice can hide a wrong one.
  // Where two pairs share an epoch, only the pair answered last gets the notice.
  task automatic tracker_line_pairs();
    logic [33:0] lines [PAIRS];
    int fences [PAIR_DOMAINS];
    int pair;
    int latency_before;
    case_begin("tracker_line_pairs");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 2;
    chi_comp_delay = 30;
    for (int d = 16; d < PAIR_DOMAINS; d++) begin
      map_stream(d, d);
    end
    latency_before = fence_latency_max;
    fence_latency_max = 0;
    for (int round = 0; round < 2; round++) begin
      start_entries_at_zero(0);
      chi_hold = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        lines[j] = line_in_set(0, j);
        void'(write_full(0, 62, j % DOMAINS, lines[j]));
        wait_cycles(ENTRY_GAP);
        void'(write_full(0, 62, j % DOMAINS, lines[j]));
        wait_cycles(ENTRY_GAP);
      end
      for (int j = 0; j < PAIR_DOMAINS; j++) begin
        fences[j] = fence(1, 63 + j, j);
      end
      foreach (fences[j]) begin
        wait_accepted(fences[j], 500);
      end
      wait_cycles(20);
      chi_hold = 1'b0;
      fence_measure = 1'b1;
      for (int k = 0; k < PAIRS; k++) begin
        pair = round == 0 ? PAIRS - 1 - k : k;
        answer_line(lines[pair], 300);
        wait_cycles(PAIR_GAP);
      end
      foreach (fences[j]) begin
        wait_b(fences[j], 1000);
      end
      fence_measure = 1'b0;
      wait_settled(2000);
    end
    if (fence_latency_max > 7) begin
      fail($sformatf("fence behind a pair of lines at one address took %0d cycles after the last Comp, limit 7",
                     fence_latency_max));
    end
    fence_latency_max = latency_before;
    chi_defaults();
    case_end("tracker_line_pairs");
  endtask

  // entries waiting for a request credit leave oldest first, also when
  // younger entries sit at lower indices
  task automatic tracker_age_order();
    int sent_before [SLICES];
    int sent_count [SLICES];
    int writes [$];
    int log_start;
    bit sent_line [logic [33:0]];
    bit young_line [logic [33:0]];
    bit young_seen [SLICES];
    logic [33:0] line;
    case_begin("tracker_age_order");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    chi_hold = 1'b1;
    chi_req_stop = 1'b1;
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      sent_before[s] = requests_at(s);
    end

    // the credits a slice holds carry its first requests, the rest wait
    log_start = request_log.size();
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        writes.push_back(write_full(s % 2, 70, 2, line_in_set(s, k)));
      end
    end
    wait_all_b(writes, 2000);
    writes.delete();
    settle_requests(1000);
    for (int k = log_start; k < request_log.size(); k++) begin
      sent_line[request_log[k]] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      sent_count[s] = requests_at(s) - sent_before[s];
      if (sent_count[s] > LINK_CREDITS) begin
        fail($sformatf("slice %0d sent %0d requests on %0d credits", s, sent_count[s], LINK_CREDITS));
      end
    end

    // free the entries that were sent, then fill them with younger lines
    release_everywhere();
    wait_quiet(2000);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < sent_count[s]; k++) begin
        line = line_in_set(s, k);
        young_line[line] = 1'b1;
        writes.push_back(write_full(s % 2, 71, 2, line));
      end
    end
    wait_all_b(writes, 2000);
    writes.delete();
    wait_cycles(40);

    log_start = request_log.size();
    for (int s = 0; s < SLICES; s++) begin
      sent_before[s] = requests_at(s);
    end
    chi_hold = 1'b0;
    chi_req_stop = 1'b0;
    wait_requests(sent_before, TRACKER_ENTRIES, 1000);
    wait_quiet(3000);
    for (int s = 0; s < SLICES; s++) begin
      young_seen[s] = 1'b0;
    end
    for (int k = log_start; k < request_log.size(); k++) begin
      line = request_log[k];
      if (young_line.exists(line)) begin
        young_seen[slice_of(line)] = 1'b1;
      end else if (!sent_line.exists(line) && young_seen[slice_of(line)]) begin
        fail($sformatf("slice %0d sent line %h after a younger entry", slice_of(line), line));
      end
    end
    if (request_log.size() - log_start != SLICES * TRACKER_ENTRIES) begin
      fail($sformatf("%0d held requests reached CHI, expected %0d", request_log.size() - log_start,
                     SLICES * TRACKER_ENTRIES));
    end

    // spend the credits, then every entry waits, allocated in index order
    chi_hold = 1'b1;
    chi_req_stop = 1'b1;
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      sent_before[s] = requests_at(s);
    end
    for (int k = 0; k < LINK_CREDITS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        writes.push_back(write_full(s % 2, 70, 2, line_in_set(s, k)));
      end
    end
    wait_all_b(writes, 2000);
    writes.delete();
    settle_requests(1000);
    release_everywhere();
    wait_quiet(2000);
    for (int s = 0; s < SLICES; s++) begin
      sent_before[s] = requests_at(s);
    end
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        writes.push_back(write_full(s % 2, 71, 2, line_in_set(s, k)));
      end
    end
    wait_all_b(writes, 2000);
    writes.delete();
    wait_cycles(40);
    chi_hold = 1'b0;
    chi_req_stop = 1'b0;
    wait_requests(sent_before, TRACKER_ENTRIES, 1000);
    wait_quiet(3000);
    chi_defaults();
    case_end("tracker_age_order");
  endtask

  // slice 0 must reuse freed tracker entries in any group of eight while the
  // other entries stay busy
  task automatic tracker_free_groups();
    logic [33:0] lines [TRACKER_ENTRIES];
    int writes [TRACKER_ENTRIES];
    int count;
    int sent;
    int start;
    case_begin("tracker_free_groups");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 2;
    chi_comp_delay = 12;
    start_entries_at_zero(0);
    chi_hold = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      lines[k] = line_in_set(0, k);
      writes[k] = write_full(0, 91, 1, lines[k]);
      wait_cycles(ENTRY_GAP);
    end
    settle_requests(500);
    for (int first = 0; first < TRACKER_ENTRIES; first += 8) begin
      count = TRACKER_ENTRIES - first < 8 ? TRACKER_ENTRIES - first : 8;
      for (int k = first; k < first + count; k++) begin
        release_at(0, lines[k]);
      end
      for (int k = first; k < first + count; k++) begin
        wait_done(writes[k], 300);
      end
      wait_cycles(8);
      sent = requests_at(0);
      for (int k = first; k < first + count; k++) begin
        lines[k] = line_in_set(0, k);
        writes[k] = write_full(0, 91, 1, lines[k]);
      end
      start = cycle;
      while (requests_at(0) - sent < count && cycle - start < 300) begin
        @(posedge core_clk);
      end
      if (requests_at(0) - sent != count) begin
        fail($sformatf("slice 0 sent %0d of %0d new lines with tracker entries %0d to %0d free", requests_at(0) - sent,
                       count, first, first + count - 1));
      end
    end
    chi_hold = 1'b0;
    release_everywhere();
    wait_settled(3000);
    chi_defaults();
    case_end("tracker_free_groups");
  endtask

  // every tracker entry of every slice is retried with a nonzero credit
  // type, twice, so each entry is sent first again after its retry
  task automatic retry_every_entry();
    logic [33:0] line;
    logic [33:0] lines [$];
    int writes [$];
    int retried [logic [33:0]];
    int log_start;
    int retry_start;
    int retries_before;
    int first_sends;
    int start;
    case_begin("retry_every_entry");
    for (int round = 0; round < 2; round++) begin
      // a line still held in the block from earlier traffic would take a
      // tracker entry during the round, so wait for STATUS.idle as well
      wait_quiet(3000);
      reg_poll(REG_STATUS, 32'h1, 32'h1, 3000);
      wait_quiet(3000);
      chi_defaults();
      chi_comp_delay = 40;
      chi_hold = 1'b1;
      chi_retry_pct = 100;
      chi_retry_typed = 1'b1;
      retries_before = retries_seen();
      log_start = request_log.size();
      retry_start = retry_log.size();
      writes.delete();
      lines.delete();
      retried.delete();
      for (int k = 0; k < TRACKER_ENTRIES; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          line = line_in_set(s, k);
          while (retried.exists(line)) begin
            line = line_in_set(s, k);
          end
          retried[line] = 0;
          lines.push_back(line);
          writes.push_back(write_full(s % 2, 72, 3, line));
        end
      end
      wait_all_b(writes, 2000);

      // every line of the round sent once, all with AllowRetry 1
      start = cycle;
      first_sends = 0;
      while (first_sends < SLICES * TRACKER_ENTRIES && cycle - start <= 1000) begin
        @(posedge core_clk);
        first_sends = 0;
        for (int k = log_start; k < request_log.size(); k++) begin
          if (retried.exists(request_log[k])) begin
            first_sends++;
          end
        end
      end
      if (first_sends < SLICES * TRACKER_ENTRIES) begin
        fail($sformatf("%0d of %0d lines reached CHI while their responses were held", first_sends,
                       SLICES * TRACKER_ENTRIES));
      end

      chi_hold = 1'b0;
      chi_retry_pct = 0;
      release_everywhere();
      wait_quiet(4000);

      // one RetryAck for each line of the round
      if (retries_seen() - retries_before != SLICES * TRACKER_ENTRIES) begin
        fail($sformatf("%0d requests were retried, expected %0d", retries_seen() - retries_before,
                       SLICES * TRACKER_ENTRIES));
      end
      for (int k = retry_start; k < retry_log.size(); k++) begin
        if (retried.exists(retry_log[k])) begin
          retried[retry_log[k]]++;
        end
      end
      foreach (lines[k]) begin
        if (retried[lines[k]] != 1) begin
          fail($sformatf("line %h of slice %0d was retried %0d times, expected once", lines[k], slice_of(lines[k]),
                         retried[lines[k]]));
        end
      end
    end
    chi_defaults();
    case_end("retry_every_entry");
  endtask

  // with the longest hold, and then with the timer off, each line of every
  // way stays open until its second half arrives and then reaches CHI once,
  // as a full line. A round ends only when every write has been seen at the
  // interconnect, so a second line left parked on its timer is counted too.
  task automatic every_line_open();
    logic [33:0] lines [$];
    int requests [logic [33:0]];
    int halves [$];
    int log_start;
    case_begin("every_line_open");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_HOLD, round < 2 ? 32'd1023 : 32'h0);
      lines.delete();
      requests.delete();
      for (int k = 0; k < LINES; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          lines.push_back(line_in_set(s, k));
        end
      end
      log_start = request_log.size();
      for (int half = 0; half < 2; half++) begin
        halves.delete();
        foreach (lines[k]) begin
          halves.push_back(write_half(k % 2, 73, 4, lines[k], half, '1));
        end
        if (round == 2 && half == 0) begin
          wait_all_b(halves, 2000);
          wait_cycles(OPEN_WAIT_CYCLES);
          if (request_log.size() != log_start) begin
            fail($sformatf("%0d half lines reached CHI with the timer off", request_log.size() - log_start));
          end
        end
      end
      wait_settled(4000);
      for (int k = log_start; k < request_log.size(); k++) begin
        if (requests.exists(request_log[k])) begin
          requests[request_log[k]]++;
        end else begin
          requests[request_log[k]] = 1;
        end
      end
      foreach (lines[k]) begin
        if (!requests.exists(lines[k]) || requests[lines[k]] != 1) begin
          fail($sformatf("line %h reached CHI %0d times with hold %0d, expected once as a full line", lines[k],
                         requests.exists(lines[k]) ? requests[lines[k]] : 0, round < 2 ? 1023 : 0));
        end
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("every_line_open");
  endtask

  // a fence closes an epoch while merges into its open lines still queue
  // for the data banks; each line must wait for its merge, so a line that
  // the merge fills leaves as a full line
  task automatic merge_queue_close();
    logic [33:0] lines [$];
    int f;
    case_begin("merge_queue_close");
    wait_quiet(3000);
    chi_defaults();
    chi_comp_delay = 40;
    reg_write(REG_HOLD, 32'd1023);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int round = 0; round < 4; round++) begin
        lines.delete();
        for (int k = 0; k < 12 + 4 * round; k++) begin
          lines.push_back(line_in_set(slice, k));
        end
        foreach (lines[k]) begin
          void'(write_half(k % 2, 74, 5, lines[k], 0, '1));
        end
        wait_quiet(2000);
        foreach (lines[k]) begin
          void'(write_half(k % 2, 74, 5, lines[k], 1, '1));
        end
        f = fence(round % 2, 75, 5);
        wait_b(f, 2000);
        wait_quiet(2000);
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("merge_queue_close");
  endtask

  // line timers run out while the merges that fill their lines still queue
  // for the data banks, so each such line must wait for its merge and leave
  // as a full line. A two-beat merge holds the banks for four cycles and the
  // slice takes a request every two, so the queue stays full and these holds
  // expire with a merge waiting in every position.
  task automatic merge_queue_timer();
    logic [33:0] lines [$];
    case_begin("merge_queue_timer");
    wait_quiet(3000);
    chi_defaults();
    chi_comp_delay = 40;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int hold = 56; hold <= 88; hold += 32) begin
        reg_write(REG_HOLD, 32'(hold));
        lines.delete();
        for (int k = 0; k < 24; k++) begin
          lines.push_back(line_in_set(slice, k));
        end
        foreach (lines[k]) begin
          void'(write_half(k % 2, 76, 6, lines[k], 0, '1));
        end
        foreach (lines[k]) begin
          void'(write_full(k % 2, 76, 6, lines[k]));
        end
        wait_b(fence(0, 77, 6), 2000);
        wait_quiet(2000);
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("merge_queue_timer");
  endtask

  // Each line of slice 0 in turn is the oldest of its full set while the
  // merge that fills it waits in the bank queue behind a merge whose data is
  // held back, and a write to the set then stalls and makes that line ready.
  // The line must wait for its merge and leave as a full line.
  task automatic merge_queue_ways();
    logic [33:0] lines [SETS][WAYS];
    logic [33:0] oldest;
    int blocker;
    int sent;
    int start;
    case_begin("merge_queue_ways");
    wait_quiet(3000);
    chi_defaults();
    chi_comp_delay = 40;
    chi_dbid_delay = 1;
    reg_write(REG_HOLD, 32'h0);
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        lines[set][way] = line_in_set(0, set);
        void'(write_half(0, 78, 7, lines[set][way], 0, '1));
      end
    end
    wait_quiet(2000);

    // ways are taken and replaced in order, so way k holds the oldest line in round k
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        sent = requests_at(0);
        blocker = write_half(0, 78, 7, lines[set][(way + 1) % WAYS], 0, '1);
        w_data_delay[blocker] = MERGE_BLOCK_CYCLES;
        oldest = lines[set][way];
        void'(write_full(0, 78, 7, oldest));
        lines[set][way] = line_in_set(0, set);
        void'(write_half(0, 78, 7, lines[set][way], 0, '1));
        start = cycle;
        while (requests_at(0) == sent) begin
          if (cycle - start > 500) begin
            fail($sformatf("line %h of set %0d never reached CHI", oldest, set));
            break;
          end
          @(posedge core_clk);
        end
      end
    end
    wait_b(fence(0, 79, 7), 2000);
    wait_quiet(3000);
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("merge_queue_ways");
  endtask

  function automatic int open_at(int slice);
    case (slice)
      0: return chi0.open_count;
      1: return chi1.open_count;
      2: return chi2.open_count;
      default: return chi3.open_count;
    endcase
  endfunction

  function automatic void merged_line_check(string name, int slice, int writes [$], logic [63:0] enables);
    if (watch_enables.size() != 1) begin
      fail($sformatf("%s, slice %0d: line %h reached CHI %0d times, expected once with every write merged", name,
                     slice, watch_line, watch_enables.size()));
    end else if (watch_enables[0] != enables) begin
      fail($sformatf("%s, slice %0d: line %h sent with enables %h, expected %h", name, slice, watch_line,
                     watch_enables[0], enables));
    end
    foreach (writes[k]) begin
      for (int index = 0; index < 64; index++) begin
        if (w_mask[writes[k]][index] && !byte_from(writes[k], index)) begin
          fail($sformatf("%s, slice %0d: byte %0d of line %h is not write %0d", name, slice, index, watch_line,
                         writes[k]));
          break;
        end
      end
    end
  endfunction

  // A line accepts merges until it takes a tracker entry, also once it is
  // ready. In the first part its timer makes line X ready while every
  // tracker entry of the slice waits for a held response, and a second write
  // of its domain and epoch comes 60 cycles later. In the second part X is
  // held behind an open fence of its domain and takes three writes 40
  // cycles apart. Each part must send X once, with every write's bytes.
  task automatic ready_line_merge();
    logic [33:0] line;
    logic [33:0] blocker;
    int writes [$];
    int f;
    int start;
    case_begin("ready_line_merge");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_write(REG_HOLD, 32'd6);
      chi_hold = 1'b1;
      for (int k = 0; k < TRACKER_ENTRIES; k++) begin
        void'(write_full(k % 2, 90, 1, line_in_set(slice, k)));
      end
      start = cycle;
      while (open_at(slice) < TRACKER_ENTRIES && cycle - start < 1000) begin
        @(posedge core_clk);
      end
      if (open_at(slice) != TRACKER_ENTRIES) begin
        fail($sformatf("slice %0d has %0d requests open, expected a full tracker of %0d", slice, open_at(slice),
                       TRACKER_ENTRIES));
      end
      line = line_in_set(slice, SETS - 1);
      watch(line);
      writes.delete();
      writes.push_back(write_half(0, 91, 0, line, 0, 32'h0F0F_0F0F));
      wait_cycles(60);
      writes.push_back(write_half(0, 91, 0, line, 0, 32'hF0F0_F0F0));
      wait_b(writes[1], 300);
      wait_cycles(20);
      chi_hold = 1'b0;
      release_everywhere();
      wait_settled(3000);
      watch_on = 1'b0;
      merged_line_check("ready line, tracker full", slice, writes, 64'h0000_0000_FFFF_FFFF);

      reg_write(REG_HOLD, 32'd8);
      chi_hold = 1'b1;
      blocker = random_line((slice + 1) % SLICES);
      void'(write_full(1, 92, 0, blocker));
      f = fence(1, 93, 0);
      wait_held(blocker, 300);
      chi_hold = 1'b0;
      wait_accepted(f, 300);
      line = line_in_set(slice, SETS - 2);
      watch(line);
      writes.delete();
      for (int k = 0; k < 3; k++) begin
        writes.push_back(write_half(0, 94, 0, line, 1, 32'hFF << (8 * k)));
        wait_cycles(40);
      end
      wait_b(writes[2], 300);
      release_at(slice_of(blocker), blocker);
      wait_b(f, 500);
      wait_settled(3000);
      watch_on = 1'b0;
      merged_line_check("line held behind a fence", slice, writes, 64'h00FF_FFFF_0000_0000);
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("ready_line_merge");
  endtask

  // Every tracker entry of the slice is taken by a full line outside the
  // set, and their Comps are held. The first of those lines is returned.
  task automatic fill_tracker(int slice, int set, output logic [33:0] first);
    logic [33:0] line;
    int deadline;
    chi_hold_comp = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      line = line_in_set(slice, set + 1 + k % (SETS - 1));
      if (k == 0) begin
        first = line;
      end
      void'(write_full(k % 2, 96, 2, line));
    end
    deadline = cycle + 1000;
    while (open_at(slice) < TRACKER_ENTRIES && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (open_at(slice) != TRACKER_ENTRIES) begin
      fail($sformatf("slice %0d has %0d requests open, expected a full tracker of %0d", slice, open_at(slice),
                     TRACKER_ENTRIES));
    end
  endtask

  // Slice 1, set 9. The four ways hold lines of X of domains 0, 1, 0 and 1,
  // every one ready and waiting behind a tracker whose Comps are held, so
  // write a of domain 0 takes an overflow line of X. One Comp then lets the
  // oldest line of X and the overflow line move on, and write b of domain 1
  // follows. The domain 1 line was closed by a, so b needs a line of its
  // own, sent after a's, and X must end with b's bytes.
  task automatic overflow_domain_switch();
    logic [33:0] filler;
    logic [33:0] line;
    logic [63:0] expected [$];
    int slice;
    int set;
    int first;
    int second;
    int matched;
    string sent;
    case_begin("overflow_domain_switch");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 1;
    chi_comp_delay = 20;
    reg_write(REG_HOLD, 32'd8);
    slice = 1;
    set = 9;
    matched = 0;

    fill_tracker(slice, set, filler);

    // one line of X in each way
    line = line_in_set(slice, set);
    watch(line);
    for (int k = 0; k < WAYS; k++) begin
      expected.push_back(64'hFF << (8 * k));
      wait_b(write_half(0, 97, k % 2, line, 0, 32'hFF << (8 * k)), 300);
    end
    wait_cycles(40);

    // write a, one Comp, write b
    first = write_half(0, 97, 0, line, 0, '1);
    wait_b(first, 300);
    wait_cycles(20);
    release_at(slice, filler);
    wait_cycles(60);
    second = write_half(0, 97, 1, line, 0, '1);
    wait_b(second, 300);
    chi_hold_comp = 1'b0;
    release_everywhere();
    wait_settled(3000);
    watch_on = 1'b0;

    expected.push_back(64'hFFFF_FFFF);
    expected.push_back(64'hFFFF_FFFF);
    sent = "";
    foreach (watch_enables[k]) begin
      sent = {sent, $sformatf(" %0h", watch_enables[k])};
      matched += k < expected.size() && watch_enables[k] == expected[k];
    end
    if (watch_enables.size() != expected.size() || matched != expected.size()) begin
      fail($sformatf("line %h reached CHI %0d times, enables%s, expected six lines, the last two of writes %0d and %0d",
                     line, watch_enables.size(), sent, first, second));
    end
    for (int index = 0; index < 32; index++) begin
      if (!byte_from(second, index)) begin
        fail($sformatf("byte %0d of line %h is not write %0d of domain 1%s", index, line, second,
                       byte_from(first, index) ? $sformatf(" but the earlier write %0d of domain 0", first) : ""));
        break;
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("overflow_domain_switch");
  endtask

  // Slice s places line X of every set in way s. HOLD is 0, so partial lines
  // stay open, and s lines of domain 2 take the lower ways first. Once a fence
  // of domain 2 has sent them, a write of domain 1 to X must close the first
  // line of X, and a later write of domain 0 must open a third line instead of
  // merging into the first. Each X must reach CHI three times, in tagging
  // order, and end with the bytes of the last write to cover each.
  task automatic domain_switch_ways();
    logic [63:0] expected [3] = '{64'h0000_00FF, 64'h0000_FFFF, 64'h00FF_FF00};
    logic [33:0] lines [SLICES * SETS];
    int other [SLICES * SETS];
    int last [SLICES * SETS];
    logic [63:0] enables [$];
    int writes [$];
    int fences [2];
    int slice;
    int set;
    int matched;
    int w;
    string sent;
    case_begin("domain_switch_ways");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    reg_write(REG_HOLD, 32'h0);
    sent_log_line.delete();
    sent_log_enables.delete();
    sent_log_on = 1'b1;

    // Each loop runs over every set of every slice in one index, because the
    // simulator would unroll a loop per slice and per set into 128 copies.
    for (int k = 0; k < SLICES * SETS; k++) begin
      lines[k] = line_in_set(k / SETS, k % SETS);
    end

    // lower ways
    for (int k = 0; k < SLICES * SETS; k++) begin
      for (int way = 0; way < k / SETS; way++) begin
        writes.push_back(write_half((k + way) % 2, 98, 2, line_in_set(k / SETS, k % SETS), 0, 32'h1));
      end
    end
    wait_all_b(writes, 2000);

    // first line of X, then the lower ways leave
    writes.delete();
    for (int k = 0; k < SLICES * SETS; k++) begin
      writes.push_back(write_half(k % 2, 99, 0, lines[k], 0, 32'h0000_00FF));
    end
    wait_all_b(writes, 2000);
    wait_b(fence(0, 100, 2), 2000);

    // domain 1, then domain 0 again
    writes.delete();
    for (int k = 0; k < SLICES * SETS; k++) begin
      other[k] = write_half(k % 2, 99, 1, lines[k], 0, 32'h0000_FFFF);
      writes.push_back(other[k]);
    end
    wait_all_b(writes, 2000);
    writes.delete();
    for (int k = 0; k < SLICES * SETS; k++) begin
      last[k] = write_half(k % 2, 99, 0, lines[k], 0, 32'h00FF_FF00);
      writes.push_back(last[k]);
    end
    wait_all_b(writes, 2000);
    fences[0] = fence(0, 100, 0);
    fences[1] = fence(1, 100, 1);
    wait_b(fences[0], 2000);
    wait_b(fences[1], 2000);
    wait_settled(3000);
    sent_log_on = 1'b0;

    for (int k = 0; k < SLICES * SETS; k++) begin
      slice = k / SETS;
      set = k % SETS;
      enables.delete();
      foreach (sent_log_line[n]) begin
        if (sent_log_line[n] == lines[k]) begin
          enables.push_back(sent_log_enables[n]);
        end
      end
      matched = 0;
      sent = "";
      foreach (enables[n]) begin
        sent = {sent, $sformatf(" %0h", enables[n])};
        matched += n < 3 && enables[n] == expected[n];
      end
      if (enables.size() != 3 || matched != 3) begin
        fail($sformatf("slice %0d set %0d: line %h reached CHI %0d times, enables%s, expected ff, ffff and ffff00",
                       slice, set, lines[k], enables.size(), sent));
      end
      for (int index = 0; index < 24; index++) begin
        w = index < 8 ? other[k] : last[k];
        if (!byte_from(w, index)) begin
          fail($sformatf("slice %0d set %0d: byte %0d of line %h is not write %0d of domain %0d", slice, set, index,
                         lines[k], w, w_domain[w]));
          break;
        end
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("domain_switch_ways");
  endtask

  // Port 0 streams single-beat writes of domain 0 to both halves of line X
  // of slice 2, set 17, with an AW offered in every cycle. From
  // STREAM_OTHER_START on, port 1 writes twelve full lines of other sets of
  // the slice in domain 1 and fences them. X must leave by its timer while it
  // takes merges, later writes then open new lines of X, and the fence of
  // domain 1 must not wait for the stream to end. In the second round X
  // already waits at the head of the tracker queue behind a full tracker,
  // whose held Comps are sent as the stream starts.
  task automatic merged_line_stream();
    logic [33:0] line;
    logic [33:0] filler;
    int stream [$];
    int last [2];
    int slice;
    int set;
    int stream_start;
    int offered;
    int stream_cycles;
    int f;
    int first_aw;
    int last_aw;
    int previous;
    int gap;
    int gap_end;
    int latency;
    case_begin("merged_line_stream");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 1;
    chi_comp_delay = 20;
    reg_write(REG_HOLD, 32'd8);
    slice = 2;
    set = 17;
    for (int round = 0; round < 2; round++) begin
      line = line_in_set(slice, set);
      watch(line);
      stream.delete();

      // X at the head of the queue, tracker full
      if (round == 1) begin
        fill_tracker(slice, set, filler);
        stream.push_back(write_half(0, 98, 0, line, 0, '1));
        wait_b(stream[0], 300);
        wait_cycles(40);
        chi_hold_comp = 1'b0;
        release_everywhere();
      end

      // The port offers the next AW in the cycle after a handshake, so the
      // queue is kept two deep.
      stream_start = cycle;
      offered = 0;
      while (stream.size() < STREAM_WRITES && cycle - stream_start < STREAM_CYCLES) begin
        if (gpu0.aw_queue.size() < 2) begin
          stream.push_back(write_half(0, 98, 0, line, stream.size() % 2, '1));
        end
        if (cycle - stream_start == STREAM_OTHER_START) begin
          for (int k = 0; k < 12; k++) begin
            void'(write_full(1, 99, 1, line_in_set(slice, set + 1 + k)));
          end
          f = fence(1, 100, 1);
        end
        @(posedge core_clk);
        offered += gpu0_awvalid === 1'b1;
      end
      stream_cycles = cycle - stream_start;
      wait_b(stream[stream.size() - 1], 2000);
      wait_b(f, 2000);
      wait_settled(3000);
      watch_on = 1'b0;

      // stream rate
      first_aw = w_aw_cycle[stream[round]];
      last_aw = w_aw_cycle[stream[stream.size() - 1]];
      $display("merged_line_stream round %0d: AW offered in %0d of %0d cycles, %0d writes to line %h taken, one every %0.2f cycles",
               round, offered, stream_cycles, stream.size() - round, line,
               real'(last_aw - first_aw) / real'(stream.size() - round - 1));

      // WriteUniques of X while the stream runs
      previous = stream_start;
      gap = 0;
      gap_end = NONE;
      foreach (watch_request[k]) begin
        if (watch_request[k] > last_aw) begin
          break;
        end
        if (watch_request[k] - previous > gap) begin
          gap = watch_request[k] - previous;
          gap_end = watch_request[k];
        end
        previous = watch_request[k];
      end
      if (last_aw - previous > gap) begin
        gap = last_aw - previous;
        gap_end = NONE;
      end
      if (watch_request.size() == 0) begin
        fail($sformatf("round %0d: line %h never reached CHI", round, line));
      end else if (watch_request[0] - stream_start > STREAM_SEND_LIMIT) begin
        fail($sformatf("round %0d: line %h first reached CHI %0d cycles after its stream of writes started, limit %0d",
                       round, line, watch_request[0] - stream_start, STREAM_SEND_LIMIT));
      end else if (gap > STREAM_SEND_LIMIT) begin
        fail($sformatf("round %0d: line %h did not reach CHI for %0d cycles %s while writes to it streamed, limit %0d",
                       round, line, gap, gap_end == NONE ? "up to the last write" : $sformatf("up to cycle %0d", gap_end),
                       STREAM_SEND_LIMIT));
      end
      $display("merged_line_stream round %0d: line %h reached CHI %0d times, first %0d cycles after the start, then at most %0d cycles apart",
               round, line, watch_request.size(), watch_request.size() == 0 ? NONE : watch_request[0] - stream_start, gap);

      // fence of the other port
      if (w_state[f] == 2) begin
        latency = w_b_cycle[f] - w_aw_cycle[f];
        $display("merged_line_stream round %0d: fence of domain 1 answered %0d cycles after its AW", round, latency);
        if (latency > STREAM_FENCE_LIMIT) begin
          fail($sformatf("round %0d: fence of domain 1 in slice %0d answered %0d cycles after its AW while line %h took writes, limit %0d",
                         round, slice, latency, line, STREAM_FENCE_LIMIT));
        end
      end

      // each half ends with its last write
      foreach (stream[k]) begin
        last[w_addr[stream[k]][5]] = stream[k];
      end
      for (int index = 0; index < 64; index++) begin
        if (!byte_from(last[index / 32], index)) begin
          fail($sformatf("round %0d: byte %0d of line %h is not the last write to it, write %0d", round, index, line,
                         last[index / 32]));
          break;
        end
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("merged_line_stream");
  endtask

  // Slice A has every tracker entry waiting for a held Comp and four ready
  // lines Q1 to Q4 in the queue ahead of the tracker. Line La of domain 0
  // waits for room in that queue, and fence F of domain 0 waits for La. Port
  // 0 then writes to slice B behind F: a full set, an overflow line of Z, a
  // second write to Z that waits for that line, and four more lines, so
  // their beats fill slice B and the port. Last come one-beat writes into
  // Q1 to Q4, whose beats stand behind the others. Once the Comps go out, La
  // must take an entry, F must complete after La, and every line must end
  // with its last write, whether the beats join Q1 to Q4 or open lines of
  // their own.
  task automatic queued_merge_late_beats();
    logic [33:0] queued [4];
    logic [33:0] overflow;
    int writes [$];
    int merges [4];
    int queue_waiter;
    int waiting;
    int taken;
    int wrong;
    int first_wrong;
    int first_index;
    int f;
    bit covered;
    case_begin("queued_merge_late_beats");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 1;
    chi_comp_delay = 20;
    reg_write(REG_HOLD, 32'd8);

    // full tracker in slice A, at most three lines a set in sets 0 to 26
    chi_hold_comp = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      writes.push_back(write_full(1, 101, 1, line_in_set(LATE_QUEUE_SLICE, k % 27)));
    end
    wait_all_b(writes, 1000);
    waiting = cycle + 1000;
    while (open_at(LATE_QUEUE_SLICE) < TRACKER_ENTRIES && cycle < waiting) begin
      @(posedge core_clk);
    end
    if (open_at(LATE_QUEUE_SLICE) != TRACKER_ENTRIES) begin
      fail($sformatf("slice %0d has %0d requests open, expected a full tracker of %0d", LATE_QUEUE_SLICE,
                     open_at(LATE_QUEUE_SLICE), TRACKER_ENTRIES));
    end

    // Q1 to Q4 in sets 28 to 31, then La and F
    for (int k = 0; k < 4; k++) begin
      queued[k] = line_in_set(LATE_QUEUE_SLICE, 28 + k);
      writes.push_back(write_full(1, 101, 1, queued[k]));
    end
    wait_cycles(60);
    queue_waiter = write_full(0, 102, 0, line_in_set(LATE_QUEUE_SLICE, 27));
    writes.push_back(queue_waiter);
    f = fence(0, 103, 0);
    wait_cycles(40);

    // slice B behind F
    for (int k = 0; k < 4; k++) begin
      writes.push_back(write_full(0, 104, 0, line_in_set(LATE_FENCE_SLICE, LATE_FENCE_SET)));
    end
    overflow = line_in_set(LATE_FENCE_SLICE, LATE_FENCE_SET);
    writes.push_back(write_full(0, 104, 0, overflow));
    writes.push_back(write_full(0, 105, 1, overflow));
    for (int k = 0; k < 4; k++) begin
      writes.push_back(write_full(0, 105, 1, line_in_set(LATE_FENCE_SLICE, LATE_FENCE_SET + 1 + k)));
    end

    // one beat into each queued line
    for (int k = 0; k < 4; k++) begin
      merges[k] = write_half(0, 106, 1, queued[k], 0, 32'h0000_00FF);
      writes.push_back(merges[k]);
    end
    foreach (merges[k]) begin
      wait_accepted(merges[k], 500);
    end
    wait_cycles(LATE_RELEASE_WAIT);
    chi_hold_comp = 1'b0;
    release_everywhere();

    // The stop leaves no way out short of a core reset, so the run ends
    // here rather than let every later case time out behind it.
    wait_answered(f, cycle + LATE_FENCE_LIMIT);
    if (w_state[f] != 2) begin
      taken = 0;
      foreach (merges[k]) begin
        taken += w_beats_done[merges[k]];
      end
      fail($sformatf("block stopped: fence %0d of domain 0 not answered within %0d cycles after slice %0d's Comps went out, line %h of domain 0 %s, port 0 took %0d of the 4 beats of its merges into the queued lines (wready %b), %0d transactions open at the interconnect",
                     f, LATE_FENCE_LIMIT, LATE_QUEUE_SLICE, w_addr[queue_waiter][39:6],
                     w_done[queue_waiter] == NONE ? "never sent" : "sent", taken, gpu0_wready,
                     open_at(0) + open_at(1) + open_at(2) + open_at(3)));
      case_end("queued_merge_late_beats");
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end

    wait_all_b(writes, LATE_FENCE_LIMIT);
    wait_settled(3000);

    // each byte holds the last write that covered it
    wrong = 0;
    foreach (writes[k]) begin
      for (int index = 0; index < 64; index++) begin
        covered = 1'b0;
        for (int later = k + 1; later < writes.size(); later++) begin
          covered |= w_slot[writes[later]] == w_slot[writes[k]] && w_mask[writes[later]][index];
        end
        if (w_mask[writes[k]][index] && !covered && !byte_from(writes[k], index)) begin
          if (wrong == 0) begin
            first_wrong = writes[k];
            first_index = index;
          end
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d bytes do not hold the last write to cover them, first byte %0d of line %h, write %0d",
                     wrong, first_index, w_addr[first_wrong][39:6], first_wrong));
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("queued_merge_late_beats");
  endtask

  // wait for a B up to a given cycle, the caller reports
  task automatic wait_answered(int w, int last_cycle);
    while (w_state[w] != 2 && cycle <= last_cycle) begin
      @(posedge core_clk);
    end
  endtask

  // One port fills the lower ways of the set with lines of domain 6, then
  // streams single-beat writes of domain 5 to line X with its AW queue kept
  // two deep, until DRAIN_AFTER writes have followed the first WriteUnique
  // of X or DRAIN_LIMIT cycles have passed since the B of the first write.
  // The strobes never reach the top byte of a half, so X turns ready by its
  // timer and not by filling up.
  task automatic drain_stream(int port, logic [33:0] line, output int first, output int last, output int requested);
    int count;
    int after;
    int scan;
    for (int way = 0; way < slice_of(line); way++) begin
      void'(write_half(port, 107, 6, line_in_set(slice_of(line), int'(line[SET_BITS-1:0])), 0, 32'h1));
    end

    first = NONE;
    requested = NONE;
    count = 0;
    after = 0;
    scan = request_log.size();
    while (after < DRAIN_AFTER) begin
      if (requested == NONE && first != NONE && w_state[first] == 2 && cycle - w_b_cycle[first] > DRAIN_LIMIT) begin
        break;
      end
      if ((port == 0 ? gpu0.aw_queue.size() : gpu1.aw_queue.size()) < 2) begin
        last = write_half(port, 107, 5, line, count % 2, 32'h7FFF_FFFF >> (4 * ((count / 2) % 4)));
        if (first == NONE) begin
          first = last;
        end
        count++;
        after += requested != NONE;
      end
      @(posedge core_clk);
      while (scan < request_log.size()) begin
        if (requested == NONE && request_log[scan] == line) begin
          requested = cycle;
        end
        scan++;
      end
    end
  endtask

  // Slice s places line X of every set in way s, behind s lines of other
  // addresses written just before it. In the first part each X takes a
  // stream of writes with HOLD at DRAIN_HOLD, two lines at a time, one per
  // port. X turns ready while its writes stream, and as the tracker has free
  // entries it must close to merges, let its writes drain and reach CHI
  // within DRAIN_LIMIT cycles of the B of its first write, while the stream
  // still runs. In the second part a new X of domain 4 in every set waits
  // behind an open fence of its domain, with the lower lines, and takes
  // DRAIN_HELD_WRITES writes far apart while the tracker has free entries.
  // It must stay open and reach CHI once, after the fence, with every
  // write's bytes. Every byte of every X must end with the last write to
  // cover it.
  task automatic ready_line_drain_ways();
    logic [33:0] lines [SLICES * SETS];
    logic [33:0] blocker;
    int first [SLICES * SETS];
    int last [SLICES * SETS];
    int requested [SLICES * SETS];
    int pair [2];
    int held [SLICES * SETS][DRAIN_HELD_WRITES];
    logic [63:0] enables [$];
    logic [63:0] expected;
    int writes [$];
    int slot;
    int covering;
    int latency;
    int slowest;
    int deadline;
    bit stalled;
    int f;
    string sent;
    case_begin("ready_line_drain_ways");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 1;
    chi_comp_delay = 20;
    reg_write(REG_HOLD, 32'(DRAIN_HOLD));

    // Ready lines under a stream of writes. Ports 0 and 1 take slices 0 and
    // 1, then 2 and 3. A stream starts only once the last write of the one
    // before it in the same slice has completed, so that no line of it,
    // overflow lines included, is left in the store.
    for (int k = 0; k < SLICES * SETS; k++) begin
      lines[k] = line_in_set(k / SETS, k % SETS);
    end
    for (int round = 0; round < 2 * SETS; round++) begin
      pair[0] = 2 * (round % 2) * SETS + round / 2;
      pair[1] = pair[0] + SETS;
      if (round >= 2) begin
        wait_done(last[pair[0] - 1], 2000);
        wait_done(last[pair[1] - 1], 2000);
      end
      fork
        drain_stream(0, lines[pair[0]], first[pair[0]], last[pair[0]], requested[pair[0]]);
        drain_stream(1, lines[pair[1]], first[pair[1]], last[pair[1]], requested[pair[1]]);
      join
    end
    wait_settled(3000);

    slowest = 0;
    for (int k = 0; k < SLICES * SETS; k++) begin
      latency = requested[k] - w_b_cycle[first[k]];
      if (requested[k] == NONE || latency > DRAIN_LIMIT) begin
        fail($sformatf("slice %0d set %0d: ready line %h in way %0d did not reach CHI within %0d cycles of the B of its first write while %0d writes to it streamed",
                       k / SETS, k % SETS, lines[k], k / SETS, DRAIN_LIMIT, slot_writes[slot_of_line[lines[k]]]));
        continue;
      end
      if (latency > slowest) begin
        slowest = latency;
      end
      if (w_aw_cycle[last[k]] <= requested[k]) begin
        fail($sformatf("slice %0d set %0d: line %h reached CHI at cycle %0d, after the last write of its stream at %0d",
                       k / SETS, k % SETS, lines[k], requested[k], w_aw_cycle[last[k]]));
      end
      slot = slot_of_line[lines[k]];
      for (int index = 0; index < 64; index++) begin
        covering = NONE;
        for (int x = slot_first[slot]; x != NONE; x = w_line_next[x]) begin
          if (w_mask[x][index]) begin
            covering = x;
          end
        end
        if (covering != NONE && !byte_from(covering, index)) begin
          fail($sformatf("slice %0d set %0d: byte %0d of line %h is not write %0d, the last to cover it", k / SETS,
                         k % SETS, index, lines[k], covering));
          break;
        end
      end
    end
    $display("ready_line_drain_ways: streamed lines reached CHI at most %0d cycles after the B of their first write",
             slowest);

    // fence of domain 4 held open
    chi_hold_comp = 1'b1;
    blocker = random_line(0);
    void'(write_full(1, 108, 4, blocker));
    f = fence(1, 109, 4);
    wait_held(blocker, 300);
    chi_hold_comp = 1'b0;
    wait_accepted(f, 300);

    // The blocker's line is freed when its data is read, a few cycles after
    // its DBIDResp, and must be gone before the lower ways are filled.
    wait_cycles(40);

    // held lower ways, then held lines that take writes far apart
    writes.delete();
    for (int k = 0; k < SLICES * SETS; k++) begin
      for (int way = 0; way < k / SETS; way++) begin
        writes.push_back(write_half((k + way) % 2, 108, 4, line_in_set(k / SETS, k % SETS), 0, 32'h1));
      end
    end
    wait_all_b(writes, 2000);
    sent_log_line.delete();
    sent_log_enables.delete();
    sent_log_on = 1'b1;
    for (int k = 0; k < SLICES * SETS; k++) begin
      lines[k] = line_in_set(k / SETS, k % SETS);
    end

    // A write that finds its line closed in a full set of held lines stalls
    // the slice until the fence completes. Its B is therefore waited for only
    // up to a deadline, and the fence is let go in any case.
    stalled = 1'b0;
    for (int n = 0; n < DRAIN_HELD_WRITES; n++) begin
      for (int k = 0; k < SLICES * SETS; k++) begin
        held[k][n] = write_half(k % 2, 110, 4, lines[k], 1, 32'hFF << (8 * n));
      end
      deadline = cycle + 1000;
      for (int k = 0; k < SLICES * SETS; k++) begin
        wait_answered(held[k][n], deadline);
        if (w_state[held[k][n]] != 2 && !stalled) begin
          stalled = 1'b1;
          fail($sformatf("slice %0d set %0d: write %0d to held line %h not answered within 1000 cycles", k / SETS,
                         k % SETS, held[k][n], lines[k]));
        end
      end
    end
    release_at(slice_of(blocker), blocker);
    wait_b(f, 2000);
    wait_settled(3000);
    sent_log_on = 1'b0;

    expected = '0;
    for (int n = 0; n < DRAIN_HELD_WRITES; n++) begin
      expected[32 + 8 * n +: 8] = 8'hFF;
    end
    for (int k = 0; k < SLICES * SETS; k++) begin
      enables.delete();
      foreach (sent_log_line[n]) begin
        if (sent_log_line[n] == lines[k]) begin
          enables.push_back(sent_log_enables[n]);
        end
      end
      sent = "";
      foreach (enables[n]) begin
        sent = {sent, $sformatf(" %0h", enables[n])};
      end
      if (enables.size() != 1 || enables[0] != expected) begin
        fail($sformatf("slice %0d set %0d: held line %h in way %0d reached CHI %0d times, enables%s, expected once with %0h",
                       k / SETS, k % SETS, lines[k], k / SETS, enables.size(), sent, expected));
      end
      for (int n = 0; n < DRAIN_HELD_WRITES; n++) begin
        for (int index = 32 + 8 * n; index < 40 + 8 * n; index++) begin
          if (!byte_from(held[k][n], index)) begin
            fail($sformatf("slice %0d set %0d: byte %0d of held line %h is not write %0d", k / SETS, k % SETS, index,
                           lines[k], held[k][n]));
            break;
          end
        end
      end
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("ready_line_drain_ways");
  endtask

  // A set full of ready lines that wait for a tracker entry, with responses
  // held so that no entry frees, makes every write to a new address of the set
  // take an overflow line. Probes that merge into an open line of another set
  // follow each run of such writes. A merge needs no free line, so the probes
  // are answered unless the slice stalls, and with a stall the slice's input
  // FIFOs take only a few of them.
  task automatic overflow_lines();
    int port;
    int target;
    int open_set;
    int sets [$];
    int writes [$];
    int probes [$];
    logic [33:0] open_line;
    logic [33:0] overflow [OVERFLOW_ENTRIES];
    int first;
    int stalled;
    int latency;
    int deadline;
    int sent_before;
    int answered;
    case_begin("overflow_lines");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    reg_write(REG_HOLD, 32'h0);
    for (int slice = 0; slice < SLICES; slice++) begin
      port = slice % 2;
      target = 8 * slice + 3;
      open_set = target + 1;
      sets.delete();
      for (int set = 0; set < SETS; set++) begin
        if (set != target && set != open_set) begin
          sets.push_back(set);
        end
      end

      // open line for the probes, kept open by the timer being off
      open_line = line_in_set(slice, open_set);
      first = write_half(port, 87, 12, open_line, 1, 32'h0000_00FF);
      wait_b(first, 300);
      latency = w_b_cycle[first] - w_aw_cycle[first];

      // Lines can be taken for the tracker ahead of a free entry, so the
      // backlog has more lines than entries. Those taken are then backlog
      // lines, and the overflow lines keep their table entries.
      chi_hold = 1'b1;
      sent_before = requests_at(slice);
      writes.delete();
      for (int k = 0; k < TRACKER_ENTRIES + 8; k++) begin
        writes.push_back(write_full(port, 80, 12, line_in_set(slice, sets[k % sets.size()])));
      end
      wait_all_b(writes, 2000);
      deadline = cycle + 500;
      while (requests_at(slice) - sent_before < TRACKER_ENTRIES && cycle < deadline) begin
        @(posedge core_clk);
      end
      if (requests_at(slice) - sent_before != TRACKER_ENTRIES) begin
        fail($sformatf("slice %0d: %0d requests of the backlog reached CHI, expected %0d", slice,
                       requests_at(slice) - sent_before, TRACKER_ENTRIES));
      end
      wait_cycles(20);

      // every way of the target set ready
      writes.delete();
      for (int way = 0; way < WAYS; way++) begin
        writes.push_back(write_full(port, 81, 12, line_in_set(slice, target)));
      end
      wait_all_b(writes, 500);
      wait_cycles(20);

      // one overflow line for each table entry, then probes
      writes.delete();
      probes.delete();
      for (int k = 0; k < OVERFLOW_ENTRIES; k++) begin
        overflow[k] = line_in_set(slice, target);
        writes.push_back(write_full(port, 82, 12, overflow[k]));
      end
      for (int k = 0; k < PROBES; k++) begin
        probes.push_back(write_half(port, 83, 12, open_line, 0, 32'h1 << k));
      end

      // the idle slice's latency, then WRITE_CYCLES for each write of the run
      wait_accepted(writes[0], 300);
      deadline = w_aw_cycle[writes[0]] + latency + WRITE_CYCLES * (OVERFLOW_ENTRIES + PROBES);
      wait_answered(probes[PROBES - 1], deadline);
      if (w_state[probes[PROBES - 1]] != 2) begin
        answered = 0;
        foreach (writes[k]) begin
          answered += w_state[writes[k]] == 2;
        end
        fail($sformatf("slice %0d: %0d of %0d writes to full set %0d answered and the probes behind them not within %0d cycles, a stall before %0d overflow lines",
                       slice, answered, OVERFLOW_ENTRIES, target, deadline - w_aw_cycle[writes[0]], OVERFLOW_ENTRIES));
      end

      // table full, so the next write to the set stalls and holds the probes
      // back for twice the time they take without a stall
      stalled = write_full(port, 84, 12, line_in_set(slice, target));
      probes.delete();
      for (int k = PROBES; k < 2 * PROBES; k++) begin
        probes.push_back(write_half(port, 85, 12, open_line, 0, 32'h1 << k));
      end
      wait_accepted(stalled, 300);
      wait_cycles(2 * (latency + WRITE_CYCLES * (1 + PROBES)));
      if (w_state[probes[PROBES - 1]] == 2) begin
        fail($sformatf("slice %0d: a write to full set %0d did not stall with %0d overflow lines in use", slice,
                       target, OVERFLOW_ENTRIES));
      end

      // later lines of the overflow addresses, then release
      foreach (overflow[k]) begin
        void'(write_full(port, 86, 12, overflow[k]));
      end
      chi_hold = 1'b0;
      release_everywhere();
      wait_answered(probes[PROBES - 1], cycle + 2000);
      if (w_state[probes[PROBES - 1]] != 2) begin
        fail($sformatf("slice %0d: probes behind the stalled write not answered after the backlog was released",
                       slice));
      end
      wait_b(fence(port, 88, 12), 3000);
      wait_settled(3000);
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("overflow_lines");
  endtask

  // Overflow lines fill all but one entry of slice 0's table, each in a
  // domain whose fence waits for a line of slice 1, so none leaves. A later
  // write to the address of one of them must wait, with probes behind it,
  // until that fence completes and the line leaves the table. The second
  // round inverts the address bits of the first.
  task automatic overflow_address_wait();
    logic [33:0] held [OVERFLOW_ENTRIES];
    logic [33:0] overflow [OVERFLOW_ENTRIES - 1];
    logic [33:0] first_round [OVERFLOW_ENTRIES - 1];
    logic [33:0] line;
    logic [33:0] open_line;
    int fences [$];
    int probes [$];
    int first;
    int later;
    int last;
    int latency;
    case_begin("overflow_address_wait");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 10;
    reg_write(REG_HOLD, 32'h0);
    for (int round = 0; round < 2; round++) begin
      chi_hold = 1'b1;
      for (int d = 0; d < OVERFLOW_ENTRIES; d++) begin
        held[d] = random_line(1);
        void'(write_full(d % 2, 140, d, held[d]));
      end
      foreach (held[d]) begin
        wait_held(held[d], 500);
      end
      chi_hold = 1'b0;
      for (int d = 0; d < OVERFLOW_ENTRIES; d++) begin
        fences.push_back(fence(d % 2, 150 + d, d));
      end
      foreach (fences[k]) begin
        wait_accepted(fences[k], 500);
      end
      wait_cycles(20);

      // full target set and an open line for the probes, last domain
      first = write_full(0, 141, OVERFLOW_ENTRIES - 1, line_in_set(0, OVERFLOW_SET));
      wait_b(first, 300);
      latency = w_b_cycle[first] - w_aw_cycle[first];
      for (int way = 1; way < WAYS; way++) begin
        void'(write_full(0, 141, OVERFLOW_ENTRIES - 1, line_in_set(0, OVERFLOW_SET)));
      end
      open_line = line_in_set(0, OVERFLOW_SET + 1);
      void'(write_half(0, 142, OVERFLOW_ENTRIES - 1, open_line, 1, 32'h1));

      for (int k = 0; k < OVERFLOW_ENTRIES - 1; k++) begin
        if (round == 0) begin
          first_round[k] = line_in_set(0, OVERFLOW_SET);
          overflow[k] = first_round[k];
        end else begin
          line = ~first_round[k];
          line[4:0] = 5'(OVERFLOW_SET);
          overflow[k] = line_in_slice(line, 0);
        end
        last = write_full(0, 141, k, overflow[k]);
      end
      wait_b(last, 500);
      wait_cycles(40);

      for (int k = 0; k < OVERFLOW_ENTRIES - 1; k++) begin
        later = write_full(0, 141, k, overflow[k]);
        probes.delete();
        for (int p = 0; p < PROBES; p++) begin
          probes.push_back(write_half(0, 142, OVERFLOW_ENTRIES - 1, open_line, 0, 32'h1 << p));
        end
        wait_accepted(later, 300);
        wait_cycles(2 * (latency + WRITE_CYCLES * (1 + PROBES)));
        if (w_state[probes[PROBES - 1]] == 2) begin
          fail($sformatf("slice 0: a write to line %h went ahead while the line held overflow table entry %0d",
                         overflow[k], k));
        end
        answer_line(held[k], 300);
        wait_answered(probes[PROBES - 1], cycle + 500);
        if (w_state[probes[PROBES - 1]] != 2) begin
          fail($sformatf("slice 0: probes not answered after overflow line %h left the table", overflow[k]));
        end
      end

      // release and close every domain
      answer_line(held[OVERFLOW_ENTRIES - 1], 300);
      wait_all_b(fences, 1000);
      fences.delete();
      for (int d = 0; d < OVERFLOW_ENTRIES; d++) begin
        fences.push_back(fence(d % 2, 150 + d, d));
      end
      wait_all_b(fences, 2000);
      fences.delete();
      wait_settled(3000);
    end
    reg_write(REG_HOLD, 32'd64);
    chi_defaults();
    case_end("overflow_address_wait");
  endtask

  // every slot of a port's response queue waits at once, holding fences of
  // both epoch parities over two rounds, and the queue takes no AW when full
  task automatic response_queue_fill(int port);
    int items [$];
    int extra;
    int fillers [$];
    case_begin($sformatf("response_queue_fill port %0d", port));
    wait_quiet(3000);
    for (int round = 0; round < 2; round++) begin
      if (port == 0) begin
        gpu0.bready_pct = 0;
      end else begin
        gpu1.bready_pct = 0;
      end
      for (int k = 0; k < RQ_DEPTH; k++) begin
        items.push_back(fence(port, k, k % DOMAINS));
      end
      extra = write_half(port, RQ_DEPTH, 0, random_line(0), 0, 32'hFF);
      foreach (items[k]) begin
        wait_accepted(items[k], 500);
      end
      wait_cycles(60);
      if (w_state[extra] != 0) begin
        fail($sformatf("port %0d took an AW with %0d responses waiting", port, RQ_DEPTH));
      end
      if (port == 0) begin
        gpu0.bready_pct = 100;
      end else begin
        gpu1.bready_pct = 100;
      end
      wait_all_b(items, 1000);
      wait_b(extra, 1000);
      items.delete();

      // one more fence in every domain turns the epoch parity of each slot
      if (round == 0) begin
        for (int d = 0; d < DOMAINS; d++) begin
          fillers.push_back(fence(port, 100 + d, d));
        end
        wait_all_b(fillers, 2000);
      end
    end
    wait_quiet(2000);
    case_end($sformatf("response_queue_fill port %0d", port));
  endtask

  // each domain writes to one slice per epoch, so every slice drains
  // every epoch of every domain alone while the other slices are empty.
  // Each domain has its own ID, so no other domain's fence holds its B back.
  task automatic drain_per_epoch();
    int fences [$];
    case_begin("drain_per_epoch");
    wait_quiet(3000);
    chi_comp_delay = 30;
    for (int step = 0; step < 16; step++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        void'(write_full(d % 2, 100 + d, d, random_line((d + step / 4) % SLICES)));
        fences.push_back(fence(d % 2, 100 + d, d));
      end
    end
    wait_all_b(fences, 3000);
    wait_quiet(2000);
    chi_comp_delay = 7 * TRACKER_ENTRIES;
    case_end("drain_per_epoch");
  endtask

  // Each domain's line of slice 0 completes before its fence is sent, so the
  // drain reports the (domain, epoch) error flag alone. Groups of odd parity
  // get an error Comp in the first four rounds and the others in the last
  // four, so groups one bit apart never share a verdict.
  task automatic error_flags();
    logic [6:0] group;
    logic [33:0] line;
    int writes [DOMAINS];
    int fences [$];
    case_begin("error_flags");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 10;

    // every domain to epoch 0
    for (int d = 0; d < DOMAINS; d++) begin
      for (int e = domain_epoch[d] % EPOCHS; e % EPOCHS != 0; e++) begin
        fences.push_back(fence(d % 2, 110 + d, d));
      end
    end
    wait_all_b(fences, 2000);
    fences.delete();

    for (int round = 0; round < 2 * EPOCHS; round++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        line = line_in_set(0, d);
        group = {5'(d), 2'(round % EPOCHS)};
        if ((^group) != (round >= EPOCHS)) begin
          chi_err_lines[line] = 1'b1;
        end
        writes[d] = write_full(d % 2, 110 + d, d, line);
      end
      foreach (writes[d]) begin
        wait_done(writes[d], 1000);
      end
      wait_cycles(10);
      for (int d = 0; d < DOMAINS; d++) begin
        fences.push_back(fence(d % 2, 110 + d, d));
      end
      wait_all_b(fences, 2000);
      fences.delete();
    end
    if (chi_err_lines.num() != 0) begin
      fail($sformatf("%0d armed error Comps were not given", chi_err_lines.num()));
    end
    chi_defaults();
    case_end("error_flags");
  endtask

  // Two lines of one epoch in a slice: the first completion tells the second
  // entry that it holds the last line, so the fence still meets its latency.
  // Each response order is tried.
  task automatic last_line_notice();
    int f;
    case_begin("last_line_notice");
    wait_quiet(3000);
    for (int mode = 0; mode < 3; mode++) begin
      chi_defaults();
      chi_mode = mode;
      chi_dbid_delay = mode == 0 ? 16 : 60;
      chi_comp_delay = 60;
      fence_measure = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        void'(write_full(0, 50, 24 + s, random_line(s)));
        void'(write_full(0, 50, 24 + s, random_line(s)));
        f = fence(0, 51, 24 + s);
        wait_b(f, 1000);
      end
      fence_measure = 1'b0;
      wait_quiet(2000);
    end
    chi_defaults();
    if (fence_latency_max > 7) begin
      fail($sformatf("fence behind two lines of one slice took %0d cycles after the last completion, limit 7",
                     fence_latency_max));
    end
    case_end("last_line_notice");
  endtask

  // every line of slice 0 is held behind a fence that waits for slice 1,
  // and the fence's completion must release them all
  task automatic every_line_held();
    logic [33:0] line;
    int writes [$];
    int f;
    case_begin("every_line_held");
    wait_settled(3000);
    chi_defaults();
    chi_comp_delay = 40;
    chi_hold = 1'b1;
    line = random_line(1);
    void'(write_full(0, 40, 16, line));
    f = fence(0, 41, 16);
    wait_held(line, 300);
    chi_hold = 1'b0;
    for (int k = 0; k < LINES; k++) begin
      writes.push_back(write_full(k % 2, 42, 16, line_in_set(0, k)));
    end
    wait_all_b(writes, 2000);
    wait_cycles(20);
    answer_line(line, 300);
    wait_b(f, 500);
    foreach (writes[k]) begin
      wait_done(writes[k], 1000);
    end
    wait_b(fence(0, 41, 16), 2000);
    wait_settled(3000);
    chi_defaults();
    case_end("every_line_held");
  endtask

  // A fence completes while later writes of its domain pass slice 0's
  // decision stage, one every other cycle, so one of them meets the
  // completion there. The Comp that ends the fence comes after the data, so
  // the bench sets its cycle, and each phase of the slice's two-cycle
  // pipeline is tried in domains 0 and 31.
  task automatic completion_bypass();
    logic [33:0] line;
    int writes [$];
    int stream;
    int f;
    case_begin("completion_bypass");
    wait_settled(3000);
    chi_defaults();
    chi_dbid_delay = 1;
    chi_comp_delay = 20;
    for (int round = 0; round < 4; round++) begin
      stream = round < 2 ? 0 : 31;
      chi_hold = 1'b1;
      line = random_line(1);
      void'(write_full(0, 43, stream, line));
      f = fence(0, 44, stream);
      wait_held(line, 300);
      wait_cycles(20);
      chi_hold = 1'b0;
      while (cycle % 2 != round % 2) begin
        @(posedge core_clk);
      end
      answer_line(line, 300);
      writes.delete();
      for (int k = 0; k < BYPASS_WRITES; k++) begin
        writes.push_back(write_full(k % 2, 45, stream, line_in_set(0, k)));
      end
      wait_b(f, 500);
      foreach (writes[k]) begin
        wait_done(writes[k], 300);
      end
      wait_b(fence(0, 44, stream), 1000);
      wait_settled(2000);
    end
    chi_defaults();
    case_end("completion_bypass");
  endtask

  function automatic bit comp_at(int slice, logic [33:0] line);
    case (slice)
      0: return chi0.comp_given(line);
      1: return chi1.comp_given(line);
      2: return chi2.comp_given(line);
      default: return chi3.comp_given(line);
    endcase
  endfunction

  task automatic wait_comp(logic [33:0] line, int limit);
    int start;
    start = cycle;
    while (!comp_at(slice_of(line), line)) begin
      if (cycle - start > limit) begin
        fail($sformatf("no Comp for line %h within %0d cycles", line, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // A fence behind one full line whose write completes with its second data
  // flit, on every slice from both ports. In the first order the Comp comes
  // 2 to 4 cycles after the request and DBIDResp 300 cycles after the Comp,
  // with the fence sent in between. In the second the CompDBIDResp comes
  // after 500 cycles. Each write has its own domain and starts FENCE_GAP
  // cycles after the previous fence, so no fence waits behind another.
  task automatic fence_data_completion();
    string order_names [3] = '{"DBIDResp then Comp", "Comp then DBIDResp", "CompDBIDResp"};
    logic [33:0] lines [2 * SLICES];
    int writes [2 * SLICES];
    int fences [2 * SLICES];
    int worst;
    int late;
    int slice;
    int port;
    case_begin("fence_data_completion");
    wait_settled(3000);
    for (int mode = 1; mode <= 2; mode++) begin
      chi_defaults();
      chi_mode = mode;
      chi_dbid_after_comp = 300;
      fence_measure = 1'b1;
      for (int k = 0; k < 2 * SLICES; k++) begin
        slice = k % SLICES;
        port = k / SLICES;
        chi_dbid_delay = mode == 1 ? 2 + k % 3 : 500;
        lines[k] = random_line(slice);
        writes[k] = write_full(port, 70 + k, 4 + k, lines[k]);
        wait_b(writes[k], 300);
        if (mode == 1) begin
          wait_comp(lines[k], 300);
        end
        fences[k] = fence(port, 80 + k, 4 + k);
        wait_cycles(FENCE_GAP);
      end
      foreach (fences[k]) begin
        wait_b(fences[k], 1000);
      end
      fence_measure = 1'b0;
      worst = NONE;
      late = 0;
      foreach (fences[k]) begin
        if (w_fence_latency[fences[k]] == NONE) begin
          fail($sformatf("%s, slice %0d port %0d: fence %0d answered before its write completed", order_names[mode],
                         k % SLICES, k / SLICES, fences[k]));
        end else if (w_fence_latency[fences[k]] > 7) begin
          late++;
          if (worst == NONE || w_fence_latency[fences[k]] > w_fence_latency[fences[worst]]) begin
            worst = k;
          end
        end
      end
      if (worst != NONE) begin
        fail($sformatf("%s: %0d of %0d fences late, worst slice %0d port %0d, answered %0d cycles after its write completed at cycle %0d, limit 7",
                       order_names[mode], late, 2 * SLICES, worst % SLICES, worst / SLICES,
                       w_fence_latency[fences[worst]], w_done[writes[worst]]));
      end
      wait_settled(2000);
    end
    chi_defaults();
    case_end("fence_data_completion");
  endtask

  // a fourth open fence of a domain stalls its port
  task automatic fourth_fence(int stream);
    int first_write;
    int fourth;
    int stalled;
    case_begin($sformatf("fourth_fence stream %0d", stream));
    chi_comp_delay = 300;
    first_write = write_full(0, 1, stream, random_line(3));
    void'(fence(0, 2, stream));
    void'(write_full(0, 1, stream, random_line(1)));
    void'(fence(0, 2, stream));
    void'(write_full(0, 1, stream, random_line(2)));
    void'(fence(0, 2, stream));
    fourth = fence(0, 2, stream);
    stalled = write_full(0, 5, 11, random_line(0));
    wait_b(stalled, 2000);
    if (w_aw_cycle[fourth] < w_comp[first_write] + 3) begin
      fail($sformatf("fourth open fence accepted at %0d, the oldest fence could complete at %0d at the earliest",
                     w_aw_cycle[fourth], w_comp[first_write] + 5));
    end
    if (w_b_cycle[stalled] < w_comp[first_write] + 5) begin
      fail($sformatf("write behind a fourth open fence answered at %0d, the oldest fence could complete at %0d",
                     w_b_cycle[stalled], w_comp[first_write] + 5));
    end
    wait_quiet(3000);
    case_end($sformatf("fourth_fence stream %0d", stream));
  endtask

  // the third and fourth open fences of a domain arrive at both ports in
  // one cycle, and only one of them may be taken
  task automatic fourth_fence_split(int stream);
    int first_write;
    int second;
    int third;
    int fourth;
    int later;
    case_begin($sformatf("fourth_fence_split stream %0d", stream));
    chi_comp_delay = 200;
    first_write = write_full(0, 1, stream, random_line(3));
    void'(fence(0, 2, stream));
    void'(write_full(0, 1, stream, random_line(1)));
    second = fence(0, 2, stream);
    wait_accepted(second, 500);
    wait_cycles(12);
    third = fence(0, 3, stream);
    fourth = fence(1, 3, stream);
    wait_b(third, 2000);
    wait_b(fourth, 2000);
    later = w_aw_cycle[third] > w_aw_cycle[fourth] ? w_aw_cycle[third] : w_aw_cycle[fourth];
    if (later < w_comp[first_write] + 3) begin
      fail($sformatf("fourth open fence accepted at %0d, the oldest fence could complete at %0d at the earliest",
                     later, w_comp[first_write] + 5));
    end
    wait_quiet(3000);
    case_end($sformatf("fourth_fence_split stream %0d", stream));
  endtask

  // register write started without waiting for its response
  task automatic reg_write_begin(logic [11:0] addr, logic [31:0] data);
    while (axil.op_busy) begin
      @(posedge core_clk);
    end
    axil.op_busy = 1'b1;
    axil.op_write = 1'b1;
    axil.op_addr = addr;
    axil.op_wdata = data;
    axil.op_done = 1'b0;
    axil.op_start = 1'b1;
  endtask

  task automatic reg_write_end();
    int start;
    start = cycle;
    while (!axil.op_done && cycle - start <= 400) begin
      @(posedge core_clk);
    end
    if (!axil.op_done) begin
      fail($sformatf("AXI4-Lite write to %h not answered", axil.op_addr));
    end else if (axil.op_resp != RESP_OKAY) begin
      fail($sformatf("register write %h answered %0d", axil.op_addr, axil.op_resp));
    end
    axil.op_busy = 1'b0;
  endtask

  task automatic stream_halves(int port);
    while (!traffic_stop) begin
      if (port == 0 && gpu0.aw_queue.size() < 4) begin
        void'(write_half(0, 32, 1, random_line(int'($urandom % SLICES)), int'($urandom % 2), '1));
      end
      if (port == 1 && gpu1.aw_queue.size() < 4) begin
        void'(write_half(1, 33, 2, random_line(int'($urandom % SLICES)), int'($urandom % 2), '1));
      end
      @(posedge core_clk);
    end
  endtask

  // Both ports present single-beat writes back to back while CTRL is written
  // with 2, and no AW may be taken after the B of that write. Each attempt
  // starts the write one core cycle later, so both cfg_clk phases are met.
  task automatic enable_stop();
    int first;
    int last;
    int late;
    case_begin("enable_stop");
    wait_settled(3000);
    for (int attempt = 0; attempt < 8; attempt++) begin
      first = write_count;
      traffic_stop = 1'b0;
      fork
        stream_halves(0);
        stream_halves(1);
      join_none
      wait_cycles(20 + attempt);
      reg_write(REG_CTRL, 32'h2);
      traffic_stop = 1'b1;
      wait_cycles(40);
      late = 0;
      last = NONE;
      for (int w = first; w < write_count; w++) begin
        if (w_state[w] != 0 && w_aw_cycle[w] > axil.b_cycle) begin
          late++;
          if (last == NONE || w_aw_cycle[w] > w_aw_cycle[last]) begin
            last = w;
          end
        end
      end
      if (last != NONE) begin
        fail($sformatf("attempt %0d: %0d AWs taken after the B of the CTRL write at cycle %0d, the last at cycle %0d on port %0d",
                       attempt, late, axil.b_cycle, w_aw_cycle[last], w_port[last]));
      end
      reg_write(REG_CTRL, 32'h3);
      wait_settled(3000);
    end
    case_end("enable_stop");
  endtask

  // core_rst_n falls in cycle 0, edge 1 samples it first, and from edge 2 no
  // GPU port handshake may complete, so awready, wready and bvalid read 0
  // from cycle 2 until the pin rises. Port 0 presents a write from cycle s
  // and port 1 leaves a B untaken.
  task automatic reset_handshakes();
    logic [2:0] seen;
    logic [2:0] high;
    int last_high;
    int fall;
    int start;
    int w;
    case_begin("reset_handshakes");
    for (int s = 0; s < 4; s++) begin
      wait_settled(3000);
      gpu1.bready_pct = 0;
      w = write_half(1, 34, 1, random_line(1), 0, 32'hFF);
      start = cycle;
      while (gpu1_bvalid !== 1'b1 && cycle - start < 300) begin
        @(posedge core_clk);
      end
      if (gpu1_bvalid !== 1'b1) begin
        fail("port 1 gave no B to hold across the reset");
      end
      @(posedge core_clk);
      fall = cycle + 1;
      gpu0.aw_not_before = fall + s;
      void'(write_half(0, 35, 2, random_line(0), 0, 32'hFF));
      core_rst_drive = 1'b0;
      dut_ignore = 1'b1;
      chi_reset = 1'b1;
      gpu1.flush = 1'b1;
      high = 3'b000;
      last_high = NONE;
      for (int k = 0; k < 7; k++) begin
        @(negedge core_clk);
        seen = {gpu0_bvalid !== 1'b0 || gpu1_bvalid !== 1'b0, gpu0_wready !== 1'b0 || gpu1_wready !== 1'b0,
                gpu0_awready !== 1'b0 || gpu1_awready !== 1'b0};
        if (k >= 2 && seen != 3'b000) begin
          high = high | seen;
          last_high = k;
        end
      end
      if (last_high != NONE) begin
        fail($sformatf("write from cycle %0d: %s%s%shigh in cycles 2 to %0d after core_rst_n fell in cycle 0", s,
                       high[0] ? "awready " : "", high[1] ? "wready " : "", high[2] ? "bvalid " : "", last_high));
      end
      @(posedge core_clk);
      gpu0.flush = 1'b1;
      gpu1.bready_pct = 100;
      core_reset_model(1'b1);
      chi_reset = 1'b0;
      core_rst_drive = 1'b1;
      wait_cycles(1);
      dut_ignore = 1'b0;
      wait_links_up(300);
      for (int stream = 0; stream < 16; stream++) begin
        map_stream(stream, stream);
      end
    end
    wait_settled(3000);
    case_end("reset_handshakes");
  endtask

  // A write presented to port 0 while gpu_enable is 0 keeps its beat with
  // the GPU, so the quiesce ends, the core reset loses nothing, and after
  // the reset the write completes with that beat. The first round presents
  // it 10 cycles after the B of CTRL = 2. The others present it 4 to 15
  // cycles after that register write starts, which is about when gpu_enable
  // falls, so some are taken before the quiesce and some are held across it.
  task automatic quiesce_early_beat();
    logic [33:0] line;
    int held;
    int w;
    case_begin("quiesce_early_beat");
    wait_settled(3000);
    reg_write(REG_HOLD, 32'd40);
    held = 0;
    for (int round = 0; round <= 12; round++) begin
      line = random_line(round % SLICES);
      if (round == 0) begin
        reg_write(REG_CTRL, 32'h2);
        wait_cycles(10);
        w = write_half(0, 36, 0, line, 0, '1);
        wait_cycles(10);
        reg_expect(REG_STATUS, 32'h1FF, 32'h1F);
      end else begin
        reg_write_begin(REG_CTRL, 32'h2);
        wait_cycles(round + 3);
        w = write_half(0, 36, 0, line, 0, '1);
        reg_write_end();
        wait_cycles(10);
        reg_poll(REG_STATUS, 32'h1FF, 32'h1F, 1000);
      end
      if (w_state[w] == 0) begin
        held++;
      end
      reg_write(REG_CTRL, 32'h0);
      reg_poll(REG_STATUS, 32'h1FF, 32'h01, 500);
      wait_links_down(500);

      // the GPU keeps its AW and beat through the reset
      core_rst_drive = 1'b0;
      dut_ignore = 1'b1;
      chi_reset = 1'b1;
      core_reset_model(1'b0);
      wait_cycles(6);
      chi_reset = 1'b0;
      core_rst_drive = 1'b1;
      wait_cycles(1);
      dut_ignore = 1'b0;
      map_stream(0, 0);
      reg_write(REG_CTRL, 32'h3);
      wait_links_up(300);
      wait_b(w, 500);
      wait_done(w, 500);
      for (int index = 0; index < 32; index++) begin
        if (!byte_from(w, index)) begin
          fail($sformatf("round %0d: byte %0d of line %h is not the write held across the reset", round, index,
                         line));
          break;
        end
      end
      wait_settled(3000);
    end
    $display("quiesce_early_beat: the write was held across the reset in %0d of 13 rounds", held);
    for (int stream = 1; stream < 16; stream++) begin
      map_stream(stream, stream);
    end
    reg_write(REG_HOLD, 32'd64);
    case_end("quiesce_early_beat");
  endtask

  // tests

  task automatic sustained(string figure, int comp_delay);
    int start_count;
    int begin_cycle;
    int rate;
    int turnaround;
    int lifetime;
    int window;
    start(32, 1'b1);
    stream_count = 32;
    chi_comp_delay = comp_delay;
    traffic_stop = 1'b0;
    fork
      background(0, FULL_LINES);
      background(1, FULL_LINES);
    join_none
    wait_cycles(800);

    // completions come in waves one entry lifetime apart, so the window is
    // a whole number of lifetimes (Comp latency plus the measured turnaround).
    turnaround = int'(real'(chi0.turnaround_sum + chi1.turnaround_sum + chi2.turnaround_sum + chi3.turnaround_sum)
                      / real'(chi0.turnaround_count + chi1.turnaround_count + chi2.turnaround_count
                              + chi3.turnaround_count + 1));
    lifetime = comp_delay + turnaround;
    window = (2400 / lifetime) * lifetime;
    start_count = lines_done;
    begin_cycle = cycle;
    wait_cycles(window);
    rate = (lines_done - start_count) * 1000 / (cycle - begin_cycle);
    traffic_stop = 1'b1;
    $display("entry lifetime %0d cycles, Comp latency %0d, measured over %0d cycles", lifetime, comp_delay, window);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < 500) begin
      fail($sformatf("%s is %0d, goal 500", figure, rate));
    end
    wait_quiet(4000);
    fence_figure();
    finish_run();
  endtask

  task automatic test_orders();
    start(16, 1'b1);
    stream_count = 16;
    make_pool(48);
    chi_random_delay = 1'b1;
    for (int mode = 1; mode <= 3; mode++) begin
      chi_mode = mode;
      run_traffic(MIXED, 400);
      close_domains(8, 2000);
      wait_quiet(3000);
    end
    chi_defaults();
    tracker_age_order();
    every_line_open();
    tracker_line_pairs();
    fence_figure();
    finish_run();
  endtask

  task automatic test_retries();
    start(16, 1'b1);
    stream_count = 16;
    make_pool(48);
    grant_before_retry();
    chi_random_delay = 1'b1;
    chi_mode = 3;
    chi_retry_pct = 50;
    for (int order = 0; order <= 2; order++) begin
      chi_grant_first = order;
      run_traffic(MIXED, 400);
      close_domains(8, 3000);
      wait_quiet(3000);
    end
    retry_every_entry();
    tracker_free_groups();
    fence_figure();
    finish_run();
  endtask

  task automatic test_fences();
    int writes [$];
    int fences [$];
    int f;
    logic [33:0] line;
    start(32, 1'b1);

    // write then fence to an empty slice, each slice
    chi_comp_delay = 150;
    for (int s = 0; s < SLICES; s++) begin
      void'(write_half(s % 2, 3, s, random_line(s), 0, 32'h0000_FFFF));
      fences.push_back(fence(s % 2, 4, s));
    end
    foreach (fences[k]) begin
      wait_b(fences[k], 1000);
    end
    fences.delete();

    // more partial lines than tracker entries, then a fence; the hold timer is off
    reg_write(REG_HOLD, 32'h0);
    chi_comp_delay = 60;
    line = random_line(1);
    for (int k = 0; k < TRACKER_ENTRIES + 8; k++) begin
      line[4:0] = 5'(k / 4);
      line[9:7] = 3'(k % 4);
      void'(write_half(0, 7, 5, line_in_slice(line, 1), 0, 32'h0000_00FF));
    end
    line[4:0] = 5'd0;
    line[9:7] = 3'd5;
    void'(write_half(0, 7, 5, line_in_slice(line, 1), 1, 32'hFF00_0000));
    f = fence(0, 8, 5);
    wait_b(f, 6000);
    if (w_b_cycle[f] - w_aw_cycle[f] > 1200) begin
      fail($sformatf("fence behind %0d partial lines took %0d cycles, bound 1200", TRACKER_ENTRIES + 9,
                     w_b_cycle[f] - w_aw_cycle[f]));
    end
    reg_write(REG_HOLD, 32'd64);

    // two fences in one domain
    chi_comp_delay = 100;
    void'(write_full(1, 1, 9, random_line(0)));
    fences.push_back(fence(1, 2, 9));
    void'(write_full(1, 1, 9, random_line(2)));
    fences.push_back(fence(1, 3, 9));
    foreach (fences[k]) begin
      wait_b(fences[k], 1000);
    end
    if (w_b_cycle[fences[1]] < w_b_cycle[fences[0]]) begin
      fail("second fence of a domain answered before the first");
    end
    fences.delete();

    // a fourth open fence stalls its port
    fourth_fence(10);
    fourth_fence_split(18);
    fourth_fence_split(29);

    // data to one slice, fence, flag to another slice
    chi_comp_delay = 200;
    for (int k = 0; k < 3; k++) begin
      void'(write_full(k % 2, 6, 12 + k, random_line(k)));
      fences.push_back(fence(k % 2, 6, 12 + k));
      writes.push_back(write_half(k % 2, 6, 12 + k, random_line(k + 1), 0, 32'h0000_000F));
    end
    foreach (writes[k]) begin
      wait_b(writes[k], 2000);
    end
    wait_quiet(3000);
    flag_after_retried_data();
    last_line_notice();
    every_line_held();
    completion_bypass();
    fence_data_completion();
    close_done_backlog();
    close_done_backlog_empty();
    fence_slot_parity(0);
    fence_slot_parity(1);
    response_queue_fill(0);
    response_queue_fill(1);
    fence_figure();
    finish_run();
  endtask

  // Thirty domains complete their fences in one burst while the oldest fence
  // of domain 31 completes, so its close_done waits behind theirs. The write
  // tagged four epochs later carries the same two-bit epoch as the slices'
  // stale oldest epoch, and must still wait for the write of epoch 1.
  task automatic close_done_backlog();
    logic [33:0] line_first;
    logic [33:0] line_open;
    logic [33:0] line_late;
    int open_write;
    int fourth;
    int late;
    case_begin("close_done_backlog");

    // every response waits at the interconnect until released
    chi_mode = 0;
    chi_dbid_delay = 2;
    chi_comp_delay = 40;
    chi_hold = 1'b1;

    backlog_lower_domains();

    // domain 31: epoch 0 in slice 0, epoch 1 held in its slice, an empty
    // epoch 2, then a fourth fence and the write of epoch 4
    line_first = random_line(0);
    line_open = random_line(3);
    line_late = random_line(2);
    void'(write_full(1, 40, 31, line_first));
    void'(fence(1, 41, 31));
    open_write = write_full(1, 42, 31, line_open);
    void'(fence(1, 43, 31));
    void'(fence(1, 44, 31));
    fourth = fence(1, 45, 31);
    late = write_full(1, 46, 31, line_late);
    wait_held(line_first, 2000);
    wait_cycles(60);

    // all Comps at once, three slices each freeing one entry a cycle
    release_everywhere();
    wait_accepted(fourth, 400);
    wait_held(line_open, 400);
    wait_cycles(BACKLOG_WAIT_CYCLES);
    if (held_at(slice_of(line_late), line_late) != 0) begin
      fail($sformatf("write %0d of epoch 4 reached CHI while write %0d of epoch 1 was still open (fourth fence taken at %0d)",
                     late, open_write, w_aw_cycle[fourth]));
    end

    chi_hold = 1'b0;
    release_everywhere();
    wait_b(late, 2000);
    wait_settled(3000);
    chi_defaults();
    case_end("close_done_backlog");
  endtask

  // one write and one fence in each lower domain, kept out of slice 0
  task automatic backlog_lower_domains();
    logic [33:0] lower [$];
    int lower_fences [$];
    for (int d = 0; d < BACKLOG_DOMAINS; d++) begin
      lower.push_back(random_line(1 + d % 3));
      void'(write_full(d % 2, d, d, lower[d]));
      lower_fences.push_back(fence(d % 2, d, d));
    end
    foreach (lower_fences[k]) begin
      wait_accepted(lower_fences[k], 2000);
    end
    foreach (lower[k]) begin
      wait_held(lower[k], 2000);
    end
  endtask

  // As close_done_backlog, but the epoch after domain 31's oldest is empty,
  // so it has drained in every slice by the time the oldest completes. It
  // must still wait for the oldest's close_done, or the fourth fence is taken
  // while the slices hold the oldest epoch open, and the write after it
  // carries that epoch and passes the held write of epoch 2.
  task automatic close_done_backlog_empty();
    logic [33:0] line_first;
    logic [33:0] line_open;
    logic [33:0] line_late;
    int open_write;
    int fourth;
    int late;
    case_begin("close_done_backlog_empty");

    chi_mode = 0;
    chi_dbid_delay = 2;
    chi_comp_delay = 40;
    chi_hold = 1'b1;
    backlog_lower_domains();

    // domain 31: epoch 0 in slice 0, an empty epoch 1, epoch 2 held in its
    // slice, then a fourth fence and the write of epoch 4
    line_first = random_line(0);
    line_open = random_line(3);
    line_late = random_line(2);
    void'(write_full(1, 50, 31, line_first));
    void'(fence(1, 51, 31));
    void'(fence(1, 52, 31));
    open_write = write_full(1, 53, 31, line_open);
    void'(fence(1, 54, 31));
    fourth = fence(1, 55, 31);
    late = write_full(1, 56, 31, line_late);
    wait_held(line_first, 2000);
    wait_cycles(60);

    release_everywhere();
    wait_accepted(fourth, 400);
    wait_held(line_open, 400);
    wait_cycles(BACKLOG_WAIT_CYCLES);
    if (held_at(slice_of(line_late), line_late) != 0) begin
      fail($sformatf("write %0d of epoch 4 reached CHI while write %0d of epoch 2 was still open (fourth fence taken at %0d)",
                     late, open_write, w_aw_cycle[fourth]));
    end

    chi_hold = 1'b0;
    release_everywhere();
    wait_b(late, 2000);
    wait_settled(3000);
    chi_defaults();
    case_end("close_done_backlog_empty");
  endtask

  // Every domain starts at an even epoch and puts two fences into the queue
  // of PORT, the first behind a held write of its own epoch and the second
  // behind a held write of the next. Nothing completes while the queue
  // fills, so the 64 fences take 64 slots, and each slot holds an even epoch
  // or an odd one whose older epoch completes while the slot still waits.
  task automatic fence_slot_parity(int port);
    int other;
    int aligners [$];
    int older [$];
    int later [$];
    int first [$];
    int second [$];
    logic [33:0] older_lines [$];
    logic [33:0] later_lines [$];
    case_begin($sformatf("fence_slot_parity port %0d", port));
    other = 1 - port;
    wait_quiet(3000);
    chi_dbid_delay = 2;
    chi_comp_delay = 40;

    // even epoch in every domain
    for (int d = 0; d < DOMAINS; d++) begin
      if (domain_epoch[d] % 2 != 0) begin
        aligners.push_back(fence(other, 400 + d, d));
      end
    end
    wait_all_b(aligners, 2000);

    // first fences, each behind a write held at the interconnect
    chi_hold = 1'b1;
    for (int d = 0; d < DOMAINS; d++) begin
      older_lines.push_back(random_line(d % SLICES));
      older.push_back(write_full(other, 300 + d, d, older_lines[d]));
    end
    wait_all_b(older, 2000);
    for (int d = 0; d < DOMAINS; d++) begin
      first.push_back(fence(port, 300 + d, d));
    end
    foreach (first[k]) begin
      wait_accepted(first[k], 1000);
    end
    wait_cycles(20);

    // The writes of the odd epochs go through the other port, so that only
    // fences take slots of this queue. Each is answered before its fence's
    // AW, which orders it ahead of that fence.
    for (int d = 0; d < DOMAINS; d++) begin
      later_lines.push_back(random_line((d + 1) % SLICES));
      later.push_back(write_full(other, 340 + d, d, later_lines[d]));
    end
    wait_all_b(later, 2000);
    for (int d = 0; d < DOMAINS; d++) begin
      second.push_back(fence(port, 340 + d, d));
    end
    foreach (second[k]) begin
      wait_accepted(second[k], 1000);
    end

    // even epochs complete, the odd ones must wait for their writes
    foreach (older_lines[d]) begin
      wait_held(older_lines[d], 1000);
      release_at(slice_of(older_lines[d]), older_lines[d]);
    end
    wait_all_b(first, 1000);
    foreach (later_lines[d]) begin
      wait_held(later_lines[d], 1000);
    end

    chi_hold = 1'b0;
    release_everywhere();
    wait_all_b(second, 1000);
    wait_settled(3000);
    chi_defaults();
    case_end($sformatf("fence_slot_parity port %0d", port));
  endtask

  task automatic test_merges();
    int first;
    int second;
    logic [33:0] line;
    start(16, 1'b1);
    overflow_lines();
    overflow_address_wait();
    held_lookup_bypass();
    closed_line_hit();
    merge_before_read();
    older_line_overwrite();
    set_full_order();
    merge_queue_close();
    merge_queue_timer();
    merge_queue_ways();
    ready_line_merge();
    overflow_domain_switch();
    domain_switch_ways();
    merged_line_stream();
    queued_merge_late_beats();
    ready_line_drain_ways();
    chi_comp_delay = 60;

    // merge must not pull a later write into an earlier line
    reg_write(REG_HOLD, 32'h0);
    line = random_line(0);
    first = write_half(0, 5, 1, line, 0, 32'h0000_FFFF);
    wait_b(first, 300);
    second = write_half(0, 6, 2, line, 0, 32'h00FF_FF00);
    wait_b(second, 300);
    void'(write_half(0, 6, 1, line, 0, 32'hFFFF_FFFF));
    void'(fence(0, 7, 1));
    void'(fence(0, 7, 2));
    wait_quiet(2000);

    // a new line of an address closes and readies the older one
    line = random_line(2);
    void'(write_half(1, 1, 1, line, 1, 32'h0000_0FFF));
    void'(write_half(1, 2, 2, line, 1, 32'h000F_FF00));
    void'(write_half(1, 3, 1, line, 1, 32'h0FFF_0000));
    void'(write_half(1, 4, 2, line, 1, 32'hFF00_00F0));
    void'(fence(1, 5, 1));
    void'(fence(1, 5, 2));
    wait_quiet(2000);
    reg_write(REG_HOLD, 32'd64);

    // partial writes merging into one line, then into a full line
    line = random_line(3);
    for (int k = 0; k < 8; k++) begin
      void'(write_half(k % 2, 9, 4, line, k / 4, 32'h0000_00FF << (4 * k)));
    end
    wait_quiet(2000);
    line = random_line(1);
    for (int k = 0; k < 4; k++) begin
      void'(write_half(0, 9, 4, line, k / 2, k % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF));
    end
    wait_quiet(2000);

    // both ports on one line
    line = random_line(2);
    for (int k = 0; k < 6; k++) begin
      void'(write_half(0, k, 6, line, int'($urandom % 2), random_strobes()));
      void'(write_half(1, k, 7, line, int'($urandom % 2), random_strobes()));
    end
    void'(write_full(0, 9, 6, line));
    void'(write_raw(1, 9, 7, {line, 6'h0}, 1, 5, 1, random_strobes(), random_strobes()));
    close_domains(8, 2000);
    fence_figure();
    finish_run();
  endtask

  // Streams 40 and 41 share domain 9. The unmap of stream 40 carries a
  // nonzero domain field, which must be ignored, and its B is followed at
  // once by a write and a fence of each stream.
  task automatic unmap_one_stream();
    int refused [$];
    int kept [$];
    case_begin("unmap_one_stream");
    map_stream(40, 9);
    map_stream(41, 9);
    reg_write(REG_STREAM_INDEX, 32'd40);
    reg_expect(REG_STREAM_DATA, 32'hFFFF_FFFF, 32'h8000_0009);

    reg_write(REG_STREAM_DATA, 32'h8000_0015);
    map_valid[40] = 1'b0;
    refused.push_back(write_full(0, 11, 40, random_line(2)));
    refused.push_back(fence(1, 11, 40));
    kept.push_back(write_full(0, 12, 41, random_line(3)));
    kept.push_back(fence(1, 12, 41));
    foreach (refused[k]) begin
      wait_b(refused[k], 500);
    end
    foreach (kept[k]) begin
      wait_b(kept[k], 1000);
    end
    reg_expect(REG_STREAM_DATA, 32'hFFFF_FFFF, 32'h0);
    reg_write(REG_STREAM_INDEX, 32'd41);
    reg_expect(REG_STREAM_DATA, 32'hFFFF_FFFF, 32'h8000_0009);
    wait_quiet(2000);
    case_end("unmap_one_stream");
  endtask

  task automatic test_errors();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [1:0] resp;
    int slverr_before;
    logic [33:0] line;
    int f;
    start(32, 1'b1);
    chi_comp_delay = 50;
    reg_read(REG_ERRORS, errors_before);
    slverr_before = slverr_count;
    line = random_line(1);
    void'(write_half(0, 1, 3, line, 0, 32'h0000_FFFF));
    void'(write_raw(0, 2, 3, {line, 6'h0}, 0, 4, 1, '1, '0));
    void'(write_raw(0, 2, 3, {line, 6'h0}, 2, 5, 1, '1, '1));
    void'(write_raw(1, 2, 3, {line, 6'h20}, 1, 5, 1, '1, '1));
    void'(write_raw(1, 3, 3, {line, 6'h0}, 1, 5, 2, '1, '1));
    void'(write_raw(1, 3, 3, {line, 6'h0}, 1, 5, 0, '1, '1));
    void'(write_raw(0, 4, 200, {line, 6'h0}, 0, 5, 1, '1, '0));
    void'(fence_raw(0, 5, 3, 0, 32'h0000_0100));
    void'(fence_raw(1, 5, 3, 1, 32'h0));
    void'(fence(1, 6, 201));
    void'(write_half(1, 7, 3, line, 1, 32'hF000_000F));
    void'(write_raw(0, 8, 3, {line, 6'h20}, 0, 5, 0, 32'h0F0F_0F0F, '0));
    wait_quiet(2000);
    void'(fence(0, 9, 3));
    wait_quiet(2000);

    // an error Comp turns the fence of its epoch into SLVERR, once
    case_begin("error_fence");
    line = random_line(2);
    chi_err_line = line;
    chi_err_armed = 1'b1;
    void'(write_full(0, 1, 13, line));
    f = fence(0, 2, 13);
    wait_b(f, 1000);
    void'(write_full(0, 1, 13, random_line(0)));
    f = fence(0, 2, 13);
    wait_b(f, 1000);
    chi_err_line = line;
    chi_err_armed = 1'b1;
    chi_mode = 2;
    void'(write_full(1, 1, 14, line));
    f = fence(1, 2, 14);
    wait_b(f, 1000);
    chi_mode = 0;
    wait_quiet(2000);
    case_end("error_fence");

    // an error Comp on a line that is not the last of its epoch in the slice
    case_begin("error_not_last");
    for (int mode = 0; mode <= 2; mode++) begin
      chi_mode = mode;
      chi_comp_delay = 80;
      line = random_line(3);
      chi_err_line = line;
      chi_err_armed = 1'b1;
      void'(write_full(1, 3, 15, line));
      void'(write_full(1, 3, 15, random_line(3)));
      void'(write_half(1, 3, 15, random_line(3), 1, 32'h00FF_0000));
      f = fence(1, 4, 15);
      wait_b(f, 2000);
      if (chi_err_armed) begin
        fail("the armed error Comp was not given");
      end
    end
    chi_defaults();
    wait_quiet(2000);
    case_end("error_not_last");

    // unmapped register addresses and an unmapped stream
    case_begin("unmapped");
    axil.ready_late = 8;
    axil_access(1'b0, 12'h01C, 32'h0, errors_after, resp);
    if (resp != RESP_SLVERR) begin
      fail($sformatf("read of unmapped register 01c answered %0d", resp));
    end
    axil_access(1'b1, 12'h100, 32'h1234_5678, errors_after, resp);
    if (resp != RESP_SLVERR) begin
      fail($sformatf("write of unmapped register 100 answered %0d", resp));
    end
    axil.ready_late = 0;
    reg_expect(REG_HOLD, 32'h3FF, 32'd64);
    unmap_stream(6);
    reg_write(REG_STREAM_INDEX, 32'd6);
    reg_expect(REG_STREAM_DATA, 32'h8000_001F, 32'h0);
    f = write_half(0, 10, 6, random_line(0), 0, 32'hFF);
    wait_b(f, 500);
    map_stream(6, 6);
    reg_expect(REG_STREAM_DATA, 32'h8000_001F, 32'h8000_0006);
    f = write_half(0, 10, 6, random_line(0), 0, 32'hFF);
    wait_b(f, 500);
    wait_quiet(2000);
    case_end("unmapped");
    unmap_one_stream();

    wait_cycles(20);
    reg_read(REG_ERRORS, errors_after);
    if (errors_after - errors_before != 32'(slverr_count - slverr_before)) begin
      fail($sformatf("ERRORS counted %0d, %0d SLVERR responses were seen", errors_after - errors_before,
                     slverr_count - slverr_before));
    end
    drain_per_epoch();
    error_flags();
    fence_figure();
    finish_run();
  endtask

  task automatic test_core_reset();
    int first;
    int held;
    int release_at;
    logic [31:0] data;
    logic [1:0] resp;
    start(16, 1'b1);
    stream_count = 16;
    make_pool(32);
    chi_random_delay = 1'b1;

    // quiesce, then a core reset that loses nothing
    run_traffic(MIXED, 400);
    while (gpu0.busy() || gpu1.busy()) begin
      @(posedge core_clk);
    end
    reg_write(REG_CTRL, 32'h2);
    held = write_full(1, 3, 2, random_line(2));
    wait_cycles(60);
    if (w_state[held] != 0) begin
      fail("a GPU port accepted a write with gpu_enable low");
    end
    reg_poll(REG_STATUS, 32'h1, 32'h1, 3000);
    reg_write(REG_CTRL, 32'h0);
    reg_poll(REG_STATUS, 32'h1E, 32'h0, 500);
    wait_links_down(500);
    if (outstanding != 0 || !(chi0.idle() && chi1.idle() && chi2.idle() && chi3.idle())) begin
      fail("idle status before every write completed");
    end

    // a register access in flight across the core reset
    axil.op_busy = 1'b1;
    axil.op_write = 1'b1;
    axil.op_addr = REG_HOLD;
    axil.op_wdata = 32'd99;
    axil.op_done = 1'b0;
    axil.op_start = 1'b1;
    core_rst_drive = 1'b0;
    dut_ignore = 1'b1;
    core_reset_model(1'b0);

    // the held write is withdrawn, its beats may already sit in the port
    gpu1.flush = 1'b1;
    w_state[held] = 3;
    while (!axil.op_done) begin
      @(posedge core_clk);
    end
    axil.op_busy = 1'b0;
    if (axil.op_resp != RESP_OKAY) begin
      fail("register write across a core reset failed");
    end
    reg_expect(REG_HOLD, 32'h3FF, 32'd99);
    reg_expect(REG_STATUS, 32'h100, 32'h100);
    axil_access(1'b0, REG_STREAM_DATA, 32'h0, data, resp);
    if (resp != RESP_SLVERR) begin
      fail("stream table read during core reset not answered SLVERR");
    end
    if (data != 32'h0) begin
      fail($sformatf("stream table read during core reset returned %h, a failed read returns 0", data));
    end
    wait_cycles(10);
    core_rst_drive = 1'b1;
    wait_cycles(1);
    dut_ignore = 1'b0;

    // refused or unmapped, the read returns 0 either way
    axil_access(1'b0, REG_STREAM_DATA, 32'h0, data, resp);
    if (data != 32'h0) begin
      fail($sformatf("stream table read right after a core reset returned %h with response %0d", data, resp));
    end
    reg_write(REG_CTRL, 32'h2);
    wait_links_up(300);
    for (int s = 0; s < 4; s++) begin
      reg_write(REG_STREAM_INDEX, 32'(s));
      reg_expect(REG_STREAM_DATA, 32'h8000_0000, 32'h0);
    end
    for (int s = 0; s < 16; s++) begin
      map_stream(s, s);
    end
    reg_write(REG_HOLD, 32'd64);
    reg_write(REG_CTRL, 32'h3);
    run_traffic(MIXED, 300);
    close_domains(8, 2000);
    wait_quiet(3000);

    // a core reset in mid-traffic, the interconnect reset with it
    traffic_stop = 1'b0;
    fork
      background(0, MIXED);
      background(1, MIXED);
    join_none
    wait_cycles(300);
    traffic_stop = 1'b1;
    wait_cycles(1);
    core_rst_drive = 1'b0;
    dut_ignore = 1'b1;
    chi_reset = 1'b1;
    gpu0.flush = 1'b1;
    gpu1.flush = 1'b1;
    wait_cycles(1);
    core_reset_model(1'b1);
    wait_cycles(20);
    chi_reset = 1'b0;
    first = write_half(0, 1, 3, random_line(0), 0, 32'hFF);
    core_rst_drive = 1'b1;
    release_at = cycle + 1;
    wait_cycles(1);
    dut_ignore = 1'b0;
    wait_b(first, 300);
    if (w_aw_cycle[first] < release_at + 2) begin
      fail($sformatf("port accepted a write at %0d, reset released at %0d", w_aw_cycle[first], release_at));
    end
    wait_links_up(300);
    for (int s = 0; s < 16; s++) begin
      map_stream(s, s);
    end
    run_traffic(MIXED, 300);
    close_domains(8, 2000);
    enable_stop();
    reset_handshakes();
    quiesce_early_beat();
    fence_figure();
    finish_run();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int stream;
    start(16, 1'b1);
    stream_count = 16;
    make_pool(32);
    chi_random_delay = 1'b1;
    traffic_stop = 1'b0;
    fork
      background(0, MIXED);
      background(1, MIXED);
    join_none
    for (int k = 0; k < 4; k++) begin
      stream = 100 + k;
      map_stream(stream, 5);
      reg_write(REG_HOLD, 32'd80);
      reg_write(REG_STREAM_INDEX, 32'(stream));

      // the table write is cut by a cfg reset at a chosen point
      axil.op_busy = 1'b1;
      axil.op_write = 1'b1;
      axil.op_addr = REG_STREAM_DATA;
      axil.op_wdata = 32'(20 + k);
      axil.op_done = 1'b0;
      axil.op_start = 1'b1;
      wait_cycles(1 + 2 * k);
      cfg_rst_drive = 1'b0;
      axil.op_abort = 1'b1;
      wait_cycles(6);
      axil.quiet_check = 1'b1;
      wait_cycles(10);
      axil.quiet_check = 1'b0;
      axil.op_busy = 1'b0;
      cfg_rst_drive = 1'b1;
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5753_0001);
      reg_expect(REG_HOLD, 32'h3FF, 32'd64);
      reg_expect(REG_CTRL, 32'h3, 32'h3);
      reg_write(REG_STREAM_INDEX, 32'(stream));
      reg_read(REG_STREAM_DATA, data);
      if (!(data[31] && (data[4:0] == 5'd5 || data[4:0] == 5'(20 + k)))) begin
        fail($sformatf("stream %0d reads %h after a cfg reset during its write", stream, data));
      end
    end
    cfg_reset_hold();
    traffic_stop = 1'b1;
    wait_cycles(1);
    close_domains(8, 2000);
    fence_figure();
    finish_run();
  endtask

  task automatic tap_status(output logic [41:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    tap.ir(4'h9, captured);
    tap.dr(42, 64'h0, out);
    status = out[41:0];
  endtask

  // The status is read once the march must have ended, since each read
  // takes 47 TAP cycles, over a thousand core cycles.
  task automatic march(output logic [41:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    int polls;
    tap.ir(4'h8, captured);
    tap.dr(1, 64'h1, out);
    tap.ir(4'h9, captured);
    wait_cycles(2400);
    polls = 0;
    do begin
      tap.dr(42, 64'h0, out);
      status = out[41:0];
      polls++;
    end while (!status[0] && polls < 4);
    if (!status[0]) begin
      fail("MBIST never reported done");
    end
  endtask

  // status of a march with the stuck cell in one bit group of every SRAM,
  // which fails each macro wide enough to have that group
  function automatic logic [41:0] stuck_status(int group);
    logic [41:0] status;
    status = 42'h1;
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < 9; m++) begin
        status[2 + 9 * s + m] = 8 * group < (m < 4 ? 46 : 64);
      end
    end
    status[38] = 8 * group < 32;
    status[39] = 8 * group < 28;
    status[40] = 8 * group < 28;
    return status;
  endfunction

  task automatic test_mbist();
    logic [3:0] instructions [3] = '{4'h8, 4'hA, 4'h6};
    logic [3:0] captured;
    logic [63:0] out;
    logic [41:0] status;
    logic [41:0] expected;
    start(16, 1'b0);
    tap.reset();

    // identification and bypass
    tap.ir(4'h1, captured);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %b", captured));
    end
    tap.dr(32, 64'h0, out);
    if (out[31:0] != 32'h0575_B001) begin
      fail($sformatf("IDCODE %h", out[31:0]));
    end
    tap.ir(4'hF, captured);
    tap.dr(9, 64'h0B5, out);
    if (out[8:0] != 9'h16A) begin
      fail($sformatf("BYPASS returned %h for %h", out[8:0], 9'h0B5));
    end

    // capture after instructions that do not end in 01
    foreach (instructions[k]) begin
      tap.ir(instructions[k], captured);
      tap.shift(1'b1, 8, {56'h0, 4'hF, ~instructions[k]}, out);
      if (out[1:0] != 2'b01) begin
        fail($sformatf("instruction register captured %b after instruction %h, expected 01 in bits 1:0",
                       out[3:0], instructions[k]));
      end
      if (out[7:4] != ~instructions[k]) begin
        fail($sformatf("eight-bit instruction scan returned %h after the capture, expected %h", out[7:4],
                       ~instructions[k]));
      end
    end

    // scans through the pause states, and captures with no shift
    tap.ir(4'h1, captured);
    tap.shift_paused(1'b0, 32, 13, 64'h0, out);
    if (out[31:0] != 32'h0575_B001) begin
      fail($sformatf("IDCODE through the pause state %h", out[31:0]));
    end
    tap.skip(1'b0);
    tap.shift_paused(1'b1, 4, 2, 64'hF, out);
    if (out[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %b through the pause state", out[3:0]));
    end
    tap.dr(9, 64'h0B5, out);
    if (out[8:0] != 9'h16A) begin
      fail($sformatf("BYPASS loaded through the pause state returned %h for %h", out[8:0], 9'h0B5));
    end
    tap.skip(1'b1);

    // march under core reset
    tap.ir(4'hA, captured);
    tap.dr(1, 64'h1, out);
    march(status);
    if (status[40:1] != '0) begin
      fail($sformatf("MBIST status %h: fail or refused bits set", status));
    end
    tap.ir(4'hA, captured);
    tap.dr(1, 64'h1, out);
    tap_status(status);
    if (status != '0) begin
      fail($sformatf("MBIST status %h after MBIST_RESET, expected 0", status));
    end

    // One bit group of every SRAM at a time holds a cell stuck at 0, so each
    // group's compare alone must fail its macro. The cell shows only in reads
    // that expect 1, so a wrapper whose test data stays 0 would pass it. Test
    // logic reset clears the engines and flags between marches.
    for (int group = 0; group < 8; group++) begin
      tap.reset();
      ram_stuck_group = group;
      march(status);
      expected = stuck_status(group);
      if (status != expected) begin
        fail($sformatf("MBIST status %h with stuck cells in bit group %0d, expected %h", status, group, expected));
      end
    end
    ram_stuck_group = NONE;
    tap.ir(4'hA, captured);
    tap.dr(1, 64'h1, out);

    // a start outside reset is refused and traffic is untouched
    core_rst_drive = 1'b1;
    wait_cycles(1);
    dut_ignore = 1'b0;
    wait_links_up(200);
    for (int s = 0; s < 16; s++) begin
      map_stream(s, s);
    end
    stream_count = 16;
    make_pool(32);
    chi_random_delay = 1'b1;
    traffic_stop = 1'b0;
    fork
      background(0, MIXED);
      background(1, MIXED);
    join_none
    tap.ir(4'h8, captured);
    tap.dr(1, 64'h1, out);
    tap_status(status);
    traffic_stop = 1'b1;
    if (!status[1] || status[41] || status[0]) begin
      fail($sformatf("MBIST start during traffic not refused, status %h", status));
    end
    wait_cycles(1);
    close_domains(8, 2000);
    fence_figure();
    finish_run();
  endtask

  task automatic test_random();
    start(32, 1'b1);
    for (int s = 32; s < 40; s++) begin
      map_stream(s, s - 32);
    end
    reg_write(REG_HOLD, 32'($urandom % 96));
    stream_count = 40;
    make_pool(40);
    fence_pct = 5;
    error_pct = 3;
    chi_mode = 3;
    chi_random_delay = 1'b1;
    chi_retry_pct = 15;
    chi_grant_first = 2;
    chi_credit_pct = 70;
    gpu0.bready_pct = 70;
    gpu1.bready_pct = 80;
    gpu0.aw_gap_pct = 20;
    gpu1.w_gap_pct = 20;
    run_traffic(MIXED, 1500);
    gpu0.bready_pct = 100;
    gpu1.bready_pct = 100;
    close_domains(32, 4000);
    fence_figure();
    finish_run();
  endtask

  initial begin
    int seed;
    int edge_latency;
    core_rst_drive = 1'b0;
    cfg_rst_drive = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycle = 0;
    watchdog = 12000;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // +comp_latency=L moves the edge run off L = 8 T - o, the edge of the
    // plan's bound, for runs outside the sign-off list
    edge_latency = 8 * TRACKER_ENTRIES - ENTRY_OVERHEAD;
    if ($value$plusargs("comp_latency=%d", edge_latency)) begin
      $display("edge run with Comp latency %0d cycles", edge_latency);
    end
    if (test_name == "mbist") begin
      watchdog = 60000;
    end
    if (test_name == "merges") begin
      watchdog = 60000;
    end
    if (test_name == "core_reset") begin
      watchdog = 20000;
    end
    if (test_name == "orders") begin
      watchdog = 16000;
    end
    if (test_name == "fences") begin
      watchdog = 20000;
    end
    case (test_name)
      "workload": sustained("write_lines_per_kcycle", 7 * TRACKER_ENTRIES);
      "edge": sustained("edge_write_lines_per_kcycle", edge_latency);
      "orders": test_orders();
      "retries": test_retries();
      "fences": test_fences();
      "merges": test_merges();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "mbist": test_mbist();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
