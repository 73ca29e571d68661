// =============================================================================
// sram_macro_model.sv
// Snapshot bank macro pins for the read path proof
// =============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [63:0] stored_word
);

  // The array is not kept. stored_word stands for the word at A_ADDR, and
  // the wrapper leaves it open, so that the proof makes it free and ties it
  // to the same bank of the other side. Both sides drive MEN, WEN, ADDR, DIN
  // and BM alike and REN never changes the array, so both arrays hold the
  // same words and every read of the real macro is one choice of that word.
  // The wrapper ties A_BIST_EN low, so the BIST pins and A_DLY go unread.
  logic [63:0] dout;

  // Read, write-through with REN, else hold
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      dout <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && !A_WEN && A_REN) begin
      dout <= stored_word;
    end
  end

  assign A_DOUT = dout;

endmodule
