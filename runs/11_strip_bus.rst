.. ============================================================================
.. 11_strip_bus.rst : the output bus over the partitions, and the ECO's rounds
.. ============================================================================

=====================================================
Run 11: the output bus over the partitions on M7
=====================================================

Run 10b left one pin over the 320 ps slew limit, ``u_packer/_0964_/A`` at
352 ps at SS. Its net, like the other 129 between the north region and the
port strip, went down a channel on M7, with M6 runs of up to 40 um along
the north region and along the strip at each end. The plan draws each
channel's slice of ``out_data`` straight down over its own partition on M7,
which the partitions leave free. This run found why the global route did
not do so, fixed it at that cause, made the top's ECO run in rounds on its
own extractions, and took both into a trial route of run 10's clock tree in
the working tree (commit 297f521 and the changes of the commit that records
this run).

Why the global route kept the nets off M7 over the partitions
=============================================================

Each probe below is a global route of run 10's clock-tree database (the
route stage's layers and adjustments, ``global_route -verbose``), read
back by its congestion map in the database (``dbGCellGrid getCapacity`` and
``getUsage``, gcells of 0.57 um) and the guides of the net that drives
``u_packer/_0964_/A`` (``u_packer/net2779``).

The partition's abstract blocks M1 to M6 whole (``write_abstract_lef
-bloat_occupied_layers``; its OBS lists M1 to M6 and nothing above), and
the top's M7 straps cover 10.4% of a partition's area. Neither blocks M7.
With the top's range M2 to M7, as in run 10, every M7 gcell over a
partition read its whole capacity in use with no net there (``9/9`` across
each partition at two heights, against 2 to 6 of 9 in the channels), and
the resources table gave M7 439,726 original resources. With M8 added to
the range the table gave M7 734,618, the gcells over the partitions read 6
of 9, total wirelength fell from 270,394 um to 249,654 um, and the net took
one straight M7 guide over partition 3::

    M2-M7:  M6 219450 5700 259920 6270      (40 um west along the strip)
            M7 219450 5700 220020 157890    (down the channel at x = 219.5)
            M6 219450 157320 260490 157890  (40 um back east)
    M2-M8:  M7 259350 1140 259920 131100    (straight down over partition 3)

So the global router takes a block's next layer up as blocked when that
layer is the top of its range. The cause is the range, not the abstract,
the straps or the adjustments.

M8 belongs to the chip. With M8 in the range but its capacity taken away
whole (``set_global_routing_layer_adjustment M8 1.0``), the resources table
kept M7 at 734,618 and M8 carried no demand (``M8 0 0 0.00%``) and no
guide. On that route 108 of the 130 nets went down over the partition
whose column holds their driver and strip load, and 22 still took a
channel, with M6 runs of 9 to 22 um at the ends; ``u_packer/net2779`` went
to the die's east margin, 20 um away. The channels, the partitions' free
edges and the die's margins had lost M3 and M5 (run 10) but kept M7. With
M7 taken away there too (the region adjustment and the margins'
obstructions), 128 of the 130 went down over their own partition, the net
of ``u_packer/_0964_/A`` with under 2 um of M6 at its ends; the other two,
scan_clk's feed from the BUFx16f above the channel between partitions 0
and 1 and one bus net, cross the neighbouring partition. Global route then
had no overflow and 265,071 um of wire.

Placement of the drivers and loads
----------------------------------

The placer already puts each net's driver in the north region and its load
in the strip within the same column: on run 10's route database, 129 of
the 130 nets have both in one partition's column and 109 have them within
2 um of each other in x (the worst 9.9 um); the other is scan_clk's feed
above the channel. ``scripts/strip_nets.tcl`` reports each net's driver and
load columns from queries, so no cell is moved.

The fix
=======

``flow/bbc_top/route.tcl``:

- global route on M2 to M8, with M8's capacity taken away whole (also in
  the ECO's incremental routes); detailed route on M2 to M7, set by
  ``set_routing_layers`` ahead of it (the router's own
  ``-top_routing_layer`` stops with DRT-0510 as deprecated, which the first
  trial met);
- M7 taken away in the channels, the partitions' free edges and the die's
  margins, as M3 and M5 were.

The ECO in rounds
=================

Run 10's ECO timed the nets that it made on wire-load estimates, and a
buffer that it put on a net to the strip was legalized back beside its
driver. The top's ECO now runs in rounds (``flow/bbc_top/eco_rounds.sh``,
called by ``flow/backend.mk`` for a level that has it): each round is the
shared ECO (repair on the last extraction, legalizing, routing of the
changed nets), then an extraction of its result in a session of its own,
read for setup and hold slack at both corners and slew, capacitance and
fanout violators. The rounds stop when that extraction is clean, when a
round changes no net, or after three rounds, and the log's last line gives
the reason. The nets to the strip are kept whole in the ECO (dont_touch on
the net): repair may size their drivers but puts no buffer on them, since
no site lies along them over the partitions.

