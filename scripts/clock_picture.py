import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600
CLOCK_PORT = "core_clk"

# Depth colours run from the root outwards and leave red to the late sinks.
DEPTH_COLOURS = [0x08306b, 0x2171b5, 0x17becf, 0x2ca02c, 0xa6a600, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2,
                 0x7f7f7f, 0x393b79, 0x637939]
GATE_FRAME = 0x000000
REGISTER_COLOUR = 0xc8c8c8
MACRO_FILL = 0xececec
MACRO_FRAME = 0x505050
LATE_COLOUR = 0xe00000
LATEST_COLOUR = 0x000000
TEXT_COLOUR = "#000000"

# Stroke font 2 of KLayout scales with the text size, the default bitmap font does not.
TEXT_FONT = 2
TEXT_ADVANCE = 0.8

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--sinks", required=True, help="late sink table of make clock-sinks")
parser.add_argument("--log", required=True, help="log of make clock-sinks, for the insertion range and window")
parser.add_argument("--grade", required=True, help="grade name for the title")
parser.add_argument("--png", required=True)
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"clock_picture: {message}")


def plain(name):
    return name.replace("\\", "")


# CELL SIZES AND PIN DIRECTIONS
sizes = {}
blocks = set()
outputs = collections.defaultdict(set)
pin_points = {}
for path in arguments.lefs:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words == ["END", macro]:
            macro = None
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            blocks.add(macro)
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
            outputs[macro].add(pin)
        elif words[:1] == ["RECT"] and macro in blocks and (macro, pin) not in pin_points:
            x1, y1, x2, y2 = map(float, words[1:5])
            pin_points[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)

# DEF
component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
place_line = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
port_place = None
clock_nets = {}
section = None
scale = None
die = None
with open(arguments.def_path) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]) / scale, int(words[3]) / scale, int(words[6]) / scale, int(words[7]) / scale]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = component_line.match(line)
            if not match:
                fail(f"unplaced or unparsed component: {line.strip()}")
            name, master, x, y, orient = match.groups()
            cells[plain(name)] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            match = place_line.search(line)
            if match and pin_name == CLOCK_PORT:
                port_place = (int(match.group(1)) / scale, int(match.group(2)) / scale)
        elif section == "NETS":
            # A net's connections end at its first property, and the routing that follows is skipped.
            if words[0] == "-":
                net_name = words[1]
                header = line
                in_header = "+" not in line and not line.rstrip().endswith(";")
                is_clock = "USE CLOCK" in line
            elif in_header:
                header += line
                in_header = "+" not in line and not line.rstrip().endswith(";")
            is_clock = is_clock or "USE CLOCK" in line
            if line.rstrip().endswith(";") and is_clock:
                members = connection.findall(header.split("+")[0])
                clock_nets[net_name] = [(plain(inst), pin) for inst, pin in members]
if not cells or not clock_nets or port_place is None or die is None:
    fail(f"no components, clock nets, {CLOCK_PORT} pin or die area in {arguments.def_path}")


def outline(name):
    master, x, y, orient = cells[name]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def centre(name):
    box = outline(name)
    return box.center().x, box.center().y


# A macro is drawn to its clock pin rather than to its middle, since the SRAM feed runs to the macro edge.
def clock_pin(name, pin):
    master, x, y, orient = cells[name]
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"macro {name} in orientation {orient}")
    width, height = sizes[master]
    pin_x, pin_y = pin_points[(master, pin)]
    if orient in ("FN", "S"):
        pin_x = width - pin_x
    if orient in ("FS", "S"):
        pin_y = height - pin_y
    return x + pin_x, y + pin_y


# TREE FROM THE PORT
drives = collections.defaultdict(list)
for net, members in clock_nets.items():
    for inst, pin in members:
        if inst != "PIN" and pin in outputs[cells[inst][0]]:
            drives[inst].append(net)
root_nets = [net for net, members in clock_nets.items() if ("PIN", CLOCK_PORT) in members]
if len(root_nets) != 1:
    fail(f"{len(root_nets)} clock nets on port {CLOCK_PORT}")

