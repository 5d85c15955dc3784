// ============================================================================
// bbc_channel_pkg.sv : channel word widths and pipeline constants
// ============================================================================

package bbc_channel_pkg;

  // --------------------------------------------------------------------------
  // Word widths, signed unless noted
  // --------------------------------------------------------------------------

  localparam int SAMPLE_WIDTH       = 8;
  localparam int CONTROL_WIDTH      = 16;
  localparam int CORRECT_SUM_WIDTH  = 25;
  localparam int CORRECTED_WIDTH    = 12;
  localparam int DIFFERENCE_WIDTH   = 13;
  localparam int HILBERT_SUM_WIDTH  = 17;
  localparam int HILBERT_WIDTH      = 13;
  localparam int PHASE_WIDTH        = 32;
  localparam int TABLE_INDEX_WIDTH  = 10;
  localparam int MAGNITUDE_WIDTH    = 10;
  localparam int MIX_SUM_WIDTH      = 23;
  localparam int MIX_ROUND_SHIFT    = 10;
  localparam int MIX_WIDTH          = 13;
  localparam int CIC_WIDTH          = 17;
  localparam int CIC_DROP           = 2;
  localparam int COMP_INPUT_WIDTH   = CIC_WIDTH - CIC_DROP;
  localparam int COMP_PAIR_WIDTH    = 16;
  localparam int COMP_SUM_WIDTH     = 18;
  localparam int OUTPUT_WIDTH       = 8;
  localparam int BEAT_WIDTH         = 4 * OUTPUT_WIDTH;

  // --------------------------------------------------------------------------
  // Sample FIFO
  // --------------------------------------------------------------------------

  localparam int FIFO_DEPTH         = 8;
  localparam int ADDRESS_WIDTH      = 3;
  localparam int POINTER_WIDTH      = ADDRESS_WIDTH + 1;
  localparam int FILL_WIDTH         = 5;
  localparam int START_FILL         = 2;

  // --------------------------------------------------------------------------
  // Hold after a restart or ctl_sync
  // --------------------------------------------------------------------------

  // pipeline from the read register to the smp load edge, in core cycles
  localparam int PIPELINE_CYCLES    = 20;
  localparam int CIC_SPAN           = 4;
  localparam int COMP_SPAN          = 52;
  localparam int HOLD_WIDTH         = 8;

  function automatic int hold_cycles(int ntaps);
    int needed;
    needed = (ntaps - 1) + CIC_SPAN + COMP_SPAN + PIPELINE_CYCLES;
    return ((needed + 3) / 4) * 4;
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  function automatic int csa_count(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int csa_levels(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target && count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

endpackage
