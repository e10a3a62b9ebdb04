#!/usr/bin/env python3
import argparse
import re
import sys

GATED_SHARE_MIN = 92.0
LANE_MODULE = "ra_lane"
TOP_MODULE = "lewes_ra"


class Unreadable(Exception):
    pass


def liberty_cells(paths):
    """Cell name to {'outputs', 'inputs', 'clock', 'kind'}, where kind is flop, gate, buffer, inverter or other."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else "", function.group(1) if function else "")
            outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
            inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
            clock = None
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{", body)
            if flop:
                clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", group_body(body, flop.end()))
                if not clocked_on:
                    raise Unreadable(f"{path}: flop {match.group(1)} has no clocked_on")
                clock = clocked_on.group(1).strip("!() ")
                kind = "flop"
            elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "gate"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]][1])
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    kind = "inverter"
                else:
                    kind = "other"
            else:
                kind = "other"
            cells[match.group(1)] = {"outputs": outputs, "inputs": inputs, "clock": clock, "kind": kind}
    return cells


def group_body(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.start()]
    raise Unreadable("unbalanced braces in a Liberty file")


BRACE = re.compile(r"[{}]")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif name or number:
            yield name or number
        elif mark:
            yield mark


def parse_netlist(path):
    """Modules of a gate-level netlist: ports with widths and directions, instances and their connections."""
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise Unreadable(f"{path}: ends inside a module")
        token = stream_tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: found '{token}' where '{expected}' belongs")
        return token

    def bits(name, width):
        return [name] if width is None else [f"{name}[{bit}]" for bit in width]

    def expression(module):
        """The nets of one connection, most significant first."""
        token = take()
        if token == "{":
            found = []
            while True:
                found += expression(module)
                token = take()
                if token == "}":
                    return found
                if token != ",":
                    raise Unreadable(f"{path}: found '{token}' in a concatenation")
        if "'" in token:
            width = int(token.split("'")[0])
            return ["<constant>"] * width
        if position < len(stream_tokens) and stream_tokens[position] == "[":
            take("[")
            high = take()
            if stream_tokens[position] == ":":
                take(":")
                low = take()
                take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{token}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        width = module["widths"].get(token)
        return bits(token, width)

    while position < len(stream_tokens):
        token = take()
        if token != "module":
            raise Unreadable(f"{path}: found '{token}' outside a module")
        module = {"name": take(), "inputs": set(), "outputs": set(), "widths": {}, "order": [], "instances": [],
                  "assigns": []}
        take("(")
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                module["order"].append(token)
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if stream_tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    width = list(range(high, low + step, step))
                while True:
                    name = take()
                    if width is not None:
                        module["widths"][name] = width
                    if token == "input":
                        module["inputs"].update(bits(name, width))
                    elif token == "output":
                        module["outputs"].update(bits(name, width))
                    elif token == "inout":
                        raise Unreadable(f"{path}: {module['name']} has an inout port {name}")
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Unreadable(f"{path}: found '{separator}' in a declaration")
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise Unreadable(f"{path}: an assign of unequal widths in {module['name']}")
                module["assigns"] += list(zip(left, right))
            else:
                cell = token
                name = take()
                take("(")
                connections = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise Unreadable(f"{path}: {name} connects by order, which this check does not read")
                    pin = take()
                    take("(")
                    connections[pin] = [] if stream_tokens[position] == ")" else expression(module)
                    take(")")
                take(";")
                module["instances"].append((cell, name, connections))
        modules[module["name"]] = module
    return modules


class Tracer:
    """Traces clock nets back through buffers and inverters to a clock gate or a port of the module."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module["assigns"]:
            self.alias[left] = right
        self.drivers = {}
        for cell, name, connections in module["instances"]:
            if cell in modules:
                outputs = modules[cell]["outputs"]
                for pin, nets in connections.items():
                    for bit, net in zip(port_bits(modules[cell], pin), nets):
                        if bit in outputs:
                            self.drivers[net] = (cell, name, bit, connections)
                continue
            if cell not in cells:
                continue
            for pin in cells[cell]["outputs"]:
                for net in connections.get(pin, []):
                    self.drivers[net] = (cell, name, pin, connections)
        self.found = {}

    def root(self, net):
        """('gate', instance), ('port', name) or ('other', reason)."""
        seen = []
        while True:
            if net in self.found:
                result = self.found[net]
                break
            seen.append(net)
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.module["inputs"]:
                result = ("port", net)
                break
            if net not in self.drivers:
                result = ("other", f"{net} has no driver")
                break
            cell, name, pin, connections = self.drivers[net]
            kind = self.cells[cell]["kind"] if cell in self.cells else "block"
            if kind == "gate":
                result = ("gate", name)
                break
            if kind not in ("buffer", "inverter"):
                result = ("other", f"{net} is driven by {name} ({cell})")
                break
            inputs = connections.get(self.cells[cell]["inputs"][0], [])
            if len(inputs) != 1:
                result = ("other", f"{name} ({cell}) has no input net")
                break
            net = inputs[0]
        for visited in seen:
            self.found[visited] = result
        return result


