#!/usr/bin/env python3
import collections
import csv
import pathlib
import re
import sys

HOLD_BUFFER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$")
THROUGH = re.compile(r"^(BUF|HB)")  # single-input, non-inverting
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
STREAM_WORD = re.compile(r"\.u_fifo\.stream_word\[\d+\]")
WORD_LAST = re.compile(r"\.u_fifo\.word_last\$")
LOGIC_DEPTH = 8

CLASSES = ["a", "b", "c", "d", "e", "f"]
CLASS_HEADERS = ["SI only", "SI and functional", "stream word D", "SRAM inputs", "other register D", "other"]

# Tree cells as flow/cts.tcl names them: clkbuf_<level>_<net>_<index>, with
# the delay cells of the tree balance behind <owner>_balance_<index>. A slot
# clock gate stands at the tap level.
LEVELS = ["leaf", "tap", "trunk", "spine"]
TREE_CELL = re.compile(r"^clkbuf_(leaf|tap|trunk|spine)_.*_\d+$")
BALANCE_CELL = re.compile(r"_balance_\d+$")
LINK_LEVELS = LEVELS + ["root", "different trees", "scan_in port"]

FLOW_SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "flow"


def fail(message):
    sys.exit(f"FAIL hold_buffer_split: {message}")


def clean(name):
    return name.replace("\\", "")


if len(sys.argv) < 4:
    fail("usage: hold_buffer_split.py DUMP_DIR OUT_DIR STAGE...")
dump_dir = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
stages = sys.argv[3:]
final_stage = stages[-1]


# DUMP FILES
# Every dump ends with END and its line count. A line that does not parse
# stops the split.
def dump_lines(path):
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not re.fullmatch(r"END\t\d+", lines[-1]) or int(lines[-1].split("\t")[1]) != len(lines) - 1:
        fail(f"{path} is cut short (no END line with its count)")
    return enumerate(lines[:-1], 1)


def read_instances(stage):
    path = dump_dir / f"{stage}.instances"
    masters = {}
    for number, line in dump_lines(path):
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            fail(f"{path}:{number} not parsed: {line}")
        masters[fields[0]] = fields[1]
    return masters


# STEP NAMES
# A stage database that a flow script's pass table writes is named by that
# pass, its corner and its mode. The table lines read "name {fields}", with
# the input database before the output.
def pass_labels():
    labels = {}
    for script in sorted(FLOW_SCRIPTS.glob("*.tcl")):
        inside = False
        for number, line in enumerate(script.read_text().splitlines(), 1):
            if re.fullmatch(r"set passes \{\s*", line):
                inside = True
                continue
            if not inside:
                continue
            if line.strip() == "}":
                inside = False
                continue
            match = re.fullmatch(r"\s*(\w+)\s+\{(.*)\}\s*", line)
            if not match:
                fail(f"{script}:{number}: pass line not parsed: {line}")
            name, body = match.groups()
            fields = body.split()
            databases = [field for field in fields if field.endswith(".odb")]
            if len(databases) > 2:
                fail(f"{script}:{number}: more than two databases in pass {name}")
            if len(databases) < 2:
                continue
            corner = " ".join(field for field in fields if field in ("SS", "TT", "FF"))
            mode = " ".join(field for field in fields if field in ("func", "shift"))
            output = databases[1].removesuffix(".odb")
            if output in labels:
                fail(f"{script}:{number}: {output}.odb is written by two passes")
            labels[output] = f"{script.stem} {name}, {' '.join(filter(None, [corner, mode]))}"
    return labels


step_labels = pass_labels()


def step_name(stage):
    return f"{stage} ({step_labels[stage]})" if stage in step_labels else stage


# PRESENCE ACROSS STAGES
stage_masters = [(stage, read_instances(stage)) for stage in stages]
final_masters = stage_masters[-1][1]
final_hold = sorted(name for name, master in final_masters.items() if HOLD_BUFFER.match(master))

ever_hold = set()
for stage, masters in stage_masters:
    ever_hold.update(name for name, master in masters.items() if HOLD_BUFFER.match(master))

