#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")
COMMENT_START = re.compile(r"^\s*/\*")

# a port whose model differs from the routed timing by more than this fails
LIMIT_NS = 0.020


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    root = Group("file", str(path))
    stack = [root]
    pending = ""
    start = 0
    comment = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if comment:
            comment = "*/" not in line
            if not comment and not line.rstrip().endswith("*/"):
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            continue
        if not pending and COMMENT_START.match(line) and "*/" not in line:
            comment = True
            continue
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        line = pending + line
        pending = ""
        if not line.strip() or COMMENT.match(line):
            continue
        if match := GROUP.match(line):
            group = Group(match[1], match[2].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise Fault(f"{path}:{start}: unmatched closing brace")
            stack.pop()
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match[1]] = match[2].strip('"')
        elif match := COMPLEX.match(line):
            stack[-1].attributes[match[1]] = match[2]
        else:
            raise Fault(f"{path}:{start}: unparsed line: {line.strip()[:80]}")
    if pending or comment or len(stack) != 1:
        raise Fault(f"{path}: ends inside a group, a comment or a continued line")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        values = group.attributes.get("values")
        if values is None:
            raise Fault(f"table {group.kind} has no values")
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        if group.name == "scalar":
            self.variables, self.indices, self.rows = [], [], rows
            return
        template = templates.get(group.name)
        if template is None:
            raise Fault(f"table {group.kind} names the unknown template {group.name}")
        self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        self.indices = []
        for position, _ in enumerate(self.variables, 1):
            text = group.attributes.get(f"index_{position}", template.attributes.get(f"index_{position}"))
            self.indices.append(numbers(text))
        self.rows = rows
        if len(self.variables) == 1:
            self.rows = [rows[0]]
            shape = (1, len(self.indices[0]))
        else:
            shape = (len(self.indices[0]), len(self.indices[1]))
        if (len(self.rows), len(self.rows[0])) != shape:
            raise Fault(f"table {group.kind} has {len(self.rows)} x {len(self.rows[0])} values, not {shape[0]} x {shape[1]}")

    def value(self, point):
        if not self.variables:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.rows[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    lower = upper - 1
    share = (at - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def model_arcs(path):
    library = read_liberty(path).find("library")
    if len(library) != 1:
        raise Fault(f"{path}: holds {len(library)} libraries, not one")
    templates = {group.name: group for group in library[0].find("lu_table_template")}
    cells = library[0].find("cell")
    if len(cells) != 1:
        raise Fault(f"{path}: holds {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        arcs = []
        for timing in pin.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.children}
            arcs.append({
                "type": timing.attributes.get("timing_type", "combinational"),
                "clock": timing.attributes.get("related_pin", "").strip('"'),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        capacitance = {edge: pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
                       for edge in ("rise", "fall")}
        pins[pin.name] = {"direction": pin.attributes.get("direction"), "arcs": arcs,
                          "capacitance": {edge: None if value is None else float(value)
                                          for edge, value in capacitance.items()}}
    return pins


def driver_tables(path, cell_name):
    library = read_liberty(path).find("library")
    if len(library) != 1:
        raise Fault(f"{path}: holds {len(library)} libraries, not one")
    templates = {group.name: group for group in library[0].find("lu_table_template")}
    cells = [cell for cell in library[0].find("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise Fault(f"{path}: holds {len(cells)} cells {cell_name}, not one")
    outputs = [pin for pin in cells[0].find("pin") if pin.attributes.get("direction") == "output"]
    timings = [timing for pin in outputs for timing in pin.find("timing")]
    if len(timings) != 1:
        raise Fault(f"{path}: {cell_name} has {len(timings)} output arcs, not one")
    tables = {table.kind: Table(table, templates) for table in timings[0].children}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        if kind not in tables:
            raise Fault(f"{path}: {cell_name} has no {kind} table")
    return tables


def read_ports(path):
    clocks, ports = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 8:
            clocks[fields[1]] = {"slew": float(fields[2]), "late": float(fields[3]), "early": float(fields[4]),
                                 "pin_late": float(fields[5]), "pin_early": float(fields[6]), "register": fields[7]}
        elif fields[0] == "port" and len(fields) == 8:
            value = lambda text: None if text == "-" else float(text)
            ports[fields[1]] = {"direction": fields[2], "clock": None if fields[3] == "-" else fields[3],
                                "setup": value(fields[4]), "hold": value(fields[5]),
                                "rise": value(fields[6]), "fall": value(fields[7])}
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line[:80]}")
    return clocks, ports


def read_budgets(configuration, constraints, mode):
    entries, clocks, derate, drive = [], [], None, {}
    # a configuration may include another, which may include the limits
    files = [configuration]
    while True:
        text = tomllib.loads(files[-1].read_text())
        if "include" not in text:
            break
        if Path(text["include"]) in files:
            raise Fault(f"{configuration}: {text['include']} includes itself")
        files.append(Path(text["include"]))
    for file in files:
        settings = tomllib.loads(file.read_text())
        if "derate_percent" in settings.get("limits", {}):
            derate = settings["limits"]["derate_percent"] / 100
        timing = settings.get("timing", {})
        for entry in timing.get("port", []):
            if mode in entry.get("modes", ["func"]) and ("input_ns" in entry or "output_ns" in entry):
                entries.append(entry)
            if entry.get("name") == "*" and "modes" not in entry:
                drive.update({key: entry[key] for key in ("driver", "load_ff") if key in entry})
        for entry in timing.get("clock", []):
            if mode in entry.get("modes", ["func"]):
                clocks.append((entry["name"], {"period": entry["period_ns"], "hold": entry["uncertainty_ns"][0],
                                               "setup": entry["uncertainty_ns"][1]}))
    between = {}
    pattern = re.compile(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]")
    for file in constraints:
        for match in pattern.finditer(file.read_text()):
            between[(match[3], match[4], match[1])] = float(match[2])
    if derate is None:
        raise Fault(f"{configuration} and its includes give no derate_percent")
    if set(drive) != {"driver", "load_ff"}:
        raise Fault(f"{configuration} and its includes give no port driver and load for every mode")
    if not clocks:
        raise Fault(f"{configuration} and its includes give no clock of mode {mode}")
    return entries, Clocks(clocks), between, derate, drive


class Clocks:
    def __init__(self, entries):
        self.entries = entries

    def __getitem__(self, name):
        for pattern, clock in self.entries:
            if fnmatch.fnmatchcase(name, pattern):
                return clock
        raise Fault(f"clock {name} has no period in this mode")


def budget_of(port, entries):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) or fnmatchcase_bus(port, entry["name"]):
            return entry
    return None


def fnmatchcase_bus(port, pattern):
    return fnmatch.fnmatchcase(port.split("[")[0], pattern)


def group_name(port, entries):
    entry = budget_of(port, entries)
    base = port.split("[")[0]
    if entry and entry["name"] == "*":
        parts = base.split("_")
        return "_".join(parts[:2]) + ("_*" if len(parts) > 2 else "")
    return entry["name"] if entry else base


def relation(outside, inside, clocks, between, check):
    period = min(clocks[outside]["period"], clocks[inside]["period"])
    if outside == inside:
        return period, clocks[outside][check]
    return period, between.get((outside, inside, check), clocks[outside][check])


def driven(tables, edge, capacitance, derate_factor):
    # The budget's driver into the pin's capacitance, as a chip's timer reads the model: its delay
    # beyond the one into no load, which the external delay already holds, and its slew at the pin.
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
    empty = dict(point, total_output_net_capacitance=0.0)
    delay = tables[f"cell_{edge}"].value(point) - tables[f"cell_{edge}"].value(empty)
    return delay * derate_factor, tables[f"{edge}_transition"].value(point)


def judge(corner, library, ports_file, entries, clocks, between, derate, drive, driver):
    model = model_arcs(library)
    references, routed = read_ports(ports_file)
    load = drive["load_ff"] / 1000
    faults, rows, differences = [], [], []
    for name, port in sorted(routed.items()):
        if port["direction"] not in ("input", "output") or name in references:
            continue
        pin = model.get(name)
        if pin is None:
            faults.append(f"{corner}: {name} is not in the model")
            continue
        timed = port["setup"] is not None or port["hold"] is not None
        if port["direction"] == "input":
            kinds = {"setup": "setup_rising", "hold": "hold_rising"}
        else:
            kinds = {"setup": "rising_edge", "hold": "rising_edge"}
        found = {check: [arc for arc in pin["arcs"] if arc["type"] == kind
                         and (port["direction"] == "input" or arc["early"] == (check == "hold"))]
                 for check, kind in kinds.items()}
        if not timed:
            if any(found.values()):
                faults.append(f"{corner}: {name} has arcs in the model but no timed path")
            rows.append((group_name(name, entries), name, port["direction"], None))
            continue
        for check, arcs in found.items():
            if port[check] is not None and not arcs:
                faults.append(f"{corner}: {name} has no {check} arc ({kinds[check]}) in the model")
        if any(port[check] is not None and not found[check] for check in kinds):
            continue
        if None in pin["capacitance"].values():
            faults.append(f"{corner}: {name} has no capacitance in the model")
            continue

        entry = budget_of(name, entries)
        outside = port["clock"]
        result = {"arc": {}, "model": {}, "routed": {}, "left": None}
        for check, arcs in found.items():
            if port[check] is None:
                continue
            late = check == "setup"
            derate_factor = 1 + derate if late else 1 - derate
            values = []
            for arc in arcs:
                inside = arc["clock"]
                reference = references[outside]
                clock_pin = references[inside]
                point = {"related_pin_transition": clock_pin["slew"],
                         "input_net_transition": clock_pin["slew"]}
                if port["direction"] == "input":
                    # The outside driver's extra delay into the pin adds to the arrival, so it
                    # counts against setup and for hold.
                    constraints = []
                    for edge in ("rise", "fall"):
                        delay, slew = driven(driver, edge, pin["capacitance"][edge], derate_factor)
                        constraint = arc["tables"][f"{edge}_constraint"].value(dict(point, constrained_pin_transition=slew))
                        constraints.append(constraint + delay if late else constraint - delay)
                    value = max(constraints)
                else:
                    # The model's delay arcs carry no derate, since the chip's timer derates them as
                    # it derates a cell, while its checks already hold the block's own. The pin's own
                    # capacitance, the wire inside the block, adds to the load as a chip's timer adds it.
                    rise = arc["tables"]["cell_rise"].value(
                        dict(point, total_output_net_capacitance=load + pin["capacitance"]["rise"]))
                    fall = arc["tables"]["cell_fall"].value(
                        dict(point, total_output_net_capacitance=load + pin["capacitance"]["fall"]))
                    value = (max(rise, fall) if late else min(rise, fall)) * derate_factor
                if entry is None:
                    values.append((value, None))
                    continue
                # The model's arcs count from its clock pin, which the routed timing reaches through
                # the driver of the constraints, so they start at the pin's arrival there.
                period, uncertainty = relation(outside, inside, clocks, between, check)
                if port["direction"] == "input":
                    low, high = entry["input_ns"]
                    if late:
                        slack = period - uncertainty - high - reference["late"] - value + clock_pin["pin_early"]
                    else:
                        slack = reference["early"] + low - value - clock_pin["pin_late"] - uncertainty
                else:
                    low, high = entry["output_ns"]
                    if late:
                        slack = period + reference["late"] - high - uncertainty - value - clock_pin["pin_late"]
                    else:
                        slack = value + clock_pin["pin_early"] + low - reference["early"] - uncertainty
                values.append((value, slack))
            if entry is None:
                result["arc"][check] = max(value for value, _ in values)
                continue
            value, slack = min(values, key=lambda pair: pair[1])
            result["arc"][check] = value
            result["model"][check] = slack
            result["routed"][check] = port[check]
            differences.append((corner, name, check, slack, port[check]))
        if entry is not None:
            side = "input_ns" if port["direction"] == "input" else "output_ns"
            period, uncertainty = relation(outside, outside, clocks, between, "setup")
            result["left"] = period - entry[side][1] - uncertainty
        rows.append((group_name(name, entries), name, port["direction"], result))
    return references, rows, differences, faults


def table(corner, references, rows):
    lines = [f"{corner}"]
    for clock, reference in references.items():
        lines.append(f"  {clock}: budgets count from {reference['register']}, at {reference['late']:.3f} ns late "
                     f"and {reference['early']:.3f} ns early, the clock pin at {reference['pin_late']:.3f} and "
                     f"{reference['pin_early']:.3f}")
    lines.append(f"  {'group':<10} {'dir':<6} {'ports':>5} {'left':>6} {'setup arc':>9} {'model':>7} {'routed':>7} "
                 f"{'hold arc':>8} {'model':>7} {'routed':>7}")
    groups = {}
    for group, name, direction, result in rows:
        groups.setdefault((group, direction), []).append((name, result))
    for (group, direction), members in sorted(groups.items()):
        timed = [result for _, result in members if result is not None]
        untimed = len(members) - len(timed)
        if not timed:
            lines.append(f"  {group:<10} {direction:<6} {len(members):>5}   no path is timed, and the model has no arc")
            continue

        def worst(check, kind):
            values = [result[kind][check] for result in timed if check in result[kind]]
            if not values:
                return "-"
            pick = max(values) if kind == "arc" else min(values)
            return f"{pick:.3f}"

        left = "-" if timed[0]["left"] is None else f"{timed[0]['left']:.3f}"
        lines.append(f"  {group:<10} {direction:<6} {len(members):>5} {left:>6} "
                     f"{worst('setup', 'arc'):>9} {worst('setup', 'model'):>7} {worst('setup', 'routed'):>7} "
                     f"{worst('hold', 'arc'):>8} {worst('hold', 'model'):>7} {worst('hold', 'routed'):>7}"
                     + (f"  ({untimed} untimed, no arc)" if untimed else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("MODE", "NAME", "LIBERTY", "PORTS"))
    parser.add_argument("--cells", nargs=2, action="append", default=[], metavar=("NAME", "LIBERTY"),
                        help="the cell library of a corner, which holds the port driver of the budgets")
    parser.add_argument("--config", type=Path, default=Path("signoff/azimuthal_integrator.toml"))
    parser.add_argument("--constraints", type=Path, nargs="+", default=[Path("constraints/azimuthal_integrator_common.sdc")])
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    cells = dict(arguments.cells)
    lines = ["Setup and hold of the timing model at each port group, against the port budgets.",
             "left: the budget's time inside the block (period - external delay - uncertainty).",
             "arc: the model's worst setup or hold constraint (inputs, with the budget's driver into the pin)",
             "or clock-to-output delay (outputs, into the budget's load and the pin's own capacitance, derated),",
             "from the clock pin. model and routed: worst slack against the budget, from the model's arcs",
             "and from the routed block with the same parasitics. Times in ns.", ""]
    differences, faults = [], []
    for mode, corner, library, ports in arguments.corner:
        label = f"{mode} {corner}"
        try:
            entries, clocks, between, derate, drive = read_budgets(arguments.config, arguments.constraints, mode)
            if corner not in cells:
                raise Fault(f"no cell library holds the port driver {drive['driver']}")
            driver = driver_tables(Path(cells[corner]), drive["driver"])
            references, rows, corner_differences, corner_faults = judge(
                label, Path(library), Path(ports), entries, clocks, between, derate, drive, driver)
        except Fault as error:
            faults.append(f"{label}: {error}")
            continue
        except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{label}: {type(error).__name__}: {error}")
            continue
        lines += table(label, references, rows) + [""]
        differences += corner_differences
        faults += corner_faults

    # A model kinder than the routed block fails, and so does one more pessimistic than it by more
    # than the same bound.
    for side, pick in (("kinder", max), ("more pessimistic", min)):
        if differences:
            label, name, check, model, routed = pick(differences, key=lambda item: item[3] - item[4])
            lines.append(f"largest difference where the model is {side}: {model - routed:+.3f} ns, {label} {name} {check}")
    differences = [item for item in differences if abs(item[3] - item[4]) > LIMIT_NS]
    lines.append(f"ports whose model differs from the routed timing by more than {LIMIT_NS * 1000:.0f} ps: {len(differences)}")
    for label, name, check, model, routed in differences:
        side = "kinder" if model > routed else "more pessimistic"
        line = (f"{label}: {name} {check}: model {model:+.3f} ns, routed {routed:+.3f} ns, "
                f"difference {model - routed:+.3f} ns, {side} than the routed block")
        lines.append(f"  {line}")
        faults.append(line)
    if faults:
        lines.append(f"LIBERTY BUDGETS FAILED: {len(faults)} faults")
        lines += [f"  {line}" for line in faults]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
