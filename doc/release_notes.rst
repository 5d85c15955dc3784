.. ============================================================================
.. release_notes.rst : releases, their sign-off and known weaknesses
.. ============================================================================

==========================
Plankton-BBC release notes
==========================

1  Design and releases
======================

Plankton-BBC is the four-channel sideband-separating baseband converter of a
dual-polarization VLBI digital back-end, built in ASAP7. Each channel takes
I and Q from two 8-bit ADCs at 1 GS/s, corrects Q against I, separates the
upper and lower sidebands with a Hilbert filter, mixes both to baseband on
its NCO and decimates by 4. The eight 250 MS/s complex 8-bit streams leave
on one 128-bit bus. The partition ``bbc_channel`` is hardened once and
placed four times in the top ``bbc_top``. The top adapts each channel's
image rejection, keeps histograms and total power over 1PPS-aligned
integrations in eight 64 x 64 two-port SRAMs and holds the AXI4-Lite
registers. The operating modes are ``func`` and ``shift``.

Releases 1.0 and 1.1 run the core and ADC clocks at 1.0 GHz. Release 1.1
is ECO 1, made on release 1.0's final top, which widens INTEGRATION to 16
bits. Release 1.2 adds the speed grade 1024 (1.024 GHz) on release 1.1's
layouts, with the benches' clock generation mended. Release 1.3 is ECO 2,
made on release 1.1's final top, in which ``core_rst_n`` and ``cfg_rst_n``
take effect at the first clock edge after they fall and an AXI write takes
effect only at its handshake edge, at 1.0 GHz and at grade 1024 (section
8). Release 1.3 is signed off at both rates, and its files are the ones to
integrate.

The releases are listed in this table. Every figure in these notes names
the run that gave it, and the README of the repository tables each
release's results against the specification's targets.

=======  ==========================  =====  =========================================
release  commit                      run    state
=======  ==========================  =====  =========================================
1.0      b53c2e1 (build inputs of    12     signed off at both levels, rebuilt byte
         e4270bd)                           for byte in run 14
1.1      7bd21ab                     14     signed off at ``bbc_channel``,
                                            ``bbc_top`` and ``bbc_top_eco1``
1.2      e3ab29d                     19     signed off at ``bbc_channel``,
                                            ``bbc_channel_1024``, ``bbc_top``,
                                            ``bbc_top_eco1`` and ``bbc_top_1024``
                                            (section 7)
1.3      81b12ce                     22,    signed off at ``bbc_top_eco2``
                                     23     and ``bbc_top_eco2_1024``
                                            (section 8)
=======  ==========================  =====  =========================================


2  RTL freeze
=============

The RTL was frozen at commit 9a1feae, its last change. Since then an RTL
change needs a reason from a report, a review or a failing test, and no run
has called for one. ECO 1 changes the RTL only through a patch applied to a
copy (section 4.1).

The outline of each level follows from the partition's 58% starting
utilization and from the top's north region. The outlines are listed in
this table, and the locked limits hold both as goals on ``die_area_um2``.

===========  =====================  =====================  ============
level        die, width x height    core, width x height   die_area_um2
===========  =====================  =====================  ============
bbc_channel  60.912 x 121.824 um    58.752 x 119.610 um    7,420.5
bbc_top      281.232 x 167.994 um   279.072 x 165.780 um   47,245.3
===========  =====================  =====================  ============

The top's outline is not the one first stated at the freeze (281.232 x
162.054 um, ``die_area_um2`` 45,574.8). With the north region sized for 55%
of its free rows, the column between the SRAMs of channels 1 and 2
overflowed at global route (run 08). The north region was then sized for
45% and grew from 31.05 to 36.99 um (run 09). The partition's outline and
the RTL did not change.


3  Release 1.0
==============

3.1  Build
----------

Release 1.0 is commit b53c2e1. Its figures come from run 12, a clean clone
of commit e4270bd with an empty build folder and an empty HOME, built and
checked by ``make signoff``, and from the sign-off command's release runs
on those databases. The release commit keeps the build inputs of e4270bd
unchanged. It adds only records, documents, the sign-off figures that run
12 recorded (runs/signoff.csv) and the pending list without the closed slew
row. Run 14, the clean ``make signoff`` of release 1.1, rebuilt these
databases byte for byte and gave the same sign-off figures.

Release 1.0's figures therefore come from three commits with equal build
inputs (section 3.2). A later release takes every figure from one clean
``make signoff`` of the release commit itself, with no commit switched
during the run.

3.2  Sign-off
-------------

The verdicts of the sign-off command on the databases of run 12 are listed
in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - level
     - ``make signoff`` (commit e4270bd)
     - ``signoff run --release`` (commit 2e8af69)
     - ``signoff run`` (commit b53c2e1)
   * - bbc_channel
     - ``SIGNOFF PASS bbc_channel: 28 passed``
     - ``SIGNOFF PASS bbc_channel: 28 passed``
     - ``SIGNOFF PASS bbc_channel: 28 passed``
   * - bbc_top
     - ``SIGNOFF FAIL bbc_top (not signed off): 28 passed; failed:
       electrical, record``
     - ``SIGNOFF PASS bbc_top: 30 passed``
     - ``SIGNOFF PASS bbc_top: 30 passed``

