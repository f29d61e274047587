import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# usage: $PYTHON_EXE flow/ir_map.py VOLTAGES.csv MAP.png --def final.def --nominal 1.2 [--sources FILE.vsrc]
# VOLTAGES.csv is the voltage file of analyze_power_grid that flow/power_report.tcl writes for one rail
parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("png")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nominal", type=float, required=True)
parser.add_argument("--sources")
parser.add_argument("--title", default="")
parser.add_argument("--bin", type=float, default=25.0, help="bin size in um")
parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--report")
arguments = parser.parse_args()

# die outline
die = None
with open(arguments.def_path) as def_file:
    for line in def_file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            unit = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [float(words[i]) / unit for i in (2, 3, 6, 7)]
            break
if die is None:
    sys.exit(f"no DIEAREA in {arguments.def_path}")

# worst drop per bin
columns = int((die[2] - die[0]) / arguments.bin) + 1
rows = int((die[3] - die[1]) / arguments.bin) + 1
worst_bin = {}
worst = None
count = 0
with open(arguments.voltages) as voltages:
    table = csv.reader(voltages)
    next(table, None)
    for fields in table:
        if len(fields) != 6:
            sys.exit(f"unexpected line in {arguments.voltages}: {','.join(fields)}")
        instance, terminal, layer = (field.strip() for field in fields[:3])
        x, y, voltage = (float(field) for field in fields[3:])
        drop = abs(arguments.nominal - voltage)
        key = (int((x - die[0]) / arguments.bin), int((y - die[1]) / arguments.bin))
        if drop > worst_bin.get(key, -1.0):
            worst_bin[key] = drop
        if worst is None or drop > worst[0]:
            worst = (drop, instance, terminal, layer, x, y)
        count += 1
if count == 0:
    sys.exit(f"no voltages in {arguments.voltages}")

# colour scale from no drop to the worst
levels = 12
top_drop = worst[0] if worst[0] > 0 else 1e-9
ramp = [(0.0, (0x30, 0x30, 0xa0)), (0.35, (0x20, 0xa0, 0xc0)), (0.6, (0x60, 0xc0, 0x40)),
        (0.8, (0xf0, 0xd0, 0x20)), (1.0, (0xd0, 0x20, 0x20))]


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            rgb = [round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xd02020


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
level_layers = [layout.layer(level + 1, 0) for level in range(levels)]
outline_layer = layout.layer(100, 0)
source_layer = layout.layer(101, 0)
worst_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

for (column, row), drop in worst_bin.items():
    level = min(levels - 1, int(levels * drop / top_drop))
    x = die[0] + column * arguments.bin
    y = die[1] + row * arguments.bin
    box = db.DBox(x, y, min(x + arguments.bin, die[2]), min(y + arguments.bin, die[3]))
    top.shapes(level_layers[level]).insert(box)
top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], 6.0))

# feed points
if arguments.sources:
    with open(arguments.sources) as sources:
        for line in sources:
            if line.strip():
                x, y, size = (float(value) for value in line.split(",")[:3])
                top.shapes(source_layer).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

# worst pin, a cross of two bars
_, _, _, _, worst_x, worst_y = worst
arm = 0.03 * (die[2] - die[0])
top.shapes(worst_layer).insert(db.DBox(worst_x - arm, worst_y - 6, worst_x + arm, worst_y + 6))
top.shapes(worst_layer).insert(db.DBox(worst_x - 6, worst_y - arm, worst_x + 6, worst_y + arm))

# colour bar beside the die, labelled in mV
bar_x = die[2] + 0.04 * (die[2] - die[0])
bar_width = 0.04 * (die[2] - die[0])
step = (die[3] - die[1]) / levels
for level in range(levels):
    top.shapes(level_layers[level]).insert(db.DBox(bar_x, die[1] + level * step, bar_x + bar_width,
                                                   die[1] + (level + 1) * step))
label_x = bar_x + 1.3 * bar_width
for level in (0, levels // 2, levels):
    top.shapes(text_layer).insert(db.DText(f"{1e3 * top_drop * level / levels:.2f} mV",
                                           db.DTrans(db.DVector(label_x, die[1] + level * step))))
if arguments.title:
    top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DVector(die[0], die[3] + 60))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.add_missing_layers()
styles = {outline_layer: (0xffffff, 0x000000, 1), source_layer: (0x000000, 0x000000, 0),
          worst_layer: (0xffffff, 0xffffff, 0), text_layer: (0x000000, 0x000000, 0)}
for level, layer in enumerate(level_layers):
    styles[layer] = (colour((level + 0.5) / levels),) * 2 + (0,)
by_number = {layout.get_info(layer).layer: layer for layer in styles}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    fill, frame, dither = styles[by_number[node.source_layer]]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    iterator.next()
view.max_hier()
view.zoom_box(db.DBox(die[0] - 60, die[1] - 60, label_x + 0.25 * (die[2] - die[0]), die[3] + 300))
height = round(arguments.width * (die[3] - die[1] + 360) / (label_x + 0.25 * (die[2] - die[0]) - die[0] + 60))
view.save_image(arguments.png, arguments.width, height)

drop, instance, terminal, layer, x, y = worst
summary = (f"{arguments.voltages}: {count} supply pins, worst {1e3 * drop:.3f} mV "
           f"({100 * drop / arguments.supply:.3f}% of {arguments.supply:g} V) at {instance}/{terminal} on {layer} "
           f"({x:.1f}, {y:.1f}) um, fill cells included; map {arguments.png}, {columns} x {rows} bins of "
           f"{arguments.bin:g} um")
print(summary)
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(summary + "\n")
