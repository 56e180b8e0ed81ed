#!/usr/bin/env python3
import argparse
import json
import random
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

WORDS = 2048
ENGINES = 8
BANKS = 8
LATENCY = 20
DEPTHS = (4, 5, 6)
POLICIES = ("rotation", "urgent-playing", "urgent-free")
SPECIFIED = "urgent-playing"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Time is counted in clk_core edges. Cycle n runs from edge n to edge n+1, clk_half
# rises on even edges and clk_quarter on multiples of four, so clk_quarter cycle q
# is edge 4q.
#
# Margin of a word: h - w - 1, where w is the edge that ends the cycle in which the
# word is written into the FIFO and h is the clk_half edge at which the stream word
# register wants it. Zero is just in time, negative is an underflow.


# CASE FILES

def address_word(address):
    word = 0
    for sample in range(4):
        index = 4 * address + sample
        word |= (((~index & 0xFFFF) << 16) | index) << (32 * sample)
    return word


class Case:
    def __init__(self, data, name="case"):
        self.name = name
        self.descriptors = {}
        for entry in data["descriptors"]:
            length = entry["length"]
            repeats = entry["repeats"]
            if not 1 <= length <= WORDS or not 1 <= repeats <= 65536:
                raise ValueError(f"{name}: descriptor {entry['index']} out of range")
            self.descriptors[entry["index"]] = (entry["start"] % WORDS, length, repeats)
        banks = data.get("banks", {"rule": "address"})
        if banks.get("rule", "address") != "address":
            raise ValueError(f"{name}: unknown bank rule {banks['rule']}")
        self.words = {int(key, 0): int(value, 0) for key, value in banks.get("words", {}).items()}
        self.commands = {}
        for entry in data["commands"]:
            engine = entry["engine"]
            if engine in self.commands:
                raise ValueError(f"{name}: engine {engine} has two commands")
            if entry["segment"] not in self.descriptors:
                raise ValueError(f"{name}: engine {engine} names a missing descriptor")
            self.commands[engine] = (entry["quarter_cycle"], entry["segment"], entry.get("delay", 0))
        self.strobes = sorted(data["strobe_cycles"])

    @classmethod
    def load(cls, path):
        with open(path) as handle:
            return cls(json.load(handle), Path(path).stem)

    def word(self, address):
        return self.words.get(address, address_word(address))


# ENGINE AND FIFO STATE

class Engine:
    def __init__(self, number):
        self.number = number
        self.command = None                # edge, start, length, repeats, delay
        self.pending = False               # descriptor table request
        self.pending_from = 0
        self.fetching = False
        self.total = 0
        self.next = 0
        self.ready = 0                     # first cycle at whose end a request may be loaded
        self.claimed = 0
        self.request = False
        self.index = 0
        self.bank = 0
        self.urgent = False
        self.granted = -8
        self.fifo = deque()                # (write edge, stream index), in request order
        self.prefilled = None
        self.go = None
        self.first = None
        self.playing = False
        self.ended = False
        self.current = None
        self.high = False
        self.wanted = None
        self.margins = []                  # (margin, stream index, edge)
        self.underflows = []
        self.beats = []

    def address(self, index):
        start, length = self.command[1], self.command[2]
        return (start + index % length) % WORDS


def is_urgent(engine, policy, depth, claimed_before):
    if policy == "rotation":
        return False
    if policy == "urgent-playing" and not engine.playing:
        return False
    return depth - claimed_before >= 2


def stream_edge(engine, edge, case):
    if engine.current is not None:
        word = case.word(engine.address(engine.current)) if case else 0
        if not engine.high:
            if case:
                engine.beats.append((edge, word & (2**64 - 1)))
            engine.high = True
            return
        if case:
            engine.beats.append((edge, word >> 64))
        if engine.current == engine.total - 1:
            engine.ended = True
            engine.playing = False
            engine.current = None
            return
        engine.current = None
    elif edge >= engine.first:
        engine.underflows.append(edge)

    if engine.wanted is None:
        engine.wanted = edge
    if engine.fifo and engine.fifo[0][0] <= edge - 1:
        written, index = engine.fifo.popleft()
        engine.margins.append((engine.wanted - written - 1, index, engine.wanted))
        engine.current = index
        engine.high = False
        engine.wanted = None
        engine.claimed -= 1