The failure at e4270bd came from the pending slew row of run 10b and from
run 10b's recorded setup slack and wire length, which commit 2e8af69
renews. The worst setup and hold paths are excerpted in
runs/bbc_top_paths.txt (run 12) and runs/bbc_channel_paths.txt (run 05, the
same database).

3.3  Own checks
---------------

The project's own checks ran in ``make signoff`` on the same databases.
Their results in run 12 are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - flat timing, both modes at SS, TT and FF
     - pass, func setup +68.9 ps at SS, hold +11.1 ps at FF in both modes,
       core_clk skew 31.6 ps over all registers at SS
   * - level targets
     - 9 of 9 at the partition, 24 of 24 at the top
   * - scan shift through every chain
     - 5 of 5 at the partition, 24 of 24 at the top
   * - four-state after power-up reset
     - pass at both levels
   * - pin order of both final databases against the committed tables
     - pass
   * - fault case of each check
     - each refused its bad input
   * - nets from the north region to the port strip (``make strip-nets``)
     - 129 of 130 run straight down over their partitions on M7, slew
       115.4 ps at worst at SS (352.0 ps in run 10b), setup slack 287.5 ps
       or more at SS, hold slack 63.8 ps or more at FF

3.4  Closed at the release
--------------------------

Release 1.0 closed these items:

* the Plankton-BBC specification, the Plankton-BBC interface specification
  with its clock latency table filled from run 12, the review table of the
  Plankton-BBC design review and the Plankton-BBC integration notes
* the bit-accurate model
* the whole RTL, frozen
* the top-level testbench, the partition's own bench and the top's
  directed counter run, which catches the mutants of the histogram count's
  bit 38 and its saturation
* constraints for both modes at both levels
* both levels from synthesis to GDS, rebuilt from a clean clone and signed
  off (run 12)
* the output bus straight down over each partition on M7, as the plan
  draws it, after the global router had taken M7 over the partitions as
  blocked while M7 was the top of its range (run 11)
* the top's ECO in rounds, each timed on its own extraction, with the nets
  to the port strip kept whole
* the top's IR drop (run 10) and flat shift hold (design review, finding
  R12)
* the project's own checks, each with its fault case
* the pin order tables with their check
* the measured table of scheduled offsets
* the hand-off views with their manifests
* CI in about 14 minutes

No sign-off item was open at the release. The pending list kept one row of
the project's own, the SRAM clock offset at FF (22 to 42 ps against 77 to
96 ps at SS, run 12). The known weaknesses are given in section 6.


4  Release 1.1 (ECO 1)
======================

4.1  Change
-----------

Release 1.1 widens INTEGRATION from 8 to 16 bits (Plankton-BBC interface
specification, section 4.3), so that one integration can span up to 65,535
PPS intervals. It is made as an ECO on release 1.0's final top database, as
the specification asks for a late change. Release 1.0's RTL, bench and
stage scripts stay as they are, and make still rebuilds release 1.0's
databases from them.

The RTL and bench changes are patches (eco/eco1/rtl.patch,
eco/eco1/tb.patch) that make applies to a copy under
build/bbc_top_eco1/src. The ECO's flow (flow/eco1.mk, flow/bbc_top_eco1/)
synthesizes the patched copy with release 1.0's settings and compares the
two netlists register by register. It copies the new logic of the changed
registers into release 1.0's final database, places only the new cells and
hangs the new flops on the nearest clock leaf and scan chain of their
domain. The changed nets are then routed and the new cones repaired in
rounds, each timed on its own extraction. The ECO's sign-off configuration
(signoff/bbc_top_eco1.toml) has the top's locked limits, a [frozen] table
and its own goals. The ECO's tries are recorded in run 13.

4.2  Build
----------

Release 1.1 is commit 7bd21ab. Every figure in this section comes from run
14 and from the sign-off command's release run on its databases. Run 14 is
one clean ``make signoff`` of that commit in a fresh clone with an empty
build folder and an empty HOME, at 8 threads, with no commit switched
during the run. It took 5 h 58 min over 25 steps and ended ``signoff: 25
passed, 0 failed``. The commit after 7bd21ab (4bc761a) adds only run 14's
records and documents, and no build input changes.

Release 1.0's databases came out byte for byte equal to run 12's (the
partition's final.odb and final.v, the top's cts.odb, route.odb and
final.odb). ECO 1's rounds came out equal to the eleventh try of run 13
(round 1's eco.odb md5 28870644..., round 2's 5475d14a..., final.odb
dd2fbadb...).

4.3  Sign-off
-------------

