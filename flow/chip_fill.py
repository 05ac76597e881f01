import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
METALS = (8, 10, 30, 50, 67)

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def fill_cell(name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, microns(width), microns(height)))
    return cell.cell_index()


def drawn(layer):
    shapes = pya.Region()
    for datatype in (0, 2, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += pya.Region(top.begin_shapes_rec(index))
    return shapes


# area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise RuntimeError("no seal ring in the layout, so the fill has no frame")
frame = seal.holes().sized(-microns(2.0))
chip_area = seal.bbox().area() * dbu * dbu

# cell outlines
# every instance of the top cell but the seal ring and the fill cells that
# the kit's metal fill has already placed
seal_layer = layout.layer(*EDGE_SEAL)
outlines = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(seal_layer).empty():
        continue
    layers = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
              if not cell.bbox_per_layer(index).empty()]
    if layers and all(info.datatype == FILL_DATATYPE for info in layers):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

# active and gate poly fill
# device fill may not lie over any cell, so the cell outlines are kept out
# whole, with 1.2 um of margin for the kit's 1.0 to 1.1 um spacing of fill
# to the wells, active areas, contacts and gates that the cells hold. The
# kit's rules bound only that spacing, so the squares and bars are denser
# than the kit's own fill script makes them: its pattern left the chip at
# 34% active and 14% gate poly, against minimums of 35% and 15%.
free = frame - outlines.sized(microns(1.2))
free -= pya.Region(top.begin_shapes_rec(layout.layer(*ACTIV))).sized(microns(1.1))
free -= pya.Region(top.begin_shapes_rec(layout.layer(*GATPOLY))).sized(microns(1.1))
top.fill_region(free, fill_cell("roc_fill_activ", ACTIV[0], 4.4, 4.4),
                pya.Box(0, 0, microns(5.0), microns(5.0)), pya.Point(0, 0))
top.fill_region(free, fill_cell("roc_fill_gatpoly", GATPOLY[0], 5.0, 2.0),
                pya.Box(0, 0, microns(6.0), microns(3.0)), pya.Point(0, 0))

# metal fill between the wires
# the kit's metal fill keeps 1 um from wires and leaves the core's 800 um
# windows at 16 to 21% against the minimum of 25%, so squares of 2.0 um and
# then of 1.0 um go into what it left, 0.5 um from any metal of the layer,
# above the kit's rule of 0.42 um. Each gap gets its own grid, because the
# gaps between the cells' rails are too narrow for one grid to serve all.
for metal in METALS:
    space = frame - drawn(metal).sized(microns(0.5))
    remaining = pya.Region()
    unfilled = pya.Region()
    top.fill_region(space, fill_cell("roc_fill_m%d_large" % metal, metal, 2.0, 2.0),
                    pya.Box(0, 0, microns(2.5), microns(2.5)), None, remaining,
                    pya.Vector(microns(0.5), microns(0.5)), unfilled)
    top.fill_region(remaining + unfilled, fill_cell("roc_fill_m%d_small" % metal, metal, 1.0, 1.0),
                    pya.Box(0, 0, microns(1.5), microns(1.5)), None)

for name, layer in (("Activ", ACTIV[0]), ("GatPoly", GATPOLY[0])) + tuple(("layer %d" % metal, metal) for metal in METALS):
    shapes = drawn(layer)
    print("%s %.1f%% of the chip" % (name, 100.0 * shapes.merged().area() * dbu * dbu / chip_area))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
