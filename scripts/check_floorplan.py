#!/usr/bin/env python3
"""Check the floorplan of vreden_cpr against its plan.

With --results, OpenROAD reads the floorplan and the placed database of an
ORFS run and writes a dump (JSON), which is then checked. With --dump, a
dump written earlier, or a test case, is checked.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

# Ports by edge, first match wins
EDGES = [
    (r"core_clk|core_rst_n|sym_in_.*|tcorr_.*", "north"),
    (r"sym_out_.*|scan_en|test_mode", "south"),
    (r"scan_(in|out)\[16\]", "west"),
    (r"scan_(in|out)\[([0-9]|1[0-5])\]", "south"),
    (r"fec_in_.*", "east"),
    (r"fec_out_.*|ring_.*", "west"),
]

MACRO_MASTER = "fakeregfile_64x64"
MACROS = 8
MACRO_PITCH = 21.0
MACRO_ORIENT = "MY"
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
UTILIZATION_TOLERANCE = 3.0
KEEPOUT = 1.0
CHAINS = 17
TOP_ROUTING_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"


# Dump, run inside openroad -python
def dump(floorplan_odb, placed_odb, chains_file, output):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()

    result = {}
    db, block = load(floorplan_odb)
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale**2
        if master.isBlock():
            macros += area
        else:
            cells += area
    result["core"] = [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale]
    result["floorplan_area"] = {"cells": cells, "macros": macros}

    db, block = load(placed_odb)
    die = block.getDieArea()
    result["die"] = [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]

    pins = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            pins[bterm.getName()] = None
            continue
        box = boxes[0]
        pins[bterm.getName()] = {
            "use": bterm.getSigType(),
            "layer": box.getTechLayer().getName(),
            "box": [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale],
        }
    result["pins"] = pins

    rows = [row.getBBox() for row in block.getRows()]
    macro_list = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO_MASTER:
            continue
        box = inst.getBBox()
        clearance = math.inf
        for row in rows:
            dx = max(row.xMin() - box.xMax(), box.xMin() - row.xMax(), 0)
            dy = max(row.yMin() - box.yMax(), box.yMin() - row.yMax(), 0)
            clearance = min(clearance, math.hypot(dx, dy) / scale)
        macro_list.append({
            "name": inst.getName(),
            "box": [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale],
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "row_clearance": clearance,
        })
    result["macros"] = macro_list

    scan = plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        if master.getName().startswith("SDFH"):
            scan += 1
        else:
            plain += 1
    result["flops"] = {"scan": scan, "plain": plain}

    # Follow each chain from its scan_in port through port buffers and SI pins
    chains = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length, end, seen = 0, None, set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            ends = [b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out")]
            if ends and length:
                end = ends[0]
                break
            following = None
            for iterm in net.getITerms():
                pin = iterm.getMTerm().getName()
                inst = iterm.getInst()
                if pin == "SI":
                    length += 1
                    following = inst.findITerm("QN").getNet()
                    break
                if pin == "A" and inst.getMaster().getName().startswith("BUF"):
                    following = inst.findITerm("Y").getNet()
            net = following
        chains.append({"scan_in": index, "length": length, "scan_out": end})
    result["chains"] = chains
    result["chain_file"] = os.path.exists(chains_file)

    with open(output, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)


def settings(config):
    found = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def edge_of(box, die, tolerance=0.01):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < tolerance:
        return "north"
    if abs(y0 - die[1]) < tolerance:
        return "south"
    if abs(x1 - die[2]) < tolerance:
        return "east"
    if abs(x0 - die[0]) < tolerance:
        return "west"
    return "inside"


def check(data, config, frozen=None):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")

    # Outline
    x0, y0, x1, y1 = data["core"]
    width, height = x1 - x0, y1 - y0
    if width <= height or abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core {width:.2f} x {height:.2f} um is not {ASPECT}:1 with long edges north and south")
    target = float(config.get("CPR_UTILIZATION", "nan"))
    area = data["floorplan_area"]
    utilization = 100.0 * (area["cells"] + area["macros"]) / (width * height)
    if frozen:
        # A later release keeps the frozen outline, whatever its utilization
        if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
            fail(f"core {width:.3f} x {height:.3f} um is not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    elif not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% at the floorplan, planned {target}% +-{UTILIZATION_TOLERANCE}")
    print(f"check_floorplan: core {width:.3f} x {height:.3f} um, utilization {utilization:.1f}%")

    # Pins
    die = data["die"]
    for name, pin in sorted(data["pins"].items()):
        if pin and pin.get("use") in ("POWER", "GROUND"):
            if pin["layer"] != TOP_SUPPLY_LAYER:
                fail(f"supply pin {name} is on {pin['layer']}, planned {TOP_SUPPLY_LAYER}")
            continue
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            fail(f"{name} has no planned edge")
        elif pin is None:
            fail(f"{name} is not placed")
        elif edge_of(pin["box"], die) != wanted:
            fail(f"{name} is on the {edge_of(pin['box'], die)} edge, planned {wanted}")
    for port in ("core_clk", "ring_clk", "scan_en", "scan_in[16]", "fec_in_valid"):
        if port not in data["pins"]:
            fail(f"port {port} missing from the dump")

    # Register files
    macros = data["macros"]
    if len(macros) != MACROS:
        fail(f"{len(macros)} register files, planned {MACROS}")

    def index(macro):
        match = re.search(r"\[(\d+)\\?\]", macro["name"].replace("\\[", "["))
        return int(match.group(1)) if match else -1

    macros = sorted(macros, key=index)
    for number, macro in enumerate(macros):
        if index(macro) != number:
            fail(f"{macro['name']} has no subcarrier index {number}")
        if macro["orient"] != MACRO_ORIENT:
            fail(f"{macro['name']} is {macro['orient']}, planned {MACRO_ORIENT}")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{macro['name']} is {macro['status']}, not fixed")
        if abs(macro["box"][1] - y0) > 0.001:
            fail(f"{macro['name']} is not flush with the south core edge")
        if not macro["row_clearance"] >= KEEPOUT:
            fail(f"{macro['name']} has rows {macro['row_clearance']:.2f} um away, keep-out {KEEPOUT} um")
        if number and abs(macro["box"][0] - macros[number - 1]["box"][0] - MACRO_PITCH) > 0.001:
            fail(f"{macro['name']} is not {MACRO_PITCH} um east of the register file before it")

    # Scan
    flops = data["flops"]
    if flops["plain"]:
        fail(f"{flops['plain']} flops are not scan flops")
    stitched = [chain for chain in data["chains"] if chain["length"]]
    if stitched:
        for chain in data["chains"]:
            if not chain["length"] or chain["scan_out"] != f"scan_out[{chain['scan_in']}]":
                fail(f"chain from scan_in[{chain['scan_in']}] ends at {chain['scan_out']} "
                     f"after {chain['length']} flops")
        total = sum(chain["length"] for chain in data["chains"])
        if total != flops["scan"]:
            fail(f"chains hold {total} of {flops['scan']} scan flops")
        if not data.get("chain_file"):
            fail("the chain order file is missing")
        print(f"check_floorplan: {len(stitched)} chains, {total} flops")
    else:
        print(f"check_floorplan: chains not stitched yet, {flops['scan']} scan flops")

    # Routing layers
    layer = config.get("MAX_ROUTING_LAYER")
    if layer != TOP_ROUTING_LAYER:
        fail(f"MAX_ROUTING_LAYER is {layer}, planned {TOP_ROUTING_LAYER}")

    print("check_floorplan: FAIL" if failures else "check_floorplan: PASS")
    return 1 if failures else 0


def main():
    if os.environ.get("CPR_DUMP_OUTPUT"):
        dump(os.environ["CPR_DUMP_FLOORPLAN"], os.environ["CPR_DUMP_PLACED"],
             os.environ["CPR_DUMP_CHAINS"], os.environ["CPR_DUMP_OUTPUT"])
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--results", help="ORFS results folder")
    source.add_argument("--dump", help="a dump or test case (JSON)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--placed", default="3_3_place_gp.odb", help="database in the results folder")
    parser.add_argument("--write", help="keep the dump in this file")
    parser.add_argument("--frozen-core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core outline in um, in place of the utilization target")
    parser.add_argument("--openroad", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "../tools/install/OpenROAD/bin/openroad"))
    args = parser.parse_args()

    if args.dump:
        with open(args.dump) as handle:
            data = json.load(handle)
        config = data.get("config") or settings(args.config)
        return check(data, config, args.frozen_core)

    floorplan = os.path.join(args.results, "2_floorplan.odb")
    placed = os.path.join(args.results, args.placed)
    for path in (floorplan, placed, args.config):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL {path} is missing")
            return 1
    if args.write:
        output = args.write
    else:
        handle, output = tempfile.mkstemp(suffix=".json")
        os.close(handle)
        os.remove(output)
    environment = dict(os.environ, CPR_DUMP_FLOORPLAN=floorplan, CPR_DUMP_PLACED=placed,
                       CPR_DUMP_CHAINS=os.path.join(args.results, "scan_chains.txt"),
                       CPR_DUMP_OUTPUT=output)
    try:
        run = subprocess.run([args.openroad, "-python", "-exit", "-no_splash", "-no_init",
                              os.path.abspath(__file__)], env=environment, timeout=1800,
                             capture_output=True, text=True)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: FAIL openroad did not run: {error}")
        return 1
    if run.returncode or not os.path.exists(output):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("check_floorplan: FAIL the dump was not written")
        return 1
    with open(output) as handle:
        data = json.load(handle)
    return check(data, settings(args.config), args.frozen_core)


if __name__ == "__main__":
    sys.exit(main())
