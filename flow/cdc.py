#!/usr/bin/env python3
"""Clock crossings of a routed run, checked against the documented list and
bounded in the routed delays.

Every register input whose combinational fan-in holds a register of another
clock is a crossing. The clock of each register is traced through its global
buffer to the source pins of the SDC clocks. Crossings are grouped by the
synchronizer or register that takes them, and each group must match exactly
one entry of CROSSINGS below. Two bounds are checked in the SDF's delays:

  gray   the skew between the bits of a gray pointer (latest clock to output
         plus data delay to the first synchronizer flop, minus the earliest)
         must stay below one period of the destination clock
  held   a bus that is held while a handshake crosses must settle (latest
         arrival) before the handshake's synchronizer can act on it, which is
         its earliest arrival plus (stages - 1) destination periods

usage: cdc.py STA_DIR ROUTED.json SDC [LABEL]
"""
import json
import re
import sys
from collections import defaultdict

# Documented crossings: title, destination clocks, capturing cells, kind,
# handshake synchronizer (held buses) and its stages. Kinds without a bound:
# sync (one bit through sync_bit), reset (reset_async, reset_sync and the
# gearing reset while its edge clock is stopped).
SYNC = r"\.chain_TRELLIS_FF_Q(_\d+)?$"
LINK = r"u_(host|line)_link\."
CROSSINGS = [
    ("FIFO write pointer", r".", LINK + r"u_(rx|tx)_fifo\.g_sync\[\d+\]\.u_wr_ptr" + SYNC, "gray", None, 0),
    ("FIFO read pointer", r".", LINK + r"u_(rx|tx)_fifo\.g_sync\[\d+\]\.u_rd_ptr" + SYNC, "gray", None, 0),
    ("FIFO frames written", r".", LINK + r"u_(rx|tx)_fifo\.g_sync\[\d+\]\.g_\w+\.u_wr_count" + SYNC, "gray", None, 0),
    ("FIFO frames taken", r".", LINK + r"u_(rx|tx)_fifo\.g_sync\[\d+\]\.g_\w+\.u_rd_count" + SYNC, "gray", None, 0),
    ("link drop and cut counts", r"core_clk", LINK + r"u_events\.g_sync\[\d+\]\.u_(dropped|cut)" + SYNC, "gray", None, 0),
    ("SPI request, held address and data", r"core_clk", r"u_spi\.(?!u_)\w+_TRELLIS_FF_Q(_\d+)?$", "held",
     r"u_spi\.u_request_sync" + SYNC, 2),
    ("SPI read answer, held response", r"spi_sck", r"u_spi\.(?!u_)\w+_TRELLIS_FF_Q(_\d+)?$", "held",
     r"u_spi\.u_done_sync" + SYNC, 2),
    ("SPI request, status, done and busy", r".", r"u_spi\.u_(request|status|done|busy)_sync" + SYNC, "sync", None, 0),
    ("receive and transmit lock, partner lock", r".", LINK + r"u_(core_lock|core_partner|tx_lock|tx_partner)" + SYNC,
     "sync", None, 0),
    ("pause (XOFF) and transmit buffer level", r".", LINK + r"u_tx_(pause|buffer)" + SYNC, "sync", None, 0),
    ("transmit request", r".", LINK + r"u_tx_request" + SYNC, "sync", None, 0),
    ("FIFO flush hold and clear", r".", LINK + r"u_(rx|tx)_flush(_peer)?\.u_(held|cleared|hold|clear)" + SYNC,
     "sync", None, 0),
    ("clock monitor toggle", r"ref_clk", LINK + r"u_monitor\.u_toggle" + SYNC, "sync", None, 0),
    ("receive domain reset", r"_rx_sclk",
     LINK + r"u_rx_reset\.(u_chain" + SYNC + r"|early_TRELLIS_FF_Q$|g_copy\[\d+\]\.copy_TRELLIS_FF_Q$)", "reset", None, 0),
    ("transmit domain reset", r"_tx_sclk", LINK + r"u_tx_reset" + SYNC, "reset", None, 0),
    ("edge clock stop and divider reset", r".", LINK + r"u_(rx|tx)_io\.u_(eclk|divider)$", "reset", None, 0),
    ("gearing reset", r"_sclk", r"(host|line)_(rx|tx)_(data\[\d\]|frame|clk)\$tr_io\$IOL$", "reset", None, 0),
]

