"""Counts shapes in a GDS on the layers that the derived kit removed; the figure must be 0.

Usage: gds_layers.py GDS PLATFORM_LYT DERIVED_LYT

The removed layers are those that the platform's layer map names and the derived map no longer
holds (V7, M8, V8, M9 and V9). Every datatype of their layer numbers counts, in every cell of the
file, placed or not.
"""

import re
import sys

import klayout.db as db

NAME = "gds_shapes_above_m7"
REQUIRED = ["V7", "M8", "V8", "M9"]


def measure(value, passed):
    print(f"MEASURE {NAME} {value} 0 {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def layer_map(lyt_path):
    with open(lyt_path) as lyt:
        text = lyt.read()
    entries = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    return {name: int(number) for name, number, _ in entries if "." not in name}


def main(gds_path, platform_lyt, derived_lyt):
    platform = layer_map(platform_lyt)
    derived = layer_map(derived_lyt)
    still_mapped = [name for name in REQUIRED if name in derived]
    unknown = [name for name in REQUIRED if name not in platform]
    if still_mapped or unknown or not derived:
        print(f"layer maps unusable: still in the derived map {still_mapped}, "
              f"not in the platform map {unknown}")
        measure("-", False)
    removed = {platform[name]: name for name in platform if name not in derived}
    print("removed layers: " + ", ".join(f"{name} {number}" for number, name in sorted(removed.items())))

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"cannot read {gds_path}: {error}")
        measure("-", False)

    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in removed:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"{removed[info.layer]} ({info.layer}/{info.datatype}): {count} shapes")
        total += count
    print(f"read {gds_path}, {layout.cells()} cells")
    measure(total, total == 0)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
