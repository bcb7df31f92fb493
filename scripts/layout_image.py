"""Writes a PNG picture of a GDS file with KLayout's layout view."""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: layout_image.py LAYOUT.gds PICTURE.png [WIDTH] [HIDDEN_GDS_LAYERS]")
    layout_file, picture, *rest = sys.argv[1:]
    width = int(rest[0]) if rest else 900
    hidden = {int(number) for number in rest[1].split(",")} if len(rest) > 1 else set()

    view = lay.LayoutView()
    view.load_layout(layout_file, True)
    view.max_hier()

    # the top supply straps cover everything below them
    for layer in view.each_layer():
        if layer.source_layer in hidden:
            layer.visible = False
    view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"layout_image: {picture}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
