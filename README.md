# Plankton-BBC

Plankton-BBC is the four-channel sideband-separating baseband converter of a
dual-polarization VLBI digital back-end, built in ASAP7 at 1.0 GHz. Each
channel takes I and Q from two 8-bit ADCs at 1 GS/s, corrects Q against I,
separates the upper and lower sidebands with a Hilbert filter, mixes both to
baseband on its NCO and decimates by 4. The eight 250 MS/s complex 8-bit
streams leave on one 128-bit bus. The top adapts each channel's image
rejection, keeps histograms and total power over 1PPS-aligned integrations in
eight 64x64 SRAMs, and holds the AXI4-Lite registers. The design has two
levels: the partition `bbc_channel`, hardened once and placed four times, and
the top `bbc_top`.

![bbc_top of run 12: the four partitions in a row, each channel's output slice straight down over its own partition on M7, the SRAM pairs and the top's logic in the north region, the port strip under the partitions](runs/top_routed.png)

## Targets and results

Every figure in this table comes from run 12 (runs/12_release.rst): a clean
clone of commit e4270bd with an empty build folder and an empty HOME,
built and checked by `make signoff`, and the sign-off command's release
runs on its databases. A row that names another run says so. Run 14, the clean
`make signoff` of release 1.1, rebuilt these databases byte for byte and
gave the same sign-off figures; release 1.1's own are in its section
below.

