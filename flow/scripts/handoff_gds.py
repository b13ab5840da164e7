# Hand-off GDS against the abstract: outline, banks, and the supply straps on met4 and met5
#
# klayout -zz -r handoff_gds.py -rd gds=GDS -rd lef=LEF -rd top=NAME

import re
import sys

import pya

SUPPLY_LAYERS = {"met4": (71, 20), "met5": (72, 20)}
BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"

failures = []

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"gds_check: FAIL, no cell {top} in {gds}")
dbu = layout.dbu

# Abstract
text = open(lef).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for net in ("VPWR", "VGND"):
    block = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S).group(1)
    for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT [^\n]+\n)+)", block):
        for rect in re.findall(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", rects):
            box = pya.Box(*(round(float(value) / dbu) for value in rect))
            pins.setdefault((net, layer), set()).add(box)

# Outline
box = cell.bbox()
outline = pya.Box(0, 0, round(width / dbu), round(height / dbu))
if not outline.contains(box.p1) or not outline.contains(box.p2):
    failures.append(f"layout {box} reaches outside the abstract's outline {outline}")
print(f"gds_check: {top} spans {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um "
      f"within {width:.3f} x {height:.3f} um")

# Banks
banks = sum(1 for instance in cell.each_inst() if instance.cell.name == BANK)
if banks != 10:
    failures.append(f"{banks} banks placed, expected 10")

# Supply straps
# The stream tags each routed shape with its net name under property 1.
for layer, (number, datatype) in SUPPLY_LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        failures.append(f"no layer {layer} ({number}/{datatype})")
        continue
    shapes = {"VPWR": set(), "VGND": set()}
    for shape in cell.shapes(index).each():
        net = shape.property(1)
        if net in shapes and not shape.is_text():
            shapes[net].add(shape.bbox())
    for net, boxes in shapes.items():
        expected = pins.get((net, layer), set())
        missing = expected - boxes
        if not expected:
            failures.append(f"the abstract has no {net} shapes on {layer}")
        if missing:
            failures.append(f"{len(missing)} {net} pin shapes on {layer} are not in the layout, "
                            f"the first at {sorted(missing, key=str)[0]}")
        print(f"gds_check: {net} {layer}: {len(boxes)} shapes in the layout, "
              f"{len(expected)} in the abstract, {len(expected & boxes)} alike")

# A failure is printed before the exit, because klayout reports no exit message
if failures:
    for failure in failures:
        print(f"gds_check: {failure}")
    print(f"gds_check: FAIL, {len(failures)} findings")
    sys.exit(1)
print("gds_check: PASS")
