#!/usr/bin/env python3
"""Draw the layout picture from the unit map"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Unit colours, also listed in the README
COLOURS = {
    "u_input": 0x1f77b4, "u_derot": 0x17becf, "u_track": 0x9467bd, "u_gain": 0xe377c2,
    "u_ebuf": 0x8c564b, "u_search": 0xff7f0e, "u_lanes": 0xd62728, "u_insert": 0x2ca02c,
    "u_lstore": 0xbcbd22, "u_llr": 0xffd700, "u_regs": 0xc0c0ff, "other": 0x404040,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="unit map written by flow/picture.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="file of cell names to mark, one a line")
    args = parser.parse_args()
    marked = set()
    if args.mark:
        with open(args.mark) as handle:
            marked = {line.strip() for line in handle if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spume_msd")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
    macro_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    mark_layer = layout.layer(103, 0)
    found = 0
    counts = dict.fromkeys(COLOURS, 0)

    with open(args.boxes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            box = db.DBox(*(float(value) for value in fields[1:5]))
            if kind == "die":
                die = box
                layout_box = db.DBox(box.left, box.bottom, box.right, box.top)
                top.shapes(die_layer).insert(db.DPolygon(layout_box).to_itype(layout.dbu).to_simple_polygon())
            elif kind == "macro":
                top.shapes(macro_layer).insert(box.to_itype(layout.dbu))
            elif kind == "pin":
                # Pins are under a micron wide, so they are drawn larger to be seen
                centre = box.center()
                top.shapes(pin_layer).insert(db.DBox(centre.x - 6, centre.y - 6, centre.x + 6, centre.y + 6)
                                             .to_itype(layout.dbu))
            else:
                unit = fields[5] if fields[5] in COLOURS else "other"
                counts[unit] += 1
                top.shapes(layers[unit]).insert(box.to_itype(layout.dbu))
                # Marked cells are drawn larger, as the pins are
                if fields[6] in marked:
                    found += 1
                    centre = box.center()
                    top.shapes(mark_layer).insert(db.DBox(centre.x - 4, centre.y - 4, centre.x + 4, centre.y + 4)
                                                  .to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, colour, dither, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = frame if frame is not None else colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    for unit, colour in COLOURS.items():
        add(layers[unit], colour, 0)
    add(macro_layer, 0x5a5a5a, 0, 0xffffff)
    add(die_layer, 0x000000, 1, 0xffffff)
    add(pin_layer, 0xffffff, 0)
    add(mark_layer, 0xffffff, 0, 0xff0000)
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 20, die.bottom - 20, die.right + 20, die.top + 20))
    height = round(args.width * (die.height() + 40) / (die.width() + 40))
    view.save_image(args.image, args.width, height)
    print("Picture " + args.image + ": " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))
    if args.mark:
        print(f"Picture {args.image}: {found} of {len(marked)} marked cells drawn")
        if found != len(marked):
            raise SystemExit("picture: FAIL, some marked cells are not in the layout")


if __name__ == "__main__":
    main()