The verdicts of the sign-off command in run 14 are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - level
     - ``make signoff`` of 7bd21ab (run 14)
     - ``signoff run --release`` (run 14's databases)
   * - bbc_channel
     - ``SIGNOFF PASS bbc_channel: 28 passed``
     - release 1.0's (run 12), ``28 passed``
   * - bbc_top (release 1.0)
     - ``SIGNOFF PASS bbc_top: 30 passed``
     - release 1.0's (run 12), ``30 passed``
   * - bbc_top_eco1 (release 1.1)
     - ``SIGNOFF PASS bbc_top_eco1: 31 passed``
     - ``SIGNOFF PASS bbc_top_eco1: 31 passed``

4.4  ECO figures
----------------

The figures of ECO 1 in run 14 are listed in this table. The slack of the
new paths is read by ``make eco1-paths`` on the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - edits
     - 656 cells added, 292 removed, 0 moved, 1,539 nets rerouted
   * - round 1, on its own extraction
     - setup +35.5 ps at SS, hold +8.9 ps at FF, 8 slew violators
   * - round 2, on its own extraction
     - setup +35.5 ps, hold +9.3 ps, no slew violator
   * - sign-off setup
     - +35.5 ps at SS on release 1.0's ``scan_out[4]`` path, the registers
       +78.1 ps
   * - sign-off hold
     - +10.0 ps in func mode and +5.6 ps in shift mode at FF
   * - worst slew
     - 308.4 ps
   * - static IR drop
     - 1.16% (VDD), 1.09% (VSS) at 152.9 mW (estimates)
   * - cell area
     - 4,356.9 um2
   * - changed registers
     - setup +84.8 ps at SS, hold +27.8 ps at FF
   * - added flops
     - setup +231.6 ps at SS, hold +32.5 ps at FF

4.5  Own checks
---------------

The own checks pass on both top databases in run 14. They cover flat
timing in both modes at SS, TT and FF, the level targets (24 of 24), scan
shift through all 24 chains, four-state and the pin order, which is
unchanged. ECO 1 lengthens the top's core_clk chain 21 from 1,253 to 1,261
flops and its cfg_clk chain 23 from 270 to 278.

The new cells of ECO 1 are shown in the figure below. It was drawn from run
13's eleventh try, whose final database run 14's equals byte for byte.
``make eco1-picture`` was not run on run 14's database.

.. figure:: ../runs/top_eco1.png
   :alt: bbc_top_eco1, the north region between the SRAMs

   ``bbc_top_eco1`` (release 1.1): the north region between the SRAMs, with
   the new cells of ECO 1 highlighted.

4.6  Closed for ECO 1
---------------------

Release 1.1 closed these items:

* the RTL and bench patches in eco/, applied by make to a copy
* the specification of both widths, of a write of INTEGRATION during an
  integration, of the longest integration in which no histogram count can
  saturate (2,199 intervals) and of the range of the power sums at 65,535
  intervals (2^58.9)
* the width parameter of the reference model
* the ECO's configuration with the locked limits, its [frozen] table and
  its goals
* the ECO's flow from synthesis to the edit list, placement, clock and
  scan of the new flops, its route in two rounds from release 1.0's
  database, fill, GDS, netlist and parasitics
* bench, mutants and coverage of the patched RTL through the ECO's
  configuration (bench 21 of 21, mutants 96.7% / 85%, coverage 99.0% /
  95.3%, run 13)
* release 1.1 itself, with SIGNOFF PASS at bbc_channel, bbc_top and
  bbc_top_eco1 from one clean ``make signoff`` of commit 7bd21ab, every own
  check passing on both top databases, release 1.0's databases rebuilt byte
  for byte and ``signoff run --release`` passing on the ECO's
  configuration (run 14)
* the ECO's lock, design and bench in CI

No sign-off item is open at release 1.1. The pending list keeps the same
row of the project's own, the SRAM clock offset at FF (22 to 42 ps against
77 to 96 ps at SS, run 12, on the same database in run 14).


5  Hand-off views
=================

``make handoff``, which ``make signoff`` runs after both sign-off runs,
writes the views of each level into build/LEVEL/handoff/. They are listed
in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS, netlist
     - the level's layout and netlist
   * - LEF
     - the partition's abstract, and the top's
   * - Liberty
     - SS, TT and FF, one corner a session
   * - SDC
     - both modes, self-contained
   * - SPEF
     - the flow's own, and the sign-off's for each corner (LEVEL_SS.spef,
       LEVEL_TT.spef, LEVEL_FF.spef), which hold the same parasitics
       because the kit has one set of extraction rules
   * - pin order
     - the pin order table (scripts/pin_order.tcl)
   * - scheduled offsets
     - the measured table, top only (scripts/offsets_table.sh)
   * - MANIFEST.txt
     - each file's size and SHA-256

Release 1.1's top gets the same set in build/bbc_top_eco1/handoff/, beside
release 1.0's build/bbc_top/handoff/. Its LEF and pin order equal release
1.0's. In run 14 the LEF has the same SHA-256, and the pin order tables
differ only in their header.
Release 1.3's top gets the set in build/bbc_top_eco2/handoff/, with the
grade's SDC of both modes and its offsets table beside the 1.0 GHz files.
In run 23 its LEF has the SHA-256 of releases 1.0's and 1.1's.

The chip's use of these views is described in the Plankton-BBC integration
notes. Their pin order tables are in section 11, and ``make signoff`` holds
each final database to them (``make pin-order-check``, with its fault case
``make pin-order-fault``).


6  Known weaknesses
===================

6.1  Verification
-----------------

