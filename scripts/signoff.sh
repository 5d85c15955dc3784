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

summary signoff
