#!/usr/bin/env python3
import collections
import os
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this file again as its script.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Utilization is the starting figure: the netlist that enters placement and
# the macros over the core less the keep-out, on the floorplan database. The
# placed figure and the placed cells are reported beside it.
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def area(master):
    return master.getWidth() * master.getHeight()


def outputs_unused(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if list(net.getBTerms()) or any(other.isInputSignal() for other in net.getITerms() if other != iterm):
            return False
    return True


def classify(insts):
    """Each instance's kind: macro, fill, decap, tap, spare, tie of spares or cell."""
    kinds = {}
    for inst in insts:
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            kinds[inst] = "macro"
        elif kind == "CORE_SPACER":
            kinds[inst] = "decap" if "decap" in master.getName() else "fill"
        elif kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            kinds[inst] = "tap"
        elif inst.isDoNotTouch() and outputs_unused(inst):
            kinds[inst] = "spare"
        else:
            kinds[inst] = "cell"

    # A tie cell whose every load is a spare input belongs to the spares.
    for inst in insts:
        if kinds[inst] != "cell" or not inst.getMaster().getName().startswith("sg13g2_tie"):
            continue
        loads = [other.getInst() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()
                 for other in iterm.getNet().getITerms() if other.isInputSignal()]
        if loads and all(kinds[load] == "spare" for load in loads):
            kinds[inst] = "spare tie"
    return kinds


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        report("database", False, f"{path} cannot be read")
        return None
    return db.getChip().getBlock()


def free_area(block):
    """Core area less the keep-out, in um2."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    keep_out = odb.dbDoubleProperty.find(block, "floorplan_keep_out")
    if keep_out is None:
        return None
    side = round(keep_out.getValue() * dbu)
    keep_x = max(0, min(die.xMin() + side, core.xMax()) - core.xMin())
    keep_y = max(0, min(die.yMin() + side, core.yMax()) - core.yMin())
    return (core.dx() * core.dy() - keep_x * keep_y) / dbu**2


def areas_by_kind(block):
    dbu = block.getDbUnitsPerMicron()
    kinds = classify(list(block.getInsts()))
    counts = collections.Counter(kinds.values())
    areas = collections.Counter()
    for inst, kind in kinds.items():
        areas[kind] += area(inst.getMaster()) / dbu**2
    return counts, areas


def main(floorplan_path, placed_path):
    # STARTING UTILIZATION
    block = read_block(floorplan_path)
    if block is None:
        return
    free = free_area(block)
    if free is None or free <= 0:
        report("core", False, f"{floorplan_path} has no floorplan_keep_out property or no free core area")
        return
    counts, areas = areas_by_kind(block)
    if counts["cell"] == 0 or counts["macro"] == 0:
        report("netlist", False, f"{floorplan_path} holds {counts['cell']} cells and {counts['macro']} macros")
        return
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    print(f"INFO core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um less the keep-out: {free:.0f} um2")
    utilization = (areas["cell"] + areas["macro"]) / free
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting {100 * utilization:.2f}% from {counts['cell']} cells of {areas['cell']:.0f} um2 and"
           f" {counts['macro']} macros of {areas['macro']:.0f} um2, target {100 * UTILIZATION:.0f}%"
           f" within {100 * UTILIZATION_TOLERANCE:.0f} point")

    # PLACED FIGURES
    if placed_path is None:
        return
    block = read_block(placed_path)
    if block is None:
        return
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report("placement", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")
    counts, areas = areas_by_kind(block)
    for kind in ("cell", "macro", "spare", "spare tie", "decap", "fill", "tap"):
        print(f"INFO placed {kind}: {counts[kind]} instances, {areas[kind]:.0f} um2")
    print(f"INFO placed utilization {100 * (areas['cell'] + areas['macro']) / free:.2f}% from {counts['cell']} cells")


def pending_items():
    """Open items of this check in signoff/pending, keyed utilization/NAME with dashes for spaces."""
    items = {}
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.exists(path):
        return items
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("utilization/"):
                items[fields[0][len("utilization/"):].replace("-", " ")] = fields[1].strip() if len(fields) > 1 else ""
    return items


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_utilization.py FLOORPLAN.odb [PLACED.odb]")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL utilization check: {path} does not exist")
    main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None)

    # A listed miss stays open; a listed item that passes must leave the list.
    pending = pending_items()
    unlisted = [name for name in failures if name not in pending]
    stale = [name for name in pending if name not in failures]
    for name in failures:
        if name in pending:
            print(f"OPEN {name}: listed in signoff/pending ({pending[name]})")
    for name in stale:
        print(f"FAIL {name}: listed in signoff/pending but passes, remove the row")
    verdict = "FAIL" if unlisted or stale else ("OPEN" if failures else "PASS")
    print(f"{verdict} utilization check: {len(failures)} failed, {len(unlisted)} not listed, {len(stale)} listed but passing")
    sys.exit(1 if unlisted or stale else 0)
