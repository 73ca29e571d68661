// =============================================================================
// lane_ctrl.sv
// Hypothesis sequencing, result output and credits
// =============================================================================

module lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // hypothesis
  input  logic        hyp_valid_q,
  input  logic [10:0] hyp_doppler_q,
  input  logic [7:0]  hyp_tag_q,
  output logic        hyp_credit,

  // passes
  output logic        load_start,
  input  logic        load_done,
  output logic        engine_start,
  input  logic        engine_done,
  input  logic        engine_busy,
  input  logic        power_busy,
  output logic        block,
  output logic [10:0] doppler,
  output logic        peak_clear,

  // result
  input  logic [10:0] peak_phase,
  input  logic [16:0] peak_power,
  input  logic [16:0] second_power,
  input  logic        pk_credit_q,
  output logic        pk_valid,
  output logic [7:0]  pk_tag,
  output logic [10:0] pk_phase,
  output logic [16:0] pk_peak,
  output logic [16:0] pk_second
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOAD,
    ST_TRANSFORM,
    ST_FINISH,
    ST_SEND,
    ST_RELEASE
  } state_t;

  state_t     state;
  logic [7:0] tag;
  logic       pk_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      tag          <= 8'd0;
      doppler      <= 11'd0;
      block        <= 1'b0;
      load_start   <= 1'b0;
      engine_start <= 1'b0;
      peak_clear   <= 1'b0;
      hyp_credit   <= 1'b0;
      pk_valid     <= 1'b0;
      pk_tag       <= 8'd0;
      pk_phase     <= 11'd0;
      pk_peak      <= 17'd0;
      pk_second    <= 17'd0;
    end else begin
      load_start   <= 1'b0;
      engine_start <= 1'b0;
      peak_clear   <= 1'b0;
      hyp_credit   <= 1'b0;
      pk_valid     <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (hyp_valid_q) begin
            state      <= ST_LOAD;
            tag        <= hyp_tag_q;
            doppler    <= hyp_doppler_q;
            block      <= 1'b0;
            load_start <= 1'b1;
            peak_clear <= 1'b1;
          end
        end

        ST_LOAD: begin
          if (load_done) begin
            state        <= ST_TRANSFORM;
            engine_start <= 1'b1;
          end
        end

        // The next block's code goes in once the last inverse stage has read
        // everything, while that stage still drains into the power unit.
        ST_TRANSFORM: begin
          if (engine_done) begin
            if (block) begin
              state <= ST_FINISH;
            end else begin
              state      <= ST_LOAD;
              block      <= 1'b1;
              load_start <= 1'b1;
            end
          end
        end

        ST_FINISH: begin
          if (!engine_busy && !power_busy) begin
            state <= ST_SEND;
          end
        end

        ST_SEND: begin
          if (pk_credits) begin
            state     <= ST_RELEASE;
            pk_valid  <= 1'b1;
            pk_tag    <= tag;
            pk_phase  <= peak_phase;
            pk_peak   <= peak_power;
            pk_second <= second_power;
          end
        end

        ST_RELEASE: begin
          state      <= ST_IDLE;
          hyp_credit <= 1'b1;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // One result slot in the result writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_credits <= 1'b1;
    end else if (pk_valid) begin
      pk_credits <= pk_credit_q;
    end else if (pk_credit_q) begin
      pk_credits <= 1'b1;
    end
  end

endmodule
