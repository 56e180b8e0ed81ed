#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Picoseconds, at both corners. Flat timing drives every port through the
# BUFx2 of the constraints, while the model's arcs count from an ideal clock
# edge and the wrapper's BUFx2 drives each pin as one lumped load. Where the
# wire behind a pin is short, both move an arc by a few ps (5.5 ps at most on
# R22 at SS), and the interpolation of the tables adds under 0.5 ps.
TOLERANCE = 10.0
INTERFACES = ["commands", "streams", "result_in", "result_out", "div_sync", "ring"]
CHECKS = ["setup", "hold", "max", "min"]
HEADER = re.compile(r"^view (model|flat) corner (\w+) source (.+)$")
ARC = re.compile(r"^arc (\w+) (\S+) (setup|hold|max|min) (?:(-?\d+\.\d+) (\S+)|none)$")
MISSING_PORT = re.compile(r"^port (\w+) (\S+) missing$")
END = re.compile(r"^end (model|flat) (\w+) (\d+)$")


def read_report(path, problems):
    if not path.is_file():
        problems.append(f"missing report {path}")
        return None
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not HEADER.match(lines[0]) or not END.match(lines[-1]):
        problems.append(f"{path} has no header or no end line")
        return None
    view, corner, _ = HEADER.match(lines[0]).groups()
    end_view, end_corner, count = END.match(lines[-1]).groups()
    if (end_view, end_corner) != (view, corner):
        problems.append(f"{path}: end line for {end_view} {end_corner} in the report of {view} {corner}")
    figures = {}
    ports = set()
    for line in lines[1:-1]:
        arc = ARC.match(line)
        missing = MISSING_PORT.match(line)
        if arc:
            interface, port, check, value, clock = arc.groups()
            if interface not in INTERFACES:
                problems.append(f"{path}: unknown interface in: {line}")
            figures[(interface, port, check)] = None if value is None else float(value)
            ports.add(port)
        elif missing:
            interface, port = missing.groups()
            problems.append(f"{port} at {corner}: not a port of the {view} view")
            ports.add(port)
        else:
            problems.append(f"{path}: unreadable line: {line}")
    if len(ports) != int(count):
        problems.append(f"{path}: {len(ports)} ports reported, the end line counts {count}")
    return view, corner, figures


def arcs(count):
    return f"{count} arc" if count == 1 else f"{count} arcs"


def judge(corner, model, flat, problems):
    lines = []
    compared = []
    counts = {"compared": 0, "over": 0, "missing": 0}
    for interface in INTERFACES:
        keys = sorted({key for key in list(model) + list(flat) if key[0] == interface})
        if not keys:
            problems.append(f"{interface} at {corner}: no sampled port")
        for check in CHECKS:
            group = [key for key in keys if key[2] == check]
            if not group:
                continue
            differences = []
            missing = []
            for key in group:
                model_value = model.get(key)
                flat_value = flat.get(key)
                if model_value is None or flat_value is None:
                    missing.append(f"{key[1]} ({'no arc in the model' if model_value is None else 'no path in flat timing'})")
                    continue
                differences.append((model_value - flat_value, key[1], model_value, flat_value))
            over = [entry for entry in differences if abs(entry[0]) > TOLERANCE]
            counts["compared"] += len(differences)
            counts["over"] += len(over)
            counts["missing"] += len(missing)
            text = f"{interface} {check} at {corner}:"
            if differences:
                worst = max(differences, key=lambda entry: abs(entry[0]))
                compared.append(worst + (interface, check))
                text += f" {worst[0]:+.1f} ps off on {worst[1]} (model {worst[2]:.1f} ps, flat {worst[3]:.1f} ps),"
                if over:
                    text += f" {len(over)} of {arcs(len(differences))} over {TOLERANCE:.0f} ps"
                else:
                    text += f" {arcs(len(differences))} within {TOLERANCE:.0f} ps"
            if missing:
                text += f"{',' if differences else ''} {len(missing)} of {arcs(len(group))} missing: {', '.join(missing[:3])}"
                if len(missing) > 3:
                    text += ", ..."
            lines.append(text)
            if over or missing:
                problems.append(text)
    return lines, compared, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", dest="corners")
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    read_problems = []
    views = {}
    for path in args.reports:
        report = read_report(path, read_problems)
        if report:
            view, corner, figures = report
            if (view, corner) in views:
                read_problems.append(f"two {view} reports for {corner}")
            views[(view, corner)] = figures

    status = 0
    for corner in args.corners or ["SS", "FF"]:
        problems = list(read_problems)
        lines = []
        compared = []
        counts = {}
        if ("model", corner) not in views or ("flat", corner) not in views:
            problems.append(f"no model and flat report for {corner}")
        else:
            lines, compared, counts = judge(corner, views[("model", corner)], views[("flat", corner)], problems)
        if lines:
            print("\n".join(lines))
        if compared:
            difference, port, model_value, flat_value, interface, check = max(compared, key=lambda entry: abs(entry[0]))
            summary = (f"{difference:+.1f} ps worst ({port} {check}), tolerance {TOLERANCE:.0f} ps, "
                       f"{counts['over']} of {arcs(counts['compared'])} over, {counts['missing']} missing")
        else:
            summary = "nothing compared"
        others = [line for line in problems if line not in lines]
        if others:
            print("\n".join(others))
        if problems:
            print(f"FAIL timing_model {corner}: {summary}")
            status = 1
        else:
            print(f"PASS timing_model {corner}: {summary}")
    return status


if __name__ == "__main__":
    sys.exit(main())
