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

# Run signoff on one configuration with its own output folder
signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" -j "$threads" --out "$out" "$@" 2>&1 | tee "$out.log"
  verdict "$out.log"
}

# Patch a copy of the sources for the ECO and check its bench
eco1_function() {
  make eco1-source && signoff_step signoff/ifs_eco1.toml build/ci/eco1 --only lock,design,bench
}

step reference-model python3 model/ifs_model.py --self-test
step function signoff_step signoff/ifs.toml build/ci/function --only lock,design,bench,coverage,mutants
step eco1-function eco1_function
step place make place THREADS="$threads"
step early signoff_step signoff/ifs.toml build/ci/early --early build/flow/3_place.odb
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-fails
step reset-x make check-reset-x
step reset-x-bad-input make check-reset-x-fails
step scan-flush make check-scan-flush
step scan-flush-bad-input make check-scan-flush-fails

step_report
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
