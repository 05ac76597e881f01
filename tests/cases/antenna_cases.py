# two small layouts for the antenna check, written with KLayout:
#   klayout -zz -r tests/cases/antenna_cases.py -rd output_dir=DIR
# Each has one gate of 0.2 um2 whose poly is joined through contact,
# metal1 and via1 to a metal2 wire of 100 um2 (a ratio of 500 on metal2
# against the kit's limit of 200), and a diode of 4 um2 on the same net.
#   antenna_joined.gds: the diode's metal1 meets the metal2 wire through
#     via1, so the diode joins the gate on metal2 and protects it there.
#   antenna_late.gds: the diode's own metal2 island meets the wire only
#     through a metal3 bridge, so the gate stands alone on metal2, where
#     its ratio is 500. The kit's deck counts any diode on the finished
#     net and passes it; the project's antenna check must not.
import pya

# the kit's layer numbers (layer, datatype)
ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def build(path, late):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # transistor: activ 2 x 1 um crossed by a gate of 0.2 x 1 um; its
    # source and drain have no contact, so only the poly net is tested
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 1.3)
    # poly pad on field oxide, off the activ, with its contact
    box(top, layout, GATPOLY, 0.7, 1.3, 1.3, 1.9)
    box(top, layout, CONT, 0.92, 1.52, 1.08, 1.68)
    box(top, layout, METAL1, 0.8, 1.4, 1.2, 1.8)
    box(top, layout, VIA1, 0.91, 1.51, 1.09, 1.69)
    # the long metal2 wire: 0.5 um by 200 um
    box(top, layout, METAL2, 0.75, 1.35, 200.75, 1.85)
    # diode: activ 2 x 2 um with its contact and metal1
    box(top, layout, ACTIV, 210.0, 0.0, 212.0, 2.0)
    box(top, layout, CONT, 210.92, 0.92, 211.08, 1.08)
    box(top, layout, METAL1, 210.7, 0.7, 211.3, 1.9)
    if late:
        # the diode's metal2 island, apart from the wire, and a metal3
        # bridge from the island to the wire's end
        box(top, layout, VIA1, 210.91, 1.51, 211.09, 1.69)
        box(top, layout, METAL2, 210.75, 1.35, 211.25, 1.85)
        box(top, layout, VIA2, 210.91, 1.51, 211.09, 1.69)
        box(top, layout, VIA2, 200.41, 1.51, 200.59, 1.69)
        box(top, layout, METAL3, 200.25, 1.35, 211.25, 1.85)
    else:
        # the diode's metal1 runs under the wire's end, and a via1 joins them
        box(top, layout, METAL1, 200.25, 1.4, 211.3, 1.8)
        box(top, layout, VIA1, 200.41, 1.51, 200.59, 1.69)
    layout.write(path)


output_dir = globals().get("output_dir", ".")
build(output_dir + "/antenna_joined.gds", late=False)
build(output_dir + "/antenna_late.gds", late=True)
print("antenna cases written to " + output_dir)
