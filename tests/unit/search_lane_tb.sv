// =============================================================================
// search_lane_tb.sv
// Search lane unit testbench against the reference model
// =============================================================================

`timescale 1ns/1ps

module search_lane_tb;
  import picabo_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Lane and clock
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

  always #3.90625 clk = ~clk;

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

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("CHECK %s: pass", name);
    end else begin
      failed++;
      $display("CHECK %s: FAIL", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spectrum
  // ---------------------------------------------------------------------------
  int           xre [4096];
  int           xim [4096];
  logic [63:0]  bank [2048];
  logic [127:0] key = 128'h000102030405060708090a0b0c0d0e0f;
  logic [5:0]   sat = 6'd17;
  logic [31:0]  epoch = 32'h1234_5678;
  int           random_state = 1;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h00ff_ffff;
  endfunction

  function automatic int quantize4(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 7) begin
      return 7;
    end
    if (rounded < -8) begin
      return -8;
    end
    return rounded;
  endfunction

  // Keyed code delayed by some samples, on a Doppler bin, with uniform noise
  task automatic make_signal(input logic [31:0] code_start, input int delay, input int bin, input real amplitude);
    byte unsigned samples [4096];
    int           shifted;
    int           chip_offset;
    real          chip_value;
    real          angle;
    real          noise_i;
    real          noise_q;
    for (int n = 0; n < 4096; n++) begin
      shifted     = n - delay + 4096;
      chip_offset = shifted * 1023 / 2048 - 2046;
      chip_value  = keyed_chip(key, sat, epoch, code_start + 32'(chip_offset)) ? -1.0 : 1.0;
      angle       = 2.0 * 3.141592653589793 * bin * n / 2048.0;
      noise_i     = (next_random() & 255) / 64.0 - 2.0;
      noise_q     = (next_random() & 255) / 64.0 - 2.0;
      samples[n]  = {4'(quantize4(amplitude * chip_value * $sin(angle) + noise_q)), 4'(quantize4(amplitude * chip_value * $cos(angle) + noise_i))};
    end
    snapshot_spectrum(samples, xre, xim);
    for (int w = 0; w < 2048; w++) begin
      bank[w] = bank_word(xre, xim, w);
    end
  endtask

  // Full-scale values exercise every saturation
  task automatic make_random_spectrum();
    for (int f = 0; f < 4096; f++) begin
      xre[f] = 32'(signed'(16'(next_random())));
      xim[f] = 32'(signed'(16'(next_random())));
    end
    for (int w = 0; w < 2048; w++) begin
      bank[w] = bank_word(xre, xim, w);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spectrum reads, returned in order, five edges from launch at the least
  // ---------------------------------------------------------------------------
  int          extra_latency = 0;
  int          requests = 0;
  int          block_reads = 1024;
  bit          block_ok = 1'b1;
  longint      read_due [$];
  logic [10:0] read_address [$];
  longint      last_due = 0;
  int          outstanding = 0;
  int          most_outstanding = 0;
  bit          window_ok = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    longint due;
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
      read_due.delete();
      read_address.delete();
      outstanding = 0;
    end else begin
      rd_data_valid <= 1'b0;
      if (rd_data_valid) begin
        outstanding--;
      end
      if (rd_valid) begin
        if (rd_addr[10] != (requests >= block_reads)) begin
          block_ok = 1'b0;
        end
        requests++;
        due = cycle + 3 + longint'($urandom_range(0, extra_latency));
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due = due;
        read_due.push_back(due);
        read_address.push_back(rd_addr);
        outstanding++;
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
        if (outstanding > 8) begin
          window_ok = 1'b0;
        end
      end
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        void'(read_due.pop_front());
        rd_data_valid <= 1'b1;
        rd_data       <= bank[read_address.pop_front()];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chips, sent against two group credits
  // ---------------------------------------------------------------------------
  logic [31:0] feed_start;
  int          feed_next = 16;
  int          code_credits = 2;
  int          beat_gap = 2;

  always @(posedge clk) begin
    if (code_credit) begin
      code_credits++;
    end
  end

  initial begin
    logic [127:0] group_chips;
    forever begin
      @(posedge clk);
      if (rst_n && feed_next < 16 && code_credits > 0) begin
        code_credits--;
        group_chips = code_group(key, sat, epoch, feed_start, feed_next / 8, feed_next % 8);
        feed_next++;
        for (int q = 0; q < 4; q++) begin
          repeat ($urandom_range(0, beat_gap)) @(posedge clk);
          if (!rst_n) begin
            break;
          end
          code_valid <= 1'b1;
          code_chips <= group_chips[32 * q +: 32];
          @(posedge clk);
          code_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result slot
  // ---------------------------------------------------------------------------
  int  credit_delay = 20;
  bit  slot_free = 1'b1;
  bit  slot_ok = 1'b1;
  bit  credit_order_ok = 1'b1;
  bit  credit_pending = 1'b0;

  // A delay over 1000 cycles is taken as it is, to hold the slot on purpose
  always @(posedge clk) begin
    if (rst_n && pk_valid) begin
      if (!slot_free) begin
        slot_ok = 1'b0;
      end
      slot_free = 1'b0;
      credit_pending <= 1'b1;
    end
    if (pk_credit) begin
      slot_free = 1'b1;
    end
    if (rst_n && hyp_credit && !credit_pending) begin
      credit_order_ok = 1'b0;
    end
    if (hyp_credit) begin
      credit_pending <= 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk iff pk_valid);
      repeat (credit_delay > 1000 ? credit_delay : $urandom_range(1, credit_delay)) @(posedge clk);
      pk_credit <= 1'b1;
      @(posedge clk);
      pk_credit <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Hypotheses
  // ---------------------------------------------------------------------------
  longint hyp_cycle;
  logic [7:0] expected_tag;
  int     expected_phase;
  int     expected_peak;
  int     expected_second;

  task automatic send_hypothesis(input logic [31:0] start_chip, input logic [10:0] doppler, input logic [7:0] tag);
    search_hypothesis(xre, xim, key, sat, epoch, start_chip, doppler, expected_phase, expected_peak, expected_second);
    expected_tag = tag;
    feed_start   = start_chip;
    feed_next    = 0;
    @(posedge clk);
    hyp_valid   <= 1'b1;
    hyp_doppler <= doppler;
    hyp_tag     <= tag;
    hyp_cycle   = cycle;
    @(posedge clk);
    hyp_valid <= 1'b0;
  endtask

  task automatic take_result(input string name);
    @(posedge clk iff pk_valid);
    $display("%s: tag %0d phase %0d peak %0d second %0d (model %0d %0d %0d), %0d cycles",
             name, pk_tag, pk_phase, pk_peak, pk_second, expected_phase, expected_peak, expected_second, cycle - hyp_cycle);
    check(name, pk_tag == expected_tag && int'(pk_phase) == expected_phase && int'(pk_peak) == expected_peak && int'(pk_second) == expected_second);
  endtask

  // Each fused pass reads every word of its block once, and the two words
  // shared by both halves twice when the bin is odd
  task automatic run_hypothesis(input string name, input logic [31:0] start_chip, input logic [10:0] doppler, input logic [7:0] tag);
    requests    = 0;
    block_reads = 1024 + 2 * int'(doppler[0]);
    block_ok    = 1'b1;
    send_hypothesis(start_chip, doppler, tag);
    take_result(name);
    check({name, "_reads"}, block_ok && requests == 2 * block_reads);
    @(posedge clk iff hyp_credit);
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    check("outputs_in_reset", !rd_valid && rd_addr == '0 && !pk_valid && pk_tag == '0 && pk_phase == '0 && pk_peak == '0 && pk_second == '0 && !hyp_credit && !code_credit && scan_out == '0);
    code_credits = 2;
    feed_next    = 16;
    last_due     = 0;
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed;
      void'($urandom(seed));
    end
    repeat (2) @(posedge clk);
    apply_reset();

    // odd bin, no contention: one block is half of these cycles
    make_signal(32'd1000, 301, 5, 2.0);
    run_hypothesis("odd_bin", 32'd1000, 11'd5, 8'd1);
    $display("FIGURE lane_block_cycles %0d", (cycle - hyp_cycle) / 2);
    check("block_cycles", (cycle - hyp_cycle) / 2 <= 13000);

    // returns spread over the whole 7-cycle loop
    extra_latency = 2;
    run_hypothesis("even_bin", 32'd1000, 11'd6, 8'd2);
    run_hypothesis("last_bin", 32'd1000, 11'h7ff, 8'd3);

    // saturation everywhere, start chip about to wrap
    make_random_spectrum();
    run_hypothesis("random_spectrum", 32'hffff_ff80, 11'd1033, 8'd4);
    run_hypothesis("bin_zero", 32'd77, 11'd0, 8'd5);

    // chips arrive slower than the code load takes them
    beat_gap = 40;
    run_hypothesis("slow_code", 32'd4242, 11'd700, 8'd6);
    beat_gap = 2;

    // long and uneven read returns keep the window full
    extra_latency = 24;
    run_hypothesis("slow_reads", 32'd31, 11'd1537, 8'd7);
    extra_latency = 2;

    // the result slot is held while the next hypothesis completes
    credit_delay = 30000;
    run_hypothesis("held_slot_first", 32'd500, 11'd12, 8'd8);
    credit_delay = 20;
    run_hypothesis("held_slot_second", 32'd501, 11'd13, 8'd9);

    // reset in the middle of the fused pass, then a clean search
    make_signal(32'd9000, 1500, 1030, 2.5);
    send_hypothesis(32'd9000, 11'd1030, 8'd10);
    wait (rd_valid);
    repeat (100) @(posedge clk);
    apply_reset();
    run_hypothesis("after_reset", 32'd9000, 11'd1030, 8'd11);

    check("read_window", window_ok && most_outstanding <= 8);
    check("credit_after_result", credit_order_ok);
    check("result_slot", slot_ok);
    $display("search_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "search_lane_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
