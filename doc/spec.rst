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

This specification describes release 1.3, the signed-off release whose
files the Plankton-BBC integration notes name for integration
(Plankton-BBC release notes, section 8). Releases 1.0 to 1.2 differ in the
reset synchronizers of ``core_rst_n`` and ``cfg_rst_n`` and in the AXI
write commit (sections 5.1 and 5.2), in the top's scan chains (section 7)
and in the testbench cases of section 11.2; each difference is stated
there.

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

The rates at each interface follow from the sample clock and the decimation
by 4. They are listed in this table at 1.0 GHz and at grade 1024
(section 1.4).

=============================  ======================================  ===========  ===========
point                          format                                  1.0 GHz      grade 1024
=============================  ======================================  ===========  ===========
ADC bus, per channel           16 bits {Q, I} per cycle                16 Gb/s      16.384 Gb/s
ADC buses, block               4 x 16 bits                             64 Gb/s      65.536 Gb/s
sideband before decimation     real                                    1 GS/s       1.024 GS/s
CIC output                     complex, per sideband                   500 MS/s     512 MS/s
sideband output                complex 8-bit                           250 MS/s     256 MS/s
channel output                 2 sidebands x 16 bits per sample        8 Gb/s       8.192 Gb/s
output bus                     128 bits every 4 core cycles            32 Gb/s      32.768 Gb/s
=============================  ======================================  ===========  ===========

The output bus carries 8 streams x 250 MS/s x 16 bits = 32 Gb/s, which equals
128 bits every 4 ns, so one beat per 4-cycle frame carries the whole output.
At grade 1024 it carries 8 x 256 MS/s x 16 bits = 32.768 Gb/s, which equals
128 bits every 4 x 0.9765625 = 3.90625 ns, again one beat per frame.
Throughput does not depend on the Hilbert tap count.

1.4  Speed grade 1024
---------------------

VLBI recording works in bandwidths that are powers of two, and many stations
sample their IFs at 1024 MS/s, which gives 512 MHz per IF. Grade 1024 runs
the same design at that rate, with the same RTL and the same layout unless a
later timing ECO changes it. core_clk and the four ADC clocks run at
1.024 GHz (0.9765625 ns) and cfg_clk at 512 MHz (1.953125 ns), still
synchronous 1:2 to core_clk. scan_clk stays at 100 MHz for shift only. A
part of the grade must also run at 1.0 GS/s, so a layout that carries the
grade stays signed off at 1.0 GHz as well.

