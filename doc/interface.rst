.. ============================================================================
.. interface.rst : Plankton-BBC ports, registers and ordering rules
.. ============================================================================

=====================================
Plankton-BBC interface specification
=====================================

1  Block
========

``bbc_top`` takes four pairs of 8-bit ADC samples at 1 GS/s, each on a 16-bit
bus with its own forwarded clock, and delivers one 128-bit beat every 4 core
cycles to the formatter. Software controls it over AXI4-Lite on cfg_clk, and
the station's 1PPS strobe aligns its frame and its integrations. Each of its
four ``bbc_channel`` partitions serves one channel. The units behind the
ports and their timing are given in the Plankton-BBC specification.

The same block also runs at 1024 MS/s as grade 1024, the speed grade of the
Plankton-BBC specification, section 1.4, with core_clk and the ADC clocks at
1.024 GHz and cfg_clk at 512 MHz. Every rule of this document that is
counted in cycles holds at both rates. The figures in ns, Hz or MS/s that
depend on the rate are given for both.

Bit 0 of every bus is its least significant bit, and every sample and
coefficient is two's complement.

This document gives the rules of release 1.3, the signed-off release whose
files the Plankton-BBC integration notes name for integration
(Plankton-BBC release notes, section 8). Releases 1.0 to 1.2 differ from them
in three places, each stated where it applies: the reset paths of section
2.3, the write handshake of section 4.1 and the port behaviour in reset of
section 6.1. Every other rule holds for all four releases, with the
register widths of section 4.2.


2  Ports
========

2.1  bbc_top
------------

The ports of ``bbc_top`` are listed in this table. K is 0 to 3. The reset
value is what an output shows while the reset of its domain is asserted. The
timing references are defined in section 2.3.

=====================  ===  =====  ==========  ===========  =========================
port                   dir  width  clock       reset value  timing
=====================  ===  =====  ==========  ===========  =========================
core_clk               in   1      clock       input        clock, 1.0 ns
core_rst_n             in   1      async       input        asynchronous, active low
cfg_clk                in   1      clock       input        clock, 2.0 ns
cfg_rst_n              in   1      async       input        asynchronous, active low
adc_clkK               in   1      clock       input        clock, 1.0 ns
adc_rst_nK             in   1      async       input        asynchronous, active low
adc_dataK[15:0]        in   16     adc_clkK    input        in 0.05 to 0.40 ns, A
out_data[127:0]        out  128    core_clk    0            out 0 to 0.45 ns, C
out_valid              out  1      core_clk    0            out 0 to 0.45 ns, C
pps_in                 in   1      core_clk    input        in 0 to 0.55 ns, C
s_axi_awaddr[11:0]     in   12     cfg_clk     input        in 0 to 1.0 ns, G
s_axi_awvalid          in   1      cfg_clk     input        in 0 to 1.0 ns, G
s_axi_awready          out  1      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_wdata[31:0]      in   32     cfg_clk     input        in 0 to 1.0 ns, G
s_axi_wstrb[3:0]       in   4      cfg_clk     input        in 0 to 1.0 ns, G
s_axi_wvalid           in   1      cfg_clk     input        in 0 to 1.0 ns, G
s_axi_wready           out  1      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_bresp[1:0]       out  2      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_bvalid           out  1      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_bready           in   1      cfg_clk     input        in 0 to 1.0 ns, G
s_axi_araddr[11:0]     in   12     cfg_clk     input        in 0 to 1.0 ns, G
s_axi_arvalid          in   1      cfg_clk     input        in 0 to 1.0 ns, G
s_axi_arready          out  1      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_rdata[31:0]      out  32     cfg_clk     0            out 0 to 1.0 ns, G
s_axi_rresp[1:0]       out  2      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_rvalid           out  1      cfg_clk     0            out 0 to 1.0 ns, G
s_axi_rready           in   1      cfg_clk     input        in 0 to 1.0 ns, G
scan_clk               in   1      clock       input        clock, 10 ns, shift only
scan_en                in   1      scan_clk    input        static in func
test_mode              in   1      static      input        static, 0 in func
scan_in[23:0]          in   24     scan_clk    input        in 0 to 1.0 ns, S
scan_out[23:0]         out  24     scan_clk    none         out 0 to 1.0 ns, S
=====================  ===  =====  ==========  ===========  =========================

