# Layout picture by unit
import sys

import klayout.db as db
import klayout.lay as lay

dump, picture = sys.argv[1], sys.argv[2]
colors = {
    "macro": 0x808080, "pin": 0xff0000, "top": 0x404040, "clock": 0xff00ff,
    "g_bank.u_bin_bank": 0x00c000, "u_bin_update": 0xff8000, "u_cand_sorter": 0xc08000,
    "g_lane.u_corr_lane": 0x0000ff, "u_code_table": 0x00c0ff, "u_smp_window": 0x8000ff,
    "u_smp_fifo": 0xff0080, "u_corr_sched": 0x004080, "u_confirm": 0xc00000,
    "u_cmd_link": 0x008080, "u_rpt_link": 0x00ffc0, "u_search_ctrl": 0x808000,
    "u_cand_capture": 0xffff00, "eco_mark": 0xff0000, "spare_mark": 0x000000,
    "used_mark": 0x000000,
}

# Draw the shapes, one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {}
for line in open(dump):
    fields = line.split()
    name = fields[0]
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    values = [int(value) for value in fields[1:]]
    if name == "die":
        points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        top.shapes(layers[name]).insert(db.Polygon(points))
    else:
        top.shapes(layers[name]).insert(db.Box(*values))

# Colour the layers and save the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "top"
for name, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(index).layer
    node.fill_color = colors.get(name, 0x404040)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    if name in ("die", "spare_mark"):
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(picture, 1100, 860)
print("picture: wrote %s" % picture)