The uncertainties, corners, modes, outlines, layers and every other target
are the same at both rates, and so are the port delays, which are the ADC's
and the neighbouring blocks' own figures in ns. Every figure counted in
cycles or samples, such as the latency, the group delays, HOLD_CYCLES, the
FIFO fill and the reset lengths in cycles, is also the same. A frequency
scales by 1.024, a time derived from cycles by 0.9765625, and a response or
rejection in dB does not change, because the filters are the same. The
sections below give each figure that depends on the rate at both rates.
Release 1.1's layouts meet the grade in both modes at SS, TT and FF
(run 15), with setup +5.5 ps at the partition's ``scan_out[3]`` and
+12.1 ps at the top's ``scan_out[4]`` and hold +11.1 and +5.6 ps at FF, so
the grade carries them unchanged. Release 1.2 signs the grade off on those
layouts (run 19). Its power and drop, measured on the workload at 1.024
GHz, are 20.76 mW and 0.42% for the partition and 156.17 mW and 1.18% for
the top (run 18; the top's rest on an assumed SRAM power); every other
power and drop figure in this specification is at 1.0 GHz.


2  Channel partition
====================

2.1  Pipeline and latency
-------------------------

The units of one channel are listed in data-flow order in this table, with
their depth in core cycles from the FIFO read register to the partition's
output register. Group delays of the filters are listed separately because the
specification's limit of 28 cycles excludes them.

===================  ==================================================  ======  =======================
unit                 function                                            cycles  group delay
===================  ==================================================  ======  =======================
sample_fifo          read register on core_clk (section 6)               1       none
iq_correct           Q' = Q + g*Q + p*I                                  2       none
hilbert              type III FIR on Q', I delayed to match              3       (NTAPS - 1)/2 = 15
sideband, mixer      sidebands and complex mix to baseband               2       none
cic                  order 4, decimation by 2                            6       2
comp_fir             compensation FIR, decimation by 2                   3       26 (13 at 500 MS/s)
requant              round and saturate                                  1       none
lane serialization   the four lanes of the time-multiplexed filter       3       none
smp register         ``smp_data`` at the north edge                      1       none
partition                                                                22      43
top                  packer capture and ``out_data`` registers           2       none
total                FIFO read to ``out_data`` register                  24      43
===================  ==================================================  ======  =======================

The total of 24 cycles leaves 4 cycles of margin against the specification's
limit of 28. The 24 cycles take 24 ns at 1.0 GHz and 24 x 0.9765625 =
23.4375 ns at grade 1024, and with the 43 cycles of group delay the 67
cycles take 67 ns and 65.43 ns.

The sidebands take no cycle of their own, because USB and LSB are formed as
4I c +- H c on the mixer's partial products. ``adc_capture`` registers
{Q, I} on adc_clk at the pins ahead of the FIFO and is not counted. The
latency is fixed. It does not change with the ADC phase, with a FIFO restart
or with the frame alignment. The Hilbert group delay is given for the planned
31 taps and is 11 to 23 cycles over the legal range.

The cycle relations at the partition's ports, from the coefficients to the
load of ``smp_data``, are given in the interface specification, section 2.2.

2.2  Number formats and widths
------------------------------

Every stage uses two's complement arithmetic. The model defines each width and
rounding step, checks that every stage stays within its width at full scale
and at extreme g and p, and the RTL matches it bit for bit. Rounding is half
up. Each CSD term is floored, and the mean flooring error is folded into the
filter's constant. The widths are listed in this table.

===================  ==========================  ===============================================
signal               width and format            rounding or growth
===================  ==========================  ===============================================
I, Q                 8 bits                      none
g, p                 16 bits, Q1.15              none
iq_correct sum       25 bits                     (1 + g) Q + p I, radix-4 Booth products
Q'                   12 bits, 2 fraction bits    floor((sum + 2^12) / 2^13)
Hilbert differences  13 bits                     pre-subtraction of the antisymmetric pairs
Hilbert sum          17 bits                     4 guard bits on every term
H(Q')                13 bits                     guard bits removed
USB, LSB             13 bits                     4 I +- H
NCO phase            32 bits, unsigned           wraps
NCO table            256 x 10 bits               quarter wave, sign from the quadrant
mixer sum            23 bits                     sideband x table value
mixer output         13 bits                     (sum + 2^9) / 2^10, floored
CIC integrators      17 bits                     wrap; 2 LSBs dropped by flooring to 15 bits
comp_fir pairs       16 bits                     pre-addition of the symmetric pairs
comp_fir sum         18 bits                     6 bits below the output LSB
output lanes         8 bits                      floor(sum / 64), saturated to -128..127
===================  ==========================  ===============================================

The CIC grows by N log2(R M) = 4 log2(2) = 4 bits, from the mixer's 13 bits
to 17. Its integrators wrap in modular arithmetic, which the comb stages
cancel, so none of them needs saturation. The rounding half of ``requant`` is
already in the compensation filter's constant.

2.3  Gain-phase correction
--------------------------

``iq_correct`` computes Q' = (1 + g) Q + p I with g and p taken from
``ctl_gain`` and ``ctl_phase``. The gain term corrects the amplitude mismatch
of the two ADC paths, and the phase term removes the part of I that leaks into
Q. The factor 1 + g is formed by inverting the sign bit of g. Both
coefficients are held in the top's ``irr_loop`` on core_clk and reach the
partition as registered levels (section 3.4).

2.4  Hilbert filter and sidebands
---------------------------------

``hilbert`` is an antisymmetric type III FIR on Q' with NTAPS = 4m + 3 taps,
one of 23, 27, ..., 47. Any other length fails to elaborate. This length
gives a whole number of samples of group delay, (NTAPS - 1)/2, so the I path
is delayed by a register chain and not by an interpolator, and no end tap is
zero. The planned length is 31. It is chosen after the first synthesis so
that one partition comes nearest 26,000 cells. The filter uses pre-subtraction
of the antisymmetric pairs, 15-bit fractional coefficients in CSD form (36
digits at 31 taps) and a carry-save adder tree. Its coefficients are a
minimax fit over 50 to 450 MHz, 0.05 to 0.45 of the sample rate, which is
51.2 to 460.8 MHz at grade 1024.

Type III filters have zeros at 0 and at half the sample rate, 500 MHz
(512 MHz at grade 1024), so the image rejection falls off towards both ends
of the IF band. The image rejection of the Hilbert filter alone is listed by
length in this table.

=====  =======  =======  =======  =======  =======  =======  =======
NTAPS  23       27       31       35       39       43       47
=====  =======  =======  =======  =======  =======  =======  =======
dB     45.1     51.2     57.3     62.8     68.0     72.5     78.3
=====  =======  =======  =======  =======  =======  =======  =======

With NTAPS = 31 and g = p = 0, a tone of 100 LSB amplitude with 1 LSB rms
of noise on I and Q, anywhere from 50 to 450 MHz, is rejected in the opposite
sideband by at least 56.2 dB, alike for USB and LSB. This is the minimum of a
sweep in 0.5 MHz steps through the bit-accurate model of the whole channel,
read from the 8-bit output lanes (model/irr_sweep.py, runs/irr_sweep.txt).
The lowest readings lie near the filter's ripple minima, 56.2 dB at 99.5 and
400.5 MHz. They are below the filter's own figure in the table because the
terms of the Hilbert sum are truncated to its 4 guard bits, and with a tone
of this size the truncation error partly follows the tone. At grade 1024 the
same rejection holds from 51.2 to 460.8 MHz.

2.5  NCO and mixer
------------------

The NCO accumulates ``ctl_nco_freq`` every core cycle in a 32-bit phase
register, so the frequency is ``ctl_nco_freq`` x 1 GHz / 2^32, with a
resolution of 0.233 Hz. At grade 1024 the frequency is ``ctl_nco_freq`` x
1.024 GHz / 2^32 and the resolution 1.024 x 10^9 / 2^32 = 0.238 Hz. The
phase is cleared by ``ctl_sync``, timed so that the sample read in the
``ctl_sync`` cycle meets phase 0, which gives every channel a known NCO
phase against 1PPS. ``ctl_sync`` must therefore be high
in a cycle in which ``ctl_frame`` reads 0 at the port.

The top 10 bits of the phase address a quarter-wave table of 256 entries of
10 bits, with entry k = round(1023 sin(2 pi (k + 1/2) / 1024)). The half-step
offset adds a constant pi/1024 rad of phase. Both sidebands are multiplied by
e^(-j theta), that is by cos and by -sin, so the image of a USB tone appears
in the LSB output at the same complex frequency as in the USB output, and the
LSB spectrum comes out flipped. USB x conj(LSB) is then a slowly varying
estimate of the leakage, which the image-rejection loop uses.

2.6  Decimation filters
-----------------------

The decimation is split into a CIC decimating by 2 and a compensation FIR
decimating by 2. An order-4 CIC decimating by 4 in one step would leave the
alias of -150 MHz only 13.4 dB below the 100 MHz passband edge (-153.6 and
102.4 MHz at grade 1024), and no filter after the fold could remove it.

The order-4 CIC at R = 2 has the response cos^4(pi f / 1 GHz), and
cos^4(pi f / 1.024 GHz) at grade 1024. Its figures that set the split are
listed in this table, with the input frequency at both rates.

=====================  ============  ============  ============================
CIC input, 1.0 GHz     grade 1024    response      role
=====================  ============  ============  ============================
100 MHz                102.4 MHz     -1.74 dB      passband edge droop
150 MHz                153.6 MHz     -4.0 dB       comp_fir stopband
250 MHz                256 MHz       -12.0 dB      comp_fir stopband
400 MHz                409.6 MHz     -40.8 dB      folds onto the lower
                                                   passband edge
500 MHz                512 MHz       null          folds onto 0 Hz
=====================  ============  ============  ============================

The CIC alone keeps every alias that folds into the +-100 MHz passband at its
500 MS/s output at least 40.8 - 1.74 = 39.1 dB below the passband edge, and
this sets the chain's worst alias rejection. ``comp_fir`` corrects the
1.74 dB droop and rejects 150 to 250 MHz, which would fold into the passband
at 250 MS/s. At grade 1024 these are the +-102.4 MHz passband at 512 MS/s
and the stopband of 153.6 to 256 MHz at 256 MS/s. ``comp_fir`` has 27
symmetric taps with 16-bit fractional coefficients in CSD form (43 digits),
with the CIC's gain of 1/16 folded in, and it is time-multiplexed over the
four real streams. The figures that the model measures with a
tone sweep through the whole chain are listed in this table. The model
works in fractions of the sample rate, so the grade's column is the 1.0 GHz
column with every frequency scaled by 1.024, and not a separate run.

===============================================  ===========================  ================================
quantity                                         1.0 GHz                      grade 1024
===============================================  ===========================  ================================
passband edge at the 250 MS/s output             100 MHz                      102.4 MHz, at 256 MS/s
passband ripple to +-100 MHz, NTAPS = 31         0.099 dB p-p                 0.099 dB p-p, to +-102.4 MHz
passband ripple, NTAPS = 23 and 47               0.156 and 0.089 dB p-p       0.156 and 0.089 dB p-p
alias rejection at the band edge (worst)         39.1 dB                      39.1 dB
alias rejection at 95, 90 and 80 MHz             40.9, 42.9 and 47.2 dB       the same at 97.3, 92.2 and
                                                                              81.9 MHz
alias rejection within +-60 MHz                  at least 56 dB               at least 56 dB, within
                                                                              +-61.4 MHz
comp_fir stopband alone                          55.5 dB                      55.5 dB
===============================================  ===========================  ================================

2.7  Output register and channel hold
-------------------------------------

``requant`` rounds and saturates each lane to 8 bits, and the four lanes are
registered at the north edge as ``smp_data`` with ``smp_valid``. Both change
on the edge that ends a cycle in which ``ctl_frame`` is 0 at the port, and
hold through the cycles in which it reads 1, 2, 3 and 0. Core reset clears
them at any phase.

After a FIFO restart (section 6) or a ``ctl_sync`` pulse, the pipeline and
the filters hold samples that do not belong to one continuous stream. The
channel therefore holds ``smp_valid`` low, ``smp_data`` at zero and
``sts_hold`` high. While the FIFO is not reading, the read register loads
zeros and the CIC integrators are held at zero. Once reading has started, or
from the ``ctl_sync`` cycle, the hold lasts HOLD_CYCLES core cycles, which
cover the pipeline and the whole memory of the filters, rounded up to whole
frames.

  HOLD_CYCLES = 4 ceil(((NTAPS - 1) + 4 + 52 + 20) / 4)

Here NTAPS - 1 = 30 cycles is the Hilbert memory, 4 cycles the span of the
CIC from cleared integrators, 52 cycles the span of the 27-tap compensation
filter at 500 MS/s and 20 cycles the pipeline from the read register to the
load of ``smp_data``. HOLD_CYCLES is 100, 108 and 124 for NTAPS 23, 31 and 47.
A beat is valid exactly when its load cycle is at least HOLD_CYCLES after the
start of the count.

After a core reset the lanes stay held until the next ``ctl_sync`` plus the
hold count, because until then the NCO phase has no fixed relation to the
frame.


3  Top units
============

3.1  Frame and 1PPS (pps_frame)
-------------------------------

All four channels emit in the same cycle of a 4-cycle frame. ``pps_frame``
registers ``pps_in`` at the port, detects its rising edge and runs the 2-bit
frame counter, whose register drives ``ctl_frame`` to every partition. The
frame runs freely from core reset. The first rising edge of 1PPS after core
reset aligns it, so that the cycle after the edge is seen becomes frame phase
0, the frame is marked aligned and ``ctl_sync`` is pulsed to all partitions
in that cycle. Until then ``out_valid`` stays low and ``hist``, ``power`` and
``irr_loop`` do nothing. A strobe that is already high when core reset ends
is not taken as an edge. The frame is aligned by the first rising edge whose
edge T (the interface specification, section 3) is the fifth core_clk edge
after the release or later. An earlier one is not seen. Edge 1 is the first
edge at which the reset synchronizer samples the release.

One PPS interval is 10^9 core cycles, which is a whole number of frames, so
every later PPS of a frequency-locked station falls on the same frame phase.
A later edge that does not sets a sticky status bit and does not move the
frame. Moving it would cut a frame, break the CIC and FIR decimation schedule
and let a histogram read meet a write of the same word. At grade 1024 the
interval is 1.024 x 10^9 core cycles, or 2.56 x 10^8 frames, again a whole
number.

An integration is N PPS intervals, with N from the INTEGRATION register.
The register is 8 bits wide in release 1.0 and 16 bits wide in release 1.1,
so N is at most 255 and 65,535 respectively. Every PPS after the alignment
counts as an interval, on time or not, and the integration ends at the PPS
at which its count reaches N. A write of INTEGRATION during an integration
keeps the count, as given in the interface specification, section 5. At the
next edge at which the top takes a beat from the channels, the swap edge S,
the histogram
banks swap, the valid bits of the newly active banks are cleared, the power
sums are captured and cleared and the sequence number is incremented, all at
the one edge. The exact cycles are given in the interface specification,
section 3.

3.2  Histograms (hist)
----------------------

Each channel has one ``hist`` unit and two ``hist_ram`` banks, used in turn
for alternate integrations. A bank is one 64 x 64 two-port SRAM. Word
{sideband, bin} holds the 40-bit count of one bin, with bits 63:40 written
zero. The bin is ``byte[7:3]`` read as unsigned, eight values a bin, as
listed in the interface specification, section 4.3.

``hist`` takes the channel's four bytes of each counted beat in the order USB
I, USB Q, LSB I, LSB Q, one a cycle, and updates each by a read-modify-write
over three cycles, as listed in this table. A beat is counted when the
channel's ``smp_valid`` was high at capture and the frame is aligned.

=====  ==============================================================
cycle  action
=====  ==============================================================
0      read address {sideband, byte[7:3]} and bank tag presented
1      read data, same-bin forward mux, 40-bit saturating increment
2      write of the word, its valid bit set
=====  ==============================================================

For a beat taken at edge e, byte j (0 to 3) presents its read address in
cycle e + 1 + j and is written at edge e + 4 + j.

The sideband bit changes every two bytes, so a bin can repeat only at
distance 1 or 3. One forward path from the write register covers distance 1.
At distance 3 the write has landed before the read.

The count saturates at 2^40 - 1. A bin grows fastest when both lanes of its
sideband fall into it in every beat. The bound on the length of an
integration in which no count can saturate is derived in this table, with
the PPS interval at its nominal 10^9 core cycles of section 3.1, or
1.024 x 10^9 at grade 1024.

=========================================  ==================================  ==================================
quantity                                   1.0 GHz                             grade 1024
=========================================  ==================================  ==================================
beats per PPS interval                     10^9 / 4 = 2.5 x 10^8               1.024 x 10^9 / 4 = 2.56 x 10^8
counts per beat into one bin, at most      2 (I and Q lane of one sideband)    2
counts per PPS interval, at most           5 x 10^8                            5.12 x 10^8
ceiling                                    2^40 - 1 = 1,099,511,627,775        2^40 - 1 = 1,099,511,627,775
intervals to reach the ceiling             2,199.02                            2,147.48
last whole interval below the ceiling      2,199                               2,147
count after that interval, at most         1,099,500,000,000, which is         1,099,264,000,000, which is
                                           11,627,775 below the ceiling        247,627,775 below the ceiling
count after one interval more, at most     1,100,000,000,000, which is         1,099,776,000,000, which is
                                           488,372,225 over the ceiling        264,372,225 over the ceiling
=========================================  ==================================  ==================================

No count can saturate in an integration of at most 2,199 PPS intervals, or
2,147 at grade 1024. The
255 intervals of release 1.0 stay far below this, at 1.28 x 10^11 counts,
and 255 intervals at grade 1024 reach 1.31 x 10^11.
Release 1.1 allows longer integrations, and in one of N intervals a bin
clips when it takes more than 2,199.02 / N of the lanes of its sideband,
or 2,147.48 / N at grade 1024.
That is 3.4% at 65,535 intervals (3.3% at grade 1024), so the central bins
of an ordinary noise input can clip. Software must take a count that reads
2^40 - 1 in an integration of 2,200 intervals or more (2,148 or more at
grade 1024) as possibly clipped.

Each bank has 64 valid bits, cleared when the bank becomes active, and an
invalid word reads as zero, so no cycle is spent clearing the SRAM. Each
byte carries the bank tag of its read. The tag steers the read-data mux, the
write port, the valid bit and the forward compare, so the updates of the last
beat before a swap land in the finished bank even when they are written after
the swap. Software reads the finished bank through its read port, with reads
presented from cycle S + 3 until the next swap. Core reset clears the valid
bits of both banks.

The update cycle is the critical loop of the design. Its planned budget at
SS, 0.63 V, 100 C is listed in this table for both rates.

======================================================  ============  ============
step                                                    1.0 GHz       grade 1024
======================================================  ============  ============
SRAM clock to read data                                 218 ps        218 ps
forward mux and 40-bit saturating increment (estimate)  about 330 ps  about 330 ps
setup and setup uncertainty                             about 60 ps   about 60 ps
total                                                   about 610 ps  about 610 ps
period                                                  1,000 ps      976.6 ps
======================================================  ============  ============

The early SRAM clock of section 4.6 adds to the margin of about 390 ps, or
about 367 ps at grade 1024.

3.3  Total power (power)
------------------------

``power`` adds I^2 + Q^2 of each counted output sample of each sideband into
a 64-bit sum. At the swap edge the sums are captured into snapshot registers
and cleared. One sample adds at most 2 x 128^2 = 2^15, with both lanes at
-128, and a sideband has 2.5 x 10^8 samples per PPS interval of 10^9 core
cycles. The longest integration of release 1.1, 65,535 intervals, holds
65,535 x 2.5 x 10^8 = 1.64 x 10^13 samples, so a sum reaches at most
1.64 x 10^13 x 2^15 = 5.37 x 10^17, or 2^58.9. This leaves 5 bits unused in
64, and a sum could overflow only in an integration of 2,251,800 intervals
or more. At grade 1024 a sideband has 2.56 x 10^8 samples per PPS interval
of 1.024 x 10^9 core cycles, and 65,535 intervals hold
65,535 x 2.56 x 10^8 = 1.68 x 10^13 samples, which sum to at most
1.68 x 10^13 x 2^15 = 5.50 x 10^17, or 2^58.9. A sum could then overflow
only in an integration of 2^64 / (2.56 x 10^8 x 2^15) = 2,199,023.3, so
2,199,024 intervals or more. The snapshots read as zero until the first swap
after core reset.

3.4  Image-rejection loop (irr_loop)
------------------------------------

``irr_loop`` correlates each channel's USB output with the conjugate of its
LSB output over 2^K counted beats, with K from the LOOP register (4 to 20).
Frozen beats are not counted. A swap does not affect the loop. A block runs
on across it. One 9 x 8 multiplier per channel forms one product per cycle of
the beat, and the correlation C is accumulated as

  Re C = sum(ui li + uq lq),   -Im C = sum(ui lq - uq li)

At the end of each block the loop steps

  g = g + round(Re C / 2^sh),   p = p + round(-Im C / 2^sh),   sh = K + shift - 4

with the step shift from the LOOP register. The quotient is rounded half up
and clamped to 19 bits, and g and p saturate at signed 16 bits. p steps
against the imaginary part, because Q = +sin is USB in the channel's Hilbert
convention. A product of two complex 8-bit samples needs 17 bits per
component, so a block of 2^20 beats needs 37 bits per accumulator.

g and p are held here on core_clk and drive ``ctl_gain`` and ``ctl_phase``.
The loop can be frozen per channel from the CONTROL register, which holds g
and p and stops the steps. A freeze also discards the partly counted block.
The next block starts with the first counted beat after the loop is
unfrozen. An AXI write of GAIN or PHASE reaches the loop as a one-cycle load
that wins over a step at the same edge. The step's timing is given in the
interface specification, section 5.

The model measures convergence from a gain imbalance of 5% and a phase
imbalance of 3 degrees, with a USB tone of amplitude 40 at +50 MHz, an LSB
tone of amplitude 25 at -70 MHz, noise of 8 rms on I and Q ahead of the
imbalance, K = 10 and the NCO at 250 MHz. The image rejection against the
number of steps is listed in this table.

=====================  ===========  ===========  ===========  ===========  ===========  ===========
steps                  0            8            16           24           32           47
=====================  ===========  ===========  ===========  ===========  ===========  ===========
USB / LSB, shift 2     29.0 / 29.1  42.1 / 42.7  51.4 / 52.5  57.4 / 58.8  61.3 / 60.1  66.4 / 58.2
USB / LSB, shift 4     29.0 / 29.1                                                      44.5 / 45.3
=====================  ===========  ===========  ===========  ===========  ===========  ===========

The figures are in dB. With shift 2, g and p end at -1520 and -1734 against
the ideal -1518 and -1717, which give 67.9 and 58.0 dB, limited by the
Hilbert filter at 180 MHz. The reset shift of 4 converges more slowly. At
grade 1024 the same stimulus lies at +51.2 and -71.7 MHz with the NCO at
256 MHz (``ctl_nco_freq`` = 2^30), the Hilbert filter's limit falls at
184.3 MHz, and every figure in dB is the same.

A step follows every block of 2^K counted beats of 4 core cycles each, so
with every beat counted a block lasts 2^K x 4 ns at 1.0 GHz and
2^K x 3.90625 ns at grade 1024. The block lengths, which set the loop's time
constant, are listed in this table.

=====  ============  ============
K      1.0 GHz       grade 1024
=====  ============  ============
4      64 ns         62.5 ns
10     4.096 us      4.0 us
20     4.194 ms      4.096 ms
=====  ============  ============

The 47 steps of the convergence table at K = 10 take 47 x 4.096 = 192.5 us
at 1.0 GHz and 47 x 4.0 = 188.0 us at grade 1024.

3.5  Output packer (packer)
---------------------------

``packer`` takes the four channels' ``smp_data`` and ``smp_valid`` at the
edge into frame phase 2, one edge after the channels load them, and loads the
128-bit ``out_data`` register one edge later. ``out_valid`` is high in frame
phase 3 of every frame once the frame is aligned. A held channel's lanes read
zero in the beat. The top adds these 2 cycles to the partition's 22, which
gives the 24 cycles of section 2.1. The beat format is given in the interface
specification, section 3.

3.6  Registers (axi_regs)
-------------------------

``axi_regs`` is the AXI4-Lite slave and holds the software registers on
cfg_clk. A register that hardware updates lives in the core domain and is read
from there. Between cfg_clk and core_clk only levels and handshakes pass,
never single-cycle strobes, because a one-cycle core pulse is missed by every
other cfg edge. A write of GAIN or PHASE, a W1C write of STATUS and a
histogram read therefore cross as toggles, which the core side acknowledges.
The register map is given in the interface specification, section 4.

The sizes of the top's units at a trial synthesis are listed in this table.
Each channel has its own power squarers, 64-bit sums and loop correlator,
which puts the top over its planned 16,000 cells but within its ceiling of
32,000.

===========================  ==============
unit                         cells
===========================  ==============
hist, each of 4              1,644
power, each of 4             2,112
irr_loop, each of 4          2,622
axi_regs                     2,591
packer                       846
core_access                  536
pps_frame                    209
top's own logic, flat trial  about 28,500
===========================  ==============

The unit figures come from a flat trial synthesis of each unit, and their sum
(29,694) exceeds the flat total because synthesis shares logic across unit
boundaries there. The flow's own synthesis of the top, with the partitions
as black boxes, gave 31,230 cells, of which 28,982 are logic cells, 4,029
flops and 2,230 buffers, in 3,806 um^2.


4  Clocking
===========

4.1  Clocks
-----------

The clocks of both modes are listed in this table, with their periods at
1.0 GHz and at grade 1024. Setup uncertainty is 30 ps (60 ps on cfg_clk) and
hold uncertainty is 10 ps at both rates.

============  ======  ============  ======  =============================================
clock         period  grade 1024    modes   source and relation
============  ======  ============  ======  =============================================
core_clk      1.0 ns  0.9765625 ns  func    chip PLL, top and all partitions
cfg_clk       2.0 ns  1.953125 ns   func    chip divider from the core root, 1:2, related
adc_clk0..3   1.0 ns  0.9765625 ns  func    forwarded per channel, asynchronous
scan_clk      10 ns   10 ns         shift   test pin, replaces all six clocks in shift
============  ======  ============  ======  =============================================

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
The divider aligns the two clocks' edges at the ports within 20 ps, so the
uncertainty between them is 80 ps for setup and 30 ps for hold. At grade 1024
the SDC creates cfg_clk as a 1.953125 ns clock with the waveform
{0 0.9765625}, which keeps each of its rising edges on a core_clk edge.

4.4  ADC clocks and crossings
-----------------------------

Each ``adc_clkK`` enters at channel K's south pin group and drives only the
capture registers and the FIFO's write side, with less than 150 ps of
insertion. The ADC clocks are asynchronous to core_clk and to each other. Only
the FIFO's Gray pointers, the write side's reset state and the qualified data
words cross. They are bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns with the hold check false. At grade 1024 this bound, like that of the
asynchronous reset paths in both modes, is one core period, 0.9765625 ns.

The ADC buses are timed against the clock at the die pin, because the clock
travels with the data. The partition's ADC input budget is the die-pin window
less a stated bound on the top's clock-minus-data delay. The bound is 40 ps
each way, so the die-pin window of 0.05 to 0.40 ns becomes 0.01 to 0.44 ns at
the partition pin. Each ADC test mux sits beside its pin group to keep the
top within that bound. The window is the ADC's own, in ns, so it is the same
at grade 1024.

4.5  Test clocks, clock muxes and clock gates
---------------------------------------------

In shift mode ``test_mode`` selects scan_clk in six clock muxes at the top,
one each for core_clk, cfg_clk and the four ADC clocks. The partitions then
see scan_clk on both of their clock ports. Each mux is a ``clock_mux``
wrapper built from kit cells, with the select high choosing scan_clk, and the
SDC names its output pin. Clock gates are ``clock_gate`` wrappers around the
kit's integrated gating cell with the test enable tied to ``test_mode``, so
every gated register shifts in test. No clock gate is used at either level,
because every datapath register loads every cycle or on an enable so rare
that a gate would save little.

4.6  Scheduled offsets
----------------------

Scheduled clock offsets are allowed up to 120 ps and are excluded from the
skew figures. The SRAM clock pins are planned early. This buys setup on the
read path into the write register and removes the SRAM inputs' 50 ps hold
demand. The write register is made late only if needed. Port registers take
no offset. Every offset is listed with the path it serves, the setup slack it
buys and the hold slack it costs, in the table of scheduled offsets.

The offsets that the top's clock tree applies are listed in this table,
from ``make offsets-table`` on the top's final database with extracted
parasitics (run 12). Each channel's four SRAM clock pins (``rclk`` and
``wclk`` of both banks) share one branch, padded to run 80 ps ahead of the
channel's top leaves at SS. An offset is the pin's arrival less the mean
core_clk register arrival of the top. No register takes an offset at either
level. The SRAM has a typical timing view only, derated by 10%, so every
slack in this table is an estimate.

==================  ==========================  ==========  ==========  =============  =============
pins                path served                 offset SS   offset FF   setup, SS      hold, FF
==================  ==========================  ==========  ==========  =============  =============
channel 0 SRAMs     read data into the write    -82 to -84  -26 to -28  381 (299) ps   21 (-6) ps
                    count; SRAM input hold
channel 1 SRAMs     as above                    -78 to -79  -22 to -23  392 (314) ps   18 (-4) ps
channel 2 SRAMs     as above                    -77 to -79  -22 to -24  383 (304) ps   20 (-4) ps
channel 3 SRAMs     as above                    -93 to -96  -40 to -42  404 (309) ps   31 (-9) ps
==================  ==========================  ==========  ==========  =============  =============

Setup is the worst slack at SS of the paths out of the channel's SRAMs
(read data into the write count), hold the worst slack at FF of the paths
into them, both estimates. Each figure in parentheses is the slack of the
same paths timed again with the pin's arrival moved to the mean register
arrival, which keeps the pin's clock slew and its branch's common-path
credit. So the offset buys 77 to 95 ps of setup on the read path at SS and
22 to 42 ps of hold on the SRAM inputs at FF, and costs the same on the
paths in the other direction, which keep 527 ps of setup or more at SS and
173 ps of hold or more at FF. The timed figures agree with the offsets
within 1 ps. The offset at FF is 0.28 to 0.44 times that at SS, because
the branch's buffers scale unlike the leaf trees'. Hold buffers (187, 0.37%
of cell area, run 12) cover the rest of the SRAM inputs' hold. The
table of scheduled offsets, pin by pin, is in the Plankton-BBC integration
notes, section 9.

4.7  Constraint files
---------------------

The constraints of each level are kept by mode and by rate, as listed in
this table.

=============  ======  ==================================  =======================================
level          mode    1.0 GHz                             grade 1024
=============  ======  ==================================  =======================================
bbc_channel    func    constraints/bbc_channel.func.sdc    constraints/bbc_channel_1024.func.sdc
bbc_channel    shift   constraints/bbc_channel.shift.sdc   constraints/bbc_channel_1024.shift.sdc
bbc_top        func    constraints/bbc_top.func.sdc        constraints/bbc_top_1024.func.sdc
bbc_top        shift   constraints/bbc_top.shift.sdc       constraints/bbc_top_1024.shift.sdc
=============  ======  ==================================  =======================================

The 1.0 GHz files are edited by hand. ``scripts/grade_sdc.py`` writes the
grade's files from them and changes only the clock periods and the
one-period max delays. core_clk and the ADC clocks go from 1000 to
976.5625 ps, cfg_clk from 2000 to 1953.125 ps with the waveform
{0 976.5625}, and every ``set_max_delay`` bound of 1000 ps, on the crossings
and the asynchronous resets, goes to 976.5625 ps in both modes. Every port
delay stays as it is. The flow's own constraint files, which build the
layout, have no grade version.


5  Resets
=========

5.1  Reset domains
------------------

Every reset port is asynchronous and active low. It passes a two-flop
synchronizer in its own domain, which then resets that domain synchronously,
so the domain's clock must run while its reset is asserted. The synchronizer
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

The assertion of ``core_rst_n`` and ``cfg_rst_n``, whose domains drive the
block's ports, is not synchronized. The pin clears both stages of its
synchronizer at once, and ``core_rst_n`` clears the core reset register as
well, so the synchronized reset falls with the pin and every register of the
domain takes it at the next edge; only the release passes the stages, and
its timing is unchanged. A fall is taken by every register at the first
clock edge at the block's port that comes at least the lead L after it: L
is 415 ps for ``core_rst_n`` and 388 ps for ``cfg_rst_n`` at the slow
corner (268 and 217 ps at the fast), on release 1.3's layout at 1.0 GHz and
at grade 1024 alike, as scripts/reset_lead.tcl measures it from the pin's
fall through the cleared flops to every register of the domain. A later fall is taken by some registers at that edge and by
all at the next. These five flops (``u_core_reset_sync`` and
``u_cfg_reset_sync`` stages 1 and 2, ``core_reset_n``) are the only
functional flops with an asynchronous clear. The kit's scan flops have
none, so they are plain DFFASRHQNx1 flops and stay out of the scan chains
(section 7). In functional mode the clear is released while each flop's D
is low, the first stage aside, whose possible metastability the second
stage resolves, so recovery and removal need no timing against the clock.
The constraints bound each path from the pin, to the flops' D and clear
pins, to one core period and leave out its hold check; the paths on from
the clear are the lead L above. ``adc_rst_nK``, whose
domain drives no port of the block, keeps a synchronizer without a clear:
its assertion takes two adc_clk edges, within its minimum length.

In releases 1.0 to 1.2 the synchronizers of ``core_rst_n`` and
``cfg_rst_n`` have no clear either, and no functional flop has one, so the
assertion passes both stages as the release does, and the core domain
waits one edge more for ``core_reset_n``. With the pin falling before edge
E of the domain's clock, the cfg domain's registers take the reset at edge
E + 2 and the core domain's at E + 3, and until then the domain and its
ports run on as out of reset. ``axi_regs`` there commits a write at the
edge that ends the cycle in which ``write_ready`` is high, without checking
that ``s_axi_awvalid`` and ``s_axi_wvalid`` are still high at that edge.
The port behaviour that follows is given in the interface specification,
sections 4.1 and 6.1. There the only path from each pin ends at the first
stage of its synchronizer, which the same constraint bounds.

5.2  Minimum reset length
-------------------------

A reset must stay asserted until every step that depends on it has completed.
The synchronizer must sample it, which costs up to one cycle of its own clock
because the first stage may resolve either way. Every register that it clears
must see an active edge, in the order in which the domain clears them. Every
register chain that carries no reset term must be flushed with zeros, so that
no output is unknown in a four-state simulation after the reset. Every other
domain that must learn of it, through a synchronizer or a handshake, must
sample it reliably, which takes two cycles of that domain's clock plus one for
the unknown phase. The minimum is the longest chain of such steps, counted in
the reset's own clock with each step converted from the clock in which it
happens, plus the one cycle of sampling. The derivation for each reset is
listed in this table.

==========  ==============================================================  ==================
reset       longest chain of steps                                          minimum
==========  ==============================================================  ==================
adc_rst_nK  sampling 1, write side marked inactive 1, pointers cleared 1,   8 adc_clk cycles
            reset flag and cleared pointer sampled by core_clk 2 + 1,
            total 6 adc_clk cycles
core_rst_n  sampling 1, flush of the partition's delay lines without a       64 core_clk cycles
            reset term; the top alone needs 4, for the core-in-reset
            level seen at a cfg_clk edge and the toggle handshakes
cfg_rst_n   sampling 1 (the pin clears the synchronizer at once), AXI       4 cfg_clk cycles
            slave and registers cleared at the next edge 1; the
            cfg-in-reset level is seen by the core side of the
            handshakes within the same cfg_clk cycle; total 2, kept at
            the 4 that the synchronized assertion needed
==========  ==============================================================  ==================

The ADC and core clocks run at the same frequency, so the minimum of
``adc_rst_nK`` is 8 ns, which leaves two cycles over the chain of 6. The
minimum of ``core_rst_n`` is 64 ns and that of ``cfg_rst_n`` 8 ns. At
grade 1024 the ADC and core clocks again share one frequency, and the
minimums are 8 x 0.9765625 = 7.8125 ns for ``adc_rst_nK``,
64 x 0.9765625 = 62.5 ns for ``core_rst_n`` and 4 x 1.953125 = 7.8125 ns
for ``cfg_rst_n``.
In releases 1.0 to 1.2 the chain of ``cfg_rst_n`` is sampling 1,
two-flop synchronizer 2 and AXI slave and registers cleared 1, which sets
its minimum of 4.
The release of ``cfg_rst_n`` passes the two stages of its synchronizer, so
the slave stays in reset for at least two cfg_clk edges after the pin rises, and a
request presented in the first cycle after the release waits. The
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
            reset, and a GAIN or PHASE write or a HIST_LO read is answered
            SLVERR with no effect. After release every channel restarts its
            FIFO and the frame waits for the next PPS.
cfg_rst_n   The core domain keeps running and sees the reset values of the
            software registers. All loops freeze at their current g and p,
            every NCO stops at frequency 0 and holds its phase, and the
            integration length returns to one PPS interval, which ends a
            running integration at the next PPS. The reset zeroes
            both sides of the handshakes and starts no load and no histogram
            read. A GAIN or PHASE write whose handshake came before the reset
            may still load, and its response is lost.
==========  ==================================================================


6  Sample FIFO depth and start fill
===================================

6.1  Operation
--------------

Each channel's ``sample_fifo`` has 8 entries. It is written every adc_clk
cycle and read every core_clk cycle. The two clocks are frequency-locked
through the station reference, so once reading has started the fill stays
constant and only the unknown phase between the clocks sets it. The write
pointer crosses to the core side in Gray code through a two-flop
synchronizer, and so does the write side's active flag.

A reset of either side restarts the FIFO. On the write side the active flag
falls one adc_clk edge after the reset synchronizer, and the pointers clear
one edge after that, so the core side always sees the flag no later than the
pointer's jump to zero. The read side then passes three states, as listed in
this table.

========  ==========================================================  ================
state     action                                                      leaves when
========  ==========================================================  ================
RESTART   the read pointer follows the synchronized write pointer     flag active and
                                                                      core out of reset
WAIT      reads stop, the read pointer stays                          synchronized
                                                                      fill reaches 2
RUN       one read every cycle                                        next restart
========  ==========================================================  ================

The read pointer is never reset to 0. Outside RUN the read register loads
zeros, the CIC integrators are held at zero and the channel holds
(section 2.7).

6.2  Derivation
---------------

Let f be the true fill, the entries written and not yet read, at a read. A
FIFO of D entries leaves f_min - 1 entries of margin against reading an
unwritten word and D - f_max against overwriting an unread one. With the
start fill F,

  f = F + L

where L is the lag from the synchronized fill on which the start is decided
to the true fill at the first read. L is made of the synchronizer's lag of
one or two entries, the cycles from the decision to the first read, and a
write that may fall on the read edge. It varies with the ADC phase by one
entry, and by one more where a Gray-coded pointer resolves a cycle early or
late. The FIFO has 8 entries if both margins are at least 2 at the worst
phase, else 16. F is chosen to centre f.

The derivation with the RTL's figures is listed in this table.

============================================  ================================
quantity                                      value
============================================  ================================
depth D                                       8 entries
start fill F                                  2
decision to first read                        RUN on the next edge, first
                                              read one edge later
true fill f at the first read                 4 to 5 entries at every phase
lag L                                         2 to 3 entries
margin against underrun, f_min - 1            3 entries
margin against overrun, D - f_max             3 entries
``sts_fill`` in steady state                  3 (2 or 4 where a pointer
                                              resolves a cycle early or late)
============================================  ================================

The true fill is the value measured in simulation of the channel with the
ADC phase swept across the core period. A start at half full, F = 4, would
give 6 to 7 entries and only one entry of margin against overrun. The margins
also absorb slow phase wander between adc_clk and core_clk after the start,
3 ns each way, or 3 x 0.9765625 = 2.93 ns at grade 1024.

The FIFO residency adds f cycles to the time from the ADC pin to the output
beat. It is fixed from one restart to the next but may differ by one cycle
between restarts at different ADC phases. ``sts_fill`` shows the fill at which
each channel settled.


7  Design for test
==================

Scan is mux-scan. A script of the flow swaps the functional flops for the
kit's scan flops after the floorplan, and stitches the chains by location
after global placement. There are 24 chains, each within one clock tree. The
chains are listed in this table.

==============  ======  ==========  ===================  ===================
level           chains  tree        scan_in, scan_out    length
==============  ======  ==========  ===================  ===================
each partition  4       core_clk    [5K + 0..3]          929 to 930
each partition  1       adc_clkK    [5K + 4]             154
top             3       core_clk    [20..22]             1,253, 1,258, 1,253
top             1       cfg_clk     [23]                 276
total           24
==============  ======  ==========  ===================  ===================

The top's lengths are release 1.3's. In release 1.0 chains 20 to 22 hold
1,253 flops each and chain 23 holds 270; ECO 1's wider INTEGRATION makes
chain 21 1,261 and chain 23 278 in releases 1.1 and 1.2. In releases 1.0 to
1.2 every functional flop of the top is a scan flop.

The partition's lengths are those of its first placement, 3,873 flops in all.
A load of the longest partition chain takes 930 x 10 ns = 9.3 us of shift.

In shift mode ``test_mode`` is high and scan_clk at 100 MHz replaces every
functional clock through the six clock muxes, and the reset synchronizers
hold their domains out of reset. No chain ends on
a synchronizer's first stage.

In release 1.3 the top's five flops with an asynchronous clear (section
5.1) are not scan flops and lie in no chain. Chain 23 ends on the register of
``s_axi_rdata[23]``. In test mode
the cfg synchronizer's output is held high and ``cfg_rst_n`` has no effect.
``core_rst_n`` still clears the core reset register at once, so it is
held high in capture unless a capture of the core domain's reset values is
wanted. In shift every scan flop takes its scan input, so by the logic the
pin does not reach the chains; the gate-level shift runs hold it high and
have not run it low. In releases 1.0 to 1.2 the synchronizers hold both
domains out of reset in test mode, and no reset pin has an effect there.

