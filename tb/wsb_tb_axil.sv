module wsb_tb_axil (
  output logic awvalid,
  input  logic awready,
  output logic [11:0] awaddr,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [11:0] araddr,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp,
  input  logic phase
);

  import wsb_tb_pkg::*;

  // request from the test sequence
  bit op_busy;
  bit op_start;
  bit op_write;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  bit op_done;
  logic [31:0] op_rdata;
  logic [1:0] op_resp;
  bit op_abort;
  bit quiet_check;
  int ready_late;
  int late_count;
  int b_cycle;

  bit running;
  bit phase_seen;
  bit awready_seen;
  bit wready_seen;
  bit bvalid_seen;
  logic [1:0] bresp_seen;
  bit arready_seen;
  bit rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;

  function automatic void setup();
    op_busy = 1'b0;
    op_start = 1'b0;
    op_done = 1'b0;
    op_abort = 1'b0;
    quiet_check = 1'b0;
    ready_late = 0;
    late_count = 0;
    running = 1'b0;
    phase_seen = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
  endfunction

  function automatic void tick();
    bit any_out;

    if (op_abort) begin
      op_abort = 1'b0;
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      arvalid = 1'b0;
      rready = 1'b0;
      op_start = 1'b0;
      if (running) begin
        running = 1'b0;
        op_resp = 2'b11;
        op_done = 1'b1;
      end
    end

    // the last core edge was a cfg_clk edge
    if (phase_seen) begin
      if (awvalid && awready_seen) begin
        awvalid = 1'b0;
      end
      if (wvalid && wready_seen) begin
        wvalid = 1'b0;
      end
      if (arvalid && arready_seen) begin
        arvalid = 1'b0;
      end
      if (bready && bvalid_seen) begin
        bready = 1'b0;
        running = 1'b0;
        b_cycle = cycle - 1;
        op_resp = bresp_seen;
        note($sformatf("register write %h data %h resp %0d", op_addr, op_wdata, bresp_seen));
        op_done = 1'b1;
      end
      if (rready && rvalid_seen) begin
        rready = 1'b0;
        running = 1'b0;
        op_rdata = rdata_seen;
        op_resp = rresp_seen;
        note($sformatf("register read %h data %h resp %0d", op_addr, rdata_seen, rresp_seen));
        op_done = 1'b1;
      end
      if (running && late_count > 0) begin
        late_count--;
        if (late_count == 0) begin
          bready = op_write;
          rready = !op_write;
        end
      end
      if (op_start && !running) begin
        note($sformatf("register %s %h start", op_write ? "write" : "read", op_addr));
        op_start = 1'b0;
        running = 1'b1;
        late_count = ready_late;
        if (op_write) begin
          awvalid = 1'b1;
          awaddr = op_addr;
          wvalid = 1'b1;
          wdata = op_wdata;
          wstrb = 4'hF;
          bready = ready_late == 0;
        end else begin
          arvalid = 1'b1;
          araddr = op_addr;
          rready = ready_late == 0;
        end
      end
    end

    // sample
    phase_seen = phase === 1'b1;
    awready_seen = awready === 1'b1;
    wready_seen = wready === 1'b1;
    bvalid_seen = bvalid === 1'b1;
    bresp_seen = bresp;
    arready_seen = arready === 1'b1;
    rvalid_seen = rvalid === 1'b1;
    rdata_seen = rdata;
    rresp_seen = rresp;

    // no handshake while the cfg side is in reset
    any_out = awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0;
    if (quiet_check && any_out) begin
      fail("AXI4-Lite ready or valid high during cfg reset");
    end
  endfunction

endmodule
