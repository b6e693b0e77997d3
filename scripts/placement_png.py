#!/usr/bin/env python3
"""Draw a small PNG of a routed image's placement, one colour a unit."""
import json
import re
import struct
import sys
import zlib

SCALE = 5
UNITS = [
    (r"^shell\.mac\[[0-3]\]\.", (52, 101, 164), "MPLS-side MACs"),
    (r"^shell\.mac\[[4-7]\]\.", (32, 74, 135), "core-side MACs"),
    (r"^shell\.sram\.", (204, 0, 0), "SRAM controller and arbiter"),
    (r"^shell\.", (117, 80, 123), "host port, registers, resets"),
    (r"^core\.pipe\[0\]", (78, 154, 6), "pipeline 0"),
    (r"^core\.pipe\[1\]", (115, 210, 22), "pipeline 1"),
    (r"^core\.pipe\[2\]", (196, 160, 0), "pipeline 2"),
    (r"^core\.pipe\[3\]", (237, 212, 0), "pipeline 3"),
    (r"^core\.(inject|punt_server)\.", (143, 89, 2), "punt server and inject slots"),
    (r"^core\.", (245, 121, 0), "frame buffers and egress"),
    (r".", (160, 160, 160), "other"),
]


def png(width, height, pixels, path):
    raw = b"".join(b"\0" + bytes(c for pixel in row for c in pixel) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    netlist = json.load(open(sys.argv[1]))
    tiles = {}
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            unit = next(i for i, (pattern, _, _) in enumerate(UNITS) if re.search(pattern, name))
            tiles.setdefault((x, y), []).append(unit)
    if not tiles:
        sys.exit("placement_png: no placed cells")
    width, height = 127, 96
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), units in tiles.items():
        colour = UNITS[max(set(units), key=units.count)][1]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    png(width * SCALE, height * SCALE, pixels, sys.argv[2])
    counts = {}
    for units in tiles.values():
        for unit in units:
            counts[UNITS[unit][2]] = counts.get(UNITS[unit][2], 0) + 1
    for _, colour, label in UNITS:
        if label in counts:
            print(f"rgb{colour}: {label}, {counts[label]} cells")


if __name__ == "__main__":
    main()
