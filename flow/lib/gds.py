# merges the routed DEF with the cell and macro layouts into one GDS
# variables: design_def, lefs, gds (layouts, space-separated), lyt, out
# KLayout's batch mode ends with status 0 on an uncaught exception, so every failure leaves by os._exit
import os
import re
import sys
import traceback

import pya


def fail(message):
    print("gds: FAIL: " + message, flush=True)
    os._exit(1)


try:
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the kit's technology names its LEF files relative to the DEF's folder; absolute paths keep the vias
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(design_def, options)
    top = layout.top_cell()

    # cell and macro layouts replace the abstracts that the DEF reader made
    filled = set()
    for path in gds.split():
        source = pya.Layout()
        source.read(path)
        for cell in source.each_cell():
            if layout.has_cell(cell.name) and cell.name != top.name:
                target = layout.cell(cell.name)
                if cell.name in filled:
                    continue
                target.clear()
                target.copy_tree(cell)
                filled.add(cell.name)
    # every cell and macro of the LEFs that the design places needs its layout; the DEF's vias are drawn already
    library = set()
    for path in lefs.split():
        with open(path) as lef:
            library.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted((placed & library) - filled)
    if missing:
        fail("no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))
    if not filled:
        fail("no cell layout was read")

    # pins
    # the DEF reader puts pin shapes on datatype 16 only, and wires from a parent can stop short of them
    for number in (68, 69, 70, 71, 72):
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pin))

    # no write times in the header, so that a rebuild gives the same file byte for byte
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print("gds: %s, %d cells filled from %d layouts" % (out, len(filled), len(gds.split())))
except Exception:
    traceback.print_exc()
    fail("merge stopped")
sys.stdout.flush()
os._exit(0)
