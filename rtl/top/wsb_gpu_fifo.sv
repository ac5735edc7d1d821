module wsb_gpu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit LATE_POP = 1'b0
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

  if (LATE_POP) begin : g_late_pop
    // the entries stay in place and only a push writes one. The head is a
    // copy that reloads every cycle from the entry the read index will show,
    // so a pop that arrives late (a bus ready) enables no register or clock
    // gate and the head still comes straight from flops.
    localparam int INDEX_BITS = $clog2(DEPTH);

    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] read_next;
    logic [INDEX_BITS-1:0] write_index;
    logic [WIDTH-1:0] head_copy;

    always_comb begin
      read_next = read_index;
      if (do_pop) begin
        read_next = (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_index <= '0;
        write_index <= '0;
      end else begin
        read_index <= read_next;
        if (push) begin
          write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_index == INDEX_BITS'(i))) begin
          entry[i] <= push_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push && (write_index == read_next)) begin
        head_copy <= push_data;
      end else begin
        head_copy <= entry[read_next];
      end
    end

    assign head = head_copy;
  end else begin : g_shift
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

    assign head = entry[0];
  end

endmodule
