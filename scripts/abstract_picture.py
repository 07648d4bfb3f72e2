import pya

# The south-west corner of the abstract, size um wide and half as high. Only the layers with openings are drawn:
# M4 with the west pins, M6 and M7 with the reserved stripes, and the M7 supply straps. M1 to M3 and M5 are closed
# there.
drawn = {
    ("OBS", "M4"): (0xe0a000, 0),
    ("OBS", "M6"): (0x20a040, 9),
    ("OBS", "M7"): (0x3060e0, 10),
    ("PIN", "M4"): (0xd02020, 0),
    ("PIN", "M7"): (0xd02020, 1),
}
width = float(size)
height = width / 2
pixels_wide = int(pixels)

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
cell = layout.create_cell("abstract")
layers = {key: layout.layer(pya.LayerInfo(number, 0, f"{key[1]} {key[0]}"))
          for number, key in enumerate(drawn, start=1)}

# LEF SHAPES
section = None
layer_name = None
with open(lef) as source:
    for line in source:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "PIN"
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER":
            layer_name = words[1]
        elif words[0] == "RECT" and (section, layer_name) in layers:
            box = pya.DBox(*[float(value) for value in words[1:5]])
            if box.overlaps(pya.DBox(0, 0, width, height)):
                cell.shapes(layers[(section, layer_name)]).insert(box)

# DRAWING
view.select_cell(cell.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for key, (colour, pattern) in drawn.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(drawn).index(key) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.name = f"{key[1]} {key[0]}"
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(0, 0, width, height))
view.save_image(png, pixels_wide, pixels_wide // 2)
