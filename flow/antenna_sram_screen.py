#!/usr/bin/env python3
"""Metal2 antenna screen for nets that join an SRAM input pin.

Usage: antenna_sram_screen.py VERBOSE_REPORT LIMIT STDCELL_LEF SRAM_LEF...

The SRAM LEFs give each input pin Metal2 of its own inside the macro
(ANTENNAPARTIALMETALAREA, 10.6 um2 on A_ADDR of the 512x64 macro) and a gate
area that joins only at Metal3 (ANTENNAGATEAREA ... LAYER Metal3).
OpenROAD's check_antennas credits that gate area at Metal2 and leaves the
macro's own Metal2 out, so a standard-cell gate on the same Metal2 piece
reads a ratio that is too low. The strict antenna deck sees the macro's
Metal2 with only the standard-cell gates under it: on net39123 of release
1.3, OpenROAD read 53.75 at Metal2 and the deck 255.4.

The screen reads the report of 'check_antennas -verbose'. For each
standard-cell input pin on a net with an SRAM input, the pins whose Metal2
partial ratio equals its own make up its Metal2 piece. The piece's routed
Metal2 area is that ratio times the gate area that OpenROAD counted, the
macro pins' own Metal2 is added, and the sum is divided by the
standard-cell gate area of the piece alone. A piece that OpenROAD reads as
joined to a driver's diffusion at Metal2 (a cumulative area limit above the
plain one) is protected and is left out, as the deck leaves it out.

Prints one line 'NET PIN RATIO' for each pin over LIMIT, then a line
'screened N' with the number of pins read. Exits with an error when the
report has no net or a pin line cannot be parsed.
"""
import re
import sys


def read_lef(path, gate, metal2):
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = words[1]
            elif words[0] == 'PIN' and cell:
                pin = words[1]
            elif words[0] == 'ANTENNAGATEAREA':
                gate[(cell, pin)] = gate.get((cell, pin), 0.0) + float(words[1])
            elif words[0] == 'ANTENNAPARTIALMETALAREA' and words[3] == 'Metal2':
                metal2[(cell, pin)] = float(words[1])


def main():
    report, limit, std_lef = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    sram_lefs = sys.argv[4:]
    if not sram_lefs:
        sys.exit('antenna_sram_screen: no SRAM LEF given')
    gate, metal2, srams = {}, {}, set()
    read_lef(std_lef, gate, metal2)
    for path in sram_lefs:
        before = {cell for cell, _ in gate}
        read_lef(path, gate, metal2)
        srams |= {cell for cell, _ in gate} - before
    if not srams:
        sys.exit('antenna_sram_screen: the SRAM LEFs name no macro')

    nets = {}
    net = layer = pin = None
    with open(report) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('Net:'):
                net = text.split(None, 1)[1]
                nets[net] = []
            elif text.startswith('Pin:'):
                match = re.match(r'Pin:\s+(\S+)\s+\((\S+)\)$', text)
                if not match or net is None:
                    sys.exit('antenna_sram_screen: cannot parse: ' + text)
                # name, cell, Metal2 partial ratio, Metal2 cumulative limit
                pin = [match.group(1), match.group(2), None, None]
                nets[net].append(pin)
                layer = None
            elif text.startswith('Layer:'):
                layer = text.split()[1]
            elif layer == 'Metal2' and pin is not None:
                if text.startswith('Partial area ratio:') and pin[2] is None:
                    pin[2] = float(text.split(':')[1])
                elif text.endswith('(Cumulative area)') and pin[3] is None:
                    pin[3] = float(text.split(':')[1].split()[0])
    if not nets:
        sys.exit('antenna_sram_screen: no net in ' + report)

    def term(entry):
        return entry[0].rsplit('/', 1)[1].replace('\\', '')

    screened = 0
    for net, pins in nets.items():
        if not any(cell in srams for _, cell, _, _ in pins):
            continue
        for entry in pins:
            name, cell, ratio, cumulative_limit = entry
            if cell in srams or ratio is None or (cell, term(entry)) not in gate:
                continue
            screened += 1
            if cumulative_limit is not None and cumulative_limit > 200.0:
                continue
            piece = [other for other in pins
                     if other[2] is not None and abs(other[2] - ratio) < 0.006]
            counted = sum(gate.get((other[1], term(other)), 0.0) for other in piece)
            standard = sum(gate.get((other[1], term(other)), 0.0)
                           for other in piece if other[1] not in srams)
            area = ratio * counted + sum(metal2.get((other[1], term(other)), 0.0)
                                         for other in piece if other[1] in srams)
            if standard > 0 and area / standard > limit:
                print('%s %s %.1f' % (net, name, area / standard))
    print('screened %d' % screened)


if __name__ == '__main__':
    main()
