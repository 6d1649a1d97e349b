import re
import sys

import klayout.db as db

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures += 1


def stop(detail):
    print(f"FAIL  input: {detail}")
    print("readback-lef: FAIL (input)")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"{path}: {error.strerror}")


# layers of the kit, and the keep-out of the floorplan settings
technology = read_text(f"{platform}/KLayout/asap7.lyt")
layer_map = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
    layer_map[name] = (int(number), int(datatype))
routing_layers = sorted({name for name in layer_map if re.fullmatch(r"M\d+", name)}, key=lambda name: int(name[1:]))
if not routing_layers:
    stop(f"no routing layers in the layer map of {platform}/KLayout/asap7.lyt")
keepout_match = re.search(r"^set keepout_size ([\d.]+)", read_text(settings), re.M)
if not keepout_match:
    stop(f"{settings} sets no keepout_size")
keepout_size = float(keepout_match.group(1))

# The abstract is read line by line, one statement a line. A statement that
# an abstract of this kind does not hold stops the check.
size = None
origin = (0.0, 0.0)
pins = {}
pin_use = {}
obstructions = {}
block = None
sections = []
layer = None
for number, line in enumerate(read_text(lef).splitlines(), 1):
    words = line.split("#")[0].replace(";", " ; ").split()
    if not words:
        continue
    closed = words[-1] == ";"
    if closed:
        words = words[:-1]
    keyword = words[0]
    context = sections[-1][0] if sections else None
    if words == ["END", "LIBRARY"] and not sections:
        continue
    if keyword == "END" and not closed:
        if not sections or (len(words) > 1 and words[1] != sections[-1][1]):
            stop(f"{lef} line {number}: {line.strip()} closes nothing open")
        sections.pop()
        layer = None
        continue
    understood = True
    if context is None and closed and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
        pass
    elif context is None and not closed and words == ["UNITS"]:
        sections.append(("UNITS", "UNITS"))
    elif context == "UNITS" and closed and keyword == "DATABASE":
        pass
    elif context is None and not closed and keyword == "MACRO" and len(words) == 2:
        block = words[1]
        sections.append(("MACRO", block))
    elif context == "MACRO" and closed and keyword in ("CLASS", "SYMMETRY", "SITE"):
        pass
    elif context == "MACRO" and closed and keyword == "FOREIGN":
        if len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
            stop(f"{lef} line {number}: FOREIGN {words[1]} is offset by {words[2]} {words[3]}")
    elif context == "MACRO" and closed and keyword == "ORIGIN" and len(words) == 3:
        origin = (float(words[1]), float(words[2]))
    elif context == "MACRO" and closed and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
        size = (float(words[1]), float(words[3]))
    elif context == "MACRO" and not closed and keyword == "PIN" and len(words) == 2:
        sections.append(("PIN", words[1]))
        pins.setdefault(words[1], [])
    elif context == "MACRO" and not closed and words == ["OBS"]:
        sections.append(("OBS", ""))
    elif context == "PIN" and closed and (keyword in ("DIRECTION", "SHAPE") or keyword.startswith("ANTENNA")):
        pass
    elif context == "PIN" and closed and keyword == "USE" and len(words) == 2:
        pin_use[sections[-1][1]] = words[1]
    elif context == "PIN" and not closed and words == ["PORT"]:
        sections.append(("PORT", ""))
    elif context in ("PORT", "OBS") and closed and keyword == "LAYER" and len(words) == 2:
        layer = words[1]
    elif context in ("PORT", "OBS") and closed and keyword == "RECT" and len(words) == 5 and layer is not None:
        box = tuple(float(value) for value in words[1:])
        if context == "PORT":
            pins[sections[-2][1]].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    else:
        understood = False
    if not understood:
        stop(f"{lef} line {number}: not understood: {line.strip()}")
if sections:
    stop(f"{lef}: {sections[-1][0]} {sections[-1][1]} is never closed")
if block is None or size is None:
    stop(f"{lef}: no MACRO with a SIZE")

# layout, flattened per layer
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds}: {error}")
top = layout.top_cell()
unit = layout.dbu


def to_box(box):
    x1, y1, x2, y2 = (round(value / unit) for value in box)
    return db.Box(x1 - round(origin[0] / unit), y1 - round(origin[1] / unit), x2 - round(origin[0] / unit), y2 - round(origin[1] / unit))


