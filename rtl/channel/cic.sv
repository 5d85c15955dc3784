// ============================================================================
// cic.sv : order-4 CIC decimating by 2, real and imaginary interleaved
// ============================================================================

module cic
  import bbc_channel_pkg::*;
(
  input  logic                              clk,
  input  logic                              clear,
  input  logic                              select_real,
  input  logic signed [MIX_WIDTH-1:0]       mixed_real,
  input  logic signed [MIX_WIDTH-1:0]       mixed_imag,
  output logic signed [COMP_INPUT_WIDTH-1:0] decimated
);

  localparam int ORDER = 4;

  logic [CIC_WIDTH-1:0] real_sum [ORDER];
  logic [CIC_WIDTH-1:0] imag_sum [ORDER];
  logic [CIC_WIDTH-1:0] imag_hold;
  logic [CIC_WIDTH-1:0] interleaved;
  logic [CIC_WIDTH-1:0] interleaved_history [4];
  logic [CIC_WIDTH-1:0] first_comb;
  logic [CIC_WIDTH-1:0] first_history [4];
  logic [CIC_WIDTH-1:0] second_comb;

  // ------------------------------------------------------------------------
  // Integrators, single-cycle loops that wrap at CIC_WIDTH
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int stage = 0; stage < ORDER; stage++) begin
        real_sum[stage] <= '0;
        imag_sum[stage] <= '0;
      end
    end else begin
      real_sum[0] <= real_sum[0] + CIC_WIDTH'(mixed_real);
      imag_sum[0] <= imag_sum[0] + CIC_WIDTH'(mixed_imag);
      for (int stage = 1; stage < ORDER; stage++) begin
        real_sum[stage] <= real_sum[stage] + real_sum[stage-1];
        imag_sum[stage] <= imag_sum[stage] + imag_sum[stage-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decimation: real on one cycle, imaginary of the same instant on the next
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    imag_hold <= imag_sum[ORDER-1];
  end

  assign interleaved = select_real ? real_sum[ORDER-1] : imag_hold;

  // ------------------------------------------------------------------------
  // Combs in pairs, (1 - z^-2)^2 on the interleaved stream
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    interleaved_history[0] <= interleaved;
    first_history[0]       <= first_comb;
    for (int lag = 1; lag < 4; lag++) begin
      interleaved_history[lag] <= interleaved_history[lag-1];
      first_history[lag]       <= first_history[lag-1];
    end
  end

  always_ff @(posedge clk) begin
    first_comb  <= interleaved - (interleaved_history[1] << 1) + interleaved_history[3];
    second_comb <= first_comb - (first_history[1] << 1) + first_history[3];
  end

  assign decimated = second_comb[CIC_WIDTH-1:CIC_DROP];

endmodule
