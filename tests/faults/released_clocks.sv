  // ---- test fixture: the clock generation of release 1.1's bench ----
  // Copied as text from tb/bbc_tb.sv of release 1.1 (commit 7bd21ab) with
  // ECO 1's bench patch applied, as the grade's configuration ran it in run
  // 16. scripts/clock_check_fault.sh puts it in place of the bench's lines
  // between its two 'clock generation' markers, to show that the clock check
  // refuses it at 0.9765625 ns; no other bench or run uses it.
  // scan_clk runs at its shift rate in every run while test_mode is low, so a
  // clock mux that lets it through corrupts the functional clocks.
  initial begin
    scan_clk = 1'b0;
    #(2.5 * period);
    forever begin
      #(5.0 * period) scan_clk = 1'b1;
      #(5.0 * period) scan_clk = 1'b0;
    end
  end

  // Core edges fall at whole multiples of the period, counted from 1. cfg_clk
  // rises on every other core edge, the odd ones with +cfg_phase=1.

  initial begin
    core_clk = 1'b0;
    #(0.5 * period);
    forever begin
      #(0.5 * period) core_clk = 1'b1;
      #(0.5 * period) core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #((cfg_phase != 0 ? 1.0 : 2.0) * period);
    forever begin
      cfg_clk = 1'b1;
      #(period) cfg_clk = 1'b0;
      #(period);
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  // The ADC clocks run on a grid of the core period shifted by their phase.
  // After a phase change the next edge keeps at least half a period of low
  // time, so the clock never glitches. The low-time test allows 1 fs for the
  // rounding of the real times, because an exact half period could compare
  // short and drop a whole edge (at 256.33 ns and 131,073.33 ns for 330 ps).

  for (genvar k = 0; k < 4; k++) begin : gen_adc
    initial begin
      real next_rise;
      real phase_ns;

      adc_clk[k] = 1'b0;
      forever begin
        phase_ns  = adc_phase_ps[k] / 1000.0;
        next_rise = ($floor(($realtime - phase_ns) / period) + 1.0) * period + phase_ns;
        if (next_rise < $realtime + 0.5 * period - 1.0e-6)
          next_rise = next_rise + period;
        #(next_rise - $realtime) adc_clk[k] = 1'b1;
        #(0.5 * period) adc_clk[k] = 1'b0;
      end
    end
