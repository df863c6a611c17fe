# Step runner shared by the landing and sign-off scripts
# A script may define step_open NAME to count a listed failure as open.
passed=0
open=0
failed=0
failures=()
opened=()

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  elif declare -F step_open >/dev/null && step_open "$name"; then
    open=$((open + 1))
    opened+=("$name")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s, listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# List the open and failed steps
step_report() {
  echo
  if [ ${#opened[@]} -gt 0 ]; then
    echo "open steps: ${opened[*]}"
  fi
  if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
}
