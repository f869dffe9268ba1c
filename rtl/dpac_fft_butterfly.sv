// One radix-2 stage of the SDF FFT with a feedback delay line of SPAN words.
// In each group of 2 SPAN words the first half fills the line while the line empties
// the lower results of the group before. The second half meets its partners at the
// end of the line, the upper results leave at once and the lower ones go back into
// the line. That loop, from the end of the line through the adders to its head, is
// a single cycle.
module dpac_fft_butterfly #(
  parameter int FFT_WIDTH = 14,
  parameter int SPAN_LOG = 4,
  parameter bit INVERSE = 1'b0,
  parameter bit ROTATE = 1'b0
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

  localparam int SPAN = 1 << SPAN_LOG;
  localparam int W = FFT_WIDTH;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
      saturate = value[W-1:0];
    end else begin
      saturate = value[W+1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    end
  endfunction

  // Position of the input word
  logic [4:0] count;
  logic [4:0] position;
  logic       compute;
  logic       rotate;

  assign position = in_token ? 5'd0 : count;
  assign compute = position[SPAN_LOG];

  always_ff @(posedge gated_clk) begin
    count <= position + 5'd1;
  end

  // The rotation select is taken from the counter alone, which keeps the token off
  // the adder path. The word with the token fills the delay line, so it never meets
  // the rotation.
  if (ROTATE) begin : g_rotate
    assign rotate = count[SPAN_LOG + 1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // Token delay
  logic [SPAN:0] token_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[SPAN-1:0], in_token};
    end
  end

  assign out_token = token_delay[SPAN];

  // Delay line
  logic signed [W-1:0] delay_re [SPAN];
  logic signed [W-1:0] delay_im [SPAN];
  logic signed [W-1:0] upper_re;
  logic signed [W-1:0] upper_im;
  logic signed [W-1:0] lower_re;
  logic signed [W-1:0] lower_im;
  logic signed [W-1:0] a_re;
  logic signed [W-1:0] a_im;

  assign a_re = delay_re[SPAN-1];
  assign a_im = delay_im[SPAN-1];

  always_ff @(posedge gated_clk) begin
    delay_re[0] <= compute ? lower_re : in_re;
    delay_im[0] <= compute ? lower_im : in_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
    out_re <= compute ? upper_re : a_re;
    out_im <= compute ? upper_im : a_im;
  end

  // Butterfly
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic signed [W+1:0] difference_re;
  logic signed [W+1:0] difference_im;

  if (!INVERSE) begin : g_forward
    // The -i rotation of b swaps its parts and moves the sign of its real part
    // into the imaginary adders, so no negation is needed ahead of the butterfly.
    logic signed [W-1:0] operand_re;
    logic signed [W-1:0] operand_im;
    logic signed [W+1:0] half_sum_re;
    logic signed [W+1:0] half_sum_im;
    logic signed [W+1:0] half_difference_re;
    logic signed [W+1:0] half_difference_im;

    assign operand_re = rotate ? in_im : in_re;
    assign operand_im = rotate ? in_re : in_im;
    assign sum_re = a_re + operand_re + 1;
    assign sum_im = a_im + operand_im + 1;
    assign difference_re = a_re - operand_re + 1;
    assign difference_im = a_im - operand_im + 1;
    assign half_sum_re = sum_re >>> 1;
    assign half_sum_im = sum_im >>> 1;
    assign half_difference_re = difference_re >>> 1;
    assign half_difference_im = difference_im >>> 1;

    // A half sum always fits in W bits, a half difference overflows only for
    // a = max and b = min.
    assign upper_re = half_sum_re[W-1:0];
    assign lower_re = saturate(half_difference_re);

    if (ROTATE) begin : g_swap
      assign upper_im = rotate ? saturate(half_difference_im) : half_sum_im[W-1:0];
      assign lower_im = rotate ? half_sum_im[W-1:0] : saturate(half_difference_im);
    end else begin : g_plain
      assign upper_im = half_sum_im[W-1:0];
      assign lower_im = saturate(half_difference_im);
    end
  end else begin : g_inverse
    assign sum_re = a_re + in_re;
    assign sum_im = a_im + in_im;
    assign difference_re = a_re - in_re;
    assign difference_im = a_im - in_im;
    assign upper_re = saturate(sum_re);
    assign upper_im = saturate(sum_im);

    if (ROTATE) begin : g_saturate
      logic signed [W+1:0] swapped_im;

      assign swapped_im = in_im - a_im;
      assign lower_re = rotate ? saturate(swapped_im) : saturate(difference_re);
      assign lower_im = rotate ? saturate(difference_re) : saturate(difference_im);
    end else begin : g_plain
      assign lower_re = saturate(difference_re);
      assign lower_im = saturate(difference_im);
    end
  end

endmodule
