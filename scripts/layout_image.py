# ==========================================================================
# layout_image.py
# Small PNG of a placed or routed DEF
# ==========================================================================

import os

import pya

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
size = int(os.environ.get("IMAGE_SIZE", "800"))

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(kit_dir, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Labels and the straps from M5 up would hide the cells, so only the lower
# layers are drawn.
hidden = {18, 21, 25, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
view.set_config("text-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# --------------------------------------------------------------------------
# Image
# --------------------------------------------------------------------------
# The longer side of the die takes the set size.
box = view.active_cellview().cell.dbbox()
scale = size / max(box.width(), box.height())
width = max(100, int(box.width() * scale))
height = max(100, int(box.height() * scale))
view.set_config("background-color", "#ffffff")
view.save_image(image_file, width, height)
print(f"Image {image_file}: {width} x {height}")