depth = {}
parent = {}
sink_driver = {}
sink_place = {}
frontier = [(root_nets[0], None)]
while frontier:
    following = []
    for net, driver in frontier:
        level = depth[driver] if driver else 0
        for inst, pin in clock_nets[net]:
            if inst == "PIN" or inst == driver or pin in outputs[cells[inst][0]]:
                continue
            if inst in drives:
                if inst in depth:
                    fail(f"clock cell {inst} reached twice")
                depth[inst] = level + 1
                parent[inst] = driver
                following += [(out_net, inst) for out_net in drives[inst]]
            else:
                sink_driver[inst] = driver
                sink_place[inst] = clock_pin(inst, pin) if cells[inst][0] in blocks else centre(inst)
    frontier = following
gates = {name for name in depth if cells[name][0].startswith("ICG")}
macros = [name for name, (master, *_) in cells.items() if master in blocks]
macro_sinks = [name for name in sink_driver if cells[name][0] in blocks]
levels = max(depth.values())
masters = collections.Counter(re.sub(r"x\w+$", "", cells[name][0]) for name in depth)
print(f"clock_picture: {CLOCK_PORT} drives {len(depth)} clock cells "
      f"({', '.join(f'{count} {kind}' for kind, count in masters.most_common())}) in {levels} levels "
      f"and {len(sink_driver)} sinks, {len(macro_sinks)} of them SRAM clock pins")
if len(macros) != len(macro_sinks):
    fail(f"{len(macros)} macros placed, {len(macro_sinks)} clocked by {CLOCK_PORT}")

# LATE SINKS
summary = None
for text in open(arguments.log):
    summary = re.match(r"core_clk: \d+ sinks, insertion at SS (\S+) to (\S+) ps; sinks within (\S+) ps of the latest",
                       text) or summary
if not summary:
    fail(f"no insertion summary in {arguments.log}")
earliest, latest, window = summary.groups()

# The table can list an SRAM clock pin twice, so sinks are counted once by name.
late = {}
with open(arguments.sinks) as table:
    if table.readline().split() != ["sink", "arrival_ps", "x_um", "y_um", "gates", "levels", "branch"]:
        fail(f"unexpected header in {arguments.sinks}")
    for row in table:
        sink, arrival, x, y = row.split("\t")[:4]
        inst = plain(sink).rsplit("/", 1)[0]
        if inst not in sink_driver:
            fail(f"late sink {sink} is not a {CLOCK_PORT} sink of {arguments.def_path}")
        sink_x, sink_y = centre(inst)
        if abs(sink_x - float(x)) > 0.1 or abs(sink_y - float(y)) > 0.1:
            fail(f"late sink {sink} at ({x}, {y}) in the table but at ({sink_x:.1f}, {sink_y:.1f}) in the DEF")
        late[inst] = (float(arrival), sink)
if not late:
    fail(f"no sinks in {arguments.sinks}")
latest_sink = max(late, key=lambda inst: late[inst][0])
latest_arrival, latest_pin = late[latest_sink]
if abs(latest_arrival - float(latest)) > 0.05:
    fail(f"latest sink {latest_arrival} ps in the table, {latest} ps in the log")
late_macros = [inst for inst in late if inst in macro_sinks]
print(f"clock_picture: {len(late)} sinks within {window} ps of the latest ({len(late_macros)} SRAM clock pins), "
      f"insertion {earliest} to {latest} ps, latest {latest_pin}")

# PATH TO THE LATEST SINK
latest_path = [latest_sink]
while latest_path[-1] is not None:
    name = latest_path[-1]
    latest_path.append(sink_driver[name] if name in sink_driver else parent[name])
print(f"clock_picture: path to the latest sink {' '.join(name or CLOCK_PORT for name in reversed(latest_path))}")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layer_style = {}


def shapes(key, colour, fill=0, frame=None, width=1):
    if key not in layer_style:
        number = layout.layer(len(layer_style) + 1, 0)
        layer_style[key] = (number, colour, fill, colour if frame is None else frame, width)
    return top.shapes(layer_style[key][0])


