"""Which DRC windows sign-off's runs drew, read back from their streams.

Sign-off's DRC check divides the die into windows of at most 10 um a side
(ceil(width / 10) by ceil(height / 10)) and runs the deck on a draw of them,
leaving each window's stream as drc/windowN.gds in the run's folder. Each
layer whose shapes in a stream span no more than one window and a margin
votes for the window that holds the middle of its extent, and the window
with the most votes is taken.

    $PYTHON_EXE scripts/drc_windows.py FINAL.DEF RUN_FOLDER... [--box X1 Y1 X2 Y2] [--lef LEF...]

prints, for each run folder in turn, its windows, the places they were
given, how many of those were new and the union so far; with --box, also
the drawn windows that overlap that box (in um); with --lef, the macros'
sizes, how much of each drawn and undrawn window the DEF's macros cover.
It exits 1 when a folder holds no window stream, a stream gets no place, or
a LEF gives no macro that the DEF places.
"""

import glob
import math
import re
import sys
from collections import Counter

import klayout.db as db

# the GDS layer of the die's outline, which spans every window
OUTLINE_LAYER = 235
# how far a window's shapes may reach past it, in um
MARGIN = 2.0


def die_size(def_path):
    with open(def_path) as def_file:
        text = def_file.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1, x2, y2 = (int(v) / units for v in area.groups())
    return x2 - x1, y2 - y1


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$", text, re.M):
            size = re.compile(r"SIZE ([\d.]+) BY ([\d.]+)").search(text, macro.end())
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    with open(def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    boxes = []
    for placed in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if placed.group(2) not in sizes:
            continue
        width, height = sizes[placed.group(2)]
        if placed.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(3)) / units, int(placed.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def covered(cell, pitch, boxes):
    x1, y1 = cell[0] * pitch[0], cell[1] * pitch[1]
    x2, y2 = x1 + pitch[0], y1 + pitch[1]
    area = sum(max(0, min(x2, bx2) - max(x1, bx1)) * max(0, min(y2, by2) - max(y1, by1))
               for bx1, by1, bx2, by2 in boxes)
    return area / (pitch[0] * pitch[1])


def window_places(folder, width, height):
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    pitch_x, pitch_y = width / columns, height / rows
    places = {}
    for path in sorted(glob.glob(folder + "/drc/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        votes = Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == OUTLINE_LAYER:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() == 0:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() <= pitch_x + MARGIN and box.height() <= pitch_y + MARGIN:
                votes[(int(box.center().x // pitch_x), int(box.center().y // pitch_y))] += 1
        places[path] = votes.most_common(1)[0][0] if votes else None
    return places, (columns, rows), (pitch_x, pitch_y)


def main(argv):
    box = None
    lefs = []
    if "--lef" in argv:
        at = argv.index("--lef")
        lefs = argv[at + 1:]
        argv = argv[:at]
    if "--box" in argv:
        at = argv.index("--box")
        box = [float(v) for v in argv[at + 1:at + 5]]
        argv = argv[:at] + argv[at + 5:]
    if len(argv) < 2:
        print(__doc__)
        return 2
    width, height = die_size(argv[0])
    union = set()
    status = 0
    for folder in argv[1:]:
        places, (columns, rows), (pitch_x, pitch_y) = window_places(folder, width, height)
        if not places:
            print(f"{folder}: no window stream")
            status = 1
            continue
        unplaced = [p for p, c in places.items() if c is None]
        for path in unplaced:
            print(f"{path}: no layer places it")
            status = 1
        cells = {c for c in places.values() if c is not None}
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {len(places)} windows in {len(cells)} places, {new} new, "
              f"union {len(union)} of {columns * rows}")
        if box:
            for path, cell in sorted(places.items()):
                if cell is None:
                    continue
                x1, y1 = cell[0] * pitch_x, cell[1] * pitch_y
                if x1 < box[2] and x1 + pitch_x > box[0] and y1 < box[3] and y1 + pitch_y > box[1]:
                    print(f"  {path.rsplit('/', 1)[-1]} column {cell[0]} row {cell[1]} overlaps the box")
    if lefs:
        boxes = macro_boxes(argv[0], lefs)
        if not boxes:
            print("no macro of the LEFs is placed in the DEF")
            return 1
        every = {(i, j) for i in range(columns) for j in range(rows)}
        for name, cells in (("drawn", union), ("undrawn", every - union)):
            shares = [covered(c, (pitch_x, pitch_y), boxes) for c in cells]
            whole = sum(1 for v in shares if v >= 0.95)
            none = sum(1 for v in shares if v == 0)
            print(f"{name}: {len(cells)} windows, {whole} at least 95% under macros, "
                  f"{none} with no macro, {len(cells) - whole - none} in part ({len(boxes)} macros)")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
