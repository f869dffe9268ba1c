// Arccosine of a 12-bit fraction by table and linear interpolation, three cycles
module dpac_acos (
  input  logic        clk,
  input  logic [12:0] amplitude,
  output logic [15:0] angle
);

  // Stage 1: table lookup. Amplitudes from 3840 up use the finer table, whose
  // offset e = A - 3840 is just the low byte of A. Its 2-bit fraction is scaled
  // by 16 so that both tables interpolate in 64ths.
  logic        fine;
  logic [6:0]  index;
  logic [5:0]  fraction;
  logic [14:0] base;
  logic [8:0]  step;

  assign fine = amplitude[11:8] == 4'hf;
  assign index = fine ? {1'b1, amplitude[7:2]} : {1'b0, amplitude[11:6]};
  assign fraction = fine ? {amplitude[1:0], 4'd0} : amplitude[5:0];

  dpac_acos_table u_table (
    .index (index),
    .base  (base),
    .step  (step)
  );

  logic [14:0] base_held;
  logic [8:0]  step_held;
  logic [5:0]  fraction_held;
  logic        one_held;

  always_ff @(posedge clk) begin
    base_held <= base;
    step_held <= step;
    fraction_held <= fraction;
    one_held <= amplitude[12];
  end

  // Stage 2: fall times fraction. T(j) + (((T(j+1) - T(j)) f + 32) >> 6) equals
  // T(j) - ((step f + 31) >> 6) for the positive step T(j) - T(j+1).
  localparam int ROWS = 7;
  localparam int LEVELS = 4;
  localparam int WIDTH = 15;

  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining / 3 * 2 + remaining % 3;
    end
    rows_after = remaining;
  endfunction

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0]                     product_sum;
  logic [WIDTH-1:0]                     product_carry;

  for (genvar i = 0; i < 6; i++) begin : g_row
    assign partial[0][i] = fraction_held[i] ? WIDTH'(step_held) << i : '0;
  end

  assign partial[0][6] = WIDTH'(31);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = partial[level][3 * group];
      assign b = partial[level][3 * group + 1];
      assign c = partial[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign partial[level + 1][2 * group] = a ^ b ^ c;
      assign partial[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign partial[level + 1][row - GROUPS] = partial[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign partial[level + 1][row] = '0;
    end
  end

  assign product_sum = partial[LEVELS][0];
  assign product_carry = partial[LEVELS][1];

  logic [14:0] base_next;
  logic [14:0] product;
  logic        one_next;

  always_ff @(posedge clk) begin
    base_next <= base_held;
    product <= product_sum + product_carry;
    one_next <= one_held;
  end

  // Stage 3: subtract, and zero at an amplitude of one
  always_ff @(posedge clk) begin
    angle <= one_next ? 16'd0 : 16'(base_next) - 16'(product[14:6]);
  end

endmodule
