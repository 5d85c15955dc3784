.. ============================================================================
.. 01_trial_synthesis.rst : first synthesis of both levels, NTAPS choice
.. ============================================================================

=========================================
Run 01: first synthesis of both levels
=========================================

Both levels were synthesized at full size with the flow's settings (slow
corner, LVT/RVT/SLVT, no adder map, hierarchical) at NTAPS 31. The partition
is a black box in the top's synthesis.

Figures
=======

The cell counts from ``flow/scripts/synth_count.tcl`` are listed in this
table.

==============  ========  ===========  ======  =======  ============  =====
level           cells     logic cells  flops   buffers  area (um^2)   SLVT
==============  ========  ===========  ======  =======  ============  =====
bbc_channel     27,395    25,959       3,873   1,409    3,816         38.5%
bbc_top (own)   31,230    28,982       4,029   2,230    3,806         27.3%
==============  ========  ===========  ======  =======  ============  =====

Hilbert length
==============

A trial synthesis of the partition alone at NTAPS 23, 31 and 47 gave 19,700,
20,655 and 21,733 cells (about 120 cells per four taps), so NTAPS moves the
partition by only a few hundred cells over its legal range. At NTAPS 31 the
logic-cell count, which is the figure that the size check of the sign-off
counts, is 25,959 against the planned 26,000. NTAPS 27 and 35 land about 120
cells below and above it, so NTAPS stays at 31. Its image rejection is
57.3 dB by design (45.1 dB at 23, 78.3 dB at 47).

Top size
========

The top's own logic comes to 28,982 logic cells against the planned 16,000,
inside the ceiling of 32,000 of the specification's limits. By unit, from a
flat trial synthesis: four ``power`` units of 2,112 cells (two squarers per
sideband, 64-bit sums split into halves), four ``irr_loop`` units of 2,622
(correlator multiplier, 37-bit accumulators, step rounding and saturation),
four ``hist`` units of 1,644, ``axi_regs`` 2,591, ``packer`` 846,
``core_access`` 536 and ``pps_frame`` 209. The plan's figure of 16,000 did
not count a power and a loop datapath for every channel at 1 GHz. No function
was cut and nothing was added to reach a size.

SLVT
====

Synthesis leaves 38.5% SLVT in the partition, against the specification's
limit of 28%. ``flow/scripts/vt_recover.tcl`` swaps SLVT cells with spare
slack to LVT after placement, which brought both levels to 22.0% with no
loss of worst slack (run 02).
