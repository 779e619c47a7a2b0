// ============================================================================
// fft64_tb.sv    Unit testbench of the FFT against vectors
// ============================================================================

module fft64_tb;

  localparam int    LATENCY        = 78;
  localparam int    MAX_TRANSFORMS = 256;
  localparam int    RECORD         = 129;

  logic               clk = 1'b0;
  logic               rst;
  logic               in_valid;
  logic               in_first;
  logic               in_inverse;
  logic [3:0]         in_tag;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_valid;
  logic               out_first;
  logic               out_inverse;
  logic [3:0]         out_tag;
  logic [5:0]         out_pos;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  logic [31:0] info    [1];
  logic [31:0] vectors [MAX_TRANSFORMS*RECORD];
  int          start_cycle [MAX_TRANSFORMS];
  string       cases;
  int          count;
  int          flip;
  int          gap_mode;
  int          sent;
  int          received;
  int          errors;
  int          cycle;

  fft64 dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_inverse  (in_inverse),
    .in_tag      (in_tag),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_inverse (out_inverse),
    .out_tag     (out_tag),
    .out_pos     (out_pos),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Checker, with output k*64+p due LATENCY+p cycles after input 0 of k
  // ==========================================================================

  always @(negedge clk) begin
    if (!rst && $isunknown(out_valid)) begin
      $display("fft64_tb: out_valid unknown after reset");
      errors = errors + 1;
    end
    if (!rst && out_valid) begin
      int transform;
      int position;
      int base;
      transform = received / 64;
      position  = received % 64;
      base      = transform * RECORD;
      if (transform >= sent) begin
        $display("fft64_tb: output %0d without input", received);
        errors = errors + 1;
      end else begin
        if ({out_re, out_im} !== vectors[base+65+position]) begin
          if (errors < 10) begin
            $display("fft64_tb: transform %0d position %0d gives (%0d, %0d), expected (%0d, %0d)",
                     transform, position, out_re, out_im,
                     $signed(vectors[base+65+position][31:16]), $signed(vectors[base+65+position][15:0]));
          end
          errors = errors + 1;
        end
        if (out_pos !== 6'(position) || out_first !== (position == 0) ||
            out_inverse !== vectors[base][0] || out_tag !== 4'(transform)) begin
          $display("fft64_tb: transform %0d position %0d has pos %0d first %0d inverse %0d tag %0d",
                   transform, position, out_pos, out_first, out_inverse, out_tag);
          errors = errors + 1;
        end
        if (cycle != start_cycle[transform] + LATENCY + position) begin
          $display("fft64_tb: transform %0d position %0d at cycle %0d, due %0d", transform, position,
                   cycle, start_cycle[transform] + LATENCY + position);
          errors = errors + 1;
        end
      end
      received = received + 1;
    end
  end

  // ==========================================================================
  // Stimulus, transforms back to back and after gaps
  // ==========================================================================

  task automatic idle_cycle();
    @(negedge clk);
    in_valid   = 1'b0;
    in_tag     = 4'(int'($urandom));
    in_first   = 1'(int'($urandom));
    in_inverse = 1'(int'($urandom));
    in_re      = 16'(int'($urandom));
    in_im      = 16'(int'($urandom));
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

  // Sends transforms 0 to last-1 and then cut_at values of transform last
  task automatic run_transforms(input int last, input int cut_at);
    for (int k = 0; k <= last; k++) begin
      int values;
      values   = (k == last) ? cut_at : 64;
      gap_mode = k % 3;
      if (gap_mode == 1) begin
        repeat ($urandom_range(1, 20)) idle_cycle();
      end else if (gap_mode == 2) begin
        repeat ($urandom_range(60, 120)) idle_cycle();
      end
      for (int p = 0; p < values; p++) begin
        @(negedge clk);
        in_valid   = 1'b1;
        in_first   = (p == 0);
        in_inverse = vectors[k*RECORD][0];
        in_tag     = 4'(k);
        in_re      = vectors[k*RECORD+1+p][31:16];
        in_im      = vectors[k*RECORD+1+p][15:0];
        if (p == 0) begin
          start_cycle[k] = cycle;
        end
      end
      if (values == 64) begin
        sent = sent + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_fft64";
    end
    $readmemh({cases, "/info.hex"}, info);
    $readmemh({cases, "/vectors.hex"}, vectors);
    count = int'(info[0]);
    if (count < 4 || count > MAX_TRANSFORMS) begin
      $display("UNIT FAIL fft64: bad transform count %0d", count);
      $fatal(1);
    end
    if ($value$plusargs("flip=%d", flip)) begin
      vectors[(flip / 64) * RECORD + 65 + flip % 64][0] = ~vectors[(flip / 64) * RECORD + 65 + flip % 64][0];
    end
    cycle    = 0;
    errors   = 0;
    rst      = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_tag   = '0;
    repeat (3) idle_cycle();
    reset_pulse(1);

    // Reset inside a transform, with earlier ones in flight, then a full pass
    run_transforms($urandom_range(2, count - 1), $urandom_range(1, 63));
    reset_pulse(1);
    run_transforms(count, 0);
    repeat (LATENCY + 70) idle_cycle();
    if (received != count * 64) begin
      $display("fft64_tb: %0d of %0d outputs", received, count * 64);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("UNIT PASS fft64: %0d transforms", count);
      $finish;
    end else begin
      $display("UNIT FAIL fft64: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("UNIT FAIL fft64: watchdog");
    $fatal(1);
  end

endmodule