``adc_dataK`` carries {Q[7:0], I[7:0]} of channel K, launched on the rising
edge of ``adc_clkK``. ``scan_in[5K + j]`` and ``scan_out[5K + j]`` serve chain
j of channel K, with j = 0 to 3 on the core tree and j = 4 on the ADC tree.
Bits 20 to 22 serve the top's chains on the core tree and bit 23 its chain on
the cfg tree. In func mode the scan ports are also timed, at 0 to 0.45 ns
against their chain's own clock and at 0 to 1.0 ns for chain 23. In func mode ``scan_out`` shows the
last flop of each chain and has no defined value. ``pps_in`` is sampled on
core_clk and must stay high for at least one core cycle and low for at least
one core cycle around each rising edge.

At grade 1024 core_clk and every ``adc_clkK`` have a period of 0.9765625 ns
and cfg_clk 1.953125 ns, and scan_clk keeps its 10 ns. Every port delay of
the table is the same at both rates, since each is a figure of the ADC or of
a neighbouring block in ns.

2.2  bbc_channel
----------------

The ports of the partition ``bbc_channel`` are listed in this table. Every
input is registered at the port and every output comes from a register. The
core interface is timed by the partition budget, so inputs arrive by 550 ps
and outputs leave within 250 ps of the core_clk edge at the partition's port
registers.

====================  ===  =====  ==========  ===========  ============================
port                  dir  width  clock       reset value  timing
====================  ===  =====  ==========  ===========  ============================
adc_clk               in   1      clock       input        clock, 1.0 ns, south
adc_rst_n             in   1      async       input        asynchronous, south
adc_data[15:0]        in   16     adc_clk     input        in 0.01 to 0.44 ns, south
core_clk              in   1      clock       input        clock, 1.0 ns, north
core_rst_n            in   1      core_clk    input        in by 550 ps, north
ctl_gain[15:0]        in   16     core_clk    input        in by 550 ps, north
ctl_phase[15:0]       in   16     core_clk    input        in by 550 ps, north
ctl_nco_freq[31:0]    in   32     core_clk    input        in by 550 ps, north
ctl_frame[1:0]        in   2      core_clk    input        in by 550 ps, north
ctl_sync              in   1      core_clk    input        in by 550 ps, north
smp_data[31:0]        out  32     core_clk    0            out within 250 ps, north
smp_valid             out  1      core_clk    0            out within 250 ps, north
sts_hold              out  1      core_clk    1            out within 250 ps, north
sts_fill[4:0]         out  5      core_clk    0            out within 250 ps, north
scan_en               in   1      scan_clk    input        static in func, north
test_mode             in   1      static      input        static, north
scan_in[4:0]          in   5      scan_clk    input        shift only, north
scan_out[4:0]         out  5      scan_clk    none         shift only, north
====================  ===  =====  ==========  ===========  ============================

The meaning of each partition port is listed in this table.

=================  ==========================================================
port               meaning
=================  ==========================================================
adc_rst_n          asynchronous, active low, synchronized on adc_clk inside
core_rst_n         synchronous active-low reset, sent from a register in the
                   top and registered again at the port
ctl_gain           g, signed Q1.15
ctl_phase          p, signed Q1.15
ctl_nco_freq       NCO phase increment per core cycle
ctl_frame          the top's frame phase, 0 to 3
ctl_sync           one-cycle pulse at frame alignment, which clears the NCO
                   phase and restarts the channel hold
smp_data           {LSB Q, LSB I, USB Q, USB I}, 8 bits each, changing once
                   per frame
smp_valid          high while ``smp_data`` carries a valid output sample,
                   changing with ``smp_data``
sts_hold           high while the channel restarts its FIFO or counts its
                   hold, with ``smp_data`` at zero
sts_fill           synchronized FIFO fill, write pointer less read pointer
=================  ==========================================================

The ADC window at the partition pin is the die-pin window of section 2.1
widened by 40 ps each way, the bound on the top's clock-minus-data delay from
the die pin to the partition pin.

At grade 1024 adc_clk and core_clk have a period of 0.9765625 ns. Each input
still arrives by 550 ps, and each output must leave within 226.6 ps, the
period less the 750 ps of the path that the top holds, as the specification
derives in section 10. The ADC window at the partition pin stays 0.01 to
0.44 ns.

The cycle relations at the partition's ports are listed in this table. Cycle 0
is the cycle in which ``ctl_sync`` is high at the port.

==========================================  ====================================
relation                                    value
==========================================  ====================================
``ctl_frame`` in the ``ctl_sync`` cycle     0, required
NCO phase of the sample read in cycle n     n x ``ctl_nco_freq``, so phase 0
                                            in the ``ctl_sync`` cycle