The weaknesses of the benches and checks are these:

* Some mutants survive (run 03). Mutant 96 clears the power sum's high
  word every cycle. The counter run catches it on the RTL but not in the
  mutant check's flattened netlist, which has no power instance to deposit
  into, and a run from zero needs 2^17 full-scale beats. Mutant 102 is a
  host read enable that the hist pipeline's own read of that bank hides.
  Mutants 16 and 104 clear the partition's CIC integrator, which the combs
  cancel, and the proof of that did not finish.
* The four-state simulation covers the power-up reset only.
* The benches of releases 1.0 and 1.1 drop ADC clock edges, because their
  next-edge test compares two floating-point sums that are equal in exact
  arithmetic: now and then at 1.0 ns (release 1.1's bench patch gave the
  test a 1 fs tolerance) and about one edge in five at other periods (run
  16). Release 1.2's benches place every edge on the period grid (section
  7.5, run 18); the mended files serve the 1.0 GHz configurations too, with
  release 1.1's results.
* Verilator 5.046 misses an edge of a signal for every process when another
  process resumes from a delay in that time step and then waits on an edge
  of the same signal, as the benches' monitors do at core_clk's falling
  edges. The benches' clock check therefore reads core_clk's rising edges
  only and counts only cfg_clk's rising edges; a falling edge of core_clk
  is not checked (run 18).
* The top bench and the counter bench each carry the same nine lines of
  core_clk and cfg_clk generation (as release 1.1's carried their own
  copies); they are kept in the benches, beside the markers that the clock
  check's fault case uses, rather than in a shared task.
* The clock check's fault case splices release 1.1's generator into the
  top bench only; the counter and partition benches run the same check
  module, and release 1.1's partition bench fails the period sweep at the
  grade, but the check itself was not seen to fail in those two benches.
* The mutant draws on the patched RTL put no mutant on a line that ECO 1
  changed. The bench's integration checks fail on release 1.0's 8-bit RTL,
  and that is the evidence for them.
* The bench does not place an INTEGRATION write in the cycles next to a
  PPS edge, whose exact rule the Plankton-BBC interface specification
  states. The integration sequence reaches 65,535 intervals with a PPS
  every two core cycles, half of them off frame phase 0, as test
  scaffolding.
* A mutant draw with another seed left ``write_ready`` inverted in the load
  of the ``write_value`` of ``axi_regs`` alive, which no AXI transfer that
  keeps the protocol shows (run 13).
* The bench's integration checks use the bench's register model, not the
  width parameter of the reference model (run 13).
* The bench holds the image rejection of its tones (runs ``tones`` and
  ``loop``) to 57.5 dB, above the specification's minimum of 56.2 dB over
  50 to 450 MHz (Plankton-BBC specification, section 2.4). Its tones pass;
  a tone placed near a ripple minimum of the Hilbert filter would read
  below 57.5 dB and fail the bench while it meets the specification. The
  bench does not sweep the band; model/irr_sweep.py does, on the model.

6.2  Timing and layout
----------------------

The weaknesses of the timing and the layout are these:

* The thinnest margins of run 12 are hold +6.8 ps at FF in shift mode on
  the AXI write data inputs, which release 1.0's ECO stage repairs with an
  8 ps margin on the flow's own parasitics, and setup +35.4 ps at SS on the
  partition's ``scan_out[4]`` to its port. In release 1.1 (run 14) the
  thinnest is hold +5.6 ps at FF in shift mode on ``s_axi_awvalid`` to
  ``s_axi_awready``, which round 2's hold repair read at +5.5 ps on its
  estimates and left (RSZ-0064).
* The SRAM clocks run 22 to 42 ps early at FF against 77 to 96 ps at SS,
  which stands as a row of the project's own in the pending list. Hold
  buffers cover the rest of the SRAM inputs' hold.
* The figures that rest on the SRAM's typical-only view (the top's paths
  into and out of the SRAMs, the scheduled offsets) are estimates, since
  the sign-off derates that view. So are the figures that rest on an
  assumed 2 mW per SRAM beside its view's own figure (the top's IR drop and
  power).
* The pad granularity of scan_clk is about 13 ps at FF.
* The sign-off's DRC runs on 99 of the top's 493 windows, as it samples a
  die of that size.
* Release 1.0's route stage (flow/bbc_top/route.tcl) renames the tool's
  ``global_route`` and ``detailed_route`` and hangs the ECO's steps on the
  global route, so its stage scripts do not show what runs and in which
  order. It stays as it is because release 1.0's databases must rebuild
  from it. ECO 1's scripts call the tool's commands directly.
* At grade 1024 the thinnest setup margins are the scan ports in func mode,
  which carry no data there: +5.5 ps at the partition's ``scan_out[3]`` and
  +12.1 ps at the top's ``scan_out[4]`` (run 15). They stay timed, since
  each meets a register. The functional margins are +35.9 and +31.2 ps.
* The grade's power and drop are measured on the workload at 0.9765625 ns
  (run 18); like the 1.0 GHz figures they leave out glitch power, and the
  top's rest on the assumed 2 mW per SRAM.

6.3  ECO 1's method
-------------------

