// ============================================================================
// csa_tree.sv : carry-save reduction by a fixed number of levels
// ============================================================================

module csa_tree
  import bbc_channel_pkg::*;
#(
  parameter int ROWS   = 3,
  parameter int LEVELS = 1,
  parameter int WIDTH  = 16
) (
  input  logic [WIDTH-1:0] rows_in  [ROWS],
  output logic [WIDTH-1:0] rows_out [csa_count(ROWS, LEVELS)]
);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = csa_count(ROWS, level);

    logic [WIDTH-1:0] value [COUNT];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign value[row] = rows_in[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = csa_count(ROWS, level - 1);
      localparam int ADDERS   = (PREVIOUS > 2) ? PREVIOUS / 3 : 0;
      localparam int PASSED   = PREVIOUS - 3 * ADDERS;

      // 3:2 compressors
      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first                = g_level[level-1].value[3*adder];
        assign second               = g_level[level-1].value[3*adder+1];
        assign third                = g_level[level-1].value[3*adder+2];
        assign value[2*adder]       = first ^ second ^ third;
        assign value[2*adder+1]     = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                       | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                       | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 0; row < PASSED; row++) begin : g_pass
        assign value[2*ADDERS+row] = g_level[level-1].value[3*ADDERS+row];
      end
    end
  end

  for (genvar row = 0; row < csa_count(ROWS, LEVELS); row++) begin : g_output
    assign rows_out[row] = g_level[LEVELS].value[row];
  end

endmodule
