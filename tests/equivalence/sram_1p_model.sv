// =============================================================================
// sram_1p_model.sv
// Accumulator memory model for the lane equivalence check
// =============================================================================

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // The check makes word an input of the lane, so that both sides read the
  // same free word. A write leaves the output as it was, as the wrapper's
  // macro does.
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (en && !we) begin
      rdata <= word;
    end
  end

  // Enables, and address and data where the macro uses them
  logic        seen_en;
  logic        seen_we;
  logic [8:0]  seen_addr;
  logic [63:0] seen_wdata;
  logic [63:0] seen_wmask;

  assign seen_en    = en;
  assign seen_we    = en && we;
  assign seen_addr  = en ? addr : '0;
  assign seen_wdata = (en && we) ? wdata & wmask : '0;
  assign seen_wmask = (en && we) ? wmask : '0;

endmodule