In shift both trees of a partition carry scan_clk, so the FIFO's paths from
the ADC tree to the core tree become hold paths. The flow's SDC leaves
``scan_en`` and ``test_mode`` free so that hold is repaired for both modes,
and the ADC trees' insertion in shift is kept near the core tree's. At the
top, scan_clk reaches a partition's core_clk pin through the core mux and
the trunk, and its adc_clk pin through the ADC mux beside its south pins,
which is the shorter way. So each ADC mux's scan input has a feed of its
own, padded in the top's ECO until scan_clk reaches the adc_clk pin 20 ps
after the core_clk pin at FF, on the extracted parasitics. The partition's
own shift timing bounds that lag: with its adc_clk port clocked 40 ps early
its hold at FF misses by 18.3 ps on the FIFO's Gray pointer, and with it
clocked 80 ps late by 38.8 ps on an ADC chain's scan input.


8  Floorplan
============

8.1  Partition
--------------

The partition outline follows from its cell area and the starting
utilization of 58%, measured as placed cell area after the scan swap, taps
excluded, over the core area. The plan estimated 0.13 um^2 per cell. The
flow's first synthesis at NTAPS 31 gave 27,385 cells, of which 3,873 are
flops, in 3,817 um^2, which is 0.139 um^2 per cell. The derivation is listed
in this table.

