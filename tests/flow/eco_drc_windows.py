#!/usr/bin/env python3
"""Which of the die's 10 um windows an ECO changed, and which of those the
sampled DRC runs covered."""

import argparse
import glob
import math
import re
import sys

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = entry
    return units, die, components, nets


def route_points(entry):
    points = []
    last = (0, 0)
    for x, y in POINT.findall(entry):
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(point)
        last = point
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--drc", nargs="+", required=True, help="sign-off drc folders with their window GDS files")
    parser.add_argument("--window-um", type=float, default=10.0)
    args = parser.parse_args()

    units, die, start_cells, start_nets = read_def(args.start)
    _, _, eco_cells, eco_nets = read_def(args.eco)
    columns = math.ceil((die[2] - die[0]) / units / args.window_um)
    rows = math.ceil((die[3] - die[1]) / units / args.window_um)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    def window(x, y):
        column = min(columns - 1, max(0, int((x - die[0]) // width)))
        row = min(rows - 1, max(0, int((y - die[1]) // height)))
        return column, row

    # changed cells, fillers included, and every point of a net whose wiring changed
    touched = {}
    for name in set(start_cells) | set(eco_cells):
        if start_cells.get(name) != eco_cells.get(name):
            for x, y in {start_cells.get(name, (None, None, None))[1:3], eco_cells.get(name, (None, None, None))[1:3]}:
                if x is not None:
                    touched.setdefault(window(x, y), set()).add("cell")
    changed_nets = 0
    for name in set(start_nets) | set(eco_nets):
        if start_nets.get(name) == eco_nets.get(name):
            continue
        changed_nets += 1
        for entry in (start_nets.get(name, ""), eco_nets.get(name, "")):
            for x, y in route_points(entry):
                touched.setdefault(window(x, y), set()).add("wire")

    sampled = set()
    ambiguous = set()
    files = 0
    for folder in args.drc:
        drawn = {}
        for path in glob.glob(f"{folder}/window*.gds"):
            layout = db.Layout()
            layout.read(path)
            boxes = [layout.top_cell().bbox_per_layer(index) for index in layout.layer_indexes()]
            boxes = [box for box in boxes if not box.empty()
                     and box.width() * layout.dbu < 2 * args.window_um and box.height() * layout.dbu < 2 * args.window_um]
            if not boxes:
                raise SystemExit(f"{path}: no layer shows the window")
            # The clip keeps whole cells and wires that cross its edges, and
            # a few layers reach far out, so the window is taken at the
            # median of the layers' centres.
            xs = sorted(box.center().x * layout.dbu * units for box in boxes)
            ys = sorted(box.center().y * layout.dbu * units for box in boxes)
            place = window(xs[len(xs) // 2], ys[len(ys) // 2])
            drawn[place] = drawn.get(place, 0) + 1
            files += 1
        # Windows of one draw are distinct, so a place that two clips of a
        # draw give is not counted as covered by that draw.
        for place, count in drawn.items():
            if count == 1:
                sampled.add(place)
            else:
                ambiguous.add(place)
    if files == 0:
        raise SystemExit("no window GDS found in " + " ".join(args.drc))

    covered = sorted(set(touched) & sampled)
    missed = sorted(set(touched) - sampled)
    print(f"die {columns} x {rows} windows of {width / units:.3f} x {height / units:.3f} um; "
          f"{files} sampled window files over {len(sampled)} windows, "
          f"{len(ambiguous - sampled)} more placed ambiguously and not counted")
    print(f"changed: {changed_nets} nets, {len(touched)} windows touched "
          f"({sum('cell' in kinds for kinds in touched.values())} with changed cells)")
    print("touched: " + " ".join(f"{c},{r} ({'+'.join(sorted(touched[(c, r)]))})" for c, r in sorted(touched)))
    print(f"covered: {len(covered)} of {len(touched)}: " + " ".join(f"{c},{r}" for c, r in covered))
    print(f"not covered: {len(missed)}: " + " ".join(f"{c},{r}" for c, r in missed))


if __name__ == "__main__":
    sys.exit(main())
