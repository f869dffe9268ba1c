// Input pins, tile framing and configuration packets.
//
// Every input is registered at its pin, and the framing stage then decides in one
// cycle what the word is: a tile sample, a header, a payload word or nothing. A
// tile always takes 1,024 stream positions from its accepted start, with zero for a
// missing or discarded word, so the tile-start token keeps its place in the stream.
// Headers load the configuration registers, and mask payload words are gathered
// four at a time into one mask word for the band-limit stage.
module dpac_ingress #(
  parameter int FFT_WIDTH = 14
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic                        in_tile_start,
  input  logic                        in_packet,
  input  logic [23:0]                 in_data,

  output logic                        out_token,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im,
  output logic [1:0]                  out_color,
  output logic [15:0]                 out_scale,
  output logic [7:0]                  out_offset,

  output logic                        mask_write,
  output logic [1:0]                  mask_color,
  output logic [6:0]                  mask_address,
  output logic [63:0]                 mask_data,
  output logic [2:0]                  mask_loaded
);

  localparam logic [3:0] TAG_MASK = 4'd1;
  localparam logic [3:0] TAG_SCALE = 4'd2;
  localparam logic [3:0] TAG_COLOR = 4'd3;
  localparam logic [3:0] TAG_OFFSET = 4'd4;
  localparam int SHIFT = FFT_WIDTH - 13;

  // Pin registers
  logic        valid_pin;
  logic        tile_start_pin;
  logic        packet_pin;
  logic [23:0] data_pin;

  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
    tile_start_pin <= in_tile_start;
    packet_pin <= in_packet;
    data_pin <= in_data;
  end

  // Word classes
  logic       in_tile;
  logic [9:0] position;
  logic       start_word;
  logic       accept;
  logic       header_word;
  logic       payload_word;
  logic       sample_word;

  assign start_word = valid_pin && tile_start_pin && !packet_pin;
  assign accept = start_word && !in_tile;
  assign header_word = valid_pin && tile_start_pin && packet_pin && !in_tile;
  assign payload_word = valid_pin && !tile_start_pin && packet_pin && !in_tile;
  assign sample_word = valid_pin && !packet_pin;

  // Header fields
  logic [3:0] tag;
  logic [1:0] header_color;
  logic       mask_header;
  logic       color_header;

  assign tag = data_pin[23:20];
  assign header_color = data_pin[17:16];
  assign mask_header = header_word && tag == TAG_MASK && header_color != 2'd3;
  assign color_header = header_word && tag == TAG_COLOR && data_pin[1:0] != 2'd3;

  // Tile framing
  always_ff @(posedge clk) begin
    if (reset) begin
      in_tile <= 1'b0;
      position <= '0;
    end else if (accept) begin
      in_tile <= 1'b1;
      position <= 10'd1;
    end else if (in_tile) begin
      in_tile <= position != 10'd1023;
      position <= position + 10'd1;
    end
  end

  // Mask packet state
  logic       mask_open;
  logic [8:0] payload_count;
  logic       mask_payload;
  logic       mask_last;

  assign mask_payload = payload_word && mask_open;
  assign mask_last = mask_payload && payload_count == 9'd511;

  // A tile start or any header, legal or not, abandons an open mask packet.
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_open <= 1'b0;
      payload_count <= '0;
    end else if (accept || header_word) begin
      mask_open <= mask_header;
      payload_count <= '0;
    end else if (mask_payload) begin
      mask_open <= !mask_last;
      payload_count <= payload_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_token <= 1'b0;
      mask_write <= 1'b0;
    end else begin
      out_token <= accept;
      mask_write <= mask_payload && payload_count[1:0] == 2'd3;
    end
  end

  // Datapath clock gate
  logic enable;
  logic gated_clk;

  assign enable = reset || valid_pin || in_tile;

  dpac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Samples
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign sample_i = data_pin[23:12];
  assign sample_q = data_pin[11:0];

  always_ff @(posedge gated_clk) begin
    if (sample_word) begin
      out_re <= {sample_i[11], sample_i, SHIFT'(0)};
      out_im <= {sample_q[11], sample_q, SHIFT'(0)};
    end else begin
      out_re <= '0;
      out_im <= '0;
    end
  end

  // Configuration registers
  logic [1:0]  color;
  logic [15:0] scale;
  logic [7:0]  offset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      color <= 2'd0;
      scale <= 16'h1000;
      offset <= 8'd0;
    end else begin
      if (color_header) begin
        color <= data_pin[1:0];
      end
      if (header_word && tag == TAG_SCALE) begin
        scale <= data_pin[15:0];
      end
      if (header_word && tag == TAG_OFFSET) begin
        offset <= data_pin[7:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      out_color <= color;
      out_scale <= scale;
      out_offset <= offset;
    end
  end

  // Mask words
  logic [47:0] mask_buffer;

  always_ff @(posedge gated_clk) begin
    if (mask_header) begin
      mask_color <= header_color;
    end
    if (mask_payload) begin
      case (payload_count[1:0])
        2'd0: mask_buffer[15:0] <= data_pin[15:0];
        2'd1: mask_buffer[31:16] <= data_pin[15:0];
        2'd2: mask_buffer[47:32] <= data_pin[15:0];
        default: begin
          mask_data <= {data_pin[15:0], mask_buffer};
          mask_address <= payload_count[8:2];
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mask_loaded <= '0;
    end else if (mask_header) begin
      mask_loaded[header_color] <= 1'b0;
    end else if (mask_last) begin
      mask_loaded[mask_color] <= 1'b1;
    end
  end

endmodule
