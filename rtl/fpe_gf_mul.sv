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
  // A step multiplies by alpha alone, on its own short path beside the
  // shifter, so that the load select is the last gate before the register.

  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = value[127-8*i -: 8];
    end
    return result;
  endfunction

  // overflow times x^7 + x^2 + x + 1 folds back into the low bits
  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  logic [127:0] tweak_q;
  logic [127:0] level_value [6];

  assign level_value[0] = reverse_bytes(base);

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int SHIFT = 1 << level;
    logic [127:0]       shifted;
    logic [SHIFT+6:0]   feedback;
    logic [SHIFT-1:0]   overflow;

    assign overflow = level_value[level][127 -: SHIFT];
    assign feedback = ({7'd0, overflow} << 7) ^ ({7'd0, overflow} << 2) ^ ({7'd0, overflow} << 1) ^ {7'd0, overflow};
    assign shifted = {level_value[level][127-SHIFT:0], {SHIFT{1'b0}}} ^ {{(121-SHIFT){1'b0}}, feedback};
    assign level_value[level+1] = exponent[level] ? shifted : level_value[level];
  end

  logic [127:0] loaded;
  logic [127:0] stepped;

  assign loaded = reverse_bytes(level_value[5]);
  assign stepped = reverse_bytes(times_alpha(reverse_bytes(tweak_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tweak_q <= '0;
    end else if (load) begin
      tweak_q <= loaded;
    end else if (step) begin
      tweak_q <= stepped;
    end
  end

  assign tweak = tweak_q;

endmodule
