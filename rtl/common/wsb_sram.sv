module wsb_sram #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic bist_en,
  input  wsb_pkg::bist_cmd_t bist,
  output logic bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic macro_ce;
  logic macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic bist_in_range;
  logic check_pending;
  logic check_expect;
  logic [GROUPS-1:0] group_mismatch;

  // bist mux
  assign bist_in_range = (int'(bist.addr) < DEPTH);
  assign macro_ce = bist_en ? (bist.ce && bist_in_range) : ce;
  assign macro_we = bist_en ? bist.we : we;
  assign macro_addr = bist_en ? bist.addr[ADDR_BITS-1:0] : addr;
  assign macro_wdata = bist_en ? {WIDTH{bist.data}} : wdata;

  // bist compare, one cycle after each read
  always_ff @(posedge clk) begin
    check_pending <= bist_en && bist.ce && !bist.we && bist_in_range;
    check_expect <= bist.data;
  end

  // The read data arrives late from the macro, so each byte's mismatch is
  // registered first and the fail flag takes their OR a cycle later.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_mismatch[group] <= 1'b0;
      for (int bit_index = group * 8; bit_index < (group + 1) * 8 && bit_index < WIDTH; bit_index++) begin
        if (check_pending && (rdata[bit_index] != check_expect)) begin
          group_mismatch[group] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (|group_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // macro
  generate
    if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
      fakeram_32x46 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr),
        .wd_in(macro_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr),
        .wd_in(macro_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr),
        .wd_in(macro_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr),
        .wd_in(macro_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 64 && WIDTH == 28) begin : g_64x28
      fakeram7_64x28 u_macro (
        .clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr),
        .wd_in(macro_wdata), .rd_out(rdata)
      );
    end
  endgenerate

endmodule
