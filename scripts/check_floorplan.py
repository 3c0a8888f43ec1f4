#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 56.0
# the core is rounded up to whole sites (0.48 um) and rows (3.78 um), which lowers the starting
# utilization by at most 56 * (0.48 / 2500 + 3.78 / 1670), about 0.14 points
UTILIZATION_TOLERANCE = 0.25
TARGET_ASPECT = 1.5
# rounding the height to whole rows moves the aspect by at most 3.78 / 1670, about 0.23%
ASPECT_TOLERANCE = 0.005
CHAIN_COUNT = 8
TOP_SIGNAL_LAYER = "Metal5"
RESET_PORTS = {"core_rst_n", "reg_rst_n"}
MANUFACTURING_GRID = 5

PIN_RULES = [
    (r"^s_pix_", "west", None),
    (r"^s_tab_", "north", "west_column"),
    (r"^m_prof_", "east", None),
    (r"^s_axil_", "south", "west_half"),
    (r"^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|scan_mode|scan_in|scan_out)(\[|$)", "south", "centre"),
]


class ParseError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def macro_masters():
    """The memories of the layout, which the 512-bin derivative names in MACRO_MASTERS."""
    names = os.environ.get("MACRO_MASTERS") or "RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist"
    return names.split()


def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if len(words) == 2 and words[0] == "LAYER" and index < len(lines):
                if lines[index].split()[:2] == ["TYPE", "ROUTING"] and words[1] not in layers:
                    layers.append(words[1])
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                master = {"size": None, "class": None, "pins": {}}
                pin = None
                while index < len(lines):
                    words = lines[index].split()
                    index += 1
                    if words[:2] == ["END", name]:
                        break
                    if words[:1] == ["SIZE"]:
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[:1] == ["CLASS"] and master["class"] is None:
                        master["class"] = words[1]
                    elif words[:1] == ["PIN"]:
                        pin = words[1]
                        master["pins"][pin] = ["INOUT", "SIGNAL"]
                    elif words[:1] == ["DIRECTION"] and pin:
                        master["pins"][pin][0] = words[1]
                    elif words[:1] == ["USE"] and pin:
                        master["pins"][pin][1] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                if master["size"] is None or master["class"] is None:
                    raise ParseError(f"{path}: macro {name} has no SIZE or CLASS")
                masters[name] = master
    return masters, layers


def statements(text):
    sections = {}
    header = []
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take_statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position >= len(tokens):
            raise ParseError("DEF ends inside a statement")
        position += 1
        return tokens[start:position - 1]

    sectioned = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS",
                 "NONDEFAULTRULES", "SCANCHAINS"}
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == "DESIGN":
            return header, sections
        if word in sectioned:
            name = word
            take_statement()
            body = []
            while tokens[position] != "END":
                if tokens[position] != "-":
                    raise ParseError(f"unexpected '{tokens[position]}' in {name}")
                body.append(take_statement()[1:])
            if tokens[position + 1] != name:
                raise ParseError(f"section {name} closed by END {tokens[position + 1]}")
            position += 2
            sections[name] = body
        else:
            header.append(take_statement())
    raise ParseError("no END DESIGN")


