module fpe_key_step (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   encrypt,
  input  logic [3:0]   round,
  input  logic [255:0] key_in,
  output logic [127:0] round_key,
  output logic [255:0] key_out
);

  // Encryption of round r holds w[4r-4] to w[4r+3] from bit 255 down and
  // adds w[4r+4] to w[4r+7]. Decryption of round r holds w[4r+4] to w[4r+7]
  // ahead of w[4r] to w[4r+3] and recovers w[4r-4] to w[4r-1]. In both
  // directions the round key is then the low half and the S-box word the
  // last one, so neither needs a direction select.

  // The word is rotated after substitution, which gives the same result
  // and keeps the rotation select out of the longer first stage.
  logic [31:0] substituted_q;

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    fpe_aes_sbox u_sbox (
      .clk         (clk),
      .rst_n       (rst_n),
      .encrypt     (1'b1),
      .data_in     (key_in[8*i +: 8]),
      .forward_out (substituted_q[8*i +: 8]),
      .inverse_out ()
    );
  end

  logic [255:0] key_q;
  logic [2:0]   encrypt_q;
  logic [3:0]   round_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_q <= '0;
      encrypt_q <= '0;
      round_q <= '0;
    end else begin
      key_q <= key_in;
      encrypt_q <= encrypt;
      round_q <= round;
    end
  end

  // round constant 2^((r-1)/2) for odd r
  logic [2:0]  constant_index;
  logic [7:0]  round_constant;
  logic [31:0] rotated_word;
  logic [31:0] temp;

  assign constant_index = round_q[3:1];

  always_comb begin
    case (constant_index)
      3'd0: round_constant = 8'h01;
      3'd1: round_constant = 8'h02;
      3'd2: round_constant = 8'h04;
      3'd3: round_constant = 8'h08;
      3'd4: round_constant = 8'h10;
      3'd5: round_constant = 8'h20;
      default: round_constant = 8'h40;
    endcase
  end

  assign rotated_word = round_q[0] ? {substituted_q[23:0], substituted_q[31:24]} : substituted_q;
  assign temp = rotated_word ^ (round_q[0] ? {round_constant, 24'h000000} : 32'h00000000);

  logic [31:0] s0;
  logic [31:0] s1;
  logic [31:0] s2;
  logic [31:0] s3;
  logic [31:0] s4;
  logic [31:0] s5;
  logic [31:0] s6;
  logic [31:0] s7;

  assign {s0, s1, s2, s3, s4, s5, s6, s7} = key_q;

  // The forward chain folds every earlier new word in, the backward one does
  // not. Each chain word has its own copy of the direction.
  logic [31:0] chain0;
  logic [31:0] chain1;
  logic [31:0] chain2;
  logic [31:0] new0;
  logic [31:0] new1;
  logic [31:0] new2;
  logic [31:0] new3;

  assign chain0 = encrypt_q[0] ? temp : 32'd0;
  assign chain1 = encrypt_q[1] ? s0 ^ temp : 32'd0;
  assign chain2 = encrypt_q[2] ? s1 ^ s0 ^ temp : 32'd0;

  assign new0 = s0 ^ temp;
  assign new1 = s1 ^ s0 ^ chain0;
  assign new2 = s2 ^ s1 ^ chain1;
  assign new3 = s3 ^ s2 ^ chain2;

  assign key_out = {s4, s5, s6, s7, new0, new1, new2, new3};
  assign round_key = key_q[127:0];

endmodule
