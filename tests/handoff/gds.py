"""Hand-off GDS against the abstract."""

import os
import re
import sys

import klayout.db as db

views, out = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def verdict(passed, text):
    print(f"handoff-check: {'PASS' if passed else 'FAIL'} {text}", flush=True)


def table(name):
    with open(os.path.join(out, name)) as file:
        return [line.rstrip("\n").split("\t") for line in file if line.strip()]


def listed(faults):
    return f", {len(faults)} faults: {'; '.join(faults[:5])}" if faults else ""


# Take the pin and label layers from the kit's layer map, which the flow's GDS was streamed with
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as file:
    layer_map = dict((name, (int(layer), int(datatype)))
                     for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read()))
print(f"handoff-check: GDS pins on {layer_map['M3.PIN']} and labels on {layer_map['M3.LABEL']} for M3, likewise per layer",
      flush=True)

# Read the layout and the abstract's tables
layout = db.Layout()
layout.read(os.path.join(views, "scu.gds"))
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "scu":
    verdict(False, f"scu.gds has the top cells {[cell.name for cell in tops]}, not scu alone")
    sys.exit(1)
top = tops[0]
lef_dbu, width, height = (int(value) for value in table("size.tsv")[0])
gds_units = round(1 / layout.dbu)


def to_gds(value):
    return round(int(value) * gds_units / lef_dbu)


def shapes(name):
    index = layout.find_layer(*layer_map[name])
    return [] if index is None else list(top.shapes(index).each())


def drawn(name):
    index = layout.find_layer(*layer_map[name])
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# Compare the die with the abstract's SIZE
boundary = db.Box()
for shape in shapes("DIEAREA"):
    boundary += shape.bbox()
verdict(boundary == db.Box(0, 0, to_gds(width), to_gds(height)),
        f"GDS die {boundary.width() * layout.dbu:.3f} x {boundary.height() * layout.dbu:.3f} um against SIZE "
        f"{width / lef_dbu:.3f} x {height / lef_dbu:.3f} um")

# Pair each GDS label with the pin shape under it
gds_pins = {}
for name in layer_map:
    if not name.endswith(".LABEL"):
        continue
    metal = name[:-len(".LABEL")]
    if f"{metal}.PIN" not in layer_map:
        continue
    pin_boxes = [shape.bbox() for shape in shapes(f"{metal}.PIN")]
    for label in shapes(name):
        if not label.is_text():
            continue
        point = label.text_trans.disp
        under = [box for box in pin_boxes if box.contains(db.Point(point.x, point.y))]
        gds_pins.setdefault(label.text_string, []).append((metal, under))

# Compare every LEF signal pin with its GDS label and shape
lef_pins = {}
for name, direction, use, layer, x0, y0, x1, y1 in table("pins.tsv"):
    lef_pins.setdefault(name, []).append((use, layer, db.Box(to_gds(x0), to_gds(y0), to_gds(x1), to_gds(y1))))
faults = []
for name, pins in sorted(lef_pins.items()):
    if pins[0][0] in ("POWER", "GROUND"):
        continue
    found = gds_pins.get(name, [])
    for use, layer, box in pins:
        if not any(metal == layer and box in under for metal, under in found):
            where = ", ".join(f"{metal} {under[0].to_dtype(layout.dbu) if under else 'no shape'}"
                              for metal, under in found) or "no label"
            faults.append(f"{name} {layer} {box.to_dtype(layout.dbu)} in the LEF, {where} in the GDS")
signal_count = sum(1 for pins in lef_pins.values() if pins[0][0] not in ("POWER", "GROUND"))
verdict(not faults, f"{signal_count} LEF signal pins match their GDS labels and shapes{listed(faults)}")
extra = sorted(name for name in gds_pins if name not in lef_pins)
verdict(not extra, f"every GDS pin label has a LEF pin{listed(extra)}")

# Compare the supply pins: M9 straps with the GDS pin shapes, M8 straps with the drawn M8
supply = {"M8": db.Region(), "M9": db.Region()}
for name, pins in lef_pins.items():
    for use, layer, box in pins:
        if use in ("POWER", "GROUND") and layer in supply:
            supply[layer].insert(box)
gds_m9 = db.Region([shape.bbox() for shape in shapes("M9.PIN")])
gds_m8 = drawn("M8")
verdict((supply["M9"] ^ gds_m9).is_empty(), f"LEF M9 supply pins match the {gds_m9.count()} GDS M9 pin shapes")
verdict(not supply["M8"].is_empty() and (supply["M8"] - gds_m8).is_empty(), "LEF M8 supply pins lie on drawn M8")
for net in ("VDD", "VSS"):
    labels = gds_pins.get(net, [])
    boxes = [box for use, layer, box in lef_pins.get(net, []) if layer == "M9"]
    verdict(bool(labels) and all(metal == "M9" and any(box in under for box in boxes) for metal, under in labels),
            f"GDS {net} labels sit on LEF {net} straps")

# Check that no M7 is drawn in the channels that the abstract leaves open
channels = db.Region([db.Box(to_gds(x0), 0, to_gds(x1), to_gds(height)) for x0, x1 in table("channels.tsv")])
metal = drawn("M7")
inside = metal & channels
verdict(inside.is_empty(), f"no M7 drawn in the {channels.count()} channels ({metal.count()} M7 shapes in the layout)"
        + (f", {inside.count()} shapes in them, first at {inside.bbox()}" if not inside.is_empty() else ""))

print("handoff-check: gds step finished", flush=True)
