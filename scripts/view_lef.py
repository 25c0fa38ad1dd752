import argparse
import re
import sys

import klayout.db as db

# the specification's pin sides, by bus
SIDES = {
    "adc_data": "north", "adc_frame": "north", "ref_data": "north", "ref_frame": "north",
    "trim_skew": "north", "trim_bw": "north", "cor_data": "south",
}

problems = []


def fail(message):
    print(f"lef check: FAIL, {message}")
    sys.exit(1)


def problem(message):
    problems.append(message)
    print(f"FAIL {message}")


def read_text(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        fail(f"no setting {name}")
    return match.group(1)


def layer_range(text):
    low, high = text.split("-")
    return list(range(int(low[3:]), int(high[3:]) + 1))


def box(x1, y1, x2, y2):
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# abstract: pins as {name: (direction, use, [(layer, box)])}, obstructions as {layer: region}, in nm
def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the abstract")
    pins, obstructions = {}, {}
    pin, layer, in_obstruction = None, None, False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "", []]
        elif words[0] == "OBS":
            in_obstruction, pin = True, None
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [round(float(value) * 1000) for value in words[1:5]]
            if in_obstruction:
                obstructions.setdefault(layer, db.Region()).insert(box(*values))
            elif pin:
                pins[pin][2].append((layer, box(*values)))
            else:
                fail(f"unparsed line in the abstract: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructions


# layout: die, core rows, pins {name: (direction, use, [(layer, box)])}, met5 straps {net: region}
def parse_def(text, strap_layer):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA in the layout")
    scale = 1000 / int(units.group(1))
    die = [round(int(value) * scale) for value in die.groups()]

    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if len(rows) < 2:
        fail("no rows in the layout")
    heights = sorted({y for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    core = db.Box(round(min(x for x, _, _, _ in rows) * scale), round(heights[0] * scale),
                  round(max(x + count * step for x, _, count, step in rows) * scale), round((heights[-1] + height) * scale))

    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for record in section.split("\n    - ")[1:]:
        name = record.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        use = re.search(r"\+ USE (\S+)", record)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not direction or not place or place.group(3) != "N":
            fail(f"unparsed pin in the layout: {name}")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, box(round((x + int(x1)) * scale), round((y + int(y1)) * scale),
                              round((x + int(x2)) * scale), round((y + int(y2)) * scale)))
                  for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)]
        if not shapes:
            fail(f"pin {name} has no shape in the layout")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)

    straps = {}
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for record in section.split("\n    - ")[1:]:
        net = record.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW) {strap_layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", record):
            half = int(width) / 2
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2:
                shape = box(x1, y1 - half, x2, y1 + half)
            else:
                shape = box(x1 - half, y1, x1 + half, y2)
            straps.setdefault(net, db.Region()).insert(shape.transformed(db.ICplxTrans(scale)))
    return die, core, pins, straps


def side(shape, width, height):
    if shape.top >= height:
        return "north"
    if shape.bottom <= 0:
        return "south"
    if shape.left <= 0:
        return "west"
    if shape.right >= width:
        return "east"
    return "inside"


arguments = argparse.ArgumentParser()
arguments.add_argument("--lef", required=True)
arguments.add_argument("--def", dest="layout", required=True)
arguments.add_argument("--settings", required=True)
arguments.add_argument("--grid", default="flow/lib/pdn.tcl")
options = arguments.parse_args()

settings = read_text(options.settings)
vertical = setting(settings, "pin_layer_vertical")
horizontal = setting(settings, "pin_layer_horizontal")
signal_layers = [f"met{number}" for number in layer_range(setting(settings, "signal_layers"))]
strap_width = round(float(setting(settings, "strap5_width")) * 1000)
grid = re.search(r"define_pdn_grid -name core .*-pins (\S+)", read_text(options.grid))
if not grid:
    fail(f"no pin layer of the core grid in {options.grid}")
strap_layer = grid.group(1)

size, lef_pins, obstructions = parse_lef(read_text(options.lef))
die, core, def_pins, straps = parse_def(read_text(options.layout), strap_layer)
width, height = die[2] - die[0], die[3] - die[1]
print(f"abstract {options.lef}, layout {options.layout}")
print(f"die {width / 1000:.2f} x {height / 1000:.2f} um, core {core.left / 1000:.2f} {core.bottom / 1000:.2f} "
      f"{core.right / 1000:.2f} {core.top / 1000:.2f} um; pin rows {vertical} north and south, {horizontal} west; "
      f"signals on {signal_layers[0]} to {signal_layers[-1]}; supply pins on {strap_layer}")

if size != (width, height):
    problem(f"abstract size {size[0] / 1000} x {size[1] / 1000} um, layout die {width / 1000} x {height / 1000} um")

missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
for name in missing:
    problem(f"{name}: in the layout, not in the abstract")
for name in extra:
    problem(f"{name}: in the abstract, not in the layout")

# signal pins
counts = {}
for name, (direction, use, shapes) in sorted(def_pins.items()):
    if use in ("POWER", "GROUND") or name not in lef_pins:
        continue
    lef_direction, _, lef_shapes = lef_pins[name]
    if lef_direction != direction:
        problem(f"{name}: direction {lef_direction} in the abstract, {direction} in the layout")
    if len(shapes) != 1 or len(lef_shapes) != 1:
        problem(f"{name}: {len(lef_shapes)} shapes in the abstract, {len(shapes)} in the layout, one expected")
        continue
    layer, shape = shapes[0]
    lef_layer, lef_shape = lef_shapes[0]
    placed = side(shape, width, height)
    expected = SIDES.get(re.sub(r"\[\d+\]$", "", name), "west")
    expected_layer = vertical if expected in ("north", "south") else horizontal
    counts[placed] = counts.get(placed, 0) + 1
    if placed != expected:
        problem(f"{name}: on the {placed} side, the specification puts it {expected}")
    if layer != expected_layer:
        problem(f"{name}: on {layer} in the layout, the floorplan puts {expected} pins on {expected_layer}")
    if lef_layer != layer or lef_shape != shape:
        problem(f"{name}: {lef_layer} {lef_shape} in the abstract, {layer} {shape} in the layout")
    if lef_layer not in signal_layers:
        problem(f"{name}: on {lef_layer} in the abstract, outside {signal_layers[0]} to {signal_layers[-1]}")
print("signal pins by side: " + ", ".join(f"{count} {place}" for place, count in sorted(counts.items())))

# supply pins
supplies = [name for name, (_, use, _) in def_pins.items() if use in ("POWER", "GROUND")]
if not supplies:
    problem("no supply pin in the layout")
for name in supplies:
    if name not in lef_pins:
        continue
    shapes = lef_pins[name][2]
    if name not in straps:
        problem(f"{name}: no {strap_layer} strap in the layout")
        continue
    region = db.Region()
    for layer, shape in shapes:
        if layer != strap_layer:
            problem(f"{name}: a pin shape on {layer}, not on {strap_layer}")
        if min(shape.width(), shape.height()) != strap_width:
            problem(f"{name}: pin shape {shape} is not {strap_width / 1000} um wide like the straps")
        region.insert(shape)
    off_grid = region - straps[name]
    if not off_grid.is_empty():
        problem(f"{name}: {off_grid.count()} pin shapes reach off the {strap_layer} straps, first {off_grid[0].bbox()}")
    bare = straps[name] - region
    if not bare.is_empty():
        problem(f"{name}: {bare.count()} {strap_layer} straps carry no pin, first {bare[0].bbox()}")
    print(f"{name}: {len(shapes)} pin shapes on {strap_layer}, {straps[name].count()} straps")

# obstructions
core_region = db.Region(core)
for layer in signal_layers:
    open_area = core_region - obstructions.get(layer, db.Region())
    if not open_area.is_empty():
        problem(f"{layer}: {open_area.area() / 1e6:.2f} um2 of the core is not obstructed, within {open_area.bbox()}")
    else:
        print(f"{layer}: the core is obstructed")

if problems:
    fail(f"{len(problems)} problems, the first: {problems[0]}")
print(f"lef check: PASS, {len(def_pins)} pins on their sides and layers, supply pins on the {strap_layer} straps, "
      f"obstructions over the core on {signal_layers[0]} to {signal_layers[-1]}")
