// ============================================================================
// nco.sv : phase accumulator and quarter-wave cosine and sine
// ============================================================================

module nco
  import bbc_channel_pkg::*;
  import bbc_coeffs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,
  input  logic [PHASE_WIDTH-1:0]     frequency,
  output logic [MAGNITUDE_WIDTH-1:0] cosine_magnitude,
  output logic                       cosine_negative,
  output logic [MAGNITUDE_WIDTH-1:0] sine_magnitude,
  output logic                       sine_negative
);

  localparam int STEP_WIDTH = TABLE_INDEX_WIDTH - 2;

  logic [PHASE_WIDTH-1:0]       phase;
  logic [TABLE_INDEX_WIDTH-1:0] index;
  logic [1:0]                   quadrant;
  logic [STEP_WIDTH-1:0]        step;
  logic [STEP_WIDTH-1:0]        cosine_address;
  logic [STEP_WIDTH-1:0]        sine_address;

  // phase accumulator, a single-cycle loop
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

  assign index    = phase[PHASE_WIDTH-1 -: TABLE_INDEX_WIDTH];
  assign quadrant = index[TABLE_INDEX_WIDTH-1 -: 2];
  assign step     = index[STEP_WIDTH-1:0];

  // cosine is the sine one quadrant on; the sine output is negated for the mixer
  assign sine_address   = quadrant[0] ? ~step : step;
  assign cosine_address = quadrant[0] ? step : ~step;

  always_ff @(posedge clk) begin
    cosine_magnitude <= nco_quarter(cosine_address);
    cosine_negative  <= quadrant[1] ^ quadrant[0];
    sine_magnitude   <= nco_quarter(sine_address);
    sine_negative    <= ~quadrant[1];
  end

endmodule
