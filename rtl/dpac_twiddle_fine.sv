// Twiddle multiply by W32(k) between the radix-2^2 stage pairs, k up to 21.
// A table gives c(k) and s(k) from the position of the input word. The four
// products are formed as radix-4 Booth rows and reduced in carry-save form, and the
// last stage adds, drops the 14 fraction bits and saturates.
module dpac_twiddle_fine #(
  parameter int FFT_WIDTH = 14,
  parameter bit INVERSE = 1'b0
) (
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        reset,
  input  logic                        in_token,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_token,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int WIDTH = W + 16;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
      saturate = value[W-1:0];
    end else begin
      saturate = value[W+1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    end
  endfunction

  function automatic logic [WIDTH-1:0] sign_correction();
    logic [63:0] total;
    total = 64'd0;
    for (int j = 0; j < 8; j++) begin
      total = total - (64'd1 << (W + 2 * j));
    end
    sign_correction = total[WIDTH-1:0];
  endfunction

  // Two Booth products share a tree, so their corrections and the rounding add up
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(2 * sign_correction() + (1 << 13));

  // Position of the input word
  logic [4:0] count;
  logic [4:0] position;

  assign position = in_token ? 5'd0 : count;

  always_ff @(posedge gated_clk) begin
    count <= position + 5'd1;
  end

  // Token delay
  logic [2:0] token_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[1:0], in_token};
    end
  end

  assign out_token = token_delay[2];

  // Coefficients by position, k = (p mod 8) * (p[4] + 2 p[3]). The values are
  // c(k) = floor(cos(2 pi k / 32) * 2^14 + 0.5) and s(k) = floor(-sin(2 pi k / 32) * 2^14 + 0.5).
  logic signed [31:0] coefficient;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_comb begin
    case (position)
      5'd9, 5'd18: coefficient = {16'sd15137, -16'sd6270};
      5'd10, 5'd20: coefficient = {16'sd11585, -16'sd11585};
      5'd11, 5'd22, 5'd26: coefficient = {16'sd6270, -16'sd15137};
      5'd12: coefficient = {16'sd0, -16'sd16384};
      5'd13: coefficient = {-16'sd6270, -16'sd15137};
      5'd14, 5'd28: coefficient = {-16'sd11585, -16'sd11585};
      5'd15: coefficient = {-16'sd15137, -16'sd6270};
      5'd17: coefficient = {16'sd16069, -16'sd3196};
      5'd19, 5'd25: coefficient = {16'sd13623, -16'sd9102};
      5'd21: coefficient = {16'sd9102, -16'sd13623};
      5'd23: coefficient = {16'sd3196, -16'sd16069};
      5'd27: coefficient = {-16'sd3196, -16'sd16069};
      5'd29: coefficient = {-16'sd16069, -16'sd3196};
      5'd30: coefficient = {-16'sd15137, 16'sd6270};
      5'd31: coefficient = {-16'sd9102, 16'sd13623};
      default: coefficient = {16'sd16384, 16'sd0};
    endcase
  end

  assign cosine = coefficient[31:16];
  assign sine = INVERSE ? -coefficient[15:0] : coefficient[15:0];

  // Stage 1: operands and coefficients
  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic signed [15:0]  cosine_held;
  logic signed [15:0]  sine_held;
  logic signed [15:0]  negative_sine_held;

  always_ff @(posedge gated_clk) begin
    x <= in_re;
    y <= in_im;
    cosine_held <= cosine;
    sine_held <= sine;
    negative_sine_held <= -sine;
  end

  // Stage 2: radix-4 Booth partial products of x c - y s (re) and x s + y c (im),
  // each part reduced to a sum and a carry row. Every Booth row carries its sign
  // bit inverted, and CONSTANT restores the sign extension.
  localparam int ROWS = 19;

  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining / 3 * 2 + remaining % 3;
    end
    rows_after = remaining;
  endfunction

  // Nineteen rows take six levels of full adders: 19, 13, 9, 6, 4, 3, 2
  localparam int LEVELS = 6;

  logic [3:0][W-1:0]                     operand;
  logic [3:0][15:0]                      multiplier;
  logic [1:0][LEVELS:0][ROWS-1:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0]                      re_sum;
  logic [WIDTH-1:0]                      re_carry;
  logic [WIDTH-1:0]                      im_sum;
  logic [WIDTH-1:0]                      im_carry;

  assign operand[0] = x;
  assign multiplier[0] = cosine_held;
  assign operand[1] = y;
  assign multiplier[1] = negative_sine_held;
  assign operand[2] = x;
  assign multiplier[2] = sine_held;
  assign operand[3] = y;
  assign multiplier[3] = cosine_held;

  for (genvar p = 0; p < 4; p++) begin : g_product
    localparam int PART = p / 2;
    localparam int FIRST = 9 * (p % 2);

    logic [16:0] window_bits;
    logic [7:0]  negative;

    assign window_bits = {multiplier[p], 1'b0};

    for (genvar j = 0; j < 8; j++) begin : g_digit
      logic [2:0] window;
      logic       one;
      logic       two;
      logic [W:0] magnitude;
      logic [W:0] product;

      assign window = window_bits[2 * j + 2 : 2 * j];
      assign one = window[1] ^ window[0];
      assign two = (window == 3'b100) || (window == 3'b011);
      assign magnitude = one ? {operand[p][W-1], operand[p]} : (two ? {operand[p], 1'b0} : '0);
      assign product = magnitude ^ {(W + 1){window[2]}};
      assign partial[PART][0][FIRST + j] = WIDTH'({~product[W], product[W-1:0]}) << (2 * j);
      assign negative[j] = window[2];
    end

    // Negative digits add one at their own weight
    for (genvar i = 0; i < WIDTH; i++) begin : g_negative
      if (i < 16 && i % 2 == 0) begin : g_digit_bit
        assign partial[PART][0][FIRST + 8][i] = negative[i / 2];
      end else begin : g_zero
        assign partial[PART][0][FIRST + 8][i] = 1'b0;
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_tree
    assign partial[part][0][ROWS - 1] = CONSTANT;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      localparam int GROUPS = COUNT / 3;
      localparam int NEXT = rows_after(level + 1);

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = partial[part][level][3 * group];
        assign b = partial[part][level][3 * group + 1];
        assign c = partial[part][level][3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign partial[part][level + 1][2 * group] = a ^ b ^ c;
        assign partial[part][level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
        assign partial[part][level + 1][row - GROUPS] = partial[part][level][row];
      end

      for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
        assign partial[part][level + 1][row] = '0;
      end
    end
  end

  assign re_sum = partial[0][LEVELS][0];
  assign re_carry = partial[0][LEVELS][1];
  assign im_sum = partial[1][LEVELS][0];
  assign im_carry = partial[1][LEVELS][1];

  logic [WIDTH-1:0] re_sum_held;
  logic [WIDTH-1:0] re_carry_held;
  logic [WIDTH-1:0] im_sum_held;
  logic [WIDTH-1:0] im_carry_held;

  always_ff @(posedge gated_clk) begin
    re_sum_held <= re_sum;
    re_carry_held <= re_carry;
    im_sum_held <= im_sum;
    im_carry_held <= im_carry;
  end

  // Stage 3: final add, drop 14 fraction bits, saturate
  logic [WIDTH-1:0]    re_total;
  logic [WIDTH-1:0]    im_total;
  logic signed [W+1:0] re_rounded;
  logic signed [W+1:0] im_rounded;

  assign re_total = re_sum_held + re_carry_held;
  assign im_total = im_sum_held + im_carry_held;
  assign re_rounded = re_total[WIDTH-1:14];
  assign im_rounded = im_total[WIDTH-1:14];

  always_ff @(posedge gated_clk) begin
    out_re <= saturate(re_rounded);
    out_im <= saturate(im_rounded);
  end

endmodule
