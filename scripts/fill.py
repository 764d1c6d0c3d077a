#!/usr/bin/env python3
import argparse
import re
import time

import klayout.db as kdb

# FILL RULES
# Spaces and widths are the kit's filler rules. Metal filler keeps 0.42 um
# from Metal(n) and from other filler and 1 um from TRANS, and is 1 to 5 um
# wide. Top metal filler keeps 3 um from top metal and other filler and 4.9 um
# from TRANS, and is 5 to 10 um wide.
# A pass is a box (width and height on a vertical layer) and the gap between
# its boxes. The first pass lays one pattern over the die, 56% where nothing
# is drawn. The later passes fill what it leaves beside the wires, with
# narrower boxes or with pieces of that room cut to 5 um squares. Metal4 and
# Metal5 take boxes only, because pieces would bring Metal5 near its global
# maximum of 60%.
PATTERN = [(3.6, 3.6, 1.2)]
METAL_PASSES = PATTERN + [(2.0, 5.0, 0.42), (1.2, 5.0, 0.42), (1.0, 2.4, 0.42), (1.0, 1.0, 0.42)]
TOP_METAL_PASSES = [(5.0, 10.0, 3.1), (10.0, 5.0, 3.1), (5.0, 5.0, 3.1)]
PIECES = (5.0, 1.0)
METALS = [
    # name, layer, vertical, passes, pieces, space to drawn, space between fill, space to TRANS
    ("Metal1", 8, False, PATTERN, PIECES, 0.42, 0.42, 1.0),
    ("Metal2", 10, True, PATTERN, PIECES, 0.42, 0.42, 1.0),
    ("Metal3", 30, False, PATTERN, PIECES, 0.42, 0.42, 1.0),
    ("Metal4", 50, True, METAL_PASSES, None, 0.42, 0.42, 1.0),
    ("Metal5", 67, False, METAL_PASSES, None, 0.42, 0.42, 1.0),
    ("TopMetal1", 126, True, TOP_METAL_PASSES, None, 3.0, 3.1, 4.9),
    ("TopMetal2", 134, False, TOP_METAL_PASSES, None, 3.0, 3.1, 4.9),
]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
ACTIV = 1
GATPOLY = 5
DEVICE_SPACE = 1.2
EDGE = 2.0
TOP_METAL_EDGE = 60.0                   # TopMetal2 clear of the north and south edges
FEOL_KEEP = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (26, 0)]
TILE = 100.0
GRID = 5                                # manufacturing grid in nm


def um(value):
    return int(round(value * 1000))


def def_shapes(def_path):
    """Die area and the rectangles of the DEF's BLOCKAGES section (the keep-out), in nm."""
    die = None
    boxes = []
    scale = 1.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if units:
                scale = 1000.0 / int(units.group(1))
            elif area:
                die = kdb.Box(*(int(round(int(value) * scale)) for value in area.groups()))
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    boxes.append(kdb.Box(*(int(round(int(value) * scale)) for value in corners)))
    # Without the keep-out the fill would cover it, so both must be found
    if die is None or not boxes:
        raise SystemExit(f"{def_path}: no DIEAREA or no BLOCKAGES")
    return die, boxes


def raster(area, width, height, step_x, step_y):
    """Boxes of width x height, one per step, inside the bounding box of area."""
    boxes = kdb.Region()
    frame = area.bbox()
    x = frame.left
    while x + width <= frame.right:
        y = frame.bottom
        while y + height <= frame.top:
            boxes.insert(kdb.Box(x, y, x + width, y + height))
            y += step_y
        x += step_x
    return boxes


def place(candidates, width, height, blocked, space, free):
    """Candidates that stay space away from everything blocked and lie in free.

    The candidates are cut by the blocked shapes grown by the space, and a box
    that comes through whole keeps its place.
    """
    cut = candidates - blocked.sized(um(space)) - (kdb.Region(candidates.bbox()) - free)
    return cut.with_area(width * height, None, False)


