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

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_HOLD = 10'h003;
  localparam logic [9:0] REG_STREAM_INDEX = 10'h004;
  localparam logic [9:0] REG_STREAM_DATA = 10'h005;
  localparam logic [9:0] REG_ERRORS = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h5753_0001;
  localparam logic [9:0] HOLD_RESET = 10'd64;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ACCEPT,
    S_EXEC,
    S_WAIT,
    S_SETTLE,
    S_RESP
  } state_t;

  // cfg side state
  state_t state;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic is_read;
  logic prefer_read;
  logic [9:0] word_addr;
  logic misaligned;
  logic write_unmap;
  logic [9:0] write_data;
  logic [1:0] write_strb;
  logic cfg_gpu_enable;
  logic cfg_link_enable;
  logic [9:0] cfg_hold;
  logic [7:0] stream_index;
  logic cmd_valid;
  logic cmd_write;
  logic cmd_unmap;
  logic [4:0] cmd_domain;
  logic [7:0] cmd_index;

  // core side state
  logic core_busy;
  logic rsp_pending;
  logic rsp_error;
  logic rsp_mapped;
  logic [4:0] rsp_domain;
  logic [8:0] status_word;
  logic [15:0] error_count;

  logic write_request;
  logic ctrl_write;
  logic table_access;
  logic address_mapped;
  logic [31:0] read_word;
  logic cmd_capture;
  logic cmd_abort;
  logic cmd_refuse;
  logic cmd_done;
  logic [16:0] error_sum;
  logic unused_write_bits;

  // write bits no register holds
  assign unused_write_bits = ^{s_axil_wdata[30:10], s_axil_wstrb[3:2]};

  assign write_request = s_axil_awvalid && s_axil_wvalid;
  assign ctrl_write = !is_read && (word_addr == REG_CTRL) && !misaligned;
  assign table_access = (word_addr == REG_STREAM_DATA) && !misaligned;
  assign address_mapped = (word_addr <= REG_ERRORS) && !misaligned;

  // read mux
  always_comb begin
    case (word_addr)
      REG_ID: read_word = ID_VALUE;
      REG_CTRL: read_word = {30'h0, cfg_link_enable, cfg_gpu_enable};
      REG_STATUS: read_word = {23'h0, status_word};
      REG_HOLD: read_word = {22'h0, cfg_hold};
      REG_STREAM_INDEX: read_word = {24'h0, stream_index};
      REG_ERRORS: read_word = {16'h0, error_count};
      default: read_word = 32'h0;
    endcase
  end

  // axi4-lite transfer sequence
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= S_IDLE;
      is_read <= 1'b0;
      prefer_read <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (write_request && (!s_axil_arvalid || !prefer_read)) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            is_read <= 1'b0;
            prefer_read <= 1'b1;
            state <= S_ACCEPT;
          end else if (s_axil_arvalid) begin
            arready_q <= 1'b1;
            is_read <= 1'b1;
            prefer_read <= 1'b0;
            state <= S_ACCEPT;
          end
        end

        S_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          arready_q <= 1'b0;
          state <= S_EXEC;
        end

        S_EXEC: begin
          if (ctrl_write) begin
            state <= S_SETTLE;
          end else if (!table_access) begin
            bvalid_q <= !is_read;
            rvalid_q <= is_read;
            state <= S_RESP;
          end else if (!core_busy) begin
            cmd_valid <= 1'b1;
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          cmd_valid <= 1'b0;
          if (rsp_pending) begin
            bvalid_q <= !is_read;
            rvalid_q <= is_read;
            state <= S_RESP;
          end
        end

        // a CTRL write is answered once the core copy of gpu_enable has
        // reached the ports, so no AW is taken after its B
        S_SETTLE: begin
          bvalid_q <= 1'b1;
          state <= S_RESP;
        end

        S_RESP: begin
          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // the cfg registers clear one cfg_clk edge after cfg_rst rises, so the
  // handshake outputs are masked to keep them low for the whole reset.
  assign s_axil_awready = awready_q && !cfg_rst;
  assign s_axil_wready = wready_q && !cfg_rst;
  assign s_axil_arready = arready_q && !cfg_rst;
  assign s_axil_bvalid = bvalid_q && !cfg_rst;
  assign s_axil_rvalid = rvalid_q && !cfg_rst;

  // address and data of the accepted transfer
  always_ff @(posedge cfg_clk) begin
    if (state == S_ACCEPT) begin
      word_addr <= is_read ? s_axil_araddr[11:2] : s_axil_awaddr[11:2];
      misaligned <= is_read ? (s_axil_araddr[1:0] != 2'b00) : (s_axil_awaddr[1:0] != 2'b00);
      write_unmap <= s_axil_wdata[31];
      write_data <= s_axil_wdata[9:0];
      write_strb <= is_read ? 2'b00 : s_axil_wstrb[1:0];
    end
  end

  // response words
  always_ff @(posedge cfg_clk) begin
    if (state == S_EXEC && !table_access) begin
      s_axil_rdata <= address_mapped ? read_word : 32'h0;
      s_axil_rresp <= address_mapped ? RESP_OKAY : RESP_SLVERR;
      s_axil_bresp <= address_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (state == S_WAIT && rsp_pending) begin
      s_axil_rdata <= {rsp_mapped && !rsp_error, 26'h0, rsp_error ? 5'h0 : rsp_domain};
      s_axil_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      s_axil_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // configuration registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_gpu_enable <= 1'b1;
      cfg_link_enable <= 1'b1;
      cfg_hold <= HOLD_RESET;
      stream_index <= 8'h0;
    end else if (state == S_EXEC && !is_read && !misaligned) begin
      if (word_addr == REG_CTRL && write_strb[0]) begin
        cfg_gpu_enable <= write_data[0];
        cfg_link_enable <= write_data[1];
      end
      if (word_addr == REG_HOLD && write_strb[0]) begin
        cfg_hold[7:0] <= write_data[7:0];
      end
      if (word_addr == REG_HOLD && write_strb[1]) begin
        cfg_hold[9:8] <= write_data[9:8];
      end
      if (word_addr == REG_STREAM_INDEX && write_strb[0]) begin
        stream_index <= write_data[7:0];
      end
    end
  end

  // table command word, stable while cmd_valid is high
  always_ff @(posedge cfg_clk) begin
    if (state == S_EXEC && table_access && !core_busy) begin
      cmd_write <= !is_read;
      cmd_unmap <= write_unmap;
      cmd_domain <= write_data[4:0];
      cmd_index <= stream_index;
    end
  end

  // the cfg registers change only on cfg_clk edges, so a copy taken in a phase
  // cycle is always a whole word.
  always_ff @(posedge core_clk) begin
    if (cfg_in_reset) begin
      gpu_enable <= 1'b1;
      link_enable <= 1'b1;
      hold_cycles <= HOLD_RESET;
    end else if (phase) begin
      gpu_enable <= cfg_gpu_enable;
      link_enable <= cfg_link_enable;
      hold_cycles <= cfg_hold;
    end
  end

  // table command capture
  assign cmd_capture = phase && cmd_valid;
  assign cmd_refuse = cmd_capture && core_rst;
  assign cmd_abort = core_busy && core_rst;
  assign cmd_done = core_busy && !core_rst && table_rsp_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_cmd_valid <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      table_cmd_valid <= cmd_capture;
      if (cmd_capture) begin
        core_busy <= 1'b1;
      end else if (table_rsp_valid) begin
        core_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_capture) begin
      table_cmd_write <= cmd_write;
      table_cmd_index <= cmd_index;
      table_cmd_unmap <= cmd_unmap;
      table_cmd_domain <= cmd_domain;
    end
  end

  // the answer flag drops in the first phase cycle after it is set, which is
  // exactly the cfg_clk edge that samples it
  always_ff @(posedge core_clk) begin
    if (cfg_in_reset) begin
      rsp_pending <= 1'b0;
      rsp_error <= 1'b0;
    end else if (cmd_refuse || cmd_abort || cmd_done) begin
      rsp_pending <= 1'b1;
      rsp_error <= !cmd_done;
    end else if (phase) begin
      rsp_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_done) begin
      rsp_mapped <= table_rsp_mapped;
      rsp_domain <= table_rsp_mapped ? table_rsp_domain : 5'h0;
    end
  end

  // status and error count
  assign error_sum = {1'b0, error_count} + {16'h0, slverr_pulse[0]} + {16'h0, slverr_pulse[1]};

  always_ff @(posedge core_clk) begin
    status_word <= {core_rst, 3'h0, status_links_up, status_idle};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_count <= 16'h0;
    end else if (error_sum[16]) begin
      error_count <= 16'hffff;
    end else begin
      error_count <= error_sum[15:0];
    end
  end

endmodule
