// Twiddle multiply by W32(4 k), k = 0 to 3, the multiples of an eighth turn.
// The first stage forms a sum or difference of the parts, the second multiplies it
// by a constant as shifted copies in carry-save form, and the third adds, drops the
// 14 fraction bits and saturates.
module dpac_twiddle_coarse #(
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

  // Every twiddle here has |c| and |s| equal to 11585 or one of them 16384 and the
  // other 0. So z W32(4 k) is a sum or difference of x and y times 11585 (k odd), or
  // plus or minus x or y times 16384 (k even), which is exact before the rounding.
  localparam int W = FFT_WIDTH;
  // -x - y reaches 2^W, so the sums carry two extra bits
  localparam int X = W + 2;
  localparam int WIDTH = W + 16;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
      saturate = value[W-1:0];
    end else begin
      saturate = value[W+1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    end
  endfunction

  // Sign restoration of the flipped rows plus the rounding half
  function automatic logic [WIDTH-1:0] sign_correction(input bit odd);
    logic [63:0] total;
    total = 64'd1 << 13;
    if (odd) begin
      total = total - (64'd1 << (X - 1 + 13));
      total = total - (64'd1 << (X - 1 + 11));
      total = total - (64'd1 << (X - 1 + 10));
      total = total - (64'd1 << (X - 1 + 8));
      total = total - (64'd1 << (X - 1 + 6));
      total = total - (64'd1 << (X - 1));
    end else begin
      total = total - (64'd1 << (X - 1 + 14));
    end
    sign_correction = total[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ODD = sign_correction(1'b1);
  localparam logic [WIDTH-1:0] CONSTANT_EVEN = sign_correction(1'b0);

  // Position of the input word
  logic [4:0] count;
  logic [4:0] position;
  logic [1:0] k;

  assign position = in_token ? 5'd0 : count;
  assign k = position[0] ? {position[1], position[2]} : 2'd0;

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

  // Stage 1: sum or difference of the parts
  logic signed [X-1:0] x;
  logic signed [X-1:0] y;
  logic signed [X-1:0] u_re;
  logic signed [X-1:0] u_im;

  assign x = in_re;
  assign y = in_im;

  always_comb begin
    case ({INVERSE, k})
      3'b001: u_re = x + y;
      3'b010: u_re = y;
      3'b011: u_re = y - x;
      3'b101: u_re = x - y;
      3'b110: u_re = -y;
      3'b111: u_re = -x - y;
      default: u_re = x;
    endcase
    case ({INVERSE, k})
      3'b001: u_im = y - x;
      3'b010: u_im = -x;
      3'b011: u_im = -x - y;
      3'b101: u_im = x + y;
      3'b110: u_im = x;
      3'b111: u_im = x - y;
      default: u_im = y;
    endcase
  end

  logic signed [X-1:0] u_re_held;
  logic signed [X-1:0] u_im_held;
  logic                odd_held;

  always_ff @(posedge gated_clk) begin
    u_re_held <= u_re;
    u_im_held <= u_im;
    odd_held <= k[0];
  end

  // Stage 2: shifted copies down to two rows
  // 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 2^0. The top copy moves to 2^14 for
  // an even k and the others are cleared.
  localparam int ROWS = 7;

  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining / 3 * 2 + remaining % 3;
    end
    rows_after = remaining;
  endfunction

  // Seven rows take four levels of full adders: 7, 5, 4, 3, 2
  localparam int LEVELS = 4;

  logic [1:0][X-1:0]                         flipped;
  logic [1:0][LEVELS:0][ROWS-1:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0]                          constant;
  logic [WIDTH-1:0]                          re_sum;
  logic [WIDTH-1:0]                          re_carry;
  logic [WIDTH-1:0]                          im_sum;
  logic [WIDTH-1:0]                          im_carry;

  assign flipped[0] = {~u_re_held[X-1], u_re_held[X-2:0]};
  assign flipped[1] = {~u_im_held[X-1], u_im_held[X-2:0]};
  assign constant = odd_held ? CONSTANT_ODD : CONSTANT_EVEN;

  for (genvar part = 0; part < 2; part++) begin : g_tree
    assign partial[part][0][0] = odd_held ? WIDTH'(flipped[part]) << 13 : WIDTH'(flipped[part]) << 14;
    assign partial[part][0][1] = odd_held ? WIDTH'(flipped[part]) << 11 : '0;
    assign partial[part][0][2] = odd_held ? WIDTH'(flipped[part]) << 10 : '0;
    assign partial[part][0][3] = odd_held ? WIDTH'(flipped[part]) << 8 : '0;
    assign partial[part][0][4] = odd_held ? WIDTH'(flipped[part]) << 6 : '0;
    assign partial[part][0][5] = odd_held ? WIDTH'(flipped[part]) : '0;
    assign partial[part][0][6] = constant;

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
