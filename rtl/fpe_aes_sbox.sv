module fpe_aes_sbox (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       encrypt,
  input  logic [7:0] data_in,
  output logic [7:0] forward_out,
  output logic [7:0] inverse_out
);

  // The byte is inverted in GF((2^4)^2), built on y^4 + y + 1 and x^2 + x + 10.
  // The affine maps of both directions are merged into the basis changes.
  // The register sits after the determinant inverse and holds the high half,
  // the sum of both halves and that inverse (12 bits). The two products and
  // the basis change on the way out fall into the second half of the round.
  // Both directions leave the S-box, so that the round merges the direction
  // select with its row shift.

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'b0010011 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  logic [7:0] data;
  logic [7:0] forward_in;
  logic [7:0] inverse_in;
  logic [7:0] field_in;

  assign data = data_in;

  // basis change on the way in
  assign forward_in[0] = data[0] ^ data[5];
  assign forward_in[1] = data[2] ^ data[3] ^ data[5];
  assign forward_in[2] = data[1] ^ data[6] ^ data[7];
  assign forward_in[3] = data[1] ^ data[3] ^ data[6] ^ data[7];
  assign forward_in[4] = data[2] ^ data[3] ^ data[4] ^ data[6] ^ data[7];
  assign forward_in[5] = data[2] ^ data[3] ^ data[5] ^ data[7];
  assign forward_in[6] = data[1] ^ data[4] ^ data[5] ^ data[6];
  assign forward_in[7] = data[5] ^ data[7];

  // inverse affine map folded in, constant 0x33
  assign inverse_in[0] = ~(data[4] ^ data[5]);
  assign inverse_in[1] = ~(data[0] ^ data[1] ^ data[5]);
  assign inverse_in[2] = data[1] ^ data[4] ^ data[5];
  assign inverse_in[3] = data[0] ^ data[1] ^ data[2] ^ data[4];
  assign inverse_in[4] = ~(data[1] ^ data[2] ^ data[7]);
  assign inverse_in[5] = ~(data[0] ^ data[4] ^ data[5] ^ data[6]);
  assign inverse_in[6] = data[1] ^ data[2] ^ data[3] ^ data[4] ^ data[5] ^ data[7];
  assign inverse_in[7] = data[1] ^ data[2] ^ data[6] ^ data[7];

  assign field_in = encrypt ? forward_in : inverse_in;

  // inversion in the composite field
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_square_scaled;
  logic [3:0] low_square;
  logic [3:0] determinant;
  logic [3:0] determinant_inverse;

  assign high = field_in[7:4];
  assign low = field_in[3:0];

  // 10 * h^2 and l^2 are linear in GF(2^4)
  assign high_square_scaled[0] = high[2] ^ high[3];
  assign high_square_scaled[1] = high[0] ^ high[1];
  assign high_square_scaled[2] = high[1] ^ high[2];
  assign high_square_scaled[3] = high[0] ^ high[1] ^ high[2];
  assign low_square[0] = low[0] ^ low[2];
  assign low_square[1] = low[2];
  assign low_square[2] = low[1] ^ low[3];
  assign low_square[3] = low[3];

  assign determinant = high_square_scaled ^ low_square ^ gf16_mul(high, low);

  always_comb begin
    case (determinant)
      4'h0: determinant_inverse = 4'h0;
      4'h1: determinant_inverse = 4'h1;
      4'h2: determinant_inverse = 4'h9;
      4'h3: determinant_inverse = 4'he;
      4'h4: determinant_inverse = 4'hd;
      4'h5: determinant_inverse = 4'hb;
      4'h6: determinant_inverse = 4'h7;
      4'h7: determinant_inverse = 4'h6;
      4'h8: determinant_inverse = 4'hf;
      4'h9: determinant_inverse = 4'h2;
      4'ha: determinant_inverse = 4'hc;
      4'hb: determinant_inverse = 4'h5;
      4'hc: determinant_inverse = 4'ha;
      4'hd: determinant_inverse = 4'h4;
      4'he: determinant_inverse = 4'h3;
      default: determinant_inverse = 4'h8;
    endcase
  end

  logic [3:0] high_q;
  logic [3:0] sum_q;
  logic [3:0] determinant_inverse_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_q <= '0;
      sum_q <= '0;
      determinant_inverse_q <= '0;
    end else begin
      high_q <= high;
      sum_q <= high ^ low;
      determinant_inverse_q <= determinant_inverse;
    end
  end

  logic [7:0] field_out;

  assign field_out[7:4] = gf16_mul(high_q, determinant_inverse_q);
  assign field_out[3:0] = gf16_mul(sum_q, determinant_inverse_q);

  // basis change on the way out
  assign forward_out[0] = ~(field_out[0] ^ field_out[4] ^ field_out[5] ^ field_out[7]);
  assign forward_out[1] = ~(field_out[0] ^ field_out[2]);
  assign forward_out[2] = field_out[0] ^ field_out[1] ^ field_out[3];
  assign forward_out[3] = field_out[0] ^ field_out[4] ^ field_out[6];
  assign forward_out[4] = field_out[0] ^ field_out[1] ^ field_out[2] ^ field_out[4] ^ field_out[5] ^ field_out[7];
  assign forward_out[5] = ~(field_out[1] ^ field_out[2] ^ field_out[4] ^ field_out[5] ^ field_out[7]);
  assign forward_out[6] = ~(field_out[4] ^ field_out[7]);
  assign forward_out[7] = field_out[1] ^ field_out[2] ^ field_out[3] ^ field_out[4];

  assign inverse_out[0] = field_out[0] ^ field_out[1] ^ field_out[5] ^ field_out[7];
  assign inverse_out[1] = field_out[4] ^ field_out[5] ^ field_out[6];
  assign inverse_out[2] = field_out[2] ^ field_out[3] ^ field_out[5] ^ field_out[7];
  assign inverse_out[3] = field_out[2] ^ field_out[3];
  assign inverse_out[4] = field_out[2] ^ field_out[6] ^ field_out[7];
  assign inverse_out[5] = field_out[1] ^ field_out[5] ^ field_out[7];
  assign inverse_out[6] = field_out[1] ^ field_out[2] ^ field_out[4] ^ field_out[6];
  assign inverse_out[7] = field_out[1] ^ field_out[5];

endmodule
