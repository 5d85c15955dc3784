#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/steps.sh

# function at both levels
for level in bbc_channel bbc_top; do
  step "function/$level" signoff run signoff/$level.toml -j "$THREADS" \
    --only lock,design,bench,mutants,coverage --out build/signoff/$level.function
done

# flow through global placement of the partition, with its early views, and
# the top's synthesis
step "flow/bbc_channel" make -C flow LEVEL=bbc_channel synth floorplan grid place early-views
step "flow/bbc_top" make -C flow LEVEL=bbc_top synth

# synthesized size against the specification's cell count; the top reads
# the placed partition's views
early_views=(-D partition_views=build/bbc_channel/views_placed)
step "size/bbc_channel" signoff run signoff/bbc_channel.toml -j "$THREADS" \
  --only size --out build/signoff/bbc_channel.size
step "size/bbc_top" signoff run signoff/bbc_top.toml -j "$THREADS" "${early_views[@]}" \
  --only size --out build/signoff/bbc_top.size

# constraints before routing
step "early/bbc_channel" signoff run signoff/bbc_channel.toml -j "$THREADS" \
  --early build/bbc_channel/placed.odb --out build/signoff/bbc_channel.early
step "early/bbc_top" signoff run signoff/bbc_top.toml -j "$THREADS" "${early_views[@]}" \
  --early build/bbc_top/synth.v --out build/signoff/bbc_top.early

# floorplan and scan targets, and the check itself on a bad floorplan
step "floorplan/bbc_channel" make check-floorplan
step "floorplan/fault" make check-floorplan-fault

summary ci
