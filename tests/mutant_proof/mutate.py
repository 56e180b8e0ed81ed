"""Writes the mutant of wfm_bank that the proof compares with the RTL.

Generated file: the output is the module wfm_bank of rtl/wfm_bank.sv renamed
wfm_bank_mutant, with its register ring_reading renamed ring_reading_reg and
the name ring_reading driven by a constant. With 1 this is mutant 31 of
sign-off's draw ("rtl/wfm_bank.sv:112: g_bank[0].u_bank.ring_reading stuck
at 1"); with 0 it is the bad input, which the proof must refute.

usage: python3 mutate.py RTL OUTPUT VALUE
"""
import sys

rtl, output, value = sys.argv[1], sys.argv[2], sys.argv[3]
if value not in ("0", "1"):
    sys.exit(f"mutate: stuck value must be 0 or 1, not {value}")
text = open(rtl).read()

# Each edit must match exactly as often as stated, so that a change of the
# RTL stops the proof instead of proving something else.
edits = [
    ("module wfm_bank #(", "module wfm_bank_mutant #(", 1),
    ("  logic       ring_reading;      // ring read in the SRAM this cycle\n",
     "  logic       ring_reading_reg;\n  logic       ring_reading;\n"
     f"  assign ring_reading = 1'b{value};\n", 1),
    ("      ring_reading <= ", "      ring_reading_reg <= ", 2),
]
for old, new, count in edits:
    found = text.count(old)
    if found != count:
        sys.exit(f"mutate: '{old.strip()}' found {found} times in {rtl}, expected {count}")
    text = text.replace(old, new)
open(output, "w").write(text)
