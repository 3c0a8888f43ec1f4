#!/usr/bin/env python3
"""Derive a functional ECO from a resynthesized netlist and write it as database edits."""

import argparse
import math
import re
import sys
from collections import defaultdict

MAX_FANOUT = 8
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"sg13g2_inv_\d+")


def fail(message):
    sys.exit(f"ECO PATCH FAILED: {message}")


def base_master(master):
    return re.sub(r"_\d+$", "", master)


def database_name(verilog_name):
    """Name of a Verilog identifier in the layout database."""
    name = verilog_name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_lef(paths):
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes


class Netlist:
    """Cells, their pins' nets and the ports of one flat design."""

    def __init__(self, directions):
        self.directions = directions
        self.cells = {}
        self.location = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_location = {}

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if BUFFERS.fullmatch(master):
            return "buffer"
        if INVERTERS.fullmatch(master):
            return "inverter"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie"
        if not master.startswith("sg13g2_"):
            return "macro"
        if re.match(r"sg13g2_s?df", master) or re.match(r"sg13g2_dl", master):
            return "register"
        return "gate"

    def source(self, net):
        """Signal behind buffers and inverters, as (net or constant, inversions)."""
        parity = 0
        for _ in range(256):
            if net in self.ports and self.ports[net] == "INPUT":
                return net, parity
            if net not in self.driver:
                return net, parity
            cell, _pin = self.driver[net]
            kind = self.kind(cell)
            master, pins = self.cells[cell]
            if kind == "tie":
                return "constant", parity ^ (master == "sg13g2_tielo")
            if kind not in ("buffer", "inverter"):
                return net, parity
            net = pins["A"]
            parity ^= kind == "inverter"
        fail(f"no source found behind {net}")


def read_def(path, directions):
    design = Netlist(directions)
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                entry = []
            entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = entry[1], entry[2]
                if "PLACED" in entry or "FIXED" in entry:
                    index = entry.index("(")
                    design.location[name] = (int(entry[index + 1]), int(entry[index + 2]))
                design.cells[name] = (master, {})
            elif section == "PINS":
                name = entry[1]
                design.ports[name] = entry[entry.index("DIRECTION") + 1]
                if "PLACED" in entry:
                    index = entry.index("PLACED")
                    design.port_location[name] = (int(entry[index + 2]), int(entry[index + 3]))
            elif section == "NETS":
                name = entry[1]
                index = 2
                while index < len(entry) and entry[index] == "(":
                    inst, pin = entry[index + 1], entry[index + 2]
                    if inst != "PIN":
                        design.cells[inst][1][pin] = name
                    index += 4
            entry = []
    cells = design.cells
    design.cells = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        design.add_cell(name, master, pins)
    return design


def read_verilog(path, directions):
    design = Netlist(directions)
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            design.ports[name] = direction.upper()
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                design.ports[f"{name}[{bit}]"] = direction.upper()
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: database_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        design.add_cell(database_name(name), master, {pin: net for pin, net in pins.items() if net})
    return design


