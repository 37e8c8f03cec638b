#!/usr/bin/env python3
"""SPI port path delays of a routed run, from the files that flow/sta.sh leaves in
its output folder, for rewriting the Management SPI budget of doc/io_timing.rst.

usage: spi_delays.py STA_DIR [SDC]
"""
import json
import os
import re
import subprocess
import sys

PORTS = [("spi_miso", "out"), ("spi_mosi", "in"), ("spi_cs_n", "in")]

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def ns(seconds):
    return seconds * 1e9


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    out = os.path.abspath(sys.argv[1])
    sdc = os.path.abspath(sys.argv[2] if len(sys.argv) == 3 else os.path.join(root, "flow/tse.sdc"))
    for name in ("cells.lib", "netlist.v", "timing.sdf", "cells.tsv"):
        if not os.path.exists(os.path.join(out, name)):
            sys.exit("spi_delays: %s has no %s; run make sta first" % (out, name))

    delays = {}
    text = open(sdc).read()
    for kind, edge, bound, value, port in re.findall(
            r"^set_(input|output)_delay -clock spi_sck (-clock_fall )?-(max|min) (-?[0-9.]+) \[get_ports (\S+)\]$",
            text, re.M):
        delays[(port, bound)] = float(value)

    work = os.path.join(out, "spi_delays")
    os.makedirs(work, exist_ok=True)
    script = [
        "set_operating_conditions -analysis_type on_chip_variation",
        "read_liberty %s/cells.lib" % out,
        "read_verilog %s/netlist.v" % out,
        "link_design top",
        "read_sdf %s/timing.sdf" % out,
        "read_sdc %s" % sdc,
    ]
    # Several paths per endpoint, because the worst one to MISO can be the CS_n enable path, which
    # has no register, and the register path must still be found behind it.
    for port, direction in PORTS:
        side = "-to" if direction == "out" else "-from"
        script.append("report_checks %s [get_ports %s] -path_delay min_max -group_path_count 100 -endpoint_path_count 10 -format json > %s/%s.json"
                      % (side, port, work, port))
    script.append("report_checks -from [get_ports spi_cs_n] -to [get_ports spi_miso] -path_delay max "
                  "-format json > %s/enable.json" % work)
    with open(os.path.join(work, "delays.tcl"), "w") as f:
        f.write("\n".join(script) + "\n")
    run = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(work, "delays.tcl")],
                         stdin=subprocess.DEVNULL, capture_output=True, text=True)
    with open(os.path.join(work, "sta.log"), "w") as f:
        f.write(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^(Warning|Error)", run.stdout + run.stderr, re.M):
        sys.exit("spi_delays: OpenSTA failed or warned, see %s/sta.log" % work)

    site = {}
    for line in open(os.path.join(out, "cells.tsv")):
        cell, _, _, bel = line.rstrip("\n").split("\t")
        site[cell] = "/".join(bel.split("/")[:2])

    # OpenSTA writes four significant digits to JSON, so arrivals near 20 ns are good to 0.01 ns
    print("SPI port paths of %s against spi_sck, in ns." % out)
    print("Clock: the SCK network at the register as far as the SDF holds it (pad cell to DCCA).")
    print("Data: register clock pin to the MISO pad cell, or pad cell to the register pin.")
    print("Lib: the register's setup or hold time. I/O delay: the SDC's value.")
    print()
    print("Port      Check  Edges      Clock   Data   Lib  I/O delay  Slack  Register (site)")
    missing = []
    for port, direction in PORTS:
        checks = json.load(open(os.path.join(work, port + ".json")))["checks"]
        for bound in ("max", "min"):
            # register paths only; the CS_n to MISO enable path is printed below
            register_side = "source_clock_path" if direction == "out" else "target_clock_path"
            found = [c for c in checks if c["path_type"] == bound and register_side in c]
            if not found:
                if (port, bound) in delays:
                    missing.append("%s %s" % (port, bound))
                continue
            check = min(found, key=lambda c: c["slack"])
            if direction == "out":
                clock_path = check["source_clock_path"]
                register = check["startpoint"].rsplit("/", 1)[0]
                data = ns(check["data_arrival_time"] - clock_path[-1]["arrival"])
                margin = 0.0
            else:
                clock_path = check["target_clock_path"]
                register = check["endpoint"].rsplit("/", 1)[0]
                data = ns(check["data_arrival_time"] - check["source_path"][0]["arrival"])
                margin = ns(check["margin"])
            clock = ns(clock_path[-1]["arrival"] - clock_path[0]["arrival"])
            print("%-8s  %-5s  %-9s  %5.2f  %5.2f  %4.2f  %9.2f  %5.2f  %s (%s)" % (
                port, "setup" if bound == "max" else "hold",
                "%s>%s" % (check["source_clock_edge"], check["target_clock_edge"]),
                clock, data, margin, delays.get((port, bound), float("nan")), ns(check["slack"]),
                register, site.get(register, "?")))
    print()
    enable = json.load(open(os.path.join(work, "enable.json")))["checks"]
    if enable:
        path = enable[0]["source_path"]
        print("CS_n pad cell to the MISO enable (pad cell T): %.2f ns, pads %s and %s" % (
            ns(path[-1]["arrival"] - path[0]["arrival"]),
            site.get("spi_cs_n$tr_io", "?"), site.get("spi_miso$tr_io", "?")))
    else:
        missing.append("CS_n to MISO enable")
    if missing:
        sys.exit("spi_delays: no path for %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
