// Streaming 32-point FFT, radix-2^2 single-path delay feedback.
// Every block of 32 words passes five butterfly stages with delay lines of 16 to 1
// words (1 to 16 for the inverse), with a twiddle multiply after each stage pair.
// The forward unit takes natural order and gives bit-reversed order, the inverse the
// reverse, so no reorder buffer is needed. Each stage counts its own input position
// from the tile token, so a new tile can start while the last one drains.
module dpac_fft32 #(
  parameter bit INVERSE = 1'b0,
  parameter int FFT_WIDTH = 14
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        in_token,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  input  logic [1:0]                  in_color,
  input  logic [15:0]                 in_scale,
  input  logic [7:0]                  in_offset,
  output logic                        out_token,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im,
  output logic [1:0]                  out_color,
  output logic [15:0]                 out_scale,
  output logic [7:0]                  out_offset
);

  localparam int W = FFT_WIDTH;
  localparam int LATENCY = 43;
  localparam int TILE = 1024;
  // A unit ahead on the same reset may still pass a token in its first cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!in_token || !$past(reset));
    end
  end

  // Clock gate, open from the input token to the last output word
  logic [10:0] busy;
  logic        enable;
  logic        gated_clk;

  assign enable = reset | in_token | (busy != 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else if (in_token) begin
      busy <= 11'(TILE + LATENCY - 2);
    end else if (busy != 11'd0) begin
      busy <= busy - 11'd1;
    end
  end

  dpac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Configuration of the tile
  always_ff @(posedge gated_clk) begin
    if (in_token) begin
      out_color <= in_color;
      out_scale <= in_scale;
      out_offset <= in_offset;
    end
  end

  // Input register
  logic                token_0;
  logic signed [W-1:0] re_0;
  logic signed [W-1:0] im_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_0 <= 1'b0;
    end else begin
      token_0 <= in_token;
    end
  end

  always_ff @(posedge gated_clk) begin
    re_0 <= in_re;
    im_0 <= in_im;
  end

  // Stage chain
  logic [7:1]          token;
  logic signed [W-1:0] re [7:1];
  logic signed [W-1:0] im [7:1];

  if (!INVERSE) begin : g_forward
    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(4), .INVERSE(1'b0), .ROTATE(1'b0)) u_span_16 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token_0),
      .in_re     (re_0),
      .in_im     (im_0),
      .out_token (token[1]),
      .out_re    (re[1]),
      .out_im    (im[1])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(3), .INVERSE(1'b0), .ROTATE(1'b1)) u_span_8 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[1]),
      .in_re     (re[1]),
      .in_im     (im[1]),
      .out_token (token[2]),
      .out_re    (re[2]),
      .out_im    (im[2])
    );

    dpac_twiddle_fine #(.FFT_WIDTH(W), .INVERSE(1'b0)) u_twiddle_fine (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[2]),
      .in_re     (re[2]),
      .in_im     (im[2]),
      .out_token (token[3]),
      .out_re    (re[3]),
      .out_im    (im[3])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(2), .INVERSE(1'b0), .ROTATE(1'b0)) u_span_4 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[3]),
      .in_re     (re[3]),
      .in_im     (im[3]),
      .out_token (token[4]),
      .out_re    (re[4]),
      .out_im    (im[4])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(1), .INVERSE(1'b0), .ROTATE(1'b1)) u_span_2 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[4]),
      .in_re     (re[4]),
      .in_im     (im[4]),
      .out_token (token[5]),
      .out_re    (re[5]),
      .out_im    (im[5])
    );

    dpac_twiddle_coarse #(.FFT_WIDTH(W), .INVERSE(1'b0)) u_twiddle_coarse (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[5]),
      .in_re     (re[5]),
      .in_im     (im[5]),
      .out_token (token[6]),
      .out_re    (re[6]),
      .out_im    (im[6])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(0), .INVERSE(1'b0), .ROTATE(1'b0)) u_span_1 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[6]),
      .in_re     (re[6]),
      .in_im     (im[6]),
      .out_token (token[7]),
      .out_re    (re[7]),
      .out_im    (im[7])
    );
  end else begin : g_inverse
    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(0), .INVERSE(1'b1), .ROTATE(1'b0)) u_span_1 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token_0),
      .in_re     (re_0),
      .in_im     (im_0),
      .out_token (token[1]),
      .out_re    (re[1]),
      .out_im    (im[1])
    );

    dpac_twiddle_coarse #(.FFT_WIDTH(W), .INVERSE(1'b1)) u_twiddle_coarse (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[1]),
      .in_re     (re[1]),
      .in_im     (im[1]),
      .out_token (token[2]),
      .out_re    (re[2]),
      .out_im    (im[2])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(1), .INVERSE(1'b1), .ROTATE(1'b1)) u_span_2 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[2]),
      .in_re     (re[2]),
      .in_im     (im[2]),
      .out_token (token[3]),
      .out_re    (re[3]),
      .out_im    (im[3])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(2), .INVERSE(1'b1), .ROTATE(1'b0)) u_span_4 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[3]),
      .in_re     (re[3]),
      .in_im     (im[3]),
      .out_token (token[4]),
      .out_re    (re[4]),
      .out_im    (im[4])
    );

    dpac_twiddle_fine #(.FFT_WIDTH(W), .INVERSE(1'b1)) u_twiddle_fine (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[4]),
      .in_re     (re[4]),
      .in_im     (im[4]),
      .out_token (token[5]),
      .out_re    (re[5]),
      .out_im    (im[5])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(3), .INVERSE(1'b1), .ROTATE(1'b1)) u_span_8 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[5]),
      .in_re     (re[5]),
      .in_im     (im[5]),
      .out_token (token[6]),
      .out_re    (re[6]),
      .out_im    (im[6])
    );

    dpac_fft_butterfly #(.FFT_WIDTH(W), .SPAN_LOG(4), .INVERSE(1'b1), .ROTATE(1'b0)) u_span_16 (
      .clk       (clk),
      .gated_clk (gated_clk),
      .reset     (reset),
      .in_token  (token[6]),
      .in_re     (re[6]),
      .in_im     (im[6]),
      .out_token (token[7]),
      .out_re    (re[7]),
      .out_im    (im[7])
    );
  end

  assign out_token = token[7];
  assign out_re = re[7];
  assign out_im = im[7];

endmodule
