// =============================================================================
// snapshot_fft.sv
// In-place 2048-point DIT transform of both snapshot blocks
// =============================================================================

module snapshot_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             done,

  output logic [3:0]       fft_en,
  output logic [3:0]       fft_we,
  output logic [3:0][8:0]  fft_addr,
  output logic [3:0][63:0] fft_wdata,
  input  logic [3:0][63:0] fft_rdata
);

  // Every stage takes 1,024 butterfly cycles plus the pipeline drain, so the
  // next stage never reads a word before it is written and never meets a
  // write of the previous stage on a bank.
  localparam logic [10:0] STAGE_CYCLES = 11'd1030;
  localparam logic [3:0]  LAST_STAGE   = 4'd11;

  // ---------------------------------------------------------------------------
  // Word index helpers
  // ---------------------------------------------------------------------------

  // Word index of a butterfly pair in stages 2 to 11: the pair number with
  // one bit inserted at position stage - 2 (0 for the lower word, 1 for the
  // upper word).
  function automatic logic [9:0] pair_word(input logic [8:0] pair, input logic [3:0] stage, input logic upper);
    logic [9:0] word;
    for (int i = 0; i < 10; i++) begin
      if (i < int'(stage) - 2) begin
        word[i] = pair[i];
      end else if (i == int'(stage) - 2) begin
        word[i] = upper;
      end else begin
        word[i] = pair[(i + 8) % 9];
      end
    end
    return word;
  endfunction

  function automatic logic [9:0] twiddle_step(input logic [3:0] stage);
    logic [9:0] step;
    step = '0;
    for (int s = 2; s <= 11; s++) begin
      if (stage == s[3:0]) begin
        step[11 - s] = 1'b1;
      end
    end
    return step;
  endfunction

  // Raw byte {Q, I} to complex {im, re}, each value times 2048
  function automatic logic [31:0] expand_sample(input logic [7:0] sample);
    return {sample[7], sample[7:4], 11'd0, sample[3], sample[3:0], 11'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates (run 19 energy table, row T3)
  // ---------------------------------------------------------------------------

  logic        running;
  logic        settled;
  logic [1:0]  drain;
  logic        sequence_clk;
  logic        datapath_clk;

  // Every gate stays open through reset and for the first edge after it, so
  // that each gated register takes the value that it took free-running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
      drain   <= '0;
    end else begin
      settled <= 1'b1;
      drain   <= {drain[0], running};
    end
  end

  // Outside a transform the sequencer and the schedule hold their idle
  // values. The twiddle table and the partial products settle two edges
  // after the last butterfly, and the datapath then holds.
  clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (running || start || done || !settled),
    .test_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (running || drain != '0 || !settled),
    .test_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage sequencer
  // ---------------------------------------------------------------------------

  logic        block;
  logic [3:0]  stage;
  logic [10:0] cycle;

  logic        next_running;
  logic        next_block;
  logic [3:0]  next_stage;
  logic [10:0] next_cycle;
  logic        finish;

  always_comb begin
    next_running = running;
    next_block   = block;
    next_stage   = stage;
    next_cycle   = cycle + 11'd1;
    finish       = 1'b0;
    if (!running) begin
      next_cycle = '0;
      if (start) begin
        next_running = 1'b1;
        next_block   = 1'b0;
        next_stage   = 4'd1;
      end
    end else if (cycle == STAGE_CYCLES - 11'd1) begin
      next_cycle = '0;
      if (stage == LAST_STAGE) begin
        next_stage = 4'd1;
        next_block = 1'b1;
        if (block) begin
          next_running = 1'b0;
          finish       = 1'b1;
        end
      end else begin
        next_stage = stage + 4'd1;
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      block   <= 1'b0;
      stage   <= 4'd1;
      cycle   <= '0;
      done    <= 1'b0;
    end else begin
      running <= next_running;
      block   <= next_block;
      stage   <= next_stage;
      cycle   <= next_cycle;
      done    <= finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Access schedule
  // ---------------------------------------------------------------------------

  // The schedule registers are loaded from the next sequencer state, so each
  // one holds its value in the cycle it names. Butterfly n of a stage takes
  // its multiplier operand in cycle n + 2 and its adder operand in n + 4, and
  // its result is in the output register in n + 5.
  //
  // Stage 1 writes word n in cycle n + 5. It reads raw word q in cycle 4q, or
  // in 4q - 1 when q mod 4 = 3 to keep off the bank being written in 4q. The
  // raw word stays in the bank output register for its four butterflies,
  // because a write leaves the macro output unchanged.
  //
  // Later stages read the upper word of pair k in cycle 2k and the lower word
  // in 2k + 1, and write them back in 2k + 7 and 2k + 6. With this offset no
  // read and write meet on one bank in any stage.

  logic        read_go;
  logic [9:0]  read_word;
  logic        write_go;
  logic [9:0]  write_word;
  logic [9:0]  twiddle_index;

  logic [1:0]  multiply_bank;
  logic [1:0]  add_bank;
  logic        first_stage;
  logic        next_first_stage;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_go       <= 1'b0;
      read_word     <= '0;
      write_go      <= 1'b0;
      write_word    <= '0;
      twiddle_index <= '0;
      multiply_bank <= '0;
      add_bank      <= '0;
    end else begin
      logic [10:0] multiply_number;
      logic [10:0] add_number;
      logic [10:0] stage_one_write;
      logic [10:0] pair_write;
      logic [9:0]  upper_word;
      logic [9:0]  lower_word;
      logic [7:0]  raw_group;
      logic        raw_now;
      logic        raw_early;

      multiply_number = next_cycle - 11'd2;
      add_number      = next_cycle - 11'd4;
      stage_one_write = next_cycle - 11'd5;
      pair_write      = next_cycle - 11'd6;

      // Reads
      raw_now   = (next_cycle[1:0] == 2'd0) && (next_cycle[3:2] != 2'd3);
      raw_early = (next_cycle[1:0] == 2'd3) && (next_cycle[3:2] == 2'd2);
      raw_group = next_cycle[9:2] + {7'd0, raw_early};
      if (next_first_stage) begin
        read_go   <= next_running && !next_cycle[10] && (raw_now || raw_early);
        read_word <= {2'b11, raw_group};
      end else begin
        read_go   <= next_running && !next_cycle[10];
        read_word <= pair_word(next_cycle[9:1], next_stage, !next_cycle[0]);
      end

      // Writes
      if (next_first_stage) begin
        write_go   <= next_running && (next_cycle >= 11'd5) && (next_cycle <= 11'd1028);
        write_word <= stage_one_write[9:0];
      end else begin
        write_go   <= next_running && (next_cycle >= 11'd6) && (next_cycle <= 11'd1029);
        write_word <= pair_word(pair_write[9:1], next_stage, pair_write[0]);
      end

      // Twiddle index n * 2^(11 - stage) modulo 1024 for butterfly n
      if (next_cycle <= 11'd2) begin
        twiddle_index <= '0;
      end else begin
        twiddle_index <= twiddle_index + twiddle_step(next_stage);
      end

      // Multiplier operand from the upper word
      if (next_first_stage) begin
        multiply_bank <= multiply_number[3:2];
      end else begin
        upper_word    = pair_word(multiply_number[9:1], next_stage, 1'b1);
        multiply_bank <= upper_word[1:0];
      end

      // Adder operand from the lower word
      if (next_first_stage) begin
        add_bank <= add_number[3:2];
      end else begin
        lower_word = pair_word(add_number[9:1], next_stage, 1'b0);
        add_bank   <= lower_word[1:0];
      end
    end
  end

  assign first_stage      = (stage == 4'd1);
  assign next_first_stage = (next_stage == 4'd1);

  // Single-port banks
  fft_bank_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_go && write_go && read_word[1:0] == write_word[1:0]));

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------

  logic [8:0]         twiddle_offset;
  logic               twiddle_swap;
  logic [8:0]         twiddle_entry;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  // Octant fold
  assign twiddle_offset = twiddle_index[8:0];
  assign twiddle_swap   = twiddle_offset > 9'd256;
  assign twiddle_entry  = twiddle_swap ? 9'd0 - twiddle_offset : twiddle_offset;

  twiddle_rom u_twiddle (
    .clk      (datapath_clk),
    .entry    (twiddle_entry),
    .swap     (twiddle_swap),
    .quadrant (twiddle_index[9]),
    .wr       (twiddle_re),
    .wi       (twiddle_im)
  );

  // ---------------------------------------------------------------------------
  // Multiplier operand
  // ---------------------------------------------------------------------------

  logic [63:0] multiply_word;
  logic [1:0]  multiply_byte;
  logic [7:0]  multiply_sample;
  logic        multiply_hold;
  logic [31:0] operand_hold;
  logic [31:0] operand_b;

  // Butterfly n = cycle - 2 takes raw byte 2 (n mod 4) + 1 in stage 1, and
  // the held half when n is odd in later stages
  assign multiply_byte   = {~cycle[1], cycle[0]};
  assign multiply_word   = fft_rdata[multiply_bank];
  assign multiply_sample = multiply_word[16*multiply_byte + 8 +: 8];
  assign multiply_hold   = !first_stage && cycle[0];

  // The upper half of the word is held for the odd butterfly, because a
  // same-bank read replaces the word in the next cycle. Both registers hold
  // while the transform is idle, so lane reads do not toggle the multiplier.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_hold <= '0;
      operand_b    <= '0;
    end else if (running) begin
      operand_hold <= multiply_word[63:32];
      if (multiply_hold) begin
        operand_b <= operand_hold;
      end else if (first_stage) begin
        operand_b <= expand_sample(multiply_sample);
      end else begin
        operand_b <= multiply_word[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  // The twiddle is split into a signed upper byte and an unsigned lower byte.
  // Each part is a sum of two 16 x 8 products, and the rounding constant of
  // the 14-bit shift rides on the lower part.
  logic signed [7:0] twiddle_re_upper;
  logic signed [7:0] twiddle_im_upper;
  logic signed [8:0] twiddle_re_lower;
  logic signed [8:0] twiddle_im_lower;

  assign twiddle_re_upper = twiddle_re[15:8];
  assign twiddle_im_upper = twiddle_im[15:8];
  assign twiddle_re_lower = {1'b0, twiddle_re[7:0]};
  assign twiddle_im_lower = {1'b0, twiddle_im[7:0]};

  logic signed [24:0] real_lower_full;
  logic signed [24:0] imag_lower_full;
  logic signed [21:0] real_upper_full;
  logic signed [21:0] imag_upper_full;

  assign real_lower_full = b_re * twiddle_re_lower - b_im * twiddle_im_lower + 25'sd8192;
  assign imag_lower_full = b_re * twiddle_im_lower + b_im * twiddle_re_lower + 25'sd8192;
  assign real_upper_full = b_re * twiddle_re_upper - b_im * twiddle_im_upper;
  assign imag_upper_full = b_re * twiddle_im_upper + b_im * twiddle_re_upper;

  // Only bits 14 to 29 of the product are kept, so the lower part loses its
  // bits below 8, which cannot carry into the upper part, and the upper part
  // its bits above 21
  logic [16:0] real_lower;
  logic [16:0] imag_lower;
  logic [21:0] real_upper;
  logic [21:0] imag_upper;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_lower <= '0;
      imag_lower <= '0;
      real_upper <= '0;
      imag_upper <= '0;
    end else begin
      real_lower <= real_lower_full[24:8];
      imag_lower <= imag_lower_full[24:8];
      real_upper <= real_upper_full;
      imag_upper <= imag_upper_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly add
  // ---------------------------------------------------------------------------

  logic [21:0]        real_sum;
  logic [21:0]        imag_sum;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  assign real_sum   = real_upper + {{5{real_lower[16]}}, real_lower};
  assign imag_sum   = imag_upper + {{5{imag_lower[16]}}, imag_lower};
  assign product_re = real_sum[21:6];
  assign product_im = imag_sum[21:6];

  // The product is kept at 16 bits and the butterfly output is not saturated.
  // Samples of 4 bits give |x| <= 8 * sqrt(2) * 2048 = 23,170, and a halving
  // stage adds at most about 1.1 to that through rounding, so no value comes
  // near 32,767 and the saturation of the butterfly never acts.
  function automatic logic product_fits(input logic signed [15:0] b_real, input logic signed [15:0] b_imag,
                                        input logic signed [15:0] w_real, input logic signed [15:0] w_imag);
    logic signed [33:0] real_full;
    logic signed [33:0] imag_full;
    real_full = (b_real * w_real - b_imag * w_imag + 34'sd8192) >>> 14;
    imag_full = (b_real * w_imag + b_imag * w_real + 34'sd8192) >>> 14;
    return (real_full >= -34'sd32768) && (real_full <= 34'sd32767) && (imag_full >= -34'sd32768) && (imag_full <= 34'sd32767);
  endfunction

  product_range : assert property (@(posedge clk) disable iff (!rst_n)
    (running && (cycle >= 11'd3) && (cycle <= 11'd1026)) |-> product_fits(b_re, b_im, twiddle_re, twiddle_im));

  logic [63:0]        add_word;
  logic [7:0]         add_sample;
  logic [31:0]        operand_a;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  // Butterfly n = cycle - 4 takes raw byte 2 (n mod 4) in stage 1, and the
  // upper half when n is odd in later stages
  assign add_word   = fft_rdata[add_bank];
  assign add_sample = add_word[16*cycle[1:0] +: 8];

  always_comb begin
    if (first_stage) begin
      operand_a = expand_sample(add_sample);
    end else if (cycle[0]) begin
      operand_a = add_word[63:32];
    end else begin
      operand_a = add_word[31:0];
    end
  end

  assign a_re          = operand_a[15:0];
  assign a_im          = operand_a[31:16];
  assign sum_re        = a_re + product_re + 17'sd1;
  assign sum_im        = a_im + product_im + 17'sd1;
  assign difference_re = a_re - product_re + 17'sd1;
  assign difference_im = a_im - product_im + 17'sd1;

  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [63:0] result_hold;

  // Outside a transform the results keep the last butterfly, where they
  // followed lane reads of bank 3 before, and nothing reads them.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
      result_b <= '0;
    end else begin
      result_a <= {sum_im[16:1], sum_re[16:1]};
      result_b <= {difference_im[16:1], difference_re[16:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  // In stages 2 to 11 the even butterfly waits in result_hold. The lower word
  // takes both A results, and result_hold then keeps both B results for the
  // upper word in the following cycle.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_hold <= '0;
    end else if (cycle[0]) begin
      result_hold <= {result_b, result_a};
    end else begin
      result_hold <= {result_b, result_hold[63:32]};
    end
  end

  logic [63:0] write_data;

  always_comb begin
    if (first_stage) begin
      write_data = {result_b, result_a};
    end else if (cycle[0]) begin
      write_data = result_hold;
    end else begin
      write_data = {result_a, result_hold[31:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic read_hit;
      logic write_hit;
      read_hit        = read_go && (read_word[1:0] == bank[1:0]);
      write_hit       = write_go && (write_word[1:0] == bank[1:0]);
      fft_en[bank]    = read_hit || write_hit;
      fft_we[bank]    = write_hit;
      fft_addr[bank]  = {block, write_hit ? write_word[9:2] : read_word[9:2]};
      fft_wdata[bank] = write_data;
    end
  end

endmodule
