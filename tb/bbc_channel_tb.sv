// ============================================================================
// bbc_channel_tb.sv : port-level bench of the channel partition
// ============================================================================

`timescale 1ns/1ps

module bbc_channel_tb;

  import bbc_tb_pkg::*;
  import bbc_tb_clock_pkg::*;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam int     PERIOD_SAMPLES    = 1024;
  localparam int     PERIOD_BEATS      = 256;
  localparam int     MAX_ALIGNMENTS    = 64;
  localparam int     TABLE_WORDS       = MAX_ALIGNMENTS * PERIOD_BEATS;
  localparam int     CASE_WORDS        = 8;

  localparam int     ADC_RESET_CYCLES  = 8;
  localparam int     CORE_RESET_CYCLES = 64;
  localparam int     HOLD_CYCLES       = 108;
  localparam int     START_FILL        = 2;
  localparam int     FILL_MIN          = 2;
  localparam int     FILL_MAX          = 4;

  // core_rst_n is registered at the port, so the cleared outputs show two
  // cycles after the port first reads it low
  localparam int     RESET_LATENCY     = 2;

  // The fill on sts_fill reaches the start fill in cycle v, one cycle after
  // the read side decided on it. RUN starts at the edge ending cycle v - 1,
  // and the first word is read at the edge ending cycle v, so it stands in
  // the read register in cycle v + 1, where the hold count starts.
  localparam int     FIRST_READ_DELAY  = 1;

  // sts_hold is a register behind the read side's state and the hold count.
  // After an ADC reset it rises within the reset's crossing (6 cycles) plus
  // those two registers, and it shows the last count cycle, start + 107, in
  // the cycle after.
  localparam int     ADC_HOLD_BOUND    = 8;
  localparam int     HOLD_FALL_DELAY   = 1;
  localparam int     FILL_START_BOUND  = 20;

  localparam int     EPISODE_BEATS     = 32;
  localparam int     RESTARTS          = 4;
  localparam longint NEVER             = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam longint WATCHDOG_CYCLES   = 8000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        adc_clk;
  logic        adc_rst_n;
  logic [15:0] adc_data;
  logic        core_clk;
  logic        core_rst_n;
  logic [15:0] ctl_gain;
  logic [15:0] ctl_phase;
  logic [31:0] ctl_nco_freq;
  logic [1:0]  ctl_frame;
  logic        ctl_sync;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        sts_hold;
  logic [4:0]  sts_fill;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  bbc_channel dut (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_gain     (ctl_gain),
    .ctl_phase    (ctl_phase),
    .ctl_nco_freq (ctl_nco_freq),
    .ctl_frame    (ctl_frame),
    .ctl_sync     (ctl_sync),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .sts_hold     (sts_hold),
    .sts_fill     (sts_fill),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Options and case
  // ==========================================================================

  real         period;
  string       case_name;
  int          adc_phase_ps;

  logic [15:0] stimulus [0:PERIOD_SAMPLES - 1];
  logic [31:0] expected [0:TABLE_WORDS - 1];
  logic [31:0] case_words [0:CASE_WORDS - 1];
  int          alignments;

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  initial begin
    string base;

    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    case_name = "work0";
    void'($value$plusargs("case=%s", case_name));
    adc_phase_ps = 130;
    void'($value$plusargs("adc_phase_ps=%d", adc_phase_ps));

    base = {"tests/cases/", case_name};
    alignments = 0;
    if (!file_present({base, ".stim.hex"}) || !file_present({base, ".beats.hex"}) ||
        !file_present({base, ".regs.hex"})) begin
      fail($sformatf("case %s missing in tests/cases", case_name));
      finish_run();
    end
    for (int index = 0; index < TABLE_WORDS; index++)
      expected[index] = '0;
    $readmemh({base, ".stim.hex"}, stimulus);
    $readmemh({base, ".regs.hex"}, case_words);
    alignments = int'(case_words[3]);
    if (alignments < 1 || alignments > MAX_ALIGNMENTS) begin
      fail($sformatf("case %s gives %0d alignments", case_name, alignments));
      finish_run();
    end
    $readmemh({base, ".beats.hex"}, expected, 0, alignments * PERIOD_BEATS - 1);
  end

  // ==========================================================================
  // Clocks and ADC drive
  // ==========================================================================

  // clock generation: begin
  // Every edge stands at an absolute time on the grid of the core period,
  // rounded once to the 1 ps precision (bbc_tb_clock_pkg), so that rounding
  // never accumulates at any period.

  // core edges at whole multiples of the period, counted from 1
  longint cycle;

  initial begin
    longint half;
    core_clk = 1'b0;
    half     = 2;
    forever begin
      wait_until_ps(grid_ps(period, 0.5 * real'(half)));
      core_clk = !half[0];
      half++;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  // adc_clk on the core grid shifted by the phase, from the second point
  initial begin
    longint index;
    real    phase_ns;
    adc_clk  = 1'b0;
    phase_ns = 0.001 * adc_phase_ps;
    index    = 1;
    forever begin
      wait_until_ps(adc_rise_ps(period, phase_ns, index));
      adc_clk = 1'b1;
      wait_until_ps(adc_rise_ps(period, phase_ns + 0.5 * period, index));
      adc_clk = 1'b0;
      index++;
    end
  end
  // clock generation: end

  // clocks against their periods, checked through the run and at its end
  bbc_tb_clock_check #(.ADC(1), .CFG(0), .SCAN(0)) u_clock_check (
    .core_clk     (core_clk),
    .cfg_clk      (1'b0),
    .scan_clk     (1'b0),
    .adc_clk      (adc_clk),
    .adc_phase_ps (32'(adc_phase_ps)),
    .period_ns    (period)
  );

  // samples launched a quarter period after the rising edge
  int sample_index;

  initial begin
    adc_data = '0;
    sample_index = 0;
    forever begin
      @(posedge adc_clk);
      #(0.25 * period);
      adc_data = stimulus[sample_index];
      sample_index = (sample_index + 1) % PERIOD_SAMPLES;
    end
  end

  // drive point of the core domain
  task automatic core_step();
    @(posedge core_clk);
    #(0.25 * period);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      core_step();
  endtask

  // free-running frame counter: ctl_frame reads cycle modulo 4
  initial begin
    ctl_frame = '0;
    forever begin
      core_step();
      ctl_frame = 2'(cycle);
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Cycle x runs from core edge x to edge x + 1. Every port is read late in
  // the cycle, after the drive point.

  longint reset_from;
  longint reset_to;
  longint sync_cycle;
  longint read_start;
  longint fill_watch_from;
  longint fill_steady_from;
  longint hold_from;
  longint dont_care_before;

  logic [1:0]  last_frame;
  logic        last_reset_n;
  logic        reset_n_before;
  logic        last_adc_reset_n;
  logic [31:0] last_data;
  logic        last_valid;
  logic [4:0]  last_fill;

  int          candidates [$];
  int          episode;
  int          episode_beats;
  int          beats_checked;
  int          loads_checked;
  int          residues_seen;

  function automatic longint count_start();
    if (sync_cycle == NEVER || read_start == NEVER)
      return NEVER;
    return (sync_cycle > read_start) ? sync_cycle : read_start;
  endfunction

  // an episode runs from the start of a hold count to the next restart
  function automatic void end_episode(string cause);
    if (count_start() == NEVER)
      return;
    if (episode_beats < EPISODE_BEATS)
      fail($sformatf("cycle %0d: %s after only %0d valid beats since the hold", cycle, cause, episode_beats));
    episode++;
    episode_beats = 0;
    candidates.delete();
  endfunction

  // bit-exact lanes: some alignment d of the model gives this beat and
  // every beat since the hold
  function automatic void check_beat(logic [31:0] beat);
    int kept [$];

    if (candidates.size() == 0) begin
      for (int d = 0; d < alignments; d++)
        for (int j = 0; j < PERIOD_BEATS; j++)
          if (expected[d * PERIOD_BEATS + j] == beat)
            kept.push_back(d * PERIOD_BEATS + (j + 1) % PERIOD_BEATS);
      if (kept.size() == 0)
        fail($sformatf("cycle %0d: first beat %08h after the hold is no beat of the model", cycle, beat));
    end
    else begin
      foreach (candidates[n])
        if (expected[candidates[n]] == beat)
          kept.push_back((candidates[n] / PERIOD_BEATS) * PERIOD_BEATS +
                         (candidates[n] % PERIOD_BEATS + 1) % PERIOD_BEATS);
      if (kept.size() == 0)
        fail($sformatf("cycle %0d: beat %08h, model %08h (d %0d, beat %0d)", cycle, beat,
                       expected[candidates[0]], candidates[0] / PERIOD_BEATS,
                       candidates[0] % PERIOD_BEATS));
    end
    candidates = kept;
    beats_checked++;
    episode_beats++;
  endfunction

  task automatic monitor_cycle();
    longint start;
    bit     in_reset;
    bit     load;
    bit     changed;

    in_reset = (reset_from != NEVER) && cycle >= reset_from + RESET_LATENCY &&
               (reset_to == NEVER || cycle <= reset_to + RESET_LATENCY);

    // events at the ports
    if (!core_rst_n && last_reset_n) begin
      end_episode("core reset");
      reset_from       = cycle;
      reset_to         = NEVER;
      sync_cycle       = NEVER;
      read_start       = NEVER;
      fill_watch_from  = NEVER;
      fill_steady_from = NEVER;
      hold_from        = cycle + RESET_LATENCY;
      dont_care_before = cycle + RESET_LATENCY;
    end
    if (core_rst_n && !last_reset_n && cycle > 0) begin
      reset_to        = cycle - 1;
      fill_watch_from = cycle;
    end
    if (!adc_rst_n && last_adc_reset_n) begin
      end_episode("ADC reset");
      read_start       = NEVER;
      fill_watch_from  = NEVER;
      fill_steady_from = NEVER;
      hold_from        = cycle + ADC_HOLD_BOUND;
      dont_care_before = cycle + ADC_HOLD_BOUND;
    end
    if (adc_rst_n && !last_adc_reset_n && core_rst_n)
      fill_watch_from = cycle;
    if (ctl_sync) begin
      if (ctl_frame != 2'd0)
        fail($sformatf("cycle %0d: bench drove ctl_sync at frame phase %0d", cycle, ctl_frame));
      if (read_start == NEVER)
        fail($sformatf("cycle %0d: ctl_sync before the FIFO started reading", cycle));
      sync_cycle = cycle;
    end

    // start of reading, seen as the fill reaching the start fill
    if (fill_watch_from != NEVER && read_start == NEVER && cycle > fill_watch_from) begin
      if (sts_fill >= 5'(START_FILL) && last_fill < 5'(START_FILL)) begin
        read_start       = cycle + FIRST_READ_DELAY;
        fill_steady_from = cycle;
        residues_seen   |= 1 << int'(read_start % 4);
        note($sformatf("cycle %0d: fill %0d, count from cycle %0d (modulo 4: %0d)", cycle, sts_fill,
                       read_start, read_start % 4));
      end
      else if (cycle > fill_watch_from + FILL_START_BOUND) begin
        fail($sformatf("cycle %0d: fill did not reach %0d within %0d cycles of the release", cycle,
                       START_FILL, FILL_START_BOUND));
        fill_watch_from = NEVER;
      end
    end
    start = count_start();

    // outputs in core reset
    if (in_reset) begin
      if (smp_valid !== 1'b0 || smp_data !== '0)
        fail($sformatf("cycle %0d: in core reset smp_valid %b smp_data %08h", cycle, smp_valid, smp_data));
      if (sts_hold !== 1'b1)
        fail($sformatf("cycle %0d: in core reset sts_hold %b", cycle, sts_hold));
      if (sts_fill !== '0)
        fail($sformatf("cycle %0d: in core reset sts_fill %0d", cycle, sts_fill));
    end

    // smp_* change only on the edge that ends a frame-0 cycle
    load    = (last_frame == 2'd0);
    changed = (smp_data !== last_data) || (smp_valid !== last_valid);
    if (cycle > RESET_LATENCY && changed && !load && reset_n_before !== 1'b0)
      fail($sformatf("cycle %0d: smp_* changed on an edge ending frame phase %0d (%0d,%08h to %0d,%08h)",
                     cycle, last_frame, last_valid, last_data, smp_valid, smp_data));

    // lanes are zero while held
    if (cycle > RESET_LATENCY && smp_valid === 1'b0 && smp_data !== '0)
      fail($sformatf("cycle %0d: smp_valid low with smp_data %08h", cycle, smp_data));

    // validity of each load against the hold count
    if (load && !in_reset && reset_n_before !== 1'b0 && cycle > RESET_LATENCY &&
        cycle - 1 >= dont_care_before) begin
      bit expect_valid;
      expect_valid = (start != NEVER) && (cycle - 1 >= start + HOLD_CYCLES);
      loads_checked++;
      if (smp_valid !== expect_valid)
        fail($sformatf("cycle %0d: beat loaded at cycle %0d has smp_valid %b, expected %0d (count from %0d)",
                       cycle, cycle - 1, smp_valid, expect_valid, start == NEVER ? -1 : start));
      else if (expect_valid && last_valid !== 1'b1)
        note($sformatf("cycle %0d: first valid beat, loaded %0d cycles after the count start", cycle,
                       cycle - 1 - start));
    end
    if (load && smp_valid === 1'b1 && !in_reset)
      check_beat(smp_data);
    else if (load && smp_valid !== 1'b1)
      candidates.delete();

    // sts_hold through the restart and the count
    if (!in_reset && hold_from != NEVER && cycle >= hold_from) begin
      if ((start == NEVER || cycle < start + HOLD_CYCLES + HOLD_FALL_DELAY) && sts_hold !== 1'b1)
        fail($sformatf("cycle %0d: sts_hold %b during the hold (count from %0d)", cycle, sts_hold,
                       start == NEVER ? -1 : start));
      if (start != NEVER && cycle >= start + HOLD_CYCLES + HOLD_FALL_DELAY && sts_hold !== 1'b0)
        fail($sformatf("cycle %0d: sts_hold %b after the hold (count from %0d)", cycle, sts_hold, start));
    end

    // fill once reading runs
    if (fill_steady_from != NEVER && cycle >= fill_steady_from &&
        (sts_fill < 5'(FILL_MIN) || sts_fill > 5'(FILL_MAX)))
      fail($sformatf("cycle %0d: sts_fill %0d outside %0d to %0d", cycle, sts_fill, FILL_MIN, FILL_MAX));

    reset_n_before   = last_reset_n;
    last_frame       = ctl_frame;
    last_reset_n     = core_rst_n;
    last_adc_reset_n = adc_rst_n;
    last_data        = smp_data;
    last_valid       = smp_valid;
    last_fill        = sts_fill;
  endtask

  longint monitor_point;

  initial begin
    reset_from       = 0;
    reset_to         = NEVER;
    sync_cycle       = NEVER;
    read_start       = NEVER;
    fill_watch_from  = NEVER;
    fill_steady_from = NEVER;
    hold_from        = RESET_LATENCY;
    dont_care_before = RESET_LATENCY;
    last_frame       = 2'd3;
    last_reset_n     = 1'b0;
    reset_n_before   = 1'b0;
    last_adc_reset_n = 1'b0;
    last_data        = '0;
    last_valid       = 1'b0;
    last_fill        = '0;
    episode          = 0;
    episode_beats    = 0;
    beats_checked    = 0;
    loads_checked    = 0;
    residues_seen    = 0;
    // at 0.75, 1.75, 2.75 ... core periods, on the grid
    monitor_point = 0;
    forever begin
      wait_until_ps(grid_ps(period, 0.75 + real'(monitor_point)));
      monitor_cycle();
      monitor_point++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    u_clock_check.final_check();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in case %s", failures, case_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_CYCLES * period);
    fail($sformatf("watchdog: %0d core cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  task automatic sync_pulse();
    while (2'(cycle + 1) != 2'd0)
      core_step();
    core_step();
    ctl_sync = 1'b1;
    core_step();
    ctl_sync = 1'b0;
  endtask

  task automatic adc_reset_pulse(int length);
    @(posedge adc_clk);
    #(0.25 * period);
    adc_rst_n = 1'b0;
    repeat (length)
      @(posedge adc_clk);
    #(0.25 * period);
    adc_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_step();
    core_rst_n = 1'b0;
    core_wait(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  // hold, then enough valid beats to lock onto the model and check it
  task automatic run_beats(int beats);
    core_wait(HOLD_CYCLES + 4 * beats + 16);
  endtask

  initial begin
    adc_rst_n    = 1'b0;
    core_rst_n   = 1'b0;
    ctl_sync     = 1'b0;
    ctl_gain     = '0;
    ctl_phase    = '0;
    ctl_nco_freq = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    #(0.1 * period);
    ctl_nco_freq = case_words[0];
    ctl_gain     = case_words[1][15:0];
    ctl_phase    = case_words[2][15:0];
    note($sformatf("case %s, ADC phase %0d ps, NCO %08h, g %04h, p %04h", case_name, adc_phase_ps,
                   ctl_nco_freq, ctl_gain, ctl_phase));

    // power-up with both resets at their minimum lengths
    fork
      begin
        repeat (ADC_RESET_CYCLES)
          @(posedge adc_clk);
        #(0.25 * period);
        adc_rst_n = 1'b1;
      end
      begin
        core_wait(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join

    // alignment and one whole stimulus period of beats
    core_wait(24);
    sync_pulse();
    run_beats(PERIOD_BEATS + 8);

    // ADC restarts whose release falls in each cycle of the frame
    for (int k = 0; k < RESTARTS; k++) begin
      while (2'(cycle) != 2'd1)
        core_step();
      adc_reset_pulse(ADC_RESET_CYCLES + k);
      run_beats(EPISODE_BEATS + 8);
    end

    // core reset in mid-traffic, then alignment again
    core_reset_pulse();
    core_wait(24);
    sync_pulse();
    run_beats(EPISODE_BEATS + 8);
    end_episode("end of run");

    if (residues_seen != 4'b1111)
      note($sformatf("count starts covered frame phases %b only", residues_seen[3:0]));
    note($sformatf("%0d loads checked, %0d beats bit-exact, %0d episodes", loads_checked, beats_checked,
                   episode));
    finish_run();
  end

endmodule