# CYCLE LOOP

def simulate(case, depth, policy, spare=0, latency=LATENCY, record=False):
    engines = [Engine(number) for number in range(ENGINES)]
    commands = {}
    for number, (quarter, segment, delay) in case.commands.items():
        commands.setdefault(4 * quarter, []).append((number, case.descriptors[segment], delay))
    strobes = {4 * quarter for quarter in case.strobes}
    starting = [number for number, (quarter, _, _) in case.commands.items()
                if any(strobe >= quarter for strobe in case.strobes)]
    limit = 4 * max(case.strobes + [quarter for quarter, _, _ in case.commands.values()]) + 600
    for quarter, segment, delay in case.commands.values():
        start, length, repeats = case.descriptors[segment]
        limit += 2 * (latency + delay) + 16 * length * repeats
    pointer = [ENGINES - 1] * BANKS
    table_pointer = [3, 7]
    view = [None] * ENGINES
    stream_case = case if record else None

    for cycle in range(limit):

        # COMMANDS AND STROBE
        if cycle % 4 == 0:
            for number, (start, length, repeats), delay in commands.get(cycle, ()):
                engine = engines[number]
                engine.command = (cycle, start, length, repeats, delay)
                engine.total = length * repeats
                engine.pending = True
                engine.pending_from = cycle + 2
            if cycle in strobes:
                for engine in engines:
                    if engine.command and engine.go is None:
                        engine.go = cycle
                        engine.first = cycle + 2 * (latency + engine.command[4])

        # STREAM SIDE
        if cycle % 2 == 0:
            for engine in engines:
                if engine.first is not None and not engine.ended and cycle >= engine.first - 2:
                    engine.playing = True
                    stream_edge(engine, cycle, stream_case)

        # BANK ARBITRATION
        # view holds the bank request registers, which are last cycle's engine requests.
        contenders = {}
        for engine in engines:
            entry = view[engine.number]
            if entry is not None and cycle - engine.granted > 2:
                contenders.setdefault(entry[0], []).append((engine, entry))
        for bank, requests in contenders.items():
            last = pointer[bank]
            engine, entry = min(requests, key=lambda item: (
                not item[1][1], (item[0].number - last - 1) % ENGINES))
            engine.granted = cycle
            pointer[bank] = engine.number
            write = cycle + 3 + spare
            engine.fifo.append((write, entry[2]))
            if entry[2] == min(depth, engine.total) - 1:
                engine.prefilled = write

        # DESCRIPTOR TABLES
        for table in (0, 1):
            waiting = [engines[number] for number in range(4 * table, 4 * table + 4)
                       if engines[number].pending and engines[number].pending_from <= cycle]
            if waiting:
                last = table_pointer[table]
                engine = min(waiting, key=lambda item: (item.number - last - 1) % 4)
                table_pointer[table] = engine.number
                engine.pending = False
                engine.fetching = True
                engine.ready = cycle + 3

        # ENGINE REQUESTS
        view = [(engine.bank, engine.urgent, engine.index) if engine.request else None
                for engine in engines]
        for engine in engines:
            if not engine.fetching:
                continue
            if engine.request and engine.granted == cycle - 1:
                engine.request = False
            # A waiting request has its urgent bit recomputed every cycle. Freezing it at load
            # costs two cycles of margin in the random sweep.
            if engine.request:
                engine.urgent = is_urgent(engine, policy, depth, engine.claimed - 1)
                continue
            if cycle < engine.ready or engine.claimed >= depth:
                continue
            if engine.next >= engine.total:
                engine.fetching = False
                continue
            index = engine.next
            engine.next += 1
            urgent = is_urgent(engine, policy, depth, engine.claimed)
            engine.claimed += 1

            # The head word is inserted as if granted in its own first cycle. Spare stages
            # delay it like a fetched word, so words still reach the FIFO in request order.
            if index >= engine.command[2] and index % engine.command[2] == 0:
                write = cycle + 5 + spare
                engine.fifo.append((write, index))
                if index == min(depth, engine.total) - 1:
                    engine.prefilled = write
                engine.ready = cycle + 3
                continue
            engine.request = True
            engine.index = index
            engine.bank = engine.address(index) % BANKS
            engine.urgent = urgent

        if all(engines[number].ended for number in starting) and cycle > 4 * max(case.strobes):
            return engines
    raise RuntimeError(f"{case.name}: streams not finished after {limit} cycles")