# A clean history is absent up to one step and a hold buffer from then on.
inserted_by = {}
anomalies = []
for name in sorted(ever_hold):
    history = ""
    for stage, masters in stage_masters:
        master = masters.get(name)
        history += "-" if master is None else ("H" if HOLD_BUFFER.match(master) else "o")
    if not re.fullmatch(r"-*H+", history):
        anomalies.append((name, history))
    inserted_by[name] = (history.index("H"), history)

removed = [name for name in ever_hold if name not in final_masters or not HOLD_BUFFER.match(final_masters[name])]

# FINAL CONNECTIVITY
net_pins = {}
inst_outputs = collections.defaultdict(list)
inst_inputs = collections.defaultdict(dict)
inst_master = {}
nets_path = dump_dir / f"{final_stage}.nets"
for number, line in dump_lines(nets_path):
    fields = line.split("\t")
    if len(fields) < 3 or fields[0] != "NET":
        fail(f"{nets_path}:{number} not parsed: {line}")
    net = fields[1]
    pins = []
    for field in fields[3:]:
        kind, _, body = field.partition(":")
        parts = body.rsplit("|", 3) if kind == "I" else body.rsplit("|", 1)
        if kind not in ("I", "B") or len(parts) != (4 if kind == "I" else 2) or not all(parts):
            fail(f"{nets_path}:{number} pin not parsed: {field}")
        if kind == "I":
            inst, master, pin, direction = parts
            pins.append(("I", inst, master, pin, direction))
            inst_master[inst] = master
            if direction == "OUTPUT":
                inst_outputs[inst].append(net)
            elif direction == "INPUT":
                inst_inputs[inst][pin] = net
        else:
            port, direction = parts
            pins.append(("B", port, "", "", direction))
    net_pins[net] = pins

for name in final_hold:
    if inst_master.get(name) is None:
        fail(f"{name} is in the instance list of {final_stage} but on no net")


# ENDPOINTS
def sink_kind(pin):
    kind, inst, master, port, direction = pin
    if kind == "B":
        return "port"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("SDFH") and port == "SI":
        return "si"
    if (master.startswith("SDFH") or master.startswith("DFF")) and port == "D":
        if STREAM_WORD.search(clean(inst)):
            return "stream_d"
        if WORD_LAST.search(clean(inst)):
            return "word_last_d"
        return "reg_d"
    if master.startswith("SDFH") and port == "SE":
        return "se"
    return "logic"


# Sink pins reached from an instance's output through buffers and hold
# buffers alone, and the buffers passed.
def forward_sinks(inst):
    sinks = []
    through = []
    stack = list(inst_outputs[inst])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for pin in net_pins[net]:
            kind, name, master, port, direction = pin
            if kind == "B":
                if direction == "OUTPUT":
                    sinks.append(pin)
                continue
            if direction != "INPUT":
                continue
            if THROUGH.match(master):
                through.append(name)
                stack.extend(inst_outputs[name])
            else:
                sinks.append(pin)
    return sinks, through


# Register, macro and port pins reached through buffers and up to
# LOGIC_DEPTH combinational cells, each with the fewest cells passed.
def reach_endpoints(inst):
    endpoints = {}
    capped = False
    frontier = [(net, 0) for net in inst_outputs[inst]]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if (net, depth) in seen:
            continue
        seen.add((net, depth))
        for pin in net_pins[net]:
            kind, name, master, port, direction = pin
            if kind == "B":
                if direction == "OUTPUT":
                    endpoints.setdefault(("B", name, "", ""), depth)
                continue
            if direction != "INPUT":
                continue
            if SEQUENTIAL.match(master):
                key = ("I", name, master, port)
                endpoints[key] = min(depth, endpoints.get(key, depth))
                continue
            step = 0 if THROUGH.match(master) else 1
            if depth + step > LOGIC_DEPTH:
                capped = True
                continue
            for output in inst_outputs[name]:
                frontier.append((output, depth + step))
    return endpoints, capped


def endpoint_kind(key):
    kind, name, master, port = key
    if kind == "B":
        return "port"
    if master.startswith("ICG"):
        return "gate_" + port
    return sink_kind(("I", name, master, port, "INPUT"))


