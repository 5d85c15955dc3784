#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, the sign-off command and own checks
# ============================================================================
#
# The flow's stages are a chain (partition, top, ECO 1 on the top's final
# database) and set the run's length; every other step runs beside them
# (step_bg, with its output in build/logs/steps/) as soon as what it reads
# exists:
#
#   - the top's synthesis and the patched sources and synthesis of ECO 1
#     and ECO 2 beside the partition's layout stages, which need none of
#     them;
#   - the partition's sign-off at both grades beside the top's layout, and
#     the partition's paths at the grade after its grade run;
#   - ECO 1's rounds as soon as the top's final database and parasitics
#     exist, beside the top's views, netlist and hand-off stage, the top's
#     sign-off and the own checks of release 1.0;
#   - ECO 1's sign-off and the top's release run at grade 1024 beside their
#     own checks in two chains (ECO 1's views, the report of the ECO's new
#     paths, the nets to the port strip and the hand-off folders of release
#     1.0; flat timing, targets and pin order of ECO 1 and at the grade);
#   - ECO 2's rounds on release 1.1's final database beside those, then
#     ECO 2's sign-off at 1.0 GHz and its release run at grade 1024 beside
#     its own checks;
#   - the top's paths at the grade beside release 1.1's hand-off folder.
#
# The steps that read a sign-off run's parasitics come after that run. The
# flow's stages keep their fixed thread counts, so the schedule changes no
# database.

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/steps.sh

# the partition's synthesis, then the partition's layout beside the top's
# synthesis and the patched sources and synthesis of ECO 1 and ECO 2, which
# read only RTL (the partition's synthesis first, and the three others one
# after another, so that no two write the same source checksum at once).
# ECO 2's sign-off reads its patched RTL, bench and synthesis, which its
# rounds do not need. ECO 1's cones read the partition's timing view as
# well, so make eco1 builds them after the top's layout.
step "flow/bbc_channel_synth" make -C flow LEVEL=bbc_channel synth
step_bg "flow/bbc_top_synth+eco_synth" \
  bash -c 'make -C flow LEVEL=bbc_top synth && make -C flow -f eco1.mk synth && make -C flow -f eco2.mk synth'
step "flow/bbc_channel" make -C flow LEVEL=bbc_channel finish views netlist handoff
wait_group

# the top's layout to its final database and parasitics, on the partition's
# views, beside the partition's sign-off at both grades (a whole run and a
# release run at grade 1024)
step_bg "signoff/bbc_channel" signoff run signoff/bbc_channel.toml -j 4
step_bg "signoff/bbc_channel_1024+grade-paths" make signoff-channel-1024 grade-paths GRADE_LEVELS=bbc_channel
step "flow/bbc_top" make -C flow LEVEL=bbc_top finish extract
wait_group

# ECO 1's rounds on the top's final database, beside the top's views,
# netlist and hand-off set, the top's sign-off, and the flat timing of the
# hierarchy, the targets the command leaves out and the gate-level scan
# shift and four-state runs on the routed netlists, each with its fault case
step_bg "flow/bbc_top_eco1" make eco1
step_bg "signoff/bbc_top" signoff run signoff/bbc_top.toml -j 4
step "flow/bbc_top_views" make -C flow LEVEL=bbc_top views netlist handoff
step "flat-timing" make flat-timing
for level in bbc_channel bbc_top; do
  step "targets/$level" make targets LEVEL=$level
  step "scan-shift/$level" make scan-shift LEVEL=$level
  step "four-state/$level" make four-state LEVEL=$level
done

# the pin order of both final databases against the committed tables
step "pin-order" make pin-order-check

# the grade's constraint and design files against their sources
step "grade-files" make grade-files-check

# each own check on its bad input
step "flat-timing-fault" make flat-timing-fault
step "targets-fault" make targets-fault
for level in bbc_channel bbc_top; do
  step "scan-shift-fault/$level" make scan-shift-fault LEVEL=$level
  step "four-state-fault/$level" make four-state-fault LEVEL=$level
done
step "pin-order-fault" make pin-order-fault
step "grade-files-fault" make grade-files-fault
step "clock-check-fault" make clock-check-fault
wait_group

# ECO 1's sign-off, and its layout's release run at grade 1024, beside two
# chains of own steps: ECO 1's views and hand-off set, the report of the
# ECO's new paths, the nets to the port strip and release 1.0's hand-off
# folders with the sign-off's parasitics, the tables and manifests; and the
# flat timing, targets and pin order of ECO 1 and at the grade. Each chain
# runs all its steps and fails if one of them did.
chain() {
  local status=0 command
  for command in "$@"; do
    echo "--- $command"
    $command || { echo "--- $command: FAIL"; status=1; }
  done
  return $status
}
step_bg "signoff/bbc_top_eco1" signoff run signoff/bbc_top_eco1.toml -j 6
step_bg "signoff/bbc_top_1024.release" make release-top-1024 THREADS=5
step_bg "eco1-views+paths+handoff_1.0" chain "make -C flow -f eco1.mk handoff" "make eco1-paths" \
  "make strip-nets" "scripts/handoff.sh bbc_channel bbc_top"
step_bg "flow/bbc_top_eco2" make eco2
step "eco1-checks+grade-checks" chain "make eco1-checks" "make grade-checks"
wait_group

# ECO 2's sign-off at 1.0 GHz and its release run at grade 1024, beside its
# own checks at both (flat timing, targets, scan shift, four-state and pin
# order; flat timing and targets at the grade)
step_bg "signoff/bbc_top_eco2" signoff run signoff/bbc_top_eco2.toml -j 6
step_bg "signoff/bbc_top_eco2_1024.release" make release-top-eco2-1024 THREADS=5
step "eco2-views+checks+grade-checks" chain "make -C flow -f eco2.mk handoff" "make eco2-checks" \
  "make eco2-grade-checks"
wait_group

# the top's paths at the grade and the hand-off folders of releases 1.1
# and 1.3, on the parasitics of the runs above
step_bg "grade-paths/bbc_top" make grade-paths GRADE_LEVELS=bbc_top
step_bg "handoff/release_1.3" scripts/handoff.sh bbc_top_eco2
step "handoff/release_1.1" scripts/handoff.sh bbc_top_eco1
wait_group

summary signoff
