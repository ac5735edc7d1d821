module wsb_chi_port
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic link_enable,
  input  logic quiet,

  // requests from the tracker
  input  logic req_valid,
  input  logic [TXN_BITS-1:0] req_entry,
  input  logic [LINE_BITS-1:0] req_line,
  input  logic req_full,
  input  logic req_allow_retry,
  input  logic [3:0] req_pcrd_type,
  output logic req_room,

  // data flits
  input  logic dat_valid,
  input  logic [DAT_FLIT_BITS-1:0] dat_flit,
  input  logic [TXN_BITS-1:0] dat_entry,
  input  logic dat_last,
  input  logic dat_hold,
  output logic dat_pop,
  output logic sent_valid,
  output logic [TXN_BITS-1:0] sent_entry,

  // responses
  output logic rsp_valid,
  output logic [4:0] rsp_opcode,
  output logic [7:0] rsp_txn,
  output logic [7:0] rsp_dbid,
  output logic [1:0] rsp_error,
  output logic [3:0] rsp_pcrd_type,
  output logic empty,

  // link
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

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  localparam logic [1:0] STOP = 2'd0;
  localparam logic [1:0] ACTIVATE = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DEACTIVATE = 2'd3;

  // input registers
  logic txreq_lcrdv_q;
  logic txdat_lcrdv_q;
  logic rxrsp_flitv_q;
  rsp_flit_t rxrsp_flit_q;
  logic tx_ack_q;
  logic rx_req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      txreq_lcrdv_q <= 1'b0;
      txdat_lcrdv_q <= 1'b0;
      rxrsp_flitv_q <= 1'b0;
      tx_ack_q <= 1'b0;
      rx_req_q <= 1'b0;
    end else begin
      txreq_lcrdv_q <= chi_txreq_lcrdv;
      txdat_lcrdv_q <= chi_txdat_lcrdv;
      rxrsp_flitv_q <= chi_rxrsp_flitv;
      tx_ack_q <= chi_txlinkactiveack;
      rx_req_q <= chi_rxlinkactivereq;
    end
    rxrsp_flit_q <= chi_rxrsp_flit;
  end

  assign rsp_valid = rxrsp_flitv_q && rxrsp_flit_q.opcode != RSP_LCRD_RETURN;
  assign rsp_opcode = rxrsp_flit_q.opcode;
  assign rsp_txn = rxrsp_flit_q.txn_id;
  assign rsp_dbid = rxrsp_flit_q.dbid;
  assign rsp_error = rxrsp_flit_q.resp_err;
  assign rsp_pcrd_type = rxrsp_flit_q.pcrd_type;

  // request flit, sent in the cycle after the tracker selects it
  req_flit_t req_new;

  always_comb begin
    req_new.pcrd_type = req_pcrd_type;
    req_new.allow_retry = req_allow_retry;
    req_new.size = 3'd6;
    req_new.addr = {req_line, 6'b0};
    req_new.opcode = req_full ? REQ_WRITE_UNIQUE_FULL : REQ_WRITE_UNIQUE_PTL;
    req_new.txn_id = 8'(req_entry);
  end

  // transmit link state
  logic [1:0] tx_state;
  logic [CREDIT_BITS-1:0] txreq_credit;
  logic [CREDIT_BITS-1:0] txdat_credit;
  logic tx_run;
  logic tx_return;
  logic req_send;
  logic dat_send;
  logic req_return;
  logic dat_return;
  logic txdat_nonzero;

  assign tx_run = tx_state == RUN;
  assign tx_return = tx_state == DEACTIVATE;
  // a selection spends its credit one cycle ahead of the flit
  assign req_room = tx_run && txreq_credit > CREDIT_BITS'(req_valid);
  assign dat_pop = tx_run && txdat_nonzero && dat_valid && !dat_hold;
  assign req_return = tx_return && txreq_credit != '0;
  assign dat_return = tx_return && txdat_nonzero;
  assign req_send = req_valid || req_return;
  assign dat_send = dat_pop || dat_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_state <= STOP;
      chi_txlinkactivereq <= 1'b0;
    end else begin
      case (tx_state)
        STOP: begin
          if (link_enable) begin
            chi_txlinkactivereq <= 1'b1;
            tx_state <= ACTIVATE;
          end
        end
        ACTIVATE: begin
          if (tx_ack_q) begin
            tx_state <= RUN;
          end
        end
        RUN: begin
          if (!link_enable && quiet && !req_valid && !dat_valid) begin
            chi_txlinkactivereq <= 1'b0;
            tx_state <= DEACTIVATE;
          end
        end
        default: begin
          if (!tx_ack_q) begin
            tx_state <= STOP;
          end
        end
      endcase
    end
  end

  // credits are taken in every state but stop, and handed back in deactivate
  always_ff @(posedge clk) begin
    if (rst || tx_state == STOP) begin
      txreq_credit <= '0;
      txdat_credit <= '0;
      txdat_nonzero <= 1'b0;
    end else begin
      if (txdat_lcrdv_q) begin
        txdat_nonzero <= 1'b1;
      end else if (dat_send) begin
        txdat_nonzero <= txdat_credit > CREDIT_BITS'(1);
      end
      if (txreq_lcrdv_q && !req_send) begin
        txreq_credit <= txreq_credit + CREDIT_BITS'(1);
      end else if (req_send && !txreq_lcrdv_q) begin
        txreq_credit <= txreq_credit - CREDIT_BITS'(1);
      end
      if (txdat_lcrdv_q && !dat_send) begin
        txdat_credit <= txdat_credit + CREDIT_BITS'(1);
      end else if (dat_send && !txdat_lcrdv_q) begin
        txdat_credit <= txdat_credit - CREDIT_BITS'(1);
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chi_txreq_flitv <= 1'b0;
      chi_txreq_flit <= '0;
      chi_txdat_flitv <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      chi_txreq_flitv <= req_send;
      if (req_valid) begin
        chi_txreq_flit <= req_new;
      end else if (req_return) begin
        chi_txreq_flit <= '0;
      end
      chi_txdat_flitv <= dat_send;
      sent_valid <= dat_pop && dat_last;
    end
    chi_txdat_flit <= tx_return ? '0 : dat_flit;
    sent_entry <= dat_entry;
  end

  // receive link state
  logic [1:0] rx_state;
  logic [CREDIT_BITS-1:0] rx_owed;
  logic [CREDIT_BITS-1:0] rx_lent;
  logic rx_grant;
  logic rx_consumed;

  assign rx_grant = rx_state == RUN && rx_owed != '0;
  assign rx_consumed = rsp_valid && rx_state == RUN;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_state <= STOP;
      chi_rxlinkactiveack <= 1'b0;
      chi_rxrsp_lcrdv <= 1'b0;
      rx_owed <= '0;
      rx_lent <= '0;
    end else begin
      chi_rxrsp_lcrdv <= rx_grant;
      case (rx_state)
        STOP: begin
          rx_owed <= '0;
          if (rx_req_q) begin
            chi_rxlinkactiveack <= 1'b1;
            rx_owed <= CREDIT_BITS'(LINK_CREDITS);
            rx_state <= RUN;
          end
        end
        RUN: begin
          if (!rx_req_q) begin
            rx_owed <= '0;
            rx_state <= DEACTIVATE;
          end else if (rx_consumed && !rx_grant) begin
            rx_owed <= rx_owed + CREDIT_BITS'(1);
          end else if (rx_grant && !rx_consumed) begin
            rx_owed <= rx_owed - CREDIT_BITS'(1);
          end
        end
        default: begin
          if (rx_lent == '0 && !rxrsp_flitv_q) begin
            chi_rxlinkactiveack <= 1'b0;
            rx_state <= STOP;
          end
        end
      endcase
      if (rx_grant && !rxrsp_flitv_q) begin
        rx_lent <= rx_lent + CREDIT_BITS'(1);
      end else if (rxrsp_flitv_q && !rx_grant && rx_lent != '0) begin
        rx_lent <= rx_lent - CREDIT_BITS'(1);
      end
    end
  end

  assign empty = !req_valid && !chi_txreq_flitv && !chi_txdat_flitv;

endmodule
