// =============================================================================
// lane_idle_tb.sv
// Lane transfers in the cycles after it goes idle
// =============================================================================

`timescale 1ns / 1ps

module lane_idle_tb;
  import picabo_model_pkg::*;

  localparam real PERIOD_NS      = 7.8125;
  localparam int  RESET_CYCLES   = 4;
  localparam int  READ_LATENCY   = 4;
  localparam int  READ_WINDOW    = 8;
  localparam int  GROUPS         = 16;
  localparam int  GROUP_BEATS    = 4;
  localparam int  CODE_CREDITS   = 2;
  localparam int  LEAD_START     = 24;
  localparam int  LEAD_BEAT_GAP  = 16;
  localparam int  RESULT_TIMEOUT = 30000;
  localparam int  CREDIT_TIMEOUT = 64;
  localparam int  LONG_CREDIT    = 1000;
  localparam int  LONG_START     = 2000;
  localparam int  HYPOTHESES     = 4;

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hyp_valid = 1'b0;
  logic [10:0] hyp_doppler = '0;
  logic [7:0]  hyp_tag = '0;
  logic        hyp_credit;
  logic        code_valid = 1'b0;
  logic [31:0] code_chips = '0;
  logic        code_credit;
  logic        rd_valid;
  logic [10:0] rd_addr;
  logic        rd_data_valid = 1'b0;
  logic [63:0] rd_data = '0;
  logic        pk_valid;
  logic [7:0]  pk_tag;
  logic [10:0] pk_phase;
  logic [16:0] pk_peak;
  logic [16:0] pk_second;
  logic        pk_credit = 1'b0;
  logic [3:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  search_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .hyp_valid     (hyp_valid),
    .hyp_doppler   (hyp_doppler),
    .hyp_tag       (hyp_tag),
    .hyp_credit    (hyp_credit),
    .code_valid    (code_valid),
    .code_chips    (code_chips),
    .code_credit   (code_credit),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .pk_valid      (pk_valid),
    .pk_tag        (pk_tag),
    .pk_phase      (pk_phase),
    .pk_peak       (pk_peak),
    .pk_second     (pk_second),
    .pk_credit     (pk_credit)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  longint cycle = 0;
  int     errors = 0;

  function automatic void error(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot and hypotheses
  // ---------------------------------------------------------------------------
  spectrum_t    xre;
  spectrum_t    xim;
  logic [63:0]  bank [2048];
  logic [127:0] key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  logic [5:0]   sat = 6'd9;
  logic [31:0]  epoch = 32'h0005_2a11;

  logic [31:0]  set_start   [HYPOTHESES] = '{32'd5000, 32'd5000, 32'd5003, 32'd4990};
  logic [10:0]  set_doppler [HYPOTHESES] = '{11'd7, 11'd8, 11'h7ff, 11'd1030};
  bit           set_known   [HYPOTHESES];
  int           set_phase   [HYPOTHESES];
  int           set_peak    [HYPOTHESES];
  int           set_second  [HYPOTHESES];

  int noise_state = 7;

  function automatic int noise();
    noise_state = noise_state * 1103515245 + 12345;
    return (noise_state >>> 10) & 32'h3ff;
  endfunction

  function automatic logic [3:0] nibble(input real value);
    int level;
    level = int'($floor(value + 0.5));
    level = level > 7 ? 7 : (level < -8 ? -8 : level);
    return 4'(level);
  endfunction

  // Keyed code 300 samples late on bin 7, with noise
  task automatic make_snapshot();
    snapshot_t samples;
    int        chip;
    real       sign;
    real       angle;
    for (int n = 0; n < SNAPSHOT; n++) begin
      chip = (n - 300 + SNAPSHOT) * 1023 / 2048 - 2046;
      sign = keyed_chip(key, sat, epoch, set_start[0] + 32'(chip)) ? -1.0 : 1.0;
      angle = 2.0 * PI * 7.0 * n / 2048.0;
      samples[n] = {nibble(2.0 * sign * $sin(angle) + (noise() % 5) - 2.0),
                    nibble(2.0 * sign * $cos(angle) + (noise() % 5) - 2.0)};
    end
    snapshot_spectrum(samples, xre, xim);
    for (int w = 0; w < 2048; w++) begin
      bank[w] = bank_word(xre, xim, w);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port traffic, one falling edge a cycle
  // ---------------------------------------------------------------------------
  // Every output is sampled and every input driven at the falling edge, so an
  // input driven in cycle c is captured at the rising edge that ends c. Inputs
  // that the lane sees in the cycle of an output pulse are therefore driven
  // without waiting for a rising edge.
  bit     in_reset = 1'b1;

  // schedule, set by the sequence
  longint pk_credit_at = -1;
  int     pk_delay = 0;
  longint hyp_at = -1;
  logic [7:0]   next_tag;
  logic [10:0]  next_doppler;
  logic [127:0] group_chips [GROUPS];
  longint code_from = -1;

  // state of the ports
  bit     slot_free;
  bit     release_due;
  bit     running;
  int     code_credits;
  int     groups_sent;
  int     beat;
  bit     group_open;
  longint read_due [$];
  logic [10:0] read_address [$];

  // records
  int     results = 0;
  int     idles = 0;
  longint result_cycle;
  longint idle_cycle;
  longint hyp_cycle;
  longint credit_cycle [int];
  logic [7:0]  result_tag;
  logic [10:0] result_phase;
  logic [16:0] result_peak;
  logic [16:0] result_second;
  int     hyp_code_credits;
  int     hyp_reads;
  int     hyp_returns;
  int     idle_reads = 0;

  int     filler = 11;

  function automatic logic [31:0] garbage();
    filler = filler * 69069 + 1;
    return 32'(filler);
  endfunction

  always @(negedge clk) begin
    cycle++;
    rst_n = !in_reset;

    if (in_reset) begin
      pk_credit_at = -1;
      hyp_at       = -1;
      code_from    = -1;
      slot_free    = 1'b1;
      release_due  = 1'b0;
      running      = 1'b0;
      code_credits = CODE_CREDITS;
      groups_sent  = GROUPS;
      group_open   = 1'b0;
      beat         = 0;
      read_due.delete();
      read_address.delete();
    end else begin
      // outputs
      if ($isunknown({hyp_credit, code_credit, rd_valid, pk_valid})) begin
        error("unknown control output");
      end
      if (pk_valid === 1'b1) begin
        if (!slot_free) begin
          error("pk_valid without a pk_ credit");
        end
        if (release_due) begin
          error("second result before hyp_credit");
        end
        slot_free     = 1'b0;
        release_due   = 1'b1;
        result_cycle  = cycle;
        result_tag    = pk_tag;
        result_phase  = pk_phase;
        result_peak   = pk_peak;
        result_second = pk_second;
        pk_credit_at  = cycle + 1 + pk_delay;
        results++;
      end
      if (hyp_credit === 1'b1) begin
        if (!release_due) begin
          error("hyp_credit without a result");
        end
        release_due = 1'b0;
        running     = 1'b0;
        idle_cycle  = cycle;
        idles++;
      end
      if (code_credit === 1'b1) begin
        code_credits++;
        hyp_code_credits++;
        if (code_credits > CODE_CREDITS) begin
          error("code_credit for no group");
        end
      end
      if (rd_valid === 1'b1) begin
        if (!running) begin
          idle_reads++;
          error("read request while idle");
        end
        read_due.push_back(cycle + READ_LATENCY);
        read_address.push_back(rd_addr);
        hyp_reads++;
        if (read_due.size() > READ_WINDOW) begin
          error("more than 8 reads outstanding");
        end
      end
    end

    // result credit
    pk_credit = !in_reset && cycle == pk_credit_at;
    if (pk_credit) begin
      slot_free = 1'b1;
      credit_cycle[results] = cycle;
    end

    // hypothesis, with other data outside its cycle
    hyp_valid = !in_reset && cycle == hyp_at;
    if (hyp_valid) begin
      hyp_doppler = next_doppler;
      hyp_tag     = next_tag;
      hyp_cycle   = cycle;
      running     = 1'b1;
    end else begin
      {hyp_doppler, hyp_tag} = 19'(garbage());
    end

    // code beats, a group as soon as a credit is held
    code_valid = 1'b0;
    code_chips = garbage();
    if (!in_reset && !group_open && groups_sent < GROUPS && code_credits > 0 && cycle >= code_from) begin
      code_credits--;
      group_open = 1'b1;
      beat       = 0;
    end
    if (group_open) begin
      code_valid = 1'b1;
      code_chips = group_chips[groups_sent][32 * beat +: 32];
      beat++;
      if (beat == GROUP_BEATS) begin
        group_open = 1'b0;
        groups_sent++;
      end
    end

    // read data, READ_LATENCY cycles after the request
    rd_data_valid = 1'b0;
    rd_data       = {garbage(), garbage()};
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      void'(read_due.pop_front());
      rd_data_valid = 1'b1;
      rd_data       = bank[read_address.pop_front()];
      hyp_returns++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------------------
  // The sequence runs at the rising edge and schedules only later cycles.
  int         tag_count = 1;
  int         set_count = 0;
  int         expect_set;
  logic [7:0] expect_tag;
  int         results_before;
  int         idles_before;

  task automatic apply_reset();
    in_reset = 1'b1;
    repeat (RESET_CYCLES + 1) @(posedge clk);
    in_reset = 1'b0;
    @(posedge clk);
  endtask

  // Next hypothesis in cycle `start`, its first beat `beat_gap` cycles later
  task automatic schedule(input longint start, input int beat_gap);
    expect_set = set_count % HYPOTHESES;
    set_count++;
    if (!set_known[expect_set]) begin
      search_hypothesis(xre, xim, key, sat, epoch, set_start[expect_set], set_doppler[expect_set],
                        set_phase[expect_set], set_peak[expect_set], set_second[expect_set]);
      set_known[expect_set] = 1'b1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_chips[g] = code_group(key, sat, epoch, set_start[expect_set], g / 8, g % 8);
    end
    expect_tag       = 8'(tag_count);
    tag_count++;
    next_tag         = expect_tag;
    next_doppler     = set_doppler[expect_set];
    hyp_code_credits = 0;
    hyp_reads        = 0;
    hyp_returns      = 0;
    results_before   = results;
    idles_before     = idles;
    groups_sent      = 0;
    code_from        = start + beat_gap;
    hyp_at           = start;
  endtask

  // Waits for the result and the release of the scheduled hypothesis
  task automatic finish(output bit arrived, output string outcome);
    while (results == results_before && cycle < hyp_at + RESULT_TIMEOUT) begin
      @(posedge clk);
    end
    arrived = results != results_before;
    if (!arrived) begin
      if (hyp_code_credits == 0 && hyp_reads == 0) begin
        outcome = "not started, so hyp_valid was not taken";
      end else if (hyp_code_credits < GROUPS) begin
        outcome = "code load stalled, so a code beat was not taken";
      end else if (hyp_returns < hyp_reads || hyp_reads == 0) begin
        outcome = "reads stalled";
      end else if (slot_free) begin
        outcome = "result withheld, so pk_credit was not taken";
      end else begin
        outcome = "result slot still held by the testbench";
      end
      outcome = $sformatf("no result within %0d cycles: %s (%0d of %0d code credits, %0d reads, %0d returned)",
                          RESULT_TIMEOUT, outcome, hyp_code_credits, GROUPS, hyp_reads, hyp_returns);
      return;
    end
    while (idles == idles_before && cycle < result_cycle + CREDIT_TIMEOUT) begin
      @(posedge clk);
    end
    outcome = $sformatf("tag %0d phase %0d peak %0d second %0d (model %0d %0d %0d %0d), %0d cycles",
                        result_tag, result_phase, result_peak, result_second,
                        expect_tag, set_phase[expect_set], set_peak[expect_set], set_second[expect_set],
                        result_cycle - hyp_cycle);
    if (result_tag != expect_tag || int'(result_phase) != set_phase[expect_set] ||
        int'(result_peak) != set_peak[expect_set] || int'(result_second) != set_second[expect_set]) begin
      error($sformatf("result differs: %s", outcome));
    end
    if (hyp_code_credits != GROUPS) begin
      error($sformatf("%0d code credits for %0d groups", hyp_code_credits, GROUPS));
    end
    if (idles == idles_before) begin
      error($sformatf("no hyp_credit within %0d cycles of the result", CREDIT_TIMEOUT));
    end
  endtask

  // After reset, one hypothesis at the pace of the code generator
  task automatic lead_in(input int delay, output bit ok);
    string outcome;
    int    errors_before;
    errors_before = errors;
    apply_reset();
    pk_delay = delay;
    schedule(cycle + LEAD_START, LEAD_BEAT_GAP);
    finish(ok, outcome);
    ok = ok && errors == errors_before && idles != idles_before;
    $display("%s lead-in: %s", ok ? "PASS" : "FAIL", outcome);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  typedef struct {
    string sweep;
    int    offset;
    int    pk_delay;
    int    hyp_delay;
  } step_t;

  step_t step [$];
  int    last_offset = 24;
  int    max_failures = 4;
  int    passed = 0;
  int    failed = 0;
  int    skipped = 0;
  int    gap;

  initial begin
    bit     ok;
    string  outcome;
    int     errors_before;
    longint idle;
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("max_failures=%d", max_failures));
    if (last_offset < 16) begin
      $fatal(1, "last_offset must be 16 or more");
    end
    make_snapshot();

    // The first lead-in gives the gap from pk_valid to hyp_credit
    lead_in(0, ok);
    if (!ok) begin
      failed++;
    end else begin
      gap = int'(idle_cycle - result_cycle) - 1;
      $display("INFO  hyp_credit comes %0d cycles after pk_valid", gap + 1);

      // pk_credit alone, from the cycle after pk_valid on, hypothesis later
      for (int k = -gap; k <= last_offset; k++) begin
        step.push_back('{"credit", k, gap + k, last_offset + 2});
      end
      // hyp_valid with pk_credit in the same cycle, first beat in the next.
      // The top sees hyp_credit a cycle late, so it holds no hyp_ credit at
      // offset 0, and code beats follow their hyp_valid.
      for (int k = 1; k <= last_offset; k++) begin
        step.push_back('{"start", k, gap + k, k});
      end
      step.push_back('{"long", LONG_START, gap + LONG_CREDIT, LONG_START});

      for (int s = 0; s < step.size(); s++) begin
        errors_before = errors;
        idle = idle_cycle;
        schedule(idle + step[s].hyp_delay, 1);
        pk_delay = s + 1 < step.size() ? step[s + 1].pk_delay : 0;
        finish(ok, outcome);
        ok = ok && errors == errors_before;
        $display("%s %s offset %0d: pk_credit %0d and hyp_valid %0d cycles after hyp_credit, %s",
                 ok ? "PASS" : "FAIL", step[s].sweep, step[s].offset,
                 credit_cycle.exists(results_before) ? credit_cycle[results_before] - idle : -1,
                 hyp_cycle - idle, outcome);
        if (ok) begin
          passed++;
          continue;
        end
        failed++;
        if (failed >= max_failures) begin
          skipped = step.size() - s - 1;
          $display("INFO  stopped after %0d failed steps", failed);
          break;
        end
        if (s + 1 < step.size()) begin
          lead_in(step[s + 1].pk_delay, ok);
          if (!ok) begin
            failed++;
            skipped = step.size() - s - 1;
            break;
          end
        end
      end
    end

    $display("lane_idle_tb: %0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed != 0 || skipped != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane_idle_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // A lost pulse must end the run, never hang it
  longint cycle_limit = 6_000_000;

  initial begin
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    #(PERIOD_NS * cycle_limit);
    $display("ERROR cycle %0d: run over %0d cycles", cycle, cycle_limit);
    $display("BENCH FAIL");
    $fatal(1, "lane_idle_tb ran over its cycle limit");
  end

endmodule