Trial on run 10's clock tree
============================

The route stage of these settings ran in the working tree on run 10's
clock-tree database, which a clean clone rebuilds byte for byte (the
release run below confirmed it), with the scripts of commit 290bcc4. Its
first try stopped when detailed route began:
``[ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers
command instead.``; the detailed route's layers now come from
``set_routing_layers``. The second try:

- global route: no overflow, 265,071 um; M7 carried 31,559 of its 458,826
  resources and M8 none;
- at global route, before repair: setup +32.7 ps at SS, hold -7.3 ps at FF
  (repaired by the stage);
- detailed route: 9,990, 990, 641 and 7 violations after the first four
  iterations, ``route: 0 violations after detailed route``; 4,453 s with
  the machine shared;
- extracted (the flow's ``extract.tcl``): setup +35.5 ps at SS, hold
  +26.4 ps at SS and +3.9 ps at FF; one slew violator,
  ``u_pps_frame/_213_/Y`` at 367.8 ps (the INVx2 that drives the frame
  phase to all four partitions' ``ctl_frame[1]`` pins), and none on the
  nets to the strip.

The ECO's rounds then ran on it (``flow/bbc_top/eco_rounds.sh``, called by
hand since the route stage's stamp was older than the last edit of
route.tcl, which moved the ECO's steps into eco_steps.tcl without changing
what the route stage runs):

- round 1: 129 drivers of the nets to the strip became BUFx12f, 130 nets
  kept whole, one slew violation found and mended by resizing, scan_clk's
  feeds padded (5, 5, 7 and 7 pads on channels 0 to 3), 3 hold buffers,
  298 nets routed again;
- its extraction: ``eco round 1, extracted: slow setup 35.4 hold 26.4 ps;
  fast setup 240.4 hold 11.4 ps; 0 electrical violators``, and
  ``eco rounds: round 1 is clean on its own extraction``; 3,105 s.

The reading of an extraction was seen to refuse bad inputs: on run 10b's
own final extraction it reported ``violation: u_packer/_0964_/A -31.99``
(status 1), on a copy with the SS setup slack changed to -3.4 ps it added
``violation: slow setup -3.4 ps``, and on a copy cut short it reported
``unparsed: 0 slack lines`` (status 2, which stops the stage). On the
partition's route database, as a second trial of the rounds, round 1
changed no net and read ``slow setup 27.7 hold 35.3 ps; fast setup 120.0
hold 11.1 ps; 0 electrical violators``, against the partition's sign-off
figures of +28.9 ps and +11.1 ps (run 05).

Sign-off of the trial database
==============================

Finish, the final extraction and the netlist were run on the trial's ECO
database by their stage scripts, and the whole sign-off run on it
(``signoff run signoff/bbc_top.toml -j 6 --out
build/signoff/bbc_top.trial``):
``SIGNOFF FAIL bbc_top (not signed off): 27 passed; failed: slack,
electrical, record``.

- electrical: no pin over the slew limit; the one failure is the pending
  row, ``nothing fails under the pending row bbc_top:electrical: remove the
  row``.
- slack: ``hold/shift/FF: -0.005737 ns ... s_axi_wdata[9] to
  u_axi_regs/nco_word[0][9]$_SDFFCE_PN0P_/D; 15 of 8843 endpoints miss, by
  0.02743 ns in all`` and ``hold/shift/TT: -0.001885 ns`` on the same path.
  Every failing endpoint starts at an ``s_axi_wdata`` input. In shift mode
  the sign-off times every port on scan_clk from its mean register arrival
  (0 to 1 ns at the port), and scan_clk reaches the cfg tree's leaves some
  50 ps after that mean at FF, through the cfg mux's pads. The flow's
  constraints time the AXI inputs on cfg_clk only, so no stage repaired
  their hold against scan_clk; run 10b had passed with +10.7 ps. The
  project's flat timing on the same database failed the same path
  (``FAIL  hold shift fast WNS -0.2 ps``).
- record: setup slack 35.5 ps against the recorded 60.4 ps, and wire
  length 208,460 um against 213,022 um (-2.1%). The worst setup path at SS
  is ``u_channel0/scan_out[4]`` to the ``scan_out[4]`` port, as in run 10b
  (60.4 ps there).
- Every other check passed, DRC on 99 of 493 windows, LVS, IR and power
  (152.85 mW) among them. Cell area 4,309.6 um^2.

The ECO's steps now add the shift budget's hold side for the AXI and 1PPS
inputs to the ECO's session (``time_shift_inputs`` in
flow/bbc_top/eco_steps.tcl, commit e4270bd), so that its hold repair
covers them; run 12 rebuilt the top with it.
