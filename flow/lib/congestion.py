# draws the gcells that global routing reported over capacity, on the die with its macros
# variables: report, layout (DEF), target, width
import os
import re
import pya

units = 1000.0
die = None
macros = []
with open(layout) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:2] + numbers[2:4]
        elif "sky130_sram_" in line and "PLACED" in line or "sky130_sram_" in line and "FIXED" in line:
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if place:
                macros.append((float(place.group(1)) / units, float(place.group(2)) / units))

cells = []
with open(report) as text:
    body = text.read()
for usage, capacity, x1, y1, x2, y2 in re.findall(
        r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", body, re.S):
    cells.append((int(capacity), int(usage), float(x1), float(y1), float(x2), float(y2)))

drawing = pya.Layout()
drawing.dbu = 0.01
top = drawing.create_cell("congestion")
outline = drawing.layer(1, 0)
blocks = drawing.layer(2, 0)
light = drawing.layer(3, 0)
heavy = drawing.layer(4, 0)
top.shapes(outline).insert(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
for x, y in macros:
    top.shapes(blocks).insert(pya.DBox(x, y, x + 479.78, y + 397.5))
for capacity, usage, x1, y1, x2, y2 in cells:
    layer = heavy if usage > 1.5 * max(capacity, 1) else light
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
scratch = target + ".gds"
drawing.write(scratch)

view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
for layer, color, pattern in ((1, 0x000000, 1), (2, 0x8080a0, 0), (3, 0xf0a000, 0), (4, 0xe00000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layer
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
size = int(width)
ratio = (die[3] - die[1]) / float(die[2] - die[0])
view.save_image(target, size, max(int(size * ratio), 50))
os.remove(scratch)
print("congestion: %d gcells over capacity, %d macros" % (len(cells), len(macros)))
