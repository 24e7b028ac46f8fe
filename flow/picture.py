# Layout picture

import os

import pya

# Draw the top cell with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Save a small picture
view.save_image(png, 800, 800)
print("picture: wrote %s, %d bytes" % (png, os.path.getsize(png)))
