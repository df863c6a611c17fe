#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail

# SIGNOFF_ARGS passes options such as --record to the sign-off command
threads="${THREADS:-8}"
flow_build="${FLOW_BUILD:-build/flow}"
out="${SIGNOFF_OUT:-build/signoff/ifs}"
eco_build="${ECO_BUILD:-build/eco1}"
eco_out="${ECO_SIGNOFF_OUT:-build/signoff/ifs_eco1}"
eco_checks="$eco_build/checks"
source "$(dirname "$0")/steps.sh"

# Count a failure of an own check listed in signoff/pending as open
step_open() {
  [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

# Run the sign-off command on one configuration's final database
# The first full run of a configuration writes its rows of runs/signoff.csv, which later runs are
# held to. Each row starts with the configuration's name.
run_signoff() {
  local config="$1"
  local log="$2.log"
  local jobs="$3"
  local name
  name="$(basename "$config" .toml)"
  local record=""
  grep -q "^$name," runs/signoff.csv 2>/dev/null || record="--record"
  mkdir -p "$(dirname "$2")"
  signoff run "$config" -j "$jobs" --out "$2" $record ${SIGNOFF_ARGS:-} 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# Run the ECO's sign-off beside the frozen block's, each with half the threads
# Its verdict is taken as a step once the frozen block's checks are done.
half=$(( (threads + 1) / 2 ))
run_signoff signoff/ifs_eco1.toml "$eco_out" "$half" > /dev/null 2>&1 &
eco_signoff=$!

# Frozen block
step signoff run_signoff signoff/ifs.toml "$out" "$half"
step check-floorplan make check-floorplan FLOW_BUILD="$flow_build"
step check-floorplan-fails make check-floorplan-fails FLOW_BUILD="$flow_build"
step check-floorplan-final make check-floorplan-final FLOW_BUILD="$flow_build"
step check-floorplan-final-fails make check-floorplan-final-fails FLOW_BUILD="$flow_build"
step check-reset-x make check-reset-x
step check-reset-x-fails make check-reset-x-fails
step check-scan-flush make check-scan-flush FLOW_BUILD="$flow_build" SCAN_DATABASE="$flow_build/6_final.odb"
step check-scan-flush-fails make check-scan-flush-fails FLOW_BUILD="$flow_build" SCAN_DATABASE="$flow_build/6_final.odb"
step check-clock-tree make check-clock-tree FLOW_BUILD="$flow_build"
step clock-net-lengths make clock-net-lengths FLOW_BUILD="$flow_build"
step check-clock-tree-fails make check-clock-tree-fails FLOW_BUILD="$flow_build"
step bist-results make bist-results NETLIST="$flow_build/6_final.v"
step readback-results make readback-results NETLIST="$flow_build/6_final.v"
step check-lef-pins make check-lef-pins FLOW_BUILD="$flow_build"
step check-lef-pins-fails make check-lef-pins-fails FLOW_BUILD="$flow_build"
step check-liberty-boundary make check-liberty-boundary FLOW_BUILD="$flow_build"
step check-liberty-boundary-fails make check-liberty-boundary-fails FLOW_BUILD="$flow_build"
step check-vt-mix make check-vt-mix FLOW_BUILD="$flow_build"
step check-vt-mix-fails make check-vt-mix-fails FLOW_BUILD="$flow_build"

# ECO 1, with its own check and results folders
# The hand-off checks pass ECO_STAGES, so that make finds the ECO's stages behind the views and
# never the frozen flow's stages in the ECO build folder.
eco_design="$eco_build/src/design.json"
eco_results=(RESULTS_DIR="$eco_build/results" DESIGN="$eco_design" NETLIST="$eco_build/6_final.v")
step eco1-signoff wait "$eco_signoff"
step eco1-logic-fails make eco1-logic-fails ECO_BUILD="$eco_build"
step eco1-check-floorplan-final make check-floorplan-final FLOORPLAN_DATABASE="$eco_build/6_final.odb" \
  CHECKS_DIR="$eco_checks"
step eco1-check-floorplan-final-fails make check-floorplan-final-fails FLOORPLAN_DATABASE="$eco_build/6_final.odb" \
  CHECKS_DIR="$eco_checks"
step eco1-check-reset-x make check-reset-x DESIGN="$eco_design" CHECKS_DIR="$eco_checks"
step eco1-check-scan-flush make check-scan-flush SCAN_DATABASE="$eco_build/6_final.odb" \
  SCAN_REPORT="$eco_build/reports/scan_chains.txt" CHECKS_DIR="$eco_checks"
step eco1-check-scan-flush-report-fails make check-scan-flush-report-fails SCAN_ECO_DATABASE="$eco_build/6_final.odb" \
  SCAN_ECO_REPORT="$eco_build/reports/scan_chains.txt" SCAN_FROZEN_REPORT="$flow_build/reports/scan_chains.txt" \
  CHECKS_DIR="$eco_checks"
step eco1-check-clock-tree make check-clock-tree FLOW_BUILD="$eco_build" CHECKS_DIR="$eco_checks"
step eco1-clock-net-lengths make clock-net-lengths FLOW_BUILD="$eco_build" CHECKS_DIR="$eco_checks"
step eco1-check-vt-mix make check-vt-mix FLOW_BUILD="$eco_build" CHECKS_DIR="$eco_checks"
step eco1-bist-results make bist-results "${eco_results[@]}" RESULTS_BIST_CSV=runs/eco1_bist_results.csv
step eco1-readback-results make readback-results "${eco_results[@]}" RESULTS_READBACK_CSV=runs/eco1_readback_results.csv
step eco1-check-lef-pins make check-lef-pins ECO_STAGES=1 FLOW_BUILD="$eco_build" FROZEN_BUILD="$flow_build" \
  CHECKS_DIR="$eco_checks"
step eco1-check-liberty-boundary make check-liberty-boundary ECO_STAGES=1 FLOW_BUILD="$eco_build" \
  FROZEN_BUILD="$flow_build" CHECKS_DIR="$eco_checks"

step_report
echo "signoff: eco1 verdict $(tail -n 1 "$eco_out.log" 2>/dev/null)"
echo "signoff: ${passed} passed, ${open} open, ${failed} failed; verdict $(tail -n 1 "$out.log" 2>/dev/null)"
[ "$failed" -eq 0 ]
