#!/usr/bin/env bash
# ============================================================================
# clock_check_fault.sh : the benches' clock check on release 1.1's clocks
# ============================================================================
#
# Builds the top's bench with release 1.1's clock generation
# (tests/faults/released_clocks.sv) in place of the lines between its two
# 'clock generation' markers, runs the workload at the grade's period of
# 0.9765625 ns and passes only if the clock check refuses it: the run must
# end in BENCH FAIL, with the check's reports of the ADC clocks' low time and
# of cfg_clk off the core grid. Everything else in the bench is the
# project's. Output in build/clock_fault/.

set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/clock_fault}
JOBS=${JOBS:-4}
PERIOD=0.9765625

fail() { echo "clock-check-fault: $*"; exit 1; }

rm -rf "$OUT"
mkdir -p "$OUT"

# the bench with the released clock generation spliced in
python3 - "$OUT/bbc_tb.sv" <<'PY' || fail "the bench could not be spliced"
import sys
bench = open("tb/bbc_tb.sv").read().split("\n")
fixture = open("tests/faults/released_clocks.sv").read().rstrip("\n").split("\n")
begin = [n for n, line in enumerate(bench) if line.strip() == "// clock generation: begin"]
end = [n for n, line in enumerate(bench) if line.strip() == "// clock generation: end"]
if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
    sys.exit("tb/bbc_tb.sv: expected one 'clock generation' begin and end marker, in order")
spliced = bench[:begin[0]] + fixture + bench[end[0] + 1:]
open(sys.argv[1], "w").write("\n".join(spliced))
print(f"spliced: lines {begin[0] + 1} to {end[0] + 1} of tb/bbc_tb.sv replaced by {len(fixture)} fixture lines")
PY

rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/bbc_top.json'))['files']))") \
  || fail "designs/bbc_top.json unreadable"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" --top-module bbc_tb \
  -Mdir "$OUT/obj" $rtl tb/bbc_tb_pkg.sv tb/bbc_tb_clocks.sv tb/axi_lite_master.sv "$OUT/bbc_tb.sv" \
  tb/models/fakeregfile_64x64.v tests/faults/clock_mux_cells.v > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "the bench did not build (build.log)"; }
[ -x "$OUT/obj/Vbbc_tb" ] || fail "no bench image in $OUT/obj"

# the run may fail; its log decides
"$OUT/obj/Vbbc_tb" +test=workload +cfg_phase=0 +period_ns=$PERIOD > "$OUT/run.log" 2>&1 || true
grep 'clock check' "$OUT/run.log" | head -12

last=$(grep -E '^BENCH (PASS|FAIL)' "$OUT/run.log" | tail -1)
case "$last" in
  "BENCH FAIL"*) ;;
  *) fail "the run with release 1.1's clocks did not end in BENCH FAIL (last verdict: '${last:-none}')" ;;
esac
grep -Eq '^BENCH FAIL clock check: adc_clk\[[0-3]\] low for ' "$OUT/run.log" \
  || fail "no report of an ADC clock's low time"
grep -Eq '^BENCH FAIL clock check: (cfg_clk edge at|core_clk rising edge)' "$OUT/run.log" \
  || fail "no report of cfg_clk or core_clk off the core grid"
echo "clock-check-fault: the clock check refused release 1.1's clock generation at $PERIOD ns"