================================  ================  ====================
quantity                          plan              first synthesis
================================  ================  ====================
cells                             26,000            27,385
cell area                         3,380 um^2        3,817 um^2
core area at 58%                  5,828 um^2        6,581 um^2
outline, 1:2, short edge south    54 x 108 um       57.4 x 114.7 um
south pins (ADC)                  18 on 54 um       18
north pins (core interface)       120 on 54 um      120
================================  ================  ====================

The synthesis figures come before the scan swap, which enlarges every flop,
so the outline grows further. After the swap the cell area is 4,099 um^2,
taps excluded. At 58% the core is 7,027 um^2, and with a 1.08 um core inset
the outline is 60.912 x 121.824 um. The floorplan gives 58.3% starting
utilization. The outline is fixed at RTL freeze.

Capture and the FIFO sit at the south edge above their pins. The pipeline runs
north, and the ``smp_*`` registers sit at the north edge beside their pins.
The partition routes M1 to M6 and is placed in R0 orientation.

8.2  Top
--------

The top's outline follows from four partitions in a row with 12 um routing
channels between them, a north region for the SRAMs and the common logic and
a port-buffer strip at the south. The floorplan is sketched below, north up
and roughly to scale.

::

   north: s_axi_*, pps_in, core_clk, cfg_clk, resets, scan
   +-------------------------------------------------------------------+
   | RAM hist0 RAM | RAM hist1 RAM | RAM hist2 RAM | RAM hist3 RAM     |  31 um
   | power, irr, packer, axi_regs and pps_frame between the pairs      |
   +-------------+---+-------------+---+-------------+---+-------------+
   |             |   |             |   |             |   |             |
   |    ch0      |12 |    ch1      |12 |    ch2      |12 |    ch3      |  122 um
   | 60.9 x 121.8|um |             |um |             |um |             |
   +-------------+---+-------------+---+-------------+---+-------------+
   | port buffers                                                      |  7 um
   +-------------------------------------------------------------------+
   south: per channel K, west to east: adc_clkK, adc_dataK[15:0],
          adc_rst_nK, out_data[32K+31:32K]; out_valid between ch1 and ch2

