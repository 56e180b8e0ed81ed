#!/usr/bin/env python3
import pathlib
import re
import sys

FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
STRAP_LAYERS = ["M8", "M9"]
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KIT_VIA = re.compile(r"^VIA(\d)(\d)$")
SINGLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "NETS", "COMPONENTS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
NET_ATTRIBUTES = [["+", "USE"], ["+", "SOURCE"], ["+", "NONDEFAULTRULE"], ["+", "WEIGHT"]]


class Unreadable(Exception):
    pass


# REGIONS
# A region is a list of rectangles (x0, y0, x1, y1) in DEF units. Set
# operations run on the grid of all edges, and every result is brought to one
# canonical list, so that two regions are equal when their lists are.
def grid(*regions):
    xs = sorted({x for region in regions for r in region for x in (r[0], r[2])})
    ys = sorted({y for region in regions for r in region for y in (r[1], r[3])})
    return xs, ys


def cells(region, xs, ys):
    column_of = {x: i for i, x in enumerate(xs)}
    row_of = {y: j for j, y in enumerate(ys)}
    covered = set()
    for x0, y0, x1, y1 in region:
        if x0 >= x1 or y0 >= y1:
            continue
        columns = range(column_of[x0], column_of[x1])
        rows = range(row_of[y0], row_of[y1])
        covered.update((i, j) for i in columns for j in rows)
    return covered


def to_region(covered, xs, ys):
    rows_of = {}
    for i, j in covered:
        rows_of.setdefault(i, []).append(j)
    slabs = []
    for i in range(len(xs) - 1):
        runs = []
        for j in sorted(rows_of.get(i, [])):
            if runs and runs[-1][1] == ys[j]:
                runs[-1][1] = ys[j + 1]
            else:
                runs.append([ys[j], ys[j + 1]])
        runs = [tuple(run) for run in runs]
        if slabs and slabs[-1][1] == xs[i] and slabs[-1][2] == runs:
            slabs[-1][1] = xs[i + 1]
        else:
            slabs.append([xs[i], xs[i + 1], runs])
    return [(x0, y0, x1, y1) for x0, x1, runs in slabs for y0, y1 in runs]


def canonical(region):
    xs, ys = grid(region)
    return to_region(cells(region, xs, ys), xs, ys)


def combine(first, second, operation):
    xs, ys = grid(first, second)
    return to_region(operation(cells(first, xs, ys), cells(second, xs, ys)), xs, ys)


