.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

==========================
Plankton-BBC design review
==========================

1  Findings on the plan
=======================

The plan was reviewed against the customer's requirements before any design
work. The review worked concrete cases through it and recomputed its budgets,
and reported only faults it could show. Each fault is listed in this table
with its failing case, its severity, the fix now in the Plankton-BBC
specification (cited by section) and the test or run that covers it, with
its result. Bench runs are named by their ``+test`` plusarg, and "passes"
means that the run passes in the sign-off command's bench check at both
levels: in run 03 on the RTL, in every CI run since, and in the sign-off
runs of the partition (run 05, and again in run 12) and of the top
(run 12), where it also passes on the top's synthesized and final
netlists. A row marked "not run" has no test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``adc_rst_n0`` pulsed in mid-traffic restarts the write pointer at 0
       while reads go on. Stale words leave as valid, and after the release
       the read lag is anything from 0 to 7. At 0 or 1 every later sample of
       the channel is corrupt until a core reset. A core reset alone, or a
       power-up with the ADC released 1,006 cycles early, does the same.
     - high
     - A reset of either side restarts the FIFO. The write side's reset state
       crosses by synchronizer, the channel holds with zero lanes until the
       synchronized fill reaches the start fill, and reading restarts from
       the current synchronized write pointer (sections 2.7, 6.1).
     - Bench ``reset_adc`` and ``reset_core``, each reset alone in
       mid-traffic at every FIFO phase against the model. Passes (runs 03,
       05 and 12).
   * - R2
     - The synchronized fill lags the true fill by up to about 2 ns. A start
       at 4 of 8 entries gives a true fill of 7 to 9, and at 9 a word is
       overwritten before it is read for the rest of the session.
     - high
     - The start fill is derived so that the true fill is centred with two
       entries of margin each way at the worst ADC phase, else the FIFO has
       16 entries (section 6.2).
     - Bench ``adc_phase``, phase swept across the core period in steps of at
       most 100 ps. Passes (runs 03, 05 and 12).
   * - R3
     - At a bank swap at frame boundary B, the last beat's LSB bytes are
       written at B + 1 and B + 2 into the new bank, whose valid bit was just
       cleared. The new integration starts with one bin carrying the old
       count, and the finished bank is two counts short.
     - high
     - Each byte carries the bank tag of its read, which steers the read-data
       mux, the write port, the valid bit and the forward compare
       (section 3.2).
     - Bench ``hist_swap``, totals equal to the sample count over several
       swaps with same-bin runs at each swap. Passes (runs 03, 05 and 12).
   * - R4
     - An AXI read of the finished bank accepted just before that bank
       becomes active again returns a word of the new integration. A read in
       the two cycles after a swap misses the last writes.
     - medium
     - A histogram read carries the sequence number at acceptance, a swap
       between acceptance and the SRAM read gives SLVERR, and the finished
       bank is readable from three cycles after the swap (interface
       specification, section 5).
     - Bench ``hist_swap``, AXI reads placed in each cycle around a swap.
       Passes (runs 03, 05 and 12).
   * - R5
     - A one-cycle step strobe from the loop reaches a cfg register only when
       it falls on a cfg edge. In about half of all start-ups g and p never
       move, and timing analysis passes the path.
     - high
     - g and p live on core_clk in ``irr_loop``. An AXI write reaches them as
       a one-cycle load that wins over a step, and only levels and handshakes
       cross between cfg_clk and core_clk (sections 3.4, 3.6).
     - Bench ``loop``, convergence from both cfg phases and a write in the
       cycle of a step. Passes (runs 03, 05 and 12).
   * - R6
     - After core reset the frame runs at an arbitrary phase. In three
       start-ups of four the first PPS makes two beats 1 to 3 cycles apart,
       cuts the CIC and FIR schedule and lets a histogram read meet a write
       of the same word.
     - high
     - The frame is aligned once, at the first PPS after core reset. Outputs
       and integrations wait for it, and a later PPS off phase 0 only sets a
       sticky status bit (section 3.1).
     - Bench ``pps``, a PPS at each frame phase after reset and in
       mid-integration. Passes (runs 03, 05 and 12).
   * - R7
     - An order-4 CIC decimating by 4 leaves the alias of -150 MHz only
       13.4 dB below the +100 MHz passband edge, and no filter after the
       fold can remove it.
     - medium
     - The CIC decimates by 2 and a compensation FIR by 2. The specification
       states the passband and the alias rejection that the model measures
       (section 2.6).
     - Model tone sweep, then bench ``tones`` with the RTL matching the model
       bit for bit. Passes (runs 03, 05 and 12).
   * - R8
     - An even Hilbert length has a half-sample group delay that the I path
       cannot match, which costs image rejection up to 45 degrees of phase
       error at 250 MHz. Lengths of 4m + 1 add zero end taps.
     - medium
     - NTAPS is one of 23, 27, ..., 47, and any other length fails to
       elaborate (section 2.4).
     - Bench ``tones``, image rejection of model and RTL with a tone in each
       sideband. Passes (runs 03, 05 and 12).
   * - R9
     - cfg_clk created as a generated clock on its port has no path from
       core_clk. The timer warns (1062) and ``check_setup
       -generated_clocks`` fails.
     - high
     - cfg_clk is a 2.0 ns clock on its port with the same time origin, no
       clock group and inter-clock uncertainty for the port alignment. The
       pair is listed as related clocks (section 4.3).
     - Sign-off constraint check in func. Passes in the early sign-off run
       of each level, and in the whole runs of the partition (run 05) and
       the top (run 12), ``generated_clocks/func`` included.
   * - R10
     - The top's core and cfg registers share no clock pin. The derates cost
       about 23 ps at FF against 13 ps of natural margin, so about 1,000
       short paths, with scan's 900 buffers and the SRAM inputs, would use up
       the 8% hold-buffer budget.
     - medium
     - The cfg tree is balanced to the core leaves, the top's leaves hang on
       the trunk's last common buffers, and the hold-buffer area is budgeted
       by source (sections 4.2, 4.3, 10).
     - Hold-buffer area by source from the routed top, against 8%
       (``make targets LEVEL=bbc_top``). Run 12, on the top's final
       database: 1,881 hold buffers, 3.18% of cell area (scan 2.12%, core
       and cfg paths 0.68%, SRAM inputs 0.37%, partition boundary 0.02%).
       Passes.
   * - R11
     - A partition at its full 80 ps of skew, plus offsets at its port
       registers, the views' 25 ps clock-port driver and the drift from SS to
       FF, reaches 97 to 112 ps across the hierarchy against 100 ps.
     - medium
     - A partition plans 60 ps and the remaining 40 ps is split between the
       trunk, the top's leaves and the views' error. The top balances to the
       routed partition's latency at SS and at FF (section 4.2).
     - Flat skew over all core registers at SS and FF
       (``make flat-timing``). Run 12, on the top's final database:
       31.6 ps at SS, 27.0 ps at TT and 25.1 ps at FF over all registers of
       the top and the four partitions (50.6 ps at SS in run 09). Passes.
   * - R12
     - In shift both trees of a partition carry scan_clk with about 200 ps
       of skew. The FIFO's functional paths then become hold paths, about
       90 ps short on 20 endpoints.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so hold is
       repaired for both modes, and the ADC trees' insertion in shift is kept
       near the core tree's. At the top, the ECO pads scan_clk's branch to
       each ADC mux until it reaches the partition's adc_clk pin 20 ps after
       its core_clk pin at FF (section 7).
     - Sign-off hold in shift at FF. Run 05: the partition's hold slack in
       shift at FF is +11.1 ps, and the whole sign-off run passes. Run 09:
       flat timing missed by 145.8 ps at SS and 126.5 ps at FF on these FIFO
       paths, as scan_clk reached the adc_clk pins about 150 ps (FF) before
       the core_clk pins. Run 12, with the pads (5 to 7 a channel): the
       top's own shift hold is +6.8 ps at FF in the sign-off run, on an
       AXI write-data input, and the flat shift hold +30.3 ps at SS and
       +11.1 ps at FF, the latter on a scan path of channel 0's
       compensation filter (``u_channel0/u_comp_fir/pairs[13][0]`` to the
       scan input of ``pairs[13][3]``). Passes, with 6.8 ps of margin.
   * - R13
     - The top's ADC test mux delays the clock and not the data, so all 64
       ADC bits miss hold by 15 to 20 ps at FF in top and flat timing.
     - low to medium
     - The partition's ADC budget is the die-pin window less a bound of
       40 ps each way on the top's clock-minus-data delay, and each ADC mux
       sits beside its pin group (section 4.4).
     - Top and flat hold at FF on the ADC inputs. Run 12: the top's func
       hold is +10.6 ps at FF in the sign-off run, and the flat func hold
       +11.1 ps at FF, each over all endpoints, the ADC inputs included.
       Passes; the ADC inputs keep 60.2 ps of hold at FF
       (``scripts/port_latency.tcl``, run 12).
   * - R14
     - Supply pins of the top on M8 break its M7 layer limit and take M8
       from the chip.
     - medium
     - The top's grid ends on M7, whose straps are its supply pins, and the
       top's limits hold the supply to M7 (section 9).
     - Sign-off routing and IR drop at the top. Run 09, recorded run:
       the routing check passed, and the static drop was 2.24% on VDD and
       2.27% on VSS against 2%, worst at channel 0's west SRAM. Run 12,
       with each SRAM given M5 straps of its own (since run 10b): routing
       passes, 6 of 6, and the drop is 1.16% on VDD and 1.09% on VSS at
       152.9 mW. Passes.

