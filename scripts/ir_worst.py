#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = {"VDD": 1.2, "VSS": 0.0}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ParseError(Exception):
    pass


def straps(def_path, net):
    # centres of the net's TopMetal1 straps, in um
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not units or not section:
        raise ParseError(f"{def_path} has no UNITS or SPECIALNETS section")
    scale = int(units.group(1))
    entry = re.search(rf"\n\s*- {net} (.*?);\n", section.group(1) + "\n", re.S)
    if not entry:
        raise ParseError(f"{def_path} has no special net {net}")
    centres = set()
    for width, x1, y1, x2, y2 in re.findall(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                            entry.group(1)):
        if x2 in (x1, "*"):
            centres.add(int(x1) / scale)
    if not centres:
        raise ParseError(f"{def_path}: net {net} has no vertical TopMetal1 strap")
    return sorted(centres)


def worst(voltage_path, nominal):
    with open(voltage_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise ParseError(f"{voltage_path} does not start with the header {','.join(HEADER)}")
    found = None
    for number, row in enumerate(rows[1:], start=2):
        try:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            raise ParseError(f"{voltage_path}: unparsed line {number}: {','.join(row)}")
        drop = abs(voltage - nominal) * 1000
        if found is None or drop > found[0]:
            found = (drop, x, y, row[0])
    if found is None:
        raise ParseError(f"{voltage_path} has no node")
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail of a sign-off run, where it "
                                                 "is, and the nearest strap of its net.")
    parser.add_argument("--ir", required=True, help="the run's ir folder with NET.voltage.csv")
    parser.add_argument("--def", dest="design", required=True, help="the routed DEF of the run")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    lines = []
    try:
        for net, nominal in RAILS.items():
            drop, x, y, instance = worst(Path(arguments.ir) / f"{net}.voltage.csv", nominal)
            centres = straps(arguments.design, net)
            nearest = min(centres, key=lambda centre: abs(centre - x))
            side = [centre for centre in centres if (centre < x) != (nearest < x)]
            other = min(side, key=lambda centre: abs(centre - x)) if side else None
            lines.append(f"{net}: worst drop {drop:.2f} mV at ({x:.2f}, {y:.2f}) um, {instance}; "
                         f"nearest {net} strap at x = {nearest:.2f} um ({abs(nearest - x):.1f} um away)"
                         + (f", next on the other side at {other:.2f} um" if other is not None else ""))
    except (OSError, ParseError) as error:
        print(f"IR WORST FAILED: {error}")
        return 1
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
