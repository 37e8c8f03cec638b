#!/usr/bin/env python3
"""LUT levels in front of every 150 MHz flip-flop of the link harnesses.

In the whole design ABC maps the link logic against the core's deep paths
and trades depth for area, which took the receive decoder from 6 to 12 LUT
levels (runs 7t, 7t6 and 7t1). The harnesses are therefore mapped here with
a delay target far beyond any real path, which gives about the same trade,
and every flip-flop clocked by rx_sclk or tx_sclk must stay within the
limit of its harness.
"""
import json
import subprocess
import sys

MAPPED_TARGET_PS = 20000


def run_yosys(root, rtl, build, top, files):
    netlist = f"{build}/{top}.json"
    script = (
        f"read_slang -D SYNTHESIS --unroll-limit 1000000 --empty-blackboxes "
        f"/usr/local/share/yosys/ecp5/cells_bb.v --top {top} {' '.join(files)}; "
        f"synth_ecp5 -nowidelut -top {top} -run :map_luts; "
        f"techmap -map +/lattice/latches_map.v; "
        f"abc9 -W 300 -D {MAPPED_TARGET_PS}; clean; "
        f"synth_ecp5 -nowidelut -top {top} -run map_cells: -json {netlist}"
    )
    with open(f"{build}/{top}_synth.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=root, stdout=log,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    if result.returncode != 0:
        raise RuntimeError(f"yosys exit {result.returncode} for {top}, see {build}/{top}_synth.log")
    return netlist


def levels(netlist, clock):
    module = next(m for m in json.load(open(netlist))["modules"].values()
                  if m.get("attributes", {}).get("top"))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, port)

    depth = {}

    def bit_depth(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth:
            return depth[bit]
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        if kind == "LUT4":
            inputs, own = "ABCD", 1
        elif kind in ("PFUMX", "L6MUX21"):
            inputs, own = ("ALUT", "BLUT", "C0", "D0", "SD"), 0
        elif kind == "CCU2C":
            inputs = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")
            own = 0 if port == "COUT" else 1
        else:
            depth[bit] = 0
            return 0
        depth[bit] = 0
        worst = max(bit_depth(cell["connections"][p][0]) for p in inputs if p in cell["connections"])
        depth[bit] = worst + own
        return depth[bit]

    sys.setrecursionlimit(100000)
    result = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or clock not in names.get(cell["connections"]["CLK"][0], ()):
            continue
        worst = max(bit_depth(cell["connections"][p][0]) for p in ("DI", "CE", "LSR", "M")
                    if p in cell["connections"])
        result.append((worst, name))
    return result


def main():
    root, rtl, build = sys.argv[1:4]
    common = [f"{root}/rtl/common/tse_pkg.sv", f"{rtl}/link_pkg.sv", f"{root}/rtl/common/ram.sv",
              f"{root}/rtl/common/sync.sv", f"{rtl}/link_fifo.sv", f"{rtl}/link_flush.sv",
              f"{rtl}/link_clocking.sv", f"{rtl}/link_events.sv"]
    harnesses = [
        ("link_rx_ooc", "rx_sclk", 5, [f"{rtl}/link_rx_train.sv", f"{rtl}/link_rx_decode.sv",
                                       f"{rtl}/link_rx_core.sv", f"{rtl}/ooc/link_rx_ooc.sv"]),
        ("link_tx_ooc", "tx_sclk", 6, [f"{rtl}/link_tx_core.sv", f"{rtl}/link_tx_serial.sv",
                                       f"{rtl}/ooc/link_tx_ooc.sv"]),
    ]
    failed = False
    summary = []
    for top, clock, limit, files in harnesses:
        try:
            netlist = run_yosys(root, rtl, build, top, common + files)
            found = levels(netlist, clock)
        except (RuntimeError, OSError, StopIteration, KeyError, ValueError) as error:
            print(f"FAIL link_sclk_depth: {top}: {error}")
            return 1
        if not found:
            print(f"FAIL link_sclk_depth: no flip-flop on {clock} in {top}")
            return 1
        found.sort(reverse=True)
        summary.append(f"{clock} {found[0][0]} levels over {len(found)} flip-flops, limit {limit}")
        for worst, name in found:
            if worst <= limit:
                break
            failed = True
            print(f"  link_sclk_depth: {name} on {clock}: {worst} LUT levels")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} link_sclk_depth ({'; '.join(summary)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
