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

![bbc_channel after routing](runs/channel_routed.png)

![bbc_top after its clock tree: partitions, SRAM pairs over them, the north region and the port strip](runs/top_cts.png)

## Status

The partition `bbc_channel` is **signed off**: the whole sign-off run in
both modes gave `SIGNOFF PASS bbc_channel: 26 passed` (run 05,
runs/05_channel_signoff.rst), and the project's own checks pass on it
(run 07). The top `bbc_top` is **not signed off**: it has its clock tree (run 06) but no routed database, GDS or whole sign-off run. Its first global route left 9,166 overflowed edges: 35 nets from logic that placement put in the port strip cross the partitions on blocked layers, and the north region's centre column between the SRAMs is crowded (run 08). Detailed routing has not run.

Figures come from these runs, each named in runs/index.rst:

- partition layout and sign-off: run 05, the database that the scripts of
  commit 337969d build; a clean clone of that commit rebuilt it byte for
  byte;
- partition own checks: run 07, scripts of commit c2f19c7;
- top clock tree: run 06 (flow/bbc_top/cts.tcl of commit c2f19c7); top route: run 08 (commit 8dc5b06), stopped in global routing;
- function (bench, mutants, coverage): run 03, repeated by every CI run; the
  last CI trial, on a clean clone of commit 6466764 with an empty HOME,
  passed 10 of 10 steps in about 28 minutes.

A second route of the partition, after flow/scripts/route.tcl gained the
level's global-route options, gave the same routed database byte for byte,
and the stages after it were not redone.

| target (the specification's) | limit | partition | top | state |
|---|---|---|---|---|
| bench passes (`signoff --only lock,design,bench`) | all runs | 12 + 3 runs | 12 runs | met |
| throughput, `bench_sideband_msps` | >= 250 | 250 | 250 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 96.7% / 85% | met |
| coverage, lines / branches | 90% / 90% | 100% / 100% | 99.0% / 94.9% | met |
| latency, FIFO read to output register | <= 28 cycles | 24 | - | met (RTL) |
| cells (planned 26,000 / 16,000) | ceiling 52,000 / 32,000 | 25,959 logic cells | 28,982 logic cells | partition met; top over its plan, see runs/01 |
| setup, all corners and modes, extracted | >= 0 | +28.9 ps (SS) | +35.3 ps at the tree, +19.9 ps at global route (flow estimates) | partition met; top not routed |
| hold, all corners and modes, extracted | >= 0 | +11.1 ps (FF) | +7.4 ps at the tree (flow estimate) | partition met; top not routed |
| core_clk insertion | 350 / 600 ps | 159.8 ps (SS) | 417 ps mean at SS at the tree, max 422 ps | met at the tree (plan 450) |
| core_clk skew, level / across the hierarchy | 80 / 100 ps | 14.4 ps (SS) | top registers 382 to 422 ps at SS; partitions' registers 16 ps (SS) and 5 ps (FF) before the top's leaves (run 06); flat run not made | partition met; hierarchy open |
| scheduled offsets | <= 120 ps | none | SRAM clocks 68 to 70 ps early at SS, 13 to 15 ps at FF (run 06) | met at the tree |
| SLVT share of cells | <= 28% | 19.5% | 20.9% at the tree | met so far |
| hold-buffer area | <= 8% | 3.78% | 1.0% at the tree | met so far |
| static IR drop | 1% / 2% | 0.41% at 20.3 mW | not run | partition met; top open |
| routing, layers, DRC, LVS | clean, M6 / M7 | pass | not routed | partition met; top open |
| starting utilization | 58% | 57.88% | 55.8% of the rows free of SRAMs (north region sized for 55%) | met |

The worst setup and hold paths of the signed-off partition are excerpted in
runs/bbc_channel_paths.txt. The open items, each with its figure and cause,
are listed in signoff/pending. Its rows are all the project's own (keys
without a colon): no whole sign-off run of the top has been made, so no
row of the command's own checks stands there yet.

## RTL freeze

The RTL is frozen at commit 9a1feae, its last change. From here an RTL
change needs a reason from a report, a review or a failing test. No run of
this pass called for one. Each level's outline, as the 58% starting
utilization of the partition and the top's north region gave them, is
listed in this table.

| level | die, width x height | core, width x height | die_area_um2 |
|---|---|---|---|
| bbc_channel | 60.912 x 121.824 um | 58.752 x 119.610 um | 7,420.5 |
| bbc_top | 281.232 x 162.054 um | 279.072 x 159.840 um | 45,574.8 |

## Closed and open

Closed: the specification (doc/spec.rst), the interface specification
(doc/interface.rst) and the review table (doc/design_review.rst); the
bit-accurate model (model/); the whole RTL, frozen; the top-level
testbench and the partition's own bench; constraints for both modes at both
levels; the partition from synthesis to GDS, signed off; its views for the
top, from the routed partition, one corner a session; the top's clock tree
with its symmetric trunk, padded branches, SRAM offsets and balanced cfg
tree; the project's own checks (flat timing, level targets, scan shift and
four-state simulations), each with a fault case and each run on the
partition; `make signoff` and `make handoff` (the partition's hand-off set
is built; neither target has run end to end, since the top does not route
yet); coverage in CI.

Open: the top's floorplan fix for routing, its detailed route, ECO and GDS; its whole sign-off run in both modes with its pending rows; flat timing, the level targets and the gate-level runs on the routed top (signoff/pending lists each). Known weaknesses: the mutant survivors listed in
runs/03_function.rst; placement puts part of the top's IQ-loop logic in the
port strip, and the north region's centre column is crowded (run 08); the top's SRAM offset falls to about 14 ps at FF;
timing repair at the top's tree reported a scan input at -17.4 ps that the
saved database times at +8.7 ns (run 06); the four-state simulation covers the power-up reset only.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys,
Verilator, Icarus, KLayout, and python3 with numpy. `build/` holds every
output and may be a link to a cache folder. A stage is redone when the
content of an input changes: each stage depends on checksums under
build/sums/.

The test command, which CI runs through `.ci/run`:

    make ci

It runs bench, coverage and mutants at both levels, the partition's flow
through global placement with its early views, the top's synthesis, the size
check and `signoff run --early` at both levels, and the floorplan and scan
target check with its bad-input case.

Other targets:

    make signoff          # both levels to GDS, the sign-off command at each,
                          # flat timing, level targets, gate-level runs and
                          # each own check's fault case
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and the SDC of
                          # both modes under build/LEVEL/handoff/
    make flat-timing      # the top with the four partitions linked in
    make targets LEVEL=bbc_top
    make scan-shift LEVEL=bbc_top
    make four-state LEVEL=bbc_top
    make -C flow LEVEL=bbc_channel finish   # one level's stages up to GDS
    make bench            # lock, design and bench at both levels
    make cases            # regenerate the coefficient package and vectors

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, review table |
| model/ | bit-accurate reference model, filter design, figure scripts |
| rtl/ | common wrappers, channel partition, top |
| tb/ | testbenches, gate-level benches and the SRAM model |
| tests/cases/ | vectors written by tests/gen_cases.py, and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | CI, sign-off driver, own checks, layout pictures |
| runs/ | run records, sign-off figures and pictures |