pixel = (die[2] - die[0]) / (WIDTH - 40)


def line(points, width_pixels):
    return db.DPath([db.DPoint(*point) for point in points], width_pixels * pixel)


def cross(key, x, y, arm_pixels, width_pixels):
    arm = arm_pixels * pixel
    shapes(key, LATE_COLOUR).insert(line([(x - arm, y - arm), (x + arm, y + arm)], width_pixels))
    shapes(key, LATE_COLOUR).insert(line([(x - arm, y + arm), (x + arm, y - arm)], width_pixels))


def position(name):
    if name is None:
        return port_place
    return sink_place[name] if name in sink_place else centre(name)


def depth_colour(level):
    return DEPTH_COLOURS[(level - 1) % len(DEPTH_COLOURS)]


# Texts are drawn last. A text's width is estimated from the stroke font's advance (0.8 of the size for small
# letters, 0.96 for capitals and digits), to clear the ground under a label and to space the legend.
texts = []


def text_width(text, size_pixels):
    advance = sum(1.2 if character.isupper() or character.isdigit() else 1 for character in text)
    return TEXT_ADVANCE * advance * size_pixels * pixel


def label(text, x, y, size_pixels, clear=False):
    texts.append((text, x, y, size_pixels))
    if clear:
        width = text_width(text, size_pixels)
        half = 0.7 * size_pixels * pixel
        shapes("label ground", 0xffffff).insert(db.DBox(x - 3 * pixel, y - half, x + width, y + half))


# registers and macros below the tree
for name in sink_driver:
    if name not in macro_sinks:
        shapes("registers", REGISTER_COLOUR).insert(outline(name))
for name in late:
    if name not in macro_sinks:
        shapes("late registers", LATE_COLOUR).insert(outline(name).enlarged(pixel))
for name in macros:
    shapes("macros", MACRO_FILL, frame=MACRO_FRAME, width=2).insert(outline(name))
shapes("die", 0x000000, fill=1, width=2).insert(db.DBox(*die))

# Lines go from each driver to the clock cells and SRAM clock pins that it drives, coloured by the depth of the
# load, deepest first so that the trunks stay on top.
drawn_depths = set()
loads = [(name, depth[name]) for name in depth] + [(name, depth[sink_driver[name]] + 1) for name in macro_sinks]
for name, level in sorted(loads, key=lambda load: load[1], reverse=True):
    shapes(f"depth {level}", depth_colour(level)).insert(line([position(parent.get(name, sink_driver.get(name))),
                                                               position(name)], 1.5))
    drawn_depths.add(level)
mark = 3 * pixel
for name in sorted(depth, key=depth.get):
    x, y = centre(name)
    box = db.DBox(x - mark, y - mark, x + mark, y + mark)
    if name in gates:
        shapes(f"gate {depth[name]}", depth_colour(depth[name]), frame=GATE_FRAME, width=2).insert(box)
    else:
        shapes(f"depth {depth[name]}", depth_colour(depth[name])).insert(box)

# LATE SRAM CLOCK PINS, LATEST SINK AND PORT
for name in late_macros:
    cross("late macros", *sink_place[name], 7, 3)
shapes("latest path", LATEST_COLOUR).insert(line([position(name) for name in latest_path], 3))
x, y = sink_place[latest_sink]
shapes("latest", LATEST_COLOUR, fill=1, width=3).insert(
    db.DPolygon(db.DBox(x - 12 * pixel, y - 12 * pixel, x + 12 * pixel, y + 12 * pixel)))
latest_text = f"latest {latest_arrival:.1f} ps"
label_width = text_width(latest_text, 22)
label_x = x + 18 * pixel if x + 18 * pixel + label_width < die[2] else x - 18 * pixel - label_width
label_y = y - 24 * pixel if y > (die[1] + die[3]) / 2 else y + 24 * pixel
label(latest_text, label_x, label_y, 22, clear=True)

