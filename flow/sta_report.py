#!/usr/bin/env python3
"""Summary of an OpenSTA run of flow/sta.tcl. It exits non-zero on a setup or
hold miss and on anything that it cannot read.

usage: sta_report.py STA_DIR PNR_LOG SDC [ROUTED.json]
"""
import json
import re
import sys
from collections import Counter

# nextpnr's clock nets and the SDC clocks they stand for
NEXTPNR_CLOCKS = {
    "$glbnet$clk": "core_clk",
    "$glbnet$ref_clk$TRELLIS_IO_IN": "ref_clk",
    "$glbnet$spi_sck$TRELLIS_IO_IN": "spi_sck",
    "$glbnet$u_host_link.rx_sclk": "host_rx_sclk",
    "$glbnet$u_line_link.rx_sclk": "line_rx_sclk",
    "$glbnet$u_host_link.tx_sclk": "host_tx_sclk",
    "$glbnet$u_line_link.tx_sclk": "line_tx_sclk",
    "ref_clk": "ref_clk",
    "spi_sck": "spi_sck",
    "host_rx_clk": "host_rx_clk",
    "line_rx_clk": "line_rx_clk",
}

# clocks with no check of their own: the edge clocks reach only the ECLK pins
# of the I/O gearing, where nextpnr's SDF has no check
NO_ENDPOINTS = {"host_rx_clk", "line_rx_clk", "host_tx_eclk", "line_tx_eclk"}

# Ports that carry no I/O delay on purpose, by name without the bit index. Every
# other port that is not a clock source must have a timed path.
LVDS_RX = "source-synchronous LVDS, taken by IDDRX2F on its forwarded clock at a trained delay"
LVDS_TX = "source-synchronous LVDS, sent by ODDRX2F edge-aligned with its forwarded clock"
UNTIMED_PORTS = {
    "rst_n": "board reset, asynchronous to every clock and synchronized in each domain",
    "irq_n": "a level held until the host clears it over SPI, taken by no clock at the board",
    "host_rx_data": LVDS_RX, "host_rx_frame": LVDS_RX,
    "line_rx_data": LVDS_RX, "line_rx_frame": LVDS_RX,
    "host_tx_clk": LVDS_TX, "host_tx_data": LVDS_TX, "host_tx_frame": LVDS_TX,
    "line_tx_clk": LVDS_TX, "line_tx_data": LVDS_TX, "line_tx_frame": LVDS_TX,
}

problems = []


def fail(message):
    problems.append(message)


def sections(text):
    parts = {}
    name = "load"
    for line in text.splitlines():
        m = re.match(r"== (.*)", line)
        if m:
            name = m.group(1)
            parts[name] = []
            continue
        parts.setdefault(name, []).append(line)
    return parts


def sdc_clocks(path):
    clocks = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        m = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
        if m:
            clocks[m.group(1)] = float(m.group(2))
    for line in text.splitlines():
        m = re.match(r"create_generated_clock -name (\S+) -master_clock (\S+) -divide_by (\d+)", line)
        if m:
            clocks[m.group(1)] = clocks[m.group(2)] * int(m.group(3))
    return clocks


def sdc_ports(path):
    """Ports that source a clock, and ports whose hold is false-pathed."""
    text = open(path).read().replace("\\\n", " ")
    clock_ports = set(re.findall(r"create_clock .*\[get_pins \{(\S+)\$tr_io/O\}\]", text))
    clock_ports |= set(re.findall(r"create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", text))
    no_hold = set(re.findall(r"^set_false_path -hold -from \[get_ports \{?([^}\]\s]+)\}?\]$", text, re.M))
    return clock_ports, no_hold


def sdc_uncertainty(path, clocks):
    """{clock: {"setup": ns, "hold": ns}} from set_clock_uncertainty lines."""
    found = {name: {"setup": 0.0, "hold": 0.0} for name in clocks}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.startswith("set_clock_uncertainty"):
            continue
        m = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \{([^}]+)\}\]$", line.strip())
        if not m:
            fail("unparsed uncertainty line: " + line.strip())
            continue
        for name in m.group(3).split():
            if name not in found:
                fail("uncertainty for unknown clock " + name)
                continue
            found[name][m.group(1)] = float(m.group(2))
    return found


