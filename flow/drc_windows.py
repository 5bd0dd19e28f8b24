import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# A window file holds, whole, every shape that touches its window grown by 0.6 um, so a file is
# matched to the one square that all its routing shapes reach within 1 um.
MARGIN_UM = 1.0
# routing metals and vias (M2 to M7, V1 to V6); cell layers and M1 are left out because each file
# also carries the tap cell nearest to its window, which may lie outside it
ROUTING = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}
DIE_AREA = (235, 0)


def read_places(path):
    places = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    if len(fields) != 5:
                        raise ValueError
                    places.append((fields[0], db.DBox(*map(float, fields[1:]))))
                except ValueError:
                    sys.exit(f"drc_windows: {path} line {number} is not 'layer x1 y1 x2 y2': {line.strip()}")
    except OSError as error:
        sys.exit(f"drc_windows: cannot read {path}: {error}")
    return places


class Grid:
    def __init__(self, outline):
        self.outline = outline
        self.columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(outline.height() / WINDOW_UM - 1e-9)
        self.step_x = outline.width() / self.columns
        self.step_y = outline.height() / self.rows

    def box(self, square):
        column, row = square
        left, bottom = self.outline.left, self.outline.bottom
        return db.DBox(left + column * self.step_x, bottom + row * self.step_y,
                       left + (column + 1) * self.step_x, bottom + (row + 1) * self.step_y)

    def squares(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def touched(self, box):
        # a marker counts in every window that its box touches, edges included
        first = [math.floor((box.left - self.outline.left) / self.step_x) - 1,
                 math.floor((box.bottom - self.outline.bottom) / self.step_y) - 1]
        last = [math.floor((box.right - self.outline.left) / self.step_x) + 1,
                math.floor((box.top - self.outline.bottom) / self.step_y) + 1]
        near = [(column, row) for row in range(max(first[1], 0), min(last[1], self.rows - 1) + 1)
                for column in range(max(first[0], 0), min(last[0], self.columns - 1) + 1)]
        return [square for square in near if self.box(square).touches(box)]


def name(square):
    return f"x{square[0]}y{square[1]}"


def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.top_cells():
        raise RuntimeError("it holds no cell")
    top = layout.top_cells()[0]
    outline, extent = None, [math.inf, -math.inf, math.inf, -math.inf]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_AREA:
            outline = top.dbbox_per_layer(index)
        elif info.layer in ROUTING:
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                extent = [min(extent[0], box.right), max(extent[1], box.left),
                          min(extent[2], box.top), max(extent[3], box.bottom)]
    return outline, extent


def place_window(grid, extent):
    # the margin that each square would need for every routing shape of the file to touch it
    lowest_right, highest_left, lowest_top, highest_bottom = extent
    needed = {}
    for square in grid.squares():
        box = grid.box(square)
        needed[square] = max(0.0, box.left - lowest_right, highest_left - box.right,
                             box.bottom - lowest_top, highest_bottom - box.top)
    return sorted((square for square in needed if needed[square] <= MARGIN_UM), key=needed.get)


def read_run(folder, gds_hash):
    drc = folder if os.path.basename(os.path.normpath(folder)) == "drc" else os.path.join(folder, "drc")
    report_path = os.path.join(os.path.dirname(os.path.normpath(drc)), "report.json")
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RuntimeError(f"cannot read the drc check in {report_path}: {error}")
    if gds_hash and gds_hash not in report.get("inputs", {}).values():
        raise RuntimeError("the run judged a GDS whose sha256 differs from that of --gds")
    files = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not files:
        raise RuntimeError(f"{drc} holds no window files (the drc check reads '{check.get('status')}')")
    drawn = total = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is not None and drawn != len(files):
        raise RuntimeError(f"{report_path} says {drawn} windows ran, but {drc} holds {len(files)} window files")
    return drc, files, total, check.get("status")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("places", help="file of 'layer x1 y1 x2 y2' lines in um, as mask_list.py --windows writes")
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--gds", help="the layout that every run must have judged")
    options = parser.parse_args()
    places = read_places(options.places)

    gds_hash = None
    if options.gds:
        try:
            digest = hashlib.sha256()
            with open(options.gds, "rb") as gds:
                for block in iter(lambda: gds.read(1 << 20), b""):
                    digest.update(block)
            gds_hash = digest.hexdigest()
        except OSError as error:
            sys.exit(f"drc_windows: cannot read {options.gds}: {error}")

    # WINDOWS OF EACH RUN
    grid, drawn_by, problems = None, {}, []
    for folder in options.runs:
        try:
            drc, files, total, status = read_run(folder, gds_hash)
        except RuntimeError as error:
            problems.append(f"{folder}: {error}")
            print(f"drc_windows: {folder}: {error}")
            continue
        placed = 0
        for path in files:
            label = f"{folder}:{os.path.basename(path)}"
            log = os.path.splitext(path)[0] + ".log"
            if not os.path.exists(log) or "DECK FINISHED" not in open(log, errors="replace").read():
                problems.append(f"{label}: the deck did not finish on it, so it counts as not drawn")
                continue
            try:
                outline, extent = window_extent(path)
            except RuntimeError as error:
                problems.append(f"{label}: cannot read it: {error}")
                continue
            if outline is None:
                sys.exit(f"drc_windows: {label} has no die area shape on {DIE_AREA[0]}/{DIE_AREA[1]}")
            if grid is None:
                grid = Grid(outline)
                print(f"drc_windows: die {outline}, {grid.columns} x {grid.rows} windows of "
                      f"{grid.step_x:.3f} x {grid.step_y:.3f} um")
            if outline != grid.outline:
                sys.exit(f"drc_windows: {label} has the die area {outline}, other windows {grid.outline}")
            if total is not None and total != grid.columns * grid.rows:
                sys.exit(f"drc_windows: {folder} counts {total} windows on the die, the grid {grid.columns * grid.rows}")
            squares = place_window(grid, extent) if math.isfinite(extent[0]) else []
            if len(squares) != 1:
                found = " ".join(map(name, squares)) or "none"
                problems.append(f"{label} cannot be placed on one window (fits: {found}), so it counts as not drawn")
                continue
            drawn_by.setdefault(squares[0], []).append(label)
            placed += 1
        print(f"drc_windows: {folder}: drc {status}, {placed} of {len(files)} window files placed"
              + (f", of {total} on the die" if total else ""))
    if grid is None:
        sys.exit("drc_windows: no run could be read")

    # CHANGED PLACES
    touched = {}
    for layer, box in places:
        squares = grid.touched(box)
        for square in squares:
            touched.setdefault(square, []).append(layer)
        cells = "; ".join(f"{name(square)} {', '.join(drawn_by.get(square, ['unchecked']))}" for square in squares)
        print(f"{layer} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}: {cells or 'outside the die'}")
        if not squares:
            problems.append(f"{layer} {box} lies outside every window")

    # SUMMARY
    unchecked = sorted(square for square in touched if square not in drawn_by)
    print(f"drc_windows: {len(places)} changed places touch {len(touched)} windows; "
          f"{len(touched) - len(unchecked)} were drawn, {len(unchecked)} were not")
    for square in unchecked:
        box = grid.box(square)
        layers = sorted(set(touched[square]))
        print(f"unchecked {name(square)} ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}): {' '.join(layers)}")
    for problem in problems:
        print(f"drc_windows: {problem}")
    if unchecked or problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
