module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] IDCODE = 32'h0575_b001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_RESET = 4'ha;
  localparam logic [3:0] IR_BYPASS = 4'hf;
  localparam int MACROS = 39;
  localparam int STATUS_BITS = 42;
  localparam int POLL_LIMIT = 20;
  localparam int REFUSED_WAIT_TCK = 200;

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

  logic [MACROS-1:0] expect_fail;
  int passed;
  int failed;

  wsb_top dut (.*);

  verify_tap tap (
    .tck(tck),
    .tdo(tdo),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n)
  );

  // clocks
  initial begin
    core_clk = 1'b1;
    forever begin
      #417ps;
      core_clk = !core_clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #10ns;
      tck = !tck;
    end
  end

  // idle inputs at their reset values
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap.hold_reset();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {gpu0_awvalid, gpu0_awid, gpu0_awaddr, gpu0_awlen, gpu0_awsize, gpu0_awburst, gpu0_awstream, gpu0_awfence} = '0;
    {gpu0_wvalid, gpu0_wdata, gpu0_wstrb, gpu0_wlast} = '0;
    gpu0_bready = 1'b1;
    {gpu1_awvalid, gpu1_awid, gpu1_awaddr, gpu1_awlen, gpu1_awsize, gpu1_awburst, gpu1_awstream, gpu1_awfence} = '0;
    {gpu1_wvalid, gpu1_wdata, gpu1_wstrb, gpu1_wlast} = '0;
    gpu1_bready = 1'b1;
    {chi0_txreq_lcrdv, chi0_txdat_lcrdv, chi0_rxrsp_flitv, chi0_rxrsp_flit, chi0_txlinkactiveack, chi0_rxlinkactivereq} = '0;
    {chi1_txreq_lcrdv, chi1_txdat_lcrdv, chi1_rxrsp_flitv, chi1_rxrsp_flit, chi1_txlinkactiveack, chi1_rxlinkactivereq} = '0;
    {chi2_txreq_lcrdv, chi2_txdat_lcrdv, chi2_rxrsp_flitv, chi2_rxrsp_flit, chi2_txlinkactiveack, chi2_rxlinkactivereq} = '0;
    {chi3_txreq_lcrdv, chi3_txdat_lcrdv, chi3_rxrsp_flitv, chi3_rxrsp_flit, chi3_txlinkactiveack, chi3_rxlinkactivereq} = '0;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_arvalid, s_axil_araddr} = '0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  end

  initial begin
    logic [63:0] status;
    bit running_seen;
    expect_fail = '0;
    if ($value$plusargs("expect_fail=%h", expect_fail)) begin
      $display("expecting failures in macros %h", expect_fail);
    end

    // the core stays in reset for the whole memory test
    repeat (16) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    tap.release_reset();

    check_identity();
    check_bypass();

    // reset, start, poll
    write_bit(IR_MBIST_RESET);
    read_status(status);
    check("status before start", status[1:0] === 2'b00 && status[41] === 1'b0, status);
    write_bit(IR_MBIST_START);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_status(status);
      if (status[41] === 1'b1) begin
        running_seen = 1'b1;
      end
      if (status[0] === 1'b1) begin
        $display("done after %0d status reads, at %0d ns", poll + 1, $time);
        break;
      end
    end
    check("running before done", running_seen, status);
    check("done", status[0] === 1'b1, status);
    check("not refused in core reset", status[1] === 1'b0, status);
    check("not running when done", status[41] === 1'b0, status);
    report_macros(status[40:2]);

    // a start out of core reset is refused and runs nothing
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tap.idle(4);
    write_bit(IR_MBIST_RESET);
    read_status(status);
    check("status cleared by reset", status[41:0] === 42'h0, status);
    write_bit(IR_MBIST_START);
    tap.idle(REFUSED_WAIT_TCK);
    read_status(status);
    check("start refused out of core reset", status[1] === 1'b1, status);
    check("no engine ran after refusal", status[0] === 1'b0 && status[41] === 1'b0, status);

    $display("mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("mbist failed");
    end
    $finish;
  end

  // ir capture, idcode after reset and by instruction
  task automatic check_identity();
    logic [3:0] captured;
    logic [63:0] data_out;
    tap.dr(32, 64'h0, data_out);
    check("idcode after tap reset", data_out[31:0] === IDCODE, data_out);
    tap.ir(IR_IDCODE, captured);
    check("ir capture 01", captured[1:0] === 2'b01, 64'(captured));
    tap.dr(32, 64'h0, data_out);
    check("idcode instruction", data_out[31:0] === IDCODE, data_out);
  endtask

  // one register bit between tdi and tdo, captured as 0
  task automatic check_bypass();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [63:0] pattern;
    pattern = 64'h0000_c3a5_96e1_5a0f;
    tap.ir(IR_BYPASS, captured);
    tap.dr(49, pattern, data_out);
    check("bypass", data_out[48:0] === {pattern[47:0], 1'b0}, data_out);
  endtask

  task automatic write_bit(logic [3:0] instruction);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap.ir(instruction, captured);
    tap.dr(1, 64'h1, data_out);
  endtask

  task automatic read_status(output logic [63:0] status);
    logic [3:0] captured;
    tap.ir(IR_MBIST_STATUS, captured);
    tap.dr(STATUS_BITS, 64'h0, status);
  endtask

  task automatic check(string name, bit condition, logic [63:0] value);
    if (condition) begin
      passed++;
    end else begin
      $display("FAIL %s (read %h)", name, value);
      failed++;
    end
  endtask

  function automatic string macro_name(int index);
    int macro;
    if (index == 36) begin
      return "top stream table";
    end else if (index >= 37) begin
      return $sformatf("top response queue %0d", index - 37);
    end
    macro = index % 9;
    if (macro < 4) begin
      return $sformatf("slice %0d tag way %0d", index / 9, macro);
    end else if (macro < 8) begin
      return $sformatf("slice %0d data bank %0d", index / 9, macro - 4);
    end
    return $sformatf("slice %0d byte valid", index / 9);
  endfunction

  task automatic report_macros(logic [MACROS-1:0] fail);
    for (int k = 0; k < MACROS; k++) begin
      $display("  macro %0d %s: %s", k, macro_name(k), fail[k] === 1'b0 ? "pass" : fail[k] === 1'b1 ? "FAIL" : "unknown");
      check($sformatf("macro %0d %s as expected", k, macro_name(k)), fail[k] === expect_fail[k], 64'(fail));
    end
  endtask

endmodule
