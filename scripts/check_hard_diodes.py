#!/usr/bin/env python3
"""Antenna diodes beside the hard pins of a placed or routed database.

Usage: check_hard_diodes.py DATABASE.odb

Each SRAM input pin with a net, each standard-cell input on such a net,
each standard-cell input that an SRAM output drives, each input port with
a net, and each standard-cell input on an input
port's net must have an antenna diode
(sg13g2_antennanp) on the same net whose centre lies within DISTANCE um of
the pin's centre, measured along x plus along y. The SRAM pins lie behind the
macros' 20 um halo, where no row is. Prints one PASS or FAIL line per class
and exits with 1 when any class fails or when the database has no SRAM
input or no input port to judge.
"""
import os
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this file again as its script.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", *sys.argv])

DIODE = "sg13g2_antennanp"
# The SRAM pins lie behind the macros' 20 um halo, and legalization spreads
# the diodes of a macro's pin cluster over the rows beside it: 64 um at most
# in the first run with these diodes.
DISTANCE = 80.0


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


DIODES_OF = {}


def nearest_diode(net, point, dbu):
    """Distance in um from point to the nearest diode on net, or None."""
    name = net.getName()
    if name not in DIODES_OF:
        DIODES_OF[name] = [centre(iterm.getInst().getBBox()) for iterm in net.getITerms()
                           if iterm.getInst().getMaster().getName() == DIODE]
    best = None
    for x, y in DIODES_OF[name]:
        distance = (abs(x - point[0]) + abs(y - point[1])) / dbu
        best = distance if best is None else min(best, distance)
    return best


def judge(name, pins, dbu):
    """pins: list of (label, net, point). Prints the verdict, returns True on pass."""
    missing = []
    worst = 0.0
    for label, net, point in pins:
        distance = nearest_diode(net, point, dbu)
        if distance is None or distance > DISTANCE:
            missing.append((label, distance))
        else:
            worst = max(worst, distance)
    if not pins:
        print(f"FAIL {name}: none found in the database")
        return False
    if missing:
        shown = ", ".join(f"{label} ({'no diode' if d is None else f'{d:.1f} um'})" for label, d in missing[:5])
        print(f"FAIL {name}: {len(missing)} of {len(pins)} without a diode within {DISTANCE:g} um, {shown}")
        return False
    print(f"PASS {name}: {len(pins)} pins, each with a diode within {worst:.1f} um")
    return True


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    sram, sram_loads, sram_driven, ports, loads = [], [], [], [], []
    sram_nets, driven_nets = {}, {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getIoType() == "OUTPUT":
                driven_nets[net.getName()] = net
            if iterm.getIoType() != "INPUT":
                continue
            label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            sram.append((label, net, centre(iterm.getBBox())))
            sram_nets[net.getName()] = net
    for nets, loads_of in ((sram_nets, sram_loads), (driven_nets, sram_driven)):
        for name, net in sorted(nets.items()):
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster()
                if not iterm.isInputSignal() or master.isBlock() or master.getName() == DIODE:
                    continue
                label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {name}"
                loads_of.append((label, net, centre(iterm.getBBox())))
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getIoType() != "INPUT":
            continue
        ports.append((bterm.getName(), net, centre(bterm.getBBox())))
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not iterm.isInputSignal() or master.isBlock() or master.getName() == DIODE:
                continue
            label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {bterm.getName()}"
            loads.append((label, net, centre(iterm.getBBox())))

    results = [
        judge("SRAM inputs", sram, dbu),
        judge("cells on SRAM input nets", sram_loads, dbu),
        judge("cells that SRAM outputs drive", sram_driven, dbu),
        judge("input ports", ports, dbu),
        judge("cells on input ports' nets", loads, dbu),
    ]
    ok = all(results)
    print(f"{'PASS' if ok else 'FAIL'} hard-pin diodes: {sum(results)} of {len(results)} classes pass")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_hard_diodes.py DATABASE.odb")
    main(sys.argv[1])
