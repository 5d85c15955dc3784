.. ============================================================================
.. 03_function.rst : bench, coverage and mutants at both levels
.. ============================================================================

==========================================
Run 03: bench, coverage and mutants
==========================================

The sign-off command ran the twelve bench runs on the RTL at both levels, then
coverage and mutants (``signoff run ... --only lock,design,bench,mutants,coverage``).

First results and fixes
=======================

The first full bench run failed three checks of the specification:

* ``reset_core``: CH_STATUS read 0x101 during core reset, against a reset
  value of 0x100. The FIFO fill register kept loading during core reset.
  It now clears with the core reset.
* ``reset_cfg`` and ``reset_all``: a read presented in the first cfg_clk
  cycle after ``cfg_rst_n`` rose was accepted and lost. With the 2-cycle
  minimum that the specification gave, the port's reset ended before the
  two-flop synchronizer had cleared the AXI slave. The derivation of the
  minimum now counts the synchronizer, and the minimum is 4 cfg_clk cycles.
* ``hist_swap``: a HIST_LO read whose handshake fell at S - 1 was answered
  SLVERR after 2 cfg_clk cycles, where the interface table said 1. The RTL
  decides the outcome on the core side, one cfg cycle later than at S, and
  the table now states 2.

After these changes all twelve runs pass at the top (21 items) and at the
partition (16 items, the bench standing in for all four copies).

Mutants
=======

The first mutant run at the top left a survivor in the cfg clock mux: its
select stuck high passed scan_clk into cfg_clk, which no run saw because
scan_clk was idle. scan_clk now runs at its shift rate in every run while
test_mode is low, and that mutant is caught.

Three survivors at the partition (the frame load of ``smp_data`` every
cycle, ``sts_hold`` not forced in core reset, and a restart hold count four
cycles short) change only the partition's own ports, which the top bench
cannot see. A bench of the partition alone, ``tb/bbc_channel_tb.sv``, was
written from the interface specification and added as an extra bench of the
partition. It checks in every cycle that ``smp_*`` change only at the frame
edge, the exact hold length after ``ctl_sync`` and after each ADC restart
(against the visible ``sts_fill`` start condition), ``sts_hold`` and
``sts_fill`` in core reset, and the lanes bit for bit. Run on copies of the
RTL with each of those three faults, it failed each time, and it catches all
three mutants.

The survivors that remain are listed in this table, with the reason that no
short run of a bench reaches them.

=====  ===========  ==========================================  ==========================================
level  survivor     change                                      reason
=====  ===========  ==========================================  ==========================================
top    13           bit 38 of a 40-bit histogram count          needs 2^38 counts in one bin
top    94           histogram saturation disabled               needs 2^40 - 1 counts in one bin
top    96           high word of the LSB power sum cleared      needs 2^17 full-scale beats in one
                    every cycle                                 integration, about 20 s of simulation
top    102          host read enable of the active bank         the hist pipeline wins that bank's read
                                                                port, so the extra read changes no output
chan   16, 104      CIC integrator clear value or clear         the four combs remove any integrator
                    removed                                     start state within the hold, so no
                                                                output changes; the proof did not finish
=====  ===========  ==========================================  ==========================================

The caught shares are 96.7% of all mutants and 85% of control mutants at the
top, and 96.7% and 95% at the partition with its own bench, against bars of
85% and 70%.

Coverage
========

The runs reach 99.0% of lines and 94.9% of branches at the top, and 100% of
both in the partition's RTL, against a bar of 90%.

Directed run for the counters' high bits
========================================

Survivors 13, 94 and 96 need counts that no short run reaches. The extra
bench ``tb/bbc_counter_tb.sv`` (``[[extra_bench]]`` in
``signoff/bbc_top.toml``, one run with ``+cfg_phase=1``) reaches them in
about 2,100 core cycles. It drives the constant case ``hist0`` into all four
channels, whose output beat puts the I and Q lanes of each sideband into
bin 0, so every counted beat adds one increment on the read path and one on
the forward path. In each of three integrations the run counts a few beats,
holds every channel in ADC reset, preloads the bin 0 words of both
sidebands in both banks and deposits both power sums, releases the
channels, counts at least 32 beats, holds them again and ends the
integration with a PPS. It then reads HIST_LO and HIST_HI of both bins and
the LO and HI words of both power sums of every channel, and holds them to
the start value plus the counted beats, with the count saturating at
2^40 - 1 and the HI word carrying the sequence number.

