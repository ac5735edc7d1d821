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

  localparam int GROUP_BITS = DOMAIN_BITS + EPOCH_BITS;

  logic [GROUP_BITS-1:0] look_group;
  logic [GROUP_BITS-1:0] next_a_group;
  logic look_last;
  logic look_error;
  logic last_a_valid;
  logic [GROUP_BITS-1:0] last_a_group;
  logic last_a_error;
  logic last_b_valid;
  logic [GROUP_BITS-1:0] last_b_group;
  logic last_b_error;
  logic last_c_valid;
  logic [GROUP_BITS-1:0] last_c_group;
  logic last_c_error;
  logic req_valid;
  logic [TXN_BITS-1:0] req_entry;
  logic [LINE_BITS-1:0] req_line;
  logic req_full;
  logic req_allow_retry;
  logic [3:0] req_pcrd_type;
  logic req_room;
  logic rsp_valid;
  logic [4:0] rsp_opcode;
  logic [7:0] rsp_txn;
  logic [7:0] rsp_dbid;
  logic [1:0] rsp_error;
  logic [3:0] rsp_pcrd_type;
  logic dbid_valid;
  logic [TXN_BITS-1:0] dbid_entry;
  logic [7:0] dbid_dbid;
  logic [LINE_INDEX_BITS-1:0] dbid_index;
  logic sent_valid;
  logic [TXN_BITS-1:0] sent_entry;
  logic dat_hold;
  logic dec_valid;
  logic [GROUP_BITS-1:0] dec_group;
  logic fast_drain;
  logic fast_error;
  logic err_valid;
  logic [GROUP_BITS-1:0] err_group;
  logic tracker_empty;
  logic [TXN_BITS-1:0] read_entry;
  logic dat_valid;
  logic [DAT_FLIT_BITS-1:0] dat_flit;
  logic [TXN_BITS-1:0] dat_entry;
  logic dat_last;
  logic dat_pop;
  logic data_empty;
  logic port_empty;
  logic quiet;

  wsb_tracker u_tracker (
    .clk,
    .rst,
    .alloc_valid,
    .alloc_ready,
    .alloc_line,
    .alloc_index,
    .alloc_domain,
    .alloc_epoch,
    .alloc_full,
    .look_group,
    .next_a_group,
    .look_last,
    .look_error,
    .last_a_valid,
    .last_a_group,
    .last_a_error,
    .last_b_valid,
    .last_b_group,
    .last_b_error,
    .last_c_valid,
    .last_c_group,
    .last_c_error,
    .req_valid,
    .req_entry,
    .req_line,
    .req_full,
    .req_allow_retry,
    .req_pcrd_type,
    .req_room,
    .rsp_valid,
    .rsp_opcode,
    .rsp_txn,
    .rsp_dbid,
    .rsp_error,
    .rsp_pcrd_type,
    .dbid_valid,
    .dbid_entry,
    .dbid_dbid,
    .dbid_index,
    .sent_valid,
    .sent_entry,
    .dat_hold,
    .dec_valid,
    .dec_group,
    .fast_drain,
    .fast_error,
    .err_valid,
    .err_group,
    .empty(tracker_empty)
  );

  wsb_epoch_count u_epoch_count (
    .clk,
    .rst,
    .count_valid,
    .count_domain,
    .count_epoch,
    .marker_valid,
    .marker_domain,
    .marker_epoch,
    .dec_valid,
    .dec_group,
    .fast_drain,
    .fast_error,
    .err_valid,
    .err_group,
    .look_group,
    .next_a_group,
    .look_last,
    .look_error,
    .last_a_valid,
    .last_a_group,
    .last_a_error,
    .last_b_valid,
    .last_b_group,
    .last_b_error,
    .last_c_valid,
    .last_c_group,
    .last_c_error,
    .drain_valid,
    .drain_domain,
    .drain_epoch,
    .drain_error
  );

  wsb_issue_data u_data (
    .clk,
    .rst,
    .dbid_valid,
    .dbid_entry,
    .dbid_dbid,
    .dbid_index,
    .dread_valid,
    .dread_ready,
    .dread_index,
    .dread_entry(read_entry),
    .ddata_valid,
    .ddata_entry(ddata_entry[TXN_BITS-1:0]),
    .ddata_beat,
    .ddata_data,
    .ddata_be,
    .dat_valid,
    .dat_flit,
    .dat_entry,
    .dat_last,
    .dat_pop,
    .empty(data_empty)
  );

  assign dread_entry = 7'(read_entry);

  wsb_chi_port u_chi_port (
    .clk,
    .rst,
    .link_enable,
    .quiet(quiet),
    .req_valid,
    .req_entry,
    .req_line,
    .req_full,
    .req_allow_retry,
    .req_pcrd_type,
    .req_room,
    .dat_valid,
    .dat_flit,
    .dat_entry,
    .dat_last,
    .dat_hold,
    .dat_pop,
    .sent_valid,
    .sent_entry,
    .rsp_valid,
    .rsp_opcode,
    .rsp_txn,
    .rsp_dbid,
    .rsp_error,
    .rsp_pcrd_type,
    .empty(port_empty),
    .chi_txreq_flitv,
    .chi_txreq_flit,
    .chi_txreq_lcrdv,
    .chi_txdat_flitv,
    .chi_txdat_flit,
    .chi_txdat_lcrdv,
    .chi_rxrsp_flitv,
    .chi_rxrsp_flit,
    .chi_rxrsp_lcrdv,
    .chi_txlinkactivereq,
    .chi_txlinkactiveack,
    .chi_rxlinkactivereq,
    .chi_rxlinkactiveack
  );

  // the empty flags lag an allocation by up to three cycles
  logic [2:0] alloc_recent;

  assign quiet = idle && !alloc_valid && alloc_recent == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_recent <= '0;
    end else begin
      alloc_recent <= {alloc_recent[1:0], alloc_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= tracker_empty && data_empty && port_empty && !dbid_valid;
    end
  end

  // The checks below start once reset has acted: from a random start the
  // state before the first reset means nothing. The flag has no function
  // and synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      a_beat_entry: assert (!ddata_valid || ddata_entry < 7'(TRACKER_ENTRIES));
    end
  end

endmodule
