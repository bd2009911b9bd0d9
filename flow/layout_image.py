# Layout picture of the final GDS
# Run: klayout -zz -r flow/layout_image.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png
#      -rd width=800 -rd height=1000 [-rd colours=LAYER:RRGGBB,...]
# With colours, only those GDS layers (datatype 0) are drawn, each in one solid colour.

import pya

settings = globals()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The fakeram cells are empty in the stream, and their names would sit over the picture
view.set_config("ghost-cells-visible", "false")
view.load_layout(settings["gds"], True)
view.load_layer_props(settings["layers"])

if settings.get("colours"):
    # settings is globals(), so the parsed table takes another name than the argument
    layer_colours = {}
    for item in settings["colours"].split(","):
        layer_number, colour = item.split(":")
        layer_colours[int(layer_number)] = int(colour, 16)
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in layer_colours and properties.source_datatype == 0
        if properties.visible:
            properties.fill_color = layer_colours[properties.source_layer]
            properties.frame_color = layer_colours[properties.source_layer]
            properties.dither_pattern = 0
            shown += 1
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown == 0:
        raise RuntimeError(f"layout_image: none of layers {sorted(layer_colours)} in the layer properties")

view.max_hier()
view.zoom_fit()
view.save_image(settings["out"], int(settings["width"]), int(settings["height"]))
print(f"layout_image: {settings['out']}")
