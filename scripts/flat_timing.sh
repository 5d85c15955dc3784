#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of the hierarchy at every mode and corner
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# The SDC paths may hold {mode}. With TOP set to the partition
# and no partition netlist, the partition is timed alone.
top=${TOP:-bbc_top}
partition=${PARTITION:-bbc_channel}
top_netlist=${TOP_NETLIST:-build/$top/final.v}
top_spef=${TOP_SPEF:-build/$top/final.spef}
partition_netlist=${PARTITION_NETLIST-build/$partition/final.v}
partition_spef=${PARTITION_SPEF-build/$partition/final.spef}
top_sdc=${TOP_SDC:-"constraints/$top.{mode}.sdc"}
partition_sdc=${PARTITION_SDC:-"constraints/$partition.{mode}.sdc"}
extra_sdc=${EXTRA_SDC:-}
modes=${MODES:-func shift}
corners=${CORNERS:-slow typical fast}
out=${OUT:-build/$top/targets/flat}
jobs=${JOBS:-4}

# A path may name its corner as {corner} (slow) or {kit_corner} (SS)
corner_path() {
  local path=$1 corner=$2
  local code
  code=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
  path=${path//\{corner\}/$corner}
  echo "${path//\{kit_corner\}/$code}"
}

cannot_run() {
  echo "FAIL  flat timing of $top cannot run: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

command -v sta > /dev/null || cannot_run "OpenSTA (sta) is not installed"
inputs=("$top_netlist")
[ -n "$partition_netlist" ] && inputs+=("$partition_netlist")
for corner in $corners; do
  inputs+=("$(corner_path "$top_spef" "$corner")")
  [ -n "$partition_netlist" ] && inputs+=("$(corner_path "$partition_spef" "$corner")")
done
for mode in $modes; do
  inputs+=("${top_sdc//\{mode\}/$mode}")
  [ -n "$partition_netlist" ] && inputs+=("${partition_sdc//\{mode\}/$mode}")
done
[ -n "$extra_sdc" ] && inputs+=($extra_sdc)
for file in "${inputs[@]}"; do
  [ -s "$file" ] || cannot_run "no $file"
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

mkdir -p "$out"
start=$SECONDS

session() {
  local mode=$1 corner=$2
  local log=$out/flat_${mode}_$corner.log
  local begin=$SECONDS
  rm -f "$out/flat_${mode}_$corner".{log,rpt,status}
  TOP=$top MODE=$mode CORNER=$corner OUT=$out PARTITION=$partition \
  TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
  PARTITION_NETLIST=$partition_netlist PARTITION_SPEF=$partition_spef \
  PARTITION_SDC=$partition_sdc SDC="${top_sdc//\{mode\}/$mode} $extra_sdc" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
  echo "status $? time $((SECONDS - begin))" > "$out/flat_${mode}_$corner.status"
}

# Each session is one thread; JOBS of them run at once.
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session "$mode" "$corner" &
  done
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
printf "%-5s %-7s %9s %11s %9s %11s %7s %9s %6s\n" mode corner "setup WNS" "setup TNS" \
  "hold WNS" "hold TNS" skew insertion time
for mode in $modes; do
  for corner in $corners; do
    log=$out/flat_${mode}_$corner.log
    status=unknown
    time=-
    [ -f "$out/flat_${mode}_$corner.status" ] && read -r _ status _ time < "$out/flat_${mode}_$corner.status"
    figures=$(grep -m1 '^figures ' "$log")
    if [ -z "$figures" ]; then
      echo "FAIL  flat timing $mode $corner cannot run: the session ended with status $status before its figures"
      grep -m3 '^Error' "$log"
      failed=$((failed + 1))
      continue
    fi
    printf "%-5s %-7s %9s %11s %9s %11s %7s %9s %5ss\n" $(echo "$figures" | cut -d' ' -f2-) "$time"
    if [ "$status" != 0 ] && ! grep -q '^FAIL ' "$log"; then
      echo "FAIL  flat timing $mode $corner: the session ended with status $status"
      failed=$((failed + 1))
    fi
  done
done

for mode in $modes; do
  for corner in $corners; do
    grep -E '^(FAIL|worst) ' "$out/flat_${mode}_$corner.log" | sed "s/^worst/$mode $corner worst/"
    failed=$((failed + $(grep -c '^FAIL ' "$out/flat_${mode}_$corner.log")))
  done
done

echo "flat_timing $top: reports in $out, run time $((SECONDS - start)) s, $failed failed"
[ "$failed" -eq 0 ]
