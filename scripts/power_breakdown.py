#!/usr/bin/env python3
"""Where the block's power goes: by cell group, unit, flip-flop loading and clock tree level."""
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
Power = namedtuple("Power", "cell internal switching leakage total")

GROUPS = [
    ("sram", "SRAM macros"),
    ("register", "flip-flops and latches"),
    ("gate", "clock gates"),
    ("clock", "clock tree buffers and inverters"),
    ("logic", "logic"),
    ("zero", "zero-power cells"),
]

MACRO = re.compile(r"RM_IHPSG13_")
# the delay cells (sg13g2_dlygate*) share the latches' prefix
REGISTER = re.compile(r"sg13g2_(sdf|df|dl(?!ygate))")
FLOP = re.compile(r"sg13g2_(sdf|df)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_buf_")
INVERTER = re.compile(r"sg13g2_inv_")
MUX = re.compile(r"sg13g2_mux[24]_")
ZERO_POWER = re.compile(r"sg13g2_(fill|decap|antenna)|tap")
# a generate block's unit is the instance below it (g_lane[0].u_lane)
GENERATE_SCOPE = re.compile(r"g_\w+\[\d+\]$")
SYNTHESIS_ENABLE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ADFFE|ALDFFE)_")

REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MUX_DATA_PINS = {"A0", "A1", "A2", "A3"}

# totals must agree with the table's own to this fraction
TOLERANCE = 0.001


class Fault(Exception):
    pass


def canonical(name):
    return name.replace("\\", "")


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise Fault(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Fault(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name = canonical(fields[index["instance"]])
            power = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line: {line[:100]}")
        if not name or name in instances:
            raise Fault(f"{path}:{number}: instance {name or '(none)'} is listed twice or not named")
        instances[name] = Power(fields[index["cell"]], *power)
    return instances


def read_lef(paths):
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pin = None
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def lef_files(masters, given):
    if given:
        return [Path(path) for path in given]
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            raise Fault(f"{variable} is not set, so the cell views cannot be found")

    # a macro's view comes from the platform where it has one, else from the kit, as in layout
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [platform / "sg13g2_stdcell.lef"]
    for master in sorted(master for master in masters if MACRO.match(master)):
        files.append(platform / f"{master}.lef" if (platform / f"{master}.lef").exists() else kit / f"{master}.lef")
    for path in files:
        if not path.exists():
            raise Fault(f"no LEF {path}")
    return files


class Layout:
    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.clock_use = set()
        self.read(path)
        self.pins = defaultdict(dict)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance is not None:
                    self.pins[instance][pin] = net

    def read(self, path):
        section = None
        declared = {}
        statement = []
        connecting = False
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    if len(words) < 3:
                        raise Fault(f"{path}: unparsed line: {line.strip()[:100]}")
                    name = canonical(words[1])
                    if name in self.components:
                        raise Fault(f"{path}: two components are named {name} once backslashes are removed")
                    self.components[name] = words[2]
                elif section == "PINS":
                    if words[0] == "-":
                        port = canonical(words[1])
                        self.ports[port] = {"net": None, "direction": None}
                    for position, word in enumerate(words[:-1]):
                        if word == "NET":
                            self.ports[port]["net"] = canonical(words[position + 1])
                        elif word == "DIRECTION":
                            self.ports[port]["direction"] = words[position + 1]
                elif section == "NETS":
                    if words[0] == "-":
                        if net is not None:
                            self.nets[net] = connections(" ".join(statement), net)
                        net = canonical(words[1])
                        if net in self.nets:
                            raise Fault(f"{path}: two nets are named {net} once backslashes are removed")
                        statement = words[2:]
                        connecting = True
                    elif connecting:
                        statement += words
                    if connecting:
                        marks = [position for position, word in enumerate(statement) if word in ("+", ";")]
                        if marks:
                            statement = statement[:marks[0]]
                            connecting = False
                    if "USE" in words and "CLOCK" in words:
                        self.clock_use.add(net)
        if net is not None:
            self.nets[net] = connections(" ".join(statement), net)
        for section, table in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.nets)):
            if section not in declared:
                raise Fault(f"{path}: no {section} section")
            if declared[section] != len(table):
                raise Fault(f"{path}: {section} declares {declared[section]} entries, {len(table)} were read")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(text, net):
    found = []
    for instance, pin in CONNECTION.findall(text):
        found.append((None, canonical(pin)) if instance == "PIN" else (canonical(instance), pin))
    if text.count("(") != len(found):
        raise Fault(f"net {net}: unparsed connections: {text[:100]}")
    return found


