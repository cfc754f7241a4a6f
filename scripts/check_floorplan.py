# Floorplan and scan check

import argparse
import pathlib
import re
import sys

import odb

# Planned floorplan and scan targets of each level
TARGETS = {
    "cme_engine": {
        "utilization_pct": 51.0,
        "macro_master": "fakeram_256x64",
        "macro_orients": ["MY", "R0", "MY", "R0"],
        "pin_edge": "north",
        "scan_chains": 2,
        "top_layer": "M6",
    },
    "cme_top": {
        "top_layer": "M7",
    },
}

# Accept 2 points either side of 51%. The final drop adds about 8% of logic
# in the same outline and is planned at 55%, so a first stepping above 53%
# would leave it crowded, and one below 49% wastes outline that the top's
# channels and die size were planned around.
UTILIZATION_TOLERANCE = 2.0

# Before the clock tree the netlist lacks the tree's buffers and the hold
# and post-tree repair buffers. The final engine of the run record Second
# pass held 5,249.0 um2 of standard cells and taps against 4,900.0 um2 at its
# global placement, so a netlist without a tree is judged at that ratio.
TREE_AND_REPAIR_GROWTH = 1.071

# Allow the macro row to sit up to one cell row above the core's south edge
ROW_HEIGHT_UM = 0.27

# Allow the two chains to differ by up to 2% of the longer one
CHAIN_BALANCE = 0.02

results = []
checked = set()
pending = {}
design = ""


