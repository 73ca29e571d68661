// =============================================================================
// read_xbar.sv
// Bank output registers and per-lane read return
// =============================================================================

module read_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][63:0] bank_rdata,
  input  logic [3:0]       bank_read,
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
  // Clock gates (run 19 energy table, row T1)
  // ---------------------------------------------------------------------------

  // Every gate stays open through reset and for the first edge after it, so
  // that each gated register takes the value that it took free-running.
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank output registers
  // ---------------------------------------------------------------------------

  // The macro holds A_DOUT from its last read, so the register keeps that
  // word until the bank is read again. It is clocked only at the edge after
  // a read, where the word can change.
  logic [BANKS-1:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_read;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_done[bank] || !settled),
      .test_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[bank] <= '0;
      end else begin
        bank_data[bank] <= bank_rdata[bank];
      end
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

  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0][63:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane]  = 1'b0;
      lane_word[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (data_valid[bank] && data_lane[bank] == lane[1:0]) begin
          lane_hit[lane]  = 1'b1;
          lane_word[lane] = lane_word[lane] | bank_data[bank];
        end
      end
    end
  end

  // A return register clears the cycle after its word, so the registers
  // are clocked only for words and for those clears.
  logic return_clk;

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (lane_hit != '0 || rd_data_valid != '0 || !settled),
    .test_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= '0;
      rd_data       <= '0;
    end else begin
      rd_data_valid <= lane_hit;
      rd_data       <= lane_word;
    end
  end

endmodule
