#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# STEP RUNNER
# Each step writes its own log and a status file; a step that can't run fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass" > "$LOGS/$name.status"
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    echo "fail" > "$LOGS/$name.status"
    echo "FAIL  $name  $((SECONDS - start)) s  (log $LOGS/$name.log, last lines below)"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# SIGN-OFF FUNCTION CHECKS
function_group() {
  step designs python3 scripts/design_json.py --check
  step signoff_ctp_quad signoff run signoff/ctp_quad.toml --only lock,design,bench -j 4 --out build/signoff/ci_ctp_quad
  step signoff_ctp_top signoff run signoff/ctp_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_ctp_top
  step model make --no-print-directory model
  step release_1_1_sim make --no-print-directory release-1.1-sim
  step release_1_1_r12_on_1_0 make --no-print-directory release-1.1-r12-on-1.0
  step release_1_1_probe_fails make --no-print-directory release-1.1-probe-test
  step signoff_ctp_top_r1_1 signoff run signoff/ctp_top_r1_1.toml --only lock,design,bench -j 4 --out build/signoff/ci_ctp_top_r1_1
  step eco_points_fails make --no-print-directory eco-points-test
  step release_1_2_sim make --no-print-directory release-1.2-sim
  step release_1_2_id_on_1_1 make --no-print-directory release-1.2-id-on-1.1
  step kit_drc_deep_fails make --no-print-directory kit-drc-deep-test
  step signoff_ctp_top_r1_2 signoff run signoff/ctp_top_r1_2.toml --only lock,design,bench -j 4 --out build/signoff/ci_ctp_top_r1_2
  step release_1_3_sim make --no-print-directory release-1.3-sim
  step release_1_3_straddle_on_1_2 make --no-print-directory release-1.3-straddle-on-1.2
  step signoff_ctp_top_r1_3 signoff run signoff/ctp_top_r1_3.toml --only lock,design,bench -j 4 --out build/signoff/ci_ctp_top_r1_3
}

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
partition_group() {
  step ctp_quad_global_place make --no-print-directory ci-quad-global-place
  step ctp_quad_check_flow make --no-print-directory ci-quad-check-flow
  step ctp_quad_check_flow_fails make --no-print-directory ci-quad-check-flow-fails
  step ctp_quad_check_floorplan make --no-print-directory ci-quad-check-floorplan
  step ctp_quad_check_floorplan_fails make --no-print-directory ctp_quad-check-floorplan-test
  step early_ctp_quad make --no-print-directory ci-quad-early
  step ctp_quad_utilization make --no-print-directory check-utilization
  step own_checks_fail make --no-print-directory checks-test-utilization checks-test-tm2 checks-test-missing
}

# TOP SYNTHESIS AND EARLY CONSTRAINT CHECK, ON THE PARTITION'S VIEWS
top_group() {
  step ctp_top_abstract make --no-print-directory ctp_top-abstract
  step ctp_top_synth make --no-print-directory ctp_top-synth
  step early_ctp_top make --no-print-directory ci-top-early
  step fourstate make --no-print-directory fourstate
  step fourstate_fails make --no-print-directory fourstate-test
}

function_group > "$LOGS/function.out" 2>&1 &
{ partition_group; top_group; } > "$LOGS/partition.out" 2>&1 &
wait

cat "$LOGS/function.out" "$LOGS/partition.out"
passed=$(grep -l '^pass$' "$LOGS"/*.status | wc -l)
failed=$(grep -l '^fail$' "$LOGS"/*.status | wc -l)
echo "$passed passed, $failed failed"
test "$failed" -eq 0
