module verify_tap (
  input  logic tck,
  input  logic tdo,
  output logic tms,
  output logic tdi,
  output logic trst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  int shift_cycles;
  int unknown_tdo;

  function automatic void hold_reset();
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  endfunction

  task automatic step(logic mode);
    @(negedge tck);
    tms = mode;
  endtask

  // release trst_n and walk from test-logic-reset to run-test/idle
  task automatic release_reset();
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // run-test/idle, one scan, back to run-test/idle, with tdo sampled on the
  // rising edge half a cycle after the design drives it
  task automatic scan(logic instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int k = 0; k < length; k++) begin
      @(negedge tck);
      tdi = data_in[k];
      tms = (k == length - 1);
      @(posedge tck);
      data_out[k] = tdo;
      shift_cycles++;
      if ($isunknown(tdo)) begin
        unknown_tdo++;
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    scan(1'b1, 4, 64'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0);
  endtask

endmodule
