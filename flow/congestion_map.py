# ============================================================================
# congestion_map.py : Routing demand map from the global route guides
# ============================================================================
#
# python3 flow/congestion_map.py TECH_LEF DEF GUIDES ADJUSTMENT LAYERS OUT.ppm
#
# A net's guide on a layer takes one track on every gcell edge that it
# crosses along the layer's direction; a guide of one gcell (a pin or via
# access) crosses none. The map shows, per gcell, the larger of the
# horizontal and the vertical demand over the tracks that the global router
# may use there.

import re
import sys

import numpy

tech_lef, def_file, guide_file, adjustment, layer_names, out_file = sys.argv[1:7]
adjustment = float(adjustment)
layers = layer_names.split()

# ----------------------------------------------------------------------------
# Layer pitches and directions
# ----------------------------------------------------------------------------

pitch, direction = {}, {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) > 1:
        layer = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == layer:
        layer = None
    elif layer in layers and words[0] == "PITCH":
        pitch[layer] = float(words[1])
    elif layer in layers and words[0] == "DIRECTION":
        direction[layer] = words[1]

# The guides are in the design's units.
units = None
for line in open(def_file):
    found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        units = int(found.group(1))
        break
if units is None:
    sys.exit(f"no UNITS in {def_file}")

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

boxes = []
box_pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)")
for line in open(guide_file):
    found = box_pattern.match(line)
    if found and found.group(5) in layers:
        x0, y0, x1, y1 = (int(found.group(i)) for i in range(1, 5))
        boxes.append((x0, y0, x1, y1, found.group(5)))
if not boxes:
    sys.exit(f"no guides on {layer_names} in {guide_file}")

# The gcell is the smallest guide side.
gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
x_low = min(box[0] for box in boxes)
y_low = min(box[1] for box in boxes)
columns = (max(box[2] for box in boxes) - x_low) // gcell
rows = (max(box[3] for box in boxes) - y_low) // gcell

demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
for x0, y0, x1, y1, name in boxes:
    row0, row1 = (y0 - y_low) // gcell, (y1 - y_low) // gcell
    column0, column1 = (x0 - x_low) // gcell, (x1 - x_low) // gcell
    if direction[name] == "HORIZONTAL" and column1 - column0 > 1:
        demand["HORIZONTAL"][row0:row1, column0:column1 - 1] += 1
    elif direction[name] == "VERTICAL" and row1 - row0 > 1:
        demand["VERTICAL"][row0:row1 - 1, column0:column1] += 1

capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
for name in layers:
    capacity[direction[name]] += gcell / units / pitch[name] * (1 - adjustment)

ratio = numpy.maximum(demand["HORIZONTAL"] / capacity["HORIZONTAL"], demand["VERTICAL"] / capacity["VERTICAL"])
print(f"congestion: {columns} x {rows} gcells of {gcell / units:.2f} um, demand over capacity "
      f"mean {ratio.mean():.2f}, 99th percentile {numpy.percentile(ratio, 99):.2f}, largest {ratio.max():.2f}, "
      f"{int((ratio > 1).sum())} gcells over")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Blue (empty) through green and yellow to red (full), magenta above full.
stops = numpy.array([[0.0, 0, 0, 128], [0.4, 0, 160, 255], [0.6, 0, 200, 0], [0.8, 255, 220, 0], [1.0, 255, 0, 0]])
shade = numpy.clip(ratio, 0, 1)
image = numpy.stack([numpy.interp(shade, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
image[ratio > 1] = (255, 0, 255)
image = numpy.flipud(image).astype(numpy.uint8)
scale = max(1, 900 // columns)
image = image.repeat(scale, axis=0).repeat(scale, axis=1)
with open(out_file, "wb") as handle:
    handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
    handle.write(image.tobytes())
