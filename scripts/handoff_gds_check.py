# =============================================================================
# handoff_gds_check.py
# Hand-off GDS measured against its abstract
# =============================================================================

# Run as: klayout -b -r handoff_gds_check.py -rd gds=FILE -rd map=FILE
#         -rd lef=FILE -rd rules=FILE -rd out=FILE
import json
import re

import pya

names = {}
with open(map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            names[fields[0]] = (int(fields[2]), int(fields[3]))

with open(rules) as handle:
    figures = json.load(handle)
band_layer = figures["band_layer"]
bands = figures["band_rectangles_y_um"]

# Supply pins and size as the abstract gives them
with open(lef) as handle:
    text = handle.read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
pins = []
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if re.search(r"USE (POWER|GROUND) ;", body):
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
            for rect in re.findall(r"RECT ([\d.\s-]+);", rects):
                pins.append((layer, [float(value) for value in rect.split()]))

layout = pya.Layout()
layout.read(gds)
unit = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cell()

def region(layer):
    index = layout.find_layer(*names[layer])
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index)).merged()

def box(x0, y0, x1, y1):
    return pya.Region(pya.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit)))

def square_um(area):
    return area * unit * unit

rows = []
rows.append(("top_cells", " ".join(tops)))
bbox = top.dbbox()
rows.append(("bbox_um", f"{bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f}"))
rows.append(("lef_size_um", f"{width:.3f} {height:.3f}"))
# Cells placed by the block must carry layout; the kit's SRAM leaf cells
# deeper down may be empty
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
rows.append(("empty_cells", " ".join(empty) if empty else "-"))

reserved = pya.Region()
for low, high in bands:
    reserved += box(0, low, width, high)
rows.append(("band_layer", band_layer))
rows.append(("band_layer_in_bands_um2", f"{square_um((region(band_layer) & reserved).area()):.3f}"))

supply_layer = sorted({layer for layer, _ in pins})
rows.append(("supply_pin_layers", " ".join(supply_layer)))
for layer in supply_layer:
    covered = pya.Region()
    for pin_layer, rect in pins:
        if pin_layer == layer:
            covered += box(*rect)
    shapes = region(layer)
    rows.append((f"{layer}_outside_pins_um2", f"{square_um((shapes - covered).area()):.3f}"))
    rows.append((f"{layer}_um2", f"{square_um(shapes.area()):.3f}"))

for layer in sorted(names):
    if layer.startswith("TopMetal") and layer not in supply_layer:
        rows.append((f"{layer}_um2", f"{square_um(region(layer).area()):.3f}"))

with open(out, "w") as handle:
    for key, value in rows:
        handle.write(f"{key}\t{value}\n")
