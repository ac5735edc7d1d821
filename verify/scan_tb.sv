module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  wsb_top dut (.*);

  verify_scan_chains #(
    .CHAINS(72),
    .TOP_CHAINS(8)
  ) chains (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    shift_clk = 1'b0;
    forever begin
      #5ns;
      shift_clk = !shift_clk;
    end
  end

  assign core_clk = shift_clk;

  // a tester leaves the TAP idle through load and unload, with tck low and
  // trst_n holding it in reset, so no chain may rely on a tck edge
  assign tck = 1'b0;
  assign trst_n = 1'b0;
  assign tms = 1'b1;
  assign tdi = 1'b0;

  // shift mode, every other input idle
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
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

endmodule
