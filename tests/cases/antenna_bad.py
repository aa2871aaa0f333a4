# Long-wire antenna layout
import argparse
import os
import sys

import klayout.db as db

TOP = "antenna_bad"
WIRE_LENGTH_UM = 200.0
WIRE_WIDTH_UM = 0.5
VIA1_UM = 0.19

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--diode", action="store_true")
arguments = parser.parse_args()

# Read the kit's cells
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
library_gds = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
library = db.Layout()
library.read(library_gds)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell(TOP)
metal1 = layout.layer(8, 0)
metal1_pin = library.layer(8, 2)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
gate_layers = (library.layer(5, 0), library.layer(1, 0))


def um(value):
    return int(round(value / layout.dbu))


def copy_cell(name):
    source = library.cell(name)
    if source is None:
        sys.exit(f"antenna_bad: {name} not in {library_gds}")
    target = layout.create_cell(name)
    target.copy_tree(source)
    return source, target


def pin_box(source, pin):
    """Metal1 pin shape under the pin's label."""
    labels = [shape.text for shape in source.shapes(library.layer(8, 25)).each() if shape.is_text()]
    label = next((text for text in labels if text.string == pin), None)
    if label is None:
        sys.exit(f"antenna_bad: no label {pin} in {source.name}")
    for shape in source.shapes(metal1_pin).each():
        box = shape.bbox()
        if box.contains(label.position()):
            return box
    sys.exit(f"antenna_bad: no Metal1 pin under {pin} in {source.name}")


def drop_via(box, offset):
    centre = box.center() + offset
    half = um(VIA1_UM) // 2
    top.shapes(via1).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    return centre


# Place the inverter and tie its input to a long Metal2 wire
inverter_source, inverter = copy_cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
input_pin = pin_box(inverter_source, "A")
via = drop_via(input_pin, db.Vector(0, 0))
half_width = um(WIRE_WIDTH_UM) // 2
wire = db.Box(via.x - half_width, via.y - half_width, via.x + um(WIRE_LENGTH_UM), via.y + half_width)
top.shapes(metal2).insert(wire)

# Report the gate area and the ratio the wire gives
gate = db.Region(inverter_source.begin_shapes_rec(gate_layers[0])) & db.Region(inverter_source.begin_shapes_rec(gate_layers[1]))
gate_area = gate.area() * layout.dbu ** 2
wire_area = wire.area() * layout.dbu ** 2
print(f"antenna_bad: gate {gate_area:.4f} um2, Metal2 {wire_area:.2f} um2, ratio {wire_area / gate_area:.0f}")

# Put an antenna diode on the wire at the far end
if arguments.diode:
    diode_source, diode = copy_cell("sg13g2_antennanp")
    place = db.Trans(db.Vector(via.x + um(WIRE_LENGTH_UM) - diode_source.bbox().width(), 0))
    top.insert(db.CellInstArray(diode.cell_index(), place))
    diode_pin = pin_box(diode_source, "A").transformed(place)
    if not diode_pin.overlaps(wire):
        sys.exit("antenna_bad: the diode pin misses the wire")
    drop_via(diode_pin, db.Vector(0, via.y - diode_pin.center().y))
    print("antenna_bad: sg13g2_antennanp on the wire")

layout.write(arguments.gds)
print(f"antenna_bad: wrote {arguments.gds}, top cell {TOP}")
