// Output formatter: keeps the 24 x 24 interior of each tile and drives the output pins.
module dpac_egress (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       in_token,
  input  logic [7:0] in_phase,

  output logic       out_valid,
  output logic       out_line_start,
  output logic       out_line_end,
  output logic [7:0] out_phase
);

  localparam logic [4:0] FIRST_KEPT = 5'd4;
  localparam logic [4:0] LAST_KEPT = 5'd27;
  // A unit ahead on the same reset may still pass a token in its first cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!in_token || !$past(reset));
    end
  end

  // Stream position
  logic       active;
  logic [9:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count <= '0;
    end else if (in_token) begin
      active <= 1'b1;
      count <= 10'd1;
    end else if (active) begin
      active <= count != 10'd1023;
      count <= count + 10'd1;
    end
  end

  // Interior
  // Position 0 is never kept, so the token itself needs no decoding.
  logic [4:0] row;
  logic [4:0] column;
  logic       keep;

  assign row = count[9:5];
  assign column = count[4:0];
  assign keep = active && row >= FIRST_KEPT && row <= LAST_KEPT && column >= FIRST_KEPT && column <= LAST_KEPT;

  logic keep_1;
  logic line_start_1;
  logic line_end_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      keep_1 <= 1'b0;
      line_start_1 <= 1'b0;
      line_end_1 <= 1'b0;
      out_valid <= 1'b0;
      out_line_start <= 1'b0;
      out_line_end <= 1'b0;
    end else begin
      keep_1 <= keep;
      line_start_1 <= keep && column == FIRST_KEPT;
      line_end_1 <= keep && column == LAST_KEPT;
      out_valid <= keep_1;
      out_line_start <= line_start_1;
      out_line_end <= line_end_1;
    end
  end

  // Phase clock gate
  logic enable;
  logic gated_clk;

  assign enable = reset || keep || keep_1 || out_valid;

  dpac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Phases
  logic [7:0] phase_1;

  always_ff @(posedge gated_clk) begin
    phase_1 <= in_phase;
  end

  // The gate stays open for one cycle after the last phase, so the pins return to 0.
  always_ff @(posedge gated_clk) begin
    if (reset || !keep_1) begin
      out_phase <= '0;
    end else begin
      out_phase <= phase_1;
    end
  end

endmodule
