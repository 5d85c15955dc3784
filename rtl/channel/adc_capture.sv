// ============================================================================
// adc_capture.sv : ADC pin register and write-side reset
// ============================================================================

module adc_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic [15:0] adc_data,
  output logic        adc_reset_n,
  output logic [15:0] captured
);

  reset_sync u_reset_sync (
    .clk       (adc_clk),
    .rst_n_in  (adc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_reset_n)
  );

  always_ff @(posedge adc_clk) begin
    captured <= adc_data;
  end

endmodule