The sizes that follow are listed in this table.

===================================  ===================================  ======================
quantity                             plan                                 first synthesis
===================================  ===================================  ======================
partition row width                  4 x 54 + 3 x 12 = 252 um             4 x 60.912 + 3 x 11.664 = 278.7 um
east column of top logic             24 um                                none
die width                            276 um                               281.232 um
die height                           6 + 108 + 36 + 2 = 152 um            162.054 um
north region height                  36 um                                31.05 um
SRAMs                                8 x 8.36 x 28.0 um = 1,873 um^2      1,873 um^2
top cell area                        16,000 x 0.13 = 2,080 um^2           3,806 um^2 (synthesis)
south pins                           201 on 276 um                        201
north pins                           162 on 276 um                        162
===================================  ===================================  ======================

The partitions stand in one row at x = 1.296 + 72.576 K um, 7.02 um above
the die's south edge, with 11.664 um routing channels between them that have
no rows. The top's logic fits in the north region between the SRAM pairs
and in the south port strip, so no east column is needed. The north region's
height follows from the top's synthesized area at 55% and is fixed at RTL
freeze.

The 12 um channels carry routing only. The top routes to M7. Channel K's
output slice leaves the packer above partition K and drops over it on M7 to
the port strip, about 150 um and 20 ps of wire, so the pin order follows the
data flow. No buffer can stand between the north region and the strip, so
the top's global route gives the channels and the partitions' free edges
no M3 or M5 capacity, and its route stage keeps M3 and M5 out of the die's
margins beside the partitions: routed down a channel on M3, a slice's bit
saw 4 kohm of wire and up to 525 ps of slew at SS (run 09).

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

