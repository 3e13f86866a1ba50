#!/usr/bin/env python3
"""Cells, pins and port bits of the mapped delta, one record a line.

    python3 eco/delta_table.py build/eco/flow/delta.json > build/eco/flow/delta_cells.txt

Each line is a Tcl list: 'port NAME DIRECTION NET', 'cell NAME MASTER' or
'pin CELL PIN NET'. A port bit's net is the port's own name, any other net
is n followed by the bit number that Yosys gave it.
"""

import json
import sys

with open(sys.argv[1]) as source:
    netlist = json.load(source)
# The library cells come along as black boxes
modules = [module for module in netlist["modules"].values() if "blackbox" not in module.get("attributes", {})]
if len(modules) != 1:
    sys.exit(f"expected one module besides the cells in {sys.argv[1]}, found {len(modules)}")
module = modules[0]

names = {}
records = []
for name, port in sorted(module["ports"].items()):
    if len(port["bits"]) != 1:
        sys.exit(f"port {name} has {len(port['bits'])} bits; the delta must be mapped with splitnets -ports")
    bit = port["bits"][0]
    if not isinstance(bit, int):
        sys.exit(f"port {name} is tied to the constant {bit}")
    if port["direction"] not in ("input", "output"):
        sys.exit(f"port {name} is {port['direction']}")
    if bit in names and port["direction"] == "output":
        sys.exit(f"output {name} shares its net with {names[bit]}")
    names.setdefault(bit, name)
    records.append(("port", name, port["direction"], name))

drivers = {}
for number, (name, cell) in enumerate(sorted(module["cells"].items())):
    records.append(("cell", str(number), cell["type"]))
    for pin, bits in sorted(cell["connections"].items()):
        if len(bits) != 1:
            sys.exit(f"pin {pin} of {name} has {len(bits)} bits")
        bit = bits[0]
        if not isinstance(bit, int):
            sys.exit(f"pin {pin} of {name} ({cell['type']}) is tied to the constant {bit}")
        net = names.get(bit, f"n{bit}")
        if cell["port_directions"][pin] == "output":
            if bit in drivers:
                sys.exit(f"net {net} has two drivers, {drivers[bit]} and {name}")
            drivers[bit] = name
        records.append(("pin", str(number), pin, net))

for name, port in module["ports"].items():
    if port["direction"] == "output" and port["bits"][0] not in drivers:
        sys.exit(f"output {name} has no driving cell")


def quoted(field):
    return "{" + field + "}" if any(c in field for c in " []{}$\\\"") else field


for record in records:
    print(" ".join(quoted(field) for field in record))
