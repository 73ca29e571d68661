// =============================================================================
// aes_key_step.sv
// AES-128 round key expansion step
// =============================================================================

module aes_key_step (
  input  logic [127:0] key_in,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] rotated;
  logic [31:0] substituted;
  logic [31:0] temp;

  assign word0 = key_in[127:96];
  assign word1 = key_in[95:64];
  assign word2 = key_in[63:32];
  assign word3 = key_in[31:0];

  // RotWord and SubWord
  assign rotated = {word3[23:0], word3[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_sub
    aes_sbox u_sbox (
      .data_in  (rotated[8*i +: 8]),
      .data_out (substituted[8*i +: 8])
    );
  end

  assign temp = substituted ^ {rcon, 24'h000000};

  // Next four words
  assign key_out[127:96] = word0 ^ temp;
  assign key_out[95:64]  = word1 ^ word0 ^ temp;
  assign key_out[63:32]  = word2 ^ word1 ^ word0 ^ temp;
  assign key_out[31:0]   = word3 ^ word2 ^ word1 ^ word0 ^ temp;

endmodule
