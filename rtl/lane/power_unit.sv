// =============================================================================
// power_unit.sv
// Code-phase power and two-block accumulation
// =============================================================================

module power_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        engine_busy,

  // last inverse stage
  input  logic        lookahead_valid,
  input  logic        lookahead_block,
  input  logic [8:0]  lookahead_c,
  input  logic        result_valid,
  input  logic        result_block,
  input  logic [8:0]  result_c,
  input  logic [63:0] result_low,
  input  logic [63:0] result_high,

  // summed power of phases c + 512 i
  output logic        sum_valid,
  output logic [8:0]  sum_c,
  output logic [3:0][16:0] sum_power,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic       square_valid;
  logic       square_block;
  logic [8:0] square_c;
  logic       control_clk;

  // Control clock (run 19 energy table, row L4)
  // These registers follow the engine's last item, which is all zero once the
  // engine and this unit are idle. The gate is held open through reset, so
  // that the registers settle.
  clock_gate u_cg_control (
    .clk       (clk),
    .enable    (!rst_n || engine_busy || busy),
    .test_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_block <= 1'b0;
      square_c     <= 9'd0;
      sum_valid    <= 1'b0;
      sum_c        <= 9'd0;
    end else begin
      square_valid <= result_valid;
      square_block <= result_block;
      square_c     <= result_c;
      sum_valid    <= square_valid && square_block;
      sum_c        <= square_c;
    end
  end

  assign busy = result_valid || square_valid || sum_valid;

  logic power_clk;

  clock_gate u_cg_power (
    .clk       (clk),
    .enable    (!rst_n || result_valid || square_valid),
    .test_en   (scan_en),
    .gated_clk (power_clk)
  );

  // ---------------------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------------------
  // Any part outside -8191 .. 8191 already gives (re^2 + im^2) >> 10 over
  // 65535, so only 14-bit squares are formed.
  logic [3:0][31:0] values;
  logic [3:0]       overflow;
  logic [3:0][26:0] magnitude;

  assign values = {result_high, result_low};

  function automatic logic in_range(input logic [2:0] top_bits);
    return (top_bits == 3'b000) || (top_bits == 3'b111);
  endfunction

  always_comb begin
    logic signed [13:0] part_re;
    logic signed [13:0] part_im;
    for (int i = 0; i < 4; i++) begin
      part_re      = values[i][13:0];
      part_im      = values[i][29:16];
      overflow[i]  = !in_range(values[i][15:13]) || !in_range(values[i][31:29]);
      magnitude[i] = part_re * part_re + part_im * part_im;
    end
  end

  // Power and sum registers carry no reset, since only valid items read them
  logic [3:0]       square_high;
  logic [3:0][15:0] square_power;

  always_ff @(posedge power_clk) begin
    for (int i = 0; i < 4; i++) begin
      square_high[i]  <= overflow[i] || magnitude[i][26];
      square_power[i] <= magnitude[i][25:10];
    end
  end

  logic [3:0][15:0] power;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      power[i] = square_high[i] ? 16'hffff : square_power[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------
  // Block 0 writes word c, block 1 reads it back two cycles ahead of its own power.
  logic        acc_en;
  logic        acc_we;
  logic [8:0]  acc_addr;
  logic [63:0] acc_rdata;
  logic [63:0] acc_q;

  assign acc_we   = square_valid && !square_block;
  assign acc_en   = acc_we || (lookahead_valid && lookahead_block);
  assign acc_addr = acc_we ? square_c : lookahead_c;

  sram_1p_512x64 u_acc (
    .clk   (clk),
    .en    (acc_en),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (power),
    .wmask ({64{1'b1}}),
    .rdata (acc_rdata)
  );

  always_ff @(posedge power_clk) begin
    acc_q <= acc_rdata;
  end

  logic [3:0][16:0] next_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_sum[i] = 17'(power[i]) + 17'(acc_q[16 * i +: 16]);
    end
  end

  always_ff @(posedge power_clk) begin
    sum_power <= next_sum;
  end

endmodule
