module wsb_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic core_clk,
  input  logic core_rst,
  output logic mbist_rst,
  output logic mbist_start,
  input  logic [4:0] mbist_done,
  input  logic [38:0] mbist_fail
);

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_RESET = 4'ha;

  localparam logic [31:0] IDCODE_VALUE = 32'h0575_b001;

  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [41:0] dr_shift;
  logic [41:0] dr_shifted;
  logic select_idcode;
  logic select_start;
  logic select_status;
  logic select_reset;

  logic tap_reset;
  logic start_request;
  logic reset_request;
  logic done_tck;
  logic refused_tck;
  logic running_tck;

  logic tap_reset_core;
  logic start_request_core;
  logic reset_request_core;
  logic start_request_seen;
  logic reset_request_seen;
  logic start_edge;
  logic engine_reset;
  logic mbist_refused;
  logic mbist_all_done;
  logic mbist_running;

  wsb_tap_fsm u_fsm (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .test_logic_reset(test_logic_reset),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir)
  );

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      if (capture_ir) begin
        ir_shift <= 4'b0001;
      end else if (shift_ir) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (test_logic_reset) begin
        ir <= IR_IDCODE;
      end else if (update_ir) begin
        ir <= ir_shift;
      end
    end
  end

  // every other code selects bypass
  assign select_idcode = (ir == IR_IDCODE);
  assign select_start = (ir == IR_MBIST_START);
  assign select_status = (ir == IR_MBIST_STATUS);
  assign select_reset = (ir == IR_MBIST_RESET);

  // one shift register serves every instruction. Shift-DR enters tdi at the
  // selected length, and bit 0 always goes to tdo.
  always_comb begin
    dr_shifted = {tdi, dr_shift[41:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end
    if (!select_idcode && !select_status) begin
      dr_shifted[0] = tdi;
    end
  end

  // the fail bits come straight from the core domain. They are taken only once
  // done has passed the synchronizer, after which they no longer change.
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      if (select_idcode) begin
        dr_shift <= {10'h0, IDCODE_VALUE};
      end else if (select_status) begin
        dr_shift <= {running_tck, done_tck ? mbist_fail : 39'h0, refused_tck, done_tck};
      end else begin
        dr_shift <= 42'h0;
      end
    end else if (shift_dr) begin
      dr_shift <= dr_shifted;
    end
  end

  // requests, one tck cycle long
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_reset <= 1'b1;
      start_request <= 1'b0;
      reset_request <= 1'b0;
    end else begin
      tap_reset <= test_logic_reset;
      start_request <= update_dr && select_start && dr_shift[0];
      reset_request <= update_dr && select_reset && dr_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // requests into core_clk
  wsb_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b100)
  ) u_request_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d({tap_reset, start_request, reset_request}),
    .q({tap_reset_core, start_request_core, reset_request_core})
  );

  always_ff @(posedge core_clk) begin
    if (tap_reset_core) begin
      start_request_seen <= 1'b0;
      reset_request_seen <= 1'b0;
    end else begin
      start_request_seen <= start_request_core;
      reset_request_seen <= reset_request_core;
    end
  end

  assign start_edge = start_request_core && !start_request_seen;
  assign engine_reset = tap_reset_core || (reset_request_core && !reset_request_seen);

  // engine control, a start outside the core reset is refused
  always_ff @(posedge core_clk) begin
    mbist_rst <= engine_reset;
    if (engine_reset) begin
      mbist_start <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      if (start_edge && core_rst) begin
        mbist_start <= 1'b1;
      end
      if (start_edge && !core_rst) begin
        mbist_refused <= 1'b1;
      end
    end
  end

  // the engines clear done one cycle after mbist_rst
  always_ff @(posedge core_clk) begin
    if (engine_reset || mbist_rst) begin
      mbist_all_done <= 1'b0;
      mbist_running <= 1'b0;
    end else begin
      mbist_all_done <= &mbist_done;
      mbist_running <= mbist_start && !(&mbist_done);
    end
  end

  // status back into tck
  wsb_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b000)
  ) u_status_sync (
    .clk(tck),
    .rst(tap_reset),
    .d({mbist_running, mbist_refused, mbist_all_done}),
    .q({running_tck, refused_tck, done_tck})
  );

endmodule
