// =============================================================================
// product_port.sv
// Spectrum read requests and fused-pass step sequencing
// =============================================================================

module product_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass control
  input  logic        fetch_start,
  input  logic        block,
  input  logic [10:0] doppler,

  // bank read port
  output logic        rd_valid,
  output logic [10:0] rd_addr,
  input  logic        rd_data_valid_q,
  input  logic [63:0] rd_data_q,

  // steps to the FFT engine
  output logic        step_valid,
  output logic        step_upper,
  output logic [8:0]  step_c,
  output logic [63:0] step_x
);

  // ---------------------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------------------
  // Each half of the spectrum (k and k + 1024) is read as runs of four words.
  // The lower half leads by one run, so that the upper step of every k comes
  // eight steps after its lower step and reads what that step wrote. An odd
  // Doppler bin straddles words and adds one leading word to each half.
  localparam int         WINDOW = 8;
  localparam logic [7:0] RUNS   = 8'd128;

  logic       active;
  logic       odd;
  logic [9:0] first_word;
  logic       run_upper;
  logic [2:0] run_left;
  logic [7:0] lower_runs;
  logic [7:0] upper_runs;
  logic [9:0] lower_word;
  logic [9:0] upper_word;
  logic [3:0] outstanding;
  logic       request_block;

  logic       issue;
  logic       run_end;
  logic [7:0] next_lower_runs;
  logic [7:0] next_upper_runs;
  logic       next_upper;
  logic       next_first;
  logic [9:0] word_offset;

  assign issue   = active && (outstanding < 4'(WINDOW));
  assign run_end = (run_left == 3'd1);

  assign next_lower_runs = lower_runs + 8'(run_end && !run_upper);
  assign next_upper_runs = upper_runs + 8'(run_end && run_upper);
  assign next_upper      = (next_lower_runs == RUNS) || (next_lower_runs >= next_upper_runs + 8'd2);
  assign next_first      = next_upper ? (next_upper_runs == 8'd0) : (next_lower_runs == 8'd0);
  assign word_offset     = run_upper ? upper_word + first_word + 10'd512 : lower_word + first_word;

  // ---------------------------------------------------------------------------
  // Port clock (run 19 energy table, row L4)
  // ---------------------------------------------------------------------------
  // Nothing below moves without a fetch_start, an active request sequence or
  // returning data, so the clock stops outside them. rd_valid and rd_addr are
  // boundary registers and stay on clk. The gate is held open through reset,
  // so that the registers settle.
  logic port_clk;

  clock_gate u_cg_port (
    .clk       (clk),
    .enable    (!rst_n || fetch_start || active || rd_data_valid_q),
    .test_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr  <= 11'd0;
    end else begin
      rd_valid <= issue;
      if (!fetch_start && issue) begin
        rd_addr <= {request_block, word_offset};
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      odd           <= 1'b0;
      first_word    <= 10'd0;
      request_block <= 1'b0;
      run_upper     <= 1'b0;
      run_left      <= 3'd0;
      lower_runs    <= 8'd0;
      upper_runs    <= 8'd0;
      lower_word    <= 10'd0;
      upper_word    <= 10'd0;
    end else begin
      if (fetch_start) begin
        active        <= 1'b1;
        odd           <= doppler[0];
        first_word    <= doppler[10:1];
        request_block <= block;
        run_upper     <= 1'b0;
        run_left      <= doppler[0] ? 3'd5 : 3'd4;
        lower_runs    <= 8'd0;
        upper_runs    <= 8'd0;
        lower_word    <= 10'd0;
        upper_word    <= 10'd0;
      end else if (issue) begin
        if (run_upper) begin
          upper_word <= upper_word + 10'd1;
        end else begin
          lower_word <= lower_word + 10'd1;
        end
        if (run_end) begin
          lower_runs <= next_lower_runs;
          upper_runs <= next_upper_runs;
          run_upper  <= next_upper;
          run_left   <= (odd && next_first) ? 3'd5 : 3'd4;
          if (next_lower_runs == RUNS && next_upper_runs == RUNS) begin
            active <= 1'b0;
          end
        end else begin
          run_left <= run_left - 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request window
  // ---------------------------------------------------------------------------
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(rd_data_valid_q);
    end
  end

  // Half and leading-word flag of each request, in request order
  logic [WINDOW-1:0] tag_upper;
  logic [WINDOW-1:0] tag_lead;
  logic [2:0]        tag_write;
  logic [2:0]        tag_read;
  logic              issue_lead;

  assign issue_lead = odd && (run_upper ? upper_word == 10'd0 : lower_word == 10'd0);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_upper <= '0;
      tag_lead  <= '0;
      tag_write <= 3'd0;
      tag_read  <= 3'd0;
    end else begin
      if (issue) begin
        tag_upper[tag_write] <= run_upper;
        tag_lead[tag_write]  <= issue_lead;
        tag_write            <= tag_write + 3'd1;
      end
      if (rd_data_valid_q) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  logic        data_upper;
  logic        data_lead;
  logic [31:0] lower_held;
  logic [31:0] upper_held;
  logic [31:0] held;
  logic [8:0]  lower_steps;
  logic [8:0]  upper_steps;
  logic [8:0]  steps;

  assign data_upper = tag_upper[tag_read];
  assign data_lead  = tag_lead[tag_read];
  assign held       = data_upper ? upper_held : lower_held;
  assign steps      = data_upper ? upper_steps : lower_steps;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_steps <= 9'd0;
      upper_steps <= 9'd0;
    end else begin
      if (fetch_start) begin
        lower_steps <= 9'd0;
        upper_steps <= 9'd0;
      end else if (rd_data_valid_q) begin
        if (!data_lead && data_upper) begin
          upper_steps <= upper_steps + 9'd1;
        end
        if (!data_lead && !data_upper) begin
          lower_steps <= lower_steps + 9'd1;
        end
      end
    end
  end

  // Held words (run 19 energy table, row L4)
  // Each half's held word has a gate of its own in place of a load
  // multiplexer, open only for a word of that half.
  logic upper_load;
  logic lower_load;
  logic upper_held_clk;
  logic lower_held_clk;

  assign upper_load = !fetch_start && rd_data_valid_q && data_upper;
  assign lower_load = !fetch_start && rd_data_valid_q && !data_upper;

  clock_gate u_cg_upper_held (
    .clk       (clk),
    .enable    (!rst_n || upper_load),
    .test_en   (scan_en),
    .gated_clk (upper_held_clk)
  );

  clock_gate u_cg_lower_held (
    .clk       (clk),
    .enable    (!rst_n || lower_load),
    .test_en   (scan_en),
    .gated_clk (lower_held_clk)
  );

  always_ff @(posedge upper_held_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_held <= 32'd0;
    end else begin
      upper_held <= rd_data_q[63:32];
    end
  end

  always_ff @(posedge lower_held_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_held <= 32'd0;
    end else begin
      lower_held <= rd_data_q[63:32];
    end
  end

  // Step j of a half covers k = 2j and 2j + 1, whose pair starts at point bitrev11(2j)
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      step_c[i] = steps[8 - i];
    end
  end

  assign step_valid = rd_data_valid_q && !data_lead;
  assign step_upper = data_upper;
  assign step_x     = odd ? {rd_data_q[31:0], held} : rd_data_q;

endmodule
