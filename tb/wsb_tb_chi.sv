module wsb_tb_chi #(
  parameter int SLICE = 0
) (
  input  logic txreq_flitv,
  input  logic [62:0] txreq_flit,
  output logic txreq_lcrdv,
  input  logic txdat_flitv,
  input  logic [301:0] txdat_flit,
  output logic txdat_lcrdv,
  output logic rxrsp_flitv,
  output logic [26:0] rxrsp_flit,
  input  logic rxrsp_lcrdv,
  input  logic txlinkactivereq,
  output logic txlinkactiveack,
  output logic rxlinkactivereq,
  input  logic rxlinkactiveack
);

  import wsb_pkg::*;
  import wsb_tb_pkg::*;

  localparam int LINK_STOP = 0;
  localparam int LINK_ACTIVATE = 1;
  localparam int LINK_RUN = 2;
  localparam int LINK_DEACTIVATE = 3;
  localparam int HELD = 32'h4000_0000;

  typedef struct packed {
    logic [31:0] due;
    logic [4:0] opcode;
    logic [7:0] txn;
    logic [3:0] pcrd;
  } response_t;

  // link state
  int tx_state;
  int tx_wait;
  bit tx_ack_seen;
  int req_credits;
  int dat_credits;
  int rx_state;
  int rsp_credits;

  // open transactions by TxnID
  bit t_open [128];
  bit t_retry [128];
  logic [3:0] t_pcrd [128];
  logic [33:0] t_line [128];
  int t_request [128];
  bit t_full [128];
  int t_dbid [128];
  int t_dbid_sent [128];
  bit t_comp_sent [128];
  int t_comp_at [128];
  int t_beats [128];
  logic [63:0] t_enables [128];
  logic [511:0] t_data [128];
  logic [1:0] t_err [128];
  int dbid_txn [256];
  int pcrd_available [16];
  response_t responses [$];

  // statistics
  int requests;
  int retries;
  int open_count;
  int t_freed [128];
  longint turnaround_sum;
  int turnaround_count;

  function automatic void clear();
    tx_state = LINK_STOP;
    tx_wait = 0;
    tx_ack_seen = 1'b0;
    req_credits = 0;
    dat_credits = 0;
    rx_state = LINK_STOP;
    rsp_credits = 0;
    for (int t = 0; t < 128; t++) begin
      t_open[t] = 1'b0;
      t_retry[t] = 1'b0;
      t_freed[t] = NONE;
    end
    for (int d = 0; d < 256; d++) begin
      dbid_txn[d] = NONE;
    end
    for (int p = 0; p < 16; p++) begin
      pcrd_available[p] = 0;
    end
    responses.delete();
    open_count = 0;
    requests = 0;
    retries = 0;
    turnaround_sum = 0;
    turnaround_count = 0;
    txreq_lcrdv = 1'b0;
    txdat_lcrdv = 1'b0;
    rxrsp_flitv = 1'b0;
    rxrsp_flit = '0;
    txlinkactiveack = 1'b0;
    rxlinkactivereq = 1'b0;
  endfunction

  function automatic bit link_up();
    return tx_state == LINK_RUN && rx_state == LINK_RUN;
  endfunction

  function automatic bit link_down();
    return tx_state == LINK_STOP && rx_state == LINK_STOP;
  endfunction

  function automatic bit idle();
    return open_count == 0 && responses.size() == 0;
  endfunction

  function automatic bit retry_pending();
    bit pending;
    pending = 1'b0;
    for (int t = 0; t < 128; t++) begin
      pending = pending | t_retry[t];
    end
    return pending;
  endfunction

  function automatic void schedule(int due, logic [4:0] opcode, int txn, logic [3:0] pcrd);
    response_t entry;
    if (chi_hold || (chi_hold_comp && opcode == RSP_COMP)) begin
      due = HELD + due - cycle;
    end
    entry.due = 32'(due);
    entry.opcode = opcode;
    entry.txn = 8'(txn);
    entry.pcrd = pcrd;
    responses.push_back(entry);
  endfunction

  function automatic void plan(int txn, bit allow_retry);
    int mode;
    int dbid_delay;
    int comp_delay;
    int retry_delay;
    logic [3:0] pcrd;
    if (allow_retry && chi_retry_armed && t_line[txn] == chi_retry_line) begin
      chi_retry_armed = 1'b0;
      pcrd = 4'($urandom % 4);
      if (chi_retry_grant_first) begin
        schedule(cycle + 2, RSP_PCRD_GRANT, 0, pcrd);
        schedule(cycle + 12, RSP_RETRY_ACK, txn, pcrd);
      end else begin
        schedule(cycle + 4, RSP_RETRY_ACK, txn, pcrd);
        schedule(cycle + 30, RSP_PCRD_GRANT, 0, pcrd);
      end
      return;
    end
    if (allow_retry && ($urandom % 100) < chi_retry_pct) begin
      pcrd = chi_retry_typed ? 4'(1 + $urandom % 3) : 4'($urandom % 4);
      retry_delay = 4 + $urandom % 12;
      schedule(cycle + retry_delay, RSP_RETRY_ACK, txn, pcrd);
      if (chi_grant_first == 1 || (chi_grant_first == 2 && $urandom % 2 == 1)) begin
        schedule(cycle + 1 + $urandom % 3, RSP_PCRD_GRANT, 0, pcrd);
      end else begin
        schedule(cycle + retry_delay + 1 + $urandom % 10, RSP_PCRD_GRANT, 0, pcrd);
      end
      return;
    end
    mode = chi_mode == 3 ? int'($urandom % 3) : chi_mode;
    dbid_delay = chi_dbid_delay;
    comp_delay = chi_comp_delay;
    if (chi_random_delay) begin
      dbid_delay = 2 + $urandom % 24;
      comp_delay = 2 + $urandom % 64;
    end
    case (mode)
      0: begin
        schedule(cycle + dbid_delay, RSP_DBID_RESP, txn, 4'h0);
        schedule(cycle + (comp_delay > dbid_delay ? comp_delay : dbid_delay + 1), RSP_COMP, txn, 4'h0);
      end
      1: begin
        schedule(cycle + dbid_delay, RSP_COMP, txn, 4'h0);
        if (chi_dbid_after_comp != 0) begin
          schedule(cycle + dbid_delay + chi_dbid_after_comp, RSP_DBID_RESP, txn, 4'h0);
        end else begin
          schedule(cycle + dbid_delay + 1 + $urandom % 12, RSP_DBID_RESP, txn, 4'h0);
        end
      end
      default: begin
        schedule(cycle + dbid_delay, RSP_COMP_DBID_RESP, txn, 4'h0);
      end
    endcase
  endfunction

  function automatic void take_request(logic [62:0] flit);
    int txn;
    logic [6:0] opcode;
    logic [39:0] addr;
    logic [33:0] line;
    bit allow_retry;
    logic [3:0] pcrd;
    txn = int'(flit[7:0]);
    opcode = flit[14:8];
    addr = flit[54:15];
    line = addr[39:6];
    allow_retry = flit[58];
    pcrd = flit[62:59];
    if (opcode == REQ_LCRD_RETURN) begin
      return;
    end
    if (opcode != REQ_WRITE_UNIQUE_PTL && opcode != REQ_WRITE_UNIQUE_FULL) begin
      fail($sformatf("slice %0d sent request opcode %h", SLICE, opcode));
      return;
    end
    if (txn >= TRACKER_ENTRIES) begin
      fail($sformatf("slice %0d used TxnID %0d", SLICE, txn));
      return;
    end
    if (t_open[txn]) begin
      fail($sformatf("slice %0d reused TxnID %0d while it was open", SLICE, txn));
      return;
    end
    if (flit[57:55] != 3'd6) begin
      fail($sformatf("slice %0d request size %0d", SLICE, flit[57:55]));
    end
    if (slice_of(line) != SLICE) begin
      fail($sformatf("slice %0d sent line %h of slice %0d", SLICE, line, slice_of(line)));
    end
    for (int t = 0; t < 128; t++) begin
      if (t != txn && (t_open[t] || t_retry[t]) && t_line[t] == line) begin
        fail($sformatf("slice %0d sent line %h again while TxnID %0d of it was open", SLICE, line, t));
      end
    end
    if (!allow_retry) begin
      if (!t_retry[txn]) begin
        fail($sformatf("slice %0d sent TxnID %0d with AllowRetry 0 but no RetryAck", SLICE, txn));
      end else if (pcrd != t_pcrd[txn]) begin
        fail($sformatf("slice %0d resent TxnID %0d with PCrdType %0d, retried with %0d", SLICE, txn, pcrd, t_pcrd[txn]));
      end else if (pcrd_available[pcrd] == 0) begin
        fail($sformatf("slice %0d resent TxnID %0d before a PCrdGrant of type %0d", SLICE, txn, pcrd));
      end else begin
        pcrd_available[pcrd]--;
      end
      if (t_line[txn] != line) begin
        fail($sformatf("slice %0d resent TxnID %0d to another line", SLICE, txn));
      end
    end else if (t_retry[txn]) begin
      fail($sformatf("slice %0d resent TxnID %0d with AllowRetry 1", SLICE, txn));
    end else if (pcrd != 4'h0) begin
      fail($sformatf("slice %0d sent TxnID %0d first with PCrdType %0d", SLICE, txn, pcrd));
    end
    note($sformatf("slice %0d request txn %0d line %h opcode %h allow_retry %0d", SLICE, txn, line, opcode,
                   allow_retry));
    if (allow_retry && t_freed[txn] != NONE) begin
      turnaround_sum += cycle - t_freed[txn];
      turnaround_count++;
    end
    if (allow_retry) begin
      request_log.push_back(line);
    end
    requests++;
    open_count++;
    t_open[txn] = 1'b1;
    t_retry[txn] = 1'b0;
    t_line[txn] = line;
    t_request[txn] = cycle;
    t_full[txn] = opcode == REQ_WRITE_UNIQUE_FULL;
    t_dbid[txn] = NONE;
    t_dbid_sent[txn] = NONE;
    t_comp_sent[txn] = 1'b0;
    t_beats[txn] = 0;
    t_enables[txn] = '0;
    t_data[txn] = '0;
    t_err[txn] = 2'b00;
    if (chi_err_armed && chi_err_line == line) begin
      chi_err_armed = 1'b0;
      t_err[txn] = 2'b10;
    end else if (chi_err_lines.exists(line)) begin
      chi_err_lines.delete(line);
      t_err[txn] = 2'b10;
    end
    plan(txn, allow_retry);
  endfunction

  function automatic void finish(int txn);
    if (t_open[txn] && t_comp_sent[txn] && t_beats[txn] == 2) begin
      chi_complete(SLICE, t_line[txn], t_enables[txn], t_data[txn], t_full[txn], t_request[txn],
                   t_comp_at[txn], cycle, t_err[txn] != 2'b00);
      if (watch_on && t_line[txn] == watch_line) begin
        watch_enables.push_back(t_enables[txn]);
        watch_request.push_back(t_request[txn]);
      end
      if (sent_log_on) begin
        sent_log_line.push_back(t_line[txn]);
        sent_log_enables.push_back(t_enables[txn]);
      end
      dbid_txn[t_dbid[txn]] = NONE;
      t_open[txn] = 1'b0;
      t_freed[txn] = cycle;
      open_count--;
    end
  endfunction

  function automatic void take_data(logic [301:0] flit);
    int dbid;
    int txn;
    logic [3:0] opcode;
    logic [1:0] data_id;
    opcode = flit[11:8];
    if (opcode == DAT_LCRD_RETURN) begin
      return;
    end
    if (opcode != DAT_NON_COPY_BACK_WR_DATA) begin
      fail($sformatf("slice %0d sent data opcode %h", SLICE, opcode));
      return;
    end
    dbid = int'(flit[7:0]);
    txn = dbid_txn[dbid];
    if (txn == NONE || t_dbid_sent[txn] == NONE || t_dbid_sent[txn] >= cycle) begin
      fail($sformatf("slice %0d sent data for DBID %0d before it was given", SLICE, dbid));
      return;
    end
    data_id = flit[13:12];
    if (t_beats[txn] >= 2 || data_id != 2'(2 * t_beats[txn])) begin
      fail($sformatf("slice %0d sent DataID %0d as beat %0d of TxnID %0d", SLICE, data_id, t_beats[txn], txn));
      return;
    end
    note($sformatf("slice %0d data txn %0d beat %0d enables %h", SLICE, txn, t_beats[txn], flit[45:14]));
    t_enables[txn][32 * t_beats[txn] +: 32] = flit[45:14];
    t_data[txn][256 * t_beats[txn] +: 256] = flit[301:46];
    t_beats[txn]++;
    finish(txn);
  endfunction

  function automatic int free_dbid();
    int start;
    start = int'($urandom % 256);
    for (int k = 0; k < 256; k++) begin
      if (dbid_txn[(start + k) % 256] == NONE) begin
        return (start + k) % 256;
      end
    end
    fail("interconnect model ran out of DBIDs");
    return 0;
  endfunction

  // TxnID of the latest request for a line, NONE if there was none
  function automatic int txn_of(logic [33:0] line);
    int txn;
    txn = NONE;
    for (int t = 0; t < 128; t++) begin
      if (t_line[t] === line && (txn == NONE || t_request[t] > t_request[txn])) begin
        txn = t;
      end
    end
    return txn;
  endfunction

  // the latest request for a line has had its Comp
  function automatic bit comp_given(logic [33:0] line);
    int txn;
    txn = txn_of(line);
    return txn != NONE && t_comp_sent[txn];
  endfunction

  // held responses keep their spacing and go out from the release on
  function automatic int held(logic [33:0] line);
    int count;
    count = 0;
    foreach (responses[k]) begin
      if (int'(responses[k].due) >= HELD && t_line[responses[k].txn] == line) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void release_line(logic [33:0] line);
    foreach (responses[k]) begin
      if (int'(responses[k].due) >= HELD && t_line[responses[k].txn] == line) begin
        responses[k].due = 32'(cycle + int'(responses[k].due) - HELD);
      end
    end
  endfunction

  function automatic void release_all();
    foreach (responses[k]) begin
      if (int'(responses[k].due) >= HELD) begin
        responses[k].due = 32'(cycle + int'(responses[k].due) - HELD);
      end
    end
  endfunction

  function automatic void send_response();
    int pick;
    int txn;
    int dbid;
    rsp_flit_t flit;
    pick = NONE;
    foreach (responses[k]) begin
      if (int'(responses[k].due) <= cycle && (pick == NONE || responses[k].due < responses[pick].due)) begin
        pick = k;
      end
    end
    if (pick == NONE) begin
      return;
    end
    txn = int'(responses[pick].txn);
    flit = '0;
    flit.opcode = responses[pick].opcode;
    flit.txn_id = responses[pick].txn;
    flit.pcrd_type = responses[pick].pcrd;
    case (responses[pick].opcode)
      RSP_DBID_RESP, RSP_COMP_DBID_RESP: begin
        dbid = free_dbid();
        dbid_txn[dbid] = txn;
        t_dbid[txn] = dbid;
        t_dbid_sent[txn] = cycle;
        flit.dbid = 8'(dbid);
        if (responses[pick].opcode == RSP_COMP_DBID_RESP) begin
          flit.resp_err = t_err[txn];
          t_comp_sent[txn] = 1'b1;
          t_comp_at[txn] = cycle;
        end
      end
      RSP_COMP: begin
        flit.resp_err = t_err[txn];
        t_comp_sent[txn] = 1'b1;
        t_comp_at[txn] = cycle;
      end
      RSP_RETRY_ACK: begin
        t_open[txn] = 1'b0;
        t_retry[txn] = 1'b1;
        t_pcrd[txn] = responses[pick].pcrd;
        open_count--;
        retries++;
        retry_log.push_back(t_line[txn]);
      end
      RSP_PCRD_GRANT: begin
        pcrd_available[responses[pick].pcrd]++;
      end
      default: begin
      end
    endcase
    note($sformatf("slice %0d response %h txn %0d dbid %0d", SLICE, flit.opcode, txn, flit.dbid));
    responses.delete(pick);
    rxrsp_flitv = 1'b1;
    rxrsp_flit = flit;
    rsp_credits--;
    if (flit.opcode == RSP_COMP || flit.opcode == RSP_COMP_DBID_RESP) begin
      finish(txn);
    end
  endfunction

  function automatic void tick();
    bit request;
    bit req_valid;
    bit dat_valid;
    bit credit;
    bit ack;
    bit retry_waiting;

    if (chi_reset) begin
      clear();
      return;
    end

    // sample
    if (dut_ignore) begin
      request = 1'b0;
      req_valid = 1'b0;
      dat_valid = 1'b0;
      credit = 1'b0;
      ack = 1'b0;
    end else begin
      request = txlinkactivereq === 1'b1;
      req_valid = txreq_flitv === 1'b1;
      dat_valid = txdat_flitv === 1'b1;
      credit = rxrsp_lcrdv === 1'b1;
      ack = rxlinkactiveack === 1'b1;
    end

    // flits from the slice
    if (req_valid) begin
      if (req_credits == 0) begin
        fail($sformatf("slice %0d sent a request flit without a link credit", SLICE));
      end else begin
        req_credits--;
        take_request(txreq_flit);
      end
    end
    if (dat_valid) begin
      if (dat_credits == 0) begin
        fail($sformatf("slice %0d sent a data flit without a link credit", SLICE));
      end else begin
        dat_credits--;
        take_data(txdat_flit);
      end
    end

    // transmit link of the slice
    case (tx_state)
      LINK_STOP: begin
        if (request) begin
          tx_wait++;
          if (tx_wait >= 2) begin
            tx_state = LINK_RUN;
            txlinkactiveack = 1'b1;
          end
        end else begin
          tx_wait = 0;
        end
      end
      LINK_RUN: begin
        if (!request) begin
          tx_state = LINK_DEACTIVATE;
        end
      end
      default: begin
        if (request) begin
          fail($sformatf("slice %0d raised txlinkactivereq during deactivation", SLICE));
        end
        if (req_credits == 0 && dat_credits == 0) begin
          tx_state = LINK_STOP;
          txlinkactiveack = 1'b0;
          tx_wait = 0;
        end
      end
    endcase
    txreq_lcrdv = 1'b0;
    txdat_lcrdv = 1'b0;
    if (tx_state == LINK_RUN && tx_ack_seen) begin
      if (req_credits < LINK_CREDITS && ($urandom % 100) < chi_credit_pct && !chi_req_stop) begin
        txreq_lcrdv = 1'b1;
        req_credits++;
      end
      if (dat_credits < LINK_CREDITS && ($urandom % 100) < chi_credit_pct) begin
        txdat_lcrdv = 1'b1;
        dat_credits++;
      end
    end
    tx_ack_seen = tx_state == LINK_RUN;

    // receive link of the slice, driven by this model
    if (credit) begin
      if (rx_state == LINK_STOP) begin
        fail($sformatf("slice %0d gave a response credit with the link stopped", SLICE));
      end else begin
        rsp_credits++;
        if (rsp_credits > LINK_CREDITS) begin
          fail($sformatf("slice %0d gave more than %0d response credits", SLICE, LINK_CREDITS));
        end
      end
    end
    retry_waiting = retry_pending();
    rxrsp_flitv = 1'b0;
    rxrsp_flit = '0;
    case (rx_state)
      LINK_STOP: begin
        if (request) begin
          rx_state = LINK_ACTIVATE;
          rxlinkactivereq = 1'b1;
        end
      end
      LINK_ACTIVATE: begin
        if (ack) begin
          rx_state = LINK_RUN;
        end
      end
      LINK_RUN: begin
        if (!ack) begin
          fail($sformatf("slice %0d dropped rxlinkactiveack while running", SLICE));
        end
        if (rsp_credits > 0) begin
          send_response();
        end
        if (tx_state == LINK_STOP && !request && idle() && !retry_waiting) begin
          rx_state = LINK_DEACTIVATE;
          rxlinkactivereq = 1'b0;
        end
      end
      default: begin
        if (rsp_credits > 0) begin
          rxrsp_flitv = 1'b1;
          rxrsp_flit = {22'h0, RSP_LCRD_RETURN};
          rsp_credits--;
        end else if (!ack) begin
          rx_state = LINK_STOP;
        end
      end
    endcase
  endfunction

  function automatic void final_check();
    if (!idle()) begin
      fail($sformatf("slice %0d left %0d transactions open at the interconnect", SLICE, open_count));
    end
    for (int t = 0; t < 128; t++) begin
      if (t_retry[t]) begin
        fail($sformatf("slice %0d never resent retried TxnID %0d", SLICE, t));
      end
    end
  endfunction

endmodule
