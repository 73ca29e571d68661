// =============================================================================
// bank_read_path.sv
// Snapshot banks and read_xbar of the top
// =============================================================================

// The proof inserts the four bank instances, bank_read and u_read_xbar of its
// side's picabo_acq.sv below the last label, so the unit follows the top as
// placed, mutations included.

module bank_read_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       bank_en,
  input  logic [3:0]       bank_we,
  input  logic [3:0][8:0]  bank_addr,
  input  logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_wmask,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][1:0]  grant_lane,
  output logic [3:0][63:0] fft_rdata,
  output logic [3:0]       rd_data_valid,
  output logic [3:0][63:0] rd_data
);

  logic             rst_n_sync;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       bank_read;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Banks and crossbar from picabo_acq
endmodule
