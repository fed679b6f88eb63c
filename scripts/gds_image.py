import argparse
import re

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.max_hier()

    # ASAP7 metals M2 to M7 and the cell boundary only, since wells, implants
    # and cuts hide the wiring
    shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "235/0"}
    for layer in view.each_layer():
        layer.visible = re.sub(r"@.*$", "", layer.source) in shown

    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