def classify(kinds):
    kinds = set(kinds)
    if "si" in kinds:
        return "a" if kinds == {"si"} else "b"
    if kinds and kinds <= {"stream_d", "word_last_d"}:
        return "c"
    if kinds == {"sram"}:
        return "d"
    if kinds and kinds <= {"stream_d", "word_last_d", "reg_d"}:
        return "e"
    return "f"


def net_driver(net):
    driver = None
    for pin in net_pins[net]:
        kind, name, master, port, direction = pin
        if (kind == "I" and direction == "OUTPUT") or (kind == "B" and direction == "INPUT"):
            driver = pin
    return driver


# First driver behind a net that is not a buffer or hold buffer.
def backward_driver(net):
    for _ in range(200):
        driver = net_driver(net)
        if driver is None:
            return None
        kind, name, master, port, direction = driver
        if kind == "I" and THROUGH.match(master):
            net = inst_inputs[name]["A"]
            continue
        return driver
    return None


# TREE POSITION OF A REGISTER
# Walking back from the clock pin, the first cell of each level is kept, and
# the walk goes on through the root buffers and delays to the cell that
# starts the tree (a clock mux) or to the port.
def tree_position(inst):
    position = {}
    net = inst_inputs[inst].get("CLK")
    root = None
    for _ in range(64):
        if net is None:
            break
        driver = net_driver(net)
        if driver is None:
            break
        if driver[0] == "B":
            root = "port " + driver[1]
            break
        name, master = driver[1], driver[2]
        level = None
        if master.startswith("ICG"):
            level = "tap"
        else:
            match = TREE_CELL.match(clean(name))
            if match and not BALANCE_CELL.search(clean(name)):
                level = match.group(1)
        if level is not None and level not in position:
            position[level] = name
        if master.startswith("ICG"):
            net = inst_inputs[name].get("CLK")
        elif THROUGH.match(master):
            net = inst_inputs[name].get("A")
        else:
            root = name
            break
    position["root"] = root
    return position


def shared_level(launch, capture):
    first = tree_position(launch)
    second = tree_position(capture)
    for level in LEVELS:
        if level in first and first.get(level) == second.get(level):
            return level
    if first.get("root") == second.get("root") and first.get("root") is not None:
        return "root"
    return "different trees"


# CLASSIFY EVERY FINAL HOLD BUFFER
# The class comes from the endpoints through logic, the strict class from
# the sink pins through buffers alone.
rows = []
for name in final_hold:
    sinks, through = forward_sinks(name)
    endpoints, capped = reach_endpoints(name)
    first_present, history = inserted_by[name]
    rows.append({
        "name": clean(name),
        "stage": stages[first_present],
        "class": "f" if capped else classify(endpoint_kind(key) for key in endpoints),
        "strict": classify(sink_kind(pin) for pin in sinks),
        "capped": capped,
        "endpoints": endpoints,
        "logic_depth": max(endpoints.values()) if endpoints else -1,
        "sinks": sinks,
        "through_hold": sum(1 for inst in through if HOLD_BUFFER.match(inst_master[inst])),
    })

out_dir.mkdir(parents=True, exist_ok=True)
with open(out_dir / "hold_buffers.csv", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["hold_buffer", "inserted_in", "step", "class", "strict_class", "logic_depth",
                     "hold_buffers_after", "sink_pins", "endpoints"])
    for row in rows:
        sink_pins = ";".join(f"{clean(pin[1])}/{pin[3]}" if pin[0] == "I" else f"port:{clean(pin[1])}"
                             for pin in row["sinks"])
        endpoints = ";".join(sorted(f"{clean(key[1])}/{key[3]}" if key[0] == "I" else f"port:{clean(key[1])}"
                                    for key in row["endpoints"]))
        writer.writerow([row["name"], row["stage"], step_labels.get(row["stage"], ""), row["class"], row["strict"],
                         row["logic_depth"], row["through_hold"], sink_pins, endpoints])

counts = collections.Counter((row["stage"], row["class"]) for row in rows)
step_rows = []
for stage in stages:
    values = [counts[(stage, c)] for c in CLASSES]
    if sum(values):
        step_rows.append((step_name(stage), values))
totals = [sum(counts[(stage, c)] for stage in stages) for c in CLASSES]
if sum(totals) != len(final_hold):
    fail(f"the table holds {sum(totals)} hold buffers, {final_stage} {len(final_hold)}")