def read_spef(path, wanted):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(words) != 3 or words[2].upper() not in units:
                    raise Fault(f"{path}: unparsed line: {line.strip()}")
                scale = float(words[1]) * units[words[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = canonical(words[1])
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise Fault(f"{path}: unparsed line: {line.strip()[:100]}")
                if scale is None:
                    raise Fault(f"{path}: no *C_UNIT ahead of the nets")
                name = names.get(words[1], canonical(words[1]))
                if name in wanted:
                    caps[name] = float(words[2]) * scale
    return caps


def unit_of(name):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "top"
    if GENERATE_SCOPE.match(parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def master_is_tie(master):
    return master.startswith("sg13g2_tie")


def counted(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def table(rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column in left else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


class Breakdown:
    def __init__(self, instances, layout, lef, clock_ports):
        self.instances = instances
        self.layout = layout
        self.lef = lef
        self.notes = []
        self.match()
        self.drivers = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance is not None and pin not in lef[self.master(instance)]:
                    raise Fault(f"net {net} reaches pin {pin} of {instance}, which its LEF view lacks")
                if self.direction(instance, pin) == "OUTPUT":
                    if net in self.drivers:
                        self.notes.append(f"net {net} has more than one driver")
                    self.drivers[net] = (instance, pin)
        self.trees = {port: self.trace(port) for port in clock_ports}
        self.clock_nets = set(layout.clock_use)
        for tree in self.trees.values():
            self.clock_nets |= set(tree["level"])
        self.group = {name: self.group_of(name) for name in instances}

    def match(self):
        def listing(names):
            names = sorted(names)
            return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")

        absent = self.instances.keys() - self.layout.components.keys()
        if absent:
            raise Fault(f"{len(absent)} instances of the power table are not in the DEF: {listing(absent)}")
        unpowered = self.layout.components.keys() - self.instances.keys()
        if unpowered:
            raise Fault(f"{len(unpowered)} components of the DEF are not in the power table: {listing(unpowered)}")
        differing = [name for name, row in self.instances.items() if row.cell != self.layout.components[name]]
        if differing:
            raise Fault(f"{len(differing)} instances have another master in the DEF: {listing(differing)}")
        unknown = {master for master in self.layout.components.values() if master not in self.lef}
        if unknown:
            raise Fault(f"no LEF view of {listing(unknown)}")

    def master(self, instance):
        return self.layout.components[instance]

    def direction(self, instance, pin):
        if instance is None:
            port = self.layout.ports.get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        return self.lef[self.master(instance)].get(pin)

    def output(self, instance, pin=None):
        for name, net in self.layout.pins[instance].items():
            if (pin is None or name == pin) and self.direction(instance, name) == "OUTPUT":
                return net
        return None

    def power(self, instance):
        return self.instances[instance].total

    def group_of(self, name):
        master = self.master(name)
        if MACRO.match(master):
            return "sram"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        if ZERO_POWER.search(master):
            return "zero"
        if (BUFFER.match(master) or INVERTER.match(master)) and self.output(name) in self.clock_nets:
            return "clock"
        return "logic"

    def unit(self, name):
        return "clock tree" if self.group[name] == "clock" else unit_of(name)

    def trace(self, port):
        if port not in self.layout.ports or self.layout.ports[port]["net"] is None:
            raise Fault(f"clock port {port} is not in the DEF")
        root = self.layout.ports[port]["net"]
        if root not in self.layout.nets:
            raise Fault(f"clock port {port} has no net in the DEF")
        level = {root: 0}
        cells = defaultdict(list)
        sinks = defaultdict(Counter)
        gates = []
        frontier = [root]
        depth = 0
        while frontier:
            following = []
            for net in frontier:
                for instance, pin in self.layout.nets[net]:
                    if self.drivers.get(net) == (instance, pin):
                        continue
                    if instance is None:
                        sinks[depth]["port"] += 1
                        continue
                    master = self.master(instance)
                    if BUFFER.match(master) or INVERTER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                        out = self.output(instance)
                        if CLOCK_GATE.match(master):
                            sinks[depth]["gate"] += 1
                            gates.append((instance, depth + 1))
                        cells[depth + 1].append(instance)
                        if out is None:
                            self.notes.append(f"{port} tree: {instance} drives no net")
                            continue
                        if out in level:
                            raise Fault(f"clock net {out} is reached twice from {port}")
                        level[out] = depth + 1
                        following.append(out)
                    elif REGISTER.match(master) and pin in REGISTER_CLOCK_PINS:
                        sinks[depth]["register"] += 1
                    elif MACRO.match(master) and pin.endswith("CLK"):
                        sinks[depth]["macro"] += 1
                    else:
                        sinks[depth]["other"] += 1
                        self.notes.append(f"{port} tree: clock net {net} reaches {instance} ({master}) pin {pin}")
            frontier = following
            depth += 1
        return {"root": root, "level": level, "cells": cells, "sinks": sinks, "gates": gates}

    def clock_source(self, net):
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            instance, pin = self.drivers[net]
            if instance is None:
                return "port"
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                return "gate"
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return master
            net = self.layout.pins[instance].get("A")
        return None

    def feedback_mux(self, flop):
        pins = self.layout.pins[flop]
        own = pins.get("Q")
        driver = self.drivers.get(pins.get("D"))
        if own is None or driver is None or driver[0] is None or not MUX.match(self.master(driver[0])):
            return None
        mux = driver[0]
        for pin, net in self.layout.pins[mux].items():
            if pin not in MUX_DATA_PINS:
                continue
            if net == own:
                return mux
            source = self.drivers.get(net)
            if source and source[0] and BUFFER.match(self.master(source[0])) and self.layout.pins[source[0]].get("A") == own:
                return mux
        return None

    def holds_through_logic(self, flop, depth):
        # Q within the given number of cells ahead of D, not counting flip-flops
        pins = self.layout.pins[flop]
        own = pins.get("Q")
        nets = {pins.get("D")}
        for _ in range(depth):
            inputs = set()
            for net in nets:
                driver = self.drivers.get(net)
                if not driver or driver[0] is None or REGISTER.match(self.master(driver[0])):
                    continue
                for pin, source in self.layout.pins[driver[0]].items():
                    if self.direction(driver[0], pin) == "INPUT":
                        inputs.add(source)
            if own in inputs:
                return True
            nets = inputs
        return False

    def report(self, sources):
        lines = []
        total = sum(row.total for row in self.instances.values())
        parts = sum(row.internal + row.switching + row.leakage for row in self.instances.values())
        if abs(parts - total) > TOLERANCE * abs(total):
            raise Fault(f"internal, switching and leakage power add up to {milliwatts(parts)} mW, not {milliwatts(total)} mW")

        lines.append("power breakdown")
        for label, path in sources:
            lines.append(f"  {label:<10} {path}")
        zero = sum(1 for name in self.instances if self.group[name] == "zero")
        lines.append(f"  {len(self.instances)} instances matched between the power table and the DEF, "
                     f"{zero} fill, decap, tap and antenna cells among them")
        lines.append("")

        # by group
        by_group = defaultdict(float)
        count_group = Counter()
        for name, row in self.instances.items():
            by_group[self.group[name]] += row.total
            count_group[self.group[name]] += 1
        self.check(sum(by_group.values()), total, "groups")
        lines.append(f"total power {milliwatts(total)} mW")
        lines.append("")
        rows = [["group", "cells", "mW", "%"]]
        for key, label in GROUPS:
            rows.append([label, count_group[key], milliwatts(by_group[key]), share(by_group[key], total)])
        rows.append(["total", len(self.instances), milliwatts(total), "100.0"])
        lines += table(rows)
        lines.append("")

        # by unit
        by_unit = defaultdict(lambda: defaultdict(float))
        count_unit = Counter()
        for name, row in self.instances.items():
            unit = self.unit(name)
            by_unit[unit][self.group[name]] += row.total
            count_unit[unit] += 1
        units = sorted(by_unit, key=lambda unit: (unit in ("top", "clock tree"), unit == "clock tree", unit))
        self.check(sum(sum(groups.values()) for groups in by_unit.values()), total, "units")
        lines.append("power by unit (mW)")
        lines.append("")
        rows = [["unit", "cells"] + [key for key, _ in GROUPS] + ["total", "%"]]
        for unit in units:
            groups = by_unit[unit]
            unit_total = sum(groups.values())
            rows.append([unit, count_unit[unit]] + [milliwatts(groups[key]) for key, _ in GROUPS]
                        + [milliwatts(unit_total), share(unit_total, total)])
        lines += table(rows)
        lines.append("")
        lines.append("Columns are the groups above: sram, register (flip-flops and latches), gate (clock gates), "
                     "clock (clock tree buffers and inverters), logic and zero (fill, decap, tap and antenna).")
        lines.append("")

        # top-level cells by name
        top = defaultdict(lambda: [0, 0.0])
        for name in self.instances:
            if self.unit(name) == "top" and self.group[name] != "zero":
                prefix = re.sub(r"\d+", "#", name)
                top[prefix][0] += 1
                top[prefix][1] += self.power(name)
        if top:
            lines.append("top-level cells drawing power, by name")
            lines.append("")
            rows = [["name", "cells", "mW"]]
            for prefix in sorted(top, key=lambda key: -top[key][1]):
                rows.append([prefix, top[prefix][0], milliwatts(top[prefix][1])])
            lines += table(rows)
            lines.append("")

        # odd figures in the table
        negative = sorted(name for name, row in self.instances.items() if min(row[1:]) < 0)
        if negative:
            self.notes.append(f"{counted(negative, 'cell')} with a negative power figure: {', '.join(negative[:5])}")
        unpowered = sorted(name for name in self.instances if self.group[name] != "zero" and self.power(name) == 0)
        if unpowered:
            self.notes.append(f"{counted(unpowered, 'cell')} without power: {', '.join(unpowered[:5])}")
        powered = [name for name in self.instances if self.group[name] == "zero" and self.power(name) != 0]
        if powered:
            self.notes.append(f"{counted(powered, 'fill, decap, tap or antenna cell')} drawing "
                              f"{sum(self.power(name) for name in powered) * 1e6:.6f} uW")
        still = [name for name, row in self.instances.items()
                 if self.group[name] not in ("zero", "sram") and row.internal == 0 and row.switching == 0
                 and row.leakage > 0 and not master_is_tie(self.master(name))]
        if still:
            leakage = sum(self.power(name) for name in still)
            prefixes = Counter(unit_of(name) for name in still).most_common(3)
            self.notes.append(f"{counted(still, 'cell')} other than ties with no internal or switching power "
                              f"({leakage * 1e6:.3f} uW of leakage), "
                              + ", ".join(f"{number} in {unit}" for unit, number in prefixes) + " among them")

        lines += self.flop_report(units)
        lines += self.tree_report()
        lines.append("notes")
        lines.append("")
        lines += [f"  {note}" for note in self.notes] or ["  none"]
        return lines

    def check(self, part, total, label):
        if abs(part - total) > TOLERANCE * abs(total):
            raise Fault(f"the {label} add up to {milliwatts(part)} mW, the table to {milliwatts(total)} mW")

    def flop_report(self, units):
        kinds = ("mux", "gated", "other")
        count = defaultdict(Counter)
        power = defaultdict(lambda: defaultdict(float))
        mux_power = defaultdict(float)
        muxes = set()
        both = 0
        unclocked = []
        for name in self.instances:
            if not FLOP.match(self.master(name)):
                continue
            unit = self.unit(name)
            mux = self.feedback_mux(name)
            source = self.clock_source(self.layout.pins[name].get("CLK"))
            if source not in ("port", "gate"):
                unclocked.append(f"{name} ({source or 'no driver'})")
            kind = "mux" if mux else "gated" if source == "gate" else "other"
            if mux and source == "gate":
                both += 1
            if mux and mux not in muxes:
                muxes.add(mux)
                mux_power[unit] += self.power(mux)
            marks = [kind]
            if SYNTHESIS_ENABLE.search(name):
                marks += ["enable", f"enable {kind}"]
                if self.holds_through_logic(name, 2):
                    marks.append("held")
            for mark in marks:
                count[unit][mark] += 1
                count["total"][mark] += 1
                power[unit][mark] += self.power(name)
                power["total"][mark] += self.power(name)
        mux_power["total"] = sum(mux_power.values())
        if both:
            self.notes.append(f"{both} flip-flops behind a clock gate also load through a feedback mux, "
                              "counted with the feedback muxes")
        for name in unclocked[:10]:
            self.notes.append(f"flip-flop {name} is not clocked from a port or a clock gate")
        if len(unclocked) > 10:
            self.notes.append(f"{len(unclocked) - 10} more flip-flops are not clocked from a port or a clock gate")

        def mean(unit, kind):
            return f"{power[unit][kind] / count[unit][kind] * 1e6:.2f}" if count[unit][kind] else "-"

        flop_units = [unit for unit in units if count[unit]] + ["total"]
        lines = ["flip-flops by how they load", ""]
        rows = [["unit", "flops", "mux", "mW", "uW", "gated", "mW", "uW", "other", "mW", "uW", "muxes mW"]]
        for unit in flop_units:
            row = [unit, sum(count[unit][kind] for kind in kinds)]
            for kind in kinds:
                row += [count[unit][kind], milliwatts(power[unit][kind]), mean(unit, kind)]
            rows.append(row + [milliwatts(mux_power[unit])])
        lines += table(rows)
        lines.append("")
        lines.append("A mux flip-flop has its D driven by a mux2 or mux4 cell with its own Q, directly or through "
                     "one buffer, on a data input. A gated one is clocked from a clock gate through clock buffers. "
                     "uW is the mean power per flip-flop, and muxes mW the power of the feedback muxes.")
        lines.append("")

        lines.append("flip-flops that synthesis inferred with an enable")
        lines.append("")
        rows = [["unit", "enable", "mW", "uW", "mux", "gated", "other", "held"]]
        for unit in flop_units:
            rows.append([unit, count[unit]["enable"], milliwatts(power[unit]["enable"]), mean(unit, "enable")]
                        + [count[unit][f"enable {kind}"] for kind in kinds] + [count[unit]["held"]])
        lines += table(rows)
        lines.append("")
        lines.append("These carry $_DFFE_, $_SDFFE_ or a like type in their names. Their hold mux is mostly built "
                     "from gates (an a22oi and an inverter, for one), so few load through a mux cell. "
                     "held counts those whose own Q is an input of one of the two cells ahead of D.")
        lines.append("")
        return lines

    def tree_report(self):
        lines = []
        traced = set()
        for tree in self.trees.values():
            traced |= set(tree["level"])
        marked_only = sorted(self.layout.clock_use - traced)
        traced_only = sorted(traced - self.layout.clock_use)
        lines.append("clock trees")
        lines.append("")
        lines.append(f"  {len(self.layout.clock_use)} nets are marked USE CLOCK in the DEF, "
                     f"{len(traced)} are reached from the clock ports")
        for label, nets in (("marked but not reached", marked_only), ("reached but not marked", traced_only)):
            if nets:
                lines.append(f"  {label}: {len(nets)}: {', '.join(nets[:8])}" + (" ..." if len(nets) > 8 else ""))
                self.notes.append(f"{len(nets)} clock nets {label} from the clock ports")
        for net in sorted(self.clock_nets):
            if net not in self.drivers:
                self.notes.append(f"clock net {net} has no driver")
        lines.append("")
        for port, tree in self.trees.items():
            nets_by_level = defaultdict(list)
            for net, level in tree["level"].items():
                nets_by_level[level].append(net)
            rows = [["level", "nets", "registers", "macros", "gates", "other", "wire pF", "mW", "cells"]]
            tree_power = 0.0
            buffers = 0
            for level in sorted(nets_by_level):
                cells = tree["cells"][level]
                masters = Counter(self.master(cell) for cell in cells)
                text = ", ".join(f"{number} x {master}" for master, number in sorted(masters.items())) or "port"
                level_power = sum(self.power(cell) for cell in cells)
                tree_power += level_power
                buffers += sum(1 for cell in cells if not CLOCK_GATE.match(self.master(cell)))
                sinks = tree["sinks"][level]
                cap = sum(self.caps[net] for net in nets_by_level[level])
                rows.append([level, len(nets_by_level[level]), sinks["register"], sinks["macro"], sinks["gate"],
                             sinks["other"] + sinks["port"], f"{cap:.3f}", milliwatts(level_power), text])
            deepest = max((level for level in tree["sinks"] if tree["sinks"][level]["register"]), default=None)
            gate_levels = Counter(level for _, level in tree["gates"])
            lines.append(f"{port} tree from net {tree['root']}")
            lines.append("")
            lines += table(rows, left=(8,))
            lines.append("")
            shallowest = min((level for level in tree["sinks"] if tree["sinks"][level]["register"]), default=None)
            wire = sum(self.caps[net] for net in tree["level"])
            lines.append(f"  levels to the deepest flip-flop: {deepest if deepest is not None else 'none'}"
                         f" (the nearest at level {shallowest if shallowest is not None else 'none'})")
            lines.append(f"  wire capacitance of the tree: {wire:.3f} pF")
            lines.append(f"  buffers and inverters: {buffers}, clock gates: {len(tree['gates'])}")
            lines.append(f"  clock gates by level: "
                         + (", ".join(f"{number} at level {level}" for level, number in sorted(gate_levels.items()))
                            or "none"))
            lines.append(f"  power of the tree's buffers, inverters and clock gates: {milliwatts(tree_power)} mW")
            lines.append("")
        return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--lef", action="append", default=[], help="cell views, the kit's unless given")
    parser.add_argument("--clocks", default="core_clk,reg_clk")
    arguments = parser.parse_args()
    start = time.time()
    try:
        for path in (arguments.instances, arguments.layout, arguments.spef):
            if not path.is_file():
                raise Fault(f"no file {path}")
        instances = read_instances(arguments.instances)
        layout = Layout(arguments.layout)
        lef = read_lef(lef_files(set(layout.components.values()), arguments.lef))
        breakdown = Breakdown(instances, layout, lef, arguments.clocks.split(","))
        breakdown.caps = read_spef(arguments.spef, breakdown.clock_nets)
        missing = sorted(breakdown.clock_nets - breakdown.caps.keys())
        if missing:
            raise Fault(f"{arguments.spef}: no clock net {', '.join(missing[:5])}"
                        + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        sources = [("instances", arguments.instances), ("def", arguments.layout), ("spef", arguments.spef)]
        lines = breakdown.report(sources)
    except (Fault, OSError, UnicodeDecodeError) as fault:
        print(f"POWER BREAKDOWN FAILED: {fault}")
        return 1
    lines.append("")
    lines.append(f"power breakdown: {time.time() - start:.1f} s")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
