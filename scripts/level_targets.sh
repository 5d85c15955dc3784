#!/usr/bin/env bash
# ============================================================================
# level_targets.sh : target checks of one level from its final database
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:?set LEVEL to bbc_channel or bbc_top}
odb=${ODB:-build/$level/final.odb}
spef=${SPEF-build/$level/final.spef}
placed=${PLACED:-build/$level/placed.odb}
out=${OUT:-build/$level/targets}
sdc=${SDC:-constraints/$level.func.sdc}
corners="slow typical fast"

# A path may name its corner as {corner} (slow) or {kit_corner} (SS)
corner_path() {
  local path=$1 corner=$2
  local code
  code=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
  path=${path//\{corner\}/$corner}
  echo "${path//\{kit_corner\}/$code}"
}

cannot_run() {
  echo "FAIL  targets $level cannot run: $*"
  exit 1
}

# Inputs
inputs=("$odb" "$placed" "$sdc")
for corner in $corners; do
  [ -n "$spef" ] && inputs+=("$(corner_path "$spef" "$corner")")
  if [ "$level" = bbc_top ]; then
    inputs+=("build/bbc_channel/views/bbc_channel_$corner.lib")
  fi
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || cannot_run "no $file"
done
command -v openroad > /dev/null || cannot_run "openroad is not installed"

# Session
mkdir -p "$out"
rm -f "$out/targets.rpt" "$out/offsets.txt" "$out/offsets.rst"
start=$SECONDS
LEVEL=$level PROJECT=$PWD CORNER=$corners ODB=$odb SPEF=$spef PLACED=$placed OUT=$out SDC=$sdc \
  openroad -no_init -no_splash -threads 4 -exit scripts/level_targets.tcl > "$out/targets.log" 2>&1
status=$?
[ -f "$out/targets.rpt" ] && cat "$out/targets.rpt"

if ! grep -q "^level_targets $level: " "$out/targets.log"; then
  tail -5 "$out/targets.log"
  cannot_run "the session ended with status $status before its verdict (see $out/targets.log)"
fi
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$out/targets.rpt"; then
  echo "FAIL  targets $level: the session ended with status $status"
fi
echo "targets $level: reports in $out, run time $((SECONDS - start)) s"
exit $status
