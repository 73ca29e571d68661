// =============================================================================
// peak_tracker.sv
// Six largest summed powers and the two reported peaks
// =============================================================================

module peak_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        sum_valid,
  input  logic [8:0]  sum_c,
  input  logic [3:0][16:0] sum_power,

  output logic [10:0] peak_phase,
  output logic [16:0] peak_power,
  output logic [16:0] second_power
);

  // ---------------------------------------------------------------------------
  // Ordered list
  // ---------------------------------------------------------------------------
  // Entries are ordered by power, then by lower phase. At most four phases lie
  // within two of the main peak, so the second peak is always among six.
  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0]       list_valid;
  logic [ENTRIES-1:0][16:0] list_power;
  logic [ENTRIES-1:0][10:0] list_phase;

  logic [3:0][10:0] phase;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      phase[i] = {2'(i), sum_c};
    end
  end

  // New sample i beats list entry j. Phase c rises by one every cycle, so on
  // equal power the sample wins only from a higher quarter (phase[10:9]).
  logic [3:0][ENTRIES-1:0] beats_entry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        beats_entry[i][j] = !list_valid[j] || (sum_power[i] > list_power[j]) || ((sum_power[i] == list_power[j]) && (2'(i) < list_phase[j][10:9]));
      end
    end
  end

  // New sample k beats new sample i (samples of one cycle are in phase order)
  logic [3:0][3:0] beats_sample;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (k < i) begin
          beats_sample[i][k] = (sum_power[k] >= sum_power[i]);
        end else if (k > i) begin
          beats_sample[i][k] = (sum_power[k] > sum_power[i]);
        end else begin
          beats_sample[i][k] = 1'b0;
        end
      end
    end
  end

  // Rank of every element in the merged order
  logic [ENTRIES-1:0][3:0] entry_rank;
  logic [3:0][3:0]         sample_rank;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_rank[j] = 4'(j);
      for (int i = 0; i < 4; i++) begin
        entry_rank[j] = entry_rank[j] + 4'(beats_entry[i][j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      sample_rank[i] = 4'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        sample_rank[i] = sample_rank[i] + 4'(!beats_entry[i][j]);
      end
      for (int k = 0; k < 4; k++) begin
        sample_rank[i] = sample_rank[i] + 4'(beats_sample[i][k]);
      end
    end
  end

  // Slot s takes the element of rank s
  logic [ENTRIES-1:0]       next_valid;
  logic [ENTRIES-1:0][16:0] next_power;
  logic [ENTRIES-1:0][10:0] next_phase;

  always_comb begin
    for (int s = 0; s < ENTRIES; s++) begin
      next_valid[s] = 1'b0;
      next_power[s] = '0;
      next_phase[s] = '0;
      for (int j = 0; j <= s; j++) begin
        if (entry_rank[j] == 4'(s)) begin
          next_valid[s] = next_valid[s] | list_valid[j];
          next_power[s] = next_power[s] | list_power[j];
          next_phase[s] = next_phase[s] | list_phase[j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (sample_rank[i] == 4'(s)) begin
          next_valid[s] = 1'b1;
          next_power[s] = next_power[s] | sum_power[i];
          next_phase[s] = next_phase[s] | phase[i];
        end
      end
      if (clear) begin
        next_valid[s] = 1'b0;
      end
    end
  end

  logic list_clk;

  clock_gate u_cg_list (
    .clk       (clk),
    .enable    (!rst_n || clear || sum_valid),
    .test_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_power <= '0;
      list_phase <= '0;
    end else begin
      list_valid <= next_valid;
      list_power <= next_power;
      list_phase <= next_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Reported peaks
  // ---------------------------------------------------------------------------
  // The second peak is the first entry more than two phases from the main
  // peak, counted around the 2048 phases.
  logic [ENTRIES-1:0] far;

  always_comb begin
    logic [10:0] distance;
    far = '0;
    for (int j = 1; j < ENTRIES; j++) begin
      distance = list_phase[j] - list_phase[0];
      far[j]   = (distance > 11'd2) && (distance < 11'd2046);
    end
  end

  always_comb begin
    second_power = '0;
    for (int j = ENTRIES - 1; j >= 1; j--) begin
      if (far[j]) begin
        second_power = list_power[j];
      end
    end
  end

  assign peak_phase = list_phase[0];
  assign peak_power = list_power[0];

endmodule
