#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CLOCK_NETS = [
    "clock_trunk_south", "clock_trunk_north", "clock_bar", "clock_leg_west", "clock_leg_east",
    "clock_u_slice0", "clock_u_slice1", "clock_u_slice2", "clock_u_slice3",
]

ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

# fill, frame, stipple (0 solid, 1 hollow), frame width in pixels
STYLES = {
    "die": (0xffffff, 0x808080, 1, 1),
    "spine_cells": (0xd4d4d4, 0xd4d4d4, 0, 1),
    "slices": (0xf2f4f7, 0x26344d, 0, 2),
    "clock_edge": (0x5a1a00, 0x5a1a00, 0, 1),
    "clock": (0xff4a00, 0xff4a00, 0, 1),
    "labels": (0x26344d, 0x26344d, 0, 1),
}
MACRO_STYLES = [(0x3b6fb6, 0x1f3f6e, 0, 1), (0x4fa39a, 0x24605a, 0, 1),
                (0x8e63b5, 0x4e2f6e, 0, 1), (0xc9a227, 0x6e5812, 0, 1)]


def fail(message):
    sys.exit(f"block_picture: {message}")


def read_text(path):
    if not Path(path).is_file():
        fail(f"input not found: {path}")
    return Path(path).read_text(errors="replace")


def read_lefs(paths):
    macros = {}
    files = []
    for path in paths:
        if Path(path).is_dir():
            files += sorted(Path(path).glob("*.lef"))
        else:
            files.append(Path(path))
    for path in files:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def section(text, keyword, path):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = text.find(f"\nEND {keyword}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no complete {keyword} section in {path}")
    return text[start.end():end]


def read_def(path):
    text = read_text(path)
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{path} ends early, perhaps while it is being written")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()
    die = db.DBox(*(int(v) / units for v in corners))
    components = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS", path)):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return {"path": path, "design": design, "units": units, "die": die,
            "components": components, "nets": section(text, "NETS", path)}


def placement(master, x, y, orient, macros):
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    width, height = macros[master]["size"]
    rotation = ORIENTATIONS[orient]
    outline = rotation * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - outline.left, y - outline.bottom)) * rotation


def footprint(master, x, y, orient, macros):
    return placement(master, x, y, orient, macros) * db.DBox(0, 0, *macros[master]["size"])


def net_wires(design, name):
    start = re.search(rf"^\s*- {re.escape(name)}\s", design["nets"], re.M)
    if not start:
        fail(f"net {name} not found in {design['path']}")
    body = design["nets"][start.start():design["nets"].index(";", start.end())]
    wires = []
    for part in re.split(r"\s\+\s", body):
        keyword, _, routing = part.strip().partition(" ")
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        for segment in re.split(r"\bNEW\b", routing):
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            i = 1
            while i < len(tokens):
                if tokens[i] == "RECT":
                    i = tokens.index(")", i) + 1
                elif tokens[i] == "(":
                    close = tokens.index(")", i)
                    values = tokens[i + 1:close]
                    x = points[-1].x if values[0] == "*" else int(values[0]) / design["units"]
                    y = points[-1].y if values[1] == "*" else int(values[1]) / design["units"]
                    points.append(db.DPoint(x, y))
                    i = close + 1
                else:
                    i += 1
            if len(points) > 1:
                wires.append(points)
    if not wires:
        fail(f"net {name} has no routed wires in {design['path']}")
    return wires


def check_masters(design, macros):
    missing = sorted({c[1] for c in design["components"]
                      if c[1] not in macros or not macros[c[1]]["size"]})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])} used in {design['path']}")


def style(view, layer, fill, frame, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.text_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block as a PNG.")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--slice", required=True, help="routed DEF of the partition")
    parser.add_argument("--lef", required=True, action="append", help="LEF file or folder of LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--height", type=int, default=700, help="image height in pixels")
    parser.add_argument("--nets", nargs="+", default=CLOCK_NETS, help="clock nets to draw")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    top = read_def(args.top)
    part = read_def(args.slice)
    check_masters(top, macros)
    check_masters(part, macros)
    if part["design"] not in macros:
        fail(f"no abstract of {part['design']} among the LEFs")

    # image scale
    margin = 0.02 * top["die"].height()
    frame = top["die"].enlarged(margin, margin)
    micron_per_pixel = frame.height() / args.height
    width = round(frame.width() / micron_per_pixel)

    block_masters = sorted({c[1] for d in (top, part) for c in d["components"]
                            if macros[c[1]]["class"] == "BLOCK" and c[1] != part["design"]})
    order = ["die", "spine_cells", "slices", *block_masters, "clock_edge", "clock", "labels"]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top["design"])
    layers = {name: layout.layer(number, 0) for number, name in enumerate(order, 1)}

    def shapes(name):
        return cell.shapes(layers[name])

    shapes("die").insert(top["die"])

    # spine cells and macros
    slices = []
    for name, master, x, y, orient in top["components"]:
        kind = macros[master]["class"]
        if master == part["design"]:
            slices.append((name, placement(master, x, y, orient, macros)))
        elif kind == "BLOCK":
            shapes(master).insert(footprint(master, x, y, orient, macros))
        elif kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
            shapes("spine_cells").insert(footprint(master, x, y, orient, macros))
    if not slices:
        fail(f"no instance of {part['design']} in {args.top}")

    # slice copies with their macros
    origin = db.DTrans(db.DVector(-part["die"].left, -part["die"].bottom))
    for name, trans in sorted(slices):
        outline = trans * db.DBox(0, 0, *macros[part["design"]]["size"])
        shapes("slices").insert(outline)
        for _, master, x, y, orient in part["components"]:
            if macros[master]["class"] == "BLOCK":
                shapes(master).insert(trans * origin * footprint(master, x, y, orient, macros))
        text = db.DText(name, db.DTrans(outline.center() - db.DPoint()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(text)

    # clock tree wires
    wire = 3 * micron_per_pixel
    edge = wire + 2 * micron_per_pixel
    for net in args.nets:
        for points in net_wires(top, net):
            shapes("clock_edge").insert(db.DPath(points, edge, edge / 2, edge / 2))
            shapes("clock").insert(db.DPath(points, wire, wire / 2, wire / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, name in enumerate(order, 1):
        if name in STYLES:
            look = STYLES[name]
        else:
            look = MACRO_STYLES[block_masters.index(name) % len(MACRO_STYLES)]
        style(view, number, *look)
    view.max_hier()

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, width, args.height, 0, 2, 0, frame, False)
    print(f"{args.out}: {width} x {args.height} px, {len(slices)} slices, {len(args.nets)} clock nets")


if __name__ == "__main__":
    main()
