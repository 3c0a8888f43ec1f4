#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_COUNT = 8
PASS_LINE = "scan shift passed"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
MACRO_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.outputs = set()
        self.aliases = defaultdict(list)
        with open(path) as handle:
            self.words = list(tokens(handle.read()))
        self.position = 0
        self.parse()

    def take(self, expected=None):
        word = self.words[self.position]
        if expected is not None and word != expected:
            raise SystemExit(f"netlist: expected '{expected}', found '{word}' at token {self.position}")
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else ""

    # one net, a constant, or a concatenation of them, as a list of bit names
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise SystemExit(f"netlist: part select {name}[{index}:...] is not supported")
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
            if kind == "output":
                self.outputs.update(bits)
            if self.take() == ";":
                return

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                if len(targets) != len(sources):
                    raise SystemExit(f"netlist: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    self.aliases[source].append(target)
            else:
                self.instance(word)

    def instance(self, cell):
        name = self.take()
        if cell not in self.directions:
            raise SystemExit(f"netlist: no model declares the cell {cell} of {name}")
        self.cells[name] = cell
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            if len(bits) != 1:
                continue
            net = bits[0]
            self.pins[name][pin] = net
            if pin not in self.directions[cell]:
                self.loads[net].append((name, pin))
        self.take(")")
        self.take(";")


# output pins of every module in the kit's models
def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.replace(",", " ").replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    directions[module] = set()
                elif words[0] == "output" and module:
                    names = [word for word in words[1:] if not word.startswith("[") and word != "reg"]
                    directions[module].update(names)
                elif words[0] == "endmodule":
                    module = None
    return directions


def cell_role(netlist, name):
    cell = netlist.cells[name]
    pins = netlist.pins[name]
    outputs = netlist.directions[cell]
    if "SCD" in pins and "SCE" in pins:
        return "flop"
    if "D" in pins and ("GATE_N" in pins or "GATE" in pins) and "CLK" not in pins:
        return "latch"
    inputs = [pin for pin in pins if pin not in outputs]
    if len(inputs) == 1 and len(outputs) == 1:
        return "inverter" if "inv" in cell else "buffer"
    return "other"


# chain loads of a net, looking through buffers and inverters: (instance or port, inverted)
def chain_loads(netlist, net, inverted=False, depth=0):
    found = []
    if net in netlist.outputs and net.startswith("scan_out["):
        found.append((net, inverted))
    if depth > 32:
        return found
    for alias in netlist.aliases.get(net, []):
        found.extend(chain_loads(netlist, alias, inverted, depth + 1))
    for name, pin in netlist.loads.get(net, []):
        role = cell_role(netlist, name)
        if (role, pin) in (("flop", "SCD"), ("latch", "D")):
            found.append((name, inverted))
        elif role in ("buffer", "inverter"):
            output = next(iter(netlist.directions[netlist.cells[name]]))
            next_net = netlist.pins[name].get(output)
            if next_net:
                found.extend(chain_loads(netlist, next_net, inverted ^ (role == "inverter"), depth + 1))
    return found


def trace(netlist, chain):
    flops = []
    latches = []
    inverted = False
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        loads = chain_loads(netlist, net, inverted)
        where = f"after {flops[-1]}" if flops else "at the input"
        if not loads:
            return flops, latches, inverted, None, f"is cut {where}"
        if len(loads) > 1:
            names = ", ".join(name for name, _ in loads[:4])
            return flops, latches, inverted, None, f"forks {where} into {names}"
        name, inverted = loads[0]
        if name in netlist.outputs:
            return flops, latches, inverted, name, None
        if name in visited:
            return flops, latches, inverted, None, f"the chain loops at {name}"
        visited.add(name)
        if cell_role(netlist, name) == "flop":
            flops.append(name)
        else:
            latches.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, latches, inverted, None, f"{name} has no Q net"


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_record(path):
    record = {}
    for line in open(path):
        words = line.split()
        if len(words) == 8 and words[0] == "chain" and words[2] == "length":
            record[int(words[1])] = (int(words[3]), unescape(words[5]), unescape(words[7]))
    return record


def macro_files(cells):
    wanted = sorted({cell for cell in cells if os.path.exists(os.path.join(MACRO_MODELS, cell + ".v"))})
    files = [os.path.join(MACRO_MODELS, cell + ".v") for cell in wanted]
    defined = set(wanted)
    pending = list(files)
    while pending:
        text = open(pending.pop()).read()
        for module in set(re.findall(r"^\s*(SRAM_\w+)\s*#?\s*\(", text, re.M)) - defined:
            for candidate in sorted(os.listdir(MACRO_MODELS)):
                path = os.path.join(MACRO_MODELS, candidate)
                if re.search(rf"^module\s+{module}\b", open(path).read(), re.M):
                    files.append(path)
                    pending.append(path)
                    defined.add(module)
                    break
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/layout/placed.v")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--bench", default="tb/tb_scan_shift.sv")
    parser.add_argument("--out", default=None)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TOOL_THREADS", "3")))
    arguments = parser.parse_args()

    started = time.time()
    if not os.path.exists(arguments.netlist):
        print(f"FAIL {arguments.netlist} does not exist")
        return 1
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    out = arguments.out or os.path.join("build", "scan_shift", stem)
    os.makedirs(out, exist_ok=True)
    problems = []

    # chains traced through the netlist
    macro_paths = [os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)]
    netlist = Netlist(arguments.netlist, read_directions(CELL_MODELS + macro_paths))
    traced = {}
    for chain in range(CHAIN_COUNT):
        flops, latches, inverted, end, problem = trace(netlist, chain)
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        if problem is None and inverted:
            problem = "inverts"
        if problem:
            problems.append(f"chain {chain}: scan_in[{chain}] {problem}")
        else:
            traced[chain] = (flops, latches)
        latch_note = f", lockup latches {' '.join(latches)}" if latches else ""
        print(f"chain {chain}: {len(flops)} flops traced{latch_note}")

    scan_flops = [name for name in netlist.cells if cell_role(netlist, name) == "flop"]
    unchained = len(scan_flops) - sum(len(flops) for flops, _ in traced.values())
    if len(traced) == CHAIN_COUNT and unchained:
        problems.append(f"{unchained} of {len(scan_flops)} scan flops are on no chain")

    # the stitch record, where there is one, gives the lengths to expect
    record = read_record(arguments.chains) if os.path.exists(arguments.chains) else {}
    for chain, (length, head, tail) in sorted(record.items()):
        if chain not in traced:
            continue
        flops = traced[chain][0]
        if (len(flops), flops[0], flops[-1]) != (length, head, tail):
            problems.append(f"chain {chain}: netlist has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                            f"{arguments.chains} has {length} from {head} to {tail}")

    # a lockup latch opens while the launching clock is low, so it adds no shift cycle
    lengths = {chain: len(traced[chain][0]) for chain in traced}
    lengths.update({chain: entry[0] for chain, entry in record.items()})
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in lengths]
    if missing:
        problems.append(f"no length for chains {missing}, so the simulation cannot run")
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    parameters = os.path.abspath(os.path.join(out, "chains.txt"))
    with open(parameters, "w") as handle:
        for chain in range(CHAIN_COUNT):
            handle.write(f"{chain} {lengths[chain]}\n")

    # simulation from X with the kit's cell and memory models
    files = CELL_MODELS + macro_files(netlist.cells.values()) + [arguments.netlist, arguments.bench]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = ["poppy", "sim", "-f", file_list, "-DFUNCTIONAL", "-nospecify", "--top", "tb_scan_shift",
               "--seed", "1", "--threads", str(arguments.threads), "--build-threads", str(arguments.threads),
               f"+chains={parameters}"]
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{command[0]}: {error}\n")
            status = 127
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if line.startswith(("chain ", "scan_out", "scan shift")):
            print(line)
    if status != 0:
        problems.append(f"the simulator exited with {status} (see {log_path})")
    elif PASS_LINE not in log_text:
        problems.append(f"the simulation did not finish (see {log_path})")

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAILED" if problems else "PASSED"
    print(f"scan shift {verdict} on {arguments.netlist} in {time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
