# -----------------------------------------------------------------------------
# picture_gds.py
# Small picture of the routed GDS
# -----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ---- Layers shown ----
# Signal layers Metal2 to Metal4 only; the Metal5 grid and the cell internals are left
# out, so that the picture stays readable at this size.
shown = {(10, 0): "#3050c0", (30, 0): "#30a030", (50, 0): "#c08020"}

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (layer, datatype), color in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"wrote {png} ({width} x {height})")
