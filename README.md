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

![bbc_top after detailed routing (run 09): the four partitions in a row, the SRAM pairs and the top's logic in the north region, the port strip under the partitions and the output bus down the channels](runs/top_routed.png)

## Status

The partition `bbc_channel` is **signed off**: the whole sign-off run in
both modes gave `SIGNOFF PASS bbc_channel: 26 passed` (run 05,
runs/05_channel_signoff.rst), and the project's own checks pass on it
(run 07).

The top `bbc_top` is **not signed off**. It now goes from placement to
GDS with `make -C flow LEVEL=bbc_top finish` (run 09,
runs/09_top_layout.rst): with the port strip kept for port cells and a
taller north region, global route ends with no overflow, and the ECO
clears the route stage's two router markers. Its whole sign-off run in
both modes, recorded in runs/signoff.csv, ended `SIGNOFF FAIL bbc_top
(not signed off): 26 passed; failed: ir, electrical, levels`. The levels
miss came from the partition's own run, made again at the same time, which
had not written its report when the top's run began; `--only levels`
afterwards passed. Electrical misses
the 320 ps slew limit on 34 pins of the output bus (worst 525 ps at SS),
where the ECO's long-wire buffers were sized on wire-load estimates, and
the static IR drop is 2.24% against 2% at channel 0's west SRAM; both are
listed in signoff/pending. Slack passes in both modes (func setup +26.1 ps
at SS, hold +9.8 ps at FF; shift hold +2.6 ps at FF), as do structure,
crossings, routing, DRC on sampled windows and LVS. A first whole run, on
the route stage's database before the ECO converged, is in run 09 too.
The project's flat timing passes in func and misses shift hold by 145.8
ps at SS on the partitions' FIFO paths (R12).

Figures come from these runs, each named in runs/index.rst:

- partition layout and sign-off: run 05, the database that the scripts of
  commit 337969d build; a clean clone of that commit rebuilt it byte for
  byte;
- partition own checks: run 07, scripts of commit c2f19c7;
- top layout, sign-off and own checks: run 09, the database that the
  scripts of commit d26e79f build;
- function (bench, mutants, coverage): run 03, repeated by every CI run; the
  last CI trial, on a clean clone of commit 30f243e with an empty HOME,
  passed 10 of 10 steps in about 26 minutes.

| target (the specification's) | limit | partition | top | state |
|---|---|---|---|---|
| bench passes (`signoff --only lock,design,bench`) | all runs | 12 + 3 runs | 12 runs | met |
| throughput, `bench_sideband_msps` | >= 250 | 250 | 250 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% | 96.7% / 85% | met |
| coverage, lines / branches | 90% / 90% | 100% / 100% | 99.0% / 94.9% | met |
| latency, FIFO read to output register | <= 28 cycles | 24 | - | met (RTL) |
| cells (planned 26,000 / 16,000) | ceiling 52,000 / 32,000 | 25,959 logic cells | 28,982 logic cells | partition met; top over its plan, see runs/01 |
| setup, all corners and modes, extracted | >= 0 | +28.9 ps (SS) | +26.1 ps (SS, func) | met |
| hold, all corners and modes, extracted | >= 0 | +11.1 ps (FF) | +9.8 ps func, +2.6 ps shift (FF); flat shift -145.8 ps (SS) | partition met; top open (flat shift hold) |
| core_clk insertion | 350 / 600 ps | 159.8 ps (SS) | 483.9 ps max at SS | met |
| core_clk skew, level / across the hierarchy | 80 / 100 ps | 14.4 ps (SS) | 46.6 ps (SS) at the top; 50.6 ps (SS) flat over all registers | met |
| scheduled offsets | <= 120 ps | none | SRAM clocks 65 to 92 ps early at SS, 12 to 36 ps at FF | met |
| SLVT share of cells | <= 28% | 19.5% | 19.9% | met |
| hold-buffer area | <= 8% | 3.78% | 3.74% (2,214 buffers) | met |
| static IR drop | 1% / 2% | 0.41% at 20.3 mW | 2.24% (VDD), 2.27% (VSS) | partition met; top missed |
| routing, layers, DRC, LVS | clean, M6 / M7 | pass | routing, DRC (sampled windows) and LVS pass | met |
| starting utilization | 58% | 57.88% | 45.6% of the rows free of SRAMs (north region sized for 45%) | partition met; the top's region is sized for routing |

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

The top's outline is not the one first stated at the freeze (281.232 x
162.054 um, die_area_um2 45,574.8). With the north region sized for 55% of
its free rows, the column between channel 1's and channel 2's SRAMs
overflowed at global route (run 08), so the north region was sized for 45%
and grew from 31.05 to 36.99 um (run 09). The partition's outline and the
RTL are unchanged. The outline below is the one that routed.

| level | die, width x height | core, width x height | die_area_um2 |
|---|---|---|---|
| bbc_channel | 60.912 x 121.824 um | 58.752 x 119.610 um | 7,420.5 |
| bbc_top | 281.232 x 167.994 um | 279.072 x 165.780 um | 47,245.3 |

## Closed and open

Closed: the specification (doc/spec.rst), the interface specification
(doc/interface.rst) and the review table (doc/design_review.rst); the
bit-accurate model (model/); the whole RTL, frozen; the top-level
testbench and the partition's own bench; constraints for both modes at both
levels; the partition from synthesis to GDS, signed off; its views for the
top, from the routed partition, one corner a session; the top from
placement to GDS through its ECO, with a whole sign-off run in both modes
recorded (run 09); the project's own checks (flat timing, level targets,
scan shift and four-state simulations), each with a fault case, run on the
partition and on the top (run 09, final database: the level targets pass
24 of 24, the scan shift 24 of 24 chains, the four-state run leaves no
control output unknown, and flat timing passes in func); coverage in CI.

Open (signoff/pending lists each with its figure): the top's slew misses
on the output bus and its IR drop; flat shift-mode hold on the partitions'
FIFO paths, which needs scan_clk's branch to the ADC muxes delayed to
match the core trunk (R12); `make signoff` and
`make handoff` have not run end to end. Known weaknesses: the mutant
survivors listed in runs/03_function.rst; the top's own tree names buffers
like their nets, which the route and ECO stages read in part from SPEF
(renamed at finish, run 09); the ECO's repair times the nets it makes on
wire-load estimates; the output bus runs down the channels rather than over
the partitions on M7 as the plan draws it; the SRAM offset falls to 12 to
36 ps at FF; the four-state simulation covers the power-up reset only.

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