class Patch:
    def __init__(self, old, new, prefix, sizes):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.sizes = sizes
        self.mapped = {}
        self.built = {}
        self.cells = {}
        self.connections = defaultdict(dict)
        self.rewired = []
        self.added_loads = defaultdict(int)
        self.index_gates()

    def index_gates(self):
        self.gates = {}
        self.members = defaultdict(list)
        for net in set(self.old.driver) | set(self.old.loads):
            source, parity = self.old.source(net)
            self.members[source].append((net, parity))
        for name, (master, pins) in self.old.cells.items():
            if self.old.kind(name) != "gate":
                continue
            outputs = [pin for pin in pins if self.old.directions[master][pin] == "OUTPUT"]
            if len(outputs) != 1:
                continue
            key = (base_master(master), tuple(sorted(
                (pin, self.old.source(net)) for pin, net in pins.items() if pin not in outputs)))
            self.gates.setdefault(key, pins[outputs[0]])

    def resolve(self, net):
        """('old', source, parity) for a signal that the layout has, else ('new', source, parity).

        A gate whose function and inputs the layout already has is not built again, so the cones of
        the new registers stop at the layout's own copies of signals such as the synchronized reset.
        """
        source, parity = self.new.source(net)
        if source in self.mapped:
            kind, old_source, old_parity = self.mapped[source]
            return kind, old_source, parity ^ old_parity
        result = self.resolve_source(source)
        self.mapped[source] = result
        return result[0], result[1], parity ^ result[2]

    def resolve_source(self, source):
        if source == "constant":
            return "old", "constant", 0
        if self.new.ports.get(source) == "INPUT":
            if source not in self.old.ports:
                fail(f"port {source} is not in the layout")
            return "old", source, 0
        if source not in self.new.driver:
            fail(f"{source} has no driver in the new netlist")
        cell, pin = self.new.driver[source]
        kind = self.new.kind(cell)
        if kind in ("register", "macro"):
            if cell in self.old.cells:
                old_net = self.old.cells[cell][1].get(pin)
                if old_net is None:
                    fail(f"{cell}/{pin} is unconnected in the layout")
                return "old", old_net, 0
            if kind == "macro":
                fail(f"macro {cell} is not in the layout")
            self.build_register(cell)
            return "new", source, 0
        master, pins = self.new.cells[cell]
        inputs = {input_pin: self.resolve(net) for input_pin, net in pins.items() if input_pin != pin}
        if all(value[0] == "old" for value in inputs.values()):
            key = (base_master(master), tuple(sorted((input_pin, (value[1], value[2])) for input_pin, value in inputs.items())))
            if key in self.gates:
                return "old", self.gates[key], 0
        self.build_gate(cell, inputs, source)
        return "new", source, 0

    def build_gate(self, cell, inputs, output):
        master, pins = self.new.cells[cell]
        name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", cell)
        self.cells[name] = master
        self.built[cell] = name
        for pin, value in inputs.items():
            self.connections[name][pin] = value
        output_pin = [pin for pin in pins if self.new.directions[master][pin] == "OUTPUT"][0]
        self.connections[name][output_pin] = ("net", self.net_name(output))

    def build_register(self, cell):
        master, pins = self.new.cells[cell]
        twin = re.sub(r"^sg13g2_", "sg13g2_s", master)
        if twin not in self.sizes:
            fail(f"{master} has no scan twin")
        self.cells[cell] = twin
        self.built[cell] = cell
        for pin, net in pins.items():
            if self.new.directions[master][pin] == "OUTPUT":
                self.connections[cell][pin] = ("net", self.net_name(net))
        self.connections[cell]["SCE"] = ("old", "scan_en", 0)
        self.pending_registers.append(cell)

    def net_name(self, source):
        return self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", source)

    def run(self):
        self.pending_registers = []
        new_registers = [name for name in self.new.cells if self.new.kind(name) == "register" and name not in self.old.cells]
        lost = [name for name in self.old.cells if self.old.kind(name) == "register" and name not in self.new.cells
                and not name.startswith("scan_lockup_")]
        if lost:
            fail(f"registers that the new netlist lacks: {' '.join(sorted(lost)[:10])}")
        for name in new_registers:
            self.resolve(self.new.cells[name][1]["Q"])

        # inputs of the new registers, whose cones may build more of them
        done = set()
        while len(done) < len(self.pending_registers):
            for cell in self.pending_registers:
                if cell in done:
                    continue
                done.add(cell)
                master, pins = self.new.cells[cell]
                for pin, net in pins.items():
                    if self.new.directions[master][pin] == "INPUT":
                        self.connections[cell][pin] = self.resolve(net)

        # output ports whose signal changed
        self.changed_ports = []
        for port, direction in sorted(self.new.ports.items()):
            if direction != "OUTPUT" or port.startswith("scan_out"):
                continue
            value = self.resolve(port)
            old_source, old_parity = self.old.source(port)
            if value[0] == "old" and (value[1], value[2]) == (old_source, old_parity):
                continue
            self.changed_ports.append(port)
            self.rewire_port(port, value)

    def rewire_port(self, port, value):
        """The port keeps its buffers; the first one whose input net has other loads is moved."""
        net = port
        parity = 0
        while True:
            if net not in self.old.driver:
                fail(f"port {port} has no driver in the layout")
            cell, _pin = self.old.driver[net]
            kind = self.old.kind(cell)
            if kind not in ("buffer", "inverter"):
                fail(f"port {port} is driven by {cell}, which is no buffer")
            parity ^= kind == "inverter"
            input_net = self.old.cells[cell][1]["A"]
            if len(self.old.loads[input_net]) > 1 or input_net not in self.old.driver or \
                    self.old.kind(self.old.driver[input_net][0]) not in ("buffer", "inverter"):
                self.rewired.append((cell, "A", input_net, (value[0], value[1], value[2] ^ parity)))
                return
            net = input_net

    def place(self, iterations=40):
        """Target of each new cell: the mean of the cells that it connects to, taken in turn."""
        driver_of = {}
        loads_of = defaultdict(list)
        for name, pins in self.connections.items():
            for pin, value in pins.items():
                if value[0] == "net":
                    driver_of[value[1]] = name
                elif value[0] == "new":
                    loads_of[self.net_name(value[1])].append(name)
        anchors = defaultdict(list)
        for cell, _pin, _old_net, value in self.rewired:
            if value[0] == "new":
                anchors[self.net_name(value[1])].append(self.old.location[cell])
        # a cell that drives a moved port connection stays by it, and the rest start there
        fixed = {}
        for name, pins in self.connections.items():
            points = [point for value in pins.values() if value[0] == "net" for point in anchors.get(value[1], [])]
            if points:
                fixed[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        start = None
        if fixed:
            start = (sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed))
        self.target = {name: fixed.get(name, start) for name in self.cells}
        for _ in range(iterations):
            for name in sorted(set(self.cells) - set(fixed)):
                points = []
                for pin, value in self.connections[name].items():
                    if value[0] == "net":
                        points.extend(anchors.get(value[1], []))
                        points.extend(self.target[load] for load in loads_of[value[1]] if self.target[load])
                    elif value[0] == "new":
                        driver = driver_of.get(self.net_name(value[1]))
                        if driver and self.target[driver]:
                            points.append(self.target[driver])
                    elif value[0] == "old" and pin not in ("CLK", "SCE", "RESET_B"):
                        points.append(self.net_location(self.nearest_member(value, self.target[name]), self.target[name]))
                if points:
                    self.target[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        missing = [name for name, target in self.target.items() if target is None]
        if missing:
            fail(f"no place found for {' '.join(missing)}")

    def net_location(self, net, target=None):
        """Place of the net's pin nearest to the target: where a new load would join its wire."""
        points = [self.old.location[cell] for cell, _pin in self.old.loads.get(net, [])]
        if net in self.old.driver:
            points.append(self.old.location[self.old.driver[net][0]])
        if net in self.old.port_location:
            points.append(self.old.port_location[net])
        if not points:
            fail(f"net {net} has no place")
        if target is None:
            return points[0]
        return min(points, key=lambda point: math.dist(point, target))

    def nearest_member(self, value, target, clock=False):
        _kind, source, parity = value
        candidates = []
        for net, net_parity in self.members.get(source, []):
            if net_parity != parity:
                continue
            loads = self.old.loads.get(net, [])
            if len(loads) + self.added_loads[net] >= MAX_FANOUT:
                continue
            if clock and not all(pin == "CLK" for _cell, pin in loads):
                continue
            if not clock and any(pin == "CLK" for _cell, pin in loads):
                continue
            candidates.append(net)
        if not candidates:
            fail(f"no copy of {source} (inversion {parity}) with a free load")
        if target is None:
            return candidates[0]
        return min(candidates, key=lambda net: (math.dist(self.net_location(net, target), target), net))

    def stitch(self):
        """Each new scan flip-flop goes into the chain link nearest to it between two flops of its clock."""
        links = []
        for cell, (master, pins) in self.old.cells.items():
            if "SCD" not in pins or self.old.kind(cell) != "register":
                continue
            net = pins["SCD"]
            driver = self.old.driver.get(net)
            if driver is None or self.old.kind(driver[0]) != "register" or driver[1] != "Q":
                continue
            if "CLK" not in self.old.cells[driver[0]][1]:
                continue
            if self.old.source(pins["CLK"])[0] != self.old.source(self.old.cells[driver[0]][1]["CLK"])[0]:
                continue
            links.append((driver[0], cell, net))
        self.chain_edits = []
        registers = [name for name in self.cells if name in self.new.cells and self.new.kind(name) == "register"]
        if not registers:
            return
        clock = self.connections[registers[0]]["CLK"]
        center = (sum(self.target[r][0] for r in registers) / len(registers), sum(self.target[r][1] for r in registers) / len(registers))
        own = [link for link in links if self.old.source(self.old.cells[link[1]][1]["CLK"])[0] == clock[1]]
        if not own:
            fail(f"no chain link between flops of {clock[1]}")
        before, after, net = min(own, key=lambda link: (math.dist(self.old.location[link[1]], center), link[1]))
        previous = ("old_net", net)
        for register in sorted(registers, key=lambda r: math.dist(self.target[r], self.old.location[before])):
            self.connections[register]["SCD"] = previous
            previous = self.connections[register]["Q"]
        self.rewired.append((after, "SCD", net, previous))
        self.chain_edits = [(before, after, sorted(registers, key=lambda r: math.dist(self.target[r], self.old.location[before])))]

    def chain(self, index):
        """Flops of a scan chain of the layout, from its scan input on, behind buffers and inverter pairs."""
        net = f"scan_in[{index}]"
        members = []
        for _ in range(100000):
            found = []
            nets = [(net, 0)]
            while nets:
                current, parity = nets.pop()
                for cell, pin in self.old.loads.get(current, []):
                    kind = self.old.kind(cell)
                    if kind == "buffer":
                        nets.append((self.old.cells[cell][1]["X"], parity))
                    elif kind == "inverter":
                        nets.append((self.old.cells[cell][1]["Y"], parity ^ 1))
                    elif (pin == "D" and cell.startswith("scan_lockup_")) or (pin == "SCD" and kind == "register"):
                        if parity:
                            fail(f"scan chain {index} inverts before {cell}")
                        found.append((cell, pin))
            if not found:
                return members
            if len(found) > 1:
                fail(f"scan chain {index} forks after {members[-1] if members else 'its input'}")
            cell, pin = found[0]
            if pin == "SCD":
                members.append(cell)
            net = self.old.cells[cell][1]["Q"]
        fail(f"scan chain {index} does not end")

    def chain_record(self, path_in, path_out):
        """The stitch record of the layout with the lengths after the change."""
        lines = []
        with open(path_in) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 8 and words[2] == "length":
                    index, length = int(words[1]), int(words[3])
                    members = self.chain(index)
                    if len(members) != length or members[0] != words[5] or members[-1] != words[7]:
                        fail(f"chain {index} of the layout differs from {path_in}")
                    for before, _after, registers in self.chain_edits:
                        if before in members:
                            length += len(registers)
                    line = f"chain {index} length {length} head {words[5]} tail {words[7]}\n"
                lines.append(line)
        with open(path_out, "w") as handle:
            handle.writelines(lines)

    def choose_nets(self):
        """Every connection to a signal of the layout gets a particular net."""
        for name in sorted(self.cells):
            pins = self.connections[name]
            for pin in sorted(pins):
                value = pins[pin]
                if value[0] == "old":
                    net = self.nearest_member(value, self.target[name], clock=(pin == "CLK"))
                    self.added_loads[net] += 1
                    pins[pin] = ("old_net", net)
                elif value[0] == "new":
                    if value[2]:
                        fail(f"{name}/{pin} needs an inverted new signal")
                    pins[pin] = ("net", self.net_name(value[1]))
        rewired = []
        for cell, pin, old_net, value in self.rewired:
            if value[0] == "new":
                value = ("net", self.net_name(value[1]))
            elif value[0] == "old":
                value = ("old_net", self.nearest_member(value, self.old.location[cell]))
            rewired.append((cell, pin, old_net, value))
        self.rewired = rewired

    def dead_cells(self):
        """Cells of the layout that drive nothing once the ports are moved."""
        loads = {net: list(cells) for net, cells in self.old.loads.items()}
        for cell, pin, old_net, _value in self.rewired:
            loads[old_net] = [load for load in loads[old_net] if load != (cell, pin)]
        dead = []
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in self.old.cells.items():
                if name in dead or self.old.kind(name) in ("register", "macro"):
                    continue
                outputs = [net for pin, net in pins.items() if self.old.directions[master][pin] == "OUTPUT"]
                if not outputs or any(loads.get(net) or net in self.old.ports for net in outputs):
                    continue
                dead.append(name)
                for pin, net in pins.items():
                    if self.old.directions[master][pin] == "INPUT":
                        loads[net] = [load for load in loads.get(net, []) if load[0] != name]
                changed = True
        return dead


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", nargs=2, metavar=("RECORD", "OUT"), required=True)
    args = parser.parse_args()

    directions, sizes = read_lef(args.lef)
    old = read_def(args.layout, directions)
    new = read_verilog(args.netlist, directions)
    patch = Patch(old, new, args.prefix, sizes)
    patch.run()
    if not patch.cells:
        fail("the new netlist changes nothing")
    patch.place()
    patch.stitch()
    patch.choose_nets()
    dead = patch.dead_cells()
    patch.chain_record(*args.chains)

    dbu = 1000
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# new cells")
    for name in sorted(patch.cells):
        x, y = patch.target[name]
        lines.append(f"eco_cell {tcl_name(name)} {patch.cells[name]} {int(x)} {int(y)}")
    lines.append("")
    lines.append("# their connections")
    for name in sorted(patch.cells):
        for pin, value in sorted(patch.connections[name].items()):
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(value[1])}")
    lines.append("")
    lines.append("# connections of the layout that move")
    for cell, pin, old_net, value in patch.rewired:
        lines.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(value[1])}")
    lines.append("")
    lines.append("# cells left without loads")
    for name in dead:
        lines.append(f"eco_remove {tcl_name(name)}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"new cells {len(patch.cells)}"]
    for name in sorted(patch.cells):
        x, y = patch.target[name]
        origin = [cell for cell, built in patch.built.items() if built == name]
        report.append(f"  {name} {patch.cells[name]} at ({x / dbu:.1f}, {y / dbu:.1f}) from {origin[0] if origin else '-'}")
    report.append(f"changed ports {len(patch.changed_ports)}: {' '.join(patch.changed_ports)}")
    report.append(f"moved connections {len(patch.rewired)}")
    for cell, pin, old_net, value in patch.rewired:
        report.append(f"  {cell}/{pin} from {old_net} to {value[1]}")
    report.append(f"removed cells {len(dead)}: {' '.join(dead)}")
    for before, after, registers in patch.chain_edits:
        report.append(f"scan chain: {' '.join(registers)} between {before} and {after}")
    taken = sorted(net for net, count in patch.added_loads.items() if count)
    report.append(f"layout nets that gain loads {len(taken)}: {' '.join(taken)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
