// In-place transpose of one tile in four 1R1W memories.
//
// We write each tile into the locations that the previous tile's read has just
// freed, so tiles alternate between two phases. Phase 0 writes location (a, b) and
// reads (b, a), and phase 1 does the reverse. The read of every stream position is
// issued 962 cycles after its write, while the tile is still being written, and a
// memory word holds the diagonal neighbours (u, v) and (u xor 1, v xor 1) so that
// no word is ever read and written in the same cycle.
module dpac_transpose #(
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

  // Write position 962 starts the read of position 0 in the same cycle.
  localparam logic [9:0] READ_START = 10'd962;
  // A unit ahead on the same reset may still pass a token in its first cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!in_token || !$past(reset));
    end
  end

  // Write sequence
  logic       write_active;
  logic [9:0] write_count;
  logic       write_phase;
  logic       write_now;
  logic [9:0] write_position;
  logic       write_phase_now;

  assign write_now = in_token || write_active;
  assign write_position = in_token ? 10'd0 : write_count;
  assign write_phase_now = in_token ? !write_phase : write_phase;

  // The phase register starts at 1, so the first tile after reset writes in phase 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_count <= '0;
      write_phase <= 1'b1;
    end else if (in_token) begin
      write_active <= 1'b1;
      write_count <= 10'd1;
      write_phase <= !write_phase;
    end else if (write_active) begin
      write_active <= write_count != 10'd1023;
      write_count <= write_count + 10'd1;
    end
  end

  // Read sequence
  logic       read_start;
  logic       read_active;
  logic [9:0] read_count;
  logic       read_phase;
  logic       read_now;
  logic [9:0] read_position;
  logic       read_phase_now;

  assign read_start = write_active && write_count == READ_START;
  assign read_now = read_start || read_active;
  assign read_position = read_start ? 10'd0 : read_count;
  assign read_phase_now = read_start ? write_phase : read_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_phase <= 1'b0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_count <= 10'd1;
      read_phase <= write_phase;
    end else if (read_active) begin
      read_active <= read_count != 10'd1023;
      read_count <= read_count + 10'd1;
    end
  end

  // Locations
  // Position 32 a + b is written to (a, b) in phase 0 and (b, a) in phase 1, and read
  // from the other one. Location (u, v) is in word (u >> 1, v >> 1, u[0] xor v[0]),
  // half u[0], and u[4:3] selects the memory.
  logic [4:0] write_u;
  logic [4:0] write_v;
  logic [4:0] read_u;
  logic [4:0] read_v;

  assign write_u = write_phase_now ? write_position[4:0] : write_position[9:5];
  assign write_v = write_phase_now ? write_position[9:5] : write_position[4:0];
  assign read_u = read_phase_now ? read_position[9:5] : read_position[4:0];
  assign read_v = read_phase_now ? read_position[4:0] : read_position[9:5];

  // Memory port control
  logic [3:0] write_enable;
  logic [3:0] read_enable;
  logic [1:0] read_bank;
  logic       read_half;
  logic [1:0] select_bank;
  logic       select_half;
  logic       read_first;
  logic       select_first;
  logic       read_busy;
  logic       select_busy;
  logic       output_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
      read_enable <= '0;
      read_first <= 1'b0;
      select_first <= 1'b0;
      output_token <= 1'b0;
      read_busy <= 1'b0;
      select_busy <= 1'b0;
    end else begin
      write_enable <= write_now ? 4'b0001 << write_u[4:3] : 4'b0000;
      read_enable <= read_now ? 4'b0001 << read_u[4:3] : 4'b0000;
      read_first <= read_start;
      select_first <= read_first;
      output_token <= select_first;
      read_busy <= read_now;
      select_busy <= read_busy;
    end
  end

  assign out_token = output_token && !reset;

  // Datapath clock gate
  logic enable;
  logic gated_clk;

  assign enable = reset || write_now || read_now || read_busy || select_busy;

  dpac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Write port
  logic [6:0]  write_address;
  logic        write_half;
  logic [31:0] write_word;

  always_ff @(posedge gated_clk) begin
    write_address <= {write_u[2:1], write_v[4:1], write_u[0] ^ write_v[0]};
    write_half <= write_u[0];
    write_word <= 32'({in_im, in_re});
  end

  logic [63:0] write_mask;

  assign write_mask = write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // Read port
  logic [6:0] read_address;

  always_ff @(posedge gated_clk) begin
    read_address <= {read_u[2:1], read_v[4:1], read_u[0] ^ read_v[0]};
    read_bank <= read_u[4:3];
    read_half <= read_u[0];
    select_bank <= read_bank;
    select_half <= read_half;
  end

  // Memories
  logic [63:0] write_data;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic [63:0] read_data_2;
  logic [63:0] read_data_3;

  assign write_data = {write_word, write_word};

  dpac_sram_1r1w_128x64 u_bank_0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data_0)
  );

  dpac_sram_1r1w_128x64 u_bank_1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data_1)
  );

  dpac_sram_1r1w_128x64 u_bank_2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data_2)
  );

  dpac_sram_1r1w_128x64 u_bank_3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data_3)
  );

  // Output
  logic [63:0] bank_word;
  logic [31:0] half_word;

  always_comb begin
    case (select_bank)
      2'd0: bank_word = read_data_0;
      2'd1: bank_word = read_data_1;
      2'd2: bank_word = read_data_2;
      default: bank_word = read_data_3;
    endcase
  end
  assign half_word = select_half ? bank_word[63:32] : bank_word[31:0];

  always_ff @(posedge gated_clk) begin
    out_re <= half_word[FFT_WIDTH-1:0];
    out_im <= half_word[2*FFT_WIDTH-1:FFT_WIDTH];
  end

  // Configuration of the tile, held until its output token
  always_ff @(posedge gated_clk) begin
    if (in_token) begin
      out_color <= in_color;
      out_scale <= in_scale;
      out_offset <= in_offset;
    end
  end

endmodule
