import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def layer_names(tech_path):
    # The router's map in the .lyt names the layers that the DEF writes, and the .lyp names the
    # layers of the cells' own layouts.
    names = {}
    root = ElementTree.parse(tech_path).getroot()
    properties = root.findtext("layer-properties_file")
    if properties:
        for entry in ElementTree.parse(os.path.join(os.path.dirname(tech_path), properties)).getroot().iter("properties"):
            source, text = entry.findtext("source") or "", (entry.findtext("name") or "").split()
            match = re.match(r"(\d+)/(\d+)", source)
            if not match or len(text) < 3:
                continue
            words = text[3:]
            purpose = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
            name = " ".join(words[:-1]) + purpose if purpose is not None else "_".join(words)
            names[int(match.group(1)), int(match.group(2))] = name
    for text in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text.text or ""):
            names[int(layer), int(datatype)] = name
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_list: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_list: {path} has no cell {top_name}")
    return layout, top


def placements(layout, top):
    # how often each cell appears in the flat top cell
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for instance in layout.cell(index).each_inst():
                count[instance.cell_index] += count[index] * instance.size()
    return count


def shape_counts(layout, count, index):
    shapes = texts = 0
    for cell, times in count.items():
        layer = layout.cell(cell).shapes(index)
        here = sum(1 for _ in layer.each(db.Shapes.STexts))
        texts += here * times
        shapes += (layer.size() - here) * times
    return shapes, texts


def flat_texts(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    search = top.begin_shapes_rec(index)
    search.shape_flags = db.Shapes.STexts
    while not search.at_end():
        text = search.shape().text.transformed(search.trans())
        found[text.string, text.x, text.y] += 1
        search.next()
    return found


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def xor(old, new, indexes, threads, tile_um):
    tiles = db.TilingProcessor()
    tiles.input("a", old[0], old[1].cell_index(), indexes[0])
    tiles.input("b", new[0], new[1].cell_index(), indexes[1])
    tiles.dbu = old[0].dbu
    tiles.tile_size(tile_um, tile_um)
    tiles.threads = threads
    region, area = db.Region(), Sum()
    tiles.output("region", region)
    tiles.output("area", area)
    # _tile is nil when the layout fits one tile
    tiles.queue("var x = _tile ? (a & _tile) ^ (b & _tile) : a ^ b; _output(region, x, false); _output(area, x.area);")
    tiles.execute("mask_list xor")

    # pieces cut at tile edges join again
    region.merge()
    return region, area.value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="housefly_lpm")
    parser.add_argument("--allow", nargs="*", default=["V1", "M2", "V2", "M3", "V3", "M4"])
    parser.add_argument("--tech", default="build/kit/asap7_m7.lyt")
    parser.add_argument("--report")
    parser.add_argument("--windows")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    options = parser.parse_args()
    start = time.time()

    # LAYER NAMES
    try:
        names = layer_names(options.tech)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"mask_list: cannot read the layer map {options.tech}: {error}")
    allowed = {name for entry in options.allow for name in entry.replace(",", " ").split()}
    known = set(names.values())
    unknown = sorted(name for name in allowed if name not in known and not re.fullmatch(r"\d+/\d+", name))
    if unknown:
        sys.exit(f"mask_list: --allow names layers that the kit does not have: {' '.join(unknown)}")

    # LAYOUTS
    old, new = read(options.old, options.top), read(options.new, options.top)
    if old[0].dbu != new[0].dbu:
        sys.exit(f"mask_list: database units differ, {old[0].dbu} um against {new[0].dbu} um")
    dbu = old[0].dbu
    counts = [placements(*old), placements(*new)]
    layers = sorted({(info.layer, info.datatype) for layout, _ in (old, new)
                     for info in map(layout.get_info, layout.layer_indexes())})
    print(f"mask_list: read both files in {time.time() - start:.1f} s")

    # COMPARISON
    rows, label_rows, differ, absent, places = [], [], [], [], []
    for number in layers:
        name = names.get(number, f"{number[0]}/{number[1]}")
        indexes = [layout.find_layer(*number) for layout, _ in (old, new)]
        figures = [shape_counts(layout, count, index) if index is not None else (0, 0)
                   for (layout, _), count, index in zip((old, new), counts, indexes)]
        if not any(sum(each) for each in figures):
            continue
        for (path, (shapes, texts)) in zip((options.old, options.new), figures):
            if shapes + texts == 0:
                absent.append(f"{name} ({number[0]}/{number[1]}) is absent in {path}")
        changed = False
        began = time.time()

        # polygons
        if figures[0][0] or figures[1][0]:
            created = [index if index is not None else layout.layer(*number)
                       for index, (layout, _) in zip(indexes, (old, new))]
            region, area = xor(old, new, created, options.threads, options.tile)
            rows.append((name, number, figures[0][0], figures[1][0], area * dbu * dbu, region.count(), time.time() - began))
            places += [(name, polygon.bbox().to_dtype(dbu)) for polygon in region.each()]
            changed = changed or region.count() > 0

        # labels, compared by string and position
        if figures[0][1] or figures[1][1]:
            texts = [flat_texts(layout, top, index) for (layout, top), index in zip((old, new), indexes)]
            moved = (texts[0] - texts[1]) + (texts[1] - texts[0])
            label_rows.append((name, number, figures[0][1], figures[1][1], sum(moved.values())))
            places += [(name, db.DBox(x * dbu, y * dbu, x * dbu, y * dbu)) for _, x, y in moved]
            changed = changed or bool(moved)
        if changed:
            differ.append(name)

    # TABLE
    lines = [f"{'layer':<12} {'gds':>7} {'shapes old':>11} {'shapes new':>11} {'xor um2':>12} {'xor parts':>9} {'s':>6}"]
    lines += [f"{name:<12} {number[0]:>3}/{number[1]:<3} {before:>11} {after:>11} {area:>12.6f} {parts:>9} {seconds:>6.1f}"
              for name, number, before, after, area, parts, seconds in rows]
    if label_rows:
        lines += ["", f"{'labels':<12} {'gds':>7} {'texts old':>11} {'texts new':>11} {'differing':>12}"]
        lines += [f"{name:<12} {number[0]:>3}/{number[1]:<3} {before:>11} {after:>11} {moved:>12}"
                  for name, number, before, after, moved in label_rows]
    outside = [name for name in differ if name not in allowed]
    lines += ["", f"layers that differ: {' '.join(differ) if differ else 'none'}",
              f"allowed: {' '.join(sorted(allowed))}"]
    print("\n".join(lines))
    outputs = {options.report: [line + "\n" for line in lines],
               options.windows: [f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n" for name, box in places]}
    for path, text in outputs.items():
        if path:
            try:
                os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
                with open(path, "w") as output:
                    output.writelines(text)
            except OSError as error:
                sys.exit(f"mask_list: cannot write {path}: {error}")

    # VERDICT
    for reason in absent:
        print(f"mask_list: {reason}")
    if outside:
        print(f"mask_list: layers outside the allowed list differ: {' '.join(outside)}")
    print(f"mask_list: compared {len(rows)} shape layers and {len(label_rows)} label layers in {time.time() - start:.1f} s")
    if absent or outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
