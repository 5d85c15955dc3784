// ============================================================================
// hist_ram.sv : histogram bank wrapper around the two-port SRAM
// ============================================================================

module hist_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [39:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [39:0] write_data
);

  logic [63:0] sram_read_data;

  // Bits [63:40] are written as zero and the whole word is always written.
  fakeregfile_64x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (sram_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({24'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = sram_read_data[39:0];

endmodule
