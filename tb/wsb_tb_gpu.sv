module wsb_tb_gpu #(
  parameter int PORT = 0
) (
  output logic awvalid,
  input  logic awready,
  output logic [9:0] awid,
  output logic [39:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,
  output logic [7:0] awstream,
  output logic awfence,
  output logic wvalid,
  input  logic wready,
  output logic [255:0] wdata,
  output logic [31:0] wstrb,
  output logic wlast,
  input  logic bvalid,
  output logic bready,
  input  logic [9:0] bid,
  input  logic [1:0] bresp
);

  import wsb_pkg::*;
  import wsb_tb_pkg::*;

  int aw_queue [$];
  int w_queue [$];
  int w_beat;
  int aw_gap_pct;
  int w_gap_pct;
  int bready_pct;
  int aw_not_before;
  bit awready_seen;
  bit wready_seen;
  bit bvalid_seen;
  logic [9:0] bid_seen;
  logic [1:0] bresp_seen;
  int b_first;
  bit flush;
  bit early_beat_seen;

  function automatic void clear();
    aw_queue.delete();
    w_queue.delete();
    w_beat = 0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    awready_seen = 1'b0;
    wready_seen = 1'b0;
    bvalid_seen = 1'b0;
    aw_not_before = 0;
    flush = 1'b0;
  endfunction

  function automatic void setup();
    clear();
    early_beat_seen = 1'b0;
    aw_gap_pct = 0;
    w_gap_pct = 0;
    bready_pct = 100;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awstream = '0;
    awfence = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    b_first = 0;
  endfunction

  // a write may hold its data back for some cycles after its AW was taken
  function automatic bit data_due(int w);
    if (w_data_delay[w] == 0) begin
      return 1'b1;
    end
    return w_state[w] != 0 && cycle >= w_aw_cycle[w] + w_data_delay[w];
  endfunction

  function automatic bit busy();
    return aw_queue.size() != 0 || w_queue.size() != 0;
  endfunction

  function automatic void tick();
    bit aw_fired;
    bit w_fired;
    bit b_fired;
    bit bvalid_now;
    int w;

    if (flush) begin
      clear();
      return;
    end

    // transfers at the last edge
    aw_fired = awvalid && awready_seen;
    w_fired = wvalid && wready_seen;
    b_fired = bvalid_seen && bready;
    if (aw_fired) begin
      note($sformatf("port %0d AW write %0d id %0d addr %h len %0d fence %0d", PORT, aw_queue[0], awid, awaddr, awlen,
                     awfence));
      aw_accepted(aw_queue[0], cycle - 1);
      aw_queue.pop_front();
    end
    if (w_fired) begin
      w = w_queue[0];
      // reported once per port, so a port that always takes beats early still lets the run go on
      if (w_state[w] == 0 && !early_beat_seen) begin
        early_beat_seen = 1'b1;
        fail($sformatf("port %0d took beat %0d of write %0d ahead of its AW", PORT, w_beat, w));
      end
      w_beat_done(w, w_beat, cycle - 1);
      w_beat++;
      if (w_beat == beats_of(w)) begin
        w_queue.pop_front();
        w_beat = 0;
      end
    end
    if (b_fired) begin
      note($sformatf("port %0d B id %0d resp %0d", PORT, bid_seen, bresp_seen));
      b_received(PORT, int'(bid_seen), bresp_seen, cycle - 1, b_first);
    end

    // sample
    if (dut_ignore) begin
      awready_seen = 1'b0;
      wready_seen = 1'b0;
      bvalid_now = 1'b0;
    end else begin
      awready_seen = awready === 1'b1;
      wready_seen = wready === 1'b1;
      bvalid_now = bvalid === 1'b1;
    end
    if (bvalid_seen && !b_fired) begin
      if (!bvalid_now || bid !== bid_seen || bresp !== bresp_seen) begin
        fail($sformatf("port %0d changed a B before it was taken", PORT));
      end
    end
    if (bvalid_now && (!bvalid_seen || b_fired)) begin
      b_first = cycle;
    end
    bvalid_seen = bvalid_now;
    bid_seen = bid;
    bresp_seen = bresp;

    // address channel
    if (!awvalid || aw_fired) begin
      awvalid = 1'b0;
      if (aw_queue.size() != 0 && cycle >= aw_not_before && ($urandom % 100) >= aw_gap_pct) begin
        w = aw_queue[0];
        awvalid = 1'b1;
        awid = 10'(w_id[w]);
        awaddr = w_addr[w];
        awlen = 8'(w_len[w]);
        awsize = 3'(w_size[w]);
        awburst = 2'(w_burst[w]);
        awstream = 8'(w_stream[w]);
        awfence = w_fence[w];
        w_shown[w] = 1'b1;
      end
    end

    // data channel, never ahead of its address
    if (!wvalid || w_fired) begin
      wvalid = 1'b0;
      if (w_queue.size() != 0 && w_shown[w_queue[0]] && data_due(w_queue[0]) && ($urandom % 100) >= w_gap_pct) begin
        w = w_queue[0];
        wvalid = 1'b1;
        wdata = beat_data(w, w_beat);
        wstrb = beat_strb(w, w_beat);
        wlast = w_beat == beats_of(w) - 1;
      end
    end

    bready = ($urandom % 100) < bready_pct;
  endfunction

endmodule
