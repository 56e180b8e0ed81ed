#!/bin/bash
# Proof for mutant 31 of sign-off's draw, which the bench does not catch:
# rtl/wfm_bank.sv:112, g_bank[0].u_bank.ring_reading stuck at 1.
#
# harness.sv holds bank 0 and its ring crossing twice, once with the RTL
# and once with the mutant, on the same free inputs, and asserts that every
# output that leaves the pair is equal in every cycle. The SRAM read data and
# the two synchronizer outputs are free inputs shared by both copies, and
# both crossing clocks are one clock, so the proof covers every order of
# arrival that the synchronizers can give, cycle by cycle. A cover task
# shows that a bank 0 ring read completes, so the proof is not vacuous.
#
# usage: run.sh [STUCK_VALUE] [WORK_DIR]
#   STUCK_VALUE 1 (default) is mutant 31, which must prove equal;
#   0 is the bad input (ring reads never flagged, so no ring read is
#   acknowledged), which the proof must refute.
set -euo pipefail
value=${1:-1}
work=${2:-build/mutant_proof_$value}
here=tests/mutant_proof
command -v sby >/dev/null || { echo "MUTANT PROOF FAIL: sby is not installed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cp "$here/proof.sby" "$here/harness.sv" "$here/stubs.sv" rtl/wfm_bank.sv rtl/wfm_ring_cdc.sv "$work/"
python3 "$here/mutate.py" rtl/wfm_bank.sv "$work/wfm_bank_mutant.sv" "$value"
cd "$work"
status=0
timeout 20m sby -f proof.sby > sby.log 2>&1 || status=$?
grep -E 'DONE|failed assertion|reached cover|Unreached' sby.log || true
prove=$(grep -c '\[proof_prove\] DONE (PASS' sby.log || true)
cover=$(grep -c '\[proof_cover\] DONE (PASS' sby.log || true)
if [ "$status" -eq 0 ] && [ "$prove" -eq 1 ] && [ "$cover" -eq 1 ]; then
    echo "MUTANT PROOF PASS: ring_reading stuck at $value changes no output of the pair, and the covers are reached"
else
    echo "MUTANT PROOF FAIL: ring_reading stuck at $value (sby status $status, prove passed $prove, cover passed $cover; see $work/sby.log)"
    exit 1
fi
