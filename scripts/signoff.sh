#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail

# SIGNOFF_ARGS passes options such as --record to the sign-off command
threads="${THREADS:-8}"
flow_build="${FLOW_BUILD:-build/flow}"
out="${SIGNOFF_OUT:-build/signoff/ifs}"
source "$(dirname "$0")/steps.sh"

# Count a failure of an own check listed in signoff/pending as open
step_open() {
  [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

# Run the sign-off command on the final database
# The first full run writes the block's rows of runs/signoff.csv, which later runs are held to.
run_signoff() {
  local record=""
  grep -q "^ifs," runs/signoff.csv 2>/dev/null || record="--record"
  mkdir -p "$(dirname "$out")"
  signoff run signoff/ifs.toml -j "$threads" --out "$out" $record ${SIGNOFF_ARGS:-} 2>&1 | tee "$out.log"
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

step signoff run_signoff
step check-floorplan make check-floorplan FLOW_BUILD="$flow_build"
step check-floorplan-fails make check-floorplan-fails FLOW_BUILD="$flow_build"
step check-floorplan-final make check-floorplan-final FLOW_BUILD="$flow_build"
step check-floorplan-final-fails make check-floorplan-final-fails FLOW_BUILD="$flow_build"
step check-reset-x make check-reset-x
step check-reset-x-fails make check-reset-x-fails
step check-scan-flush make check-scan-flush FLOW_BUILD="$flow_build" SCAN_DATABASE="$flow_build/6_final.odb"
step check-scan-flush-fails make check-scan-flush-fails FLOW_BUILD="$flow_build" SCAN_DATABASE="$flow_build/6_final.odb"
step check-clock-tree-before-swaps make check-clock-tree-before-swaps FLOW_BUILD="$flow_build"
step check-clock-tree make check-clock-tree FLOW_BUILD="$flow_build"
step clock-net-lengths make clock-net-lengths FLOW_BUILD="$flow_build"
step check-clock-tree-fails make check-clock-tree-fails FLOW_BUILD="$flow_build"
step bist-results make bist-results NETLIST="$flow_build/6_final.v"
step readback-results make readback-results NETLIST="$flow_build/6_final.v"
step check-lef-pins make check-lef-pins FLOW_BUILD="$flow_build"
step check-lef-pins-fails make check-lef-pins-fails FLOW_BUILD="$flow_build"
step check-liberty-boundary make check-liberty-boundary FLOW_BUILD="$flow_build"
step check-liberty-boundary-fails make check-liberty-boundary-fails FLOW_BUILD="$flow_build"
step prove-mutant make prove-mutant
step prove-mutant-fails make prove-mutant-fails
step check-vt-mix make check-vt-mix FLOW_BUILD="$flow_build"
step check-vt-mix-fails make check-vt-mix-fails FLOW_BUILD="$flow_build"

step_report
echo "signoff: ${passed} passed, ${open} open, ${failed} failed; verdict $(tail -n 1 "$out.log" 2>/dev/null)"
[ "$failed" -eq 0 ]
