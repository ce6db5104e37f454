#!/usr/bin/env python3
"""Draw the static drop of both supply nets from sign-off's ir folder over the layout's outlines."""
import argparse
import csv
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BIN_UM = 3.0
STEPS = 10
PANEL_GAP_UM = 40.0


def fail(text):
    raise SystemExit(f"cannot run: {text}")


def supply_volts(log):
    if not log.exists():
        fail(f"{log} is missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
    if not match:
        fail(f"{log} gives no supply voltage")
    return float(match.group(1))


def read_drops(folder, net):
    volts = supply_volts(folder / f"{net}.log")
    path = folder / f"{net}.voltage.csv"
    if not path.exists():
        fail(f"{path} is missing")
    drops = []
    with path.open() as table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {reader.line_num} cannot be read")
            drop = volts - voltage if net == "VDD" else voltage
            drops.append((row["Instance"].replace("\\", ""), x, y, drop))
    if not drops:
        fail(f"{path} holds no pin")
    return volts, drops


def read_def(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = int(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    straps = []
    for match in re.finditer(r"NEW M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        strap_width, x0, y0, x1, y1 = (int(value) for value in match.groups())
        straps.append((x0 / scale, (y0 - strap_width / 2) / scale, x1 / scale, (y1 + strap_width / 2) / scale))
    macros = []
    for match in re.finditer(r"^\s+- (\S+) (dta_slice|fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        macros.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return outline, sorted(set(straps)), macros


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s+SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def colour(step):
    # blue through green and yellow to red
    fraction = step / (STEPS - 1)
    red = int(255 * min(1.0, 2 * fraction))
    green = int(255 * min(1.0, 2 * (1 - fraction)))
    blue = int(255 * max(0.0, 1 - 3 * fraction))
    return (red << 16) | (green << 8) | blue


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="sign-off's ir folder, with NET.log and NET.voltage.csv")
    parser.add_argument("def_file", help="the layout that sign-off analysed")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the macros' sizes")
    parser.add_argument("--title", default="", help="line printed above the panels")
    args = parser.parse_args()
    folder, output = args.ir, args.output
    title = args.title or str(folder)
    for lef in args.lef:
        if not Path(lef).exists():
            fail(f"{lef} is missing")
    outline, straps, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    for name, master, *_ in macros:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")

    nets = {net: read_drops(folder, net) for net in ("VDD", "VSS")}
    worst = max(drop for _, drops in nets.values() for *_, drop in drops)
    volts = nets["VDD"][0]
    full_scale = max(worst, 0.02 * volts)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    bands = [layout.layer(100 + step, 0) for step in range(STEPS)]
    hatched = [layout.layer(200 + step, 0) for step in range(STEPS)]
    mesh = layout.layer(4, 0)
    frame = layout.layer(1, 0)
    marker = layout.layer(2, 0)
    label = layout.layer(3, 0)
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]

    def box(layer, x0, y0, x1, y1, shift):
        top.shapes(layer).insert(db.DBox(x0 + shift, y0, x1 + shift, y1))

    def band(drop, layers=bands):
        return layers[min(STEPS - 1, int(drop / full_scale * STEPS))]

    macro_names = {macro[0] for macro in macros}
    for index, (net, (_, drops)) in enumerate(nets.items()):
        shift = index * (width + PANEL_GAP_UM)
        box(frame, outline[0], outline[1], outline[2], outline[3], shift)
        macro_drop = {}
        bins = {}
        for name, x, y, drop in drops:
            if name in macro_names:
                if drop > macro_drop.get(name, (-1.0,))[0]:
                    macro_drop[name] = (drop, x, y)
                continue
            key = (int(x // BIN_UM), int(y // BIN_UM))
            bins[key] = max(drop, bins.get(key, 0.0))
        for (column, row), drop in bins.items():
            box(band(drop), column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM, shift)
        for x0, y0, x1, y1 in straps:
            box(mesh, x0, y0, x1, y1, shift)

        # the analysis gives one pin of each macro, its worst: the macro is
        # hatched in that band, and the pin is a solid square
        for name, master, x, y, orient in macros:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box(frame, x, y, x + size_x, y + size_y, shift)
            if name in macro_drop:
                drop, pin_x, pin_y = macro_drop[name]
                box(band(drop, hatched), x, y, x + size_x, y + size_y, shift)
                box(band(drop), pin_x - 3, pin_y - 3, pin_x + 3, pin_y + 3, shift)

        # the worst pin of the net, boxed, with its figures
        name, x, y, drop = max(drops, key=lambda item: item[3])
        corners = [(-8, -8), (8, -8), (8, 8), (-8, 8), (-8, -8)]
        top.shapes(marker).insert(db.DPath([db.DPoint(x + dx + shift, y + dy) for dx, dy in corners], 1.5))
        top.shapes(marker).insert(db.DPath([db.DPoint(x - 14 + shift, y), db.DPoint(x + 14 + shift, y)], 0.8))
        top.shapes(marker).insert(db.DPath([db.DPoint(x + shift, y - 14), db.DPoint(x + shift, y + 14)], 0.8))
        text = f"{net} worst {100 * drop / volts:.2f}% ({1000 * drop:.1f} mV) at {name} ({x:.1f}, {y:.1f})"
        top.shapes(label).insert(db.DText(text, db.DTrans(db.DVector(outline[0] + shift, outline[3] + 12))))

    # scale of the bands, below the panels
    key_width = (2 * width + PANEL_GAP_UM) / STEPS
    for step in range(STEPS):
        x0 = outline[0] + step * key_width
        box(bands[step], x0, outline[1] - 30, x0 + key_width * 0.9, outline[1] - 18, 0)
        low = 100 * step * full_scale / STEPS / volts
        top.shapes(label).insert(db.DText(f"{low:.2f}%", db.DTrans(db.DVector(x0, outline[1] - 42))))
    top.shapes(label).insert(db.DText(title, db.DTrans(db.DVector(outline[0], outline[3] + 30))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("default-text-size", "6")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    styles = {1: (0x404040, 1, 0x404040), 2: (0x000000, 0, 0x000000), 3: (0x000000, 1, 0x000000),
              4: (0xc8c8c8, 0, 0xc8c8c8)}
    for step in range(STEPS):
        styles[100 + step] = (colour(step), 0, colour(step))
        styles[200 + step] = (colour(step), 5, colour(step))
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        fill, dither, frame_colour = styles[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_box(db.DBox(outline[0] - 10, outline[1] - 50, 2 * width + PANEL_GAP_UM + 10, outline[3] + 40))
    view.save_image(output, 1400, int(1400 * (height + 90) / (2 * width + PANEL_GAP_UM + 20)))
    print(f"{output}: worst {100 * worst / volts:.2f}% of {volts} V")


if __name__ == "__main__":
    main()
