// Four-state reset of the netlist from unknown register contents
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int HALF_PERIOD_LOW = 454;
  localparam int HALF_PERIOD_HIGH = 455;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        in_valid;
  logic        in_tile_start;
  logic        in_packet;
  logic [23:0] in_data;
  wire         out_valid;
  wire         out_line_start;
  wire         out_line_end;
  wire  [7:0]  out_phase;

  dpac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_tile_start  (in_tile_start),
    .in_packet      (in_packet),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_line_end   (out_line_end),
    .out_phase      (out_phase)
  );

  // Run settings
  // rst_n is low from cycle 0. The interface specification allows a reset of
  // one cycle, and has the stream markers low from the fourth cycle after the
  // first cycle with rst_n low.
  int reset_cycles = 1;
  int check_from = 4;
  int cycles = 400;

  // Per output, the number of bad cycles, the first of them, and the cycle
  // from which the output stayed as required
  localparam int OUTPUTS = 19;
  string names [OUTPUTS];
  int    bad [OUTPUTS];
  int    first_bad [OUTPUTS];
  int    settled [OUTPUTS];

  // Stream markers must be known and low, scan outputs known
  task automatic sample(input int cycle);
    logic [OUTPUTS-1:0] values;
    bit good;

    values[0] = out_valid;
    values[1] = out_line_start;
    values[2] = out_line_end;
    for (int k = 0; k < 16; k++) begin
      values[3 + k] = scan_out[k];
    end

    for (int n = 0; n < OUTPUTS; n++) begin
      good = n < 3 ? values[n] === 1'b0 : !$isunknown(values[n]);
      if (!good) begin
        settled[n] = cycle + 1;
        if (cycle >= check_from) begin
          if (bad[n] == 0) begin
            first_bad[n] = cycle;
          end
          bad[n]++;
        end
      end
    end
  endtask

  int failed;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("cycles=%d", cycles));

    names[0] = "out_valid";
    names[1] = "out_line_start";
    names[2] = "out_line_end";
    for (int k = 0; k < 16; k++) begin
      names[3 + k] = $sformatf("scan_out[%0d]", k);
    end
    for (int n = 0; n < OUTPUTS; n++) begin
      bad[n] = 0;
      settled[n] = 0;
    end

    // Functional mode, inputs idle
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_tile_start = 1'b0;
    in_packet = 1'b0;
    in_data = '0;

    // Inputs change with the falling edge, outputs are sampled just before the
    // rising one, so the value sampled last in cycle c is the output of cycle c
    for (int cycle = 0; cycle < cycles; cycle++) begin
      rst_n = cycle >= reset_cycles;
      #HALF_PERIOD_LOW;
      sample(cycle);
      clk = 1'b1;
      #HALF_PERIOD_HIGH;
      clk = 1'b0;
    end

    failed = 0;
    for (int n = 0; n < OUTPUTS; n++) begin
      if (bad[n] == 0 && n < 3) begin
        $display("%s: PASS low from cycle %0d", names[n], settled[n]);
      end else if (bad[n] == 0) begin
        $display("%s: PASS known from cycle %0d", names[n], settled[n]);
      end else begin
        failed++;
        $display("%s: FAIL %0d bad cycles from cycle %0d, first in cycle %0d", names[n], bad[n], check_from,
                 first_bad[n]);
      end
    end

    if (failed != 0) begin
      $display("reset x: FAIL %0d of %0d outputs, rst_n low for %0d cycles", failed, OUTPUTS, reset_cycles);
      $fatal(1);
    end
    $display("reset x: PASS %0d outputs from cycle %0d of %0d, rst_n low for %0d cycles", OUTPUTS, check_from,
             cycles, reset_cycles);
    $finish;
  end

endmodule
