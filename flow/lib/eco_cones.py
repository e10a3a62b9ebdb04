#!/usr/bin/env python3
"""Functional ECO patch: the registers of a new netlist whose next state differs from the released layout's, and
the gates that bring their new fan-in cones into the layout.

Both netlists are cut at registers, clock gates, macros and ports, whose outputs pair by instance name, and every
net is simulated over the same random values of those outputs. A register of the new netlist is changed when it is
not in the layout or one of its input pins differs there, a clock pin by its enable. Its cone is copied from the
new netlist back to nets that have a partner in the layout, a net of the same simulated function that is neither
mostly zero nor mostly one, so that logic the two share is reused. The equivalence check of the final layout
against the new netlist proves the result."""

import argparse
import random
import re
import sys
from collections import defaultdict

SCAN_PINS = {"SCD", "SCE"}
PATTERNS = 4096
MIN_ONES = None
# liberty: pin directions and the kind of each cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position), text.find("}", position)
                if brace[0] != -1 and brace[0] < brace[1]:
                    depth += 1
                    position = brace[0] + 1
                else:
                    depth -= 1
                    position = brace[1] + 1
            body = text[start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_text = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", pin_text)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_text = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_text)
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            buffer = len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) == inputs[0]
            cells[name] = {"pins": pins, "sequential": sequential, "buffer": buffer, "functions": functions,
                           "clock_gate": "clock_gating_integrated_cell" in body}
    return cells


# structural verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([(){},;.])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, plain, constant, symbol = match.groups()
        if escaped is not None:
            yield escaped
        elif plain is not None:
            yield re.sub(r"\s+", "", plain)
        elif constant is not None:
            yield constant
        else:
            yield symbol


class Netlist:
    def __init__(self, path, liberty, top, clock_ports):
        self.clock_ports = clock_ports
        self.cells = {}
        self.ports = {}
        self.liberty = liberty
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.lstrip("\\").strip()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        stream = list(tokens(text))
        position = 0
        while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
            position += 1
        if position >= len(stream):
            fail(f"{path}: module {top} not found")
        widths = {}
        position += 2
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position = stream.index(";", position) + 1
                continue
            if word == "assign":
                fail(f"{path}: assign statements are not read")
            master = word
            name = stream[position + 1]
            if stream[position + 2] != "(":
                fail(f"{path}: unexpected text after {master} {name}")
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    fail(f"{path}: unexpected {stream[position]} in {name}")
                pin = stream[position + 1]
                position += 3
                nets = []
                if stream[position] == "{":
                    position += 1
                    while stream[position] != "}":
                        if stream[position] != ",":
                            nets.append(stream[position])
                        position += 1
                    position += 1
                elif stream[position] != ")":
                    nets.append(stream[position])
                    position += 1
                position += 1
                if len(nets) == 1 and "[" not in pin and not self.is_bus(master, pin):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            position += 2
            self.cells[name] = (master, pins)
        self.index()

    def is_bus(self, master, pin):
        cell = self.liberty.get(master)
        return cell is not None and pin not in cell["pins"] and any(key.startswith(pin) for key in cell["pins"])

    def direction(self, master, pin):
        cell = self.liberty.get(master)
        if cell is None:
            fail(f"no library view of cell {master}")
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = cell["pins"].get(pin, cell["pins"].get(base))
        if direction is None:
            fail(f"cell {master} has no pin {pin}")
        return direction

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        cell = self.liberty[master]
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or master == "sg13g2_antennanp":
            return "filler"
        if not master.startswith("sg13g2_"):
            return "macro"
        if cell["clock_gate"] and name.startswith("clockgate$"):
            # clock gates that synthesis inferred are numbered afresh in each run, so they pair by function
            return "clock_gate"
        if cell["sequential"]:
            return "sequential"
        if cell["buffer"]:
            return "buffer"
        return "gate"

    def root(self, net):
        while net in self.driver:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            if master.startswith("sg13g2_tiehi"):
                return "1'b1"
            if master.startswith("sg13g2_tielo"):
                return "1'b0"
            if self.kind(cell) != "buffer":
                break
            master, pins = self.cells[cell]
            net = next(value for key, value in pins.items() if self.direction(master, key) == "input")
        return net


