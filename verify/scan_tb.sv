module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 72;
  localparam int TOP_CHAINS = 8;
  localparam int GAP = 8;
  localparam real SPREAD = 0.02;

  // top pins
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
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
  logic chi0_txreq_flitv;
  logic [62:0] chi0_txreq_flit;
  logic chi0_txreq_lcrdv;
  logic chi0_txdat_flitv;
  logic [301:0] chi0_txdat_flit;
  logic chi0_txdat_lcrdv;
  logic chi0_rxrsp_flitv;
  logic [26:0] chi0_rxrsp_flit;
  logic chi0_rxrsp_lcrdv;
  logic chi0_txlinkactivereq;
  logic chi0_txlinkactiveack;
  logic chi0_rxlinkactivereq;
  logic chi0_rxlinkactiveack;
  logic chi1_txreq_flitv;
  logic [62:0] chi1_txreq_flit;
  logic chi1_txreq_lcrdv;
  logic chi1_txdat_flitv;
  logic [301:0] chi1_txdat_flit;
  logic chi1_txdat_lcrdv;
  logic chi1_rxrsp_flitv;
  logic [26:0] chi1_rxrsp_flit;
  logic chi1_rxrsp_lcrdv;
  logic chi1_txlinkactivereq;
  logic chi1_txlinkactiveack;
  logic chi1_rxlinkactivereq;
  logic chi1_rxlinkactiveack;
  logic chi2_txreq_flitv;
  logic [62:0] chi2_txreq_flit;
  logic chi2_txreq_lcrdv;
  logic chi2_txdat_flitv;
  logic [301:0] chi2_txdat_flit;
  logic chi2_txdat_lcrdv;
  logic chi2_rxrsp_flitv;
  logic [26:0] chi2_rxrsp_flit;
  logic chi2_rxrsp_lcrdv;
  logic chi2_txlinkactivereq;
  logic chi2_txlinkactiveack;
  logic chi2_rxlinkactivereq;
  logic chi2_rxlinkactiveack;
  logic chi3_txreq_flitv;
  logic [62:0] chi3_txreq_flit;
  logic chi3_txreq_lcrdv;
  logic chi3_txdat_flitv;
  logic [301:0] chi3_txdat_flit;
  logic chi3_txdat_lcrdv;
  logic chi3_rxrsp_flitv;
  logic [26:0] chi3_rxrsp_flit;
  logic chi3_rxrsp_lcrdv;
  logic chi3_txlinkactivereq;
  logic chi3_txlinkactiveack;
  logic chi3_rxlinkactivereq;
  logic chi3_rxlinkactiveack;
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
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic test_mode;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  logic shift_clk;
  int max_length;
  int cycle;
  int known_at [CHAINS];
  int length [CHAINS];
  logic polarity [CHAINS];
  int mismatches [CHAINS];
  int passed;
  int failed;

  wsb_top dut (.*);

  // shift clock, 100 MHz on core_clk and tck alike
  initial begin
    shift_clk = 1'b0;
    forever begin
      #5ns;
      shift_clk = !shift_clk;
    end
  end

  assign core_clk = shift_clk;
  assign tck = shift_clk;

  // shift mode, every other input idle
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    {gpu0_awvalid, gpu0_awid, gpu0_awaddr, gpu0_awlen, gpu0_awsize, gpu0_awburst, gpu0_awstream, gpu0_awfence} = '0;
    {gpu0_wvalid, gpu0_wdata, gpu0_wstrb, gpu0_wlast, gpu0_bready} = '0;
    {gpu1_awvalid, gpu1_awid, gpu1_awaddr, gpu1_awlen, gpu1_awsize, gpu1_awburst, gpu1_awstream, gpu1_awfence} = '0;
    {gpu1_wvalid, gpu1_wdata, gpu1_wstrb, gpu1_wlast, gpu1_bready} = '0;
    {chi0_txreq_lcrdv, chi0_txdat_lcrdv, chi0_rxrsp_flitv, chi0_rxrsp_flit, chi0_txlinkactiveack, chi0_rxlinkactivereq} = '0;
    {chi1_txreq_lcrdv, chi1_txdat_lcrdv, chi1_rxrsp_flitv, chi1_rxrsp_flit, chi1_txlinkactiveack, chi1_rxlinkactivereq} = '0;
    {chi2_txreq_lcrdv, chi2_txdat_lcrdv, chi2_rxrsp_flitv, chi2_rxrsp_flit, chi2_txlinkactiveack, chi2_rxlinkactivereq} = '0;
    {chi3_txreq_lcrdv, chi3_txdat_lcrdv, chi3_rxrsp_flitv, chi3_rxrsp_flit, chi3_txlinkactiveack, chi3_rxlinkactivereq} = '0;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_bready} = '0;
    {s_axil_arvalid, s_axil_araddr, s_axil_rready} = '0;
  end

  // scan_out is read and scan_in changes 1 ns ahead of each rising edge,
  // while the clock is low, so that a lockup latch at a chain end has passed
  // its flop's value. a bit driven before the rising edge of cycle c is then
  // read in cycle c + length - 1.
  task automatic shift(logic [CHAINS-1:0] data_in, output logic [CHAINS-1:0] data_out);
    scan_in = data_in;
    @(posedge shift_clk);
    cycle++;
    #9ns;
    data_out = scan_out;
  endtask

  // per-chain pattern, alternating for the first half and then a hash of
  // chain and cycle, so that two swapped chains never match
  function automatic logic pattern(int chain, int offset, int total);
    logic [31:0] mixed;
    if (offset < total / 2) begin
      return 1'((offset + chain) % 2);
    end
    mixed = 32'(offset) * 32'h9e37_79b1 ^ 32'(chain) * 32'h85eb_ca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    return mixed[16];
  endfunction

  initial begin
    logic [CHAINS-1:0] data_out;
    int all_known;
    int start;
    int found;
    int total;
    max_length = 4096;
    if ($value$plusargs("max_length=%d", max_length)) begin
      $display("chains searched up to %0d flops", max_length);
    end
    foreach (length[k]) begin
      length[k] = 0;
      known_at[k] = 0;
    end
    @(negedge shift_clk);

    // flush with zeros, every chain end becomes known after its length
    all_known = 0;
    while (all_known < CHAINS && cycle < max_length + GAP) begin
      shift('0, data_out);
      for (int k = 0; k < CHAINS; k++) begin
        if (known_at[k] == 0 && !$isunknown(data_out[k])) begin
          known_at[k] = cycle;
          polarity[k] = data_out[k];
          all_known++;
        end
      end
    end
    repeat (GAP) begin
      shift('0, data_out);
    end

    // walking one, its arrival gives the length
    shift('1, data_out);
    start = cycle;
    found = 0;
    while (1) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && known_at[k] != 0 && data_out[k] !== polarity[k]) begin
          length[k] = cycle - start + 1;
          found++;
        end
      end
      if (found == CHAINS || cycle >= start + max_length + GAP) begin
        break;
      end
      shift('0, data_out);
    end

    // alternating and per-chain data, checked against each chain's length
    total = 0;
    foreach (length[k]) begin
      if (length[k] > total) begin
        total = length[k];
      end
    end
    total = total + 2 * GAP;
    for (int offset = 0; offset < 2 * total; offset++) begin
      logic [CHAINS-1:0] data_in;
      for (int k = 0; k < CHAINS; k++) begin
        data_in[k] = (offset < total) ? pattern(k, offset, total) : 1'b0;
      end
      shift(data_in, data_out);
      for (int k = 0; k < CHAINS; k++) begin
        int sent;
        sent = offset - length[k] + 1;
        if (length[k] > 0 && sent >= 0 && sent < total) begin
          if (data_out[k] !== (pattern(k, sent, total) ^ polarity[k])) begin
            mismatches[k]++;
          end
        end
      end
    end

    report(total);
  end

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("top chain %0d", chain);
    end
    return $sformatf("slice %0d chain %0d", (chain - TOP_CHAINS) / 16, (chain - TOP_CHAINS) % 16);
  endfunction

  task automatic report(int total);
    int shortest [2];
    int longest [2];
    shortest = '{0, 0};
    longest = '{0, 0};
    for (int k = 0; k < CHAINS; k++) begin
      int level;
      level = (k < TOP_CHAINS) ? 0 : 1;
      if (length[k] == 0) begin
        $display("FAIL scan_out[%0d] %s: %s", k, chain_name(k), known_at[k] == 0 ? "never known" : "walking one never seen");
        failed++;
        continue;
      end
      $display("  scan_out[%0d] %s: %0d flops, %s, %0d mismatches in %0d bits", k, chain_name(k), length[k],
               polarity[k] ? "inverted" : "true", mismatches[k], total);
      if (mismatches[k] != 0) begin
        $display("FAIL scan_out[%0d] does not carry its own pattern", k);
        failed++;
      end else if (known_at[k] != length[k]) begin
        $display("FAIL scan_out[%0d] known after %0d shifts, walking one after %0d", k, known_at[k], length[k]);
        failed++;
      end else begin
        passed++;
      end
      if (shortest[level] == 0 || length[k] < shortest[level]) begin
        shortest[level] = length[k];
      end
      if (length[k] > longest[level]) begin
        longest[level] = length[k];
      end
    end
    for (int level = 0; level < 2; level++) begin
      string name;
      name = (level == 0) ? "top" : "slice";
      $display("%s chains from %0d to %0d flops", name, shortest[level], longest[level]);
      if (shortest[level] == 0 || real'(longest[level]) > real'(shortest[level]) * (1.0 + SPREAD)) begin
        $display("FAIL %s chain lengths differ by more than %0.0f%%", name, SPREAD * 100.0);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan-shift failed");
    end
    $finish;
  endtask

endmodule
