#!/usr/bin/env python3
"""Writes the [frozen] table of a functional-ECO level from the fill cells
that the ECO stage took out (its eco_removed_fill.tsv)."""

import argparse
import re
import sys

BEGIN = "# [frozen] written by scripts/frozen_except.py; do not edit by hand"
END = "# end of the generated [frozen] table"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration to update")
    parser.add_argument("removed", help="the stage's eco_removed_fill.tsv")
    parser.add_argument("--start", required=True, help="start database, as the configuration names it")
    args = parser.parse_args()

    names = []
    with open(args.removed) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not re.match(r"^(FILLER|DECAP)", fields[1]):
                sys.exit(f"frozen_except: {args.removed}:{number}: not a fill cell line: {line.strip()}")
            names.append(fields[0])
    if not names:
        sys.exit(f"frozen_except: {args.removed} names no fill cell")
    if len(set(names)) != len(names):
        sys.exit(f"frozen_except: {args.removed} names a fill cell twice")

    quoted = ",\n  ".join('"' + name.replace("\\", "\\\\") + '"' for name in names)
    table = "\n".join([
        BEGIN,
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
        'layers = ["M8", "V8", "M9"]',
        f"except = [\n  {quoted}\n]",
        'reason = "the functional ECO places its cells on free sites, and only the fill cells under them '
        'are taken out; every start cell and the supply layers M8, V8 and M9 stay as signed"',
        END,
    ])

    with open(args.config) as stream:
        text = stream.read()
    if BEGIN in text:
        if END not in text:
            sys.exit(f"frozen_except: {args.config} has the start of a generated table but not its end")
        text = text[:text.index(BEGIN)] + table + text[text.index(END) + len(END):]
    else:
        text = text.rstrip("\n") + "\n\n" + table + "\n"
    with open(args.config, "w") as stream:
        stream.write(text)
    print(f"frozen_except: {len(names)} fill cells excepted in {args.config}")


if __name__ == "__main__":
    main()
