import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--top", default="azimuthal_integrator")
arguments = parser.parse_args()

faults = []


def fault(message):
    faults.append(message)
    print(f"fault: {message}")


def stop(message):
    print(f"ABSTRACT CHECK FAILED: {message}")
    sys.exit(1)


# the abstract on the platform's technology
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")]
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_labels = True
layout = db.Layout()
try:
    layout.read(arguments.lef, options)
except RuntimeError as error:
    stop(f"KLayout cannot read {arguments.lef}: {error}")
cell = layout.cell(arguments.top)
if cell is None:
    stop(f"{arguments.lef} has no cell {arguments.top}")

# pins and outline as the layout check listed them, in database units
expected = {}
outline = None
with open(arguments.pins) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "outline":
            outline = db.Box(*map(int, fields[1:]))
        else:
            expected.setdefault(fields[0], []).append((fields[1], db.Box(*map(int, fields[2:]))))
if outline is None or not expected:
    stop(f"{arguments.pins} lists no outline or no pins")
if layout.dbu != 0.001:
    fault(f"database unit {layout.dbu} um, not 0.001")

# shapes and labels by layer
pin_shapes = {}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer, _, purpose = info.name.partition(".")
    for shape in cell.shapes(index).each():
        if purpose == "PIN" and shape.is_box():
            pin_shapes.setdefault(layer, set()).add(shape.box)
        elif purpose == "LABEL" and shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))
        elif purpose == "" and info.name == "OUTLINE" and shape.is_box() and shape.box != outline:
            fault(f"outline {shape.box} in the abstract, {outline} in the layout")

for name, shapes in sorted(expected.items()):
    for layer, box in shapes:
        if box not in pin_shapes.get(layer, set()):
            fault(f"{name}: no pin shape {box} on {layer}")
    if not any(any(layer == label_layer and box.contains(db.Point(point.x, point.y)) for layer, box in shapes)
               for label_layer, point in labels.get(name, [])):
        fault(f"{name}: no label on its pin")
for name in sorted(set(labels) - set(expected) - {"VDD", "VSS"}):
    fault(f"{name} is in the abstract only")

if faults:
    stop(f"{len(faults)} faults in {arguments.lef}")
print(f"abstract check: KLayout reads {len(expected)} pins of {arguments.lef} as the layout has them")
