// ============================================================================
// clock_mux_cells.v : behavioural models of the two kit cells in clock_mux
// ============================================================================
//
// Test fixture for scripts/clock_check_fault.sh, which builds the top's bench
// with Verilator outside the sign-off command: rtl/common/clock_mux.sv
// instantiates INVx1_ASAP7_75t_R and AO22x2_ASAP7_75t_R, and the kit's own
// models of them use primitives that the bench build does not need. Written
// from the cells' functions, Y = !A and Y = A1 A2 + B1 B2.

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
