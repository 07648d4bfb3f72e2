import re
import sys

import klayout.db as db
import klayout.lay as lay

# Nets that the change made are drawn by layer in full colour, base nets that it reconnected in pale colour,
# over the placed cells in grey, with the used spares outlined.
LAYER_COLOURS = {"M1": 0x808080, "M2": 0x4060ff, "M3": 0x20c020, "M4": 0xe0c000, "M5": 0xff6020,
                 "M6": 0xd040d0, "M7": 0x20d0d0}
PALE = 0xc8c8c8
MARGIN = 6.0
WIDTH = 900
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

if len(sys.argv) < 5:
    sys.exit("usage: eco_picture.py DEF SPARES_USED PNG LEF...")
def_path, spares_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

# USED SPARES AND THEIR NETS
used = set()
nets_of_change = set()
for line in open(spares_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 5:
        sys.exit(f"eco_picture: unparsed line in {spares_path}: {line.strip()}")
    used.add(words[2])
    if words[4] != "-" and not words[4].endswith("_tie_lo"):
        nets_of_change.add(words[4])
if not used:
    sys.exit(f"eco_picture: no used spare in {spares_path}")

# CELL SIZES
sizes = {}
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

# DEF
component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
cells = {}
segments = []
scale = None
section = None
statement = []
with open(def_path) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = component_line.match(line)
            if match and not PHYSICAL_ONLY.match(match.group(2)):
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                cells[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, width, height)
        elif section == "NETS":
            statement.extend(words)
            if words[-1] != ";":
                continue
            name = statement[1].replace("\\", "")
            tokens = statement
            statement = []
            if name not in nets_of_change:
                continue
            layer = None
            points = []
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[position + 1]
                    points = []
                    position += 2
                    continue
                if token == "(" and layer:
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if values[0] == "*" else int(values[0]) / scale
                    y = previous[1] if values[1] == "*" else int(values[1]) / scale
                    if points:
                        segments.append((name, layer, points[-1], (x, y)))
                    points.append((x, y))
                    position = end + 1
                    continue
                if token == "RECT":
                    layer = None
                position += 1
missing = nets_of_change - {segment[0] for segment in segments}
if missing:
    sys.exit(f"eco_picture: no routing found for {sorted(missing)}")

# WINDOW
# The used spares and the taps next to them; a net that runs far off is cut at the window's edge.
xs = [cells[name][0] for name in used] + [cells[name][0] + cells[name][2] for name in used]
ys = [cells[name][1] for name in used] + [cells[name][1] + cells[name][3] for name in used]
window = db.DBox(min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)
for name, layer, start, end in segments:
    if name.startswith("eco_overrun_"):
        for x, y in (start, end):
            window += db.DPoint(x, y)
window = window.enlarged(1.0, 1.0)

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = []


def shapes(colour, fill, frame, width):
    number = layout.layer(len(styles) + 1, 0)
    styles.append((number, colour, fill, frame, width))
    return top.shapes(number)


grey = shapes(0xececec, 0, 0xc0c0c0, 1)
for name, (x, y, width, height) in cells.items():
    box = db.DBox(x, y, x + width, y + height)
    if box.overlaps(window) and name not in used:
        grey.insert(box)
pale = shapes(PALE, 0, 0x909090, 1)
layers = {layer: shapes(colour, 0, colour, 1) for layer, colour in LAYER_COLOURS.items()}
for name, layer, start, end in segments:
    path = db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.12)
    (layers[layer] if name.startswith("eco_overrun_") else pale).insert(path)
spares = shapes(0xff0000, 1, 0xd00000, 3)
for name in used:
    x, y, width, height = cells[name]
    spares.insert(db.DBox(x, y, x + width, y + height))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
for number, colour, fill, frame, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = fill  # 0 solid, 1 hollow
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
height = int(WIDTH * window.height() / window.width())
view.save_image(png_path, WIDTH, max(height, 200))
print(f"eco_picture: {len(used)} spares, {len(nets_of_change)} nets, {len(segments)} wire segments, "
      f"window {window.width():.1f} x {window.height():.1f} um, written to {png_path}")
