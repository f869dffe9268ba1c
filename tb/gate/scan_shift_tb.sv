// Scan shift through every chain of the stitched netlist
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int HALF_PERIOD = 2500;
  localparam int MARGIN = 64;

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

  int length [CHAINS];
  bit seen [CHAINS];
  int longest;
  int registers;

  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  // Chain lengths
  task automatic read_lengths(input string path);
    int file;
    int index;
    int value;
    int count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: FAIL cannot read %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fscanf(file, "%d %d\n", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || seen[index] || value < 1) begin
        $display("scan shift: FAIL bad line %0d %0d in %s", index, value, path);
        $fatal(1);
      end
      seen[index] = 1'b1;
      length[index] = value;
      count++;
    end
    if (!$feof(file) || count != CHAINS) begin
      $display("scan shift: FAIL %s lists %0d chains, expected %0d", path, count, CHAINS);
      $fatal(1);
    end
    $fclose(file);

    longest = 0;
    registers = 0;
    for (int k = 0; k < CHAINS; k++) begin
      registers += length[k];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  endtask

  // Pattern
  // A xorshift word gives each chain its own pseudo-random stream, longer
  // than the longest chain. The flush that follows is 0011 on every chain.
  logic [31:0] random;
  int          random_cycles;
  int          total_cycles;

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    if (cycle < random_cycles) begin
      random ^= random << 13;
      random ^= random >> 17;
      random ^= random << 5;
      return random[CHAINS-1:0];
    end
    return {CHAINS{cycle / 2 % 2 == 1}};
  endfunction

  // Register order
  // Checked once, at the end of the random part. The register at position p
  // then holds the bit applied p cycles before, inverted at each of p hops.
  int order_cycle;
  int order_errors [CHAINS];
  string order_first [CHAINS];

  task automatic check_register(input int chain, input int position, input logic value, input string name);
    logic expected;

    expected = applied[order_cycle - position][chain] ^ (position % 2 == 1);
    if (value !== expected) begin
      if (order_errors[chain] == 0) begin
        order_first[chain] = $sformatf("%s at position %0d is %b, expected %b", name, position, value, expected);
      end
      order_errors[chain]++;
    end
  endtask

  task automatic check_order;
    `include "chain_order.svh"
  endtask

  // Diagnosis of a failing chain
  // Search every scan input, delay and polarity for the one that scan_out
  // follows. The random part makes a chance match over the window unlikely.
  function automatic string measure(input int chain);
    string found;
    bit    match;

    found = $sformatf("scan_out[%0d] follows no scan input", chain);
    for (int delay = total_cycles - MARGIN - 1; delay > 0; delay--) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          match = 1'b1;
          for (int cycle = delay; cycle < total_cycles && match; cycle++) begin
            match = observed[cycle][chain] === (applied[cycle - delay][source] ^ (invert == 1));
          end
          if (match && invert == 1) begin
            found = $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d registers, inverted", chain, source, delay);
          end else if (match) begin
            found = $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d registers", chain, source, delay);
          end
        end
      end
    end
    return found;
  endfunction

  string lengths_file;
  int    failed;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: FAIL no +lengths file");
      $fatal(1);
    end
    read_lengths(lengths_file);

    random = 32'h2545_f491;
    random_cycles = longest + MARGIN;
    total_cycles = random_cycles + longest + MARGIN;
    order_cycle = random_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL chains of %0d registers exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // Shift mode, functional inputs idle
    // The functional reset is held inactive, so that only the test enable
    // opens the clock gates. With rst_n low they would open anyway.
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    in_valid = 1'b0;
    in_tile_start = 1'b0;
    in_packet = 1'b0;
    in_data = '0;

    // Inputs change with the falling edge, outputs are sampled just before the rising one
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in = pattern(cycle);
      applied[cycle] = scan_in;
      #HALF_PERIOD;
      observed[cycle] = scan_out;
      if (cycle == order_cycle) begin
        check_order();
      end
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
    end

    // Every bit that left the chain against the bit that entered it
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int compared;
      int wrong;
      int unknown;
      int first;

      compared = 0;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length[k]; cycle < total_cycles; cycle++) begin
        logic expected;
        logic value;

        expected = applied[cycle - length[k]][k] ^ (length[k] % 2 == 1);
        value = observed[cycle][k];
        compared++;
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== expected) begin
          wrong++;
        end
        if (value !== expected && first < 0) begin
          first = cycle;
        end
      end

      if (wrong == 0 && unknown == 0 && order_errors[k] == 0) begin
        $display("chain %0d: PASS %0d registers, %0d bits compared", k, length[k], compared);
      end else begin
        failed++;
        $display("chain %0d: FAIL %0d registers, %0d of %0d bits wrong and %0d unknown, first in cycle %0d",
                 k, length[k], wrong, compared, unknown, first);
        $display("chain %0d: %s", k, measure(k));
        if (order_errors[k] != 0) begin
          $display("chain %0d: %0d registers out of order, first %s", k, order_errors[k], order_first[k]);
        end
      end
    end

    if (failed != 0) begin
      $display("scan shift: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS %0d chains, %0d registers, %0d cycles", CHAINS, registers, total_cycles);
    $finish;
  end

endmodule
