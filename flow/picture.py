#!/usr/bin/env python3
# =============================================================================
# picture.py : DIVOT-CXS routed layout picture from the GDS
# =============================================================================

import os

import klayout.lay as lay

# M5, M6 and M7 routing and the M9 supply straps, by GDS layer and colour
LAYERS = {
    (50, 0): 0xC03030,
    (60, 0): 0x3070D0,
    (70, 0): 0x30B050,
    (90, 0): 0xC0A020,
}


def main():
    view = lay.LayoutView()
    view.load_layout(os.environ["PICTURE_GDS"], 0)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    for info in layout.layer_infos():
        color = LAYERS.get((info.layer, info.datatype))
        if color is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(os.environ["PICTURE_PNG"], 1100, 560)


if __name__ == "__main__":
    main()
