// ============================================================================
// xcheck_tb.sv    Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF         = 0.5;
  localparam real RING_HALF         = 5.0;
  localparam real RING_PHASE        = 3.7;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  TAIL_CYCLES       = 400;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'h00;
  logic        res_ready     = 1'b0;
  wire  [7:0]  scan_out;
  wire         res_valid;
  wire         res_last;
  wire  [31:0] res_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  otdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ref_valid      (1'b0),
    .ref_i          (8'h00),
    .ref_q          (8'h00),
    .bs_valid       (1'b0),
    .bs_frame       (1'b0),
    .bs_i           (12'h000),
    .bs_q           (12'h000),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, once the
  // reset of that domain has been released.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_samples;
  int ring_samples;
  int unknown_count [string];
  int first_unknown [string];

  function automatic void note(string name, logic unknown, int sample);
    if (unknown) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = sample;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      note("res_valid", $isunknown(res_valid), core_samples);
      note("res_last", $isunknown(res_last), core_samples);
      for (int chain = 0; chain < 8; chain++) begin
        note($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]), core_samples);
      end
      note("res_data while res_valid", res_valid === 1'b1 && $isunknown(res_data), core_samples);
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      note("ring_out_valid", $isunknown(ring_out_valid), ring_samples);
      note("ring_out_data while ring_out_valid",
           ring_out_valid === 1'b1 && $isunknown(ring_out_data), ring_samples);
      ring_samples++;
    end
  end

  // --------------------------------------------------------------------------
  // Ring traffic
  // --------------------------------------------------------------------------

  // Bytes change at the falling edge of ring_clk. A packet is three bytes on
  // consecutive cycles, and one idle cycle follows each.
  task automatic ring_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  int ring_bytes_out;

  always @(posedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      ring_bytes_out++;
    end
  end

  // Writes, reads, a snapshot, a packet for a later node, one already done, a
  // partial packet and two packets back to back
  task automatic ring_burst();
    ring_bytes('{8'h80, 8'h00, 8'h07});
    ring_bytes('{8'h80, 8'h01, 8'h11});
    ring_bytes('{8'h00, 8'h01, 8'h00});
    ring_bytes('{8'h80, 8'h08, 8'h01});
    ring_bytes('{8'h00, 8'h08, 8'h00});
    ring_bytes('{8'h00, 8'h20, 8'h00});
    ring_bytes('{8'h00, 8'h10, 8'h00});
    ring_bytes('{8'h03, 8'h00, 8'h55});
    ring_bytes('{8'hc0, 8'h02, 8'haa});
    ring_bytes('{8'h80, 8'h02});
    ring_bytes('{8'h80, 8'h03, 8'h05, 8'h00, 8'h00, 8'h00});
    ring_bytes('{8'h00, 8'h03, 8'h00});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Both resets are low from time zero for exactly their minimum lengths:
  // rst_n for 64 rising edges of clk, ring_rst_n for 4 of ring_clk.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_armed = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_armed = 1'b1;
      end
    join

    repeat (IDLE_CYCLES / 2) @(posedge clk);
    res_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    ring_burst();
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    @(negedge clk);
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic judge();
    $display("XCHECK %0d core cycles and %0d ring cycles sampled, %0d ring bytes forwarded",
             core_samples, ring_samples, ring_bytes_out);
    if (ring_bytes_out == 0) begin
      $error("XCHECK the ring forwarded no byte of the burst");
    end
    foreach (unknown_count[name]) begin
      $error("XCHECK %s unknown in %0d sampled cycles, first in cycle %0d after release",
             name, unknown_count[name], first_unknown[name]);
    end
    if (unknown_count.num() == 0 && ring_bytes_out > 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown after reset", unknown_count.num());
    end
  endtask

  initial begin
    #(200_000.0);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
