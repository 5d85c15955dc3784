#!/usr/bin/env bash
# ============================================================================
# offsets_table.sh : measured table of the top's scheduled offsets
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

level=bbc_top
odb=${ODB:-build/$level/final.odb}
spef=${SPEF:-build/$level/final.spef}
views=build/bbc_channel/views
out=${OUT:-build/$level/handoff}
sdc=${SDC:-constraints/$level.func.sdc}
run=${RUN:-}
threads=${THREADS:-2}
corners="slow fast"

# A path may name its corner as {corner} (slow) or {kit_corner} (SS)
corner_path() {
  local path=$1 corner=$2
  local code
  code=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
  path=${path//\{corner\}/$corner}
  echo "${path//\{kit_corner\}/$code}"
}

cannot_run() {
  echo "FAIL  offsets table of $level cannot run: $*"
  exit 1
}

# Inputs
inputs=("$odb" "$views/bbc_channel.lef" "$sdc")
for corner in $corners; do
  inputs+=("$(corner_path "$spef" "$corner")" "$views/bbc_channel_$corner.lib")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || cannot_run "no $file"
done
command -v openroad > /dev/null || cannot_run "openroad is not installed"

# Session
mkdir -p "$out"
rm -f "$out/offsets.rpt" "$out/offsets.rst"
start=$SECONDS
LEVEL=$level PROJECT=$PWD CORNER=$corners ODB=$odb SPEF=$spef OUT=$out RUN=$run SDC=$sdc \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/offsets_table.tcl > "$out/offsets.log" 2>&1
status=$?
[ -f "$out/offsets.rpt" ] && cat "$out/offsets.rpt"

if [ "$status" -ne 0 ] || ! grep -q "^offsets_table $level: [0-9]* clock pins" "$out/offsets.log"; then
  grep -E '^(Error|\[ERROR)' "$out/offsets.log" | head -3
  cannot_run "the session ended with status $status before its table (see $out/offsets.log)"
fi
[ -s "$out/offsets.rst" ] || cannot_run "the session wrote no $out/offsets.rst"
echo "offsets table $level: $out/offsets.rst, run time $((SECONDS - start)) s"
