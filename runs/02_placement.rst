.. ============================================================================
.. 02_placement.rst : both levels placed at 1.0 GHz
.. ============================================================================

======================================
Run 02: both levels placed at 1.0 GHz
======================================

The flow ran from synthesis through global placement, timing repair and
chain stitching at both levels (``make flow-top``, six threads) at commit
2f72dfe, with the partition's inputs budgeted to arrive by 550 ps. A clean
checkout of commit b988a16 gave the same partition figures in a CI trial.
Clocks are ideal at this stage, and setup is judged at SS with scan flops,
5% derates and 30 ps of uncertainty.

Figures
=======

The placed figures from ``flow/scripts/report.tcl`` are listed in this
table.

=======================  ================  ================
figure                   bbc_channel       bbc_top
=======================  ================  ================
cells, taps aside        26,486            30,598
scan flops               3,873             4,029
cell area                4,067 um^2        4,061 um^2
utilization              57.9% of rows     55.2% of rows
SLVT share               22.0%             22.0%
func setup WNS, SS       +15.6 ps          +155.0 ps
func setup TNS, SS       0                 0
func hold WNS, FF        -2.3 ps           -14.1 ps
shift setup WNS, SS      +890 ps or more   +890.3 ps
routing overflow (GPL)   0                 0
=======================  ================  ================

Hold is not repaired before the clock tree, so the hold figures are those of
ideal clocks.

Worst paths
===========

The partition's worst setup path is a functional-mode scan output, the ADC
chain's last flop to ``scan_out[4]`` at the north edge, +15.6 ps against the
750 ps output budget. Its worst internal path has about 160 ps of slack
(NCO sign to the mixer's upper carry, 15 cells deep). The FIFO crossing
paths run at 284 ps against their 1.0 ns bound:

::

  Startpoint: u_sample_fifo/memory[5][7]$_DFFE_PP_ (adc_clk)
  Endpoint:   u_sample_fifo/sample_i[7]$_SDFF_PN0_ (core_clk)
       284.4   data arrival time
       976.8   data required time
       692.4   slack (MET)

  scan_out[4] (output)           220.00  204.39   15.61 (MET)
  scan_out[3] (output)           220.00  178.24   41.76 (MET)
  sts_fill[3] (output)           220.00  168.15   51.85 (MET)

At the top the worst core_clk endpoints are ``scan_out[3]`` (+180.8 ps) and
the histogram read-address registers (+186 to +201 ps), which take the bank
tag and the byte's bin:

::

  gen_channel[2].u_hist/bank0_read_address[2]  933.63  747.49  186.14 (MET)
  gen_channel[1].u_hist/bank0_read_address[3]  946.82  758.91  187.91 (MET)

The hold misses at FF are the partition's ``ctl_*`` input registers
(-2.3 ps) and the SRAM ``raddr_in`` and ``ren_in`` pins, whose 50 ps hold
requirement the top misses by 14.1 ps with ideal clocks. Both are for the
clock tree stage, where the SRAM clock pins are to be scheduled early.

Layout
======

The partition after placement, north up, 60.9 x 121.8 um:

.. image:: channel_placed.png

The top after placement, 281.2 x 162.1 um: four partitions in a row with
11.7 um routing channels, the mirrored SRAM pairs and the top's logic in the
north region, and the port buffers in the south strip.

.. image:: top_placed.png
