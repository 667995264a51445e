# Gomti-TCU GDS stream, seal ring and fill

import re
import time

import pya

start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


# layout options from the kit's technology, with this flow's views
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# read the database's DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
log(f"read {def_file}")

# Empty every cell but the top and the vias, which take their layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)
    log(f"merged {gds}")

# keep the top's tree only
stream = pya.Layout()
stream.dbu = layout.dbu
design = stream.create_cell(top)
design.copy_tree(layout.cell(top))
layout = None
# The memories' bit-cell kits hold empty corner, edge and tap cells of their own.
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and cell.name != top and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
if empty:
    raise RuntimeError(f"cells without layout: {', '.join(empty[:10])}")
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError(f"cells outside {top}: {', '.join(orphans[:10])}")
log(f"{stream.cells()} cells under {top}")


def layer(number, datatype):
    return stream.layer(number, datatype)


def um(value):
    return int(round(value / stream.dbu))


die = design.bbox()
log(f"die {die.width() * stream.dbu:.2f} by {die.height() * stream.dbu:.2f} um")

# seal ring
# The kit's seal ring cell fills the die from its edge inwards, clear of the bond pads that sit
# 70 um inside it.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
width = die.width() * stream.dbu - 2 * edge_box
height = die.height() * stream.dbu - 2 * edge_box
seal = stream.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"})
design.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
seal_box = stream.cell(seal).bbox()
log(f"seal ring {seal_box.width() * stream.dbu:.1f} by {seal_box.height() * stream.dbu:.1f} um")

# Fill inside the seal ring's inner edge, which the kit's EdgeSeal boundary marks.
inner = pya.Region(design.begin_shapes_rec(layer(39, 0))).merged().holes()
if inner.is_empty():
    raise RuntimeError("the seal ring has no inner edge")
log(f"fill area inside the seal ring: {inner.area() * stream.dbu ** 2 / 1e6:.2f} mm2")

# outlines of pads and bond pads, and of the SRAMs, which draw Metal1 to Metal4
pads = pya.Region()
memories = pya.Region()
for instance in design.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
pads.merge()
memories.merge()
blocks = pads + memories

# standard cell outlines, the keep-out for front-end fill
cells = pya.Region()
for instance in design.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_IO"):
        cells.insert(instance.bbox())
cells.merge()
log("outlines gathered")


def fill(area, boxes, pitch, label, margin=0.0):
    """Fill an area with a tile of boxes on a fixed pitch; returns what no whole tile fits, margin
    clear of the tiles."""
    cell = stream.create_cell(f"fill_{label}")
    for number, box in boxes:
        cell.shapes(layer(number, 22)).insert(pya.Box(*[um(value) for value in box]))
    extent = cell.bbox()
    origin = pya.Point(inner.bbox().left, inner.bbox().bottom)
    remaining = pya.Region()
    before = design.child_instances()
    design.fill_region(area, cell.cell_index(), extent, pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                       origin, remaining, pya.Vector(um(margin), um(margin)), None)
    log(f"{label}: {design.child_instances() - before} fill arrays")
    return remaining


placed_cells = [cell.cell_index() for cell in stream.each_cell()
                if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_")]


def shapes_of(*pairs):
    """The top's own wires and vias; the outlines of cells, macros and pads stand for the rest."""
    region = pya.Region()
    for number, datatype in pairs:
        shapes = design.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(placed_cells)
        region.insert(shapes)
    return region.merged()


# front-end fill
# Activ and GatPoly fill go outside every cell, macro and pad, 1.1 um clear of them. The cells,
# memories and pads give about 27% Activ and 6% GatPoly of the die, against minimums of 35% and
# 15%, so the free area takes both in a checkerboard of 4.9 um squares 1.1 um apart, and Activ
# alone where a whole tile does not fit. The Activ squares keep the tile's own 1.1 um from the
# tiles, since the two patterns have different pitches (kit: Activ fill 0.42 um apart).
front_area = inner.sized(-um(2.0)) - cells.sized(um(1.1)) - blocks.sized(um(1.1))
checkerboard = [(1, (0, 0, 4.9, 4.9)), (5, (6.0, 0, 10.9, 4.9)), (5, (0, 6.0, 4.9, 10.9)), (1, (6.0, 6.0, 10.9, 10.9))]
rest = fill(front_area, checkerboard, 12.0, "front_end", margin=1.1)
fill(rest, [(1, (0, 0, 3.4, 3.4))], 5.0, "activ")


def fill_passes(area, number, passes, label):
    """Fill an area in passes of squares, each pass into what the one before left, each free
    polygon with its own origin, so that narrow gaps between wires take fill too."""
    rest = area
    fill_cells = []
    for size, space in passes:
        cell = stream.create_cell(f"fill_{label}_{size}")
        cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(size), um(size)))
        parts = pya.Region()
        unfilled = pya.Region()
        before = design.child_instances()
        design.fill_region(rest, cell.cell_index(), cell.bbox(), pya.Vector(um(size + space), 0),
                           pya.Vector(0, um(size + space)), None, parts, pya.Vector(um(space), um(space)),
                           unfilled)
        log(f"{label}: {design.child_instances() - before} fill arrays of {size} um")
        rest = parts + unfilled
        fill_cells.append(cell.cell_index())
    clear_crowded(number, reversed(fill_cells), label)


