# Layout picture of the final GDS
# Run: klayout -zz -r flow/layout_image.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png
#      -rd width=800 -rd height=1000

import sys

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
view.max_hier()
view.zoom_fit()
view.save_image(settings["out"], int(settings["width"]), int(settings["height"]))
print(f"layout_image: {settings['out']}")
