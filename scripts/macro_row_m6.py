#!/usr/bin/env python3
"""M6 use over the register-file row of a routed design (review finding R9).

Reads a DEF written from the routed database and the register file's LEF.
The row is the box from the core's south edge to the top of the highest
register file, across the core's width. Counts the M6 tracks in that height,
the tracks that the supply straps (special nets) cover, and the length of
signal wire on M6 inside the box, and reports the signal wire as a share of
the track length left free by the straps. Fails above --max percent, and on
anything it cannot read.
"""

import argparse
import re
import sys


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    if not block:
        raise ValueError(f"no MACRO {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        raise ValueError(f"no SIZE for {macro} in {path}")
    return float(size.group(1)), float(size.group(2))


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def segments(body, layer):
    """Straight segments (x1, y1, x2, y2, width) on a layer in a NETS or SPECIALNETS body."""
    out = []
    for stmt in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s*(\d+)?\s*((?:\+\s*SHAPE\s+\w+\s*)?)((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", body):
        if stmt.group(1) != layer:
            continue
        width = int(stmt.group(2)) if stmt.group(2) else 0
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d*]+)?\s*\)", stmt.group(4))
        prev = None
        for px, py in points:
            if prev is None:
                x, y = int(px), int(py)
            else:
                x = prev[0] if px == "*" else int(px)
                y = prev[1] if py == "*" else int(py)
                out.append((prev[0], prev[1], x, y, width))
            prev = (x, y)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--max", type=float, default=80.0, help="percent of free track length")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    diearea = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not diearea:
        print("macro_row_m6: FAIL, DEF without UNITS or DIEAREA")
        return 1
    dbu = int(units.group(1))
    width_um, height_um = lef_size(args.lef, args.macro)

    comps = sections(text, "COMPONENTS")
    macros = re.findall(r"-\s+\S+\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % args.macro, comps)
    if not macros:
        print(f"macro_row_m6: FAIL, no {args.macro} in COMPONENTS")
        return 1
    x_lo = min(int(x) for x, _, _ in macros)
    x_hi = max(int(x) for x, _, _ in macros) + round(width_um * dbu)
    y_lo = min(int(y) for _, y, _ in macros)
    y_hi = max(int(y) for _, y, _ in macros) + round(height_um * dbu)

    tracks = [t for t in re.findall(r"TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text)
              if args.layer in t[3].split()]
    if not tracks:
        print(f"macro_row_m6: FAIL, no Y tracks on {args.layer}")
        return 1
    start, count, step = (int(v) for v in tracks[0][:3])
    rows = [start + i * step for i in range(count) if y_lo <= start + i * step <= y_hi]

    straps = [s for s in segments(sections(text, "SPECIALNETS"), args.layer) if s[1] == s[3]]
    covered = set()
    for x1, y, x2, _, w in straps:
        if max(x1, x2) < x_lo or min(x1, x2) > x_hi:
            continue
        for t in rows:
            if abs(t - y) <= w / 2:
                covered.add(t)
    free = len(rows) - len(covered)

    length = 0
    for x1, y1, x2, y2, _ in segments(sections(text, "NETS"), args.layer):
        if y1 == y2:
            if y_lo <= y1 <= y_hi:
                length += max(0, min(max(x1, x2), x_hi) - max(min(x1, x2), x_lo))
        elif x1 == x2 and x_lo <= x1 <= x_hi:
            length += max(0, min(max(y1, y2), y_hi) - max(min(y1, y2), y_lo))
    if free <= 0:
        print("macro_row_m6: FAIL, no free tracks in the row")
        return 1
    use = 100.0 * length / (free * (x_hi - x_lo))
    print(f"macro_row_m6: row x {x_lo / dbu:.2f}-{x_hi / dbu:.2f} y {y_lo / dbu:.2f}-{y_hi / dbu:.2f} um, "
          f"{len(rows)} {args.layer} tracks, {len(covered)} under straps, {free} free")
    print(f"macro_row_m6: signal wire {length / dbu:.1f} um on {args.layer} in the row, "
          f"{use:.2f}% of the free track length (limit {args.max}%)")
    if use > args.max:
        print("macro_row_m6: FAIL")
        return 1
    print("macro_row_m6: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"macro_row_m6: FAIL, {error}")
        sys.exit(1)