The weaknesses of the method of ECO 1 are these:

* The edit list rests on a screen on 2,048 random leaf values, both for
  the 379 registers whose cones differ in structure but count as unchanged
  and for the nets that the new cones reuse. Only the sign-off's
  equivalence check proves it, and that check once refused a list that
  matched on values alone.
* The edit list copies the gates of the new cones but not their synthesis
  buffers, so their decode nets are left to the repair. The repair holds
  every net with a pin on a release cell and may not resize a release
  cell. A release net that gets four or more new loads therefore gives
  them a buffer of the ECO's (56 in release 1.1, run 14), and one whose new
  loads stand more than 30 um from its driver gets a buffer by the driver
  in round 2 (38 in run 14). Each is a stage of delay on release paths.
  Nets with fewer new loads carry them on the release driver (run 13).
* Round 1 places the new cells by mean places weighted with slack read on
  placement estimates, and its setup repair aims at 150 ps on those
  estimates. Both figures (300 ps for the weights, 150 ps for the margin)
  come from the worst path of the seventh try in run 13, one path of one
  try. The buffers of the later rounds for far loads (30 um) have had two
  trials, the ninth and eleventh tries, with the eleventh repeated in run
  14. The chain rule for port loads has had one trial that reached
  sign-off, the eleventh, which is the script of release 1.1.
* Round 1 starts with two nets without wires that met DRT-1231 in earlier
  tries (flow/bbc_top_eco1/access_nets.txt), a list found by running, not
  by a rule. The router's own rule check reports 158 markers on release
  1.0's final database over the ECO's area (run 13), which release 1.0's
  detailed route did not report and the sign-off's DRC passed.

6.4  Function
-------------

A split byte write of INTEGRATION passes through an intermediate value.
Nothing records that a histogram count clipped or how many intervals a
finished integration had (Plankton-BBC interface specification, section
5).

Releases 1.0 to 1.2 keep two faults against the requirement that no port
accepts a transfer while the logic behind it is in reset, which release 1.3
mends (section 8):

* The fall of ``core_rst_n`` and ``cfg_rst_n`` passes the two-flop
  synchronizer, which has no clear, so the cfg domain takes it at the third
  cfg_clk edge after the fall and the core domain, behind ``core_reset_n``,
  at the fourth core_clk edge. Until then the AXI slave accepts requests and gives responses, and
  ``out_valid`` and ``out_data`` carry beats; at power-up the same outputs
  show the flops' random state for those cycles.
* ``axi_regs`` commits a write at the edge that ends the cycle in which the
  write readies are high, without checking that both valid signals are
  still high, so a write that a master withdraws with its own reset is
  loaded and answered.

The bench cases of each are given in the record of ECO 2 (run 20), where
they fail on release 1.1's RTL and pass on release 1.3's. What the chip
would have to allow for with the files of releases 1.1 and 1.2 is given in
the Plankton-BBC integration notes, section 4.


7  Release 1.2 (speed grade 1024)
=================================

Release 1.2 is the speed grade 1024, with the core and ADC clocks at 1.024
GHz and cfg_clk at 512 MHz, for 1024 MS/s sampling, on release 1.1's
layouts. It is commit e3ab29d, signed off by its clean ``make signoff``
(run 19, section 7.6).

7.1  Constraints and configurations
-----------------------------------

The grade's SDC of both modes at both levels and its two design files are
written by ``scripts/grade_sdc.py`` from the 1.0 GHz files, which stay
unchanged, so releases 1.0 and 1.1 rebuild from the same inputs. Only the
clock periods and the one-period max delays change (commit 213d152).
``signoff/bbc_channel_1024.toml`` and ``signoff/bbc_top_1024.toml`` include
the locked grade limits and sign off the partition's database and release
1.1's top as they stand.

7.2  Timing at the grade
------------------------

Release 1.1's layouts meet the grade in both modes at SS, TT and FF on the
sign-off command's own extraction (run 15), so no timing ECO was run. The
figures are listed in this table.

==========================  ============================  ============================
figure                      bbc_channel                   bbc_top (release 1.1)
==========================  ============================  ============================
setup, SS                   +5.5 ps, ``scan_out[3]``      +12.1 ps, ``scan_out[4]``
functional setup, SS        +35.9 ps, ``sts_fill[3]``     +31.2 ps, ``s_axi_araddr[11]``
register to register, SS    +85.6 ps                      +60.3 ps
hold, FF                    +11.1 ps                      +10.0 ps func, +5.6 ps shift
flat, top with partitions   -                             setup +31.2 ps, hold +10.0 ps
level targets               9 of 9                        24 of 24
==========================  ============================  ============================

The scheduled offsets are the layout's and buy 77 to 95 ps of setup at SS
and cost 22 to 41 ps of hold at FF, estimates on the SRAM's typical view.

7.3  Sign-off at the grade
--------------------------

The whole sign-off of both grade configurations (run 16) ended ``SIGNOFF
OPEN bbc_channel_1024: 20 passed`` and ``SIGNOFF OPEN bbc_top_1024: 21
passed``: every layout and timing check passed, and bench, coverage,
mutants, gate-level runs, power, drop and throughput were open because the
released benches drop ADC clock edges at any period but 1.0 ns and keep
time to 1 ps. ``frozen`` passes at both levels since run 17, with the DEF
that the finish stage writes as its start.

