#!/bin/bash
set -uo pipefail
netlist=$1
chain_report=$2
output_dir=$3

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

mkdir -p "$output_dir" || fail "cannot create $output_dir"
[ -s "$netlist" ] || fail "missing netlist $netlist"
[ -s "$chain_report" ] || fail "missing chain report $chain_report"

# EXPECTED CHAINS
# The flow reports every chain as "chain N CLOCK LENGTH registers, ...".
declare -A expected
while read -r line; do
    if [[ $line =~ ^chain\ ([0-9]+)\ [a-z_]+\ ([0-9]+)\ registers, ]]; then
        expected[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
        fail "unreadable line in $chain_report: $line"
    fi
done < "$chain_report"
[ ${#expected[@]} -eq 16 ] || fail "$chain_report lists ${#expected[@]} chains, not 16"
longest=0
for length in "${expected[@]}"; do
    [ "$length" -gt "$longest" ] && longest=$length
done
scan_registers=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_S?[LR]\b' "$netlist")
# Every chain is followed for at least 256 cycles past its length.
cycles=$((longest + 256))

# CHAIN WALK
# The shift measures only lengths, and eleven clk_core chains have the same
# one, so the netlist is also walked from each scan_in port to hold every
# chain's head, tail and clock to the report.
problems=()
python3 scripts/scan_chain_walk.py "$netlist" "$chain_report" > "$output_dir/scan_chain_walk.log" 2>&1
status=$?
if [ $status -gt 1 ] || ! grep -q '^walked ' "$output_dir/scan_chain_walk.log"; then
    problems+=("chain walk stopped: $(tail -1 "$output_dir/scan_chain_walk.log")")
else
    while read -r line; do
        problems+=("$line")
    done < <(grep -v '^walked ' "$output_dir/scan_chain_walk.log")
fi

# BUILD
scripts/sim_cell_models.sh "$output_dir/cells.v" || fail "cannot build the cell models"
iverilog -g2012 -o "$output_dir/scan_shift.vvp" -s wfm_scan_shift_tb \
    tests/scan_shift/wfm_scan_shift_tb.sv "$netlist" models/fakeram_256x128.v models/fakeram_256x64.v \
    "$output_dir/cells.v" > "$output_dir/scan_shift.build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$output_dir/scan_shift.build.log"
[ $status -eq 0 ] || fail "iverilog stopped, see $output_dir/scan_shift.build.log"

# SHIFT
timeout 30m vvp -n "$output_dir/scan_shift.vvp" +cycles=$cycles > "$output_dir/scan_shift.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $output_dir/scan_shift.log"
grep -qE "^SCAN SHIFT (PASS|FAIL)" "$output_dir/scan_shift.log" || fail "no verdict in $output_dir/scan_shift.log"

# COMPARE
total=0
for chain in $(seq 0 15); do
    line=$(grep -E "^chain $chain: " "$output_dir/scan_shift.log")
    if [[ $line =~ ^chain\ $chain:\ length\ ([0-9]+)$ ]]; then
        measured=${BASH_REMATCH[1]}
        total=$((total + measured))
        [ "$measured" -eq "${expected[$chain]}" ] ||
            problems+=("chain $chain shifts through $measured registers, the flow stitched ${expected[$chain]}")
    else
        problems+=("${line:-chain $chain: no result}")
    fi
done
[ "$total" -eq "$scan_registers" ] ||
    problems+=("the chains hold $total registers, the netlist has $scan_registers scan flops")

if [ ${#problems[@]} -gt 0 ]; then
    printf '%s\n' "${problems[@]}" | head -20
    fail "${#problems[@]} problems, see $output_dir/scan_shift.log and $output_dir/scan_chain_walk.log"
fi
echo "PASS scan_shift: 16 chains, $total of $scan_registers scan flops, up to $longest long, heads, tails and clocks as reported, data intact over $cycles cycles"
