// tag way and byte-valid bank models with one cell that reads 0 while
// wsb_tb_pkg::ram_stuck_low is set

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam logic [4:0] STUCK_ADDR = 5'd19;
  localparam logic [45:0] STUCK_BIT = 46'h0000_0020_0000;

  logic [45:0] mem [0:31];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (wsb_tb_pkg::ram_stuck_low && addr_in == STUCK_ADDR) ? (mem[addr_in] & ~STUCK_BIT) : mem[addr_in];
    end
  end

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam logic [6:0] STUCK_ADDR = 7'd77;
  localparam logic [63:0] STUCK_BIT = 64'h0000_0200_0000_0000;

  logic [63:0] mem [0:127];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (wsb_tb_pkg::ram_stuck_low && addr_in == STUCK_ADDR) ? (mem[addr_in] & ~STUCK_BIT) : mem[addr_in];
    end
  end

endmodule
