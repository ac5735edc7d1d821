module wsb_issue_data
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // entries that hold a dbid
  input  logic dbid_valid,
  input  logic [TXN_BITS-1:0] dbid_entry,
  input  logic [7:0] dbid_dbid,
  input  logic [LINE_INDEX_BITS-1:0] dbid_index,

  // merge store reads
  output logic dread_valid,
  input  logic dread_ready,
  output logic [LINE_INDEX_BITS-1:0] dread_index,
  output logic [TXN_BITS-1:0] dread_entry,
  input  logic ddata_valid,
  input  logic [TXN_BITS-1:0] ddata_entry,
  input  logic ddata_beat,
  input  logic [DATA_BITS-1:0] ddata_data,
  input  logic [STRB_BITS-1:0] ddata_be,

  // data flits ready to send
  output logic dat_valid,
  output logic [DAT_FLIT_BITS-1:0] dat_flit,
  output logic [TXN_BITS-1:0] dat_entry,
  output logic dat_last,
  input  logic dat_pop,
  output logic empty
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int BEATS = 4;
  localparam int BEAT_BITS = $clog2(BEATS);

  // dbid of every entry, read back by the entry of a returned beat
  logic [7:0] entry_dbid [ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (dbid_valid && dbid_entry == TXN_BITS'(i)) begin
        entry_dbid[i] <= dbid_dbid;
      end
    end
  end

  // entries waiting for a read, one slot per entry so the queue never overflows
  logic [TXN_BITS-1:0] queue_entry [ENTRIES];
  logic [LINE_INDEX_BITS-1:0] queue_index [ENTRIES];
  logic [TXN_BITS-1:0] queue_write;
  logic [TXN_BITS-1:0] queue_read;
  logic [TXN_BITS:0] queue_count;
  logic queue_pop;
  logic [TXN_BITS-1:0] head_entry;
  logic [LINE_INDEX_BITS-1:0] head_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (dbid_valid) begin
        queue_write <= (queue_write == TXN_BITS'(ENTRIES - 1)) ? '0 : queue_write + TXN_BITS'(1);
      end
      if (queue_pop) begin
        queue_read <= (queue_read == TXN_BITS'(ENTRIES - 1)) ? '0 : queue_read + TXN_BITS'(1);
      end
      if (dbid_valid && !queue_pop) begin
        queue_count <= queue_count + (TXN_BITS+1)'(1);
      end else if (queue_pop && !dbid_valid) begin
        queue_count <= queue_count - (TXN_BITS+1)'(1);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (dbid_valid && queue_write == TXN_BITS'(i)) begin
        queue_entry[i] <= dbid_entry;
        queue_index[i] <= dbid_index;
      end
    end
  end

  always_comb begin
    head_entry = '0;
    head_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (queue_read == TXN_BITS'(i)) begin
        head_entry = queue_entry[i];
        head_index = queue_index[i];
      end
    end
  end

  // read request, issued only with room for both beats
  // dread_ready comes late from the merge side, so it only ends the request here.
  logic [2:0] reserved;

  assign queue_pop = !dread_valid && queue_count != '0 && reserved <= 3'(BEATS - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      dread_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (queue_pop) begin
        dread_valid <= 1'b1;
      end else if (dread_ready) begin
        dread_valid <= 1'b0;
      end
      if (queue_pop && !dat_pop) begin
        reserved <= reserved + 3'd2;
      end else if (queue_pop && dat_pop) begin
        reserved <= reserved + 3'd1;
      end else if (dat_pop) begin
        reserved <= reserved - 3'd1;
      end
    end
    if (queue_pop) begin
      dread_index <= head_index;
      dread_entry <= head_entry;
    end
  end

  // returned beats
  // The merge side drives these from deep logic, so they are registered before any count or enable.
  logic beat_valid;
  logic [TXN_BITS-1:0] beat_entry;
  logic beat_last;
  logic [DATA_BITS-1:0] beat_data;
  logic [STRB_BITS-1:0] beat_be;
  logic [7:0] beat_dbid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ddata_valid;
    end
    beat_entry <= ddata_entry;
    beat_last <= ddata_beat;
    beat_data <= ddata_data;
    beat_be <= ddata_be;
  end

  always_comb begin
    beat_dbid = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (beat_entry == TXN_BITS'(i)) begin
        beat_dbid = entry_dbid[i];
      end
    end
  end

  // beats outstanding, for the order check only
  logic [2:0] beats_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_due <= '0;
    end else begin
      beats_due <= beats_due + ((queue_pop) ? 3'd2 : 3'd0) - (beat_valid ? 3'd1 : 3'd0);
    end
  end

  // The checks below start once reset has acted: from a random start the
  // state before the first reset means nothing. The flag has no function
  // and synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      a_beat_expected: assert (!beat_valid || beats_due != '0);
    end
  end

  // data flit queue
  dat_flit_t beat_flit;
  logic [DAT_FLIT_BITS-1:0] flit_store [BEATS];
  logic [TXN_BITS-1:0] flit_entry [BEATS];
  logic [BEATS-1:0] flit_last;
  logic [BEAT_BITS-1:0] flit_write;
  logic [BEAT_BITS-1:0] flit_read;
  logic [BEAT_BITS:0] flit_count;

  always_comb begin
    beat_flit.data = beat_data;
    beat_flit.be = beat_be;
    beat_flit.data_id = {beat_last, 1'b0};
    beat_flit.opcode = DAT_NON_COPY_BACK_WR_DATA;
    beat_flit.txn_id = beat_dbid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_write <= '0;
      flit_read <= '0;
      flit_count <= '0;
      flit_last <= '0;
    end else begin
      if (beat_valid) begin
        flit_write <= flit_write + BEAT_BITS'(1);
        flit_last[flit_write] <= beat_last;
      end
      if (dat_pop) begin
        flit_read <= flit_read + BEAT_BITS'(1);
      end
      if (beat_valid && !dat_pop) begin
        flit_count <= flit_count + (BEAT_BITS+1)'(1);
      end else if (dat_pop && !beat_valid) begin
        flit_count <= flit_count - (BEAT_BITS+1)'(1);
      end
    end
    if (beat_valid) begin
      flit_store[flit_write] <= beat_flit;
      flit_entry[flit_write] <= beat_entry;
    end
  end

  assign dat_valid = flit_count != '0;
  assign dat_flit = flit_store[flit_read];
  assign dat_entry = flit_entry[flit_read];
  assign dat_last = flit_last[flit_read];

  assign empty = queue_count == '0 && !dread_valid && beats_due == '0 && flit_count == '0;

endmodule
