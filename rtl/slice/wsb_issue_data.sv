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

  // dbid queue, one slot per entry so it never overflows
  logic [TXN_BITS-1:0] queue_entry [ENTRIES];
  logic [7:0] queue_dbid [ENTRIES];
  logic [LINE_INDEX_BITS-1:0] queue_index [ENTRIES];
  logic [TXN_BITS-1:0] queue_write;
  logic [TXN_BITS-1:0] queue_read;
  logic [TXN_BITS:0] queue_count;
  logic queue_pop;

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
    if (dbid_valid) begin
      queue_entry[queue_write] <= dbid_entry;
      queue_dbid[queue_write] <= dbid_dbid;
      queue_index[queue_write] <= dbid_index;
    end
  end

  // read request, issued only with room for both beats
  logic [2:0] reserved;
  logic [7:0] dread_dbid;
  logic dread_fire;

  assign dread_fire = dread_valid && dread_ready;
  assign queue_pop = !dread_valid && queue_count != '0 && reserved <= 3'(BEATS - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      dread_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (queue_pop) begin
        dread_valid <= 1'b1;
      end else if (dread_fire) begin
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
      dread_index <= queue_index[queue_read];
      dread_entry <= queue_entry[queue_read];
      dread_dbid <= queue_dbid[queue_read];
    end
  end

  // reads in flight
  logic [TXN_BITS-1:0] flight_entry [2];
  logic [7:0] flight_dbid [2];
  logic flight_write;
  logic flight_read;
  logic [1:0] flight_count;
  logic flight_done;

  assign flight_done = ddata_valid && ddata_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write <= 1'b0;
      flight_read <= 1'b0;
      flight_count <= '0;
    end else begin
      if (dread_fire) begin
        flight_write <= !flight_write;
      end
      if (flight_done) begin
        flight_read <= !flight_read;
      end
      if (dread_fire && !flight_done) begin
        flight_count <= flight_count + 2'd1;
      end else if (flight_done && !dread_fire) begin
        flight_count <= flight_count - 2'd1;
      end
    end
    if (dread_fire) begin
      flight_entry[flight_write] <= dread_entry;
      flight_dbid[flight_write] <= dread_dbid;
    end
  end

  logic [TXN_BITS-1:0] flight_head;
  assign flight_head = flight_entry[flight_read];

  a_beat_order: assert property (@(posedge clk) rst || !ddata_valid || (flight_count != '0 && ddata_entry == flight_head));

  // data flit queue
  dat_flit_t beat_flit;
  logic [DAT_FLIT_BITS-1:0] flit_store [BEATS];
  logic [TXN_BITS-1:0] flit_entry [BEATS];
  logic [BEATS-1:0] flit_last;
  logic [BEAT_BITS-1:0] flit_write;
  logic [BEAT_BITS-1:0] flit_read;
  logic [BEAT_BITS:0] flit_count;

  always_comb begin
    beat_flit.data = ddata_data;
    beat_flit.be = ddata_be;
    beat_flit.data_id = {ddata_beat, 1'b0};
    beat_flit.opcode = DAT_NON_COPY_BACK_WR_DATA;
    beat_flit.txn_id = flight_dbid[flight_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_write <= '0;
      flit_read <= '0;
      flit_count <= '0;
      flit_last <= '0;
    end else begin
      if (ddata_valid) begin
        flit_write <= flit_write + BEAT_BITS'(1);
        flit_last[flit_write] <= ddata_beat;
      end
      if (dat_pop) begin
        flit_read <= flit_read + BEAT_BITS'(1);
      end
      if (ddata_valid && !dat_pop) begin
        flit_count <= flit_count + (BEAT_BITS+1)'(1);
      end else if (dat_pop && !ddata_valid) begin
        flit_count <= flit_count - (BEAT_BITS+1)'(1);
      end
    end
    if (ddata_valid) begin
      flit_store[flit_write] <= beat_flit;
      flit_entry[flit_write] <= flight_head;
    end
  end

  assign dat_valid = flit_count != '0;
  assign dat_flit = flit_store[flit_read];
  assign dat_entry = flit_entry[flit_read];
  assign dat_last = flit_last[flit_read];

  assign empty = queue_count == '0 && !dread_valid && flight_count == '0 && flit_count == '0;

endmodule
