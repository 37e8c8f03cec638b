#!/usr/bin/env python3
"""Turn a routed nextpnr-ecp5 design and its SDF into inputs for OpenSTA.

nextpnr writes one SDF cell per placed cell, and cells of one type differ in
their arcs (a LUT in CCU2 mode has carry arcs, one in DPRAM mode write checks).
We give every distinct set of arcs its own Liberty cell, named after the
nextpnr type, so that no instance carries an arc that its SDF entry does not
annotate. The Liberty is written from the SDF's own IOPATH and SETUPHOLD
entries with zero default values, and the rewritten SDF names the new cells.

usage: sta_netlist.py ROUTED.json ROUTED.sdf OUTDIR
writes OUTDIR/netlist.v, cells.lib, timing.sdf, cells.tsv and arcs.json
"""
import json
import re
import sys
from collections import defaultdict

# Every combinational arc is declared positive unate. Rise and fall delays are
# equal in nextpnr's SDF, so this changes nothing on data paths, and
# check_clock_logic() stops the run if a LUT that is not positive unate lies
# on a clock path.

# Cells without any arc in nextpnr's SDF that sit on clock paths. They get a
# zero-delay arc so that the clocks defined at their inputs reach the logic.
CLOCK_ARCS = {
    "ECLKSYNCB": [("ECLKI", "ECLKO")],
    "TRELLIS_ECLKBUF": [("ECLKI", "ECLKO")],
    "CLKDIVF": [("CLKI", "CDIVX")],
}

# The pad cells have no arc in the SDF either. They get zero-delay arcs by
# direction, so that input delays reach the fabric and output delays are seen
# from it; flow/tse.sdc carries the buffer delays in its I/O delays.
PAD_ARCS = {
    "INPUT": [("B", "O")],
    "OUTPUT": [("I", "B"), ("T", "B")],
    "BIDIR": [("B", "O"), ("I", "B"), ("T", "B")],
}


def added_arcs(cell):
    if cell["type"] == "TRELLIS_IO":
        direction = cell["parameters"].get("DIR", "")
        if direction not in PAD_ARCS:
            sys.exit("pad cell with DIR %r" % direction)
        return PAD_ARCS[direction]
    return CLOCK_ARCS.get(cell["type"], [])

IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) ")
CHECK = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) ")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE (.*)\)")


def sdf_name(name):
    """Instance name as nextpnr escapes it in the SDF."""
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name)


