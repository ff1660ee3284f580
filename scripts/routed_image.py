"""Picture of the routed block from its GDS, with the kit's layer colours, as PNG."""
import os
import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
layer_properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("draw-empty-cells", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Signal and strap metals only
# Cell internals would paint the picture solid, so M1 and the layers below are hidden, and
# M8 and M9 are drawn as outlines to keep the routing under them visible.
colours = {"M2": 0x3f6fd8, "M3": 0xd84a3f, "M4": 0x4cc04c, "M5": 0xe0a030, "M6": 0x40c8d0, "M7": 0xc050d0,
           "M8": 0xa0a0a0, "M9": 0xe0e0e0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    metal = words[3] if len(words) > 4 and words[4] == "drawing" else ""
    properties.visible = metal in colours
    if metal in colours:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 1 if metal in {"M8", "M9"} else 2
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image_file, 1100, 800)
print(f"wrote {image_file}")
