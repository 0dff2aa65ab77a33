// ------------------------------------------------------------------------------
// scan_shift_tb.sv    Shifts random bits through every scan chain
// ------------------------------------------------------------------------------

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 64;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  scan_harness harness (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Longest chain
  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  initial begin
    int shifts = longest() + EXTRA;
    bit pattern [CHAINS][];
    int mismatches [CHAINS];
    int first_miss [CHAINS];
    bit failed = 1'b0;

    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      foreach (pattern[chain][shift]) begin
        pattern[chain][shift] = 1'($urandom);
      end
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    // Scan_out is read with the clock low, after `shift` rising edges, and the
    // next bit is driven then. A chain of length L shows the bit of shift - L.
    #20;
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = shift;
            end
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d bits out after %0d shifts", chain, shifts - LENGTH[chain], LENGTH[chain]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, first at shift %0d", chain, mismatches[chain],
                 shifts - LENGTH[chain], first_miss[chain]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
