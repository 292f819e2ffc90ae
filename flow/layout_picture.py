# Layout picture from the GDS
import os
import sys
import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# Draw every layer with the platform's colours, cells flattened
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Save at the width asked, keeping the die's aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"Wrote {png} ({width} x {height})")
