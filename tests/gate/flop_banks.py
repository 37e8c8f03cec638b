#!/usr/bin/env python3
"""Group the one-flip-flop always blocks of a Yosys netlist into banks of sim/gate/gate_flops.v.

Icarus needs this to elaborate the netlist in minutes. It connects each event
control to its clock net through a list that it walks on every connection,
and it finds the signal of every procedural reference by a linear search of
its scope, which holds 380,000 nets here. A bank's flip-flops are reached
through its ports, so neither search grows with the design.
usage: flop_banks.py IN.v OUT.v
"""
import re
import sys

BANK_WIDTH = 256

ALWAYS = re.compile(r"^  always @\((.+)\)$")
PLAIN = re.compile(r"^    (.+?) <= (.+);$")
RESET = re.compile(r"^    if \((.+?)\) (.+?) <= (.+);$")
OTHERWISE = re.compile(r"^    else (.+?) <= (.+);$")
REG = re.compile(r"^  reg (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(?: = (.+))?;$")
TARGET = re.compile(r"^(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(?: ?\[(\d+)\])?$")
CONSTANT = re.compile(r"^(\d+)'([hdb])([0-9a-fA-FxXzZ]+)$")
EVENT = re.compile(r"^(posedge|negedge) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?: ?\[\d+\])?)$")


def fail(number, text, reason):
    sys.exit(f"flop_banks: line {number}: {reason}: {text.rstrip()}")


def constant_bits(text, number):
    """Bits of a sized constant, least significant first, as '0', '1' or 'x'."""
    match = CONSTANT.match(text.strip())
    if not match:
        fail(number, text, "initial value of an unknown form")
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).lower()
    if base == "d":
        if not digits.isdigit():
            fail(number, text, "decimal initial value with unknown digits")
        bits = bin(int(digits))[2:]
    else:
        size = 4 if base == "h" else 1
        bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), f"0{size}b") for digit in digits)
    bits = bits.replace("z", "x").rjust(width, "0")[-width:]
    return bits[::-1]


def clock_expression(event, number, text):
    match = EVENT.match(event)
    if not match:
        fail(number, text, "event of an unknown form")
    edge, net = match.groups()
    return net if edge == "posedge" else f"~{net}"


def main(source, target):
    with open(source) as netlist:
        lines = netlist.readlines()

    # flip-flop outputs become nets driven by the banks
    initial = {}
    output = []
    for number, line in enumerate(lines, 1):
        match = REG.match(line)
        if match:
            high, low, name, value = match.groups()
            vector = high is not None
            high, low = (int(high), int(low)) if vector else (0, 0)
            width = abs(high - low) + 1
            bits = constant_bits(value, number) if value else "x" * width
            for offset in range(width):
                index = low + offset if high >= low else low - offset
                initial[(name.strip(), index if vector else None)] = bits[offset]
            # a one-bit vector is written without its index
            if vector and width == 1:
                initial[(name.strip(), None)] = initial.pop((name.strip(), low))
            output.append(f"  wire {f'[{high}:{low}] ' if vector else ''}{name};\n")
            continue
        if re.match(r"^\s*reg\b", line):
            fail(number, line, "register declaration of an unknown form")
        output.append(line)
    lines, output = output, []

    groups = {}
    flops = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = ALWAYS.match(line)
        if not match:
            if line.lstrip().startswith(("always", "initial")):
                fail(index + 1, line, "process of an unknown form")
            if line.startswith("endmodule"):
                output.extend(emit_banks(groups, initial))
                groups = {}
            output.append(line)
            index += 1
            continue

        events = [event.lstrip() for event in match.group(1).split(",")]
        body = lines[index + 1] if index + 1 < len(lines) else ""
        reset = RESET.match(body)
        plain = None if reset else PLAIN.match(body)
        if plain and len(events) == 1:
            clock = clock_expression(events[0], index + 1, line)
            groups.setdefault((clock, None), []).append((plain.group(1), plain.group(2), None))
            index += 2
        elif reset and len(events) == 2:
            rest = lines[index + 2] if index + 2 < len(lines) else ""
            otherwise = OTHERWISE.match(rest)
            if not otherwise or otherwise.group(1) != reset.group(2):
                fail(index + 3, rest, "expected the else branch of an asynchronous reset")
            clock = clock_expression(events[0], index + 1, line)
            reset_net = clock_expression(events[1], index + 1, line)
            expected = "!" + reset_net[1:] if reset_net.startswith("~") else reset_net
            if reset.group(1).strip() != expected.strip():
                fail(index + 2, body, "reset condition does not match the event")
            value = constant_bits(reset.group(3), index + 2)
            if len(value) != 1:
                fail(index + 2, body, "reset value wider than one bit")
            groups.setdefault((clock, reset_net), []).append((reset.group(2), otherwise.group(2), value))
            index += 3
        else:
            fail(index + 2, body, "always block of an unknown form")
        flops += 1

    if flops == 0:
        sys.exit(f"flop_banks: {source} has no flip-flops")
    with open(target, "w") as grouped:
        grouped.writelines(output)
    print(f"flop_banks: {flops} flip-flops")


def emit_banks(groups, initial):
    text = []
    count = 0
    for (clock, reset), members in groups.items():
        for start in range(0, len(members), BANK_WIDTH):
            bank = members[start:start + BANK_WIDTH]
            width = len(bank)
            init = []
            for target, _, _ in bank:
                match = TARGET.match(target.strip() if not target.startswith("\\") else target)
                if not match:
                    sys.exit(f"flop_banks: flip-flop output of an unknown form: {target}")
                name, bit = match.group(1).strip(), match.group(2)
                key = (name, int(bit) if bit is not None else None)
                if key not in initial:
                    sys.exit(f"flop_banks: flip-flop output {target} is not a declared register")
                init.append(initial.pop(key))
            init_text = "".join(reversed(init))
            targets = ", ".join(target for target, _, _ in reversed(bank))
            inputs = ", ".join(source for _, source, _ in reversed(bank))
            if reset is None:
                text.append(f"  gate_flops #(.WIDTH({width}), .INIT({width}'b{init_text})) \\$flops_{count} "
                            f"(.clock({clock}), .d({{{inputs}}}), .q({{{targets}}}));\n")
            else:
                values = "".join(value for _, _, value in reversed(bank))
                text.append(f"  gate_flops_async #(.WIDTH({width}), .INIT({width}'b{init_text}), .RESET({width}'b{values})) "
                            f"\\$flops_{count} (.clock({clock}), .reset({reset}), .d({{{inputs}}}), .q({{{targets}}}));\n")
            count += 1
    if initial:
        name, bit = next(iter(initial))
        sys.exit(f"flop_banks: register {name} bit {bit} has no flip-flop ({len(initial)} bits in all)")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    main(sys.argv[1], sys.argv[2])
