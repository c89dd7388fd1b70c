module fpe_aes_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  encrypt,
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  input  logic [127:0] whitening,
  output logic [127:0] state_out,
  output logic [127:0] final_out
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] total;
    b0 = column[31:24];
    b1 = column[23:16];
    b2 = column[15:8];
    b3 = column[7:0];
    total = b0 ^ b1 ^ b2 ^ b3;
    return {b0 ^ total ^ xtime(b0 ^ b1),
            b1 ^ total ^ xtime(b1 ^ b2),
            b2 ^ total ^ xtime(b2 ^ b3),
            b3 ^ total ^ xtime(b3 ^ b0)};
  endfunction

  // InvMixColumns equals MixColumns after this map (5 and 4 on opposite bytes)
  function automatic logic [31:0] inverse_premix(input logic [31:0] column);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] even;
    logic [7:0] odd;
    b0 = column[31:24];
    b1 = column[23:16];
    b2 = column[15:8];
    b3 = column[7:0];
    even = xtime(xtime(b0 ^ b2));
    odd = xtime(xtime(b1 ^ b3));
    return {b0 ^ even, b1 ^ odd, b2 ^ even, b3 ^ odd};
  endfunction

  // Every byte lane has its own copy of the direction in both stages, so
  // that no direction register drives more than about 25 loads.

  // byte substitution, registered inside the S-boxes
  logic [127:0] forward_q;
  logic [127:0] inverse_q;
  logic [15:0]  encrypt_q;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    fpe_aes_sbox u_sbox (
      .clk         (clk),
      .rst_n       (rst_n),
      .encrypt     (encrypt[i]),
      .data_in     (state_in[8*i +: 8]),
      .forward_out (forward_q[8*i +: 8]),
      .inverse_out (inverse_q[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encrypt_q <= '0;
    end else begin
      encrypt_q <= encrypt;
    end
  end

  // row shift
  // byte 4c+r sits at bits 127-8(4c+r)
  logic [127:0] forward_shifted;
  logic [127:0] inverse_shifted;
  logic [127:0] shifted;

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      localparam int TARGET = 4 * c + r;
      localparam int FORWARD = 4 * ((c + r) % 4) + r;
      localparam int BACKWARD = 4 * ((c + 4 - r) % 4) + r;
      assign forward_shifted[127-8*TARGET -: 8] = forward_q[127-8*FORWARD -: 8];
      assign inverse_shifted[127-8*TARGET -: 8] = inverse_q[127-8*BACKWARD -: 8];
      assign shifted[127-8*TARGET -: 8] = encrypt_q[15-TARGET] ? forward_shifted[127-8*TARGET -: 8] : inverse_shifted[127-8*TARGET -: 8];
    end
  end

  // last round
  // The whitening is the round key XOR the tweak, added one stage earlier,
  // so the exit path skips the column mixing and its selects.
  assign final_out = shifted ^ whitening;

  // column mixing
  // Decryption adds the round key ahead of the premix. The premix is linear,
  // so it is applied to the state and to the key apart, and synthesis can
  // merge the state's part with the basis change of the inverse S-box.
  logic [127:0] premixed;
  logic [127:0] mix_input;
  logic [127:0] mixed;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    assign premixed[127-32*c -: 32] = inverse_premix(inverse_shifted[127-32*c -: 32]) ^ inverse_premix(round_key[127-32*c -: 32]);
    assign mixed[127-32*c -: 32] = mix_column(mix_input[127-32*c -: 32]);
  end

  for (genvar b = 0; b < 16; b++) begin : g_byte
    assign mix_input[127-8*b -: 8] = encrypt_q[15-b] ? forward_shifted[127-8*b -: 8] : premixed[127-8*b -: 8];
    assign state_out[127-8*b -: 8] = encrypt_q[15-b] ? mixed[127-8*b -: 8] ^ round_key[127-8*b -: 8] : mixed[127-8*b -: 8];
  end

endmodule
