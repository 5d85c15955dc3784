// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 two-port SRAM
// ============================================================================

module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg [63:0] rdata;

  // read port
  // A read of the word written at the same edge returns the old word, as both
  // ports update with nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in)
      rdata <= mem[raddr_in];
  end

  assign rdata_out = rdata;

  // masked write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
