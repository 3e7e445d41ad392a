#!/usr/bin/env python3
# Usage: spef_bad.py SPEF OUTPUT
# Writes a copy of a SPEF in which every resistor of the net clk is cut to a quarter, as
# the router's extraction with the platform's cut resistances gave it, and the total
# capacitance of the first clock tree net (clknet_*) is 2% higher.

import sys

source, target = sys.argv[1:3]
names = {}
net = None
section = None
resistors = 0
capacitances = 0
tree_net = None
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "*NAME_MAP":
            section = "names"
        elif fields and fields[0] == "*D_NET":
            net = names.get(fields[1], fields[1])
            section = None
            if tree_net is None and net.startswith("clknet_"):
                tree_net = net
            if net == tree_net:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * 1.02:.6g}\n"
                capacitances += 1
        elif fields and fields[0] == "*RES":
            section = "res"
        elif fields and fields[0].startswith("*") and section == "res":
            section = None
        elif section == "names" and len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
        elif section == "res" and net == "clk" and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) / 4:.6g}\n"
            resistors += 1
        output.write(line)
if not resistors or not capacitances:
    sys.exit(f"spef_bad: changed {resistors} resistors of clk and {capacitances} totals of {tree_net}")
print(f"spef_bad: {resistors} resistors of clk cut to a quarter, {tree_net} 2% more capacitance")
