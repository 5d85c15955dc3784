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

![bbc_top after global placement: four partitions, SRAM pairs and top logic in the north region](runs/top_placed.png)

## Status

The design is **not signed off**. The specification, model, RTL, testbench,
constraints and the flow through global placement are in place at full size,
and both levels meet the placed timing target. The partition has also been
taken through its clock tree, routing, ECO and GDS, and passes the timing and
layout groups and DRC and LVS of the sign-off command (run 04, rebuild); its
logic checks have not run. The top has no clock tree or routing yet, and no whole sign-off
run has been made at either level.

The flow figures come from run 02 (runs/02_placement.rst) at commit 2f72dfe,
the function figures from run 03 (runs/03_function.rst) at commits d78b55c
(top) and e195cfd (partition with its own bench), and the partition's routed
figures from the rebuild of run 04 (runs/04_channel_route.rst) with the
back-end scripts of commit 9964399, not yet repeated from a clean checkout. runs/index.rst lists every run.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| bench passes at both levels (`signoff --only lock,design,bench`) | all runs | 12 of 12 runs at the top, 12 + 3 at the partition | met |
| throughput, `bench_sideband_msps` | >= 250 | 250 | met |
| mutants caught, all / control | 85% / 70% | top 96.7% / 85%; partition 96.7% / 95% | met |
| coverage, lines / branches | 90% / 90% | top 99.0% / 94.9%; partition 100% / 100% | met |
| latency, FIFO read to output register | <= 28 cycles | 24 | met (RTL) |
| partition cells (planned 26,000; size ceiling 52,000) | NTAPS nearest 26,000 | 25,959 logic cells at NTAPS 31 | met |
| top cells (planned 16,000; ceiling 32,000) | about 16,000 | 28,982 logic cells | over the plan, see runs/01 |
| placed setup WNS at SS, func, partition | >= -50 ps | +15.6 ps | met |
| placed setup WNS at SS, func, top | >= -50 ps | +155.0 ps | met |
| partition outline and starting utilization | 1:2, 58% | 60.91 x 121.82 um, 58.3% | met |
| top channels between partitions | <= 12 um | 11.66 um | met |
| SLVT share of cells, each level | <= 28% | 22.0% / 22.0% after placement | met so far |
| setup and hold at SS and FF, both modes, extracted | >= 0 | partition: setup +28.9 ps (SS), hold +11.1 ps (FF); top not routed | partition met, top open |
| core_clk skew, partition / hierarchy | 80 / 100 ps | partition 14.4 ps (SS); hierarchy not built | partition met, top open |
| insertion delay, partition / from the top root | 350 / 600 ps | partition 151 ps (SS); top not built | partition met, top open |
| scheduled offsets | <= 120 ps | none applied | open |
| hold buffers per level | <= 8% of cell area | partition 3.8%; top not repaired | partition met, top open |
| static IR drop, partition / top | 1% / 2% | partition 0.41% at 20.3 mW; top not run | partition met, top open |
| routing, opens, shorts, layers | clean | partition clean (sign-off routing check) | partition met, top open |
| DRC, LVS | clean | partition pass (sign-off decks); top not routed | partition met, top open |

## Closed and open

Closed: the specification (doc/spec.rst), the interface specification with
every collision outcome (doc/interface.rst) and the review table
(doc/design_review.rst); the bit-accurate model (model/); the whole RTL; the
top-level testbench and the partition's own bench; constraints for both modes
at both levels; synthesis, floorplan, power grid, scan swap, placement with
timing repair and chain stitching at both levels; CI.

Open: the top's clock tree with scheduled offsets, its routing, ECO and GDS,
the views of the routed partition for the top, DRC and LVS and a whole
sign-off run at both levels,
the project's own scripts for flat timing, skew and insertion, hold-buffer
area, the scan shift simulation and the four-state simulation, the hand-off
views, and RTL freeze. Known weaknesses are listed in runs/03_function.rst
(mutant survivors that no short run reaches) and in the specification.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus,
KLayout, and python3 with numpy. `build/` holds every output and may be a
link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs bench, coverage and mutants at both levels, the partition's flow
through global placement, the top's synthesis, the size check and
`signoff run --early` at both levels, and the floorplan and scan target check
with its bad-input case. A clean checkout of commit b36b289 passed it in
about 20 minutes on 15 cores.

Other targets:

    make bench            # lock, design and bench at both levels
    make flow-channel     # partition: synthesis to placed database and views
    make flow-top         # top: synthesis to placed database
    make early            # constraints before routing, both levels
    make check-floorplan  # floorplan and scan targets of the placed partition
    make cases            # regenerate the coefficient package and bench vectors

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, review table |
| model/ | bit-accurate reference model, filter design, figure scripts |
| rtl/ | common wrappers, channel partition, top |
| tb/ | testbenches and the SRAM model |
| tests/cases/ | vectors written by tests/gen_cases.py, and the bad floorplan case |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | CI, floorplan check, layout pictures |
| runs/ | run records and pictures |