class TileFiller(kdb.TileOutputReceiver):
    """Fills the room of each tile, pass by pass, then with pieces.

    Each pass fills what the earlier ones left, less their boxes grown by
    the fill space. The room is kept half that space inside its tile, so that
    fill of neighbouring tiles keeps the space too. The first pass keeps one
    pattern over the die, and the tiles are whole multiples of its pitch so
    that none of its boxes is cut at a tile edge. The later passes let KLayout
    shift the pattern for each polygon, which fits boxes into channels.
    """

    def __init__(self, passes, pieces, space, origin):
        super().__init__()
        self.passes = passes
        self.pieces = pieces
        self.space = space
        self.origin = origin
        self.boxes = {}
        self.work = kdb.Layout()
        self.layer = self.work.layer(1, 0)
        self.patterns = []
        for width, height, gap in passes:
            pattern = self.work.create_cell(f"FILL_{width}x{height}")
            pattern.shapes(self.layer).insert(kdb.Box(0, 0, width, height))
            self.patterns.append(pattern.cell_index())

    def put(self, column, row, tile, room, dbu, clip):
        remaining = room & kdb.Region(tile.enlarged(-(self.space // 2), -(self.space // 2)))
        found = kdb.Region()
        for number, (width, height, gap) in enumerate(self.passes):
            half = min(width, height) // 2 - 1
            candidates = remaining
            if number > 0:
                # KLayout's own origins are snapped to the grid afterwards
                candidates = remaining.sized(-GRID)
            candidates = candidates.sized(-half).sized(half)
            if candidates.is_empty():
                continue
            cell = self.work.create_cell("FILL_TILE")
            cell.fill_region(candidates, self.patterns[number], kdb.Box(0, 0, width, height),
                             kdb.Vector(width + gap, 0), kdb.Vector(0, height + gap),
                             self.origin if number == 0 else None, None, kdb.Vector(), None)
            cell.flatten(False)
            boxes = kdb.Region(cell.shapes(self.layer)).snapped(GRID, GRID)
            self.work.delete_cell(cell.cell_index())
            # Boxes of two polygons that the opening parted can come closer than
            # the fill space, and both are dropped.
            boxes = boxes.not_interacting(boxes.space_check(self.space).polygons(1))
            found += boxes
            remaining -= boxes.sized(self.space)
        if self.pieces:
            found += self.cut(remaining, tile)
        self.boxes[(column, row)] = found

    def cut(self, remaining, tile):
        """Pieces of what the passes left, in squares of the largest fill size.

        Each piece is opened to a little over the minimum fill width, so that
        it keeps that width on the grid. Two pieces of one square can come
        closer than the fill space where a narrow neck between them was
        opened away, and those pieces are dropped.
        """
        size, width = self.pieces
        cells = kdb.Region()
        x = tile.left + self.space // 2
        while x < tile.right:
            y = tile.bottom + self.space // 2
            while y < tile.top:
                cells.insert(kdb.Box(x, y, x + size, y + size))
                y += size + self.space
            x += size + self.space
        half = width // 2 + GRID
        pieces = (remaining.sized(-GRID).sized(-half).sized(half) & cells).sized(-half).sized(half)
        pieces = pieces.snapped(GRID, GRID)
        close = pieces.space_check(self.space).polygons(1) + pieces.width_check(width).polygons(1)
        return pieces.not_interacting(close)


def fill_metal(layout, drawn, exclude, area, passes, pieces, vertical, space, fill_space, threads):
    """Fill boxes for one metal layer, as a Region in tile order."""
    passes = [(um(width), um(height), um(gap)) if vertical else (um(height), um(width), um(gap))
              for width, height, gap in passes]
    pitch_x = passes[0][0] + passes[0][2]
    pitch_y = passes[0][1] + passes[0][2]
    frame = area.bbox()
    # The first pass's boxes start half a gap inside a tile.
    origin = kdb.Point(frame.left + passes[0][2] // 2, frame.bottom + passes[0][2] // 2)
    if pieces:
        pieces = (um(pieces[0]), um(pieces[1]))
    filler = TileFiller(passes, pieces, um(fill_space), origin)
    processor = kdb.TilingProcessor()
    processor.input("drawn", drawn)
    processor.input("exclude", exclude)
    processor.input("area", area)
    processor.var("space", um(space))
    processor.output("room", filler)
    processor.dbu = layout.dbu
    processor.tile_origin(frame.left * layout.dbu, frame.bottom * layout.dbu)
    processor.tile_size(pitch_x * max(1, round(um(TILE) / pitch_x)) * layout.dbu,
                        pitch_y * max(1, round(um(TILE) / pitch_y)) * layout.dbu)
    processor.tile_border(10, 10)
    processor.threads = threads
    processor.queue("_output(room, (area & _tile) - drawn.sized(space) - exclude)")
    processor.execute("metal fill")
    fill = kdb.Region()
    for key in sorted(filler.boxes):
        fill.insert(filler.boxes[key])
    return fill


def layer_region(layout, top, layer, datatype, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Cells of the kit's SRAM views that hold no shapes at all
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    for index in empty:
        layout.delete_cell(index)
    print(f"Removed {len(empty)} empty cells")

    die_box, blockages = def_shapes(args.def_file)
    die = kdb.Region(die_box)
    free = die.sized(-um(EDGE))
    keep_out = kdb.Region()
    for box in blockages:
        keep_out.insert(box)
    keep_out.merge()

    # Macros are cells taller than a few rows. Below Metal5 their inside is
    # not read, and no fill goes over them.
    outlines = kdb.Region()
    macros = kdb.Region()
    macro_cells = set()
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name.startswith("VIA_"):
            continue
        outlines.insert(inst.bbox())
        if cell.bbox().height() > um(20):
            macros.insert(inst.bbox())
            macro_cells.add(cell.cell_index())
    outlines.merge()
    print(f"{outlines.count()} cell outline groups, {macros.count()} macros")

    report = []

    # ACTIV AND GATPOLY
    # Only outside every cell outline, so that no device layer lies over a
    # cell. The cells' own device shapes lie within their outlines, so only
    # the top cell's shapes are read.
    feol = kdb.Region()
    for layer, datatype in FEOL_KEEP:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            feol.insert(top.shapes(index))
    feol_blocked = outlines + keep_out + feol
    activ = place(raster(free, um(3.4), um(3.4), um(5.0), um(5.0)), um(3.4), um(3.4), feol_blocked, DEVICE_SPACE, free)
    gatpoly = place(raster(free, um(5.0), um(1.4), um(7.6), um(3.6)), um(5.0), um(1.4),
                    feol_blocked + activ, DEVICE_SPACE, free)
    top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILL_DATATYPE)).insert(gatpoly)
    report.append(("Activ", activ))
    report.append(("GatPoly", gatpoly))

    # METALS
    # Metal1 fill stays outside the cell outlines, whose rails and pins leave
    # no room, and reading every cell's Metal1 would take minutes.
    cells = {inst.cell.cell_index() for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}
    trans = layer_region(layout, top, *TRANS)
    no_fill = layer_region(layout, top, *NO_METAL_FILL)
    for name, layer, vertical, passes, pieces, space, fill_space, trans_space in METALS:
        skip = ()
        if layer == 8:
            skip = cells
        elif layer not in (67, 126, 134):
            skip = macro_cells
        index = layout.layer(layer, 0)
        drawn = top.begin_shapes_rec(index)
        if skip:
            drawn.unselect_cells(list(skip))
        blocked = layer_region(layout, top, layer, 2, skip) + keep_out
        if layer == 8:
            blocked += outlines
        elif layer not in (67, 126, 134):
            blocked += macros
        exclude = blocked.sized(um(space)) + trans.sized(um(trans_space)) + no_fill
        for datatype in (NOFILL_DATATYPE, SLIT_DATATYPE):
            exclude += layer_region(layout, top, layer, datatype)
        area = free
        if layer == 134:
            area = free & kdb.Region(kdb.Box(die_box.left, die_box.bottom + um(TOP_METAL_EDGE),
                                             die_box.right, die_box.top - um(TOP_METAL_EDGE)))
        fill = fill_metal(layout, drawn, exclude, area, passes, pieces, vertical, space, fill_space, args.threads)
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(fill)
        report.append((name, fill))
        print(f"{name}: {fill.count()} shapes after {time.time() - start:.0f} s")

    die_area = die.area() / 1e6
    for name, fill in report:
        print(f"FILL {name:10s} {fill.count():8d} shapes {fill.area() / 1e6:12.0f} um2 {100 * fill.area() / 1e6 / die_area:6.2f}% of the die")

    layout.write(args.output)
    print(f"Fill done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