port_x, port_y = port_place
shapes("port", 0x000000).insert(db.DPolygon([db.DPoint(port_x - 10 * pixel, port_y + 18 * pixel),
                                              db.DPoint(port_x + 10 * pixel, port_y + 18 * pixel),
                                              db.DPoint(port_x, die[3])]))
label(CLOCK_PORT, port_x + 16 * pixel, die[3] + 14 * pixel, 20)

# TITLE
title_top = die[3] + 100 * pixel
title = f"{arguments.grade}: {CLOCK_PORT} insertion at SS {earliest} to {latest} ps"
subtitle = f"{len(late)} sinks within {window} ps of the latest marked, the latest {latest_pin}"
for text, y, size in ((title, title_top - 18 * pixel, 28), (subtitle, title_top - 54 * pixel, 22)):
    label(text, die[0], y, min(size, size * (die[2] - die[0]) / text_width(text, size)))

# LEGEND
pitch_y = 32 * pixel
swatch = 16 * pixel
legend_size = 22
x = die[0]
y = die[1] - 14 * pixel - pitch_y
label(f"depth from {CLOCK_PORT}", x, y + swatch / 2, legend_size)
x += text_width(f"depth from {CLOCK_PORT}", legend_size) + 30 * pixel
for level in sorted(drawn_depths):
    shapes(f"depth {level}", depth_colour(level)).insert(db.DBox(x, y, x + swatch, y + swatch))
    label(str(level), x + swatch + 6 * pixel, y + swatch / 2, legend_size)
    x += swatch + text_width(str(level), legend_size) + 30 * pixel
x += 30 * pixel
shapes("latest path", LATEST_COLOUR).insert(line([(x, y + swatch / 2), (x + swatch + 8 * pixel, y + swatch / 2)], 3))
label("path to the latest", x + swatch + 18 * pixel, y + swatch / 2, legend_size)
x = die[0]
y -= pitch_y
middle = y + swatch / 2
for text in ("clock gate", "register", "SRAM macro", "late sink", "late SRAM clock pin"):
    if text == "clock gate":
        shapes("legend gate", 0xffffff, frame=GATE_FRAME, width=2).insert(db.DBox(x, y, x + swatch, y + swatch))
    elif text == "register":
        shapes("registers", REGISTER_COLOUR).insert(db.DBox(x, y, x + swatch, y + swatch))
    elif text == "SRAM macro":
        shapes("macros", MACRO_FILL).insert(db.DBox(x, y, x + swatch, y + swatch))
    elif text == "late sink":
        shapes("late registers", LATE_COLOUR).insert(db.DBox(x, y, x + swatch, y + swatch))
    else:
        cross("late macros", x + swatch / 2, middle, 7, 3)
    label(text, x + swatch + 10 * pixel, middle, legend_size)
    x += swatch + text_width(text, legend_size) + 50 * pixel
legend_bottom = y

for text, x, y, size_pixels in texts:
    text_shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    text_shape.size = size_pixels * pixel
    text_shape.valign = db.VAlign.VAlignCenter
    shapes("text", 0x000000).insert(text_shape)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", TEXT_COLOUR)
view.set_config("text-font", str(TEXT_FONT))
view.set_config("apply-text-trans", "true")
view.max_hier()
view.clear_layers()
for key, (index, colour, fill, frame, width) in layer_style.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = fill
    node.width = width
    view.insert_layer(view.end_layers(), node)
bounds = db.DBox(die[0] - 20 * pixel, legend_bottom - 12 * pixel, die[2] + 20 * pixel, title_top)
height = round(WIDTH * bounds.height() / bounds.width())
if os.path.exists(arguments.png):
    os.remove(arguments.png)
view.save_image_with_options(arguments.png, WIDTH, height, 0, 2, 0, bounds, False)
if not os.path.exists(arguments.png) or not os.path.getsize(arguments.png):
    fail(f"no picture written to {arguments.png}")
print(f"clock_picture: wrote {arguments.png}, {WIDTH} x {height} pixels")
