// SRAM models of every kind, each with one cell that reads 0 while
// wsb_tb_pkg::ram_stuck_group names one of its bit groups

module wsb_tb_ram #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46,
  parameter int STUCK_ADDR = 0
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [WIDTH-1:0] mem [0:DEPTH-1];
  logic [WIDTH-1:0] stuck;

  assign stuck = WIDTH'(wsb_tb_pkg::stuck_bits(WIDTH));

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (int'(addr_in) == STUCK_ADDR) ? (mem[addr_in] & ~stuck) : mem[addr_in];
    end
  end

endmodule

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wsb_tb_ram #(.DEPTH(32), .WIDTH(46), .STUCK_ADDR(19)) u_ram (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wsb_tb_ram #(.DEPTH(256), .WIDTH(64), .STUCK_ADDR(201)) u_ram (.*);

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wsb_tb_ram #(.DEPTH(128), .WIDTH(64), .STUCK_ADDR(77)) u_ram (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wsb_tb_ram #(.DEPTH(256), .WIDTH(32), .STUCK_ADDR(150)) u_ram (.*);

endmodule

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wsb_tb_ram #(.DEPTH(64), .WIDTH(28), .STUCK_ADDR(45)) u_ram (.*);

endmodule
