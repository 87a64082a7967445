import os
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46"]

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, name) for name in
    ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
] + [os.path.join(lef_folder, f"{name}.lef") for name in macros]
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# DRAW
# Cell outlines and the upper metals show the floorplan; lower metals would hide it.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source
    node.visible = any(key in name for key in ["OUTLINE", "M5", "M6", "M7", "PIN"]) or "/0" in name
    view.set_layer_properties(iterator, node)
    iterator.next()

layout = view.active_cellview().layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"wrote {png_path} {width}x{height}")
