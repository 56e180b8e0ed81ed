#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# M9 BLOCKED
# The OBS section gets M9 back over the whole outline, as write_abstract_lef
# writes it. The check must fail on the M9 obstruction alone.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obs:
    sys.exit(f"abstract_m9_blocked: no SIZE or no OBS section in {source}")
if re.search(r"^\s*LAYER M9 ;", obs.group(1), re.M):
    sys.exit(f"abstract_m9_blocked: {source} blocks M9 already")
blocked = f"    LAYER M9 ;\n      RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
open(target, "w").write(text[:obs.end(1)] + blocked + text[obs.end(1):])
print(f"abstract_m9_blocked: wrote {target}")
