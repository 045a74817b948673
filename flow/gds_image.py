# Picture of a routed level from its GDS, run as
#   klayout -zz -r gds_image.py -rd gds=FILE -rd out=PNG -rd width=PIXELS [-rd layers=20,30]
# Only routing layers are shown, M2 to M9 or the GDS layers listed, each in
# its own colour.
import pya

metals = {
    20: 0x4060c0,
    30: 0x40a040,
    40: 0xc08020,
    50: 0xc04040,
    60: 0x8040c0,
    70: 0x20a0a0,
    80: 0x808080,
    90: 0x404040,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
shown = [int(number) for number in layers.split(",")] if "layers" in globals() else list(metals)
for layer in shown:
    colour = metals[layer]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = round(int(width) * box.height() / box.width())
view.save_image(out, int(width), height)
