# Pictures of the routed change with its new cells marked

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lefs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with the kit's and the SRAMs' abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram_lefs, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                    os.path.join(sram_lefs, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
config.produce_cell_outlines = True
config.produce_regions = True
config.map_file = os.path.join(platform, "sg13g2.map")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Draw a thick frame around each new cell on a layer of its own
boxes = []
with open(marks) as handle:
    for line in handle:
        name, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        boxes.append(db.Box(x0, y0, x1, y1))
if not boxes:
    raise SystemExit("eco image: no marked cells")
marker = layout.layer(db.LayerInfo(1000, 0, "eco_cells"))
frame = int(1.0 / layout.dbu)
for box in boxes:
    top.shapes(marker).insert(db.Region(box.enlarged(3 * frame)) - db.Region(box.enlarged(frame)))
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Whole block, then the area of the change
view.zoom_fit()
view.save_image(picture, 2400, 1300)
print(f"drew {picture} with {len(boxes)} cells marked")
area = boxes[0]
for box in boxes[1:]:
    area = area + box
view.zoom_box(db.DBox.from_ibox(area.enlarged(int(30.0 / layout.dbu))) * layout.dbu)
view.save_image(detail, 2400, 1300)
print(f"drew {detail}")
