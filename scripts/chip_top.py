#!/usr/bin/env python3
import argparse
import re
import sys


def ports(netlist):
    text = open(netlist).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"no module in {netlist}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(3), re.M):
        for name in names.split(","):
            high = int(re.match(r"\[(\d+)", width).group(1)) if width else None
            found.append((direction, high, name.strip()))
    return module.group(1), found


def main():
    parser = argparse.ArgumentParser(description="Write a chip top that registers every port of the block.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    block, found = ports(arguments.netlist)
    if len(found) < 2:
        sys.exit(f"{arguments.netlist}: {len(found)} ports read")

    # Each data port of the block is driven or sampled by a chip register on the port's clock,
    # and the clocks come straight from chip pins.
    lines = ["module chip_top (core_clk, reg_clk);", "  input core_clk;", "  input reg_clk;", ""]
    connections = []
    registers = []
    count = 0
    for direction, high, name in found:
        if name in ("core_clk", "reg_clk"):
            connections.append(f"    .{name}({name})")
            continue
        width = 1 if high is None else high + 1
        clock = "reg_clk" if name.startswith("s_axil_") or name == "reg_rst_n" else "core_clk"
        wire = f"chip_{name}"
        lines.append(f"  wire [{width - 1}:0] {wire};")
        connections.append(f"    .{name}({wire})")
        for bit in range(width):
            count += 1
            if direction == "input":
                pins = f".CLK({clock}), .D(1'b0), .RESET_B(1'b1), .Q({wire}[{bit}])"
            else:
                pins = f".CLK({clock}), .D({wire}[{bit}]), .RESET_B(1'b1), .Q()"
            registers.append(f"  sg13g2_dfrbpq_1 chip_reg_{count} ({pins});")
    lines.append("")
    lines.append(f"  {block} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines += registers
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chip top: {len(found)} block ports, {count} chip registers, written to {arguments.out}")


if __name__ == "__main__":
    main()
