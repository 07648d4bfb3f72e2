import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_ingress": 0x1f77b4,
    "u_lookup": 0xff7f0e,
    "u_pool": 0x2ca02c,
    "u_reversal": 0xd62728,
    "u_header": 0x9467bd,
    "u_header_queue": 0x8c564b,
    "u_fifo": 0xe377c2,
    "u_insertion": 0x17becf,
    "u_egress": 0xbcbd22,
    "u_ring": 0x393b79,
    "u_access": 0xff9896,
    "u_counters": 0x637939,
    "u_core_reset": 0xe7ba52,
    "u_ring_reset": 0x7b4173,
}
CLOCK_TREE = ("clock tree", 0xb0b0b0)
UNASSIGNED = ("unassigned", 0x000000)
PIN_GROUPS = {"west": ("west inputs", 0x0000c0), "east": ("east outputs", 0xc00000),
              "north": ("north ring, clock, scan", 0x008000), "south": ("south", 0x606060)}

# Fillers, decaps and taps carry no logic and are left out of the picture.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Scan pins tie every unit together, and so do nets above this fanout (resets, enables).
FANOUT_LIMIT = 32

WIDTH = 600

if len(sys.argv) < 4:
    sys.exit("usage: unit_picture.py DEF PNG LEF...")
def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# CELL SIZES
sizes = {}
blocks = set()
for path in lef_paths:
    macro = None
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

