// ============================================================================
// cordic_mag.sv    Pipelined vectoring CORDIC magnitude
// ============================================================================

module cordic_mag #(
  parameter int TAG_W = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic signed [15:0]  in_re,
  input  logic signed [15:0]  in_im,
  output logic                out_valid,
  output logic [TAG_W-1:0]    out_tag,
  output logic [17:0]         out_mag
);

  localparam int ITERATIONS     = 12;
  localparam int CORDIC_LATENCY = ITERATIONS + 1;
  localparam int WIDTH          = 19;

  logic                      gclk;
  logic                      gate_enable;
  logic [CORDIC_LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0]          tag_pipe [CORDIC_LATENCY];
  logic signed [WIDTH-1:0]   x_pipe   [CORDIC_LATENCY];
  logic signed [WIDTH-1:0]   y_pipe   [CORDIC_LATENCY];

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign gate_enable = in_valid | (|valid_pipe) | rst;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[CORDIC_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge gclk) begin
    tag_pipe[0] <= in_tag;
    for (int k = 1; k <= ITERATIONS; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // ==========================================================================
  // Fold into the right half plane
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (in_re[15]) begin
      x_pipe[0] <= -WIDTH'(in_re);
      y_pipe[0] <= -WIDTH'(in_im);
    end else begin
      x_pipe[0] <= WIDTH'(in_re);
      y_pipe[0] <= WIDTH'(in_im);
    end
  end

  // ==========================================================================
  // Iterations
  // ==========================================================================

  // Each shift rounds half up, which is the floor shift plus the last bit
  // shifted out. Both updates are one adder with an inverted operand and a
  // carry-in.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic                    x_round;
    logic                    y_round;
    logic                    turn_down;
    logic signed [WIDTH-1:0] x_addend;
    logic signed [WIDTH-1:0] y_addend;
    logic                    x_carry;
    logic                    y_carry;

    if (i == 0) begin : g_exact
      assign x_round = 1'b0;
      assign y_round = 1'b0;
    end else begin : g_rounded
      assign x_round = x_pipe[i][i-1];
      assign y_round = y_pipe[i][i-1];
    end

    always_comb begin
      x_shifted = x_pipe[i] >>> i;
      y_shifted = y_pipe[i] >>> i;
      turn_down = ~y_pipe[i][WIDTH-1];

      // x + rnd(y) or x - rnd(y)
      x_addend = turn_down ? y_shifted : ~y_shifted;
      x_carry  = turn_down ? y_round : ~y_round;

      // y - rnd(x) or y + rnd(x)
      y_addend = turn_down ? ~x_shifted : x_shifted;
      y_carry  = turn_down ? ~x_round : x_round;
    end

    always_ff @(posedge gclk) begin
      x_pipe[i+1] <= x_pipe[i] + x_addend + WIDTH'(x_carry);
      y_pipe[i+1] <= y_pipe[i] + y_addend + WIDTH'(y_carry);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign out_valid = valid_pipe[ITERATIONS];
  assign out_tag   = tag_pipe[ITERATIONS];
  assign out_mag   = x_pipe[ITERATIONS][17:0];

endmodule