problems = []


def fail(message):
    problems.append(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    sta_dir, routed_path, sdc_path = sys.argv[1:4]
    label = sys.argv[4] if len(sys.argv) > 4 else sta_dir
    module = json.load(open(routed_path))["modules"]["top"]
    cells = module["cells"]
    arcs = json.load(open(sta_dir + "/arcs.json"))
    variant = {}
    for line in open(sta_dir + "/cells.tsv"):
        name, _, var, _ = line.rstrip("\n").split("\t")
        variant[name] = var

    # clock source pins and periods from the SDC
    sdc = open(sdc_path).read().replace("\\\n", " ")
    clock_of_pin, period = {}, {}
    for m in re.finditer(r"create_clock -name (\S+) -period ([0-9.]+) \[get_pins \{([^}]+)\}\]", sdc):
        clock_of_pin[m.group(3)] = m.group(1)
        period[m.group(1)] = float(m.group(2))
    for m in re.finditer(r"create_generated_clock -name (\S+) -master_clock (\S+) -divide_by (\d+)"
                         r"\s+-source \[get_pins \{[^}]+\}\] \[get_pins \{([^}]+)\}\]", sdc):
        clock_of_pin[m.group(4)] = m.group(1)
        period[m.group(1)] = period[m.group(2)] * int(m.group(3))
    if not clock_of_pin:
        sys.exit("cdc: no clocks read from " + sdc_path)
    group = {}
    m = re.search(r"set_clock_groups -asynchronous(.*)", sdc, re.S)
    for index, members in enumerate(re.findall(r"-group \{([^}]+)\}", m.group(1) if m else "")):
        for clock in members.split():
            group[clock] = index

    # connectivity
    driver, sinks = {}, defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if not bits or not isinstance(bits[0], int):
                continue
            if cell["port_directions"].get(pin) == "output":
                driver[bits[0]] = (name, pin)
            else:
                sinks[bits[0]].append((name, pin))
    port_bits = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                port_bits[bit] = port

    def net(name, pin):
        bits = cells[name]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def comb_arcs(name):
        info = arcs[variant[name]]
        return [(a, b) for a, b in info["arcs"] if a not in info["clocks"]]

    def is_dpram(name):
        return cells[name]["type"] == "TRELLIS_COMB" and cells[name]["parameters"].get("MODE") == "DPRAM"

    # clock of a clock pin, through buffers back to an SDC source pin
    clock_cache = {}

    def clock_at(name, pin):
        key = (name, pin)
        if key in clock_cache:
            return clock_cache[key]
        result = None
        bit = net(name, pin)
        seen = set()
        while bit is not None and bit in driver and bit not in seen:
            seen.add(bit)
            source, out_pin = driver[bit]
            if "%s/%s" % (source, out_pin) in clock_of_pin:
                result = clock_of_pin["%s/%s" % (source, out_pin)]
                break
            inputs = [a for a, b in comb_arcs(source) if b == out_pin]
            if cells[source]["type"] == "DCCA":
                inputs = ["CLKI"]
            if len(inputs) != 1:
                break
            bit = net(source, inputs[0])
        clock_cache[key] = result
        return result

    # launch clocks of every net: register outputs, then forward through logic
    launch = defaultdict(set)
    pending = []
    for name, cell in cells.items():
        info = arcs[variant[name]]
        for source, sink in info["arcs"]:
            if source in info["clocks"]:
                bit = net(name, sink)
                clock = clock_at(name, source)
                if bit is not None and clock:
                    launch[bit].add(clock)
                    pending.append(bit)
        if is_dpram(name):
            clock = clock_at(name, "WCK")
            bit = net(name, "F")
            if clock and bit is not None:
                launch[bit].add(clock)
                pending.append(bit)
    for bit, port in port_bits.items():
        launch[bit].add("port " + port)
        pending.append(bit)
    through = defaultdict(list)
    for name in cells:
        for source, sink in comb_arcs(name):
            through[(name, source)].append(sink)
    while pending:
        bit = pending.pop()
        for name, pin in sinks.get(bit, []):
            for out_pin in through.get((name, pin), []):
                out_bit = net(name, out_pin)
                if out_bit is None or launch[bit] <= launch[out_bit]:
                    continue
                launch[out_bit] |= launch[bit]
                pending.append(out_bit)

    # delays from the SDF, min and max in ns
    wire, cell_arc = {}, {}
    wire_re = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):\d+:(\d+)\)")
    instance = None
    for line in open(sta_dir + "/timing.sdf"):
        m = wire_re.search(line)
        if m:
            wire[(unescape(m.group(1)), unescape(m.group(2)))] = (int(m.group(3)) / 1e3, int(m.group(4)) / 1e3)
            continue
        m = re.search(r"\(INSTANCE (.*)\)", line)
        if m:
            instance = unescape(m.group(1).strip())
            continue
        m = re.search(r"\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\)", line)
        if m:
            cell_arc[(instance, m.group(1), m.group(2))] = (int(m.group(3)) / 1e3, int(m.group(4)) / 1e3)

    def wire_delay(bit, name, pin):
        source = driver.get(bit)
        if source is None:
            return (0.0, 0.0)
        return wire.get(("%s/%s" % source, "%s/%s" % (name, pin)), (0.0, 0.0))

    # earliest and latest arrival at a pin from registers of one clock
    arrival_cache = {}

    def arrival(name, pin, clock):
        key = (name, pin, clock)
        if key in arrival_cache:
            return arrival_cache[key]
        arrival_cache[key] = None
        bit = net(name, pin)
        result = None
        if bit is not None and clock in launch[bit] and bit in driver:
            source, out_pin = driver[bit]
            w = wire_delay(bit, name, pin)
            info = arcs[variant[source]]
            candidates = []
            for a, b in info["arcs"]:
                if b != out_pin:
                    continue
                d = cell_arc.get((source, a, b), (0.0, 0.0))
                if a in info["clocks"]:
                    if clock_at(source, a) == clock:
                        candidates.append((d[0], d[1], [source]))
                else:
                    upstream = arrival(source, a, clock)
                    if upstream:
                        candidates.append((upstream[0] + d[0], upstream[1] + d[1], upstream[2]))
            if is_dpram(source) and clock_at(source, "WCK") == clock:
                candidates.append((0.0, 0.0, [source]))
            if candidates:
                result = (min(c[0] for c in candidates) + w[0], max(c[1] for c in candidates) + w[1],
                          sorted({s for c in candidates for s in c[2]}))
        arrival_cache[key] = result
        return result

    # crossings at every checked input
    found = []
    unclocked = set()
    for name, cell in cells.items():
        info = arcs[variant[name]]
        for data, _, clock_pin in info["checks"]:
            capture = clock_at(name, clock_pin)
            bit = net(name, data)
            if capture is None and net(name, clock_pin) is not None:
                unclocked.add(name)
            if capture is None or bit is None:
                continue
            for source in sorted(launch[bit]):
                if source.startswith("port ") or source == capture:
                    continue
                if group.get(source) == group.get(capture) and source in group:
                    continue
                found.append((name, data, source, capture))

    lines = []
    matched = defaultdict(list)
    # clock controls without an SDF check, taken in the clock they control
    from_ports = defaultdict(int)
    for name, cell in cells.items():
        controls = {"ECLKSYNCB": ("ECLKI", ["STOP"]), "CLKDIVF": ("CLKI", ["RST", "ALIGNWD"])}
        if cell["type"] not in controls:
            continue
        clock_pin, pins = controls[cell["type"]]
        bit = net(name, clock_pin)
        capture = None
        if bit is not None and bit in driver:
            capture = clock_of_pin.get("%s/%s" % driver[bit])
            if capture is None:
                capture = clock_at(*driver[bit]) if driver[bit][1] != "O" else None
        for pin in pins:
            bit = net(name, pin)
            if bit is None:
                continue
            for source in sorted(launch[bit]):
                if not source.startswith("port ") and source != capture:
                    found.append((name, pin, source, capture or "edge clock"))
    for name, cell in cells.items():
        info = arcs[variant[name]]
        for data, _, clock_pin in info["checks"]:
            bit = net(name, data)
            if bit is None:
                continue
            for source in launch[bit]:
                if source.startswith("port "):
                    from_ports[source[5:]] += 1

    if unclocked:
        fail("%d registers with no traced clock, first %s" % (len(unclocked), sorted(unclocked)[0]))
    undocumented = defaultdict(int)
    for name, data, source, capture in found:
        hits = [entry for entry in CROSSINGS if re.match(entry[2], name) and re.search(entry[1], capture)]
        if len(hits) != 1:
            key = re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+$", "", name))
            undocumented[(key, re.sub(r"\d+$", "", data), source, capture, len(hits))] += 1
            continue
        matched[hits[0][0]].append((name, data, source, capture))
    for (key, data, source, capture, hits), count in sorted(undocumented.items()):
        fail("%s -> %s at %d pins %s/%s %s" % (
            source, capture, count, key, data, "not documented" if not hits else "in several entries"))

    details = []
    lines.append("Clock crossings of %s" % label)
    lines.append("")
    lines.append("%-40s %-26s %5s %-6s %8s %8s %s" % ("Crossing", "Clocks", "Pins", "Kind", "ns", "Bound", "Result"))
    for title, _, _, kind, handshake, stages in CROSSINGS:
        members = matched.get(title, [])
        if not members:
            lines.append("%-40s %-26s %5d %-6s %8s %8s %s" % (title, "-", 0, kind, "-", "-", "not found"))
            fail("documented crossing '%s' not found" % title)
            continue
        # one bus per register group and clock pair
        buses = defaultdict(list)
        for name, data, source, capture in members:
            key = re.sub(r"(g_sync|data)\[\d+\]", r"\1[*]", name) if kind == "gray" else kind
            buses[(key, source, capture)].append((name, data))
        worst = None
        for (key, source, capture), bits in sorted(buses.items()):
            times = []
            for name, data in bits:
                a = arrival(name, data, source)
                if a is None:
                    fail("no arrival from %s at %s/%s" % (source, name, data))
                    continue
                times.append(a)
            if not times:
                continue
            bound = None
            if kind == "gray":
                measure = max(t[1] for t in times) - min(t[0] for t in times)
                bound = period[capture]
            else:
                measure = max(t[1] for t in times)
            if kind == "held":
                flops = [n for n in cells if re.match(handshake, n)]
                request = [arrival(n, "M", source) or arrival(n, "DI", source) for n in flops]
                request = [r for r in request if r]
                if not request:
                    fail("%s: no handshake flop %s from %s" % (title, handshake, source))
                    continue
                bound = min(r[0] for r in request) + (stages - 1) * period[capture]
            if bound is not None and measure >= bound:
                fail("%s: %s %.3f ns against %.3f ns" % (title, key, measure, bound))
            if kind in ("gray", "held"):
                details.append("  %-56s %-24s %3d bits %7.3f ns, bound %7.3f" % (
                    re.sub(r"\.chain_TRELLIS_FF_Q.*", "", key) if kind == "gray" else title,
                    "%s>%s" % (source, capture), len(bits), measure, bound))
            margin = (bound - measure) if bound is not None else float("inf")
            if worst is None or margin < worst[2]:
                worst = (measure, bound, margin)
        clocks = sorted({"%s>%s" % (m[2], m[3]) for m in members})
        lines.append("%-40s %-26s %5d %-6s %8.3f %8s %s" % (
            title, clocks[0] if len(clocks) == 1 else "%d clock pairs" % len(clocks), len(members), kind,
            worst[0], "%.3f" % worst[1] if worst[1] is not None else "-",
            "-" if worst[1] is None else "PASS" if worst[0] < worst[1] else "FAIL"))
    lines.append("")
    lines.append("Register inputs reached from input ports, not a clock domain: " + ", ".join(
        "%s %d" % item for item in sorted(from_ports.items())))
    lines.append("")
    lines.append("Gray pointers (skew between bits) and held buses (latest bit against the handshake)")
    lines.extend(details)
    lines.append("")
    for problem in problems[:400]:
        lines.append("FAIL: " + problem)
    if len(problems) > 400:
        lines.append("FAIL: %d more" % (len(problems) - 400))
    lines.append("CDC %s" % ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(sta_dir + "/cdc.txt", "w") as f:
        f.write(text)
    sys.stdout.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