def end_report(path):
    """{group: [(endpoint, required, arrival, slack)]} from a -format end report."""
    groups = {}
    group = None
    for line in open(path):
        m = re.match(r"(max_delay/setup|min_delay/hold) group (\S+)", line)
        if m:
            group = m.group(2)
            groups.setdefault(group, [])
            continue
        m = re.match(r"(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
        if m:
            if group is None:
                fail("endpoint before any group in " + path)
                continue
            groups[group].append((m.group(1), float(m.group(2)), float(m.group(3)), float(m.group(4))))
        elif line.strip() and not re.match(r"\s*(Required|Endpoint|-+$|No paths found\.$)", line):
            fail("unparsed line in %s: %s" % (path, line.strip()))
    return groups


def full_paths(lines):
    """Start, end, group and slack of each path in a full report."""
    paths = []
    current = {}
    for line in lines:
        m = re.match(r"(Startpoint|Endpoint|Path Group): (\S+)", line)
        if m:
            current[m.group(1)] = m.group(2)
            continue
        m = re.match(r"\s+(-?[0-9.]+)\s+data arrival time", line)
        if m:
            current["arrival"] = float(m.group(1))
        m = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if m:
            current["slack"] = float(m.group(1))
            paths.append(current)
            current = {}
    return paths


def classify_unconstrained(out, routed_path, pins):
    """Sort unconstrained endpoints by what drives them, and name the ports
    among them and in their fan-in. A register in the fan-in of one means that
    a clock or a check is missing."""
    module = json.load(open(routed_path))["modules"]["top"]
    cells = module["cells"]
    arcs = json.load(open(out + "/arcs.json"))
    variant = dict(line.split("\t")[:3:2] for line in open(out + "/cells.tsv"))
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and bits and isinstance(bits[0], int):
                driver[bits[0]] = (name, pin)
    port_of_bit = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            port_of_bit[bit] = port if len(info["bits"]) == 1 else "%s[%d]" % (port, index)
    kinds = Counter()
    ports = set()
    for endpoint in pins:
        if "/" not in endpoint:
            kinds["output port"] += 1
            ports.add(endpoint)
            continue
        name, pin = endpoint.rsplit("/", 1)
        if name not in cells:
            fail("unconstrained endpoint %s not in the netlist" % endpoint)
            continue
        pending, seen, kind = [(name, pin)], set(), "constant"
        while pending:
            cell_name, cell_pin = pending.pop()
            bits = cells[cell_name]["connections"].get(cell_pin, [])
            if not bits or not isinstance(bits[0], int):
                continue
            if bits[0] not in driver:
                kind = "input port" if kind == "constant" else kind
                if bits[0] in port_of_bit:
                    ports.add(port_of_bit[bits[0]])
                continue
            source, out_pin = driver[bits[0]]
            if (source, out_pin) in seen:
                continue
            seen.add((source, out_pin))
            info = arcs[variant[source]]
            for a, b in info["arcs"]:
                if b != out_pin:
                    continue
                if a in info["clocks"]:
                    kind = "register"
                else:
                    pending.append((source, a))
        if kind == "register":
            fail("unconstrained endpoint %s is driven by a register" % endpoint)
        kinds[kind] += 1
    return kinds, ports


def port_lines(lines):
    """{port: (direction, setup slack, hold slack)} from the ports section, None where untimed."""
    ports = {}
    for line in lines:
        if not line.strip():
            continue
        m = re.match(r"port (\S+) (in|out) (-?[0-9.]+|-) (-?[0-9.]+|-)$", line)
        if not m:
            fail("unparsed port line: " + line.strip())
            continue
        slack = [None if value == "-" else float(value) for value in m.group(3, 4)]
        ports[m.group(1)] = (m.group(2), slack[0], slack[1])
    return ports


def untimed_reason(port):
    return UNTIMED_PORTS.get(re.sub(r"\[\d+\]$", "", port))


def check_ports(ports, clock_ports, no_hold, routed_path):
    """Report lines for the ports. Every port sources a clock, is listed in
    UNTIMED_PORTS or has timed paths with no negative slack."""
    if not ports:
        fail("OpenSTA listed no ports")
    if routed_path:
        expected = set()
        for port, info in json.load(open(routed_path))["modules"]["top"]["ports"].items():
            bits = info["bits"]
            expected |= {port} if len(bits) == 1 else {"%s[%d]" % (port, i) for i in range(len(bits))}
        for port in sorted(expected - set(ports)):
            fail("port %s of the netlist is missing from the ports section" % port)
    lines = ["Ports with timed paths, worst slack (the SDC's I/O delays):",
             "  Port              Dir   Setup     Hold"]
    timed_setup, timed_hold = [], []
    untimed = {}
    for port, (direction, setup, hold) in sorted(ports.items()):
        if port in clock_ports:
            untimed.setdefault("clock source", []).append(port)
            continue
        reason = untimed_reason(port)
        if reason and setup is None and hold is None:
            untimed.setdefault(reason, []).append(port)
            continue
        if setup is None:
            fail("port %s has no timed path and is not listed as untimed" % port)
        elif setup < 0:
            fail("port %s setup slack %.3f ns" % (port, setup))
        if hold is None and port not in no_hold and setup is not None:
            fail("port %s has no hold check and no hold false path" % port)
        elif hold is not None and hold < 0:
            fail("port %s hold slack %.3f ns" % (port, hold))
        if setup is not None:
            timed_setup.append((setup, port))
        if hold is not None:
            timed_hold.append((hold, port))
        lines.append("  %-16s  %-4s  %7s  %7s" % (
            port, direction, "-" if setup is None else "%.3f" % setup, "-" if hold is None else "%.3f" % hold))
    for reason, names in sorted(untimed.items()):
        lines.append("Untimed, %s: %s" % (reason, ", ".join(names)))
    if timed_setup:
        setup, setup_port = min(timed_setup)
        hold, hold_port = min(timed_hold) if timed_hold else (None, "-")
        lines.append("Timed ports: worst setup %.3f ns (%s), worst hold %s ns (%s)" % (
            setup, setup_port, "-" if hold is None else "%.3f" % hold, hold_port))
    else:
        lines.append("Timed ports: none")
    return lines


def main():
    out, pnr_log, sdc = sys.argv[1:4]
    routed_path = sys.argv[4] if len(sys.argv) > 4 else None
    try:
        text = open(out + "/sta.log").read()
    except OSError as error:
        sys.exit("sta_report: %s" % error)
    parts = sections(text)
    for needed in ("setup check", "unconstrained", "min period", "worst setup",
                   "worst hold", "I/O registers", "ports", "done"):
        if needed not in parts:
            fail("OpenSTA log has no section '%s'" % needed)
    for line in parts.get("load", []):
        if re.match(r"(Warning|Error)", line):
            fail("while loading: " + line)
    for line in parts.get("setup check", []):
        if line.strip():
            fail("check_setup: " + line.strip())
    unconstrained = 0
    unconstrained_pins = []
    for line in parts.get("unconstrained", []):
        m = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?", line)
        if m:
            unconstrained = int(m.group(1))
        elif line.startswith("  "):
            unconstrained_pins.append(line.strip())
    if len(unconstrained_pins) != unconstrained:
        fail("%d unconstrained endpoints counted, %d listed" % (unconstrained, len(unconstrained_pins)))

    clocks = sdc_clocks(sdc)
    uncertainty = sdc_uncertainty(sdc, clocks)

    # clock frequencies against nextpnr's constraints and results
    constrained, achieved = {}, {}
    for line in open(pnr_log):
        m = re.match(r"Info: constraining clock net '([^']+)' to ([0-9.]+) MHz", line)
        if m:
            constrained[m.group(1)] = float(m.group(2))
        m = re.search(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz", line)
        if m:
            constrained[m.group(1)] = float(m.group(3))
            achieved[m.group(1)] = float(m.group(2))
    for net, mhz in constrained.items():
        name = NEXTPNR_CLOCKS.get(net, net if net in clocks else None)
        if name is None:
            fail("nextpnr clock %s has no SDC clock" % net)
            continue
        if abs(1000.0 / clocks[name] - mhz) > 0.05:
            fail("%s: SDC %.3f MHz, nextpnr %.2f MHz" % (name, 1000.0 / clocks[name], mhz))

    fmax = {}
    for line in parts.get("min period", []):
        m = re.match(r"(\S+) period_min = ([0-9.]+) fmax = (\S+)", line)
        if m:
            fmax[m.group(1)] = float(m.group(3)) if m.group(3) != "inf" else None

    worst_setup = end_report(out + "/worst_setup.txt")
    worst_hold = end_report(out + "/worst_hold.txt")
    fail_setup = end_report(out + "/fail_setup.txt")
    fail_hold = end_report(out + "/fail_hold.txt")
    paths = {("max", p["Path Group"]): p for p in full_paths(parts.get("worst setup", []))}
    paths.update({("min", p["Path Group"]): p for p in full_paths(parts.get("worst hold", []))})

    lines = []
    # Slacks and the OpenSTA frequency include the SDC's uncertainty, nextpnr's figure does not.
    lines.append("Clock          Period  Uncert setup/hold  Setup WNS  Failing  Hold WNS  Failing  OpenSTA MHz  nextpnr MHz")
    hold_misses = 0
    setup_misses = 0
    for name, period in clocks.items():
        setup = worst_setup.get(name, [])
        hold = worst_hold.get(name, [])
        if not setup or not hold:
            if name not in NO_ENDPOINTS:
                fail("clock %s has no timed endpoint" % name)
            lines.append("%-14s %6.3f  %8.3f / %-6.3f  %s" % (
                name, period, uncertainty[name]["setup"], uncertainty[name]["hold"], "no endpoints"))
            continue
        setup_fail = len(fail_setup.get(name, []))
        hold_fail = len(fail_hold.get(name, []))
        hold_misses += hold_fail
        setup_misses += setup_fail
        nextpnr = [mhz for net, mhz in achieved.items() if NEXTPNR_CLOCKS.get(net, net) == name]
        lines.append("%-14s %6.3f  %8.3f / %-6.3f  %9.3f  %7d  %8.3f  %7d  %11s  %11s" % (
            name, period, uncertainty[name]["setup"], uncertainty[name]["hold"],
            setup[0][3], setup_fail, hold[0][3], hold_fail,
            "%.2f" % fmax[name] if fmax.get(name) else "-",
            "%.2f" % nextpnr[0] if nextpnr else "-"))
    lines.append("")
    lines.append("Worst path of each clock (setup, then hold):")
    for kind in ("max", "min"):
        for name in clocks:
            path = paths.get((kind, name))
            if path:
                lines.append("  %-5s %-13s %8.3f  %s -> %s" % (
                    "setup" if kind == "max" else "hold", name, path["slack"],
                    path["Startpoint"], path["Endpoint"]))
    lines.append("")
    io_lines = [l for l in parts.get("I/O registers", []) if re.search(r"\((MET|VIOLATED)\)", l)]
    if any("\tIOLOGIC\t" in line for line in open(out + "/cells.tsv")):
        lines.append("I/O registers (IOLOGIC), worst paths into and out of them:")
        lines.extend("  " + re.sub(r"\s+", " ", l.strip()) for l in io_lines)
        lines.append("")
        if not io_lines:
            fail("no IOLOGIC path was timed")
    clock_ports, no_hold = sdc_ports(sdc)
    lines.extend(check_ports(port_lines(parts.get("ports", [])), clock_ports, no_hold, routed_path))
    lines.append("")
    if routed_path:
        kinds, ports = classify_unconstrained(out, routed_path, unconstrained_pins)
        lines.append("Unconstrained endpoints: %d (%s)" % (
            unconstrained, ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        for port in sorted(ports):
            if port not in clock_ports and not untimed_reason(port):
                fail("unconstrained endpoints at or behind port %s, which is not listed as untimed" % port)
    else:
        lines.append("Unconstrained endpoints: %d, not classified" % unconstrained)
    if hold_misses:
        fail("%d hold violations" % hold_misses)
    if setup_misses:
        fail("%d setup violations" % setup_misses)
    for problem in problems:
        lines.append("FAIL: " + problem)
    lines.append("STA %s" % ("FAIL" if problems else "PASS"))
    report = "\n".join(lines) + "\n"
    with open(out + "/report.txt", "w") as f:
        f.write(report)
    sys.stdout.write(report)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
