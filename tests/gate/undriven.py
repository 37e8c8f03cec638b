#!/usr/bin/env python3
"""Fail if a cell input of a Yosys JSON netlist is on a net that nothing drives.

Named nets without a driver are listed in OUT, one name a line. They are
left over from logic that synthesis removed, and the four-state run shows
them as high impedance rather than unknown.
usage: undriven.py NETLIST.json TOP OUT
"""
import json
import sys


def main(path, top, listing):
    with open(path) as netlist:
        module = json.load(netlist)["modules"][top]

    driven = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for name, direction in cell.get("port_directions", {}).items():
            if direction in ("output", "inout"):
                driven.update(bit for bit in cell["connections"][name] if isinstance(bit, int))

    loaded = []
    for cell_name, cell in module["cells"].items():
        for name, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                loaded.extend((cell_name, name) for bit in cell["connections"][name]
                              if isinstance(bit, int) and bit not in driven)
    outputs = [name for name, port in module["ports"].items() if port["direction"] == "output"
               and any(isinstance(bit, int) and bit not in driven for bit in port["bits"])]

    names = sorted(name for name, net in module["netnames"].items()
                   if any(isinstance(bit, int) and bit not in driven for bit in net["bits"]))
    with open(listing, "w") as out:
        out.writelines(f"{name}\n" for name in names)

    if loaded or outputs:
        for cell_name, port in loaded[:10]:
            print(f"undriven: input {port} of {cell_name}")
        for name in outputs:
            print(f"undriven: output {name}")
        sys.exit(f"undriven: {len(loaded)} cell inputs and {len(outputs)} outputs on nets without a driver")
    print(f"undriven: every cell input and output has a driver; {len(names)} named nets have none")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    main(*sys.argv[1:])
