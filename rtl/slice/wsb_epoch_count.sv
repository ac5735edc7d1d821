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

  // groups whose last live line became known, and the groups one cycle ahead
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] next_a_group,
  output logic last_a_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_a_group,
  output logic last_a_error,
  output logic last_b_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_b_group,
  output logic last_b_error,
  output logic last_c_valid,
  output logic [DOMAIN_BITS+EPOCH_BITS-1:0] last_c_group,
  output logic last_c_error,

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
  localparam logic [1:0] SETTLE = 2'd3;

  logic [COUNT_BITS-1:0] count [GROUPS];
  logic [GROUPS-1:0] marker;
  logic [GROUPS-1:0] error;
  logic [GROUPS-1:0] zero;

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

  // completion events
  // Completions come straight from the response decode, so they are registered before they touch
  // the 128 groups and are applied one cycle later. Every read of a group's state below adds the
  // event still held here.
  logic hold_dec_valid;
  logic [GROUP_BITS-1:0] hold_dec_group;
  logic hold_fast;
  logic hold_err_valid;
  logic [GROUP_BITS-1:0] hold_err_group;
  logic hold_clear_valid;
  logic [GROUP_BITS-1:0] hold_clear_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_dec_valid <= 1'b0;
      hold_fast <= 1'b0;
      hold_err_valid <= 1'b0;
      hold_clear_valid <= 1'b0;
    end else begin
      hold_dec_valid <= dec_valid;
      hold_fast <= fast_fire;
      hold_err_valid <= err_valid;
      hold_clear_valid <= fast_fire || scan_state == REPORT;
    end
    hold_dec_group <= dec_group;
    hold_err_group <= err_group;
    hold_clear_group <= fast_fire ? dec_group : pick_q;
  end

  // per group state
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      zero[k] = count[k] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      logic inc_hit;
      logic dec_hit;
      logic clear_hit;
      inc_hit = count_valid && count_group == GROUP_BITS'(k);
      dec_hit = hold_dec_valid && hold_dec_group == GROUP_BITS'(k);
      clear_hit = hold_clear_valid && hold_clear_group == GROUP_BITS'(k);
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
        end else if (hold_err_valid && hold_err_group == GROUP_BITS'(k)) begin
          error[k] <= 1'b1;
        end
      end
    end
  end

  // group state with the held event applied
  function automatic logic held_last(input logic [GROUP_BITS-1:0] group);
    logic cleared;
    logic [COUNT_BITS-1:0] live;
    cleared = hold_clear_valid && hold_clear_group == group;
    live = (hold_dec_valid && hold_dec_group == group) ? COUNT_BITS'(2) : COUNT_BITS'(1);
    return marker[group] && !cleared && count[group] == live;
  endfunction

  function automatic logic held_error(input logic [GROUP_BITS-1:0] group);
    logic cleared;
    cleared = hold_clear_valid && hold_clear_group == group;
    return (error[group] || (hold_err_valid && hold_err_group == group)) && !cleared;
  endfunction

  // the held completion left one live line, for a Comp in this very cycle
  always_comb begin
    look_last = held_last(look_group);
    look_error = held_error(look_group);
    last_c_valid = hold_dec_valid && !hold_fast && marker[hold_dec_group] && count[hold_dec_group] == COUNT_BITS'(2)
                   && !(hold_clear_valid && hold_clear_group == hold_dec_group);
    last_c_error = held_error(hold_dec_group);
  end

  assign last_c_group = hold_dec_group;

  // last live line notices
  // An entry is told ahead of time that it holds the last live line of a marked epoch, so its Comp
  // reports the drain in the next cycle without a second wide lookup. A drain the notice misses is
  // found by the scan a few cycles later.
  logic event_a_valid_q;
  logic [GROUP_BITS-1:0] event_a_group_q;

  assign next_a_group = event_a_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_a_valid_q <= 1'b0;
      last_a_valid <= 1'b0;
      last_b_valid <= 1'b0;
    end else begin
      event_a_valid_q <= marker_valid;
      last_a_valid <= event_a_valid_q && held_last(event_a_group_q);
      last_b_valid <= last_c_valid;
    end
    event_a_group_q <= marker_group;
    last_a_group <= event_a_group_q;
    last_b_group <= last_c_group;
    last_a_error <= held_error(event_a_group_q);
    last_b_error <= last_c_error;
  end

  // lowest set bit by a binary tree, the lower half winning at every node
  localparam int PICK_LEVELS = $clog2(GROUPS);
  localparam int PICK_LEAVES = 1 << PICK_LEVELS;

  function automatic logic [PICK_LEVELS:0] first_set(input logic [GROUPS-1:0] bits);
    logic [PICK_LEAVES-1:0] found;
    logic [PICK_LEVELS-1:0] place [PICK_LEAVES];
    found = PICK_LEAVES'(bits);
    for (int leaf = 0; leaf < PICK_LEAVES; leaf++) begin
      place[leaf] = '0;
    end
    for (int level = 1; level <= PICK_LEVELS; level++) begin
      for (int node = 0; node < (PICK_LEAVES >> level); node++) begin
        if (found[2*node]) begin
          place[node] = place[2*node];
        end else begin
          place[node] = place[2*node+1] | PICK_LEVELS'(1 << (level - 1));
        end
        found[node] = found[2*node] || found[2*node+1];
      end
    end
    return {found[0], place[0]};
  endfunction

  // drains found by scanning
  logic ready_any;
  logic [GROUP_BITS-1:0] first_ready;

  assign {ready_any, first_ready} = first_set(ready_q);

  // a report waits one cycle before the next scan, until its clear has reached the marker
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
          scan_state <= ready_any ? REPORT : SCAN;
        end
        REPORT: begin
          if (!fast_fire) begin
            scan_state <= SETTLE;
          end
        end
        default: begin
          scan_state <= SCAN;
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
      {drain_domain, drain_epoch} <= fast_fire ? dec_group : pick_q;
      drain_error <= fast_fire ? fast_error : held_error(pick_q);
    end
  end

endmodule
