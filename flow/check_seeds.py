#!/usr/bin/env python3
"""Clocks of a set of full-device runs; usage: check_seeds.py RUNDIR STA_PREFIX COMMITTED_SEED OTHER_SEED...

Passes when every clock of the design is reported in every run and, on the committed seed and on
at least one of the others, every clock meets setup and hold in flow/sta.sh's report
(STA_PREFIX_SEED/report.txt, OpenSTA with the SDC's clock uncertainty) and setup in nextpnr's log
(RUNDIR/pnr_SEED.log, without uncertainty), which is shown beside it. The report's verdict also
takes in the ports: every SPI port path timed against the SDC's I/O delays with no negative
slack, and every other port a clock or listed as untimed."""
import os
import re
import sys

# every clock of the design, as nextpnr names its global net
CLOCKS = {
    "core": ("$glbnet$clk", "core_clk"),
    "host receive SCLK": ("$glbnet$u_host_link.rx_sclk", "host_rx_sclk"),
    "host transmit SCLK": ("$glbnet$u_host_link.tx_sclk", "host_tx_sclk"),
    "line receive SCLK": ("$glbnet$u_line_link.rx_sclk", "line_rx_sclk"),
    "line transmit SCLK": ("$glbnet$u_line_link.tx_sclk", "line_tx_sclk"),
    "ref_clk": ("$glbnet$ref_clk$TRELLIS_IO_IN", "ref_clk"),
    "spi_sck": ("$glbnet$spi_sck$TRELLIS_IO_IN", "spi_sck"),
}


def clocks_of(log):
    text = open(log).read()
    if "Program finished normally" not in text:
        return None, "did not finish"
    found = re.findall(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    final = {}
    for name, achieved, verdict, target in found:
        final[name] = (float(achieved), verdict == "PASS", float(target))
    return final, None


def sta_of(prefix, seed):
    """{SDC clock: (setup WNS, setup failing, hold WNS, hold failing, MHz)}, the worst port
    slacks and the verdict of flow/sta_report.py's report, or None when the run has no report."""
    path = "%s_%s/report.txt" % (prefix, seed)
    if not os.path.exists(path):
        return None
    text = open(path).read()
    rows = re.findall(r"^(\S+) +[0-9.]+ +[0-9.]+ / [0-9.]+ +(-?[0-9.]+) +(\d+) +(-?[0-9.]+) +(\d+) +(\S+) ", text, re.M)
    verdict = re.search(r"^STA (PASS|FAIL)", text, re.M)
    ports = re.search(r"^Timed ports: (?:worst setup (-?[0-9.]+) ns \(\S+\), worst hold (-?[0-9.]+|-) ns|none$)",
                      text, re.M)
    if not rows or not verdict or not ports:
        raise SystemExit("unparsed STA report %s" % path)
    table = {name: (float(ws), int(fs), float(wh), int(fh), mhz) for name, ws, fs, wh, fh, mhz in rows}
    port_slack = "%s / %s ns" % ports.group(1, 2) if ports.group(1) else "none"
    return table, port_slack, verdict.group(1) == "PASS"


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.splitlines()[0])
    run, prefix, committed, others = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    met = {}
    print("Each cell: OpenSTA MHz with the uncertainty (nextpnr MHz without it) against the target.")
    print()
    print("| Seed | " + " | ".join(CLOCKS) + " | worst hold | ports, setup / hold | STA |")
    print("|---" * (len(CLOCKS) + 4) + "|")
    for seed in [committed] + others:
        log = os.path.join(run, "pnr_%s.log" % seed)
        if not os.path.exists(log):
            print("| %s | no log |" % seed)
            met[seed] = False
            continue
        final, problem = clocks_of(log)
        if problem:
            print("| %s | %s |" % (seed, problem))
            met[seed] = False
            continue
        sta = sta_of(prefix, seed)
        if sta is None:
            print("| %s | no OpenSTA report |" % seed)
            met[seed] = False
            continue
        table, port_slack, sta_pass = sta
        cells = []
        good = sta_pass
        for label, (net, sdc_name) in CLOCKS.items():
            if net not in final or sdc_name not in table:
                cells.append("not reported")
                good = False
                continue
            achieved, passed, target = final[net]
            setup_wns, setup_fail, hold_wns, hold_fail, sta_mhz = table[sdc_name]
            clock_met = passed and setup_fail == 0 and hold_fail == 0
            cells.append("%s (%.2f) of %.2f%s" % (sta_mhz, achieved, target, "" if clock_met else " FAIL"))
            good &= clock_met
        worst_hold = min(row[2] for row in table.values())
        cells.append("%.3f ns" % worst_hold)
        cells.append(port_slack)
        cells.append("PASS" if sta_pass else "FAIL")
        met[seed] = good
        print("| %s | %s |" % (seed, " | ".join(cells)))
    verdict = met[committed] and any(met[s] for s in others)
    print()
    print("committed seed %s %s; %d of %d other seeds met" %
          (committed, "met" if met[committed] else "not met", sum(met[s] for s in others), len(others)))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
