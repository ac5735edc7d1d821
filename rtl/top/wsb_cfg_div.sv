module wsb_cfg_div (
  input  logic core_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_rst,
  output logic phase,
  output logic cfg_in_reset
);

  logic cfg_rst_sync_n;
  logic cfg_rst_sync;
  logic toggle;
  logic [2:0] stretch;

  // pin reset into core_clk
  wsb_reset_sync u_rst_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_pin_n(cfg_rst_n),
    .rst_n_out(cfg_rst_sync_n),
    .sampled_n()
  );

  assign cfg_rst_sync = !cfg_rst_sync_n;

  // the toggle is held at 1 during the cfg reset, so cfg_clk runs at core rate
  // while every cfg flop is in reset. The core reset never touches it.
  always_ff @(posedge core_clk) begin
    if (cfg_rst_sync) begin
      toggle <= 1'b1;
    end else begin
      toggle <= !toggle;
    end
  end

  // same value as the toggle, kept apart from the gate enable
  always_ff @(posedge core_clk) begin
    if (cfg_rst_sync) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  // the gate is forced open in shift mode, so cfg flops shift at the
  // scan clock rate together with the rest of the chain.
  wsb_clock_gate u_gate (
    .clk_in(core_clk),
    .enable(toggle),
    .test_enable(scan_en),
    .clk_out(cfg_clk)
  );

  // cfg reset stretch
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_sync) begin
      stretch <= 3'b000;
    end else begin
      stretch <= {stretch[1:0], 1'b1};
    end
  end

  assign cfg_rst = !stretch[2];

  // cfg reset seen from core_clk
  always_ff @(posedge core_clk) begin
    if (cfg_rst_sync) begin
      cfg_in_reset <= 1'b1;
    end else begin
      cfg_in_reset <= !stretch[2];
    end
  end

endmodule
