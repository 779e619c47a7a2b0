// ============================================================================
// cordic_mag_tb.sv    Unit testbench of the CORDIC magnitude against vectors
// ============================================================================

module cordic_mag_tb;

  localparam int    LATENCY     = 13;
  localparam int    MAX_VECTORS = 4096;

  logic               clk = 1'b0;
  logic               rst;
  logic               in_valid;
  logic [8:0]         in_tag;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_valid;
  logic [8:0]         out_tag;
  logic [17:0]        out_mag;

  logic [31:0] info    [1];
  logic [63:0] vectors [MAX_VECTORS];
  int          sent_cycle [MAX_VECTORS];
  string       cases;
  int          count;
  int          flip;
  int          sent;
  int          received;
  int          errors;
  int          cycle;

  cordic_mag #(.TAG_W(9)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_mag   (out_mag)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Checker, on the falling edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst && $isunknown(out_valid)) begin
      $display("cordic_mag_tb: out_valid unknown after reset");
      errors = errors + 1;
    end
    if (!rst && out_valid) begin
      if (received >= sent) begin
        $display("cordic_mag_tb: output %0d without input", received);
        errors = errors + 1;
      end else begin
        if (out_mag !== vectors[received][17:0]) begin
          if (errors < 10) begin
            $display("cordic_mag_tb: vector %0d (%0d, %0d) gives %0d, expected %0d", received,
                     $signed(vectors[received][63:48]), $signed(vectors[received][47:32]),
                     out_mag, vectors[received][17:0]);
          end
          errors = errors + 1;
        end
        if (out_tag !== 9'(received)) begin
          $display("cordic_mag_tb: vector %0d carries tag %0d", received, out_tag);
          errors = errors + 1;
        end
        if (cycle - sent_cycle[received] != LATENCY) begin
          $display("cordic_mag_tb: vector %0d latency %0d", received, cycle - sent_cycle[received]);
          errors = errors + 1;
        end
      end
      received = received + 1;
    end
  end

  // ==========================================================================
  // Stimulus, vectors with random gaps; a reset cuts the first pass short
  // ==========================================================================

  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_tag   = 9'(int'($urandom));
    in_re    = 16'(int'($urandom));
    in_im    = 16'(int'($urandom));
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst      = 1'b1;
    in_valid = 1'b0;
    repeat (length - 1) idle_cycle();
    @(negedge clk);
    rst      = 1'b0;
    sent     = 0;
    received = 0;
  endtask

  task automatic run_vectors(input int limit);
    while (sent < limit) begin
      if ($urandom_range(0, 3) == 0) begin
        idle_cycle();
      end else begin
        @(negedge clk);
        in_valid         = 1'b1;
        in_tag           = 9'(sent);
        in_re            = vectors[sent][63:48];
        in_im            = vectors[sent][47:32];
        sent_cycle[sent] = cycle;
        sent             = sent + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_cordic";
    end
    $readmemh({cases, "/info.hex"}, info);
    $readmemh({cases, "/vectors.hex"}, vectors);
    count = int'(info[0]);
    if (count < 2 || count > MAX_VECTORS) begin
      $display("UNIT FAIL cordic_mag: bad vector count %0d", count);
      $fatal(1);
    end
    if ($value$plusargs("flip=%d", flip)) begin
      vectors[flip][0] = ~vectors[flip][0];
    end
    cycle    = 0;
    errors   = 0;
    rst      = 1'b1;
    repeat (3) idle_cycle();
    reset_pulse(1);

    // Reset with results in flight, then a full pass
    run_vectors($urandom_range(LATENCY, count - 1));
    reset_pulse(1);
    run_vectors(count);
    repeat (LATENCY + 4) idle_cycle();
    if (received != count) begin
      $display("cordic_mag_tb: %0d of %0d outputs", received, count);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("UNIT PASS cordic_mag: %0d vectors", count);
      $finish;
    end else begin
      $display("UNIT FAIL cordic_mag: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("UNIT FAIL cordic_mag: watchdog");
    $fatal(1);
  end

endmodule