def gds_layer(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


def microns(box):
    return f"({box.left * unit:.3f} {box.bottom * unit:.3f} {box.right * unit:.3f} {box.top * unit:.3f})"


die_layer = gds_layer("DIEAREA")
die = top.bbox_per_layer(die_layer) if die_layer is not None else top.bbox()
result("cell", top.name == block, f"GDS top cell {top.name}, LEF macro {block}")
lef_die = to_box((0.0, 0.0, size[0], size[1]))
result("size", lef_die == die, f"LEF {size[0]:.3f} x {size[1]:.3f} um, GDS die {microns(die)}")
width, height = die.right, die.top


def edge(box):
    sides = []
    if box.left <= die.left:
        sides.append("west")
    if box.right >= die.right:
        sides.append("east")
    if box.bottom <= die.bottom:
        sides.append("south")
    if box.top >= die.top:
        sides.append("north")
    return "+".join(sides) or "inside"


# pins in the layout: each label and the pin shape under it
gds_pins = {}
for name in routing_layers:
    label_layer = gds_layer(f"{name}.LABEL")
    pin_layer = gds_layer(f"{name}.PIN")
    if label_layer is None or pin_layer is None:
        continue
    shapes = list(top.shapes(pin_layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons))
    for text in top.shapes(label_layer).each(db.Shapes.STexts):
        point = text.text_pos
        under = [shape.bbox() for shape in shapes if shape.bbox().contains(point)]
        gds_pins.setdefault(text.text_string, []).extend((name, box) for box in under)

signal_pins = sorted(name for name in pins if pin_use.get(name, "SIGNAL") == "SIGNAL")
missing_in_gds = [name for name in signal_pins if name not in gds_pins]
missing_in_lef = [name for name in gds_pins if name not in pins]
mismatched = []
off_edge = []
for name in signal_pins:
    lef_shapes = sorted((layer, to_box(box)) for layer, box in pins[name])
    if not lef_shapes:
        mismatched.append(f"{name} has no shape")
        continue
    for layer, box in lef_shapes:
        if edge(box) == "inside":
            off_edge.append(f"{name} {layer} {microns(box)}")
    if name not in gds_pins:
        continue
    gds_shapes = sorted(gds_pins[name])
    if lef_shapes != gds_shapes:
        described = [f"{layer} {edge(box)} {microns(box)}" for layer, box in lef_shapes]
        found = [f"{layer} {edge(box)} {microns(box)}" for layer, box in gds_shapes]
        mismatched.append(f"{name}: LEF {described}, GDS {found}")
result("pin_match", not missing_in_gds and not missing_in_lef and not mismatched,
       f"{len(signal_pins)} signal pins, {len(missing_in_gds)} not in the GDS {missing_in_gds[:5]}, "
       f"{len(missing_in_lef)} not in the LEF {missing_in_lef[:5]}, {len(mismatched)} on another layer or place {mismatched[:3]}")
result("pin_edge", not off_edge, f"{len(signal_pins) - len({item.split()[0] for item in off_edge})} of {len(signal_pins)} signal pins on an edge, off it: {off_edge[:5]}")

# supply pins: the same shapes as the layout's pin layers
supply_pins = sorted(name for name in pins if pin_use.get(name) in ("POWER", "GROUND"))
supply_gaps = []
for name in routing_layers:
    pin_layer = gds_layer(f"{name}.PIN")
    lef_region = db.Region([to_box(box) for pin in supply_pins for layer, box in pins[pin] if layer == name])
    if pin_layer is None:
        gds_region = db.Region()
    else:
        gds_region = db.Region(top.shapes(pin_layer)) - db.Region([box for pin in signal_pins for layer, box in gds_pins.get(pin, []) if layer == name])
    difference = lef_region ^ gds_region
    if not difference.is_empty():
        supply_gaps.append(f"{name} {difference.area() * unit * unit:.3f} um2")
result("supply_pins", supply_pins and not supply_gaps, f"{', '.join(supply_pins)} against the layout's pin shapes, differing on {supply_gaps or 'no layer'}")

# obstructions: every drawn shape of a routing layer lies under the abstract
uncovered = []
drawn_count = 0
for name in routing_layers:
    drawn_layer = gds_layer(name)
    if drawn_layer is None:
        continue
    drawn = db.Region(top.begin_shapes_rec(drawn_layer))
    drawn_count += drawn.count()
    cover = db.Region([to_box(box) for box in obstructions.get(name, [])])
    cover += db.Region([to_box(box) for pin in pins for layer, box in pins[pin] if layer == name])
    outside = drawn - cover
    if not outside.is_empty():
        first = outside.bbox()
        uncovered.append(f"{name} {outside.area() * unit * unit:.4f} um2 within {microns(first)}")
    print(f"{name}: {drawn.count()} drawn shapes, {len(obstructions.get(name, []))} obstructions", flush=True)
result("obstructions", not uncovered, f"{drawn_count} drawn shapes on {routing_layers[0]} to {routing_layers[-1]}, uncovered: {uncovered or 'none'}")
print("note: cut layers are not compared, since every cut lies under metal on both sides")

# keep-out, free on every layer in both views
keepout = db.Box(width - round(keepout_size / unit), height - round(keepout_size / unit), width, height)
lef_inside = []
for name, boxes in obstructions.items():
    lef_inside += [f"OBS {name} {microns(to_box(box))}" for box in boxes if to_box(box).overlaps(keepout)]
for pin, shapes in pins.items():
    lef_inside += [f"PIN {pin} {layer} {microns(to_box(box))}" for layer, box in shapes if to_box(box).overlaps(keepout)]
result("keepout_lef", not lef_inside, f"{keepout_size:.1f} um square {microns(keepout)}, LEF shapes inside: {lef_inside[:5] or 'none'}")
gds_inside = []
for index in layout.layer_indexes():
    if index == die_layer:
        continue
    inside = db.Region(top.begin_shapes_rec_overlapping(index, keepout)) & db.Region(keepout)
    if not inside.is_empty():
        gds_inside.append(f"{layout.get_info(index)} {inside.area() * unit * unit:.1f} um2")
result("keepout_gds", not gds_inside, f"GDS layers with shapes inside, die outline aside: {gds_inside or 'none'}")

print(f"readback-lef: {'FAIL (' + str(failures) + ' failed)' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
