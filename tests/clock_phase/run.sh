#!/bin/bash
# Divided-clock phase simulation in Icarus, with the kit's cell models renamed
# to the LVT names that the RTL wrappers use. Extra arguments go to vvp.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/clock_phase
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/cells_lvt.v"
iverilog -g2012 -o "$out/phase.vvp" -s wfm_clock_phase_tb \
    tests/clock_phase/wfm_clock_phase_tb.sv "$out/cells_lvt.v" \
    rtl/wfm_clock_mux.sv rtl/wfm_reset_sync.sv rtl/wfm_clock_reset.sv
vvp -n "$out/phase.vvp" "$@" | tee "$out/phase.log"
grep -q "^CLOCK PHASE PASS" "$out/phase.log"
