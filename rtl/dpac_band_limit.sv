// Band-limit multiply by the mask coefficient of the tile's color.
//
// Each color's 1,024 coefficients sit in its own single-port memory, eight to a word.
// We read word w in the cycle in which stream position 8 w is at the input, and the
// eight samples that follow pick their byte from that word. A tile whose color had
// no complete mask at its token uses unity (128) instead and reads nothing. Mask
// words from the ingress are written in the cycles between reads, and a write that
// meets a read of the same memory waits one cycle in its request register.
module dpac_band_limit #(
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
  output logic [7:0]                  out_offset,

  input  logic                        mask_write,
  input  logic [1:0]                  mask_color,
  input  logic [6:0]                  mask_address,
  input  logic [63:0]                 mask_data,
  input  logic [2:0]                  mask_loaded
);

  localparam logic [7:0] UNITY = 8'd128;
  localparam int PRODUCT_WIDTH = FFT_WIDTH + 9;
  // A unit ahead on the same reset may still pass a token in its first cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!in_token || !$past(reset));
    end
  end

  // Stream position
  logic       active;
  logic [9:0] count;
  logic       data_now;
  logic [2:0] lane;

  assign data_now = in_token || active;
  assign lane = in_token ? 3'd0 : count[2:0];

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

  // Mask selection, sampled at the token
  logic [1:0] tile_color;
  logic       use_mask;
  logic [1:0] read_color;
  logic       use_mask_now;

  assign read_color = in_token ? in_color : tile_color;
  assign use_mask_now = in_token ? mask_loaded[in_color] : use_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_color <= 2'd0;
      use_mask <= 1'b0;
    end else if (in_token) begin
      tile_color <= in_color;
      use_mask <= mask_loaded[in_color];
    end
  end

  // Mask reads
  logic       read_go;
  logic [6:0] read_word;

  assign read_go = data_now && lane == 3'd0 && use_mask_now;
  assign read_word = in_token ? 7'd0 : count[9:3];

  // Mask write requests
  logic        pending_valid;
  logic [1:0]  pending_color;
  logic [6:0]  pending_address;
  logic [63:0] pending_data;
  logic        blocked;
  logic        write_go;

  assign blocked = pending_valid && read_go && read_color == pending_color;
  assign write_go = pending_valid && !blocked;

  // Mask words come at least four cycles apart and wait at most one, so a new request
  // never meets a blocked one.
  always_ff @(posedge clk) begin
    if (mask_write) begin
      assert (!blocked);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (mask_write) begin
      pending_valid <= 1'b1;
    end else if (write_go) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_write) begin
      pending_color <= mask_color;
      pending_address <= mask_address;
      pending_data <= mask_data;
    end
  end

  // Mask memories
  logic [2:0]  read_select;
  logic [2:0]  write_select;
  logic [63:0] mask_word_0;
  logic [63:0] mask_word_1;
  logic [63:0] mask_word_2;

  assign read_select = read_go ? 3'b001 << read_color : 3'b000;
  assign write_select = write_go ? 3'b001 << pending_color : 3'b000;

  dpac_sram_1rw_128x64 u_mask_0 (
    .clk          (clk),
    .chip_enable  (read_select[0] || write_select[0]),
    .write_enable (write_select[0]),
    .address      (read_select[0] ? read_word : pending_address),
    .write_data   (pending_data),
    .read_data    (mask_word_0)
  );

  dpac_sram_1rw_128x64 u_mask_1 (
    .clk          (clk),
    .chip_enable  (read_select[1] || write_select[1]),
    .write_enable (write_select[1]),
    .address      (read_select[1] ? read_word : pending_address),
    .write_data   (pending_data),
    .read_data    (mask_word_1)
  );

  dpac_sram_1rw_128x64 u_mask_2 (
    .clk          (clk),
    .chip_enable  (read_select[2] || write_select[2]),
    .write_enable (write_select[2]),
    .address      (read_select[2] ? read_word : pending_address),
    .write_data   (pending_data),
    .read_data    (mask_word_2)
  );

  // Pipeline control
  logic [3:0] token_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[2:0], in_token};
    end
  end

  logic [2:0] busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= {busy[1:0], data_now};
    end
  end

  assign out_token = token_delay[3] && !reset;

  // Datapath clock gate
  logic enable;
  logic gated_clk;

  assign enable = reset || data_now || busy != 3'b000;

  dpac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input stage
  logic signed [FFT_WIDTH-1:0] re_1;
  logic signed [FFT_WIDTH-1:0] im_1;
  logic [2:0]                  lane_1;
  logic [1:0]                  color_1;
  logic                        use_mask_1;

  always_ff @(posedge gated_clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    lane_1 <= lane;
    color_1 <= read_color;
    use_mask_1 <= use_mask_now;
  end

  // Coefficient stage
  logic [63:0] fresh_word;
  logic [63:0] held_word;
  logic [7:0]  coefficient;

  always_comb begin
    case (color_1)
      2'd0: fresh_word = mask_word_0;
      2'd1: fresh_word = mask_word_1;
      default: fresh_word = mask_word_2;
    endcase
  end

  assign coefficient = lane_1 == 3'd0 ? fresh_word[7:0] : held_word[8*lane_1+:8];

  // The memory output is only defined in the cycle after a read, so the word is kept here.
  always_ff @(posedge gated_clk) begin
    if (lane_1 == 3'd0) begin
      held_word <= fresh_word;
    end
  end

  logic signed [FFT_WIDTH-1:0] re_2;
  logic signed [FFT_WIDTH-1:0] im_2;
  logic [7:0]                  gain_2;

  always_ff @(posedge gated_clk) begin
    re_2 <= re_1;
    im_2 <= im_1;
    gain_2 <= use_mask_1 ? coefficient : UNITY;
  end

  // Partial products of the two gain nibbles
  logic signed [FFT_WIDTH+4:0] re_low_3;
  logic signed [FFT_WIDTH+4:0] re_high_3;
  logic signed [FFT_WIDTH+4:0] im_low_3;
  logic signed [FFT_WIDTH+4:0] im_high_3;
  logic signed [4:0]           gain_low;
  logic signed [4:0]           gain_high;

  assign gain_low = {1'b0, gain_2[3:0]};
  assign gain_high = {1'b0, gain_2[7:4]};

  always_ff @(posedge gated_clk) begin
    re_low_3 <= re_2 * gain_low;
    re_high_3 <= re_2 * gain_high;
    im_low_3 <= im_2 * gain_low;
    im_high_3 <= im_2 * gain_high;
  end

  // Sum, round and saturate
  logic signed [PRODUCT_WIDTH-1:0] re_product;
  logic signed [PRODUCT_WIDTH-1:0] im_product;
  logic signed [PRODUCT_WIDTH-8:0] re_scaled;
  logic signed [PRODUCT_WIDTH-8:0] im_scaled;
  logic signed [FFT_WIDTH-1:0]     re_saturated;
  logic signed [FFT_WIDTH-1:0]     im_saturated;

  localparam logic signed [PRODUCT_WIDTH-8:0] LARGEST = 2 ** (FFT_WIDTH - 1) - 1;
  localparam logic signed [PRODUCT_WIDTH-8:0] SMALLEST = -(2 ** (FFT_WIDTH - 1));

  assign re_product = PRODUCT_WIDTH'(re_low_3) + (PRODUCT_WIDTH'(re_high_3) <<< 4) + PRODUCT_WIDTH'(64);
  assign im_product = PRODUCT_WIDTH'(im_low_3) + (PRODUCT_WIDTH'(im_high_3) <<< 4) + PRODUCT_WIDTH'(64);
  assign re_scaled = (PRODUCT_WIDTH - 7)'(re_product >>> 7);
  assign im_scaled = (PRODUCT_WIDTH - 7)'(im_product >>> 7);

  assign re_saturated = re_scaled > LARGEST ? LARGEST[FFT_WIDTH-1:0]
                      : re_scaled < SMALLEST ? SMALLEST[FFT_WIDTH-1:0]
                      : re_scaled[FFT_WIDTH-1:0];
  assign im_saturated = im_scaled > LARGEST ? LARGEST[FFT_WIDTH-1:0]
                      : im_scaled < SMALLEST ? SMALLEST[FFT_WIDTH-1:0]
                      : im_scaled[FFT_WIDTH-1:0];

  always_ff @(posedge gated_clk) begin
    out_re <= re_saturated;
    out_im <= im_saturated;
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
