// =============================================================================
// picabo_tb_pkg.sv
// Stimulus and packet helpers for the top-level testbench
// =============================================================================

package picabo_tb_pkg;

  import picabo_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef logic [31:0] word_t;
  typedef word_t       word_queue_t [$];

  // One satellite signal in the synthesized snapshot. The delay is the
  // residual code phase in samples against the start chip and may be
  // fractional or negative.
  typedef struct {
    logic [5:0]   sat;
    logic [127:0] key;
    logic [31:0]  epoch;
    logic [31:0]  start_chip;
    int           doppler;
    real          delay;
    real          amplitude;
    real          carrier_phase;
  } signal_t;

  typedef struct {
    logic [7:0]   tag;
    logic [5:0]   sat;
    logic [10:0]  doppler;
    logic [31:0]  epoch;
    logic [31:0]  start_chip;
  } hypothesis_t;

  // Command types, status reasons and packet headers
  localparam logic [7:0] TYPE_KEY          = 8'h01;
  localparam logic [7:0] TYPE_LIST         = 8'h02;
  localparam logic [7:0] TYPE_START        = 8'h03;
  localparam logic [7:0] TYPE_RELEASE      = 8'h04;

  localparam logic [7:0] REASON_BAD_LENGTH = 8'h01;
  localparam logic [7:0] REASON_BAD_TYPE   = 8'h02;
  localparam logic [7:0] REASON_BAD_COUNT  = 8'h03;
  localparam logic [7:0] REASON_NOT_READY  = 8'h04;
  localparam logic [7:0] REASON_BUSY       = 8'h05;
  localparam logic [7:0] REASON_KEY_ABSENT = 8'h06;

  localparam logic [7:0] HEADER_RESULT     = 8'h81;
  localparam logic [7:0] HEADER_STATUS     = 8'h82;

  localparam real        TWO_PI            = 6.283185307179586;

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------

  // xorshift32, so that a seed gives the same stimulus in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    int unsigned value;
    value = next_random(state);
    return value % limit;
  endfunction

  function automatic real random_unit(inout int unsigned state);
    int unsigned value;
    value = next_random(state);
    return real'(value) / 4294967296.0;
  endfunction

  // Sum of four uniform values, scaled to unit variance
  function automatic real random_normal(inout int unsigned state);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      sum = sum + random_unit(state);
    end
    return (sum - 2.0) * 1.7320508075688772;
  endfunction

  function automatic logic [127:0] random_key(inout int unsigned state);
    logic [127:0] key;
    for (int i = 0; i < 4; i++) begin
      key[32*i +: 32] = next_random(state);
    end
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Keyed code
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] chip_counter_block(input logic [5:0] sat, input logic [31:0] epoch,
                                                 input logic [31:0] chip);
    return {2'b00, sat, 24'h000000, epoch, 32'h00000000, 7'b0000000, chip[31:7]};
  endfunction

  // Chip index of the code replica at sample n (0..4095) of the snapshot,
  // for a signal delayed by the given number of samples
  function automatic logic [31:0] signal_chip(input logic [31:0] start_chip, input real delay, input int n);
    longint offset;
    offset = longint'($floor((real'(n) - delay) * 1023.0 / 2048.0));
    return start_chip + offset[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot synthesis
  // ---------------------------------------------------------------------------

  function automatic int quantize(input real value);
    int level;
    level = int'(value);
    if (level > 7) begin
      level = 7;
    end
    if (level < -8) begin
      level = -8;
    end
    return level;
  endfunction

  function automatic void build_snapshot(input signal_t signals [$], input real noise_sigma,
                                         input int unsigned seed, output snapshot_t samples);
    real          sample_i [4096];
    real          sample_q [4096];
    int unsigned  noise_state;
    logic [127:0] block_chips;
    logic [24:0]  block_index;
    logic [31:0]  chip;
    bit           block_known;
    real          angle;
    real          level;
    int           quantized_i;
    int           quantized_q;

    noise_state = seed | 32'h1;
    for (int n = 0; n < 4096; n++) begin
      sample_i[n] = noise_sigma * random_normal(noise_state);
      sample_q[n] = noise_sigma * random_normal(noise_state);
    end

    foreach (signals[s]) begin
      block_known = 1'b0;
      block_index = '0;
      block_chips = '0;
      for (int n = 0; n < 4096; n++) begin
        chip = signal_chip(signals[s].start_chip, signals[s].delay, n);
        if (!block_known || chip[31:7] != block_index) begin
          block_index = chip[31:7];
          block_chips = aes128_encrypt(signals[s].key, chip_counter_block(signals[s].sat, signals[s].epoch, chip));
          block_known = 1'b1;
        end
        level = block_chips[127 - chip[6:0]] ? -signals[s].amplitude : signals[s].amplitude;
        angle = TWO_PI * real'(signals[s].doppler) * real'(n) / 2048.0 + signals[s].carrier_phase;
        sample_i[n] = sample_i[n] + level * $cos(angle);
        sample_q[n] = sample_q[n] + level * $sin(angle);
      end
    end

    for (int n = 0; n < 4096; n++) begin
      quantized_i = quantize(sample_i[n]);
      quantized_q = quantize(sample_q[n]);
      samples[n] = {quantized_q[3:0], quantized_i[3:0]};
    end
  endfunction

  // Expected code phase of a signal, as the lane reports it
  function automatic int signal_phase(input real delay);
    int phase;
    phase = int'($floor(delay));
    return ((phase % 2048) + 2048) % 2048;
  endfunction

  // ---------------------------------------------------------------------------
  // Command packets
  // ---------------------------------------------------------------------------

  // Unused header and entry bits are filled from the junk word where one is
  // given, because the parser must ignore them.
  function automatic word_queue_t key_packet(input logic [1:0] slot, input logic [5:0] sat,
                                             input logic [127:0] key, input word_t junk);
    word_queue_t packet;
    word_t       header;
    header = {TYPE_KEY, junk[23:14], sat, junk[7:2], slot};
    packet.push_back(header);
    packet.push_back(key[127:96]);
    packet.push_back(key[95:64]);
    packet.push_back(key[63:32]);
    packet.push_back(key[31:0]);
    return packet;
  endfunction

  function automatic word_queue_t list_packet(input hypothesis_t entries [$], input word_t junk);
    word_queue_t packet;
    logic [4:0]  count;
    count = 5'(entries.size());
    packet.push_back({TYPE_LIST, junk[23:5], count});
    foreach (entries[i]) begin
      packet.push_back({entries[i].tag, junk[23:22], entries[i].sat, junk[15:11], entries[i].doppler});
      packet.push_back(entries[i].epoch);
      packet.push_back(entries[i].start_chip);
    end
    return packet;
  endfunction

  function automatic word_queue_t start_packet(input bit release_snapshot, input word_t junk);
    word_queue_t packet;
    packet.push_back({TYPE_START, junk[23:1], release_snapshot});
    return packet;
  endfunction

  function automatic word_queue_t release_packet(input word_t junk);
    word_queue_t packet;
    packet.push_back({TYPE_RELEASE, junk[23:0]});
    return packet;
  endfunction

  function automatic word_t status_word(input logic [7:0] reason, input logic [7:0] packet_type,
                                        input logic [7:0] tag);
    return {HEADER_STATUS, reason, packet_type, tag};
  endfunction

endpackage
