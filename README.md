# Plankton-BBC

Plankton-BBC is the four-channel sideband-separating baseband converter of a
dual-polarization VLBI digital back-end, built in ASAP7. Each channel
corrects Q against I, separates the upper and lower sidebands with a Hilbert
filter, mixes both to baseband and decimates by 4. The partition
`bbc_channel` is hardened once and placed four times in the top `bbc_top`,
which holds the image-rejection loop, the histograms and total power in
eight 64x64 two-port SRAMs, and the AXI4-Lite registers. The modes are
`func` and `shift`. Releases 1.0 and 1.1 (ECO 1, INTEGRATION widened to 16
bits) run at 1.0 GHz. Release 1.2 (commit e3ab29d) adds the speed grade
1024 at 1.024 GHz on release 1.1's layouts, with the benches' clocks
mended. Release 1.3 (commit 81b12ce, ECO 2 on release 1.1's top) makes
`core_rst_n` and `cfg_rst_n` take effect at the first clock edge after
they fall and an AXI write only at its handshake edge, at 1.0 GHz and at
grade 1024. All four are signed off. Release 1.3's clean `make signoff`
(runs 22 and 23) gave SIGNOFF PASS at all seven configurations, and its
files (`build/bbc_top_eco2/handoff/`, with the partition's) are the ones
to integrate.

![bbc_top of run 12: the four partitions in a row, each channel's output slice straight down over its own partition on M7, the SRAM pairs and the top's logic in the north region, the port strip under the partitions](runs/top_routed.png)

## Targets and results

The table gives the specification's targets against each release's
results, from commit b53c2e1 and run 12 for release 1.0, commit 7bd21ab
and run 14 for release 1.1, commit e3ab29d and run 19 (its clean `make
signoff`, databases equal to run 14's) for release 1.2, the grade 1024,
and commit 81b12ce and runs 22 and 23 (its clean `make signoff`, ECO 2's
databases equal to run 20's) for release 1.3.
Where a grade cell names runs 15, 16 or 18, the figure was taken there on
the same databases; run 19 checked those items again and passed them. The
grade's limits are the same but for the periods and a throughput of at
least 256. A cell that names another run took its figure there. Release 1.1 keeps release 1.0's
partition, rebuilt byte for byte in run 14 with the same figures.

| target (the specification's) | limit | 1.0 (1.0 GHz) | 1.1 (1.0 GHz) | 1.2, grade 1024 (1.024 GHz) | 1.3 (ECO 2), 1.0 GHz and grade 1024 |
|---|---|---|---|---|---|
| bench passes (`signoff --only lock,design,bench`), partition / top | all runs | 12 + 3 runs / 12 runs | as 1.0 / 21 of 21 | 12 runs + 3 extra / 12 runs + counter run, every run passes (run 19) | as 1.2 (run 22) / 21 of 21 at both rates (run 23) |
| throughput, `bench_sideband_msps` | >= 250 (>= 256 at the grade) | 250 | 250 | 256.0, from simulated time (run 19) | 250 and 256.0 (run 23) |
| mutants caught, all / control, partition | 85% / 70% | 93.3% / 85% by its own bench alone (release run), 96.7% / 95% with its extra bench (run 03) | as 1.0 | 93.3% / 85% by its own bench alone (release run), survivors as at 1.0 (run 19) | as 1.2 (run 22) |
| mutants caught, all / control, top | 85% / 70% | 96.7% / 85% by the design's own bench alone (release run), 100% / 90% with the counter run (run 03) | 96.7% / 85% by the design's own bench alone (release run) | 96.7% / 85% by the design's own bench alone (release run), survivors as 1.1's (run 19) | 100% / 90% at 1.0 GHz (whole run), 96.7% / 85% by the design's own bench alone at the grade (release run) (run 23) |
| coverage, lines / branches, partition | 90% / 90% | 100% / 100% | as 1.0 | 100% / 100% (run 19) | as 1.0 (run 22) |
| coverage, lines / branches, top | 90% / 90% | 99.0% / 94.9% | 99.0% / 95.3% (run 13) | 99.0% / 95.3% (run 19) | 99.0% / 95.4% (run 23) |
| latency, FIFO read to output register | <= 28 cycles | 24 (RTL) | not measured again | 24 cycles, 23.4 ns (RTL, as 1.0) | not measured again (ECO 2 leaves the data path as it is) |
| cells (planned 26,000 / 16,000), partition / top | ceiling 52,000 / 32,000 | 25,959 / 28,982 logic cells, the top over its plan (run 01) | as 1.0 / 31,424 synthesized cells | as 1.1 (same netlists) | as 1.0 / 31,549 synthesized cells (run 23) |
| setup, all corners and modes, extracted, partition / top | >= 0 | +28.9 ps (SS) / +35.4 ps (SS, func, `scan_out[4]`), flat +68.9 ps | as 1.0 / +35.5 ps (SS, the same path), registers +78.1 ps, flat +78.1 ps | +5.5 ps (SS, `scan_out[3]`; functional +35.9 ps, registers +85.6 ps) / +12.1 ps (SS, `scan_out[4]`; functional +31.2 ps, registers +60.3 ps), flat +31.2 ps (run 15; worst +5.5 / +12.1 ps again in run 19) | as 1.0 and 1.2 (run 22) / +35.7 ps at 1.0 GHz (SS, func), +12.3 ps at the grade (SS, `scan_out[4]`), flat +78.0 and +31.2 ps (run 23) |
| hold, all corners and modes, extracted, partition / top | >= 0 | +11.1 ps (FF) / +10.6 ps func, +6.8 ps shift (FF), flat +11.1 ps func and shift (FF) | as 1.0 / +10.0 ps func, +5.6 ps shift (FF), flat +10.0 ps func and shift (FF) | +11.1 ps (FF) / +10.0 ps func, +5.6 ps shift (FF) (run 19), flat +10.0 ps (run 15) | as 1.0 (run 22) / +10.0 ps func, +6.5 ps shift (FF) at both rates, flat +10.0 ps (run 23) |
| slew, all corners, partition / top | <= 320 ps | pass / pass, nets to the port strip 115.4 ps worst at SS (352.0 ps in run 10b) | as 1.0 / 308.4 ps worst | pass / pass (run 15) | pass / pass at both rates (run 23) |
| core_clk insertion, partition / top | 350 / 600 ps | 159.8 ps (SS) / 426.7 ps at SS | as 1.0 / 439.1 ps at SS | as 1.1 (same layout; level targets pass at the grade, run 15) | as 1.0 / 439.2 ps at SS (run 23) |
| core_clk skew, level / across the hierarchy | 80 / 100 ps | 14.4 ps (SS) / 30.3 ps (SS) at the top, 31.6 ps (SS) flat over all registers | as 1.0 / 37.9 ps (SS) at the top and flat | as 1.1 / 37.9 ps (SS) flat (run 15) | as 1.0 / 37.7 ps (SS) at the top (run 23) |
| scheduled offsets | <= 120 ps | none in the partition, SRAM clocks 77 to 96 ps early at SS and 22 to 42 ps at FF (estimates) | no figure, the level targets pass | as 1.1; they buy 77 to 95 ps of setup at SS and cost 22 to 41 ps of hold at FF (estimates, run 15) | SRAM clocks 77 to 96 ps early at SS and 22 to 42 ps at FF (estimates, run 23) |
| SLVT share of cells, partition / top | <= 28% | 19.5% / 20.1% | as 1.0 / 20.1% | as 1.1 (run 15) | as 1.0 / 20.1% (run 23) |
| hold-buffer area, partition / top | <= 8% | 3.78% / 3.18% (1,881 buffers) | as 1.0 / 3.15% | as 1.1 (run 15) | as 1.0 / 3.14% (run 23) |
| static IR drop, partition / top | 1% / 2% | 0.41% at 20.3 mW / 1.16% (VDD), 1.09% (VSS) at 152.9 mW (estimate) | as 1.0 / 1.16% (VDD), 1.09% (VSS) at 152.9 mW (estimate) | 0.42% at 20.76 mW / 1.18% (VDD), 1.10% (VSS) at 156.2 mW (estimate; run 18, worst rail 1.18% again in run 19) | as 1.0 and 1.2 (run 22) / 1.16% (VDD), 1.09% (VSS) at 152.9 mW, 1.18% and 1.10% at 156.2 mW at the grade (estimates, run 23) |
| routing, layers, DRC, LVS, partition / top | clean, M6 / M7 | pass / routing, DRC (on 99 of 493 sampled windows) and LVS pass | as 1.0 / routing, DRC (on 99 of 493 sampled windows) and LVS pass | routing, DRC (on 36 of 91 and 99 of 493 sampled windows) and LVS pass (run 16) | pass / routing, DRC (on 99 of 493 sampled windows) and LVS pass at both rates (run 23) |
| die area (outline goal), partition / top | 7,420.5 / 47,245.3 um^2 | 7,420.5 / 47,245.3 | as 1.0 (outline frozen) | as 1.1 | as 1.1 |
| starting utilization, partition / top | 58% | 57.88% / 45.6% of the rows free of SRAMs (north region sized for 45%) | as 1.0 (release 1.0's floorplan) | as 1.1 | as 1.1 |

The top's cell count is over its plan (run 01), and its north region is
sized for routing. Every other target with a figure is met in releases 1.0
to 1.3. The top's figures on the SRAM paths and the scheduled offsets rest
on the SRAM's typical-only view, and its IR drop and power on an assumed
2 mW per SRAM, so they are estimates.

## Closed and open

Every release is signed off. Release 1.3 is commit 81b12ce. Its clean
`make signoff` (a fresh clone, empty HOME and build folder, 8 threads)
ran in two parts on one machine: run 22 ran the first three groups of
scripts/signoff.sh and was stopped in the fourth, and run 23 ran the
fourth to sixth groups in the same clone, so that all 38 steps passed
(`signoff: 11 passed, 0 failed` in run 23, after run 22's 27). The
sign-off command gave

    SIGNOFF PASS bbc_channel: 28 passed                  (run 22)
    SIGNOFF PASS bbc_channel_1024: 29 passed             (run 22, whole run and release run)
    SIGNOFF PASS bbc_top: 30 passed                      (run 22)
    SIGNOFF PASS bbc_top_eco1: 31 passed                 (run 23)
    SIGNOFF PASS bbc_top_1024: 31 passed                 (run 23, release run)
    SIGNOFF PASS bbc_top_eco2: 31 passed                 (run 23, whole run with the ECO's goals)
    SIGNOFF PASS bbc_top_eco2_1024: 31 passed            (run 23, release run)

and every own check passed with its fault case at both rates (flat
timing, level targets, scan shift, four-state, pin order, the grade
files, the benches' clock check on release 1.1's generator, and ECO 2's
reset lead, which release 1.1's top fails as it must). Every database of
releases 1.0 and 1.1 came out byte for byte equal to run 14's and ECO
2's equal to run 20's, so the same run rebuilt releases 1.0 to 1.2 as
well (first signed off in runs 12, 14 and 19). The run takes about 7 h
10 min on its machine (Intel Xeon at 2.0 GHz, 15 cores).

Release 1.3's own figures (run 23):

| item | 1.0 GHz (whole run) | grade 1024 (release run) |
|---|---|---|
| bench, coverage (lines / branches) | 21 of 21 runs, 250 MS/s, 99.0% / 95.4% | 21 of 21 runs, 256 MS/s, 99.0% / 95.4% |
| mutants caught, all / control | 100% / 90% | 96.7% / 85% by the design's own bench alone |
| ECO goals | 11 cells added, 2 removed, 3 moved (at most 3), 60 nets routed again | not applicable |
| setup, worst, extracted | +35.7 ps (SS) | +12.3 ps (SS) |
| hold, worst, extracted | +6.5 ps (FF, shift), +10.0 ps in func | the same |
| flat timing with the partitions | setup +78.0 ps (SS, func), hold +10.0 ps (FF) | setup +31.2 ps, hold +10.0 ps |
| reset lead L (core_rst_n / cfg_rst_n), SS / FF | 415.3 / 388.1 ps, 268.0 / 217.4 ps | the same |
| power (TT, workload) | 152.9 mW (estimate) | 156.2 mW (estimate) |
| static drop VDD / VSS | 1.16% / 1.09% (estimate) | 1.18% / 1.10% (estimate) |
| synthesized cells, cell area | 31,549, 4,357.7 um^2 | the same |
| scan shift, gate level | 24 of 24 chains, 1,458 shifts | the same netlist |

The speed grade 1024 runs the core and ADC clocks at 1.024 GHz and
cfg_clk at 512 MHz, for 1024 MS/s sampling, on the same layouts as 1.0
GHz. Release 1.1's layouts meet its timing in both modes at every corner
with no change (run 15; the thinnest margins, +5.5 ps setup at the
partition's `scan_out[3]` in func mode and +5.6 ps hold at the top in
shift at FF, are the same in run 19), and release 1.3's top meets it with
+12.3 ps setup and +6.5 ps hold (run 23). Release 1.2's change is the
benches' clock generation (run 18): every edge on an absolute grid of the
period, a clock check inside the benches that refuses release 1.1's
generator, the throughput from simulated time, and scan_clk at its 100
MHz at every period.

Open, each with its figure: no sign-off item at any release.
signoff/pending keeps one row of the project's own, the SRAM clock offset
at FF (22 to 42 ps against 77 to 96 ps at SS, run 12; the same on
release 1.1's top in runs 14, 18 and 19 and on release 1.3's in run 23). The top's power and drop rest on an
assumed 2 mW per SRAM and its SRAM paths on the SRAM's typical-only view,
so they are estimates at every release. Release 1.3's known weaknesses,
among them the five reset flops that lie in no scan chain, are listed in
the release notes, section 8.6.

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
and the floorplan and scan target check with its bad-input case, ECO 1's
lock, design and bench on the patched RTL, ECO 2's at 1.0 GHz and at grade
1024, lock, design and bench of both
grade 1024 configurations (every run passes at 0.9765625 ns), the grade
files against their generator with its bad-input case, and the benches'
clock check on release 1.1's clock generation, which it must refuse. A
clean-clone trial of commit 19300ea (release 1.3's record) with an empty
HOME, alone after run 23, passed 16 of 16 steps in 836 s (run 23). A
clean-clone trial of commit 81b12ce with an empty HOME, at nice 19 beside
run 22's sign-off run, passed 16 of 16 steps in 1,098 s (run 22). A
clean-clone trial of commit 31507a8 with an empty HOME, at nice 15 beside
the start of run 21 on release 1.3's machine, passed 16 of 16 steps in 738
s, ECO 2's bench at 1.0 GHz and at the grade among them, and one of
commit aec120f (the same build inputs, with the reset lead targets in the
Makefile) passed 16 of 16 in 814 s alone on the same machine after run 21
was stopped (run 21). A clean-clone trial of commit 0336f1f (release 1.2's record) with an empty
HOME, alone on run 19's machine after its sign-off run, passed 15 of 15
steps in 478 s, both grade benches passing (run 19); one of b824e2d passed
15 of 15 in 452 s and one of b9fc9b4 15 of 15 in 542 s (run 18); one of commit 7bd21ab, release 1.1, passed 11 of 11 in 909 s, and one
of commit b53c2e1, release 1.0's build and checks, 10 of 10 in 830 s.

Other targets:

    make signoff          # both levels of release 1.0 to GDS, then ECO 1 on
                          # its top and ECO 2 on ECO 1's (the ECOs' patched
                          # sources and synthesis beside the partition's
                          # layout); the sign-off
                          # command at each and at grade 1024 (the
                          # partition's whole and release runs, the tops'
                          # release runs), flat timing, level
                          # targets, gate-level runs, the pin order check,
                          # each own check's fault case, the strip-net
                          # report and the hand-off folders; every step
                          # beside the flow's chain as soon as its inputs
                          # exist
    make release-top-1024 # the top's release run at the grade alone
    make period-sweep     # every bench run at 0.95, 0.9765625, 1.0, 1.05 ns
    make clock-check-fault # the clock check on release 1.1's generator
    make grade-files      # grade 1024's SDC and design files from the 1.0 GHz ones
    make grade-checks     # flat timing, level targets and pin order at the grade
    make grade-paths      # worst path of each kind at the grade
    make grade-offsets RUN=..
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
    make eco2-source      # ECO 2's patched RTL and bench under build/bbc_top_eco2/src
    make eco2             # ECO 2's patched sources and synthesis, and ECO 2
                          # on release 1.1's final top, to GDS
    make eco2-except      # ECO 2's removed cells and moved flops into [frozen]
    make eco2-checks      # flat timing, targets, scan shift, four-state, pin
                          # order and reset lead (with its fault case) on
                          # ECO 2's database
    make eco2-grade-checks # flat timing, level targets and reset lead of ECO 2 at the grade
    make eco2-reset-lead  # the lead that a reset's fall needs over a clock edge
    make eco2-reset-lead-fault # the same check on release 1.1's top, which must fail
    make release-top-eco2-1024 # ECO 2's top, release run at the grade
    make eco2-picture     # runs/top_eco2.png, the ECO's new cells highlighted

Each release's history, sign-off verdicts and own-check figures, the
hand-off views, the RTL freeze and the known weaknesses are given in the
[Plankton-BBC release notes](doc/release_notes.rst).

## Layout of the repository

- `doc/`: specification, interface specification, review table, integration notes, release notes, pin order and offsets tables
- `model/`, `rtl/`, `tb/`: bit-accurate reference model, RTL (wrappers, partition, top) and testbenches
- `tests/cases/`: vectors and the own checks' bad inputs
- `constraints/`, `flow/`, `eco/`: SDC by level and mode, synthesis settings and Tcl stages, the patches of ECO 1 and ECO 2
- `signoff/`: sign-off configurations, locked limits and the pending list
- `scripts/`, `runs/`: CI, sign-off driver, own checks and pictures, run records and sign-off figures