g and p applied to the sample of cycle n    ``ctl_gain``, ``ctl_phase`` at the
                                            port in cycle n - 1
newest sample of a beat                     read in a cycle n = 0 modulo 4
load of that beat into ``smp_data``         end of cycle n + 20
change of ``smp_data`` and ``smp_valid``    the edge that ends a cycle with
                                            ``ctl_frame`` = 0 at the port
==========================================  ====================================

2.3  Port timing references
---------------------------

The input and output delays of every port timed on core_clk (``out_data``,
``out_valid``, ``pps_in``) are referenced to the mean arrival of core_clk at
the block's registers, not to the ``core_clk`` port. Likewise the delays of
every ``s_axi_*`` port are referenced to the mean arrival of cfg_clk at the
block's registers. The constraints take each mean at the register nearest to
it, and the port registers lie at most 18.0 ps from it on core_clk and
10.8 ps on cfg_clk at SS (run 12). The chip must therefore deliver the clock of each
neighbouring block (the formatter, the 1PPS source and the AXI master) with an
insertion delay that matches the block's own, so that the neighbour's
registers and the block's port registers see the same edge. Where the chip
does not, the mismatch comes straight out of the 0.45 ns and 0.55 ns windows,
and the formatter or the 1PPS register can fail although both blocks passed
their own sign-off.

The latency from each clock port to the reference of its ports, the mean
arrival at the block's registers as the constraints take it, is listed per
corner in this table, with its tolerance. The chip must clock the
neighbouring blocks' registers with its own latency to the block's clock
port plus this value, within the tolerance. A tolerance of -a / +b ps lets
a neighbour's registers be clocked up to a ps earlier or b ps later with
every port path of the block still met, as long as the neighbour meets its
own part of the port budget. The core_clk tolerance is the narrower of the
formatter's and the 1PPS source's. The figures come from
``scripts/port_latency.tcl`` on the top's final database of run 12 with
extracted parasitics, and the Plankton-BBC integration notes, section 2.2,
list them by neighbour, with those of scan_clk in shift. They were measured
at 1.0 GHz, and none has been measured at grade 1024.

============  ===================  ==============  ===================  ==============
corner        core_clk latency     tolerance       cfg_clk latency      tolerance
============  ===================  ==============  ===================  ==============
SS, 0.63 V    407.5 ps             -63 / +124 ps   405.8 ps             -65 / +68 ps
TT            299.1 ps             -28 / +86 ps    298.4 ps             -40 / +61 ps
FF            237.8 ps             -10 / +63 ps    236.1 ps             -26 / +41 ps
============  ===================  ==============  ===================  ==============

The ADC buses are referenced to ``adc_clkK`` at its die pin (reference A in
section 2.1), because the clock travels with the data. The data is valid from
0.40 ns after a rising edge to 0.05 ns after the next one, which is
1.0 - 0.40 + 0.05 = 0.65 ns at 1.0 GHz and 0.9765625 - 0.40 + 0.05 =
0.627 ns at grade 1024. The asynchronous resets are not timed against a
clock. Every path from a reset pin to its synchronizer, including the
asynchronous clear pins of the synchronizers of ``core_rst_n`` and
``cfg_rst_n``, is bounded to 1.0 ns inside the block, or 0.9765625 ns at
grade 1024. A fall of ``core_rst_n`` or ``cfg_rst_n`` reaches every register
of its domain within the lead of the specification, section 5.1. In
releases 1.0 to 1.2 the synchronizers have no clear, and each reset path
ends at the first stage of its synchronizer. In shift
mode every port is referenced to the mean arrival of scan_clk at the
block's registers (reference S).

The reference codes of section 2.1 are listed in this table.

====  ===================================================================
code  reference
====  ===================================================================
A     ``adc_clkK`` rising edge at its die pin
C     mean arrival of core_clk at the block's registers
G     mean arrival of cfg_clk at the block's registers
S     mean arrival of scan_clk at the block's registers, shift mode only
====  ===================================================================


3  Output bus
=============

One beat carries one complex sample of each sideband of each channel.
Channel K owns ``out_data[32K+31:32K]``, laid out as listed in this table.

==================  ===========  =====================
bits                lane         format
==================  ===========  =====================
[32K+7 : 32K]       USB I        signed 8-bit
[32K+15 : 32K+8]    USB Q        signed 8-bit
[32K+23 : 32K+16]   LSB I        signed 8-bit
[32K+31 : 32K+24]   LSB Q        signed 8-bit
==================  ===========  =====================