def verilog_id(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def read_sdf(path):
    """Yield (header_lines, cells) where each cell is its list of lines."""
    header, cells, block = [], [], None
    depth_open = False
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped == "(CELL":
                if block is not None:
                    cells.append(block)
                block = [line]
                depth_open = True
            elif depth_open:
                block.append(line)
            else:
                header.append(line)
    if block is not None:
        cells.append(block)
    return header, cells


def main():
    routed_path, sdf_path, out = sys.argv[1:4]
    with open(routed_path) as f:
        design = json.load(f)
    module = design["modules"]["top"]
    cells = module["cells"]

    header, blocks = read_sdf(sdf_path)
    if not blocks:
        sys.exit("no CELL entries in " + sdf_path)

    # the top-level cell holds every INTERCONNECT; its closing parenthesis
    # and that of the file stay with the last block
    signature_of = {}
    entries = []
    for block in blocks:
        celltype = instance = None
        arcs, checks = set(), set()
        for line in block:
            m = CELLTYPE.search(line)
            if m:
                celltype = m.group(1)
                continue
            m = INSTANCE.search(line)
            if m:
                instance = m.group(1).strip()
                continue
            m = IOPATH.search(line)
            if m:
                arcs.add((m.group(1), m.group(2)))
                continue
            m = CHECK.search(line)
            if m:
                checks.add((m.group(2), m.group(3), m.group(4)))
        if celltype is None:
            sys.exit("CELL without CELLTYPE in " + sdf_path)
        entries.append((celltype, instance, frozenset(arcs), frozenset(checks)))

    sdf_by_instance = {}
    for celltype, instance, arcs, checks in entries:
        if celltype == "top":
            continue
        sdf_by_instance[instance] = (celltype, arcs, checks)

    # clock pins of each type: those that clock a check anywhere
    clock_pins = defaultdict(set)
    for celltype, arcs, checks in sdf_by_instance.values():
        for _, _, clock in checks:
            clock_pins[celltype].add(clock)
    clock_pins["TRELLIS_FF"].add("CLK")
    clock_pins["IOLOGIC"].add("CLK")

    variants = {}
    variant_of = {}
    missing = []
    for name, cell in cells.items():
        key = sdf_name(name)
        if key not in sdf_by_instance:
            missing.append(name)
            continue
        celltype, arcs, checks = sdf_by_instance[key]
        if celltype != cell["type"]:
            sys.exit("type of %s differs: %s in JSON, %s in SDF" % (name, cell["type"], celltype))
        signature = (celltype, arcs | frozenset(added_arcs(cell)), checks)
        if signature not in variants:
            count = sum(1 for s in variants if s[0] == celltype)
            variants[signature] = "%s_%d" % (celltype, count)
        variant_of[name] = variants[signature]
    if missing:
        sys.exit("%d cells have no SDF entry, first %s" % (len(missing), missing[0]))
    if len(sdf_by_instance) != len(cells):
        sys.exit("SDF has %d cells, netlist %d" % (len(sdf_by_instance), len(cells)))

    arcs_of = {variant: signature[1] for signature, variant in variants.items()}
    check_clock_logic(module, {name: arcs_of[variant] for name, variant in variant_of.items()},
                      clock_pins)

    directions = {}
    for cell in cells.values():
        directions.setdefault(cell["type"], {}).update(cell["port_directions"])

    write_liberty(out + "/cells.lib", variants, directions, clock_pins, sdf_path)
    write_verilog(out + "/netlist.v", module, variant_of)
    # nextpnr splits each CCU2C into two cells and its SDF gives both halves
    # the slice's FCI to FCO delay, where its own timer charges it once, on
    # the first half. We zero it on the second half (K1) to count it once.
    second_halves = {sdf_name(name) for name, cell in cells.items()
                     if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2"
                     and cell.get("attributes", {}).get("NEXTPNR_BEL", "").endswith(".K1")}
    write_sdf(out + "/timing.sdf", header, blocks, entries, variant_of, second_halves)
    with open(out + "/cells.tsv", "w") as tsv:
        tsv.write("cell\ttype\tvariant\tbel\n")
        for name, cell in cells.items():
            tsv.write("%s\t%s\t%s\t%s\n" % (name, cell["type"], variant_of[name],
                                            cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
    with open(out + "/arcs.json", "w") as f:
        json.dump({name: {"type": celltype,
                          "arcs": sorted(arcs),
                          "checks": sorted(checks),
                          "clocks": sorted(clock_pins.get(celltype, []))}
                   for (celltype, arcs, checks), name in variants.items()}, f, indent=1)
    print("%d cells, %d Liberty cells" % (len(cells), len(variants)))


def lut_positive_unate(cell, pin):
    """True if the LUT output can only rise when input pin rises."""
    init = cell["parameters"].get("INITVAL", "")
    if cell["parameters"].get("MODE", "LOGIC") != "LOGIC" or len(init) != 16:
        return False
    bits = [int(c) for c in reversed(init)]
    k = "ABCD".index(pin)
    return all(bits[i] <= bits[i | 1 << k] for i in range(16) if not i >> k & 1)


def check_clock_logic(module, cell_arcs, clock_pins):
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and bits:
                driver[bits[0]] = (name, pin)
    arcs_into = {}
    for name, cell in module["cells"].items():
        for source, sink in cell_arcs[name]:
            if source not in clock_pins.get(cell["type"], ()):
                arcs_into.setdefault((name, sink), []).append(source)
    pending = []
    for name, cell in module["cells"].items():
        for pin in clock_pins.get(cell["type"], ()):
            bits = cell["connections"].get(pin, [])
            if bits and bits[0] in driver:
                pending.append(driver[bits[0]])
    seen = set()
    while pending:
        name, pin = pending.pop()
        if (name, pin) in seen:
            continue
        seen.add((name, pin))
        cell = module["cells"][name]
        for source in arcs_into.get((name, pin), []):
            if cell["type"] == "TRELLIS_COMB" and not lut_positive_unate(cell, source):
                sys.exit("clock path through %s/%s -> %s, which is not a positive-unate LUT"
                         % (name, source, pin))
            bits = cell["connections"].get(source, [])
            if bits and bits[0] in driver:
                pending.append(driver[bits[0]])


def write_liberty(path, variants, directions, clock_pins, sdf_path):
    zero = 'values ("0");'
    lines = [
        "/* Generated by flow/sta_netlist.py from the IOPATH and SETUPHOLD entries",
        "   of a nextpnr-ecp5 SDF (%s). Every value is zero and is" % sdf_path.split("/")[-1],
        "   replaced by the SDF. Added without an SDF arc, to carry clocks: %s;" %
        ", ".join("%s %s" % (t, " ".join("%s->%s" % a for a in arcs)) for t, arcs in CLOCK_ARCS.items()),
        "   through the pad cells by direction: %s. */" %
        ", ".join("%s %s" % (d, " ".join("%s->%s" % a for a in arcs)) for d, arcs in PAD_ARCS.items()),
        "library (nextpnr_ecp5_sdf) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        "  capacitive_load_unit (1, pf);",
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  nom_process : 1;",
        "  nom_voltage : 1.1;",
        "  nom_temperature : 25;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  default_max_transition : 10;",
    ]
    for (celltype, arcs, checks), name in sorted(variants.items(), key=lambda v: v[1]):
        clocks = clock_pins.get(celltype, set())
        check_edge = {}
        for data, edge, clock in checks:
            check_edge[clock] = edge
        lines.append("  cell (%s) {" % name)
        arcs_to = defaultdict(list)
        for source, sink in sorted(arcs):
            arcs_to[sink].append(source)
        checks_on = defaultdict(set)
        for data, edge, clock in checks:
            checks_on[data].add((clock, edge))
        sources = {source for source, _ in arcs}
        sinks = {sink for _, sink in arcs}
        for pin, direction in sorted(directions[celltype].items()):
            # a pad pin drives the port where an arc ends on it
            if direction == "inout":
                direction = "inout" if pin in sources and pin in sinks else \
                            "output" if pin in sinks else "input"
            lines.append("    pin (%s) {" % pin)
            lines.append("      direction : %s;" % direction)
            if direction in ("input", "inout"):
                lines.append("      capacitance : 0;")
            if pin in clocks:
                lines.append("      clock : true;")
            for source in arcs_to.get(pin, []):
                lines.append("      timing () {")
                lines.append('        related_pin : "%s";' % source)
                if source not in clocks:
                    lines.append("        timing_sense : positive_unate;")
                if source in clocks:
                    edge = check_edge.get(source, "posedge")
                    lines.append("        timing_type : %s;" %
                                 ("rising_edge" if edge == "posedge" else "falling_edge"))
                lines.append("        cell_rise (scalar) { %s }" % zero)
                lines.append("        cell_fall (scalar) { %s }" % zero)
                lines.append("        rise_transition (scalar) { %s }" % zero)
                lines.append("        fall_transition (scalar) { %s }" % zero)
                lines.append("      }")
            for clock, edge in sorted(checks_on.get(pin, [])):
                suffix = "rising" if edge == "posedge" else "falling"
                for kind in ("setup", "hold"):
                    lines.append("      timing () {")
                    lines.append('        related_pin : "%s";' % clock)
                    lines.append("        timing_type : %s_%s;" % (kind, suffix))
                    lines.append("        rise_constraint (scalar) { %s }" % zero)
                    lines.append("        fall_constraint (scalar) { %s }" % zero)
                    lines.append("      }")
            lines.append("    }")
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as lib:
        lib.write("\n".join(lines) + "\n")


def write_verilog(path, module, variant_of):
    net = {}
    port_lines = []
    for port, info in module["ports"].items():
        bits = info["bits"]
        direction = info["direction"]
        if len(bits) == 1:
            port_lines.append("  %s %s;" % (direction, verilog_id(port)))
            net[bits[0]] = verilog_id(port)
        else:
            port_lines.append("  %s [%d:0] %s;" % (direction, len(bits) - 1, verilog_id(port)))
            for index, bit in enumerate(bits):
                net[bit] = "%s[%d]" % (verilog_id(port), index)

    def net_name(bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        if bit not in net:
            net[bit] = "n%d" % bit
        return net[bit]

    body = []
    for name, cell in module["cells"].items():
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if not bits:
                continue
            if len(bits) != 1:
                sys.exit("multi-bit pin %s.%s" % (name, pin))
            pins.append(".%s(%s)" % (pin, net_name(bits[0])))
        body.append("  %s %s (%s);" % (variant_of[name], verilog_id(name), ", ".join(pins)))

    ports = ", ".join(verilog_id(p) for p in module["ports"])
    with open(path, "w") as v:
        v.write("module top (%s);\n" % ports)
        v.write("\n".join(port_lines) + "\n")
        for bit, name in sorted(((b, n) for b, n in net.items() if n.startswith("n")),
                                key=lambda item: item[0]):
            v.write("  wire %s;\n" % name)
        v.write("\n".join(body) + "\n")
        v.write("endmodule\n")


def escape_dots(line):
    """OpenSTA takes an unescaped dot in an SDF name for a hierarchy divider,
    whatever DIVIDER says, and a dot between digits (mem.0.3) for a number."""
    if line.lstrip().startswith(("(INTERCONNECT", "(INSTANCE")):
        return line.replace(".", "\\.")
    return line


def write_sdf(path, header, blocks, entries, variant_of, second_halves):
    by_sdf_name = {sdf_name(name): variant for name, variant in variant_of.items()}
    with open(path, "w") as sdf:
        sdf.writelines(header)
        for block, (celltype, instance, _, _) in zip(blocks, entries):
            if celltype == "top":
                sdf.writelines(escape_dots(line) for line in block)
                continue
            variant = by_sdf_name[instance]
            for line in block:
                if "(CELLTYPE" in line:
                    line = line.replace('"%s"' % celltype, '"%s"' % variant)
                elif instance in second_halves and "(IOPATH FCI FCO " in line:
                    line = re.sub(r"\(IOPATH FCI FCO .*\)", "(IOPATH FCI FCO (0:0:0) (0:0:0))", line)
                sdf.write(escape_dots(line))


if __name__ == "__main__":
    main()
