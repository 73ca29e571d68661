// =============================================================================
// product_port_miter.sv
// Product port against a mutated copy, one set of inputs
// =============================================================================

module product_port_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fetch_start,
  input  logic        block,
  input  logic [10:0] doppler,
  input  logic        rd_data_valid_q,
  input  logic [63:0] rd_data_q
);

  // ---------------------------------------------------------------------------
  // Both sides
  // ---------------------------------------------------------------------------
  logic        golden_rd_valid,   mutated_rd_valid;
  logic [10:0] golden_rd_addr,    mutated_rd_addr;
  logic        golden_step_valid, mutated_step_valid;
  logic        golden_step_upper, mutated_step_upper;
  logic [8:0]  golden_step_c,     mutated_step_c;
  logic [63:0] golden_step_x,     mutated_step_x;

  product_port_synced golden (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (scan_en),
    .fetch_start     (fetch_start),
    .block           (block),
    .doppler         (doppler),
    .rd_valid        (golden_rd_valid),
    .rd_addr         (golden_rd_addr),
    .rd_data_valid_q (rd_data_valid_q),
    .rd_data_q       (rd_data_q),
    .step_valid      (golden_step_valid),
    .step_upper      (golden_step_upper),
    .step_c          (golden_step_c),
    .step_x          (golden_step_x)
  );

  product_port_synced_mutated mutated (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (scan_en),
    .fetch_start     (fetch_start),
    .block           (block),
    .doppler         (doppler),
    .rd_valid        (mutated_rd_valid),
    .rd_addr         (mutated_rd_addr),
    .rd_data_valid_q (rd_data_valid_q),
    .rd_data_q       (rd_data_q),
    .step_valid      (mutated_step_valid),
    .step_upper      (mutated_step_upper),
    .step_c          (mutated_step_c),
    .step_x          (mutated_step_x)
  );

  // ---------------------------------------------------------------------------
  // Reset start
  // ---------------------------------------------------------------------------
  // rst_n is held low for the first four edges, as in the other proofs, and
  // is free after them. Registers start at any value.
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
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (cycle == 3'd4) begin
      assert (golden_rd_valid   == mutated_rd_valid);
      assert (golden_rd_addr    == mutated_rd_addr);
      assert (golden_step_valid == mutated_step_valid);
      assert (golden_step_upper == mutated_step_upper);
      assert (golden_step_c     == mutated_step_c);
      assert (golden_step_x     == mutated_step_x);
    end
  end

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------
  // Every register pairs with its copy, except upper_word, which the mutant
  // leaves at any value through reset. Only fetch_start sets active, and it
  // clears upper_word on both sides, so the pair is equal while active.
`ifdef LEMMAS
  always_comb begin
    if (cycle == 3'd4) begin
      assert (golden.u_reset_sync.sync_stage == mutated.u_reset_sync.sync_stage);
      assert (golden.u_product_port.active        == mutated.u_product_port.active);
      assert (golden.u_product_port.odd           == mutated.u_product_port.odd);
      assert (golden.u_product_port.first_word    == mutated.u_product_port.first_word);
      assert (golden.u_product_port.request_block == mutated.u_product_port.request_block);
      assert (golden.u_product_port.run_upper     == mutated.u_product_port.run_upper);
      assert (golden.u_product_port.run_left      == mutated.u_product_port.run_left);
      assert (golden.u_product_port.lower_runs    == mutated.u_product_port.lower_runs);
      assert (golden.u_product_port.upper_runs    == mutated.u_product_port.upper_runs);
      assert (golden.u_product_port.lower_word    == mutated.u_product_port.lower_word);
      assert (golden.u_product_port.outstanding   == mutated.u_product_port.outstanding);
      assert (golden.u_product_port.tag_upper     == mutated.u_product_port.tag_upper);
      assert (golden.u_product_port.tag_lead      == mutated.u_product_port.tag_lead);
      assert (golden.u_product_port.tag_write     == mutated.u_product_port.tag_write);
      assert (golden.u_product_port.tag_read      == mutated.u_product_port.tag_read);
      assert (golden.u_product_port.lower_steps   == mutated.u_product_port.lower_steps);
      assert (golden.u_product_port.upper_steps   == mutated.u_product_port.upper_steps);
      assert (golden.u_product_port.lower_held    == mutated.u_product_port.lower_held);
      assert (golden.u_product_port.upper_held    == mutated.u_product_port.upper_held);
      assert (golden.u_product_port.rd_valid      == mutated.u_product_port.rd_valid);
      assert (golden.u_product_port.rd_addr       == mutated.u_product_port.rd_addr);
      if (golden.u_product_port.active) begin
        assert (golden.u_product_port.upper_word == mutated.u_product_port.upper_word);
      end
    end
  end
`endif

endmodule
