// =============================================================================
// cmd_parser.sv
// Command packet parser with rejection checks
// =============================================================================

module cmd_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,

  input  logic        phase_ready,
  input  logic        phase_search,

  output logic        key_write,
  output logic [1:0]  key_word,
  output logic [31:0] key_data,
  output logic        key_commit,
  output logic [1:0]  key_slot,
  output logic [5:0]  key_sat,

  output logic        list_write,
  output logic [1:0]  list_field,
  output logic [31:0] list_data,
  output logic        list_commit,
  output logic [4:0]  list_length,
  output logic        list_abort,

  output logic        start_search,
  output logic        start_release,
  output logic        release_snapshot,

  output logic        status_valid,
  output logic [7:0]  status_reason,
  output logic [7:0]  status_type,
  input  logic        status_ready
);

  localparam logic [7:0] TYPE_KEY     = 8'h01;
  localparam logic [7:0] TYPE_LIST    = 8'h02;
  localparam logic [7:0] TYPE_START   = 8'h03;
  localparam logic [7:0] TYPE_RELEASE = 8'h04;

  localparam logic [7:0] BAD_LENGTH = 8'h01;
  localparam logic [7:0] BAD_TYPE   = 8'h02;
  localparam logic [7:0] BAD_COUNT  = 8'h03;
  localparam logic [7:0] NOT_READY  = 8'h04;
  localparam logic [7:0] BUSY       = 8'h05;

  // -------------------------------------------------------------------------
  // Clock gates (run 19 energy table, row T7)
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
  // Port registers
  // -------------------------------------------------------------------------

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        accept;
  logic        consume;
  logic        stall;
  logic        head_free;

  // cmd_tready comes from a flop. The parser stalls only on a rejected
  // packet's last word while its STATUS slot in the result writer is full,
  // so cmd_tready falls while that slot is full or is being filled. Every
  // word that the port admits is then acted on in the cycle after its
  // transfer, and a command changes the phase at the next edge, whatever
  // waits ahead of it (Picabo-ACQ Interfaces, sections 5.1 and 5.2).
  assign accept    = cmd_tvalid && cmd_tready;
  assign consume   = head_valid && !stall;
  assign head_free = !head_valid || consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data  <= '0;
      head_last  <= 1'b0;
      cmd_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= accept;
        head_data  <= cmd_tdata;
        head_last  <= cmd_tlast;
      end

      cmd_tready <= status_ready && !status_valid;
    end
  end

  // A word is admitted only into a head that is free at its edge
  head_free_at_accept : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> head_free);

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------

  logic       in_packet;
  logic [7:0] stored_type;
  logic [4:0] stored_count;
  logic [1:0] stored_slot;
  logic [5:0] stored_sat;
  logic       stored_busy;
  logic [6:0] stored_index;
  logic [1:0] field;

  logic       header;
  logic [7:0] packet_type;
  logic [4:0] count;
  logic       busy;
  logic [6:0] index;
  logic       is_key;
  logic       is_list;
  logic       is_start;
  logic       is_release;
  logic [6:0] expected;
  logic       count_bad;
  logic       writes_enabled;
  logic [7:0] reason;
  logic       last_word;

  // The phase in which the word in the head is judged. A rejected last word
  // that waits for the STATUS slot keeps the phase of the first cycle of its
  // wait, which is the cycle after its transfer, however long it then waits
  // (Picabo-ACQ Interfaces, sections 4.2 and 5.1).
  logic waiting;
  logic held_search;
  logic held_ready;
  logic word_search;
  logic word_ready;

  assign word_search = waiting ? held_search : phase_search;
  assign word_ready  = waiting ? held_ready : phase_ready;

  assign header      = !in_packet;
  assign packet_type = header ? head_data[31:24] : stored_type;
  assign count       = header ? head_data[4:0] : stored_count;
  assign busy        = header ? word_search : stored_busy;
  assign index       = header ? 7'd0 : stored_index;

  assign is_key     = packet_type == TYPE_KEY;
  assign is_list    = packet_type == TYPE_LIST;
  assign is_start   = packet_type == TYPE_START;
  assign is_release = packet_type == TYPE_RELEASE;

  always_comb begin
    expected = 7'd1;
    if (is_key) begin
      expected = 7'd5;
    end else if (is_list) begin
      expected = {1'b0, count, 1'b0} + {2'b00, count} + 7'd1;
    end
  end

  assign count_bad      = count == 5'd0 || count > 5'd16;
  assign writes_enabled = is_list && !count_bad && !busy;

  // Checks in the order of precedence
  always_comb begin
    reason = 8'h00;
    if (!(is_key || is_list || is_start || is_release)) begin
      reason = BAD_TYPE;
    end else if (index != expected - 7'd1) begin
      reason = BAD_LENGTH;
    end else if (is_list && count_bad) begin
      reason = BAD_COUNT;
    end else if (busy) begin
      reason = BUSY;
    end else if ((is_start || is_release) && !word_ready) begin
      reason = NOT_READY;
    end
  end

  assign last_word = head_valid && head_last;

  // Stall for a full status slot
  assign stall = last_word && reason != 8'h00 && !status_ready;

  // A waiting word keeps its outcome to the cycle that acts on it
  judged_once : assert property (@(posedge clk) disable iff (!rst_n)
    stall |=> reason == $past(reason));

  // The packet state moves only with a word in the head
  logic packet_clk;

  clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (head_valid || !settled),
    .test_en   (scan_en),
    .gated_clk (packet_clk)
  );

  // A word in the head either stalls or is consumed, so the wait ends at the
  // edge that consumes the word
  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= 1'b0;
      held_search  <= 1'b0;
      held_ready   <= 1'b0;
    end else begin
      waiting <= stall;
      if (!waiting) begin
        held_search <= phase_search;
        held_ready  <= phase_ready;
      end
    end
  end

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      stored_type  <= '0;
      stored_count <= '0;
      stored_slot  <= '0;
      stored_sat   <= '0;
      stored_busy  <= 1'b0;
      stored_index <= '0;
      field        <= '0;
    end else if (consume) begin
      in_packet <= !head_last;
      if (header) begin
        stored_type  <= head_data[31:24];
        stored_count <= head_data[4:0];
        stored_slot  <= head_data[1:0];
        stored_sat   <= head_data[13:8];
        stored_busy  <= word_search;
        stored_index <= 7'd1;
        field        <= 2'd0;
      end else begin
        if (stored_index != 7'd127) begin
          stored_index <= stored_index + 7'd1;
        end
        field <= (field == 2'd2) ? 2'd0 : field + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Actions
  // -------------------------------------------------------------------------

  assign key_write  = consume && !header && is_key && !busy && index < 7'd5;
  assign key_word   = 2'(index - 7'd1);
  assign key_data   = head_data;
  assign key_commit = consume && last_word && reason == 8'h00 && is_key;
  assign key_slot   = stored_slot;
  assign key_sat    = stored_sat;

  assign list_write  = consume && !header && writes_enabled && index < expected;
  assign list_field  = field;
  assign list_data   = head_data;
  assign list_commit = consume && last_word && reason == 8'h00 && is_list;
  assign list_length = stored_count;
  // Every LIST rejected with BAD_LENGTH empties the list, whatever its count,
  // except one whose header came in SEARCH, since the search uses the list.
  assign list_abort  = consume && last_word && reason == BAD_LENGTH && is_list && !busy;

  assign start_search     = consume && last_word && reason == 8'h00 && is_start;
  assign start_release    = head_data[0];
  assign release_snapshot = consume && last_word && reason == 8'h00 && is_release;

  assign status_valid  = consume && last_word && reason != 8'h00;
  assign status_reason = reason;
  assign status_type   = packet_type;

endmodule
