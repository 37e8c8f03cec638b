#!/usr/bin/env python3
"""Clock crossings of the synthesized netlist, from its structure; usage: cdc_struct.py NETLIST.json SDC [LABEL]"""
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc import CROSSINGS  # noqa: E402

# the IOLOGIC cells before packing, which cdc.py knows by their packed names
GEARING = ("gearing reset", r"_sclk", r"u_(host|line)_link\.u_(rx|tx)_io\.(g_lane\[\d+\]\.)?u_(iddr|oddr|clock)$",
           "reset", None, 0)
DOCUMENTED = [entry for entry in CROSSINGS if entry[0] != "gearing reset"] + [GEARING]

# Clock buffers pass a clock on unchanged, and a divider keeps the group of
# its edge clock, since the two are in phase.
BUFFERS = {"DCCA": ("CLKO", "CLKI"), "ECLKSYNCB": ("ECLKO", "ECLKI"), "DCSC": ("DCSOUT", "CLK0")}
DIVIDERS = {"CLKDIVF": ("CDIVX", "CLKI")}
PLLS = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}

# combinational cells: output pin and the inputs it depends on
COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "LUT2": {"Z": ("A", "B")},
    "INV": {"Z": ("A",)},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"),
              "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
    "DELAYF": {"Z": ("A",)},
    "DELAYG": {"Z": ("A",)},
    "$_TBUF_": {"Y": ("A", "E")},
}


