#!/usr/bin/env python3
"""Draw the partition's M5 supply straps over its macros, from its DEF and LEF.

    $PYTHON_EXE scripts/strap_picture.py --slice build/dta_slice/final.def \
        --abstract build/dta_slice/dta_slice.lef --lef $FLOW_HOME/platforms/asap7/lef --out runs/dta_slice_straps.png

The straps are the M5 rectangles of the VDD (red) and VSS (blue) pins in the
partition's abstract; the macros are drawn from the DEF's placement.
"""
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from block_picture import MACRO_STYLES, check_masters, fail, footprint, read_def, read_lefs, read_text, style

STYLES = {"die": (0xf2f4f7, 0x26344d, 0, 2), "VDD": (0xc0392b, 0xc0392b, 0, 1), "VSS": (0x1f5fbf, 0x1f5fbf, 0, 1)}


def strap_rects(path, net):
    text = read_text(path)
    start = re.search(rf"^\s*PIN {net}\s*$", text, re.M)
    end = re.search(rf"^\s*END {net}\s*$", text, re.M)
    if not start or not end:
        fail(f"no pin {net} in {path}")
    rects = []
    layer = None
    for line in text[start.end():end.start()].splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M5":
            rects.append(db.DBox(*(float(v) for v in words[1:5])))
    if not rects:
        fail(f"pin {net} has no M5 rectangle in {path}")
    return rects


def main():
    parser = argparse.ArgumentParser(description="Draw the partition's M5 straps as a PNG.")
    parser.add_argument("--slice", required=True, help="routed DEF of the partition")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the partition")
    parser.add_argument("--lef", required=True, action="append", help="LEF file or folder of LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--height", type=int, default=700, help="image height in pixels")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    part = read_def(args.slice)
    check_masters(part, macros)
    masters = sorted({c[1] for c in part["components"] if macros[c[1]]["class"] == "BLOCK"})
    order = ["die", *masters, "VSS", "VDD"]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(part["design"])
    layers = {name: layout.layer(number, 0) for number, name in enumerate(order, 1)}
    cell.shapes(layers["die"]).insert(part["die"])
    for _, master, x, y, orient in part["components"]:
        if master in masters:
            cell.shapes(layers[master]).insert(footprint(master, x, y, orient, macros))
    counts = {}
    for net in ("VSS", "VDD"):
        rects = strap_rects(args.abstract, net)
        counts[net] = len(rects)
        for rect in rects:
            cell.shapes(layers[net]).insert(rect)

    margin = 0.02 * part["die"].height()
    frame = part["die"].enlarged(margin, margin)
    width = round(frame.width() / (frame.height() / args.height))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, name in enumerate(order, 1):
        look = STYLES.get(name) or MACRO_STYLES[masters.index(name) % len(MACRO_STYLES)]
        style(view, number, *look)
    view.max_hier()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, width, args.height, 0, 2, 0, frame, False)
    print(f"{args.out}: {width} x {args.height} px, {counts['VDD']} VDD and {counts['VSS']} VSS straps")


if __name__ == "__main__":
    main()
