#!/usr/bin/env python3
"""Small PNG of a placement coloured by top-level unit, from the placement list that
flow/dump_placement.py writes or from nextpnr's routed JSON, or the placed SVG as used cells."""
import json
import re
import struct
import sys
import zlib

COLOURS = {
    "u_seal_pipe": (220, 60, 60), "u_open_pipe": (60, 90, 220), "u_host_link": (40, 170, 70),
    "u_line_link": (40, 170, 170), "u_seal_store": (230, 150, 40), "u_hold_buffer": (150, 80, 200),
    "u_seal_classifier": (240, 200, 40), "u_key_epoch": (120, 60, 20), "u_replay_tracker": (200, 40, 160),
    "u_reg_bus": (100, 100, 100), "u_send_counters": (20, 100, 60), "u_statistics": (160, 160, 40),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def from_svg(text, scale):
    box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    width, height = int(float(box.group(1)) / scale) + 1, int(float(box.group(2)) / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, fill in re.findall(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="(#[0-9A-Fa-f]{6})"', text):
        px, py = int(float(x) / scale), int(float(y) / scale)
        pixels[py][px] = (200, 40, 40)
    return width, height, pixels


def from_json(netlist, cell_size):
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")][0]
    points = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            unit = name.split(".")[0]
            points.append((int(match.group(1)), int(match.group(2)), COLOURS.get(unit, (170, 170, 170))))
    if not points:
        sys.exit("no placed cells in the netlist")
    width = (max(p[0] for p in points) + 1) * cell_size
    height = (max(p[1] for p in points) + 1) * cell_size
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, colour in points:
        for dy in range(cell_size):
            for dx in range(cell_size):
                pixels[y * cell_size + dy][x * cell_size + dx] = colour
    return width, height, pixels


def from_list(lines, cell_size):
    points = []
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit("unparsed placement line: %r" % line)
        name, x, y, _ = fields
        points.append((int(x), int(y), COLOURS.get(name.split(".")[0], (170, 170, 170))))
    if not points:
        sys.exit("no placed cells in the list")
    return render(points, cell_size)


def render(points, cell_size):
    width = (max(p[0] for p in points) + 1) * cell_size
    height = (max(p[1] for p in points) + 1) * cell_size
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, colour in points:
        for dy in range(cell_size):
            for dx in range(cell_size):
                pixels[y * cell_size + dy][x * cell_size + dx] = colour
    return width, height, pixels


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACEMENT.tsv|ROUTED.json|PLACED.svg OUT.png")
    source = sys.argv[1]
    if source.endswith(".tsv"):
        width, height, pixels = from_list(open(source).readlines(), 4)
    elif source.endswith(".json"):
        width, height, pixels = from_json(json.load(open(source)), 4)
    else:
        width, height, pixels = from_svg(open(source).read(), 10.0)
    write_png(sys.argv[2], width, height, pixels)
    print("wrote %s, %d x %d" % (sys.argv[2], width, height))


if __name__ == "__main__":
    main()
