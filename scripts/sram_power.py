#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

# the sign-off's SRAM group holds the macros' other pins and leakage too, so it is matched loosely
TOLERANCE = 0.02

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BREAKDOWN_GROUP = re.compile(r"SRAM macros\s+(\d+)\s+([\d.]+)\s+[\d.]+$")
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNIT = re.compile(r"(\d+(?:\.\d*)?)(m?)V$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Fault(Exception):
    pass


# activity

def read_activity(path):
    pins = {}
    table_ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not table_ended and not line.startswith("set "):
                table_ended = True
            if table_ended:
                if line.startswith('set "::so::activity('):
                    raise Fault(f"{path}:{number}: unparsed line after the activity table: {line[:100]}")
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                toggles = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {line[:100]}")
            if not 0.0 <= duty <= 1.0 or toggles < 0.0:
                raise Fault(f"{path}:{number}: duty or toggle rate out of range: {line[:100]}")
            pins[match.group(1).replace("\\", "")] = (toggles, duty)
    if not pins:
        raise Fault(f"{path}: no activity lines")
    return pins


def activity_macros(pins):
    macros = set()
    for name in pins:
        instance, _, pin = name.rpartition(".")
        if instance and re.fullmatch(r"\w*MEN", pin):
            macros.add(instance)
    return macros


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "parameter", "localparam"}


def verilog_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]


