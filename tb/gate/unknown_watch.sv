// ============================================================================
// unknown_watch.sv : records when an output is X or Z
// ============================================================================

`timescale 1ns/1ps

module unknown_watch #(
  parameter NAME  = "output",
  parameter WIDTH = 1
) (
  input             sample,
  input             checked,
  input [WIDTH-1:0] value
);

  real    known_from    = -1.0;
  real    first_unknown = -1.0;
  real    last_unknown  = -1.0;
  integer unknown_count = 0;
  integer window_count  = 0;
  integer changes       = 0;
  reg     failed        = 1'b0;
  reg [WIDTH-1:0] previous;

  // Sampled mid-cycle, away from the edges that change it
  always @(negedge sample) begin
    if (^value === 1'bx) begin
      known_from = -1.0;
      if (checked) begin
        if (unknown_count == 0)
          first_unknown = $realtime;
        last_unknown  = $realtime;
        unknown_count = unknown_count + 1;
        failed        = 1'b1;
      end
    end else if (known_from < 0.0) begin
      known_from = $realtime;
    end
    if (checked) begin
      if (window_count > 0 && value !== previous)
        changes = changes + 1;
      window_count = window_count + 1;
    end
    previous = value;
  end

  task report;
    begin
      if (window_count == 0)
        failed = 1'b1;
      if (failed && unknown_count > 0 && known_from < 0.0)
        $display("%-14s  %5d  %10s  %8.1f  %8.1f  %5d of %0d  %7d  %6b  FAIL", NAME, WIDTH,
                 "never", first_unknown, last_unknown, unknown_count, window_count, changes, previous);
      else if (failed && unknown_count > 0)
        $display("%-14s  %5d  %10.1f  %8.1f  %8.1f  %5d of %0d  %7d  %6b  FAIL", NAME, WIDTH,
                 known_from, first_unknown, last_unknown, unknown_count, window_count, changes, previous);
      else if (failed)
        $display("%-14s  %5d  %10s  no samples in the window  FAIL", NAME, WIDTH, "-");
      else
        $display("%-14s  %5d  %10.1f  %8s  %8s  %5d of %0d  %7d  %6b  pass", NAME, WIDTH,
                 known_from, "-", "-", 0, window_count, changes, previous);
    end
  endtask

endmodule
