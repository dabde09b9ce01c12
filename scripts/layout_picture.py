# ============================================================================
# layout_picture.py          PNG of a placed or routed level
# ============================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A,B,...
#        -rd out=FILE.png [-rd width=PIXELS] [-rd layers=OUTLINE,M1,...]
#        [-rd blocks=MASTER,...]

import os
import sys

import pya

# Font and block names as in the placement map
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_map import FONT, block_labels

def_path = globals()["def"]
lef_paths = [path for path in lefs.split(",") if path]
width = int(globals().get("width", "900"))

# ---------------------------------------------------------------- read
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_obstructions = False
config.produce_special_routing = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Optional list of layers to show, for example OUTLINE,M1 at a top level
# whose abstracts and straps would cover everything else.
shown = [name for name in globals().get("layers", "").split(",") if name]
if shown:
    layer_list = view.begin_layers()
    while not layer_list.at_end():
        properties = layer_list.current()
        properties.visible = properties.source.split(" ")[0] in shown
        view.set_layer_properties(layer_list, properties)
        layer_list.next()

# ---------------------------------------------------------------- named blocks
framed = [name for name in globals().get("blocks", "").split(",") if name]
layout = view.active_cellview().layout()
top_cell = view.active_cellview().cell
instances = [instance for instance in top_cell.each_inst() if instance.cell.name in framed]
if framed and not instances:
    raise RuntimeError(f"no instance of {', '.join(framed)} in {def_path}")
if instances:
    frame_layer = layout.layer(pya.LayerInfo(1000, 0, "BLOCKS"))
    name_layer = layout.layer(pya.LayerInfo(1001, 0, "NAMES"))
    names = [str(instance.property("name")) for instance in instances]
    labels = block_labels(names)
    for instance, name in zip(instances, names):
        box = instance.dbbox()
        top_cell.shapes(frame_layer).insert(box)
        lines = labels[name]
        columns = 6 * max(len(line) for line in lines) - 1
        dot = min(box.width() * 0.85 / columns, box.height() * 0.6 / (10 * len(lines)))
        left = box.center().x - columns * dot / 2
        top = box.center().y + 10 * len(lines) * dot / 2
        for row, line in enumerate(lines):
            for position, character in enumerate(line.lower()):
                for glyph_row, bits in enumerate(FONT.get(character, FONT["?"])):
                    for column in range(5):
                        if bits & (16 >> column):
                            x = left + (6 * position + column) * dot
                            y = top - (10 * row + glyph_row + 1) * dot
                            top_cell.shapes(name_layer).insert(pya.DBox(x, y, x + dot, y + dot))
    view.add_missing_layers()
    layer_list = view.begin_layers()
    while not layer_list.at_end():
        properties = layer_list.current()
        if properties.source.split(" ")[0] in ("BLOCKS", "NAMES"):
            properties.visible = True
            properties.frame_color = 0x000000
            properties.fill_color = 0x000000
            properties.dither_pattern = 1 if properties.source.startswith("BLOCKS") else 0
            properties.width = 3 if properties.source.startswith("BLOCKS") else 0
            view.set_layer_properties(layer_list, properties)
        layer_list.next()

# ---------------------------------------------------------------- draw
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(out, width, height)
print(f"layout picture: {out} ({width} x {height} px)")