# logic simulation over random values of the cut points, one bit of an integer for each pattern

MASK = (1 << PATTERNS) - 1


def evaluate(expression, values):
    expression = expression.replace(" ", "")
    position = 0

    def parse_or():
        nonlocal position
        value = parse_xor()
        while position < len(expression) and expression[position] in "+|":
            position += 1
            value |= parse_xor()
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while position < len(expression) and expression[position] == "^":
            position += 1
            value ^= parse_and()
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(expression) and expression[position] in "*&":
            position += 1
            value &= parse_not()
        return value

    def parse_not():
        nonlocal position
        if expression[position] == "!":
            position += 1
            return ~parse_not() & MASK
        if expression[position] == "(":
            position += 1
            value = parse_or()
            position += 1
            return value
        match = re.match(r"[A-Za-z_]\w*|[01]", expression[position:])
        position += len(match.group(0))
        name = match.group(0)
        if name == "0":
            return 0
        if name == "1":
            return MASK
        return values[name]

    return parse_or()


class Simulation:
    """Values of every net of a netlist, with the cut points' values drawn by name."""

    def __init__(self, netlist, draw):
        self.netlist = netlist
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.clock = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = draw(port)
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(name) in ("sequential", "macro"):
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        self.value[net] = draw(f"{name}/{pin}")
        for port in netlist.clock_ports:
            self.clock.add(port)
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(name) not in ("gate", "buffer", "clock_gate"):
                continue
            inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) != "output"]
            unknown = {net for net in inputs if net not in self.value}
            missing[name] = len(unknown)
            for net in unknown:
                waiting[net].append(name)
            if not unknown:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = netlist.cells[name]
            outputs = self.compute(name)
            for net, value in outputs.items():
                if net in self.value:
                    continue
                self.value[net] = value
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in missing.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} gates in a loop or behind an undriven net, such as {stuck[0]}")

    def compute(self, name):
        netlist = self.netlist
        master, pins = netlist.cells[name]
        cell = netlist.liberty[master]
        inputs = {pin: self.value[net] for pin, net in pins.items() if netlist.direction(master, pin) != "output"}
        outputs = {}
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "output":
                continue
            if netlist.kind(name) == "clock_gate":
                # a gated clock is simulated as its enable
                outputs[net] = inputs.get("GATE", MASK) | inputs.get("SCE", 0)
                self.clock.add(net)
                continue
            function = cell["functions"].get(pin)
            if function is None:
                fail(f"cell {master} has no function for {pin}")
            outputs[net] = evaluate(function, inputs)
            if netlist.kind(name) == "buffer" and any(pins[key] in self.clock for key in inputs):
                self.clock.add(net)
        return outputs


def balanced(value):
    ones = bin(value).count("1")
    least = MIN_ONES if MIN_ONES is not None else PATTERNS // 50 + 1
    return least <= ones <= PATTERNS - least


def key_parts(key):
    values = []
    for part in key[1]:
        values.extend(part if isinstance(part, tuple) else [part])
    return values


