// ============================================================================
// requant.sv : round, saturate and collect the four output lanes
// ============================================================================

module requant
  import bbc_channel_pkg::*;
  import bbc_coeffs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic signed [COMP_SUM_WIDTH-1:0] filtered,
  input  logic                             load,
  input  logic                             hold,
  output logic [BEAT_WIDTH-1:0]            smp_data,
  output logic                             smp_valid
);

  localparam int KEPT = COMP_SUM_WIDTH - COMP_GUARD;

  logic signed [KEPT-1:0]         rounded;
  logic                           in_range;
  logic signed [OUTPUT_WIDTH-1:0] lane;
  logic [BEAT_WIDTH-1:0]          collected;

  // rounding half is already in the filter's constant
  assign rounded  = filtered[COMP_SUM_WIDTH-1:COMP_GUARD];
  assign in_range = (rounded[KEPT-1:OUTPUT_WIDTH-1] == '0) || (rounded[KEPT-1:OUTPUT_WIDTH-1] == '1);

  always_comb begin
    if (in_range) begin
      lane = rounded[OUTPUT_WIDTH-1:0];
    end else if (rounded[KEPT-1]) begin
      lane = {1'b1, {(OUTPUT_WIDTH - 1){1'b0}}};
    end else begin
      lane = {1'b0, {(OUTPUT_WIDTH - 1){1'b1}}};
    end
  end

  // lanes arrive as USB I, USB Q, LSB I, LSB Q
  always_ff @(posedge clk) begin
    collected <= {lane, collected[BEAT_WIDTH-1:OUTPUT_WIDTH]};
  end

  // north-edge output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_data  <= '0;
      smp_valid <= 1'b0;
    end else if (load) begin
      smp_data  <= hold ? '0 : collected;
      smp_valid <= ~hold;
    end
  end

endmodule
