// =============================================================================
// saturation_probe.sv
// Saturation of a matched signal in the lane arithmetic of the reference model
// =============================================================================
// For amplitudes a = 1 to 6 sample steps and 32 random keys each, the snapshot
// holds I = +a or -a as the keyed code of the hypothesis gives (chip 0 gives
// +a), Q = 0, with the signal at code phase 0 and Doppler bin 0. The probe
// repeats the product step of Picabo-ACQ Specification, section 4.6 on the
// model's own transforms to count the products whose rounded real or
// imaginary part leaves 16 bits, and reads the summed peak from the model's
// search. It prints one line a key and one summary line an amplitude.

module saturation_probe;

  import picabo_model_pkg::*;

  localparam int KEYS     = 32;
  localparam int MAX_STEP = 6;

  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    snapshot_t    samples;
    spectrum_t    xre;
    spectrum_t    xim;
    chips_t       chips;
    points_t      code_re;
    points_t      code_im;
    logic [127:0] key;
    logic [5:0]   sat;
    logic [31:0]  epoch;
    logic [31:0]  start_chip;
    longint       pr;
    longint       pi;
    int           bin;
    int           saturated;
    int           phase;
    int           peak;
    int           second;
    int           ideal;
    int           low_peak;
    int           high_peak;
    int           low_saturated;
    int           high_saturated;
    int           off_phase;

    for (int a = 1; a <= MAX_STEP; a++) begin
      low_peak = 1 << 30;
      high_peak = 0;
      low_saturated = 1 << 30;
      high_saturated = 0;
      off_phase = 0;
      for (int trial = 0; trial < KEYS; trial++) begin
        key = {next_word(), next_word(), next_word(), next_word()};
        sat = 6'(next_word());
        epoch = next_word();
        start_chip = next_word();

        for (int block = 0; block < BLOCKS; block++) begin
          picabo_model::chip_run(key, sat, epoch, group_first_chip(start_chip, block, 0), CHIPS_PER_BLOCK, chips);
          for (int n = 0; n < POINTS; n++) begin
            samples[POINTS * block + n] = {4'b0000, 4'(chips[n * CHIPS_PER_BLOCK / POINTS] ? -a : a)};
          end
        end
        snapshot_spectrum(samples, xre, xim);

        saturated = 0;
        for (int block = 0; block < BLOCKS; block++) begin
          picabo_model::chip_run(key, sat, epoch, group_first_chip(start_chip, block, 0), CHIPS_PER_BLOCK, chips);
          for (int n = 0; n < POINTS; n++) begin
            code_re[n] = chips[n * CHIPS_PER_BLOCK / POINTS] ? -CODE_LEVEL : CODE_LEVEL;
            code_im[n] = 0;
          end
          picabo_model::dif_pass(code_re, code_im, 1'b0);
          for (int p = 0; p < POINTS; p++) begin
            bin = bit_reverse(p);
            pr = round_shift(longint'(code_re[p]) * xre[POINTS * block + bin]
                             + longint'(code_im[p]) * xim[POINTS * block + bin], 2);
            pi = round_shift(longint'(code_re[p]) * xim[POINTS * block + bin]
                             - longint'(code_im[p]) * xre[POINTS * block + bin], 2);
            if (pr != saturate16(pr) || pi != saturate16(pi)) begin
              saturated++;
            end
          end
        end

        search_hypothesis(xre, xim, key, sat, epoch, start_chip, 11'd0, phase, peak, second);
        $display("a %0d key %2d: phase %0d, peak %0d, second %0d, %0d of %0d products saturated", a, trial, phase,
                 peak, second, saturated, BLOCKS * POINTS);
        low_peak = peak < low_peak ? peak : low_peak;
        high_peak = peak > high_peak ? peak : high_peak;
        low_saturated = saturated < low_saturated ? saturated : low_saturated;
        high_saturated = saturated > high_saturated ? saturated : high_saturated;
        off_phase += phase != 0;
      end

      // |r| = 2,048 a without saturation, so pw = min(65,535, 4,096 a^2) a block
      ideal = BLOCKS * (4096 * a * a > POWER_LIMIT ? POWER_LIMIT : 4096 * a * a);
      $display("SUMMARY a %0d: peak %0d to %0d against %0d unsaturated, %0d to %0d of %0d products saturated, %0d of %0d keys off phase 0",
               a, low_peak, high_peak, ideal, low_saturated, high_saturated, BLOCKS * POINTS, off_phase, KEYS);
    end
    $finish;
  end

endmodule
