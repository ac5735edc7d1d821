module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  // one storage cell stuck at 1
  localparam logic [7:0] STUCK_ADDR = 8'h5a;
  localparam logic [31:0] STUCK_BIT = 32'h0000_2000;

  logic [31:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (addr_in == STUCK_ADDR) ? (mem[addr_in] | STUCK_BIT) : mem[addr_in];
    end
  end

endmodule
