import os
import sys

import klayout.db as db
import klayout.lay as lay

tsv_path = sys.argv[1]
png_path = sys.argv[2]

# UNIT COLOURS
units = [
    ("u_lane_r.", 0xd62728), ("u_lane_g.", 0x2ca02c), ("u_lane_b.", 0x1f77b4), ("u_lane_a.", 0x9467bd),
    ("u_decode", 0xff7f0e), ("u_renorm.", 0x8c564b), ("u_encode.", 0xe377c2), ("u_level_buffers.", 0x17becf),
    ("u_read_issue.", 0xbcbd22), ("u_result_fifo.", 0x7f7f7f), ("u_output_counter.", 0x7f7f7f),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mgu")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(tsv_path) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        box = db.Box(*[int(value) // 1 for value in fields[1:5]])
        if kind in ("die", "core"):
            top.shapes(layer_for(kind)).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                         db.Point(box.right, box.bottom), box.p1], 200))
            continue
        name = fields[5]
        group = "other"
        for prefix, _ in units:
            if name.startswith(prefix):
                group = prefix
                break
        if kind == "macro":
            group = "macro"
        if kind == "fixed":
            group = "spare" if name.startswith("spare_") else "fixed"
        top.shapes(layer_for(group)).insert(box)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = dict(units)
colours.update({"macro": 0x404040, "fixed": 0x000000, "spare": 0x7fff00, "other": 0xc8c8c8, "die": 0x000000, "core": 0x808080})
view.add_missing_layers()
names = {layout.get_info(layer).layer: name for name, layer in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = names[props.source_layer]
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    props.width = 2 if name in ("die", "core") else 0
    iterator.next()
view.active_cellview().cell = top
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_path, 1200, 760)
print(f"wrote {png_path}")
