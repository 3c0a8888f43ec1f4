#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(\d\d)_(\w+)_(\d+)$")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
INVERTING = re.compile(r"^sg13g2_(inv|nand|nor|xnor|a\d+oi|o\d+ai)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
DELAY = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
LOCKUP = re.compile(r"^sg13g2_dllrq_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
ANTENNA = re.compile(r"^sg13g2_antenna")
TREE_NAME = re.compile(r"^(clkbuf_|clkload)")
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTS = {value: key for key, value in ORIENTS.items()}
TIE_FANOUT = 8
CLOCKS = ["core_clk", "reg_clk"]
PLAN_LINE = re.compile(r"^(\d\d) (\S+) (\S+) (sg13g2_\w+) (-?\d+\.\d+) (-?\d+\.\d+) ([RM]\w*) (\S+) (\S+)$")
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) head (\S+) tail (\S+)$")
LOCKUP_LINE = re.compile(r"^chain (\d+) lockup (\S+) from (\S+) to (\S+)$")

faults = []


def fault(message):
    faults.append(message)


def macro_masters():
    """The memories of the layout, which the 512-bin derivative names in MACRO_MASTERS."""
    names = os.environ.get("MACRO_MASTERS") or "RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist"
    return names.split()


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if masters[name]["size"] is None:
                            raise ValueError(f"{path}: macro {name} has no SIZE")
                        name = None
    return masters


class Layout:
    def __init__(self, path):
        self.units = None
        self.components = {}
        self.ports = {}
        self.net_pins = defaultdict(list)
        self.net_ports = defaultdict(list)
        self.pin_net = defaultdict(dict)
        self.net_count = 0
        self.complete = True
        self.read(path)

    def read(self, path):
        wanted = {"COMPONENTS", "PINS", "NETS"}
        sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES",
                    "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "FILLS", "STYLES"}
        declared = {}
        seen = set()
        section = None
        tokens = []
        connecting = False
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in sections:
                        section = words[0]
                        if section in seen:
                            fault(f"{path}:{number}: a second {section} section")
                        seen.add(section)
                        declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        tokens = []
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                        break
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if tokens:
                        fault(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section not in wanted:
                    continue

                # net connections, ahead of any property
                if section == "NETS":
                    if words[0] == "-":
                        tokens = words
                        connecting = True
                    elif connecting:
                        tokens.extend(words)
                    if connecting and "+" in words:
                        connecting = False
                    if line.rstrip().endswith(";"):
                        self.add_net(tokens, path, number)
                        tokens = []
                        connecting = False
                    continue

                tokens.extend(words)
                if tokens[-1] != ";":
                    continue
                if tokens[0] != "-":
                    fault(f"{path}:{number}: unparsed {section} statement: {' '.join(tokens)[:100]}")
                elif section == "COMPONENTS":
                    self.add_component(tokens, path, number)
                else:
                    self.add_port(tokens)
                tokens = []
        if section is not None:
            fault(f"{path}: the {section} section has no END")
        if not ended:
            fault(f"{path}: no END DESIGN, the file is cut short")
        if self.units is None:
            fault(f"{path}: no UNITS DISTANCE MICRONS")
        for name in sorted(wanted - seen):
            fault(f"{path}: no {name} section")
        self.complete = ended and self.units is not None and seen >= wanted
        counts = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": self.net_count}
        for name in sorted(wanted & seen):
            if declared[name] is not None and declared[name] != counts[name]:
                fault(f"{path}: {name} declares {declared[name]} statements and holds {counts[name]}")

    def add_component(self, tokens, path, number):
        name, master = tokens[1], tokens[2]
        status = location = orient = None
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index - 1] == "+":
                try:
                    status = word
                    location = (int(tokens[index + 2]), int(tokens[index + 3]))
                    orient = tokens[index + 5]
                except (IndexError, ValueError):
                    fault(f"{path}:{number}: component {name} has an unparsed place")
            elif word == "UNPLACED" and tokens[index - 1] == "+":
                status = word
        self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    def add_port(self, tokens):
        name = tokens[1]
        direction = None
        net = name
        for index, word in enumerate(tokens[:-1]):
            if word == "DIRECTION":
                direction = tokens[index + 1]
            elif word == "NET":
                net = tokens[index + 1]
        self.ports[name] = {"direction": direction, "net": net}

    def add_net(self, tokens, path, number):
        self.net_count += 1
        name = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                fault(f"{path}:{number}: net {name} has an unparsed connection near '{' '.join(tokens[index:index + 4])}'")
                return
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner == "PIN":
                self.net_ports[name].append(pin)
            else:
                if pin in self.pin_net[owner]:
                    fault(f"{path}:{number}: {owner} pin {pin} is on {self.pin_net[owner][pin]} and {name}")
                self.net_pins[name].append((owner, pin))
                self.pin_net[owner][pin] = name
            index += 4
        if name not in self.net_pins and name not in self.net_ports:
            self.net_pins[name] = []


def main():
    parser = argparse.ArgumentParser(description="Holds a routed layout to the spare cell plan of its layout stage.")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--plan", required=True, help="spare plan of the layout stage")
    parser.add_argument("--chains", required=True, help="scan chain description of the layout stage")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--limit", action="append", default=[], metavar="KIND=UM",
                        help="largest distance from a logic cell to a spare: gates=UM for every kind but the "
                             "flip-flop, CLOCK=UM for the flip-flops of each clock; all are required")
    parser.add_argument("--clock", action="append", help=f"clock ports of the spare flip-flops (default: {' '.join(CLOCKS)})")
    parser.add_argument("--mix", help="cells of every island, KIND=COUNT,... (default: the mix of island 00 of the plan)")
    parser.add_argument("--tie-fanout", type=int, default=TIE_FANOUT, help="most loads of a tie")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--list", help="spare cell list to write, from the routed DEF")
    parser.add_argument("--report", help="figures to write")
    arguments = parser.parse_args()

    clocks = arguments.clock or CLOCKS
    limits = {}
    for item in arguments.limit:
        key, _, value = item.partition("=")
        try:
            limits[key] = float(value)
        except ValueError:
            parser.error(f"--limit {item} is not KIND=UM")
    missing = [key for key in ["gates", *clocks] if key not in limits]
    if missing:
        parser.error(f"no --limit for {', '.join(missing)}")
    unknown = [key for key in limits if key not in ["gates", *clocks]]
    if unknown:
        parser.error(f"--limit for {', '.join(unknown)}, which is neither gates nor a clock")
    expected_mix = None
    if arguments.mix:
        expected_mix = Counter()
        for item in arguments.mix.split(","):
            kind, _, count = item.partition("=")
            if not count.isdigit():
                parser.error(f"--mix {item} is not KIND=COUNT")
            expected_mix[kind.removeprefix("sg13g2_")] = int(count)

    lefs = arguments.lef
    if not lefs:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                *[os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in macro_masters()]]
    masters = read_lef(lefs)

    # plan
    plan = {}
    with open(arguments.plan) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text or (number == 1 and text.startswith("#")):
                continue
            match = PLAN_LINE.match(text)
            spare = SPARE.match(match.group(3)) if match else None
            if not match or not spare or spare.group(1) != match.group(1) \
                    or "sg13g2_" + spare.group(2) != match.group(4) or match.group(7) not in ORIENTS:
                fault(f"{arguments.plan}:{number}: unparsed plan line: {text[:120]}")
                continue
            island, region, name, cell, x, y, orient, clock, ties = match.groups()
            tie_map = {}
            if ties != "-":
                for item in ties.split(","):
                    pin, _, net = item.partition("=")
                    if not pin or not net:
                        fault(f"{arguments.plan}:{number}: unparsed tie {item}")
                    tie_map[pin] = net
            if name in plan:
                fault(f"{arguments.plan}:{number}: {name} is planned twice")
            plan[name] = {"island": island, "region": region, "cell": cell, "x": float(x), "y": float(y),
                          "orient": orient, "clock": clock, "ties": tie_map}
    if not plan:
        fault(f"{arguments.plan}: the plan holds no spare")
    region_of = {entry["island"]: entry["region"] for entry in plan.values()}

    # chain description
    described = {}
    lockups = defaultdict(list)
    with open(arguments.chains) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text:
                continue
            if match := CHAIN_LINE.match(text):
                described[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
            elif match := LOCKUP_LINE.match(text):
                lockups[int(match.group(1))].append(match.group(2))
            else:
                fault(f"{arguments.chains}:{number}: unparsed chain line: {text[:120]}")
    if not described:
        fault(f"{arguments.chains}: no chain is described")

    layout = Layout(arguments.design)
    if not layout.complete:
        return finish(0, 0)
    units = layout.units
    components = layout.components
    pin_net = layout.pin_net
    net_pins = layout.net_pins
    net_ports = layout.net_ports
    for name, component in components.items():
        if component["master"] not in masters:
            fault(f"component {name} is a {component['master']}, which no LEF holds")
            return finish(0, 0)

    def driver(net):
        for port in net_ports.get(net, []):
            if layout.ports.get(port, {}).get("direction") == "INPUT":
                return ("PIN", port)
        for name, pin in net_pins.get(net, []):
            if masters[components[name]["master"]]["pins"].get(pin) == "OUTPUT":
                return (name, pin)
        return None

    def trace_back(net, through):
        inversions = 0
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return source, net, inversions
            cell = components[source[0]]["master"]
            if not through.match(cell):
                return source, net, inversions
            inversions += bool(INVERTING.match(cell))
            net = pin_net[source[0]].get("CLK" if CLOCK_GATE.match(cell) else "A")
            if net is None:
                return None, None, inversions
        return None, net, inversions

    spares = {name: component for name, component in components.items() if SPARE.match(name)}
    island_of = {name: SPARE.match(name).group(1) for name in spares}
    islands = sorted(set(island_of.values()))

    # counts and mix
    for name in sorted(set(plan) - set(spares)):
        fault(f"{name} of the plan is not in the layout")
    for name in sorted(set(spares) - set(plan)):
        fault(f"{name} is in the layout and not in the plan")
    for name in sorted(set(plan) & set(spares)):
        if spares[name]["master"] != plan[name]["cell"]:
            fault(f"{name} is a {spares[name]['master']}, the plan has {plan[name]['cell']}")
    kind_counts = Counter(spares[name]["master"] for name in spares)
    mixes = defaultdict(Counter)
    for name, component in spares.items():
        mixes[island_of[name]][component["master"].removeprefix("sg13g2_")] += 1
    if expected_mix is None:
        expected_mix = Counter(entry["cell"].removeprefix("sg13g2_") for entry in plan.values() if entry["island"] == "00")
    for island in sorted(set(islands) | set(region_of)):
        if mixes[island] != expected_mix:
            difference = ", ".join(f"{kind} {mixes[island][kind]} of {expected_mix[kind]}"
                                   for kind in sorted(set(mixes[island]) | set(expected_mix))
                                   if mixes[island][kind] != expected_mix[kind])
            fault(f"island {island} does not hold the mix of the others: {difference}")

    # places
    for name in sorted(set(plan) & set(spares)):
        entry, component = plan[name], spares[name]
        place = (round(entry["x"] * units), round(entry["y"] * units))
        if component["status"] != "FIXED":
            fault(f"{name} is {component['status']}, not FIXED")
        if component["location"] != place or component["orient"] != ORIENTS[entry["orient"]]:
            fault(f"{name} is at {component['location']} {component['orient']}, the plan has "
                  f"{place} {ORIENTS[entry['orient']]} ({entry['orient']})")

    # ties of gates and flip-flop inputs
    def tie_of(net):
        source = driver(net)
        if source is None or source[0] == "PIN":
            return None
        cell = components[source[0]]["master"]
        return source[0] if cell in TIE_PINS and source[1] == TIE_PINS[cell] and source[0] in spares else None

    tie_lists = {}
    for name in sorted(spares):
        cell = spares[name]["master"]
        if cell in TIE_PINS:
            continue

        # an antenna diode waits unconnected for a long fix wire
        if ANTENNA.match(cell):
            for pin in masters[cell]["pins"]:
                if pin_net[name].get(pin) is not None:
                    fault(f"{name} pin {pin} is on {pin_net[name][pin]}, an antenna spare stays open")
            tie_lists[name] = []
            continue
        planned = plan.get(name, {}).get("ties", {})
        inputs = ["D"] if FLOP.match(cell) else [pin for pin, kind in masters[cell]["pins"].items() if kind == "INPUT"]
        found = []
        for pin in inputs:
            net = pin_net[name].get(pin)
            if net is None:
                fault(f"{name} pin {pin} is on no net, the plan ties it to {planned.get(pin, 'nothing')}")
                continue
            tie = tie_of(net)
            if tie is None:
                fault(f"{name} pin {pin} is on {net}, which no spare tie cell drives")
            elif island_of[tie] != island_of[name]:
                fault(f"{name} pin {pin} is tied by {tie} of island {island_of[tie]}")
            else:
                found.append(f"{pin}={net}")
            if pin in planned and planned[pin] != net:
                fault(f"{name} pin {pin} is on {net}, the plan ties it to {planned[pin]}")
        tie_lists[name] = found
        if FLOP.match(cell):
            continue
        for pin, kind in masters[cell]["pins"].items():
            net = pin_net[name].get(pin)
            if kind == "OUTPUT" and net is not None and (len(net_pins[net]) > 1 or net_ports.get(net)):
                fault(f"{name} output {pin} drives {net}, which has other pins")

    for name in sorted(spares):
        cell = spares[name]["master"]
        if cell not in TIE_PINS:
            continue
        net = pin_net[name].get(TIE_PINS[cell])
        if net is None:
            continue
        loads = [(owner, pin) for owner, pin in net_pins[net] if owner != name]
        if len(loads) > arguments.tie_fanout:
            fault(f"tie net {net} has {len(loads)} loads, more than {arguments.tie_fanout}")
        for owner, pin in loads:
            if owner not in spares or island_of[owner] != island_of[name]:
                fault(f"tie net {net} of island {island_of[name]} reaches {owner} {pin}")
        if net_ports.get(net):
            fault(f"tie net {net} reaches port {', '.join(net_ports[net])}")

    # spare flip-flop clock, reset and scan enable
    spare_flops = sorted(name for name in spares if FLOP.match(spares[name]["master"]))
    spare_clock = {}
    for name in spare_flops:
        planned = plan.get(name, {}).get("clock")
        net = pin_net[name].get("CLK")
        source, end, inversions = trace_back(net, BUFFER) if net else (None, None, 0)
        if source and source[0] == "PIN":
            spare_clock[name] = source[1]
            if source[1] != planned:
                fault(f"{name} is clocked by {source[1]}, the plan has {planned}")
            if inversions % 2:
                fault(f"{name} clock from {source[1]} passes {inversions} inversions")
        elif source and CLOCK_GATE.match(components[source[0]]["master"]):
            fault(f"{name} clock passes the clock gate {source[0]}")
        else:
            fault(f"{name} clock {net} reaches no clock port through buffers (stops at {end})")

        # reset pin on a tie high of the island, as the design's flip-flops reset through D
        net = pin_net[name].get("RESET_B")
        tie = tie_of(net) if net else None
        if tie is None or components[tie]["master"] != "sg13g2_tiehi":
            fault(f"{name} reset pin is on {net}, which no spare tie high drives")
        elif island_of[tie] != island_of[name]:
            fault(f"{name} reset pin is tied by {tie} of island {island_of[tie]}")

        net = pin_net[name].get("SCE")
        source, end, inversions = trace_back(net, BUFFER) if net else (None, None, 0)
        if source is None or source != ("PIN", arguments.scan_enable):
            fault(f"{name} scan enable {net} does not reach {arguments.scan_enable} through buffers (stops at {end})")
        elif inversions % 2:
            fault(f"{name} scan enable passes {inversions} inversions")

    # scan chains
    # repair may put buffers, delay cells or inverter pairs on a link
    def next_in_chain(net):
        found = []
        passed = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, inversions = queue.pop()
            for port in net_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("PIN", port, inversions))
            for owner, pin in net_pins.get(current, []):
                cell = components[owner]["master"]
                following = None
                inverted = 0
                if FLOP.match(cell) and pin == "SCD":
                    found.append((owner, pin, inversions))
                elif DELAY.match(cell) and pin == "A":
                    following = pin_net[owner].get("X")
                elif INVERTER.match(cell) and pin == "A":
                    following = pin_net[owner].get("Y")
                    inverted = 1
                elif LOCKUP.match(cell) and pin == "D":
                    following = pin_net[owner].get("Q")
                    passed.append(owner)
                if following and following not in visited:
                    visited.add(following)
                    queue.append((following, inversions + inverted))
        return found, passed

    chain_of = {}
    lengths = {}
    for chain in sorted(described):
        length, head, tail = described[chain]
        port = f"scan_in[{chain}]"
        nets = [net for net, ports in net_ports.items() if port in ports]
        if not nets:
            fault(f"chain {chain}: no net on port {port}")
            continue
        members = []
        latches = []
        net = nets[0]
        while True:
            found, passed = next_in_chain(net)
            latches += passed
            where = members[-1] if members else port
            if len(found) != 1:
                fault(f"chain {chain}: after {where} the chain reaches "
                      + (" and ".join(f"{owner} {pin}" for owner, pin, _ in found) if found else "no scan input or port"))
                break
            owner, pin, inversions = found[0]
            if inversions % 2:
                fault(f"chain {chain}: the link from {where} to {owner} {pin} inverts")
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    fault(f"chain {chain} ends on port {pin}")
                break
            if owner in chain_of:
                fault(f"chain {chain} reaches {owner}, which is already in chain {chain_of[owner]}")
                break
            chain_of[owner] = chain
            members.append(owner)
            net = pin_net[owner].get("Q")
            if net is None:
                fault(f"chain {chain}: {owner} Q is on no net")
                break
        lengths[chain] = len(members)
        if len(members) != length:
            fault(f"chain {chain} holds {len(members)} flip-flops, the description has {length}")
        if not members or members[0] != head:
            fault(f"chain {chain} starts at {members[0] if members else 'nothing'}, the description has {head}")
        if not members or members[-1] != tail:
            fault(f"chain {chain} ends at {members[-1] if members else 'nothing'}, the description has {tail}")
        for latch in lockups[chain]:
            if latch not in latches:
                fault(f"chain {chain} does not pass its lockup latch {latch}")
    for name in spare_flops:
        if name not in chain_of:
            fault(f"{name} is in no scan chain")

    # distances from logic cells
    def centre(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return x / units + width / 2, y / units + height / 2

    # Port buffers and repair buffers count as logic, although the islands were planned before
    # they were inserted, because a fix can land on any of them.
    logic = []
    logic_names = []
    flops_by_clock = defaultdict(list)
    clock_cache = {}
    for name, component in components.items():
        cell = component["master"]
        if name in spares or NOT_LOGIC.match(cell) or TREE_NAME.match(name) or masters[cell]["class"] != "CORE":
            continue
        if component["location"] is None:
            fault(f"logic cell {name} is not placed")
            continue
        logic.append(centre(component))
        logic_names.append(name)
        if FLOP.match(cell) and pin_net[name].get("CLK"):
            net = pin_net[name]["CLK"]
            if net not in clock_cache:
                source = trace_back(net, re.compile(BUFFER.pattern + "|" + CLOCK_GATE.pattern))[0]
                clock_cache[net] = source[1] if source and source[0] == "PIN" else None
            flops_by_clock[clock_cache[net]].append(len(logic) - 1)
    logic = np.array(logic)
    distances = {}

    def measure(kind, members, targets, limit):
        best = np.full(len(members), np.inf)
        for x, y in targets:
            best = np.minimum(best, np.abs(logic[members, 0] - x) + np.abs(logic[members, 1] - y))
        farthest = members[int(np.argmax(best))]
        distances[kind] = (float(best.max()), float(np.percentile(best, 99)), limit, logic_names[farthest])
        if best.max() > limit:
            x, y = logic[farthest]
            fault(f"{kind}: {int((best > limit).sum())} cells lie more than {limit:g} um from the nearest "
                  f"spare, the farthest {best.max():.1f} um ({logic_names[farthest]} at {x:.1f} {y:.1f})")

    everything = np.arange(len(logic))
    for cell in sorted(kind_counts):
        if not FLOP.match(cell):
            targets = [centre(spares[name]) for name in spares
                       if spares[name]["master"] == cell and spares[name]["location"]]
            measure(cell.removeprefix("sg13g2_"), everything, targets, limits["gates"])
    for clock in clocks:
        targets = [centre(spares[name]) for name in spare_flops
                   if spare_clock.get(name) == clock and spares[name]["location"]]
        if not flops_by_clock[clock]:
            fault(f"no flip-flop of the logic is clocked by {clock}")
        elif not targets:
            fault(f"no spare flip-flop is clocked by {clock}")
        else:
            measure(f"flip-flop {clock}", np.array(flops_by_clock[clock]), targets, limits[clock])

    # figures
    lines = [f"spares by kind: {len(spares)} in {len(islands)} islands"]
    lines += [f"  {cell:<20} {count:4d}" for cell, count in sorted(kind_counts.items())]
    lines.append("islands by region")
    regions = Counter(region_of.get(island, "-") for island in islands)
    lines += [f"  {region:<20} {count:4d}" for region, count in sorted(regions.items())]
    lines.append(f"distance from a logic cell to the nearest spare, um ({len(logic)} logic cells, "
                 f"flip-flops: {', '.join(f'{clock} {len(flops_by_clock[clock])}' for clock in clocks)})")
    lines.append(f"  {'kind':<20} {'largest':>8} {'99%':>8} {'limit':>8}  farthest cell")
    lines += [f"  {kind:<20} {largest:8.1f} {percentile:8.1f} {limit:8.1f}  {farthest}"
              for kind, (largest, percentile, limit, farthest) in distances.items()]
    lines.append("scan chains: " + ", ".join(f"{chain} {length}" for chain, length in sorted(lengths.items())))
    spare_chains = Counter(chain_of[name] for name in spare_flops if name in chain_of)
    lines.append("spare flip-flops by chain: " + ", ".join(f"{chain} {count}" for chain, count in sorted(spare_chains.items())))
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\t".join(["island", "region", "instance", "cell", "x_um", "y_um", "orientation", "clock",
                                    "tie_of_each_input"]) + "\n")
            for name in sorted(spares, key=lambda item: (island_of[item], item)):
                component = spares[name]
                x, y = component["location"] or (0, 0)
                handle.write("\t".join([island_of[name], region_of.get(island_of[name], "-"), name, component["master"],
                                        f"{x / units:.3f}", f"{y / units:.3f}",
                                        DEF_ORIENTS.get(component["orient"], str(component["orient"])),
                                        spare_clock.get(name, "-"),
                                        ",".join(tie_lists.get(name, [])) or "-"]) + "\n")
    return finish(len(islands), len(spares))


def finish(islands, spares):
    for item in faults:
        print(f"SPARE CHECK FAILED: {item}")
    print(f"spare check: {islands} islands, {spares} spares, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fault(f"cannot check: {error}")
        sys.exit(finish(0, 0))
