#!/usr/bin/env python3
"""Metal-only ECO patch: the cones of the cone comparison, mapped by synthesis onto the kinds of cell that the
spare groups hold, and set on the spare cells of the released layout.

'cone' writes the comparison's new gates as one module over the layout's nets, for synthesis to map. 'place'
reads the mapped module back, sets each gate and new register on the free spare of its kind nearest to the
cells on its nets, repeats long nets with spare buffers, and writes the patch that the layout stage applies."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_cones  # noqa: E402

KINDS = {
    "sg13g2_nand2_1": "nand",
    "sg13g2_nor2_1": "nor",
    "sg13g2_a21oi_1": "aoi",
    "sg13g2_o21ai_1": "oai",
    "sg13g2_inv_1": "inverter",
    "sg13g2_buf_1": "buffer",
    "sg13g2_mux2_1": "mux",
    "sg13g2_xor2_1": "xor",
}
FLOP_KINDS = ("flop_1", "flop_2")
FLOP_MASTER = "sg13g2_dfrbp_1"


def fail(message):
    print(f"eco_spares: {message}", file=sys.stderr)
    sys.exit(1)


eco_cones.fail = fail


def read_cone_patch(path):
    registers = {}
    cells = {}
    reconnect = []
    for line in open(path):
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or plain for braced, plain in words]
        if not words:
            continue
        if words[0] == "eco_register":
            registers[words[1]] = {}
        elif words[0] == "eco_cell":
            cells[words[1]] = {"master": words[2], "pins": {}, "anchor": words[3]}
        elif words[0] == "eco_connect":
            cells[words[1]]["pins"][words[2]] = (words[3], words[4])
        elif words[0] == "eco_reconnect":
            reconnect.append((words[1], words[2], words[3], words[4]))
        else:
            fail(f"{path}: unknown line {line.strip()}")
    for name in registers:
        registers[name] = cells.pop(name)
    return registers, cells, reconnect


def verilog_expression(function, pins):
    text = function.replace(" ", "")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


class Expression:
    """A Liberty function as one wire for each operator, with the set of cone inputs under each."""

    def __init__(self, function, pins, emit):
        self.text = function.replace(" ", "")
        self.position = 0
        self.pins = pins
        self.emit = emit

    def parse(self):
        return self.parse_or()

    def parse_or(self):
        value = self.parse_xor()
        while self.position < len(self.text) and self.text[self.position] in "+|":
            self.position += 1
            value = self.emit("|", value, self.parse_xor())
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.position < len(self.text) and self.text[self.position] == "^":
            self.position += 1
            value = self.emit("^", value, self.parse_and())
        return value

    def parse_and(self):
        value = self.parse_not()
        while self.position < len(self.text) and self.text[self.position] in "*&":
            self.position += 1
            value = self.emit("&", value, self.parse_not())
        return value

    def parse_not(self):
        if self.text[self.position] == "!":
            self.position += 1
            return self.emit("~", self.parse_not(), None)
        if self.text[self.position] == "(":
            self.position += 1
            value = self.parse_or()
            self.position += 1
            return value
        match = re.match(r"[A-Za-z_]\w*", self.text[self.position:])
        self.position += len(match.group(0))
        return self.pins[match.group(0)]


def write_cone(args):
    liberty = eco_cones.read_liberty(args.liberty)
    registers, cells, reconnect = read_cone_patch(args.cone_patch)

    # places of the cone's layout inputs and of the registers that it serves
    layout = eco_cones.Netlist(args.layout, liberty, args.top, args.clocks)
    places, port_places = read_def_places(args.def_file)

    def input_place(net):
        if net in layout.driver:
            entry = places[layout.driver[net][0].replace("\\", "")]
            return entry[1], entry[2]
        return port_places.get(net)

    # the register places that each cone output serves, by the name of the net that drives it
    served_places = defaultdict(list)
    for name, pin, kind, net in reconnect:
        served_places[net].append(places[name.replace("\\", "")][1:])
    for cell in registers.values():
        served_places[cell["pins"]["D"][1]].append(places[cell["anchor"].replace("\\", "")][1:])
    ports = {}
    names = {}

    def signal(kind, net):
        if kind == "eco":
            return names.setdefault(net, f"n{len(names)}")
        if net not in ports:
            ports[net] = f"i{len(ports)}"
        return ports[net]

    # new registers' outputs are inputs of the cone, and the nets into their data pins are outputs
    register_outputs = {}
    for name, register in registers.items():
        for pin, (kind, net) in register["pins"].items():
            if liberty[register["master"]]["pins"][pin] == "output":
                register_outputs[net] = f"q{len(register_outputs)}"
                names[net] = register_outputs[net]
    outputs = {}
    for name, register in registers.items():
        master = register["master"]
        for pin, (kind, net) in register["pins"].items():
            if pin == "D":
                if kind != "eco":
                    fail(f"{name}/D reads layout net {net} directly")
                outputs[net] = f"o{len(outputs)}"
    for name, pin, kind, net in reconnect:
        if kind != "eco":
            fail(f"{name}/{pin} goes to layout net {net}, which needs no gate")
        outputs.setdefault(net, f"o{len(outputs)}")

    # Each operator of the gates' functions becomes a wire, with the cone inputs that it reads. A wire that reads
    # only inputs far from every register that the cone serves, and feeds one that reads nearer ones, is kept, so
    # that synthesis leaves that logic beside its inputs and one net goes the long way.
    body = []
    support = {}
    feeds = defaultdict(list)
    operators = []

    def served_by(wire, seen=None):
        seen = seen if seen is not None else set()
        if wire in seen:
            return []
        seen.add(wire)
        found = list(served_places.get(wire, []))
        for reader in feeds.get(wire, []):
            found.extend(served_by(reader, seen))
        return found

    def far(wire):
        points = [input_place(ports_by_name[port]) for port in support[wire]]
        places_served = served_by(wire)
        return bool(points) and bool(places_served) and all(
            point is not None and min(distance(point, place) for place in places_served) > args.repeat
            for point in points)

    def emit(operator, first, second):
        wire = f"w{len(operators)}"
        operators.append(wire)
        support[wire] = set(support.get(first, {first} if first.startswith("i") else set()))
        if second is not None:
            support[wire] |= support.get(second, {second} if second.startswith("i") else set())
            feeds[second].append(wire)
            body.append(f"  assign {wire} = {first} {operator} {second};")
        else:
            body.append(f"  assign {wire} = ~{first};")
        feeds[first].append(wire)
        return wire

    for name, cell in cells.items():
        master = cell["master"]
        functions = liberty[master]["functions"]
        pins = {pin: signal(kind, net) for pin, (kind, net) in cell["pins"].items()
                if liberty[master]["pins"][pin] != "output"}
        for pin, (kind, net) in cell["pins"].items():
            if liberty[master]["pins"][pin] == "output":
                value = Expression(functions[pin], pins, emit).parse()
                out = signal(kind, net)
                support[out] = set(support.get(value, {value} if value.startswith("i") else set()))
                feeds[value].append(out)
                body.append(f"  assign {out} = {value};")
    ports_by_name = {port: net for net, port in ports.items()}
    served_places = {names[net]: places_list for net, places_list in served_places.items() if net in names}
    kept = set()
    for wire in list(support):
        if wire.startswith("i") or not far(wire) or len(support[wire]) < 2:
            continue
        if any(not far(reader) for reader in feeds[wire] if reader in support):
            kept.add(wire)
    for net, port in outputs.items():
        body.append(f"  assign {port} = {names[net]};")

    inputs = sorted(ports.values(), key=lambda port: int(port[1:])) + list(register_outputs.values())
    wires = [name for net, name in names.items() if net not in register_outputs] + operators
    with open(args.verilog, "w") as stream:
        stream.write(f"module {args.module} ({', '.join(inputs + list(outputs.values()))});\n")
        for port in inputs:
            stream.write(f"  input {port};\n")
        for port in outputs.values():
            stream.write(f"  output {port};\n")
        for wire in wires:
            stream.write(f"  {'(* keep *) ' if wire in kept else ''}wire {wire};\n")
        stream.write("\n".join(body) + "\nendmodule\n")
    cone = {
        "inputs": {port: net for net, port in ports.items()},
        "register_outputs": {port: net for net, port in register_outputs.items()},
        "outputs": {port: net for net, port in outputs.items()},
        "registers": registers,
        "reconnect": reconnect,
    }
    json.dump(cone, open(args.json, "w"), indent=1)
    print(f"cone: {len(cells)} gates, {len(ports)} layout nets in, {len(register_outputs)} new registers, "
          f"{len(outputs)} nets out, {len(kept)} nets kept beside far inputs: {' '.join(sorted(kept))}")


# layout places

def read_def_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            places[name.replace("\\", "")] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if place:
            pins[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places, pins


def layout_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def tree_has_room(layout, root, count, limit):
    nets = [root]
    for net in nets:
        for cell, pin in layout.loads.get(net, []):
            master, pins = layout.cells[cell]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                nets.extend(other for key, other in pins.items() if layout.direction(master, key) == "output")
    return any(len(layout.loads.get(net, [])) + count <= limit for net in nets)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def place(args):
    liberty = eco_cones.read_liberty(args.liberty)
    cone = json.load(open(args.json))
    mapped = eco_cones.Netlist(args.mapped, liberty, args.module, [])
    layout = eco_cones.Netlist(args.layout, liberty, args.top, args.clocks)
    places, port_places = read_def_places(args.def_file)

    def plain(name):
        return name.replace("\\", "")

    def cell_place(name):
        entry = places.get(plain(name))
        if entry is None:
            fail(f"cell {name} has no place in {args.def_file}")
        return entry[1], entry[2]

    # free spares by kind
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"(spare_\d+)_(\w+)$", name)
        if match and not match.group(2).startswith("tie"):
            free[match.group(2)].append((name, (x, y)))

    def driver_place(net):
        if net in layout.driver:
            return cell_place(layout.driver[net][0])
        if net in port_places:
            return port_places[net]
        fail(f"layout net {net} has no driver")

    # the mapped gates, with their nets named after the layout's where they meet it
    gates = {}
    for name, (master, pins) in mapped.cells.items():
        if master not in KINDS:
            fail(f"synthesis used {master}, which no spare group holds")
        gates[name] = (master, pins)
    net_of = {}
    for port, net in cone["inputs"].items():
        net_of[port] = ("layout", net)
    for port, net in cone["register_outputs"].items():
        net_of[port] = ("new", net)
    for port in mapped.ports:
        if mapped.ports[port] == "output" and port not in mapped.driver:
            fail(f"cone output {port} has no driving gate in the mapped netlist")

    # fixed places: layout drivers of the cone's inputs, loads of its outputs
    fixed = defaultdict(list)
    for port, (kind, net) in net_of.items():
        if kind == "layout":
            fixed[port].append(driver_place(net))
    loads_of_output = defaultdict(list)
    for name, pin, kind, net in cone["reconnect"]:
        port = next(port for port, value in cone["outputs"].items() if value == net)
        loads_of_output[port].append((name, pin))
        fixed[port].append(cell_place(name))

    # the new registers, with the outputs that feed their data pins
    registers = {}
    for name, register in cone["registers"].items():
        data_port = next(port for port, value in cone["outputs"].items() if value == register["pins"]["D"][1])
        output_port = next(port for port, value in cone["register_outputs"].items()
                           if value in [net for kind, net in register["pins"].values()])
        registers[name] = {"data": data_port, "output": output_port, "pins": register["pins"]}

    # rough places: each gate and register at the median of the places on its nets, in a few rounds
    members = defaultdict(list)
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            members[net].append(name)
    for name, register in registers.items():
        members[register["data"]].append(name)
        members[register["output"]].append(name)
    rough = {name: (0.0, 0.0) for name in list(gates) + list(registers)}
    for name in rough:
        nets = gates[name][1].values() if name in gates else [registers[name]["data"], registers[name]["output"]]
        points = [point for net in nets for point in fixed.get(net, [])]
        if points:
            rough[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    avoid = set(open(args.avoid).read().split()) if args.avoid else set()

    # A new flop sits by a leaf of its clock's free-running tree that drives flops alone, has room, and whose
    # arrival lies within the tolerance of the median arrival over the level's flops: the one nearest the
    # register that the cone comparison set it beside.
    leaves = []
    for line in open(args.clock_leaves):
        if line.startswith("#") or not line.strip():
            continue
        clock, leaf, x, y, loads, kind, arrival, middle = line.rstrip("\n").split("\t")
        if kind == "flops" and int(loads) < args.fanout_limit and leaf not in avoid and \
                abs(float(arrival) - float(middle)) <= args.leaf_tolerance:
            leaves.append((clock, leaf, (float(x), float(y)), float(arrival), float(middle)))
    clock_leaf = {}
    for name, register in registers.items():
        kind, clock = register["pins"]["CLK"]
        choices = [leaf for leaf in leaves if leaf[0] == clock]
        if not choices:
            fail(f"no leaf of {clock} serves {name}")
        anchor = cone["registers"][name]["anchor"]
        leaf = min(choices, key=lambda leaf: distance(leaf[2], cell_place(anchor)))
        clock_leaf[name] = leaf
        rough[name] = leaf[2]
    for _ in range(20):
        for name in rough:
            if name in clock_leaf:
                continue
            nets = gates[name][1].values() if name in gates else [registers[name]["data"], registers[name]["output"]]
            points = []
            for net in nets:
                points.extend(fixed.get(net, []))
                points.extend(rough[other] for other in members[net] if other != name)
            if points:
                rough[name] = (median([x for x, _ in points]), median([y for _, y in points]))

    # spares: registers first, then gates from the cone's inputs on
    assigned = {}

    def take(kinds, point, label):
        best = None
        for kind in kinds:
            for index, (spare, spare_place) in enumerate(free[kind]):
                gap = distance(point, spare_place)
                if best is None or gap < best[0]:
                    best = (gap, kind, index)
        if best is None:
            fail(f"no free spare of kind {'/'.join(kinds)} is left for {label}")
        gap, kind, index = best
        spare, spare_place = free[kind].pop(index)
        return spare, spare_place, gap

    for name in sorted(registers):
        spare, spare_place, gap = take(FLOP_KINDS, rough[name], name)
        assigned[name] = (spare, FLOP_MASTER, spare_place, gap)
    for name in sorted(gates, key=lambda name: (rough[name][0], rough[name][1], name)):
        master = gates[name][0]
        spare, spare_place, gap = take([KINDS[master]], rough[name], name)
        assigned[name] = (spare, master, spare_place, gap)

    # connections: spare pin -> net, where a net is ("layout", name) or ("eco", name)
    connections = []
    eco_nets = {}

    def net_name(net):
        kind, value = net_of.get(net, ("eco", None))
        if kind == "layout":
            return ("layout", value)
        if net not in eco_nets:
            eco_nets[net] = f"{args.prefix}net_{len(eco_nets)}"
        return ("eco", eco_nets[net])

    # a new register's output net is the cone's input port that carries it
    for name, register in registers.items():
        net_of[register["output"]] = ("eco", None)
    for name, (master, pins) in gates.items():
        for pin, net in sorted(pins.items()):
            connections.append([assigned[name][0], pin, net])
    for name, register in registers.items():
        spare = assigned[name][0]
        connections.append([spare, "D", register["data"]])
        connections.append([spare, "Q", register["output"]])
        kind, net = register["pins"]["RESET_B"]
        if kind != "layout":
            fail(f"{name}/RESET_B is not on a layout net")
        connections.append([spare, "RESET_B", ("layout", net)])
        connections.append([spare, "CLK", ("clock", clock_leaf[name][1])])
    # A changed register whose data net is to keep its pins keeps it, where an AND gate alone drives it: that
    # gate takes the new function on one input and a tie high on the other.
    ties = sorted((name, place_here[1:]) for name, place_here in places.items()
                  if re.match(r"spare_\d+_tie_high_\d+$", name))
    rerouted_drivers = []
    for port, loads in loads_of_output.items():
        for name, pin in loads:
            master, pins = layout.cells[name.replace("\\", "")]
            net = pins[pin]
            driver = layout.driver.get(net)
            if net in avoid and driver is not None and re.match(r"sg13g2_and2_\d+$", layout.cells[driver[0]][0]) \
                    and len(layout.loads[net]) == 1:
                gate = driver[0]
                tie = min(ties, key=lambda item: distance(item[1], cell_place(gate)))[0]
                tie_net = tie.replace("_tie_high_", "_high_")
                connections.append([layout_name(gate), "A", port])
                connections.append([layout_name(gate), "B", ("layout", tie_net)])
                rerouted_drivers.append((name, pin, net, gate, tie_net))
            else:
                connections.append([name, pin, port])

    spare_place = {assigned[name][0]: assigned[name][2] for name in assigned}

    def pin_place(cell):
        return spare_place.get(cell) or cell_place(cell)

    # A layout net whose buffer tree has no room under the fanout limit for its new pins gets a spare buffer,
    # which takes the new pins and the load of the net nearest to it.
    splits = []
    label_drivers = {}
    for port, (kind, net) in sorted(net_of.items()):
        if kind != "layout" or net in args.clocks:
            continue
        users = [index for index, (cell, pin, other) in enumerate(connections) if other == port]
        if not users or tree_has_room(layout, net, len(users), args.fanout_limit):
            continue
        centre = [sum(pin_place(connections[index][0])[axis] for index in users) / len(users) for axis in (0, 1)]
        spare, place_here, gap = take(["buffer"], centre, f"a split of {net}")
        spare_place[spare] = place_here
        load, load_pin = min(layout.loads[net], key=lambda item: distance(cell_place(item[0]), place_here))
        label = f"split{len(splits)}"
        net_of[label] = ("eco", None)
        label_drivers[label] = place_here
        connections.insert(0, [layout_name(load), load_pin, label])
        connections.append([spare, "A", ("layout", net)])
        connections.append([spare, "X", label])
        for index in users:
            connections[index + 1][2] = label
        splits.append((spare, net, load, load_pin, distance(cell_place(load), place_here)))

    # repeaters: a net whose driver lies farther than the repeat distance from a load gets spare buffers on the
    # way, each one the free buffer nearest to the next point on the driver's row and then the load's column

    def net_driver_place(net):
        if net in label_drivers:
            return label_drivers[net]
        if isinstance(net, tuple):
            return driver_place(net[1])
        kind, value = net_of.get(net, ("eco", None))
        if kind == "layout":
            return driver_place(value)
        for name, (master, pins) in gates.items():
            for pin, other in pins.items():
                if other == net and mapped.direction(master, pin) == "output":
                    return spare_place[assigned[name][0]]
        for name, register in registers.items():
            if register["output"] == net:
                return spare_place[assigned[name][0]]
        fail(f"cone net {net} has no driver")

    repeaters = []
    by_net = defaultdict(list)
    for index, (cell, pin, net) in enumerate(connections):
        if pin in ("Y", "X", "Q"):
            continue
        by_net[net if not isinstance(net, tuple) else net].append(index)
    for net, indices in sorted(by_net.items(), key=lambda item: str(item[0])):
        if isinstance(net, tuple):
            continue
        start = net_driver_place(net)
        far = [index for index in indices if distance(start, pin_place(connections[index][0])) > args.repeat]
        if not far:
            continue
        target = [sum(pin_place(connections[index][0])[axis] for index in far) / len(far) for axis in (0, 1)]
        total = distance(start, target)
        count = int(total // args.repeat)
        source = net
        previous = start
        for step in range(1, count + 1):
            along = step * total / (count + 1)
            dx = abs(target[0] - start[0])
            if along <= dx:
                point = (start[0] + (along if target[0] >= start[0] else -along), start[1])
            else:
                rest = along - dx
                point = (target[0], start[1] + (rest if target[1] >= start[1] else -rest))
            spare, place_here, gap = take(["buffer"], point, f"a repeater of {net}")
            spare_place[spare] = place_here
            label = f"r{len(repeaters)}"
            connections.append([spare, "A", source])
            connections.append([spare, "X", label])
            repeaters.append((spare, str(net), distance(previous, place_here), gap))
            previous = place_here
            source = label
        for index in far:
            connections[index][2] = source

    # patch
    lines = []
    used = sorted({cell for cell, pin, net in connections if re.match(r"spare_\d+_", cell)})
    for spare in used:
        lines.append(f"spare_use {{{spare}}}")
    for cell, pin, net in connections:
        kind, value = net if isinstance(net, tuple) else net_name(net)
        if cell in registers:
            fail(f"{cell} was not set on a spare")
        if kind == "clock":
            lines.append(f"spare_clock {{{cell}}} {pin} {{{value}}}")
        else:
            lines.append(f"spare_connect {{{cell}}} {pin} {kind} {{{value}}}")
    Path(args.patch).write_text("\n".join(lines) + "\n")
    if args.flops:
        with open(args.flops, "w") as stream:
            for name in sorted(registers):
                stream.write(f"{assigned[name][0]}\t{name.split('$')[0]} of the ECO, a spare flop on a free-running "
                             f"clock leaf, which the scan chains do not reach\n")

    with open(args.report, "w") as stream:
        stream.write(f"mapped cone: {len(gates)} gates, {len(registers)} registers, {len(repeaters)} repeaters\n")
        counts = defaultdict(int)
        for name, (spare, master, place_here, gap) in assigned.items():
            counts[master] += 1
        for master, count in sorted(counts.items()):
            stream.write(f"  {master} {count}\n")
        stream.write("spares used (cone element, spare, kind, place in um, distance from the element's rough place):\n")
        for name, (spare, master, place_here, gap) in sorted(assigned.items(), key=lambda item: item[1][0]):
            label = name if name in registers else f"gate {name}"
            stream.write(f"  {spare} {master} at {place_here[0]:.1f} {place_here[1]:.1f} for {label}, "
                         f"{gap:.1f} um\n")
        for spare, net, length, gap in repeaters:
            stream.write(f"  {spare} sg13g2_buf_1 repeater on {net}, {length:.1f} um from the previous stage, "
                         f"{gap:.1f} um off the line\n")
        for spare, net, load, load_pin, length in splits:
            stream.write(f"  {spare} sg13g2_buf_1 splits {net}, taking the new pins and {load}/{load_pin}, "
                         f"{length:.1f} um away\n")
        for name, pin, net, gate, tie_net in rerouted_drivers:
            stream.write(f"  {name}/{pin} keeps net {net}: its driver {gate} takes the new function on A and "
                         f"the tie {tie_net} on B\n")
        for name, (clock, leaf, place_here, arrival, middle) in clock_leaf.items():
            stream.write(f"  clock of {name}: leaf {leaf} of {clock}, driver at {place_here[0]:.1f} "
                         f"{place_here[1]:.1f}, slow arrival {arrival:.3f} ns against a median of {middle:.3f} ns\n")
        stream.write(f"spare cells used: {len(used)}\n")
    print(open(args.report).read(), end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cone", "place"])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", default="eco_cone")
    parser.add_argument("--cone-patch", help="patch of the cone comparison")
    parser.add_argument("--verilog", help="cone module to write")
    parser.add_argument("--json", required=True, help="the cone's ports and registers")
    parser.add_argument("--mapped", help="the cone module after synthesis")
    parser.add_argument("--layout", help="netlist of the released layout")
    parser.add_argument("--def-file", help="DEF of the released layout")
    parser.add_argument("--top", default="lewes_ra")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--repeat", type=float, default=400.0, help="longest unrepeated distance, um")
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--clock-leaves", help="the clock leaf report")
    parser.add_argument("--avoid", help="file of layout nets whose pins stay as they are where another way exists")
    parser.add_argument("--leaf-tolerance", type=float, default=0.05, help="ns from the median arrival")
    parser.add_argument("--patch")
    parser.add_argument("--report")
    parser.add_argument("--flops", help="the spare flops that the ECO's registers take, with their reason")
    args = parser.parse_args()
    if args.step == "cone":
        write_cone(args)
    else:
        place(args)


if __name__ == "__main__":
    main()
