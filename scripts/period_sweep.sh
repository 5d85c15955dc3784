#!/usr/bin/env bash
# ============================================================================
# period_sweep.sh : the benches' runs at core periods from 0.95 to 1.05 ns
# ============================================================================
#
#   scripts/period_sweep.sh [PERIOD ...]
#
# Builds the top's bench, its counter bench and the partition's bench with
# Verilator and runs every run that the sign-off configurations give them
# (the plusargs of designs/bbc_top.json, the counter run with +cfg_phase=1,
# the partition's three extra runs) at each core period, by default 0.95,
# 0.9765625 (grade 1024), 1.0 and 1.05 ns. Each run's last verdict line and
# its throughput figure are tabled in build/period_sweep/table.txt. Exits 1
# unless every run ends in BENCH PASS with no failure line before it.
#
# TB=DIR takes the three bench files (bbc_tb.sv, bbc_counter_tb.sv,
# bbc_channel_tb.sv) from DIR instead of tb/, for the bad-input case:
# release 1.1's benches, which drop ADC clock edges at any period but 1.0 ns.
# Output in build/period_sweep/ (OUT=...).

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/period_sweep}
TB=${TB:-tb}
JOBS=${JOBS:-3}
PERIODS=("$@")
[ ${#PERIODS[@]} -gt 0 ] || PERIODS=(0.95 0.9765625 1.0 1.05)

fail() { echo "period-sweep: $*"; exit 1; }

rm -rf "$OUT"
mkdir -p "$OUT"
for file in bbc_tb.sv bbc_counter_tb.sv bbc_channel_tb.sv; do
  [ -f "$TB/$file" ] || fail "no $TB/$file"
done

files() {  # the design file's RTL list
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1" \
    || fail "$1 unreadable"
}
top_rtl=$(files designs/bbc_top.json) || exit 1
channel_rtl=$(files designs/bbc_channel.json) || exit 1
common="-Wno-fatal -Wno-lint -Wno-style --binary --timing -j $JOBS"

build() {  # NAME TOP FILES...
  local name=$1 top=$2
  shift 2
  verilator $common --top-module "$top" -Mdir "$OUT/$name" "$@" > "$OUT/$name.build.log" 2>&1 \
    || { tail -20 "$OUT/$name.build.log"; fail "$name did not build ($OUT/$name.build.log)"; }
  [ -x "$OUT/$name/V$top" ] || fail "no image $OUT/$name/V$top"
}

build top bbc_tb $top_rtl tb/bbc_tb_pkg.sv tb/bbc_tb_clocks.sv tb/axi_lite_master.sv "$TB/bbc_tb.sv" \
  tb/models/fakeregfile_64x64.v tests/faults/clock_mux_cells.v &
build counter bbc_counter_tb $top_rtl tb/bbc_tb_pkg.sv tb/bbc_tb_clocks.sv tb/axi_lite_master.sv \
  tb/bbc_scaffold_pkg.sv tb/sram_preload.sv tb/power_deposit.sv "$TB/bbc_counter_tb.sv" \
  tb/models/fakeregfile_64x64.v tests/faults/clock_mux_cells.v &
build channel bbc_channel_tb $channel_rtl tb/bbc_tb_pkg.sv tb/bbc_tb_clocks.sv "$TB/bbc_channel_tb.sv" &
for job in $(jobs -p); do wait "$job" || exit 1; done

# the runs: NAME|IMAGE|PLUSARGS
runs=()
while IFS= read -r args; do
  runs+=("top|$OUT/top/Vbbc_tb|$args")
done < <(python3 -c "import json; print('\n'.join(json.load(open('designs/bbc_top.json'))['bench']['plusargs']))")
runs+=("counter|$OUT/counter/Vbbc_counter_tb|+cfg_phase=1")
for args in "+case=work0 +adc_phase_ps=130" "+case=work2 +adc_phase_ps=620" "+case=work1 +adc_phase_ps=880"; do
  runs+=("channel|$OUT/channel/Vbbc_channel_tb|$args")
done
[ ${#runs[@]} -eq 16 ] || fail "expected 16 runs, found ${#runs[@]}"

run_one() {  # INDEX PERIOD
  local entry=${runs[$1]} period=$2 name image args log
  IFS='|' read -r name image args <<< "$entry"
  log="$OUT/$period.$1.log"
  # shellcheck disable=SC2086
  "$image" $args +period_ns=$period > "$log" 2>&1
  echo $? > "$log.rc"
}

for period in "${PERIODS[@]}"; do
  for index in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do sleep 1; done
    run_one "$index" "$period" &
  done
done
wait

{
  printf '%-10s %-8s %-52s %-10s %s\n' period bench plusargs verdict msps
  for period in "${PERIODS[@]}"; do
    for index in "${!runs[@]}"; do
      IFS='|' read -r name image args <<< "${runs[$index]}"
      log="$OUT/$period.$index.log"
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      failures=$(grep -c '^BENCH FAIL' "$log")
      msps=$(grep -E '^FIGURE sideband_msps' "$log" | awk '{print $3}')
      case "$verdict" in
        "BENCH PASS") [ "$failures" -eq 0 ] && [ "$(cat "$log.rc")" -eq 0 ] && verdict=PASS || verdict=FAIL ;;
        *) verdict=FAIL ;;
      esac
      printf '%-10s %-8s %-52s %-10s %s\n' "$period" "$name" "$args" "$verdict" "${msps:--}"
    done
  done
} | tee "$OUT/table.txt"
status=0
grep -q ' FAIL ' "$OUT/table.txt" && status=1
if [ $status -eq 0 ]; then
  echo "period-sweep: every run passed at ${PERIODS[*]} ns"
else
  echo "period-sweep: FAIL, see $OUT/table.txt and the run logs"
fi
exit $status
