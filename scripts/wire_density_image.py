import os
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
def_path = sys.argv[1]
png_path = sys.argv[2]
tile_um = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
width = 600

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46"]
routing_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, name) for name in
    ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
] + [os.path.join(lef_folder, f"{name}.lef") for name in macros]
lefdef.read_lef_with_def = True
lefdef.produce_special_routing = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
die = top.dbbox()

# DENSITY
# Routed wire area of the signal and clock nets over each tile's area, averaged over M2 to M7.
# Each wire's bounding box is shared out over the tiles it crosses. The supply straps are
# special wires and are left out.
columns = int(die.width() / tile_um) + 1
rows = int(die.height() / tile_um) + 1
density = [[0.0] * columns for _ in range(rows)]
tile_area = tile_um * tile_um * len(routing_layers)
for name in routing_layers:
    indexes = [info_index for info_index in layout.layer_indexes()
               if str(layout.get_info(info_index)).split(" ")[0] == name]
    if not indexes:
        sys.exit(f"FAIL wire density: no layer {name} in {def_path} among {[str(layout.get_info(i)) for i in layout.layer_indexes()]}")
    for index in indexes:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            first_column = max(int((box.left - die.left) / tile_um), 0)
            last_column = min(int((box.right - die.left) / tile_um), columns - 1)
            first_row = max(int((box.bottom - die.bottom) / tile_um), 0)
            last_row = min(int((box.top - die.bottom) / tile_um), rows - 1)
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    left = max(box.left, die.left + column * tile_um)
                    right = min(box.right, die.left + (column + 1) * tile_um)
                    bottom = max(box.bottom, die.bottom + row * tile_um)
                    top_edge = min(box.top, die.bottom + (row + 1) * tile_um)
                    if right > left and top_edge > bottom:
                        density[row][column] += (right - left) * (top_edge - bottom) / tile_area
            shapes.next()

# DRAW
# Five bands of density, pale to dark, at 4, 8, 12 and 16% of the tile area.
bands = [0.04, 0.08, 0.12, 0.16]
colours = [0xf2f2f2, 0xc6dbef, 0x6baed6, 0x2171b5, 0x08306b]
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("density")
band_layers = [picture.layer(band, 0) for band in range(len(colours))]
for row in range(rows):
    for column in range(columns):
        value = density[row][column]
        band = sum(value > limit for limit in bands)
        box = db.DBox(die.left + column * tile_um, die.bottom + row * tile_um,
                      die.left + (column + 1) * tile_um, die.bottom + (row + 1) * tile_um)
        cell.shapes(band_layers[band]).insert(box)

picture_path = png_path + ".gds"
picture.write(picture_path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_path, True)
view.max_hier()
for band, colour in enumerate(colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{band}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die)
height = int(width * die.height() / die.width())
view.save_image(png_path, width, height)
os.remove(picture_path)

values = [value for line in density for value in line]
print(f"wire density: {len(values)} tiles of {tile_um} um, mean {sum(values) / len(values):.3f}, "
      f"largest {max(values):.3f}, over 0.3 in {sum(value > 0.3 for value in values)} tiles")
print(f"wrote {png_path} {width}x{height}")
