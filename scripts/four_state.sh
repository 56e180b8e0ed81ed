#!/bin/bash
set -uo pipefail
name=$1
design=$2
output_dir=$3
shift 3

fail() {
    echo "FAIL four_state_$name: $*"
    exit 1
}

mkdir -p "$output_dir" || fail "cannot create $output_dir"
if [ "$design" = rtl ]; then
    sources=$(jq -r '.files[]' design.json) || fail "cannot read design.json"
else
    [ -s "$design" ] || fail "missing netlist $design"
    sources=$design
fi

# BUILD
scripts/sim_cell_models.sh "$output_dir/cells.v" || fail "cannot build the cell models"
# Icarus cannot use the conditional path delays of the clock gate models and
# says so for every flavour. Delays are not used here.
iverilog -g2012 -o "$output_dir/$name.vvp" -s wfm_four_state_tb \
    tests/four_state/wfm_four_state_tb.sv $sources models/fakeram_256x128.v models/fakeram_256x64.v \
    "$output_dir/cells.v" > "$output_dir/$name.build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$output_dir/$name.build.log"
[ $status -eq 0 ] || fail "iverilog stopped, see $output_dir/$name.build.log"

# RUN
timeout 20m vvp -n "$output_dir/$name.vvp" "$@" > "$output_dir/$name.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $output_dir/$name.log"
verdict=$(grep -E "^FOUR STATE (PASS|FAIL)" "$output_dir/$name.log" | tail -1)
case $verdict in
    "FOUR STATE PASS: "*) echo "PASS four_state_$name: ${verdict#FOUR STATE PASS: }" ;;
    "FOUR STATE FAIL: "*) grep "^unknown" "$output_dir/$name.log" | head -5; fail "${verdict#FOUR STATE FAIL: }" ;;
    *) fail "no verdict in $output_dir/$name.log" ;;
esac
