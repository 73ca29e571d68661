// =============================================================================
// picabo_tb.sv
// Self-checking top-level testbench of picabo_acq
// =============================================================================

`timescale 1ns / 1ps

module picabo_tb;

  import picabo_model_pkg::*;
  import picabo_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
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
  logic        res_tready;

  picabo_acq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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
    .res_tready (res_tready)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES       = 4;
  localparam int STATUS_WINDOW      = 96;
  localparam int STATUS_TIMEOUT     = 2000;
  localparam int POLL_INTERVAL      = 1024;
  localparam int POLL_LIMIT         = 200;
  localparam int SEARCH_LIMIT       = 30000;
  localparam int BLOCK_LIMIT        = 13000;
  localparam int HOLD_AFTER_FIRST   = 30000;
  localparam int TWO_ROUNDS         = 52000;
  localparam int LANE_GAP           = 11601;
  localparam int WATCHDOG_CYCLES    = 400000;
  localparam int ERROR_PRINT_LIMIT  = 20;
  localparam int BURST_COMMANDS     = 600;

  localparam int RES_ALWAYS         = 0;
  localparam int RES_RANDOM         = 1;
  localparam int RES_HOLD           = 2;
  localparam int RES_STOP_IN_PACKET = 3;

  // ---------------------------------------------------------------------------
  // Clock, cycle count and watchdog
  // ---------------------------------------------------------------------------

  real period_ns;
  int  cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.8125;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      check(1'b0, $sformatf("watchdog: run exceeded %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // ---------------------------------------------------------------------------
  // Check bookkeeping
  // ---------------------------------------------------------------------------

  int checks_passed;
  int checks_failed;
  int errors_printed;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
      $display("PASS  %s", what);
    end else begin
      checks_failed++;
      $display("FAIL  %s", what);
    end
  endfunction

  // Protocol errors seen by the monitors; only the first few are printed
  function automatic void protocol_error(input string what);
    checks_failed++;
    if (errors_printed < ERROR_PRINT_LIMIT) begin
      $display("FAIL  cycle %0d: %s", cycle, what);
    end
    errors_printed++;
  endfunction

  task automatic finish_bench();
    $display("SUMMARY %0d checks passed, %0d failed, %0d cycles", checks_passed, checks_failed, cycle);
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------

  // Separate streams keep the snapshot independent of the traffic gaps
  int unsigned stimulus_state;
  int unsigned sample_state;
  int unsigned command_state;
  int unsigned result_state;
  int          sample_gap_percent;
  int          command_gap_percent;
  int          result_ready_percent;
  int          result_mode;
  bit          junk_in_headers;

  function automatic word_t header_junk();
    if (junk_in_headers) begin
      return next_random(command_state);
    end
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Result monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [2:0][31:0] words;
    int               length;
    int               cycle;
  } packet_t;

  packet_t          received [$];
  int               packets_taken;
  logic [2:0][31:0] partial_words;
  int               partial_length;
  bit               held_valid;
  logic [31:0]      held_data;
  logic             held_last;
  int               reset_cycles;

  // sampled on the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      partial_length = 0;
      held_valid = 1'b0;

      // async assertion: from the second edge on, nothing may be accepted or offered
      if (reset_cycles >= 2 && (smp_tready !== 1'b0 || cmd_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
        protocol_error($sformatf("ports not idle in reset (smp_tready %b cmd_tready %b res_tvalid %b)",
                                 smp_tready, cmd_tready, res_tvalid));
      end
    end else begin
      reset_cycles = 0;

      if ($isunknown({smp_tready, cmd_tready, res_tvalid})) begin
        protocol_error("handshake output unknown out of reset");
      end

      if (held_valid && (res_tvalid !== 1'b1 || res_tdata !== held_data || res_tlast !== held_last)) begin
        protocol_error("res_ beat withdrawn or changed before its handshake");
      end

      if (res_tvalid === 1'b1 && res_tready) begin
        take_result_word(res_tdata, res_tlast);
      end

      held_valid = res_tvalid === 1'b1 && !res_tready;
      held_data = res_tdata;
      held_last = res_tlast;
    end
  end

  always @(posedge clk) begin
    #(period_ns / 4.0);
    case (result_mode)
      RES_ALWAYS: res_tready = 1'b1;
      RES_RANDOM: res_tready = random_below(result_state, 100) < result_ready_percent;
      RES_HOLD: res_tready = 1'b0;
      default: res_tready = partial_length == 0;
    endcase
  end

  function automatic void take_result_word(input logic [31:0] data, input logic last);
    int      expected_length;
    packet_t packet;

    partial_words[partial_length] = data;
    partial_length++;

    expected_length = 3;
    if (partial_words[0][31:24] == HEADER_STATUS) begin
      expected_length = 1;
    end else if (partial_words[0][31:24] != HEADER_RESULT) begin
      protocol_error($sformatf("unknown packet header %08h", partial_words[0]));
    end

    if (last !== (partial_length == expected_length)) begin
      protocol_error($sformatf("res_tlast %b on word %0d of a %0d-word packet", last, partial_length - 1,
                               expected_length));
    end

    if (last === 1'b1 || partial_length == expected_length) begin
      packet.words = partial_words;
      packet.length = partial_length;
      packet.cycle = cycle;
      received.push_back(packet);
      packets_taken++;
      partial_length = 0;
      partial_words = '0;
    end
  endfunction

  function automatic bit is_status(input packet_t packet);
    return packet.length == 1 && packet.words[0][31:24] == HEADER_STATUS;
  endfunction

  function automatic bit is_key_absent(input packet_t packet);
    return is_status(packet) && packet.words[0][23:16] == REASON_KEY_ABSENT;
  endfunction

  function automatic string packet_text(input packet_t packet);
    if (packet.length == 3) begin
      return $sformatf("%08h %08h %08h", packet.words[0], packet.words[1], packet.words[2]);
    end
    return $sformatf("%08h", packet.words[0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive timing
  // ---------------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge and outputs are
  // read on the falling edge. Verilator can evaluate the device's registers
  // after a bench NBA made on the same edge, so both are kept off the edge.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // ---------------------------------------------------------------------------
  // Device state known to the bench
  // ---------------------------------------------------------------------------

  bit           key_valid [4];
  logic [5:0]   key_sat [4];
  logic [127:0] key_value [4];
  hypothesis_t  current_list [$];
  snapshot_t    next_samples;
  spectrum_t    spectrum_re;
  spectrum_t    spectrum_im;
  int           capture_end_cycle;
  int           beats_accepted;

  function automatic int key_slot(input logic [5:0] sat);
    for (int slot = 0; slot < 4; slot++) begin
      if (key_valid[slot] && key_sat[slot] == sat) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic void forget_device_state();
    for (int slot = 0; slot < 4; slot++) begin
      key_valid[slot] = 1'b0;
    end
    current_list.delete();
    received.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Returns in the step that releases rst_n, so that the caller can present
  // traffic in the first cycle after the reset.
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) begin
      next_cycle();
    end
    rst_n = 1'b1;
    result_mode = RES_ALWAYS;
    forget_device_state();
  endtask

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  task automatic present_sample(input logic [31:0] data, input bit user);
    while (sample_gap_percent > 0 && random_below(sample_state, 100) < sample_gap_percent) begin
      smp_tvalid = 1'b0;
      smp_tdata = next_random(sample_state);
      smp_tuser = random_below(sample_state, 2) == 0;
      next_cycle();
    end
    smp_tvalid = 1'b1;
    smp_tdata = data;
    smp_tuser = user;
  endtask

  // Returns the stall count, or -1 when a reset ended the transfer
  task automatic send_sample(input logic [31:0] data, input bit user, output int stalls);
    bit ready;
    present_sample(data, user);
    stalls = -1;
    do begin
      @(negedge clk);
      if (!rst_n) begin
        stalls = -1;
        return;
      end
      ready = smp_tready === 1'b1;
      stalls++;
      next_cycle();
    end while (!ready);
    beats_accepted++;
  endtask

  function automatic logic [31:0] sample_beat(input snapshot_t samples, input int beat);
    return {samples[4*beat+3], samples[4*beat+2], samples[4*beat+1], samples[4*beat]};
  endfunction

  // Beats before the snapshot carry no tuser and must be discarded
  task automatic send_snapshot(input int junk_beats, output bit completed);
    int stalls;
    int junk_stalls;
    int first_cycle;

    completed = 1'b0;
    junk_stalls = 0;
    for (int beat = 0; beat < junk_beats; beat++) begin
      send_sample(next_random(sample_state), 1'b0, stalls);
      if (stalls < 0) begin
        return;
      end
      junk_stalls += stalls;
    end
    if (junk_beats > 0) begin
      check(junk_stalls == 0, $sformatf("%0d beats outside capture accepted without stall (%0d stalls)",
                                        junk_beats, junk_stalls));
    end

    beats_accepted = 0;
    first_cycle = cycle;
    for (int beat = 0; beat < 1024; beat++) begin
      send_sample(sample_beat(next_samples, beat), beat == 0, stalls);
      if (stalls < 0) begin
        return;
      end
    end
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;

    completed = 1'b1;
    capture_end_cycle = cycle;
    snapshot_spectrum(next_samples, spectrum_re, spectrum_im);
    $display("INFO  snapshot of 1024 beats captured in %0d cycles", capture_end_cycle - first_cycle);
  endtask

  // Beats that arrive in a phase other than capture
  task automatic send_discarded_beats(input int count, input bit user);
    int stalls;
    int total;
    total = 0;
    wait_cycles(16);
    for (int beat = 0; beat < count; beat++) begin
      send_sample(next_random(sample_state), user, stalls);
      total += stalls;
    end
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    check(total == 0, $sformatf("%0d beats (tuser %b) outside capture accepted without stall (%0d stalls)", count,
                                user, total));
  endtask

  // ---------------------------------------------------------------------------
  // Command port
  // ---------------------------------------------------------------------------

  // tlast goes on the last word given, so early and late tlast are made by
  // cutting or padding the packet. Returns the cycle of the tlast handshake,
  // or -1 when a reset ended the transfer.
  task automatic send_command(input word_queue_t words, output int last_cycle);
    bit ready;
    int stamp;
    last_cycle = -1;
    foreach (words[i]) begin
      while (command_gap_percent > 0 && random_below(command_state, 100) < command_gap_percent) begin
        cmd_tvalid = 1'b0;
        cmd_tdata = next_random(command_state);
        cmd_tlast = random_below(command_state, 2) == 0;
        next_cycle();
      end
      cmd_tvalid = 1'b1;
      cmd_tdata = words[i];
      cmd_tlast = i == words.size() - 1;
      do begin
        @(negedge clk);
        if (!rst_n) begin
          return;
        end
        ready = cmd_tready === 1'b1;
        stamp = cycle;
        next_cycle();
      end while (!ready);
    end
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    last_cycle = stamp;
  endtask

  function automatic word_queue_t one_word(input word_t word);
    word_queue_t packet;
    packet.push_back(word);
    return packet;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  function automatic int find_status();
    foreach (received[i]) begin
      if (is_status(received[i]) && !is_key_absent(received[i])) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic expect_status(input logic [7:0] reason, input logic [7:0] packet_type, input string what);
    int    index;
    word_t expected;
    expected = status_word(reason, packet_type, 8'h00);
    for (int waited = 0; waited < STATUS_TIMEOUT; waited++) begin
      index = find_status();
      if (index >= 0) begin
        check(received[index].words[0] == expected, $sformatf("%s: status %08h (expected %08h)", what,
                                                              received[index].words[0], expected));
        received.delete(index);
        return;
      end
      next_cycle();
    end
    check(1'b0, $sformatf("%s: no status within %0d cycles (expected %08h)", what, STATUS_TIMEOUT, expected));
  endtask

  // An accepted command produces no status
  task automatic expect_accepted(input string what);
    int index;
    wait_cycles(STATUS_WINDOW);
    index = find_status();
    if (index >= 0) begin
      check(1'b0, $sformatf("%s: unexpected status %08h", what, received[index].words[0]));
      received.delete(index);
    end else begin
      check(1'b1, $sformatf("%s: accepted", what));
    end
  endtask

  task automatic command_rejected(input word_queue_t words, input logic [7:0] reason, input logic [7:0] packet_type,
                                  input string what);
    int last_cycle;
    send_command(words, last_cycle);
    expect_status(reason, packet_type, what);
  endtask

  task automatic load_key(input logic [1:0] slot, input logic [5:0] sat, input logic [127:0] key, input string phase);
    int last_cycle;
    send_command(key_packet(slot, sat, key, header_junk()), last_cycle);
    expect_accepted($sformatf("KEY slot %0d sat %0d in %s", slot, sat, phase));
    key_valid[slot] = 1'b1;
    key_sat[slot] = sat;
    key_value[slot] = key;
  endtask

  task automatic load_list(input hypothesis_t new_list [$], input string phase);
    int last_cycle;
    send_command(list_packet(new_list, header_junk()), last_cycle);
    expect_accepted($sformatf("LIST of %0d in %s", new_list.size(), phase));
    current_list = new_list;
  endtask

  // Polls with a command that is refused with NOT_READY until the transform
  // has finished. Returns the cycle of the accepted packet's tlast handshake.
  task automatic send_when_ready(input word_queue_t words, input logic [7:0] packet_type, output int accepted_cycle);
    int last_cycle;
    int index;
    int polls;
    bit refused;

    polls = 0;
    forever begin
      send_command(words, last_cycle);
      refused = 1'b0;
      for (int waited = 0; waited < STATUS_WINDOW && !refused; waited++) begin
        next_cycle();
        index = find_status();
        if (index >= 0) begin
          if (received[index].words[0] == status_word(REASON_NOT_READY, packet_type, 8'h00)) begin
            refused = 1'b1;
            received.delete(index);
          end
        end
      end
      if (!refused) begin
        break;
      end
      polls++;
      if (polls >= POLL_LIMIT) begin
        check(1'b0, $sformatf("type %02h still refused after %0d polls", packet_type, polls));
        finish_bench();
      end
      wait_cycles(POLL_INTERVAL);
    end
    accepted_cycle = last_cycle;
    $display("INFO  type %02h accepted %0d cycles after capture, after %0d NOT_READY answers",
             packet_type, last_cycle - capture_end_cycle, polls);
  endtask

  task automatic start_when_ready(input bit release_snapshot, output int start_cycle);
    send_when_ready(start_packet(release_snapshot, header_junk()), TYPE_START, start_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Search results
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0] tag;
    bit         absent;
    bit         seen;
    int         phase;
    int         peak;
    int         second;
    int         design_phase;
  } expectation_t;

  int last_absent_cycle;
  int model_peaks [$];

  // Collects one result or KEY_ABSENT status per list entry and compares it
  // with the model. A signal phase of -1 skips the stimulus check.
  task automatic check_search(input int signal_phases [$], input int timeout, output int last_cycle,
                              output int first_cycle);
    expectation_t expected [$];
    expectation_t entry;
    int           pending;
    int           slot;
    int           deadline;
    int           index;
    int           found;
    packet_t      packet;
    logic [31:0]  expected_word;

    model_peaks.delete();
    foreach (current_list[i]) begin
      entry.tag = current_list[i].tag;
      entry.seen = 1'b0;
      entry.design_phase = i < signal_phases.size() ? signal_phases[i] : -1;
      slot = key_slot(current_list[i].sat);
      entry.absent = slot < 0;
      entry.phase = 0;
      entry.peak = 0;
      entry.second = 0;
      if (!entry.absent) begin
        search_hypothesis(spectrum_re, spectrum_im, key_value[slot], current_list[i].sat, current_list[i].epoch,
                          current_list[i].start_chip, current_list[i].doppler, entry.phase, entry.peak,
                          entry.second);
        if (entry.design_phase >= 0) begin
          check(circular_distance(entry.phase, entry.design_phase) <= 1,
                $sformatf("model finds tag %02h at phase %0d (signal at %0d), peak %0d, second %0d", entry.tag,
                          entry.phase, entry.design_phase, entry.peak, entry.second));
        end
      end
      expected.push_back(entry);
      model_peaks.push_back(entry.peak);
    end

    pending = expected.size();
    last_absent_cycle = -1;
    last_cycle = -1;
    first_cycle = -1;
    deadline = cycle + timeout;
    while (pending > 0 && cycle < deadline) begin
      next_cycle();
      index = 0;
      while (index < received.size()) begin
        packet = received[index];
        if (packet.length != 3 && !is_key_absent(packet)) begin
          index++;
          continue;
        end
        received.delete(index);

        found = -1;
        foreach (expected[i]) begin
          if (packet.length == 3 && expected[i].tag == packet.words[0][23:16]) begin
            found = i;
          end
          if (packet.length == 1 && expected[i].tag == packet.words[0][7:0]) begin
            found = i;
          end
        end
        if (found < 0) begin
          check(1'b0, $sformatf("packet %s carries a tag outside the list", packet_text(packet)));
          continue;
        end
        if (expected[found].seen) begin
          check(1'b0, $sformatf("tag %02h answered twice: %s", expected[found].tag, packet_text(packet)));
          continue;
        end
        expected[found].seen = 1'b1;
        pending--;

        if (expected[found].absent) begin
          expected_word = status_word(REASON_KEY_ABSENT, TYPE_LIST, expected[found].tag);
          check(packet.length == 1 && packet.words[0] == expected_word,
                $sformatf("tag %02h KEY_ABSENT: %s (expected %08h)", expected[found].tag, packet_text(packet),
                          expected_word));
          last_absent_cycle = packet.cycle;
        end else begin
          check(packet.length == 3
                && packet.words[0] == {HEADER_RESULT, expected[found].tag, 5'b0, expected[found].phase[10:0]}
                && packet.words[1] == {15'b0, expected[found].peak[16:0]}
                && packet.words[2] == {15'b0, expected[found].second[16:0]},
                $sformatf("tag %02h result: %s (model phase %0d peak %0d second %0d)", expected[found].tag,
                          packet_text(packet), expected[found].phase, expected[found].peak,
                          expected[found].second));
          last_cycle = packet.cycle;
          if (first_cycle < 0) begin
            first_cycle = packet.cycle;
          end
        end
      end
    end

    foreach (expected[i]) begin
      if (!expected[i].seen) begin
        check(1'b0, $sformatf("tag %02h never answered within %0d cycles", expected[i].tag, timeout));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  signal_t     signals [$];
  hypothesis_t entries [$];
  int          design_phase [$];

  function automatic signal_t make_signal(input logic [5:0] sat, input logic [127:0] key, input int doppler,
                                          input real delay, input real amplitude);
    signal_t signal;
    signal.sat = sat;
    signal.key = key;
    signal.epoch = next_random(stimulus_state);
    signal.start_chip = next_random(stimulus_state);
    signal.doppler = doppler;
    signal.delay = delay;
    signal.amplitude = amplitude;
    signal.carrier_phase = TWO_PI * random_unit(stimulus_state);
    return signal;
  endfunction

  function automatic hypothesis_t signal_hypothesis(input logic [7:0] tag, input signal_t signal);
    hypothesis_t entry;
    entry.tag = tag;
    entry.sat = signal.sat;
    entry.doppler = 11'(signal.doppler);
    entry.epoch = signal.epoch;
    entry.start_chip = signal.start_chip;
    return entry;
  endfunction

  // Adds a signal and the hypothesis that matches it
  function automatic void add_target(input logic [7:0] tag, input logic [5:0] sat, input logic [127:0] key,
                                     input int doppler, input real delay, input real amplitude);
    signal_t signal;
    signal = make_signal(sat, key, doppler, delay, amplitude);
    signals.push_back(signal);
    entries.push_back(signal_hypothesis(tag, signal));
    design_phase.push_back(signal_phase(delay));
  endfunction

  function automatic void clear_stimulus();
    signals.delete();
    entries.delete();
    design_phase.delete();
  endfunction

  function automatic void synthesize(input real noise_sigma);
    build_snapshot(signals, noise_sigma, next_random(stimulus_state), next_samples);
  endfunction

  // ---------------------------------------------------------------------------
  // Model checks at the start of every run
  // ---------------------------------------------------------------------------

  task automatic check_model();
    logic [127:0] cipher;
    logic [127:0] key;
    logic [127:0] block;
    logic [31:0]  chip;
    bit           agree;

    cipher = aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    check(cipher == 128'h69c4e0d86a7b0430d8cdb78070b4c55a,
          $sformatf("model AES-128 against FIPS-197 Appendix C.1: %032h", cipher));

    // chips across an AES block boundary and the 32-bit wrap
    key = random_key(stimulus_state);
    agree = 1'b1;
    for (int i = 0; i < 8; i++) begin
      chip = 32'hFFFF_FF7C + 32'(i * 37);
      block = aes128_encrypt(key, chip_counter_block(6'd17, 32'h1234_5678, chip));
      agree &= keyed_chip(key, 6'd17, 32'h1234_5678, chip) == block[127 - chip[6:0]];
    end
    check(agree, "model keyed_chip against the counter-mode definition");
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Capture, with the keys and the list loaded alongside
  task automatic capture_and_load(input int junk_beats, input logic [127:0] keys [$], input logic [5:0] sats [$]);
    bit completed;
    fork
      send_snapshot(junk_beats, completed);
      begin
        foreach (keys[i]) begin
          load_key(2'(i), sats[i], keys[i], "IDLE or CAPTURE");
        end
        load_list(entries, "CAPTURE");
      end
    join
    check(completed, "snapshot captured");
  endtask

  task automatic run_four_lanes(input int dopplers [4], input string title);
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;

    clear_stimulus();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(3 + 9 * i));
      add_target(8'(16 * i + 5), sats[i], keys[i], dopplers[i], real'(random_below(stimulus_state, 64)), 1.5);
    end
    synthesize(1.0);
    capture_and_load(0, keys, sats);

    start_when_ready(1'b0, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
    $display("FIGURE search_cycles %0d", last_cycle - start_cycle);
    if (last_cycle - start_cycle > SEARCH_LIMIT) begin
      $display("NOTE  %s search took %0d cycles, over the specification's %0d", title, last_cycle - start_cycle,
               SEARCH_LIMIT);
    end
  endtask

  task automatic run_workload();
    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_ALWAYS;
    run_four_lanes('{3, -70, 149, 604}, "workload");
  endtask

  // Doppler bins equal mod 8 send the four lanes to the same bank in step
  task automatic run_convoy();
    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_RANDOM;
    result_ready_percent = 80;
    run_four_lanes('{24, -8, 200, 1000}, "convoy");
    status_after_held_results();
    reject_at_search_end_ready(entries[0], {TYPE_START, 24'h000000}, REASON_BUSY);
    rejects_then_release_spacings(2, 1'b0, 1'b0);
    release_then_beat(1'b0, 3, 1'b0);
  endtask

  task automatic run_single();
    logic [127:0] key;
    bit           completed;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;

    sample_gap_percent = 20;
    command_gap_percent = 20;
    result_mode = RES_ALWAYS;
    clear_stimulus();
    key = random_key(stimulus_state);

    // strong enough that the power saturates at the peak in both blocks
    add_target(8'h5a, 6'd41, key, -13, 21.0, 5.0);
    synthesize(1.0);
    fork
      send_snapshot(0, completed);
      load_key(2'd2, 6'd41, key, "CAPTURE");
    join

    // a list that was never loaded is searched at once
    start_when_ready(1'b0, start_cycle);
    load_list(entries, "READY after a START on the empty list");

    start_when_ready(1'b0, start_cycle);
    check_search(design_phase, 2 * SEARCH_LIMIT, last_cycle, first_cycle);
    $display("FIGURE block_cycles %0d", (last_cycle - start_cycle) / 2);
    if ((last_cycle - start_cycle) / 2 > BLOCK_LIMIT) begin
      $display("NOTE  block_cycles over the specification's %0d", BLOCK_LIMIT);
    end

    reject_at_search_end_ready(entries[0], {TYPE_LIST, 24'h000001}, REASON_BAD_LENGTH);
    release_then_beat(1'b1, 1, 1'b1);
    rejects_then_release_spacings(3, 1'b0, 1'b0);
    release_then_beat(1'b0, 0, 1'b0);
  endtask

  task automatic run_offset();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;
    real          offsets [3];

    sample_gap_percent = 15;
    command_gap_percent = 15;
    result_mode = RES_RANDOM;
    result_ready_percent = 60;
    clear_stimulus();
    offsets = '{0.0, 300.0, -250.0};
    for (int i = 0; i < 3; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(11 + i));
      add_target(8'(8'h30 + i), sats[i], keys[i], 40 - 31 * i, offsets[i], 1.5);
    end
    synthesize(1.0);
    capture_and_load(0, keys, sats);

    reject_at_transform_end({TYPE_START, 24'h000001}, 1'b0, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
    for (int i = 1; i < 3; i++) begin
      $display("INFO  offset %0d samples: model peak %.2f dB against no offset, expected loss %.2f dB",
               int'(offsets[i]), 10.0 * $log10(real'(model_peaks[i]) / real'(model_peaks[0])),
               offset_loss_db(int'(offsets[i] < 0 ? -offsets[i] : offsets[i])));
    end

    release_then_beat(1'b0, 1, 1'b1);
    rejects_then_release_spacings(2, 1'b1, 1'b0);
    release_then_beat(1'b1, 4, 1'b0);
  endtask

  // Bin 0 and odd bins use both halves of the bank words
  task automatic run_spectrum();
    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_RANDOM;
    result_ready_percent = 90;
    run_four_lanes('{0, 1, -7, 1023}, "spectrum");
    absent_after_held_results();
    reject_at_search_end_ready(entries[0], {TYPE_RELEASE, 24'h000000}, REASON_BUSY);
    rejects_then_release_spacings(3, 1'b1, 1'b0);
    release_then_beat(1'b0, 2, 1'b0);
  endtask

  task automatic run_dispatch();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    logic [127:0] wrong_key;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;
    bit           completed;

    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_RANDOM;
    result_ready_percent = 70;
    junk_in_headers = 1'b1;
    clear_stimulus();
    for (int i = 0; i < 3; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(20 + 2 * i));
    end
    wrong_key = random_key(stimulus_state);

    // Odd bins throughout, so a lane reads the leading word of a half from
    // every slot of its read window over its passes
    add_target(8'h90, sats[0], keys[0], 13, 40.0, 1.3);
    add_target(8'h91, sats[1], keys[1], -33, 5.0, 1.3);
    add_target(8'h92, sats[2], keys[2], 251, 17.0, 1.3);
    signals[2].start_chip = 32'hFFFF_FD80;
    entries[2].start_chip = 32'hFFFF_FD80;

    // further hypotheses on the same satellites, near and off the signals
    for (int i = 0; i < 6; i++) begin
      hypothesis_t entry;
      entry = entries[i % 3];
      entry.tag = 8'(8'h93 + i);
      if (i >= 3) begin
        entry.doppler = entry.doppler + 11'(2 * i);
      end
      entries.push_back(entry);
      design_phase.push_back(i < 3 ? design_phase[i] : -1);
    end
    synthesize(1.0);

    // Slots 1 and 2 both carry sats[1], and the key in the lower slot applies
    fork
      send_snapshot(0, completed);
      begin
        load_key(2'd0, sats[0], keys[0], "CAPTURE");
        load_key(2'd2, sats[1], wrong_key, "CAPTURE");
        load_key(2'd1, sats[1], keys[1], "CAPTURE");
        load_key(2'd3, sats[2], keys[2], "CAPTURE");
        load_list(entries, "CAPTURE");
      end
    join

    reject_at_transform_end({TYPE_RELEASE, 24'h000000}, 1'b0, start_cycle);
    check_search(design_phase, 6 * SEARCH_LIMIT, last_cycle, first_cycle);
    $display("INFO  nine hypotheses took %0d cycles", last_cycle - start_cycle);

    rejects_then_release_spacings(2, 1'b0, 1'b1);
    release_then_beat(1'b1, 0, 1'b0);
  endtask

  task automatic run_backpressure();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;

    sample_gap_percent = 40;
    command_gap_percent = 40;
    result_mode = RES_RANDOM;
    result_ready_percent = 50;
    junk_in_headers = 1'b1;
    clear_stimulus();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(50 + i));
      add_target(8'(8'hc0 + i), sats[i], keys[i], 100 * i - 150, real'(random_below(stimulus_state, 40)), 1.5);
    end
    // The second round starts 64 chips later, so no lane repeats its first
    // result while it waits for a result slot
    for (int i = 0; i < 4; i++) begin
      entries.push_back(entries[i]);
      entries[4 + i].tag = 8'(8'hc4 + i);
      entries[4 + i].start_chip = entries[i].start_chip + 32'd64;
      design_phase.push_back(-1);
    end
    synthesize(1.0);
    capture_and_load(0, keys, sats);

    // The hold outlasts a second round of hypotheses, so every lane ends it
    // with a result that has no free slot in the result writer.
    reject_at_transform_end({TYPE_START, 24'h000001}, 1'b1, start_cycle);
    result_mode = RES_HOLD;
    wait (res_tvalid === 1'b1);
    wait_cycles(HOLD_AFTER_FIRST);
    check(received.size() == 0 && res_tvalid === 1'b1,
          $sformatf("results wait while res_tready is low (%0d packets taken, res_tvalid %b, %0d cycles after START)",
                    received.size(), res_tvalid, cycle - start_cycle));
    result_mode = RES_RANDOM;
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);

    rejects_then_release_spacings(3, 1'b0, 1'b1);
    release_then_beat(1'b1, 2, 1'b0);
  endtask

  task automatic run_peaks();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    signal_t      echo;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;

    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_RANDOM;
    result_ready_percent = 75;
    clear_stimulus();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(33 + i));
    end

    // Split peak at 100.5 with a weaker copy at phase 400. The copy sits
    // near the replica's start because the keyed code does not repeat, so a
    // copy far from it would barely correlate.
    add_target(8'h70, sats[0], keys[0], 7, 100.5, 1.6);
    echo = signals[0];
    echo.delay = 400.0;
    echo.amplitude = 1.6 * 0.7071;
    signals.push_back(echo);

    // peaks at the wrap of the code phase
    add_target(8'h71, sats[1], keys[1], -20, -1.0, 1.6);
    add_target(8'h72, sats[2], keys[2], 300, 0.0, 1.6);

    // Uneven split peak. Phases 41, 42, 40 and 43 follow in that order, so
    // the four largest powers all lie within two phases of the main peak,
    // on both sides of it. The odd main phase leaves an even number of
    // tracker updates after the last of them is written.
    add_target(8'h73, sats[3], keys[3], -150, 41.45, 1.6);
    synthesize(1.0);
    capture_and_load(0, keys, sats);

    reject_at_transform_end({TYPE_RELEASE, 24'h000000}, 1'b1, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);

    rejects_then_release_spacings(2, 1'b1, 1'b1);
    release_then_beat(1'b0, 4, 1'b0);
  endtask

  // STARTs back to back from the first result on, against a slow result
  // port. Parser statuses then meet lane results in one cycle, and the
  // parser stalls with its status slot full.
  task automatic send_busy_burst(input int count);
    int last_cycle;
    wait (res_tvalid === 1'b1 && res_tdata[31:24] == HEADER_RESULT);
    result_mode = RES_RANDOM;
    result_ready_percent = 70;
    command_gap_percent = 0;
    repeat (count) begin
      send_command(start_packet(1'b0, header_junk()), last_cycle);
    end
    result_mode = RES_ALWAYS;
    command_gap_percent = 20;
  endtask

  task automatic run_commands();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    logic [127:0] other_key;
    hypothesis_t  long_list [$];
    hypothesis_t  absent_entry;
    hypothesis_t  first_entry;
    word_queue_t  packet;
    int           busy_count;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;
    bit           completed;

    sample_gap_percent = 10;
    command_gap_percent = 20;
    result_mode = RES_ALWAYS;
    junk_in_headers = 1'b1;
    clear_stimulus();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(40 + i));
    end
    other_key = random_key(stimulus_state);
    add_target(8'h01, sats[0], keys[0], 60, 12.0, 1.5);
    add_target(8'h03, sats[1], keys[1], -90, 3.0, 1.5);
    add_target(8'h04, sats[2], keys[2], 420, 30.0, 1.5);
    entries.push_back(entries[0]);
    entries[3].tag = 8'h05;
    entries[3].doppler = 11'd61;
    design_phase.push_back(-1);

    // a fifth lane entry keeps the search running past the first four results
    entries.push_back(entries[1]);
    entries[4].tag = 8'h08;
    entries[4].doppler = 11'd1958;
    design_phase.push_back(-1);
    absent_entry = entries[1];
    absent_entry.tag = 8'h02;
    absent_entry.sat = 6'd63;
    entries.insert(1, absent_entry);
    design_phase.insert(1, -1);
    synthesize(1.0);

    // idle
    command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START, "START in IDLE");
    command_rejected(release_packet(header_junk()), REASON_NOT_READY, TYPE_RELEASE, "RELEASE in IDLE");
    packet = one_word(32'h0700_0000);
    command_rejected(packet, REASON_BAD_TYPE, 8'h07, "unknown type 07");
    packet = one_word(32'h00ff_ffff);
    packet.push_back(32'h1111_1111);
    packet.push_back(32'h2222_2222);
    command_rejected(packet, REASON_BAD_TYPE, 8'h00, "unknown type 00, three words");
    packet = start_packet(1'b0, header_junk());
    packet.push_back(32'h0300_0000);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_START, "START of two words in IDLE");
    packet = release_packet(header_junk());
    packet.push_back(32'h0400_0000);
    packet.push_back(32'h0400_0000);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_RELEASE, "RELEASE of three words");

    load_key(2'd0, sats[0], keys[0], "IDLE");

    // A long KEY holds START and RELEASE headers after its fifth word, and
    // neither may be parsed as a packet of its own.
    packet = key_packet(2'd0, sats[0], other_key, header_junk());
    packet.push_back(32'h0300_0000);
    packet.push_back(32'h0400_0000);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_KEY, "KEY of seven words");
    packet = key_packet(2'd0, 6'd9, other_key, header_junk());
    void'(packet.pop_back());
    void'(packet.pop_back());
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_KEY, "KEY of three words");

    packet = one_word(32'h0200_0000);
    command_rejected(packet, REASON_BAD_COUNT, TYPE_LIST, "LIST count 0");
    for (int i = 0; i < 17; i++) begin
      long_list.push_back(entries[0]);
    end
    command_rejected(list_packet(long_list, header_junk()), REASON_BAD_COUNT, TYPE_LIST, "LIST count 17");
    packet = list_packet(entries, header_junk());
    void'(packet.pop_back());
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_LIST, "LIST one word short");
    packet = list_packet(entries, header_junk());
    packet.push_back(32'h0300_0000);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_LIST, "LIST one word long");
    packet = list_packet(entries, header_junk());
    while (packet.size() < 130) begin
      packet.push_back(32'h0300_0000);
    end
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_LIST, "LIST of 130 words");

    // capture
    fork
      send_snapshot(0, completed);
      begin
        wait (beats_accepted >= 16);
        load_key(2'd1, sats[1], keys[1], "CAPTURE");
        command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START, "START in CAPTURE");
        command_rejected(release_packet(header_junk()), REASON_NOT_READY, TYPE_RELEASE, "RELEASE in CAPTURE");
        load_list(entries, "CAPTURE");
      end
    join
    check(completed, "snapshot captured");

    // transform
    load_key(2'd2, sats[2], keys[2], "TRANSFORM");
    command_rejected(release_packet(header_junk()), REASON_NOT_READY, TYPE_RELEASE, "RELEASE in TRANSFORM");
    command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START, "START in TRANSFORM");
    long_list.delete();
    for (int i = 0; i < 16; i++) begin
      long_list.push_back(entries[0]);
      long_list[i].tag = 8'(8'he0 + i);
    end
    load_list(long_list, "TRANSFORM");
    load_list(entries, "TRANSFORM");

    // search, with a key absent for tag 02
    start_when_ready(1'b0, start_cycle);
    command_rejected(key_packet(2'd0, sats[0], other_key, header_junk()), REASON_BUSY, TYPE_KEY, "KEY in SEARCH");
    command_rejected(list_packet(long_list, header_junk()), REASON_BUSY, TYPE_LIST, "LIST in SEARCH");
    command_rejected(start_packet(1'b0, header_junk()), REASON_BUSY, TYPE_START, "START in SEARCH");
    command_rejected(release_packet(header_junk()), REASON_BUSY, TYPE_RELEASE, "RELEASE in SEARCH");
    packet = one_word(32'h0900_0000);
    command_rejected(packet, REASON_BAD_TYPE, 8'h09, "unknown type 09 in SEARCH");
    packet = start_packet(1'b0, header_junk());
    packet.push_back(32'h0);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_START, "START of two words in SEARCH");
    packet = one_word(32'h0200_0000);
    command_rejected(packet, REASON_BAD_COUNT, TYPE_LIST, "LIST count 0 in SEARCH");
    fork
      check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
      send_busy_burst(BURST_COMMANDS);
    join
    wait_cycles(STATUS_WINDOW);
    busy_count = 0;
    for (int i = received.size() - 1; i >= 0; i--) begin
      if (received[i].words[0] == status_word(REASON_BUSY, TYPE_START, 8'h00)) begin
        busy_count++;
        received.delete(i);
      end
    end
    check(busy_count == BURST_COMMANDS, $sformatf("%0d BUSY statuses for %0d STARTs sent among the results", busy_count,
                                                  BURST_COMMANDS));
    check(last_absent_cycle >= 0 && last_absent_cycle < first_cycle,
          "KEY_ABSENT status of the second entry precedes every result");

    // A LIST rejected for BAD_LENGTH leaves the list empty, so the START
    // after it ends at once and the next command is not BUSY.
    packet = list_packet(current_list, header_junk());
    packet.push_back(32'h0300_0000);
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_LIST, "LIST one word long in READY");
    current_list.delete();
    start_when_ready(1'b0, start_cycle);
    load_list(entries, "READY after a START on the list emptied by a long LIST");
    packet = list_packet(entries, header_junk());
    void'(packet.pop_back());
    command_rejected(packet, REASON_BAD_LENGTH, TYPE_LIST, "LIST one word short in READY");
    current_list.delete();
    start_when_ready(1'b0, start_cycle);

    // a second search on a new list, loaded in READY
    load_key(2'd3, sats[3], keys[3], "READY");
    first_entry = entries[0];
    entries.delete();
    design_phase.delete();
    entries.push_back(first_entry);
    entries[0].tag = 8'h06;
    entries.push_back(first_entry);
    entries[1].tag = 8'h07;
    entries[1].sat = sats[3];
    entries[1].doppler = 11'd200;
    load_list(entries, "READY");
    start_when_ready(1'b0, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);

    start_after_bad_length();
    key_after_empty_start();
    reject_at_search_end_idle(entries[0], {TYPE_START, 24'h000000}, REASON_BUSY);
  endtask

  // Reset in the middle of traffic, for exactly the minimum length
  task automatic reset_in_traffic(input word_queue_t command_words, input string what);
    int  last_cycle;
    bit  idle;
    word_queue_t head;

    // the command is cut after two words and its third is on the port at reset
    head.push_back(command_words[0]);
    head.push_back(command_words[1]);
    command_gap_percent = 0;
    send_command(head, last_cycle);
    cmd_tvalid = 1'b1;
    cmd_tdata = command_words[2];
    cmd_tlast = 1'b0;
    smp_tvalid = 1'b1;
    smp_tdata = next_random(sample_state);
    smp_tuser = 1'b0;

    rst_n = 1'b0;
    idle = 1'b1;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      idle &= smp_tready === 1'b0 && cmd_tready === 1'b0 && res_tvalid === 1'b0;
      next_cycle();
    end
    rst_n = 1'b1;
    result_mode = RES_ALWAYS;
    forget_device_state();
    check(idle, $sformatf("%s: smp_tready, cmd_tready and res_tvalid low during reset", what));
  endtask

  task automatic run_reset();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    logic [127:0] stale_keys [4];
    logic [5:0]   stale_sats [3];
    hypothesis_t  absent_entries [$];
    hypothesis_t  cut_list [$];
    bit           completed;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;
    int           key_cycle;
    int           absent_count;

    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_ALWAYS;
    clear_stimulus();
    for (int i = 0; i < 2; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(7 + 5 * i));
      add_target(8'(8'ha0 + i), sats[i], keys[i], 55 - 80 * i, real'(10 + 20 * i), 1.6);
    end
    for (int i = 0; i < 4; i++) begin
      stale_keys[i] = random_key(stimulus_state);
    end
    synthesize(1.0);

    // Keys loaded before a reset must not outlive it. Sat 0 is included
    // because a slot holds it after reset.
    stale_sats = '{6'd50, 6'd51, 6'd0};
    foreach (stale_sats[i]) begin
      hypothesis_t entry;
      entry = entries[i % 2];
      entry.tag = 8'(8'ha8 + i);
      entry.sat = stale_sats[i];
      absent_entries.push_back(entry);
    end

    // reset in the middle of a capture, with slots 2 and 3 loaded
    fork
      send_snapshot(0, completed);
      begin
        load_key(2'd2, stale_sats[0], stale_keys[2], "CAPTURE");
        load_key(2'd3, stale_sats[1], stale_keys[3], "CAPTURE");
        wait (beats_accepted >= 400);
        reset_in_traffic(key_packet(2'd0, sats[0], keys[0], '0), "reset in CAPTURE");
      end
    join
    check(!completed, "capture cut by the reset");

    // The KEY header and the tuser beat are on the ports in the first cycle
    // after the reset. Gaps stay off until both have been taken. Slots 0
    // and 1 get keys that the search after the next reset must not use.
    sample_gap_percent = 0;
    command_gap_percent = 0;
    cut_list = absent_entries;
    foreach (entries[i]) begin
      cut_list.push_back(entries[i]);
    end
    fork
      send_snapshot(0, completed);
      begin
        send_command(key_packet(2'd0, sats[0], stale_keys[0], '0), key_cycle);
        expect_accepted("KEY in the first cycle after reset");
        key_valid[0] = 1'b1;
        key_sat[0] = sats[0];
        key_value[0] = stale_keys[0];
        load_key(2'd1, sats[1], stale_keys[1], "CAPTURE");
        load_list(cut_list, "CAPTURE");
      end
    join
    check(completed, "snapshot captured from a tuser beat in the first cycle after reset");

    // reset in a search, between the words of a result
    start_when_ready(1'b0, start_cycle);
    result_mode = RES_STOP_IN_PACKET;
    wait (partial_length == 1);
    wait_cycles(3);
    check(res_tvalid === 1'b1, "result packet waits after its first word");
    absent_count = 0;
    foreach (received[i]) begin
      foreach (absent_entries[j]) begin
        if (received[i].words[0] == status_word(REASON_KEY_ABSENT, TYPE_LIST, absent_entries[j].tag)) begin
          absent_count++;
        end
      end
    end
    check(absent_count == absent_entries.size(), $sformatf("KEY_ABSENT for %0d of %0d entries after the reset in CAPTURE",
                                                           absent_count, absent_entries.size()));
    reset_in_traffic(key_packet(2'd1, sats[1], keys[1], '0), "reset in SEARCH");

    // A new capture from the first cycle after the reset. The keys go to
    // slots 2 and 3, so that a lower slot kept through the reset would take
    // the search with its stale key.
    fork
      send_snapshot(0, completed);
      begin
        send_command(key_packet(2'd2, sats[0], keys[0], '0), key_cycle);
        expect_accepted("KEY in the first cycle after reset");
        key_valid[2] = 1'b1;
        key_sat[2] = sats[0];
        key_value[2] = keys[0];
        load_key(2'd3, sats[1], keys[1], "CAPTURE");
      end
    join
    check(completed, "snapshot captured after the reset in SEARCH");

    // the list was cleared by the reset, so this START finds nothing to search
    sample_gap_percent = 10;
    command_gap_percent = 10;
    start_when_ready(1'b0, start_cycle);
    foreach (absent_entries[i]) begin
      entries.push_back(absent_entries[i]);
      design_phase.push_back(-1);
    end
    load_list(entries, "READY after a START on the cleared list");
    start_when_ready(1'b0, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);

    // with test_mode high the synchronizers pass rst_n straight through
    test_mode = 1'b1;
    command_gap_percent = 0;
    reset_in_traffic(key_packet(2'd2, sats[1], keys[1], '0), "reset in test mode");
    command_rejected(start_packet(1'b0, '0), REASON_NOT_READY, TYPE_START,
                     "START in the first cycle after a test-mode reset");
    next_cycle();
    test_mode = 1'b0;

    // the list is kept through a LIST header that waited past the end of a
    // search with release
    load_key(2'd0, sats[0], keys[0], "IDLE");
    capture_to_ready();
    reject_at_search_end_idle(entries[0], {TYPE_LIST, 24'h000001}, REASON_BAD_LENGTH);
    capture_to_ready();
    search_again("LIST header that waited past the end of a search with release");
  endtask

  // Lets count packets through the result port, then holds it again.
  // The mode changes on the falling edge, off the edge at which res_tready
  // follows it.
  task automatic take_packets(input int count);
    int target;
    @(negedge clk);
    target = packets_taken + count;
    result_mode = RES_ALWAYS;
    wait (packets_taken == target);
    result_mode = RES_HOLD;
  endtask

  // Lane 0's second block meets the first blocks of lanes 1 to 3. Its odd bin
  // asks for one bank twice at the start of the upper half, which leaves five
  // requests in its FIFO when the head leaves and a request joins. Only a gap
  // of 1 mod 4 cycles gives that order.
  task automatic run_stagger();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    int           dopplers [12];
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;

    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_ALWAYS;
    clear_stimulus();
    dopplers = '{204, 2028, 1130, 1156, 108, 1129, 618, 1427, 333, 140, 632, 1266};
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(3 + 9 * i));
      add_target(8'(8'he0 + i), sats[i], keys[i], dopplers[i], real'(random_below(stimulus_state, 64)), 1.5);
    end
    for (int i = 4; i < 12; i++) begin
      hypothesis_t entry;
      entry = entries[i % 4];
      entry.tag = 8'(8'he0 + i);
      entry.doppler = 11'(dopplers[i]);
      entries.push_back(entry);
      design_phase.push_back(-1);
    end
    synthesize(1.0);
    capture_and_load(0, keys, sats);

    // The first round fills every result slot and the second waits for them.
    // Then lane 0 alone is let go, and the other three LANE_GAP cycles later.
    start_when_ready(1'b0, start_cycle);
    result_mode = RES_HOLD;
    fork
      check_search(design_phase, 8 * SEARCH_LIMIT, last_cycle, first_cycle);
      begin
        wait (cycle >= start_cycle + TWO_ROUNDS);
        check(received.size() == 0 && res_tvalid === 1'b1,
              $sformatf("results held for %0d cycles after START", TWO_ROUNDS));
        take_packets(1);
        wait_cycles(LANE_GAP);
        take_packets(3);
        result_mode = RES_RANDOM;
        result_ready_percent = 80;
      end
    join

    rejects_then_release_spacings(3, 1'b1, 1'b1);
    release_then_beat(1'b1, 3, 1'b0);
  endtask

  task automatic run_recapture();
    logic [127:0] keys [$];
    logic [5:0]   sats [$];
    bit           completed;
    int           start_cycle;
    int           last_cycle;
    int           first_cycle;
    int           release_cycle;

    sample_gap_percent = 10;
    command_gap_percent = 10;
    result_mode = RES_ALWAYS;
    junk_in_headers = 1'b1;
    clear_stimulus();
    for (int i = 0; i < 2; i++) begin
      keys.push_back(random_key(stimulus_state));
      sats.push_back(6'(60 - 4 * i));
      add_target(8'(8'hb0 + i), sats[i], keys[i], 90 + 77 * i, real'(4 + 50 * i), 1.5);
    end

    // first snapshot, released unsearched
    synthesize(1.0);
    capture_and_load(0, keys, sats);
    send_discarded_beats(20, 1'b1);
    send_when_ready(release_packet(header_junk()), TYPE_RELEASE, release_cycle);
    command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START, "START after RELEASE");

    // second snapshot, with other delays, behind beats that carry no tuser
    foreach (signals[i]) begin
      signals[i].delay = signals[i].delay + 600.0;
      design_phase[i] = signal_phase(signals[i].delay);
    end
    synthesize(1.0);
    send_snapshot(37, completed);
    check(completed, "second snapshot captured from its tuser beat");
    send_discarded_beats(20, 1'b1);

    // the list persists, and START with release returns to IDLE
    start_when_ready(1'b1, start_cycle);
    send_discarded_beats(20, 1'b1);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
    command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START, "START after release search");
    command_rejected(release_packet(header_junk()), REASON_NOT_READY, TYPE_RELEASE, "RELEASE in IDLE");

    capture_to_ready();
    reject_at_search_end_idle(entries[0], {TYPE_RELEASE, 24'h000000}, REASON_BUSY);
  endtask

  // ---------------------------------------------------------------------------
  // Phase changes at both ports
  // ---------------------------------------------------------------------------

  // A command's last word is transferred at edge E. A beat or header
  // transferred at E is judged in the phase before the command, and one
  // transferred at any later edge in the phase after it (Picabo-ACQ
  // Interfaces, section 5.2). The cases below try every spacing from E to
  // E + 4 between them. On cmd_ the next header follows at E + 1 at the
  // earliest, so its spacings start at 1. The sign-off holds the bench to
  // twelve runs, so the cases end runs that leave READY, after their own
  // checks:
  //
  //   START with release on an empty list, beat at E + 0 to E + 4:
  //     dispatch, single (complete), backpressure, stagger, offset
  //   RELEASE, beat at E + 0 to E + 4:
  //     single, offset (complete), spectrum, convoy, peaks
  //   KEY after a START on an empty list, START after a LIST rejected with
  //   BAD_LENGTH, E + 1 to E + 4: commands
  //   STATUS after held RESULTs: convoy
  //   KEY_ABSENT after held RESULTs: spectrum
  localparam int LAST_SPACING = 4;
  localparam int ORDER_WAIT   = 4000;

  // The header of a LIST of two entries with three body words, which is
  // rejected with BAD_LENGTH and leaves the list empty
  function automatic word_queue_t short_list_packet();
    word_queue_t packet;
    packet.push_back({TYPE_LIST, 24'h000002});
    for (int i = 0; i < 3; i++) begin
      packet.push_back(next_random(command_state));
    end
    return packet;
  endfunction

  // Drives a one-word command on cmd_ and, spacing edges after its transfer,
  // a beat with smp_tuser = 1 on smp_; both ports must be ready. Returns
  // whether the capture writer stored the beat, which it shows by holding
  // smp_tready at 0 in the cycle after the beat.
  task automatic command_then_beat(input word_t command, input int spacing, input logic [31:0] data,
                                   output bit stored);
    bit command_ready;
    bit beat_ready;

    cmd_tvalid = 1'b1;
    cmd_tdata = command;
    cmd_tlast = 1'b1;
    if (spacing == 0) begin
      smp_tvalid = 1'b1;
      smp_tdata = data;
      smp_tuser = 1'b1;
    end
    @(negedge clk);
    command_ready = cmd_tready === 1'b1;
    beat_ready = smp_tready === 1'b1;
    next_cycle();
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    if (spacing > 0) begin
      smp_tvalid = 1'b0;
      wait_cycles(spacing - 1);
      smp_tvalid = 1'b1;
      smp_tdata = data;
      smp_tuser = 1'b1;
      @(negedge clk);
      beat_ready = smp_tready === 1'b1;
      next_cycle();
    end
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    check(command_ready && beat_ready, $sformatf("command %08h and a tuser beat %0d edges later transferred",
                                                 command, spacing));
    @(negedge clk);
    stored = smp_tready === 1'b0;
    next_cycle();
  endtask

  // The other 1,023 beats of a snapshot whose first beat has been stored
  task automatic finish_snapshot();
    int stalls;
    for (int beat = 1; beat < 1024; beat++) begin
      send_sample(sample_beat(next_samples, beat), 1'b0, stalls);
    end
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    capture_end_cycle = cycle;
    snapshot_spectrum(next_samples, spectrum_re, spectrum_im);
  endtask

  // Searches the current snapshot with the whole list, which leaves READY
  task automatic search_snapshot();
    int start_cycle;
    int last_cycle;
    int first_cycle;
    load_list(entries, "CAPTURE or TRANSFORM");
    start_when_ready(1'b0, start_cycle);
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
  endtask

  // A tuser beat after a RELEASE, or after a START on an empty list with its
  // release flag, from READY. A beat at the command's own edge is judged in
  // READY and discarded, and a beat at a later edge starts the capture. With
  // complete set, the capture is finished and its snapshot searched, which
  // ends in READY; otherwise the run ends in CAPTURE.
  task automatic release_then_beat(input bit empty_start, input int spacing, input bit complete);
    string what;
    bit    stored;
    bit    completed;
    word_t command;

    if (empty_start) begin
      command_rejected(short_list_packet(), REASON_BAD_LENGTH, TYPE_LIST, "LIST of two with three body words");
      current_list.delete();
      command = {TYPE_START, 24'h000001};
      what = "START with release on an empty list";
    end else begin
      command = {TYPE_RELEASE, 24'h000000};
      what = "RELEASE";
    end
    command_then_beat(command, spacing, sample_beat(next_samples, 0), stored);
    if (spacing == 0) begin
      check(!stored, $sformatf("%s: tuser beat at the same edge discarded in READY", what));
      if (complete) begin
        send_snapshot(0, completed);
        check(completed, $sformatf("%s: snapshot captured from a later tuser beat", what));
      end
    end else begin
      check(stored, $sformatf("%s: tuser beat %0d edges later starts the capture", what, spacing));
      if (!stored) begin
        finish_bench();
      end
      if (complete) begin
        finish_snapshot();
      end
    end
    if (complete) begin
      search_snapshot();
    end
  endtask

  // From READY with keys: a START on the list emptied by a LIST rejected
  // with BAD_LENGTH ends at once, so a KEY header at each spacing after it is
  // accepted. The KEY writes a valid slot again with its own key.
  task automatic key_after_empty_start();
    int last_cycle;
    int slot;
    int gap;

    gap = command_gap_percent;
    command_gap_percent = 0;
    slot = 0;
    while (slot < 3 && !key_valid[slot]) begin
      slot++;
    end
    command_rejected(short_list_packet(), REASON_BAD_LENGTH, TYPE_LIST, "LIST of two with three body words");
    current_list.delete();
    for (int spacing = 1; spacing <= LAST_SPACING; spacing++) begin
      send_command(start_packet(1'b0, '0), last_cycle);
      wait_cycles(spacing - 1);
      send_command(key_packet(2'(slot), key_sat[slot], key_value[slot], '0), last_cycle);
      expect_accepted($sformatf("KEY %0d edges after a START on an empty list", spacing));
    end
    command_gap_percent = gap;
  endtask

  // From READY with keys: a LIST rejected with BAD_LENGTH empties the list
  // whatever its count, so a START at each spacing after it ends at once, and
  // a KEY 6 edges after the START is accepted
  task automatic start_after_bad_length();
    word_queue_t packet;
    int          counts [4] = '{0, 20, 31, 17};
    int          last_cycle;
    int          slot;
    int          gap;

    gap = command_gap_percent;
    command_gap_percent = 0;
    slot = 0;
    while (slot < 3 && !key_valid[slot]) begin
      slot++;
    end
    for (int spacing = 1; spacing <= LAST_SPACING; spacing++) begin
      load_list(entries, "READY");
      packet.delete();
      packet.push_back({TYPE_LIST, 19'd0, 5'(counts[spacing - 1])});
      repeat (counts[spacing - 1] == 0 ? 1 : 5) begin
        packet.push_back(next_random(command_state));
      end
      send_command(packet, last_cycle);
      current_list.delete();
      wait_cycles(spacing - 1);
      send_command(start_packet(1'b0, '0), last_cycle);
      wait_cycles(5);
      send_command(key_packet(2'(slot), key_sat[slot], key_value[slot], '0), last_cycle);
      expect_status(REASON_BAD_LENGTH, TYPE_LIST, $sformatf("LIST of count %0d in %0d words", counts[spacing - 1],
                                                            packet.size()));
      expect_accepted($sformatf("KEY 6 edges after a START %0d edges after the rejected LIST", spacing));
    end
    command_gap_percent = gap;
  endtask

  // From READY with a list of four keyed entries: a KEY_ABSENT STATUS that
  // becomes pending behind waiting RESULTs goes out after them (Picabo-ACQ
  // Interfaces, section 7.3). A second round of the four entries takes each
  // lane as its first result arrives, so the entry without a key behind them
  // is reached just after lane 3's first RESULT, while res_tready holds all
  // four first RESULTs.
  task automatic absent_after_held_results();
    hypothesis_t list [$];
    hypothesis_t entry;
    int          start_cycle;
    int          last_cycle;
    int          first_cycle;
    int          absent_index;
    int          mode;

    mode = result_mode;
    list = entries;
    for (int i = 0; i < 4; i++) begin
      entry = entries[i];
      entry.tag = 8'(entries[i].tag + 8'h40);
      list.push_back(entry);
    end
    entry.tag = 8'(entries[0].tag + 8'h80);
    entry.sat = 6'd63;
    list.push_back(entry);
    load_list(list, "READY");

    start_when_ready(1'b0, start_cycle);
    result_mode = RES_HOLD;
    wait (res_tvalid === 1'b1);
    wait_cycles(ORDER_WAIT);
    check(received.size() == 0 && res_tvalid === 1'b1,
          $sformatf("results held for %0d cycles after the first", ORDER_WAIT));
    result_mode = RES_ALWAYS;
    wait (received.size() >= 5);
    absent_index = -1;
    for (int i = 0; i < 5; i++) begin
      if (is_key_absent(received[i])) begin
        absent_index = i;
      end
    end
    check(absent_index == 4, $sformatf("KEY_ABSENT reached behind four held RESULTs goes out after them (packet %0d of 5)",
                                       absent_index + 1));
    check_search(design_phase, 4 * SEARCH_LIMIT, last_cycle, first_cycle);
    result_mode = mode;
  endtask

  // From READY with a list of four keyed entries: packets leave res_ in the
  // order in which they became pending (Picabo-ACQ Interfaces, section 7.3),
  // so a parser STATUS that becomes pending while the four RESULTs wait
  // behind a held res_tready goes out after them
  task automatic status_after_held_results();
    int start_cycle;
    int last_cycle;
    int first_cycle;
    int index;
    int mode;

    mode = result_mode;
    start_when_ready(1'b0, start_cycle);
    result_mode = RES_HOLD;
    wait (res_tvalid === 1'b1);
    wait_cycles(ORDER_WAIT);
    check(received.size() == 0 && res_tvalid === 1'b1,
          $sformatf("results held for %0d cycles after the first", ORDER_WAIT));
    send_command(one_word({8'h07, 24'h000000}), last_cycle);
    wait_cycles(16);
    result_mode = RES_ALWAYS;
    check_search(design_phase, SEARCH_LIMIT, last_cycle, first_cycle);
    index = find_status();
    for (int waited = 0; waited < STATUS_WINDOW && index < 0; waited++) begin
      next_cycle();
      index = find_status();
    end
    check(index >= 0 && received[index].cycle > last_cycle,
          $sformatf("STATUS of a packet rejected while four RESULTs wait goes out after them (%s at cycle %0d, last RESULT at %0d)",
                    index >= 0 ? packet_text(received[index]) : "none", index >= 0 ? received[index].cycle : -1,
                    last_cycle));
    expect_status(REASON_BAD_TYPE, 8'h07, "packet of type 0x07");
    result_mode = mode;
  endtask

  // From READY with a snapshot: two or three one-word packets of unknown
  // types right before a RELEASE, or before a START with release on the
  // emptied list, and a tuser beat spacing edges after the edge of the
  // command's last word (E). With hold set, res_tready is low for the first
  // 30 cycles, so the STATUS packets of the rejected packets wait. The beat
  // must start the capture whatever waits ahead of the command (Picabo-ACQ
  // Interfaces, section 5.2). The capture is finished and the transform
  // awaited, so the case ends in READY with the same snapshot.
  task automatic rejects_then_release(input int rejects, input bit empty_start, input bit hold, input int spacing);
    logic [7:0] types [3] = '{8'h0E, 8'h89, 8'hA7};
    word_t      command;
    string      what;
    bit         command_ready;
    bit         beat_ready;
    bit         stored;
    int         last_cycle;
    int         ready_cycle;
    int         command_cycle;
    int         mode;
    int         command_gap;
    int         sample_gap;

    mode = result_mode;
    command_gap = command_gap_percent;
    sample_gap = sample_gap_percent;
    command_gap_percent = 0;
    sample_gap_percent = 0;
    command = empty_start ? {TYPE_START, 24'h000001} : {TYPE_RELEASE, 24'h000000};
    what = $sformatf("%s behind %0d rejected packets, res_tready %s", empty_start ?
                     "START with release on an empty list" : "RELEASE", rejects, hold ? "low for 30 cycles" : "high");

    result_mode = hold ? RES_HOLD : RES_ALWAYS;
    fork
      begin
        if (hold) begin
          wait_cycles(30);
          result_mode = RES_ALWAYS;
        end
      end
      begin
        for (int i = 0; i < rejects; i++) begin
          send_command(one_word({types[i], 24'(next_random(command_state))}), last_cycle);
        end
        cmd_tvalid = 1'b1;
        cmd_tdata = command;
        cmd_tlast = 1'b1;
        do begin
          @(negedge clk);
          command_ready = cmd_tready === 1'b1;
          command_cycle = cycle;
          next_cycle();
        end while (!command_ready);
        cmd_tvalid = 1'b0;
        cmd_tlast = 1'b0;
        wait_cycles(spacing - 1);
        smp_tvalid = 1'b1;
        smp_tdata = sample_beat(next_samples, 0);
        smp_tuser = 1'b1;
        @(negedge clk);
        beat_ready = smp_tready === 1'b1;
        next_cycle();
        smp_tvalid = 1'b0;
        smp_tuser = 1'b0;
        @(negedge clk);
        stored = smp_tready === 1'b0;
        next_cycle();
      end
    join

    $display("INFO  %s: last word at cycle %0d, tuser beat at E + %0d", what, command_cycle, spacing);
    check(beat_ready, $sformatf("%s: tuser beat %0d edges later transferred", what, spacing));
    check(stored, $sformatf("%s: tuser beat %0d edges later starts the capture", what, spacing));
    if (!stored) begin
      finish_bench();
    end
    finish_snapshot();
    for (int i = 0; i < rejects; i++) begin
      expect_status(REASON_BAD_TYPE, types[i], $sformatf("packet of type %02h before the command", types[i]));
    end
    send_when_ready(start_packet(1'b0, '0), TYPE_START, ready_cycle);

    result_mode = mode;
    command_gap_percent = command_gap;
    sample_gap_percent = sample_gap;
  endtask

  // From READY with a snapshot: the four spacings of one arrangement of
  // rejected packets and command, on the emptied list
  task automatic rejects_then_release_spacings(input int rejects, input bit empty_start, input bit hold);
    command_rejected(short_list_packet(), REASON_BAD_LENGTH, TYPE_LIST, "LIST of two with three body words");
    current_list.delete();
    for (int spacing = 1; spacing <= LAST_SPACING; spacing++) begin
      rejects_then_release(rejects, empty_start, hold, spacing);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rejected words that wait across a change of phase
  // ---------------------------------------------------------------------------

  // A packet is judged in the phase in which its header is accepted, and a
  // rejected last word that waits in the parser for the parser's STATUS slot
  // keeps that outcome (Picabo-ACQ Interfaces, sections 4.2 and 5.1). Each
  // case below makes a one-word packet wait while the phase changes, and
  // checks its STATUS word and the phase or the list afterwards:
  //
  //   end of the transform, res_tready at 1, behind one rejected word:
  //     START with release in offset, RELEASE in dispatch
  //   end of the transform, a STATUS standing on res_ over it:
  //     START with release in backpressure, RELEASE in peaks
  //   end of a search, res_tready low over it, behind a KEY_ABSENT:
  //     START in convoy, RELEASE in spectrum, LIST header in single
  //   the same behind a search with release:
  //     START in commands, RELEASE in recapture, LIST header in reset
  //
  // Edges are named by the value that cycle takes at them: capture_end_cycle
  // is the edge of the capture's last beat (L), and a word driven while
  // cycle is E - 1 is transferred at edge E.

  // A START transferred 22,667 edges or more after L is accepted, and one
  // transferred earlier is refused with NOT_READY (Picabo-ACQ Specification,
  // section 11).
  localparam int TRANSFORM_EDGES = 22667;
  // From the START of a search of one keyed entry, past its end
  localparam int SEARCH_HOLD     = 30000;
  // Cycles from the end of a hold to a packet that was pending at its end
  localparam int DRAIN_CYCLES    = 16;

  task automatic wait_until(input int target);
    while (cycle < target) begin
      next_cycle();
    end
  endtask

  // Changes the result port's mode on a falling edge, away from the step in
  // which res_tready follows it, and returns a quarter period after the next
  // rising edge
  task automatic set_result_mode(input int mode);
    @(negedge clk);
    result_mode = mode;
    next_cycle();
  endtask

  // A one-word packet transferred at edge E
  task automatic word_at_edge(input word_t word, input int target, input string what);
    bit ready;
    if (cycle >= target) begin
      check(1'b0, $sformatf("%s: edge %0d has passed (cycle %0d)", what, target, cycle));
      return;
    end
    wait_until(target - 1);
    cmd_tvalid = 1'b1;
    cmd_tdata = word;
    cmd_tlast = 1'b1;
    @(negedge clk);
    ready = cmd_tready === 1'b1;
    next_cycle();
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    check(ready, $sformatf("%s: word %08h transferred at edge %0d", what, word, target));
  endtask

  // From TRANSFORM, straight after a capture. A one-word packet of an unknown
  // type and then a START or RELEASE that ends before T = L + 22,667, so the
  // command is refused with NOT_READY even when it waits past T:
  //   hold 0: the rejected word at T - 2 and the command at T - 1, res_tready
  //           at 1, so the command waits one cycle for the STATUS ahead;
  //   hold 1: res_tready low from T - 400 to T + 400, rejected words at
  //           T - 398 and T - 391 and the command at T - 390, so the first
  //           STATUS stands on res_ and the second fills the slot.
  // The case ends with a START without release, which must be accepted at
  // once, in READY with the same snapshot; start_cycle is its last word.
  task automatic reject_at_transform_end(input word_t command, input bit hold, output int start_cycle);
    logic [7:0] types [2];
    string      what;
    int         transform_end;
    int         mode;

    mode = result_mode;
    transform_end = capture_end_cycle + TRANSFORM_EDGES;
    what = $sformatf("%s type %02h at T - %0d%s", command[31:24] == TYPE_START ? "START" : "RELEASE", command[31:24],
                     hold ? 390 : 1, hold ? " behind a STATUS standing on res_" : "");
    set_result_mode(RES_ALWAYS);
    if (!hold) begin
      types = '{8'hAC, 8'hAC};
      word_at_edge({types[0], 24'(next_random(command_state))}, transform_end - 2, what);
      word_at_edge(command, transform_end - 1, what);
      expect_status(REASON_BAD_TYPE, types[0], $sformatf("%s: packet of type %02h ahead", what, types[0]));
    end else begin
      types = '{8'hFD, 8'h7D};
      wait_until(transform_end - 401);
      set_result_mode(RES_HOLD);
      word_at_edge({types[0], 24'(next_random(command_state))}, transform_end - 398, what);
      word_at_edge({types[1], 24'(next_random(command_state))}, transform_end - 391, what);
      word_at_edge(command, transform_end - 390, what);
      wait_until(transform_end + 400);
      check(received.size() == 0 && res_tvalid === 1'b1,
            $sformatf("%s: a STATUS stands on res_ over the end of the transform", what));
      set_result_mode(RES_ALWAYS);
      expect_status(REASON_BAD_TYPE, types[0], $sformatf("%s: first packet of type %02h ahead", what, types[0]));
      expect_status(REASON_BAD_TYPE, types[1], $sformatf("%s: second packet of type %02h ahead", what, types[1]));
    end
    expect_status(REASON_NOT_READY, command[31:24], what);

    send_command(start_packet(1'b0, header_junk()), start_cycle);
    expect_accepted($sformatf("START after the %s, so READY with the snapshot", what));
    result_mode = mode;
  endtask

  // From READY with a snapshot, given an entry whose satellite has a key.
  // The list becomes an entry without a key and that entry, and a START
  // (with or without release) at edge S begins a search, with res_tready low
  // from S to S + 30,000, past the search's end. The KEY_ABSENT STATUS stands
  // on res_, a one-word packet of an unknown type at S + 8 fills the
  // parser's slot, and the command at S + 9 waits there past the search's
  // end. It must get the STATUS reason that SEARCH gives it, and start, end
  // or empty nothing. The case ends in READY with the same snapshot and
  // list, or in IDLE after a search with release.
  task automatic reject_at_search_end(input hypothesis_t keyed, input bit release_search, input word_t command,
                                      input logic [7:0] reason);
    hypothesis_t list [$];
    hypothesis_t absent;
    int          no_phases [$];
    logic [7:0]  reject_type;
    string       what;
    int          search_start;
    int          hold_end;
    int          last_cycle;
    int          first_cycle;
    int          mode;

    mode = result_mode;
    reject_type = 8'hC5;
    absent = keyed;
    absent.tag = 8'(keyed.tag + 8'h08);
    absent.sat = 6'd62;
    check(key_slot(keyed.sat) >= 0 && key_slot(absent.sat) < 0, "satellites with and without a key for the search");
    list.push_back(absent);
    list.push_back(keyed);
    load_list(list, "READY");
    what = $sformatf("command %08h at S + 9 behind a search %s", command, release_search ? "with release" :
                     "without release");

    set_result_mode(RES_HOLD);
    search_start = cycle + 1;
    word_at_edge({TYPE_START, 23'd0, release_search}, search_start, what);
    word_at_edge({reject_type, 24'(next_random(command_state))}, search_start + 8, what);
    word_at_edge(command, search_start + 9, what);
    wait_until(search_start + SEARCH_HOLD);
    check(received.size() == 0 && res_tvalid === 1'b1, $sformatf("%s: packets held over the search's end", what));
    set_result_mode(RES_ALWAYS);
    hold_end = cycle;

    check_search(no_phases, 2 * SEARCH_LIMIT, last_cycle, first_cycle);
    check(first_cycle >= 0 && first_cycle - hold_end <= DRAIN_CYCLES,
          $sformatf("%s: the search ended while res_tready was low (RESULT at %0d, hold ended at %0d)", what,
                    first_cycle, hold_end));
    expect_status(REASON_BAD_TYPE, reject_type, $sformatf("%s: packet of type %02h ahead", what, reject_type));
    expect_status(reason, command[31:24], what);
    wait_cycles(2 * STATUS_WINDOW);
    check(received.size() == 0 && res_tvalid !== 1'b1,
          $sformatf("%s: no packet after the search's own, so no second search", what));
    result_mode = mode;
  endtask

  // From IDLE: a new capture of the same snapshot, and a wait to the end of
  // its transform, which leaves READY
  task automatic capture_to_ready();
    bit completed;
    send_snapshot(0, completed);
    check(completed, "snapshot captured again");
    wait_until(capture_end_cycle + TRANSFORM_EDGES + 1);
  endtask

  // From READY: a START on the list as it stands must be accepted and
  // searched with the snapshot
  task automatic search_again(input string what);
    int no_phases [$];
    int last_cycle;
    int first_cycle;
    send_command(start_packet(1'b0, header_junk()), last_cycle);
    expect_accepted($sformatf("START after the %s", what));
    check_search(no_phases, 2 * SEARCH_LIMIT, last_cycle, first_cycle);
  endtask

  // From READY: the search-end case without release, then a search of the
  // same list with the same snapshot
  task automatic reject_at_search_end_ready(input hypothesis_t keyed, input word_t command, input logic [7:0] reason);
    reject_at_search_end(keyed, 1'b0, command, reason);
    search_again($sformatf("command %08h waited past the search's end", command));
  endtask

  // From READY: the search-end case with release, which ends in IDLE
  task automatic reject_at_search_end_idle(input hypothesis_t keyed, input word_t command, input logic [7:0] reason);
    reject_at_search_end(keyed, 1'b1, command, reason);
    command_rejected(start_packet(1'b0, header_junk()), REASON_NOT_READY, TYPE_START,
                     $sformatf("START after the search with release and the waiting %08h", command));
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  string test_name;
  int    seed;

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_tdata = '0;
    smp_tvalid = 1'b0;
    smp_tuser = 1'b0;
    cmd_tdata = '0;
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
    res_tready = 1'b0;
    result_mode = RES_ALWAYS;
    result_ready_percent = 100;
    junk_in_headers = 1'b0;
    checks_passed = 0;
    checks_failed = 0;
    errors_printed = 0;
    reset_cycles = 0;
    packets_taken = 0;
    partial_length = 0;
    held_valid = 1'b0;
    beats_accepted = 0;
    capture_end_cycle = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus_state = 32'h9e37_79b9 ^ seed;
    sample_state = 32'h85eb_ca6b ^ (seed << 8);
    command_state = 32'hc2b2_ae35 ^ (seed << 16);
    result_state = 32'h27d4_eb2f ^ seed;
    $display("INFO  test %s, seed %0d, period %.4f ns", test_name, seed, period_ns);

    check_model();
    apply_reset(2 * RESET_CYCLES);

    case (test_name)
      "workload":     run_workload();
      "single":       run_single();
      "offset":       run_offset();
      "spectrum":     run_spectrum();
      "dispatch":     run_dispatch();
      "backpressure": run_backpressure();
      "peaks":        run_peaks();
      "commands":     run_commands();
      "convoy":       run_convoy();
      "reset":        run_reset();
      "recapture":    run_recapture();
      "stagger":      run_stagger();
      default:        check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    // nothing further may arrive
    wait_cycles(2 * STATUS_WINDOW);
    foreach (received[i]) begin
      check(1'b0, $sformatf("unexpected packet %s", packet_text(received[i])));
    end
    check(partial_length == 0 && res_tvalid !== 1'b1, "result port idle at the end");
    finish_bench();
  end

endmodule