def summary(engines):
    margins = [(margin, engine.number, index, edge)
               for engine in engines for margin, index, edge in engine.margins]
    underflows = sorted((engine.underflows[0], engine.number)
                        for engine in engines if engine.underflows)
    worst = min(margins) if margins else None
    return worst, sum(len(engine.underflows) for engine in engines), underflows


# FIXED CASES

def aligned_table(arguments):
    case = Case.load(CASES / "aligned_long.json")
    policies = arguments.policies or ["rotation", SPECIFIED]
    print("aligned case, worst margin in clk_core cycles")
    print("policy          spare  " + "  ".join(f"D={depth}" for depth in arguments.depths))
    failed = False
    for policy in policies:
        for spare in arguments.spares:
            cells = []
            for depth in arguments.depths:
                worst, count, _ = summary(simulate(case, depth, policy, spare))
                cells.append(f"{worst[0]:4d}")
                failed |= worst[0] < 0 or count > 0
            print(f"{policy:15s} {spare:5d}  " + "  ".join(cells))
    return failed


def mixed_case(arguments):
    case = Case.load(CASES / "mixed_nine_long.json")
    policies = arguments.policies or list(POLICIES)
    print("mixed case: engines 0-6 repeat nine words, engine 7 plays a long segment")
    print("policy          D  worst  engine  word  underflow beats  first underflow")
    failed = False
    for policy in policies:
        for depth in arguments.depths:
            engines = simulate(case, depth, policy, arguments.spare)
            worst, count, underflows = summary(engines)
            first = "none"
            if underflows:
                edge, number = underflows[0]
                engine = engines[number]
                word = (edge - engine.first) // 4
                wrap = (word + 8) // 9
                first = f"engine {number} word {word} (nine-word wrap {wrap} at word {9 * wrap})"
            print(f"{policy:15s} {depth}  {worst[0]:5d}  {worst[1]:6d}  {worst[2]:4d}  "
                  f"{count:15d}  {first}")
            failed |= worst[0] < 0 or count > 0
    return failed


def start_latency(arguments):
    case = Case.load(CASES / "commands_on_strobe.json")
    policies = arguments.policies or ["rotation", SPECIFIED]
    strobe = 4 * case.strobes[0]
    print(f"commands on the strobe edge, all engines on one bank, L = {LATENCY}")
    print("policy          D  last prefill write  prefill margin  worst margin  smallest L")
    failed = False
    for policy in policies:
        for depth in arguments.depths:
            engines = simulate(case, depth, policy, arguments.spare)
            worst, count, _ = summary(engines)
            prefill = max(engine.prefilled for engine in engines) - strobe
            prefill_margin = min(margin for engine in engines
                                 for margin, index, _ in engine.margins if index < depth)
            smallest = None
            for latency in range(1, LATENCY + 1):
                if summary(simulate(case, depth, policy, arguments.spare, latency))[1] == 0:
                    smallest = latency
                    break
            print(f"{policy:15s} {depth}  {prefill:18d}  {prefill_margin:14d}  {worst[0]:12d}  "
                  f"{smallest if smallest else 'above L':>10}")
            failed |= worst[0] < 0 or count > 0 or smallest is None
    return failed


# RANDOM SWEEP