``out_data`` and ``out_valid`` both come from registers. Once the frame is
aligned, ``out_valid`` is high for exactly one cycle in every 4, and the beat
on ``out_data`` in that cycle is the output. ``out_data`` changes once per
frame and holds for 4 cycles, but it is defined only in the cycle of
``out_valid``. Until the first PPS after core reset aligns the frame,
``out_valid`` stays low.

``out_valid`` does not depend on the channels. A channel that is restarting
or in its hold still appears in every beat, with its four lanes at zero. The
hold is visible to software in STATUS and CH_STATUS, not on the bus.

The cycle relations of the bus, the frame and the integrations are listed in
this table. Edge T is the core_clk edge at which ``pps_in`` is first sampled
high by its port register, and cycle c is the period after edge c. m counts
frames.

=================================================  ==========================================
relation                                           value
=================================================  ==========================================
beat period                                        4 core cycles
pipeline latency, FIFO read to ``out_data``        24 core cycles
filter group delays at NTAPS = 31                  43 core cycles more
alignment by the first PPS after core reset        frame phase 0 and ``ctl_sync`` in cycle
                                                   T + 1
channels load ``smp_data``                         at the edge into frame phase 1
top takes the beat from the channels               edges T + 3 + 4m, into frame phase 2
``out_valid``                                      cycles T + 4 + 4m, frame phase 3
later PPS on time                                  frame phase 3 in cycle T
end of an integration                              at the PPS at which the count of PPS
                                                   intervals reaches N
swap edge S                                        first edge T + 3 + 4m at or after T + 2,
                                                   so T + 3 for an on-time PPS
integration of a beat                              the number of swaps before its
                                                   ``out_valid`` cycle
first beat of an integration                       ``out_valid`` at S + 1, so T + 4 for an
                                                   on-time PPS
=================================================  ==========================================

The time from an ADC sample at the pin to its beat also includes the FIFO
residency, which is fixed from one restart to the next and is shown by
CH_STATUS.fill.

The relations above are counted in core cycles and hold at both rates. The
times and rates that follow from them are listed in this table, with one
core cycle of 1 ns at 1.0 GHz and 0.9765625 ns at grade 1024.

==============================================  ===================  ===================
quantity                                        1.0 GHz              grade 1024
==============================================  ===================  ===================
beat period, 4 core cycles                      4 ns                 3.90625 ns
output rate per sideband per channel            250 MS/s             256 MS/s
pipeline latency, 24 core cycles                24 ns                23.4375 ns
filter group delays at NTAPS = 31, 43 cycles    43 ns                41.99 ns
PPS interval                                    10^9 core cycles     1.024 x 10^9 core
                                                                     cycles
==============================================  ===================  ===================


4  Registers
============

4.1  AXI4-Lite slave
--------------------

