// =============================================================================
// bank_arbiter.sv
// Snapshot bank access by phase, lane read arbitration
// =============================================================================

module bank_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             phase_capture,
  input  logic             phase_transform,
  input  logic             phase_search,

  input  logic             cw_we,
  input  logic [10:0]      cw_addr,
  input  logic [2:0]       cw_byte,
  input  logic [7:0]       cw_data,

  input  logic [3:0]       fft_en,
  input  logic [3:0]       fft_we,
  input  logic [3:0][8:0]  fft_addr,
  input  logic [3:0][63:0] fft_wdata,

  input  logic [3:0]       rd_valid,
  input  logic [3:0][10:0] rd_addr,

  output logic [3:0]       bank_en,
  output logic [3:0]       bank_we,
  output logic [3:0][8:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  output logic [3:0][63:0] bank_wmask,

  output logic [3:0]       grant_valid,
  output logic [3:0][1:0]  grant_lane
);

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int DEPTH = 8;

  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][10:0] head_addr;
  logic [LANES-1:0]       pop;

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [BANKS-1:0][1:0]       last_lane;
  logic [BANKS-1:0][8:0]       read_row;

  // ---------------------------------------------------------------------------
  // Clock gates (run 19 energy table, row T2)
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Request FIFOs, one per lane
  // ---------------------------------------------------------------------------

  // The heads take every request. Entry i changes only while entry i - 1
  // is valid, so the entries behind the heads are clocked only while an
  // entry below the last is valid.
  logic [LANES-1:0] tail_busy;
  logic             tail_clk;

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_busy != '0 || !settled),
    .test_en   (scan_en),
    .gated_clk (tail_clk)
  );

  // Entry 0 is the head, so the grant path starts at a register. Entries
  // shift down on a pop and the request joins behind the last valid entry.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] valid_above;
    logic [DEPTH-1:0] valid_below;
    logic [10:0]      entry [DEPTH];
    logic [10:0]      entry_next [DEPTH];
    logic [DEPTH-1:0] entry_load;
    logic             push;

    assign push        = rd_valid[lane];
    assign valid_above = {1'b0, valid[DEPTH-1:1]};
    assign valid_below = {valid[DEPTH-2:0], 1'b1};

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_load[i] = 1'b0;
        entry_next[i] = rd_addr[lane];
        if (pop[lane]) begin
          if (valid_above[i]) begin
            entry_load[i] = 1'b1;
            entry_next[i] = entry[(i + 1) % DEPTH];
          end else if (push && valid[i]) begin
            entry_load[i] = 1'b1;
          end
        end else if (push && valid_below[i] && !valid[i]) begin
          entry_load[i] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid    <= '0;
        entry[0] <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (pop[lane]) begin
            if (!push) begin
              valid[i] <= valid_above[i];
            end
          end else if (push && valid_below[i] && !valid[i]) begin
            valid[i] <= 1'b1;
          end
        end
        if (entry_load[0]) begin
          entry[0] <= entry_next[0];
        end
      end
    end

    for (genvar i = 1; i < DEPTH; i++) begin : g_tail
      always_ff @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[i] <= '0;
        end else if (entry_load[i]) begin
          entry[i] <= entry_next[i];
        end
      end
    end

    assign head_valid[lane] = valid[0];
    assign tail_busy[lane]  = valid[DEPTH-2:0] != '0;
    assign head_addr[lane]  = entry[0];

    // Lane keeps at most eight reads outstanding
    fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(push && valid[DEPTH-1] && !pop[lane]));
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant, one per bank
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = phase_search && head_valid[lane] && (head_addr[lane][1:0] == bank[1:0]);
      end
    end
  end

  // The lane after the last one granted has the highest priority
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      grant[bank]      = '0;
      grant_lane[bank] = last_lane[bank];
      for (int offset = LANES; offset >= 1; offset--) begin
        logic [1:0] lane;
        lane = last_lane[bank] + offset[1:0];
        if (request[bank][lane]) begin
          grant[bank]       = '0;
          grant[bank][lane] = 1'b1;
          grant_lane[bank]  = lane;
        end
      end
      grant_valid[bank] = |request[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_valid[bank]) begin
          last_lane[bank] <= grant_lane[bank];
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | grant[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_row[bank] = read_row[bank] | ({9{grant[bank][lane]}} & head_addr[lane][10:2]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports by phase
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic capture_hit;
      capture_hit = phase_capture && cw_we && (cw_addr[1:0] == bank[1:0]);

      bank_en[bank] = capture_hit || (phase_transform && fft_en[bank]) || grant_valid[bank];
      bank_we[bank] = capture_hit || (phase_transform && fft_we[bank]);

      if (phase_capture) begin
        bank_addr[bank] = cw_addr[10:2];
      end else if (phase_transform) begin
        bank_addr[bank] = fft_addr[bank];
      end else begin
        bank_addr[bank] = read_row[bank];
      end

      if (phase_capture) begin
        bank_wdata[bank] = {8{cw_data}};
      end else begin
        bank_wdata[bank] = fft_wdata[bank];
      end

      for (int position = 0; position < 8; position++) begin
        bank_wmask[bank][8*position +: 8] = {8{!phase_capture || (cw_byte == position[2:0])}};
      end
    end
  end

endmodule