def report(name, passed, detail):
    checked.add(name.replace(' ', '_'))
    key = f"check_floorplan/{design}/{name.replace(' ', '_')}"
    if key in pending:
        if passed:
            print(f"FAIL  {name}: {detail}, but signoff/pending still lists {key}", flush=True)
            results.append("fail")
        else:
            print(f"OPEN  {name}: {detail} [{pending[key]}]", flush=True)
            results.append("open")
        return
    results.append("pass" if passed else "fail")
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def read_pending(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.startswith("check_floorplan/"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def note(text):
    print(f"      {text}", flush=True)


def read_settings(path):
    text = path.read_text()
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([^\s\[\]{}]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

    # Count the chains that the flow stitches, one list entry each
    match = re.search(r"^set\s+scan_chains\s*\{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if match:
        settings["scan_chains"] = str(len(re.findall(r"scan_in\[\d+\]", match.group(1))))
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*(microns(block, value) for value in box))


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def area(a):
    return max(0, a[2] - a[0]) * max(0, a[3] - a[1])


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_utilization(block, target, macros):
    core = rect(block.getCoreArea())
    core_area = area(core)
    macro_area = sum(area(clip(rect(inst.getBBox()), core)) for inst in macros)
    cell_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight()
        cells += 1
    free = core_area - macro_area
    if free <= 0:
        report("utilization", False, "the macros cover the whole core")
        return
    percent = 100.0 * cell_area / free
    low = target - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE
    scale = block.getDbUnitsPerMicron() ** 2
    note(f"{cells} standard cells and taps, {cell_area / scale:.1f} um2, "
         f"over {free / scale:.1f} um2 of core less {len(macros)} macros")
    has_tree = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    if not has_tree:
        note(f"{percent:.2f}% as placed, before the clock tree and its repairs")
        percent *= TREE_AND_REPAIR_GROWTH
        report("utilization", low <= percent <= high,
               f"{percent:.2f}% projected with the tree and repair buffers (x{TREE_AND_REPAIR_GROWTH:.3f}), "
               f"target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")
        return
    report("utilization", low <= percent <= high,
           f"{percent:.2f}% of the core less the macros, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")


def is_legalized(block):
    rows = {row.getOrigin()[1] for row in block.getRows()}
    return all(inst.getLocation()[1] in rows for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.isPlaced())


def check_keepouts(block, macros, halo_x, halo_y):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())

    # Cells stand on rows only after legalization, so before it hold only
    # the rows and the fixed taps to the keep-outs
    legal = is_legalized(block)
    if not legal:
        note("cells are not legalized yet, so only rows and fixed cells are checked")
    misses = []
    for macro in macros:
        box = rect(macro.getBBox())
        zone = clip((box[0] - round(halo_x * dbu), box[1] - round(halo_y * dbu),
                     box[2] + round(halo_x * dbu), box[3] + round(halo_y * dbu)), core)
        for row in block.getRows():
            if overlaps(rect(row.getBBox()), zone):
                misses.append(f"row {row.getName()} enters the keep-out of {macro.getName()}")
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if not legal and not inst.isFixed():
                continue
            if overlaps(rect(inst.getBBox()), zone):
                misses.append(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
    if halo_x <= 0 or halo_y <= 0:
        misses.append("the flow sets no keep-out on one axis")
    for line in misses[:10]:
        note(line)
    report("keep-outs", not misses,
           f"{len(misses)} rows or cells within {halo_x} um (x) and {halo_y} um (y) of a macro")


def check_pins(block, edge, top_layer):
    die = block.getDieArea()
    off_edge = set()
    too_high = set()
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            off_edge.add(bterm.getName())
        for box in boxes:
            if edge == "north" and box.yMax() != die.yMax():
                off_edge.add(bterm.getName())
            number = layer_number(box.getTechLayer().getName())
            if number is None or number > layer_number(top_layer):
                too_high.add(bterm.getName())
    for name in sorted(off_edge)[:10]:
        note(f"{name} is not on the {edge} edge")
    for name in sorted(too_high)[:10]:
        note(f"{name} is above {top_layer}")
    report("pin edge", bool(signals) and not off_edge,
           f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the {edge} edge")
    report("pin layers", not too_high, f"{len(too_high)} signal pins above {top_layer}")


def check_macros(block, macros, orients):
    core = block.getCoreArea()
    row_height = int(ROW_HEIGHT_UM * block.getDbUnitsPerMicron())
    ordered = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    for inst in ordered:
        note(f"{inst.getName()} {inst.getOrient()} at {box_text(block, rect(inst.getBBox()))}")
    found = [inst.getOrient() for inst in ordered]
    report("macro orientation", found == orients,
           f"{' '.join(found) or 'no macros'} from west to east, planned {' '.join(orients)}")
    south = {inst.getBBox().yMin() for inst in ordered}
    in_row = len(south) == 1 and 0 <= min(south) - core.yMin() <= row_height
    report("macro row", bool(ordered) and in_row,
           f"{len(ordered)} macros with south edges at "
           f"{', '.join(f'{microns(block, y):.3f}' for y in sorted(south))} um, core south edge at "
           f"{microns(block, core.yMin()):.3f} um")


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SI") is not None


def is_driven(net):
    if net is None:
        return False
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return True
    return any(iterm.isOutputSignal() for iterm in net.getITerms())


def is_repeater(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet() is not None


def follow(net, depth=16):
    """Follow a chain net through buffers and inverters to the next scan input or an output port."""
    nets = [net]
    for _ in range(depth):
        following = []
        for net in nets:
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                return ("port", next(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"))
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                    return ("flop", iterm.getInst())
            for iterm in net.getITerms():
                if iterm.isInputSignal() and is_repeater(iterm.getInst()):
                    following.append(next(out for out in iterm.getInst().getITerms() if out.isOutputSignal()).getNet())
        if not following:
            break
        nets = following
    return ("end", None)


def check_chains(block, count, pre_scan):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    stitched = [inst for inst in flops if is_driven(inst.findITerm("SI").getNet())]
    note(f"{len(flops)} scan flops, {len(stitched)} with a driven scan input")
    if not stitched:
        if pre_scan:
            report("scan chains", True, "not yet stitched, accepted for the pre-scan stage")
        else:
            report("scan chains", False, "not yet stitched (give --pre-scan for a database from before stitching)")
        return
    lengths = []
    seen = set()
    misses = []
    for index in range(count):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            misses.append(f"scan_in[{index}] is missing or unconnected")
            continue
        kind, item = follow(start.getNet())
        length = 0
        while kind == "flop" and item.getName() not in seen:
            seen.add(item.getName())
            length += 1
            output = item.findITerm("QN") or item.findITerm("Q")
            if output is None or output.getNet() is None:
                kind, item = ("end", None)
                break
            kind, item = follow(output.getNet())
        if kind != "port" or item.getName() != f"scan_out[{index}]":
            misses.append(f"chain {index} does not end on scan_out[{index}]")
        lengths.append(length)
        note(f"chain {index}: {length} flops")
    left_out = len(flops) - len(seen)
    if left_out:
        misses.append(f"{left_out} scan flops on no chain")
    if len(lengths) == count and max(lengths) > 0:
        if (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
            misses.append(f"chain lengths {lengths} differ by more than {CHAIN_BALANCE:.0%}")
    extra = block.findBTerm(f"scan_in[{count}]")
    if extra is not None:
        misses.append(f"the design has more than {count} scan inputs")
    for line in misses:
        note(line)
    report("scan chains", not misses, f"{len(lengths)} chains of {lengths} flops, planned {count}")


def check_layers(block, settings, top_layer, settings_path):
    level = block.getMaxRoutingLayer()
    layer = block.getTech().findRoutingLayer(level) if level > 0 else None
    name = layer.getName() if layer is not None else "not set"
    report("routing layer in the database", name == top_layer, f"maximum routing layer {name}, planned {top_layer}")

    # Signals must reach the planned layer and clocks must stay at or below it
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        if value is None:
            report(f"routing setting {key}", False, f"no {key} in {settings_path}")
            continue
        highest = layer_number(value.split("-")[-1]) or 0
        planned = layer_number(top_layer)
        passed = highest == planned if key == "signal_layers" else 0 < highest <= planned
        report(f"routing setting {key}", passed, f"{key} = {value}, planned up to {top_layer}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed database and its level's flow settings to the floorplan and scan targets",
        epilog="run as: openroad -python scripts/check_floorplan.py build/cme_engine/7_gpl.odb")
    parser.add_argument("database")
    parser.add_argument("--flow-dir", default="flow", help="folder with each level's setup.tcl")
    parser.add_argument("--pre-scan", action="store_true", help="accept chains that are not yet stitched")
    parser.add_argument("--pending", default="signoff/pending", help="open items, as check_floorplan/DESIGN/CHECK rows")
    args = parser.parse_args()
    global design

    # Read the database and the level's flow settings
    print(f"Reading {args.database}", flush=True)
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None:
        print(f"FAIL  read: cannot read {args.database}")
        return 1
    block = database.getChip().getBlock()
    design = block.getName()
    if design not in TARGETS:
        print(f"FAIL  design: no targets for {design}")
        return 1
    targets = TARGETS[design]
    settings_path = pathlib.Path(args.flow_dir) / design / "setup.tcl"
    if not settings_path.is_file():
        print(f"FAIL  settings: {settings_path} is missing")
        return 1
    settings = read_settings(settings_path)
    pending.update(read_pending(pathlib.Path(args.pending)))
    print(f"Checking {design} against {settings_path}", flush=True)

    # Check the engine's floorplan
    if "macro_master" in targets:
        macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == targets["macro_master"]]
        check_utilization(block, targets["utilization_pct"], macros)
        halo_x = settings.get("macro_halo_x")
        halo_y = settings.get("macro_halo_y")
        if halo_x is None or halo_y is None:
            report("keep-outs", False, f"no macro_halo_x or macro_halo_y in {settings_path}")
        else:
            check_keepouts(block, macros, float(halo_x), float(halo_y))
        check_macros(block, macros, targets["macro_orients"])
        check_pins(block, targets["pin_edge"], targets["top_layer"])

        # Check the scan chains against the plan and the flow
        planned = targets["scan_chains"]
        flow_count = settings.get("scan_chains")
        report("scan chain setting", flow_count == str(planned),
               f"{flow_count} chains in scan_chains, planned {planned}")
        check_chains(block, planned, args.pre_scan)

    else:
        note(f"only the routing layers of {design} are checked here")

    # Check the routing layers
    check_layers(block, settings, targets["top_layer"], settings_path)

    # Every listed row must still name a check that fails
    for key in sorted(pending):
        if key.startswith(f"check_floorplan/{design}/") and not any(
                key == f"check_floorplan/{design}/{name}" for name in checked):
            print(f"FAIL  pending: {key} names no check of this script", flush=True)
            results.append("fail")

    failed = results.count("fail")
    if results.count("open"):
        print(f"{results.count('open')} open, listed in {args.pending}", flush=True)
    print(f"{results.count('pass')} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