Every signal pin of both levels is on M5. The south pins stand 1.008 um
apart, and each bus runs from its most significant bit in the west to bit 0
in the east. A partition's ADC pins use the same pitch and order, so each
stands directly above its die pin.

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
straps, which are the partitions' supply pins. Each SRAM has M5 straps of
its own at a 2.16 um pitch, four of each net across the macro, on its 18 M4
supply rails of each net; with the core grid's 5.4 um pitch alone one strap
of each net crossed a macro, and the drop at its supply node reached 2.24%
(run 09). M8 and above belong to the
chip. The static drop of 3% of the supply is split as 1% inside a partition
and 2% in the top, because the drops of the two levels add at a partition's
cells. At the nominal 0.70 V this is 7 mV and 14 mV.

The top's drop analysis must include the partitions' own current, drawn at
their M6 pins. The partitions hold about 104,000 of the block's 120,000 cells,
so they draw most of its current, and a top run without them understates the
drop in the M7 grid. Their current is taken from the partition's power in the
sustained-workload run. Each SRAM is assumed to draw 2 mW.

The power and current of each load on the sustained workload are listed in
this table, from the sign-off command's power run at TT on the top's final
database (run 12), each partition counted at the power of its own run
(run 05). The current is the power over the nominal 0.70 V.

