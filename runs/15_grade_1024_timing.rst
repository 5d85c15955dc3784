.. ============================================================================
.. 15_grade_1024_timing.rst : release 1.1's layouts timed at grade 1024
.. ============================================================================

==============================================================
Run 15: release 1.1's layouts timed at grade 1024 (1.024 GHz)
==============================================================

Inputs
======

The databases are those of the working build, which equal run 14's byte
for byte (``md5sum``: partition final.odb d8c4ea54, final.v 6f2279c3;
release 1.1's top final.odb dd2fbadb, final.v 102d3479). Nothing in the
layout was changed. The constraints are the grade's SDC of both modes at
both levels, as committed in 213d152 (core and ADC clocks at 976.5625 ps,
cfg_clk at 1953.125 ps, one-period max delays of 976.5625 ps, every port
delay as at 1.0 GHz).

``signoff run signoff/bbc_channel_1024.toml --only timing`` and the same on
``signoff/bbc_top_1024.toml``, each with its own ``--out``, extracted the
parasitics afresh and timed both modes at SS, TT and FF::

    SIGNOFF PARTIAL bbc_channel_1024 (not signed off): 8 passed; not run: ...
    figures: period_ns=0.97656 setup_slack_ns=0.005471 hold_slack_ns=0.011084 timed_endpoints=15527
    SIGNOFF PARTIAL bbc_top_1024 (not signed off): 8 passed; not run: ...
    figures: period_ns=0.97656 setup_slack_ns=0.012098 hold_slack_ns=0.005586 timed_endpoints=18147

Every timing check passed at both levels (parasitics, electrical, slack 30
of 30 and 36 of 36, corners, constrained, clocks, exceptions, sdc), so no
path misses the grade and no ECO follows.

Slack by mode and corner
========================

The worst slack of each mode and corner is listed in this table, from the
sign-off command's figures, beside run 14's at 1.0 GHz.

=========  ======  ======  ===============  ===============
level      mode    corner  setup ps         hold ps
                           1.0 GHz / grade  1.0 GHz / grade
=========  ======  ======  ===============  ===============
partition  func    SS      28.9 / 5.5       - / 35.3
partition  func    TT      - / 67.0         - / 19.7
partition  func    FF      - / 95.6         11.1 / 11.1
partition  shift   SS      - / 891.9        - / 35.3
partition  shift   FF      - / 933.1        - / 11.1
top        func    SS      35.4 / 12.1      - / 34.7
top        func    TT      - / 144.8        - / 21.3
top        func    FF      - / 217.1        10.6 / 10.0
top        shift   SS      - / 932.8        - / 22.8
top        shift   FF      - / 952.5        6.8 / 5.6
=========  ======  ======  ===============  ===============

A dash is a figure that run 14's record does not give. The top's 1.0 GHz
hold figures are release 1.0's (run 14), and release 1.1's are +10.0 func
and +5.6 shift at FF, the grade's own, since hold does not depend on the
period. Setup falls by 23.4 ps, the difference of the two periods, on every
path timed within one core cycle.

Worst paths by kind
===================

``scripts/grade_paths.tcl`` (now ``make grade-paths``) sorted the paths of
each level by kind and gave the worst of each, on the parasitics of the
runs above, with the slow and fast libraries and the typical SRAM view.
The func-mode figures at SS (setup) and FF (hold) are listed in this table,
with the same script on run 14's parasitics and the 1.0 GHz SDC beside them.

=========  ==============================  ===============  ==========  =============================================
level      kind                            setup SS ps      hold FF ps  worst setup path at the grade
                                           1.0 / grade      grade
=========  ==============================  ===============  ==========  =============================================
partition  scan outputs                    29.1 / 5.6       40.0        ``u_control/phase[13]`` to ``scan_out[3]``
partition  output ports (functional)       59.4 / 35.9      45.0        ``u_sample_fifo/fill[3]`` to ``sts_fill[3]``
partition  register to register, core_clk  109.1 / 85.6     11.1        ``u_nco/sine_negative`` to
                                                                        ``u_mixer/.../lower_carry[17]``
partition  input ports (functional)        216.0 / 192.6    17.2        ``ctl_nco_freq[18]`` to
                                                                        ``u_control/frequency[18]``
partition  register to register, adc_clk   455.4 / 432.0    14.2        FIFO write side
partition  crossing adc_clk to core_clk    713.2 / 689.8    -           FIFO word to ``sample_i[7]``, max delay
top        scan outputs                    35.5 / 12.1      49.9        ``u_channel0/scan_out[4]`` to
                                                                        ``scan_out[4]``
top        input ports (functional)        78.1 / 31.2      11.7        ``s_axi_araddr[11]`` to
                                                                        ``u_axi_regs/s_axi_rdata[13]``
top        register to register, core_clk  83.7 / 60.3      10.0        ``u_packer/beat_new`` to
                                                                        ``gen_channel[2].u_irr_loop/block_count[9]``
top        crossing core_clk to cfg_clk    89.7 / 66.2      20.9        ``u_core_access/read_error`` to
                                                                        ``u_axi_regs/high_latch[2]``
top        crossing cfg_clk to core_clk    130.3 / 106.9    10.3        ``u_axi_regs/step_shift[1]`` to
                                                                        ``gen_channel[0].u_irr_loop/remaining[4]``
top        output ports (functional)       281.4 / 258.0    41.5        ``u_packer/out_data[32]`` to ``out_data[32]``
top        partition inputs (functional)   318.0 / 294.6    30.8        ``core_reset_n`` to ``u_channel0/core_rst_n``
top        partition outputs (functional)  332.0 / 308.6    48.0        ``u_channel0/sts_fill[0]`` to
                                                                        ``u_axi_regs/s_axi_rdata[0]``
top        SRAM outputs (read data)        380.8 / 357.3    173.4       SRAM ``rdata_out[3]`` to ``write_count[7]``
top        SRAM inputs                     527.4 / 504.0    18.7        ``write_count[20]`` to SRAM ``wdata_in[20]``
top        register to register, cfg_clk   1167.5 / 1120.6  12.4        cfg reset synchronizer to ``nco_word``
=========  ==============================  ===============  ==========  =============================================

The AXI inputs lose 46.9 ps, twice the others, because their 1.0 ns input
delay is timed within one cfg_clk period, which shrinks by that much. The
thinnest setup margins at both levels are scan ports
in func mode, which carry no data in that mode: ``scan_out[3]`` of the
partition at +5.5 ps and ``scan_out[4]`` of the top at +12.1 ps (sign-off
figures). The functional margins beside them are +35.9 ps at the
partition's ``sts_fill[3]`` output and +31.2 ps at the top's AXI input
``s_axi_araddr[11]``, and the worst register-to-register paths +85.6 ps
(partition) and +60.3 ps (top). The cfg_clk crossings keep +66.2 and
+106.9 ps, the SRAM read path +357.3 ps and the ADC-to-core crossing's max
delay +689.8 ps.

Scheduled offsets at the grade
==============================

``make grade-offsets RUN=15`` (scripts/offsets_table.sh with the grade's
functional SDC, on release 1.1's final database and the flow's extraction)
wrote doc/offsets_bbc_top_1024.rst. The offsets are the layout's and do not
change: the SRAM clock pins run 77 to 96 ps early at SS and 22 to 42 ps at
FF. The read-data paths that they serve keep 357 to 382 ps of setup at SS
(381 to 405 ps at 1.0 GHz, doc/offsets_bbc_top.rst), of which the offsets
buy 77 to 95 ps, and they cost 22 to 41 ps of hold at FF on those paths,
which keep at least 173 ps. The SRAM inputs that the early pins capture
keep 19 to 36 ps of hold at FF; moved to the mean register arrival they
would lose up to 9 ps, as at 1.0 GHz. Every figure rests on the SRAM's
typical view, so each is an estimate.

Own checks at the grade
=======================

``JOBS=3 make grade-checks`` on the same databases, with the flow's own
extraction:

===========================  ========================================================
check                        result
===========================  ========================================================
flat timing, the top with    func setup +31.2 ps (SS, ``s_axi_araddr[11]``), hold
the four partitions linked   +10.0 ps (FF); shift setup +870.7 ps, hold +10.0 ps (FF);
                             core_clk skew 37.9 ps and insertion 439.1 ps at SS;
                             ``flat_timing bbc_top: ... 0 failed``
level targets, partition     ``level_targets bbc_channel: 9 passed, 0 failed``
level targets, top           ``level_targets bbc_top: 24 passed, 0 failed`` (SLVT 20.1%,
                             hold buffers 3.15%, insertion 439.1 ps, skew 37.9 ps,
                             offsets within 120 ps)
pin order, both levels       ``PIN ORDER PASS bbc_channel: 138 signal pins``,
                             ``PIN ORDER PASS bbc_top: 363 signal pins``
===========================  ========================================================

The gate-level scan shift and four-state runs were not repeated at the
grade: they are zero-delay simulations of the same netlists, which run 14
passed. The IR drop at the grade's power was not measured here (run 16).

Outcome
=======

Release 1.1's layouts meet the grade in every mode and corner at both
levels, so the grade carries them unchanged and no timing ECO was run.