def clear_crowded(number, fill_cells, label):
    """Delete the fill squares that come closer than the kit's 0.42 um to other fill, the
    smallest squares first."""
    # The fill margin keeps each pass clear of the passes before it, but within one pass the
    # tool gives each part of a polygon its own origin and keeps no space between those parts,
    # so squares of one pass can come 0.22 um apart (138 M2Fil.b markers on run 017's GDS).
    deleted = 0
    for fill_cell in fill_cells:
        squares = pya.Region(design.begin_shapes_rec(layer(number, 22)))
        crowded = squares.interacting(squares.space_check(um(0.42)).polygons(1))
        boxes = [square.bbox().enlarged(-1, -1) for square in crowded.each()]

        # split the arrays that hold a crowded square, then delete the squares
        arrays = {}
        for box in boxes:
            for instance in design.each_overlapping_inst(box):
                if instance.cell_index == fill_cell and instance.is_regular_array():
                    arrays[instance.to_s()] = instance
        for instance in arrays.values():
            instance.explode()
        crowded_instances = {}
        for box in boxes:
            for instance in design.each_overlapping_inst(box):
                if instance.cell_index == fill_cell:
                    crowded_instances[instance.to_s()] = instance
        for instance in crowded_instances.values():
            instance.delete()
        deleted += len(crowded_instances)
    squares = pya.Region(design.begin_shapes_rec(layer(number, 22)))
    left = squares.space_check(um(0.42)).count()
    log(f"{label}: {deleted} fill squares deleted closer than 0.42 um to other fill, {left} spaces left")


# metal fill
# Squares 2 um clear of pads, and of the memories below Metal5, which draw nothing on it.
# Metal1 also keeps out of the cells. The routing at the centre of the core leaves Metal2 and
# Metal5 too little room for 3 um squares 0.8 um clear of the wires, and the kit's density
# deck found 21% of Metal2 and 24% of Metal5 in its windows there (at least 25%), and in run 039
# 24.9% of Metal4 in the window from (1200, 1200) to (2000, 2000) um. These three layers are
# filled 0.5 um clear of wires in passes, large squares and then 1.2 um squares,
# each free polygon from its own origin (kit: fill 1 to 5 um wide, 0.42 um from metal and from
# other fill). Metal2 starts with 5 um squares: with 3 um squares first, the layout of the
# lower placement density had 34.4% of Metal2 over the die against the kit's global 35% (M2.j,
# run 030); with 5 um squares first the same layout has 36.6%, and its 800 um windows 26.9 to
# 43.5% (kit: 25 to 75%), in the project's own measure of that GDS. With the 1.2 um pass on
# Metal4, run 039's layout has 32.1% of Metal4 in that window in the same measure.
metals = {"metal1": (8, [(3.0, 0.6)], 0.8), "metal2": (10, [(5.0, 0.6), (3.0, 0.6), (1.2, 0.5)], 0.5),
          "metal3": (30, [(2.4, 1.2)], 0.8), "metal4": (50, [(2.4, 1.2), (1.2, 0.5)], 0.5),
          "metal5": (67, [(2.4, 1.2), (1.2, 0.5)], 0.5)}
for label, (number, passes, clearance) in metals.items():
    drawn = shapes_of((number, 0), (number, 2))
    keepout = (pads if number == 67 else blocks).sized(um(2.0))
    area = inner.sized(-um(2.0)) - drawn.sized(um(clearance)) - keepout - shapes_of((160, 0)).sized(um(1.0))
    if number == 8:
        area -= cells.sized(um(0.8))
    if len(passes) == 1:
        size, space = passes[0]
        fill(area, [(number, (0, 0, size, size))], size + space, label)
    else:
        fill_passes(area, number, passes, label)

# top metal fill, 3 um clear of the grid's straps and rings
for label, number in {"topmetal1": 126, "topmetal2": 134}.items():
    drawn = shapes_of((number, 0), (number, 2))
    area = inner.sized(-um(3.0)) - drawn.sized(um(3.2)) - pads.sized(um(3.0))
    fill(area, [(number, (0, 0, 5.0, 5.0))], 8.2, label)

stream.write(gds_out)
log(f"wrote {gds_out}")
