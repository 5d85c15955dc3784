// ============================================================================
// sideband.sv : upper and lower sideband products in carry-save form
// ============================================================================

module sideband
  import bbc_channel_pkg::*;
#(
  parameter int I_ROWS = 5,
  parameter int H_ROWS = 7
) (
  input  logic                     clk,
  input  logic [MIX_SUM_WIDTH-1:0] i_rows [I_ROWS],
  input  logic [MIX_SUM_WIDTH-1:0] upper_rows [H_ROWS],
  input  logic [MIX_SUM_WIDTH-1:0] lower_rows [H_ROWS],
  output logic [MIX_SUM_WIDTH-1:0] upper_sum,
  output logic [MIX_SUM_WIDTH-1:0] upper_carry,
  output logic [MIX_SUM_WIDTH-1:0] lower_sum,
  output logic [MIX_SUM_WIDTH-1:0] lower_carry
);

  localparam int ROWS = I_ROWS + H_ROWS;

  logic [MIX_SUM_WIDTH-1:0] upper_all [ROWS];
  logic [MIX_SUM_WIDTH-1:0] lower_all [ROWS];
  logic [MIX_SUM_WIDTH-1:0] upper_reduced [2];
  logic [MIX_SUM_WIDTH-1:0] lower_reduced [2];

  // USB = 4 I c + H c, LSB = 4 I c - H c
  always_comb begin
    for (int row = 0; row < I_ROWS; row++) begin
      upper_all[row] = i_rows[row];
      lower_all[row] = i_rows[row];
    end
    for (int row = 0; row < H_ROWS; row++) begin
      upper_all[I_ROWS + row] = upper_rows[row];
      lower_all[I_ROWS + row] = lower_rows[row];
    end
  end

  csa_tree #(
    .ROWS   (ROWS),
    .LEVELS (csa_levels(ROWS, 2)),
    .WIDTH  (MIX_SUM_WIDTH)
  ) u_upper (
    .rows_in  (upper_all),
    .rows_out (upper_reduced)
  );

  csa_tree #(
    .ROWS   (ROWS),
    .LEVELS (csa_levels(ROWS, 2)),
    .WIDTH  (MIX_SUM_WIDTH)
  ) u_lower (
    .rows_in  (lower_all),
    .rows_out (lower_reduced)
  );

  always_ff @(posedge clk) begin
    upper_sum   <= upper_reduced[0];
    upper_carry <= upper_reduced[1];
    lower_sum   <= lower_reduced[0];
    lower_carry <= lower_reduced[1];
  end

endmodule
