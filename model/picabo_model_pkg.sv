// =============================================================================
// picabo_model_pkg.sv
// Bit-exact reference model of the acquisition datapath
// =============================================================================

package picabo_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and scaling
  // ---------------------------------------------------------------------------
  localparam int  POINTS            = 2048;
  localparam int  STAGES            = 11;
  localparam int  STAGE_BUTTERFLIES = POINTS / 2;
  localparam int  BLOCKS            = 2;
  localparam int  SNAPSHOT          = POINTS * BLOCKS;
  localparam int  TWIDDLES          = POINTS / 2;
  localparam int  SAMPLE_SCALE      = 2048;
  localparam int  CODE_LEVEL        = 8192;
  localparam int  CHIPS_PER_BLOCK   = 1023;
  localparam int  GROUP_CHIPS       = 128;
  localparam int  GROUPS            = 8;
  localparam int  POWER_SHIFT       = 10;
  localparam int  POWER_LIMIT       = 65535;
  localparam int  PEAK_EXCLUSION    = 2;
  localparam real PI                = 3.141592653589793;

  typedef byte unsigned snapshot_t [SNAPSHOT];
  typedef int           spectrum_t [SNAPSHOT];
  typedef int           points_t   [POINTS];
  typedef bit           chips_t    [POINTS / 2];

  // ---------------------------------------------------------------------------
  // Fixed-point helpers
  // ---------------------------------------------------------------------------
  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bit_reverse(input int index);
    int result;
    result = 0;
    for (int i = 0; i < STAGES; i++)
      result |= ((index >> i) & 1) << (STAGES - 1 - i);
    return result;
  endfunction

  function automatic int signed_nibble(input logic [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  function automatic int round_half_away(input real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [127:0] counter_block(input logic [5:0] sat, input logic [31:0] epoch, input logic [31:0] chip);
    return {2'b00, sat, 24'h000000, epoch, 32'h00000000, 7'b0000000, chip[31:7]};
  endfunction

  function automatic logic [31:0] group_first_chip(input logic [31:0] start_chip, input int block, input int group);
    return start_chip + 32'(CHIPS_PER_BLOCK * block) + 32'(GROUP_CHIPS * group);
  endfunction

  function automatic int circular_distance(input int a, input int b);
    int distance;
    distance = a > b ? a - b : b - a;
    return distance > POINTS / 2 ? POINTS - distance : distance;
  endfunction

  function automatic void twiddle(input int k, output int wr, output int wi);
    real angle;
    angle = 2.0 * PI * k / 2048.0;
    wr    = round_half_away(16384.0 * $cos(angle));
    wi    = round_half_away(-16384.0 * $sin(angle));
  endfunction

  // ---------------------------------------------------------------------------
  // Model engine
  // ---------------------------------------------------------------------------
  // The heavy functions are static class methods, which the simulators call as
  // subroutines. Plain package functions can be expanded at each call site with
  // their loops unrolled, and that made one testbench build take 15 minutes.
  class picabo_model;

    static logic [7:0] sbox_table [256];
    static int         twiddle_re_table [TWIDDLES];
    static int         twiddle_im_table [TWIDDLES];
    static bit         tables_ready = 1'b0;

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------
    static function logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product;
      product = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product ^= a;
        a = xtime(a);
      end
      return product;
    endfunction

    // S-box as the inverse x^254 followed by the affine map (FIPS-197, Section 5.1.1)
    static function void build_tables();
      logic [7:0] power;
      logic [7:0] inverse;
      for (int x = 0; x < 256; x++) begin
        power   = 8'(x);
        inverse = 8'h01;
        for (int i = 1; i < 8; i++) begin
          power   = gf_multiply(power, power);
          inverse = gf_multiply(inverse, power);
        end
        sbox_table[x] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                      ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
      end

      for (int k = 0; k < TWIDDLES; k++)
        twiddle(k, twiddle_re_table[k], twiddle_im_table[k]);

      tables_ready = 1'b1;
    endfunction

    static function void prepare();
      if (!tables_ready)
        build_tables();
    endfunction

    // -------------------------------------------------------------------------
    // AES-128
    // -------------------------------------------------------------------------
    // State byte i is row i mod 4, column i / 4, as in FIPS-197 Section 3.4.
    static function logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] plaintext);
      logic [7:0]   round_key [176];
      logic [7:0]   state [16];
      logic [7:0]   shifted [16];
      logic [7:0]   word [4];
      logic [7:0]   rotated [4];
      logic [7:0]   rcon;
      logic [7:0]   column_sum;
      logic [127:0] ciphertext;

      prepare();

      // key expansion
      for (int i = 0; i < 16; i++)
        round_key[i] = key[127 - 8 * i -: 8];
      rcon = 8'h01;
      for (int i = 16; i < 176; i += 4) begin
        for (int j = 0; j < 4; j++)
          word[j] = round_key[i - 4 + j];
        if (i % 16 == 0) begin
          rotated = word;
          for (int j = 0; j < 4; j++)
            word[j] = sbox_table[rotated[(j + 1) % 4]];
          word[0] ^= rcon;
          rcon = xtime(rcon);
        end
        for (int j = 0; j < 4; j++)
          round_key[i + j] = round_key[i - 16 + j] ^ word[j];
      end

      for (int i = 0; i < 16; i++)
        state[i] = plaintext[127 - 8 * i -: 8] ^ round_key[i];

      for (int round = 1; round <= 10; round++) begin
        // SubBytes and ShiftRows
        for (int row = 0; row < 4; row++)
          for (int col = 0; col < 4; col++)
            shifted[row + 4 * col] = sbox_table[state[row + 4 * ((col + row) % 4)]];

        // MixColumns
        if (round < 10) begin
          for (int col = 0; col < 4; col++) begin
            column_sum = shifted[4 * col] ^ shifted[4 * col + 1] ^ shifted[4 * col + 2] ^ shifted[4 * col + 3];
            for (int row = 0; row < 4; row++)
              state[4 * col + row] = shifted[4 * col + row] ^ column_sum
                                   ^ xtime(shifted[4 * col + row] ^ shifted[4 * col + (row + 1) % 4]);
          end
        end
        else begin
          state = shifted;
        end

        // AddRoundKey
        for (int i = 0; i < 16; i++)
          state[i] ^= round_key[16 * round + i];
      end

      for (int i = 0; i < 16; i++)
        ciphertext[127 - 8 * i -: 8] = state[i];
      return ciphertext;
    endfunction

    // -------------------------------------------------------------------------
    // Keyed code
    // -------------------------------------------------------------------------
    // Chips first_chip + i for i = 0..count-1, one cipher call per counter value
    static function void chip_run(input logic [127:0] key, input logic [5:0] sat, input logic [31:0] epoch,
                                  input logic [31:0] first_chip, input int count, output chips_t chips);
      logic [31:0]  chip;
      logic [24:0]  counter;
      logic [127:0] stream;
      bit           stream_valid;
      stream_valid = 1'b0;
      counter      = '0;
      stream       = '0;
      chips        = '{default: 1'b0};
      for (int i = 0; i < count; i++) begin
        chip = first_chip + 32'(i);
        if (!stream_valid || chip[31:7] != counter) begin
          counter      = chip[31:7];
          stream       = encrypt(key, counter_block(sat, epoch, chip));
          stream_valid = 1'b1;
        end
        chips[i] = stream[127 - chip[6:0]];
      end
    endfunction

    // -------------------------------------------------------------------------
    // Transforms
    // -------------------------------------------------------------------------
    // Each pass is one loop over all 11 x 1024 butterflies, stage by stage,
    // which is too long a loop to be unrolled.
    static function void dif_pass(ref points_t re, ref points_t im, input bit inverse);
      int     stage;
      int     half;
      int     j;
      int     top;
      int     bottom;
      longint wr;
      longint wi;
      longint dr;
      longint di;
      prepare();
      for (int index = 0; index < STAGES * STAGE_BUTTERFLIES; index++) begin
        stage  = index / STAGE_BUTTERFLIES + 1;
        half   = POINTS >> stage;
        j      = index % half;
        top    = (index % STAGE_BUTTERFLIES) / half * 2 * half + j;
        bottom = top + half;
        wr     = longint'(twiddle_re_table[j << (stage - 1)]);
        wi     = longint'(twiddle_im_table[j << (stage - 1)]);
        if (inverse)
          wi = -wi;

        dr          = longint'(re[top]) - longint'(re[bottom]);
        di          = longint'(im[top]) - longint'(im[bottom]);
        re[top]     = saturate16(round_shift(longint'(re[top]) + longint'(re[bottom]), 1));
        im[top]     = saturate16(round_shift(longint'(im[top]) + longint'(im[bottom]), 1));
        re[bottom]  = saturate16(round_shift(dr * wr - di * wi, 15));
        im[bottom]  = saturate16(round_shift(dr * wi + di * wr, 15));
      end
    endfunction

    static function void dit_pass(ref points_t re, ref points_t im, input bit inverse);
      int     stage;
      int     half;
      int     j;
      int     top;
      int     bottom;
      longint wr;
      longint wi;
      longint tr;
      longint ti;
      prepare();
      for (int index = 0; index < STAGES * STAGE_BUTTERFLIES; index++) begin
        stage  = index / STAGE_BUTTERFLIES + 1;
        half   = 1 << (stage - 1);
        j      = index % half;
        top    = (index % STAGE_BUTTERFLIES) / half * 2 * half + j;
        bottom = top + half;
        wr     = longint'(twiddle_re_table[j * (TWIDDLES >> (stage - 1))]);
        wi     = longint'(twiddle_im_table[j * (TWIDDLES >> (stage - 1))]);
        if (inverse)
          wi = -wi;

        tr          = round_shift(longint'(re[bottom]) * wr - longint'(im[bottom]) * wi, 14);
        ti          = round_shift(longint'(re[bottom]) * wi + longint'(im[bottom]) * wr, 14);
        re[bottom]  = saturate16(round_shift(longint'(re[top]) - tr, 1));
        im[bottom]  = saturate16(round_shift(longint'(im[top]) - ti, 1));
        re[top]     = saturate16(round_shift(longint'(re[top]) + tr, 1));
        im[top]     = saturate16(round_shift(longint'(im[top]) + ti, 1));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Snapshot
    // -------------------------------------------------------------------------
    static function void spectrum(ref snapshot_t samples, ref spectrum_t xre, ref spectrum_t xim);
      points_t    re;
      points_t    im;
      logic [7:0] sample;
      for (int block = 0; block < BLOCKS; block++) begin
        for (int p = 0; p < POINTS; p++) begin
          sample = samples[POINTS * block + bit_reverse(p)];
          re[p]  = signed_nibble(sample[3:0]) * SAMPLE_SCALE;
          im[p]  = signed_nibble(sample[7:4]) * SAMPLE_SCALE;
        end

        dit_pass(re, im, 1'b0);

        for (int f = 0; f < POINTS; f++) begin
          xre[POINTS * block + f] = re[f];
          xim[POINTS * block + f] = im[f];
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Lane search
    // -------------------------------------------------------------------------
    static function void block_power(ref spectrum_t xre, ref spectrum_t xim, input logic [127:0] key, input logic [5:0] sat,
                                     input logic [31:0] epoch, input logic [31:0] start_chip, input logic [10:0] doppler,
                                     input int block, ref points_t power);
      chips_t  chips;
      points_t code_re;
      points_t code_im;
      points_t re;
      points_t im;
      int      bin;
      longint  xr;
      longint  xi;
      longint  product_re;
      longint  product_im;
      longint  magnitude;

      // code replica
      chip_run(key, sat, epoch, group_first_chip(start_chip, block, 0), CHIPS_PER_BLOCK, chips);
      for (int n = 0; n < POINTS; n++) begin
        code_re[n] = chips[n * CHIPS_PER_BLOCK / POINTS] ? -CODE_LEVEL : CODE_LEVEL;
        code_im[n] = 0;
      end

      dif_pass(code_re, code_im, 1'b0);

      // product with the shifted spectrum
      for (int p = 0; p < POINTS; p++) begin
        bin        = (bit_reverse(p) + int'(doppler)) % POINTS;
        xr         = longint'(xre[POINTS * block + bin]);
        xi         = longint'(xim[POINTS * block + bin]);
        product_re = longint'(code_re[p]) * xr + longint'(code_im[p]) * xi;
        product_im = longint'(code_re[p]) * xi - longint'(code_im[p]) * xr;
        re[p]      = saturate16(round_shift(product_re, 2));
        im[p]      = saturate16(round_shift(product_im, 2));
      end

      dit_pass(re, im, 1'b1);

      for (int n = 0; n < POINTS; n++) begin
        magnitude = (longint'(re[n]) * longint'(re[n]) + longint'(im[n]) * longint'(im[n])) >> POWER_SHIFT;
        power[n]  = magnitude > longint'(POWER_LIMIT) ? POWER_LIMIT : int'(magnitude);
      end
    endfunction

    static function void peaks(ref points_t sum, output int phase, output int peak, output int second);
      int runner_up;
      phase = 0;
      for (int n = 1; n < POINTS; n++)
        if (sum[n] > sum[phase])
          phase = n;

      runner_up = -1;
      for (int n = 0; n < POINTS; n++)
        if (circular_distance(n, phase) > PEAK_EXCLUSION && (runner_up < 0 || sum[n] > sum[runner_up]))
          runner_up = n;

      peak   = sum[phase];
      second = sum[runner_up];
    endfunction

    static function void search(ref spectrum_t xre, ref spectrum_t xim, input logic [127:0] key, input logic [5:0] sat,
                                input logic [31:0] epoch, input logic [31:0] start_chip, input logic [10:0] doppler,
                                output int phase, output int peak, output int second);
      points_t power;
      points_t sum;
      sum = '{default: 0};
      for (int block = 0; block < BLOCKS; block++) begin
        block_power(xre, xim, key, sat, epoch, start_chip, doppler, block, power);
        for (int n = 0; n < POINTS; n++)
          sum[n] += power[n];
      end
      peaks(sum, phase, peak, second);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // AES-128 and keyed code
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    return picabo_model::encrypt(key, plaintext);
  endfunction

  function automatic logic [127:0] keystream_block(input logic [127:0] key, input logic [5:0] sat,
                                                   input logic [31:0] epoch, input logic [31:0] chip);
    return picabo_model::encrypt(key, counter_block(sat, epoch, chip));
  endfunction

  function automatic bit keyed_chip(input logic [127:0] key, input logic [5:0] sat, input logic [31:0] epoch, input logic [31:0] chip);
    logic [127:0] stream;
    stream = picabo_model::encrypt(key, counter_block(sat, epoch, chip));
    return stream[127 - chip[6:0]];
  endfunction

  function automatic logic [127:0] code_group(input logic [127:0] key, input logic [5:0] sat, input logic [31:0] epoch,
                                              input logic [31:0] start_chip, input int block, input int group);
    chips_t       chips;
    logic [127:0] bits;
    picabo_model::chip_run(key, sat, epoch, group_first_chip(start_chip, block, group), GROUP_CHIPS, chips);
    for (int k = 0; k < GROUP_CHIPS; k++)
      bits[k] = chips[k];
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot spectrum and bank image
  // ---------------------------------------------------------------------------
  function automatic void snapshot_spectrum(input snapshot_t samples, output spectrum_t xre, output spectrum_t xim);
    picabo_model::spectrum(samples, xre, xim);
  endfunction

  function automatic logic [63:0] bank_word(input spectrum_t xre, input spectrum_t xim, input int w);
    int even;
    even = POINTS * (w / 1024) + 2 * (w % 1024);
    return {xim[even + 1][15:0], xre[even + 1][15:0], xim[even][15:0], xre[even][15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Lane search
  // ---------------------------------------------------------------------------
  function automatic void block_power(input spectrum_t xre, input spectrum_t xim, input logic [127:0] key, input logic [5:0] sat,
                                      input logic [31:0] epoch, input logic [31:0] start_chip, input logic [10:0] doppler,
                                      input int block, output points_t power);
    picabo_model::block_power(xre, xim, key, sat, epoch, start_chip, doppler, block, power);
  endfunction

  function automatic void peaks(input points_t sum, output int phase, output int peak, output int second);
    picabo_model::peaks(sum, phase, peak, second);
  endfunction

  function automatic void search_hypothesis(input spectrum_t xre, input spectrum_t xim, input logic [127:0] key, input logic [5:0] sat,
                                            input logic [31:0] epoch, input logic [31:0] start_chip, input logic [10:0] doppler,
                                            output int phase, output int peak, output int second);
    picabo_model::search(xre, xim, key, sat, epoch, start_chip, doppler, phase, peak, second);
  endfunction

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  function automatic real offset_loss_db(input int d);
    return 20.0 * $log10(real'(POINTS - d) / real'(POINTS));
  endfunction

endpackage
