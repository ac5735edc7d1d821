module wsb_gpu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic valid,
  output logic space,
  output logic space_next,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count_next;
  logic do_pop;

  assign do_pop = pop && valid;
  assign head = entry[0];

  always_comb begin
    count_next = count;
    if (push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  assign space_next = (count_next != COUNT_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      valid <= 1'b0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      valid <= (count_next != '0);
      space <= space_next;
    end
  end

  // head stays at entry 0 so the outputs come straight from flops
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (do_pop) begin
        if (push && (COUNT_BITS'(i + 1) == count)) begin
          entry[i] <= push_data;
        end else if (i + 1 < DEPTH) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end else if (push && (COUNT_BITS'(i) == count)) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
