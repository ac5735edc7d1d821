module verify_scan_chains #(
  parameter int CHAINS = 72,
  parameter int TOP_CHAINS = 8
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICE_CHAINS = 16;
  localparam int GAP = 8;
  localparam real SPREAD = 0.02;

  int max_length;
  int cycle;
  int known_at [CHAINS];
  int length [CHAINS];
  logic polarity [CHAINS];
  int mismatches [CHAINS];
  int passed;
  int failed;

  // unknown until the first shift
  initial begin
    scan_in = 'x;
  end

  // scan_out is read and scan_in changes 1 ns ahead of each rising edge,
  // while the clock is low, so that a lockup latch at a chain end has passed
  // its flop's value. a bit driven before the rising edge of cycle c is then
  // read in cycle c + length - 1.
  task automatic shift(logic [CHAINS-1:0] data_in, output logic [CHAINS-1:0] data_out);
    scan_in = data_in;
    @(posedge clk);
    cycle++;
    #9ns;
    data_out = scan_out;
  endtask

  // per-chain pattern, alternating for the first half and then a hash of
  // chain and cycle, so that two swapped chains never match
  function automatic logic pattern(int chain, int offset, int total);
    logic [31:0] mixed;
    if (offset < total / 2) begin
      return 1'((offset + chain) % 2);
    end
    mixed = 32'(offset) * 32'h9e37_79b1 ^ 32'(chain) * 32'h85eb_ca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    return mixed[16];
  endfunction

  initial begin
    logic [CHAINS-1:0] data_out;
    int all_known;
    int start;
    int found;
    int total;
    max_length = 4096;
    if ($value$plusargs("max_length=%d", max_length)) begin
      $display("chains searched up to %0d flops", max_length);
    end
    foreach (length[k]) begin
      length[k] = 0;
      known_at[k] = 0;
    end
    @(negedge clk);

    // flush with zeros, every chain end becomes known after its length
    all_known = 0;
    while (all_known < CHAINS && cycle < max_length + GAP) begin
      shift('0, data_out);
      for (int k = 0; k < CHAINS; k++) begin
        if (known_at[k] == 0 && !$isunknown(data_out[k])) begin
          known_at[k] = cycle;
          polarity[k] = data_out[k];
          all_known++;
        end
      end
    end
    repeat (GAP) begin
      shift('0, data_out);
    end

    // walking one, its arrival gives the length
    shift('1, data_out);
    start = cycle;
    found = 0;
    while (1) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && known_at[k] != 0 && data_out[k] !== polarity[k]) begin
          length[k] = cycle - start + 1;
          found++;
        end
      end
      if (found == CHAINS || cycle >= start + max_length + GAP) begin
        break;
      end
      shift('0, data_out);
    end

    // alternating and per-chain data, checked against each chain's length
    total = 0;
    foreach (length[k]) begin
      if (length[k] > total) begin
        total = length[k];
      end
    end
    total = total + 2 * GAP;
    for (int offset = 0; offset < 2 * total; offset++) begin
      logic [CHAINS-1:0] data_in;
      for (int k = 0; k < CHAINS; k++) begin
        data_in[k] = (offset < total) ? pattern(k, offset, total) : 1'b0;
      end
      shift(data_in, data_out);
      for (int k = 0; k < CHAINS; k++) begin
        int sent;
        sent = offset - length[k] + 1;
        if (length[k] > 0 && sent >= 0 && sent < total) begin
          if (data_out[k] !== (pattern(k, sent, total) ^ polarity[k])) begin
            mismatches[k]++;
          end
        end
      end
    end

    report(total);
  end

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("top chain %0d", chain);
    end else if (TOP_CHAINS == 0) begin
      return $sformatf("slice chain %0d", chain);
    end
    return $sformatf("slice %0d chain %0d", (chain - TOP_CHAINS) / SLICE_CHAINS, (chain - TOP_CHAINS) % SLICE_CHAINS);
  endfunction

  task automatic report(int total);
    int shortest [2];
    int longest [2];
    shortest = '{0, 0};
    longest = '{0, 0};
    for (int k = 0; k < CHAINS; k++) begin
      int level;
      level = (k < TOP_CHAINS) ? 0 : 1;
      if (length[k] == 0) begin
        $display("FAIL scan_out[%0d] %s: %s", k, chain_name(k), known_at[k] == 0 ? "never known" : "walking one never seen");
        failed++;
        continue;
      end
      $display("  scan_out[%0d] %s: %0d flops, %s, %0d mismatches in %0d bits", k, chain_name(k), length[k],
               polarity[k] ? "inverted" : "true", mismatches[k], total);
      if (mismatches[k] != 0) begin
        $display("FAIL scan_out[%0d] does not carry its own pattern", k);
        failed++;
      end else if (known_at[k] != length[k]) begin
        $display("FAIL scan_out[%0d] known after %0d shifts, walking one after %0d", k, known_at[k], length[k]);
        failed++;
      end else begin
        passed++;
      end
      if (shortest[level] == 0 || length[k] < shortest[level]) begin
        shortest[level] = length[k];
      end
      if (length[k] > longest[level]) begin
        longest[level] = length[k];
      end
    end
    for (int level = (TOP_CHAINS == 0) ? 1 : 0; level < 2; level++) begin
      string name;
      name = (level == 0) ? "top" : "slice";
      $display("%s chains from %0d to %0d flops", name, shortest[level], longest[level]);
      if (shortest[level] == 0 || real'(longest[level]) > real'(shortest[level]) * (1.0 + SPREAD)) begin
        $display("FAIL %s chain lengths differ by more than %0.0f%%", name, SPREAD * 100.0);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan-shift failed");
    end
    $finish;
  endtask

endmodule
