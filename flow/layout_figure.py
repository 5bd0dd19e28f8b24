# Draws the README's layout figure from the boxes that flow/layout_figure.tcl writes:
# python3 flow/layout_figure.py BOXES SIGNOFF_TOML PNG WIDTH

import struct
import sys
import tomllib
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("intake", "intake", 0x1F77B4),
    ("root_table", "root table", 0xAEC7E8),
    ("engine_0", "engine 0", 0xFF7F0E),
    ("engine_1", "engine 1", 0x2CA02C),
    ("engine_2", "engine 2", 0xD62728),
    ("engine_3", "engine 3", 0x9467BD),
    ("crossbar", "response crossbar", 0x8C564B),
    ("request_arbiter", "request arbiter", 0xE377C2),
    ("result_merge", "result merge", 0xBCBD22),
    ("passthru", "pass-through", 0x17BECF),
    ("control", "control port", 0xFFD84D),
    ("other", "clock tree, other", 0xC7C7C7),
]
MACRO_COLOR = 0x4D4D4D
JOINED_COLOR = 0xFF00FF
INK = 0x000000
PAPER = 0xFFFFFF


def read_boxes(path):
    die = None
    macros = []
    cells = {}
    stages = {}
    spares = []
    with open(path) as boxes:
        for line in boxes:
            words = line.split()
            box = db.DBox(*map(float, words[1:5]))
            if words[0] == "die":
                die = box
            elif words[0] == "macro":
                macros.append((box, words[5]))
            elif words[0] == "spare":
                spares.append((box, words[6] == "joined"))
            else:
                unit = "other" if words[5] == "clock" else words[5]
                cells.setdefault(unit, []).append(box)
                if len(words) > 6:
                    stages[words[6]] = stages.get(words[6], db.DBox()) + box
    return die, macros, cells, stages, spares


def macro_label(name):
    # engines[0].u_engine.u_key.u_macro -> u_key[0], u_root_table.u_root_v4.u_macro -> u_root_v4
    parts = name.split(".")
    if parts[0].startswith("engines["):
        return parts[2] + parts[0][len("engines"):]
    return parts[1]


def diamond(x, y, radius):
    return db.DPolygon([db.DPoint(x - radius, y), db.DPoint(x, y + radius),
                        db.DPoint(x + radius, y), db.DPoint(x, y - radius)])


def frame(box, width):
    outline = db.DPolygon(box)
    outline.insert_hole(box.enlarged(-width, -width))
    return outline


def ring(box, width):
    outline = db.DPolygon.ellipse(box, 48)
    outline.insert_hole(list(db.DPolygon.ellipse(box.enlarged(-width, -width), 48).each_point_hull()))
    return outline


def add_png_text(path, key, text):
    with open(path, "rb") as png:
        data = png.read()
    body = key.encode() + b"\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end_of_header = 8 + 8 + 13 + 4
    with open(path, "wb") as png:
        png.write(data[:end_of_header] + chunk + data[end_of_header:])


