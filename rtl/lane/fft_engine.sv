// =============================================================================
// fft_engine.sv
// Radix-2 FFT engine with conflict-free memory mapping
// =============================================================================

module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass control
  input  logic        start,
  input  logic        block,
  output logic        done,
  output logic        fetch_start,
  output logic        busy,

  // code samples
  input  logic        load_valid,
  input  logic [8:0]  load_row,
  input  logic [3:0]  load_chips,

  // fused pass steps
  input  logic        step_valid,
  input  logic        step_upper,
  input  logic [8:0]  step_c,
  input  logic [63:0] step_x,

  // last inverse stage to the power unit
  output logic        power_lookahead_valid,
  output logic        power_lookahead_block,
  output logic [8:0]  power_lookahead_c,
  output logic        power_valid,
  output logic        power_block,
  output logic [8:0]  power_c,
  output logic [63:0] power_low,
  output logic [63:0] power_high
);

  // ---------------------------------------------------------------------------
  // Bank mapping
  // ---------------------------------------------------------------------------
  // Point bit i selects bank vector (i mod 3) + 1, so any two adjacent bits and
  // the pairs (0, 10) and (9, 10) give four different banks. Row = point[10:2].
  localparam logic [10:0] BANK0_MASK = 11'b01101101101;
  localparam logic [10:0] BANK1_MASK = 11'b10110110110;

  function automatic logic [1:0] bank_of(input logic [10:0] point);
    return {^(point & BANK1_MASK), ^(point & BANK0_MASK)};
  endfunction

  // Item descriptor carried down the pipeline
  typedef struct packed {
    logic       valid;
    logic       fused;
    logic       upper;
    logic       inverse;
    logic       block;
    logic [3:0] bit_index;
    logic [8:0] c;
  } item_t;

  // Butterfly kinds, as in butterfly.sv
  localparam logic [1:0] KIND_DIF   = 2'd0;
  localparam logic [1:0] KIND_DIT   = 2'd1;
  localparam logic [1:0] KIND_LOWER = 2'd2;
  localparam logic [1:0] KIND_UPPER = 2'd3;

  function automatic logic [1:0] kind_of(input logic fused, input logic upper, input logic inverse);
    if (fused) begin
      return upper ? KIND_UPPER : KIND_LOWER;
    end
    return inverse ? KIND_DIT : KIND_DIF;
  endfunction

  // Butterfly bit a and partner bit q
  function automatic logic [3:0] partner_of(input logic fused, input logic [3:0] bit_index);
    if (fused) begin
      return 4'd10;
    end
    return (bit_index == 4'd10) ? 4'd9 : bit_index + 4'd1;
  endfunction

  // First point of the item: c with zeros inserted at bits a and q
  function automatic logic [10:0] base_point(input logic fused, input logic [3:0] bit_index, input logic [8:0] c);
    logic [3:0]  low_bit;
    logic [10:0] low_mask;
    logic [10:0] high_mask;
    if (fused) begin
      return {1'b0, c, 1'b0};
    end
    low_bit   = (bit_index == 4'd10) ? 4'd9 : bit_index;
    low_mask  = (11'd1 << low_bit) - 11'd1;
    high_mask = ~((11'd4 << low_bit) - 11'd1);
    return ({2'b00, c} & low_mask) | ({c, 2'b00} & high_mask);
  endfunction

  // Points of the item in butterfly order: (0, 1) for butterfly 0, (2, 3) for butterfly 1
  function automatic logic [3:0][10:0] points_of(input logic fused, input logic [3:0] bit_index, input logic [8:0] c);
    logic [10:0]      base;
    logic [10:0]      step_a;
    logic [10:0]      step_q;
    logic [3:0][10:0] points;
    base      = base_point(fused, bit_index, c);
    step_a    = 11'd1 << bit_index;
    step_q    = 11'd1 << partner_of(fused, bit_index);
    points[0] = base;
    points[1] = base | step_a;
    points[2] = base | step_q;
    points[3] = base | step_a | step_q;
    return points;
  endfunction

  function automatic logic [3:0][1:0] banks_of(input logic [3:0][10:0] points);
    logic [3:0][1:0] banks;
    for (int i = 0; i < 4; i++) begin
      banks[i] = bank_of(points[i]);
    end
    return banks;
  endfunction

  // Row presented to each bank
  function automatic logic [3:0][8:0] rows_of(input logic [3:0][10:0] points, input logic [3:0][1:0] banks);
    logic [3:0][8:0] rows;
    rows = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (banks[i] == 2'(j)) begin
          rows[j] = rows[j] | points[i][10:2];
        end
      end
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass sequencing
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_FORWARD,
    ST_FUSED,
    ST_DRAIN,
    ST_INVERSE
  } state_t;

  // Forward and inverse stages follow each other without a drain. A point is
  // issued by the next stage at most 256 places earlier in c than by the
  // stage before, so it is read at least 256 cycles after that stage read
  // it, long after its write 7 edges later. The fused pass visits points in
  // bit-reversed order, so the inverse pass waits until its last write lands.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // The first step returns at least 7 cycles after fetch_start, two in the
  // product port and five in the read loop, so it never arrives while forward
  // stage 10 still issues. The fused reads then stay at least 30 cycles
  // behind that stage's writes of the same points.
  localparam logic [8:0] FETCH_LEAD_C = 9'd507;

  state_t     state;
  logic [3:0] bit_index;
  logic [8:0] c;
  logic [9:0] step_count;
  logic [2:0] drain_count;
  logic       pass_block;

  // Control clock (run 19 energy table, row L4)
  // Between passes every item is invalid and all zero, so the sequencing, item
  // and decode registers hold until start. The gate is held open through
  // reset, so that the registers settle.
  logic control_clk;

  clock_gate u_cg_control (
    .clk       (clk),
    .enable    (!rst_n || start || busy),
    .test_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      bit_index   <= 4'd0;
      c           <= 9'd0;
      step_count  <= 10'd0;
      drain_count <= 3'd0;
      pass_block  <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state      <= ST_FORWARD;
            bit_index  <= 4'd10;
            c          <= 9'd0;
            pass_block <= block;
          end
        end

        ST_FORWARD: begin
          c <= c + 9'd1;
          if (c == 9'd511) begin
            if (bit_index == 4'd1) begin
              state      <= ST_FUSED;
              step_count <= 10'd0;
            end else begin
              bit_index <= bit_index - 4'd1;
            end
          end
        end

        ST_FUSED: begin
          if (step_valid) begin
            step_count <= step_count + 10'd1;
            if (step_count == 10'd1023) begin
              state       <= ST_DRAIN;
              drain_count <= DRAIN_CYCLES - 3'd1;
            end
          end
        end

        ST_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            state     <= ST_INVERSE;
            bit_index <= 4'd1;
            c         <= 9'd0;
          end
        end

        ST_INVERSE: begin
          c <= c + 9'd1;
          if (c == 9'd511) begin
            if (bit_index == 4'd10) begin
              state <= ST_IDLE;
            end else begin
              bit_index <= bit_index + 4'd1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign done        = (state == ST_INVERSE) && (bit_index == 4'd10) && (c == 9'd511);
  assign fetch_start = (state == ST_FORWARD) && (bit_index == 4'd1) && (c == FETCH_LEAD_C);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  item_t issue;

  always_comb begin
    issue = '0;
    if (state == ST_FORWARD || state == ST_INVERSE) begin
      issue.valid     = 1'b1;
      issue.inverse   = (state == ST_INVERSE);
      issue.block     = pass_block;
      issue.bit_index = bit_index;
      issue.c         = c;
    end else if (state == ST_FUSED && step_valid) begin
      issue.valid     = 1'b1;
      issue.fused     = 1'b1;
      issue.upper     = step_upper;
      issue.block     = pass_block;
      issue.bit_index = 4'd0;
      issue.c         = step_c;
    end
  end

  // Item pipeline: SRAM access, SRAM output register, operands, products,
  // product sums, results. An upper fused step reads what its lower step
  // wrote and is issued at least eight steps after it, which leaves room for
  // one more stage. A deeper pipeline needs a longer lead of the lower half in
  // the product port.
  item_t item_access;
  item_t item_read;
  item_t item_operand;
  item_t item_product;
  item_t item_sum;
  item_t item_result;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_access  <= '0;
      item_read    <= '0;
      item_operand <= '0;
      item_product <= '0;
      item_sum     <= '0;
      item_result  <= '0;
    end else begin
      item_access  <= issue;
      item_read    <= item_access;
      item_operand <= item_read;
      item_product <= item_operand;
      item_sum     <= item_product;
      item_result  <= item_sum;
    end
  end

  assign busy = (state != ST_IDLE) || item_access.valid || item_read.valid || item_operand.valid
             || item_product.valid || item_sum.valid || item_result.valid;

  // Controls decoded one stage ahead of their use, to keep the decode off the
  // operand, twiddle and product paths
  logic [3:0][1:0] read_banks;
  logic [9:0]      twiddle_index;
  logic [8:0]      twiddle_offset;
  logic [8:0]      twiddle_entry;
  logic            twiddle_swap;
  logic            twiddle_quadrant;
  logic [1:0]      operand_kind;
  logic [1:0]      w_from_x;
  logic            w_rotate;
  logic [1:0]      product_kind;
  logic [1:0]      result_kind;
  logic [3:1]      negate_0;
  logic [3:1]      negate_1;
  logic            flip_0;
  logic            flip_1;

  // Product signs: re = m0 +- m1, im = +-m2 +- m3 (m0 = x.re w.re, m1 = x.im w.im,
  // m2 = x.re w.im, m3 = x.im w.re). The fused pass forms conj(C) X.
  assign flip_0 = item_operand.inverse;
  assign flip_1 = item_operand.inverse ^ (item_operand.bit_index == 4'd10);

  // The table index is folded to its octant entry a stage ahead of the table,
  // so that the table's case starts from a register
  assign twiddle_index  = 10'({1'b0, item_access.c} << (4'd10 - item_access.bit_index));
  assign twiddle_offset = twiddle_index[8:0];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_banks       <= '0;
      twiddle_entry    <= 9'd0;
      twiddle_swap     <= 1'b0;
      twiddle_quadrant <= 1'b0;
      operand_kind     <= 2'd0;
      w_from_x         <= 2'b00;
      w_rotate         <= 1'b0;
      product_kind     <= 2'd0;
      result_kind      <= 2'd0;
      negate_0         <= 3'd0;
      negate_1         <= 3'd0;
    end else begin
      read_banks       <= banks_of(points_of(item_access.fused, item_access.bit_index, item_access.c));
      twiddle_entry    <= (twiddle_offset > 9'd256) ? 9'd0 - twiddle_offset : twiddle_offset;
      twiddle_swap     <= twiddle_offset > 9'd256;
      twiddle_quadrant <= twiddle_index[9];
      operand_kind     <= kind_of(item_access.fused, item_access.upper, item_access.inverse);
      w_from_x         <= {2{item_read.fused}};
      w_rotate         <= !item_read.fused && (item_read.bit_index == 4'd10);
      product_kind     <= kind_of(item_operand.fused, item_operand.upper, item_operand.inverse);
      result_kind      <= product_kind;
      negate_0         <= item_operand.fused ? 3'b100 : {1'b0, flip_0, !flip_0};
      negate_1         <= item_operand.fused ? 3'b100 : {1'b0, flip_1, !flip_1};
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------------------
  logic datapath_clk;

  clock_gate u_cg_datapath (
    .clk       (clk),
    .enable    (!rst_n || busy),
    .test_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Working memory
  // ---------------------------------------------------------------------------
  logic [3:0][10:0] issue_points;
  logic [3:0][1:0]  issue_banks;
  logic [3:0][8:0]  read_rows;
  logic [3:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][8:0]  write_rows;
  logic [3:0][31:0] write_data;

  assign issue_points = points_of(issue.fused, issue.bit_index, issue.c);
  assign issue_banks  = banks_of(issue_points);
  assign read_rows    = rows_of(issue_points, issue_banks);

  sram_2p_512x32 u_wm0 (
    .clk     (clk),
    .rd_en   (issue.valid),
    .rd_addr (read_rows[0]),
    .rd_data (read_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (write_rows[0]),
    .wr_data (write_data[0])
  );

  sram_2p_512x32 u_wm1 (
    .clk     (clk),
    .rd_en   (issue.valid),
    .rd_addr (read_rows[1]),
    .rd_data (read_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (write_rows[1]),
    .wr_data (write_data[1])
  );

  sram_2p_512x32 u_wm2 (
    .clk     (clk),
    .rd_en   (issue.valid),
    .rd_addr (read_rows[2]),
    .rd_data (read_data[2]),
    .wr_en   (write_enable[2]),
    .wr_addr (write_rows[2]),
    .wr_data (write_data[2])
  );

  sram_2p_512x32 u_wm3 (
    .clk     (clk),
    .rd_en   (issue.valid),
    .rd_addr (read_rows[3]),
    .rd_data (read_data[3]),
    .wr_en   (write_enable[3]),
    .wr_addr (write_rows[3]),
    .wr_data (write_data[3])
  );

  // SRAM output registers, without reset like the rest of the datapath
  // They load only behind a valid item, so that the butterflies' operands
  // hold in bubbles (run 19 energy table, row L2). The gate is held open
  // through reset.
  logic [3:0][31:0] read_q;
  logic             read_clk;

  clock_gate u_cg_read (
    .clk       (clk),
    .enable    (!rst_n || item_access.valid),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Operand routing
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] operands;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      operands[i] = read_q[read_banks[i]];
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddles
  // ---------------------------------------------------------------------------
  // Index (point mod 2^a) << (10 - a) serves both directions. Butterfly 1 of
  // the a = 10 stages needs W^(k+512) = -j W^k, taken by swapping the parts.
  // One table for each butterfly, so that each table's registers drive one
  // multiplier pair. A single table missed the period on its fan-out.
  logic signed [15:0] twiddle_re_0;
  logic signed [15:0] twiddle_im_0;
  logic signed [15:0] twiddle_re_1;
  logic signed [15:0] twiddle_im_1;

  twiddle_rom u_twiddle_rom_0 (
    .clk      (datapath_clk),
    .entry    (twiddle_entry),
    .swap     (twiddle_swap),
    .quadrant (twiddle_quadrant),
    .wr       (twiddle_re_0),
    .wi       (twiddle_im_0)
  );

  twiddle_rom u_twiddle_rom_1 (
    .clk      (datapath_clk),
    .entry    (twiddle_entry),
    .swap     (twiddle_swap),
    .quadrant (twiddle_quadrant),
    .wr       (twiddle_re_1),
    .wi       (twiddle_im_1)
  );

  // Spectrum samples wait for the code operands
  // Each delay stage loads only when the item that enters the matching
  // pipeline stage is fused, since no other item reads the samples (run 19
  // energy table, row L2).
  logic [63:0] x_delay_1;
  logic [63:0] x_delay_2;
  logic [63:0] x_delay_3;
  logic [2:0]  x_load;
  logic [2:0]  x_clk;

  assign x_load[0] = issue.valid && issue.fused;
  assign x_load[1] = item_access.valid && item_access.fused;
  assign x_load[2] = item_read.valid && item_read.fused;

  for (genvar g = 0; g < 3; g++) begin : g_x_delay
    clock_gate u_cg_x_delay (
      .clk       (clk),
      .enable    (!rst_n || x_load[g]),
      .test_en   (scan_en),
      .gated_clk (x_clk[g])
    );
  end

  always_ff @(posedge x_clk[0]) begin
    x_delay_1 <= step_x;
  end

  always_ff @(posedge x_clk[1]) begin
    x_delay_2 <= x_delay_1;
  end

  always_ff @(posedge x_clk[2]) begin
    x_delay_3 <= x_delay_2;
  end

  logic [15:0] w0_re;
  logic [15:0] w0_im;
  logic [15:0] w1_re;
  logic [15:0] w1_im;

  always_comb begin
    if (w_from_x[0]) begin
      w0_re = x_delay_3[15:0];
      w0_im = x_delay_3[31:16];
    end else begin
      w0_re = twiddle_re_0;
      w0_im = twiddle_im_0;
    end
    if (w_from_x[1]) begin
      w1_re = x_delay_3[47:32];
      w1_im = x_delay_3[63:48];
    end else begin
      w1_re = w_rotate ? twiddle_im_1 : twiddle_re_1;
      w1_im = w_rotate ? twiddle_re_1 : twiddle_im_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterflies
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] results;

  butterfly u_butterfly_0 (
    .clk          (datapath_clk),
    .operand_kind (operand_kind),
    .a_in         (operands[0]),
    .b_in         (operands[1]),
    .w_re         (w0_re),
    .w_im         (w0_im),
    .product_kind (product_kind),
    .negate_m1    (negate_0[1]),
    .negate_m2    (negate_0[2]),
    .negate_m3    (negate_0[3]),
    .result_kind  (result_kind),
    .out_a        (results[0]),
    .out_b        (results[1])
  );

  butterfly u_butterfly_1 (
    .clk          (datapath_clk),
    .operand_kind (operand_kind),
    .a_in         (operands[2]),
    .b_in         (operands[3]),
    .w_re         (w1_re),
    .w_im         (w1_im),
    .product_kind (product_kind),
    .negate_m1    (negate_1[1]),
    .negate_m2    (negate_1[2]),
    .negate_m3    (negate_1[3]),
    .result_kind  (result_kind),
    .out_a        (results[2]),
    .out_b        (results[3])
  );

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------
  logic             final_stage;
  logic [3:0][10:0] result_points;
  logic [3:0][1:0]  result_banks;
  logic [3:0][8:0]  result_rows;
  logic [1:0]       load_bank;

  assign final_stage   = item_result.inverse && (item_result.bit_index == 4'd10);
  assign result_points = points_of(item_result.fused, item_result.bit_index, item_result.c);
  assign result_banks  = banks_of(result_points);
  assign result_rows   = rows_of(result_points, result_banks);
  assign load_bank     = bank_of({load_row, 2'b00});

  // Code samples are +-8192 on the real part, so bank j takes sample j ^ B(4m)
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_enable[j] = load_valid || (item_result.valid && !final_stage);
      write_rows[j]   = load_valid ? load_row : result_rows[j];
      write_data[j]   = '0;
      if (load_valid) begin
        write_data[j] = load_chips[2'(j) ^ load_bank] ? 32'h0000_e000 : 32'h0000_2000;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (result_banks[i] == 2'(j)) begin
            write_data[j] = write_data[j] | results[i];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Power unit feed
  // ---------------------------------------------------------------------------
  // Stage a = 10 gives phases c, c + 512, c + 1024 and c + 1536 in this order.
  assign power_lookahead_valid = item_sum.valid && item_sum.inverse && (item_sum.bit_index == 4'd10);
  assign power_lookahead_block = item_sum.block;
  assign power_lookahead_c     = item_sum.c;
  assign power_valid           = item_result.valid && final_stage;
  assign power_block           = item_result.block;
  assign power_c               = item_result.c;
  assign power_low             = {results[2], results[0]};
  assign power_high            = {results[3], results[1]};

endmodule
