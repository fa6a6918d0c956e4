"""Picture of a metal-only change: the top cell's own wiring on the changed
layers inside a window, with the shapes that the change added and removed
drawn over it."""

import argparse

import klayout.db as db
import klayout.lay as lay


def region_of(layout, cell, layer, window):
    shapes = db.Region(cell.begin_shapes_rec(layout.layer(layer, 0)))
    return shapes & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--window", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--layers", default="8 10 30 50", help="GDS layer numbers, datatype 0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    base = db.Layout()
    base.read(arguments.base)
    change = db.Layout()
    change.read(arguments.change)
    x0, y0, x1, y1 = (float(value) for value in arguments.window.split())
    window = db.DBox(x0, y0, x1, y1).to_itype(change.dbu)

    picture = db.Layout()
    picture.dbu = change.dbu
    top = picture.create_cell("change")
    context = picture.layer(1, 0)
    added = picture.layer(2, 0)
    removed = picture.layer(3, 0)
    for number in (int(value) for value in arguments.layers.split()):
        before = region_of(base, base.top_cell(), number, window)
        after = region_of(change, change.top_cell(), number, window)
        top.shapes(context).insert(after)
        top.shapes(added).insert(after - before)
        top.shapes(removed).insert(before - after)
    top.shapes(context).insert(db.Box(window))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    for layer, colour, dither in ((1, 0x606060, 2), (3, 0x3070ff, 0), (2, 0xff3030, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)


if __name__ == "__main__":
    main()
