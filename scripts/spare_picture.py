#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_picture.py
# Picture of a level's spare cells among its flops
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402

# Layer, colour and fill of each kind of shape
STYLES = {
    "die":    (1, 0x808080, False),
    "region": (2, 0x4060a0, False),
    "macro":  (3, 0x606060, True),
    "flop":   (4, 0x707070, True),
    "spare":  (5, 0xffd000, True),
    "used":   (6, 0xff3030, False),
}

# Half-width of the square drawn round a spare that a change uses, so
# that one cell shows at the picture's scale
USED_MARK_UM = 2.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    macros = read_lef(args.lef)
    text = Path(args.def_path).read_text()
    scale = design["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLES.items()}

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))

    x1, y1, x2, y2 = design["die"]
    top.shapes(layers["die"]).insert(db.Path([db.Point(*p) for p in (
        (x1 * scale, y1 * scale), (x2 * scale, y1 * scale), (x2 * scale, y2 * scale),
        (x1 * scale, y2 * scale), (x1 * scale, y1 * scale))], round(0.3 * scale)))
    for region in re.findall(r"- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             text.split("REGIONS", 1)[1].split("END REGIONS")[0] if "REGIONS" in text else ""):
        rx1, ry1, rx2, ry2 = (int(v) / scale for v in region)
        top.shapes(layers["region"]).insert(box(rx1, ry1, rx2, ry2))

    # A spare in use has a pin, the clock's aside, off its module's tie net.
    used = set()
    for net, pins in design["nets"].items():
        for cell, pin in pins:
            match = re.match(r"spare_([a-z]+\d+)_", cell)
            if match and pin != "CLK" and net != f"spare_{match.group(1)}_low":
                used.add(cell)

    for name, component in design["components"].items():
        master = component["master"]
        if component["place"] is None or master not in macros:
            continue
        x, y, orient = component["place"]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            kind = "spare"
        elif re.match(r"(SDF|DFF)", master):
            kind = "flop"
        elif not re.search(r"_ASAP7_75t_", master):
            kind = "macro"
        else:
            continue
        top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
        if name in used:
            centre_x, centre_y = x + width / 2, y + height / 2
            top.shapes(layers["used"]).insert(box(centre_x - USED_MARK_UM, centre_y - USED_MARK_UM,
                                                  centre_x + USED_MARK_UM, centre_y + USED_MARK_UM))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, (number, colour, filled) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    aspect = (y2 - y1) / (x2 - x1)
    view.save_image(args.out, 800, max(200, round(800 * aspect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
