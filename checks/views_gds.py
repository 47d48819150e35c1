# GDS against the pin map and the abstract

import csv
import re
import sys

import pya

failures = 0


def result(ok, what, detail):
    global failures
    print(("pass" if ok else "FAIL") + f" {what}: {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"GDS check: {failures} failures")
    if failures:
        print("FAIL: the GDS differs from the pin map or the abstract")
        sys.exit(1)
    print("PASS: the GDS has the block's outline, pin shapes and labels, and nothing from V7 up")
    sys.exit(0)


# Read the layer numbers from the platform's stream settings
with open(lyt) as file:
    layer_map = dict(re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", file.read()))
if "M7.PIN" not in layer_map:
    print(f"FAIL: no layer map in {lyt}")
    sys.exit(1)


def layer_of(name):
    number, datatype = layer_map[name].split("/")
    return int(number), int(datatype)


# Read the size from the abstract
with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if not size:
    print(f"FAIL: no SIZE in {lef}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# Read the pin map
with open(pins) as file:
    rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
print(f"Read {len(rows)} pin shapes from {pins}")

print(f"Reading {gds}")
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
result(len(tops) == 1 and tops[0].name == "pcu", "top cell", ", ".join(cell.name for cell in tops) + " (pcu expected)")
top = layout.cell("pcu")
if top is None:
    finish()

# Compare the outline
box = top.dbbox()
result(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - width) < 1e-6 and abs(box.top - height) < 1e-6,
       "outline", f"{box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, abstract {width:.3f} x {height:.3f} um")

# Find pin shapes and labels on the top cell
shapes = {}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault((info.layer, info.datatype), []).append((shape.text_string, shape.text_dpos))
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes.setdefault((info.layer, info.datatype), []).append(shape.dbbox())

# Judge each pin of the map
missing = []
for row in rows:
    name, layer = row["pin"], row["layer"]
    pin_box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
    problems = []
    if not any(found.enlarged(0.0005, 0.0005).contains(pin_box.p1) and found.enlarged(0.0005, 0.0005).contains(pin_box.p2) for found in shapes.get(layer_of(layer + ".PIN"), [])):
        problems.append(f"no {layer}.PIN shape over {pin_box}")
    if not any(text == name and (row["edge"] == "face" or pin_box.enlarged(0.001, 0.001).contains(position))
               for text, position in labels.get(layer_of(layer + ".LABEL"), [])):
        problems.append(f"no {layer}.LABEL '{name}'" + ("" if row["edge"] == "face" else f" inside {pin_box}"))
    if problems:
        missing.append(name)
        if len(missing) <= 20:
            result(False, f"pin {name}", ", ".join(problems))
result(not missing, "pins", f"{len(rows) - len(missing)} of {len(rows)} pin shapes drawn and labelled on their layers")

# Count the memories, which are the kit's abstracts without layout
memories = {}
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        memories[instance.cell.name] = memories.get(instance.cell.name, 0) + instance.size()
result(memories == {"fakeram_256x64": 4, "fakeram_256x128": 3}, "memories", f"{memories} (4 of 256x64 and 3 of 256x128 expected)")
empty = sorted(name for name in memories if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
print(f"note: memory cells without layout, to be replaced by the memory layout: {', '.join(empty) or 'none'}")

# Look for undefined cells other than the memories
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith("fakeram"))
result(not ghosts, "cells", f"{len(ghosts)} referenced cells without a definition {ghosts[:5]}")

# Look for shapes from V7 up, which belong to the chip
above = {}
for name in ("V7", "M8", "V8", "M9", "V9"):
    number = layer_of(name)[0]
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        count = 0
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
        if count:
            above[f"{name} {layout.get_info(index)}"] = count
result(not above, "chip layers", f"{sum(above.values())} shapes on V7, M8, V8, M9 and V9 {above}")

finish()
