// =============================================================================
// read_xbar.sv
// Bank output registers and per-lane read return
// =============================================================================

module read_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][63:0] bank_rdata,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][1:0]  grant_lane,

  output logic [3:0][63:0] fft_rdata,
  output logic [3:0]       rd_data_valid,
  output logic [3:0][63:0] rd_data
);

  localparam int LANES = 4;
  localparam int BANKS = 4;

  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0]       access_valid;
  logic [BANKS-1:0][1:0]  access_lane;
  logic [BANKS-1:0]       data_valid;
  logic [BANKS-1:0][1:0]  data_lane;

  // ---------------------------------------------------------------------------
  // Bank output registers
  // ---------------------------------------------------------------------------

  // Captured every cycle. The macro holds A_DOUT from its last read, so the
  // register keeps that word until the bank is read again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= bank_rdata;
    end
  end

  assign fft_rdata = bank_data;

  // ---------------------------------------------------------------------------
  // Grant pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_lane  <= '0;
      data_valid   <= '0;
      data_lane    <= '0;
    end else begin
      access_valid <= grant_valid;
      access_lane  <= grant_lane;
      data_valid   <= access_valid;
      data_lane    <= access_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane return registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= '0;
      rd_data       <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic        hit;
        logic [63:0] word;
        hit  = 1'b0;
        word = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (data_valid[bank] && data_lane[bank] == lane[1:0]) begin
            hit  = 1'b1;
            word = word | bank_data[bank];
          end
        end
        rd_data_valid[lane] <= hit;
        rd_data[lane]       <= word;
      end
    end
  end

endmodule
