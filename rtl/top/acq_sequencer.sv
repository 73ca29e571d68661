// =============================================================================
// acq_sequencer.sv
// Phase control, hypothesis list and lane dispatch
// =============================================================================

module acq_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             capture_start,
  input  logic             capture_done,
  output logic             fft_start,
  input  logic             fft_done,
  output logic             phase_idle_next,
  output logic             phase_capture,
  output logic             phase_transform,
  output logic             phase_ready,
  output logic             phase_search,

  input  logic             start_search,
  input  logic             start_release,
  input  logic             release_snapshot,

  input  logic             list_write,
  input  logic [1:0]       list_field,
  input  logic [31:0]      list_data,
  input  logic             list_commit,
  input  logic [4:0]       list_length,
  input  logic             list_abort,

  input  logic [3:0]       slot_valid,
  input  logic [3:0][5:0]  slot_sat,

  output logic [3:0]       hyp_valid,
  output logic [3:0][10:0] hyp_doppler,
  output logic [3:0][7:0]  hyp_tag,
  input  logic [3:0]       hyp_credit,
  output logic [3:0]       lane_busy,

  output logic             request,
  output logic [1:0]       request_lane,
  output logic [5:0]       request_sat,
  output logic [1:0]       request_slot,
  output logic [31:0]      request_epoch,
  output logic [31:0]      request_start,

  output logic             absent_valid,
  output logic [7:0]       absent_tag,
  input  logic             absent_ready,
  input  logic [3:0]       result_taken
);

  // -------------------------------------------------------------------------
  // Phases
  // -------------------------------------------------------------------------

  logic       phase_idle;
  logic       search_end;
  logic       release_after;
  logic [4:0] list_count;
  logic       list_empty;
  logic       start_empty;

  // Every flop clears at reset, so IDLE is the absence of the other phases
  assign phase_idle = !(phase_capture || phase_transform || phase_ready || phase_search);

  // A START on an empty list ends at once: the sequencer stays in READY, or
  // returns to IDLE with the release flag, and never enters SEARCH.
  assign list_empty  = list_count == 5'd0;
  assign start_empty = phase_ready && start_search && list_empty;

  // IDLE after this edge, as a command or the end of a search leaves it. The
  // parser acts on a command in the cycle after its last word, and judges the
  // next header a cycle after that header's transfer, in the phase that the
  // command has set. The capture writer judges a beat in the cycle before its
  // transfer, by this signal, so that a beat and a header transferred at the
  // same edge meet the same phase. A capture that starts at this edge is the
  // capture writer's own, and it is not counted here.
  assign phase_idle_next = phase_idle
                        || (phase_ready && release_snapshot)
                        || (start_empty && start_release)
                        || (search_end && release_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_capture   <= 1'b0;
      phase_transform <= 1'b0;
      phase_ready     <= 1'b0;
      phase_search    <= 1'b0;
      fft_start       <= 1'b0;
      release_after   <= 1'b0;
    end else begin
      fft_start <= phase_capture && capture_done;

      if (phase_idle && capture_start) begin
        phase_capture <= 1'b1;
      end

      if (phase_capture && capture_done) begin
        phase_capture   <= 1'b0;
        phase_transform <= 1'b1;
      end

      if (phase_transform && fft_done) begin
        phase_transform <= 1'b0;
        phase_ready     <= 1'b1;
      end

      if (phase_ready && start_search) begin
        if (list_empty) begin
          phase_ready <= !start_release;
        end else begin
          phase_ready   <= 1'b0;
          phase_search  <= 1'b1;
          release_after <= start_release;
        end
      end

      if (phase_ready && release_snapshot) begin
        phase_ready <= 1'b0;
      end

      if (search_end) begin
        phase_search <= 1'b0;
        phase_ready  <= !release_after;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Hypothesis list
  // -------------------------------------------------------------------------

  // Sixteen entries in a ring that only shifts, position 15 being the tail
  // and position 0 the entry offered to dispatch. A list of N entries is
  // shifted in at the tail and then rotated 16 - N more times, and a search
  // rotates the list once round, so the ring is at rest with entry k in
  // position k whenever ring_count is 0.

  logic [24:0] head_ring  [15];
  logic [31:0] epoch_ring [15];
  logic [31:0] start_ring [15];
  logic [24:0] head_tail;
  logic [31:0] epoch_tail;
  logic [31:0] start_tail;
  logic [3:0]  ring_count;
  logic [4:0]  dispatch_index;
  logic        writing;
  logic        shift;
  logic        realign;
  logic        step;
  logic        write_head;
  logic        write_epoch;
  logic        write_start;
  logic        ring_clk;
  logic        epoch_clk;
  logic        start_clk;
  logic        dispatching;
  logic [7:0]  entry_tag;
  logic [5:0]  entry_sat;
  logic [10:0] entry_doppler;

  assign write_head  = list_write && list_field == 2'd0;
  assign write_epoch = list_write && list_field == 2'd1;
  assign write_start = list_write && list_field == 2'd2;

  assign dispatching = phase_search && dispatch_index != list_count;
  assign realign     = ring_count != 4'd0 && !writing && !write_head && !(dispatching && dispatch_index != 5'd0);
  assign shift       = write_head || step || realign;

  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (shift),
    .test_en   (scan_en),
    .gated_clk (ring_clk)
  );

  clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (shift || write_epoch),
    .test_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (shift || write_start),
    .test_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 15; i++) begin
        head_ring[i]  <= '0;
        epoch_ring[i] <= '0;
        start_ring[i] <= '0;
      end
      head_tail <= '0;
    end else begin
      for (int i = 0; i < 14; i++) begin
        head_ring[i]  <= head_ring[i + 1];
        epoch_ring[i] <= epoch_ring[i + 1];
        start_ring[i] <= start_ring[i + 1];
      end
      head_ring[14]  <= head_tail;
      epoch_ring[14] <= epoch_tail;
      start_ring[14] <= start_tail;
      if (write_head) begin
        head_tail <= {list_data[31:24], list_data[21:16], list_data[10:0]};
      end else begin
        head_tail <= head_ring[0];
      end
    end
  end

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_tail <= '0;
    end else if (write_epoch) begin
      epoch_tail <= list_data;
    end else begin
      epoch_tail <= epoch_ring[0];
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_tail <= '0;
    end else if (write_start) begin
      start_tail <= list_data;
    end else begin
      start_tail <= start_ring[0];
    end
  end

  // The first entry of a LIST restarts the shift count, because whatever
  // the ring held before is no longer part of any list. A LIST that ends
  // with BAD_LENGTH leaves the list empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      list_count <= '0;
      writing    <= 1'b0;
    end else begin
      if (write_head && !writing) begin
        ring_count <= 4'd1;
      end else if (shift) begin
        ring_count <= ring_count + 4'd1;
      end

      if (list_commit) begin
        list_count <= list_length;
      end else if (list_abort) begin
        list_count <= '0;
      end

      if (list_commit || list_abort) begin
        writing <= 1'b0;
      end else if (write_head) begin
        writing <= 1'b1;
      end
    end
  end

  assign entry_tag     = head_ring[0][24:17];
  assign entry_sat     = head_ring[0][16:11];
  assign entry_doppler = head_ring[0][10:0];

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  logic [3:0] credit_in;
  logic [3:0] waiting;
  logic [3:0] key_match;
  logic       key_found;
  logic [1:0] key_slot;
  logic       lane_found;
  logic [1:0] lane;
  logic       send_absent;
  logic       send_lane;

  for (genvar s = 0; s < 4; s++) begin : g_match
    assign key_match[s] = slot_valid[s] && slot_sat[s] == entry_sat;
  end

  always_comb begin
    key_found = key_match != 4'd0;
    key_slot  = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (key_match[s]) begin
        key_slot = 2'(s);
      end
    end

    lane_found = lane_busy != 4'hf;
    lane       = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (!lane_busy[l]) begin
        lane = 2'(l);
      end
    end
  end

  // The first entry waits until the ring is at rest
  assign send_absent = dispatching && (dispatch_index != 5'd0 || ring_count == 4'd0) && !key_found && absent_ready;
  assign send_lane   = dispatching && (dispatch_index != 5'd0 || ring_count == 4'd0) && key_found && lane_found;
  assign step        = send_absent || send_lane;

  assign absent_valid  = send_absent;
  assign absent_tag    = entry_tag;

  assign request       = send_lane;
  assign request_lane  = lane;
  assign request_sat   = entry_sat;
  assign request_slot  = key_slot;
  assign request_epoch = epoch_ring[0];
  assign request_start = start_ring[0];

  assign search_end = phase_search && !dispatching && waiting == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_index <= '0;
    end else if (phase_ready && start_search) begin
      dispatch_index <= '0;
    end else if (step) begin
      dispatch_index <= dispatch_index + 5'd1;
    end
  end

  // One hypothesis credit a lane is held here after reset, so a lane starts free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
      lane_busy <= '0;
      waiting   <= '0;
    end else begin
      credit_in <= hyp_credit;
      for (int l = 0; l < 4; l++) begin
        if (send_lane && lane == 2'(l)) begin
          lane_busy[l] <= 1'b1;
          waiting[l]   <= 1'b1;
        end else begin
          if (credit_in[l]) begin
            lane_busy[l] <= 1'b0;
          end
          if (result_taken[l]) begin
            waiting[l] <= 1'b0;
          end
        end
      end
    end
  end

  // One doppler and tag register drives all four lanes, and only the chosen
  // lane gets a valid pulse. The pair follows the head of the ring one edge
  // late, so it is clocked only at the edge after a shift (run 19 energy table, row
  // T8). The gate stays open through reset and for the first edge after it.
  logic [10:0] doppler_q;
  logic [7:0]  tag_q;
  logic        settled;
  logic        shifted;
  logic        entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid <= '0;
      settled   <= 1'b0;
      shifted   <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        hyp_valid[l] <= send_lane && lane == 2'(l);
      end
      settled <= 1'b1;
      shifted <= shift;
    end
  end

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (shifted || !settled),
    .test_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_q <= '0;
      tag_q     <= '0;
    end else begin
      doppler_q <= entry_doppler;
      tag_q     <= entry_tag;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_hyp
    assign hyp_doppler[l] = doppler_q;
    assign hyp_tag[l]     = tag_q;
  end

endmodule
