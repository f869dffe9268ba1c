// Masked 1R1W 128 x 64 memory of the kit, one clock for both ports
module dpac_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // The macro leaves a word read and written in one cycle undefined, even for a half-word write.
  always_ff @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address);
    end
  end

endmodule
