// DPAC hologram encoder, ten units in one stream from the west pins to the east pins.
//
// The reset pin is registered at the pin and once more for distribution. The
// ingress takes the OR of both, so it enters reset first and leaves it last. A token
// already between two units when reset arrives reaches the next one in the first
// cycle of its reset and is dropped there. Scan chains are stitched after placement.
module dpac #(
  parameter int FFT_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        in_valid,
  input  logic        in_tile_start,
  input  logic        in_packet,
  input  logic [23:0] in_data,

  output logic        out_valid,
  output logic        out_line_start,
  output logic        out_line_end,
  output logic [7:0]  out_phase
);

  assign scan_out = '0;

  // Reset distribution
  logic reset_pin;
  logic reset_unit;
  logic reset_ingress;

  always_ff @(posedge clk) begin
    reset_pin <= !rst_n;
    reset_unit <= reset_pin;
  end

  assign reset_ingress = reset_pin || reset_unit;

  // Streams between the units
  typedef struct packed {
    logic                        token;
    logic signed [FFT_WIDTH-1:0] re;
    logic signed [FFT_WIDTH-1:0] im;
    logic [1:0]                  color;
    logic [15:0]                 scale;
    logic [7:0]                  offset;
  } stream_t;

  stream_t ingress;
  stream_t row_spectrum;
  stream_t row_transposed;
  stream_t spectrum;
  stream_t limited;
  stream_t column_restored;
  stream_t column_transposed;
  stream_t field;

  logic        mask_write;
  logic [1:0]  mask_color;
  logic [6:0]  mask_address;
  logic [63:0] mask_data;
  logic [2:0]  mask_loaded;

  logic        encoded_token;
  logic [7:0]  encoded_phase;

  dpac_ingress #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_ingress (
    .clk           (clk),
    .reset         (reset_ingress),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_tile_start (in_tile_start),
    .in_packet     (in_packet),
    .in_data       (in_data),
    .out_token     (ingress.token),
    .out_re        (ingress.re),
    .out_im        (ingress.im),
    .out_color     (ingress.color),
    .out_scale     (ingress.scale),
    .out_offset    (ingress.offset),
    .mask_write    (mask_write),
    .mask_color    (mask_color),
    .mask_address  (mask_address),
    .mask_data     (mask_data),
    .mask_loaded   (mask_loaded)
  );

  dpac_fft32 #(
    .INVERSE   (0),
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft_row_fwd (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (ingress.token),
    .in_re      (ingress.re),
    .in_im      (ingress.im),
    .in_color   (ingress.color),
    .in_scale   (ingress.scale),
    .in_offset  (ingress.offset),
    .out_token  (row_spectrum.token),
    .out_re     (row_spectrum.re),
    .out_im     (row_spectrum.im),
    .out_color  (row_spectrum.color),
    .out_scale  (row_spectrum.scale),
    .out_offset (row_spectrum.offset)
  );

  dpac_transpose #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_transpose_1 (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (row_spectrum.token),
    .in_re      (row_spectrum.re),
    .in_im      (row_spectrum.im),
    .in_color   (row_spectrum.color),
    .in_scale   (row_spectrum.scale),
    .in_offset  (row_spectrum.offset),
    .out_token  (row_transposed.token),
    .out_re     (row_transposed.re),
    .out_im     (row_transposed.im),
    .out_color  (row_transposed.color),
    .out_scale  (row_transposed.scale),
    .out_offset (row_transposed.offset)
  );

  dpac_fft32 #(
    .INVERSE   (0),
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft_col_fwd (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (row_transposed.token),
    .in_re      (row_transposed.re),
    .in_im      (row_transposed.im),
    .in_color   (row_transposed.color),
    .in_scale   (row_transposed.scale),
    .in_offset  (row_transposed.offset),
    .out_token  (spectrum.token),
    .out_re     (spectrum.re),
    .out_im     (spectrum.im),
    .out_color  (spectrum.color),
    .out_scale  (spectrum.scale),
    .out_offset (spectrum.offset)
  );

  dpac_band_limit #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_band_limit (
    .clk          (clk),
    .reset        (reset_unit),
    .scan_en      (scan_en),
    .in_token     (spectrum.token),
    .in_re        (spectrum.re),
    .in_im        (spectrum.im),
    .in_color     (spectrum.color),
    .in_scale     (spectrum.scale),
    .in_offset    (spectrum.offset),
    .out_token    (limited.token),
    .out_re       (limited.re),
    .out_im       (limited.im),
    .out_color    (limited.color),
    .out_scale    (limited.scale),
    .out_offset   (limited.offset),
    .mask_write   (mask_write),
    .mask_color   (mask_color),
    .mask_address (mask_address),
    .mask_data    (mask_data),
    .mask_loaded  (mask_loaded)
  );

  dpac_fft32 #(
    .INVERSE   (1),
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft_col_inv (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (limited.token),
    .in_re      (limited.re),
    .in_im      (limited.im),
    .in_color   (limited.color),
    .in_scale   (limited.scale),
    .in_offset  (limited.offset),
    .out_token  (column_restored.token),
    .out_re     (column_restored.re),
    .out_im     (column_restored.im),
    .out_color  (column_restored.color),
    .out_scale  (column_restored.scale),
    .out_offset (column_restored.offset)
  );

  dpac_transpose #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_transpose_2 (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (column_restored.token),
    .in_re      (column_restored.re),
    .in_im      (column_restored.im),
    .in_color   (column_restored.color),
    .in_scale   (column_restored.scale),
    .in_offset  (column_restored.offset),
    .out_token  (column_transposed.token),
    .out_re     (column_transposed.re),
    .out_im     (column_transposed.im),
    .out_color  (column_transposed.color),
    .out_scale  (column_transposed.scale),
    .out_offset (column_transposed.offset)
  );

  dpac_fft32 #(
    .INVERSE   (1),
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft_row_inv (
    .clk        (clk),
    .reset      (reset_unit),
    .scan_en    (scan_en),
    .in_token   (column_transposed.token),
    .in_re      (column_transposed.re),
    .in_im      (column_transposed.im),
    .in_color   (column_transposed.color),
    .in_scale   (column_transposed.scale),
    .in_offset  (column_transposed.offset),
    .out_token  (field.token),
    .out_re     (field.re),
    .out_im     (field.im),
    .out_color  (field.color),
    .out_scale  (field.scale),
    .out_offset (field.offset)
  );

  dpac_encode #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_encode (
    .clk       (clk),
    .reset     (reset_unit),
    .scan_en   (scan_en),
    .in_token  (field.token),
    .in_re     (field.re),
    .in_im     (field.im),
    .in_color  (field.color),
    .in_scale  (field.scale),
    .in_offset (field.offset),
    .out_token (encoded_token),
    .out_phase (encoded_phase)
  );

  dpac_egress u_egress (
    .clk            (clk),
    .reset          (reset_unit),
    .scan_en        (scan_en),
    .in_token       (encoded_token),
    .in_phase       (encoded_phase),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_line_end   (out_line_end),
    .out_phase      (out_phase)
  );

endmodule
