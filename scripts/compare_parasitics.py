#!/usr/bin/env python3
import argparse
import collections


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    nets = {}
    clock = set()
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = plain(line.split()[1])
                lines = [line]
                nets[name] = lines
            elif name is not None:
                lines.append(line)
            if name is not None and "+ USE CLOCK" in line:
                clock.add(name)
    wiring = {}
    for net, text in nets.items():
        body = "".join(text)
        wiring[net] = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
    return wiring, clock


def read_spef(path):
    names = {}
    nets = {}
    pins = {}
    net = None
    section = None
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1].strip())
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = fields[1]
                nets[net] = {"total": float(fields[2]) * unit, "ground": 0.0, "res": 0.0,
                             "pins": set(), "raw": []}
                section = None
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0][1:].lower()
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if net is None:
                continue
            fields = line.split()
            if section == "conn" and len(fields) >= 2:
                pins[fields[1]] = net
                nets[net]["pins"].add(fields[1])
            elif section == "cap" and len(fields) == 3:
                nets[net]["ground"] += float(fields[2]) * unit
            elif section == "cap" and len(fields) == 4:
                nets[net]["raw"].append((fields[1], fields[2], float(fields[3]) * unit))
            elif section == "res" and len(fields) == 4:
                nets[net]["res"] += float(fields[3])

    # a coupling entry lists the two nodes in either order, and zero where the
    # extractor grounded a coupling under its threshold
    named = {}
    for key, data in nets.items():
        coupling = collections.Counter()
        for first, second, value in data.pop("raw"):
            own = first.split(":")[0] == key or first in data["pins"]
            node = second if own else first
            other = pins.get(node) or node.split(":")[0]
            coupling[names.get(other, plain(other))] += value
        data["coupling"] = coupling
        del data["pins"]
        named[names.get(key, plain(key))] = data
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("base_spef")
    parser.add_argument("new_def")
    parser.add_argument("new_spef")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    base_wiring, base_clock = read_def(args.base_def)
    new_wiring, new_clock = read_def(args.new_def)
    changed = sorted(net for net in set(base_wiring) | set(new_wiring)
                     if base_wiring.get(net) != new_wiring.get(net))
    clock = base_clock | new_clock
    print(f"nets {len(base_wiring)} and {len(new_wiring)}, clock nets {len(base_clock)} and {len(new_clock)}")
    print(f"nets whose wiring differs: {len(changed)}, of them clock nets: "
          f"{len([net for net in changed if net in clock])}")

    base = read_spef(args.base_spef)
    new = read_spef(args.new_spef)
    same = [net for net in base if net in new and base[net]["total"] == new[net]["total"]
            and base[net]["res"] == new[net]["res"]]
    print(f"extracted nets {len(base)} and {len(new)}, identical total cap and resistance: {len(same)}")

    changed_set = set(changed)
    rows = []
    for net in sorted(clock):
        if net not in base or net not in new:
            continue
        before = base[net]
        after = new[net]
        delta = after["total"] - before["total"]
        if abs(delta) < 1e-9 and before["res"] == after["res"]:
            continue
        gained = sorted(other for other in set(after["coupling"]) - set(before["coupling"]) if other in changed_set)
        lost = sorted(other for other in set(before["coupling"]) - set(after["coupling"]) if other in changed_set)
        rows.append((delta, net, before, after, gained, lost))
    print(f"clock nets with a different total capacitance or resistance: {len(rows)}")
    print()
    print(f"{'clock net':40} {'base fF':>8} {'new fF':>8} {'delta':>7} {'base ohm':>9} {'new ohm':>9}  "
          "changed neighbours gained (+) and lost (-)")
    for delta, net, before, after, gained, lost in sorted(rows, key=lambda row: -abs(row[0]))[:args.top]:
        neighbours = " ".join([f"+{other}" for other in gained] + [f"-{other}" for other in lost])
        print(f"{net:40} {before['total'] * 1000:8.3f} {after['total'] * 1000:8.3f} {delta * 1000:+7.3f} "
              f"{before['res']:9.2f} {after['res']:9.2f}  {neighbours}")
    print()
    print("capacitance in fF at the corner of the files (C_UNIT applied), resistance summed over segments")


if __name__ == "__main__":
    main()
