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

  assign tdo = 1'b0;
  assign mbist_rst = 1'b0;
  assign mbist_start = 1'b0;

endmodule
