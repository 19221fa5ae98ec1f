#!/usr/bin/env python3
"""Nets of a database's netlist that carry the enumerators' midpoint comparisons.

The netlist is simulated with random register values, with many targets set
exactly on a midpoint, and every net whose values equal a comparison (or its
inverse) is found by its signature. For each enumerator and midpoint the ECO
needs the greater-than term e > m, flat (r_kk == 0), wide, and the nets of
the ranks that the base rule gives. The result is a Tcl file for eco/tiebreak.tcl.
"""
import argparse
import glob
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
MIDPOINTS = ["minus2", "minus1", "zero", "plus1", "plus2"]


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            body_start = text.index("{", cell.end())
            depth = 0
            for end in range(body_start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            body = text[body_start:end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_end = body.find("\n    }", pin.end())
                pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            # flops, latches and clock gates are sources
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                outputs = {pin: None for pin in outputs}
            functions[cell.group(1)] = outputs
    return functions


def compile_function(expression, inputs):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    return eval(f"lambda {', '.join(inputs) or '*_'}: ({text}) & MASK", {"MASK": MASK})


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"module\s+\w+\s*\(.*?\);(.*)endmodule", text, re.S).group(1)
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = clean(net)
        cells.append((master, clean(name), connections))
    inputs = [clean(name) for line in re.findall(r"^\s*input\s+(.*?);", body, re.M) for name in line.split(",")]
    return cells, inputs


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # one enumerator for each parent that has target registers
    args.parents = 1 + max(int(number) for number in re.findall(r"u_tree\.g_parent\\?\[(\d+)\\?\]\.u_enum\.e\\?\[", open(args.netlist).read()))
    functions = liberty_functions([path for pattern in args.liberty for path in glob.glob(pattern)])
    cells, inputs = read_netlist(args.netlist)

    # register values
    # Each pattern draws r_kk (often zero or small, so that midpoints are
    # met) and minus1 on its own, since the equivalence check leaves every
    # register free; only bit 0 is shared, because synthesis merged the two
    # equal flops. Each parent's target sits on a midpoint in half of the
    # patterns.
    rng = random.Random(7)
    wide = [rng.getrandbits(1) for _ in range(PATTERNS)]
    diag = []
    minus1 = []
    targets = [[] for _ in range(args.parents)]
    for n in range(PATTERNS):
        value = 0 if n % 8 == 0 else rng.randrange(1, 1 << (8 if n % 2 else 16))
        diag.append(value)
        other = rng.randrange(-(1 << 9), 1 << 9) if n % 2 else rng.randrange(-(1 << 16), 1 << 16)
        other = (other & ~1) | (value & 1)
        minus1.append(other)
        midpoints = [2 * other, other, 0, value, 2 * value]
        for parent in range(args.parents):
            if rng.random() < 0.5:
                targets[parent].append(rng.choice(midpoints) + rng.choice([0, 0, 1, -1]))
            else:
                targets[parent].append(rng.randrange(-(1 << 21), 1 << 21))

    def bits(values, bit):
        return sum(((value >> bit) & 1) << n for n, value in enumerate(values))

    driven = {}
    register = re.compile(r"^u_tree\.g_parent\[(\d+)\]\.u_enum\.(e|diag|m1|wide)(?:\[(\d+)\])?\$")
    values = {}
    for name in inputs:
        values[name] = rng.getrandbits(PATTERNS)
    values.update({"1'b0": 0, "1'b1": MASK})
    order = []
    for master, name, connections in cells:
        outputs = functions.get(master)
        if outputs is not None and outputs and all(function is not None for function in outputs.values()):
            order.append((master, name, connections, outputs))
            continue
        # flops and clock gates: their outputs are sources
        match = register.match(name)
        for pin, net in connections.items():
            if outputs is None or pin not in outputs:
                continue
            value = rng.getrandbits(PATTERNS)
            if match:
                parent, kind, bit = int(match.group(1)), match.group(2), int(match.group(3) or 0)
                if kind == "wide":
                    value = sum(w << n for n, w in enumerate(wide))
                elif kind == "e":
                    value = bits(targets[parent], bit)
                elif kind == "diag":
                    value = bits(diag, bit)
                else:
                    value = bits(minus1, bit)
                driven[(kind, parent, bit)] = name
                if pin == "QN":
                    value ^= MASK
            values[net] = value
    gate_outputs = {connections[pin] for _, _, connections, outputs in order for pin in outputs if pin in connections}

    for kind, width in (("e", 22), ("diag", 16), ("m1", 16), ("wide", 1)):
        parents = range(args.parents) if kind == "e" else [0]
        for parent in parents:
            found = [bit for bit in range(width + 1) if (kind, parent, bit) in driven]
            if len(found) < width:
                sys.exit(f"tie_nets: {kind} of parent {parent}: registers for {len(found)} of {width} bits")

    # combinational logic, in passes until every gate has its inputs
    compiled = {}
    pending = order
    while pending:
        waiting = []
        for master, name, connections, outputs in pending:
            input_pins = sorted(pin for pin in connections if pin not in outputs)
            for pin in input_pins:
                # macro outputs and undriven nets
                if connections[pin] not in values and connections[pin] not in gate_outputs:
                    values[connections[pin]] = rng.getrandbits(PATTERNS)
            if any(connections[pin] not in values for pin in input_pins):
                waiting.append((master, name, connections, outputs))
                continue
            for pin, function in outputs.items():
                if pin not in connections:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, input_pins)
                values[connections[pin]] = compiled[key](*(values[connections[p]] for p in input_pins))
        if len(waiting) == len(pending):
            names = ", ".join(name for _, name, _, _ in waiting[:5])
            sys.exit(f"tie_nets: {len(waiting)} gates never get their inputs ({names})")
        pending = waiting

    # signatures
    by_signature = {}
    for net, value in values.items():
        by_signature.setdefault(value, []).append((net, 0))
        by_signature.setdefault(value ^ MASK, []).append((net, 1))
    drivers = {}
    for master, name, connections, outputs in order:
        for pin, net in connections.items():
            if pin in outputs:
                drivers[net] = (name, master, connections)

    def find(signature):
        return by_signature.get(signature & MASK, [])

    def roots(candidates):
        """Nets of the set whose driver is not a buffer or inverter of another."""
        names = {net for net, _ in candidates}
        found = []
        for net, inverted in candidates:
            driver = drivers.get(net)
            if driver and re.match(r"(BUF|INV|HB)", driver[1]):
                source = driver[2].get("A")
                if source in names:
                    continue
            found.append((net, inverted))
        return found


    def rank(above, wide_bit):
        minus2, minus1, zero, plus1, plus2 = above
        if wide_bit:
            return [minus2 + minus1 + zero, (1 - minus2) + zero + plus1,
                    (1 - minus1) + (1 - zero) + plus2, (1 - zero) + (1 - plus1) + (1 - plus2)]
        return [0, zero, 1 - zero, 0]

    flat = sum((d == 0) << n for n, d in enumerate(diag))
    flat_nets = roots(find(flat))
    wide_nets = roots(find(sum(w << n for n, w in enumerate(wide))))
    if not flat_nets or not wide_nets:
        sys.exit(f"tie_nets: {len(flat_nets)} nets carry flat, {len(wide_nets)} wide")

    # Every parent's ranks are built again from the new rule. Patching a net
    # that carries the base rule under the random patterns was tried in run
    # e7 and failed the equivalence check on parents 0 and 2: synthesis
    # shares such nets with logic that keeps e >= m.
    rebuilds = []
    for parent in range(args.parents):
        greater_nets = []
        for index, label in enumerate(MIDPOINTS):
            greater = 0
            for n, (target, d, m) in enumerate(zip(targets[parent], diag, minus1)):
                midpoint = [2 * m, m, 0, d, 2 * d][index]
                greater |= (target > midpoint) << n
            greater_nets.append(roots(find(greater)))
            if not greater_nets[-1]:
                sys.exit(f"tie_nets: parent {parent} midpoint {label}: no net of e > m")
        ranks = []
        for child in range(4):
            for bit in range(2):
                signature = 0
                for n, (target, d, m) in enumerate(zip(targets[parent], diag, minus1)):
                    midpoints = [2 * m, m, 0, d, 2 * d]
                    above = [int(target >= m or d == 0) for m in midpoints]
                    signature |= ((rank(above, wide[n])[child] >> bit) & 1) << n
                found = roots(find(signature))
                if not found:
                    sys.exit(f"tie_nets: parent {parent}: no net of rank {child} bit {bit}")
                ranks.append((child, bit, found))
        rebuilds.append((parent, [entry[0] for entry in greater_nets], ranks))

    def net_list(entries):
        return " ".join(f"{{{{{net}}} {inverted}}}" for net, inverted in entries)

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/tie_nets.py from {args.netlist}; do not edit.\n")
        out.write("# Nets are given with 1 where they carry the inverse.\n")
        out.write(f"set tie_flat {{{net_list(flat_nets[:1])}}}\n")
        out.write(f"set tie_wide {{{net_list(wide_nets[:1])}}}\n")
        out.write("# parent, e > m at each midpoint, then child, bit and the rank nets\n")
        out.write("set tie_rebuilds {\n")
        for parent, greater, ranks in rebuilds:
            rank_text = " ".join(f"{{{child} {bit} {{{net_list(found)}}}}}" for child, bit, found in ranks)
            out.write(f"  {{{parent} {{{net_list(greater)}}} {{{rank_text}}}}}\n")
        out.write("}\n")
    print(f"tie_nets: {len(rebuilds)} parents rebuilt")


if __name__ == "__main__":
    main()
