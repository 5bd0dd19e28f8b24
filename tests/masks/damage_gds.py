import argparse
import sys

import klayout.db as db

M1 = (19, 0)  # layer numbers of the kit's map
M5 = (50, 0)


def merged_near(top, layer, box):
    return db.Region(top.begin_shapes_rec_touching(layer, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="housefly_lpm")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"damage_gds: {options.source} has no cell {options.top}")
    dbu = layout.dbu

    # ADDED M1 RECTANGLE
    # The rectangle goes where no M1 lies within 0.1 um, so that the merged M1 changes by exactly its area.
    m1 = layout.layer(*M1)
    center = top.bbox().center()
    width, height, clearance = round(0.072 / dbu), round(0.036 / dbu), round(0.1 / dbu)
    added = None
    for step in range(400):
        for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
            x, y = center.x + dx * 4 * width, center.y + dy * 4 * height
            box = db.Box(x, y, x + width, y + height)
            if db.Region(top.begin_shapes_rec_touching(m1, box.enlarged(clearance))).is_empty():
                added = box
                break
        if added:
            break
    if added is None:
        sys.exit("damage_gds: no free place for the M1 rectangle near the centre")
    top.shapes(m1).insert(added)

    # REMOVED M5 SHAPE
    # The first wire of the top cell whose removal changes the merged M5, since vias' enclosures
    # can cover a short piece completely.
    m5 = layout.find_layer(*M5)
    if m5 is None:
        sys.exit("damage_gds: the layout has no M5")
    removed = None
    for shape in sorted(top.shapes(m5).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
        box = shape.bbox()
        before = merged_near(top, m5, box)
        kept = db.Shapes()
        kept.insert(shape)
        top.shapes(m5).erase(shape)
        if not (merged_near(top, m5, box) ^ before).is_empty():
            removed = box
            break
        top.shapes(m5).insert(next(kept.each()))
    if removed is None:
        sys.exit("damage_gds: no M5 shape of the top cell changes the merged M5")

    try:
        layout.write(options.target)
    except RuntimeError as error:
        sys.exit(f"damage_gds: cannot write {options.target}: {error}")
    print(f"damage_gds: added M1 {added.to_dtype(dbu)}, removed M5 {removed.to_dtype(dbu)}, wrote {options.target}")


if __name__ == "__main__":
    main()