With the benches mended (section 7.5, run 18) every grade row left
signoff/pending. On run 18's clean build, after the grade's bench figures
and power were recorded with ``--record``, the partition's whole run at
the grade gave ``SIGNOFF PASS bbc_channel_1024: 29 passed`` (bench 16 of
16, coverage 100% / 100%, mutants 93.3% / 85%, gate-level runs 24 of 24,
256 MS/s, 20.76 mW, drop 0.42%), and its release run the same. The top's
release run gave ``SIGNOFF PASS bbc_top_1024: 31 passed`` (bench 21 of 21,
coverage 99.0% / 95.3%, mutants 96.7% / 85%, gate-level runs 24 of 24,
levels and record passed), with the benches of ad28a18. The top's power at the grade is 156.17
mW and its drop 1.18% (VDD) / 1.10% (VSS), on the assumed SRAM power as at
1.0 GHz.

Run 18's clean run of b9fc9b4 failed the grade runs on causes that later
commits fix: the grade's figures were not yet in runs/signoff.csv, and the
benches ran scan_clk at ten core periods (9.77 ns at the grade), which the
top's power check refuses against the SDC's 10 ns. Release 1.2's own clean
run (run 19, section 7.6) passed at all five configurations.

7.4  ``make signoff`` with the grade
------------------------------------

``make signoff`` runs the grade's whole sign-off and release run of the
partition and its paths at the grade, the top's release run at the grade
(``make release-top-1024``, which stands for its whole run) and the top's
grade paths, ``make grade-checks`` and the grade's hand-off files beside
release 1.0's and 1.1's steps, each started as soon as its inputs exist.
The clean run of b9fc9b4 (run 18) took 2 h 56 min on a new machine and
rebuilt every database of run 14 byte for byte. It showed that ECO 1's
cones read the partition's timing view, which the schedule did not wait
for; ``make eco1`` now builds them (b03547c).

The top's configurations at 1.0 GHz name the partition's own run at 1.0
GHz as its report (run 17): where a macro names no report, the command
reads the newest run of the same layout under build/signoff, which in this
schedule is the partition's grade release run.

7.5  The benches' clocks (release 1.2's bench change)
-----------------------------------------------------

Release 1.2 changes the three benches that make clocks, tb/bbc_tb.sv,
tb/bbc_counter_tb.sv and tb/bbc_channel_tb.sv, in their clock and time
generation and in the throughput line only (run 18, which records the diff
against release 1.1 hunk by hunk). Each clock edge stands at an absolute
time on the grid of the core period, computed from its own position and
rounded once to the benches' 1 ps precision. cfg_clk changes in the same
step as every other core rising edge, so it stays 1:2 at any period. Each
ADC clock finds its next rising edge from its last fall's exact time. The
shared functions and the clock check are in the new file
tb/bbc_tb_clocks.sv. The check fails a run on a clock whose rising edges do
not match elapsed time over its period, on cfg_clk off the core grid or not
1:2, and on an ADC clock's high or low time (a dropped or added edge); it
refuses release 1.1's generator at 0.9765625 ns (``make
clock-check-fault``, in CI and in ``make signoff``). ``FIGURE
sideband_msps`` is computed from the simulated time between the first and
the last counted beat.

At 1.0 ns the mended benches give release 1.1's results: bench, coverage
and mutant reports equal entry for entry, survivors included, at
``bbc_channel``, ``bbc_top`` and ``bbc_top_eco1`` (run 18). Every run of the
three benches passes at 0.95, 0.9765625, 1.0 and 1.05 ns (``make
period-sweep``), where release 1.1's fail 15 of 16 runs at 0.9765625 ns.


7.6  Sign-off of release 1.2
----------------------------

The clean ``make signoff`` of commit e3ab29d (run 19) ran from a fresh
clone with an empty HOME and an empty build folder at 8 threads, started
first in a session on a new machine, with no commit switched: 3 h 05 min,
``signoff: 33 passed, 0 failed``. Its verdicts:

- ``SIGNOFF PASS bbc_channel: 28 passed``
- ``SIGNOFF PASS bbc_channel_1024: 29 passed``, in the whole run and in
  the release run
- ``SIGNOFF PASS bbc_top: 30 passed``
- ``SIGNOFF PASS bbc_top_eco1: 31 passed``
- ``SIGNOFF PASS bbc_top_1024: 31 passed`` (release run, ``make
  release-top-1024``)

Every own check passed with its fault case, at 1.0 GHz and at the grade,
and the hand-off folders of releases 1.0 and 1.1 were written. Every
database equals run 14's byte for byte, so the same run rebuilt releases
1.0 and 1.1. At the grade the figures are run 18's: setup +5.5 ps
(partition) and +12.1 ps (top), hold +11.1 and +5.6 ps, 256 MS/s, 20.76
mW and 156.17 mW, worst drop 0.42% and 1.18%, gate-level runs 24 of 24 at
the top. A first attempt of the same commit on the previous machine ended
with that machine during the top's layout and is not counted (run 19's
record).


