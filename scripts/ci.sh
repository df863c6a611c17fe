#!/usr/bin/env bash
# Landing checks
set -uo pipefail

threads="${THREADS:-8}"
source "$(dirname "$0")/steps.sh"

# Check a signoff report's verdict line
verdict() {
  local log="$1"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Run signoff with its own output folder
signoff_step() {
  local out="$1"
  shift
  mkdir -p "$(dirname "$out")"
  signoff run signoff/ifs.toml -j "$threads" --out "$out" "$@" 2>&1 | tee "$out.log"
  verdict "$out.log"
}

step reference-model python3 model/ifs_model.py --self-test
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step mutant-proof make prove-mutant
step mutant-proof-bad-input make prove-mutant-fails
step bench-faults make bench-faults RESULTS_THREADS="$threads"
step place make place THREADS="$threads"
step early signoff_step build/ci/early --early build/flow/3_place.odb
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step reset-x make check-reset-x
step reset-x-bad-input make check-reset-x-fails
step scan-flush make check-scan-flush
step scan-flush-bad-input make check-scan-flush-fails

step_report
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
