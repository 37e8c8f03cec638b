#!/usr/bin/env python3
"""Summarize a nextpnr log: clocks against their constraints, utilization and the worst path of each clock."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: summarize.py PNR.log")
    text = open(sys.argv[1]).read()
    clocks = re.findall(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    if not clocks:
        sys.exit("no clock report in %s" % sys.argv[1])
    # the last report is the one after routing
    final = {}
    for name, achieved, verdict, target in clocks:
        final[name] = (float(achieved), verdict, float(target))
    print("| Clock | Target MHz | Achieved MHz | Result |")
    print("|---|---|---|---|")
    failed = 0
    for name, (achieved, verdict, target) in sorted(final.items()):
        print("| %s | %.2f | %.2f | %s |" % (name, target, achieved, verdict))
        failed += verdict != "PASS"
    usage = re.findall(r"Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO|EHXPLLL): +(\d+)/ *(\d+) +(\d+)%", text)
    if usage:
        print()
        print("| Resource | Used | Available | % |")
        print("|---|---|---|---|")
        seen = set()
        for name, used, total, percent in usage:
            if name in seen:
                continue
            seen.add(name)
            print("| %s | %s | %s | %s |" % (name, used, total, percent))
    # worst path of each clock in the last timing report: start, end, delay and its routing share
    paths = {}
    for block in re.split(r"\nInfo: Critical path report for ", text)[1:]:
        head = re.match(r"clock '([^']+)'", block)
        if not head:
            continue
        points = re.findall(r"Info: +\S+ +([0-9.]+) +([0-9.]+) (Source|Sink) (\S+)", block.split("\n\n")[0])
        split = re.search(r"([0-9.]+) ns logic, ([0-9.]+) ns routing", block)
        if points and split:
            paths[head.group(1)] = (points[0][3], points[-1][3], float(points[-1][1]),
                                    float(split.group(1)), float(split.group(2)))
    if paths:
        print()
        print("| Clock | Worst path from | to | ns | of it routing |")
        print("|---|---|---|---|---|")
        for name, (start, end, total, logic, wire) in sorted(paths.items()):
            print("| %s | %s | %s | %.2f | %.2f |" % (name, start, end, total, wire))
    routed = "Program finished normally" in text
    print()
    print("routing %s, %d of %d clocks failing" % ("finished" if routed else "did not finish", failed, len(final)))
    sys.exit(0 if routed and not failed else 1)


if __name__ == "__main__":
    main()
