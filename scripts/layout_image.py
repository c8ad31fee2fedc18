# ============================================================================
# layout_image.py : PNG of a placed tdf layout, by KLayout
# ============================================================================

import os
import re

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "asap7_tech_1x_201209.lef"] + \
    [kit + f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + \
    [root + "/views/fakeram7_256x128.lef", kit + "fakeram7_256x32.lef"]
lefdef.produce_via_geometry = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

# Cell sizes from the LEFs, since the reader leaves the abstracts empty
sizes = {}
for path in lefdef.lef_files:
    with open(path) as lef:
        name = None
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))

view = pya.LayoutView()
view.load_layout(os.environ["TDF_DEF"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# ----------------------------------------------------------------------------
# Drawing layers
# ----------------------------------------------------------------------------

# Instances are replaced by boxes on layers of their own (RAMs, taps and other
# cells), so that the cells' own shapes and names stay out of the picture.
# Signal pins come from the DEF.
rams = layout.layer(pya.LayerInfo(1000, 0, "RAM"))
taps = layout.layer(pya.LayerInfo(1001, 0, "TAP"))
cells = layout.layer(pya.LayerInfo(1002, 0, "CELL"))
outline = layout.layer(pya.LayerInfo(1003, 0, "DIE"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        target = rams
    elif name.startswith("TAPCELL"):
        target = taps
    else:
        target = cells
    width, height = sizes.get(name, (0.0, 0.0))
    box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    top.shapes(target).insert(box)
top.shapes(outline).insert(top.bbox())
top.clear_insts()
view.add_missing_layers()

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

colours = {"RAM": (0x3344aa, 0), "CELL": (0xb8b8c8, 0), "TAP": (0xdddddd, 0), "DIE": (0x000000, 1)}
iterator = view.begin_layers()
while not iterator.at_end():
    item = iterator.current()
    source = item.source
    layer = source.split(".")[0].split(" ")[0]
    pin = "PIN" in source and layer in ("M4", "M5", "M6")
    style = next((value for key, value in colours.items() if source.startswith(key)), None)
    item.visible = pin or style is not None
    if pin:
        item.frame_color = item.fill_color = 0xcc2222
        item.dither_pattern = 0
    elif style is not None:
        item.frame_color = item.fill_color = style[0]
        item.dither_pattern = style[1]
        item.width = 1
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TDF_IMAGE"], 1600, 1600)
