#!/usr/bin/env python3
"""Which nets and units keep router1 busy: reads nextpnr-ecp5's --debug-router output on stdin
and counts the arcs that router1 routes, and the nets that it rips up, by net and by unit.

Router1 (nextpnr 0.11) writes "Routing arc N on net NAME (M arcs total):" for every arc that it
takes from its queue, and "ripup net NAME" for every net that a route displaces. Each such
line is one step of the IterCnt column in its progress table. Arcs routed after the first AFTER
are counted apart, since those are the ones that keep the queue long.

usage: nextpnr-ecp5 ... --debug-router | router1_queue.py OUT.md [AFTER]

OUT.md is written again every 100,000 arcs and at the end of the input, so that a run stopped
by hand still leaves its counts. The script fails if no arc line was read.
"""
import collections
import re
import sys
import time

ARC = re.compile(r"Routing arc (\d+) on net (.+) \((\d+) arcs total\):\s*$")
RIPUP = re.compile(r"^\s*ripup net (.+?)\s*$")
PROGRESS = re.compile(r"^Info:\s+(\d+) \|")


def unit(name):
    parts = name.split(".")
    if parts[0] in ("u_seal_pipe", "u_open_pipe") and len(parts) > 2 and parts[1] == "u_gcm":
        side = "seal" if parts[0] == "u_seal_pipe" else "open"
        if parts[2] == "ghash":
            return side + " GHASH"
        if parts[2].startswith("g_round"):
            return side + " rounds"
        return side + " cipher control"
    if parts[0] == "u_open_pipe" and len(parts) > 1 and parts[1] == "u_classifier":
        return "open classifier"
    if parts[0].startswith("$"):
        return "other"
    return parts[0]


def write(path, state, final):
    arcs, late, rip, late_rip, fanout, after, start, progress = state

    # some router1 builds print no ripup line; a zero would then be read as no ripup
    def ripped(count):
        return str(count) if rip else "no ripup lines"
    with open(path + ".tmp", "w") as out:
        out.write("# router1 queue by net and unit (flow/router1_queue.py)\n\n")
        out.write("%s after %.0f s: %d arcs routed, %d after the first %d; last progress line at IterCnt %s\n\n"
                  % ("End of input" if final else "Running count", time.time() - start,
                     sum(arcs.values()), sum(late.values()), after, progress or "none"))
        for title, counter, other in (("Arcs routed after the first %d, by unit" % after, late, late_rip),
                                      ("Arcs routed from the start, by unit", arcs, rip)):
            by_unit = collections.Counter()
            rips = collections.Counter()
            for net, n in counter.items():
                by_unit[unit(net)] += n
            for net, n in other.items():
                rips[unit(net)] += n
            total = sum(by_unit.values()) or 1
            out.write("## %s\n\n| Unit | Arcs | Share | Nets ripped up |\n|---|---|---|---|\n" % title)
            for name, n in by_unit.most_common(20):
                out.write("| %s | %d | %.1f %% | %s |\n" % (name, n, 100.0 * n / total, ripped(rips[name])))
            out.write("\n")
        out.write("## Nets routed most often after the first %d arcs\n\n| Net | Arcs of net | Routed | Ripped up |\n|---|---|---|---|\n" % after)
        for net, n in late.most_common(40):
            out.write("| %s | %d | %d | %s |\n" % (net, fanout.get(net, 0), n, ripped(late_rip[net])))
    import os
    os.replace(path + ".tmp", path)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    after = int(sys.argv[2]) if len(sys.argv) == 3 else 1000000
    arcs, late = collections.Counter(), collections.Counter()
    rip, late_rip = collections.Counter(), collections.Counter()
    fanout = {}
    seen = 0
    progress = None
    start = time.time()
    state = (arcs, late, rip, late_rip, fanout, after, start, None)
    for line in sys.stdin:
        if "Routing arc" in line:
            match = ARC.search(line)
            if not match:
                sys.exit("router1_queue.py: unparsed arc line: %r" % line)
            net = match.group(2)
            fanout[net] = int(match.group(3))
            arcs[net] += 1
            seen += 1
            if seen > after:
                late[net] += 1
            if seen % 100000 == 0:
                write(path, (arcs, late, rip, late_rip, fanout, after, start, progress), False)
        elif "ripup net" in line:
            match = RIPUP.match(line)
            if not match:
                sys.exit("router1_queue.py: unparsed ripup line: %r" % line)
            rip[match.group(1)] += 1
            if seen > after:
                late_rip[match.group(1)] += 1
        elif line.startswith("Info:") and "|" in line:
            match = PROGRESS.match(line)
            if match:
                progress = match.group(1)
    if not seen:
        sys.exit("router1_queue.py: no router1 arc line in the input")
    write(path, (arcs, late, rip, late_rip, fanout, after, start, progress), True)


if __name__ == "__main__":
    main()
