// ============================================================================
// hist_increment.sv : 40-bit saturating carry-select incrementer
// ============================================================================

module hist_increment (
  input  logic [39:0] count,
  input  logic [4:0]  count_ones,
  output logic [39:0] next_count,
  output logic [4:0]  next_ones
);

  logic [4:0]  carry;
  logic [4:0]  ones_after_carry;
  logic [39:0] group_plus_one;
  logic        saturated;

  // group carries from the all-ones flags
  assign carry[0] = 1'b1;
  assign carry[1] = count_ones[0];
  assign carry[2] = &count_ones[1:0];
  assign carry[3] = &count_ones[2:0];
  assign carry[4] = &count_ones[3:0];
  assign saturated = &count_ones;

  // per-group increment and flag
  // A group reads all ones after its carry exactly when it held 0xFE, so the
  // next flags come out beside the sum instead of after it.
  for (genvar g = 0; g < 5; g++) begin : gen_group
    assign group_plus_one[8*g +: 8] = count[8*g +: 8] + 8'd1;
    assign ones_after_carry[g]      = (count[8*g +: 8] == 8'hFE);

    assign next_count[8*g +: 8] = (carry[g] & ~saturated) ? group_plus_one[8*g +: 8] : count[8*g +: 8];
    assign next_ones[g]         = saturated | (carry[g] ? ones_after_carry[g] : count_ones[g]);
  end

endmodule