class Design:
    def __init__(self, path, masters):
        with open(path) as handle:
            header, sections = statements(handle.read())
        self.masters = masters
        self.rows = []
        self.die = None
        self.units = None
        for words in header:
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ParseError("DIEAREA is not a rectangle")
                self.die = tuple(numbers)
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                self.rows.append((x, y, x + count * step, y + round(row_height(masters) * self.units)))
            elif words[0] in {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"}:
                pass
            else:
                raise ParseError(f"unknown statement {words[0]}")
        if self.units is None or self.die is None or not self.rows:
            raise ParseError(f"{path}: no UNITS, DIEAREA or ROW")
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))

        self.components = {}
        for words in sections.get("COMPONENTS", []):
            name, master = words[0], words[1]
            if master not in masters:
                raise ParseError(f"component {name} has unknown master {master}")
            entry = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise ParseError(f"component {name}: unexpected '{words[index]}'")
                key = words[index + 1]
                if key in {"PLACED", "FIXED", "FIRM", "COVER"}:
                    entry["status"] = key
                    entry["location"] = (int(words[index + 3]), int(words[index + 4]))
                    entry["orient"] = words[index + 6]
                    index += 7
                elif key == "HALO":
                    entry["halo"] = tuple(int(word) for word in words[index + 2:index + 6])
                    index += 6
                elif key in {"SOURCE", "REGION", "WEIGHT"}:
                    index += 3
                elif key == "UNPLACED":
                    index += 2
                else:
                    raise ParseError(f"component {name}: unknown property {key}")
            self.components[name] = entry

        self.pins = {}
        for words in sections.get("PINS", []):
            name = words[0]
            entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "shapes": [], "box": None}
            location = None
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                    entry["shapes"].append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                elif word in {"PLACED", "FIXED"}:
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            if location and entry["shapes"]:
                if orient != "N":
                    raise ParseError(f"pin {name} is turned {orient}")
                x, y = location
                entry["box"] = (min(shape[0] for shape in entry["shapes"]) + x,
                                min(shape[1] for shape in entry["shapes"]) + y,
                                max(shape[2] for shape in entry["shapes"]) + x,
                                max(shape[3] for shape in entry["shapes"]) + y)
            self.pins[name] = entry

        self.nets = {}
        self.routed_layers = {}
        for words in sections.get("NETS", []):
            name = words[0]
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                if words[index + 3] != ")":
                    raise ParseError(f"net {name}: connection not understood")
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layers = set()
            for position, word in enumerate(words[index:], index):
                if word in {"ROUTED", "NEW", "FIXED", "COVER"} and position + 1 < len(words):
                    layers.add(words[position + 1])
            self.nets[name] = connections
            self.routed_layers[name] = layers

        # the grid's TopMetal1 straps, as (net, width, x0, y0, x1, y1)
        self.straps = set()
        for words in sections.get("SPECIALNETS", []):
            name = words[0]
            for index, word in enumerate(words):
                if word not in {"ROUTED", "NEW", "FIXED", "COVER"} or index + 2 >= len(words):
                    continue
                if words[index + 1] != "TopMetal1":
                    continue
                points = []
                position = index + 3
                while position < len(words) and words[position] not in {"NEW", "ROUTED"}:
                    if words[position] == "(":
                        points.append(words[position + 1:position + 3])
                        position += 4
                    else:
                        position += 1
                if len(points) != 2:
                    raise ParseError(f"special net {name}: TopMetal1 wire not understood")
                (x0, y0), (x1, y1) = points
                x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
                self.straps.add((name, int(words[index + 2]), int(x0), int(y0), int(x1), int(y1)))

        self.blockages = []
        for words in sections.get("BLOCKAGES", []):
            if words[0] != "PLACEMENT":
                continue
            kind = "hard"
            if "SOFT" in words:
                kind = "soft"
            elif "PARTIAL" in words:
                kind = "partial"
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise ParseError("placement blockage is not one rectangle")
            self.blockages.append((kind, tuple(numbers)))

        self.terminal_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.terminal_net[(inst, pin)] = net

    def microns(self, value):
        return value / self.units

    def box(self, name):
        entry = self.components[name]
        width, height = self.masters[entry["master"]]["size"]
        x, y = entry["location"]
        if entry["orient"] in {"N", "S", "FN", "FS"}:
            dx, dy = round(width * self.units), round(height * self.units)
        else:
            dx, dy = round(height * self.units), round(width * self.units)
        return (x, y, x + dx, y + dy)

    def area(self, names):
        total = 0.0
        for name in names:
            width, height = self.masters[self.components[name]["master"]]["size"]
            total += width * height
        return total

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.pins[pin]["direction"] == "INPUT":
                    return ("port", pin)
                continue
            direction = self.masters[self.components[inst]["master"]]["pins"].get(pin, ["INOUT"])[0]
            if direction == "OUTPUT":
                return (inst, pin)
        return None

    def kind(self, inst):
        pins = self.masters[self.components[inst]["master"]]["pins"]
        signal_inputs = [pin for pin, (direction, use) in pins.items()
                         if direction == "INPUT" and use not in {"POWER", "GROUND"}]
        if "GCLK" in pins:
            return "clock_gate"
        if "GATE" in pins or "GATE_N" in pins:
            return "latch"
        if "CLK" in pins and "D" in pins:
            return "scan_flop" if "SCD" in pins and "SCE" in pins else "flop"
        if len(signal_inputs) == 1:
            return "buffer"
        return "logic"

    def single_input(self, inst):
        pins = self.masters[self.components[inst]["master"]]["pins"]
        return [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use not in {"POWER", "GROUND"}][0]

    def source_port(self, net):
        # port behind buffers, inverters and clock gates
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            if found[0] == "port":
                return found[1]
            inst = found[0]
            kind = self.kind(inst)
            if kind == "clock_gate":
                net = self.terminal_net.get((inst, "CLK"))
            elif kind == "buffer":
                net = self.terminal_net.get((inst, self.single_input(inst)))
            else:
                return None
            if net is None:
                return None
        return None


