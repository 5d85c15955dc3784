#!/usr/bin/env bash
# ==============================================================================
# rounds.sh : ECO 2 in rounds, each timed on its own extraction
# ==============================================================================

# Round 1 makes the edits on release 1.1's final database; each later
# round repairs the ECO's cells on the extraction of the round before. The
# rounds stop when an extraction shows no setup or hold slack below zero at
# either corner and no slew, capacitance or fanout violator, or after
# MAX_ROUNDS; the reason is the log's last line.
set -euo pipefail

# violations.py is ECO 1's, read as it stands

MAX_ROUNDS=${MAX_ROUNDS:-3}
rounds=$ECO/rounds
rm -rf "$rounds"
previous=$RELEASE

for round in $(seq 1 "$MAX_ROUNDS"); do
  folder=$rounds/$round
  mkdir -p "$folder/logs"

  echo "=== eco 2, round $round"
  BUILD=$folder PREVIOUS=$previous ECO_ROUND=$round \
    $OPENROAD "$PROJECT/flow/bbc_top_eco2/eco.tcl" 2>&1 | tee "$folder/logs/eco.log"
  BUILD=$folder STAGE=eco $OPENROAD "$PROJECT/flow/scripts/extract.tcl" 2>&1 \
    | tee "$folder/logs/extract_eco.log" >/dev/null

  set +e
  verdict=$(python3 "$PROJECT/flow/bbc_top_eco1/violations.py" "$folder/logs/extract_eco.log")
  status=$?
  set -e
  echo "eco 2 round $round, extracted: $(echo "$verdict" | head -1)"
  echo "$verdict" | tail -n +2 | sed 's/^/  /'
  previous=$folder

  if [ "$status" -eq 2 ]; then
    echo "eco 2 rounds: the extraction of round $round could not be read"
    exit 1
  elif [ "$status" -eq 0 ]; then
    reason="round $round is clean on its own extraction"
    break
  fi
  reason="stopped after $MAX_ROUNDS rounds with violations left, which sign-off reports"
done

for file in eco.odb eco.spef scan_chains.txt edits.txt; do
  cp "$previous/$file" "$ECO/$file"
done
echo "eco 2 rounds: $reason"
