#!/usr/bin/env python3
# Reset fan-out rule on a flat mdet netlist: python3 scripts/check_reset_fanout.py NETLIST

import glob
import os
import re
import sys

NAME = "reset_fanout"
SYNCHRONIZERS = ["u_core_reset", "u_ring_reset", "u_ring_reset_core"]
PORT_GATED = {"sym_ready", "chan_ready", "llr_valid", "ring_out_valid"}
# The ring reset synchronizer's output sets the mailbox request flop and its
# arm flop asynchronously (mdet_ring_node.sv), so that the request falls at
# once; both hold 0 across the release.
ASYNC_LOADS = {("u_ring_node.u_request", "SETN"), ("u_ring_node.u_request_arm", "SETN")}
FLOP = re.compile(r"^(DFFHQN|SDFH|SDFL)x\d+_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
STATEFUL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# Synthesis names the gates of mdet_reset_sync.sv after the file, so the
# test_mode mux of every synchronizer is a u_reset_sync gate.
MUX_PREFIX = "u_reset_sync."


def fail(reason):
    print(f"OWN CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


# pin directions from the kit's LEF
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
lefs = glob.glob(os.path.join(platform, "lef", "*.lef"))
if not lefs:
    fail(f"no LEF under {platform}/lef")
outputs = {}
for lef in lefs:
    cell = None
    pin = None
    for line in open(lef):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            cell = words[1]
            outputs.setdefault(cell, set())
        elif words[0] == "PIN":
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and cell:
            outputs[cell].add(pin)

# netlist
if len(sys.argv) != 2:
    fail("usage: check_reset_fanout.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))

text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},.;=\[\]:]|\d+")
leftover = token.sub(" ", text).split()
if leftover:
    fail(f"unparsed text in the netlist: {leftover[0]}")
tokens = [t.replace(" ", "") if not t.startswith("\\") else t[1:] for t in token.findall(text)]
if tokens.count("module") != 1:
    fail("the netlist must hold exactly one module")

drivers = {}
loads = {}
cells = {}
ports_out = set()
position = tokens.index(";") + 1
end = tokens.index("endmodule")


def statement(start):
    stop = tokens.index(";", start)
    return tokens[start:stop], stop + 1


def is_net(word):
    return not re.match(r"^\d+'[bhd]", word)


def nets_of(words):
    return [word for word in words if word not in "{},()" and is_net(word)]


while position < end:
    words, position = statement(position)
    if not words:
        continue
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        names = [word for word in words[1:] if word not in ",;" and not re.match(r"^[\[\]:\d]+$", word)]
        if kind == "output":
            ports_out.update(names)
        continue
    if kind == "assign":
        if len(words) != 4 or words[2] != "=":
            fail(f"unparsed assign: {' '.join(words)}")
        if is_net(words[3]):
            cells[f"assign {words[1]}"] = ("assign", {"A": [words[3]], "Y": [words[1]]})
        continue
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        fail(f"unparsed statement: {' '.join(words[:6])}")
    cell_type, name = words[0], words[1]
    if cell_type not in outputs:
        fail(f"no LEF for {cell_type}")
    pins = {}
    body = words[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            fail(f"unparsed connection of {name}")
        pin = body[index + 1]
        depth = 0
        stop = index + 2
        while True:
            if body[stop] == "(":
                depth += 1
            elif body[stop] == ")":
                depth -= 1
                if depth == 0:
                    break
            stop += 1
        pins[pin] = nets_of(body[index + 3:stop])
        index = stop + 1
    cells[name] = (cell_type, pins)

for name, (cell_type, pins) in cells.items():
    for pin, nets in pins.items():
        output = pin == "Y" if cell_type == "assign" else pin in outputs[cell_type]
        for net in nets:
            if output:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))


def reaches_only_ports(net, seen):
    """True when every path from net through gates ends at a port-gated output"""
    if net in seen:
        return True
    seen.add(net)
    if net in ports_out and net not in PORT_GATED:
        return False
    for name, pin in loads.get(net, []):
        cell_type, pins = cells[name]
        if cell_type != "assign" and (STATEFUL.match(cell_type) or not cell_type.endswith(("_L", "_R", "_SL"))):
            return False
        for out_pin, nets in pins.items():
            if (out_pin == "Y" if cell_type == "assign" else out_pin in outputs[cell_type]):
                if not all(reaches_only_ports(out, seen) for out in nets):
                    return False
    return net in PORT_GATED or bool(loads.get(net))


def follow(net, stage, misses, flops, gates):
    """Walk forward through buffers and inverters, sorting every load"""
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell_type, pins = cells[name]
            if cell_type == "assign" or PASS_THROUGH.match(cell_type):
                pending.extend(out for out_pin, nets in pins.items()
                               if out_pin == "Y" or (cell_type != "assign" and out_pin in outputs[cell_type])
                               for out in nets)
            elif FLOP.match(cell_type) and pin in ("D", "SI"):
                flops.add(name)
            elif (name, pin) in ASYNC_LOADS and stage.startswith("u_ring_reset output"):
                continue
            elif not STATEFUL.match(cell_type) and cell_type.endswith(("_L", "_R", "_SL")) and \
                    all(reaches_only_ports(out, set()) for out_pin, nets in pins.items()
                        if out_pin in outputs[cell_type] for out in nets):
                gates.add(name)
            else:
                misses.append(f"{stage} drives {cell_type} {name} pin {pin}")


misses = []
for sync in SYNCHRONIZERS:
    first = f"{sync}.u_first"
    second = f"{sync}.u_second"
    for flop in (first, second):
        if flop not in cells or not cells[flop][0].startswith("DFFASRHQNx1"):
            fail(f"{flop} is missing or no DFFASRHQNx1")
    first_net = cells[first][1]["QN"][0]
    if [load for load in loads.get(first_net, [])] != [(second, "D")]:
        misses.append(f"{sync} first stage drives more than the second stage")

    second_net = cells[second][1]["QN"][0]
    outputs_of_sync = []
    for name, pin in loads.get(second_net, []):
        if not name.startswith(MUX_PREFIX):
            misses.append(f"{sync} second stage drives {name} pin {pin} before its test_mode mux")
            continue
        cell_type, pins = cells[name]
        outputs_of_sync += [net for out_pin, nets in pins.items() if out_pin in outputs[cell_type] for net in nets]
    if not outputs_of_sync:
        fail(f"no test_mode mux after {second}")

    first_flops = set()
    gates = set()
    for net in outputs_of_sync:
        follow(net, f"{sync} output {net}", misses, first_flops, gates)
    if not first_flops:
        misses.append(f"{sync} reaches no flop")
    second_flops = set()
    for flop in sorted(first_flops):
        follow(cells[flop][1]["QN"][0], f"{sync} first flop {flop}", misses, second_flops, gates)
    print(f"{sync}: output {', '.join(outputs_of_sync)}, {len(first_flops)} first flops, "
          f"{len(second_flops)} second flops, {len(gates)} port gates")

for miss in misses[:20]:
    print(f"  {miss}")
if misses:
    fail(f"{len(misses)} loads of a synchronized reset break the rule, first: {misses[0]}")
print(f"OWN CHECK PASS {NAME}")
