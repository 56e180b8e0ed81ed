#!/bin/bash
# Steps of continuous integration. Each step passes or fails on its own, and
# the last line counts them.
set -uo pipefail
ci_dir=${1:-build/ci}
threads=${2:-8}
flow_dir=$ci_dir/flow
openroad="openroad -no_init -no_splash -exit -threads $threads"
rm -rf "$ci_dir"
mkdir -p "$ci_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$ci_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $ci_dir/$name.log)"
    tail -20 "$ci_dir/$name.log"
  fi
}

# A step that must fail, with a line in its output that shows why.
must_fail() {
  local name=$1
  local expected=$2
  shift 2
  echo "=== $name"
  if "$@" > "$ci_dir/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name: the bad input passed"
  elif grep -q -- "$expected" "$ci_dir/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name: failed as expected ($expected)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: failed without '$expected' (see $ci_dir/$name.log)"
    tail -20 "$ci_dir/$name.log"
  fi
}

signoff_clean() {
  local out=$1
  shift
  signoff run signoff/wfm_tile.toml "$@" --out "$out" -j "$threads" | tee "$out.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.txt" && ! grep -q '^FAIL ' "$out.txt"
}

# FUNCTION
step function signoff_clean "$ci_dir/function" --only lock,design,bench,coverage,mutants

# PROOF FOR THE SURVIVING MUTANT
step mutant_proof bash tests/mutant_proof/run.sh 1 "$ci_dir/mutant_proof_1"
must_fail mutant_proof_stuck_at_0 "MUTANT PROOF FAIL" bash tests/mutant_proof/run.sh "$(cat tests/cases/mutant_proof_stuck_at_0.args)" "$ci_dir/mutant_proof_0"

# REFERENCE MODEL AND CLOCK PHASE
step model python3 model/wfm_model.py check
must_fail model_plain_rotation "CHECK FAIL" python3 model/wfm_model.py check --policies rotation
step clock_phase bash tests/clock_phase/run.sh
must_fail clock_phase_bad_spacing "CLOCK PHASE FAIL" bash tests/clock_phase/run.sh +spacing=901

# CORE RESET ON THE RING SIDE OF THE CROSSING
step ring_reset_split bash tests/ring_reset_split/run.sh rtl "$ci_dir/ring_reset_split"
must_fail ring_reset_split_without_data_stage "the core side started an access of its own" bash tests/ring_reset_split/run.sh rtl "$ci_dir/ring_reset_split_without_data_stage" tests/cases/ring_reset_split_without_data_stage.v

# FLOW THROUGH PLACEMENT
step flow make place FLOW_DIR="$flow_dir" THREADS="$threads"
step flow_check make flow-check FLOW_DIR="$flow_dir" THREADS="$threads"
step floorplan_check make floorplan-check FLOW_DIR="$flow_dir" THREADS="$threads"
step early signoff_clean "$ci_dir/early" --early "$flow_dir/4_place.odb"

# BAD INPUTS FOR THE FLOORPLAN CHECK
step case_flipped_bank env FLOW_DIR="$flow_dir" CASE_DIR="$ci_dir/case_flipped_bank" $openroad tests/cases/floorplan_flipped_bank.tcl
must_fail floorplan_flipped_bank "FAIL  macro_pins_to_channel" env FLOW_DIR="$ci_dir/case_flipped_bank" $openroad scripts/check_floorplan.tcl
step case_narrow_die env FLOW_DIR="$flow_dir" CASE_DIR="$ci_dir/case_narrow_die" $openroad tests/cases/floorplan_narrow_die.tcl
must_fail floorplan_narrow_die "FAIL  die_width" env FLOW_DIR="$ci_dir/case_narrow_die" $openroad scripts/check_floorplan.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