# SCAN LINKS
# Every SI pin with its launching register, the first driver behind it that
# is not a buffer, and the lowest tree level that the two share.
si_link = {}
for net, pins in net_pins.items():
    for pin in pins:
        if pin[0] == "I" and pin[2].startswith("SDFH") and pin[3] == "SI":
            si_link[pin[1]] = backward_driver(net)

link_level = {}
for capture, driver in si_link.items():
    if driver is None:
        link_level[capture] = "no driver"
    elif driver[0] == "B":
        link_level[capture] = "scan_in port"
    elif driver[2].startswith("SDFH") or driver[2].startswith("DFF"):
        link_level[capture] = shared_level(driver[1], capture)
    else:
        link_level[capture] = f"launch {driver[2]}"

protected_si = collections.defaultdict(set)
si_only_buffers = collections.Counter()
for row in rows:
    for pin in row["sinks"]:
        if pin[0] == "I" and pin[3] == "SI":
            protected_si[row["class"]].add(pin[1])
            if row["class"] == "a":
                si_only_buffers[link_level.get(pin[1], "no driver")] += 1


def fifo_slot(name):
    return ".u_fifo.g_slot[" in clean(name)


link_rows = []
for level in LINK_LEVELS + sorted(set(link_level.values()) - set(LINK_LEVELS)):
    captures = [capture for capture in si_link if link_level[capture] == level]
    slot = [capture for capture in captures if fifo_slot(capture) and si_link[capture] is not None
            and si_link[capture][0] == "I" and fifo_slot(si_link[capture][1])]
    link_rows.append((level, [len(captures),
                              sum(1 for capture in captures if capture in protected_si["a"]),
                              sum(1 for capture in captures if capture in protected_si["b"]),
                              len(slot),
                              sum(1 for capture in slot if capture in protected_si["a"]),
                              si_only_buffers[level]]))
link_headers = ["links", "SI only", "SI and functional", "FIFO slot links", "FIFO slot, SI only", "SI only cells"]
link_totals = [sum(values[column] for _, values in link_rows) for column in range(len(link_headers))]
if link_totals[0] != len(si_link) or link_totals[5] != totals[0]:
    fail("the scan link table does not add up to the SI pins and SI only cells")

# TEXT
print(f"hold buffers in {final_stage}.odb: {len(final_hold)}")
print(f"hold buffers ever present: {len(ever_hold)}, removed or resized away: {len(removed)}")
print(f"histories other than absent-then-HB: {len(anomalies)}")
for name, history in anomalies[:20]:
    print(f"  {clean(name)} {history}")
print(f"walks stopped at the logic depth limit: {sum(1 for row in rows if row['capped'])}")
print()
width = max(len(name) for name, _ in step_rows + [("total", [])]) + 2
print(f"{'step':{width}s}" + "".join(f"{header:>18s}" for header in CLASS_HEADERS) + f"{'total':>8s}")
for name, values in step_rows + [("total", totals)]:
    print(f"{name:{width}s}" + "".join(f"{value:18d}" for value in values) + f"{sum(values):8d}")
print()
print(f"SI links by lowest shared tree level, on {final_stage}.odb")
print(f"{'shared level':18s}" + "".join(f"{header:>20s}" for header in link_headers))
for level, values in link_rows + [("total", link_totals)]:
    print(f"{level:18s}" + "".join(f"{value:20d}" for value in values))


# RST
def list_table(title, headers, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [headers] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


step_body = [[name] + [f"{value:,}" for value in values] + [f"{sum(values):,}"]
             for name, values in step_rows + [("total", totals)]]
link_body = [[level] + [f"{value:,}" for value in values] for level, values in link_rows + [("total", link_totals)]]
lines = list_table(f"Hold buffers of {final_stage}.odb by inserting step and endpoint",
                   ["step"] + CLASS_HEADERS + ["total"], step_body)
lines += [""] + list_table(f"Scan links of {final_stage}.odb by lowest shared tree level",
                           ["shared level"] + link_headers, link_body)
(out_dir / "hold_buffer_split.rst").write_text("\n".join(lines) + "\n")
