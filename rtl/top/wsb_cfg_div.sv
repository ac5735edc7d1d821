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

  assign cfg_clk = core_clk;
  assign cfg_rst = !cfg_rst_n || test_mode || scan_en;
  assign phase = 1'b1;
  assign cfg_in_reset = !cfg_rst_n;

endmodule