| target (the specification's) | limit | partition | top | state |
|---|---|---|---|---|
| bench passes (`signoff --only lock,design,bench`) | all runs | 12 + 3 runs | 12 runs | met |
| throughput, `bench_sideband_msps` | >= 250 | 250 | 250 | met |
| mutants caught, all / control | 85% / 70% | 93.3% / 85% by its own bench alone (release run); 96.7% / 95% with its extra bench (run 03) | 96.7% / 85% by the design's own bench alone (release run); 100% / 90% with the counter run (runs/03) | met |
| coverage, lines / branches | 90% / 90% | 100% / 100% | 99.0% / 94.9% | met |
| latency, FIFO read to output register | <= 28 cycles | 24 | - | met (RTL) |
| cells (planned 26,000 / 16,000) | ceiling 52,000 / 32,000 | 25,959 logic cells | 28,982 logic cells | partition met; top over its plan, see runs/01 |
| setup, all corners and modes, extracted | >= 0 | +28.9 ps (SS) | +35.4 ps (SS, func, `scan_out[4]`); flat +68.9 ps | met |
| hold, all corners and modes, extracted | >= 0 | +11.1 ps (FF) | +10.6 ps func, +6.8 ps shift (FF); flat +11.1 ps func and shift (FF) | met |
| slew, all corners | <= 320 ps | pass | pass; nets to the port strip 115.4 ps worst at SS (352.0 ps in run 10b) | met |
| core_clk insertion | 350 / 600 ps | 159.8 ps (SS) | 426.7 ps at SS | met |
| core_clk skew, level / across the hierarchy | 80 / 100 ps | 14.4 ps (SS) | 30.3 ps (SS) at the top; 31.6 ps (SS) flat over all registers | met |
| scheduled offsets | <= 120 ps | none | SRAM clocks 77 to 96 ps early at SS, 22 to 42 ps at FF (estimates) | met |
| SLVT share of cells | <= 28% | 19.5% | 20.1% | met |
| hold-buffer area | <= 8% | 3.78% | 3.18% (1,881 buffers) | met |
| static IR drop | 1% / 2% | 0.41% at 20.3 mW | 1.16% (VDD), 1.09% (VSS) at 152.9 mW (estimate) | met |
| routing, layers, DRC, LVS | clean, M6 / M7 | pass | routing, DRC (on 99 of 493 sampled windows) and LVS pass | met |
| die area (outline goal) | 7,420.5 / 47,245.3 um^2 | 7,420.5 | 47,245.3 | met |
| starting utilization | 58% | 57.88% | 45.6% of the rows free of SRAMs (north region sized for 45%) | partition met; the top's region is sized for routing |

Figures on the top's paths into and out of the SRAMs, and the scheduled
offsets, are estimates: the SRAM has a typical-only timing view, which the
sign-off derates. The top's IR drop and power rest on an assumed 2 mW per
SRAM beside its view's own figure, so they are estimates too. The worst
setup and hold paths are excerpted in runs/bbc_top_paths.txt (run 12) and
runs/bbc_channel_paths.txt (run 05, the same database).

## Release 1.0

Release 1.0 is commit b53c2e1. Its figures are run 12's
(runs/12_release.rst), made from a clean clone of commit e4270bd, whose
build inputs the release commit keeps unchanged: it adds only records,
documents, the sign-off figures that run 12 recorded (runs/signoff.csv) and
the pending list without the closed slew row.

| level | `make signoff` (commit e4270bd) | `signoff run --release` (commit 2e8af69) | `signoff run` (commit b53c2e1) |
|---|---|---|---|
| bbc_channel | `SIGNOFF PASS bbc_channel: 28 passed` | `SIGNOFF PASS bbc_channel: 28 passed` | `SIGNOFF PASS bbc_channel: 28 passed` |
| bbc_top | `SIGNOFF FAIL bbc_top (not signed off): 28 passed; failed: electrical, record`, on the pending slew row of run 10b and on run 10b's recorded setup slack and wire length, which commit 2e8af69 renews | `SIGNOFF PASS bbc_top: 30 passed` | `SIGNOFF PASS bbc_top: 30 passed` |

Own checks on the same databases, all from `make signoff`: flat timing in
both modes at SS, TT and FF (pass: func setup +68.9 ps at SS, hold +11.1 ps
at FF in both modes, core_clk skew 31.6 ps over all registers at SS); level
targets (9 of 9 at the partition, 24 of 24 at the top); scan shift through
every chain (5 of 5 and 24 of 24); four-state after power-up reset (pass at
both levels); the pin order of both final databases against the committed
tables (pass); and each check's fault case (each refused its bad input).
The nets from the north region to the port strip run straight down over their partitions on M7 (129 of 130), with 115.4 ps of slew at worst at SS against 352.0 ps in run 10b, setup slack of 287.5 ps or more at SS and hold slack of 63.8 ps or more at FF (`make strip-nets`).

Open at the release, each with its figure: no sign-off item. signoff/pending keeps one row of the project's own, the SRAM clock offset at FF (22 to 42 ps against 77 to 96 ps at SS); the known weaknesses are listed below.

Release 1.0's figures come from three commits with equal build inputs, as
the table shows. A later release takes every figure from one clean `make
signoff` of the release commit itself, with no commit switched during the
run.

The hand-off views are listed in the section below. Tools needed: the
installed `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenSTA, Yosys, Verilator, Icarus, KLayout, python3 with
numpy.

## Release 1.1 (ECO 1)

Release 1.1 widens INTEGRATION from 8 to 16 bits (interface specification,
section 4.3), so that one integration can span up to 65,535 PPS intervals.
It is made as an ECO on release 1.0's final top database, as the
specification asks for a late change: release 1.0's RTL, bench and stage
scripts stay as they are, and make still rebuilds its databases from them.
The RTL and bench changes are patches (eco/eco1/rtl.patch, eco/eco1/tb.patch)
that make applies to a copy under build/bbc_top_eco1/src. The ECO's flow
(flow/eco1.mk, flow/bbc_top_eco1/) synthesizes the patched copy with release
1.0's settings, compares the two netlists register by register, copies the
changed registers' new logic into release 1.0's final database, places only
the new cells, hangs the new flops on the nearest clock leaf and scan chain
of their domain, routes the changed nets and repairs the new cones in
rounds timed on their own extraction. Its sign-off configuration is
signoff/bbc_top_eco1.toml, with the top's locked limits, a [frozen] table
and its own goals. The ECO's tries are recorded in runs/13_eco1.rst.

Release 1.1 is commit 7bd21ab. Every figure in this section comes from run
14 (runs/14_release_1_1.rst): one clean `make signoff` of that commit, in
a fresh clone with an empty build folder and an empty HOME, at 8 threads,
with no commit switched during the run (5 h 58 min, 25 steps), and the sign-off
command's release run on its databases. The commits after 7bd21ab add only
run 14's records and documents; no build input changes.

| level | `make signoff` of 7bd21ab (run 14) | `signoff run --release` (run 14's databases) |
|---|---|---|
| bbc_channel | `SIGNOFF PASS bbc_channel: 28 passed` | (release 1.0's, run 12: `28 passed`) |
| bbc_top (release 1.0) | `SIGNOFF PASS bbc_top: 30 passed` | (release 1.0's, run 12: `30 passed`) |
| bbc_top_eco1 (release 1.1) | `SIGNOFF PASS bbc_top_eco1: 31 passed` | `SIGNOFF PASS bbc_top_eco1: 31 passed` |

`make signoff` ended `signoff: 25 passed, 0 failed`. Release 1.0's databases
came out byte for byte equal to run 12's (the partition's final.odb and
final.v, the top's cts.odb, route.odb and final.odb), and ECO 1's rounds
equal to the eleventh try of run 13 (round 1's eco.odb md5 28870644...,
round 2's 5475d14a..., final.odb dd2fbadb...).

ECO 1's figures (run 14): 656 cells added, 292 removed, 0 moved, 1,539
nets rerouted; two rounds, each timed on its own extraction (round 1: setup
+35.5 ps at SS, hold +8.9 ps at FF, 8 slew violators; round 2: setup +35.5
ps, hold +9.3 ps, none); sign-off setup +35.5 ps at SS (release 1.0's
`scan_out[4]` path; the registers +78.1 ps), hold +10.0 ps in func mode and
+5.6 ps in shift mode at FF; worst slew 308.4 ps; IR drop 1.16% / 1.09% at
152.9 mW; cell area 4,356.9 um2. The new paths: the changed registers
+84.8 ps setup at SS and +27.8 ps hold at FF, the added flops +231.6 ps and
+32.5 ps (`make eco1-paths`, on the flow's own extraction). The own checks
pass on both top databases: flat timing in both modes at SS, TT and FF,
level targets 24 of 24, scan shift through all 24 chains (ECO 1: the top's
core_clk chain 21 from 1,253 to 1,261 flops, its cfg_clk chain 23 from 270
to 278), four-state, pin order unchanged. runs/top_eco1.png shows the new
cells (drawn from run 13's eleventh try, whose final database run 14's
equals byte for byte).

![bbc_top_eco1 (release 1.1): the north region between the SRAMs, with the ECO's new cells highlighted](runs/top_eco1.png)

| release | commit | run | state |
|---|---|---|---|
| 1.0 | b53c2e1 (its build inputs are those of e4270bd) | run 12 | signed off at both levels; rebuilt byte for byte in run 14 |
| 1.1 | 7bd21ab | run 14 (one clean `make signoff` of 7bd21ab) | signed off at bbc_channel, bbc_top and bbc_top_eco1 |

## Closed and open

Closed: the specification (doc/spec.rst), the interface specification
(doc/interface.rst, its clock latency table filled from run 12), the review
table (doc/design_review.rst) and the integration notes
(doc/integration.rst); the bit-accurate model (model/); the whole RTL,
frozen; the top-level testbench, the partition's own bench and the top's
directed counter run, which catches the mutants of the histogram count's
bit 38 and its saturation; constraints for both modes at both levels; both
levels from synthesis to GDS, rebuilt from a clean clone and signed off
(run 12); the output bus straight down over each partition on M7, as the
plan draws it (the global router had taken M7 over the partitions as
blocked while M7 was the top of its range; runs/11_strip_bus.rst); the
top's ECO in rounds, each timed on its own extraction, with the nets to the
port strip kept whole; the top's IR drop (run 10) and flat shift hold
(R12); the project's own checks, each with its fault case; the pin order
tables with their check; the measured table of scheduled offsets; the
hand-off views with their manifests; CI in about 14 minutes.

Closed for ECO 1 (release 1.1): the RTL and bench patches in eco/, applied
by make to a copy; the specification of both widths, of a write of
INTEGRATION during an integration, of the longest integration in which no
histogram count can saturate (2,199 intervals) and of the power sums' range
at 65,535 intervals (2^58.9); the reference model's width parameter; the
ECO's configuration with the locked limits, its [frozen] table and goals;
its flow from synthesis to the edit list, placement, clock and scan of the
new flops, its route in two rounds from release 1.0's database, fill, GDS,
netlist and parasitics; the bench, mutants and coverage of the patched RTL
through the ECO's configuration (bench 21 of 21; mutants 96.7% / 85%;
coverage 99.0% / 95.3%); and release 1.1 itself: one clean `make signoff`
of commit 7bd21ab (run 14) gave SIGNOFF PASS at bbc_channel, bbc_top and
bbc_top_eco1, every own check passed on both top databases, release 1.0's
databases rebuilt byte for byte, and `signoff run --release` on the ECO's
configuration passed (runs/14_release_1_1.rst). CI runs the ECO's lock,
design and bench.

Open, each with its figure: no sign-off item at either release.
signoff/pending keeps one row of the project's own, the SRAM clock offset
at FF (22 to 42 ps against 77 to 96 ps at SS, run 12; the same database in
run 14).

Known weaknesses, each listed where it is measured:

- mutant survivors (runs/03_function.rst): 96, the power sum's high word
  cleared every cycle, which the counter run catches on the RTL but not in
  the mutant check's flattened netlist (it has no power instance to
  deposit into, and a run from zero needs 2^17 full-scale beats); 102, a
  host read enable that the hist pipeline's own read of that bank hides;
  and the partition's CIC integrator clears 16 and 104, which the combs
  cancel (the proof did not finish);
- the thinnest margins of run 12: hold +6.8 ps at FF in shift mode on the
  AXI write data inputs, which the ECO repairs with an 8 ps margin on the
  flow's own parasitics; setup +35.4 ps at SS on the partition's
  `scan_out[4]` to its port; in release 1.1 (run 14), hold +5.6 ps at
  FF in shift mode on `s_axi_awvalid` to `s_axi_awready`, which round 2's
  hold repair read at +5.5 ps on its estimates and left (RSZ-0064);
- the SRAM clocks run 22 to 42 ps early at FF against 77 to 96 ps at SS
  (signoff/pending, a row of the project's own); hold buffers cover the
  rest of the SRAM inputs' hold;
- the figures that rest on the SRAM's typical-only view (the top's paths
  into and out of the SRAMs, the offsets) and on 2 mW per SRAM (the top's
  IR drop and power) are estimates;
- the four-state simulation covers the power-up reset only; scan_clk's pad
  granularity is about 13 ps at FF;
- the sign-off's DRC runs on 99 of the top's 493 windows, as it samples a
  die of that size;
- release 1.0's route stage (flow/bbc_top/route.tcl) renames the tool's
  `global_route` and `detailed_route` and hangs the ECO's steps on the
  global route, so its stage scripts do not show what runs and in which
  order; it stays as it is, because release 1.0's databases must rebuild
  from it, and ECO 1's scripts call the tool's commands directly;
- ECO 1's edit list rests on a screen on 2,048 random leaf values, both for
  the 379 registers whose cones differ in structure but count as unchanged
  and for the nets that the new cones reuse; only the sign-off's
  equivalence check proves it, and it once refused a list that matched on
  values alone;
- the mutant draws on the patched RTL put no mutant on a line that ECO 1
  changed; the bench's integration checks fail on release 1.0's 8-bit RTL,
  and that is the evidence for them; the bench does not place an
  INTEGRATION write in the cycles next to a PPS edge, whose exact rule the
  interface specification states; the integration sequence reaches 65,535
  intervals with a PPS every two core cycles, half of them off frame phase
  0 (test scaffolding);
- release 1.0's bench drops an ADC clock edge now and then (a half period
  compared exactly in floating point); the ECO's bench patch corrects it,
  and the released bench stays as it is;
- a mutant draw with another seed left `write_ready` inverted in the load
  of axi_regs' `write_value` alive, which no AXI transfer that keeps the
  protocol shows; the bench's integration checks use its own register
  model, not the reference model's width parameter (runs/13_eco1.rst);
- ECO 1's edit list copies the new cones' gates but not their synthesis
  buffers, so their decode nets are left to the repair; the repair holds
  every net with a pin on a release cell and may not resize a release
  cell, so a release net that gets four or more new loads gives them a
  buffer of the ECO's (56 in release 1.1, run 14), and one whose new loads
  stand more than 30 um from its driver gets a buffer by the driver in
  round 2 (38), each a stage of delay on release paths; nets with fewer
  new loads carry them on the release driver (runs/13_eco1.rst);
- ECO 1's round 1 places the new cells by mean places weighted with slack
  read on placement estimates, and its setup repair aims at 150 ps on
  those estimates; both figures (300 ps for the weights, 150 ps for the
  margin) come from the seventh try's worst path, one path of one try; the
  later rounds' buffers for far loads (30 um) have had two trials (the
  ninth and eleventh tries, the eleventh repeated in run 14), and the
  chain rule for port loads one that reached sign-off (the eleventh, the
  script of release 1.1);
- ECO 1's round 1 starts with two nets without wires that met DRT-1231 in
  earlier tries (flow/bbc_top_eco1/access_nets.txt), a list found by running,
  not by a rule; the router's own rule check reports 158 markers on release
  1.0's final database over the ECO's area that release 1.0's detailed
  route did not report and the sign-off's DRC passed;
- a split byte write of INTEGRATION passes through an intermediate value,
  and nothing records that a histogram count clipped or how many intervals
  a finished integration had (interface specification, section 5).

## Hand-off views

`make handoff`, run by `make signoff` after both sign-off runs, writes for
each level into build/LEVEL/handoff/: the GDS, the netlist, the LEF (the
partition's abstract, and the top's), Liberty at SS, TT and FF (one corner
a session), the SDC of both modes, self-contained, the flow's own SPEF and
the sign-off's SPEF for each corner (LEVEL_SS.spef, LEVEL_TT.spef,
LEVEL_FF.spef; the kit has one set of extraction rules, so the three hold
the same parasitics), the pin order table (scripts/pin_order.tcl) and, for
the top, the measured table of scheduled offsets
(scripts/offsets_table.sh), with MANIFEST.txt listing each file's size and
SHA-256. Release 1.1's top (ECO 1) gets the same set in
build/bbc_top_eco1/handoff/, beside release 1.0's build/bbc_top/handoff/;
its LEF and pin order equal release 1.0's (run 14: the LEF's SHA-256 is
the same, and the pin order tables differ only in their header). The integration notes for the chip are doc/integration.rst; the
pin order tables are doc/pin_order_bbc_top.rst and
doc/pin_order_bbc_channel.rst, and `make signoff` holds each final
database to them (`make pin-order-check`, with its fault case
`make pin-order-fault`).

## RTL freeze

The RTL is frozen at commit 9a1feae, its last change. From here an RTL
change needs a reason from a report, a review or a failing test. No run
since has called for one. Each level's outline, as the 58% starting
utilization of the partition and the top's north region gave them, is
listed in this table; the locked limits hold both as goals on
`die_area_um2`.

The top's outline is not the one first stated at the freeze (281.232 x
162.054 um, die_area_um2 45,574.8). With the north region sized for 55% of
its free rows, the column between channel 1's and channel 2's SRAMs
overflowed at global route (run 08), so the north region was sized for 45%
and grew from 31.05 to 36.99 um (run 09). The partition's outline and the
RTL are unchanged.

| level | die, width x height | core, width x height | die_area_um2 |
|---|---|---|---|
| bbc_channel | 60.912 x 121.824 um | 58.752 x 119.610 um | 7,420.5 |
| bbc_top | 281.232 x 167.994 um | 279.072 x 165.780 um | 47,245.3 |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys, Verilator,
Icarus, KLayout, and python3 with numpy. `build/` holds every output and
may be a link to a cache folder. A stage is redone when the content of an
input changes: each stage depends on checksums under build/sums/.

The test command, which CI runs through `.ci/run`:

    make ci

It runs bench, coverage and mutants at both levels beside the partition's
flow through global placement with its early views and the top's
synthesis, then the size check and `signoff run --early` at both levels
and the floorplan and scan target check with its bad-input case, and ECO
1's lock, design and bench on the patched RTL. A clean-clone trial of
commit 7bd21ab, release 1.1, with an empty HOME passed 11 of 11 steps in
909 s (about 15 minutes), on seven cores at the lowest priority beside run
14's top route; one of commit b53c2e1, release 1.0's build and checks,
passed 10 of 10 in 830 s.

Other targets:

    make signoff          # both levels of release 1.0 to GDS, then ECO 1 on
                          # its top; the sign-off command at each, flat
                          # timing, level targets, gate-level runs, the pin
                          # order check, each own check's fault case, the
                          # strip-net report and the hand-off folders
    make handoff          # the hand-off folders of 1.0 and 1.1 (after the
                          # sign-off runs)
    make flat-timing      # the top with the four partitions linked in
    make targets LEVEL=bbc_top
    make scan-shift LEVEL=bbc_top
    make four-state LEVEL=bbc_top
    make strip-nets       # route, slew and slack of the nets to the port strip
    make pin-order RUN=.. # regenerate the pin order tables from the databases
    make offsets-table RUN=..
    make -C flow LEVEL=bbc_channel finish   # one level's stages up to GDS
    make bench            # lock, design and bench at both levels
    make cases            # regenerate the coefficient package and vectors
    make eco1-source      # ECO 1's patched RTL and bench under build/bbc_top_eco1/src
    make eco1             # ECO 1 on release 1.0's final top, to GDS
    make eco1-except      # the ECO's removed cells and new flops into [frozen]
    make eco1-paths       # slack of the ECO's new paths
    make eco1-checks      # flat timing, targets, scan shift, four-state and
                          # pin order on the ECO's database
    make eco1-picture     # runs/top_eco1.png, the ECO's new cells highlighted

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, review table, integration notes, pin order and offsets tables |
| model/ | bit-accurate reference model, filter design, figure scripts |
| rtl/ | common wrappers, channel partition, top |
| tb/ | testbenches, gate-level benches, the counter run's scaffolding and the SRAM model |
| tests/cases/ | vectors written by tests/gen_cases.py, and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | CI, sign-off driver, own checks, hand-off tables, layout pictures |
| runs/ | run records, sign-off figures and pictures |
