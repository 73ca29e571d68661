// =============================================================================
// result_writer.sv
// Result and status packets in pending order
// =============================================================================

module result_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic [31:0]      res_tdata,
  output logic             res_tvalid,
  output logic             res_tlast,
  input  logic             res_tready,

  input  logic [3:0]       pk_valid,
  input  logic [3:0][7:0]  pk_tag,
  input  logic [3:0][10:0] pk_phase,
  input  logic [3:0][16:0] pk_peak,
  input  logic [3:0][16:0] pk_second,
  output logic [3:0]       pk_credit,
  output logic [3:0]       result_taken,
  input  logic [3:0]       lane_busy,

  input  logic             status_valid,
  input  logic [7:0]       status_reason,
  input  logic [7:0]       status_type,
  output logic             status_ready,

  input  logic             absent_valid,
  input  logic [7:0]       absent_tag,
  output logic             absent_ready
);

  // Sources in tie order: parser status, dispatcher status, lanes 0 to 3
  localparam int SOURCES = 6;

  // -------------------------------------------------------------------------
  // Clock gates (run 19 energy table, row T4)
  // -------------------------------------------------------------------------

  // Every gate stays open through reset and for the first edge after it, so
  // that each gated register takes the value that it took free-running.
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------

  logic [7:0]       parser_reason;
  logic [7:0]       parser_type;
  logic [7:0]       dispatcher_tag;
  logic [3:0][7:0]  lane_tag;
  logic [3:0][10:0] lane_phase;
  logic [3:0][16:0] lane_peak;
  logic [3:0][16:0] lane_second;
  logic [3:0]       lane_arrived;
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] arrive;
  logic [SOURCES-1:0] leave;

  // The lane slot is the capture register of the pk_ port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_arrived <= '0;
    end else begin
      lane_arrived <= pk_valid;
    end
  end

  // A lane sends its result only while it holds a hypothesis, so each slot
  // is clocked from dispatch until the lane's hypothesis credit is back.
  for (genvar l = 0; l < 4; l++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_busy[l] || !settled),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_tag[l]    <= '0;
        lane_phase[l]  <= '0;
        lane_peak[l]   <= '0;
        lane_second[l] <= '0;
      end else if (pk_valid[l]) begin
        lane_tag[l]    <= pk_tag[l];
        lane_phase[l]  <= pk_phase[l];
        lane_peak[l]   <= pk_peak[l];
        lane_second[l] <= pk_second[l];
      end
    end

    slot_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
      pk_valid[l] |-> lane_busy[l]);
  end

  logic status_clk;
  logic absent_clk;

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_valid || !settled),
    .test_en   (scan_en),
    .gated_clk (status_clk)
  );

  clock_gate u_absent_gate (
    .clk       (clk),
    .enable    (absent_valid || !settled),
    .test_en   (scan_en),
    .gated_clk (absent_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_reason <= '0;
      parser_type   <= '0;
    end else if (status_valid) begin
      parser_reason <= status_reason;
      parser_type   <= status_type;
    end
  end

  always_ff @(posedge absent_clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatcher_tag <= '0;
    end else if (absent_valid) begin
      dispatcher_tag <= absent_tag;
    end
  end

  assign result_taken = lane_arrived;
  assign arrive       = {lane_arrived, absent_valid, status_valid};
  assign status_ready = !pending[0];
  assign absent_ready = !pending[1];

  // -------------------------------------------------------------------------
  // Arrival order
  // -------------------------------------------------------------------------

  // older[i][j] for i < j is set when source i became pending before source j
  logic [SOURCES-1:0][SOURCES-1:0] older;
  logic [SOURCES-1:0]              oldest;
  logic [2:0]                      oldest_source;
  logic                            writer_clk;
  logic                            sending;

  // Order and output registers move only with a packet pending, arriving
  // or on the port. When idle the output register holds the parser slot's
  // word, which changes only together with an arrival.
  clock_gate u_writer_gate (
    .clk       (clk),
    .enable    (arrive != '0 || pending != '0 || sending || res_tvalid || !settled),
    .test_en   (scan_en),
    .gated_clk (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      older   <= '0;
    end else begin
      pending <= (pending & ~leave) | arrive;
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = i + 1; j < SOURCES; j++) begin
          if (arrive[i] && arrive[j]) begin
            older[i][j] <= 1'b1;
          end else if (arrive[i]) begin
            older[i][j] <= !pending[j];
          end else if (arrive[j]) begin
            older[i][j] <= pending[i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      oldest[i] = pending[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i && pending[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
        if (j > i && pending[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end

    oldest_source = 3'd0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (oldest[i]) begin
        oldest_source = 3'(i);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output words
  // -------------------------------------------------------------------------

  logic [2:0]  source;
  logic [1:0]  word;
  logic        advance;
  logic        begin_packet;
  logic [2:0]  next_source;
  logic [1:0]  next_word;
  logic [31:0] next_data;
  logic        next_last;
  logic [1:0]  lane;

  assign advance      = !res_tvalid || res_tready;
  assign begin_packet = !sending && pending != '0;
  assign next_source  = sending ? source : oldest_source;
  assign next_word    = sending ? word : 2'd0;
  assign lane         = 2'(next_source - 3'd2);

  always_comb begin
    next_last = 1'b1;
    case (next_source)
      3'd0:    next_data = {8'h82, parser_reason, parser_type, 8'h00};
      3'd1:    next_data = {8'h82, 8'h06, 8'h02, dispatcher_tag};
      default: begin
        case (next_word)
          2'd0:    next_data = {8'h81, lane_tag[lane], 5'b00000, lane_phase[lane]};
          2'd1:    next_data = {15'd0, lane_peak[lane]};
          default: next_data = {15'd0, lane_second[lane]};
        endcase
        next_last = next_word == 2'd2;
      end
    endcase
  end

  always_comb begin
    leave = '0;
    if (advance && (sending || begin_packet) && next_last) begin
      leave[next_source] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_credit <= '0;
    end else begin
      pk_credit <= leave[5:2];
    end
  end

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata  <= '0;
      res_tlast  <= 1'b0;
      sending    <= 1'b0;
      source     <= '0;
      word       <= '0;
    end else if (advance) begin
      res_tvalid <= sending || begin_packet;
      res_tdata  <= next_data;
      res_tlast  <= next_last;
      if (sending || begin_packet) begin
        sending <= !next_last;
        source  <= next_source;
        word    <= next_word + 2'd1;
      end
    end
  end

endmodule
