"""Layout picture: draw a rectangle dump of a design to a PNG through KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

# kind: (layer, fill colour, frame colour, dither pattern); straps above M5
# are left out, since the top's mesh would hide the floorplan.
STYLE = {
    "die": (1, 0xFFFFFF, 0x000000, 1),
    "core": (2, 0xF4F4F4, 0x808080, 0),
    "cell": (3, 0x4A7DB8, 0x4A7DB8, 0),
    "scan": (4, 0x2E9E4F, 0x2E9E4F, 0),
    "macro": (5, 0xE08A2E, 0x7A4210, 0),
    "strap_M5": (6, 0xB03060, 0xB03060, 0),
    "pin": (11, 0xD01010, 0xD01010, 0),
}


def main():
    dump_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    print(f"Drawing {dump_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    indexes = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}
    die = None
    with open(dump_path) as dump:
        for line in dump:
            kind, *numbers = line.split()
            if kind not in STYLE:
                continue
            x0, y0, x1, y1 = (float(n) for n in numbers)
            # make pins visible at the size of the picture
            if kind == "pin":
                grow = 0.4
                x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
            top.shapes(indexes[kind]).insert(db.DBox(x0, y0, x1, y1))
            if kind == "die":
                die = db.DBox(x0, y0, x1, y1)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, (number, fill, frame, dither) in sorted(STYLE.items(), key=lambda item: item[1][0]):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
    height = max(200, int(width * die.height() / die.width()))
    view.save_image(png_path, width, height)
    print(f"Wrote {png_path} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
