// =============================================================================
// code_gen.sv
// Keyed chip generator, AES-128 counter mode
// =============================================================================

module code_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             key_write,
  input  logic [1:0]       key_word,
  input  logic [31:0]      key_data,
  input  logic             key_commit,
  input  logic [1:0]       key_slot,
  input  logic [5:0]       key_sat,
  output logic [3:0]       slot_valid,
  output logic [3:0][5:0]  slot_sat,

  input  logic             request,
  input  logic [1:0]       request_lane,
  input  logic [5:0]       request_sat,
  input  logic [1:0]       request_slot,
  input  logic [31:0]      request_epoch,
  input  logic [31:0]      request_start,

  input  logic [3:0]       code_credit,
  output logic [3:0]       code_valid,
  output logic [3:0][31:0] code_chips
);

  // -------------------------------------------------------------------------
  // Key table
  // -------------------------------------------------------------------------

  logic [2:0]         staging_clk;
  logic [2:0][31:0]   staging;
  logic [3:0]         slot_clk;
  logic [3:0][127:0]  slot_key;

  // A key is assembled in the staging words and copied into its slot only
  // when the packet ends correctly, so a rejected KEY leaves the table as it was.
  // The last key word is taken straight from the bus, since it arrives in the
  // same cycle as the commit.
  for (genvar w = 0; w < 3; w++) begin : g_staging
    clock_gate u_gate (
      .clk       (clk),
      .enable    (key_write && key_word == w),
      .test_en   (scan_en),
      .gated_clk (staging_clk[w])
    );

    always_ff @(posedge staging_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        staging[w] <= '0;
      end else begin
        staging[w] <= key_data;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         valid_q;
    logic [5:0]   sat_q;
    logic [127:0] key_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (key_commit && key_slot == s),
      .test_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sat_q   <= '0;
        key_q   <= '0;
      end else begin
        valid_q <= 1'b1;
        sat_q   <= key_sat;
        key_q   <= {staging[0], staging[1], staging[2], key_data};
      end
    end

    assign slot_valid[s] = valid_q;
    assign slot_sat[s]   = sat_q;
    assign slot_key[s]   = key_q;
  end

  // -------------------------------------------------------------------------
  // Per-lane jobs
  // -------------------------------------------------------------------------

  logic [3:0]         lane_active;
  logic [3:0]         lane_block;
  logic [3:0]         lane_first;
  logic [3:0][2:0]    lane_group;
  logic [3:0][1:0]    lane_spent;
  logic [3:0][24:0]   lane_index;
  logic [3:0][6:0]    lane_offset;
  logic [3:0][31:0]   lane_epoch;
  logic [3:0][5:0]    lane_sat;
  logic [3:0][1:0]    lane_slot;
  logic [3:0]         credit_in;
  logic [3:0]         request_clk;
  logic [3:0]         advance_clk;

  logic               load;
  logic [1:0]         pick;
  logic               pick_first;
  logic               pick_end_block;
  logic [24:0]        pick_index;
  logic [6:0]         pick_offset;
  logic [24:0]        next_index;
  logic [6:0]         next_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= code_credit;
    end
  end

  assign pick_first     = lane_first[pick];
  assign pick_index     = lane_index[pick];
  assign pick_offset    = lane_offset[pick];
  assign pick_end_block = !pick_first && lane_group[pick] == 3'd7 && !lane_block[pick];

  // Block 1 starts 1023 chips after block 0, one AES block back when block 0 started on a boundary
  always_comb begin
    next_index  = pick_index + 25'd1;
    next_offset = pick_offset;
    if (pick_end_block) begin
      next_index  = pick_index - {24'd0, pick_offset == 7'd0};
      next_offset = pick_offset - 7'd1;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic requested;
    logic loaded;

    assign requested = request && request_lane == l;
    assign loaded    = load && pick == l;

    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (requested),
      .test_en   (scan_en),
      .gated_clk (request_clk[l])
    );

    clock_gate u_advance_gate (
      .clk       (clk),
      .enable    (requested || loaded),
      .test_en   (scan_en),
      .gated_clk (advance_clk[l])
    );

    logic [31:0] epoch_q;
    logic [5:0]  sat_q;
    logic [1:0]  slot_q;
    logic [24:0] index_q;
    logic [6:0]  offset_q;

    always_ff @(posedge request_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        epoch_q <= '0;
        sat_q   <= '0;
        slot_q  <= '0;
      end else begin
        epoch_q <= request_epoch;
        sat_q   <= request_sat;
        slot_q  <= request_slot;
      end
    end

    always_ff @(posedge advance_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        index_q  <= '0;
        offset_q <= '0;
      end else if (requested) begin
        index_q  <= request_start[31:7];
        offset_q <= request_start[6:0];
      end else begin
        index_q  <= next_index;
        offset_q <= next_offset;
      end
    end

    assign lane_epoch[l]  = epoch_q;
    assign lane_sat[l]    = sat_q;
    assign lane_slot[l]   = slot_q;
    assign lane_index[l]  = index_q;
    assign lane_offset[l] = offset_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_active[l] <= 1'b0;
        lane_block[l]  <= 1'b0;
        lane_first[l]  <= 1'b0;
        lane_group[l]  <= '0;
      end else if (requested) begin
        lane_active[l] <= 1'b1;
        lane_block[l]  <= 1'b0;
        lane_first[l]  <= 1'b1;
        lane_group[l]  <= '0;
      end else if (loaded) begin
        if (lane_first[l]) begin
          lane_first[l] <= 1'b0;
        end else begin
          lane_group[l] <= lane_group[l] + 3'd1;
          if (lane_group[l] == 3'd7) begin
            lane_block[l]  <= 1'b1;
            lane_first[l]  <= !lane_block[l];
            lane_active[l] <= !lane_block[l];
          end
        end
      end
    end

    // Two group credits are held here after reset; lane_spent counts the
    // groups sent and not yet returned
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_spent[l] <= '0;
      end else begin
        lane_spent[l] <= lane_spent[l] - {1'b0, credit_in[l]} + {1'b0, loaded && !lane_first[l]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Round-robin pick
  // -------------------------------------------------------------------------

  logic [3:0] eligible;
  logic [1:0] last_lane;
  logic       running;

  for (genvar l = 0; l < 4; l++) begin : g_eligible
    assign eligible[l] = lane_active[l] && (lane_first[l] || lane_spent[l] != 2'd2);
  end

  logic [1:0] next_pick;
  logic       pick_valid;

  always_comb begin
    next_pick = last_lane;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(last_lane + 2'(step) + 2'd1)]) begin
        next_pick = 2'(last_lane + 2'(step) + 2'd1);
      end
    end
  end

  // The pick is registered. It cannot go stale, because eligibility only
  // falls at a load and the engine then runs ten rounds before the next one.
  assign load = !running && pick_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane  <= '0;
      pick       <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (load) begin
        last_lane <= pick;
      end
      pick       <= next_pick;
      pick_valid <= eligible != 4'd0 && !load;
    end
  end

  // -------------------------------------------------------------------------
  // AES-128 datapath, one round a cycle
  // -------------------------------------------------------------------------

  logic         aes_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] next_key;
  logic [127:0] round_out;
  logic [127:0] counter_block;
  logic [127:0] load_key;
  logic [3:0]   round;
  logic [7:0]   rcon;
  logic         done;
  logic [1:0]   job_lane;
  logic         job_first;
  logic [6:0]   job_offset;

  assign load_key      = slot_key[lane_slot[pick]];
  assign counter_block = {2'b00, lane_sat[pick], 24'h000000, lane_epoch[pick], 32'h00000000, 7'b0000000, pick_index};

  always_comb begin
    case (round)
      4'd1:    rcon = 8'h01;
      4'd2:    rcon = 8'h02;
      4'd3:    rcon = 8'h04;
      4'd4:    rcon = 8'h08;
      4'd5:    rcon = 8'h10;
      4'd6:    rcon = 8'h20;
      4'd7:    rcon = 8'h40;
      4'd8:    rcon = 8'h80;
      4'd9:    rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  aes_key_step u_key_step (
    .key_in  (round_key),
    .rcon    (rcon),
    .key_out (next_key)
  );

  aes_round u_round (
    .state_in    (state),
    .round_key   (next_key),
    .final_round (round == 4'd10),
    .state_out   (round_out)
  );

  clock_gate u_aes_gate (
    .clk       (clk),
    .enable    (running || load),
    .test_en   (scan_en),
    .gated_clk (aes_clk)
  );

  always_ff @(posedge aes_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= '0;
      round_key <= '0;
    end else if (load) begin
      state     <= counter_block ^ load_key;
      round_key <= load_key;
    end else begin
      state     <= round_out;
      round_key <= next_key;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      done       <= 1'b0;
      round      <= '0;
      job_lane   <= '0;
      job_first  <= 1'b0;
      job_offset <= '0;
    end else begin
      done <= running && round == 4'd10;
      if (load) begin
        running    <= 1'b1;
        round      <= 4'd1;
        job_lane   <= pick;
        job_first  <= pick_first;
        job_offset <= pick_offset;
      end else if (running) begin
        running <= round != 4'd10;
        round   <= round + 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Group alignment
  // -------------------------------------------------------------------------

  logic [127:0]      reversed;
  logic [127:0]      aligned;
  logic [127:0]      low_mask;
  logic [127:0]      merged;
  logic [3:0]        cache_clk;
  logic [3:0][127:0] cache;
  logic              group_clk;
  logic [127:0]      group;
  logic              retire_group;

  // Chip c of an AES block is bit 127 - (c mod 128) of its output
  for (genvar j = 0; j < 128; j++) begin : g_reverse
    assign reversed[j] = state[127 - j];
  end

  // Rotate so that chip (offset + k) mod 128 lands in bit k
  assign aligned  = 128'({reversed, reversed} >> job_offset);
  assign low_mask = {128{1'b1}} >> job_offset;
  assign merged   = (cache[job_lane] & low_mask) | (aligned & ~low_mask);

  assign retire_group = done && !job_first;

  for (genvar l = 0; l < 4; l++) begin : g_cache
    clock_gate u_gate (
      .clk       (clk),
      .enable    (done && job_lane == l),
      .test_en   (scan_en),
      .gated_clk (cache_clk[l])
    );

    logic [127:0] cache_q;

    always_ff @(posedge cache_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        cache_q <= '0;
      end else begin
        cache_q <= aligned;
      end
    end

    assign cache[l] = cache_q;
  end

  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (retire_group),
    .test_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      group <= merged;
    end
  end

  // -------------------------------------------------------------------------
  // Beats to the lanes
  // -------------------------------------------------------------------------

  logic       emitting;
  logic [1:0] emit_beat;
  logic [1:0] emit_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting  <= 1'b0;
      emit_beat <= '0;
      emit_lane <= '0;
    end else if (retire_group) begin
      emitting  <= 1'b1;
      emit_beat <= '0;
      emit_lane <= job_lane;
    end else if (emitting) begin
      emitting  <= emit_beat != 2'd3;
      emit_beat <= emit_beat + 2'd1;
    end
  end

  // One chip register drives all four lanes, and only the addressed lane
  // gets a valid pulse. The chip register follows the group word of the
  // beat, which changes only while beats go out and at the edge after the
  // last one, so it is clocked only then (run 19 energy table, row T8). The gate
  // stays open through reset and for the first edge after it.
  logic [31:0] chips_q;
  logic        settled;
  logic        chips_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= '0;
      settled    <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        code_valid[l] <= emitting && emit_lane == 2'(l);
      end
      settled <= 1'b1;
    end
  end

  clock_gate u_chips_gate (
    .clk       (clk),
    .enable    (emitting || code_valid != '0 || !settled),
    .test_en   (scan_en),
    .gated_clk (chips_clk)
  );

  always_ff @(posedge chips_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_q <= '0;
    end else begin
      chips_q <= group[32*emit_beat +: 32];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_chips
    assign code_chips[l] = chips_q;
  end

endmodule
