module wsb_stream_map (
  input  logic clk,
  input  logic rst,

  input  logic [1:0] lookup_valid,
  input  logic [1:0][7:0] lookup_stream,
  output logic [1:0] lookup_grant,
  output logic result_mapped,
  output logic [4:0] result_domain,

  input  logic table_cmd_valid,
  input  logic table_cmd_write,
  input  logic [7:0] table_cmd_index,
  input  logic table_cmd_unmap,
  input  logic [4:0] table_cmd_domain,
  output logic table_rsp_valid,
  output logic table_rsp_mapped,
  output logic [4:0] table_rsp_domain,

  input  logic bist_en,
  input  wsb_pkg::bist_cmd_t bist,
  output logic bist_fail
);

  logic [255:0] mapped;
  logic command_pending;
  logic command_write;
  logic [7:0] command_index;
  logic command_unmap;
  logic [4:0] command_domain;
  logic command_read;
  logic write_done;
  logic write_mapped;
  logic [4:0] write_domain;
  logic last_grant;
  logic [7:0] read_addr;
  logic read_mapped;

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic unused_rdata;

  // table command captured as a whole word
  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= table_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_cmd_valid) begin
      command_write <= table_cmd_write;
      command_index <= table_cmd_index;
      command_unmap <= table_cmd_unmap;
      command_domain <= table_cmd_domain;
    end
  end

  // port arbitration, the table command goes first
  always_comb begin
    lookup_grant = 2'b00;
    if (!command_pending) begin
      if (lookup_valid[0] && (!lookup_valid[1] || last_grant)) begin
        lookup_grant = 2'b01;
      end else if (lookup_valid[1]) begin
        lookup_grant = 2'b10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 1'b0;
    end else if (lookup_grant[0]) begin
      last_grant <= 1'b0;
    end else if (lookup_grant[1]) begin
      last_grant <= 1'b1;
    end
  end

  // sram port
  always_comb begin
    ram_ce = command_pending || (|lookup_grant);
    ram_we = command_pending && command_write && !command_unmap;
    ram_wdata = {27'd0, command_domain};
    if (command_pending) begin
      ram_addr = command_index;
    end else if (lookup_grant[1]) begin
      ram_addr = lookup_stream[1];
    end else begin
      ram_addr = lookup_stream[0];
    end
  end

  wsb_sram #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_table (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_en(bist_en),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  assign unused_rdata = ^ram_rdata[31:5];

  // valid bits, cleared by the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      mapped <= '0;
    end else if (command_pending && command_write) begin
      mapped[command_index] <= !command_unmap;
    end
  end

  // the valid bit is read in the result cycle, beside the sram data
  always_ff @(posedge clk) begin
    read_addr <= ram_addr;
  end

  assign read_mapped = mapped[read_addr];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_read <= 1'b0;
      write_done <= 1'b0;
    end else begin
      command_read <= command_pending && !command_write;
      write_done <= command_pending && command_write;
    end
  end

  always_ff @(posedge clk) begin
    write_mapped <= !command_unmap;
    write_domain <= command_unmap ? 5'd0 : command_domain;
  end

  // lookup result, the cycle after the grant
  assign result_mapped = read_mapped;
  assign result_domain = ram_rdata[4:0];

  // table response
  assign table_rsp_valid = command_read || write_done;
  assign table_rsp_mapped = write_done ? write_mapped : read_mapped;
  assign table_rsp_domain = write_done ? write_domain : (read_mapped ? ram_rdata[4:0] : 5'd0);

endmodule
