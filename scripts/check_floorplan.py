#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py slice|top DEF [LEF ...]
"""
import re
import sys
from pathlib import Path

KIT_LEF = "$FLOW_HOME/platforms/asap7/lef"

SLICE = {
    "utilization": (50.0, 60.0),
    "gap_um": 24.0,
    "channel_um": 14.0,
    "halo_um": 1.0,
    "chains": 8,
    "top_layer": "M5",
    "flow": ["flow/dta_slice/floorplan.tcl", "flow/dta_slice/place.tcl"],
}
TOP = {
    "row_gap_um": 12.0,
    "row_um": 0.27,
    "channel_um": 5.0,
    "chains": 36,
    "top_layer": "M7",
    "reserved_m7_period": 3,
    "flow": ["flow/dta/floorplan.tcl", "flow/dta/place.tcl"],
    "mirrored": {"u_slice0": "FN", "u_slice2": "FN", "u_slice1": "N", "u_slice3": "N"},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_lef_sizes(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            signal_x = [float(x) for pin in re.findall(r"PIN (\S+)(.*?)END \S+", body, re.S)
                        if "USE POWER" not in pin[1] and "USE GROUND" not in pin[1]
                        for x in re.findall(r"RECT ([\d.]+) [\d.]+ [\d.]+ [\d.]+", pin[1])]
            if signal_x and size:
                pin_sides[name] = "west" if max(signal_x) < float(size.group(1)) / 2 else "east"
    return sizes, pin_sides


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    unplaced = re.findall(r"- (\S+) (\S+) ;", section)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        pins[name.replace("\\", "")] = (layer.group(1) if layer else None,
                                        (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    tracks = re.findall(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
    m7_step = int(tracks[0][2]) / units if tracks else None
    return {"die": die, "components": components, "unplaced": unplaced, "pins": pins,
            "blockages": blockages, "m7_step": m7_step}


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def facing(orient, lef_side):
    """Side of the placed macro that holds its pins."""
    flipped = orient in ("FN", "S")
    if lef_side == "west":
        return "east" if flipped else "west"
    return "west" if flipped else "east"


def overlaps(a, b, tolerance=0.001):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def flow_layer(scripts):
    import os
    root = Path(os.environ.get("FLOW_ROOT", "."))
    found = []
    for script in scripts:
        text = (root / script).read_text()
        found += re.findall(r"set_routing_layers[^\n]*-signal (M\d)-(M\d)", text)
    return found


def check_macros(design, sizes, pin_sides, limits, failures, notes):
    die = design["die"]
    macros = {name: item for name, item in design["components"].items()
              if item[0].startswith(("fakeram", "fakeregfile"))}
    boxes = {name: box(item, sizes) for name, item in macros.items()}
    for name, rect in boxes.items():
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
            failures.append(f"macro {name} lies outside the die")
        for other, second in boxes.items():
            if other < name and overlaps(rect, second):
                failures.append(f"macros {name} and {other} overlap")
    for name, item in macros.items():
        side = facing(item[3], pin_sides[item[0]])
        rect = boxes[name]
        if side == "west":
            front = (rect[0] - limits["channel_um"], rect[1], rect[0], rect[3])
        else:
            front = (rect[2], rect[1], rect[2] + limits["channel_um"], rect[3])
        if front[0] < die[0] or front[2] > die[2]:
            failures.append(f"macro {name} faces the die edge ({side})")
            continue
        blocked = [other for other, second in boxes.items() if other != name and overlaps(front, second)]
        if blocked:
            failures.append(f"macro {name} faces {blocked[0]} within {limits['channel_um']} um ({side})")
    notes.append(f"{len(macros)} macros inside the die, apart, each facing a channel of {limits['channel_um']} um or more")
    return boxes


def check_slice(design, sizes, pin_sides, failures, notes):
    limits = SLICE
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    boxes = check_macros(design, sizes, pin_sides, limits, failures, notes)

    # utilization
    cell_area = 0.0
    for name, item in design["components"].items():
        if item[0] in sizes:
            w, h = sizes[item[0]]
            cell_area += w * h
    utilization = 100.0 * cell_area / (width * height)
    low, high = limits["utilization"]
    notes.append(f"utilization {utilization:.1f}% of {width:.3f} x {height:.3f} um")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low} to {high}%")
    if design["unplaced"]:
        failures.append(f"{len(design['unplaced'])} instances are not placed")

    # mid-height gap between key macros of one column
    keys = sorted((rect for name, rect in boxes.items() if design["components"][name][0] == "fakeram_256x128"),
                  key=lambda rect: (rect[0], rect[1]))
    columns = {}
    for rect in keys:
        columns.setdefault(round(rect[0], 3), []).append(rect)
    gaps = []
    for x, column in columns.items():
        column.sort(key=lambda rect: rect[1])
        for lower, upper in zip(column, column[1:]):
            gaps.append(upper[1] - lower[3])
    if not gaps:
        failures.append("no column of key macros with a gap")
    elif min(gaps) < limits["gap_um"]:
        failures.append(f"key macro gap {min(gaps):.2f} um below {limits['gap_um']} um")
    else:
        notes.append(f"key macro gap {min(gaps):.2f} um")

    # keep-outs
    halo = limits["halo_um"]
    intruders = 0
    for name, item in design["components"].items():
        if item[0] not in sizes or item[0].startswith(("fakeram", "fakeregfile")):
            continue
        rect = box(item, sizes)
        for macro in boxes.values():
            if overlaps(rect, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                intruders += 1
                break
    if intruders:
        failures.append(f"{intruders} cells inside the {halo} um macro keep-out")
    else:
        notes.append(f"no cell inside the {halo} um macro keep-out")

    # pins on the spine-facing edge
    middle = height / 2
    for name, (layer, place) in design["pins"].items():
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        if abs(place[0] - die[0]) > 0.5:
            failures.append(f"pin {name} is not on the west edge")
        if layer != "M4":
            failures.append(f"pin {name} is on {layer}, not M4")
        if name.startswith("ev_") and place[1] >= middle:
            failures.append(f"event pin {name} is north of mid-height")
        if name.startswith("rpt_") and place[1] <= middle:
            failures.append(f"report pin {name} is south of mid-height")
    clock = design["pins"].get("clk_core")
    if clock is None or clock[1] is None or abs(clock[1][1] - middle) > 2.0:
        failures.append("clk_core is not at the middle of the west edge")
    notes.append(f"{len(design['pins'])} pins on the west edge")


def check_top(design, sizes, pin_sides, failures, notes):
    limits = TOP
    die = design["die"]
    check_macros(design, sizes, pin_sides, limits, failures, notes)
    slices = {name: item for name, item in design["components"].items() if item[0] == "dta_slice"}
    for name, orient in limits["mirrored"].items():
        if name not in slices:
            failures.append(f"{name} is missing")
        elif slices[name][3] != orient:
            failures.append(f"{name} is placed {slices[name][3]}, not {orient}")
    if len(slices) == 4:
        rects = {name: box(item, sizes) for name, item in slices.items()}
        for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            centre = (rects[west][2] + rects[east][0]) / 2
            if abs(centre - (die[0] + die[2]) / 2) > 1.0:
                failures.append(f"the spine between {west} and {east} is not at the die's centre")
        for north in ("u_slice2", "u_slice3"):
            rows = (rects[north][1] - die[1]) / limits["row_um"]
            if abs(rows - round(rows)) > 0.001 or round(rows) % 8:
                failures.append(f"{north} starts {rows:.3f} rows up, not on a multiple of 8 rows")
        for south, north in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
            gap = rects[north][1] - rects[south][3]
            if gap > limits["row_gap_um"] or gap < 0:
                failures.append(f"channel between {south} and {north} is {gap:.2f} um")
            else:
                notes.append(f"channel between {south} and {north} {gap:.2f} um")

    # pins on their edges
    south = ("clk_core", "rst_core_n", "ev")
    for name, (layer, place) in design["pins"].items():
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        edge = "south" if name.startswith(south) else "north"
        expected = die[1] if edge == "south" else die[3]
        if abs(place[1] - expected) > 0.5:
            failures.append(f"pin {name} is not on the {edge} edge")
    notes.append(f"{len(design['pins'])} pins on their edges")

    # every third M7 track held over the whole outline
    step = design["m7_step"]
    held = sorted(item for item in design["blockages"] if item[0] == "M7"
                  and abs(item[2] - die[1]) < 0.01 and abs(item[4] - die[3]) < 0.01)
    needed = int((die[2] - die[0]) / (limits["reserved_m7_period"] * step)) if step else None
    if not step or not held or len(held) < needed:
        failures.append(f"{len(held)} M7 tracks held over the full height, {needed} needed")
    else:
        pitches = sorted({round(b[1] - a[1], 3) for a, b in zip(held, held[1:])})
        if pitches != [round(limits["reserved_m7_period"] * step, 3)]:
            failures.append(f"held M7 tracks are not every third track: pitches {pitches}")
        notes.append(f"{len(held)} M7 tracks held, one in {limits['reserved_m7_period']}")


def check_scan(design, limits, failures, notes):
    flops = [item[0] for item in design["components"].values() if re.match(r"(DFF|DHL|DLL|SDF)", item[0])]
    plain = [master for master in flops if not master.startswith("SDF")]
    if plain:
        failures.append(f"{len(plain)} flip-flops without scan ({plain[0]})")
    chains_in = [name for name in design["pins"] if name.startswith("scan_in")]
    chains_out = [name for name in design["pins"] if name.startswith("scan_out")]
    if len(chains_in) != limits["chains"] or len(chains_out) != limits["chains"]:
        failures.append(f"{len(chains_in)} scan inputs and {len(chains_out)} outputs, {limits['chains']} chains planned")
    notes.append(f"{len(flops)} flip-flops, all scan; {limits['chains']} chain ports")


def check_layers(limits, failures, notes):
    found = flow_layer(limits["flow"])
    if not found:
        failures.append(f"no set_routing_layers in {', '.join(limits['flow'])}")
    for low, high in found:
        if LAYERS.index(high) > LAYERS.index(limits["top_layer"]):
            failures.append(f"signal routing up to {high}, above {limits['top_layer']}")
    notes.append(f"signal layers {', '.join(f'{a}-{b}' for a, b in found)}")


def main(argv):
    if len(argv) < 3 or argv[1] not in ("slice", "top"):
        print(__doc__.strip().split("\n")[-1])
        return 2
    level, def_path = argv[1], argv[2]
    import os
    kit = os.path.expandvars(KIT_LEF)
    lefs = [f"{kit}/asap7sc7p5t_28_R_1x_220121a.lef", f"{kit}/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{kit}/asap7sc7p5t_28_SL_1x_220121a.lef", f"{kit}/fakeram_256x128.lef",
            f"{kit}/fakeregfile_128x64.lef", f"{kit}/fakeregfile_64x64.lef"] + argv[3:]
    sizes, pin_sides = read_lef_sizes(lefs)
    design = read_def(def_path)
    failures, notes = [], []
    limits = SLICE if level == "slice" else TOP
    if level == "slice":
        check_slice(design, sizes, pin_sides, failures, notes)
    else:
        check_top(design, sizes, pin_sides, failures, notes)
    check_scan(design, limits, failures, notes)
    check_layers(limits, failures, notes)
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
