#!/usr/bin/env bash
# Murphi model runs
set -u

build=${1:-build/model}
threads=${THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
here=$(cd "$(dirname "$0")" && pwd)
failed=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build"

# Generate, compile and run one model into $status and $log
check() {
  local name=$1 source=$2
  log=$build/$name.log
  status=compile
  rumur --threads "$threads" --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 || return
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1 || return
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$log" 2>&1
  local rc=$?
  seconds=$((SECONDS - start))
  if [ $rc -eq 124 ]; then
    status=timeout
  elif [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
    status=pass
  else
    status=error
  fi
}

# Run the models, which must pass
for model in ifs_messages ifs_cycles; do
  echo "model: $model"
  check "$model" "$here/$model.m"
  states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$log" 2>/dev/null | tail -1)
  if [ "$status" = pass ]; then
    echo "model: $model passed, $states, ${seconds}s"
  else
    echo "model: $model FAILED ($status), see $log"
    grep -E "error|violated|Assertion" "$log" 2>/dev/null | head -3
    failed=1
  fi
done

# Run the seeded faults, which each model must find
while IFS='|' read -r model name edit expected; do
  [ -z "$model" ] && continue
  sed "$edit" "$here/$model.m" >"$build/seed_$name.m"
  if cmp -s "$here/$model.m" "$build/seed_$name.m"; then
    echo "model: seed $name did not change $model.m"
    failed=1
    continue
  fi
  check "seed_$name" "$build/seed_$name.m"
  if [ "$status" = error ] && grep -q "$expected" "$log"; then
    echo "model: seed $name found ($expected)"
  else
    echo "model: seed $name NOT found ($status), see $log"
    failed=1
  fi
done <<'SEEDS'
ifs_messages|no_hold_ack|s/^  HOLD_ACK_WAIT: true;/  HOLD_ACK_WAIT: false;/|snoop reached a core under test
ifs_messages|no_lost|s/^  LOST_ERROR: true;/  LOST_ERROR: false;/|snoop answered from a lost line
ifs_messages|fenced_holds|s/^  FENCE_ISSUE_STOP_ONLY: true;/  FENCE_ISSUE_STOP_ONLY: false;/|liveness property "other core completes" violated
ifs_messages|reset_releases|s/^  RESET_RESUMES: true;/  RESET_RESUMES: false;/|snoop reached a core under test
ifs_cycles|short_clamp|s/^  CLAMP_WAIT: 8;/  CLAMP_WAIT: 4;/|core state changed after the spill started
ifs_cycles|slow_ack_fall|s/^  ACK_FALL: 4;/  ACK_FALL: 14;/|core state changed after the spill started
ifs_cycles|slow_abandon|s/^  ABANDON: 4;/  ABANDON: 14;/|beat of an abandoned transfer accepted
SEEDS

if [ $failed -ne 0 ]; then
  echo "model: FAILED"
  exit 1
fi
echo "model: all models passed and every seeded fault was found"
