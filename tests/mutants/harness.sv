// =============================================================================
// harness.sv
// Lane modules in their reset and port context
// =============================================================================

// Every module takes its reset through a reset_sync, as in the lane, so that
// a reset lasts at least two clock edges inside however short it is at rst_n.

module product_port_synced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        fetch_start,
  input  logic        block,
  input  logic [10:0] doppler,
  output logic        rd_valid,
  output logic [10:0] rd_addr,
  input  logic        rd_data_valid_q,
  input  logic [63:0] rd_data_q,
  output logic        step_valid,
  output logic        step_upper,
  output logic [8:0]  step_c,
  output logic [63:0] step_x
);

  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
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

endmodule

// The lane drives hyp_credit and code_credit straight from these modules to
// its ports, and the top captures each in a register that the same rst_n
// clears at once. Comparing the capture register instead of the port judges
// what the top can see during a reset. The top's own reset_sync asserts with
// the lane's, so one instance stands for both.

module hyp_credit_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hyp_valid_q,
  input  logic [10:0] hyp_doppler_q,
  input  logic [7:0]  hyp_tag_q,
  input  logic        load_done,
  input  logic        engine_done,
  input  logic        engine_busy,
  input  logic        power_busy,
  input  logic [10:0] peak_phase,
  input  logic [16:0] peak_power,
  input  logic [16:0] second_power,
  input  logic        pk_credit_q,
  output logic        credit_in,
  output logic        load_start,
  output logic        engine_start,
  output logic        block,
  output logic [10:0] doppler,
  output logic        peak_clear,
  output logic        pk_valid,
  output logic [7:0]  pk_tag,
  output logic [10:0] pk_phase,
  output logic [16:0] pk_peak,
  output logic [16:0] pk_second
);

  logic rst_n_sync;
  logic hyp_credit;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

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

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= hyp_credit;
    end
  end

endmodule

module code_credit_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        code_valid_q,
  input  logic [31:0] code_chips_q,
  input  logic        start,
  output logic        credit_in,
  output logic        done,
  output logic        load_valid,
  output logic [8:0]  load_row,
  output logic [3:0]  load_chips
);

  logic rst_n_sync;
  logic code_credit;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  code_loader u_code_loader (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .code_valid_q (code_valid_q),
    .code_chips_q (code_chips_q),
    .code_credit  (code_credit),
    .start        (start),
    .done         (done),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_chips   (load_chips)
  );

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= code_credit;
    end
  end

endmodule

// Only the engine's busy is compared. It is decoded from the pass state and
// the item valid bits, which run on the free clock and no datapath value
// reaches, and it is the only thing that gates the datapath clock. Where it
// matches, the whole engine does.

module fft_engine_busy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        start,
  input  logic        block,
  input  logic        load_valid,
  input  logic [8:0]  load_row,
  input  logic [3:0]  load_chips,
  input  logic        step_valid,
  input  logic        step_upper,
  input  logic [8:0]  step_c,
  input  logic [63:0] step_x,
  output logic        busy
);

  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  fft_engine u_fft_engine (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .scan_en               (scan_en),
    .start                 (start),
    .block                 (block),
    .done                  (),
    .fetch_start           (),
    .busy                  (busy),
    .load_valid            (load_valid),
    .load_row              (load_row),
    .load_chips            (load_chips),
    .step_valid            (step_valid),
    .step_upper            (step_upper),
    .step_c                (step_c),
    .step_x                (step_x),
    .power_lookahead_valid (),
    .power_lookahead_block (),
    .power_lookahead_c     (),
    .power_valid           (),
    .power_block           (),
    .power_c               (),
    .power_low             (),
    .power_high            ()
  );

endmodule
