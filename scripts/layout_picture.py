# README picture of the final GDS: M3 to M7 only, one solid colour a layer
# Run: klayout -zz -r scripts/layout_picture.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png
#      -rd width=640 -rd height=800

import pya

settings = globals()

# GDS layer numbers of the platform's map
colours = {30: 0xC8C8C8, 40: 0x4A7FD0, 50: 0x3AA655, 60: 0xE08A2E, 70: 0xB0308F}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(settings["gds"], True)
view.load_layer_props(settings["layers"])

shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
        shown += 1
    view.set_layer_properties(layer, properties)
    layer.next()
if shown == 0:
    raise SystemExit("layout_picture: none of M3 to M7 in the layer properties")

view.max_hier()
view.zoom_fit()
view.save_image(settings["out"], int(settings["width"]), int(settings["height"]))
print(f"layout_picture: {settings['out']}")
