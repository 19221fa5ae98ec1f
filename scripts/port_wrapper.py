#!/usr/bin/env python3
# Wrapper with bus ports around a flat netlist: port_wrapper.py NETLIST OUTPUT

import re
import sys

ports = {}
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?\\?([\w$]+)(?:\[(\d+)\])?\s*;", line)
        if match:
            direction, high, low, name, bit = match.groups()
            entry = ports.setdefault(name, [direction, [], None])
            if bit is not None:
                entry[1].append(int(bit))
            elif high is not None:
                entry[1].extend(range(min(int(low), int(high)), max(int(low), int(high)) + 1))
                entry[2] = f"[{high}:{low}]"
        elif re.match(r"\s*\w+\s+\\?[^\s(]+\s*\($", line):
            break
if not ports:
    sys.exit(f"no ports found in {sys.argv[1]}")

declarations = []
connections = []
# A bus is declared with the netlist's own range, so that bit i of the
# wrapper meets bit i of the netlist whichever way the range runs.
for name, (direction, bits, vector) in sorted(ports.items()):
    if bits and not vector:
        declarations.append(f"  {direction} [{max(bits)}:0] {name}")
        connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in bits]
    elif bits:
        declarations.append(f"  {direction} {vector} {name}")
        connections.append(f"    .{name} ({name})")
    else:
        declarations.append(f"  {direction} {name}")
        connections.append(f"    .{name} ({name})")
with open(sys.argv[2], "w") as wrapper:
    wrapper.write("module mdet_ports (\n" + ",\n".join(declarations) + "\n);\n")
    wrapper.write("  mdet dut (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