def row_height(masters):
    return min(master["size"][1] for master in masters.values() if master["class"] == "CORE")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def covers(outer, inner):
    return inside(inner, outer)


def check_outline(floorplan, failures, frozen=None, target=None):
    core = floorplan.core
    width = floorplan.microns(core[2] - core[0])
    height = floorplan.microns(core[3] - core[1])
    occupied = floorplan.area(floorplan.components)
    utilization = 100.0 * occupied / (width * height)
    aspect = width / height
    print(f"outline: core {width:.2f} x {height:.2f} um, starting utilization {utilization:.2f}%, aspect {aspect:.4f}")
    # a later netlist keeps the frozen core, whatever utilization its cells give, unless the
    # release's target is also named
    if frozen:
        failures.check((round(width, 2), round(height, 2)) == frozen,
                       f"core {width:.2f} x {height:.2f} um is not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
        if target is None:
            return
    target = TARGET_UTILIZATION if target is None else target
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"starting utilization {utilization:.2f}% is not {target}% +- {UTILIZATION_TOLERANCE}")
    failures.check(abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
                   f"aspect ratio {aspect:.4f} is not {TARGET_ASPECT} +- {ASPECT_TOLERANCE:.1%}")


def check_macros(design, failures):
    macros = [name for name, entry in design.components.items()
              if design.masters[entry["master"]]["class"] == "BLOCK"]
    failures.check(len(macros) > 0, "no macros found")
    boxes = {}
    for name in macros:
        entry = design.components[name]
        box = design.box(name)
        boxes[name] = box
        failures.check(entry["orient"] in {"N", "FS"}, f"macro {name} is placed {entry['orient']}, not R0 or MX")
        failures.check(entry["status"] in {"FIXED", "FIRM", "COVER"}, f"macro {name} is not fixed")
        failures.check(inside(box, design.core), f"macro {name} lies outside the core")
        failures.check(all(value % MANUFACTURING_GRID == 0 for value in entry["location"]),
                       f"macro {name} is off the manufacturing grid")
        halo = entry["halo"]
        failures.check(halo is not None and min(halo) > 0, f"macro {name} has no halo on every side")
        pin_edge = (box[0], box[1] - 1, box[2], box[1]) if entry["orient"] == "N" else (box[0], box[3], box[2], box[3] + 1)
        failures.check(any(kind == "hard" and covers(rect, pin_edge) for kind, rect in design.blockages),
                       f"macro {name} has no placement blockage along its pin edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            failures.check(not overlaps(boxes[first], boxes[second]), f"macros {first} and {second} overlap")

    # gaps between macros side by side in one row are kept free of cells
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if a[1] != b[1] or a[3] != b[3] or not (a[2] < b[0]):
                continue
            if any(other != first and other != second and boxes[other][0] < b[0] and boxes[other][2] > a[2]
                   and boxes[other][1] == a[1] for other in names):
                continue
            gap = (a[2], a[1], b[0], a[3])
            failures.check(any(kind == "soft" and covers(rect, gap) for kind, rect in design.blockages),
                           f"no soft blockage in the gap between {first} and {second}")
    return boxes


def check_reference(design, reference, failures):
    macros = [name for name, entry in reference.components.items()
              if reference.masters[entry["master"]]["class"] == "BLOCK"]
    failures.check(len(macros) > 0, "the reference has no macros")
    for name in macros:
        want = reference.components[name]
        have = design.components.get(name)
        if not failures.check(have is not None, f"macro {name} of the reference is missing"):
            continue
        failures.check((have["master"], have["location"], have["orient"]) == (want["master"], want["location"], want["orient"]),
                       f"macro {name} is {have['master']} at {have['location']} {have['orient']}, "
                       f"not at the reference's {want['location']} {want['orient']}")
    failures.check(len(reference.straps) > 0, "the reference has no TopMetal1 straps")
    for strap in sorted(reference.straps - design.straps):
        failures.check(False, f"strap {strap[0]} of the reference at x {strap[2]} to {strap[4]}, y {strap[3]} to "
                              f"{strap[5]} is missing")
    for strap in sorted(design.straps - reference.straps):
        failures.check(False, f"strap {strap[0]} at x {strap[2]} to {strap[4]}, y {strap[3]} to {strap[5]} "
                              f"is not in the reference")
    print(f"reference: {len(macros)} macros, {len(reference.straps)} TopMetal1 straps compared")


def check_pins(design, boxes, failures):
    die = design.die
    west_column = min(box[0] for box in boxes.values()) if boxes else die[2]
    width = die[2] - die[0]
    misplaced = {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if not failures.check(pin["box"] is not None, f"pin {name} is not placed"):
            continue
        for layer in pin["layers"]:
            failures.check(layer_index(layer) <= layer_index(TOP_SIGNAL_LAYER), f"pin {name} is on {layer}")
        box = pin["box"]
        edges = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1], "north": box[3] == die[3]}
        centre = (box[0] + box[2]) / 2
        rule = next((rule for rule in PIN_RULES if re.search(rule[0], name)), None)
        if not failures.check(rule is not None, f"pin {name} belongs to no interface"):
            continue
        pattern, edge, span = rule
        problem = None
        if not edges[edge]:
            problem = f"not on the {edge} edge"
        elif span == "west_column" and centre > west_column:
            problem = "not over the west column"
        elif span == "west_half" and centre > die[0] + width / 2:
            problem = "not in the west half of the edge"
        elif span == "centre" and abs(centre - (die[0] + width / 2)) > width / 6:
            problem = "not in the centre third of the edge"
        if problem:
            misplaced.setdefault(problem, []).append(name)
    for problem, names in misplaced.items():
        failures.check(False, f"{len(names)} pins are {problem}, such as {', '.join(names[:4])}")


