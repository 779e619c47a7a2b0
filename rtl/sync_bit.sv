// ============================================================================
// sync_bit.sv    Two-flop synchronizer for one bit
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so that both stages form a plain chain
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