def random_case(seed):
    generator = random.Random(seed)
    strobes = [generator.randrange(0, 8)]
    for _ in range(generator.randrange(0, 3)):
        strobes.append(strobes[-1] + generator.randrange(2, 40))
    one_bank = generator.random() < 0.5
    base = generator.randrange(WORDS)

    # Engines in one group share segment, command cycle, strobe and delay, so they run in step.
    groups = generator.randint(1, ENGINES)
    descriptors = []
    settings = []
    for group in range(groups):
        if generator.random() < 0.2:
            length = generator.randrange(34, 300)
            repeats = generator.randrange(1, 3)
        else:
            if generator.random() < 0.3:
                length = generator.choice((1, 2, 9, 17))
            else:
                length = generator.randrange(1, 34)
            repeats = generator.randrange(1, min(64, max(2, 160 // length)) + 1)
        if one_bank:
            start = base + 8 * generator.randrange(WORDS // 8)
        else:
            start = generator.randrange(WORDS)
        strobe = generator.randrange(len(strobes))
        earliest = strobes[strobe - 1] + 1 if strobe else 0
        quarter = strobes[strobe]
        if generator.random() < 0.6:
            quarter = generator.randrange(max(earliest, quarter - 12), quarter + 1)
        descriptors.append({"index": group, "start": start, "length": length, "repeats": repeats})
        settings.append((quarter, generator.randrange(0, 32) if generator.random() < 0.7 else 0))

    commands = []
    for engine in range(ENGINES):
        group = engine if engine < groups else generator.randrange(groups)
        quarter, delay = settings[group]
        commands.append({"engine": engine, "segment": group, "quarter_cycle": quarter, "delay": delay})
    return Case({"descriptors": descriptors, "commands": commands, "strobe_cycles": strobes},
                f"seed {seed}")


def review_cases():
    cases = []
    for length in (1, 2, 9, 17):
        for quarter in (0, 12):
            data = {"descriptors": [{"index": 0, "start": 0, "length": length,
                                     "repeats": max(4, 96 // length)}],
                    "commands": [{"engine": engine, "segment": 0, "quarter_cycle": quarter}
                                 for engine in range(ENGINES)],
                    "strobe_cycles": [12]}
            cases.append(Case(data, f"length {length}, commands at quarter {quarter}"))
    lengths = (1, 2, 9, 17, 1, 2, 9, 17)
    data = {"descriptors": [{"index": engine, "start": 8 * engine, "length": lengths[engine],
                             "repeats": 96 // lengths[engine]} for engine in range(ENGINES)],
            "commands": [{"engine": engine, "segment": engine, "quarter_cycle": 12,
                          "delay": engine} for engine in range(ENGINES)],
            "strobe_cycles": [12]}
    cases.append(Case(data, "lengths 1, 2, 9, 17 on bank 0 with delays"))
    for length in (1, 2, 9, 17):
        data = {"descriptors": [{"index": 0, "start": 0, "length": length, "repeats": 300 // length},
                                {"index": 1, "start": 512, "length": 300, "repeats": 1}],
                "commands": [{"engine": engine, "segment": engine // 7, "quarter_cycle": 0}
                             for engine in range(ENGINES)],
                "strobe_cycles": [12]}
        cases.append(Case(data, f"length {length} on seven engines, one long"))
    return cases


def sweep_job(job):
    label, depth, policy, spare = job
    case = random_case(label) if isinstance(label, int) else review_cases()[label[1]]
    worst, count, _ = summary(simulate(case, depth, policy, spare))
    return label, depth, policy, worst, count


def run_sweep(seeds, depths, policies, spare, jobs):
    labels = [("review", number) for number in range(len(review_cases()))] + list(range(seeds))
    work = [(label, depth, policy, spare) for label in labels for depth in depths for policy in policies]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(sweep_job, work, chunksize=8))
    names = {("review", number): case.name for number, case in enumerate(review_cases())}
    failed = False
    print(f"sweep: {len(names)} review cases and {seeds} random seeds, worst margin and where")
    print("policy          D  review" + " " * 46 + "random" + " " * 17 + "underflowing runs")
    for policy in policies:
        for depth in depths:
            rows = [row for row in results if row[1] == depth and row[2] == policy]
            cells = []
            for group in ([row for row in rows if row[0] in names],
                          [row for row in rows if row[0] not in names]):
                if not group:
                    cells.append("-")
                    continue
                label, _, _, worst, _ = min(group, key=lambda row: row[3][0])
                cells.append(f"{worst[0]:3d} {names.get(label, f'seed {label}')}, engine {worst[1]}")
            bad = [names.get(row[0], f"seed {row[0]}") for row in rows if row[4] or row[3][0] < 0]
            shown = "; ".join(bad[:3]) + ("; ..." if len(bad) > 3 else "")
            print(f"{policy:15s} {depth}  {cells[0]:50s}  {cells[1]:21s}  {len(bad)} {shown}")
            failed |= bool(bad)
    return failed


# COMMAND LINE

def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--depths", type=int, nargs="+", default=list(DEPTHS))
    common.add_argument("--policies", nargs="+", choices=POLICIES)
    common.add_argument("--spare", type=int, default=0)
    parser = argparse.ArgumentParser(prog="wfm_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", parents=[common])
    table.add_argument("--spares", type=int, nargs="+", default=[0, 1, 2])
    commands.add_parser("mixed", parents=[common])
    commands.add_parser("latency", parents=[common])
    sweep = commands.add_parser("sweep", parents=[common])
    sweep.add_argument("--seeds", type=int, default=200)
    sweep.add_argument("--jobs", type=int, default=4)
    case = commands.add_parser("case", parents=[common])
    case.add_argument("path")
    streams = commands.add_parser("streams", parents=[common])
    streams.add_argument("path")
    streams.add_argument("--output")
    check = commands.add_parser("check", parents=[common])
    check.add_argument("--seeds", type=int, default=40)
    check.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.command == "table":
        failed = aligned_table(arguments)
    elif arguments.command == "mixed":
        failed = mixed_case(arguments)
    elif arguments.command == "latency":
        failed = start_latency(arguments)
    elif arguments.command == "sweep":
        failed = run_sweep(arguments.seeds, arguments.depths, arguments.policies or list(POLICIES),
                           arguments.spare, arguments.jobs)
    elif arguments.command == "case":
        case = Case.load(arguments.path)
        failed = False
        print("policy          D  worst  engine  word  underflow beats")
        for policy in arguments.policies or list(POLICIES):
            for depth in arguments.depths:
                worst, count, _ = summary(simulate(case, depth, policy, arguments.spare))
                print(f"{policy:15s} {depth}  {worst[0]:5d}  {worst[1]:6d}  {worst[2]:4d}  {count:15d}")
                failed |= worst[0] < 0 or count > 0
    elif arguments.command == "streams":
        case = Case.load(arguments.path)
        policy = (arguments.policies or [SPECIFIED])[0]
        engines = simulate(case, arguments.depths[0], policy, arguments.spare, record=True)
        lines = [f"{engine.number} {(edge - engine.go) // 2} {beat:016x}"
                 for engine in engines for edge, beat in engine.beats]
        text = "\n".join(lines) + "\n"
        if arguments.output:
            Path(arguments.output).write_text(text)
        else:
            sys.stdout.write(text)
        failed = summary(engines)[1] > 0
    else:
        arguments.policies = arguments.policies or [SPECIFIED]
        failed = aligned_table(argparse.Namespace(
            depths=arguments.depths, policies=arguments.policies, spares=[arguments.spare]))
        failed |= mixed_case(arguments)
        failed |= start_latency(arguments)
        failed |= run_sweep(arguments.seeds, arguments.depths, arguments.policies,
                            arguments.spare, arguments.jobs)
        print("CHECK FAIL" if failed else "CHECK PASS")

    if failed:
        print("underflow or negative margin", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
