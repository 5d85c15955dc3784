.. ============================================================================
.. integration.rst : integration notes for the chip
.. ============================================================================

==============================
Plankton-BBC integration notes
==============================

1  Block
========

``bbc_top`` is the chip's four-channel sideband-separating baseband
converter, a hard block of 281.232 x 167.994 um in ASAP7 at 1.0 GHz. It
takes four pairs of 8-bit ADC samples on its south edge, each 16-bit bus
with its own forwarded clock, and delivers one 128-bit beat every 4 core
cycles on the same edge. Software reaches it over AXI4-Lite on cfg_clk at
the north edge, where the 1PPS strobe, the clocks, the resets and the scan
ports also sit. The block holds four copies of the partition
``bbc_channel`` and eight 64 x 64 SRAMs. Its function, registers and port
behaviour are given in the Plankton-BBC specification and the Plankton-BBC
interface specification. These notes give what the chip needs to place,
connect, clock, reset, test and power the block.

Every figure here comes from run 12, the top's final database built by the
scripts of commit e4270bd and its sign-off run, unless it names another run.
Run 12 places the partition's database of run 05, rebuilt byte for byte.
The block is signed off: the release run of the sign-off command on run
12's databases, with the figures that run 12 recorded
(``signoff run --release``, commit 2e8af69), ended ``SIGNOFF PASS bbc_top:
30 passed`` and ``SIGNOFF PASS bbc_channel: 28 passed``. Setup and hold
pass in both modes at SS, TT and FF, and every slew and capacitance item
passes. The ordinary sign-off run inside ``make signoff`` at commit
e4270bd, made before those records, ended ``SIGNOFF FAIL bbc_top (not
signed off): 28 passed; failed: electrical, record``: its electrical check
failed only on the pending row that still named run 10b's slew pin, and
its record check on run 10b's recorded setup slack and wire length.

These notes describe release 1.0. Release 1.1, made by ECO 1 on release
1.0's final top, widens INTEGRATION to 16 bits and changes nothing at the
ports, the pins or the clock tree's structure (the ECO's [frozen] check
holds them). Its hand-off files stand in ``build/bbc_top_eco1/handoff/``
beside release 1.0's, made by the same ``make handoff``. Release 1.1 is
signed off (run 14, ``SIGNOFF PASS bbc_top_eco1: 31 passed``, and its
release run), and release 1.0's remain for reference.

Release 1.3, made by ECO 2 on release 1.1's final top, makes ``core_rst_n``
and ``cfg_rst_n`` take effect at the first clock edge after they fall and
lets an AXI write take effect only at its handshake edge (the interface
specification, sections 4.1 and 6.1). Its ports, pins, outline and clock
tree are release 1.1's (the ECO's [frozen] check holds them); five flops
leave the top's scan chains. Its hand-off files stand in
``build/bbc_top_eco2/handoff/``, with the SDC of both rates. Release 1.3
is commit 81b12ce, signed off at 1.0 GHz and at grade 1024 by one clean
``make signoff`` (runs 22 and 23: ``SIGNOFF PASS bbc_top_eco2: 31
passed`` and, in its release run, ``SIGNOFF PASS bbc_top_eco2_1024: 31
passed``; the release notes, section 8). Its files are the ones to
integrate, at both rates. Sections 4 and 5 give its resets and scan
chains and say where releases 1.1 and 1.2 differ.

The block also has a speed grade, grade 1024, for stations that sample their
IFs at 1024 MS/s. It runs the same RTL, and the same layout unless a later
timing ECO changes it, with core_clk and the ADC clocks at 1.024 GHz and
cfg_clk at 512 MHz (section 2.1). A part of the grade must also run at
1.0 GHz, so a layout that carries the grade stays signed off at 1.0 GHz as
well. The pins, the outline, the port delays and every target are the same
at both rates. The grade's constraints are listed in section 1.2. Release
1.1's layouts meet the grade's timing in both modes at every corner (run
15), so the grade carries them unchanged. Release 1.2 is the grade, signed
off at both levels with release 1.1's layouts (run 19: ``SIGNOFF PASS
bbc_channel_1024: 29 passed`` and ``SIGNOFF PASS bbc_top_1024: 31
passed``), once the testbench's clocks were mended to run at any period
(run 18). Release 1.3 carries the grade on its own top (run 23: setup
+12.3 ps at SS, hold +6.5 ps at FF). At the grade the partition draws 20.76 mW with 0.42% of static
drop and the top 156.17 mW with 1.18% (VDD) and 1.10% (VSS), on the same
assumed SRAM power as at 1.0 GHz (run 18, the same in run 19). Every other
power and drop figure in these notes is at 1.0 GHz.

1.1  Hand-off files
-------------------

``make handoff RUN=...`` writes the hand-off files of each level into
``build/LEVEL/handoff/`` after that level's sign-off run, whose parasitics
it takes. Those of the top are listed in this table.

========================  ==================================================================
file                      content
========================  ==================================================================
bbc_top.gds               layout, the partitions' layout included; the eight SRAM instances
                          are empty, since ``fakeregfile_64x64`` has no layout in the kit
bbc_top.lef               abstract: signal pins, supply straps, M1 to M7 blocked (section 6)
bbc_top_CORNER.lib        timing views at SS, TT and FF (CORNER slow, typical, fast), each
                          written in a session with its corner alone, from the routed layout
                          with extracted parasitics and with no port driver, derate or
                          uncertainty
bbc_top.v                 netlist, with ``bbc_channel`` and ``fakeregfile_64x64`` as cells
bbc_top.spef              the flow's extracted parasitics
bbc_top_CORNER.spef       the sign-off run's extracted parasitics, one file a corner (CORNER SS,
                          TT, FF); ASAP7 has one set of RC rules for every corner, so the three
                          hold the same parasitics
bbc_top.MODE.sdc          constraints of each mode (MODE func, shift) as resolved on the final
                          layout, with the reference registers of section 2 written out
pin_order.rst             the pin order table of section 6.2
offsets.rst               the table of scheduled offsets of section 9
MANIFEST.txt              every file above with its size in bytes and its SHA-256
========================  ==================================================================

The timing views carry the block's clock latency inside their arcs, so a
chip-level timing run with them sees the effect of a neighbour clocked
outside the tolerance of section 2.2.

1.2  Constraints of grade 1024
------------------------------

The constraint files of each level are listed by mode and rate in this
table.

=============  ======  ==================================  =======================================
level          mode    1.0 GHz                             grade 1024
=============  ======  ==================================  =======================================
bbc_channel    func    constraints/bbc_channel.func.sdc    constraints/bbc_channel_1024.func.sdc
bbc_channel    shift   constraints/bbc_channel.shift.sdc   constraints/bbc_channel_1024.shift.sdc
bbc_top        func    constraints/bbc_top.func.sdc        constraints/bbc_top_1024.func.sdc
bbc_top        shift   constraints/bbc_top.shift.sdc       constraints/bbc_top_1024.shift.sdc
=============  ======  ==================================  =======================================

``scripts/grade_sdc.py`` writes the grade's files from the 1.0 GHz files,
which stay as they are. It changes only the clock periods (core_clk and the
ADC clocks from 1000 to 976.5625 ps, cfg_clk from 2000 to 1953.125 ps with
the waveform {0 976.5625}) and the ``set_max_delay`` bounds of the crossings
and the asynchronous resets (from 1000 to 976.5625 ps, in both modes). Every
port delay stays as it is.

The hand-off SDC of each grade and release is listed in this table. MODE is
func or shift, as in section 1.1. Each file of grade 1024 stands beside the
1.0 GHz file of the same level and mode.

==========  ===========  ===========  =====================================================
rate        release      level        hand-off SDC
==========  ===========  ===========  =====================================================
1.0 GHz     1.0          bbc_top      build/bbc_top/handoff/bbc_top.MODE.sdc
1.0 GHz     1.1 (ECO 1)  bbc_top      build/bbc_top_eco1/handoff/bbc_top.MODE.sdc
grade 1024  1.2          bbc_top      build/bbc_top_eco1/handoff/bbc_top_1024.MODE.sdc
1.0 GHz     1.3 (ECO 2)  bbc_top      build/bbc_top_eco2/handoff/bbc_top.MODE.sdc
grade 1024  1.3 (ECO 2)  bbc_top      build/bbc_top_eco2/handoff/bbc_top_1024.MODE.sdc
1.0 GHz     1.0 to 1.3   bbc_channel  build/bbc_channel/handoff/bbc_channel.MODE.sdc
grade 1024  1.2, 1.3     bbc_channel  build/bbc_channel/handoff/bbc_channel_1024.MODE.sdc
==========  ===========  ===========  =====================================================

Release 1.0 has no files of grade 1024. A part of the grade is integrated
with release 1.3's top, whose layout, LEF, GDS and netlist are the same at
both rates.


2  Clocks
=========

2.1  Clocks at the ports
------------------------

The block's clocks are listed in this table, with their periods at 1.0 GHz
and at grade 1024. Every register of the block is clocked on the rising
edge. Setup uncertainty is 30 ps (60 ps on cfg_clk), hold uncertainty is
10 ps, and between core_clk and cfg_clk 80 ps for setup and 30 ps for hold.
The constraints derate cells and nets by 5% early and late, and the SRAMs
by 10%. The uncertainties and derates are the same at both rates.

===========  ======  ============  =====  =====  ==================================================
clock        period  grade 1024    mode   edge   source and relation
===========  ======  ============  =====  =====  ==================================================
core_clk     1.0 ns  0.9765625 ns  func   north  chip PLL, for the top and all partitions
cfg_clk      2.0 ns  1.953125 ns   func   north  chip divider on the core root, 1:2, edges aligned
                                                 with core_clk at the ports (section 2.3)
adc_clk0..3  1.0 ns  0.9765625 ns  func   south  forwarded with ADC bus K, frequency-locked to
                                                 core_clk but of unknown phase, so asynchronous to
                                                 it and to the other ADC clocks
scan_clk     10 ns   10 ns         shift  north  test pin; through six clock muxes it replaces all
                                                 six functional clocks while ``test_mode`` is high
===========  ======  ============  =====  =====  ==================================================

2.2  Latency and tolerance
--------------------------

The constraints time the ports of core_clk, cfg_clk and scan_clk against the
mean arrival of that clock at the block's registers, which they take at the
register nearest that mean. The chip must therefore clock each neighbouring
block's registers (the formatter, the 1PPS source, the AXI master, the
tester) with its own latency to the block's clock port plus the latency
below, within the tolerance. A tolerance of -a / +b ps lets the neighbour's
registers be clocked up to a ps earlier or b ps later, with every port path
of the block still met, as long as the neighbour meets its own part of the
port budget. A neighbour clocked late by e gains the block e of setup on its
outputs and costs it e of hold, and does the reverse on its inputs.

The latency from each clock port and the tolerance of each interface are
listed per corner in this table, as ``scripts/port_latency.tcl`` measures
them on run 12's final database with extracted parasitics, in one session
per mode with all three corners.

==============================  ================  ================  ================
clock or neighbour              SS, 0.63 V        TT                FF
==============================  ================  ================  ================
core_clk latency                407.5 ps          299.1 ps          237.8 ps
formatter (``out_*``)           -287 / +124 ps    -356 / +86 ps     -392 / +63 ps
1PPS source (``pps_in``)        -63 / +186 ps     -28 / +266 ps     -10 / +308 ps
cfg_clk latency                 405.8 ps          298.4 ps          236.1 ps
AXI master (``s_axi_*``)        -65 / +68 ps      -40 / +61 ps      -26 / +41 ps
scan_clk latency, shift         431.9 ps          314.5 ps          248.6 ps
tester (``scan_*``), shift      -65 / +109 ps     -37 / +73 ps      -21 / +52 ps
==============================  ================  ================  ================

The narrowest tolerances are at FF: -10 / +63 ps on core_clk, set by the
1PPS register's hold and the output bus's hold, and -26 / +41 ps on cfg_clk,
set by the hold of the AXI inputs and outputs. At SS the AXI master's late
tolerance, +68 ps, is set by the setup of the AXI inputs. The latencies
equal the mean over all the top's registers within 0.2 ps. The port
registers themselves spread around the reference: the 129 registers behind
the output bus lie between 399.1 and 425.4 ps at SS, the 1PPS register at
425.2 ps and the 268 AXI port registers between 397.4 and 416.5 ps. The
sign-off's check of the port registers passed with at most 18.0 ps from the
mean on core_clk and 10.8 ps on cfg_clk at SS, against 50 and 100 ps.

The tester row covers the scan ports only. In shift the constraints time
every other port against the mean scan_clk arrival too. The top's ECO
repairs the hold of the AXI and 1PPS inputs against scan_clk, and in the
sign-off run of run 12 their least hold in shift is +6.8 ps at FF, from
``s_axi_wdata[23]`` to ``u_axi_regs/nco_word[1][23]``.

The ADC buses are timed against ``adc_clkK`` at its die pin, because the
clock travels with its data, so the chip only keeps the two together up to
the pins. Their capture registers sit in the partitions, and see the clock
after the delays listed in this table, with the tolerance of the window at
the pin: how much earlier than 0.05 ns the data may change and how much
later than 0.40 ns it may settle, with every ADC input met.

==============================  ================  ================  ================
ADC clock, all four channels    SS, 0.63 V        TT                FF
==============================  ================  ================  ================
die pin to partition pin        33.3 to 33.8 ps   22.9 to 23.2 ps   17.1 to 17.3 ps
partition pin to registers      95.9 ps           71.9 ps           58.4 ps
window tolerance                -111 / +421 ps    -82 / +483 ps     -60 / +514 ps
==============================  ================  ================  ================

The partition's figure is its mean register latency from its clock pin, as
its timing view states it (run 05).

2.3  cfg_clk against core_clk
-----------------------------

The constraints take cfg_clk as a 2.0 ns clock with the same time origin as
core_clk and a 50% duty cycle, so each rising edge of cfg_clk falls on a
rising edge of core_clk at the block's ports. At grade 1024 it is a
1.953125 ns clock with its falling edge at 0.9765625 ns, in the same
relation to core_clk. The chip's divider must derive cfg_clk from the core
root and keep that alignment within 20 ps at the ports. Either phase
serves: the bench runs with cfg_clk rising on the even and on the odd
core_clk edges. The constraints cover the 20 ps with the
uncertainty between the two clocks: 80 ps for setup, 20 ps over cfg_clk's
own 60 ps, and 30 ps for hold, 20 ps over the 10 ps within one clock. Paths
between the two clocks are timed as synchronous paths, and only levels and
handshakes cross between them, as the specification states.


3  Port timing
==============

3.1  Windows
------------

The port windows of every interface are listed in this table against their
reference. An input window "a to b" means the input changes no earlier than
a and settles no later than b after the reference edge. An output window
"0 to d" means the block's output holds until the reference edge and the
neighbour needs it d before the next reference edge. The references are
those of the interface specification, section 2.3: C and G are the mean
arrival of core_clk and cfg_clk at the block's registers, S that of scan_clk
in shift, and A the ADC clock at its die pin.

=====================  ===============================  =====  ======================  ===============  ============
interface              ports                            edge   reference               input            output
=====================  ===============================  =====  ======================  ===============  ============
ADC bus K              ``adc_dataK[15:0]``              south  A, ``adc_clkK``         0.05 to 0.40 ns
output bus             ``out_data[127:0]``,             south  C                                        0 to 0.45 ns
                       ``out_valid``
1PPS strobe            ``pps_in``                       north  C                       0 to 0.55 ns
AXI4-Lite              ``s_axi_*``                      north  G                       0 to 1.0 ns      0 to 1.0 ns
scan, func, core tree  ``scan_*[5K+0..3]``,             north  C                       0 to 0.45 ns     0 to 0.45 ns
                       ``scan_*[20..22]``
scan, func, ADC tree   ``scan_*[5K+4]``                 north  ``adc_clkK`` at its     0 to 0.45 ns     0 to 0.45 ns
                                                               port
scan, func, cfg tree   ``scan_*[23]``                   north  G                       0 to 1.0 ns      0 to 1.0 ns
every port, shift      all but the clocks and resets    both   S                       0 to 1.0 ns      0 to 1.0 ns
resets                 ``core_rst_n``, ``cfg_rst_n``,   both   none, asynchronous      at most 1.0 ns
                       ``adc_rst_nK``                                                  to the
                                                                                       synchronizer
=====================  ===============================  =====  ======================  ===============  ============

A reset path runs from its pin to the first stage of its synchronizer, is
bounded, and has no hold check. In release 1.3 the bound also covers
the clear pins of the synchronizers of ``core_rst_n`` and ``cfg_rst_n``,
and from those clears a fall reaches every register of its domain within
415 ps (``core_rst_n``) or 388 ps (``cfg_rst_n``) at the slow corner
(specification, section 5.1). At grade 1024 every window of the table
is the same, because each is a figure of the ADC or of a neighbouring block
in ns, and the reset bound is one core period, 0.9765625 ns, in both modes.

The scan ports carry no data in func mode, but they stay timed, so that no
path is left unconstrained. The worst setup path of the top in func mode is
one of them: ``scan_out[4]`` from channel 0's ADC chain, +35.4 ps at SS
(run 12's sign-off run).

3.2  Drivers and loads
----------------------

The constraints drive every input, clocks included, with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, one input pin and
about 20 um of wire. The sign-off configuration holds the same driver and
load. The chip must drive each input at least as hard and load each output
no more, or time the ports again with its own.

3.3  Margins
------------

The worst slack of each interface is listed per corner in this table, from
the same sessions of ``scripts/port_latency.tcl`` on run 12's final
database. These slacks set the tolerances of section 2.2. The ADC row is the
worst of the four buses.

===========  ======  ===============  ==============  ================  ===============
interface    corner  input setup      input hold      output setup      output hold
===========  ======  ===============  ==============  ================  ===============
ADC buses    SS      421.7 ps         111.0 ps
ADC buses    TT      483.6 ps         82.9 ps
ADC buses    FF      514.2 ps         60.2 ps
output bus   SS                                       287.5 ps          124.5 ps
output bus   TT                                       356.8 ps          86.4 ps
output bus   FF                                       392.9 ps          63.8 ps
1PPS strobe  SS      186.5 ps         63.3 ps
1PPS strobe  TT      266.6 ps         28.5 ps
1PPS strobe  FF      308.3 ps         10.5 ps
AXI4-Lite    SS      68.8 ps          65.4 ps         674.4 ps          92.5 ps
AXI4-Lite    TT      300.4 ps         40.5 ps         762.2 ps          61.0 ps
AXI4-Lite    FF      431.5 ps         26.8 ps         812.7 ps          41.7 ps
scan, shift  SS      8,666.7 ps       65.8 ps         8,604.2 ps        109.6 ps
scan, shift  TT      8,764.5 ps       37.8 ps         8,704.6 ps        73.5 ps
scan, shift  FF      8,817.1 ps       21.7 ps         8,759.5 ps        52.4 ps
===========  ======  ===============  ==============  ================  ===============

The sign-off's own run of run 12 took the reference at each corner in a
session of its own. In func mode it found the least hold at FF on the 1PPS
input, 10.6 ps from ``pps_in`` to ``u_pps_frame/pps_sample``. In shift mode
it found the least hold at FF on the AXI write-data inputs, 6.8 ps from
``s_axi_wdata[23]`` to ``u_axi_regs/nco_word[1][23]``, and at SS 24.3 ps
on ``s_axi_wdata[7]``.


4  Resets
=========

Every reset port is asynchronous and active low. It passes a two-flop
synchronizer on its own clock, which then resets its domain synchronously,
so that clock must run while the reset is asserted. The resets may be
asserted together or alone and released in any order. At power-up all three
are asserted with the clocks running, each for at least its minimum length
below. While ``test_mode`` is high the synchronizers hold their domains out
of reset, so the reset ports have no effect in shift.

``core_rst_n`` and ``cfg_rst_n`` clear their synchronizer at once. Their
domain, and with it every AXI output or ``out_valid`` and ``out_data``,
takes the reset at the first clock edge that comes at least
415 ps (``core_rst_n``) or 388 ps (``cfg_rst_n``) after the pin falls at the
block's port, the slow corner's figures of the specification, section 5.1,
and leaves it through the synchronizer as before. A write takes effect only
at its handshake edge. In its test mode ``cfg_rst_n`` and ``adc_rst_nK``
have no effect, but ``core_rst_n`` still clears the core reset register: hold
it high in capture, unless a capture of the core domain's reset values is
wanted, and in shift, where by the logic it reaches no chain but where it
has been run only high.

Releases 1.1 and 1.2 synchronize a reset's fall as well as its release, and
keep two faults against the rule that no port accepts a transfer while the
logic behind it is in reset (interface specification, sections 4.1 and
6.1). With the pin falling before edge E of its domain's clock, the cfg
domain takes ``cfg_rst_n`` at cfg_clk edge E + 2 and the core domain takes
``core_rst_n`` at core_clk edge E + 3. Until then the AXI slave can accept
a request and give a response, and ``out_valid`` can be high with a beat
on ``out_data``; at power-up these outputs show the flops' random state for
the same cycles. And a write whose valid signals fall in the cycle in which
the write readies are high, as a master's do when it is reset with
``cfg_rst_n``, still takes effect and is answered. A chip built with
those files would have to allow for both: the AXI master takes no response
and presents no request in the 2 cfg_clk cycles after ``cfg_rst_n`` falls;
software reads
GAIN, PHASE and STATUS again after a cfg reset that may have cut a write
short, since such a write may have loaded; and the formatter takes
``out_valid`` and ``out_data`` only from the fourth core_clk edge after
``core_rst_n`` falls, at power-up too.

The reset domains and the minimum length of each reset, as the specification
derives them in its section 5.2, are listed in this table. The length in
cycles is the same at both rates, and the grade's column gives it in ns.

==============  ==========  ==========================  ==============  ===============================================
reset           clock       minimum length              grade 1024      clears
==============  ==========  ==========================  ==============  ===============================================
``adc_rst_nK``  adc_clkK    8 adc_clk cycles, 8 ns      7.8125 ns       channel K's capture registers and the write
                                                                        side of its FIFO
``core_rst_n``  core_clk    64 core_clk cycles, 64 ns   62.5 ns         the core domain of the top and of all
                                                                        partitions
``cfg_rst_n``   cfg_clk     4 cfg_clk cycles, 8 ns      7.8125 ns       the AXI slave and the software registers
==============  ==========  ==========================  ==============  ===============================================

What each of the other domains sees while one reset is asserted is listed in
this table. Port by port, during and after each reset, it is given in the
interface specification, section 6.

==============  ===========================================================================
reset           seen by the other domains
==============  ===========================================================================
``adc_rst_nK``  Channel K drops its samples and restarts its FIFO; its four lanes read zero
                in every beat and are not counted. The other channels, ``out_valid`` and
                AXI carry on. After the restart the channel holds for HOLD_CYCLES, 108
                core cycles at 31 taps, before its first valid sample.
``core_rst_n``  ``out_valid`` is low and ``out_data`` zero. The ADC write sides keep
                writing and every sample is dropped. AXI stays ready; STATUS.core_reset
                reads 1, and a GAIN or PHASE write or a HIST_LO read is answered SLVERR.
                After the release every channel restarts its FIFO, and ``out_valid`` stays
                low until the first PPS edge aligns the frame.
``cfg_rst_n``   All AXI ready and valid outputs are low and a transfer in flight is
                dropped, so the AXI master must be reset with it. The core domain runs on
                with the software registers' reset values: every loop frozen, every NCO at
                frequency 0 holding its phase, one PPS interval per integration.
==============  ===========================================================================


5  Test
=======

Scan is mux-scan in 24 chains, in one mode, ``shift``. The chains of
release 1.3's top are listed in this table with their functional clock
tree, their length and the polarity at ``scan_out`` after a full load, as
the scan shift simulation found them on that top (run 23, 24 of 24 chains
passed, 1,458 shifts of a 192-bit pattern). An inverted chain delivers the
complement of the pattern shifted in.

================  ===================  ==========  ===========  =========
chains            where                tree        length       polarity
================  ===================  ==========  ===========  =========
5K                partition K          core_clk    929          inverted
5K + 1 .. 5K + 3  partition K          core_clk    930          true
5K + 4            partition K          adc_clkK    154          true
20, 22            top                  core_clk    1,253        inverted
21                top                  core_clk    1,258        true
23                top                  cfg_clk     276          true
================  ===================  ==========  ===========  =========

A load of the longest chain takes 1,258 x 10 ns = 12.58 us. The five flops
with an asynchronous clear are in no chain. In releases 1.1 and 1.2 they
are scan flops, so chain 21 holds 1,261 flops and is inverted and chain 23
holds 278 (run 14). The test ports and
what the chip must hold in each mode are listed in this table.

=============  ==========================================  =============================================
port           functional mode                             shift
=============  ==========================================  =============================================
``test_mode``  low, static                                 high, static
``scan_en``    low                                         high
``scan_clk``   low (the constraints stop it at 0)          up to 100 MHz
other clocks   running                                     low (the constraints stop them at 0); the
                                                           clock muxes pass scan_clk to every tree
``scan_in``    any level; no effect, still timed           chain data, timed as in section 3.1
``scan_out``   toggles with each chain's last flop; no     chain data
               defined value
resets         as section 4                                no effect
=============  ==========================================  =============================================

Only shift is constrained and tested. A capture cycle, with ``test_mode``
high and ``scan_en`` low, is not constrained, so no functional path has been
timed on scan_clk.


6  Physical integration
=======================

6.1  Outline, layers and keep-outs
----------------------------------

The die is 281.232 x 167.994 um with its origin at the lower-left corner.
The standard-cell rows start 1.08 um inside the outline. The top routes
M1 to M7, and each partition M1 to M6 under the top's M7. M8 and above
belong to the chip over the whole block.

The abstract blocks M1 to M7 from x = 1.08 um to x = 280.152 um over the
whole height (run 12), the extent of the rows, since the top's route keeps
its wires out of the die's margins beside the partitions. It leaves strips
of 1.08 um at the west and east edges without an obstruction, but they lie
inside the outline, and the chip must keep out of them too. Outside the outline the block needs no
keep-out: the chip's cells and wires keep the kit's spacing from the
outline, and the approach to each pin on M5 from outside its edge stays
free.

6.2  Pins
---------

Every signal pin is on M5, a shape of 0.024 x 0.192 um that touches the die
edge: 201 on the south edge, 1.008 um apart within each channel's group, and
162 on the north edge, 0.384 um apart, none on the east or west edge. Each
channel's group lies under its partition, west to east, in the order
``adc_clkK``, ``adc_dataK[15:0]``,
``adc_rst_nK``, ``out_data[32K+31:32K]``, with ``out_valid`` between the
groups of channels 1 and 2, as the specification, section 8.3, plans it.
Every pin with its position and order is listed in section 11, as
``scripts/pin_order.tcl`` writes it from the final database; ``make
pin-order-check`` compares a database with those tables.

6.3  Supply
-----------

The supply pins are the top's M7 straps, 0.544 um wide, which run north to
south: 27 of VDD and 27 of VSS. Of each net, 26 stand at a 10.8 um pitch from
y = 1.071 um to y = 166.869 um, and one more at the west edge runs from
y = 1.449 um to y = 131.721 um. They join the partitions' M6 straps, which are the partitions' supply pins.
The chip must connect its M8 grid to every strap of each net: the static
drop of section 7 assumes an ideal supply at all 27 shapes of each net.


7  Power
========

The block's power on the sustained workload is listed in this table, from
the sign-off command's power run of run 12 at TT (the bench run
``workload``, 6.98 us of traffic on all four channels, with the activity of
119,930 pins). The current is the power over the nominal 0.70 V.

==========================================================  ==========  ============
load                                                        power       current
==========================================================  ==========  ============
one partition, its own run on the same workload (run 05)    20.27 mW    29.0 mA
four partitions                                             81.09 mW    115.8 mA
eight SRAMs, typical view at the workload (estimate)        44.08 mW    63.0 mA
eight SRAMs, 2 mW each added as assumed (estimate)          16.00 mW    22.9 mA
top's own cells                                             11.68 mW    16.7 mA
block                                                       152.85 mW   218.4 mA
==========================================================  ==========  ============

The command adds the assumed 2 mW of each SRAM to what the SRAM's typical
Liberty view gives, so each SRAM counts at 7.51 mW. Glitch power is left out,
since the activity comes from a simulation without cell delays. The power
was computed at TT only; the SS and FF figures have not been computed.

The static drop of 3% of the supply is shared between the levels, since
their drops add at a partition's cells. The drop of each level is listed in
this table.

==========  ======  =======================================  ============================
level       limit   static drop                              run
==========  ======  =======================================  ============================
partition   1%      0.40% on VDD (2.82 mV), 0.41% on VSS     run 05, at 20.27 mW
                    (2.86 mV)
top         2%      1.16% on VDD (8.11 mV), 1.09% on VSS     run 12, at 152.9 mW with
                    (7.60 mV)                                each partition's current at
                                                             its M6 pins
sum         3%      at most 1.57%, 11.0 mV                   both
==========  ======  =======================================  ============================

The top's worst nodes are at SRAMs (``gen_channel[1].u_hist/u_bank1`` on VDD,
``gen_channel[3].u_hist/u_bank0`` on VSS), not at a partition's pins, so the
sum is an upper bound. The top's drop rests on the SRAM power above and is
an estimate.


8  Partition views
==================

The top is built and signed off with views of the routed partition, which
are listed in this table (``build/bbc_channel/views/``, written by ``make -C
flow LEVEL=bbc_channel views`` from the partition's final database, run 05).

==========================  ==================================================================
view                        use at the top
==========================  ==================================================================
bbc_channel.lef             abstract with M1 to M6 blocked whole, so the top routes over the
                            partitions on M7 only
bbc_channel_CORNER.lib      timing at SS, TT and FF (CORNER slow, typical, fast), each written
                            in a session with its corner alone, from constraints with no port
                            driver, derate or uncertainty, so that the top applies its own
bbc_channel_CORNER.latency  the mean register latency from each clock pin: core_clk 129.8,
                            99.7 and 82.6 ps, adc_clk 95.9, 71.9 and 58.4 ps at SS, TT and FF
==========================  ==================================================================

The top's clock tree balances its own leaves to the arrival at each
partition's ``core_clk`` pin plus the view's latency, so the core_clk skew
across the hierarchy stays within 100 ps. The sign-off times the top with
the Liberty views as given, and traces the partition's GDS to its pins in
LVS. The project's flat timing (``make flat-timing``) links the partition's
own netlist and parasitics into each of the four places instead. On run
12's database setup and hold pass in both modes at SS, TT and FF, with
core_clk skew over all 18,635 registers of 31.6 ps at SS. The least flat
hold in shift is +11.1 ps at FF, from
``u_channel0/u_comp_fir/pairs[13][0]$_DFF_P_/CLK`` to
``u_channel0/u_comp_fir/pairs[13][3]$_DFF_P_/SI``, a scan path of channel
0's compensation filter.


9  Scheduled offsets
====================

The SRAM clock pins are clocked early on purpose (the specification, section
4.6), which buys setup on the read path into the histogram's write register
and gives hold to the SRAM inputs. The chip needs nothing for them, but the
figures rest on the SRAM's typical-only timing view. The table below is
written by ``make offsets-table`` (``scripts/offsets_table.sh``), which
times each pin as built and again with its arrival moved to the mean
register arrival, at SS and FF.

.. include:: offsets_bbc_top.rst

The offsets are 77 to 96 ps early at SS and 22 to 42 ps at FF (run 12). The
measured setup bought and hold cost agree with the offsets within 1 ps,
because the move keeps the pin's clock slew and its branch's common-path
credit.

At grade 1024 the offsets are the same, since the layout is, and the table
below is written by ``make grade-offsets`` on release 1.1's top with the
grade's constraints (run 15). The read-data paths keep 357 to 382 ps of
setup at SS, about 23 ps less than at 1.0 GHz.

.. include:: offsets_bbc_top_1024.rst


10  Open items and estimates
============================

What is not signed off, or rests on an estimate, is listed in this table
with its figure and run.

=======================================  ====================================================  ==========
item                                     figure                                                run
=======================================  ====================================================  ==========
sign-off records                         the ordinary sign-off run of ``make signoff`` at      12
                                         commit e4270bd failed its electrical check on the
                                         pending row alone (worst slew 282 ps at SS against
                                         320 ps) and its record check on run 10b's recorded
                                         setup slack and wire length; run 12 recorded its
                                         own figures and the release run passed with them
SRAM timing                              typical-only view with 10% derates, so the top's      12
                                         paths into and out of the SRAMs and the offsets of
                                         section 9 are estimates
SRAM power                               5.51 mW each from the typical view plus 2 mW          12
                                         assumed, 60.1 mW for eight; the top's static drop
                                         of 1.16% and 1.09% and the block's 152.9 mW rest
                                         on it
partition power at the top               each copy counted at its own run's 20.27 mW           05, 12
power corners and glitches               TT only; glitch power left out                        12
DRC                                      the deck ran on 99 of the top's 493 windows and on    05, 12
                                         36 of the partition's 91; markers in the rules that
                                         stock blocks break too (40,863 in 17 rules at the
                                         top) are not judged
LVS                                      the kit has no LVS deck: metal and vias were          05, 12
                                         traced to the cells' pins and no device was
                                         extracted; the SRAMs are taken as their LEF pins
SRAM layout                              none in the GDS (section 1.1)                         12
equivalence                              compared with ``scan_en`` at 0 only                   05, 12
flat shift hold                          +11.1 ps at FF, from                                  12
                                         ``u_channel0/u_comp_fir/pairs[13][0]`` to the scan
                                         input of ``u_channel0/u_comp_fir/pairs[13][3]``;
                                         +30.3 ps at SS and +18.0 ps at TT, on
                                         ``s_axi_wdata[7]``
SRAM offset at FF                        22 to 42 ps early against 77 to 96 ps at SS;          12
                                         hold buffers cover the rest of the SRAM inputs'
                                         hold
grade 1024 margins                       signed off (runs 19 and 23); the thinnest margins     15, 19,
                                         are setup +5.5 ps (partition, ``scan_out[3]``,        23
                                         func) and +12.3 ps (release 1.3's top,
                                         ``scan_out[4]``), hold +6.5 ps (top, shift, FF);
                                         power and drop at the grade rest on the same
                                         assumed SRAM power
reset assertion                          a fall of ``core_rst_n`` or ``cfg_rst_n`` later       23
                                         than its lead (415 or 388 ps at SS) before an edge
                                         is taken by some registers at that edge and by all
                                         at the next; the five flops that the pins clear are
                                         in no scan chain (section 5)
=======================================  ====================================================  ==========


11  Pin order
=============

11.1  bbc_top
-------------

.. include:: pin_order_bbc_top.rst

11.2  bbc_channel
-----------------

The partition's pins are internal to the block. Its table is given for the
partition's own hand-off.

.. include:: pin_order_bbc_channel.rst