def port_bits(module, port):
    width = module["widths"].get(port)
    return [port] if width is None else [f"{port}[{bit}]" for bit in width]


# Spare flops for metal-only changes have their clock tied and serve no function; the spare check judges them.
SPARE_PREFIX = "spare_"


# Spare flops that a metal-only ECO has put to use are functional flops like any other.
USED_SPARES = {}


def flops_of(module, cells, spares=False):
    """(instance, clock net) of every flop instantiated in the module, the spare flops or the others."""
    found = []
    for cell, name, connections in module["instances"]:
        spare = name.startswith(SPARE_PREFIX) and name not in USED_SPARES
        if cell in cells and cells[cell]["kind"] == "flop" and spare == spares:
            nets = connections.get(cells[cell]["clock"], [])
            found.append((name, nets[0] if len(nets) == 1 else None))
    return found


def share_line(level, gated, total, unread):
    share = 100.0 * gated / total if total else 0.0
    status = "PASS" if total and not unread and share >= GATED_SHARE_MIN else "FAIL"
    text = f"{gated:,} of {total:,} flops ({share:.1f}%) behind a clock gate, at least {GATED_SHARE_MIN:.0f}%"
    if unread:
        text += f"; {len(unread)} not traced (first: {unread[0]})"
    print(f"{status} gated {level}: {text}")
    return status == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's final netlist")
    parser.add_argument("--top", required=True, help="the top level's final netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="the cells' Liberty files")
    parser.add_argument("--used-spares", help="spare flops in use, one a line as NAME<tab>REASON")
    options = parser.parse_args()
    if options.used_spares:
        for line in open(options.used_spares):
            if line.strip():
                name, _, reason = line.rstrip("\n").partition("\t")
                if not reason:
                    print(f"FAIL gated: {options.used_spares} gives no reason for {name}")
                    return 1
                USED_SPARES[name] = reason
    try:
        cells = liberty_cells(options.liberty)
        lane = parse_netlist(options.lane).get(LANE_MODULE)
        top = parse_netlist(options.top).get(TOP_MODULE)
        if lane is None or top is None:
            raise Unreadable(f"the netlists lack module {LANE_MODULE if lane is None else TOP_MODULE}")
        modules = {LANE_MODULE: lane}
        lane_tracer = Tracer(lane, cells, modules)
        top_tracer = Tracer(top, cells, modules)
    except (OSError, Unreadable) as error:
        print(f"FAIL gated: cannot run: {error}")
        return 1

    # lane level, and where each free-running lane flop's clock comes from
    lane_gated = 0
    lane_unread = []
    lane_ports = []
    lane_flops = flops_of(lane, cells)
    for name, net in lane_flops:
        kind, detail = lane_tracer.root(net) if net else ("other", f"{name} has no clock net")
        if kind == "gate":
            lane_gated += 1
        elif kind == "port":
            lane_ports.append(detail)
        else:
            lane_unread.append(f"{name}: {detail}")

    # top level, and flat with each lane's free-running flops traced on into the top
    top_gated = 0
    top_unread = []
    for name, net in flops_of(top, cells):
        kind, detail = top_tracer.root(net) if net else ("other", f"{name} has no clock net")
        if kind == "gate":
            top_gated += 1
        elif kind != "port":
            top_unread.append(f"{name}: {detail}")
    top_total = len(flops_of(top, cells))

    lanes = [(name, connections) for cell, name, connections in top["instances"] if cell == LANE_MODULE]
    flat_gated = top_gated
    flat_total = top_total
    flat_unread = list(top_unread) + [f"{lane_name}/{entry}" for lane_name, _ in lanes for entry in lane_unread]
    for lane_name, connections in lanes:
        flat_gated += lane_gated
        flat_total += len(lane_flops)
        for port in lane_ports:
            base = port.split("[")[0]
            bits = dict(zip(port_bits(lane, base), connections.get(base, [])))
            if port not in bits:
                flat_unread.append(f"{lane_name}/{port} is not connected")
                continue
            kind, detail = top_tracer.root(bits[port])
            if kind == "gate":
                flat_gated += 1
            elif kind != "port":
                flat_unread.append(f"{lane_name}/{port}: {detail}")

    for name, reason in USED_SPARES.items():
        if not any(instance == name for instance, clock in flops_of(top, cells)):
            print(f"FAIL gated: {name}, a spare flop listed in use, is no flop of {TOP_MODULE}")
            return 1
        print(f"INFO gated {TOP_MODULE}: {name} counts as a functional flop ({reason})")
    for level, module in ((LANE_MODULE, lane), (TOP_MODULE, top)):
        spare_flops = len(flops_of(module, cells, spares=True))
        if spare_flops:
            print(f"INFO gated {level}: {spare_flops} spare flops set aside")
    passed = share_line(LANE_MODULE, lane_gated, len(lane_flops), lane_unread)
    passed &= share_line(TOP_MODULE, top_gated, top_total, top_unread)
    passed &= share_line(f"flat ({len(lanes)} lanes)", flat_gated, flat_total, flat_unread)
    if len(lanes) != 4:
        print(f"FAIL gated: {TOP_MODULE} holds {len(lanes)} lanes, planned 4")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
