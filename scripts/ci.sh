#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
#
# Two groups of steps side by side, within the machine's 15 cores: the
# function checks of both levels and ECO 1's bench (four jobs each), and the
# grade 1024 benches and ECO 2's benches (two jobs each), beside the
# partition's flow through placement (six threads, fixed in flow/Makefile)
# and the top's synthesis;
# then the size, early, floorplan, grade-file and fault checks, which read
# what the first group built. Each step's output is in build/logs/steps/
# and is printed when its group ends.

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
source scripts/steps.sh

# function at both levels
for level in bbc_channel bbc_top; do
  step_bg "function/$level" signoff run signoff/$level.toml -j "$JOBS" \
    --only lock,design,bench,mutants,coverage --out build/signoff/$level.function
done

# ECO 1's bench on the patched RTL, then release 1.1's top at grade 1024;
# the partition at the grade beside them
step_bg "function/bbc_top_eco1" bash -c "make eco1-source && signoff run signoff/bbc_top_eco1.toml \
  -j $JOBS --only lock,design,bench --out build/signoff/bbc_top_eco1.function && \
  signoff run signoff/bbc_top_1024.toml -j 2 --only lock,design,bench --out build/signoff/bbc_top_1024.function"
# ECO 2's bench on its patched RTL (ECO 1's patches, then ECO 2's), at 1.0
# GHz and at grade 1024
step_bg "function/bbc_top_eco2" bash -c "make eco2-source && signoff run signoff/bbc_top_eco2.toml \
  -j 2 --only lock,design,bench --out build/signoff/bbc_top_eco2.function && \
  signoff run signoff/bbc_top_eco2_1024.toml -j 2 --only lock,design,bench --out build/signoff/bbc_top_eco2_1024.function"
step_bg "function/bbc_channel_1024" signoff run signoff/bbc_channel_1024.toml -j 2 \
  --only lock,design,bench --out build/signoff/bbc_channel_1024.function

# flow through global placement of the partition, with its early views, and
# the top's synthesis
step_bg "flow/bbc_channel" make -C flow LEVEL=bbc_channel synth floorplan grid place early-views
step_bg "flow/bbc_top" make -C flow LEVEL=bbc_top synth
wait_group

# synthesized size against the specification's cell count; the top reads
# the placed partition's views
early_views=(-D partition_views=build/bbc_channel/views_placed)
step_bg "size/bbc_channel" signoff run signoff/bbc_channel.toml -j 2 \
  --only size --out build/signoff/bbc_channel.size
step_bg "size/bbc_top" signoff run signoff/bbc_top.toml -j 2 "${early_views[@]}" \
  --only size --out build/signoff/bbc_top.size

# constraints before routing
step_bg "early/bbc_channel" signoff run signoff/bbc_channel.toml -j 2 \
  --early build/bbc_channel/placed.odb --out build/signoff/bbc_channel.early
step_bg "early/bbc_top" signoff run signoff/bbc_top.toml -j 2 "${early_views[@]}" \
  --early build/bbc_top/synth.v --out build/signoff/bbc_top.early

# floorplan and scan targets, and the check itself on a bad floorplan
step_bg "floorplan/bbc_channel" make check-floorplan
step_bg "floorplan/fault" make check-floorplan-fault

# the grade's SDC and design files against their sources, and the check on
# a file that has drifted
step_bg "grade-files" make grade-files-check
step_bg "grade-files/fault" make grade-files-fault

# the benches' clock check on release 1.1's clock generation at the grade
step_bg "clock-check/fault" make clock-check-fault
wait_group

summary ci