8  Release 1.3 (ECO 2)
======================

8.1  Change
-----------

Release 1.3 makes ``core_rst_n`` and ``cfg_rst_n`` take effect at the first
edge of their clock after the pin falls, and lets an AXI write take effect
only at its handshake edge (Plankton-BBC specification, section 5.1;
interface specification, sections 4.1 and 6.1). It is made as an ECO on
release 1.1's final top database, as ECO 1 was; the partition does not
change. Releases 1.0 and 1.1 keep their RTL, bench and stage scripts, and
make still rebuilds their databases from them.

The RTL change is eco/eco2/rtl.patch, applied after ECO 1's patches to the
copy under build/bbc_top_eco2/src:

* the new module rtl/common/reset_sync_async.sv, a two-flop synchronizer
  whose flops the pin clears at once and whose release passes both flops,
  serves ``u_core_reset_sync`` and ``u_cfg_reset_sync``;
* the core reset register ``core_reset_n`` is cleared by ``core_rst_n`` at
  once as well;
* ``axi_regs`` commits a write at an edge at which ``write_ready``,
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are all high (``write_fire``),
  and ``write_ready`` falls after its cycle either way.

The bench change is eco/eco2/tb.patch: cfg resets that fall with B and R
responses waiting, with ``s_axi_arready`` high, and in the ready cycle of
a GAIN write or a STATUS W1C write that the master withdraws with the
fall (run ``reset_cfg``); core resets that fall before each frame phase
(run ``reset_core``); a GAIN write and a STATUS W1C write withdrawn in
their ready cycle with no reset (run ``axi``); and, in every run, the
reset values of ``out_valid``, ``out_data`` and every AXI output from the
first edge after time 0.

The ECO's flow (flow/eco2.mk, flow/bbc_top_eco2/) synthesizes the patched
copy with release 1.0's settings for the equivalence check and makes the
edits by hand on release 1.1's final database (flow/bbc_top_eco2/eco.tcl):

* the five flops become DFFASRHQNx1, on the same place, clock, D and QN
  nets, with RESETN on the net that the synchronizer's first stage reads
  from its pin and SETN on a new tie cell. The kit's scan flops have no
  asynchronous clear, so the five leave the scan chains, and each chain
  is closed over them by moving the scan input that followed them to the
  net that the first of them read;
* a NAND3 of ``write_ready``, ``s_axi_awvalid`` and ``s_axi_wvalid`` drives
  the buffer tree that ``write_ready`` drove, so every load of the tree
  reads ``write_fire``; an inverter after the flop gives ``write_ready`` to
  the two ready ports and the scan chain.

The changed nets are then routed and the ECO's cells repaired in rounds, as
in ECO 1, and fill, GDS, netlist and parasitics come from release 1.0's own
stage scripts. The ECO's sign-off configurations are
signoff/bbc_top_eco2.toml (1.0 GHz) and signoff/bbc_top_eco2_1024.toml
(grade 1024), each with the top's locked limits, a [frozen] table and, at
1.0 GHz, its own goals. The record of the ECO is run 20.

8.2  Build
----------

Release 1.3 is commit 81b12ce. Its figures come from one clean ``make
signoff`` of that commit, from a fresh clone with an empty HOME and an
empty build folder, run in two parts on one machine: run 22 ran the
first three groups of scripts/signoff.sh, with the partition and the
tops of releases 1.0 and 1.1, and was stopped in the fourth; run 23 ran
the fourth to sixth groups in the same clone, with ECO 1's sign-off, ECO
2's rounds and ECO 2's sign-off at both configurations. All 38 steps
passed. Every database of releases 1.0 and 1.1 came out byte for byte
equal to run 14's (partition final.odb d8c4ea54..., release 1.0's top
final.odb 14c9839e..., release 1.1's top final.odb dd2fbadb...), and ECO
2's equal to run 20's (final.odb ee477772..., final.v 2a564ded...), which
built them first in a working tree from commit d333200's files.

8.3  Sign-off
-------------

The verdicts of the sign-off command in run 23 are listed in this table.

======================  =====================  ===========================================
configuration           run                    verdict
======================  =====================  ===========================================
``bbc_top_eco2``        whole run, 1.0 GHz     ``SIGNOFF PASS bbc_top_eco2: 31 passed;
                                               not applicable: antenna, rebuilt, faults``
``bbc_top_eco2_1024``   release run, grade     ``SIGNOFF PASS bbc_top_eco2_1024: 31
                        1024                   passed; not applicable: antenna, rebuilt,
                                               faults``
======================  =====================  ===========================================