def clocked_pins(cell):
    """Inputs of a sequential cell, each with the clock pin that takes it, and
    outputs, each with the clock pin that launches it."""
    kind = cell["type"]
    pins = cell["connections"]
    inputs, outputs = {}, {}
    if kind == "TRELLIS_FF":
        for pin in ("DI", "CE", "LSR", "M"):
            inputs[pin] = "CLK"
        outputs["Q"] = "CLK"
    elif kind == "DP16KD":
        for pin in pins:
            side = "A" if re.match(r"(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)\d*$", pin) else \
                "B" if re.match(r"(DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)\d*$", pin) else None
            if side:
                inputs[pin] = "CLK" + side
            elif re.match(r"DO[AB]\d+$", pin):
                outputs[pin] = "CLK" + pin[2]
    elif kind == "PDPW16KD":
        for pin in pins:
            if re.match(r"(DI|ADW|BE|CEW|CSW)\d*$", pin):
                inputs[pin] = "CLKW"
            elif re.match(r"(ADR|CER|OCER|CSR|RST)\d*$", pin):
                inputs[pin] = "CLKR"
            elif re.match(r"DO\d+$", pin):
                outputs[pin] = "CLKR"
    elif kind in ("TRELLIS_DPR16X4", "DPR16X4C"):
        for pin in pins:
            if re.match(r"(DI|WAD|WRE)\d*$", pin):
                inputs[pin] = "WCK"
    elif kind == "IDDRX2F":
        for pin in ("RST", "ALIGNWD"):
            inputs[pin] = "SCLK"
        for pin in ("Q0", "Q1", "Q2", "Q3"):
            outputs[pin] = "SCLK"
    elif kind == "ODDRX2F":
        for pin in ("D0", "D1", "D2", "D3", "RST"):
            inputs[pin] = "SCLK"
    elif kind == "CLKDIVF":
        for pin in ("RST", "ALIGNWD"):
            inputs[pin] = "CLKI"
    elif kind == "ECLKSYNCB":
        inputs["STOP"] = "ECLKI"
    else:
        return None
    return ({p: c for p, c in inputs.items() if p in pins}, {p: c for p, c in outputs.items() if p in pins})


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cdc_struct.py NETLIST.json SDC [LABEL]")
    path, sdc_path = sys.argv[1:3]
    label = sys.argv[3] if len(sys.argv) > 3 else path
    problems = []

    def fail(key, message):
        problems.append((key, message))

    def finish(lines, passed):
        for key, message in problems:
            lines.append("FAIL crossings.%s: %s" % (key, message))
        lines.append("crossings: %d passed, %d failed" % (passed, len({key for key, _ in problems})))
        lines.append("CDC structure %s" % ("FAIL" if problems else "PASS"))
        sys.stdout.write("\n".join(lines) + "\n")
        sys.exit(1 if problems else 0)

    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("netlist", "cannot read %s (%s)" % (path, error))
        finish([], 0)
    tops = [m for m in netlist.get("modules", {}).values() if "top" in m.get("attributes", {})]
    if len(tops) != 1:
        fail("netlist", "%d top modules in %s, expected one flattened top" % (len(tops), path))
        finish([], 0)
    top = tops[0]
    cells = top["cells"]

    # SDC names of the traced clocks, for the report and the documented list
    clock_name = {}
    try:
        sdc = open(sdc_path).read().replace("\\\n", " ")
    except OSError as error:
        fail("sdc", "cannot read %s (%s)" % (sdc_path, error))
        finish([], 0)
    for line in sdc.splitlines():
        m = re.match(r"create(?:_generated)?_clock -name (\S+).*\[get_pins \{([^}]+)\}\]\s*$", line)
        if m:
            pin = m.group(2)
            pad = re.match(r"(\w+)\$tr_io/O$", pin)
            clock_name["pad " + pad.group(1) if pad else pin] = m.group(1)
    if not clock_name:
        fail("sdc", "no clocks read from %s" % sdc_path)

    # connectivity
    driver, sinks = {}, defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                fail("netlist", "cell %s (%s) has no direction for pin %s" % (name, cell["type"], pin))
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (name, pin, index)
                else:
                    sinks[bit].append((name, pin, index))
    port_of = {}
    for port, info in top["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    port_of[bit] = port

    def pin_bits(name, pin):
        return [b for b in cells[name]["connections"].get(pin, []) if isinstance(b, int)]

    def pin_bit(name, pin):
        bits = cells[name]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    # Clock of each clock pin: follow buffers and dividers back to an input
    # pad or a PLL output. The group is that source, the domain adds the
    # divider. Anything else on the way (a LUT, a flip-flop) is untraceable.
    clock_cache = {}

    def trace_clock(bit):
        if bit in clock_cache:
            return clock_cache[bit]
        path_names = []
        divider = None
        result = None
        current = bit
        while True:
            if current in port_of:
                result = ("pad " + port_of[current], divider)
                break
            if current not in driver:
                result = (None, "undriven clock net after %s" % (" <- ".join(path_names) or "the pin"))
                break
            source, out_pin, _ = driver[current]
            kind = cells[source]["type"]
            path_names.append("%s/%s" % (source, out_pin))
            if kind in BUFFERS and out_pin == BUFFERS[kind][0]:
                current = pin_bit(source, BUFFERS[kind][1])
            elif kind in DIVIDERS and out_pin == DIVIDERS[kind][0]:
                if divider is not None:
                    result = (None, "two dividers in series at %s" % source)
                    break
                divider = "%s/%s" % (source, out_pin)
                current = pin_bit(source, DIVIDERS[kind][1])
            elif kind in PLLS and out_pin in PLLS[kind]:
                result = ("%s/%s" % (source, out_pin), divider)
                break
            else:
                result = (None, "clock from %s (%s)" % (" <- ".join(path_names), kind))
                break
            if current is None:
                result = (None, "clock input of %s is constant or open" % source)
                break
        clock_cache[bit] = result
        return result

    def domain_name(clock):
        group, divider = clock
        if divider:
            return clock_name.get(divider, divider + " of " + group)
        return clock_name.get(group, group)

    def group_name(group):
        return clock_name.get(group, group)

    # sequential cells and their clocks
    sequential = {}
    domains = defaultdict(int)
    flops = 0
    untraced = defaultdict(list)
    unmodelled = defaultdict(int)
    for name, cell in cells.items():
        kind = cell["type"]
        pins = clocked_pins(cell)
        if pins is None:
            if kind not in COMBINATIONAL and kind not in BUFFERS and kind not in DIVIDERS \
                    and kind not in PLLS and kind not in ("VLO", "VHI", "$scopeinfo"):
                unmodelled[kind] += 1
            continue
        clocks = {}
        clock_pins = set(pins[0].values()) | set(pins[1].values())
        if "WCK" in cell["connections"]:
            clock_pins.add("WCK")
        for clock_pin in clock_pins:
            bit = pin_bit(name, clock_pin)
            if bit is None:
                used = [p for p, c in list(pins[0].items()) + list(pins[1].items())
                        if c == clock_pin and pin_bits(name, p)]
                if used:
                    untraced["clock pin constant or open"].append("%s/%s" % (name, clock_pin))
                continue
            group, detail = trace_clock(bit)
            if group is None:
                untraced[detail].append("%s/%s" % (name, clock_pin))
                continue
            clocks[clock_pin] = (group, detail)
        sequential[name] = (pins, clocks)
        if kind == "TRELLIS_FF":
            flops += 1
            if "CLK" in clocks:
                domains[domain_name(clocks["CLK"])] += 1
    for kind, count in sorted(unmodelled.items()):
        fail("netlist", "%d cells of type %s, which this check does not model" % (count, kind))
    for detail, where in sorted(untraced.items()):
        fail("clock", "%d clock pins not traced to a pad or PLL, first %s: %s" % (len(where), where[0], detail))
    if flops == 0:
        fail("netlist", "no flip-flops in %s" % path)

    # Sources of each net through combinational logic: a clock group, an
    # input pad or a hard-block output. A distributed RAM read counts as its
    # write clock and as the logic on its read address.
    source_cache = {}

    def sources(bit):
        if bit in source_cache:
            return source_cache[bit]
        stack = [(bit, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in source_cache:
                continue
            if current in port_of:
                source_cache[current] = frozenset(["port " + port_of[current]])
                continue
            if current not in driver:
                source_cache[current] = frozenset()
                continue
            name, out_pin, index = driver[current]
            kind = cells[name]["type"]
            found = set()
            upstream = []
            if name in sequential and out_pin in sequential[name][0][1]:
                clock = sequential[name][1].get(sequential[name][0][1][out_pin])
                found.add(clock[0] if clock else "untraced clock")
            elif kind in ("TRELLIS_DPR16X4", "DPR16X4C"):
                clock = sequential.get(name, (None, {}))[1].get("WCK")
                found.add(clock[0] if clock else "untraced clock")
                upstream = [b for p in ("RAD", "RAD0", "RAD1", "RAD2", "RAD3") for b in pin_bits(name, p)]
            elif kind in COMBINATIONAL and out_pin in COMBINATIONAL[kind]:
                upstream = [b for p in COMBINATIONAL[kind][out_pin] for b in pin_bits(name, p)]
            else:
                found.add("primitive %s/%s" % (name, out_pin))
            missing = [b for b in upstream if b not in source_cache]
            if missing and not expanded:
                if current in visiting:
                    fail("netlist", "combinational loop through %s" % name)
                    source_cache[current] = frozenset(found)
                    continue
                visiting.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in missing)
                continue
            for b in upstream:
                found |= source_cache.get(b, frozenset())
            visiting.discard(current)
            source_cache[current] = frozenset(found)
        return source_cache[bit]

    # source flip-flops of one net, for the report
    def source_cells(bit, group, limit=6):
        seen, stack, found = set(), [bit], []
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen or current not in driver:
                continue
            seen.add(current)
            name, out_pin, _ = driver[current]
            kind = cells[name]["type"]
            if name in sequential and (out_pin in sequential[name][0][1] or kind.startswith("TRELLIS_DPR")):
                clock = sequential[name][1].get(sequential[name][0][1].get(out_pin, "WCK"))
                if clock and clock[0] == group:
                    found.append(name)
                if not kind.startswith("TRELLIS_DPR"):
                    continue
            if kind.startswith("TRELLIS_DPR") or kind == "DPR16X4C":
                stack.extend(pin_bits(name, "RAD"))
            for pins in COMBINATIONAL.get(kind, {}).values():
                stack.extend(b for p in pins for b in pin_bits(name, p))
        return sorted(set(found))

    # every input that takes a net of another clock group
    crossings = []
    primitive_inputs = defaultdict(int)
    for name, ((inputs, _), clocks) in sequential.items():
        for pin, clock_pin in sorted(inputs.items()):
            capture = clocks.get(clock_pin)
            bits = cells[name]["connections"][pin]
            for index, bit in enumerate(bits):
                if capture is None or not isinstance(bit, int):
                    continue
                found = sources(bit)
                for source in found:
                    if source.startswith("primitive "):
                        primitive_inputs[source[10:]] += 1
                foreign = sorted(s for s in found if s not in (capture[0], "untraced clock")
                                 and not s.startswith(("port ", "primitive ")))
                if foreign:
                    crossings.append((name, pin, index, bit, foreign, capture))

    # driver of each crossing net
    def driven_by(bit, foreign):
        if bit not in driver:
            return "undriven", None
        source, out_pin, _ = driver[bit]
        kind = cells[source]["type"]
        if kind == "TRELLIS_FF" and out_pin == "Q":
            clock = sequential[source][1].get("CLK")
            return ("flip-flop" if clock and clock[0] in foreign else "flip-flop of another clock"), source
        return "%s output %s" % (kind, out_pin), source

    groups = defaultdict(list)
    for name, pin, index, bit, foreign, capture in crossings:
        hits = [entry for entry in DOCUMENTED
                if re.match(entry[2], name) and re.search(entry[1], domain_name(capture))]
        title = hits[0][0] if len(hits) == 1 else None
        kind = hits[0][3] if len(hits) == 1 else "undocumented" if not hits else "ambiguous"
        how, source = driven_by(bit, foreign)
        groups[(title, kind)].append((name, pin, index, bit, foreign, capture, how, source))

    # report
    lines = ["Clock crossings of %s, from the netlist structure" % label, ""]
    lines.append("Clock domains (flip-flops)")
    for name, count in sorted(domains.items()):
        lines.append("  %-72s %6d" % (name, count))
    lines.append("")
    lines.append("Hard-block outputs taken by logic as allowed sources (inputs reached)")
    for name, count in sorted(primitive_inputs.items()):
        lines.append("  %-72s %6d" % (name, count))
    lines.append("")
    lines.append("%-42s %-12s %5s %5s %s" % ("Crossing", "Kind", "Pins", "Logic", "Result"))

    def short(name):
        return re.sub(r"(_TRELLIS_FF_Q|\.chain_TRELLIS_FF_Q)(_\d+)?$", "", name)

    passed = 0
    details = []
    order = [(entry[0], entry[3]) for entry in DOCUMENTED]
    extra = sorted(k for k in groups if k not in order)
    for title, kind in order + extra:
        members = groups.get((title, kind), [])
        if not members and title is not None:
            lines.append("%-42s %-12s %5d %5s %s" % (title, kind, 0, "-", "not found"))
            fail("missing." + re.sub(r"\W+", "_", title).strip("_"), "documented crossing '%s' not found" % title)
            continue
        through_logic = [m for m in members if m[6] != "flip-flop"]
        verdict = "PASS"
        if kind in ("sync", "gray", "undocumented", "ambiguous"):
            for name, pin, index, bit, foreign, capture, how, source in through_logic:
                fail(short(name), "%s/%s from %s through %s %s, sources %s" % (
                    name, pin, ",".join(map(group_name, foreign)), how, source or "",
                    " ".join(source_cells(bit, foreign[0]))))
            if through_logic:
                verdict = "FAIL"
        if kind in ("undocumented", "ambiguous"):
            for name, pin, index, bit, foreign, capture, how, source in members:
                if how == "flip-flop":
                    fail(short(name), "%s/%s from %s matches %s documented crossing" % (
                        name, pin, ",".join(map(group_name, foreign)), "no" if kind == "undocumented" else "more than one"))
            verdict = "FAIL"
        if verdict == "PASS":
            passed += 1
        if kind in ("reset", "held") and through_logic:
            verdict = "allowed"
            shown = sorted({"%s/%s" % (name, pin) for name, pin, *_ in through_logic})
            registers = sorted({short(cell) for m in through_logic for f in m[4] for cell in source_cells(m[3], f, 64)})
            details.append("  %s: %d inputs, from %s, for example %s" % (
                title, len(through_logic), ",".join(sorted({group_name(f) for m in through_logic for f in m[4]})),
                ", ".join(shown[:3])))
            details.append("    source registers: %s" % " ".join(registers))
        lines.append("%-42s %-12s %5d %5d %s" % (title or "(%s)" % kind, kind, len(members), len(through_logic), verdict))
    lines.append("")
    lines.append("Reset and held crossings through logic, allowed by their kind")
    lines.extend(details)
    lines.append("")
    finish(lines, passed)


if __name__ == "__main__":
    # a crash must still name a failure for the CI count
    try:
        main()
    except Exception as error:
        print("FAIL crossings.error: %s: %s" % (type(error).__name__, error))
        print("CDC structure FAIL")
        sys.exit(1)
