#!/usr/bin/env python3
"""Picture of a layout's GDS for the README."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", type=int, nargs="+", default=[1, 40, 235],
                        help="GDS layer numbers to show (datatype 0)")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    # The cell rows' well, M4 and the outline: the macros show dark with their M4 pins in the
    # channels. All layers together hide everything under the implants.
    shown = {(number, 0) for number in args.layers}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        layer.next()
    view.zoom_fit()
    layout = view.active_cellview().layout()
    box = layout.top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
