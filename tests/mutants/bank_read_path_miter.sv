// =============================================================================
// bank_read_path_miter.sv
// Bank read path against a mutated copy
// =============================================================================

module bank_read_path_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       bank_en,
  input  logic [3:0]       bank_we,
  input  logic [3:0][8:0]  bank_addr,
  input  logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_wmask,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][1:0]  grant_lane
);

  // ---------------------------------------------------------------------------
  // Both sides
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] golden_fft_rdata,     mutated_fft_rdata;
  logic [3:0]       golden_rd_data_valid, mutated_rd_data_valid;
  logic [3:0][63:0] golden_rd_data,       mutated_rd_data;

  bank_read_path golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (scan_en),
    .bank_en       (bank_en),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .fft_rdata     (golden_fft_rdata),
    .rd_data_valid (golden_rd_data_valid),
    .rd_data       (golden_rd_data)
  );

  bank_read_path_mutated mutated (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (scan_en),
    .bank_en       (bank_en),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .fft_rdata     (mutated_fft_rdata),
    .rd_data_valid (mutated_rd_data_valid),
    .rd_data       (mutated_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Reset start
  // ---------------------------------------------------------------------------
  // rst_n is held low for the first four edges and is free after them.
  // Registers start at any value, except that the two copies of a macro
  // power up with the same A_DOUT.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd4) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle != 3'd4) begin
      assume (!rst_n);
    end
    if (cycle == 3'd0) begin
      assume (golden.u_bank0.u_sram.dout == mutated.u_bank0.u_sram.dout);
      assume (golden.u_bank1.u_sram.dout == mutated.u_bank1.u_sram.dout);
      assume (golden.u_bank2.u_sram.dout == mutated.u_bank2.u_sram.dout);
      assume (golden.u_bank3.u_sram.dout == mutated.u_bank3.u_sram.dout);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (cycle == 3'd4) begin
      assert (golden_fft_rdata     == mutated_fft_rdata);
      assert (golden_rd_data_valid == mutated_rd_data_valid);
      assert (golden_rd_data       == mutated_rd_data);
    end
  end

endmodule