# DEF
component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
place_line = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
pin_points = []
nets = []
section = None
scale = None
die = None
with open(def_path) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[2]) / scale, int(words[3]) / scale, int(words[6]) / scale, int(words[7]) / scale]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = component_line.match(line)
            if not match:
                sys.exit(f"unit_picture: unplaced or unparsed component: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if PHYSICAL_ONLY.match(master):
                continue
            if master not in sizes:
                sys.exit(f"unit_picture: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name] = (int(x) / scale, int(y) / scale, width, height, master in blocks)
        elif section == "PINS":
            if words[0] == "-":
                power_pin = "USE POWER" in line or "USE GROUND" in line
            match = place_line.search(line)
            if match and not power_pin:
                pin_points.append((int(match.group(1)) / scale, int(match.group(2)) / scale))
        elif section == "NETS":
            if words[0] == "-":
                nets.append([[], False])
                open_net = True
            if open_net:
                header = line.split("+")[0]
                nets[-1][0].extend(connection.findall(header))
                nets[-1][1] |= "USE CLOCK" in line
                open_net = "+" not in line and ";" not in line
if not cells or not nets or not pin_points or die is None:
    sys.exit("unit_picture: no components, pins, nets or die area in the DEF")
pixel = (die[2] - die[0]) / (WIDTH - 20)

# SEEDS FROM NAMED INSTANCES
unit_of = {}
for name in cells:
    prefix = name.split(".")[0]
    if prefix in UNITS:
        unit_of[name] = prefix
    elif name.startswith("u_"):
        sys.exit(f"unit_picture: instance of an unknown unit: {name}")
clock_cells = {name for name in cells if name.startswith("clkbuf") or name.startswith("clkload")}
seeded = len(unit_of)
unit_order = {unit: index for index, unit in enumerate(UNITS)}


# Each round gives every cell next to the assigned region the unit that most of its assigned neighbours belong
# to, so a buffer chain between two units splits near its middle.
def spread(fanout_limit, skipped_pins):
    neighbours = collections.defaultdict(list)
    for members, is_clock in nets:
        instances = [inst for inst, pin in members
                     if inst in cells and inst not in clock_cells and pin not in skipped_pins]
        if not is_clock and 2 <= len(instances) <= fanout_limit:
            for inst in instances:
                neighbours[inst].append(instances)
    frontier = list(unit_of)
    rounds = 0
    while True:
        candidates = dict.fromkeys(other for name in frontier for net in neighbours[name] for other in net
                                   if other not in unit_of)
        if not candidates:
            return rounds
        rounds += 1
        chosen = {}
        for name in candidates:
            votes = collections.Counter(unit_of[other] for net in neighbours[name] for other in net if other in unit_of)
            chosen[name] = max(votes, key=lambda unit: (votes[unit], -unit_order[unit]))
        unit_of.update(chosen)
        frontier = chosen


# The second pass adds the high-fanout and scan nets, so that the buffer trees of resets, selects and scan
# enable take the unit they drive.
local_rounds = spread(FANOUT_LIMIT, {"CLK", "clk", "SI", "SE"})
local_count = len(unit_of) - seeded
wide_rounds = spread(float("inf"), {"CLK", "clk"})
unassigned = [name for name in cells if name not in unit_of and name not in clock_cells]
print(f"unit_picture: {len(cells)} logic cells, {seeded} named, {local_count} assigned over nets of fanout "
      f"up to {FANOUT_LIMIT} in {local_rounds} rounds, {len(unit_of) - seeded - local_count} over all signal nets "
      f"in {wide_rounds} rounds, {len(clock_cells)} clock tree, {len(unassigned)} unassigned")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_style = {}


def shapes(key, colour, fill=0, frame=None, width=1):
    if key not in layer_style:
        number = layout.layer(len(layer_style) + 1, 0)
        layer_style[key] = (number, colour, fill, colour if frame is None else frame, width)
    return top.shapes(layer_style[key][0])


# cells first, so the macro and die frames are drawn over them
for name, (x, y, width, height, is_block) in cells.items():
    box = db.DBox(x, y, x + width, y + height)
    if is_block:
        shapes("macro " + unit_of[name], UNITS[unit_of[name]], fill=5, frame=0x000000, width=2).insert(box)
        continue
    if name in clock_cells:
        key, colour = CLOCK_TREE
    elif name in unit_of:
        key, colour = unit_of[name], UNITS[unit_of[name]]
    else:
        key, colour = UNASSIGNED
    shapes(key, colour).insert(box)
shapes("die", 0x000000, fill=1, width=1).insert(db.DBox(*die))

# PINS
mark = 3 * pixel
used_groups = {}
for x, y in pin_points:
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    used_groups[edge] = True
    if edge == "west":
        box = db.DBox(die[0] - mark, y - 0.1, die[0], y + 0.1)
    elif edge == "east":
        box = db.DBox(die[2], y - 0.1, die[2] + mark, y + 0.1)
    elif edge == "south":
        box = db.DBox(x - 0.1, die[1] - mark, x + 0.1, die[1])
    else:
        box = db.DBox(x - 0.1, die[3], x + 0.1, die[3] + mark)
    shapes("pin " + edge, PIN_GROUPS[edge][1]).insert(box)

# LEGEND
columns = 4
entries = list(UNITS.items()) + [CLOCK_TREE] + ([UNASSIGNED] if unassigned else [])
entries += [None] * (-len(entries) % columns) + [PIN_GROUPS[edge] for edge in PIN_GROUPS if edge in used_groups]
pitch_x = (die[2] - die[0]) / columns
pitch_y = 16 * pixel
swatch = 9 * pixel
legend_top = die[1] - 12 * pixel
for index, entry in enumerate(entries):
    if entry is None:
        continue
    label, colour = entry
    x = die[0] + (index % columns) * pitch_x
    y = legend_top - (index // columns + 1) * pitch_y
    shapes(label, colour).insert(db.DBox(x, y, x + swatch, y + swatch))
    label_position = db.DTrans(db.DVector(x + swatch + 4 * pixel, y + swatch / 2))
    label_text = db.DText(label, label_position)
    label_text.valign = db.VAlign.VAlignCenter
    shapes("legend text", 0x000000).insert(label_text)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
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
bounds = top.dbbox().enlarged(4 * pixel)
height = round(WIDTH * bounds.height() / bounds.width())
if os.path.exists(png_path):
    os.remove(png_path)
view.save_image_with_options(png_path, WIDTH, height, 0, 2, 0, bounds, False)
if not os.path.getsize(png_path):
    sys.exit(f"unit_picture: no picture written to {png_path}")
print(f"unit_picture: wrote {png_path}, {WIDTH} x {height} pixels")
