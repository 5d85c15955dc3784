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
