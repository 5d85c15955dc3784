// ============================================================================
// packer.sv : frame capture of channel samples and output register
// ============================================================================

module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture,
  input  logic [127:0] sample_data,
  input  logic [3:0]   sample_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_counted,
  output logic         beat_new,
  output logic [127:0] out_data,
  output logic         out_valid
);

  // --------------------------------------------------------------------------
  // Capture, one edge after the channels load
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data    <= '0;
      beat_counted <= '0;
      beat_new     <= 1'b0;
    end else begin
      beat_new <= capture;
      if (capture) begin
        beat_data    <= sample_data;
        beat_counted <= sample_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // beat_data changes only at the capture edge, so out_data follows it
  // one cycle later without a load enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data  <= beat_data;
      out_valid <= beat_new;
    end
  end

endmodule
