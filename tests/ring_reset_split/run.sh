#!/bin/bash
set -uo pipefail

# ARGUMENTS
# rtl or a folder with the same RTL files, then an output folder, then extra
# sources. Every module of an extra source is elaborated as a root beside the
# testbench, so that a defparam file from tests/cases takes effect.
design=${1:-rtl}
[ "$design" = rtl ] || design=$(realpath -m "$design")
output_dir=$(realpath -m "${2:-$(dirname "$0")/../../build/ring_reset_split}")
shift $(($# < 2 ? $# : 2))
extra=()
for source in "$@"; do
    extra+=("$(realpath -m "$source")")
done
cd "$(dirname "$0")/../.."

fail() {
    echo "FAIL ring_reset_split: $*"
    echo "RING RESET SPLIT FAIL"
    exit 1
}

mkdir -p "$output_dir" || fail "cannot create $output_dir"
scripts/sim_cell_models.sh "$output_dir/cells.v" || fail "cannot build the cell models"

# SOURCES
files=$(jq -r '.files[]' design.json) || fail "cannot read design.json"
if [ "$design" = rtl ]; then
    sources=($files)
    name=RTL
else
    sources=()
    for file in $files; do
        sources+=("$design/${file#rtl/}")
    done
    name="RTL in $design"
fi
for source in "${sources[@]}"; do
    [ -r "$source" ] || fail "missing $source"
done
roots=(-s wfm_ring_reset_split_tb)
for source in ${extra[@]+"${extra[@]}"}; do
    [ -r "$source" ] || fail "missing $source"
    modules=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$source")
    [ -n "$modules" ] || fail "no module in $source"
    for module in $modules; do
        roots+=(-s "$module")
    done
    name="$name with $(basename "$source")"
done

# BUILD
# Icarus cannot use the conditional path delays of the clock gate models and
# says so for every flavour. Delays are not used here.
iverilog -g2012 -o "$output_dir/ring_reset_split.vvp" "${roots[@]}" \
    tests/ring_reset_split/wfm_ring_reset_split_tb.sv "${sources[@]}" ${extra[@]+"${extra[@]}"} \
    models/fakeram_256x128.v models/fakeram_256x64.v "$output_dir/cells.v" > "$output_dir/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$output_dir/build.log"
[ $status -eq 0 ] || fail "iverilog stopped, see $output_dir/build.log"
# Icarus only warns when a defparam names no instance.
! grep -q "warning: Scope of .* not found" "$output_dir/build.log" || fail "a defparam names no instance, see $output_dir/build.log"

# RUN
log=$output_dir/ring_reset_split.log
timeout 5m vvp -n "$output_dir/ring_reset_split.vvp" > "$log" 2>&1
status=$?
grep -E "^(frame|T[0-9]|rst_core_n|FAIL|RING RESET SPLIT)" "$log"
[ $status -eq 0 ] || fail "$name: vvp stopped with status $status, see $log"
verdict=$(grep -E "^RING RESET SPLIT (PASS|FAIL)" "$log" | tail -1)
case $verdict in
    "RING RESET SPLIT PASS: "*) echo "PASS ring_reset_split: $name, ${verdict#RING RESET SPLIT PASS: }" ;;
    "RING RESET SPLIT FAIL: "*) fail "$name: ${verdict#RING RESET SPLIT FAIL: }, see $log" ;;
    *) fail "$name: no verdict in $log" ;;
esac
