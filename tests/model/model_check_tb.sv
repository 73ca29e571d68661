// =============================================================================
// model_check_tb.sv
// Self-test of the reference model
// =============================================================================

module model_check_tb;

  import picabo_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Test hypothesis
  // ---------------------------------------------------------------------------
  localparam logic [127:0] KEY        = 128'h7c3e_91a4_05d2_6bf8_e1a0_3349_5c8d_b216;
  localparam logic [5:0]   SAT        = 6'd23;
  localparam logic [31:0]  EPOCH      = 32'h0001_2345;
  localparam logic [31:0]  START_CHIP = 32'h0000_4321;
  localparam int           DELAY      = 300;
  localparam int           DOPPLER    = 5;
  localparam int           WRONG_BIN  = 40;
  localparam real          AMPLITUDE  = 3.0;
  localparam real          NOISE_RMS  = 1.5;

  localparam logic [127:0] REFERENCE_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    string label;
    label = name;
    while (label.len() < 44)
      label = {label, " "};
    if (ok) begin
      passed++;
      $display("PASS  %s %s", label, detail);
    end
    else begin
      failed++;
      $display("FAIL  %s %s", label, detail);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Signal helpers
  // ---------------------------------------------------------------------------
  logic [31:0] noise_state = 32'h2545_f491;

  function automatic real uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return real'(noise_state) / 4294967296.0 - 0.5;
  endfunction

  // Sum of four uniforms, scaled to unit variance. The draws are separate
  // statements because the order of calls inside one expression is not defined.
  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int i = 0; i < 4; i++)
      total += uniform();
    return total * $sqrt(3.0);
  endfunction

  function automatic logic [3:0] quantize(input real value);
    int level;
    level = round_half_away(value);
    if (level > 7)
      level = 7;
    if (level < -8)
      level = -8;
    return 4'(level);
  endfunction

  function automatic byte unsigned pack(input real i_value, input real q_value);
    return {quantize(q_value), quantize(i_value)};
  endfunction

  // Floor of x * 1023 / 2048, also for negative x
  function automatic int chip_offset(input int x);
    int scaled;
    scaled = x * CHIPS_PER_BLOCK;
    return scaled >= 0 ? scaled / POINTS : -((-scaled + POINTS - 1) / POINTS);
  endfunction

  // A circular signal holds in each block that block's replica rotated by
  // DELAY samples. Otherwise the code runs on continuously and reaches
  // START_CHIP at sample DELAY, so the hypothesis starts 150 chips late.
  function automatic void make_signal(input bit circular, input int doppler, output snapshot_t samples);
    logic [127:0] group_bits;
    bit           block_chips [BLOCKS][POINTS / 2];
    bit           chip;
    int           n;
    real          angle;
    real          level;
    real          noise_i;
    real          noise_q;

    for (int block = 0; block < BLOCKS; block++)
      for (int group = 0; group < GROUPS; group++) begin
        group_bits = code_group(KEY, SAT, EPOCH, START_CHIP, block, group);
        for (int k = 0; k < GROUP_CHIPS; k++)
          block_chips[block][GROUP_CHIPS * group + k] = group_bits[k];
      end

    noise_state = 32'h2545_f491;
    for (int i = 0; i < SNAPSHOT; i++) begin
      n = i % POINTS;
      if (circular)
        chip = block_chips[i / POINTS][chip_offset((n - DELAY + POINTS) % POINTS)];
      else
        chip = keyed_chip(KEY, SAT, EPOCH, START_CHIP + 32'(chip_offset(i - DELAY)));
      level      = chip ? -AMPLITUDE : AMPLITUDE;
      angle      = 2.0 * PI * doppler * i / POINTS;
      noise_i    = NOISE_RMS * gaussian();
      noise_q    = NOISE_RMS * gaussian();
      samples[i] = pack(level * $cos(angle) + noise_i, level * $sin(angle) + noise_q);
    end
  endfunction

  function automatic int peak_bin(input spectrum_t xre, input spectrum_t xim, input int block);
    longint best;
    longint power;
    int     bin;
    best = -1;
    bin  = 0;
    for (int f = 0; f < POINTS; f++) begin
      power = longint'(xre[POINTS * block + f]) * xre[POINTS * block + f]
            + longint'(xim[POINTS * block + f]) * xim[POINTS * block + f];
      if (power > best) begin
        best = power;
        bin  = f;
      end
    end
    return bin;
  endfunction

  function automatic real distance(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic real ratio_db(input int numerator, input int denominator);
    return 10.0 * $log10(real'(numerator) / real'(denominator > 0 ? denominator : 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Checksums
  // ---------------------------------------------------------------------------
  function automatic longint twiddle_checksum();
    longint total;
    longint weight;
    int     wr;
    int     wi;
    total  = 0;
    weight = 0;
    for (int k = 0; k < POINTS / 2; k++) begin
      twiddle(k, wr, wi);
      weight++;
      total += weight * (longint'(wr) + 3 * longint'(wi));
    end
    return total;
  endfunction

  // Sum of (i + 1) * (re[i] + 3 * im[i]), and likewise over two power arrays
  function automatic longint spectrum_checksum(input spectrum_t re, input spectrum_t im);
    longint total;
    longint weight;
    total  = 0;
    weight = 0;
    for (int i = 0; i < SNAPSHOT; i++) begin
      weight++;
      total += weight * (longint'(re[i]) + 3 * longint'(im[i]));
    end
    return total;
  endfunction

  function automatic longint power_checksum(input points_t first, input points_t second);
    longint total;
    longint weight;
    total  = 0;
    weight = 0;
    for (int n = 0; n < POINTS; n++) begin
      weight++;
      total += weight * (longint'(first[n]) + 3 * longint'(second[n]));
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  snapshot_t    samples;
  spectrum_t    xre;
  spectrum_t    xim;
  points_t      sum;
  points_t      block_zero;
  points_t      block_one;
  logic [127:0] result;
  logic [31:0]  lcg_state;
  int           phase;
  int           peak;
  int           second;
  int           aligned_peak;
  int           wr;
  int           wi;
  int           mismatches;

  initial begin

    // AES-128
    result = aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    check("aes FIPS-197 C.1", result == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, $sformatf("%h", result));
    result = aes128_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    check("aes FIPS-197 Appendix B", result == 128'h3925841d02dc09fbdc118597196a0b32, $sformatf("%h", result));

    // Keyed code groups
    begin
      logic [31:0] starts [4];
      int          blocks [4];
      int          groups [4];
      logic [31:0] first;
      starts = '{START_CHIP, START_CHIP, 32'hffff_ffc5, 32'hffff_f871};
      blocks = '{0, 1, 0, 1};
      groups = '{0, 3, 0, 7};
      for (int c = 0; c < 4; c++) begin
        first      = starts[c] + 32'(CHIPS_PER_BLOCK * blocks[c] + GROUP_CHIPS * groups[c]);
        result     = code_group(KEY, SAT, EPOCH, starts[c], blocks[c], groups[c]);
        mismatches = 0;
        for (int k = 0; k < GROUP_CHIPS; k++)
          if (result[k] != keyed_chip(KEY, SAT, EPOCH, first + 32'(k)))
            mismatches++;
        check($sformatf("code group start %h block %0d group %0d", starts[c], blocks[c], groups[c]),
              mismatches == 0 && first[6:0] != 7'd0,
              $sformatf("first chip %h, %0d mismatches", first, mismatches));
      end
    end

    // Twiddles and snapshot transform
    twiddle(0, wr, wi);
    check("twiddle 0", wr == 16384 && wi == 0, $sformatf("(%0d, %0d)", wr, wi));
    twiddle(1, wr, wi);
    check("twiddle 1", wr == 16384 && wi == -50, $sformatf("(%0d, %0d)", wr, wi));
    twiddle(256, wr, wi);
    check("twiddle 256", wr == 11585 && wi == -11585, $sformatf("(%0d, %0d)", wr, wi));
    twiddle(768, wr, wi);
    check("twiddle 768", wr == -11585 && wi == -11585, $sformatf("(%0d, %0d)", wr, wi));

    for (int i = 0; i < SNAPSHOT; i++)
      samples[i] = pack(6.0 * $cos(2.0 * PI * 37 * i / POINTS), 6.0 * $sin(2.0 * PI * 37 * i / POINTS));
    snapshot_spectrum(samples, xre, xim);
    check("tone at bin 37", peak_bin(xre, xim, 0) == 37 && peak_bin(xre, xim, 1) == 37,
          $sformatf("peaks %0d and %0d", peak_bin(xre, xim, 0), peak_bin(xre, xim, 1)));

    for (int i = 0; i < SNAPSHOT; i++)
      samples[i] = pack(5.0, -3.0);
    snapshot_spectrum(samples, xre, xim);
    check("constant input at bin 0", peak_bin(xre, xim, 0) == 0 && peak_bin(xre, xim, 1) == 0,
          $sformatf("peaks %0d and %0d, X[0] = (%0d, %0d)", peak_bin(xre, xim, 0), peak_bin(xre, xim, 1), xre[0], xim[0]));

    // Synthetic signal
    make_signal(1'b1, DOPPLER, samples);
    snapshot_spectrum(samples, xre, xim);
    search_hypothesis(xre, xim, KEY, SAT, EPOCH, START_CHIP, 11'(DOPPLER), phase, peak, second);
    aligned_peak = peak;
    check("search at the signal Doppler", phase == DELAY && peak >= 4 * second,
          $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));

    search_hypothesis(xre, xim, KEY, SAT, EPOCH, START_CHIP, 11'(WRONG_BIN), phase, peak, second);
    check("search at a wrong Doppler bin", peak < 2 * second,
          $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));

    search_hypothesis(xre, xim, KEY, SAT, EPOCH, START_CHIP, 11'(-DOPPLER), phase, peak, second);
    check("search at the mirrored Doppler bin", peak < 2 * second,
          $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));

    // Residual offset
    // offset_loss_db is 20*log10 of the amplitude ratio, which is already the
    // power ratio in dB. The peak power ratio is therefore compared with it
    // directly, within 0.5 dB, which also rejects a doubled loss (2.75 dB).
    make_signal(1'b0, DOPPLER, samples);
    snapshot_spectrum(samples, xre, xim);
    search_hypothesis(xre, xim, KEY, SAT, EPOCH, START_CHIP, 11'(DOPPLER), phase, peak, second);
    check("offset loss figure", distance(offset_loss_db(DELAY), -1.3758) < 0.001 && offset_loss_db(0) == 0.0,
          $sformatf("%.4f dB", offset_loss_db(DELAY)));
    check("residual offset of 150 chips",
          phase == DELAY && distance(ratio_db(peak, aligned_peak), offset_loss_db(DELAY)) < 0.5,
          $sformatf("phase %0d, peak %0d, %.2f dB against %.2f dB", phase, peak,
                    ratio_db(peak, aligned_peak), offset_loss_db(DELAY)));

    // Peak selection
    noise_state = 32'h1357_9bdf;
    for (int n = 0; n < POINTS; n++)
      sum[n] = int'((uniform() + 0.5) * 300.0);

    begin
      points_t split;
      split      = sum;
      split[100] = 1000;
      split[101] = 1000;
      split[102] = 900;
      split[98]  = 950;
      split[103] = 650;
      split[500] = 600;
      peaks(split, phase, peak, second);
      check("split peak", phase == 100 && peak == 1000 && second == 650,
            $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));
    end

    begin
      points_t wrap;
      wrap       = sum;
      wrap[0]    = 1000;
      wrap[2047] = 950;
      wrap[2046] = 940;
      wrap[2]    = 930;
      wrap[2045] = 800;
      wrap[3]    = 700;
      peaks(wrap, phase, peak, second);
      check("peak at phase 0 with wrapped neighbours", phase == 0 && peak == 1000 && second == 800,
            $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));
    end

    begin
      points_t tie;
      tie       = sum;
      tie[700]  = 1000;
      tie[300]  = 1000;
      tie[1900] = 1000;
      peaks(tie, phase, peak, second);
      check("tie of three peaks", phase == 300 && peak == 1000 && second == 1000,
            $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));
    end

    begin
      points_t cluster;
      cluster      = sum;
      cluster[96]  = 400;
      cluster[98]  = 500;
      cluster[100] = 900;
      peaks(cluster, phase, peak, second);
      check("cluster at phases 96, 98 and 100", phase == 100 && peak == 900 && second == 400,
            $sformatf("phase %0d, peak %0d, second %0d", phase, peak, second));
    end

    // Reference values
    // Expected values come from a separate evaluation of the same number
    // rules in double precision and unbounded integers.
    check("twiddle table checksum", twiddle_checksum() == -64'sd19910612666,
          $sformatf("%0d", twiddle_checksum()));

    lcg_state = 32'h1234_5678;
    for (int i = 0; i < SNAPSHOT; i++) begin
      lcg_state  = lcg_state * 32'd1664525 + 32'd1013904223;
      samples[i] = lcg_state[31:24];
    end
    snapshot_spectrum(samples, xre, xim);
    check("spectrum of random samples", spectrum_checksum(xre, xim) == 64'sd203536777,
          $sformatf("checksum %0d", spectrum_checksum(xre, xim)));
    block_power(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'h7fb, 0, block_zero);
    block_power(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'h7fb, 1, block_one);
    search_hypothesis(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'h7fb, phase, peak, second);
    check("search of random samples",
          power_checksum(block_zero, block_one) == 64'sd653681554 && phase == 1932 && peak == 831 && second == 637,
          $sformatf("checksum %0d, phase %0d, peak %0d, second %0d", power_checksum(block_zero, block_one), phase, peak, second));

    for (int i = 0; i < SNAPSHOT; i++)
      samples[i] = keyed_chip(REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10 + 32'(CHIPS_PER_BLOCK * (i / POINTS))
                                                               + 32'(chip_offset(i % POINTS))) ? 8'h99 : 8'h77;
    snapshot_spectrum(samples, xre, xim);
    block_power(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'd0, 0, block_zero);
    block_power(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'd0, 1, block_one);
    search_hypothesis(xre, xim, REFERENCE_KEY, 6'd17, 32'hdead_beef, 32'hffff_fe10, 11'd0, phase, peak, second);
    check("search of a full-scale code",
          power_checksum(block_zero, block_one) == 64'sd1042415268 && phase == 0 && peak == 131070 && second == 1235,
          $sformatf("checksum %0d, phase %0d, peak %0d, second %0d", power_checksum(block_zero, block_one), phase, peak, second));

    // Summary
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
