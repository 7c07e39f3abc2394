#!/usr/bin/env python3
# ============================================================================
# eco_map.py : Picture of the cells an ECO added, over the start layout
# ============================================================================

# usage: eco_map.py START.def FINAL.def SCALE OUT.ppm [MACRO.lef ...]
#
# Macros are dark grey, start cells light grey, added cells red and added
# flops blue, each drawn as a square of at least three pixels. SCALE is in
# pixels per micron.

import re
import sys

start_path, final_path, scale_text, out_path = sys.argv[1:5]
scale = float(scale_text)

# macro sizes from their LEF files, in microns
sizes = {}
for lef in sys.argv[5:]:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    die = None
    cells = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x), int(y))
    if die is None or not cells:
        sys.exit(f"eco_map: no die or no placed component in {path}")
    return units, die, cells


units, die, start = read_def(start_path)
_, _, final = read_def(final_path)
width = int((die[2] - die[0]) / units * scale) + 1
height = int((die[3] - die[1]) / units * scale) + 1
pixels = bytearray([255] * (width * height * 3))


def paint(x, y, size, colour):
    px = int((x - die[0]) / units * scale)
    py = height - 1 - int((y - die[1]) / units * scale)
    for dy in range(-size, size + 1):
        for dx in range(-size, size + 1):
            cx, cy = px + dx, py + dy
            if 0 <= cx < width and 0 <= cy < height:
                offset = (cy * width + cx) * 3
                pixels[offset:offset + 3] = bytes(colour)


def physical(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


added = 0
flops = 0
for name, (master, x, y) in final.items():
    if physical(master):
        continue
    if master.startswith("fakeram"):
        continue
    if name in start:
        paint(x, y, 0, (200, 200, 200))
for name, (master, x, y) in final.items():
    if master in sizes:
        size_x, size_y = sizes[master]
        step = int(units / scale)
        for dx in range(0, int(size_x * units), step):
            for dy in range(0, int(size_y * units), step):
                paint(x + dx, y + dy, 0, (110, 110, 110))
for name, (master, x, y) in final.items():
    if physical(master) or name in start:
        continue
    added += 1
    if master.startswith("SDF"):
        flops += 1
        paint(x, y, 3, (0, 60, 220))
    else:
        paint(x, y, 2, (220, 30, 30))

with open(out_path, "wb") as out:
    out.write(f"P6 {width} {height} 255\n".encode())
    out.write(pixels)
print(f"eco map: {added} added cells, {flops} of them flops, {len(start)} start components")
