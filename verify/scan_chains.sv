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
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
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

    // a chain whose walking one never came out is still checked bit by bit,
    // at the longest length measured on its level, so that its failure names
    // a bit
    foreach (length[k]) begin
      checked[k] = length[k];
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        for (int j = 0; j < CHAINS; j++) begin
          if (level_of(j) == level_of(k) && length[j] > checked[k]) begin
            checked[k] = length[j];
          end
        end
      end
    end

    // alternating and per-chain data, bit n sent in this phase read n +
    // length - 1 shifts later
    total = 0;
    foreach (checked[k]) begin
      if (checked[k] > total) begin
        total = checked[k];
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
        logic expected;
        sent = offset - checked[k] + 1;
        if (checked[k] > 0 && sent >= 0 && sent < total) begin
          expected = pattern(k, sent, total) ^ inverts(checked[k]);
          if (data_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_bad[k] = sent;
              first_expected[k] = expected;
              first_seen[k] = data_out[k];
            end
            mismatches[k]++;
          end
        end
      end
    end

    report(total);
  end

  // every flop passes QN to the next scan input and the lockup latches do not
  // invert, so a chain must invert its data when its length is odd and only then
  function automatic logic inverts(int chain_length);
    return 1'(chain_length % 2);
  endfunction

  function automatic int level_of(int chain);
    return (chain < TOP_CHAINS) ? 0 : 1;
  endfunction

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("top chain %0d (scan_out[%0d])", chain, chain);
    end else if (TOP_CHAINS == 0) begin
      return $sformatf("slice chain %0d (scan_out[%0d])", chain, chain);
    end
    return $sformatf("slice %0d chain %0d (scan_out[%0d])", (chain - TOP_CHAINS) / SLICE_CHAINS,
                     (chain - TOP_CHAINS) % SLICE_CHAINS, chain);
  endfunction

  task automatic report(int total);
    int shortest [2];
    int longest [2];
    shortest = '{0, 0};
    longest = '{0, 0};
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      string shifted;
      int level;
      name = chain_name(k);
      level = level_of(k);
      if (length[k] != 0) begin
        shifted = $sformatf("%0d flops, %s", length[k], polarity[k] ? "inverted" : "true");
      end else begin
        shifted = known_at[k] == 0 ? "never known" : "walking one never seen";
      end
      $display("  %s: %s, %0d of %0d bits wrong", name, shifted, mismatches[k], total);

      if (checked[k] == 0) begin
        $display("FAIL %s: %s, and no chain of its level shifted to check it against", name, shifted);
        failed++;
      end else if (mismatches[k] != 0) begin
        string note;
        note = "";
        if (length[k] == 0) begin
          note = $sformatf(", checked at %0d flops (%s)", checked[k], shifted);
        end else if (polarity[k] !== inverts(length[k])) begin
          note = $sformatf(", %0d flops, yet %s", length[k], polarity[k] ? "inverted" : "true");
        end
        $display("FAIL %s bit %0d: expected %b, seen %b, %0d of %0d bits wrong%s", name, first_bad[k],
                 first_expected[k], first_seen[k], mismatches[k], total, note);
        failed++;
      end else if (length[k] == 0) begin
        $display("FAIL %s: %s", name, shifted);
        failed++;
      end else if (known_at[k] != length[k]) begin
        $display("FAIL %s: known after %0d shifts, walking one after %0d", name, known_at[k], length[k]);
        failed++;
      end else begin
        passed++;
      end

      if (length[k] == 0) begin
        continue;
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
