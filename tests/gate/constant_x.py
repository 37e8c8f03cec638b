#!/usr/bin/env python3
"""Bits of the four-state checks that synthesis tied to a constant x, as a mask per signal.

Yosys writes `assign net[i] = 1'hx` for the output of a flip-flop that it removed
because nothing reads it, either alone or as one item of a concatenation
(`assign net[3:2] = { 1'hx, other };`). Such a bit does not exist in the
device, so the four-state run leaves it out, but only if nothing else in the
netlist reads it; a bit with a load stops the script, and so does an x item
in an assignment to a checked net that the script cannot take apart.
usage: constant_x.py NETLIST.v SIGNALS.txt MASKS.txt
"""
import re
import sys

ASSIGN = re.compile(r"^  assign (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(?: ?\[(\d+)\])? = (\d+)'h[xX]+;$")
DECLARE = re.compile(r"^  (?:wire|reg|input|output) (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*);$")


CONCAT = re.compile(r"^  assign (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\[(\d+):(\d+)\] = \{ (.*) \};$")
LITERAL = re.compile(r"^(\d+)'h([0-9a-fA-FxX]+)$")
BIT = re.compile(r"^(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\[(\d+)\]$")
PART = re.compile(r"^(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\[(\d+):(\d+)\]$")


def concat_x_bits(items, high, low):
    # Bits of net[high:low] given by an all-x literal of the concatenation, or
    # None if an item's width is not written out
    position = high
    found = []
    for item in items.split(", "):
        item = item.strip()
        literal = LITERAL.match(item)
        if literal:
            width = int(literal.group(1))
            if set(literal.group(2).lower()) == {"x"}:
                found += range(position - width + 1, position + 1)
            elif "x" in literal.group(2).lower():
                return None
        elif BIT.match(item):
            width = 1
        elif PART.match(item):
            part = PART.match(item)
            width = int(part.group(1)) - int(part.group(2)) + 1
        else:
            return None
        position -= width
    if position != low - 1:
        return None
    return found


def main(netlist, signals_path, masks_path):
    wanted = {}
    for line in open(signals_path):
        name = line.strip()
        wanted[("\\" + name + " ") if "." in name else name] = name

    widths, tied, text = {}, {}, []
    with open(netlist) as source:
        for line in source:
            text.append(line)
            match = DECLARE.match(line.rstrip("\n"))
            if match and match.group(3) in wanted:
                high, low = match.group(1), match.group(2)
                widths[match.group(3)] = int(high) - int(low) + 1 if high is not None else 1
                continue
            match = ASSIGN.match(line.rstrip("\n"))
            if match and match.group(1) in wanted:
                net, bit, size = match.group(1), match.group(2), int(match.group(3))
                bits = [int(bit)] if bit is not None else list(range(size))
                tied.setdefault(net, set()).update(bits)
                text[-1] = ""
                continue
            match = CONCAT.match(line.rstrip("\n"))
            if match and match.group(1) in wanted and "'hx" in match.group(4).lower():
                net, high, low = match.group(1), int(match.group(2)), int(match.group(3))
                bits = concat_x_bits(match.group(4), high, low)
                if bits is None:
                    sys.exit(f"constant_x: cannot take apart the assignment to {wanted[net]}: {line.strip()[:160]}")
                tied.setdefault(net, set()).update(bits)
                text[-1] = ""

    # A remaining reference to a tied bit, or to the whole net or a part
    # holding it, is a load.
    for net, bits in tied.items():
        pattern = re.compile(re.escape(net) + r"(?:\[(\d+)(?::(\d+))?\])?")
        for line in text:
            if net not in line or DECLARE.match(line.rstrip("\n")):
                continue
            for match in pattern.finditer(line):
                if match.group(1) is None:
                    used = set(range(widths.get(net, 1)))
                elif match.group(2) is None:
                    used = {int(match.group(1))}
                else:
                    used = set(range(int(match.group(2)), int(match.group(1)) + 1))
                if used & bits:
                    sys.exit(f"constant_x: {wanted[net]} bit {sorted(used & bits)[0]} is tied to x and has a load: {line.strip()[:160]}")

    with open(masks_path, "w") as out:
        for net, name in wanted.items():
            mask = sum(1 << bit for bit in tied.get(net, ()))
            out.write(f"{name} {mask:x}\n")
    count = sum(len(bits) for bits in tied.values())
    print(f"constant_x: {count} bits of {len(tied)} checked signals tied to x without a load")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
