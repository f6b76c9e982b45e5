# klayout -zz -r flow/common/gds_image.py -rd gds=FILE -rd lyp=FILE -rd image=FILE.png -rd width=N -rd height=N -rd depth=N
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
# a depth of 0 draws the top's own wiring, with the cells and tiles as outlines
view.max_hier_levels = int(depth)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing layers only, so that the picture shows the wiring and the tiles' outline
colors = {20: 0x3060d0, 30: 0x20a040, 40: 0xe08020, 50: 0xc02020, 60: 0x8040c0,
          70: 0x806020, 80: 0x909090, 90: 0x606060}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    color = colors.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = color is not None
    if color is not None:
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 1 if layer.source_layer < 60 else 5
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.zoom_fit()
view.save_image(image, int(width), int(height))
