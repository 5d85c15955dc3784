#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, the sign-off command and own checks
# ============================================================================
#
# Steps that read different things run side by side (step_bg, with their
# output in build/logs/steps/): the partition's sign-off at both grades
# beside the top's flow, the top's sign-off beside ECO 1's flow and the own
# checks, which read the flow's own netlists and parasitics, and ECO 1's
# sign-off beside the top's at grade 1024 and the own checks of both. The
# steps that read the sign-off's parasitics come after it.

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/steps.sh

# partition, then the top on its views, beside the partition's sign-off;
# at grade 1024 a whole run and then a release run
step "flow/bbc_channel" make -C flow LEVEL=bbc_channel finish views netlist handoff
step_bg "signoff/bbc_channel" signoff run signoff/bbc_channel.toml -j 4
step_bg "signoff/bbc_channel_1024" make signoff-channel-1024
step "flow/bbc_top" make -C flow LEVEL=bbc_top finish views netlist handoff
wait_group

# the top's sign-off and ECO 1's flow on its final database, beside the flat
# timing of the hierarchy, the targets the command leaves out and the
# gate-level scan shift and four-state runs on the routed netlists, each
# with its fault case
step_bg "signoff/bbc_top" signoff run signoff/bbc_top.toml -j "$THREADS"
step_bg "flow/bbc_top_eco1" make eco1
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
wait_group

# ECO 1's sign-off, and its layout's at grade 1024 by a whole run and a
# release run, beside their own checks and the report of the ECO's new
# paths; then the nets to the port strip, reported, and the hand-off
# folders of both releases and the grade with the sign-off's parasitics,
# the tables and manifests
step_bg "signoff/bbc_top_eco1" signoff run signoff/bbc_top_eco1.toml -j 5
step_bg "signoff/bbc_top_1024" signoff run signoff/bbc_top_1024.toml -j 5
step_bg "release/bbc_top_1024" signoff run signoff/bbc_top_1024.toml -j 5 --release \
  --out build/signoff/bbc_top_1024.release
step "eco1-paths" make eco1-paths
step "eco1-checks" make eco1-checks
step "grade-checks" make grade-checks
step "strip-nets" make strip-nets
wait_group
step "grade-paths" make grade-paths
step "handoff" make handoff

summary signoff
