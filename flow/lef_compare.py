# ============================================================================
# lef_compare.py : Outline and signal pins of two abstracts
# ============================================================================

# usage: python3 flow/lef_compare.py REFERENCE.lef OTHER.lef
# Prints one line for each difference and a closing verdict. Supply pins are
# left out, since their straps follow each level's grid.

import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"LEF FAIL: cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        sys.exit(f"LEF FAIL: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"LEF FAIL: no SIZE in {path}")

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        if name in SUPPLIES:
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"LEF FAIL: pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"LEF FAIL: no signal pin in {path}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


reference_path, other_path = sys.argv[1:3]
reference_name, reference_size, reference_pins = read_abstract(reference_path)
other_name, other_size, other_pins = read_abstract(other_path)

differences = []
if reference_name != other_name:
    differences.append(f"macro name {reference_name} against {other_name}")
if reference_size != other_size:
    differences.append(f"size {reference_size} against {other_size}")
for name in sorted(set(reference_pins) - set(other_pins)):
    differences.append(f"pin {name} missing")
for name in sorted(set(other_pins) - set(reference_pins)):
    differences.append(f"pin {name} added")
for name in sorted(set(reference_pins) & set(other_pins)):
    if reference_pins[name] != other_pins[name]:
        differences.append(f"pin {name}: {reference_pins[name]} against {other_pins[name]}")

for line in differences[:50]:
    print(line)
if differences:
    print(f"LEF FAIL: {len(differences)} differences in outline and signal pins")
    sys.exit(1)
print(f"LEF PASS: {other_name} {other_size[0]} x {other_size[1]} um, "
      f"{len(other_pins)} signal pins equal in place, layer and direction")
