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
