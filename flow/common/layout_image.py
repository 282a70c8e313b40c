import pya

# Routing layers M3 to M6 by GDS layer number, drawn bottom up so that each
# pixel takes the highest wire in it. M2 is left out: its rails would cover
# every row.
COLORS = {30: 0x2F8F2F, 40: 0x3F6FCF, 50: 0xCFBF3F, 60: 0xCF3F8F}

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layout = view.cellview(0).layout()
for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).layer):
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in COLORS:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % info.layer
        properties.fill_color = COLORS[info.layer]
        properties.frame_color = COLORS[info.layer]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

# Wires and pins of the top cell only: the cells' own metal is left out.
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, int(width), int(height))
