// =============================================================================
// read_loop_tb.sv
// Snapshot read loop measured at the lane ports
// =============================================================================

`timescale 1ns / 1ps

module read_loop_tb;

  import picabo_model_pkg::*;
  import picabo_tb_pkg::*;

  localparam real PERIOD_NS      = 7.8125;
  localparam int  LANES          = 4;
  localparam int  RESET_CYCLES   = 4;
  localparam int  STATUS_WINDOW  = 96;
  localparam int  POLL_INTERVAL  = 1024;
  localparam int  POLL_LIMIT     = 200;
  localparam int  RESULT_TIMEOUT = 120000;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  wire  [19:0] scan_out;
  logic [31:0] smp_tdata;
  logic        smp_tvalid;
  logic        smp_tuser;
  wire         smp_tready;
  logic [31:0] cmd_tdata;
  logic        cmd_tvalid;
  logic        cmd_tlast;
  wire         cmd_tready;
  wire  [31:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;

  picabo_acq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tuser  (smp_tuser),
    .smp_tready (smp_tready),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  int cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures;

  function automatic void fail(input string what);
    failures++;
    $display("FAIL  cycle %0d: %s", cycle, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Read loop monitor
  // ---------------------------------------------------------------------------

  // The lane ports are read on the falling edge. A request seen after edge
  // n was launched at edge n, and an answer seen after edge m is captured by
  // the lane's read-data register at edge m + 1, so the loop is m + 1 - n
  // cycles. Answers come back in request order for each lane. A request is
  // free of contention when no other lane has a read in flight at any
  // sample of its loop and the snapshot is in its search phase throughout.
  // A request that queues behind a contended one of its own lane counts as
  // contended too, because it waits out the same delay.
  int request_cycle [LANES][$];
  bit request_clear [LANES][$];
  int loop_count    [LANES];
  int loop_min      [LANES];
  int loop_max      [LANES];
  int clear_count   [LANES];
  int clear_min     [LANES];
  int clear_max     [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      loop_count[lane] = 0;
      loop_min[lane] = 0;
      loop_max[lane] = 0;
      clear_count[lane] = 0;
      clear_min[lane] = 0;
      clear_max[lane] = 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown({dut.rd_valid[lane], dut.rd_data_valid[lane]})) begin
          fail($sformatf("lane %0d read handshake unknown", lane));
        end
        if (dut.rd_valid[lane] === 1'b1) begin
          request_cycle[lane].push_back(cycle);
          request_clear[lane].push_back(request_clear[lane].size() == 0 || request_clear[lane][$]);
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        bit contended;
        contended = dut.phase_search !== 1'b1;
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && request_cycle[other].size() > 0) begin
            contended = 1'b1;
          end
        end
        if (contended) begin
          for (int i = 0; i < request_clear[lane].size(); i++) begin
            request_clear[lane][i] = 1'b0;
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.rd_data_valid[lane] === 1'b1) begin
          if (request_cycle[lane].size() == 0) begin
            fail($sformatf("lane %0d read answer without a request", lane));
          end else begin
            take_answer(lane, cycle + 1 - request_cycle[lane].pop_front(), request_clear[lane].pop_front());
          end
        end
      end
    end
  end

  function automatic void take_answer(input int lane, input int loop, input bit clear);
    if (loop_count[lane] == 0 || loop < loop_min[lane]) begin
      loop_min[lane] = loop;
    end
    if (loop > loop_max[lane]) begin
      loop_max[lane] = loop;
    end
    loop_count[lane]++;
    if (clear) begin
      if (clear_count[lane] == 0 || loop < clear_min[lane]) begin
        clear_min[lane] = loop;
      end
      if (loop > clear_max[lane]) begin
        clear_max[lane] = loop;
      end
      clear_count[lane]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------

  word_t result_words [$];
  int    result_packets;
  int    status_packets;
  word_t last_status;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && res_tvalid === 1'b1) begin
      result_words.push_back(res_tdata);
      if (res_tlast === 1'b1) begin
        if (result_words[0][31:24] == HEADER_STATUS) begin
          status_packets++;
          last_status = result_words[0];
        end else begin
          result_packets++;
          $display("INFO  cycle %0d: result %08h %08h %08h", cycle, result_words[0], result_words[1],
                   result_words[2]);
        end
        result_words.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic send_beat(input logic [31:0] data, input bit user);
    bit ready;
    smp_tvalid = 1'b1;
    smp_tdata = data;
    smp_tuser = user;
    do begin
      @(negedge clk);
      ready = smp_tready === 1'b1;
      next_cycle();
    end while (!ready);
  endtask

  task automatic send_command(input word_queue_t words);
    bit ready;
    foreach (words[i]) begin
      cmd_tvalid = 1'b1;
      cmd_tdata = words[i];
      cmd_tlast = i == words.size() - 1;
      do begin
        @(negedge clk);
        ready = cmd_tready === 1'b1;
        next_cycle();
      end while (!ready);
    end
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
  endtask

  // START is refused with NOT_READY until the transform has finished
  task automatic start_when_ready();
    int statuses;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      statuses = status_packets;
      send_command(start_packet(1'b0, '0));
      repeat (STATUS_WINDOW) begin
        next_cycle();
      end
      if (status_packets == statuses) begin
        $display("INFO  cycle %0d: START accepted after %0d NOT_READY answers", cycle, poll);
        return;
      end
      if (last_status != status_word(REASON_NOT_READY, TYPE_START, 8'h00)) begin
        fail($sformatf("START answered with status %08h", last_status));
        return;
      end
      repeat (POLL_INTERVAL) begin
        next_cycle();
      end
    end
    fail($sformatf("START still refused after %0d polls", POLL_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned  state;
    int           limit;
    int           hypotheses;
    int           figure;
    int           clear_total;
    logic [127:0] key;
    signal_t      signals [$];
    signal_t      signal;
    hypothesis_t  entries [$];
    hypothesis_t  entry;
    snapshot_t    samples;

    if (!$value$plusargs("read_loop_limit=%d", limit)) begin
      limit = 7;
    end
    if (!$value$plusargs("hypotheses=%d", hypotheses)) begin
      hypotheses = 1;
    end
    failures = 0;
    result_packets = 0;
    status_packets = 0;
    smp_tvalid = 1'b0;
    smp_tdata = '0;
    smp_tuser = 1'b0;
    cmd_tvalid = 1'b0;
    cmd_tdata = '0;
    cmd_tlast = 1'b0;

    // One signal, searched by one lane unless more hypotheses are asked for
    state = 32'h1234_5679;
    key = random_key(state);
    signal.sat = 6'd41;
    signal.key = key;
    signal.epoch = next_random(state);
    signal.start_chip = next_random(state);
    signal.doppler = -13;
    signal.delay = 21.0;
    signal.amplitude = 1.5;
    signal.carrier_phase = 0.7;
    signals.push_back(signal);
    for (int i = 0; i < hypotheses; i++) begin
      entry.tag = 8'(8'h40 + i);
      entry.sat = signal.sat;
      entry.doppler = 11'(signal.doppler + 3 * i);
      entry.epoch = signal.epoch;
      entry.start_chip = signal.start_chip;
      entries.push_back(entry);
    end
    build_snapshot(signals, 1.0, next_random(state), samples);

    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    rst_n = 1'b1;
    repeat (8) begin
      next_cycle();
    end

    for (int beat = 0; beat < 1024; beat++) begin
      send_beat({samples[4 * beat + 3], samples[4 * beat + 2], samples[4 * beat + 1], samples[4 * beat]}, beat == 0);
    end
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    $display("INFO  cycle %0d: snapshot sent", cycle);

    send_command(key_packet(2'd0, signal.sat, key, '0));
    send_command(list_packet(entries, '0));
    start_when_ready();

    for (int waited = 0; waited < RESULT_TIMEOUT && result_packets < hypotheses; waited++) begin
      next_cycle();
    end
    if (result_packets < hypotheses) begin
      fail($sformatf("%0d of %0d results within %0d cycles", result_packets, hypotheses, RESULT_TIMEOUT));
    end
    if (status_packets > 0 && last_status != status_word(REASON_NOT_READY, TYPE_START, 8'h00)) begin
      fail($sformatf("unexpected status %08h", last_status));
    end
    repeat (16) begin
      next_cycle();
    end

    // Report
    figure = 0;
    clear_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_cycle[lane].size() > 0) begin
        fail($sformatf("lane %0d has %0d reads never answered", lane, request_cycle[lane].size()));
      end
      if (loop_count[lane] == 0) begin
        $display("INFO  lane %0d: no reads", lane);
        continue;
      end
      $display("INFO  lane %0d: %0d reads, loop %0d to %0d cycles; %0d without contention, loop %0d to %0d cycles",
               lane, loop_count[lane], loop_min[lane], loop_max[lane], clear_count[lane], clear_min[lane],
               clear_max[lane]);
      clear_total += clear_count[lane];
      if (clear_count[lane] > 0 && clear_max[lane] > figure) begin
        figure = clear_max[lane];
      end
      if (clear_count[lane] > 0 && clear_max[lane] > limit) begin
        fail($sformatf("lane %0d read loop of %0d cycles without contention, over the limit of %0d", lane,
                       clear_max[lane], limit));
      end
    end
    if (clear_total == 0) begin
      fail("no read met no contention");
    end
    $display("FIGURE read_loop_cycles %0d", figure);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("read_loop_tb: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
