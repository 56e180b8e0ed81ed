#!/usr/bin/env python3
import re
import sys

CHAIN_COUNT = 16
SCAN_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_S?[LR]$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_S?[LR]$")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|ICG)\w*_ASAP7_75t_S?[LR]$")
DRIVER_PINS = {"Y", "GCLK", "QN"}
REPORT_LINE = re.compile(r"^chain (\d+) (\w+) (\d+) registers, head (\S+), tail (\S+)$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])|(\S))")
ESCAPED, NAME, CONSTANT, NUMBER, PUNCTUATION, OTHER = range(1, 7)

# Clock roots as the trees see them: the clk_core port, and the test bypass
# muxes that start the divided trees and the clk_ring tree.
CLOCK_ROOTS = {
    "clk_core": "clk_core",
    "u_clock_reset.u_half_mux.u_mux": "clk_half",
    "u_clock_reset.u_quarter_mux.u_mux": "clk_quarter",
    "u_clock_reset.u_ring_mux.u_mux": "clk_ring",
}


class Unreadable(Exception):
    pass


# NETLIST
# A net bit is (name, index), with index None for a scalar, so that the
# escaped scalar \a[3] and bit 3 of bus a stay apart. assign joins two bits
# into one net.
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = [(m.lastindex, m.group(m.lastindex), m.start(m.lastindex)) for m in TOKEN.finditer(self.text)]
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.master = {}
        self.pins = {}
        self.parent = {}
        self.members = {}
        self.connections = {}
        self.constants = 0
        self.parse()

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable(f"{self.path}:{line}: {what}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        kind, value, _ = self.tokens[self.position]
        if kind == OTHER or (expected is not None and value != expected):
            self.fail(f"unparsed at '{value}'" + (f", expected '{expected}'" if expected else ""))
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind == ESCAPED:
            return value[1:]
        if kind != NAME:
            self.fail(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != NUMBER:
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def bits(self, name, select=None):
        if select is None:
            if name not in self.ranges or self.ranges[name] is None:
                return [(name, None)]
            select = self.ranges[name]
        high, low = select
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            found = self.expression()
            while self.peek() == ",":
                self.take(",")
                found += self.expression()
            self.take("}")
            return found
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (0, None, 0)
        if kind == CONSTANT:
            self.take()
            width = int(value.split("'")[0])
            self.constants += 1
            return [(f"'constant {self.constants}", index) for index in range(width)]
        name = self.name()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return self.bits(name, (high, low))

    def declaration(self, keyword):
        select = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            select = (high, low)
        names = [self.name()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        for name in names:
            if name in self.ranges and self.ranges[name] != select:
                self.fail(f"{name} declared twice with different widths")
            self.ranges[name] = select
            if keyword == "input":
                self.inputs.update(self.bits(name))
            elif keyword == "output":
                self.outputs.update(self.bits(name))

    def instance(self, master):
        instance = self.name()
        if instance in self.master:
            self.fail(f"instance {instance} given twice")
        self.take("(")
        pins = {}
        while self.peek() == ".":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() != ",":
                break
            self.take(",")
        self.take(")")
        self.take(";")
        self.master[instance] = master
        self.pins[instance] = pins

    def parse(self):
        self.take("module")
        self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        assigns = []
        while self.peek() != "endmodule":
            kind, value = self.take()
            if kind == NAME and value in ("input", "output", "wire"):
                self.declaration(value)
            elif kind == NAME and value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                assigns += zip(left, right)
            elif kind in (ESCAPED, NAME):
                self.instance(value[1:] if kind == ESCAPED else value)
            else:
                self.fail(f"unparsed at '{value}'")
        self.take("endmodule")
        if self.position != len(self.tokens):
            self.fail("text after endmodule")
        for left, right in assigns:
            self.join(left, right)
        for instance, pins in self.pins.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.connections.setdefault(self.find(bit), []).append((instance, pin))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first
            self.members.setdefault(first, [first]).extend(self.members.pop(second, [second]))

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])

    def on_net(self, net):
        return self.connections.get(net, []), self.members.get(net, [net])


def text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# CHAIN WALK
# Every SI pin and output port reached from a net through buffers.
def scan_loads(netlist, net, seen):
    found = []
    connections, members = netlist.on_net(net)
    for instance, pin in connections:
        master = netlist.master[instance]
        if pin == "SI" and SCAN_CELL.match(master):
            found.append(("register", instance))
        elif pin == "A" and BUFFER_CELL.match(master):
            output = netlist.net(instance, "Y")
            if output is not None and output not in seen:
                seen.add(output)
                found += scan_loads(netlist, output, seen)
    found += [("port", text(bit)) for bit in members if bit in netlist.outputs]
    return found


def walk(netlist, index, problems):
    if ("scan_in", index) not in netlist.inputs:
        problems.append(f"chain {index}: no input port scan_in[{index}]")
        return []
    net = netlist.find(("scan_in", index))
    registers = []
    visited = set()
    while True:
        loads = scan_loads(netlist, net, {net})
        after = registers[-1] if registers else f"scan_in[{index}]"
        if len(loads) != 1:
            reached = ", ".join(target for _, target in loads[:4]) or "nothing"
            problems.append(f"chain {index}: {after} reaches {reached}")
            return registers
        kind, target = loads[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                problems.append(f"chain {index}: {after} reaches {target}")
            return registers
        if target in visited:
            problems.append(f"chain {index}: loops back to {target}")
            return registers
        visited.add(target)
        registers.append(target)
        net = netlist.net(target, "QN")
        if net is None:
            problems.append(f"chain {index}: {target} has no QN net")
            return registers


# CLOCK DOMAINS
# A register's clock is traced back through buffers, inverters and clock
# gates to a port or to the first other cell.
def clock_root(netlist, net, roots):
    path = []
    while net not in roots:
        path.append(net)
        connections, members = netlist.on_net(net)
        drivers = [(instance, pin) for instance, pin in connections if pin in DRIVER_PINS]
        drivers += [(None, text(bit)) for bit in members if bit in netlist.inputs]
        if len(drivers) != 1:
            root = f"{len(drivers)} drivers on {text(net)}"
            break
        instance, pin = drivers[0]
        if instance is None:
            root = pin
            break
        if not CLOCK_PASS.match(netlist.master[instance]):
            root = instance
            break
        if len(path) > 256:
            root = f"a loop through {instance}"
            break
        net = netlist.net(instance, "CLK" if pin == "GCLK" else "A")
        if net is None:
            root = f"{instance} without a clock input"
            break
    else:
        root = roots[net]
    for step in path:
        roots[step] = root
    return root


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = REPORT_LINE.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            index, clock, length, head, tail = match.groups()
            if int(index) in chains:
                raise Unreadable(f"{path}:{number}: chain {index} given twice")
            head, tail = (re.sub(r"\\(.)", r"\1", name) for name in (head, tail))
            chains[int(index)] = (clock, int(length), head, tail)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Unreadable(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def main():
    netlist_path, report_path = sys.argv[1:3]
    problems = []
    try:
        chains = read_report(report_path)
        netlist = Netlist(netlist_path)
    except (Unreadable, OSError, ValueError) as error:
        print(f"unreadable input: {error}")
        return 2

    roots = {}
    chain_of = {}
    for index in range(CHAIN_COUNT):
        clock, length, head, tail = chains[index]
        registers = walk(netlist, index, problems)
        if not registers:
            problems.append(f"chain {index}: no register between scan_in[{index}] and scan_out[{index}]")
            continue
        if registers[0] != head:
            problems.append(f"chain {index} starts at {registers[0]}, the flow reported {head}")
        if registers[-1] != tail:
            problems.append(f"chain {index} ends at {registers[-1]}, the flow reported {tail}")
        if len(registers) != length:
            problems.append(f"chain {index} walks through {len(registers)} registers, the flow stitched {length}")
        strangers = []
        for register in registers:
            if register in chain_of:
                problems.append(f"chain {index}: {register} is on chain {chain_of[register]} as well")
            chain_of[register] = index
            net = netlist.net(register, "CLK")
            root = clock_root(netlist, net, roots) if net is not None else "no clock net"
            if CLOCK_ROOTS.get(root) != clock:
                strangers.append((register, CLOCK_ROOTS.get(root, root)))
        if strangers:
            register, domain = strangers[0]
            problems.append(f"chain {index}: {len(strangers)} registers off {clock}, first {register} on {domain}")

    scan_registers = [name for name, master in netlist.master.items() if SCAN_CELL.match(master)]
    outside = [name for name in scan_registers if name not in chain_of]
    if outside:
        problems.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")
    for line in problems:
        print(line)
    print(f"walked {CHAIN_COUNT} chains through {len(chain_of)} of {len(scan_registers)} scan flops")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
