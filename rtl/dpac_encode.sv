// Double-phase encoder of one sample a cycle.
// A vectoring CORDIC turns each sample into magnitude and phase, the magnitude is
// scaled and clipped to an amplitude of at most one, and its arccosine is added to
// or subtracted from the phase on the two checkerboard sites. The sum is rounded to
// 8 bits and delayed to the unit's fixed latency of 36 cycles.
module dpac_encode #(
  parameter int FFT_WIDTH = 14
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        in_token,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  // Color is not needed here, the port keeps the stream between units uniform
  input  logic [1:0]                  in_color,
  input  logic [15:0]                 in_scale,
  input  logic [7:0]                  in_offset,
  output logic                        out_token,
  output logic [7:0]                  out_phase
);

  localparam int W = FFT_WIDTH;
  localparam int CW = W + 3;
  localparam int PW = W + 18;
  localparam int LATENCY = 36;
  localparam int TILE = 1024;

  // Stages 21 to 36 only delay the 8-bit phase
  localparam int DATA_STAGES = 20;

  // t(i) = floor(atan(2^-i) / (2 pi) * 2^16 + 0.5), in 2^-16 turn
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: atan_step = 16'd8192;
      1: atan_step = 16'd4836;
      2: atan_step = 16'd2555;
      3: atan_step = 16'd1297;
      4: atan_step = 16'd651;
      5: atan_step = 16'd326;
      6: atan_step = 16'd163;
      7: atan_step = 16'd81;
      8: atan_step = 16'd41;
      9: atan_step = 16'd20;
      10: atan_step = 16'd10;
      default: atan_step = 16'd5;
    endcase
  endfunction
  // A unit ahead on the same reset may still pass a token in its first cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!in_token || !$past(reset));
    end
  end

  // Token delay, bit i marks word 0 in stage register i
  logic [LATENCY:1] token_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[LATENCY-1:1], in_token};
    end
  end

  assign out_token = token_delay[LATENCY];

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

  // Configuration. Scale and offset are copied again when word 0 reaches stage 14,
  // because the next tile's token can arrive while this tile is still in the CORDIC.
  logic [15:0] scale_input;
  logic [7:0]  offset_input;
  logic [15:0] scale;
  logic [7:0]  offset;

  always_ff @(posedge gated_clk) begin
    if (in_token) begin
      scale_input <= in_scale;
      offset_input <= in_offset;
    end
    if (token_delay[13]) begin
      scale <= scale_input;
      offset <= offset_input;
    end
  end

  // Stage 1: input register
  logic signed [W-1:0] re_1;
  logic signed [W-1:0] im_1;

  always_ff @(posedge gated_clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
  end

  // Stage 2: left half plane turned by half a turn
  logic signed [CW-1:0] x [2:14];
  logic signed [CW-1:0] y [2:14];
  logic [15:0]          phase [2:14];
  logic signed [CW-1:0] re_wide;
  logic signed [CW-1:0] im_wide;

  assign re_wide = re_1;
  assign im_wide = im_1;

  always_ff @(posedge gated_clk) begin
    if (re_1 < 0) begin
      x[2] <= -re_wide;
      y[2] <= -im_wide;
      phase[2] <= 16'h8000;
    end else begin
      x[2] <= re_wide;
      y[2] <= im_wide;
      phase[2] <= 16'h0000;
    end
  end

  // Stages 3 to 14: twelve CORDIC iterations, each turning (x, y) towards the
  // positive x axis by t(i) and adding the turn to the phase
  for (genvar i = 0; i < 12; i++) begin : g_cordic
    logic signed [CW-1:0] x_shifted;
    logic signed [CW-1:0] y_shifted;

    assign x_shifted = x[i + 2] >>> i;
    assign y_shifted = y[i + 2] >>> i;

    always_ff @(posedge gated_clk) begin
      if (!y[i + 2][CW-1]) begin
        x[i + 3] <= x[i + 2] + y_shifted;
        y[i + 3] <= y[i + 2] - x_shifted;
        phase[i + 3] <= phase[i + 2] + atan_step(i);
      end else begin
        x[i + 3] <= x[i + 2] - y_shifted;
        y[i + 3] <= y[i + 2] + x_shifted;
        phase[i + 3] <= phase[i + 2] - atan_step(i);
      end
    end
  end

  // Stage 15: magnitude times scale down to two rows, phase plus offset and the
  // rounding half of the 8-bit output. The scale rows go through six levels of
  // full adders: 16, 11, 8, 6, 4, 3, 2.
  localparam int ROWS = 16;
  localparam int LEVELS = 6;

  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining / 3 * 2 + remaining % 3;
    end
    rows_after = remaining;
  endfunction

  logic [W+1:0]                     magnitude;
  logic [LEVELS:0][ROWS-1:0][PW-1:0] partial;
  logic [PW-1:0]                    scale_sum;
  logic [PW-1:0]                    scale_carry;
  logic [PW-1:0]                    scale_sum_15;
  logic [PW-1:0]                    scale_carry_15;
  logic [15:0]                      phase_15;

  assign magnitude = x[14][W+1:0];

  for (genvar j = 0; j < 16; j++) begin : g_scale_row
    assign partial[0][j] = scale[j] ? PW'(magnitude) << j : '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [PW-1:0] a;
      logic [PW-1:0] b;
      logic [PW-1:0] c;
      logic [PW-1:0] majority;

      assign a = partial[level][3 * group];
      assign b = partial[level][3 * group + 1];
      assign c = partial[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign partial[level + 1][2 * group] = a ^ b ^ c;
      assign partial[level + 1][2 * group + 1] = {majority[PW-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign partial[level + 1][row - GROUPS] = partial[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign partial[level + 1][row] = '0;
    end
  end

  assign scale_sum = partial[LEVELS][0];
  assign scale_carry = partial[LEVELS][1];

  always_ff @(posedge gated_clk) begin
    scale_sum_15 <= scale_sum;
    scale_carry_15 <= scale_carry;
    phase_15 <= phase[14] + {offset, 8'h80};
  end

  // Stage 16: amplitude, 12 fraction bits, clipped at one
  logic [PW-1:0] scaled;
  logic [12:0]   amplitude_16;
  logic [15:0]   phase_16;

  assign scaled = scale_sum_15 + scale_carry_15;

  always_ff @(posedge gated_clk) begin
    amplitude_16 <= (scaled[PW-1:24] != '0) ? 13'd4096 : scaled[24:12];
    phase_16 <= phase_15;
  end

  // Stages 17 to 19: arccosine
  logic [15:0] angle_19;
  logic [15:0] phase_17;
  logic [15:0] phase_18;
  logic [15:0] phase_19;

  dpac_acos u_acos (
    .clk       (gated_clk),
    .amplitude (amplitude_16),
    .angle     (angle_19)
  );

  always_ff @(posedge gated_clk) begin
    phase_17 <= phase_16;
    phase_18 <= phase_17;
    phase_19 <= phase_18;
  end

  // Checkerboard site of the word in stage 19, odd where r + c is odd
  logic [5:0] count;
  logic [5:0] position;
  logic       odd_site;

  assign position = token_delay[19] ? 6'd0 : count;
  assign odd_site = position[5] ^ position[0];

  always_ff @(posedge gated_clk) begin
    count <= position + 6'd1;
  end

  // Stage 20: double phase, rounded to 8 bits
  logic [15:0] phase_sum;
  logic [7:0]  pad [DATA_STAGES:LATENCY];

  assign phase_sum = odd_site ? phase_19 - angle_19 : phase_19 + angle_19;

  always_ff @(posedge gated_clk) begin
    pad[DATA_STAGES] <= phase_sum[15:8];
  end

  // Stages 21 to 36: delay to the unit latency
  always_ff @(posedge gated_clk) begin
    for (int i = DATA_STAGES + 1; i <= LATENCY; i++) begin
      pad[i] <= pad[i-1];
    end
  end

  assign out_phase = pad[LATENCY];

endmodule
