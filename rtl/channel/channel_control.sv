// ============================================================================
// channel_control.sv : north port registers, frame decode and hold count
// ============================================================================

module channel_control
  import bbc_channel_pkg::*;
#(
  parameter int NTAPS = 31
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic [CONTROL_WIDTH-1:0]        ctl_gain,
  input  logic [CONTROL_WIDTH-1:0]        ctl_phase,
  input  logic [PHASE_WIDTH-1:0]          ctl_nco_freq,
  input  logic [1:0]                      ctl_frame,
  input  logic                            ctl_sync,
  input  logic                            restarting,
  input  logic                            read_start,
  output logic                            core_reset,
  output logic signed [CONTROL_WIDTH-1:0] gain,
  output logic signed [CONTROL_WIDTH-1:0] phase,
  output logic [PHASE_WIDTH-1:0]          frequency,
  output logic                            nco_clear,
  output logic                            cic_clear,
  output logic                            select_real,
  output logic                            select_upper,
  output logic                            load,
  output logic                            hold,
  output logic                            sts_hold
);

  localparam int HOLD_CYCLES = hold_cycles(NTAPS);

  logic                  core_rst_n_port;
  logic [1:0]            frame;
  logic                  sync_port;
  logic                  sync_delayed;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  synchronized;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_rst_n_port <= core_rst_n;
    gain            <= ctl_gain;
    phase           <= ctl_phase;
    frequency       <= ctl_nco_freq;
    frame           <= ctl_frame;
    sync_port       <= ctl_sync;
  end

  assign core_reset = ~core_rst_n_port;

  // ------------------------------------------------------------------------
  // NCO clear, timed so that the sample read in the ctl_sync cycle meets phase 0
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    sync_delayed <= sync_port;
    nco_clear    <= sync_delayed;
  end

  // ------------------------------------------------------------------------
  // Frame decode, registered one cycle ahead of use
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    select_real  <= frame[0];
    select_upper <= (frame == 2'd3) || (frame == 2'd0);
    load         <= (frame == 2'd2);
  end

  // ------------------------------------------------------------------------
  // Hold count from the first read after a restart, or from ctl_sync
  // ------------------------------------------------------------------------

  // Until the first ctl_sync after core reset the NCO phase bears no fixed
  // relation to the frame, so the lanes stay held.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      synchronized <= 1'b0;
    end else if (sync_port) begin
      synchronized <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_count <= '0;
    end else if (read_start) begin
      hold_count <= HOLD_WIDTH'(HOLD_CYCLES);
    end else if (sync_port) begin
      hold_count <= HOLD_WIDTH'(HOLD_CYCLES - 2);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign hold      = restarting || read_start || !synchronized || (hold_count != '0);
  assign cic_clear = core_reset || restarting;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_hold <= 1'b1;
    end else begin
      sts_hold <= hold;
    end
  end

endmodule
