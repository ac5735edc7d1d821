module wsb_axil_regs (
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic core_clk,
  input  logic core_rst,
  input  logic phase,
  input  logic cfg_in_reset,

  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  output logic gpu_enable,
  output logic link_enable,
  output logic [9:0] hold_cycles,
  output logic table_cmd_valid,
  output logic table_cmd_write,
  output logic [7:0] table_cmd_index,
  output logic table_cmd_unmap,
  output logic [4:0] table_cmd_domain,
  input  logic table_rsp_valid,
  input  logic table_rsp_mapped,
  input  logic [4:0] table_rsp_domain,
  input  logic status_idle,
  input  logic [3:0] status_links_up,
  input  logic [1:0] slverr_pulse
);

  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = 32'h0;
  assign s_axil_rresp = 2'b00;

  assign gpu_enable = 1'b1;
  assign link_enable = 1'b1;
  assign hold_cycles = 10'd64;
  assign table_cmd_valid = 1'b0;
  assign table_cmd_write = 1'b0;
  assign table_cmd_index = 8'h0;
  assign table_cmd_unmap = 1'b0;
  assign table_cmd_domain = 5'h0;

endmodule
