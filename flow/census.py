#!/usr/bin/env python3
"""Census of the failing setup endpoints of a routed run, by unit and cause.

Reads the worst path to every failing endpoint from flow/sta.sh's
fail_setup.json. A path can have several kinds, and each table counts it once
under every kind that it has. The kinds are:

  bram    the path starts at a block RAM output (DP16KD clock to output)
  secded  a cell on the path belongs to a SECDED decoder, by the decoder's
          instance name or src attribute, or by the name of a net at its ports
          (synthesis names the decoder's LUTs after those nets)
  bus     the path starts in one unit and ends in another
  fanout  a net on the path drives more than 32 loads
  detour  a net on the path takes at least twice the median routed delay of
          all connections of the design over the same Manhattan distance, and
          at least 0.5 ns more (slice-internal connections left out of both)

usage: census.py STA_DIR ROUTED.json [LABEL]
"""
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

FANOUT = 32
DETOUR_RATIO = 2.0
DETOUR_EXCESS = 0.5

# slice-internal connections, which never use general routing
DEDICATED = {"DI", "FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}

# nets at the ports of each SECDED decoder, by the instance path of its parent
DECODER_NETS = {
    "u_seal_store": ["read_data", "read_corrected", "read_uncorrectable"],
    "u_seal_classifier": ["read_row", "read_corrected", "read_uncorrectable"],
    "u_open_pipe.u_classifier": ["read_row", "read_corrected", "read_uncorrectable"],
    "u_replay_tracker": ["entry", "word_corrected", "word_uncorrectable"],
    "u_statistics": ["count", "count_corrected", "count_uncorrectable"],
    "u_key_epoch": ["state_read", "state_corrected", "state_uncorrectable",
                    "row", "row_corrected", "row_uncorrectable"],
    "u_send_counters": ["word", "word_corrected", "word_uncorrectable"],
    "u_hold_buffer": ["check_data", "syndrome", "syndrome_next", "parity", "flip",
                      "read_data", "corrected", "uncorrectable"],
}
SECDED_NAME = re.compile(
    r"^(?:%s)\.(?:[a-z_]+\[\d+\]\.)?(?:%s)(?:_(?:LUT4|TRELLIS|CCU2C|PFUMX|L6MUX)|\$|$)" % (
        "|".join(re.escape(p) for p in DECODER_NETS),
        "|".join(sorted({n for nets in DECODER_NETS.values() for n in nets}, key=len, reverse=True))))
LINK_DECODER = re.compile(r"^u_(host|line)_link\.u_decode\.")

KINDS = ("bram", "secded", "bus", "fanout", "detour")


def unit(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "top"


def distance_bin(d):
    for limit in (0, 1, 2, 4, 8, 16, 32, 64):
        if d <= limit:
            return limit
    return 999


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    sta_dir, routed_path = sys.argv[1:3]
    label = sys.argv[3] if len(sys.argv) > 3 else sta_dir

    cells = json.load(open(routed_path))["modules"]["top"]["cells"]
    loads = Counter()
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and bits and isinstance(bits[0], int):
                loads[bits[0]] += 1

    place = {}
    for line in open(sta_dir + "/cells.tsv"):
        name, _, _, bel = line.rstrip("\n").split("\t")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            place[name] = (int(m.group(1)), int(m.group(2)))

    # median routed delay of every connection by Manhattan distance
    by_distance = defaultdict(list)
    wire = re.compile(r"\(INTERCONNECT (\S+)/\S+ (\S+)/(\S+) \((\d+):\d+:(\d+)\)")
    for line in open(sta_dir + "/timing.sdf"):
        m = wire.search(line)
        if not m or m.group(5) == "0" or m.group(3) in DEDICATED:
            continue
        source, sink = unescape(m.group(1)), unescape(m.group(2))
        if source in place and sink in place:
            (x0, y0), (x1, y1) = place[source], place[sink]
            by_distance[distance_bin(abs(x0 - x1) + abs(y0 - y1))].append(int(m.group(5)) / 1000.0)
    if not by_distance:
        sys.exit("census: no routed connections read from timing.sdf")
    median = {d: statistics.median(v) for d, v in by_distance.items()}

    try:
        checks = json.load(open(sta_dir + "/fail_setup.json"))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("census: cannot read fail_setup.json: %s" % error)

    rows = defaultdict(lambda: {"count": 0, "worst": 0.0, **{k: 0 for k in KINDS}})
    by_clock = defaultdict(lambda: {"count": 0, "worst": 0.0, "none": 0, **{k: 0 for k in KINDS}})
    combos = defaultdict(Counter)
    net_paths = defaultdict(dict)
    for check in checks:
        clock = check["path_group"]
        path = check["source_path"]
        slack = check["slack"] * 1e9
        start = path[0]["instance"]
        end = check["endpoint"].rsplit("/", 1)[0]
        kinds = set()
        if path[0]["cell"].startswith("DP16KD"):
            kinds.add("bram")
        if unit(start) != unit(end):
            kinds.add("bus")
        for point in path:
            instance = point["instance"]
            cell = cells.get(instance, {})
            if (SECDED_NAME.match(instance)
                    or (".u_decode." in instance and not LINK_DECODER.match(instance))
                    or "secded" in cell.get("attributes", {}).get("src", "")):
                kinds.add("secded")
        # Path points alternate driver pin, sink pin; a sink follows its driver. A port's own
        # point has no net, and its link to the pad cell is not routed.
        for driver, sink in zip(path, path[1:]):
            if "net" not in driver or driver["net"] != sink.get("net") or driver["instance"] == sink["instance"]:
                continue
            bit = int(driver["net"][1:]) if re.fullmatch(r"n\d+", driver["net"]) else None
            key = (clock, driver["pin"])
            if bit is not None and loads[bit] > FANOUT:
                kinds.add("fanout")
                net_paths[key]["fanout"] = loads[bit]
            a, b = place.get(driver["instance"]), place.get(sink["instance"])
            if a and b and sink["pin"].rsplit("/", 1)[1] not in DEDICATED:
                delay = (sink["arrival"] - driver["arrival"]) * 1e9
                manhattan = abs(a[0] - b[0]) + abs(a[1] - b[1])
                expected = median.get(distance_bin(manhattan))
                if expected and delay >= DETOUR_RATIO * expected and delay - expected >= DETOUR_EXCESS:
                    kinds.add("detour")
                    net_paths[key]["detour"] = max(net_paths[key].get("detour", (0, 0)), (delay, manhattan))
            if key in net_paths:
                net_paths[key]["paths"] = net_paths[key].get("paths", 0) + 1
                net_paths[key]["loads"] = loads[bit] if bit is not None else 0
        for table, key in ((rows, (clock, unit(start), unit(end))), (by_clock, clock)):
            entry = table[key]
            entry["count"] += 1
            entry["worst"] = min(entry["worst"], slack)
            for kind in kinds:
                entry[kind] += 1
        if not kinds:
            by_clock[clock]["none"] += 1
        combos[clock]["+".join(k for k in KINDS if k in kinds) or "none"] += 1

    out = []
    out.append("Failing setup endpoints of %s by clock (a path counts under every kind it has)" % label)
    out.append("")
    out.append("%-13s %6s %8s %6s %6s %6s %6s %6s %6s" % (
        "Clock", "Ends", "Worst", "bram", "secded", "bus", "fanout", "detour", "none"))
    for clock, e in sorted(by_clock.items()):
        out.append("%-13s %6d %8.3f %6d %6d %6d %6d %6d %6d" % (
            clock, e["count"], e["worst"], e["bram"], e["secded"], e["bus"], e["fanout"],
            e["detour"], e["none"]))
    out.append("")
    out.append("By source and destination unit (rows of 1 % of a clock's endpoints or more)")
    out.append("")
    out.append("%-13s %-20s %-20s %6s %8s %6s %6s %6s %6s %6s" % (
        "Clock", "From", "To", "Ends", "Worst", "bram", "secded", "bus", "fanout", "detour"))
    for clock in sorted(by_clock):
        total = by_clock[clock]["count"]
        other = {"count": 0, "worst": 0.0, **{k: 0 for k in KINDS}}
        for (c, source, sink), e in sorted(rows.items(), key=lambda item: -item[1]["count"]):
            if c != clock:
                continue
            if e["count"] * 100 < total:
                other["count"] += e["count"]
                other["worst"] = min(other["worst"], e["worst"])
                for k in KINDS:
                    other[k] += e[k]
                continue
            out.append("%-13s %-20s %-20s %6d %8.3f %6d %6d %6d %6d %6d" % (
                clock, source, sink, e["count"], e["worst"], e["bram"], e["secded"], e["bus"],
                e["fanout"], e["detour"]))
        if other["count"]:
            out.append("%-13s %-41s %6d %8.3f %6d %6d %6d %6d %6d" % (
                clock, "other pairs", other["count"], other["worst"], other["bram"],
                other["secded"], other["bus"], other["fanout"], other["detour"]))
    out.append("")
    out.append("Combinations of kinds, most frequent first")
    for clock in sorted(combos):
        out.append("  %-13s %s" % (clock, ", ".join("%s %d" % item for item in combos[clock].most_common(6))))
    out.append("")
    out.append("Nets flagged on the most failing paths (loads; longest flagged connection, ns over tiles)")
    flagged = sorted(((v.get("paths", 0), k, v) for k, v in net_paths.items() if v.get("paths")),
                     key=lambda item: -item[0])
    for count, (clock, pin), v in flagged[:8]:
        detour = v.get("detour")
        out.append("  %-13s %5d paths  %s  loads %d%s" % (
            clock, count, pin, v["loads"],
            "; detour %.2f ns over %d" % detour if detour else ""))
    out.append("")
    out.append("Median routed delay by Manhattan distance (ns, all connections): " + ", ".join(
        "%s %.2f" % ("<=%d" % d if d < 999 else ">64", median[d]) for d in sorted(median)))
    text = "\n".join(out) + "\n"
    with open(sta_dir + "/census.txt", "w") as f:
        f.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
