// ============================================================================
// reset_sync.sv    Reset synchronizer, active-low in, active-high out
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Assertion and release both take two clock edges
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
