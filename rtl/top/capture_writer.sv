// =============================================================================
// capture_writer.sv
// Snapshot capture into the banks in bit-reversed order
// =============================================================================

module capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_tuser,
  output logic        smp_tready,

  input  logic        phase_idle_next,
  output logic        capture_start,
  output logic        capture_done,

  output logic        cw_we,
  output logic [10:0] cw_addr,
  output logic [2:0]  cw_byte,
  output logic [7:0]  cw_data
);

  logic        accept;
  logic        take;
  logic        capturing;
  logic        holding;
  logic [1:0]  sample;
  logic [9:0]  beat;
  logic [31:0] beat_data;
  logic [8:0]  reversed;
  logic        holding_next;
  logic [1:0]  sample_next;

  // -------------------------------------------------------------------------
  // Clock gate (run 19 energy table, row T7)
  // -------------------------------------------------------------------------

  // The beat register, the counter and the byte writes change only while a
  // capture can start or runs, and for the edge after the last byte write.
  // The gate stays open through reset and for the first edge after it.
  logic settled;
  logic beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (phase_idle_next || capturing || holding || cw_we || !settled),
    .test_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // -------------------------------------------------------------------------
  // Beat acceptance
  // -------------------------------------------------------------------------

  // Beats are always taken; outside a capture they are dropped. A capture
  // starts at a tuser beat seen in IDLE and takes 1,024 beats. A beat is
  // judged in the phase that stands after its transfer edge, so that a
  // command changes the phase at both ports at the same edge. A beat taken
  // while the previous one writes its last byte is numbered beat + 1, since
  // the counter steps on that same edge.
  assign accept = smp_tvalid && smp_tready;
  assign take   = accept && (capturing || (phase_idle_next && smp_tuser));

  assign holding_next = take || (holding && sample != 2'd3);
  assign sample_next  = take ? 2'd0 : sample + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_tready    <= 1'b0;
      capturing     <= 1'b0;
      holding       <= 1'b0;
      sample        <= '0;
      capture_start <= 1'b0;
    end else begin
      smp_tready    <= !holding_next || sample_next == 2'd3;
      capture_start <= take && !capturing;
      holding       <= holding_next;
      if (holding || take) begin
        sample <= sample_next;
      end
      if (take && !capturing) begin
        capturing <= 1'b1;
      end else if (take && (holding ? beat == 10'd1022 : beat == 10'd1023)) begin
        capturing <= 1'b0;
      end
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (take) begin
      beat_data <= smp_tdata;
    end
  end

  // -------------------------------------------------------------------------
  // Byte writes
  // -------------------------------------------------------------------------

  // Sample n = 4m + i of a block goes to position p = bitrev11(n), that is
  // bitrev2(i) * 512 + bitrev9(m), in word 768 + p / 8 and byte p mod 8.
  // The four samples of a beat fall into one bank, 16 rows apart.
  for (genvar k = 0; k < 9; k++) begin : g_reverse
    assign reversed[k] = beat[8 - k];
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat         <= '0;
      cw_we        <= 1'b0;
      cw_addr      <= '0;
      cw_byte      <= '0;
      cw_data      <= '0;
      capture_done <= 1'b0;
    end else begin
      cw_we        <= holding;
      cw_addr      <= {beat[9], 2'b11, sample[0], sample[1], reversed[8:3]};
      cw_byte      <= reversed[2:0];
      cw_data      <= beat_data[8*sample +: 8];
      capture_done <= holding && sample == 2'd3 && beat == 10'd1023;
      if (take && !capturing) begin
        beat <= '0;
      end else if (holding && sample == 2'd3) begin
        beat <= beat + 10'd1;
      end
    end
  end

endmodule
