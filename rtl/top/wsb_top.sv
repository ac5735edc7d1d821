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

  assign gpu0_awready = '0;
  assign gpu0_wready = '0;
  assign gpu0_bvalid = '0;
  assign gpu0_bid = '0;
  assign gpu0_bresp = '0;
  assign gpu1_awready = '0;
  assign gpu1_wready = '0;
  assign gpu1_bvalid = '0;
  assign gpu1_bid = '0;
  assign gpu1_bresp = '0;
  assign chi0_txreq_flitv = '0;
  assign chi0_txreq_flit = '0;
  assign chi0_txdat_flitv = '0;
  assign chi0_txdat_flit = '0;
  assign chi0_rxrsp_lcrdv = '0;
  assign chi0_txlinkactivereq = '0;
  assign chi0_rxlinkactiveack = '0;
  assign chi1_txreq_flitv = '0;
  assign chi1_txreq_flit = '0;
  assign chi1_txdat_flitv = '0;
  assign chi1_txdat_flit = '0;
  assign chi1_rxrsp_lcrdv = '0;
  assign chi1_txlinkactivereq = '0;
  assign chi1_rxlinkactiveack = '0;
  assign chi2_txreq_flitv = '0;
  assign chi2_txreq_flit = '0;
  assign chi2_txdat_flitv = '0;
  assign chi2_txdat_flit = '0;
  assign chi2_rxrsp_lcrdv = '0;
  assign chi2_txlinkactivereq = '0;
  assign chi2_rxlinkactiveack = '0;
  assign chi3_txreq_flitv = '0;
  assign chi3_txreq_flit = '0;
  assign chi3_txdat_flitv = '0;
  assign chi3_txdat_flit = '0;
  assign chi3_rxrsp_lcrdv = '0;
  assign chi3_txlinkactivereq = '0;
  assign chi3_rxlinkactiveack = '0;
  assign s_axil_awready = '0;
  assign s_axil_wready = '0;
  assign s_axil_bvalid = '0;
  assign s_axil_bresp = '0;
  assign s_axil_arready = '0;
  assign s_axil_rvalid = '0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign s_axil_phase = '0;
  assign tdo = '0;
  assign scan_out = '0;

endmodule
