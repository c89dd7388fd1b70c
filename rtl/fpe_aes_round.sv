module fpe_aes_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         encrypt,
  input  logic         last,
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  input  logic [127:0] tweak,
  output logic [127:0] state_out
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

  // byte substitution, registered inside the S-boxes
  logic [127:0] substituted_q;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    fpe_aes_sbox u_sbox (
      .clk      (clk),
      .rst_n    (rst_n),
      .encrypt  (encrypt),
      .data_in  (state_in[8*i +: 8]),
      .data_out (substituted_q[8*i +: 8])
    );
  end

  logic encrypt_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encrypt_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      encrypt_q <= encrypt;
      last_q <= last;
    end
  end

  // row shift, byte 4c+r sits at bits 127-8(4c+r)
  logic [127:0] shifted;

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      localparam int TARGET = 4 * c + r;
      localparam int FORWARD = 4 * ((c + r) % 4) + r;
      localparam int BACKWARD = 4 * ((c + 4 - r) % 4) + r;
      assign shifted[127-8*TARGET -: 8] = encrypt_q ? substituted_q[127-8*FORWARD -: 8] : substituted_q[127-8*BACKWARD -: 8];
    end
  end

  // key addition and column mixing
  logic [127:0] keyed;
  logic [127:0] mix_input;
  logic [127:0] mixed;

  assign keyed = shifted ^ round_key;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    assign mix_input[127-32*c -: 32] = encrypt_q ? shifted[127-32*c -: 32] : inverse_premix(keyed[127-32*c -: 32]);
    assign mixed[127-32*c -: 32] = mix_column(mix_input[127-32*c -: 32]);
  end

  always_comb begin
    if (last_q) begin
      state_out = keyed ^ tweak;
    end else if (encrypt_q) begin
      state_out = mixed ^ round_key;
    end else begin
      state_out = mixed;
    end
  end

endmodule
