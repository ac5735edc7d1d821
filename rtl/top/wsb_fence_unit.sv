module wsb_fence_unit (
  input  logic clk,
  input  logic [3:0] rst,

  input  logic [3:0] drain_valid,
  input  logic [3:0][4:0] drain_domain,
  input  logic [3:0][1:0] drain_epoch,
  input  logic [3:0] drain_error,

  input  logic [31:0][1:0] current_epoch,
  output logic [31:0][1:0] slices_oldest,
  output logic [1:0][31:0][1:0] queue_epoch,

  output logic [31:0] complete,
  output logic [31:0] complete_error,

  output logic close_done_valid,
  output logic [4:0] close_done_domain,
  output logic [1:0] close_done_epoch,

  output logic idle
);

  logic [31:0][1:0] oldest_epoch;

  // drain reports, registered at the top as one bit per domain, epoch and
  // slice, so the completion below needs no compare after the register.
  logic [31:0][3:0][3:0] report;
  logic [31:0][3:0] report_failed;
  logic [31:0][3:0] report_oldest;
  logic [31:0] report_oldest_failed;
  logic [31:0][3:0] report_now;
  logic [31:0] report_now_failed;
  logic [31:0][3:0] report_after;
  logic [31:0] report_after_failed;
  logic [31:0] advanced;
  logic [31:0][1:0] oldest_next;
  logic [31:0][1:0] oldest_following;

  // The report registers load every cycle and take no reset, which keeps 960
  // loads off the unit's reset net. The slices hold drain_valid low through
  // the last cycles of a core reset, so they read zero when it ends.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      for (int e = 0; e < 4; e++) begin
        report_failed[d][e] <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          report[d][e][s] <= drain_valid[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == 2'(e));
          if (drain_valid[s] && drain_error[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == 2'(e))) begin
            report_failed[d][e] <= 1'b1;
          end
        end
      end
    end
  end

  // reports of the oldest epoch and the one after it, also registered apart.
  // With the flag of a domain that has just completed they give the reports
  // of the new oldest epoch through a two-way select.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      report_now_failed[d] <= 1'b0;
      report_after_failed[d] <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        report_now[d][s] <= drain_valid[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == oldest_epoch[d]);
        report_after[d][s] <= drain_valid[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == oldest_following[d]);
        if (drain_valid[s] && drain_error[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == oldest_epoch[d])) begin
          report_now_failed[d] <= 1'b1;
        end
        if (drain_valid[s] && drain_error[s] && (drain_domain[s] == 5'(d)) && (drain_epoch[s] == oldest_following[d])) begin
          report_after_failed[d] <= 1'b1;
        end
      end
    end
  end

  // Each group of eight domains has a reset copy of its own, because one net
  // to the unit's 1,000 reset loads was buffered as a chain 250 ps deep.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      advanced[d] <= !rst[d / 8] && complete[d];
    end
  end

  // drained slices and error per domain and epoch
  logic [31:0][3:0][3:0] drained;
  logic [31:0][3:0] failed;
  logic [31:0][3:0] oldest_drained;
  logic [31:0] oldest_failed;
  logic [31:0] pending;
  logic [31:0] announce;
  logic [31:0][1:0] announce_epoch;

  // the oldest fence of a domain completes in the cycle its last report is
  // seen, so the response can be set without another register stage. The
  // drained slices of the oldest epoch are kept apart as well, so the
  // completion needs no select by the oldest epoch.
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      report_oldest[d] = advanced[d] ? report_after[d] : report_now[d];
      report_oldest_failed[d] = advanced[d] ? report_after_failed[d] : report_now_failed[d];
      pending[d] = (current_epoch[d] != oldest_epoch[d]) && !announce[d];
      complete[d] = pending[d] && ((oldest_drained[d] | report_oldest[d]) == 4'hF);
      complete_error[d] = oldest_failed[d] | report_oldest_failed[d];
      oldest_following[d] = oldest_epoch[d] + 2'd1;
      oldest_next[d] = complete[d] ? oldest_following[d] : oldest_epoch[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      if (rst[d / 8]) begin
        drained[d] <= '0;
        failed[d] <= '0;
        oldest_epoch[d] <= '0;
      end else begin
        for (int e = 0; e < 4; e++) begin
          if (complete[d] && (oldest_epoch[d] == 2'(e))) begin
            drained[d][e] <= '0;
            failed[d][e] <= 1'b0;
          end else begin
            drained[d][e] <= drained[d][e] | report[d][e];
            failed[d][e] <= failed[d][e] | report_failed[d][e];
          end
        end
        oldest_epoch[d] <= oldest_next[d];
      end
    end
  end

  // one copy of the oldest epochs per response queue, whose slots all
  // select from them
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      if (rst[d / 8]) begin
        queue_epoch[0][d] <= '0;
        queue_epoch[1][d] <= '0;
      end else begin
        queue_epoch[0][d] <= oldest_next[d];
        queue_epoch[1][d] <= oldest_next[d];
      end
    end
  end

  // copies of drained and failed for the oldest epoch
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      if (rst[d / 8]) begin
        oldest_drained[d] <= '0;
        oldest_failed[d] <= 1'b0;
      end else begin
        if (complete[d]) begin
          oldest_drained[d] <= drained[d][oldest_following[d]] | report[d][oldest_following[d]];
          oldest_failed[d] <= failed[d][oldest_following[d]] | report_failed[d][oldest_following[d]];
        end else begin
          oldest_drained[d] <= oldest_drained[d] | report_oldest[d];
          oldest_failed[d] <= oldest_failed[d] | report_oldest_failed[d];
        end
      end
    end
  end

  // close_done broadcast, one domain a cycle
  logic [31:0] send;
  logic [4:0] send_domain;

  // lowest announcing domain, as a tree of two-way picks
  always_comb begin
    logic [31:0] found;
    logic [4:0] index [32];
    for (int d = 0; d < 32; d++) begin
      found[d] = announce[d];
      index[d] = 5'(d);
    end
    for (int step = 1; step < 32; step = step * 2) begin
      for (int d = 0; d < 32; d = d + 2 * step) begin
        if (!found[d]) begin
          found[d] = found[d + step];
          index[d] = index[d + step];
        end
      end
    end
    send_domain = index[0];
    send = found[0] ? (32'd1 << index[0]) : 32'd0;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      announce[d] <= !rst[d / 8] && ((announce[d] && !send[d]) || complete[d]);
    end
    close_done_valid <= !rst[0] && (announce != '0);
  end

  // The tagger counts open fences from the oldest epoch that the slices hold,
  // which stays one behind until the close_done has been sent. A fourth fence
  // would otherwise take the number of an epoch that the slices still hold
  // open, and its writes would not wait.
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      slices_oldest[d] = oldest_epoch[d] - 2'(announce[d]);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      if (complete[d]) begin
        announce_epoch[d] <= oldest_epoch[d];
      end
    end
    close_done_domain <= send_domain;
    close_done_epoch <= announce_epoch[send_domain];
  end

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      idle <= 1'b1;
    end else begin
      idle <= (current_epoch == oldest_epoch) && (announce == '0);
    end
  end

endmodule
