// ============================================================================
// bbc_tb_clocks.sv : clock grid of the testbenches, and their clock check
// ============================================================================

`timescale 1ns/1ps

// Every clock edge of the benches stands at an absolute time on a grid of the
// core period, computed from its own position and rounded once to the
// benches' 1 ps precision. Rounding then never accumulates, at any period,
// and two edges at the same grid position fall in the same time step.
package bbc_tb_clock_pkg;

  // time in ps of the grid point 'position' core periods after time 0
  function automatic longint grid_ps(real period_ns, real position);
    return longint'(position * period_ns * 1000.0);
  endfunction

  // scan_clk's period: 100 MHz, the specification's shift rate, at every
  // core period
  localparam real SCAN_PERIOD_NS = 10.0;

  // time in ps of scan_clk's edge 'number' (from 1): 2.5 core periods plus
  // 'number' half scan periods (7.5, 12.5, 17.5 ... ns at 1.0 ns)
  function automatic longint scan_edge_ps(real period_ns, longint number);
    return longint'((2.5 * period_ns + 0.5 * SCAN_PERIOD_NS * real'(number)) * 1000.0);
  endfunction

  // time in ps of an ADC clock's rising edge number 'index' on the core grid
  // shifted by its phase
  function automatic longint adc_rise_ps(real period_ns, real phase_ns, longint index);
    return longint'((real'(index) * period_ns + phase_ns) * 1000.0);
  endfunction

  // Index of the first ADC grid point whose rising edge leaves at least half
  // a period of low time after a falling edge at fall_ns (its exact time on
  // the grid, not the rounded one). At a steady phase the quotient is a whole
  // number in exact arithmetic; 1e-6 of a period absorbs the rounding of the
  // real sums, so that no edge is dropped.
  function automatic longint adc_rise_index(real period_ns, real phase_ns, real fall_ns);
    return longint'($ceil((fall_ns + 0.5 * period_ns - phase_ns) / period_ns - 1.0e-6));
  endfunction

  // waits until an absolute time in ps
  task automatic wait_until_ps(longint target_ps);
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (target_ps > now_ps)
      #(real'(target_ps - now_ps) / 1000.0);
  endtask

endpackage

// ============================================================================
// Clock check
// ============================================================================

// Watches the clocks that a bench drives and fails the run on a mismatch:
//
// - each clock's rising edges against elapsed time over its period, within
//   one edge: core_clk's, cfg_clk's and scan_clk's (10 ns) over the run, and each ADC
//   clock's over each stretch of steady phase;
// - each core_clk rising edge at its grid point, and each cfg_clk edge at the
//   grid point of a core_clk rising edge (the same rounded time, so the same
//   time step), its rising edges two core periods apart (1:2);
// - the ADC clocks' high time of half a period, their low time of half a
//   period at a steady phase, and across a phase change at least half a
//   period and less than one and a half (neither dropped nor added edge),
//   with every rising edge on the core grid shifted by the phase.
//
// ADC times compare within 1.1 ps: two edges rounded to 1 ps each.
module bbc_tb_clock_check #(
  parameter int ADC  = 4,  // ADC clocks
  parameter bit CFG  = 1,  // the bench drives cfg_clk
  parameter bit SCAN = 1   // the bench drives scan_clk
) (
  input logic                 core_clk,
  input logic                 cfg_clk,
  input logic                 scan_clk,
  input logic [ADC-1:0]       adc_clk,
  input logic [ADC-1:0][31:0] adc_phase_ps,
  input real                  period_ns
);

  import bbc_tb_pkg::fail;
  import bbc_tb_clock_pkg::grid_ps;
  import bbc_tb_clock_pkg::SCAN_PERIOD_NS;

  localparam real TOLERANCE_NS = 0.0011;
  localparam int  REPORT_LIMIT = 4;  // reported mismatches of each clock

  // Edges at time 0, where the bench sets its first levels over whatever
  // the simulator starts with, are not counted. Each variable has one
  // writing process. No check counts or waits for a falling edge of
  // core_clk, and cfg_clk's falling edges are checked against the core grid
  // where they are seen but not counted: Verilator 5.046 misses an edge for
  // every process when another process resumes from a delay in the same
  // time step and then waits for an edge of the same signal, as the
  // benches' monitors do at each falling edge of core_clk.
  longint core_rises = 0;
  longint cfg_rises  = 0;
  longint scan_rises = 0;
  int     reports    = 0;

  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    real value;
    value = $realtime;
    return longint'(value * 1000.0);
  endfunction

  function automatic bit near(real a, real b);
    return (a - b <= TOLERANCE_NS) && (b - a <= TOLERANCE_NS);
  endfunction

  function automatic void report(string text);
    if (reports < REPORT_LIMIT)
      fail($sformatf("clock check: %s", text));
    reports++;
  endfunction

  // rising edges against elapsed time over the period, within one edge
  function automatic void check_count(string name, longint rises, real from_ns, real to_ns, real period);
    real expected;
    expected = (to_ns - from_ns) / period;
    if (real'(rises) - expected > 1.0 || expected - real'(rises) > 1.0)
      fail($sformatf("clock check: %s rose %0d times in %0.3f ns, %0.2f periods of %0.7f ns", name, rises,
                     to_ns - from_ns, expected, period));
  endfunction

  // Rising edge n of core_clk stands at grid point n, rounded once.
  always @(posedge core_clk)
    if (now_ps() > 0) begin
      core_rises++;
      if (now_ps() != grid_ps(period_ns, real'(core_rises)))
        report($sformatf("core_clk rising edge %0d at %0d ps, its grid point at %0d ps", core_rises, now_ps(),
                         grid_ps(period_ns, real'(core_rises))));
    end

  // Every cfg_clk edge stands at a core_clk rising edge's grid point, in its
  // time step, and its rising edges two core periods apart (1:2).
  if (CFG) begin : gen_cfg
    longint last_point = 0;  // core grid point of the last rising edge

    always @(posedge cfg_clk or negedge cfg_clk)
      if (now_ps() > 0) begin
        longint point;
        point = longint'(now_ns() / period_ns);
        if (now_ps() != grid_ps(period_ns, real'(point)))
          report($sformatf("cfg_clk edge at %0d ps, the nearest core_clk rising edge at %0d ps", now_ps(),
                           grid_ps(period_ns, real'(point))));
        else if (cfg_clk) begin
          if (cfg_rises > 0 && point - last_point != 2)
            report($sformatf("cfg_clk rising edges at %0d and %0d ps, %0d core periods apart, 2 expected",
                             grid_ps(period_ns, real'(last_point)), now_ps(), point - last_point));
          cfg_rises++;
          last_point = point;
        end
      end
  end

  if (SCAN) begin : gen_scan
    always @(posedge scan_clk)
      if (now_ps() > 0)
        scan_rises++;
  end

  // --------------------------------------------------------------------------
  // ADC clocks
  // --------------------------------------------------------------------------

  // The bench sets a new phase at a drive point and the clock takes it after
  // its next falling edge: a rising edge stands either on the grid of the
  // last one's phase, at half a period of low time, or on the grid of the
  // phase set now, after a low time of at least half a period and less than
  // one and a half.
  longint adc_rises [ADC]      = '{default: 0};    // over the stretch of steady phase
  real    adc_stretch_ns [ADC] = '{default: 0.0};  // first rising edge of the stretch
  real    adc_rise_ns [ADC]    = '{default: 0.0};
  bit     adc_risen [ADC]      = '{default: 0};

  function automatic real grid_offset(real time_ns, int phase_ps);
    real position;
    position = (time_ns - real'(phase_ps) / 1000.0) / period_ns;
    return (position - real'(longint'(position))) * period_ns;
  endfunction

  for (genvar k = 0; k < ADC; k++) begin : gen_adc
    real fall_ns  = 0.0;
    int  phase_ps = 0;  // phase of the last rising edge
    int  reports  = 0;

    function automatic void adc_report(string text);
      if (reports < REPORT_LIMIT)
        fail($sformatf("clock check: adc_clk[%0d] %s", k, text));
      reports++;
    endfunction

    always @(posedge adc_clk[k]) if (now_ps() > 0) begin
      real now;
      real low;
      int  phase_now;

      now       = now_ns();
      phase_now = signed'(adc_phase_ps[k]);
      if (!adc_risen[k]) begin
        if (!near(grid_offset(now, phase_now), 0.0))
          adc_report($sformatf("first rising edge at %0.3f ns off the grid of phase %0d ps", now, phase_now));
        phase_ps          = phase_now;
        adc_stretch_ns[k] = now;
      end
      else begin
        low = now - fall_ns;
        if (near(grid_offset(now, phase_ps), 0.0)) begin
          if (!near(low, 0.5 * period_ns))
            adc_report($sformatf("low for %0.4f ns before %0.3f ns at a steady phase of %0d ps", low, now,
                             phase_ps));
        end
        else if (phase_now != phase_ps && near(grid_offset(now, phase_now), 0.0)) begin
          if (low < 0.5 * period_ns - TOLERANCE_NS || low >= 1.5 * period_ns - TOLERANCE_NS)
            adc_report($sformatf("low for %0.4f ns before %0.3f ns across a phase change from %0d to %0d ps", low,
                             now, phase_ps, phase_now));
          check_count($sformatf("adc_clk[%0d]", k), adc_rises[k], adc_stretch_ns[k], adc_rise_ns[k] + period_ns,
                      period_ns);
          adc_rises[k]      = 0;
          adc_stretch_ns[k] = now;
          phase_ps          = phase_now;
        end
        else
          adc_report($sformatf("rising edge at %0.3f ns off the grid of phase %0d ps (now %0d ps)", now, phase_ps,
                           phase_now));
      end
      adc_rises[k]++;
      adc_risen[k]   = 1;
      adc_rise_ns[k] = now;
    end

    always @(negedge adc_clk[k]) begin
      real high;
      if (adc_risen[k]) begin
        fall_ns = now_ns();
        high    = fall_ns - adc_rise_ns[k];
        if (!near(high, 0.5 * period_ns))
          adc_report($sformatf("high for %0.4f ns before %0.3f ns, half a period is %0.4f ns", high, fall_ns,
                           0.5 * period_ns));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts at the end of a run
  // --------------------------------------------------------------------------

  // Called by the bench before its verdict. core_clk rises at whole periods
  // from the first, cfg_clk every two, scan_clk every 10 ns; each ADC clock's
  // last stretch ends at the run's end.
  task automatic final_check();
    real now;
    now = now_ns();
    check_count("core_clk", core_rises, 0.0, now, period_ns);
    if (CFG)
      check_count("cfg_clk", cfg_rises, 0.0, now, 2.0 * period_ns);
    if (SCAN)
      check_count("scan_clk", scan_rises, 0.0, now, SCAN_PERIOD_NS);
    for (int k = 0; k < ADC; k++) begin
      if (!adc_risen[k])
        fail($sformatf("clock check: adc_clk[%0d] never rose in %0.3f ns", k, now));
      else
        check_count($sformatf("adc_clk[%0d]", k), adc_rises[k], adc_stretch_ns[k], now, period_ns);
    end
  endtask

endmodule