=========================================  ==========  ============
load                                       power       current
=========================================  ==========  ============
one partition, sustained workload          20.3 mW     29.0 mA
eight SRAMs, typical view (estimate)       44.1 mW     63.0 mA
eight SRAMs, 2 mW each assumed (estimate)  16.0 mW     22.9 mA
top's own logic                            11.7 mW     16.7 mA
block (estimate)                           152.9 mW    218.4 mA
=========================================  ==========  ============

The SRAM has no power model beyond its typical Liberty view. The sign-off
command adds the assumed 2 mW of each SRAM to the 5.51 mW that this view
gives it at the workload's activity, so each SRAM counts at 7.51 mW, and the
SRAM rows and the block's total are estimates. The
partition's static drop is 0.41% of 0.7 V (run 05). The top's, with the
partitions' current at their M6 pins, is 1.16% on VDD and 1.09% on VSS
(run 12), an estimate since it rests on that SRAM power. Together they
reach at most 1.57% at a partition's cells.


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

At grade 1024 every budget of the table is the same except the periods and
the partition's port paths. The periods at SS are 0.9765625 ns on core_clk
and the ADC clocks, 1.953125 ns on cfg_clk and 10 ns on scan_clk. A
partition port path is shared between the levels. On an input path the top
holds the clock-to-output of its register and the wire to the partition pin,
and on an output path the wire from the partition pin and the setup of its
register. At 1.0 GHz the partition's inputs arrive by 550 ps and its outputs
leave within 250 ps, so the top holds 550 ps of each input path and 750 ps
of each output path, which are the input and output delays of the
partition's constraints. The top's shares are delays of the top's own
layout, the same at both rates, so they stay 550 ps and 750 ps, and the
partition's own share is what is left of the period. The budgets at both
rates are derived in this table.

