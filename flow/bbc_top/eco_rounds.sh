#!/usr/bin/env bash
# ==============================================================================
# eco_rounds.sh : the top's ECO in rounds, each timed on its own extraction
# ==============================================================================
#
# One round is the shared ECO (flow/scripts/eco.tcl: repair on extracted
# parasitics, legalize, route the changed nets) followed by an extraction of
# its result in a session of its own (flow/scripts/extract.tcl) and a
# reading of that extraction's slack and electrical checks. The next round
# starts from the last round's database and parasitics. The rounds stop
# when the extraction is clean (no setup or hold slack below zero at either
# corner, no slew, capacitance or fanout violator), when a round changes
# nothing, or after MAX_ROUNDS; the reason is the log's last line. Rounds
# that end with violations left hand on the last database, so that the
# sign-off command reports what is left; an extraction that can't be read
# stops the stage.
#
# Each round has a folder of its own under eco_rounds/, where the stage
# scripts find their inputs by the names the route stage gives them
# (route.odb and route.spef are links to the previous round's results).
#
# Called by flow/backend.mk with LEVEL, PROJECT, BUILD and OPENROAD set.

set -euo pipefail

MAX_ROUNDS=${MAX_ROUNDS:-3}
rounds=$BUILD/eco_rounds
rm -rf "$rounds"
mkdir -p "$rounds"

previous_odb=$BUILD/route.odb
previous_spef=$BUILD/route.spef

# Violations in one extraction log: slack lines of stage_report.tcl and the
# violators of report_check_types, which come before the first path group.
violations() {
  local log=$1
  python3 - "$log" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
slack = re.findall(r'^(slow|fast)\s+setup WNS\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps\s+hold WNS\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps', text, re.M)
if len(slack) != 2:
    print("unparsed: %d slack lines in %s" % (len(slack), sys.argv[1]))
    sys.exit(2)
checks = text.split('max_delay/setup group')[0]
violators = re.findall(r'^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)', checks, re.M)
found = []
for corner, setup, _, hold, _ in slack:
    if float(setup) < 0:
        found.append("%s setup %s ps" % (corner, setup))
    if float(hold) < 0:
        found.append("%s hold %s ps" % (corner, hold))
found += ["%s %s" % (pin, value) for pin, value in violators]
summary = "; ".join("%s setup %s hold %s ps" % (c, s, h) for c, s, _, h, _ in slack)
print("%s; %d electrical violators" % (summary, len(violators)))
for item in found:
    print("violation: " + item)
sys.exit(1 if found else 0)
EOF
}

reason=""
for round in $(seq 1 "$MAX_ROUNDS"); do
  folder=$rounds/$round
  mkdir -p "$folder/logs"
  ln -s "$previous_odb" "$folder/route.odb"
  ln -s "$previous_spef" "$folder/route.spef"
  # The route stage's markers are read by the first round only.
  if [ "$round" -eq 1 ] && [ -e "$BUILD/logs/route_drc.rpt" ]; then
    cp "$BUILD/logs/route_drc.rpt" "$folder/logs/"
  fi

  echo "=== eco round $round"
  BUILD=$folder ECO_ROUND=$round $OPENROAD "$PROJECT/flow/scripts/eco.tcl" 2>&1 | tee "$folder/logs/eco.log"
  BUILD=$folder STAGE=eco $OPENROAD "$PROJECT/flow/scripts/extract.tcl" 2>&1 | tee "$folder/logs/extract_eco.log" >/dev/null

  set +e
  verdict=$(violations "$folder/logs/extract_eco.log")
  status=$?
  set -e
  echo "eco round $round, extracted: $verdict" | head -1
  echo "$verdict" | tail -n +2 | sed 's/^/  /'

  previous_odb=$folder/eco.odb
  previous_spef=$folder/eco.spef
  if [ "$status" -eq 2 ]; then
    echo "eco rounds: the extraction of round $round could not be read"
    exit 1
  elif [ "$status" -eq 0 ]; then
    reason="round $round is clean on its own extraction"
    break
  elif grep -q '^eco: 0 nets to route again' "$folder/logs/eco.log"; then
    reason="round $round changed no net and violations are left, which sign-off reports"
    break
  fi
done

cp "$previous_odb" "$BUILD/eco.odb"
cp "$folder/logs/eco_drc.rpt" "$BUILD/logs/eco_drc.rpt" 2>/dev/null || true
if [ -z "$reason" ]; then
  reason="stopped after $MAX_ROUNDS rounds with violations left, which sign-off reports"
fi
echo "eco rounds: $reason"
