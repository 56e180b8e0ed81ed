#!/bin/bash
set -uo pipefail

# ARGUMENTS
# rtl or a netlist, then an output folder, then plusargs for every seed's run
# (for example +spacing=901). CLOCK_PHASE_SEEDS lists the seeds.
design=rtl
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
    design=$1
    shift
fi
[ "$design" = rtl ] || design=$(realpath -m "$design")
output_dir=$(dirname "$0")/../../build/clock_phase
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
    output_dir=$1
    shift
fi
output_dir=$(realpath -m "$output_dir")
cd "$(dirname "$0")/../.."
seeds=${CLOCK_PHASE_SEEDS-1 2 3 4}

fail() {
    echo "FAIL clock_phase: $*"
    echo "CLOCK PHASE FAIL"
    exit 1
}

mkdir -p "$output_dir" || fail "cannot create $output_dir"
scripts/sim_cell_models.sh "$output_dir/cells.v" || fail "cannot build the cell models"
probes=$output_dir/clock_phase_probes.svh

# PROBES
# In the RTL the divider is a counter variable and takes its start state by
# assignment. In a netlist its registers are kit cells whose state sits in a
# primitive, which cannot be assigned, so their outputs are forced from time 0
# to the first falling clk_core edge. The first rising edge then loads the
# cells from the forced values.
if [ "$design" = rtl ]; then
    sources=$(jq -r '.files[]' design.json) || fail "cannot read design.json"
    name=RTL
    {
        echo '`define HALF_ROOT dut.u_clock_reset.u_half_mux.u_mux.Y'
        echo '`define QUARTER_ROOT dut.u_clock_reset.u_quarter_mux.u_mux.Y'
        echo '`define RING_ROOT dut.u_clock_reset.u_ring_mux.u_mux.Y'
        echo '`define SET_START_STATE(half, quarter, sampled) begin dut.u_clock_reset.divider[0] = half; dut.u_clock_reset.divider[1] = quarter; dut.u_clock_reset.div_sync_sampled = sampled; end'
        echo '`define RELEASE_START_STATE'
    } > "$probes"
else
    [ -s "$design" ] || fail "missing netlist $design"
    sources=$design
    name="netlist $design (sha256 $(sha256sum "$design" | cut -d' ' -f1))"

    # Divider registers are the flops of u_clock_reset outside the reset
    # synchronizers. Synthesis names the counter bits after the mux input
    # that each one drives.
    registers=$(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_S?[LR]\s+\\u_clock_reset\.[^ ]+' "$design" |
        awk '$1 ~ /^(S?DFF|SDF|ASYNC_DFF)/ && $2 !~ /_reset_sync\./ {print $1, $2}')
    find_register() {
        local role=$1 pattern=$2 found
        found=$(printf '%s\n' "$registers" | awk -v pattern="$pattern" '$2 ~ pattern')
        [ "$(printf '%s\n' "$found" | grep -c .)" -eq 1 ] ||
            fail "expected one $role register in $design, found: $(printf '%s' "$found" | tr '\n' ';')"
        local cell=${found%% *}
        local output
        output=$(grep -oE "^module $cell \([A-Z]+" "$output_dir/cells.v" | awk -F'(' '{print $2}')
        [ -n "$output" ] || fail "no model of $cell"
        echo "dut.${found#* } .$output"
    }
    half=$(find_register half 'half_mux|divider[[]0') || { echo "$half"; exit 1; }
    quarter=$(find_register quarter 'quarter_mux|divider[[]1') || { echo "$quarter"; exit 1; }
    sampled=$(find_register div_sync 'div_sync') || { echo "$sampled"; exit 1; }
    for mux in half quarter ring; do
        grep -qE "^\s*AO22[A-Za-z0-9]*_ASAP7_75t_S?[LR]\s+\\\\u_clock_reset\.u_${mux}_mux\.u_mux\s" "$design" ||
            fail "no mux cell u_clock_reset.u_${mux}_mux.u_mux in $design"
    done
    {
        echo '`define HALF_ROOT dut.\u_clock_reset.u_half_mux.u_mux .Y'
        echo '`define QUARTER_ROOT dut.\u_clock_reset.u_quarter_mux.u_mux .Y'
        echo '`define RING_ROOT dut.\u_clock_reset.u_ring_mux.u_mux .Y'
        echo "\`define SET_START_STATE(half, quarter, sampled) begin force $half = half; force $quarter = quarter; force $sampled = sampled; end"
        echo "\`define RELEASE_START_STATE begin release $half; release $quarter; release $sampled; end"
    } > "$probes"
fi

# BUILD
# Icarus cannot use the conditional path delays of the clock gate models and
# says so for every flavour. Delays are not used here.
iverilog -g2012 -I "$output_dir" -o "$output_dir/clock_phase.vvp" -s wfm_clock_phase_tb \
    tests/clock_phase/wfm_clock_phase_tb.sv $sources models/fakeram_256x128.v models/fakeram_256x64.v \
    "$output_dir/cells.v" > "$output_dir/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$output_dir/build.log"
[ $status -eq 0 ] || fail "iverilog stopped, see $output_dir/build.log"

# RUN
failed=()
checked=0
latest=0
for seed in $seeds; do
    log=$output_dir/seed_$seed.log
    timeout 10m vvp -n "$output_dir/clock_phase.vvp" +seed="$seed" "$@" > "$log" 2>&1
    status=$?
    grep -E "^(seed|FAIL|the tile|CLOCK PHASE)" "$log"
    verdict=$(grep -E "^CLOCK PHASE (PASS|FAIL)" "$log" | tail -1)
    if [ $status -ne 0 ]; then
        failed+=("seed $seed: vvp stopped with status $status")
    elif [[ $verdict =~ ^CLOCK\ PHASE\ PASS:\ seed\ [0-9]+,\ ([0-9]+)\ edges\ .*\ latest\ rise\ ([0-9.]+)\ ns ]]; then
        checked=$((checked + BASH_REMATCH[1]))
        latest=$(printf '%s\n' "$latest" "${BASH_REMATCH[2]}" | sort -g | tail -1)
    else
        first=$(grep -m1 '^FAIL ' "$log" | cut -c6-)
        failed+=("seed $seed: ${first:-${verdict:-no verdict}} (see $log)")
    fi
done

[ "$checked" -gt 0 ] || [ ${#failed[@]} -gt 0 ] || failed+=("no seed was run")
if [ ${#failed[@]} -gt 0 ]; then
    fail "$name: $(IFS=';'; echo "${failed[*]}" | sed 's/;/; /g')"
fi
echo "PASS clock_phase: $name, seeds $seeds, $checked clk_core edges checked, divided clocks rise at most $latest ns after clk_core"
echo "CLOCK PHASE PASS"
