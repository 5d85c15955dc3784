.. ============================================================================
.. 12_release.rst : clean rebuild of both levels, sign-off and release runs
.. ============================================================================

=========================================================
Run 12: clean rebuild, sign-off and release runs (1.0)
=========================================================

Build
=====

Commit 27b5283 was cloned into an empty folder, with build/ a link to an
empty folder and HOME an empty temporary folder, and the partition was built
there from synthesis to its views and hand-off (``make -C flow
LEVEL=bbc_channel finish views netlist handoff``, 3,070 s) and signed off.
The top was then built in the same clone through its clock tree (``make -C
flow LEVEL=bbc_top cts``). The clone was then moved to commit 290bcc4, and
later to e4270bd; neither changes an input of those stages (the partition's
files, the top's synthesis, floorplan, grid, placement and clock-tree
scripts), so make found them current by their checksums, and ``make
signoff`` rebuilt the rest: the top's route, ECO, finish, views, netlist
and hand-off, every sign-off run and every own check. No stamp was
refreshed by hand and no database was carried in from another tree.

A first ``make signoff`` at commit 290bcc4 was stopped in the top's ECO
when the sign-off of the same database built in the working tree (run 11)
had failed shift hold on the AXI inputs; commit e4270bd adds their repair
to the ECO, and ``make signoff`` was started again at e4270bd (its route
stage's database was already current, as route.tcl did not change).

The partition's databases, netlist and timing views came out byte for byte
equal to run 05's (``md5sum``: final.odb d8c4ea54..., final.v 6f2279c3...,
and the three Liberty views). The top's clock-tree and route-stage
databases equal run 11's trial (cts.odb 0cc62449..., route.odb af85ee1f...).

Stage times of the top (the machine shared with other runs): clock tree
1,693 s, route 4,749 s, ECO 2,757 s (one round), finish 36 s, final
extraction 188 s.

The ECO
=======

One round (flow/bbc_top/eco_rounds.sh): 129 drivers of the nets to the port
strip became BUFx12f and the 130 nets were kept whole; 66 AXI and 1PPS
inputs were also timed on scan_clk for hold; scan_clk's feeds to the ADC
muxes took 5, 5, 7 and 7 pads; hold repair found 75 endpoints and inserted
43 hold buffers; 378 nets were routed again. Its extraction:
``eco round 1, extracted: slow setup 35.4 hold 26.5 ps; fast setup 240.4
hold 12.0 ps; 0 electrical violators``, and ``eco rounds: round 1 is clean
on its own extraction``. Against the release run of the sign-off on the final
database, its setup slack agrees to 0.1 ps (+35.4 ps at SS) and its hold
to 1.4 ps (+12.0 ps against +10.6 ps in func at FF), inside the record's
tolerance of 20 ps. The flow's constraints have no shift mode, so the
ECO's extraction does not read shift hold (+6.8 ps at FF in the sign-off),
which its added scan_clk budget on the AXI and 1PPS inputs repairs.

Sign-off runs
=============

``make signoff`` at commit e4270bd (scripts/signoff.sh) ended
``signoff: 20 passed, 1 failed``, the failed step being the top's
sign-off:

- ``signoff/bbc_channel``: ``SIGNOFF PASS bbc_channel: 28 passed``, the
  lock check among them.
- ``signoff/bbc_top``: ``SIGNOFF FAIL bbc_top (not signed off): 28 passed;
  failed: electrical, record``. Slack passed in both modes at every corner
  (36 of 36 items), so the ECO's hold repair of the AXI inputs held. The
  electrical check failed only on its pending row: ``nothing fails under
  the pending row bbc_top:electrical: remove the row``; every slew and
  capacitance item passed. The record check failed on run 10b's recorded
  setup slack and wire length, which the bus over the partitions moved
  (setup 35.4 ps against 60.4 ps, wire 208,521 um against 213,022 um).

Run 12's figures were then recorded by a run of their own on the same
databases (``signoff run signoff/bbc_top.toml --record --only
placement,routing,power,slack,constrained,exceptions``, as a release
refuses ``--record``), the slew row left signoff/pending, and both went
into commit 2e8af69. The release runs on run 12's databases, from a second
clone at commit 2e8af69 whose build/ is the same folder, both ended PASS:

- ``signoff run signoff/bbc_channel.toml --release``: ``SIGNOFF PASS
  bbc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults``. (The same run at commit 27b5283 had also passed.)
- ``signoff run signoff/bbc_top.toml --release``: ``SIGNOFF PASS bbc_top:
  30 passed; not applicable: frozen, antenna, rebuilt, faults``.