def components(region):
    rects = canonical(region)
    parent = list(range(len(rects)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(rects):
        for j, b in enumerate(rects[:i]):
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                if min(a[2], b[2]) - max(a[0], b[0]) > 0 or min(a[3], b[3]) - max(a[1], b[1]) > 0:
                    parent[root(i)] = root(j)
    groups = {}
    for i, rect in enumerate(rects):
        groups.setdefault(root(i), []).append(rect)
    return sorted(groups.values())


def bounds(region):
    return (min(r[0] for r in region), min(r[1] for r in region), max(r[2] for r in region), max(r[3] for r in region))


def area(region):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in region)


def transform(rect, orient, x, y):
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = {"N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px),
                  "FN": (-px, py), "FS": (px, -py), "FW": (py, px), "FE": (-py, -px)}[orient]
        corners.append((px + x, py + y))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# LEF
def read_lef(path, units):
    lef = {"macros": [], "size": None, "pins": {}, "obs": None, "end": False, "units": None}
    state = ["top"]
    pin = None
    layer = None

    def micron(word, line_number):
        value = float(word) * units
        if abs(value - round(value)) > 1e-6:
            raise Unreadable(f"{path}:{line_number}: {word} is off the DEF grid")
        return round(value)

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        where = state[-1]
        statement = words[-1] == ";"
        if where == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and statement:
                continue
            if line == "UNITS":
                state.append("units")
            elif key == "MACRO" and len(words) == 2:
                lef["macros"].append(words[1])
                state.append("macro")
            elif line == "END LIBRARY":
                lef["end"] = True
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
        elif where == "units":
            if key == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and statement:
                lef["units"] = float(words[2])
            elif line == "END UNITS":
                state.pop()
            elif not (len(words) == 4 and statement):
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
        elif where == "macro":
            if key == "SIZE" and len(words) == 5 and words[2] == "BY" and statement:
                lef["size"] = (micron(words[1], number), micron(words[3], number))
            elif key in ("ORIGIN", "FOREIGN") and statement:
                coordinates = words[-3:-1] if key == "FOREIGN" else words[1:3]
                if key == "ORIGIN" or len(words) >= 5:
                    if [float(w) for w in coordinates] != [0.0, 0.0]:
                        raise Unreadable(f"{path}:{number}: {key} is not 0 0: {raw.strip()}")
            elif key in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ") and statement:
                pass
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": {}}
                if pin["name"] in lef["pins"]:
                    raise Unreadable(f"{path}:{number}: pin {pin['name']} given twice")
                lef["pins"][pin["name"]] = pin
                state.append("pin")
            elif line == "OBS":
                if lef["obs"] is not None:
                    raise Unreadable(f"{path}:{number}: second OBS section")
                lef["obs"] = {}
                layer = None
                state.append("obs")
            elif key == "END" and len(words) == 2 and words[1] == lef["macros"][-1]:
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
        elif where == "pin":
            if key in ("DIRECTION", "USE") and len(words) == 3 and statement:
                pin[key.lower()] = words[1]
            elif (key.startswith("ANTENNA") or key in ("SHAPE", "PROPERTY", "TAPERRULE")) and statement:
                pass
            elif line == "PORT":
                layer = None
                state.append("port")
            elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
        elif where in ("port", "obs"):
            shapes = pin["shapes"] if where == "port" else lef["obs"]
            if key == "LAYER" and statement and len(words) >= 3:
                layer = words[1]
                shapes.setdefault(layer, [])
            elif key == "RECT" and statement and layer:
                values = words[3:-1] if words[1] == "MASK" else words[1:-1]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
                x0, y0, x1, y1 = (micron(w, number) for w in values)
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif where == "port" and key == "CLASS" and statement:
                pass
            elif line == "END":
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
    if state != ["top"]:
        raise Unreadable(f"{path}: ends inside a {state[-1]} section")
    return lef


# DEF
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def via_layers(name, vias):
    if name in vias:
        return set(vias[name])
    # Vias of the kit's technology LEF are not written into the DEF; their
    # names give the layers (VIA78 joins M7 and M8).
    kit = KIT_VIA.match(name)
    if kit:
        return {f"M{kit.group(1)}", f"M{kit.group(2)}"}
    return None


def read_via(words):
    name = words[1]
    shapes = {}
    fields = {}
    i = 2
    while i < len(words):
        if words[i] != "+":
            raise Unreadable(f"via {name}: unparsed at {words[i]}")
        key = words[i + 1]
        i += 2
        if key == "RECT":
            layer = words[i]
            x0, y0, x1, y1 = int(words[i + 2]), int(words[i + 3]), int(words[i + 6]), int(words[i + 7])
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 9
        else:
            values = []
            while i < len(words) and words[i] != "+":
                values.append(words[i])
                i += 1
            fields[key] = values
    if "VIARULE" in fields:
        cut_x, cut_y = (int(w) for w in fields["CUTSIZE"])
        space_x, space_y = (int(w) for w in fields["CUTSPACING"])
        bottom, cut, top = fields["LAYERS"]
        rows, columns = (int(w) for w in fields.get("ROWCOL", ["1", "1"]))
        enclosure = [int(w) for w in fields["ENCLOSURE"]]
        origin = [int(w) for w in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(w) for w in fields.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x = origin[0] + dx
            y = origin[1] + dy
            half_x = width / 2 + ex
            half_y = height / 2 + ey
            shapes.setdefault(layer, []).append((x - half_x, y - half_y, x + half_x, y + half_y))
        shapes.setdefault(cut, [])
    elif not shapes:
        raise Unreadable(f"via {name}: neither a via rule nor rectangles")
    return name, shapes


def read_special_net(words, vias, problems):
    name = words[1]
    use = None
    shapes = {}
    i = 2

    def point(i, last):
        if words[i] != "(" or ")" not in words[i + 3:i + 5]:
            raise Unreadable(f"special net {name}: unparsed point at {' '.join(words[i:i + 5])}")
        x = last[0] if words[i + 1] == "*" else int(words[i + 1])
        y = last[1] if words[i + 2] == "*" else int(words[i + 2])
        extension = 0
        if words[i + 3] != ")":
            extension = int(words[i + 3])
            i += 1
        return i + 4, (x, y, extension)

    while i < len(words) and words[i] == "(":
        i = words.index(")", i) + 1
    while i < len(words):
        if words[i] != "+":
            raise Unreadable(f"special net {name}: unparsed at {words[i]}")
        key = words[i + 1]
        i += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                i += 1
            while True:
                layer, width = words[i], int(words[i + 1])
                i += 2
                points = []
                while i < len(words):
                    if words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                        i += 3
                    elif words[i] == "(":
                        i, spot = point(i, points[-1] if points else (0, 0, 0))
                        if points:
                            (xa, ya, ea), (xb, yb, eb) = points[-1], spot
                            half = width / 2
                            if xa == xb:
                                (low, low_end), (high, high_end) = sorted([(ya, ea), (yb, eb)])
                                rect = (xa - half, low - low_end, xa + half, high + high_end)
                                shapes.setdefault(layer, []).append(rect)
                            elif ya == yb:
                                (low, low_end), (high, high_end) = sorted([(xa, ea), (xb, eb)])
                                rect = (low - low_end, ya - half, high + high_end, ya + half)
                                shapes.setdefault(layer, []).append(rect)
                            else:
                                raise Unreadable(f"special net {name}: diagonal wire on {layer}")
                        points.append(spot)
                    elif words[i] in ("NEW", "+", ";"):
                        break
                    else:
                        via = words[i]
                        i += 1
                        orient = "N"
                        if i < len(words) and words[i] in ORIENTS:
                            orient = words[i]
                            i += 1
                        steps = [(0, 0)]
                        if i < len(words) and words[i] == "DO":
                            count_x, count_y = int(words[i + 1]), int(words[i + 3])
                            step_x, step_y = int(words[i + 5]), int(words[i + 6])
                            steps = [(a * step_x, b * step_y) for a in range(count_x) for b in range(count_y)]
                            i += 7
                        layers = via_layers(via, vias)
                        if layers is None or not points:
                            raise Unreadable(f"special net {name}: unknown via {via}")
                        if via not in vias:
                            if layers & set(STRAP_LAYERS):
                                problems.append(f"special net {name}: via {via} on {'/'.join(sorted(layers))} "
                                                f"has no geometry in the DEF")
                            continue
                        for via_layer, rects in vias[via].items():
                            for rect in rects:
                                for dx, dy in steps:
                                    shapes.setdefault(via_layer, []).append(
                                        transform(rect, orient, points[-1][0] + dx, points[-1][1] + dy))
                if i < len(words) and words[i] == "NEW":
                    i += 1
                    continue
                break
        elif key == "RECT":
            layer = words[i]
            x0, y0, x1, y1 = int(words[i + 2]), int(words[i + 3]), int(words[i + 6]), int(words[i + 7])
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            i += 9
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"special net {name}: + {key} is not read by this check")
        else:
            values = []
            while i < len(words) and words[i] != "+":
                values.append(words[i])
                i += 1
            if key == "USE":
                use = values[0]
    return name, use, shapes


def read_pin(words):
    name = words[1]
    pin = {"name": name, "special": False, "use": "SIGNAL", "direction": None, "shapes": {}}
    pending = []
    i = 2
    while i < len(words):
        if words[i] != "+":
            raise Unreadable(f"pin {name}: unparsed at {words[i]}")
        key = words[i + 1]
        i += 2
        if key == "SPECIAL":
            pin["special"] = True
        elif key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[i]
            i += 1
        elif key == "PORT":
            if pending:
                raise Unreadable(f"pin {name}: port without placement")
        elif key == "LAYER":
            layer = words[i]
            i += 1
            while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            x0, y0, x1, y1 = int(words[i + 1]), int(words[i + 2]), int(words[i + 5]), int(words[i + 6])
            pending.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            i += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[i + 1]), int(words[i + 2]), words[i + 4]
            if orient not in ORIENTS:
                raise Unreadable(f"pin {name}: orientation {orient}")
            for layer, rect in pending:
                pin["shapes"].setdefault(layer, []).append(transform(rect, orient, x, y))
            pending = []
            i += 5
        else:
            raise Unreadable(f"pin {name}: + {key} is not read by this check")
    if pending:
        raise Unreadable(f"pin {name}: shapes without placement")
    return pin


