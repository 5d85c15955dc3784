#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, the sign-off command and own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/steps.sh

# partition, then the top on its views
step "flow/bbc_channel" make -C flow LEVEL=bbc_channel finish views netlist handoff
step "signoff/bbc_channel" signoff run signoff/bbc_channel.toml -j "$THREADS"
step "flow/bbc_top" make -C flow LEVEL=bbc_top finish views netlist handoff
step "signoff/bbc_top" signoff run signoff/bbc_top.toml -j "$THREADS"

# flat timing of the hierarchy and the targets the command leaves out
step "flat-timing" make flat-timing

# level targets and gate-level scan shift and four-state runs on the routed
# netlists
for level in bbc_channel bbc_top; do
  step "targets/$level" make targets LEVEL=$level
  step "scan-shift/$level" make scan-shift LEVEL=$level
  step "four-state/$level" make four-state LEVEL=$level
done

# each own check on its bad input
step "flat-timing-fault" make flat-timing-fault
step "targets-fault" make targets-fault
for level in bbc_channel bbc_top; do
  step "scan-shift-fault/$level" make scan-shift-fault LEVEL=$level
  step "four-state-fault/$level" make four-state-fault LEVEL=$level
done

summary signoff