The preloads are test scaffolding, not a function of the design. The bench
binds ``tb/sram_preload.sv`` into ``fakeregfile_64x64``, which writes the
model's array, and ``tb/power_deposit.sv`` into ``power``, which overwrites
the sum registers, both while the channels are held. The start values are
listed in this table.

===========  =================================  =================================  =====================
integration  USB bin 0                          LSB bin 0                          power sums
===========  =================================  =================================  =====================
1            0xFF_FFFF_FFEB, saturates          0x7F_FFFF_FFF0, carry out of       0x0000_0000_FFFF_FF35
                                                bit 38 on the forward path
2            0x3F_FFFF_FFF0, carry into bit 38  0x7F_FFFF_FFF1, carry out of       0x0000_FFFF_FFFF_FFE7
             on the forward path                bit 38 on the read path
3            0x3F_FFFF_FFF1, carry into bit 38  0xFF_FFFF_FFEA, saturates          0x0007_FFFF_FFFF_FDFF
             on the read path
===========  =================================  =================================  =====================

The design check's rule that a bench does not reach inside the design is
applied to the design's own bench. This extra bench reaches inside by
intent, and the sign-off command does not count it at a release.

The mutant check simulates a flattened netlist. It keeps the SRAM instances,
so the SRAM preload acts there, but it has no ``power`` instance, so the
deposit has no target. The bench then prints
``no power instance to deposit into (flattened netlist)`` and checks the
power sums from zero, and the carry into the high word is not reached in
that build.

The run was seen to fail on copies of the RTL with each of the three faults
applied by hand (``build/h_mut/fault_13``, ``fault_94`` and ``fault_96``,
each with its ``.patch``). Each copy was built with Verilator from the
extra bench's files on the copy's RTL, as the sign-off command builds its
benches, and run from the project root with ``+cfg_phase=1 +period_ns=1``.
The results are listed in this table.

=========  ===============================================  ==============================================
copy       fault                                            result
=========  ===============================================  ==============================================
rtl/       none                                             BENCH PASS, 2,090 cycles
fault_13   bit 38 stuck at 0 at the adder input of          BENCH FAIL, integration 1 channel 3 LSB bin 0:
           channel 3's forward incrementer                  count 40_00000036, expected 80_00000036
fault_94   saturation disabled in channel 3's forward       BENCH FAIL, integrations 1 and 3 channel 3:
           incrementer                                      count 00_00000030, expected ff_ffffffff
fault_96   high word of channel 1's LSB power sum           BENCH FAIL in all three integrations, e.g.
           cleared every cycle                              power 00000000_00000287, expected
                                                            00000001_00000287
=========  ===============================================  ==============================================

``signoff run signoff/bbc_top.toml --only lock,design,bench,mutants --out
build/h_mut/top.function -j 4`` passed lock, design, bench (all twelve runs)
and mutants, with SIGNOFF PARTIAL since the other checks were not run.
Coverage was not rerun. The benches together caught 30 of 30 mutants
(100%) and 18 of 20 control mutants (90%). The design's own bench alone,
which is what binds at a release, catches 96.7% and 85%. Mutants 13 and 94
are caught by the counter run. The survivors that remain are listed in this
table.

=====  ===========  ==========================================  ==========================================
level  survivor     change                                      reason
=====  ===========  ==========================================  ==========================================
top    96           high word of the LSB power sum cleared      the mutant check's flattened netlist has
                    every cycle                                 no power instance for the deposit, and a
                                                                run from zero needs 2^17 full-scale beats;
                                                                the counter run catches it on RTL
top    102          host read enable of the active bank         the hist pipeline wins that bank's read
                                                                port, so the extra read changes no output
chan   16, 104      CIC integrator clear value or clear         unchanged, as listed above; the
                    removed                                     partition was not rerun
=====  ===========  ==========================================  ==========================================