LAYERS = []


def layer_index(layer):
    if layer not in LAYERS:
        raise ParseError(f"unknown layer {layer}")
    return LAYERS.index(layer)


def check_settings(scripts, failures):
    found = False
    for path in scripts:
        file_name = os.path.basename(path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            found = True
            ranges = re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1))
            if not failures.check(ranges, f"{file_name}: set_routing_layers not understood"):
                continue
            for kind, low, high in ranges:
                failures.check(layer_index(high) <= layer_index(TOP_SIGNAL_LAYER),
                               f"{file_name}: {kind} routing reaches {high}")
        for match in re.finditer(r"place_pins\s+(.*)", text):
            for layer in re.findall(r"\b(Metal\d|TopMetal\d)\b", match.group(1)):
                failures.check(layer_index(layer) <= layer_index(TOP_SIGNAL_LAYER), f"{file_name}: pins on {layer}")
    failures.check(found, "no set_routing_layers in the flow's scripts")


def check_routes(design, failures):
    for net, layers in design.routed_layers.items():
        for layer in layers:
            if layer in LAYERS:
                failures.check(layer_index(layer) <= layer_index(TOP_SIGNAL_LAYER), f"net {net} is routed on {layer}")


def trace_chain(design, index):
    # (instance, kind) from scan_in[index] to scan_out[index]
    port = f"scan_out[{index}]"
    if port not in design.pins:
        return None, f"no port {port}"
    net = design.pins[port]["net"]
    elements = []
    for _ in range(100000):
        found = design.driver(net)
        if found is None:
            return None, f"{port}: net {net} has no driver"
        if found[0] == "port":
            if found[1] != f"scan_in[{index}]":
                return None, f"{port}: chain starts at {found[1]}"
            return list(reversed(elements)), None
        inst, pin = found
        kind = design.kind(inst)
        if kind == "scan_flop" and pin == "Q":
            elements.append((inst, kind))
            net = design.terminal_net.get((inst, "SCD"))
        elif kind == "latch" and pin == "Q":
            elements.append((inst, kind))
            net = design.terminal_net.get((inst, "D"))
        elif kind == "buffer":
            net = design.terminal_net.get((inst, design.single_input(inst)))
        else:
            return None, f"{port}: chain passes {inst} ({kind}, pin {pin})"
        if net is None:
            return None, f"{port}: {inst} has an open scan input"
    return None, f"{port}: chain does not end"


