import sys

import klayout.db as db
import klayout.lay as lay

# usage: python3 flow/picture.py BOXES PNG [WIDTH]
# BOXES comes from flow/picture.tcl; standard cells are coloured by their unit
boxes_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

colours = {
    "u_decode_array": 0xd62728, "u_segment": 0x1f77b4, "u_baseline": 0x2ca02c, "u_row_noise": 0x98df8a,
    "u_reg_file": 0x9467bd, "u_noise_hop": 0xff7f0e, "u_raw_ctrl": 0x8c564b, "u_link_rx": 0xe377c2,
    "u_frame_seq": 0xbcbd22, "u_mbist": 0x17becf, "u_spi_target": 0x7f7f7f,
}
other = 0xaaaaaa

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


# spare cells and their ties are drawn last, on top, as squares 6 pixels wide, so that a cluster shows
spares = []
with open(boxes_path) as boxes:
    for line in boxes:
        kind, unit, x1, y1, x2, y2 = line.split()
        box = db.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "die":
            die = box
        if kind == "spare":
            spares.append(box)
            continue
        if kind == "cell":
            key = unit if unit in colours else "other"
        else:
            key = kind
        top.shapes(layer_for(key)).insert(box)
half = 3 * die.width() / width
for box in spares:
    centre = box.center()
    top.shapes(layer_for("spare")).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
style = {"die": (0xffffff, 0x000000, 1), "core": (0xffffff, 0x000000, 1), "macro": (0x555555, 0x000000, 0),
         "pad": (0xcccc66, 0x666600, 0), "spare": (0x000000, 0x000000, 0)}
by_number = {layout.get_info(layer).layer: key for key, layer in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = by_number[node.source_layer]
    if key in style:
        fill, frame, dither = style[key]
    else:
        fill = frame = colours.get(key, other)
        dither = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, int(width / 1.2))
