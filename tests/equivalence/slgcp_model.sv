// =============================================================================
// slgcp_model.sv
// Clock gate cell model for the equivalence reader
// =============================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      open_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
