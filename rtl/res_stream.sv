// ============================================================================
// res_stream.sv    Result stream output register and skid buffer
// ============================================================================

module res_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic [1:0]  held,
  output logic        last_taken,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_ready
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic work;
  logic gclk;

  assign work = rst | in_valid | res_valid | last_taken;

  clock_gate u_gate (
    .clk     (clk),
    .en      (work),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Output register and two skid entries
  // ==========================================================================

  // Entry 0 drives the port. Entries fill from 0 without holes.
  logic        skid_valid [1:2];
  logic        skid_last  [1:2];
  logic [31:0] skid_data  [1:2];
  logic        pop;
  logic [1:0]  remaining;

  // The port's ready only steers these registers, because a ready taken
  // through a flop first would repeat or lose a word
  assign pop       = res_valid & res_ready;
  assign held      = {1'b0, res_valid} + {1'b0, skid_valid[1]} + {1'b0, skid_valid[2]};
  assign remaining = held - {1'b0, pop};

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_valid     <= 1'b0;
      skid_valid[1] <= 1'b0;
      skid_valid[2] <= 1'b0;
    end
    else begin
      res_valid     <= (pop ? skid_valid[1] : res_valid) | (in_valid & (remaining == 2'd0));
      skid_valid[1] <= (pop ? skid_valid[2] : skid_valid[1]) | (in_valid & (remaining == 2'd1));
      skid_valid[2] <= (pop ? 1'b0 : skid_valid[2]) | (in_valid & (remaining == 2'd2));
    end
  end

  // Data words
  always_ff @(posedge gclk) begin
    if (in_valid && (remaining == 2'd0)) begin
      res_data <= in_data;
    end
    else if (pop) begin
      res_data <= skid_data[1];
    end

    if (in_valid && (remaining == 2'd1)) begin
      skid_data[1] <= in_data;
    end
    else if (pop) begin
      skid_data[1] <= skid_data[2];
    end

    if (in_valid && (remaining == 2'd2)) begin
      skid_data[2] <= in_data;
    end
  end

  // Last flags, reset because res_last is a control output
  always_ff @(posedge gclk) begin
    if (rst) begin
      res_last     <= 1'b0;
      skid_last[1] <= 1'b0;
      skid_last[2] <= 1'b0;
    end
    else begin
      if (in_valid && (remaining == 2'd0)) begin
        res_last <= in_last;
      end
      else if (pop) begin
        res_last <= skid_last[1];
      end

      if (in_valid && (remaining == 2'd1)) begin
        skid_last[1] <= in_last;
      end
      else if (pop) begin
        skid_last[1] <= skid_last[2];
      end

      if (in_valid && (remaining == 2'd2)) begin
        skid_last[2] <= in_last;
      end
    end
  end

  // Last word of a set accepted
  always_ff @(posedge gclk) begin
    if (rst) begin
      last_taken <= 1'b0;
    end
    else begin
      last_taken <= pop & res_last;
    end
  end

  // Checks start after the first reset, since rst itself is random before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // The producer never offers a fourth word
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(in_valid && (remaining == 2'd3)));
    end
  end

endmodule
