module wsb_merge_data
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // operations from the tag pipeline
  input  logic op_valid,
  input  logic op_first,
  input  logic [LINE_INDEX_BITS-1:0] op_index,
  input  logic op_half,
  input  logic op_beats,
  output logic op_ready,
  output logic [LINES-1:0] line_busy,
  output logic full_valid,
  output logic [LINE_INDEX_BITS-1:0] full_index,
  output logic free_valid,
  output logic [LINE_INDEX_BITS-1:0] free_index,

  // beat queue head
  input  logic [2:0] beat_count,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic [STRB_BITS-1:0] beat_strb,
  output logic beat_pop,

  // data reads for the tracker
  input  logic dread_valid,
  output logic dread_ready,
  input  logic [LINE_INDEX_BITS-1:0] dread_index,
  input  logic [6:0] dread_entry,
  output logic ddata_valid,
  output logic [6:0] ddata_entry,
  output logic ddata_beat,
  output logic [DATA_BITS-1:0] ddata_data,
  output logic [STRB_BITS-1:0] ddata_be,

  // memory test
  input  logic [4:0] bist_en,
  input  bist_cmd_t bist [5],
  output logic [4:0] bist_fail,

  output logic idle
);

  localparam int QUEUE_DEPTH = 2;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 64;
  localparam int ROW_BITS = LINE_INDEX_BITS + 1;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;

  // operation queue
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic queue_first [QUEUE_DEPTH];
  logic [LINE_INDEX_BITS-1:0] queue_index [QUEUE_DEPTH];
  logic queue_half [QUEUE_DEPTH];
  logic queue_beats [QUEUE_DEPTH];
  logic queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] || (op_valid && queue_valid[0]);
        queue_valid[1] <= op_valid && queue_valid[1];
      end else begin
        queue_valid[0] <= queue_valid[0] || op_valid;
        queue_valid[1] <= queue_valid[1] || (op_valid && queue_valid[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_valid[1]) begin
        queue_first[0] <= queue_first[1];
        queue_index[0] <= queue_index[1];
        queue_half[0] <= queue_half[1];
        queue_beats[0] <= queue_beats[1];
      end else begin
        queue_first[0] <= op_first;
        queue_index[0] <= op_index;
        queue_half[0] <= op_half;
        queue_beats[0] <= op_beats;
      end
      queue_first[1] <= op_first;
      queue_index[1] <= op_index;
      queue_half[1] <= op_half;
      queue_beats[1] <= op_beats;
    end else if (op_valid) begin
      if (queue_valid[0]) begin
        queue_first[1] <= op_first;
        queue_index[1] <= op_index;
        queue_half[1] <= op_half;
        queue_beats[1] <= op_beats;
      end else begin
        queue_first[0] <= op_first;
        queue_index[0] <= op_index;
        queue_half[0] <= op_half;
        queue_beats[0] <= op_beats;
      end
    end
  end

  assign op_ready = !queue_valid[1];

  // executing operation
  logic exec_valid;
  logic [1:0] exec_kind;
  logic [1:0] exec_step;
  logic [LINE_INDEX_BITS-1:0] exec_index;
  logic exec_half;
  logic exec_beats;
  logic [6:0] exec_entry;
  logic exec_last;
  logic next_free;
  logic write_startable;
  logic start_read;
  logic start_write;
  logic [1:0] reads_passed;

  always_comb begin
    case (exec_kind)
      KIND_READ: exec_last = (exec_step == 2'd1);
      KIND_FIRST: exec_last = (exec_step == {1'b0, exec_beats});
      default: exec_last = (exec_step == {1'b1, exec_beats});
    endcase
  end

  // a read goes first unless the waiting write has already let two reads pass
  assign next_free = !exec_valid || exec_last;
  // beats taken by the finishing operation in this cycle are not available
  logic [2:0] beats_left;
  logic [2:0] beats_needed;

  assign beats_left = beat_count - 3'(beat_pop);
  assign beats_needed = queue_beats[0] ? 3'd2 : 3'd1;
  assign write_startable = queue_valid[0] && (beats_left >= beats_needed);
  // a read of a line waits while a first write or a merge into it is pending, or the line
  // could be freed with that write lost
  logic read_blocked;

  assign read_blocked = (op_valid && (op_index == dread_index))
                        || (queue_valid[0] && (queue_index[0] == dread_index))
                        || (queue_valid[1] && (queue_index[1] == dread_index))
                        || (exec_valid && (exec_kind != KIND_READ) && (exec_index == dread_index));
  assign dread_ready = next_free && !(write_startable && (reads_passed == 2'd2)) && !read_blocked;
  assign start_read = dread_valid && dread_ready;
  assign start_write = next_free && write_startable && !start_read;
  assign queue_pop = start_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_valid <= 1'b0;
      exec_step <= '0;
      reads_passed <= '0;
    end else begin
      if (start_read || start_write) begin
        exec_valid <= 1'b1;
        exec_step <= '0;
      end else if (exec_last) begin
        exec_valid <= 1'b0;
      end else if (exec_valid) begin
        exec_step <= exec_step + 1'b1;
      end
      if (start_write) begin
        reads_passed <= '0;
      end else if (start_read && write_startable) begin
        reads_passed <= reads_passed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      exec_kind <= KIND_READ;
      exec_index <= dread_index;
      exec_half <= 1'b0;
      exec_beats <= 1'b1;
      exec_entry <= dread_entry;
    end else if (start_write) begin
      exec_kind <= queue_first[0] ? KIND_FIRST : KIND_MERGE;
      exec_index <= queue_index[0];
      exec_half <= queue_half[0];
      exec_beats <= queue_beats[0];
    end
  end

  // bank and byte-valid controls
  logic [DATA_BITS-1:0] bank_rdata;
  logic [LINE_STRB_BITS-1:0] valid_rdata;
  logic bank_ce;
  logic bank_we;
  logic bank_row_half;
  logic [DATA_BITS-1:0] bank_wdata;
  logic valid_ce;
  logic valid_we;
  logic [LINE_STRB_BITS-1:0] valid_wdata;
  logic [DATA_BITS-1:0] merged;
  logic [LINE_STRB_BITS-1:0] valid_merged;
  logic [STRB_BITS-1:0] first_strb;
  logic [LINE_STRB_BITS-1:0] placed_strb;
  logic capture_merge;
  logic beat_half;

  // the half of the line that the beat of this step belongs to
  assign beat_half = exec_beats ? (exec_kind == KIND_FIRST ? exec_step[0] : (exec_step == 2'd2)) : exec_half;
  assign placed_strb = beat_half ? {beat_strb, 32'b0} : {32'b0, beat_strb};

  always_comb begin
    bank_ce = 1'b0;
    bank_we = 1'b0;
    bank_row_half = exec_beats ? 1'b0 : exec_half;
    bank_wdata = merged;
    valid_ce = 1'b0;
    valid_we = 1'b0;
    valid_wdata = valid_merged;
    beat_pop = 1'b0;
    capture_merge = 1'b0;
    if (exec_valid) begin
      case (exec_kind)
        KIND_READ: begin
          bank_ce = 1'b1;
          bank_row_half = exec_step[0];
          valid_ce = (exec_step == 2'd0);
        end
        KIND_FIRST: begin
          bank_ce = 1'b1;
          bank_we = 1'b1;
          bank_row_half = exec_beats ? exec_step[0] : exec_half;
          bank_wdata = beat_data;
          beat_pop = 1'b1;
          valid_ce = exec_last;
          valid_we = exec_last;
          valid_wdata = exec_beats ? {beat_strb, first_strb} : placed_strb;
        end
        default: begin
          case (exec_step)
            2'd0: begin
              bank_ce = 1'b1;
              valid_ce = 1'b1;
            end
            2'd1: begin
              bank_ce = exec_beats;
              bank_row_half = 1'b1;
              beat_pop = 1'b1;
              capture_merge = 1'b1;
            end
            2'd2: begin
              bank_ce = 1'b1;
              bank_we = 1'b1;
              valid_ce = !exec_beats;
              valid_we = !exec_beats;
              beat_pop = exec_beats;
              capture_merge = exec_beats;
            end
            default: begin
              bank_ce = 1'b1;
              bank_we = 1'b1;
              bank_row_half = 1'b1;
              valid_ce = 1'b1;
              valid_we = 1'b1;
            end
          endcase
        end
      endcase
    end
  end

  // merge by strobe
  logic [DATA_BITS-1:0] merge_result;

  for (genvar k = 0; k < STRB_BITS; k++) begin : g_byte
    assign merge_result[8*k +: 8] = beat_strb[k] ? beat_data[8*k +: 8] : bank_rdata[8*k +: 8];
  end

  always_ff @(posedge clk) begin
    if (capture_merge) begin
      merged <= merge_result;
    end
    if (exec_valid && (exec_kind == KIND_MERGE) && (exec_step == 2'd1)) begin
      valid_merged <= valid_rdata | placed_strb;
    end else if (capture_merge) begin
      valid_merged <= valid_merged | placed_strb;
    end
    if (exec_valid && (exec_kind == KIND_FIRST) && (exec_step == 2'd0)) begin
      first_strb <= beat_strb;
    end
  end

  // memories
  logic [ROW_BITS-1:0] bank_row;

  assign bank_row = {exec_index, bank_row_half};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wsb_sram #(
      .DEPTH(256),
      .WIDTH(BANK_BITS)
    ) u_bank (
      .clk(clk),
      .ce(bank_ce),
      .we(bank_we),
      .addr(bank_row),
      .wdata(bank_wdata[BANK_BITS*b +: BANK_BITS]),
      .rdata(bank_rdata[BANK_BITS*b +: BANK_BITS]),
      .bist_en(bist_en[b]),
      .bist(bist[b]),
      .bist_fail(bist_fail[b])
    );
  end

  wsb_sram #(
    .DEPTH(LINES),
    .WIDTH(LINE_STRB_BITS)
  ) u_byte_valid (
    .clk(clk),
    .ce(valid_ce),
    .we(valid_we),
    .addr(exec_index),
    .wdata(valid_wdata),
    .rdata(valid_rdata),
    .bist_en(bist_en[4]),
    .bist(bist[4]),
    .bist_fail(bist_fail[4])
  );

  // read returns, beat 0 then beat 1
  logic second_pending;
  logic [STRB_BITS-1:0] second_be;
  logic first_return;

  assign first_return = exec_valid && (exec_kind == KIND_READ) && (exec_step == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ddata_valid <= 1'b0;
      second_pending <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      ddata_valid <= first_return || second_pending;
      second_pending <= first_return;
      free_valid <= first_return;
    end
  end

  always_ff @(posedge clk) begin
    if (first_return) begin
      ddata_entry <= exec_entry;
      ddata_beat <= 1'b0;
      ddata_data <= bank_rdata;
      ddata_be <= valid_rdata[STRB_BITS-1:0];
      second_be <= valid_rdata[LINE_STRB_BITS-1:STRB_BITS];
      free_index <= exec_index;
    end else if (second_pending) begin
      ddata_beat <= 1'b1;
      ddata_data <= bank_rdata;
      ddata_be <= second_be;
    end
  end

  // write completion, with the line still busy until its full flag has been seen
  logic done_valid;
  logic done_full;
  logic [LINE_INDEX_BITS-1:0] done_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_full <= 1'b0;
    end else begin
      done_valid <= valid_we;
      done_full <= valid_we && (&valid_wdata);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_we) begin
      done_index <= exec_index;
    end
  end

  assign full_valid = done_full;
  assign full_index = done_index;

  // lines with a write taken, queued or in progress
  always_comb begin
    line_busy = '0;
    for (int i = 0; i < LINES; i++) begin
      if (op_valid && (op_index == LINE_INDEX_BITS'(i))) begin
        line_busy[i] = 1'b1;
      end
      if (queue_valid[0] && (queue_index[0] == LINE_INDEX_BITS'(i))) begin
        line_busy[i] = 1'b1;
      end
      if (queue_valid[1] && (queue_index[1] == LINE_INDEX_BITS'(i))) begin
        line_busy[i] = 1'b1;
      end
      if (exec_valid && (exec_kind != KIND_READ) && (exec_index == LINE_INDEX_BITS'(i))) begin
        line_busy[i] = 1'b1;
      end
      if (done_valid && (done_index == LINE_INDEX_BITS'(i))) begin
        line_busy[i] = 1'b1;
      end
    end
  end

  assign idle = (queue_valid == '0) && !exec_valid && !second_pending && !done_valid && !free_valid;

endmodule
