module scan_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // slice pins
  logic core_clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic req_fence;
  logic [33:0] req_line;
  logic req_half;
  logic req_beats;
  logic [4:0] req_domain;
  logic [1:0] req_epoch;
  logic [6:0] req_tag;
  logic wdat_valid;
  logic wdat_ready;
  logic [255:0] wdat_data;
  logic [31:0] wdat_strb;
  logic wdat_last;
  logic close_valid;
  logic [4:0] close_domain;
  logic [1:0] close_epoch;
  logic close_done_valid;
  logic [4:0] close_done_domain;
  logic [1:0] close_done_epoch;
  logic [9:0] close_hold_cycles;
  logic ack_valid;
  logic [6:0] ack_tag;
  logic drain_valid;
  logic [4:0] drain_domain;
  logic [1:0] drain_epoch;
  logic drain_error;
  logic drain_idle;
  logic chi_link_enable;
  logic chi_txreq_flitv;
  logic [62:0] chi_txreq_flit;
  logic chi_txreq_lcrdv;
  logic chi_txdat_flitv;
  logic [301:0] chi_txdat_flit;
  logic chi_txdat_lcrdv;
  logic chi_rxrsp_flitv;
  logic [26:0] chi_rxrsp_flit;
  logic chi_rxrsp_lcrdv;
  logic chi_txlinkactivereq;
  logic chi_txlinkactiveack;
  logic chi_rxlinkactivereq;
  logic chi_rxlinkactiveack;
  logic mbist_rst;
  logic mbist_start;
  logic mbist_done;
  logic [8:0] mbist_fail;

  logic shift_clk;

  wsb_slice dut (.*);

  verify_scan_chains #(
    .CHAINS(16),
    .TOP_CHAINS(0)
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

  // shift, every other input idle
  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    {req_valid, req_fence, req_line, req_half, req_beats, req_domain, req_epoch, req_tag} = '0;
    {wdat_valid, wdat_data, wdat_strb, wdat_last} = '0;
    {close_valid, close_domain, close_epoch, close_done_valid, close_done_domain, close_done_epoch} = '0;
    close_hold_cycles = '0;
    chi_link_enable = 1'b0;
    {chi_txreq_lcrdv, chi_txdat_lcrdv, chi_rxrsp_flitv, chi_rxrsp_flit, chi_txlinkactiveack, chi_rxlinkactivereq} = '0;
    {mbist_rst, mbist_start} = '0;
  end

endmodule
