// =============================================================================
// sram_2p_model.sv
// Working memory model for the lane equivalence check
// =============================================================================

module sram_2p_512x32 (
  input  logic        clk,

  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // The check makes word an input of the lane, so that both sides read the
  // same free word. The output holds between reads, as the macro's does.
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= word;
    end
  end

  // Enables, and address and data where the macro uses them
  logic        seen_rd_en;
  logic        seen_wr_en;
  logic [8:0]  seen_rd_addr;
  logic [8:0]  seen_wr_addr;
  logic [31:0] seen_wr_data;

  assign seen_rd_en   = rd_en;
  assign seen_wr_en   = wr_en;
  assign seen_rd_addr = rd_en ? rd_addr : '0;
  assign seen_wr_addr = wr_en ? wr_addr : '0;
  assign seen_wr_data = wr_en ? wr_data : '0;

endmodule
