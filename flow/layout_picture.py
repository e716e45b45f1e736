# =============================================================================
# layout_picture.py : PNG of the placed units, one colour each
# =============================================================================
# klayout -zz -r flow/layout_picture.py -rd boxes=FILE.txt -rd out=FILE.png
# Only registers keep their unit's name after flat synthesis, so gates are grey.

import pya

colours = {
    "macro":          0x404040,
    "g_lane":         0x1f77b4,
    "u_deskew":       0x17becf,
    "u_parser":       0x2ca02c,
    "engine0":        0xd62728,
    "engine1":        0xff7f0e,
    "engine2":        0x9467bd,
    "u_codemap_xbar": 0x8c564b,
    "g_bank":         0xe377c2,
    "u_formatter":    0xbcbd22,
    "u_config":       0x7f7f7f,
    "other":          0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tweed_tdec")
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(colours, 1)}
outline = layout.layer(100, 0)

# Boxes
with open(boxes) as source:
    for line in source:
        words = line.split()
        corners = [int(word) for word in words[1:5]]
        if words[0] == "die":
            top.shapes(outline).insert(pya.Box(*corners))
            continue
        top.shapes(layers[words[0]]).insert(pya.Box(*corners))

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
frame = pya.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.fill_color = 0xffffff
frame.dither_pattern = 0
view.insert_layer(view.end_layers(), frame)
for unit, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0"
    properties.fill_color = colours[unit]
    properties.frame_color = colours[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 480)
print(f"wrote {out}")
