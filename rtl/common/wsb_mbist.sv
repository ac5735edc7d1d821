module wsb_mbist (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic busy,
  output logic done,
  output wsb_pkg::bist_cmd_t bist
);

  import wsb_pkg::*;

  // march c- elements
  localparam logic [2:0] ELEM_W0 = 3'd0;
  localparam logic [2:0] ELEM_R0W1_UP = 3'd1;
  localparam logic [2:0] ELEM_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEM_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEM_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEM_R0 = 3'd5;

  logic [2:0] element;
  logic [BIST_ADDR_BITS-1:0] addr;
  logic write_phase;
  logic start_seen;
  logic last_addr;
  logic descending;
  logic read_value;
  logic two_ops;

  assign descending = (element == ELEM_R0W1_DOWN) || (element == ELEM_R1W0_DOWN);
  assign read_value = (element == ELEM_R1W0_UP) || (element == ELEM_R1W0_DOWN);
  assign two_ops = (element != ELEM_W0) && (element != ELEM_R0);
  assign last_addr = descending ? (addr == '0) : (addr == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      start_seen <= 1'b0;
      element <= ELEM_W0;
      addr <= '0;
      write_phase <= 1'b0;
    end else begin
      start_seen <= start;
      if (!busy) begin
        if (start && !start_seen && !done) begin
          busy <= 1'b1;
          element <= ELEM_W0;
          addr <= '0;
          write_phase <= 1'b0;
        end
      end else if (two_ops && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (last_addr) begin
          if (element == ELEM_R0) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            element <= element + 3'd1;
            addr <= (element == ELEM_R1W0_UP || element == ELEM_R0W1_DOWN) ? '1 : '0;
          end
        end else if (descending) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end
  end

  // command to every wrapper of this level
  always_comb begin
    bist.clear = rst;
    bist.ce = busy;
    bist.addr = addr;
    if (element == ELEM_W0) begin
      bist.we = 1'b1;
      bist.data = 1'b0;
    end else if (element == ELEM_R0) begin
      bist.we = 1'b0;
      bist.data = 1'b0;
    end else begin
      bist.we = write_phase;
      bist.data = write_phase ? !read_value : read_value;
    end
  end

endmodule
