# ============================================================================
# steps.sh : counted steps for the check scripts
# ============================================================================

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The failed steps and the count, with the script's exit status
summary() {
  local label=$1
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Steps side by side: each runs in the background with its output in a log
# of its own under build/logs/steps/, printed whole when the group is
# waited for, and counted as the steps above are.
group_names=()
group_pids=()

step_bg() {
  local name=$1
  shift
  local log=build/logs/steps/${name//\//_}.log
  mkdir -p build/logs/steps
  (
    echo "=== $name: $*"
    start=$SECONDS
    if "$@"; then
      echo "=== $name: pass ($((SECONDS - start)) s)"
    else
      echo "=== $name: FAIL ($((SECONDS - start)) s)"
      exit 1
    fi
  ) > "$log" 2>&1 &
  group_names+=("$name")
  group_pids+=($!)
}

wait_group() {
  local index name log
  for index in "${!group_pids[@]}"; do
    name=${group_names[$index]}
    log=build/logs/steps/${name//\//_}.log
    if wait "${group_pids[$index]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    cat "$log"
  done
  group_names=()
  group_pids=()
}
