module fpe_gf_mul (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] base,
  input  logic [4:0]   exponent,
  input  logic         step,
  output logic [127:0] tweak
);

  // Byte 0 of a tweak is the low byte of the polynomial, so the bytes are
  // reversed around a shifter that multiplies by alpha^1, 2, 4, 8 and 16.

  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = value[127-8*i -: 8];
    end
    return result;
  endfunction

  logic [127:0] operand;
  logic [4:0]   amount;
  logic [127:0] product;
  logic [127:0] tweak_q;

  assign operand = load ? base : tweak_q;
  assign amount = load ? exponent : 5'd1;

  logic [127:0] level_value [6];

  assign level_value[0] = reverse_bytes(operand);

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int SHIFT = 1 << level;
    logic [127:0]       shifted;
    logic [SHIFT+6:0]   feedback;
    logic [SHIFT-1:0]   overflow;

    // overflow times x^7 + x^2 + x + 1 folds back into the low bits
    assign overflow = level_value[level][127 -: SHIFT];
    assign feedback = ({7'd0, overflow} << 7) ^ ({7'd0, overflow} << 2) ^ ({7'd0, overflow} << 1) ^ {7'd0, overflow};
    assign shifted = {level_value[level][127-SHIFT:0], {SHIFT{1'b0}}} ^ {{(121-SHIFT){1'b0}}, feedback};
    assign level_value[level+1] = amount[level] ? shifted : level_value[level];
  end

  assign product = reverse_bytes(level_value[5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tweak_q <= '0;
    end else if (load || step) begin
      tweak_q <= product;
    end
  end

  assign tweak = tweak_q;

endmodule
