module wsb_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // the tester drives the reset directly in test mode
  assign rst_n_out = test_mode ? rst_pin_n : stage2;

endmodule