def check_scan(design, failures):
    flops = [name for name in design.components if design.kind(name) in {"flop", "scan_flop"}]
    plain = [name for name in flops if design.kind(name) == "flop"]
    failures.check(not plain, f"{len(plain)} flip-flops are not scan flops, such as {plain[:3]}")
    scan_flops = set(flops) - set(plain)
    unenabled = [name for name in scan_flops
                 if design.source_port(design.terminal_net.get((name, "SCE"), "")) != "scan_en"]
    failures.check(not unenabled, f"{len(unenabled)} scan flops do not take scan_en, such as {unenabled[:3]}")
    gates = [name for name in design.components if design.kind(name) == "clock_gate"]
    open_gates = [name for name in gates
                  if design.source_port(design.terminal_net.get((name, "SCE"), "")) != "scan_en"]
    failures.check(not open_gates, f"{len(open_gates)} clock gates do not take scan_en, such as {open_gates[:3]}")
    failures.check(f"scan_out[{CHAIN_COUNT}]" not in design.pins, f"more than {CHAIN_COUNT} scan outputs")
    first_stages = {name for name in scan_flops
                    if design.source_port(design.terminal_net.get((name, "D"), "")) in RESET_PORTS}
    seen = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        chain, problem = trace_chain(design, index)
        if not failures.check(problem is None, f"scan chain {index}: {problem}"):
            continue
        members = [inst for inst, kind in chain if kind == "scan_flop"]
        lengths.append(len(members))
        failures.check(not seen & set(members), f"scan chain {index} shares flops with another chain")
        seen |= set(members)
        if members:
            failures.check(members[-1] not in first_stages,
                           f"scan chain {index} ends on the reset synchronizer stage {members[-1]}")
        for (inst, kind), (following, following_kind) in zip(chain, chain[1:]):
            failures.check(not (inst in first_stages and following_kind == "latch"),
                           f"scan chain {index} passes from the reset synchronizer stage {inst} "
                           f"to the lockup latch {following}")
        previous = None
        for position, (inst, kind) in enumerate(chain):
            if kind != "scan_flop":
                continue
            clock = design.source_port(design.terminal_net.get((inst, "CLK"), ""))
            failures.check(clock is not None, f"scan flop {inst} has no clock port")
            if previous and clock != previous[1]:
                between = [item for item in chain[previous[0] + 1:position] if item[1] == "latch"]
                failures.check(bool(between), f"scan chain {index} passes from {previous[1]} to {clock} "
                                              f"at {inst} without a lockup latch")
            previous = (position, clock)
    failures.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    if lengths:
        print(f"scan: {len(scan_flops)} scan flops, chain lengths {lengths}")
        failures.check(max(lengths) - min(lengths) <= 1, f"scan chains are unbalanced: {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan "
                                                 "and scan targets.")
    parser.add_argument("--def", dest="design", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, from which the starting utilization is taken")
    parser.add_argument("--settings", nargs="+", help="the flow's Tcl scripts (default: flow/*.tcl)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--outline", help="frozen core, WIDTHxHEIGHT in um, held in place of the utilization target")
    parser.add_argument("--reference", help="DEF of an earlier release whose macro places and straps are held")
    parser.add_argument("--utilization", type=float,
                        help=f"starting utilization in percent (default {TARGET_UTILIZATION}), held beside --outline")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                *[os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in macro_masters()]]
    failures = Failures()
    try:
        masters, layers = read_lef(lefs)
        LAYERS.extend(layers)
        if TOP_SIGNAL_LAYER not in LAYERS:
            raise ParseError(f"{TOP_SIGNAL_LAYER} is not in the technology LEF")
        floorplan = Design(arguments.floorplan, masters)
        design = Design(arguments.design, masters)
        frozen = None
        if arguments.outline:
            frozen = tuple(round(float(value), 2) for value in arguments.outline.split("x"))
            if len(frozen) != 2:
                raise ParseError(f"--outline {arguments.outline} is not WIDTHxHEIGHT")
        check_outline(floorplan, failures, frozen, arguments.utilization)
        boxes = check_macros(design, failures)
        if arguments.reference:
            check_reference(design, Design(arguments.reference, masters), failures)
        check_pins(design, boxes, failures)
        scripts = arguments.settings or sorted(glob.glob("flow/*.tcl"))
        if not scripts:
            raise ParseError("no flow scripts to check")
        check_settings(scripts, failures)
        check_routes(design, failures)
        check_scan(design, failures)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: cannot check: {type(error).__name__}: {error}")
        return 1
    for item in failures.items:
        print(f"FAIL: {item}")
    print(f"floorplan check: {'FAILED' if failures.items else 'passed'}, {len(failures.items)} faults")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
