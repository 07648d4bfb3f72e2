import pya

# The routing layers M2 to M7 are drawn in colours of their own on black, so that the macros, the channels
# and the wiring read at a glance. The SRAMs have no layout of their own and stay empty.
colours = {20: 0x4060ff, 30: 0x20c020, 40: 0xe0c000, 50: 0xff6020, 60: 0xd040d0, 70: 0x20d0d0}
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.clear_layers()
for number, colour in colours.items():
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)
view.save_image(png, int(width), int(height))
