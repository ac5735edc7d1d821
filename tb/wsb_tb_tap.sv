module wsb_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  function automatic void setup();
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  endfunction

  task automatic step(bit mode);
    @(negedge tck);
    tms = mode;
  endtask

  task automatic reset();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // from run-test/idle through one shift state and back
  task automatic shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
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
      tms = k == length - 1;
      @(posedge tck);
      data_out[k] = tdo;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // the same scan through the pause state, once after bit pause_at - 1 and
  // once more on the way to update
  task automatic shift_paused(bit instruction, int length, int pause_at, logic [63:0] data_in,
                              output logic [63:0] data_out);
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
      tms = k == pause_at - 1 || k == length - 1;
      @(posedge tck);
      data_out[k] = tdo;
      if (k == pause_at - 1 && k != length - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  // capture, then straight to update without shifting
  task automatic skip(bit instruction);
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule
