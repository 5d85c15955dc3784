.. ============================================================================
.. spec.rst : Plankton-BBC specification, floorplan and clocking
.. ============================================================================

==========================
Plankton-BBC specification
==========================

1  Design overview
==================

1.1  Function
-------------

Plankton-BBC is the four-channel sideband-separating baseband converter of a
dual-polarization VLBI digital back-end. Each channel serves one polarization
and one band. It receives an I and a Q intermediate frequency from two 8-bit
ADCs at 1 GS/s on a 16-bit bus with a forwarded clock. The channel corrects the
gain and phase of Q against I, forms the upper and lower sidebands with a
Hilbert filter on Q, mixes each sideband to complex baseband on the channel's
NCO and decimates by 4. The eight resulting complex 8-bit streams at 250 MS/s
leave on one 128-bit bus.

The top level adapts the image rejection of each channel, keeps per-sideband
histograms and total power over integrations aligned to the station's 1PPS
strobe, formats the output bus and holds the AXI4-Lite registers.

1.2  Levels
-----------

The block is built in ASAP7 at 1.0 GHz as two levels. The partition
``bbc_channel`` is hardened once and placed four times as ``u_channel0`` to
``u_channel3``. The top ``bbc_top`` holds the four partitions, eight histogram
SRAMs (``fakeregfile_64x64`` behind the wrapper ``hist_ram``) and the logic
common to all channels. The operating modes are ``func`` and ``shift``.

The planned sizes are listed in this table.

=============  ==========  ============  ===================================
level          instances   cells         macros
=============  ==========  ============  ===================================
bbc_channel    4           26,000 each   none
bbc_top        1           16,000 own    8 x fakeregfile_64x64
block total                120,000       8
=============  ==========  ============  ===================================

1.3  Data rates
---------------

The rates at each interface follow from the 1.0 GHz sample clock and the
decimation by 4. They are listed in this table.

=============================  ======================================  ===========
point                          format                                  rate
=============================  ======================================  ===========
ADC bus, per channel           16 bits {Q, I} per cycle at 1 GS/s      16 Gb/s
ADC buses, block               4 x 16 bits                             64 Gb/s
sideband before decimation     real                                    1 GS/s
CIC output                     complex, per sideband                   500 MS/s
sideband output                complex 8-bit                           250 MS/s
channel output                 2 sidebands x 16 bits at 250 MS/s       8 Gb/s
output bus                     128 bits every 4 core cycles            32 Gb/s
=============================  ======================================  ===========

The output bus carries 8 streams x 250 MS/s x 16 bits = 32 Gb/s, which equals
128 bits every 4 ns, so one beat per 4-cycle frame carries the whole output.
Throughput does not depend on the Hilbert tap count.


2  Channel partition
====================

2.1  Pipeline and latency
-------------------------

The units of one channel are listed in data-flow order in this table, with
their depth in core cycles from the FIFO read to the partition's output
register. Group delays of the filters are listed separately because the
specification's limit of 28 cycles excludes them.

===============  ==================================================  ======  ====================
unit             function                                            cycles  group delay
===============  ==================================================  ======  ====================
adc_capture      capture {Q, I} on adc_clk at the pins, then the     1       none
                 sample FIFO into core_clk (section 6)
iq_correct       Q' = Q + g*Q + p*I                                  3       none
hilbert          type III FIR on Q', I delayed to match              4       (NTAPS - 1)/2 = 15
sideband         USB = I + H(Q'), LSB = I - H(Q')                    1       none
nco, mixer       complex mix to baseband per sideband                3       none
cic              order 4, decimation by 2                            5       2
comp_fir         compensation FIR, decimation by 2                   4       TBD
requant          round, saturate, register at the north edge         2       none
partition                                                            23
top              packer input register and output register           2
total            FIFO read to ``out_data`` register                  25
===============  ==================================================  ======  ====================

.. TBD: comp_fir group delay in core cycles (tap count from the model)
.. TBD: confirm the top's two stages and the total of 25 cycles against the RTL

The total of 25 cycles leaves 3 cycles of margin against the specification's
limit of 28. The latency is fixed. It does not change with the ADC phase,
with a FIFO restart or with the frame alignment. The Hilbert group delay is
given for the planned 31 taps and is 11 to 23 cycles over the legal range.

2.2  Number formats and widths
------------------------------

Every stage uses two's complement arithmetic. The model defines each width and
rounding step, and the RTL matches the model bit for bit. The widths are
listed in this table.

===================  ==========================  ===========================
signal               width and format            rounding or growth
===================  ==========================  ===========================
I, Q                 8 bits, signed              none
g, p                 16 bits, signed Q1.15       none
Q'                   TBD                         TBD
H(Q')                TBD                         TBD
USB, LSB             TBD                         full precision
NCO phase            32 bits, unsigned           wraps
NCO table            TBD                         quarter wave
mixer output         TBD                         TBD
CIC registers        input width + 4             N log2(R) = 4 bits growth
comp_fir output      TBD                         TBD
output lanes         8 bits, signed              round, then saturate
===================  ==========================  ===========================

.. TBD: widths and rounding of Q', H(Q'), mixer, NCO table and comp_fir from the model

The CIC registers grow by N log2(R M) = 4 log2(2) = 4 bits over their input,
with M = 1. The integrators wrap in modular arithmetic, which the comb stages
cancel, so no integrator needs saturation.

2.3  Gain-phase correction
--------------------------

``iq_correct`` computes Q' = Q + g*Q + p*I with g and p taken from
``ctl_gain`` and ``ctl_phase``. The gain term corrects the amplitude mismatch
of the two ADC paths and the phase term removes the part of I that leaks into
Q. Both coefficients are held in the top's ``irr_loop`` on core_clk and reach
the partition as registered levels (section 3.4).

2.4  Hilbert filter and sidebands
---------------------------------

``hilbert`` is an antisymmetric type III FIR on Q' with NTAPS = 4m + 3 taps,
one of 23, 27, ..., 47, checked at elaboration. This length gives a whole
number of samples of group delay, (NTAPS - 1)/2, so the I path is delayed by a
register chain and not by an interpolator, and no end tap is zero. The planned
length is 31. It is chosen after the first synthesis so that one partition
comes nearest 26,000 cells. The filter uses pre-subtraction of the symmetric
pairs, CSD constants and a pipelined adder tree.

Type III filters have zeros at 0 and at 500 MHz, so the image rejection falls
off towards both ends of the IF band. The model states it by frequency in this
table.

=====================================  =======================
quantity                               value (NTAPS = 31)
=====================================  =======================
band with image rejection above TBD    TBD to TBD MHz
image rejection at band centre         TBD dB
coefficient format                     TBD
=====================================  =======================

.. TBD: Hilbert image rejection band and figures, coefficient format (model)

2.5  NCO and mixer
------------------

The NCO accumulates ``ctl_nco_freq`` every core cycle in a 32-bit phase
register, so the frequency is ``ctl_nco_freq`` x 1 GHz / 2^32, with a
resolution of 0.233 Hz. The phase is cleared by ``ctl_sync`` at frame
alignment, which gives every channel a known NCO phase against 1PPS. A
quarter-wave table gives cos and sin, and each real sideband is multiplied by
cos and by -sin. The LSB mixing convention is chosen so that the image of a USB
tone appears in the LSB output at the same complex frequency as in the USB
output. USB x conj(LSB) is then a slowly varying estimate of the leakage, which
the image-rejection loop uses.

2.6  Decimation filters
-----------------------

The decimation is split into a CIC decimating by 2 and a compensation FIR
decimating by 2. An order-4 CIC decimating by 4 in one step would leave the
alias of -150 MHz only 13.4 dB below the 100 MHz passband edge, and no filter
after the fold could remove it.

The order-4 CIC at R = 2 has the response cos^4(pi f / 1 GHz). Its figures
that set the split are listed in this table.

===================================  ============  ===================
frequency at the CIC input           response      role
===================================  ============  ===================
100 MHz                              -1.74 dB      passband edge droop
150 MHz                              -4.0 dB       comp_fir stopband
250 MHz                              -12.0 dB      comp_fir stopband
400 MHz                              -40.8 dB      folds onto -100 MHz
500 MHz                              null          folds onto 0 MHz
===================================  ============  ===================

The CIC alone keeps every alias that folds into the +-100 MHz passband at its
500 MS/s output at least 40.8 - 1.74 = 39.1 dB below the passband edge.
``comp_fir`` then corrects the 1.74 dB droop and rejects 150 to 250 MHz, which
would fold into the passband at 250 MS/s. The figures that the model measures
are listed in this table.

==========================================  ===========
quantity                                    value
==========================================  ===========
passband edge at the 250 MS/s output        100 MHz
passband ripple after droop correction      TBD dB
alias rejection, 150 to 250 MHz             TBD dB
alias rejection, total at any passband bin  TBD dB
comp_fir taps                               TBD
==========================================  ===========

.. TBD: comp_fir tap count, passband ripple and alias rejection (model tone sweep)

2.7  Output register and channel hold
-------------------------------------

``requant`` rounds and saturates each lane to 8 bits and registers it at the
north edge as ``smp_data`` with ``smp_valid``. Both change once per frame, at
a fixed frame phase.

.. TBD: frame phase at which smp_data and smp_valid change (channel RTL)

After a FIFO restart (section 6) or a ``ctl_sync`` pulse, the pipeline and
the filters hold samples that do not belong to one continuous stream. The
channel therefore holds ``smp_valid`` low, ``smp_data`` at zero and ``sts_hold``
high for HOLD_CYCLES core cycles, counted from the first FIFO read after the
restart or from ``ctl_sync``. HOLD_CYCLES covers the pipeline latency and the
whole memory of the filters, rounded up to whole frames.

  HOLD_CYCLES = 4 ceil((23 + (NTAPS - 1) + N R + 2 (T_comp - 1)) / 4)

Here NTAPS - 1 = 30 cycles is the Hilbert memory, N R = 8 cycles flushes the
CIC's four integrators through its four combs, and 2 (T_comp - 1) is the
memory of a T_comp-tap FIR at 500 MS/s.

.. TBD: HOLD_CYCLES value and T_comp (channel RTL and model)


3  Top units
============

3.1  Frame and 1PPS (pps_frame)
-------------------------------

All four channels emit in the same cycle of a 4-cycle frame. ``pps_frame``
registers ``pps_in`` at the port, detects its rising edge and runs the 2-bit
frame counter, which reaches every partition as ``ctl_frame``. The frame runs
freely from core reset. The first rising edge of 1PPS after core reset aligns
it. The cycle after the registered edge becomes frame phase 0, the frame is
marked aligned and ``ctl_sync`` is pulsed to all partitions. Until then ``out_valid``
stays low and ``hist``, ``power`` and ``irr_loop`` do nothing.

One PPS interval is 10^9 core cycles, which is a whole number of frames, so
every later PPS of a frequency-locked station falls on frame phase 0. A later
edge that does not sets a sticky status bit and does not move the frame.
Moving it would cut a frame, break the CIC and FIR decimation schedule and
let a histogram read meet a write of the same word.

An integration is N PPS intervals, with N from the INTEGRATION register. At
the frame boundary after the integration's last PPS the histogram banks swap,
the power sums are captured and the sequence number is incremented.

.. TBD: exact cycle of the swap relative to the registered PPS edge, and the beats of integration n (top RTL)

3.2  Histograms (hist)
----------------------

Each channel has one ``hist`` unit and two ``hist_ram`` banks, used in turn
for alternate integrations. A bank is one 64 x 64 two-port SRAM. Word
{sideband, bin} holds the 40-bit count of one bin, with bits 63:40 written
zero. The bin is ``byte[7:3]`` read as unsigned, so bins 0 to 15 hold the
values 0 to 127 and bins 16 to 31 hold -128 to -1, eight values a bin.

``hist`` takes the channel's four bytes of a valid beat in the order USB I,
USB Q, LSB I, LSB Q, one a cycle, and updates each by a read-modify-write
over three cycles, as listed in this table.

=====  ==============================================================
cycle  action
=====  ==============================================================
0      read address {sideband, byte[7:3]} and bank tag presented
1      read data, same-bin forward mux, 40-bit saturating increment
2      write of the word, its valid bit set
=====  ==============================================================

The sideband bit changes every two bytes, so a bin can repeat only at
distance 1 or 3. One forward path from the write register covers distance 1.
At distance 3 the write has landed before the read. The count saturates at
2^40 - 1. At the largest integration of 255 s, a bin receives at most
255 x 5 x 10^8 = 1.28 x 10^11 counts against a ceiling of 1.10 x 10^12, so
saturation is a guard that normal operation does not reach.

Each bank has 64 valid bits, cleared when the bank becomes active, and an
invalid word reads as zero, so no cycle is spent clearing the SRAM. Each
byte carries the bank tag of its read. The tag steers the read-data mux, the
write port, the valid bit and the forward compare, so the updates of the last
beat before a swap land in the finished bank even when they are written after
the swap. Software reads the finished bank through its read port from three
cycles after the swap until the next swap. Core reset clears the valid bits
of both banks.

The update cycle is the critical loop of the design. Its planned budget at
SS, 0.63 V, 100 C is listed in this table.

======================================================  ===========
step                                                    delay
======================================================  ===========
SRAM clock to read data                                 218 ps
forward mux and 40-bit saturating increment (estimate)  about 330 ps
setup and setup uncertainty                             about 60 ps
total                                                   about 610 ps
period                                                  1,000 ps
======================================================  ===========

The early SRAM clock of section 4.6 adds to the margin of about 390 ps.

3.3  Total power (power)
------------------------

``power`` adds I^2 + Q^2 of each valid output sample of each sideband into a
64-bit sum. At the end of each integration the sums are captured into
snapshot registers and cleared. One sample adds at most 2 x 128^2 = 2^15, so
255 s at 2.5 x 10^8 samples per second reach at most 2^50.9, which leaves
13 bits unused in 64.

3.4  Image-rejection loop (irr_loop)
------------------------------------

``irr_loop`` correlates each channel's USB output with the conjugate of its
LSB output over 2^K decimated samples, with K from the LOOP register (4 to
20). At the end of each block it steps g and p by the correlation shifted
right by the programmed step shift. g and p are held here on core_clk and
drive ``ctl_gain`` and ``ctl_phase``. The loop can be frozen per channel from
the CONTROL register, which holds g and p and stops the steps. An AXI write of
GAIN or PHASE reaches the loop as a one-cycle load that wins over a step in
the same cycle.

A product of two complex 8-bit samples needs 17 bits per component, so a
block of 2^20 samples needs at least 37 bits per accumulator.

=============================================  ==========================
quantity                                       value
=============================================  ==========================
accumulator width                              TBD (at least 37 bits)
component of the correlation driving g         TBD
component of the correlation driving p         TBD
convergence from the model's test imbalance    TBD blocks at K = 10
image rejection after convergence              TBD dB
=============================================  ==========================

.. TBD: loop algorithm (signs, components, widths, saturation) and convergence figures (model)

3.5  Output packer (packer)
---------------------------

``packer`` registers the four channels' ``smp_data`` and loads the 128-bit
``out_data`` register once per frame. ``out_valid`` is high for one cycle per
frame once the frame is aligned. A held channel's lanes read zero in the beat.
The beat format is given in the interface specification, section 3.

3.6  Registers (axi_regs)
-------------------------

``axi_regs`` is the AXI4-Lite slave and holds the software registers on
cfg_clk. A register that hardware updates lives in the core domain and is read
from there. Between cfg_clk and core_clk only levels and handshakes pass,
never single-cycle strobes, because a one-cycle core pulse is missed by every
other cfg edge. A write of GAIN or PHASE therefore crosses as a toggle, and the
core side turns it into the one-cycle load. The register map is given in the
interface specification, section 4.


4  Clocking
===========

4.1  Clocks
-----------

The clocks of both modes are listed in this table. Setup uncertainty is 30 ps
(60 ps on cfg_clk) and hold uncertainty is 10 ps.

============  ======  ======  =============================================
clock         period  modes   source and relation
============  ======  ======  =============================================
core_clk      1.0 ns  func    chip PLL, top and all partitions
cfg_clk       2.0 ns  func    chip divider from the core root, 1:2, related
adc_clk0..3   1.0 ns  func    forwarded per channel, asynchronous
scan_clk      10 ns   shift   test pin, replaces all six clocks in shift
============  ======  ======  =============================================

4.2  core_clk tree
------------------

core_clk enters at the centre of the north edge, passes the test mux and a
symmetric trunk to the four partition ``core_clk`` pins. The top's own leaves
hang on the trunk's last common buffers. They are balanced to the partition
pin arrival plus the routed partition's insertion delay, read at SS and at FF
from views written one corner per session from an SDC without a driving cell.

The insertion and skew plan is listed in this table.

=========================================  ========  ==========================
quantity                                   plan      the specification's limit
=========================================  ========  ==========================
insertion inside a partition               250 ps    350 ps
insertion from the top root to a register  450 ps    600 ps
trunk, root to partition pin (derived)     200 ps    none
skew inside a partition                    60 ps     80 ps
skew across the hierarchy                  100 ps    100 ps
=========================================  ========  ==========================

The 100 ps across the hierarchy is split as 60 ps for a partition's own tree
and 40 ps for the trunk mismatch between partition pins, the top's leaf spread
and the error of the partition views' latency. A partition at its full 80 ps
plus the views' 25 ps clock-port driver and the drift from SS to FF would
reach 97 to 112 ps, which is why the partition plans 60 ps.

4.3  cfg_clk
------------

cfg_clk enters on its own north port. The chip's divider derives it 1:2 from
the core root and aligns its rising edges with every other core_clk edge at
the block's ports, within a bound that the integration notes state. The SDC
creates cfg_clk on its port as a 2.0 ns clock with the same time origin as
core_clk and no clock group. A generated clock would have no path from its
master and would fail ``check_setup``. The port alignment is covered by
inter-clock uncertainty, and the pair is listed as related clocks for the
crossing check. The small cfg tree is balanced to the top's core leaves, so
that the core and cfg registers of the top differ only by the common trunk.

.. TBD: inter-clock uncertainty between core_clk and cfg_clk (integration bound)

4.4  ADC clocks and crossings
-----------------------------

Each ``adc_clkK`` enters at channel K's south pin group and drives only the
capture registers and the FIFO's write side, with less than 150 ps of
insertion. The ADC clocks are asynchronous to core_clk and to each other. Only
the FIFO's Gray pointers, the write side's reset state and the qualified data
words cross. They are bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns with the hold check false.

The ADC buses are timed against the clock at the die pin, because the clock
travels with the data. The partition's ADC input budget is the die-pin window
less a stated bound on the top's clock-minus-data delay. Each ADC test mux
sits beside its pin group to keep that bound small.

.. TBD: bound on the top's clock-minus-data delay at the ADC inputs, and the resulting partition window

4.5  Test clocks, clock muxes and clock gates
---------------------------------------------

In shift mode ``test_mode`` selects scan_clk in six clock muxes at the top,
one each for core_clk, cfg_clk and the four ADC clocks. The partitions then
see scan_clk on both of their clock ports. Each mux is a ``clock_mux``
wrapper built from kit cells, with the select high choosing scan_clk, and the
SDC names its output pin. Clock gates are ``clock_gate`` wrappers around the
kit's integrated gating cell with the test enable tied to ``test_mode``, so
every gated register shifts in test.

.. TBD: list of clock gates and the register groups they serve (RTL)

4.6  Scheduled offsets
----------------------

Scheduled clock offsets are allowed up to 120 ps and are excluded from the
skew figures. The SRAM clock pins are planned early. This buys setup on the
read path into the write register and removes the SRAM inputs' 50 ps hold
demand. The write register is made late only if needed. Port registers take
no offset. Every offset is listed with the path it serves, the setup slack it
buys and the hold slack it costs, in the table of scheduled offsets.

.. TBD: planned offset values per SRAM clock pin and per register group (clock tree)


5  Resets
=========

5.1  Reset domains
------------------

Every reset port is asynchronous and active low. It passes a two-flop
synchronizer in its own domain, which then resets that domain synchronously.
The ASAP7 scan flops have no asynchronous reset, so no functional flop has one,
and the domain's clock must run while its reset is asserted. The synchronizer
outputs are held inactive in test mode. The reset domains are listed in this
table.

===============  =========  ==================================================
reset            clock      clears
===============  =========  ==================================================
adc_rst_nK       adc_clkK   channel K's capture registers and FIFO write side
core_rst_n       core_clk   the core domain of the top and of all partitions
cfg_rst_n        cfg_clk    the AXI slave and the software registers
===============  =========  ==================================================

``core_rst_n`` is synchronized once in the top and sent to the partitions from
a register, where it is registered again at the port. A port behind a domain
in reset accepts nothing: AXI ready signals stay low, ``out_valid`` stays low
and ADC samples are dropped.

5.2  Minimum reset length
-------------------------

A reset must be long enough to do three things. The synchronizer must sample
it, which costs up to one cycle of its own clock because the first stage may
resolve either way. Every register that it clears must see at least one active
edge. Every other domain that must learn of it, through a synchronizer or a
handshake, must sample it reliably, which takes two cycles of that domain's
clock plus one for the unknown phase. The minimum is therefore

  L_min = 1 + max(D_clear, D_cross, D_handshake)

counted in the reset's own clock, with each term converted from the slowest
clock that it involves. Datapath registers that carry no reset term are not
part of D_clear, because the channel hold of section 2.7 covers their refill.
The derivation for each reset is listed in this table.

==========  ===============================  =====================================  ================
reset       D_clear                          D_cross and D_handshake                minimum
==========  ===============================  =====================================  ================
adc_rst_nK  1 adc_clk cycle (capture, FIFO   write side's reset state and pointer   4 adc_clk cycles
            write side)                      at 0 sampled by core_clk, 2 + 1 core
                                             cycles = 3 adc_clk cycles
core_rst_n  1 core_clk cycle per register    core-in-reset level sampled at one     4 core_clk cycles
            stage                            cfg_clk edge (2 core cycles), and the
                                             toggle handshakes realigned (1 cfg
                                             cycle = 2 core cycles)
cfg_rst_n   1 cfg_clk cycle                  cfg-in-reset level seen by the core    2 cfg_clk cycles
                                             side of the toggle handshakes
                                             (1 core cycle)
==========  ===============================  =====================================  ================

.. TBD: confirm the three minimum lengths against the RTL's synchronizer and handshake depths

The ADC and core clocks run at the same frequency, so the minimum of
``adc_rst_nK`` is 4 ns. The rule gives 3 core_clk cycles for ``core_rst_n``,
which is rounded up to 4 so that the reset spans two cfg_clk edges at any
phase. The minimum of ``cfg_rst_n`` is 2 cfg_clk cycles, also 4 ns. The
testbench applies each reset at exactly its minimum length.

5.3  What other domains see
---------------------------

While one reset is asserted, the other domains keep running. What each sees is
listed in this table. The outcome at each port is given in the interface
specification, section 6.

==========  ==================================================================
reset       seen by the other domains
==========  ==================================================================
adc_rst_nK  Channel K restarts its FIFO (section 6). Its lanes read zero,
            ``sts_hold`` is high and STATUS shows the hold. Its ``hist``,
            ``power`` and ``irr_loop`` inputs are not counted. The other
            channels, ``out_valid`` and AXI carry on.
core_rst_n  ``out_valid`` is low and ``out_data`` is zero. The ADC write sides
            keep writing. AXI stays ready. STATUS reads the core domain as in
            reset, and a GAIN or PHASE write or a HIST read is answered
            SLVERR with no effect. After release every channel restarts its
            FIFO and the frame waits for the next PPS.
cfg_rst_n   The core domain keeps running and sees the reset values of the
            software registers. All loops freeze at their current g and p,
            every NCO stops at frequency 0 and holds its phase, and the next
            integration lasts one PPS interval. No load of g or p and no
            histogram read starts in the core domain because of the reset.
==========  ==================================================================


6  Sample FIFO depth and start fill
===================================

6.1  Operation
--------------

Each channel's ``sample_fifo`` is written every adc_clk cycle and read every
core_clk cycle. The two clocks are frequency-locked through the station
reference, so once reading has started the fill stays constant and only the
unknown phase between the clocks sets it. The write pointer crosses to the
core side in Gray code through a two-flop synchronizer. On a restart the read
side takes its pointer from the current synchronized write pointer, never from
0, waits until the synchronized fill reaches the start fill F, and then reads
every cycle.

A reset of either side restarts the FIFO. The write side's reset state crosses
to core_clk through a synchronizer. While it is seen, and until the
synchronized fill reaches F again, the channel's reads stop and the channel
holds (section 2.7).

6.2  Derivation
---------------

The synchronized write pointer lags the true one by lambda entries. At a core
edge the second stage holds the pointer that the first stage sampled one cycle
earlier. For most ADC phases one write falls between that sample and the edge,
so lambda is 1. Where an ADC edge falls within the first stage's sampling
window, lambda is 1 or 2, since the Gray code resolves to the old or the new
value. With d cycles from the synchronized fill reaching F to the first read,
the true fill f at every read is

  f = F + lambda + d + r,   with lambda in {1, 2} and r in {0, 1}

where r counts a write that coincides with the read edge. The spread
f_max - f_min is therefore at most 2 entries at the worst phase. A FIFO of D
entries leaves a margin of f_min - 1 entries against reading an unwritten
word and D - f_max against overwriting an unread one. Their sum is
D - 1 - (f_max - f_min). The FIFO has 8 entries if both margins are at least
2, else 16. F is chosen to centre f.

The margins also absorb slow phase wander between adc_clk and core_clk after
the start. A margin of two entries is 2 ns each way.

The derivation with the RTL's figures is listed in this table.

==========================================  ============  ============
quantity                                    plan, D = 8   from the RTL
==========================================  ============  ============
synchronizer lag lambda                     1..2          TBD
decision latency d                          1             TBD
coincident write r                          0..1          TBD
start fill F                                1             TBD
true fill f at the worst phases             3..5          TBD
margin against underrun, f_min - 1          2             TBD
margin against overrun, D - f_max           3             TBD
FIFO depth chosen                           8             TBD
==========================================  ============  ============

.. TBD: decision latency d, start fill F, true fill range and chosen depth (channel RTL)

The plan column assumes the two-flop synchronizer and a registered start
decision (d = 1). F = 1 then gives f in 3..5 and margins of 2 and 3 in 8
entries. A start at half full, F = 4, would give f up to 8 and no margin against
overrun. ``sts_fill`` reports the synchronized fill, so the bench and software
can see the fill at which each channel settled.

The FIFO residency adds f cycles to the time from the ADC pin to the output
beat. It is fixed from one restart to the next but may differ by up to 2
cycles between restarts at different ADC phases.


7  Design for test
==================

Scan is mux-scan. A script of the flow swaps the functional flops for the
kit's scan flops after the floorplan, and stitches the chains by location
after global placement. There are 24 chains, each within one clock tree. The
chains are listed in this table.

==============  ======  ==========  ===================  ==============
level           chains  tree        scan_in, scan_out    length
==============  ======  ==========  ===================  ==============
each partition  4       core_clk    [5K + 0..3]          TBD
each partition  1       adc_clk     [5K + 4]             TBD
top             4       core_clk    [20..23]             TBD
total           24
==============  ======  ==========  ===================  ==============

.. TBD: flop counts and chain lengths per chain after the scan swap

In shift mode ``test_mode`` is high and scan_clk at 100 MHz replaces every
functional clock through the six clock muxes. Clock gates pass the clock,
and the reset synchronizers hold their domains out of reset. No chain ends on
a synchronizer's first stage. The top's four chains cover its core and cfg
registers, and each of them stays within one of the two trees.

.. TBD: split of the four top chains between the core and cfg trees (scan script)

In shift both trees of a partition carry scan_clk, so the FIFO's paths from
the ADC tree to the core tree become hold paths. The flow's SDC leaves
``scan_en`` and ``test_mode`` free so that hold is repaired for both modes,
and the ADC trees' insertion in shift is kept near the core tree's.


8  Floorplan
============

8.1  Partition
--------------

The partition outline follows from its cell count and the starting
utilization of 58%, measured as placed cell area after the scan swap, taps
excluded, over the core area. At 0.13 um^2 per cell, as estimated before
synthesis, the derivation is listed in this table.

================================  ================  ===============
quantity                          estimate          after synthesis
================================  ================  ===============
cells                             26,000            TBD
cell area                         3,380 um^2        TBD
core area at 58%                  5,828 um^2        TBD
outline, 1:2, short edge south    54 x 108 um       TBD
south pins (ADC)                  18 on 54 um       18
north pins (core interface)       120 on 54 um      120
================================  ================  ===============

.. TBD: partition cell count, area and outline after the trial synthesis (frozen at RTL freeze)

Capture and the FIFO sit at the south edge above their pins. The pipeline runs
north, and the ``smp_*`` registers sit at the north edge beside their pins.
The partition routes M1 to M6 and is placed in R0 orientation.

8.2  Top
--------

The top's outline follows from four partitions in a row with 12 um routing
channels between them, a north region for the SRAMs and the common logic and
a port-buffer strip at the south. The first floorplan is sketched below,
north up and roughly to scale.

::

   north: s_axi_*, pps_in, core_clk, cfg_clk, resets, scan
   +---------------------------------------------------------------+
   | RAM hist0 RAM   RAM hist1 RAM  axi_regs  RAM hist2 RAM  ...    |  36 um
   | power0 irr0     power1 irr1    pps_frame power2 irr2    packer |
   +--------+--+--------+--+--------+--+--------+-------------------+
   |        |  |        |  |        |  |        |                   |
   |  ch0   |12|  ch1   |12|  ch2   |12|  ch3   |    top logic      |  108 um
   | 54x108 |um|        |um|        |um|        |                   |
   +--------+--+--------+--+--------+--+--------+-------------------+
   | port buffers                                                  |  6 um
   +---------------------------------------------------------------+
   south: per channel K, west to east: adc_clkK, adc_dataK[15:0],
          adc_rst_nK, out_data[32K+31:32K]; out_valid between ch1 and ch2

The sizes that follow are listed in this table.

===================================  ===================================  ===============
quantity                             estimate                             after synthesis
===================================  ===================================  ===============
partition row width                  4 x 54 + 3 x 12 = 252 um             TBD
east column of top logic             24 um                                TBD
die width                            276 um                               TBD
die height, with 2 um edge margin    6 + 108 + 36 + 2 = 152 um            TBD
north region                         276 x 36 = 9,936 um^2                TBD
SRAMs                                8 x 8.36 x 28.0 um = 1,873 um^2      1,873 um^2
top cell area                        16,000 x 0.13 = 2,080 um^2           TBD
south pins                           201 on 276 um                        201
north pins                           162 on 276 um                        162
===================================  ===================================  ===============

.. TBD: top outline after the trial synthesis (frozen at RTL freeze)

The 12 um channels carry routing only. The top routes to M7. Channel K's
output slice leaves the packer above partition K and drops over it on M7 to
the port strip, about 150 um and 20 ps of wire, so the pin order follows the
data flow.

8.3  Pin order
--------------

All wide interfaces sit on the south edge, interleaved by channel so that
they follow the pin order of the neighbouring converter-interface and
formatter block. Each channel's group lies below its partition, west to east,
in the order ``adc_clkK``, ``adc_dataK[15:0]``, ``adc_rst_nK``,
``out_data[32K+31:32K]``, and ``out_valid`` sits between the groups of
channels 1 and 2. A channel's ADC pins sit directly below the partition's own
south pins. The AXI4-Lite bus, ``pps_in``, the clocks, ``core_rst_n``,
``cfg_rst_n`` and the scan pins sit on the north edge, with ``core_clk`` at its
centre.

.. TBD: bit order within each pin group and the pin layers (pin placement script)

8.4  SRAM placement
-------------------

Each channel's two SRAMs stand above its partition in the north region,
28 um tall in the 36 um region. All signal pins of the macro lie on its west
edge on M4. The pair is mirrored so that both pin edges face the ``hist``
logic between them, the west macro in MY and the east macro in R0. This keeps
the update loop of section 3.2 short and equal for both banks.


9  Power
========

Each level has its own grid, as listed in this table.

==========  ==============  =====================  ==================  =============
level       rails           straps                 supply pins         static drop
==========  ==============  =====================  ==================  =============
partition   M1, M2          M5, M6                 M6                  1%
top         M1, M2          M5, M6 outside the     M7                  2%
                            partitions, M7 over
                            the die
==========  ==============  =====================  ==================  =============

The top's M7 straps run over the whole die and join the partitions' M6
straps, which are the partitions' supply pins. M8 and above belong to the
chip. The static drop of 3% of the supply is split as 1% inside a partition
and 2% in the top, because the drops of the two levels add at a partition's
cells. At the nominal 0.70 V this is 7 mV and 14 mV.

The top's drop analysis must include the partitions' own current, drawn at
their M6 pins. The partitions hold about 104,000 of the block's 120,000 cells,
so they draw most of its current, and a top run without them understates the
drop in the M7 grid. Their current is taken from the partition's power in the
sustained-workload run. Each SRAM is assumed to draw 2 mW.

The current per level is listed in this table.

===================================  ==========  ============
load                                 power       current
===================================  ==========  ============
one partition, sustained workload    TBD         TBD
eight SRAMs                          16 mW       22.9 mA
top's own logic                      TBD         TBD
block                                TBD         TBD
===================================  ==========  ============

.. TBD: partition and top power from the sustained-workload activity, and the static drop per level


10  Budgets
===========

The budgets that the design must meet at each level are listed in this table.
The sign-off command checks those marked S, and the project's own scripts
check the rest.

==================================  =======================================  ===========================================
budget                              partition                                top
==================================  =======================================  ===========================================
cells (planned)                     26,000                                   16,000
period at SS, 0.63 V, 100 C (S)     1.0 ns                                   1.0 ns, cfg 2.0 ns, scan 10 ns
partition port paths                all ports registered, inputs arrive      the rest of the cycle
                                    by 550 ps, outputs leave within 250 ps
clock insertion                     350 ps (plan 250)                        600 ps from the root (plan 450)
core_clk skew                       80 ps (plan 60)                          100 ps across levels
scheduled offset                    120 ps                                   120 ps
SLVT share of cells                 28%                                      28%
hold-buffer area                    8%, by source: scan, ADC inputs,         8%, by source: scan, core and cfg paths,
                                    crossings in shift                       partition boundary, SRAM inputs
static IR drop (S)                  1%                                       2%
signal layers (S)                   M1 to M6                                 to M7
==================================  =======================================  ===========================================

Where the requirements give one port delay, it is the maximum, and the minimum
is 0 ns. Flat timing of the four partitions inside the top is checked by a
project script at every corner of each mode.


11  Verification plan
=====================

11.1  Model
-----------

A bit-accurate Python model of the channel and the top's statistics comes
before the RTL. It defines every width and rounding step and measures the
passband, the alias rejection, the image rejection of the Hilbert filter and
the convergence of the loop. It writes the stimulus and the expected output
beats into ``tests/cases/``. Bit-exact runs use NCO frequencies that are
multiples of 2^26, so that the NCO phase repeats every 64 samples. The model
writes the expected beats for every alignment of sample index and NCO phase,
and the testbench finds the alignment from the first unflagged beats.

11.2  Testbench runs
--------------------

The self-checking testbench of ``bbc_top`` is written from this specification
and the interface specification. It tests the partitions where they stand.
Its runs are listed in this table.

.. TBD: run names as set by the testbench's plusargs

===========  ================================================================
run          what it checks
===========  ================================================================
workload     sustained traffic on all channels, bit-exact against the model,
             printing the throughput figure ``sideband_msps`` (250 expected)
             and giving the activity for power
resets       each reset alone in mid-traffic, at its minimum length, from a
             random state, in each cycle of a transfer between clocks, all
             together, and an access in the first cycle after each reset ends
adc_phase    ADC clock phase swept across the core period in steps of at most
             100 ps, with restarts at each phase
hist_swap    same-bin runs at a swap, totals equal to the sample count over
             several swaps, AXI reads in each cycle around a swap
loop         convergence from both cfg phases, AXI write of GAIN or PHASE in
             the cycle of a loop step, freeze
pps          PPS at each frame phase, after reset and in mid-integration
tones        a tone in each sideband, image rejection, passband and alias
             rejection against the model
axi          collisions on one address, LO/HI latch, unmapped and read-only
             accesses, SLVERR cases
===========  ================================================================

11.3  Review findings
---------------------

Each finding of the design review of the plan is covered by a run of the
testbench or of the flow, as listed in the Plankton-BBC design review. Sign-off
covers timing in both modes at the slow and fast corners, crossings, the power
grid and IR drop, and the layout checks. The project's own scripts cover the
scan shift simulation through every chain, the four-state simulation after
reset, flat timing across the hierarchy, flat skew and the hold-buffer area by
source.
