#!/usr/bin/env python3
# Usage: abstract_keepouts.py BLOATED.lef OUT.lef
#
# write_abstract_lef -bloat_occupied_layers blocks the whole outline on every
# layer the tile uses. The keep-outs of the integration notes leave M1 to M7
# and the Vt layers so, block M8 only between the supply straps, and leave M9
# open beside its straps. Anything unexpected in the input stops the script.

import re
import sys

KEEP_LAYERS = {"M8", "M9"}


def fail(message):
    sys.exit(f"abstract_keepouts: {message}")


def parse_rects(lines):
    """Rectangles by layer from the LAYER and RECT lines of a PORT or OBS."""
    layer = None
    rects = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail(f"RECT before any LAYER: {line.strip()}")
            if len(words) != 5:
                fail(f"unparsed RECT line: {line.strip()}")
            rects.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
    return rects


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_keepouts.py BLOATED.lef OUT.lef")
    text = open(sys.argv[1]).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the macro")
    width, height = float(size.group(1)), float(size.group(2))
    outline = (0.0, 0.0, width, height)

    # Supply straps: the PORT shapes of every pin with USE POWER or GROUND.
    supply = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*USE (POWER|GROUND)\s*;", body, re.M):
            continue
        for layer, rects in parse_rects(body.splitlines()).items():
            supply.setdefault(layer, []).extend((match.group(1), r) for r in rects)
    for layer in KEEP_LAYERS:
        if not supply.get(layer):
            fail(f"no supply pin shapes on {layer}")

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail("no OBS section")
    obs_lines = obs.group(1).splitlines(keepends=True)
    obs_rects = parse_rects(obs_lines)
    for layer in KEEP_LAYERS:
        if obs_rects.get(layer) != [outline]:
            fail(f"{layer} obstruction is {obs_rects.get(layer)}, expected the outline {outline}")

    # M8: straps run the full width; the obstruction covers the bands between.
    straps = []
    for net, (x0, y0, x1, y1) in supply["M8"]:
        if x1 - x0 < 1.0:
            continue  # the pin stubs that write_abstract_lef adds at the edges lie inside a strap
        if x0 > 0.0 or x1 < width:
            fail(f"M8 supply shape of {net} {(x0, y0, x1, y1)} does not run the full width")
        straps.append((y0, y1))
    for net, (x0, y0, x1, y1) in supply["M8"]:
        if not any(low <= y0 and y1 <= high for low, high in straps):
            fail(f"M8 supply shape of {net} {(x0, y0, x1, y1)} lies outside every strap")
    bands = []
    edge = 0.0
    for low, high in merge(straps):
        if low > edge:
            bands.append((0.0, edge, width, low))
        edge = max(edge, high)
    if edge < height:
        bands.append((0.0, edge, width, height))

    # M9: straps run vertically across the tile and carry no obstruction.
    for net, (x0, y0, x1, y1) in supply["M9"]:
        if y1 - y0 < 0.9 * height:
            fail(f"M9 supply shape of {net} {(x0, y0, x1, y1)} does not cross the tile")

    # Rebuild the OBS section: every layer but M8 and M9 as written, then M8.
    kept = []
    layer = None
    for line in obs_lines:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if layer not in KEEP_LAYERS:
            kept.append(line)
    kept.append("    LAYER M8 ;\n")
    for x0, y0, x1, y1 in bands:
        kept.append(f"     RECT  {fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)} ;\n")
    new_text = text[: obs.start(1)] + "".join(kept) + text[obs.end(1):]
    with open(sys.argv[2], "w") as out:
        out.write(new_text)
    print(f"abstract_keepouts: M8 blocked in {len(bands)} bands between {len(straps)} straps, "
          f"M9 open beside {len(supply['M9'])} strap shapes, other layers as written")


if __name__ == "__main__":
    main()