Every group passed at both configurations: timing (setup, hold, slew and
capacitance in both modes at SS, TT and FF), crossings, equivalence,
structure, frozen, bench, gate-level runs, mutants, coverage, power,
drop, DRC on the sampled windows, LVS, routing and the record of run 20's
figures. The ECO's goals at 1.0 GHz passed: 11 cells added (at most 40),
2 removed (at most 20), 3 moved (at most 3) and 60 nets routed again (at
most 300). The three moved cells are replaced flops, since DFFASRHQNx1 is
one site (54 nm) wider than SDFHx1 and a replaced flop with an abutting
neighbour is moved by legalization; the [frozen] check holds every other
cell of release 1.1 in place. In the same run ECO 1's sign-off and the
release run of release 1.1's top at grade 1024 passed again (``SIGNOFF
PASS bbc_top_eco1: 31 passed``, ``SIGNOFF PASS bbc_top_1024: 31
passed``), and run 22 had passed those of the partition at both grades
and of release 1.0's top.

8.4  ECO figures
----------------

The figures of ECO 2 in run 23 are listed in this table. They are run
20's, on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - edits
     - 16 cells added (5 flops, 5 tie cells, a NAND3, an inverter and 4
       buffers that close chain 21), 2 hold buffers removed, 42 nets routed
       again, 3 replaced flops moved by legalization
   * - round 1, on its own extraction
     - setup +35.7 ps at SS, hold +9.0 ps at FF, no slew, capacitance or
       fanout violator; no second round
   * - goals, as the sign-off command counts them
     - 11 cells added, 2 removed, 5 resized, 3 moved, 60 nets routed again
   * - sign-off, 1.0 GHz (whole run)
     - setup +35.7 ps (SS), hold +6.5 ps (FF), worst of both modes;
       18,147 timed endpoints, 44 excepted; 152.9 mW at TT on the
       workload (estimate: 2 mW a SRAM assumed); 31,549 synthesized
       cells; cell area 4,357.7 um^2; wire length 219,777 um
   * - sign-off, grade 1024 (release run)
     - setup +12.3 ps (SS), hold +6.5 ps (FF); 156.2 mW (estimate); the
       bench's throughput 256 MS/s

8.5  Own checks
---------------

The project's own checks on ECO 2's database, in ``make signoff`` (run 23:
``make eco2-checks`` and ``make eco2-grade-checks``, both exit 0):

* flat timing with the four partitions linked in: setup +78.0 ps (SS,
  func), hold +10.0 ps (FF, func and shift), no path failed; at the
  grade's constraints setup +31.2 ps and hold +10.0 ps, no path failed;
* level targets at 1.0 GHz and at the grade: pass;
* gate-level scan shift: 24 of 24 chains, 1,458 shifts of a 192-bit
  pattern, with chains 20 and 22 inverted (1,253 flops), 21 true (1,258)
  and 23 true (276); the four-state run: no unknown at any output after
  reset;
* pin order against the committed table: pass;
* the reset lead (specification, section 5.1; scripts/reset_lead.tcl):
  L = 415.3 ps for ``core_rst_n`` and 388.1 ps for ``cfg_rst_n`` at SS,
  268.0 and 217.4 ps at FF, the same under the grade's constraints
  (``make eco2-reset-lead``). On release 1.1's database the same check
  finds no timed path from either pin through the synchronizer and fails,
  as it must (``make eco2-reset-lead-fault``).

The new cells of ECO 2 are shown in the figure below, drawn by ``make
eco2-picture`` from run 20's final database, which run 23's equals byte
for byte.

.. figure:: ../runs/top_eco2.png
   :alt: bbc_top_eco2, the new cells of ECO 2 highlighted

   ``bbc_top_eco2`` (release 1.3): the new cells of ECO 2 highlighted.

8.6  Known weaknesses of release 1.3
------------------------------------

The weaknesses of release 1.3 are these:

* The five flops with an asynchronous clear are not scan flops. Their
  faults, and those of the logic that only they observe, are not reached
  by scan, and ``core_rst_n`` still clears ``core_reset_n`` in test mode,
  so it is held high in capture unless a capture of the core domain's
  reset values is wanted. The gate-level shift runs hold it high; shift
  with it low has not been run.
* A fall of ``core_rst_n`` or ``cfg_rst_n`` later than the lead L before
  an edge is taken by some registers at that edge and by all at the next.
  The benches run the RTL without delays, so they do not reach that
  window; a write whose valid signals fall in it has no effect only by the
  commit rule (``write_fire``), which the bench shows in zero-delay
  simulation alone.
* The power-up checks pass on release 1.1's RTL in the sign-off command's
  bench runs, so they have not been seen to fail (run 20).
* The withdrawn-write cases without a reset withdraw the valid signals at
  one point only, 0.7 core periods into the ready cycle, and keep address,
  data and strobes through the edge.
* A simulated asynchronous clear acts on its pin's falling edge, so the
  benches start ``core_rst_n`` and ``cfg_rst_n`` high and let them fall at
  0.1 ns, before any clock edge.
* The edits are written by hand; only the sign-off's equivalence check
  proves them against the synthesized patched RTL. The two buffers before
  each closed scan input are fixed in the script, sized from one
  extraction of the first try (hold -11.3 ps at FF).
* ECO 2's round script repeats the procedures of ECO 1's for legalizing,
  repair and routing, since ECO 1's scripts stay as release 1.1 ran them.
* The minimum length of ``cfg_rst_n`` stays at 4 cfg_clk cycles, although
  the assertion at once needs 2 (specification, section 5.2).
