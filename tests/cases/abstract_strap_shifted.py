#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# STRAP SHIFTED
# The first M9 strap of VDD moves 0.2 um east in the LEF, so the pin no
# longer matches the DEF. Everything else stays as written.
pin = re.search(r"^  PIN VDD\n.*?^      LAYER M9 ;\n        RECT  (\S+) (\S+) (\S+) (\S+) ;\n", text, re.M | re.S)
if not pin:
    sys.exit(f"abstract_strap_shifted: no M9 shape of VDD in {source}")
x0, y0, x1, y1 = pin.groups()
moved = f"        RECT  {float(x0) + 0.2:.3f} {y0} {float(x1) + 0.2:.3f} {y1} ;\n"
start = pin.start(1) - len("        RECT  ")
open(target, "w").write(text[:start] + moved + text[pin.end():])
print(f"abstract_strap_shifted: moved the VDD strap at x {x0} to {x1} by 0.2 um, wrote {target}")
