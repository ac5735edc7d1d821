module wsb_issue
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // tracker allocation
  input  logic alloc_valid,
  output logic alloc_ready,
  input  logic [LINE_BITS-1:0] alloc_line,
  input  logic [LINE_INDEX_BITS-1:0] alloc_index,
  input  logic [DOMAIN_BITS-1:0] alloc_domain,
  input  logic [EPOCH_BITS-1:0] alloc_epoch,
  input  logic alloc_full,

  // epoch counting
  input  logic count_valid,
  input  logic [DOMAIN_BITS-1:0] count_domain,
  input  logic [EPOCH_BITS-1:0] count_epoch,
  input  logic marker_valid,
  input  logic [DOMAIN_BITS-1:0] marker_domain,
  input  logic [EPOCH_BITS-1:0] marker_epoch,

  // data reads
  output logic dread_valid,
  input  logic dread_ready,
  output logic [LINE_INDEX_BITS-1:0] dread_index,
  output logic [6:0] dread_entry,
  input  logic ddata_valid,
  input  logic [6:0] ddata_entry,
  input  logic ddata_beat,
  input  logic [DATA_BITS-1:0] ddata_data,
  input  logic [STRB_BITS-1:0] ddata_be,

  // drain reports
  output logic drain_valid,
  output logic [DOMAIN_BITS-1:0] drain_domain,
  output logic [EPOCH_BITS-1:0] drain_epoch,
  output logic drain_error,
  output logic idle,

  // chi link
  input  logic link_enable,
  output logic chi_txreq_flitv,
  output logic [REQ_FLIT_BITS-1:0] chi_txreq_flit,
  input  logic chi_txreq_lcrdv,
  output logic chi_txdat_flitv,
  output logic [DAT_FLIT_BITS-1:0] chi_txdat_flit,
  input  logic chi_txdat_lcrdv,
  input  logic chi_rxrsp_flitv,
  input  logic [RSP_FLIT_BITS-1:0] chi_rxrsp_flit,
  output logic chi_rxrsp_lcrdv,
  output logic chi_txlinkactivereq,
  input  logic chi_txlinkactiveack,
  input  logic chi_rxlinkactivereq,
  output logic chi_rxlinkactiveack
);

  assign alloc_ready = 1'b0;
  assign dread_valid = 1'b0;
  assign dread_index = '0;
  assign dread_entry = '0;
  assign drain_valid = 1'b0;
  assign drain_domain = '0;
  assign drain_epoch = '0;
  assign drain_error = 1'b0;
  assign idle = 1'b1;
  assign chi_txreq_flitv = 1'b0;
  assign chi_txreq_flit = '0;
  assign chi_txdat_flitv = 1'b0;
  assign chi_txdat_flit = '0;
  assign chi_rxrsp_lcrdv = 1'b0;
  assign chi_txlinkactivereq = 1'b0;
  assign chi_rxlinkactiveack = 1'b0;

endmodule