=======================================  =======================  ==============================
quantity                                 1.0 GHz                  grade 1024
=======================================  =======================  ==============================
period                                   1,000 ps                 976.5625 ps
top's share of an input path             550 ps                   550 ps
partition's share of an input path       1,000 - 550 = 450 ps     976.5625 - 550 = 426.6 ps
top's share of an output path            750 ps                   750 ps
partition's share of an output path      1,000 - 750 = 250 ps     976.5625 - 750 = 226.6 ps
partition input delay, output delay      550 ps, 750 ps           550 ps, 750 ps
ADC bus at the partition pin             0.01 to 0.44 ns          0.01 to 0.44 ns
=======================================  =======================  ==============================

At grade 1024 the partition's inputs therefore still arrive by 550 ps, and
its outputs must leave within 226.6 ps of the core_clk edge. The ADC window
at the partition pin is the ADC's window widened each way by the top's
40 ps bound of section 4.4, all in ns, so it does not change.


11  Verification plan
=====================

11.1  Model
-----------

A bit-accurate Python model of the channel and the top's statistics comes
before the RTL. It defines every width and rounding step and measures the
passband, the alias rejection, the image rejection of the Hilbert filter and
the convergence of the loop. It writes the stimulus and the expected output
beats into ``tests/cases/``. Bit-exact runs use NCO frequencies that are
multiples of 2^26 (steps of 15.625 MHz at 1.0 GHz and 16 MHz at grade
1024), so that the NCO phase repeats every 64 samples. The model
writes the expected beats for every alignment of sample index and NCO phase,
and the testbench finds the alignment from the first unflagged beats.

11.2  Testbench runs
--------------------

The self-checking testbench of ``bbc_top`` is written from this specification
and the interface specification. It tests the partitions where they stand.
Each run is selected by the plusarg ``+test=NAME``, and the runs are listed in
this table. The runs shorten the PPS interval to a few thousand cycles.

===========  ================================================================
run          what it checks
===========  ================================================================
workload     sustained traffic on all channels, bit-exact against the model,
             printing the throughput figure ``sideband_msps`` (250 expected,
             256 at grade 1024) and giving the activity for power
reset_adc    each channel's ADC reset alone in mid-traffic at its minimum
             length, at every FIFO phase
reset_core   core resets at the minimum length in each cycle of a GAIN write
             or HIST read crossing between the clocks, released at every
             FIFO phase, accesses in the first cycle after the release,
             reads during a long reset, and a fall in each frame phase with
             ``out_valid`` low and ``out_data`` zero from the first core_clk
             edge after it
reset_cfg    cfg resets in mid-traffic in each cycle of a GAIN write crossing
             between the clocks, with the channels running on through them;
             falls with B and R responses waiting, with ``s_axi_arready``
             high, and in the ready cycle of a GAIN write or a STATUS W1C
             write that the master withdraws with the fall, with every AXI
             output at 0 from the first cfg_clk edge after the fall, no
             response and no effect
reset_all    all resets together at their minimum lengths
adc_phase    restarts with the ADC clock phase moved 100 ps a round across the
             core period, the channels 25 ps apart, then around the
             coincident edges
hist_swap    same-bin runs at a swap, totals equal to the sample count over
             several swaps, AXI reads in each cycle around a swap
loop         convergence from both cfg phases, AXI write of GAIN or PHASE in
             the cycle of a loop step, freeze
pps          PPS at each frame phase, after reset and in mid-integration
tones        a tone in each sideband, image rejection, passband and alias
             rejection against the model
axi          collisions on one address, LO/HI latch, unmapped and read-only
             accesses, SLVERR cases, and a GAIN write and a STATUS W1C write
             whose valid signals fall in their ready cycle with no reset,
             with no effect and no response
===========  ================================================================

Every run also checks, from time 0, that ``out_valid``, ``out_data`` and
every AXI output are at their reset values from the first edge of their
clock, with the reset pins falling at 0.1 ns before any clock edge.

The table is the bench of release 1.3. The bench of releases 1.0 to 1.2
(tb/) has the same runs without the cases of the reset pins' falls, of the
withdrawn writes and of the reset values from time 0; those cases are
eco/eco2/tb.patch, which ECO 2's build applies to a copy of the bench.
The cases of the falls and of the withdrawn writes fail on the RTL of
releases 1.1 and 1.2 (run 20); the checks from time 0 pass on it.

11.3  Review findings
---------------------

Each finding of the design review of the plan is covered by a run of the
testbench or of the flow, as listed in the Plankton-BBC design review. Sign-off
covers timing in both modes at the slow and fast corners, crossings, the power
grid and IR drop, and the layout checks. The project's own scripts cover the
scan shift simulation through every chain, the four-state simulation after
reset, flat timing across the hierarchy, flat skew and the hold-buffer area by
source.