The ordinary sign-off runs were also made on run 12's databases at commit
b53c2e1, the release's records and documents, from that second clone:
``SIGNOFF PASS bbc_channel: 28 passed`` and ``SIGNOFF PASS bbc_top: 30 passed``.

The release finds nothing that the ordinary run did not. Its mutant check
counts the design's own bench alone and lists the survivors that only the
extra benches catch (top 13, 94 and 96; partition 16, 28, 90, 96 and 104),
and both levels stay above the bars.

Figures of the top's release run: setup +35.4 ps at SS (func,
``u_channel0/scan_out[4]`` to the ``scan_out[4]`` port); hold +10.6 ps at
FF in func (``pps_in``) and +6.8 ps at FF in shift (``s_axi_wdata[23]`` to
``u_axi_regs/nco_word[1][23]``); IR drop 1.16% on VDD and 1.09% on VSS at
152.85 mW (estimates: 2 mW assumed per SRAM); DRC on 99 of 493 windows;
LVS traced; cell area 4,312.5 um^2; wire 208,521 um. The worst paths are
in runs/bbc_top_paths.txt.

Own checks
==========

All ran in ``make signoff`` on the same databases (times with the machine
shared):

==============================  =======  ==================================================
step                            time     result
==============================  =======  ==================================================
flat-timing                     528 s    pass in both modes at SS, TT and FF: func setup
                                         +68.9 ps at SS, hold +11.1 ps at FF in both modes,
                                         core_clk skew 31.6 ps at SS over all registers
targets/bbc_channel             123 s    9 passed, 0 failed
targets/bbc_top                 198 s    24 passed, 0 failed: SLVT 20.1%, hold buffers
                                         3.18%, insertion 426.7 ps and skew 30.3 ps at SS,
                                         SRAM offsets -77.2 to -95.6 ps at SS and -21.6 to
                                         -42.2 ps at FF
scan-shift/bbc_channel          63 s     5 chains, 5 pass
scan-shift/bbc_top              373 s    24 chains, 24 pass
four-state (both levels)        51 s,    pass
                                296 s
pin-order                       3 s      both databases as in the committed tables
each fault case                          each refused its bad input (flat timing, targets,
                                         scan shift and four-state at both levels, pin order
                                         with two south pins swapped)
strip-nets                      99 s     reported (below)
handoff                         94 s     both hand-off folders with their manifests
==============================  =======  ==================================================

Flat shift hold on channel 1's FIFO Gray pointer
------------------------------------------------

Run 10b kept +4.9 ps at FF there. Run 12 keeps +33.5 ps at FF on that path
(``u_channel1/u_sample_fifo/write_gray[1]`` to
``g_pointer_sync[1].u_sync/stage1``, one flat session of shift mode at FF
with that path reported), and the mode's worst hold is now +11.1 ps
elsewhere. The launch side's scan_clk passes channel 1's feed
``u_adc_clk_mux1/scan_adc_feed16059`` and its five pads
``scan_adc1_pad6060`` to ``scan_adc1_pad6064`` (about 13.2 ps each at FF),
which set the adc_clk pin's lag behind the core_clk pin.

The nets to the port strip, before and after
============================================

``scripts/strip_nets.tcl`` on the sign-off's parasitics (runs/
strip_nets_run10b_ss.tsv and strip_nets_run12_ss.tsv, generated):

==========================================  ===============  ===============
figure                                      run 10b          run 12
==========================================  ===============  ===============
nets                                        130              130
down over the column of driver and load     38               129
longest M6 run of one net                   80.0 um          30.2 um
worst slew at SS                            352.0 ps         115.4 ps
pins above 288 ps (90% of 320 ps) at SS     2                0
worst setup slack at SS                     214.3 ps         287.5 ps
worst hold slack at FF                      80.3 ps          63.8 ps
==========================================  ===============  ===============

The net of ``u_packer/_0964_/A`` (``u_packer/net2779``) has 0.5 um of M6
and 129.2 um of M7 over partition 3, and 45.7 ps of slew at SS.

CI
==

A clean clone of commit e4270bd with an empty HOME ran ``bash .ci/run``:
``ci: 10 passed, 0 failed`` in 767 s, with the ECO of this run on the
machine at the same time. A clean clone of commit b53c2e1 (this run's
record and the release's documents on top of it) passed the same way,
``ci: 10 passed, 0 failed`` in 830 s, with two sign-off runs on the machine.
The function checks of both levels now run beside the partition's flow and
the top's synthesis; the top's function step (540 s) and the partition's
flow step (717 s) set the time of the first group.
