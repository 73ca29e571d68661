// =============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] sync_stage;

  // Assert asynchronously, release after two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Scan controls reset directly from the pin
  assign rst_n_sync = test_mode ? rst_n : sync_stage[1];

endmodule