The review also recomputed the following and found them within budget: the
rates of eight 16-bit streams at 250 MS/s in 128 bits every 4 cycles, the 25
of 28 cycles of latency, the 54 by 108 um partition at 58%, the pin counts
(201 south pins on 276 um, 18 and about 120 on a partition's edges), the
histogram update at SS (about 610 of 1,000 ps), the NCO and CIC loops, the
output bus over the partitions on M7 (about 20 ps of wire) and the split of
the static drop into 1% and 2%.


2  Findings on the revised plan
===============================

The plan with the fixes above was reviewed again and four more faults were
shown. They are listed in this table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The top's static IR-drop run loads its grid with the top's own
       16,000 cells and the SRAMs only. The partitions, about 104,000 of the
       block's 120,000 cells, draw their current through the top's M7 straps
       to their M6 pins, so the run understates the drop in the top's grid
       and can pass the 2% share when the real drop is over it.
     - high
     - The top's drop analysis includes each partition's current at its M6
       pins, taken from the partition's power in the sustained-workload run
       (section 9).
     - Bench ``workload`` for the activity, then sign-off IR drop at the top
       with the partitions' current. Run 12, sign-off run: each
       partition counted at the 20.27 mW of its own run (run 05), 152.9 mW
       in all at TT, and the static drop 1.16% on VDD and 1.09% on VSS
       against 2%. Passes. The drop is an estimate, since each SRAM counts
       at its typical view's 5.51 mW plus the assumed 2 mW. Run 09's
       recorded run had counted no partition current (71.8 mW).
   * - S2
     - The delays of the core_clk and cfg_clk ports are set against the
       clock at the block's port, while the port registers are clocked about
       450 ps later and the chip clocks the formatter and the 1PPS source
       with its own insertion. Both blocks pass sign-off, and then
       ``out_data`` against its 0.45 ns window and ``pps_in`` against its
       0.55 ns window fail in the chip.
     - high
     - Every core_clk and cfg_clk port delay is referenced to the mean clock
       arrival at the block's port registers. The interface specification
       states the clock latency and tolerance per corner that the chip must
       match at the neighbouring blocks (interface specification,
       section 2.3).
     - Sign-off port budgets and skew at the port registers, with the
       stated latency. Run 12, sign-off run: every port budget of func
       mode is timed against the mean register arrival and met, and the
       port registers lie at most 18.0 ps (core_clk) and 10.8 ps (cfg_clk)
       from the mean at SS, against 50 and 100 ps. Passes. The latency and
       its tolerance per corner, measured by ``scripts/port_latency.tcl``
       on run 12, are listed in the table below and in the interface
       specification, section 2.3. Whether the chip clocks the neighbours
       within them is the chip's check, not run here.
   * - S3
     - After a FIFO restart or the first frame alignment, ``smp_valid`` rises
       while the Hilbert filter, the CIC and the compensation FIR still hold
       samples from before the break. The first beats mix two streams and are
       counted in the histograms, the power sums and the loop.
     - medium
     - The channel holds for HOLD_CYCLES, which cover the pipeline latency
       and the whole filter memory rounded up to whole frames. During the
       hold its lanes read zero and nothing is counted (section 2.7;
       interface specification, section 6.3).
     - Bench ``reset_adc``, ``reset_core`` and ``pps``, bit-exact from the
       first beat after the hold and histogram totals equal to the valid
       beats. Passes (runs 03, 05 and 12).
   * - S4
     - Software reads the low word of a 40-bit count or a 64-bit power sum,
       an integration ends, and it reads the high word of the next
       integration. The value is wrong by up to 2^32 counts.
     - medium
     - A LO read latches the high word of the same snapshot, and a HI read
       returns the latched word (interface specification, section 5).
     - Bench ``axi`` and ``hist_swap``, LO and HI pairs split across a
       swap. Passes (runs 03, 05 and 12).

The latency of each clock from its port to the reference of its ports, and
the tolerance of the neighbouring blocks' clocks, which cover S2, are listed
in this table. A tolerance of -a / +b ps lets a neighbour's registers be
clocked up to a ps earlier or b ps later with every port path still met.
The figures come from ``scripts/port_latency.tcl`` on the top's final
database of run 12 with extracted parasitics.

==============================  ================  ================  ================
clock or neighbour              SS, 0.63 V        TT                FF
==============================  ================  ================  ================
core_clk latency                407.5 ps          299.1 ps          237.8 ps
formatter (``out_*``)           -287 / +124 ps    -356 / +86 ps     -392 / +63 ps
1PPS source (``pps_in``)        -63 / +186 ps     -28 / +266 ps     -10 / +308 ps
cfg_clk latency                 405.8 ps          298.4 ps          236.1 ps
AXI master (``s_axi_*``)        -65 / +68 ps      -40 / +61 ps      -26 / +41 ps
==============================  ================  ================  ================