The slave takes a 12-bit byte address and 32-bit data and has no protection
signals. It holds at most one read and one write outstanding. The write
address and the write data are accepted together, so ``s_axi_awready`` and
``s_axi_wready`` rise in the same cycle and only when both valid signals are
high. They stand for one cycle. A write takes effect only at its handshake
edge, a rising edge at which both valid signals and both readies are high;
the readies fall after their cycle either way, so a write whose valid
signals fall before that edge (which AXI allows only at the master's reset)
has no effect and gets no response. In releases 1.0 to 1.2 the write is
committed at the edge that ends the readies' cycle whether or not the valid
signals are still high there, so a write whose valid signals fall in that
cycle takes effect and is answered. The read and
the write channels are independent, so the order of a B response and an R
response is free. The response codes are OKAY (00) and SLVERR (10).

A write to an unmapped address or to a read-only register is ignored and
answered OKAY. A read of an unmapped address returns 0 with OKAY. A read of a
reserved field returns 0. Address bits [1:0] are ignored. ``s_axi_wstrb`` is
honoured per byte for CONTROL, INTEGRATION, LOOP (byte 0 for K, byte 1 for
the step shift) and NCO_FREQ. GAIN and PHASE load only when
``s_axi_wstrb[1:0]`` is 11, and any other write to them is ignored with OKAY.
The W1C write of STATUS needs ``s_axi_wstrb[0]``.

The response timing, in cfg_clk cycles from the handshake edge, is listed in
this table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - response
   * - AW and W acceptance
     - both readies rise together, one cycle after both valid signals are
       seen
   * - write of a cfg register
     - ``s_axi_bvalid`` at the handshake edge
   * - write that loads GAIN or PHASE (``s_axi_wstrb[1:0]`` = 11) or clears
       STATUS.pps_phase_error (``s_axi_wstrb[0]`` and bit 1), out of core
       reset
     - ``s_axi_bvalid`` after 1 cycle, at the edge at which the write lands
   * - every other write, including one that is ignored, refused with SLVERR
       or without effect in core reset
     - ``s_axi_bvalid`` at the handshake edge
   * - read of any register but HIST_LO
     - ``s_axi_rvalid`` at the handshake edge, with the data sampled at that
       edge
   * - read of HIST_LO
     - 2 cycles, or as listed in section 5 around a swap
   * - throughput
     - a write every 3 cycles, a read every 2

4.2  Register map
-----------------

The registers are listed in this table. c is the channel, 0 to 3, s the
sideband (0 USB, 1 LSB) and b the bin, 0 to 31.

==============================  ================  ==========  ===========
offset                          name              access      reset
==============================  ================  ==========  ===========
0x000                           ID                RO          0x4242_4331
0x004                           CONTROL           RW          0x0000_000F
0x008                           STATUS            RO, W1C     0x0000_01F0
0x00C                           INTEGRATION       RW          0x0000_0001
0x010                           SEQUENCE          RO          0x0000_0000
0x014                           LOOP              RW          0x0000_040A
0x100 + 0x20 c                  NCO_FREQ          RW          0x0000_0000
0x104 + 0x20 c                  GAIN              RW          0x0000_0000
0x108 + 0x20 c                  PHASE             RW          0x0000_0000
0x10C + 0x20 c                  CH_STATUS         RO          0x0000_0100
0x110 + 0x20 c                  USB_POWER_LO      RO          0x0000_0000
0x114 + 0x20 c                  USB_POWER_HI      RO          0x0000_0000
0x118 + 0x20 c                  LSB_POWER_LO      RO          0x0000_0000
0x11C + 0x20 c                  LSB_POWER_HI      RO          0x0000_0000
0x800 + 0x200 c + 0x100 s + 8b  HIST_LO           RO          0x0000_0000
0x804 + 0x200 c + 0x100 s + 8b  HIST_HI           RO          0x0000_0000
==============================  ================  ==========  ===========

STATUS and CH_STATUS show the hold of every channel while the core domain
is in reset, and each hold bit falls when that channel's hold ends. GAIN, PHASE, SEQUENCE, CH_STATUS and the power and histogram
values live in the core domain and take their reset values from core reset.
The other registers and the LO/HI latch live in the cfg domain and take them
from cfg reset.

4.3  Fields
-----------

The fields of every register are listed in this table. Bits not listed are
reserved.

=============  =======  =================  ======  =========================================
register       bits     field              access  meaning
=============  =======  =================  ======  =========================================
ID             [31:0]   id                 RO      0x4242_4331, "BBC1" in ASCII
CONTROL        [3:0]    loop_freeze        RW      bit c freezes channel c's loop, which
                                                   holds g and p
STATUS         [0]      frame_aligned      RO      the first PPS after core reset has
                                                   aligned the frame
STATUS         [1]      pps_phase_error    W1C     sticky, set when a later PPS edge falls
                                                   off frame phase 0, cleared by writing 1
STATUS         [7:4]    channel_hold       RO      bit 4 + c is channel c's ``sts_hold``
STATUS         [8]      core_reset         RO      the core domain is in reset
INTEGRATION    [15:0]   intervals          RW      PPS intervals N per integration, where 0
                                                   reads back 0 and acts as 1, with bits
                                                   [7:0] only in release 1.0
SEQUENCE       [15:0]   sequence           RO      integrations completed since the frame
                                                   was aligned, wrapping at 2^16
LOOP           [4:0]    block_log2         RW      K, with 2^K counted beats per loop
                                                   step, clamped to 4..20 when written
LOOP           [11:8]   step_shift         RW      right shift of the correlation that
                                                   forms a step
NCO_FREQ       [31:0]   frequency          RW      phase increment per core cycle, giving
                                                   value x 1 GHz / 2^32, or value x
                                                   1.024 GHz / 2^32 at grade 1024
GAIN           [15:0]   gain               RW      g, signed Q1.15, loaded into the loop by
                                                   a write and read back from the loop
PHASE          [15:0]   phase              RW      p, signed Q1.15, with the rules of GAIN
GAIN, PHASE    [31:16]  reserved           RO      read as 0
CH_STATUS      [4:0]    fill               RO      channel c's ``sts_fill``
CH_STATUS      [8]      hold               RO      channel c's ``sts_hold``
x_POWER_LO     [31:0]   sum_low            RO      sum[31:0] of the last completed
                                                   integration, latching sum[63:32]
x_POWER_HI     [31:0]   latched            RO      the word latched by the last LO read
HIST_LO        [31:0]   count_low          RO      count[31:0] of bin b of sideband s in
                                                   the finished bank, latching the HI word
HIST_HI        [7:0]    count_high         RO      count[39:32], latched by the last LO read
HIST_HI        [31:16]  sequence           RO      SEQUENCE at the acceptance of that LO
                                                   read, latched with it
=============  =======  =================  ======  =========================================

INTEGRATION is 8 bits wide in release 1.0 and 16 bits wide from release
1.1, so that one integration can cover a total-power or single-dish scan of
more than 255 s. The two widths are listed in this table. In both releases
the reset value is 1, the bits above the field read as 0, and the count and
the swap behave alike for N up to 255.

=======  ======  ===========  =========================  ===================
release  bits    N            strobes honoured           longest integration
=======  ======  ===========  =========================  ===================
1.0      [7:0]   0 to 255     byte 0 to bits [7:0]       255 PPS intervals
1.1      [15:0]  0 to 65,535  byte 0 to bits [7:0],      65,535 PPS intervals
                              byte 1 to bits [15:8]
=======  ======  ===========  =========================  ===================

A bin b holds the 8 lane values whose bits [7:3] equal b. Bins 0 to 15 hold
0 to 127 and bins 16 to 31 hold -128 to -1. Each bin counts both the I and
the Q lane of its sideband, so the 32 bins of one sideband add up to twice
the number of valid beats of the integration. A count saturates at
2^40 - 1. Release 1.1 allows integrations long enough to reach it, beyond
the bound derived in the specification, section 3.2, so a count that reads
2^40 - 1 must be taken as possibly clipped.

Before the first integration has completed, the finished bank reads 0 in
every bin, and the power registers read 0.


5  Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is listed
in this table, or the order is stated to be free. Cycles are core_clk cycles
unless stated otherwise, and S is the swap edge of section 3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AXI read and write of one register with handshakes at the same cfg_clk
       edge
     - The read returns the value before the write. This holds for the W1C
       bit of STATUS, for GAIN and PHASE, and for every RW register.
   * - AXI write of GAIN or PHASE and a loop step of that channel at the same
       edge
     - The write wins. The written coefficient takes the written value and
       loses the step. The other coefficient steps as usual. A write lands 2
       core edges after its handshake.
   * - CONTROL freezes a loop while a step is on its way
     - The step is cancelled. A step changes g and p at edge
       v + 8 + max(sh, 1), where v is the ``out_valid`` cycle of the block's
       last beat, and K and the step shift are sampled at v + 6. A freeze
       also discards the partly counted block. The next block starts with
       the first counted beat after the loop is unfrozen.
   * - AXI write of GAIN or PHASE while the loop is frozen
     - The value is loaded and held.
   * - AXI read of GAIN or PHASE in the cycle of a loop step
     - The order is free. The read returns the value before or after the step.
   * - HIST_LO read with its handshake at or before S - 2
     - OKAY after 2 cfg_clk cycles with the count from the bank that was
       finished at the handshake. The latch takes the count's high word and
       the sequence at the handshake.
   * - HIST_LO read with its handshake at S - 1 or at S
     - SLVERR with data 0, after 2 cfg_clk cycles at S - 1 and after 1
       cfg_clk cycle at S. The latch is unchanged. Software repeats the
       read.
   * - HIST_LO read with its handshake at S + 1
     - The SRAM read waits until cycle S + 3. OKAY after 3 cfg_clk cycles from
       the newly finished bank, with the new sequence number.
   * - HIST_LO read with its handshake at S + 2 or later
     - OKAY after 2 cfg_clk cycles from the finished bank, which does not
       change until the next swap.
   * - LO read of a 40-bit count or a 64-bit power sum
     - The low word is returned and the high word of the same snapshot is
       latched with it. A HI read returns the latched word, so a value is
       never read half from each of two integrations.
   * - LO read of one value, then LO read of another, then a HI read
     - The latch is one register for all values. The HI read returns the high
       word of the second value.
   * - HI read with no LO read since cfg reset
     - Returns 0.
   * - Power LO read at the swap edge
     - The order is free. Both words come from one snapshot, the old or the
       new one. SEQUENCE read before and after tells them apart.
   * - First rising edge of ``pps_in`` after core reset
     - It aligns the frame as listed in section 3 and sets
       STATUS.frame_aligned. The frame is aligned by the first rising edge
       whose T is the fifth core_clk edge after the release or later. An
       earlier one is not seen. Edge 1 is the first edge at which the reset
       synchronizer samples the release.
   * - Later rising edge of ``pps_in`` on time
     - It counts one PPS interval of the integration.
   * - Later rising edge of ``pps_in`` off time
     - It sets STATUS.pps_phase_error at edge T + 1 and does not move the
       frame. It still counts as an interval of the integration.
   * - Integration ends whose swap edges S coincide
     - One swap, and SEQUENCE advances by 1.
   * - ``pps_in`` high when core reset is released
     - It is not an edge. The frame is aligned by the first rising edge after
       it, within the limit given for the first rising edge after core reset.
   * - W1C write of STATUS.pps_phase_error at the edge at which a PPS sets it
     - The bit stays set.
   * - W1C write of STATUS while the core domain is in reset
     - OKAY with no effect.
   * - Write of NCO_FREQ, CONTROL or LOOP
     - The cfg register changes at the handshake edge and reaches the core
       domain as a level. The sample or loop block at which it takes effect
       is free.
   * - Write of INTEGRATION during an integration
     - The register changes at the handshake edge H, which is also a
       core_clk edge, and the integration counter uses the new N from core
       edge H + 1. The running integration
       keeps its count c of the PPS intervals completed since it began.
       At each later PPS edge T it ends when c + 1 >= N, with N taken from
       the register in cycle T and 0 taken as 1. A new N at or below the
       count reached therefore ends it at the next PPS edge, and a larger N
       extends it to N intervals counted from its start. The swap follows
       at S as in section 3.
   * - Write of INTEGRATION with its handshake near the edge T of a PPS
       (section 3)
     - A handshake at edge T or earlier decides the end at T, because the
       decision is registered at edge T + 1. A handshake at edge T + 1 or
       later is first used at the next PPS edge.
   * - Write of one byte of INTEGRATION in release 1.1
     - The other byte keeps its value. A change of both bytes made by two
       single-byte writes passes through an intermediate value, which acts
       as N at any PPS edge between the two handshakes. Software writes
       both bytes in one transfer to avoid this.
   * - Writes to registers of different channels
     - Independent.

The histogram rules follow from the swap timing of the specification,
section 3.2. The last updates of the finished bank are written in the cycles
just after S, so it is read from cycle S + 3.


6  Resets against traffic
=========================

6.1  Port behaviour
-------------------

No port accepts a transfer while the logic behind it is in reset.
``core_rst_n`` and ``cfg_rst_n`` clear their synchronizers at once, so their
domain takes the reset at the first edge of its clock that comes at least
the lead of the specification, section 5.1, after the pin falls (at most
415 ps for ``core_rst_n`` and 388 ps for ``cfg_rst_n``, at the slow corner),
and from that edge on each of the domain's outputs shows its reset value. A
fall closer to the edge is taken by some registers at that edge and by all
at the next. Every clock must run while the reset of its domain is
asserted, because every flop but the synchronizers' resets synchronously.
What each port shows during each reset and after its release is listed in
this table.
The minimum length of each reset is given in the specification, section 5.2.

Releases 1.0 to 1.2 have no flop with an asynchronous clear. They
synchronize the fall as well as the release, so a domain takes its reset
later and its ports run on as out of reset until then. With the pin
falling before edge E of the domain's clock, the cfg domain's outputs
reach their reset values at edge E + 2 and the core domain's at E + 3. At edges E and E + 1 an AXI request can still be
accepted and a response still given, and up to edge E + 2 ``out_valid`` can
be high and ``out_data`` carries beats. A write whose valid signals fall
with ``cfg_rst_n`` in its ready cycle still takes effect (section 4.1),
and its response can rise before the slave takes the reset. At power-up,
with every reset asserted before the first clock edge, ``out_data`` and the
AXI valid outputs show the flops' random state for the same 3 to 4 cycles.
The table gives the state from those edges on.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - after the release
   * - ``adc_rst_nK``
     - Samples on ``adc_dataK`` are dropped. Channel K's reads stop, its
       four lanes read zero in every beat, ``sts_hold`` is high and its
       beats are not counted in ``hist``, ``power`` or ``irr_loop``. The
       other channels, ``out_valid`` and AXI are unaffected.
     - The write side restarts. The read side takes its pointer from the
       synchronized write pointer, waits for the start fill and reads every
       cycle. The channel then holds for HOLD_CYCLES, lanes at zero, before
       its first valid sample.
   * - ``core_rst_n``
     - ``out_valid`` is low and ``out_data`` is zero, from the first
       core_clk edge after the fall. The ADC write sides keep writing, and
       every sample is dropped. AXI accesses to cfg
       registers complete normally. STATUS.core_reset reads 1. A write of
       GAIN or PHASE or a read of HIST_LO is answered SLVERR with no effect.
       HIST_HI and the power HI registers return the latch with OKAY.
       Reads of other core-domain registers return their reset values.
     - Every channel restarts its FIFO and holds. ``out_valid`` stays low
       until the first PPS edge aligns the frame. ``ctl_sync`` then restarts
       every channel's hold, so the first beats after alignment carry zero
       lanes. SEQUENCE counts from 0. g and p are 0 until loaded or stepped.
   * - ``cfg_rst_n``
     - All AXI ready and valid outputs are low, from the first cfg_clk
       edge after the fall, so no transfer is accepted and none is
       answered. A transfer in flight is dropped and the master must be
       reset with it. A GAIN or PHASE write whose handshake came before the
       reset may still load, and its response is lost. A write whose
       handshake edge did not come, its readies high when the master
       dropped its valid signals, has no effect. The core
       domain keeps running with the reset values of the cfg registers, so
       INTEGRATION is 1 and a running integration ends at the next PPS
       edge.
     - The cfg registers hold their reset values, so every loop is frozen,
       every NCO_FREQ is 0 and INTEGRATION is 1. GAIN, PHASE, SEQUENCE and
       the statistics keep their core-domain values. The LO/HI latch is 0.

Resets may be asserted together and released in any order. Each port then
shows the combined effect of the resets that are asserted, and each release
has the effect listed above. A power-up with all resets asserted is one such
case.

6.2  First access after a reset
-------------------------------

An AXI access presented in the first cfg_clk cycle after ``cfg_rst_n`` rises
waits with its valid high until the slave leaves reset behind its
synchronizer, and then completes normally. ``s_axi_arready`` rises at the
first edge after that, within 4 cfg_clk edges of the release, and the write
readies follow the rule of section 4.1. A write of GAIN or PHASE or a
read of HIST_LO presented in the first cycle after ``core_rst_n`` rises is
answered SLVERR until the core domain has left reset behind its synchronizer,
and normally from then on. STATUS.core_reset shows which applies.

6.3  Channel hold
-----------------

After a FIFO restart, whichever reset caused it, and after each ``ctl_sync``,
a channel holds for HOLD_CYCLES core cycles counted from its first FIFO read
after the restart, or from ``ctl_sync``. HOLD_CYCLES covers the pipeline
latency plus the whole memory of the Hilbert, CIC and compensation filters,
rounded up to whole frames, as derived in the specification, section 2.7.
HOLD_CYCLES is 108 at the planned NTAPS of 31, and 100 and 124 at 23 and 47
taps. A beat is valid exactly when its load cycle is at least HOLD_CYCLES
after the start of the count.
During the hold the channel's lanes read zero, ``smp_valid`` is low,
``sts_hold`` and STATUS.channel_hold are high, and the top counts none of the
channel's beats in ``hist``, ``power`` or ``irr_loop``. The first beat after
the hold carries a sample of one continuous input stream.

At the partition's ports the count start is seen as listed in this table,
with cycles counted at the partition's port registers.

==========================================  ==========================================
event                                       cycle
==========================================  ==========================================
first read after a restart, s               v + 1, where v is the first cycle after
                                            the release in which ``sts_fill`` reads
                                            2 or more
count start after ``ctl_sync`` in cycle 0   s = 0; the first valid beat loads at the
                                            end of cycle 108
first valid beat                            the first load at or after s + 108
``sts_hold``                                high through cycle s + 108, low from
                                            s + 109
``sts_hold`` after ``adc_rst_n`` falls      high within 8 core cycles
core reset at the partition outputs         reset values from the second cycle after
                                            ``core_rst_n`` is first low at the port,
                                            through the second cycle after its last
                                            low cycle
==========================================  ==========================================
