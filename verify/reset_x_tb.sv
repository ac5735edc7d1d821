module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 64;
  localparam int WATCH_CYCLES = 400;
  localparam logic [31:0] IDCODE = 32'h0575_b001;
  localparam int CONTROLS = 33;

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

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];
  int first_known [CONTROLS];
  bit seen_known [CONTROLS];
  int cycle;
  int unknown_at_start;
  bit released;
  int errors;

  wsb_top dut (.*);

  verify_tap tap (
    .tck(tck),
    .tdo(tdo),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n)
  );

  // clocks
  initial begin
    core_clk = 1'b1;
    forever begin
      #417ps;
      core_clk = !core_clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #10ns;
      tck = !tck;
    end
  end

  // control outputs, watched every cycle
  assign control = {
    gpu0_awready, gpu0_wready, gpu0_bvalid,
    gpu1_awready, gpu1_wready, gpu1_bvalid,
    chi0_txreq_flitv, chi0_txdat_flitv, chi0_rxrsp_lcrdv, chi0_txlinkactivereq, chi0_rxlinkactiveack,
    chi1_txreq_flitv, chi1_txdat_flitv, chi1_rxrsp_lcrdv, chi1_txlinkactivereq, chi1_rxlinkactiveack,
    chi2_txreq_flitv, chi2_txdat_flitv, chi2_rxrsp_lcrdv, chi2_txlinkactivereq, chi2_rxlinkactiveack,
    chi3_txreq_flitv, chi3_txdat_flitv, chi3_rxrsp_lcrdv, chi3_txlinkactivereq, chi3_rxlinkactiveack,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_phase,
    tdo
  };

  initial begin
    string port_names [6];
    string chi_names [5];
    string axil_names [6];
    int index;
    port_names = '{"awready", "wready", "bvalid", "awready", "wready", "bvalid"};
    chi_names = '{"txreq_flitv", "txdat_flitv", "rxrsp_lcrdv", "txlinkactivereq", "rxlinkactiveack"};
    axil_names = '{"awready", "wready", "bvalid", "arready", "rvalid", "phase"};
    index = CONTROLS - 1;
    for (int k = 0; k < 6; k++) begin
      control_name[index] = $sformatf("gpu%0d_%s", k / 3, port_names[k]);
      index--;
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 5; k++) begin
        control_name[index] = $sformatf("chi%0d_%s", s, chi_names[k]);
        index--;
      end
    end
    for (int k = 0; k < 6; k++) begin
      control_name[index] = $sformatf("s_axil_%s", axil_names[k]);
      index--;
    end
    control_name[0] = "tdo";
  end

  // idle inputs at their reset values
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap.hold_reset();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {gpu0_awvalid, gpu0_awid, gpu0_awaddr, gpu0_awlen, gpu0_awsize, gpu0_awburst, gpu0_awstream, gpu0_awfence} = '0;
    {gpu0_wvalid, gpu0_wdata, gpu0_wstrb, gpu0_wlast} = '0;
    gpu0_bready = 1'b1;
    {gpu1_awvalid, gpu1_awid, gpu1_awaddr, gpu1_awlen, gpu1_awsize, gpu1_awburst, gpu1_awstream, gpu1_awfence} = '0;
    {gpu1_wvalid, gpu1_wdata, gpu1_wstrb, gpu1_wlast} = '0;
    gpu1_bready = 1'b1;
    {chi0_txreq_lcrdv, chi0_txdat_lcrdv, chi0_rxrsp_flitv, chi0_rxrsp_flit, chi0_txlinkactiveack, chi0_rxlinkactivereq} = '0;
    {chi1_txreq_lcrdv, chi1_txdat_lcrdv, chi1_rxrsp_flitv, chi1_rxrsp_flit, chi1_txlinkactiveack, chi1_rxlinkactivereq} = '0;
    {chi2_txreq_lcrdv, chi2_txdat_lcrdv, chi2_rxrsp_flitv, chi2_rxrsp_flit, chi2_txlinkactiveack, chi2_rxlinkactivereq} = '0;
    {chi3_txreq_lcrdv, chi3_txdat_lcrdv, chi3_rxrsp_flitv, chi3_rxrsp_flit, chi3_txlinkactiveack, chi3_rxlinkactivereq} = '0;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_arvalid, s_axil_araddr} = '0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  end

  // resets, then the idcode scan for tdo
  initial begin
    logic [63:0] data_out;
    wait (cycle == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap.release_reset();
    released = 1'b1;
    tap.dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      $display("FAIL idcode read %h, expected %h", data_out[31:0], IDCODE);
      errors++;
    end
    wait (cycle >= RESET_CYCLES + WATCH_CYCLES);
    finish_check();
  end

  // cycles count rising edges of core_clk from the start, the reset pins
  // rise after cycle RESET_CYCLES, and every output is read on the falling edge
  always @(posedge core_clk) begin
    cycle++;
  end

  always @(negedge core_clk) begin
    if (cycle == 1) begin
      for (int k = 1; k < CONTROLS; k++) begin
        unknown_at_start += $isunknown(control[k]);
      end
    end
    for (int k = 1; k < CONTROLS; k++) begin
      if (!$isunknown(control[k])) begin
        if (!seen_known[k]) begin
          seen_known[k] = 1'b1;
          first_known[k] = cycle;
        end
      end else if (seen_known[k]) begin
        $display("FAIL %s unknown again at cycle %0d", control_name[k], cycle);
        seen_known[k] = 1'b0;
        errors++;
      end
    end
    if (released) begin
      check_payloads();
    end
  end

  // tdo counts only inside a shift window
  always @(posedge tck) begin
    if (released && dut_shifting() && !seen_known[0] && !$isunknown(tdo)) begin
      seen_known[0] = 1'b1;
      first_known[0] = cycle;
    end
  end

  function automatic bit dut_shifting();
    return tap.shift_cycles > 0;
  endfunction

  // data outputs must be known while their valid is high
  function automatic void check_payloads();
    payload("gpu0_bid/bresp", gpu0_bvalid, ^{gpu0_bid, gpu0_bresp});
    payload("gpu1_bid/bresp", gpu1_bvalid, ^{gpu1_bid, gpu1_bresp});
    payload("chi0_txreq_flit", chi0_txreq_flitv, ^chi0_txreq_flit);
    payload("chi1_txreq_flit", chi1_txreq_flitv, ^chi1_txreq_flit);
    payload("chi2_txreq_flit", chi2_txreq_flitv, ^chi2_txreq_flit);
    payload("chi3_txreq_flit", chi3_txreq_flitv, ^chi3_txreq_flit);
    payload("chi0_txdat_flit", chi0_txdat_flitv, ^chi0_txdat_flit);
    payload("chi1_txdat_flit", chi1_txdat_flitv, ^chi1_txdat_flit);
    payload("chi2_txdat_flit", chi2_txdat_flitv, ^chi2_txdat_flit);
    payload("chi3_txdat_flit", chi3_txdat_flitv, ^chi3_txdat_flit);
    payload("s_axil_bresp", s_axil_bvalid, ^s_axil_bresp);
    payload("s_axil_rdata/rresp", s_axil_rvalid, ^{s_axil_rdata, s_axil_rresp});
  endfunction

  function automatic void payload(string name, logic valid, logic parity);
    if (valid === 1'b1 && $isunknown(parity)) begin
      $display("FAIL %s unknown while valid at cycle %0d", name, cycle);
      errors++;
    end
  endfunction

  function automatic string pad(string name);
    string padded;
    padded = name;
    while (padded.len() < 22) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic finish_check();
    int passed;
    int failed;
    $display("reset pins low for cycles 1 to %0d, outputs watched to cycle %0d", RESET_CYCLES, cycle);
    for (int k = CONTROLS - 1; k >= 0; k--) begin
      if (seen_known[k]) begin
        $display("  %s known from cycle %0d", pad(control_name[k]), first_known[k]);
        passed++;
      end else begin
        $display("  %s UNKNOWN", pad(control_name[k]));
        failed++;
      end
    end
    if (tap.unknown_tdo != 0) begin
      $display("FAIL tdo unknown in %0d of %0d shift cycles", tap.unknown_tdo, tap.shift_cycles);
      failed++;
    end
    // a simulation that starts its registers at a known value proves nothing
    $display("%0d of %0d control outputs unknown in cycle 1", unknown_at_start, CONTROLS - 1);
    if (unknown_at_start == 0) begin
      $display("FAIL the simulation did not start unknown");
      failed++;
    end
    failed += errors;
    $display("reset-x: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset-x failed");
    end
    $finish;
  endtask

endmodule
