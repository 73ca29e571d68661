// =============================================================================
// aes_round.sv
// One AES encryption round, combinational
// =============================================================================

module aes_round (
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] state_out
);

  logic [7:0] substituted [16];
  logic [7:0] shifted     [16];
  logic [7:0] mixed       [16];

  // -------------------------------------------------------------------------
  // SubBytes
  // -------------------------------------------------------------------------

  // Byte i of the state sits in bits [127-8i -: 8], row i mod 4, column i / 4
  for (genvar i = 0; i < 16; i++) begin : g_sub
    aes_sbox u_sbox (
      .data_in  (state_in[127 - 8*i -: 8]),
      .data_out (substituted[i])
    );
  end

  // -------------------------------------------------------------------------
  // ShiftRows
  // -------------------------------------------------------------------------

  for (genvar i = 0; i < 16; i++) begin : g_shift
    localparam int ROW    = i % 4;
    localparam int COLUMN = i / 4;
    assign shifted[i] = substituted[ROW + 4*((COLUMN + ROW) % 4)];
  end

  // -------------------------------------------------------------------------
  // MixColumns
  // -------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[4*c];
    assign a1 = shifted[4*c + 1];
    assign a2 = shifted[4*c + 2];
    assign a3 = shifted[4*c + 3];

    assign mixed[4*c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    assign mixed[4*c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    assign mixed[4*c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    assign mixed[4*c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  end

  // -------------------------------------------------------------------------
  // AddRoundKey
  // -------------------------------------------------------------------------

  for (genvar i = 0; i < 16; i++) begin : g_add
    assign state_out[127 - 8*i -: 8] = (final_round ? shifted[i] : mixed[i]) ^ round_key[127 - 8*i -: 8];
  end

endmodule