def main():
    boxes_path, signoff_path, png_path, width = sys.argv[1:5]
    die, macros, cells, stages, spares = read_boxes(boxes_path)
    with open(signoff_path, "rb") as signoff:
        sources = tomllib.load(signoff)["power"]["sources"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("figure")
    styles = []

    def layer(fill, outline=None):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if outline is None else outline))
        return top.shapes(index)

    # LAYOUT
    layer(PAPER, INK).insert(die)
    for unit, _, color in UNITS:
        shapes = layer(color)
        for box in cells.get(unit, []):
            shapes.insert(box)
    # The view marks the origin of every text with a dot, which a small box of the ground's colour
    # hides. The labels run along the memories, each glyph about 0.8 of the text size wide.
    macro_shapes = layer(MACRO_COLOR, INK)
    macro_text = layer(PAPER)
    macro_dots = layer(MACRO_COLOR)
    for box, name in macros:
        macro_shapes.insert(box)
        label = macro_label(name)
        size = min(0.55 * box.width(), 0.8 * box.height() / (0.8 * len(label)), 7.0)
        centre = box.center()
        origin = db.DPoint(centre.x + size / 2, centre.y - 0.4 * size * len(label))
        macro_text.insert(db.DText(label, db.DTrans(db.DTrans.R90, origin.to_v()), size, -1))
        macro_dots.insert(db.DBox(origin, origin).enlarged(0.6, 0.6))

    # Pass-through register columns, outlined over their cells
    column_shapes = layer(INK)
    for box in stages.values():
        column_shapes.insert(frame(box.enlarged(1.6, 1.6), 0.9))

    # Spare clusters
    # A cluster is only about 2 um across, so it is marked by a ring of at least 5.2 um around its
    # cells. The ring is black with a white edge, so that it reads on every unit colour.
    spare_edge = layer(PAPER)
    spare_shapes = layer(INK)
    joined_shapes = layer(JOINED_COLOR, INK)
    for box, joined in spares:
        side = max(5.2, box.width() + 2.0, box.height() + 2.0)
        marker = db.DBox(box.center(), box.center()).enlarged(side / 2, side / 2)
        spare_edge.insert(ring(marker.enlarged(0.6, 0.6), 0.6))
        if joined:
            joined_shapes.insert(db.DPolygon.ellipse(marker, 48))
        else:
            spare_shapes.insert(ring(marker, 1.0))

    # Feed points on the M7 straps
    vdd = layer(INK, PAPER)
    vss = layer(PAPER, INK)
    for net, shapes in (("VDD", vdd), ("VSS", vss)):
        for _, x, y in sources[net]:
            shapes.insert(diamond(x, y, 2.6))

    # LEGEND
    text_size = 4.4
    row = 7.6
    left = die.right + 6.0
    legend_text = layer(INK)
    entries = [(layer(color, INK), name) for _, name, color in UNITS]
    entries += [(macro_shapes, "memory"), (column_shapes, "pass-through stages")]
    if spares:
        entries.append((spare_shapes, "spare cluster"))
    if any(joined for _, joined in spares):
        entries.append((joined_shapes, "spare cluster, joined\nin release 1.3"))
    entries += [(vdd, "VDD feed"), (vss, "VSS feed")]
    y = die.top - 4.0
    for shapes, name in entries:
        if shapes is vdd or shapes is vss:
            shapes.insert(diamond(left + 2.6, y + 2.6, 2.6))
        elif shapes is column_shapes:
            shapes.insert(frame(db.DBox(left, y, left + 5.2, y + 5.2), 0.9))
        elif shapes is spare_shapes:
            shapes.insert(ring(db.DBox(left, y, left + 5.2, y + 5.2), 1.0))
        elif shapes is joined_shapes:
            shapes.insert(db.DPolygon.ellipse(db.DBox(left, y, left + 5.2, y + 5.2), 48))
        else:
            shapes.insert(db.DBox(left, y, left + 5.2, y + 5.2))
        # A name too long for the legend's width goes on as many rows as it has lines.
        for line in name.split("\n"):
            legend_text.insert(db.DText(line, db.DTrans(db.DVector(left + 7.0, y + 0.4)), text_size, -1))
            y -= row
    legend_dots = layer(PAPER)
    for text in legend_text.each():
        legend_dots.insert(db.DBox(text.dtext.position(), text.dtext.position()).enlarged(0.6, 0.6))

    # VIEW
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-point-mode", "false"),
                       ("default-text-size", str(text_size))):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    for index, fill, outline in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = outline
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    extent = db.DBox(die.left - 2.0, die.bottom - 2.0, left + 84.0, die.top + 2.0)
    pixels = int(width)
    height = round(pixels * extent.height() / extent.width())
    view.zoom_box(extent)
    view.save_image(png_path, pixels, height)
    add_png_text(png_path, "Software", "make doc-picture (flow/layout_figure.tcl, flow/layout_figure.py)")


if __name__ == "__main__":
    main()
