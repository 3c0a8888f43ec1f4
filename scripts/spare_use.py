#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, defaultdict

# Bytecode is not written, because the import below would leave a cache folder among the scripts.
sys.dont_write_bytecode = True
import check_spares
from check_spares import FLOP, ORIENTS, PLAN_LINE, SPARE, TIE_PINS, Layout, read_lef

KEPT_FLOP_PINS = ["CLK", "SCD", "SCE", "RESET_B"]

failures = []


def fail(message):
    failures.append(message)


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text or (number == 1 and text.startswith("#")):
                continue
            match = PLAN_LINE.match(text)
            if not match or not SPARE.match(match.group(3)) or match.group(7) not in ORIENTS:
                fail(f"{path}:{number}: unparsed plan line: {text[:120]}")
                continue
            island, region, name, cell, x, y, orient, clock, ties = match.groups()
            tie_map = {}
            for item in ties.split(",") if ties != "-" else []:
                pin, _, net = item.partition("=")
                tie_map[pin] = net
            plan[name] = {"island": island, "region": region, "cell": cell, "x": x, "y": y,
                          "orient": orient, "ties": tie_map}
    if not plan:
        fail(f"{path}: the plan holds no spare")
    return plan


def read_layout(path):
    layout = Layout(path)
    for item in check_spares.faults:
        fail(item)
    check_spares.faults.clear()
    return layout if layout.complete else None


def loads(layout, net, owner):
    if net is None:
        return set()
    found = {(name, pin) for name, pin in layout.net_pins.get(net, []) if name != owner}
    return found | {("PIN", port) for port in layout.net_ports.get(net, [])}


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells that a later layout uses and those left free.")
    parser.add_argument("--plan", required=True, help="spare plan of the base layout")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the later release")
    parser.add_argument("--base", required=True, help="routed DEF of the base release")
    parser.add_argument("--lef", nargs="+", help="cell LEF files (default: the kit's standard cells)")
    parser.add_argument("--out", required=True, help="spare cell list to write")
    parser.add_argument("--report", help="counts of free spares to write")
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                                          "lef", "sg13g2_stdcell.lef")]
    masters = read_lef(lefs)
    plan = read_plan(arguments.plan)
    later = read_layout(arguments.design)
    base = read_layout(arguments.base)
    if later is None or base is None:
        return finish()
    units = later.units

    rows = []
    used = []
    for name in sorted(plan, key=lambda item: (plan[item]["island"], item)):
        entry = plan[name]
        cell = entry["cell"]
        component = later.components.get(name)

        # cell and place
        if component is None:
            fail(f"{name} of the plan is not in {arguments.design}")
            continue
        if component["master"] != cell:
            fail(f"{name} is a {component['master']}, the plan has {cell}")
            continue
        place = (round(float(entry["x"]) * units), round(float(entry["y"]) * units))
        if component["location"] != place or component["orient"] != ORIENTS[entry["orient"]]:
            fail(f"{name} is at {component['location']} {component['orient']}, the plan has "
                 f"{place} {ORIENTS[entry['orient']]} ({entry['orient']})")
        if cell not in masters:
            fail(f"{name} is a {cell}, which no LEF holds")
            continue

        pins = sorted((pin for pin, kind in masters[cell]["pins"].items() if kind != "SUPPLY"),
                      key=lambda pin: masters[cell]["pins"][pin] != "INPUT")
        inputs = [pin for pin in pins if masters[cell]["pins"][pin] == "INPUT"]
        nets = {pin: later.pin_net[name].get(pin) for pin in pins}
        cut = [pin for pin in inputs if nets[pin] is None and pin in entry["ties"]]

        # A spare flip-flop keeps its clock, scan and reset pins in use, so only its D and the
        # loads of Q beyond the next scan link tell whether a change took it.
        if FLOP.match(cell):
            for pin in KEPT_FLOP_PINS:
                before = base.pin_net[name].get(pin)
                if nets.get(pin) != before:
                    fail(f"{name} pin {pin} is on {nets.get(pin) or 'no net'}, the base has {before or 'no net'}")
            link = loads(base, base.pin_net[name].get("Q"), name)
            after = loads(later, nets.get("Q"), name)
            if link - after:
                fail(f"{name} Q no longer reaches its scan link "
                     + ", ".join(" ".join(item) for item in sorted(link - after)))
            changed = (nets.get("D") is not None and nets.get("D") != entry["ties"].get("D")) or bool(after - link)
        elif cell in TIE_PINS:
            changed = nets.get(TIE_PINS[cell]) != f"{name}_{TIE_PINS[cell]}"
        else:
            changed = any(nets[pin] != entry["ties"].get(pin) for pin in pins if pin not in cut)

        if changed:
            for pin in inputs:
                if nets[pin] is None:
                    fail(f"used spare {name} input {pin} is on no net")
        else:
            for pin in cut:
                fail(f"free spare {name} input {pin} is on no net, the plan ties it to {entry['ties'][pin]}")

        listed = ",".join(f"{pin}={nets[pin] or '-'}" for pin in pins) if changed else "-"
        rows.append([entry["island"], entry["region"], name, cell, entry["x"], entry["y"],
                     "used" if changed else "free", listed])
        if changed:
            used.append((name, listed))

    with open(arguments.out, "w") as handle:
        handle.write("\t".join(["island", "region", "instance", "cell", "x_um", "y_um", "use", "nets_of_each_pin"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # free spares by kind and region
    regions = sorted({entry["region"] for entry in plan.values()})
    planned = defaultdict(Counter)
    free = defaultdict(Counter)
    for row in rows:
        kind = row[3].removeprefix("sg13g2_")
        for column in (row[1], "all"):
            planned[kind][column] += 1
            free[kind][column] += row[6] == "free"
    columns = regions + ["all"]
    lines = [f"used spares: {len(used)} of {len(rows)}"]
    lines += [f"  {name:<24} {listed}" for name, listed in used]
    lines.append("free spares of each kind, free of planned")
    lines.append(f"  {'kind':<14}" + "".join(f"{column:>12}" for column in columns))
    for kind in sorted(planned):
        lines.append(f"  {kind:<14}" + "".join(f"{free[kind][column]}/{planned[kind][column]}".rjust(12) for column in columns))
    total_free = sum(free[kind]["all"] for kind in planned)
    lines.append(f"spare use: {len(used)} used, {total_free} free of {len(rows)} spares")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return finish()


def finish():
    for item in failures:
        print(f"SPARE USE FAILED: {item}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fail(f"cannot list: {error}")
        sys.exit(finish())