def read_netlist(path, wanted):
    tokens = verilog_tokens(path)
    if tokens.count("module") != 1:
        raise Fault(f"{path}: {tokens.count('module')} modules, a flat netlist with one module is expected")
    statements = []
    current = []
    depth = 0
    for token in tokens[tokens.index("module"):]:
        current.append(token)
        depth += token in "({" and len(token) == 1
        depth -= token in ")}" and len(token) == 1
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
    if current != ["endmodule"]:
        raise Fault(f"{path}: the module does not end with endmodule")

    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    masters = {}
    instances = {}
    for statement in statements[1:]:
        if statement[0] in DECLARATIONS:
            continue
        if statement[0] == "assign":
            if len(statement) == 5 and statement[2] == "=":
                left, right = root(statement[1]), root(statement[3])
                if left != right:
                    alias[left] = right
            continue
        if len(statement) < 5:
            raise Fault(f"{path}: unparsed statement {' '.join(statement)[:100]}")
        master, name = statement[0], statement[1]
        masters[name] = master
        if name not in wanted and not INVERTER.match(master):
            continue
        if statement[2] != "(" or statement[-2] != ")":
            raise Fault(f"{path}: instance {name}: unparsed port list")
        connections = {}
        body = statement[3:-2]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2:position + 3] != ["("]:
                near = " ".join(body[position:position + 4])
                raise Fault(f"{path}: instance {name}: unparsed connection near {near}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if end >= len(body):
                    raise Fault(f"{path}: instance {name}: pin {pin} is not closed")
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            connections[pin] = "".join(body[position + 3:end])
            position = end + 1
        instances[name] = (master, connections)

    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            connections[pin] = root(net)

    # an enable pin on an inverter's output is the complement of the inverter's input
    inverted = {}
    for name, (master, connections) in list(instances.items()):
        if INVERTER.match(master):
            # a spare inverter leaves its output open
            if "A" in connections and "Y" in connections:
                inverted[connections["Y"]] = connections["A"]
            del instances[name]
    return masters, instances, inverted


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Fault(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise Fault(f"{path}: group {group.kind} is not closed")
            if tokens[position] == "}":
                position += 1
                return
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                group.attributes[name] = unquote(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                group.groups.append(child)
                body(child)
            else:
                group.attributes[name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1

    root = Group("file", [])
    tokens.append("}")
    body(root)
    if position != len(tokens):
        raise Fault(f"{path}: text after the library group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def energy_unit(library, path):
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2 or capacitance[1].lower() not in CAPACITANCE_UNITS:
        raise Fault(f"{path}: no capacitive_load_unit")
    match = VOLTAGE_UNIT.match(voltage or "")
    if not match:
        raise Fault(f"{path}: no voltage_unit")
    volts = float(match.group(1)) * (1e-3 if match.group(2) else 1.0)
    return float(capacitance[0]) * CAPACITANCE_UNITS[capacitance[1].lower()] * volts * volts


def scalar(table, path, where):
    values = table.attributes.get("values")
    if "index_1" in table.attributes or not isinstance(values, list) or len(values) != 1:
        raise Fault(f"{path}: {where}: {table.kind} is not a scalar")
    try:
        return float(values[0])
    except ValueError:
        raise Fault(f"{path}: {where}: {table.kind} value {values[0]} is not a number")


def clock_pin_energies(path, master):
    library = parse_liberty(path)
    unit = energy_unit(library, path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [master]]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell {master}")
    clocks = {}
    for pin in cells[0].children("pin"):
        if pin.attributes.get("clock") != "true":
            continue
        if len(pin.arguments) != 1:
            raise Fault(f"{path}: clock pin group {pin.arguments} names more than one pin")
        name = pin.arguments[0]
        cases = []
        for power in pin.children("internal_power"):
            when = power.attributes.get("when", "1")
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                for table in power.children(kind):
                    energy += scalar(table, path, f"{name} when {when}") * unit
            cases.append((when, parse_when(when, f"{path}: {name}"), energy))
        if not cases:
            raise Fault(f"{path}: clock pin {name} has no internal_power")
        clocks[name] = cases
    if not clocks:
        raise Fault(f"{path}: cell {master} has no clock pin")
    return clocks


# when conditions

WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'&*|+^()]))")


def parse_when(text, where):
    tokens = []
    position = 0
    stripped = text.rstrip()
    while position < len(stripped):
        match = WHEN_TOKEN.match(stripped, position)
        if not match:
            raise Fault(f"{where}: when condition cannot be parsed: {text}")
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2) == "1"))
        else:
            tokens.append(("operator", match.group(3)))
        position = match.end()
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in (("operator", "|"), ("operator", "+")):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negation()
        while True:
            if peek() in (("operator", "&"), ("operator", "*")):
                take()
            elif not (peek()[0] in ("pin", "constant") or peek() in (("operator", "!"), ("operator", "("))):
                return node
            node = ("and", node, negation())

    def negation():
        if peek() == ("operator", "!"):
            take()
            return ("not", negation())
        node = primary()
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take()
        if kind == "pin":
            return ("pin", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("operator", "("):
            node = either()
            if take() != ("operator", ")"):
                raise Fault(f"{where}: when condition cannot be parsed: {text}")
            return node
        raise Fault(f"{where}: when condition cannot be parsed: {text}")

    tree = either()
    if peek()[0] != "end":
        raise Fault(f"{where}: when condition cannot be parsed: {text}")
    return tree


def variables(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# the analysis treats every node's inputs as independent, pin by pin
def product_probability(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "constant":
        return 1.0 if tree[1] else 0.0
    if kind == "not":
        return 1.0 - product_probability(tree[1], duty)
    left, right = product_probability(tree[1], duty), product_probability(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


# Pins on one net are one variable, a pin on an inverter's output is the complement of its input
# (sources maps a pin to its net and polarity), and an implied pair (a high only while b is high)
# is taken jointly. Other nets stay independent.
def shared_probability(tree, duty, sources, implied):
    pins = sorted(variables(tree))
    distinct = sorted({sources[pin][0] for pin in pins})
    net_duty = {}
    for pin in pins:
        net, positive = sources[pin]
        net_duty[net] = duty[pin] if positive else 1.0 - duty[pin]
    pairs = [(high, within) for high, within in implied if high in pins and within in pins]
    probability = 0.0
    for levels in itertools.product((False, True), repeat=len(distinct)):
        state = dict(zip(distinct, levels))
        value = {pin: state[sources[pin][0]] == sources[pin][1] for pin in pins}
        if not evaluate(tree, value):
            continue
        weight = 1.0
        joint = set()
        for high, within in pairs:
            joint |= {sources[high][0], sources[within][0]}
            if value[high] and not value[within]:
                weight = 0.0
            elif value[high]:
                weight *= duty[high]
            elif value[within]:
                weight *= duty[within] - duty[high]
            else:
                weight *= 1.0 - duty[within]
        for net, level in state.items():
            if net not in joint:
                weight *= net_duty[net] if level else 1.0 - net_duty[net]
        probability += weight
    return probability


# report

def read_breakdown(path):
    for line in Path(path).read_text().splitlines():
        match = BREAKDOWN_GROUP.match(line.strip())
        if match:
            return int(match.group(1)), float(match.group(2))
    raise Fault(f"{path}: no SRAM macros line in the group table")


def count(arguments):
    pins = read_activity(arguments.activity)
    macros = activity_macros(pins)
    if not macros:
        raise Fault(f"{arguments.activity}: no SRAM macro pins (names ending in .A_MEN or similar)")
    masters, netlist, inverted = read_netlist(arguments.netlist, set(macros))
    for instance, master in sorted(masters.items()):
        if instance not in macros and (arguments.liberty / f"{master}_{arguments.corner}.lib").is_file():
            raise Fault(f"{arguments.activity}: macro {instance} ({master}) has no enable pins")
    rows = []
    energies = {}
    for instance in sorted(macros):
        if instance not in netlist:
            raise Fault(f"{arguments.netlist}: no instance {instance}")
        master, connections = netlist[instance]
        liberty = arguments.liberty / f"{master}_{arguments.corner}.lib"
        if master not in energies:
            if not liberty.is_file():
                raise Fault(f"macro {instance} ({master}) has no Liberty {liberty}")
            energies[master] = clock_pin_energies(liberty, master)
        for clock, cases in sorted(energies[master].items()):
            enable = clock[:-len("CLK")] + "MEN" if clock.endswith("CLK") else None
            needed = {clock} | set().union(*(variables(tree) for _, tree, _ in cases))
            if enable not in needed:
                raise Fault(f"{master} clock pin {clock}: no enable pin {enable} in its when conditions")
            for pin in sorted(needed):
                if f"{instance}.{pin}" not in pins:
                    raise Fault(f"{arguments.activity}: no pin {instance}.{pin}")
                if pin not in connections:
                    raise Fault(f"{arguments.netlist}: {instance} has no pin {pin} connected")
            duty = {pin: pins[f"{instance}.{pin}"][1] for pin in needed}
            nets = {pin: connections[pin] for pin in needed}
            sources = {}
            for pin in needed:
                source = inverted.get(nets[pin])
                if source is not None and source in {nets[other] for other in needed}:
                    sources[pin] = (source, False)
                else:
                    sources[pin] = (nets[pin], True)
            groups = {}
            for pin in sorted(needed - {clock}):
                groups.setdefault(sources[pin][0], []).append(pin)
            for net, members in groups.items():
                levels = [duty[pin] if sources[pin][1] else 1.0 - duty[pin] for pin in members]
                if max(levels) - min(levels) > 1e-6:
                    raise Fault(f"{instance}: pins {', '.join(members)} share net {net} but differ in duty")
            # a held pin implies nothing worth a column
            implied = [(high, within) for high, within in arguments.implies
                       if {high, within} <= needed and 0.0 < duty[high] < 1.0]
            for high, within in implied:
                if duty[high] > duty[within] + 1e-6:
                    raise Fault(f"{instance}: {high} is high for {duty[high]:.6f} of the run, longer than "
                                f"{within} ({duty[within]:.6f}), which it is taken to imply")
            # rise and fall energy are drawn once a cycle, at half the clock pin's toggle rate
            edges = pins[f"{instance}.{clock}"][0] / 2.0
            product = sum(energy * product_probability(tree, duty) for _, tree, energy in cases) * edges
            shared = sum(energy * shared_probability(tree, duty, sources, implied) for _, tree, energy in cases) * edges
            merged = " ".join("=".join(("" if sources[pin][1] == sources[members[0]][1] else "!") + pin
                                       for pin in members)
                              for members in groups.values() if len(members) > 1)
            merged = " ".join([merged] + [f"{high}<{within}" for high, within in implied]).strip()
            rows.append((instance, master, clock, merged or "-", duty[enable], product * 1e3, shared * 1e3, edges))
    return rows, len(macros)


def report(rows, macros, arguments):
    header = ("instance", "master", "port", "pins on one net", "enable duty", "product mW", "shared mW")
    # a clock pin that never toggles (the test clocks) draws nothing and is only counted
    idle = [row for row in rows if row[7] == 0.0]
    cells = [header] + [(*row[:4], f"{row[4]:.6f}", f"{row[5]:.3f}", f"{row[6]:.3f}") for row in rows if row[7] > 0.0]
    product = sum(row[5] for row in rows)
    shared = sum(row[6] for row in rows)
    plural = "s" if macros != 1 else ""
    cells.append(("total", f"{macros} macro{plural}", "", "", "", f"{product:.3f}", f"{shared:.3f}"))
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    lines = [f"sram access power from {arguments.activity}", f"netlist {arguments.netlist}", ""]
    for row in cells:
        left = [str(cell).ljust(width) for cell, width in zip(row[:4], widths)]
        right = [str(cell).rjust(width) for cell, width in zip(row[4:], widths[4:])]
        lines.append("  ".join(left + right).rstrip())
    lines.append("")
    lines.append(f"clock pins without toggles, left out above: {len(idle)}")
    lines.append(f"clock-pin access power, each pin an independent variable: {product:.3f} mW")
    lines.append(f"clock-pin access power, pins on one net one variable: {shared:.3f} mW "
                 f"({shared - product:+.3f} mW, {(shared / product - 1.0) * 100.0 if product else 0.0:+.1f} %)")
    lines.append("")
    lines.append("left out by the analysis, by master (power.macro_mw is the figure an instance)")
    masters = {}
    for row in rows:
        instances, missed = masters.setdefault(row[1], (set(), [0.0]))
        instances.add(row[0])
        missed[0] += row[6] - row[5]
    for master, (instances, missed) in sorted(masters.items()):
        lines.append(f"macro_mw {master} {missed[0] / len(instances):.3f} ({len(instances)} instances, "
                     f"{missed[0]:.3f} mW in all)")
    return lines, product, shared


def compare(product, shared, macros, arguments):
    group_macros, group = read_breakdown(arguments.breakdown)
    plural = "s" if group_macros != 1 else ""
    print(f"sign-off SRAM group from {arguments.breakdown}: {group:.3f} mW for {group_macros} macro{plural}")
    if group_macros != macros:
        raise Fault(f"the breakdown counts {group_macros} macros, the activity file {macros}")
    if group <= 0.0 or abs(product - group) > TOLERANCE * group:
        raise Fault(f"the independent-pin total {product:.3f} mW differs from the sign-off SRAM group "
                    f"{group:.3f} mW by more than {TOLERANCE:.0%}, so the model is not the analysis's")
    print(f"independent-pin total against the group: {(product / group - 1.0) * 100.0:+.2f} %")
    print(f"own count against the group: {(shared / group - 1.0) * 100.0:+.2f} %")


def main():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--breakdown", type=Path)
    parser.add_argument("--liberty", type=Path, default=kit)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    # PIN:PIN, a pin that the design raises only while the other is high, for every macro with both
    parser.add_argument("--implies", action="append", default=[], type=lambda text: tuple(text.split(":", 1)))
    arguments = parser.parse_args()
    try:
        if "PDK_ROOT" not in os.environ and arguments.liberty == kit:
            raise Fault("PDK_ROOT is not set and no --liberty folder is given")
        for path in (arguments.activity, arguments.netlist, arguments.breakdown):
            if path is not None and not path.is_file():
                raise Fault(f"no file {path}")
        rows, macros = count(arguments)
        lines, product, shared = report(rows, macros, arguments)
        print("\n".join(lines))
        if arguments.breakdown:
            compare(product, shared, macros, arguments)
    except (Fault, OSError, UnicodeDecodeError) as fault:
        print(f"SRAM POWER FAILED: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
