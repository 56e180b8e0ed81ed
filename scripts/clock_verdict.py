#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

NAMES = {"skew": "clock_skew", "insertion": "insertion_delay", "crossing": "crossing_spread"}
SYNCHRONOUS = ["clk_core", "clk_half", "clk_quarter"]
EXPECTED = {
    ("skew", "func"): ["clk_core", "clk_half", "clk_quarter", "clk_ring"],
    ("skew", "shift"): ["scan_clk"],
    ("insertion", "func"): SYNCHRONOUS,
    ("insertion", "shift"): [],
    ("crossing", "func"): [f"{a}>{b}" for a in SYNCHRONOUS for b in SYNCHRONOUS if a != b],
    ("crossing", "shift"): [f"{a}>{b}" for a in SYNCHRONOUS for b in SYNCHRONOUS if a != b],
}
FIGURE = re.compile(r"^(skew|insertion|crossing) (\w+) (\w+) (\S+) ([\d.]+) ([\d.]+) (\d+) (.+)$")
NONE = re.compile(r"^crossing (\w+) (\w+) (\S+) none$")
END = re.compile(r"^end (\w+) (\w+) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=NAMES)
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    name = NAMES[args.check]

    problems = []
    figures = []
    for path in args.reports:
        if not path.is_file():
            problems.append(f"missing report {path}")
            continue
        lines = path.read_text().splitlines()
        if not lines or not END.match(lines[-1]):
            problems.append(f"{path} has no end line")
            continue
        mode, corner = END.match(lines[-1]).groups()
        seen = set()
        for line in lines[:-1]:
            figure = FIGURE.match(line)
            empty = NONE.match(line)
            if figure:
                kind, line_mode, line_corner, item, value, limit, count, pins = figure.groups()
                if kind != args.check:
                    continue
                figures.append((float(value), float(limit), item, mode, corner, int(count), pins))
            elif empty:
                line_mode, line_corner, item = empty.groups()
                if not line.startswith(args.check):
                    continue
            else:
                problems.append(f"{path}: unreadable line: {line}")
                continue
            if (line_mode, line_corner) != (mode, corner):
                problems.append(f"{path}: line for {line_mode} {line_corner} in the report of {mode} {corner}")
            seen.add(item)
        for item in EXPECTED[(args.check, mode)]:
            if item not in seen:
                problems.append(f"{path}: no {args.check} figure for {item}")

    if not figures:
        problems.append("no figure at all")
    over = [figure for figure in figures if figure[0] > figure[1]]
    for value, limit, item, mode, corner, count, pins in sorted(over, reverse=True)[:10]:
        problems.append(f"{item} in {mode} at {corner}: {value:.1f} ps over {limit:.0f} ps ({pins})")

    if figures:
        value, limit, item, mode, corner, count, pins = max(figures, key=lambda figure: figure[0] - figure[1])
        summary = f"{value:.1f} ps worst ({item}, {mode} {corner}), limit {limit:.0f} ps, over {len(figures)} figures"
    else:
        summary = "nothing measured"
    if problems:
        print("\n".join(problems))
        print(f"FAIL {name}: {summary}")
        return 1
    print(f"PASS {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
