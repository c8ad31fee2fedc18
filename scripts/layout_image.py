# ============================================================================
# layout_image.py : PNG of a placed tdf layout, by KLayout
# ============================================================================

import os

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "asap7_tech_1x_201209.lef"] + \
    [kit + f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + \
    [root + "/views/fakeram7_256x128.lef", kit + "fakeram7_256x32.lef"]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_via_geometry = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_blockages = True

view = pya.LayoutView()
view.load_layout(os.environ["TDF_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Cell outlines in grey and signal pins in red. Supply pins are left out,
# since the M9 straps would cover the picture.
iterator = view.begin_layers()
while not iterator.at_end():
    item = iterator.current()
    layer = item.source.split(".")[0].split(" ")[0]
    pin = "PIN" in item.source and layer in ("M4", "M5", "M6")
    item.visible = item.source.startswith("OUTLINE") or pin
    item.frame_color = 0xcc2222 if pin else 0x8888bb
    item.fill_color = 0xcc2222 if pin else 0x9999cc
    item.dither_pattern = 0 if pin else 2
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["TDF_IMAGE"], 1600, 1600)