def layout_name(name):
    """An instance name as the layout database keeps it, with the brackets of a flat name escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def main():
    global PATTERNS, MASK, MIN_ONES
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held low, as the scan enable")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="random values of each cut point")
    parser.add_argument("--min-ones", type=int, help="fewest ones, or zeros, of a net that may pair")
    parser.add_argument("--avoid", help="file of layout nets that pair only where nothing else will")
    parser.add_argument("--fanout-limit", type=int, default=0, help="nets with so many loads pair last")
    parser.add_argument("--pairs", type=int, default=0,
                        help="try a gate over two layout nets, among so many covering nets, before copying a cell")
    args = parser.parse_args()
    PATTERNS = args.patterns
    MASK = (1 << PATTERNS) - 1
    MIN_ONES = args.min_ones

    liberty = read_liberty(args.liberty)
    new = Netlist(args.new, liberty, args.top, args.clocks)
    old = Netlist(args.layout, liberty, args.top, args.clocks)
    for port in new.ports:
        if port not in old.ports:
            fail(f"port {port} of the new netlist is not in the layout")

    # The scan enable is held low, as in the equivalence check, since scan was stitched into the layout alone.
    def draw(name):
        if name in args.hold:
            return 0
        return random.Random(name).getrandbits(PATTERNS)

    new_values = Simulation(new, draw)
    old_values = Simulation(old, draw)

    # Nets named by --avoid, and nets whose loads reach the fanout limit, pair only where no other net of the same
    # value is there.
    avoid = set()
    if args.avoid:
        avoid.update(open(args.avoid).read().split())
    if args.fanout_limit:
        avoid.update(net for net, loads in old.loads.items() if len(loads) >= args.fanout_limit)

    # the layout's nets by value, data and clock apart, each at the net nearest its source
    layout_data = {}
    layout_clock = {}
    for net, value in old_values.value.items():
        driver = old.driver.get(net)
        if driver is not None and old.kind(driver[0]) == "buffer":
            continue
        if net in old_values.clock:
            layout_clock.setdefault(value, net)
        elif balanced(value):
            if value not in layout_data or (layout_data[value] in avoid and net not in avoid):
                layout_data[value] = net

    def partner(net):
        value = new_values.value[net]
        if net in new_values.clock:
            return layout_clock.get(value)
        return layout_data.get(value) if balanced(value) else None

    # changed and added registers, clock gates of their own and macros
    added = []
    changed = []
    for name, (master, pins) in new.cells.items():
        if new.kind(name) not in ("sequential", "macro"):
            continue
        if name not in old.cells:
            if new.kind(name) == "macro":
                fail(f"macro {name} is not in the layout")
            added.append(name)
            continue
        old_master, old_pins = old.cells[name]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                continue
            if pin not in old_pins or new_values.value[net] != old_values.value[old_pins[pin]]:
                changed.append(name)
                break

    # cones to copy
    copies = {}
    new_nets = {}
    order = []

    def resolve(net, anchor):
        if net in new_nets:
            return ("eco", new_nets[net])
        found = partner(net)
        if found is not None and found in avoid and not net in new_values.clock:
            complement = layout_data.get(new_values.value[net] ^ MASK)
            if complement is not None and complement not in avoid:
                name = f"{args.prefix}{len(copies)}"
                copies[("inverter", name)] = name
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                order.append((name, "sg13g2_inv_1", anchor, {"A": ("layout", complement), "Y": ("eco", new_nets[net])}))
                return ("eco", new_nets[net])
        if found is not None:
            return ("layout", found)
        if net not in new.driver:
            fail(f"net {net} of the new netlist has no driver and no partner in the layout")
        cell, _ = new.driver[net]
        if new.kind(cell) in ("sequential", "macro") and cell in old.cells:
            return ("layout", old.cells[cell][1][new.driver[net][1]])
        if args.pairs and net not in new_values.clock and new.kind(cell) != "clock_gate" and not direct(cell):
            gate = pair_partner(new_values.value[net])
            if gate is not None:
                return pair_gate(net, gate, anchor)
        copy(cell, anchor)
        return ("eco", new_nets[net])

    def direct(cell):
        master, pins = new.cells[cell]
        return all(net in new_nets or partner(net) is not None for pin, net in pins.items()
                   if new.direction(master, pin) != "output")

    # A net with no partner may still be one gate over two of the layout's nets: the literals that cover its
    # ones are tried in pairs, the most specific first.
    literals = []
    if args.pairs:
        for net, value in old_values.value.items():
            driver = old.driver.get(net)
            if driver is None or old.kind(driver[0]) == "buffer" or net in old_values.clock:
                continue
            ones = bin(value).count("1")
            if MIN_ONES <= ones <= PATTERNS - MIN_ONES and net not in avoid:
                literals.append((net, False, value))
                literals.append((net, True, value ^ MASK))

    def pair_partner(value):
        for inverted_output, target in ((False, value), (True, value ^ MASK)):
            covers = sorted((literal for literal in literals if literal[2] & target == target),
                            key=lambda literal: (bin(literal[2]).count("1"), literal[0], literal[1]))[:args.pairs]
            for first in range(len(covers)):
                for second in range(first + 1, len(covers)):
                    if covers[first][2] & covers[second][2] == target and covers[first][0] != covers[second][0]:
                        return inverted_output, covers[first][:2], covers[second][:2]
        return None

    def pair_gate(net, gate, anchor):
        inverted_output, first, second = gate
        inputs = []
        for literal_net, inverted in (first, second):
            if inverted:
                name = f"{args.prefix}{len(copies)}"
                copies[("inverter", name)] = name
                inverter_net = f"{args.prefix}net_{len(new_nets)}"
                new_nets[(name, "Y")] = inverter_net
                order.append((name, "sg13g2_inv_1", anchor, {"A": ("layout", literal_net), "Y": ("eco", inverter_net)}))
                inputs.append(("eco", inverter_net))
            else:
                inputs.append(("layout", literal_net))
        name = f"{args.prefix}{len(copies)}"
        copies[("pair", name)] = name
        new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        master = "sg13g2_nand2_1" if inverted_output else "sg13g2_and2_1"
        order.append((name, master, anchor, {"A": inputs[0], "B": inputs[1], "Y" if inverted_output else "X":
                                             ("eco", new_nets[net])}))
        return ("eco", new_nets[net])

    def copy(cell, anchor):
        if cell in copies:
            return
        master, pins = new.cells[cell]
        copy_name = layout_name(cell) if new.kind(cell) == "sequential" else f"{args.prefix}{len(copies)}"
        copies[cell] = copy_name
        connections = {}
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                connections[pin] = ("eco", new_nets[net])
        for pin, net in pins.items():
            if new.direction(master, pin) != "output":
                connections[pin] = resolve(net, anchor)
        order.append((copy_name, master, anchor, connections))

    registers = [name for name in old.cells if old.kind(name) == "sequential"]
    for name in added:
        similar = max(registers, key=lambda other: (len(common_prefix(other, name)), -abs(len(other) - len(name))))
        copy(name, layout_name(similar))
    reconnect = []
    for name in changed:
        master, pins = new.cells[name]
        old_pins = old.cells[name][1]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                continue
            if new_values.value[net] == old_values.value[old_pins[pin]]:
                continue
            reconnect.append((layout_name(name), pin, resolve(net, layout_name(name))))

    # the layout's own cells never read a new register, since every reader of one is changed
    for name in added:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                for load, _ in new.loads.get(net, []):
                    if load not in copies and load not in changed:
                        fail(f"{name}/{pin} is read by {load}, which the layout holds unchanged")

    with open(args.patch, "w") as stream:
        anchors = {copy_name: anchor for copy_name, master, anchor, connections in order}
        for name in added:
            if not liberty[new.cells[name][0]]["clock_gate"]:
                stream.write(f"eco_register {{{layout_name(name)}}} {{{anchors[layout_name(name)]}}}\n")
        for copy_name, master, anchor, connections in order:
            stream.write(f"eco_cell {{{copy_name}}} {master} {{{anchor}}}\n")
        for copy_name, master, anchor, connections in order:
            for pin, (kind, net) in sorted(connections.items()):
                stream.write(f"eco_connect {{{copy_name}}} {pin} {kind} {{{net}}}\n")
        for name, pin, (kind, net) in reconnect:
            stream.write(f"eco_reconnect {{{name}}} {pin} {kind} {{{net}}}\n")

    with open(args.report, "w") as stream:
        stream.write(f"new netlist: {len(new.cells)} cells; layout: {len(old.cells)} cells; {PATTERNS} patterns\n")
        stream.write(f"registers added: {len(added)}\n")
        for name in added:
            stream.write(f"  added {layout_name(name)}\n")
        stream.write(f"registers changed: {len(changed)}\n")
        for name in changed:
            stream.write(f"  changed {layout_name(name)}\n")
        stream.write(f"cells copied: {len(order)}\n")
        counts = defaultdict(int)
        for _, master, _, _ in order:
            counts[master] += 1
        for master, count in sorted(counts.items()):
            stream.write(f"  {master} {count}\n")
        stream.write(f"pins reconnected: {len(reconnect)}\n")
        for name, pin, (kind, net) in reconnect:
            stream.write(f"  {name}/{pin} -> {kind} {net}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
