import pya

colors = {
    "u_frame": 0x4477aa, "u_presence": 0xee6677, "u_context": 0x228833,
    "u_select": 0xccbb44, "u_template": 0x66ccee, "u_output": 0xaa3377,
    "u_alu": 0xff8800, "port_registers": 0x000000, "logic": 0xbbbbbb, "tap": 0xe0e0e0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfc_tile")
layers = {}
with open(boxes) as listing:
    for line in listing:
        group, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for group, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = group
    node.source_layer_index = index
    node.source_cellview = 0
    color = colors.get(group, 0x808080)
    node.fill_color = color
    node.frame_color = 0x000000 if group == "die" else color
    node.dither_pattern = 1 if group == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
