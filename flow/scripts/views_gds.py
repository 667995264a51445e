# Gomti-TCU hand-off GDS check

import re
import sys

import klayout.db as db

gds_file, def_file, top = sys.argv[1:4]

# die of the database
with open(def_file) as file:
    for line in file:
        found = re.match(r"\s*(UNITS DISTANCE MICRONS|DIEAREA)\s+(.*);", line)
        if found and found.group(1) == "UNITS DISTANCE MICRONS":
            def_units = int(found.group(2))
        elif found:
            corners = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
            break
die = [value / def_units for value in corners]
print(f"views_gds: die of {def_file}: {die}")

# one top cell, named as the design
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"views_gds: top cells {tops}, expected {top}")
design = layout.top_cell()
box = design.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
print(f"views_gds: {top} spans {outline} um")
if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
    sys.exit(f"views_gds: {top} spans {outline} um, not the die {die} um of the DEF")

# Check for the seal ring (EdgeSeal) and for fill (datatype 22) on every layer that the GDS
# stage fills.
failed = False
required = {"seal ring": (39, 0), "Activ fill": (1, 22), "GatPoly fill": (5, 22),
            "Metal1 fill": (8, 22), "Metal2 fill": (10, 22), "Metal3 fill": (30, 22),
            "Metal4 fill": (50, 22), "Metal5 fill": (67, 22), "TopMetal1 fill": (126, 22),
            "TopMetal2 fill": (134, 22)}
for label, (number, datatype) in required.items():
    index = layout.find_layer(number, datatype)
    if index is None or design.bbox(index).empty():
        print(f"views_gds: no {label} ({number}/{datatype})")
        failed = True
    else:
        print(f"views_gds: {label} ({number}/{datatype}) present")
if failed:
    sys.exit(1)
print(f"views_gds: {gds_file} has its seal ring and fill")
