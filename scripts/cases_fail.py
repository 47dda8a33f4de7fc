#!/usr/bin/env python3
"""Runs cpr_tb cases against the RTL of a design file and passes only if
every case fails on a mismatch. Prints the first mismatch of each kind."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtl_bench import REPOSITORY, BenchError, build, run  # noqa: E402

MISMATCH = re.compile(r"^MISMATCH (core|ring) cycle (\d+) (.*): expected ([0-9a-fx]+), got ([0-9a-fx]+)$")
REGISTERS = {0x00: "ID", 0x01: "ENABLE", 0x02: "CARRIER_GAIN", 0x03: "WEIGHT", 0x04: "TIMING_GAIN",
             0x06: "STATUS", 0x07: "LOCK"}


def register_name(address):
    if 0x10 <= address < 0x18:
        return f"SLIP_COUNT[{address - 0x10}]"
    if 0x18 <= address < 0x20:
        return f"PILOT_ERROR_COUNT[{address - 0x18}]"
    return REGISTERS.get(address, f"register 0x{address:02x}")


def kinds(output):
    """The first mismatch of each kind, with a count of each."""
    found = {}
    for line in output.splitlines():
        match = MISMATCH.match(line)
        if match:
            where, cycle, what, want, got = match.groups()
            if where == "core":
                kind = re.sub(r" lane \d+$", "", what)
                text = f"{kind} in core cycle {cycle}: expected {int(want, 16):x}, got {int(got, 16):x}"
            else:
                expected = int(want, 16)
                checked = re.search(r"checked bits ([0-9a-f]+)", what)
                bits = int(checked.group(1), 16) & 0xFFFF if checked else 0xFFFF
                name = register_name((expected >> 16) & 0xFF)
                kind = f"{name} read"
                text = (f"{kind} in ring cycle {cycle}, bits 0x{bits:04x}: expected 0x{expected & bits:04x}, "
                        f"got 0x{int(got, 16) & bits:04x}")
        elif line.startswith("MISMATCH "):
            kind = text = line[len("MISMATCH "):]
        else:
            continue
        count, first = found.get(kind, (0, text))
        found[kind] = (count + 1, first)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("cases", nargs="+", help="cases under tests/cases, as +test= takes them")
    args = parser.parse_args()

    with open(os.path.join(REPOSITORY, args.design)) as f:
        period_ns = json.load(f)["clocks"][0]["period_ns"]
    try:
        binary = build(args.design, "cpr_tb", ["tb/cpr_tb.sv"], args.out)
    except BenchError as error:
        print(f"cases-fail: FAIL ({error})")
        return 1

    status = 0
    for case in args.cases:
        plusargs = [f"+test={case}"] + args.plusargs.split() + ["+report_limit=1000000", f"+period_ns={period_ns}"]
        log = os.path.join(args.out, case.replace("/", "_") + ".log")
        try:
            output = run(binary, plusargs, log, 600)
        except BenchError as error:
            print(f"{case}: cannot run ({error})")
            status = 1
            continue
        # a case that the bench cannot load or finish says BENCH FAIL with a reason
        lines = [line for line in output.splitlines() if line.startswith("BENCH")]
        broken = [line for line in lines if line.startswith("BENCH FAIL:")]
        if broken or not lines or lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
            print(f"{case}: cannot run ({broken[0] if broken else 'no verdict'}), see {log}")
            status = 1
            continue
        if lines[-1] == "BENCH PASS":
            print(f"{case}: PASSES on {args.design}, see {log}")
            status = 1
            continue
        found = kinds(output)
        if not found:
            print(f"{case}: BENCH FAIL without a mismatch, see {log}")
            status = 1
            continue
        total = sum(count for count, _ in found.values())
        print(f"{case}: fails on {args.design} with {total} mismatches")
        for count, first in found.values():
            print(f"  {count:6d} x {first}")
    print(f"cases-fail: {'PASS, every case fails' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
