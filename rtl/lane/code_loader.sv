// =============================================================================
// code_loader.sv
// Chip buffer and code sample writes into working memory
// =============================================================================

module code_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // chip stream
  input  logic        code_valid_q,
  input  logic [31:0] code_chips_q,
  output logic        code_credit,

  // pass control
  input  logic        start,
  output logic        done,

  // code samples to working memory
  output logic        load_valid,
  output logic [8:0]  load_row,
  output logic [3:0]  load_chips
);

  // ---------------------------------------------------------------------------
  // Chip buffer
  // ---------------------------------------------------------------------------
  // Two groups of four beats. Each beat register has its own clock gate in
  // place of a load multiplexer.
  localparam int BEATS = 8;

  logic [2:0]             write_beat;
  logic [2:0]             read_beat;
  logic [3:0]             stored_beats;
  logic [BEATS-1:0][31:0] beat_q;
  logic                   beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= 3'd0;
    end else if (code_valid_q) begin
      write_beat <= write_beat + 3'd1;
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic beat_clk;

    clock_gate u_cg_beat (
      .clk       (clk),
      .enable    (!rst_n || (code_valid_q && (write_beat == 3'(b)))),
      .test_en   (scan_en),
      .gated_clk (beat_clk)
    );

    logic [31:0] chips;

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        chips <= 32'd0;
      end else begin
        chips <= code_chips_q;
      end
    end

    assign beat_q[b] = chips;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_beats <= 4'd0;
    end else begin
      stored_beats <= stored_beats + 4'(code_valid_q) - 4'(beat_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample rows
  // ---------------------------------------------------------------------------
  // Row m holds samples 4m .. 4m + 3, which use chips 2m - 1, 2m and 2m + 1
  // (floor(n * 1023 / 2048)). Samples 4m + 1 and 4m + 3 step back one chip
  // from n = 1025 on.
  logic       active;
  logic [8:0] row;
  logic       previous_chip;
  logic [1:0] chip_pair;
  logic       advance;
  logic [3:0] row_chips;

  assign chip_pair = beat_q[read_beat][2 * row[3:0] +: 2];
  assign advance   = active && (stored_beats != 4'd0);
  assign beat_done = advance && (row[3:0] == 4'd15);

  always_comb begin
    row_chips[0] = (row == 9'd0) ? chip_pair[0] : previous_chip;
    row_chips[1] = row[8] ? previous_chip : chip_pair[0];
    row_chips[2] = chip_pair[0];
    row_chips[3] = row[8] ? chip_pair[0] : chip_pair[1];
  end

  // Load clock (run 19 energy table, row L4)
  // The row registers move only from start to one cycle after the last row, so
  // the clock stops outside a load. The beat counters and code_credit stay on
  // clk, because beats arrive while the lane is idle. The gate is held open
  // through reset, so that the registers settle.
  logic load_clk;

  clock_gate u_cg_load (
    .clk       (clk),
    .enable    (!rst_n || start || active || load_valid || done),
    .test_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_credit <= 1'b0;
    end else begin
      code_credit <= advance && (row[5:0] == 6'd63);
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      row           <= 9'd0;
      read_beat     <= 3'd0;
      previous_chip <= 1'b0;
      load_valid    <= 1'b0;
      load_row      <= 9'd0;
      load_chips    <= 4'd0;
      done          <= 1'b0;
    end else begin
      load_valid  <= advance;
      done        <= advance && (row == 9'd511);
      if (start) begin
        active <= 1'b1;
        row    <= 9'd0;
      end else if (advance) begin
        load_row      <= row;
        load_chips    <= row_chips;
        previous_chip <= chip_pair[1];
        row           <= row + 9'd1;
        if (row[3:0] == 4'd15) begin
          read_beat <= read_beat + 3'd1;
        end
        if (row == 9'd511) begin
          active <= 1'b0;
        end
      end
    end
  end

endmodule
