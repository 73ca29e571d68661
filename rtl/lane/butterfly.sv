// =============================================================================
// butterfly.sv
// Radix-2 butterfly with pipelined complex multiplier
// =============================================================================

module butterfly (
  input  logic        clk,

  // operand stage
  input  logic [1:0]  operand_kind,
  input  logic [31:0] a_in,
  input  logic [31:0] b_in,

  // multiplier stage
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,

  // sum stage
  input  logic [1:0]  product_kind,
  input  logic        negate_m1,
  input  logic        negate_m2,
  input  logic        negate_m3,

  // result stage
  input  logic [1:0]  result_kind,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  // Butterfly kinds, the fourth being the fused upper step
  localparam logic [1:0] KIND_DIF   = 2'd0;
  localparam logic [1:0] KIND_DIT   = 2'd1;
  localparam logic [1:0] KIND_LOWER = 2'd2;

  // ---------------------------------------------------------------------------
  // Operand stage
  // ---------------------------------------------------------------------------
  // The stage registers carry no reset. Their values are used only behind a
  // valid item of the engine, which is always loaded before it is read.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic        [15:0] sum_re_rounded;
  logic        [15:0] sum_im_rounded;
  logic        [15:0] diff_re_rounded;
  logic        [15:0] diff_im_rounded;
  logic signed [16:0] next_x_re;
  logic signed [16:0] next_x_im;
  logic        [31:0] next_side;

  // (v + 1) >>> 1 of a 17-bit sum only overflows at +32768
  function automatic logic [15:0] halve_saturate(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    rounded = (18'(value) + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  assign a_re = a_in[15:0];
  assign a_im = a_in[31:16];
  assign b_re = b_in[15:0];
  assign b_im = b_in[31:16];

  assign sum_re  = 17'(a_re) + 17'(b_re);
  assign sum_im  = 17'(a_im) + 17'(b_im);
  assign diff_re = 17'(a_re) - 17'(b_re);
  assign diff_im = 17'(a_im) - 17'(b_im);

  assign sum_re_rounded  = halve_saturate(sum_re);
  assign sum_im_rounded  = halve_saturate(sum_im);
  assign diff_re_rounded = halve_saturate(diff_re);
  assign diff_im_rounded = halve_saturate(diff_im);

  always_comb begin
    case (operand_kind)
      KIND_DIF: begin
        next_x_re = diff_re;
        next_x_im = diff_im;
        next_side = {sum_im_rounded, sum_re_rounded};
      end
      KIND_LOWER: begin
        next_x_re = 17'(signed'(sum_re_rounded));
        next_x_im = 17'(signed'(sum_im_rounded));
        next_side = {diff_im_rounded, diff_re_rounded};
      end
      default: begin
        next_x_re = 17'(b_re);
        next_x_im = 17'(b_im);
        next_side = a_in;
      end
    endcase
  end

  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic        [31:0] side_1;

  always_ff @(posedge clk) begin
    x_re   <= next_x_re;
    x_im   <= next_x_im;
    side_1 <= next_side;
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage
  // ---------------------------------------------------------------------------
  // |x| <= 65535 and |w| <= 32768, so each product fits 32 bits exactly.
  logic signed [31:0] product_0;
  logic signed [31:0] product_1;
  logic signed [31:0] product_2;
  logic signed [31:0] product_3;
  logic        [31:0] side_2;

  always_ff @(posedge clk) begin
    product_0 <= x_re * signed'(w_re);
    product_1 <= x_im * signed'(w_im);
    product_2 <= x_re * signed'(w_im);
    product_3 <= x_im * signed'(w_re);
    side_2    <= side_1;
  end

  // ---------------------------------------------------------------------------
  // Sum stage
  // ---------------------------------------------------------------------------
  // Both products of a part are summed in one tree with the rounding constant
  // of the later shift (15, 14 or 2) and the carry-in of a negated product,
  // which is never set together with bit 0. The sums fit 33 bits, so the tree
  // is built at that width.
  logic        [32:0] round_constant;
  logic        [32:0] term_0;
  logic        [32:0] term_1;
  logic        [32:0] term_2;
  logic        [32:0] term_3;
  logic signed [32:0] raw_re;
  logic signed [32:0] raw_im;
  logic        [31:0] side_3;

  always_comb begin
    case (product_kind)
      KIND_DIF: round_constant = 33'd16384;
      KIND_DIT: round_constant = 33'd8192;
      default:  round_constant = 33'd2;
    endcase
  end

  assign term_0 = 33'(product_0);
  assign term_1 = 33'(product_1) ^ {33{negate_m1}};
  assign term_2 = 33'(product_2) ^ {33{negate_m2}};
  assign term_3 = 33'(product_3) ^ {33{negate_m3}};

  always_ff @(posedge clk) begin
    raw_re <= term_0 + term_1 + (round_constant | 33'(negate_m1));
    raw_im <= term_2 + term_3 + (round_constant | 33'(negate_m2) | 33'(negate_m3));
    side_3 <= side_2;
  end

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;
  logic        [15:0] scaled_re_saturated;
  logic        [15:0] scaled_im_saturated;
  logic signed [18:0] t_re;
  logic signed [18:0] t_im;
  logic signed [15:0] side_re;
  logic signed [15:0] side_im;
  logic        [15:0] sum_out_re;
  logic        [15:0] sum_out_im;
  logic        [15:0] diff_out_re;
  logic        [15:0] diff_out_im;
  logic        [31:0] next_a;
  logic        [31:0] next_b;

  function automatic logic [15:0] saturate16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'h7fff;
    end
    if (value < -35'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] add_halve_saturate(input logic signed [15:0] a, input logic signed [18:0] t, input logic subtract);
    logic signed [19:0] total;
    if (subtract) begin
      total = (20'(a) - 20'(t) + 20'sd1) >>> 1;
    end else begin
      total = (20'(a) + 20'(t) + 20'sd1) >>> 1;
    end
    if (total > 20'sd32767) begin
      return 16'h7fff;
    end
    if (total < -20'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  always_comb begin
    case (result_kind)
      KIND_DIF: begin
        scaled_re = 35'(raw_re) >>> 15;
        scaled_im = 35'(raw_im) >>> 15;
      end
      KIND_DIT: begin
        scaled_re = 35'(raw_re) >>> 14;
        scaled_im = 35'(raw_im) >>> 14;
      end
      default: begin
        scaled_re = 35'(raw_re) >>> 2;
        scaled_im = 35'(raw_im) >>> 2;
      end
    endcase
  end

  assign scaled_re_saturated = saturate16(scaled_re);
  assign scaled_im_saturated = saturate16(scaled_im);

  // The inverse stage adds the unsaturated product, the fused upper step the saturated one
  assign t_re = (result_kind == KIND_DIT) ? scaled_re[18:0] : 19'(signed'(scaled_re_saturated));
  assign t_im = (result_kind == KIND_DIT) ? scaled_im[18:0] : 19'(signed'(scaled_im_saturated));

  assign side_re = side_3[15:0];
  assign side_im = side_3[31:16];

  assign sum_out_re  = add_halve_saturate(side_re, t_re, 1'b0);
  assign sum_out_im  = add_halve_saturate(side_im, t_im, 1'b0);
  assign diff_out_re = add_halve_saturate(side_re, t_re, 1'b1);
  assign diff_out_im = add_halve_saturate(side_im, t_im, 1'b1);

  always_comb begin
    case (result_kind)
      KIND_DIF: begin
        next_a = side_3;
        next_b = {scaled_im_saturated, scaled_re_saturated};
      end
      KIND_LOWER: begin
        next_a = {scaled_im_saturated, scaled_re_saturated};
        next_b = side_3;
      end
      default: begin
        next_a = {sum_out_im, sum_out_re};
        next_b = {diff_out_im, diff_out_re};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    out_a <= next_a;
    out_b <= next_b;
  end

endmodule
