module wsb_chi_edge (
  input  logic clk,
  input  logic rst,

  input  logic slice_txreq_flitv,
  input  logic [62:0] slice_txreq_flit,
  output logic slice_txreq_lcrdv,
  input  logic slice_txdat_flitv,
  input  logic [301:0] slice_txdat_flit,
  output logic slice_txdat_lcrdv,
  output logic slice_rxrsp_flitv,
  output logic [26:0] slice_rxrsp_flit,
  input  logic slice_rxrsp_lcrdv,
  input  logic slice_txlinkactivereq,
  output logic slice_txlinkactiveack,
  output logic slice_rxlinkactivereq,
  input  logic slice_rxlinkactiveack,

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

  output logic link_up
);

  // control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      chi_txreq_flitv <= 1'b0;
      chi_txdat_flitv <= 1'b0;
      chi_rxrsp_lcrdv <= 1'b0;
      chi_txlinkactivereq <= 1'b0;
      chi_rxlinkactiveack <= 1'b0;
      slice_txreq_lcrdv <= 1'b0;
      slice_txdat_lcrdv <= 1'b0;
      slice_rxrsp_flitv <= 1'b0;
      slice_txlinkactiveack <= 1'b0;
      slice_rxlinkactivereq <= 1'b0;
      link_up <= 1'b0;
    end else begin
      chi_txreq_flitv <= slice_txreq_flitv;
      chi_txdat_flitv <= slice_txdat_flitv;
      chi_rxrsp_lcrdv <= slice_rxrsp_lcrdv;
      chi_txlinkactivereq <= slice_txlinkactivereq;
      chi_rxlinkactiveack <= slice_rxlinkactiveack;
      slice_txreq_lcrdv <= chi_txreq_lcrdv;
      slice_txdat_lcrdv <= chi_txdat_lcrdv;
      slice_rxrsp_flitv <= chi_rxrsp_flitv;
      slice_txlinkactiveack <= chi_txlinkactiveack;
      slice_rxlinkactivereq <= chi_rxlinkactivereq;
      link_up <= chi_txlinkactivereq && slice_txlinkactiveack && slice_rxlinkactivereq && chi_rxlinkactiveack;
    end
  end

  // flits
  always_ff @(posedge clk) begin
    chi_txreq_flit <= slice_txreq_flit;
    chi_txdat_flit <= slice_txdat_flit;
    slice_rxrsp_flit <= chi_rxrsp_flit;
  end

endmodule
