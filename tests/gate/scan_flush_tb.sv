// =============================================================================
// scan_flush_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef LEVEL_PICABO_ACQ
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN    = 64;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_PICABO_ACQ
  wire        smp_tready;
  wire        cmd_tready;
  wire [31:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;

  picabo_acq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_tdata  (32'd0),
    .smp_tvalid (1'b0),
    .smp_tuser  (1'b0),
    .smp_tready (smp_tready),
    .cmd_tdata  (32'd0),
    .cmd_tvalid (1'b0),
    .cmd_tlast  (1'b0),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (1'b0)
  );
`else
  wire        hyp_credit;
  wire        code_credit;
  wire        rd_valid;
  wire [10:0] rd_addr;
  wire        pk_valid;
  wire [7:0]  pk_tag;
  wire [10:0] pk_phase;
  wire [16:0] pk_peak;
  wire [16:0] pk_second;

  search_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hyp_valid     (1'b0),
    .hyp_doppler   (11'd0),
    .hyp_tag       (8'd0),
    .hyp_credit    (hyp_credit),
    .code_valid    (1'b0),
    .code_chips    (32'd0),
    .code_credit   (code_credit),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (1'b0),
    .rd_data       (64'd0),
    .pk_valid      (pk_valid),
    .pk_tag        (pk_tag),
    .pk_phase      (pk_phase),
    .pk_peak       (pk_peak),
    .pk_second     (pk_second),
    .pk_credit     (1'b0)
  );
`endif

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  // Two words a chain, the length traced in the netlist and its inversion.
  // A length of 0 marks a chain that the trace found broken.
  logic [31:0] chain_table [2 * CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inverted [CHAINS];
  int          longest;
  string       table_file;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  int unsigned state [CHAINS];
  logic        sent [CHAINS][$];
  logic        seen [CHAINS][$];
  int          pattern;
  int          cycles;

  // xorshift32, one stream a chain
  function automatic logic next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][16];
  endfunction

  // True when scan_out repeats the whole pattern, delayed by the given
  // number of cycles, with no unknown bit
  function automatic bit follows(int chain, int delay, bit inverted);
    if (delay <= 0 || delay + pattern > cycles) begin
      return 1'b0;
    end
    for (int i = delay; i < delay + pattern; i++) begin
      if (seen[chain][i] !== (sent[chain][i - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int unknown_after(int chain, int from);
    int count;
    count = 0;
    for (int i = from; i < cycles; i++) begin
      if ($isunknown(seen[chain][i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int    failed;
    int    delay;
    string polarity;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_flush_tb: no +chains=FILE");
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      chain_table[i] = 'x;
    end
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[2 * chain]) || $isunknown(chain_table[2 * chain + 1])) begin
        $fatal(1, "scan_flush_tb: %s holds no entry for chain %0d", table_file, chain);
      end
      chain_length[chain] = chain_table[2 * chain];
      chain_inverted[chain] = chain_table[2 * chain + 1][0];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    if (longest == 0) begin
      $fatal(1, "scan_flush_tb: no chain of known length");
    end
    pattern = 2 * longest + MARGIN;
    cycles = pattern + longest;

    // Shift mode from power-up, with the flops left unknown
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Inputs change a quarter period after the rising edge and scan_out is
    // read a quarter period before the next one.
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      @(posedge clk);
    end

    // Verdict per chain
    failed = 0;
    $display("scan_flush_tb: %0d chains, pattern of %0d bits, %0d shift cycles", CHAINS, pattern, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > 0 && follows(chain, chain_length[chain], chain_inverted[chain])) begin
        $display("chain %2d length %5d pass", chain, chain_length[chain]);
        continue;
      end

      failed++;
      delay = -1;
      for (int candidate = 1; candidate <= longest && delay < 0; candidate++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (delay < 0 && follows(chain, candidate, inverted[0])) begin
            delay = candidate;
            polarity = inverted == 0 ? "" : ", inverted";
          end
        end
      end
      if (chain_length[chain] == 0) begin
        $display("chain %2d length   unknown FAIL: the netlist trace found it broken", chain);
      end else begin
        $display("chain %2d length %5d FAIL: scan_out does not follow scan_in by %0d cycles%s", chain,
                 chain_length[chain], chain_length[chain], chain_inverted[chain] ? ", inverted" : "");
      end
      if (delay > 0) begin
        $display("         scan_out follows scan_in by %0d cycles%s instead", delay, polarity);
      end else begin
        $display("         scan_out follows scan_in by no delay, %0d unknown bits after cycle %0d",
                 unknown_after(chain, longest), longest);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan_flush_tb: %0d chains do not flush", failed);
    end
    $finish;
  end

endmodule
