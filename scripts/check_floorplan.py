#!/usr/bin/env python3
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this file again as its script.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
KEEP_OUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = ("Metal2", "Metal5")
HALO = 20.0
CHANNEL = 160.0
COLUMN_GAP = 180.0
# The floorplan lowers each macro by less than one 0.42 um track, so that its
# pins lie on the routing tracks.
TRACK = 0.42
CHAINS = 32
CHAIN_LENGTH = 400

# Port sides: the first pattern that matches a port gives its edge.
PORT_SIDES = [
    (r"s_axis_.*|core_clk|core_rst_n|por_rst_n", "west"),
    (r"m_axis_.*|fb_.*", "east"),
    (r"m_axi_.*", "north"),
    (r"ahb_.*|fabric_clk|fabric_rst_n|scan_.*|test_mode", "south"),
]
MID_WEST = r"core_clk|core_rst_n|por_rst_n"

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # OUTLINE
    report("outline", abs(width / height - ASPECT) < 0.002,
           f"die {width:.2f} x {height:.2f} um, ratio {width / height:.4f}")

    # UTILIZATION
    # The plan's definition: (synthesized cell area + macro area) over
    # (core area - keep-out area inside the core), at the first synthesis.
    def prop(name):
        found = odb.dbDoubleProperty.find(block, name)
        return None if found is None else found.getValue()

    keep_out = prop("floorplan_keep_out")
    cell_area = prop("floorplan_cell_area")
    target = prop("floorplan_utilization")
    if keep_out is None or cell_area is None or target is None:
        report("utilization", False, "the floorplan's sizing properties are missing")
        return
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keep_out_box = (die[0], die[1], die[0] + keep_out, die[1] + keep_out)
    keep_in_core = max(0.0, keep_out_box[2] - core[0]) * max(0.0, keep_out_box[3] - core[1])
    free = core_area - keep_in_core
    starting = (cell_area + macro_area) / free
    report("utilization setting", target == UTILIZATION, f"flow target {target:.3f}, plan {UTILIZATION:.3f}")
    report("utilization", abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * starting:.2f}% from {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros"
           f" over {free:.0f} um2")
    placed_cells = [inst for inst in insts if not inst.getMaster().isBlock()
                    and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed_cells) / dbu**2
    print(f"INFO placed: {len(placed_cells)} cells, {placed_area:.0f} um2,"
          f" utilization now {100 * (placed_area + macro_area) / free:.2f}%")

    # KEEP-OUT
    side = height / 5
    report("keep-out size", abs(keep_out - side) <= 3.78,
           f"{keep_out:.2f} um square at the southwest corner, a fifth of the height is {side:.2f} um")
    placed = [inst for inst in insts if inst.isPlaced()]
    inside = [inst.getName() for inst in placed if overlaps(box_um(inst.getBBox(), dbu), keep_out_box)]
    report("keep-out cells", bool(placed) and not inside,
           f"{len(inside)} of {len(placed)} placed instances inside {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), dbu), keep_out_box)]
    report("keep-out rows", not rows, f"{len(rows)} rows inside {rows[:3]}")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if shape.getTechLayer().getName() in KEEP_OUT_LAYERS and overlaps(box_um(shape, dbu), keep_out_box)]
    report("keep-out pins", not pins, f"{len(pins)} pins inside {pins[:3]}")
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box_um(box, dbu) == keep_out_box or (
                box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() / dbu >= keep_out and box.yMax() / dbu >= keep_out):
            blocked.add(box.getTechLayer().getName())
    missing = [layer for layer in KEEP_OUT_LAYERS if layer not in blocked]
    report("keep-out obstructions", not missing, f"Metal1 to Metal5 blocked, missing {missing}")
    placement = [b for b in block.getBlockages()
                 if box_um(b.getBBox(), dbu)[0] <= 0 and box_um(b.getBBox(), dbu)[2] >= keep_out
                 and box_um(b.getBBox(), dbu)[3] >= keep_out and not b.isSoft()]
    report("keep-out placement blockage", bool(placement), f"{len(placement)} hard blockages cover it")
    wires = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    layers = {box.getTechLayer().getName() for box in via.getBoxes()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if layers & set(KEEP_OUT_LAYERS) and overlaps(box_um(shape, dbu), keep_out_box):
                    wires.append(f"{net.getName()} {sorted(layers)}")
    report("keep-out supply wires", not wires, f"{len(wires)} shapes on Metal1 to Metal5 inside {wires[:2]}")

    # PIN SIDES
    wrong = []
    unmatched = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side_wanted = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if side_wanted is None:
            unmatched.append(name)
            continue
        for bpin in bterm.getBPins():
            box = box_um(bpin.getBBox(), dbu)
            found = {"west": box[0] <= die[0], "east": box[2] >= die[2],
                     "south": box[1] <= die[1], "north": box[3] >= die[3]}
            if not found[side_wanted]:
                wrong.append(f"{name} not on {side_wanted}")
            elif side_wanted == "south" and box[0] < keep_out:
                wrong.append(f"{name} west of the keep-out")
            elif re.fullmatch(MID_WEST, name) and abs((box[1] + box[3]) / 2 - height / 2) > height / 10:
                wrong.append(f"{name} not at mid-height")
        if not list(bterm.getBPins()):
            wrong.append(f"{name} has no pin")
    report("pin sides", not wrong and not unmatched,
           f"{len(wrong)} misplaced {wrong[:3]}, {len(unmatched)} without a side {unmatched[:3]}")

    # MACROS
    def group(pattern):
        return [inst for inst in macros if re.search(pattern, inst.getName().replace("\\", ""))]

    problems = []
    for name, pattern in (("context data", r"g_context_data\[\d\]"), ("pending packets", r"g_packet_data\[\d\]")):
        members = group(pattern)
        if len(members) != 4:
            problems.append(f"{name} has {len(members)} macros")
            continue
        boxes = [box_um(inst.getBBox(), dbu) for inst in members]
        top = max(box[1] for box in boxes)
        for inst, box in zip(members, boxes):
            wanted = "R0" if box[1] == top else "MX"
            if inst.getOrient() != wanted:
                problems.append(f"{inst.getName()} is {inst.getOrient()}, pins must face the channel ({wanted})")
        lows = sorted({box[1] for box in boxes})
        lefts = sorted({box[0] for box in boxes})
        if len(lows) != 2 or len(lefts) != 2:
            problems.append(f"{name} is not a 2 x 2 group")
            continue
        macro_width = boxes[0][2] - boxes[0][0]
        macro_height = boxes[0][3] - boxes[0][1]
        channel = lows[1] - lows[0] - macro_height
        gap = lefts[1] - lefts[0] - macro_width
        if abs(channel - CHANNEL) >= TRACK or abs(gap - COLUMN_GAP) > 0.01:
            problems.append(f"{name} channel {channel:.2f} um, column gap {gap:.2f} um")
        if name == "context data" and not 0 <= core[3] - lows[1] - macro_height < TRACK:
            problems.append("context data is not flush with the north edge")
        if name == "pending packets" and lows[0] + macro_height < keep_out:
            problems.append("the pending-packet channel faces the keep-out")
    for pattern, wanted in ((r"u_tag_sram/", "R0"), (r"u_desc_sram/", "MX"), (r"u_feedback_sram/", "MX")):
        for inst in group(pattern):
            if inst.getOrient() != wanted:
                problems.append(f"{inst.getName()} is {inst.getOrient()}, expected {wanted}")
    for index, inst in enumerate(macros):
        box = box_um(inst.getBBox(), dbu)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is not fixed")
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            problems.append(f"{inst.getName()} leaves the core")
        if overlaps(box, keep_out_box):
            problems.append(f"{inst.getName()} is in the keep-out")
        for other in macros[index + 1:]:
            near = box_um(other.getBBox(), dbu)
            grown = (box[0] - 2 * HALO, box[1] - 2 * HALO, box[2] + 2 * HALO, box[3] + 2 * HALO)
            if overlaps(grown, near):
                problems.append(f"{inst.getName()} and {other.getName()} are closer than two halos")
    report("macro placement", not problems, f"{len(macros)} macros, {problems[:3]}")

    # ROUTING LAYERS
    levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
    low = levels.get(block.getMinRoutingLayer())
    high = levels.get(block.getMaxRoutingLayer())
    report("routing layers in the database", (low, high) == SIGNAL_LAYERS, f"signals on {low} to {high}")
    settings = []
    for folder in ("flow",):
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if name.endswith((".tcl", ".mk")):
                with open(os.path.join(ROOT, folder, name)) as handle:
                    text = handle.read()
                for found in re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text):
                    settings.append((name, found))
                for found in re.findall(r"(MIN|MAX)_ROUTING_LAYER\s*[?:]?=\s*(\S+)", text):
                    settings.append((name, found[1]))
    bad = [item for item in settings if item[1] not in ("Metal2-Metal5", "Metal2", "Metal5")]
    report("routing layers in the flow", bool(settings) and not bad, f"{len(settings)} settings, wrong {bad}")
    top_metal2 = [net.getName() for net in block.getNets() for swire in net.getSWires() for shape in swire.getWires()
                  if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2"]
    report("no TopMetal2", not top_metal2, f"{len(top_metal2)} shapes")

    # SCAN
    flops = []
    plain = []
    for inst in insts:
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or master.findMTerm("GATE"):
            continue
        if master.findMTerm("SCD") is None:
            plain.append(inst.getName())
        else:
            flops.append(inst)
    report("scan replacement", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} not replaced {plain[:3]}")
    floating = [inst.getName() for inst in flops if inst.findITerm("SCE").getNet() is None]
    report("scan enables", not floating, f"{len(floating)} scan enables unconnected {floating[:3]}")

    def clock_root(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = list(net.getBTerms())
            if bterms:
                return bterms[0].getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            source = driver.getInst()
            inputs = [source.findITerm(pin) for pin in ("CLK", "A")]
            net = next((iterm.getNet() for iterm in inputs if iterm is not None), None)
        return None

    domains = {}
    for inst in flops:
        domains.setdefault(clock_root(inst), []).append(inst)
    plan = {root: math.ceil(len(members) / CHAIN_LENGTH) for root, members in domains.items()}
    summary = ", ".join(f"{root}: {len(domains[root])} flops" for root in sorted(domains, key=str))
    report("scan chain plan", sum(plan.values()) <= CHAINS and None not in plan,
           f"{summary}; {sum(plan.values())} chains of at most {CHAIN_LENGTH} needed, {CHAINS} ports")

    # Chains, once stitched: from each scan_in port through SCD pins to a scan_out port.
    # Hold repair may put buffers or delay cells into a scan link, so the
    # trace passes through any cell with one input A and one output X.
    def scan_load(net, depth=0):
        if net is None or depth > 16:
            return None
        loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"]
        if loads:
            return loads[0]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if (iterm.getMTerm().getName() == "A" and inst.findITerm("X") is not None
                    and len(inst.getMaster().getMTerms()) <= 5):
                load = scan_load(inst.findITerm("X").getNet(), depth + 1)
                if load is not None:
                    return load
        return None

    scan_ins = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    stitched = [bterm for bterm in scan_ins if scan_load(bterm.getNet()) is not None]
    if not stitched:
        print("INFO scan chains: not stitched yet, lengths not checked")
        return
    lengths = []
    for bterm in stitched:
        net = bterm.getNet()
        length = 0
        seen = set()
        while True:
            load = scan_load(net)
            if load is None or load.getInst().getName() in seen:
                break
            inst = load.getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
    report("scan chains", len(stitched) <= CHAINS and max(lengths) <= CHAIN_LENGTH
           and sum(lengths) == len(flops),
           f"{len(stitched)} chains, longest {max(lengths)}, {sum(lengths)} of {len(flops)} flops")


def pending_items():
    """Open items of this check in signoff/pending, keyed floorplan/NAME with dashes for spaces."""
    items = {}
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.exists(path):
        return items
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan/"):
                items[fields[0][len("floorplan/"):].replace("-", " ")] = fields[1].strip() if len(fields) > 1 else ""
    return items


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py DATABASE.odb")
    main(sys.argv[1])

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
    print(f"{verdict} floorplan check: {len(failures)} failed, {len(unlisted)} not listed, {len(stale)} listed but passing")
    sys.exit(1 if unlisted or stale else 0)
