module wsb_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n_out,
  output logic sampled_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // for second stages of its own beside distant loads
  assign sampled_n = stage1;

  // the tester drives the reset directly in test mode
  assign rst_n_out = test_mode ? rst_pin_n : stage2;

endmodule
