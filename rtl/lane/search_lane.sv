// =============================================================================
// search_lane.sv
// Search lane partition, one hypothesis at a time
// =============================================================================

module search_lane #(
  // Butterflies per FFT engine. The bank mapping, the fused pass and the
  // power unit are built for two, which is the only supported value.
  parameter int BUTTERFLIES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // hypothesis
  input  logic        hyp_valid,
  input  logic [10:0] hyp_doppler,
  input  logic [7:0]  hyp_tag,
  output logic        hyp_credit,

  // chips
  input  logic        code_valid,
  input  logic [31:0] code_chips,
  output logic        code_credit,

  // spectrum reads
  output logic        rd_valid,
  output logic [10:0] rd_addr,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,

  // result
  output logic        pk_valid,
  output logic [7:0]  pk_tag,
  output logic [10:0] pk_phase,
  output logic [16:0] pk_peak,
  output logic [16:0] pk_second,
  input  logic        pk_credit
);

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic        hyp_valid_q;
  logic [10:0] hyp_doppler_q;
  logic [7:0]  hyp_tag_q;
  logic        code_valid_q;
  logic [31:0] code_chips_q;
  logic        rd_data_valid_q;
  logic [63:0] rd_data_q;
  logic        pk_credit_q;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      hyp_valid_q     <= 1'b0;
      hyp_doppler_q   <= 11'd0;
      hyp_tag_q       <= 8'd0;
      code_valid_q    <= 1'b0;
      code_chips_q    <= 32'd0;
      rd_data_valid_q <= 1'b0;
      rd_data_q       <= 64'd0;
      pk_credit_q     <= 1'b0;
    end else begin
      hyp_valid_q     <= hyp_valid;
      hyp_doppler_q   <= hyp_doppler;
      hyp_tag_q       <= hyp_tag;
      code_valid_q    <= code_valid;
      code_chips_q    <= code_chips;
      rd_data_valid_q <= rd_data_valid;
      rd_data_q       <= rd_data;
      pk_credit_q     <= pk_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic        load_start;
  logic        load_done;
  logic        load_valid;
  logic [8:0]  load_row;
  logic [3:0]  load_chips;
  logic        engine_start;
  logic        engine_done;
  logic        engine_busy;
  logic        fetch_start;
  logic        block;
  logic [10:0] doppler;
  logic        step_valid;
  logic        step_upper;
  logic [8:0]  step_c;
  logic [63:0] step_x;
  logic        lookahead_valid;
  logic        lookahead_block;
  logic [8:0]  lookahead_c;
  logic        result_valid;
  logic        result_block;
  logic [8:0]  result_c;
  logic [63:0] result_low;
  logic [63:0] result_high;
  logic        power_busy;
  logic        sum_valid;
  logic [8:0]  sum_c;
  logic [3:0][16:0] sum_power;
  logic        peak_clear;
  logic [10:0] peak_phase;
  logic [16:0] peak_power;
  logic [16:0] second_power;

  lane_ctrl u_lane_ctrl (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .hyp_valid_q   (hyp_valid_q),
    .hyp_doppler_q (hyp_doppler_q),
    .hyp_tag_q     (hyp_tag_q),
    .hyp_credit    (hyp_credit),
    .load_start    (load_start),
    .load_done     (load_done),
    .engine_start  (engine_start),
    .engine_done   (engine_done),
    .engine_busy   (engine_busy),
    .power_busy    (power_busy),
    .block         (block),
    .doppler       (doppler),
    .peak_clear    (peak_clear),
    .peak_phase    (peak_phase),
    .peak_power    (peak_power),
    .second_power  (second_power),
    .pk_credit_q   (pk_credit_q),
    .pk_valid      (pk_valid),
    .pk_tag        (pk_tag),
    .pk_phase      (pk_phase),
    .pk_peak       (pk_peak),
    .pk_second     (pk_second)
  );

  code_loader u_code_loader (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .code_valid_q (code_valid_q),
    .code_chips_q (code_chips_q),
    .code_credit  (code_credit),
    .start        (load_start),
    .done         (load_done),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_chips   (load_chips)
  );

  fft_engine u_fft_engine (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .scan_en               (scan_en),
    .start                 (engine_start),
    .block                 (block),
    .done                  (engine_done),
    .fetch_start           (fetch_start),
    .busy                  (engine_busy),
    .load_valid            (load_valid),
    .load_row              (load_row),
    .load_chips            (load_chips),
    .step_valid            (step_valid),
    .step_upper            (step_upper),
    .step_c                (step_c),
    .step_x                (step_x),
    .power_lookahead_valid (lookahead_valid),
    .power_lookahead_block (lookahead_block),
    .power_lookahead_c     (lookahead_c),
    .power_valid           (result_valid),
    .power_block           (result_block),
    .power_c               (result_c),
    .power_low             (result_low),
    .power_high            (result_high)
  );

  product_port u_product_port (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .fetch_start     (fetch_start),
    .block           (block),
    .doppler         (doppler),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_data_valid_q (rd_data_valid_q),
    .rd_data_q       (rd_data_q),
    .step_valid      (step_valid),
    .step_upper      (step_upper),
    .step_c          (step_c),
    .step_x          (step_x)
  );

  power_unit u_power_unit (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .engine_busy     (engine_busy),
    .lookahead_valid (lookahead_valid),
    .lookahead_block (lookahead_block),
    .lookahead_c     (lookahead_c),
    .result_valid    (result_valid),
    .result_block    (result_block),
    .result_c        (result_c),
    .result_low      (result_low),
    .result_high     (result_high),
    .sum_valid       (sum_valid),
    .sum_c           (sum_c),
    .sum_power       (sum_power),
    .busy            (power_busy)
  );

  peak_tracker u_peak_tracker (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .clear        (peak_clear),
    .sum_valid    (sum_valid),
    .sum_c        (sum_c),
    .sum_power    (sum_power),
    .peak_phase   (peak_phase),
    .peak_power   (peak_power),
    .second_power (second_power)
  );

endmodule