def route_layers(words, vias):
    layers = set()
    i = 0
    if words[0] == "+":
        i = 1
    if words[i] == "NOSHIELD" or words[i] in ("ROUTED", "FIXED", "COVER", "NEW"):
        layers.add(words[i + 1])
        i += 2
    else:
        return None
    while i < len(words):
        word = words[i]
        if word == "(":
            i = words.index(")", i) + 1
        elif word in ("TAPER", "VIRTUAL", ";"):
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "RECT":
            i = words.index(")", i) + 1
        elif word in ORIENTS:
            i += 1
        else:
            via = via_layers(word, vias)
            if via is None:
                return None
            layers |= via
            i += 1
    return layers


def read_def(path):
    design = {"units": None, "die": None, "name": None, "vias": {}, "pins": {}, "special": {}, "signal_layers": {},
              "end": False, "sections": set()}
    problems = []
    with path.open() as handle:
        lines = iter(enumerate(handle, 1))
        for number, raw in lines:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = tokens_of(line)
            key = words[0]
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif key == "DESIGN":
                design["name"] = words[1]
            elif key == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}:{number}: the die is not a rectangle: {line}")
                design["die"] = tuple(numbers)
            elif key in SINGLE_STATEMENTS:
                pass
            elif line == "END DESIGN":
                design["end"] = True
            elif key in SECTIONS:
                design["sections"].add(key)
                statement = []
                net = None
                for number, raw in lines:
                    line = raw.strip()
                    if line == f"END {key}":
                        break
                    if key not in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
                        continue
                    if key == "NETS":
                        words = tokens_of(line)
                        if not words or words[0] in ("-", "(", ";") or words[:2] in NET_ATTRIBUTES:
                            if words and words[0] == "-":
                                net = words[1]
                            continue
                        layers = route_layers(words, design["vias"])
                        if layers is None:
                            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
                        for layer in layers & set(STRAP_LAYERS):
                            design["signal_layers"].setdefault(layer, []).append(net)
                        continue
                    statement.extend(tokens_of(line))
                    if statement and statement[-1] == ";":
                        statement.pop()
                        if statement[0] != "-":
                            raise Unreadable(f"{path}:{number}: unparsed statement in {key}: {' '.join(statement[:8])}")
                        if key == "VIAS":
                            name, shapes = read_via(statement)
                            design["vias"][name] = shapes
                        elif key == "PINS":
                            pin = read_pin(statement)
                            design["pins"][pin["name"]] = pin
                        else:
                            name, use, shapes = read_special_net(statement, design["vias"], problems)
                            design["special"][name] = (use, shapes)
                        statement = []
                else:
                    raise Unreadable(f"{path}: no END {key}")
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    return design, problems


