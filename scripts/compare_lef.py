#!/usr/bin/env python3
"""Compare the abstract of a release with an earlier one: shapes must agree, antenna figures are listed."""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    inside_obstruction = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                           "DIRECTION", "USE", "SHAPE", "ANTENNAMODEL", "PORT", "SYMMETRY", "ORIGIN"}:
                if keyword == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                continue
            if keyword == "MACRO":
                continue
            if keyword == "SIZE":
                macro["size"] = (words[1], words[3])
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "shapes": [], "antenna": {}}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                inside_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                shape = (layer, tuple(float(value) for value in words[1:5]))
                if inside_obstruction:
                    macro["obstructions"].append(shape)
                elif pin is not None:
                    pin["shapes"].append(shape)
                else:
                    raise LefError(f"{path}:{number}: a shape outside any pin or obstruction")
            elif keyword.startswith("ANTENNA"):
                if pin is None or len(words) != 4 or words[2] != "LAYER":
                    raise LefError(f"{path}:{number}: unparsed line: {line}")
                pin["antenna"][(keyword, words[3])] = float(words[1])
            elif keyword == "END":
                if inside_obstruction and len(words) == 1:
                    inside_obstruction = False
                elif pin is not None and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
            else:
                raise LefError(f"{path}:{number}: unparsed line: {line}")
    if macro["size"] is None or not macro["pins"]:
        raise LefError(f"{path}: no macro with a size and pins")
    return macro


def antenna_total(pin, kind):
    return sum(value for (keyword, _), value in pin["antenna"].items() if keyword == kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--earlier", required=True, help="abstract of the earlier release")
    parser.add_argument("--later", required=True, help="abstract of the release under review")
    parser.add_argument("--out", help="report")
    arguments = parser.parse_args()

    try:
        earlier = read_abstract(arguments.earlier)
        later = read_abstract(arguments.later)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"LEF COMPARE FAILED: {error}")
        return 1

    faults = []
    if earlier["size"] != later["size"]:
        faults.append(f"size {' x '.join(later['size'])} against {' x '.join(earlier['size'])}")
    if sorted(earlier["obstructions"]) != sorted(later["obstructions"]):
        faults.append("the obstructions differ")
    for name in sorted(set(earlier["pins"]) ^ set(later["pins"])):
        faults.append(f"pin {name} is in one abstract only")

    lines = []
    changed = 0
    for name in sorted(set(earlier["pins"]) & set(later["pins"])):
        before = earlier["pins"][name]
        after = later["pins"][name]
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            faults.append(f"pin {name}: shapes {sorted(after['shapes'])} against {sorted(before['shapes'])}")
        if before["direction"] != after["direction"]:
            faults.append(f"pin {name}: direction {after['direction']} against {before['direction']}")
        if before["antenna"] == after["antenna"]:
            continue
        changed += 1
        gate = (antenna_total(before, "ANTENNAGATEAREA"), antenna_total(after, "ANTENNAGATEAREA"))
        diffusion = (antenna_total(before, "ANTENNADIFFAREA"), antenna_total(after, "ANTENNADIFFAREA"))
        metal = (antenna_total(before, "ANTENNAPARTIALMETALAREA"), antenna_total(after, "ANTENNAPARTIALMETALAREA"))
        worse = []
        if gate[1] < gate[0]:
            worse.append("less gate area")
        if after["direction"] == "OUTPUT" and diffusion[1] < diffusion[0]:
            worse.append("less diffusion area")
        if metal[1] > metal[0]:
            worse.append("more metal")
        lines.append(f"{name:<24} {gate[0]:8.4f} {gate[1]:8.4f} {diffusion[0]:8.4f} {diffusion[1]:8.4f} "
                     f"{metal[0]:9.4f} {metal[1]:9.4f}  {', '.join(worse)}")

    report = [f"abstracts: {arguments.later} against {arguments.earlier}",
              f"size {' x '.join(later['size'])} um, {len(later['pins'])} pins, "
              f"{len(later['obstructions'])} obstruction shapes",
              f"pins whose antenna figures differ: {changed}",
              f"{'pin':<24} {'gate um2':>17} {'diffusion um2':>17} {'partial metal um2':>19}  for the chip",
              f"{'':<24} {'before':>8} {'after':>8} {'before':>8} {'after':>8} {'before':>9} {'after':>9}",
              *lines]
    for fault in faults:
        report.append(f"fault: {fault}")
    report.append(f"lef compare: {'FAILED' if faults else 'passed'}, shapes, outline and obstructions "
                  f"{'differ' if faults else 'equal'}")
    text = "\n".join(report) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
