module wsb_epoch_count
  import wsb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // line allocation and fence markers
  input  logic count_valid,
  input  logic [DOMAIN_BITS-1:0] count_domain,
  input  logic [EPOCH_BITS-1:0] count_epoch,
  input  logic marker_valid,
  input  logic [DOMAIN_BITS-1:0] marker_domain,
  input  logic [EPOCH_BITS-1:0] marker_epoch,

  // entry completion and comp errors
  input  logic dec_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] dec_group,
  input  logic fast_drain,
  input  logic fast_error,
  input  logic err_valid,
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] err_group,

  // fence state lookup for a new entry
  input  logic [DOMAIN_BITS+EPOCH_BITS-1:0] look_group,
  output logic look_last,
  output logic look_error,

  // groups whose last live line became known
  output logic last_a_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_a_group,
  output logic last_a_error,
  output logic last_b_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_b_group,
  output logic last_b_error,

  // drain reports
  output logic drain_valid,
  output logic [DOMAIN_BITS-1:0] drain_domain,
  output logic [EPOCH_BITS-1:0] drain_epoch,
  output logic drain_error
);

  localparam int GROUP_BITS = DOMAIN_BITS + EPOCH_BITS;
  localparam int GROUPS = DOMAINS * EPOCHS;
  localparam int COUNT_BITS = $clog2(LINES + TRACKER_ENTRIES + 1);

  localparam logic [1:0] SCAN = 2'd0;
  localparam logic [1:0] PICK = 2'd1;
  localparam logic [1:0] REPORT = 2'd2;

  logic [COUNT_BITS-1:0] count [GROUPS];
  logic [GROUPS-1:0] marker;
  logic [GROUPS-1:0] error;
  logic [GROUPS-1:0] zero;
  logic [GROUPS-1:0] last;

  logic [GROUP_BITS-1:0] count_group;
  logic [GROUP_BITS-1:0] marker_group;
  assign count_group = {count_domain, count_epoch};
  assign marker_group = {marker_domain, marker_epoch};

  logic [1:0] scan_state;
  logic [GROUPS-1:0] ready_q;
  logic [GROUP_BITS-1:0] pick_q;
  logic fast_fire;
  logic slow_fire;

  assign fast_fire = dec_valid && fast_drain;
  assign slow_fire = scan_state == REPORT && !fast_fire;

  // per group state
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      zero[k] = count[k] == '0;
      last[k] = marker[k] && count[k] == COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      logic inc_hit;
      logic dec_hit;
      logic clear_hit;
      inc_hit = count_valid && count_group == GROUP_BITS'(k);
      dec_hit = dec_valid && dec_group == GROUP_BITS'(k);
      clear_hit = (fast_fire && dec_group == GROUP_BITS'(k)) || (slow_fire && pick_q == GROUP_BITS'(k));
      if (rst) begin
        count[k] <= '0;
        marker[k] <= 1'b0;
        error[k] <= 1'b0;
      end else begin
        if (inc_hit && !dec_hit) begin
          count[k] <= count[k] + COUNT_BITS'(1);
        end else if (dec_hit && !inc_hit) begin
          count[k] <= count[k] - COUNT_BITS'(1);
        end
        if (clear_hit) begin
          marker[k] <= 1'b0;
        end else if (marker_valid && marker_group == GROUP_BITS'(k)) begin
          marker[k] <= 1'b1;
        end
        if (clear_hit) begin
          error[k] <= 1'b0;
        end else if (err_valid && err_group == GROUP_BITS'(k)) begin
          error[k] <= 1'b1;
        end
      end
    end
  end

  assign look_last = last[look_group];
  assign look_error = error[look_group];

  // last live line notices
  // An entry is told ahead of time that it holds the last live line of a marked epoch, so its Comp
  // reports the drain in the next cycle without a second wide lookup. A drain the notice misses is
  // found by the scan a few cycles later.
  logic event_a_valid_q;
  logic event_b_valid_q;
  logic [GROUP_BITS-1:0] event_a_group_q;
  logic [GROUP_BITS-1:0] event_b_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_a_valid_q <= 1'b0;
      event_b_valid_q <= 1'b0;
      last_a_valid <= 1'b0;
      last_b_valid <= 1'b0;
    end else begin
      event_a_valid_q <= marker_valid;
      event_b_valid_q <= dec_valid && !fast_drain;
      last_a_valid <= event_a_valid_q && last[event_a_group_q];
      last_b_valid <= event_b_valid_q && last[event_b_group_q];
    end
    event_a_group_q <= marker_group;
    event_b_group_q <= dec_group;
    last_a_group <= event_a_group_q;
    last_b_group <= event_b_group_q;
    last_a_error <= error[event_a_group_q];
    last_b_error <= error[event_b_group_q];
  end

  // drains found by scanning
  logic [GROUP_BITS-1:0] first_ready;
  always_comb begin
    first_ready = '0;
    for (int k = GROUPS - 1; k >= 0; k--) begin
      if (ready_q[k]) begin
        first_ready = GROUP_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_state <= SCAN;
      ready_q <= '0;
      pick_q <= '0;
    end else begin
      case (scan_state)
        SCAN: begin
          ready_q <= marker & zero;
          scan_state <= PICK;
        end
        PICK: begin
          pick_q <= first_ready;
          scan_state <= (|ready_q) ? REPORT : SCAN;
        end
        default: begin
          if (!fast_fire) begin
            scan_state <= SCAN;
          end
        end
      endcase
    end
  end

  // drain report register
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_domain <= '0;
      drain_epoch <= '0;
      drain_error <= 1'b0;
    end else begin
      drain_valid <= fast_fire || slow_fire;
      if (fast_fire) begin
        {drain_domain, drain_epoch} <= dec_group;
        drain_error <= fast_error;
      end else if (slow_fire) begin
        {drain_domain, drain_epoch} <= pick_q;
        drain_error <= error[pick_q];
      end
    end
  end

endmodule