# STRAP GEOMETRY
def um(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def box_text(rect, units):
    return f"x {um(rect[0], units)} to {um(rect[2], units)}, y {um(rect[1], units)} to {um(rect[3], units)} um"


def listed(groups, units):
    text = "; ".join(box_text(bounds(group), units) for group in groups[:3])
    return text + (f" and {len(groups) - 3} more" if len(groups) > 3 else "")


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def shapes_text(shapes, units):
    text = "; ".join(f"{layer} {box_text(rect, units)}" for layer in sorted(shapes) for rect in shapes[layer])
    return text or "no shape"


def spread(values, units):
    low, high = min(values), max(values)
    return f"{um(low, units)} um" if low == high else f"{um(low, units)} to {um(high, units)} um"


def strap_geometry(layer, net, region, size, units, problems):
    straps = []
    for group in components(region):
        box = bounds(group)
        if area(group) != (box[2] - box[0]) * (box[3] - box[1]):
            problems.append(f"{layer} {net}: a strap is not a plain rectangle ({box_text(box, units)})")
        straps.append(box)
    horizontal = [s for s in straps if s[2] - s[0] > s[3] - s[1]]
    vertical = [s for s in straps if s not in horizontal]
    expected = "horizontal" if layer == "M8" else "vertical"
    wrong = vertical if layer == "M8" else horizontal
    for strap in wrong:
        problems.append(f"{layer} {net}: strap at {box_text(strap, units)} is not {expected}")
    if layer == "M8":
        short = [[strap] for strap in horizontal if strap[0] != 0 or strap[2] != size[0]]
        if short:
            problems.append(f"M8 {net}: {count(len(short), 'strap')} short of the full width, "
                            f"at {listed(short, units)}")
        low, high, axis, cross = 1, 3, "y", "x"
        chosen = sorted(horizontal, key=lambda s: s[1])
    else:
        low, high, axis, cross = 0, 2, "x", "y"
        chosen = sorted(vertical, key=lambda s: s[0])
    if not chosen:
        return f"{layer} {net}: no {expected} strap"
    widths = [s[high] - s[low] for s in chosen]
    centres = [(s[high] + s[low]) / 2 for s in chosen]
    pitches = [b - a for a, b in zip(centres, centres[1:])]
    span = (min(s[low ^ 1] for s in chosen), max(s[high ^ 1] for s in chosen))
    return (f"{layer} {net}: {len(chosen)} {expected} straps, width {spread(widths, units)}, "
            f"pitch {spread(pitches, units) if pitches else 'none'}, first at {axis} {um(chosen[0][low], units)} um "
            f"(centre {um(centres[0], units)} um), span {cross} {um(span[0], units)} to {um(span[1], units)} um")


# CHECKS
def judge(lef, design, problems):
    notes = []
    units = design["units"]
    if design["die"] is None or lef["size"] is None:
        problems.append("no DIEAREA in the DEF or no SIZE in the LEF")
        return notes, None
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0):
        problems.append(f"the DEF die starts at ({x0} {y0}), not at the origin")
    if lef["size"] != (x1 - x0, y1 - y0):
        problems.append(f"SIZE: {um(lef['size'][0], units)} by {um(lef['size'][1], units)} um in the LEF, DEF die "
                        f"{um(x1 - x0, units)} by {um(y1 - y0, units)} um")
    size = lef["size"]
    outline = [(0, 0, size[0], size[1])]
    obs = lef["obs"] or {}

    # OBS over the whole outline
    for layer in FULL_LAYERS:
        if canonical(obs.get(layer, [])) != outline:
            covered = listed(components(obs.get(layer, [])), units) or "nothing"
            problems.append(f"{layer}: OBS at {covered}, not the whole outline")
    for layer in sorted(set(obs) - set(FULL_LAYERS) - set(STRAP_LAYERS)):
        problems.append(f"{layer}: OBS on a layer that the keep-outs do not name")

    # supply pins against the special wires
    lef_supply = {name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    def_supply = {name for name, (use, _) in design["special"].items() if use in SUPPLY_USES}
    if lef_supply != def_supply or not def_supply:
        problems.append(f"supply: LEF pins {' '.join(sorted(lef_supply)) or 'none'}, "
                        f"DEF special nets {' '.join(sorted(def_supply)) or 'none'}")
    # The 0.04 um stubs that write_abstract_lef adds at the edges lie inside
    # the straps, so the merged regions of LEF and DEF are compared.
    straps = {}
    for net in sorted(lef_supply & def_supply):
        pin = lef["pins"][net]
        for layer in sorted(set(pin["shapes"]) - set(STRAP_LAYERS)):
            problems.append(f"{net}: LEF pin shapes on {layer}, the keep-outs give supply pins on M8 and M9 only")
        wires = design["special"][net][1]
        for layer in STRAP_LAYERS:
            lef_region = canonical(pin["shapes"].get(layer, []))
            def_region = canonical(wires.get(layer, []))
            straps[(layer, net)] = lef_region
            if not def_region:
                problems.append(f"{layer} {net}: no special wire in the DEF")
            missing = components(combine(def_region, lef_region, lambda a, b: a - b))
            if missing:
                problems.append(f"{layer} {net}: DEF strap metal missing from the LEF pin at {listed(missing, units)}")
            extra = components(combine(lef_region, def_region, lambda a, b: a - b))
            if extra:
                problems.append(f"{layer} {net}: LEF pin shape outside the DEF straps at {listed(extra, units)}")
            if lef_region:
                notes.append(strap_geometry(layer, net, lef_region, size, units, problems))

    # M8 bands and M9
    supply_m8 = canonical([r for (layer, _), region in straps.items() if layer == "M8" for r in region])
    obs_m8 = canonical(obs.get("M8", []))
    if not obs_m8:
        problems.append("M8: no OBS")
    overlaps = components(combine(obs_m8, supply_m8, lambda a, b: a & b))
    if overlaps:
        problems.append(f"M8: OBS overlaps the supply pins in {count(len(overlaps), 'place')}, "
                        f"at {listed(overlaps, units)}")
    if canonical(obs_m8 + supply_m8) != outline:
        gaps = components(combine(outline, obs_m8 + supply_m8, lambda a, b: a - b))
        outside = components(combine(obs_m8 + supply_m8, outline, lambda a, b: a - b))
        problems.append(f"M8: OBS and supply pins leave {count(len(gaps), 'gap')} in the outline and "
                        f"{count(len(outside), 'shape')} outside it, gaps at {listed(gaps, units) or 'none'}")
    if obs.get("M9"):
        problems.append(f"M9: OBS at {listed(components(obs['M9']), units)}, the keep-outs give none")

    # signal pins
    lef_signal = {name for name in lef["pins"] if name not in lef_supply}
    def_signal = {name for name, pin in design["pins"].items() if not pin["special"] and pin["use"] not in SUPPLY_USES}
    for name in sorted(lef_signal - def_signal)[:5]:
        problems.append(f"pin {name}: in the LEF, not a signal pin of the DEF")
    for name in sorted(def_signal - lef_signal)[:5]:
        problems.append(f"pin {name}: in the DEF, not a signal pin of the LEF")
    if lef_signal != def_signal:
        problems.append(f"signal pins: {len(lef_signal - def_signal)} only in the LEF, "
                        f"{len(def_signal - lef_signal)} only in the DEF")
    mismatched = []
    for name in sorted(lef_signal & def_signal):
        lef_pin, def_pin = lef["pins"][name], design["pins"][name]
        lef_shapes = {layer: canonical(rects) for layer, rects in lef_pin["shapes"].items() if canonical(rects)}
        def_shapes = {layer: canonical(rects) for layer, rects in def_pin["shapes"].items() if canonical(rects)}
        if lef_shapes != def_shapes or lef_pin["direction"] != def_pin["direction"]:
            mismatched.append(f"pin {name}: LEF {lef_pin['direction']} {shapes_text(lef_shapes, units)}, "
                              f"DEF {def_pin['direction']} {shapes_text(def_shapes, units)}")
        for layer in set(lef_shapes) & set(STRAP_LAYERS):
            problems.append(f"pin {name}: signal pin on {layer}")
    problems.extend(mismatched[:5])
    if mismatched:
        problems.append(f"signal pins: {len(mismatched)} differ from the DEF in shape or direction")
    for name in sorted(def_signal):
        for layer in set(design["pins"][name]["shapes"]) & set(STRAP_LAYERS):
            problems.append(f"pin {name}: DEF signal pin on {layer}")

    # signal wires on M8 and M9
    for layer in STRAP_LAYERS:
        nets = design["signal_layers"].get(layer, [])
        if nets:
            problems.append(f"{layer}: signal routing in {count(len(nets), 'place')}, first on net {nets[0]}")
    for name, (use, shapes) in design["special"].items():
        if use not in SUPPLY_USES:
            for layer in set(shapes) & set(STRAP_LAYERS):
                problems.append(f"{layer}: special net {name} (USE {use}) is not a supply")

    counts = {layer: sum(len(components(straps[(layer, net)])) for net in sorted(lef_supply & def_supply))
              for layer in STRAP_LAYERS}
    summary = (f"M1 to M7 and {len(FULL_LAYERS) - 7} Vt layers blocked over "
               f"{um(size[0], units)} x {um(size[1], units)} um, M8 blocked in {len(components(obs_m8))} bands "
               f"beside {counts['M8']} supply straps, M9 open with {counts['M9']} supply straps, "
               f"{len(lef_signal & def_signal) - len(mismatched)} of {len(def_signal)} signal pins as in the DEF")
    return notes, summary


def main():
    if len(sys.argv) != 3:
        print("FAIL abstract: usage check_abstract.py LEF DEF")
        return 1
    lef_path, def_path = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    problems = []
    notes = []
    summary = None
    try:
        for path in (lef_path, def_path):
            if not path.is_file():
                raise Unreadable(f"missing file {path}")
        design, problems = read_def(def_path)
        for section in ("PINS", "SPECIALNETS", "NETS"):
            if section not in design["sections"]:
                problems.append(f"{def_path}: no {section} section")
        if not design["end"] or design["units"] is None:
            problems.append(f"{def_path}: no UNITS or no END DESIGN")
        lef = read_lef(lef_path, design["units"] or 1000)
        if len(lef["macros"]) != 1 or lef["macros"][0] != design["name"]:
            problems.append(f"{lef_path}: macros {lef['macros']}, expected {design['name']} alone")
        if lef["obs"] is None:
            problems.append(f"{lef_path}: no OBS section")
        if not lef["end"] or lef["units"] is None:
            problems.append(f"{lef_path}: no DATABASE MICRONS or no END LIBRARY")
        if design["units"]:
            notes, summary = judge(lef, design, problems)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        problems.append(f"unreadable input: {error}")

    for line in problems:
        print(line)
    for line in notes:
        print(f"note abstract: {line}")
    if problems:
        subjects = list(dict.fromkeys(line.split(":")[0] for line in problems))
        if len(problems) == 1:
            print(f"FAIL abstract: {problems[0]}")
        else:
            more = ", ..." if len(subjects) > 6 else ""
            print(f"FAIL abstract: {len(problems)} problems, on {', '.join(subjects[:6])}{more}")
        return 1
    print(f"PASS abstract: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
