#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS = 18
ROWS = 13

# Via layers of the ASAP7 layer map: small shapes, so their extent is the window and its halo.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    extent = db.DBox()
    for number, datatype in VIA_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extent += region.bbox().to_dtype(layout.dbu)
    if extent.empty():
        sys.exit(f"{path}: no via shapes, the window can't be placed")
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    centre = extent.center()
    column = int((centre.x - die.left) // width)
    row = int((centre.y - die.bottom) // height)
    if extent.width() > 1.5 * width or extent.height() > 1.5 * height:
        sys.exit(f"{path}: via extent {extent} is larger than a window")
    return column, row, extent


def macro_boxes(def_path, lef_folder):
    """Placed macro outlines of a DEF, sized from their LEF files."""
    boxes = []
    sizes = {}
    with open(def_path) as design:
        for line in design:
            found = re.match(r"\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found or not os.path.exists(os.path.join(lef_folder, found.group(2) + ".lef")):
                continue
            master = found.group(2)
            if master not in sizes:
                with open(os.path.join(lef_folder, master + ".lef")) as lef:
                    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
                if not size:
                    sys.exit(f"{master}.lef: no SIZE")
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            if found.group(5) not in ("N", "S", "FN", "FS"):
                sys.exit(f"{found.group(1)}: orientation {found.group(5)} not handled")
            x, y = int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0
            width, height = sizes[master]
            boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"{def_path}: no macros found")
    return boxes


def overlap(first, second):
    common = first & second
    return 0.0 if common.empty() else common.area()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--expect", type=int, default=47, help="windows each run must have drawn")
    parser.add_argument("--def", dest="def_path", help="routed DEF, to count the windows that are mostly macro or margin")
    parser.add_argument("--lef-folder", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--core", default="2.16,2.16,171.288,123.12", help="core area in um: x0,y0,x1,y1")
    parser.add_argument("--die", default="173.448,125.28", help="die size in um")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        # window layouts the DRC run left
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        drawn = set()
        for path in paths:
            column, row, _ = window_of(path)
            drawn.add((column, row))
        if len(paths) != args.expect or len(drawn) != args.expect:
            sys.exit(f"{run}: {len(paths)} window layouts, {len(drawn)} distinct windows, expected {args.expect}")
        new = drawn - union
        union |= drawn
        names = " ".join(f"{column}.{row}" for column, row in sorted(drawn))
        print(f"{run}: {len(drawn)} windows, {len(new)} not drawn before: {names}")

    total = COLUMNS * ROWS
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
          f"not reached: {total - len(union)} ({100.0 * (total - len(union)) / total:.1f}%)")
    if args.def_path:
        die_width, die_height = (float(value) for value in args.die.split(","))
        core = db.DBox(*(float(value) for value in args.core.split(",")))
        macros = macro_boxes(args.def_path, args.lef_folder)
        width, height = die_width / COLUMNS, die_height / ROWS
        blocked = set()
        for column in range(COLUMNS):
            for row in range(ROWS):
                window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                cells = overlap(window, core) - sum(overlap(window, macro) for macro in macros)
                if cells <= 0.5 * window.area():
                    blocked.add((column, row))
        cell_windows = total - len(blocked)
        missed = total - len(union | blocked)
        print(f"mostly macro or margin: {len(blocked)} windows, {len(blocked & union)} of them drawn; "
              f"mostly standard cells: {cell_windows}, not reached: {missed} ({100.0 * missed / cell_windows:.1f}%)")
    for row in reversed(range(ROWS)):
        print(f"{row:3d} " + "".join("#" if (column, row) in union else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
