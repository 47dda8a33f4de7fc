#!/usr/bin/env python3
"""Times configuration delivery after core resets of 4 to 8 core cycles, at
every phase of the reset against ring_clk, from the ports of a design's RTL."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtl_bench import BenchError, build, run  # noqa: E402

RESET_LINE = re.compile(r"^RESET length (\d+) phase (\d+) offset (\d+): cycle (\d+), (.*)$")
TIMED = re.compile(r"held ([-\d.]+), STATUS bit 2 low ([-\d.]+), bit 0 low from ([-\d.]+) to ([-\d.]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design_fix.json")
    parser.add_argument("--out", default="build/reset-delivery")
    # Core edges take 9 phases 444 ps apart against the ring edges; the ring
    # clock's offset moves them in between, clear of coinciding edges
    parser.add_argument("--offsets", default=",".join(str(7 + 37 * k) for k in range(12)))
    args = parser.parse_args()

    out = os.path.join(args.out, os.path.splitext(os.path.basename(args.design))[0])
    try:
        binary = build(args.design, "reset_delivery_tb", ["scripts/reset_delivery_tb.sv"], out)
    except BenchError as error:
        print(f"reset-delivery: FAIL ({error})")
        return 1

    rows = []
    lost = []
    for offset in [int(value) for value in args.offsets.split(",")]:
        try:
            output = run(binary, [f"+ring_offset_ps={offset}"], os.path.join(out, f"offset{offset}.log"), 600)
        except BenchError as error:
            print(f"reset-delivery: FAIL ({error})")
            return 1
        if "DELIVERY held" not in output:
            print(f"reset-delivery: FAIL (offset {offset} ps did not finish)")
            return 1
        for line in output.splitlines():
            match = RESET_LINE.match(line)
            if not match:
                continue
            length, phase, _, _, rest = match.groups()
            timed = TIMED.match(rest)
            if timed:
                rows.append((int(length), offset, int(phase)) + tuple(float(v) for v in timed.groups()))
            else:
                lost.append(line)

    print(f"{args.design}: {len(rows) + len(lost)} resets, {len(lost)} without a delivery or a STATUS change")
    for line in lost:
        print("  " + line)
    print("length  resets  set held (ring cycles)  STATUS bit 2 low  bit 0 low, from reset start")
    for length in sorted({row[0] for row in rows}):
        own = [row for row in rows if row[0] == length]
        held = [row[3] for row in own]
        idle = [row[4] for row in own]
        low_from = [row[5] for row in own]
        low_to = [row[6] for row in own]
        print(f"{length:6d}  {len(own):6d}  {min(held):6.2f} to {max(held):6.2f}       "
              f"{min(idle):6.2f} to {max(idle):6.2f}  {max(low_from):5.2f} to {min(low_to):5.2f} in every reset")
    if rows:
        print(f"all     {len(rows):6d}  {min(r[3] for r in rows):6.2f} to {max(r[3] for r in rows):6.2f}       "
              f"{min(r[4] for r in rows):6.2f} to {max(r[4] for r in rows):6.2f}")
    return 0 if rows and not lost else 1


if __name__ == "__main__":
    sys.exit(main())
