#!/usr/bin/env python3
import itertools
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# SWAPPED ENDS
# The first two clk_core chains of equal length trade head and tail names in
# the report. Lengths stay as stitched, so the shift alone still passes and
# the check must fail on the chain ends.
line_format = re.compile(r"^(chain (\d+) clk_core (\d+) registers), (head \S+, tail \S+)$")
matches = [line_format.match(line) for line in lines]
pairs = [(first, second) for first, second in itertools.combinations(range(len(lines)), 2)
         if matches[first] and matches[second] and matches[first].group(3) == matches[second].group(3)
         and matches[first].group(4) != matches[second].group(4)]
if not pairs:
    sys.exit(f"scan_swapped_ends: no two clk_core chains of equal length in {source}")
first, second = pairs[0]
lines[first] = f"{matches[first].group(1)}, {matches[second].group(4)}"
lines[second] = f"{matches[second].group(1)}, {matches[first].group(4)}"
open(target, "w").write("\n".join(lines) + "\n")
print(f"scan_swapped_ends: wrote {target}, ends of chains {matches[first].group(2)} and {matches[second].group(2)} swapped")
