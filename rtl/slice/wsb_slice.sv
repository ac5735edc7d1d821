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

  assign scan_out = '0;
  assign req_ready = 1'b0;
  assign wdat_ready = 1'b0;
  assign ack_valid = 1'b0;
  assign ack_tag = '0;
  assign drain_valid = 1'b0;
  assign drain_domain = '0;
  assign drain_epoch = '0;
  assign drain_error = 1'b0;
  assign drain_idle = 1'b0;
  assign chi_txreq_flitv = 1'b0;
  assign chi_txreq_flit = '0;
  assign chi_txdat_flitv = 1'b0;
  assign chi_txdat_flit = '0;
  assign chi_rxrsp_lcrdv = 1'b0;
  assign chi_txlinkactivereq = 1'b0;
  assign chi_rxlinkactiveack = 1'b0;
  assign mbist_done = 1'b0;
  assign mbist_fail = '0;

endmodule
