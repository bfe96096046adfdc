# Picture of the routed top from its GDS: the lanes' and the top's signal metal, M2 to M6. The
# power straps on M7 to M9 cover the whole die and are left out, as are the names of the memory
# macros, which have no layout, so that lanes, spine, channels and north strip show at README size.
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["TOP_GDS"], True)
view.clear_layers()

# Layer numbers of the platform's GDS map, lower metal pale so that the upper layers show
layers = [
    (20, 0xE4E4E4), (30, 0xC8D4EC), (40, 0x9CB8E0), (50, 0x6C9CD8), (60, 0x60A060),
]
for number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 1200, 600)
