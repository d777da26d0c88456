"""PNG of a placed or routed DEF, drawn by KLayout from the kit's LEFs and layer colours."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_[RLS]*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(kit, "lef", "fake*.lef"))) + [os.path.abspath(path) for path in args.lef]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)

# LAYERS
# Cell outlines in grey, macro pins and straps in colour; the kit's own
# layer colours are too faint at the scale of a whole block.
colours = {"OUTLINE": 0x9a9a9a, "M1": 0xd0d0d0, "M4": 0xe07b00, "M5": 0x2a7fff, "M6": 0xc03030, "M7": 0x30a030}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0].split(" ")[0]
    if base not in colours:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = colours[base]
    props.frame_color = colours[base]
    props.dither_pattern = 1 if base == "OUTLINE" else 5
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(200, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} {args.width}x{height}")
