# Picture of a final GDS: metal layers and the macros' outlines
#
#   klayout -zz -r flow/common/gds_picture.py -rd gds=IN.gds -rd image=OUT.png

import pya

# IHP SG13G2 GDS layer numbers, drawing purpose
METALS = [
    ("Metal2", 10, 0xB0B0FF),
    ("Metal3", 30, 0x80E080),
    ("Metal4", 50, 0xE0C060),
    ("Metal5", 67, 0xE08080),
    ("TopMetal1", 126, 0x40A0A0),
    ("TopMetal2", 134, 0x8040C0),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, False)  # noqa: F821 (set by -rd)
view.max_hier()
view.clear_layers()
for name, number, colour in METALS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.cellview(index).cell.dbbox()
view.save_image(image, 1200, max(200, round(1200 * box.height() / box.width())))  # noqa: F821
