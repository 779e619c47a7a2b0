// ============================================================================
// scan_shift_tb.sv    Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  WALK        = 64;
  localparam int  ALTERNATE   = 128;
  localparam real SHIFT_HALF  = 5.0;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int margin    = 64;
  int ring_skew = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
      end
    end
    void'($value$plusargs("margin=%d", margin));
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;
  wire         res_valid;
  wire         res_last;
  wire  [31:0] res_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  otdr dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ref_valid      (1'b0),
    .ref_i          (8'd0),
    .ref_q          (8'd0),
    .bs_valid       (1'b0),
    .bs_frame       (1'b0),
    .bs_i           (12'd0),
    .bs_q           (12'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both clocks run at the shift rate. ring_clk may be offset from clk so
  // that the lockup latches between the two domains are exercised.
  initial begin
    #(2 * SHIFT_HALF);
    forever begin
      clk = 1'b1;
      #(SHIFT_HALF) clk = 1'b0;
      #(SHIFT_HALF);
    end
  end

  initial begin
    void'($value$plusargs("ring_skew_ps=%d", ring_skew));
    #(2 * SHIFT_HALF + ring_skew / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(SHIFT_HALF) ring_clk = 1'b0;
      #(SHIFT_HALF);
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets a single one in zeros, a single zero in ones, the
  // sequence 0011 and then a pseudo-random tail seeded by the chain number,
  // so that no two chains carry the same stream.
  bit pattern  [CHAINS][2 * MAX_LENGTH];
  bit observed [CHAINS][3 * MAX_LENGTH];
  bit unknown  [CHAINS][3 * MAX_LENGTH];

  function automatic bit pattern_bit(int index, ref logic [15:0] lfsr);
    bit value;
    if (index < WALK) begin
      value = (index == 5);
    end else if (index < 2 * WALK) begin
      value = (index != WALK + 5);
    end else if (index < 2 * WALK + ALTERNATE) begin
      value = index[1];
    end else begin
      value = lfsr[0];
      lfsr  = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and observe
  // --------------------------------------------------------------------------

  int  total;
  int  longest;

  initial begin
    logic [15:0] lfsr;
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int index = 0; index < length[chain] + margin; index++) begin
        pattern[chain][index] = pattern_bit(index, lfsr);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total = 2 * longest + margin;

    // Inputs change and outputs are sampled at the falling edge of clk
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = (scan_out[chain] === 1'b1);
        unknown[chain][cycle]  = $isunknown(scan_out[chain]);
        scan_in[chain] = (cycle < length[chain] + margin) ? pattern[chain][cycle] : 1'b0;
      end
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // Every stage is an SDFH flop, whose only output is QN, so a chain of odd
  // length returns the pattern inverted. Lockup latches add no stage: each
  // holds its launching flop's value through the high phase of that flop's
  // clock.
  function automatic int mismatches(int chain, int delay, bit invert, output int first);
    int count = 0;
    first = -1;
    for (int index = 0; index < length[chain] + margin; index++) begin
      if (index + delay >= total) begin
        break;
      end
      if (unknown[chain][index + delay] ||
          observed[chain][index + delay] != (pattern[chain][index] ^ invert)) begin
        if (first < 0) begin
          first = index;
        end
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int errors;
      int unknowns = 0;
      bit invert = length[chain] % 2;
      errors = mismatches(chain, length[chain], invert, first);
      for (int cycle = length[chain]; cycle < length[chain] + margin + length[chain] && cycle < total; cycle++) begin
        unknowns += unknown[chain][cycle];
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d bits returned after %0d shifts, %s, no mismatch",
                 chain, length[chain] + margin, length[chain], invert ? "inverted" : "true");
      end else begin
        int best_delay  = -1;
        bit best_invert = 0;
        int best_errors = length[chain] + margin + 1;
        int ignored;
        failed++;
        for (int delay = 1; delay <= total - length[chain] - margin; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            int count = mismatches(chain, delay, polarity, ignored);
            if (count < best_errors) begin
              best_errors = count;
              best_delay  = delay;
              best_invert = polarity;
            end
          end
        end
        if (best_errors * 20 <= length[chain] + margin) begin
          $error("SCAN chain %0d: %0d of %0d bits wrong after %0d shifts (first at bit %0d, %0d unknown), closest fit %0d shifts %s with %0d wrong",
                 chain, errors, length[chain] + margin, length[chain], first, unknowns,
                 best_delay, best_invert ? "inverted" : "true", best_errors);
        end else begin
          $error("SCAN chain %0d: %0d of %0d bits wrong after %0d shifts (first at bit %0d, %0d unknown), no shift count fits",
                 chain, errors, length[chain] + margin, length[chain], first, unknowns);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(2.0 * SHIFT_HALF * (3 * MAX_LENGTH + 100));
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
