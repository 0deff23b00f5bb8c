#!/usr/bin/env python3
"""Spare cell plan of a level: groups, their cells and their places, from a placed DEF.

The layout's spare stage creates the cells that this plan lists, and the spare check compares a
final DEF with the plan drawn again from that DEF. Places depend only on the die, the rows, the
macros, the tap cells and the placement blockages, which no later stage changes.
"""

import argparse
import math
import re
import sys

# Kinds, their cells and their count in each group
MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_L",
    "oai22": "OAI22xp5_ASAP7_75t_L",
    "xor2": "XOR2xp5_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "bufstrong": "BUFx4f_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "clockgate": "ICGx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}

# Cells of a group in the rows that it takes, west to east. The low tie drives every input
# of the group's spares.
TOP_GROUP = (
    ("tielo", "nand2", "nand2", "nand2", "nor2", "nor2", "nor2"),
    ("inv", "inv", "inv", "inv", "aoi22", "aoi22", "oai22", "xor2"),
    ("flop", "oai22", "oai22", "buf", "bufstrong", "tiehi"),
)
TILE_GROUP = (
    ("tielo", "nand2", "nand2", "nand2", "nand2", "nor2", "nor2", "nor2", "nor2", "aoi22", "aoi22"),
    ("inv", "inv", "inv", "inv", "oai22", "oai22", "xor2", "xor2", "buf", "bufstrong", "tiehi"),
)
# The tile holds no spare flop. Two at its control logic cost 70 uW of clock power at TT (the
# tree balanced them, on the free-running clock, against sinks behind the stage clock gates),
# more than the tile's 45 uW of headroom.
TILE_FLOP_REGION = None

# Every fourth group at the top, and two tile groups, add a clock gate
TOP_CLOCK_GATE_EVERY = 4
TILE_CLOCK_GATE_GROUPS = ("core1", "core6")

# Group pitch in um: the longest spare wire that a 1 GHz control path can take, from the
# specification's section on spare cells
PITCH = 25.0

# Spares keep this far from macros and from the keep-out halo, in um
MACRO_CLEARANCE = 1.5
HALO_CLEARANCE = 3.0

# Tile groups stay this far from the pin edge, in um
TILE_PIN_CLEARANCE = 7.0

INPUTS = {
    "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"), "xor2": ("A", "B"), "buf": ("A",), "bufstrong": ("A",),
    "clockgate": ("CLK", "ENA", "SE"),
}
OUTPUTS = {
    "nand2": "Y", "nor2": "Y", "inv": "Y", "aoi22": "Y", "oai22": "Y", "xor2": "Y", "buf": "Y",
    "bufstrong": "Y", "clockgate": "GCLK", "tiehi": "H", "tielo": "L", "flop": "QN",
}


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.rows = []
        self.macros = []
        self.taps = []
        self.blockages = []
        self.units = 1000
        text = open(path).read()
        m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if m:
            self.units = int(m.group(1))
        m = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not m:
            fail(f"{path} has no DIEAREA")
        self.die = tuple(int(v) / self.units for v in m.groups())
        for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, orient, count, step = m.groups()
            self.rows.append((int(x), int(y), orient, int(count), int(step)))
        if not self.rows:
            fail(f"{path} has no rows")
        self.rows.sort(key=lambda row: (row[1], row[0]))
        self.segments = {}
        self.orients = {}
        for row in self.rows:
            self.segments.setdefault(row[1], []).append(row)
            self.orients[row[1]] = row[2]
        self.lines = sorted(self.segments)
        self.row_height = round(sizes[MASTERS["inv"]][1] * self.units)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path} has no components")
        for m in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             section.group(1), re.M):
            name, master, x, y, orient = m.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * self.units), int(y) + round(height * self.units))
            if master.startswith("TAPCELL"):
                self.taps.append(box)
            elif height > 0.3:
                self.macros.append((name, master, box))
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for m in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
                self.blockages.append(tuple(int(v) for v in m.groups()))

    def um(self, value):
        return round(value * self.units)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Packer:
    """Places each group's cells on legal sites near its anchor, clear of taps, macros, blockages and spares."""

    def __init__(self, layout, sizes):
        self.layout = layout
        self.sizes = sizes
        self.used = []
        self.keep_out = [grow(box, layout.um(MACRO_CLEARANCE)) for _, _, box in layout.macros]
        self.keep_out += [grow(box, layout.um(HALO_CLEARANCE)) for box in layout.blockages]

    def blocked(self, box):
        return any(overlaps(box, other) for other in self.keep_out)

    def row_line(self, y):
        """Row height line nearest to y, as an index into the layout's row lines."""
        lines = self.layout.lines
        return min(range(len(lines)), key=lambda k: abs(lines[k] - y))

    def fit(self, y, x, width, extra):
        """Left edge on a row at y, on its sites at or east of x, where a span of width is free, or None."""
        height = self.layout.row_height
        for x0, _, _, count, step in self.layout.segments[y]:
            limit = x0 + count * step
            if limit <= x:
                continue
            site = max(0, math.ceil((x - x0) / step))
            while True:
                left = x0 + site * step
                box = (left, y, left + width, y + height)
                if box[2] > limit:
                    break
                clash = [b for b in self.layout.taps + self.used + extra if overlaps(box, b)]
                if not clash:
                    if self.blocked(box):
                        return None
                    return left
                site = math.ceil((max(b[2] for b in clash) - x0) / step)
        return None

    def place_group(self, name, anchor, rows):
        """Cells of a group in its rows about its anchor; None if the group does not fit there."""
        layout = self.layout
        ax, ay = layout.um(anchor[0]), layout.um(anchor[1])
        index = min(self.row_line(ay), len(layout.lines) - len(rows))
        widths = [[layout.um(self.sizes[MASTERS[kind]][0]) for kind in cells] for cells in rows]
        span = max(sum(w) for w in widths)
        for shift in range(0, 12):
            for direction in (1, -1):
                start = ax - span // 2 + direction * shift * layout.um(0.54)
                placed = self.try_rows(rows, widths, index, start)
                if placed:
                    return placed
        return None

    def try_rows(self, rows, widths, index, start):
        layout = self.layout
        placed = []
        boxes = []
        if layout.lines[index + len(rows) - 1] - layout.lines[index] != (len(rows) - 1) * layout.row_height:
            return None
        for offset, (cells, cell_widths) in enumerate(zip(rows, widths)):
            y = layout.lines[index + offset]
            orient = layout.orients[y]
            x = start
            for kind, width in zip(cells, cell_widths):
                left = self.fit(y, x, width, boxes)
                if left is None or left - start > layout.um(6.0):
                    return None
                box = (left, y, left + width, y + layout.row_height)
                boxes.append(box)
                placed.append((kind, left, y, orient))
                x = left + width
        self.used.extend(boxes)
        return placed


def top_anchors(layout):
    """Group anchors of the top, in um, by region."""
    tiles = [box for _, master, box in layout.macros if master == "cms_tile"]
    srams = [box for _, master, box in layout.macros if master.startswith("fakeram")]
    if len(tiles) != 8 or len(srams) != 4:
        fail(f"expected 8 tiles and 4 SRAMs, found {len(tiles)} and {len(srams)}")
    u = layout.units
    middle = (layout.die[1] + layout.die[3]) / 2 * u
    lower_top = max(box[3] for box in tiles if box[1] < middle) / u
    upper_bottom = min(box[1] for box in tiles if box[1] > middle) / u
    sram_columns = sorted({(box[0], box[2]) for box in srams})
    west_stack, east_stack = sram_columns[0], sram_columns[-1]
    tile_columns = sorted({(box[0], box[2]) for box in tiles})
    core_east = max(row[0] + row[3] * row[4] for row in layout.rows) / u
    halo = layout.blockages[0] if layout.blockages else None
    anchors = []

    # Band between the tile rows: a grid at the pitch
    band_west = east_stack[1] / u
    band = (band_west, lower_top, core_east, upper_bottom)
    columns = max(1, round((band[2] - band[0]) / PITCH))
    lines = max(1, round((band[3] - band[1]) / PITCH))
    step_x = (band[2] - band[0]) / columns
    step_y = (band[3] - band[1]) / lines
    for j in range(lines):
        for i in range(columns):
            anchors.append(("band", (band[0] + (i + 0.5) * step_x, band[1] + (j + 0.5) * step_y)))

    # Denser where the control logic sits: the replay west of the keep-out and the select at the
    # result pins get groups between the grid's
    dense_west = (band_west, halo[0] / u if halo else band_west + 2 * PITCH)
    dense_east = (tile_columns[-1][0] / u, core_east)
    for j in range(lines - 1):
        for i in range(columns - 1):
            x = band[0] + (i + 1) * step_x
            if dense_west[0] <= x <= dense_west[1] or dense_east[0] <= x <= dense_east[1]:
                anchors.append(("control", (x, band[1] + (j + 1) * step_y)))

    # SRAM channel: the load and residual stages, along its whole height and denser beside their
    # registers (between the SRAM stacks' facing pin edges)
    channel_x = (west_stack[1] + east_stack[0]) / 2 / u
    stack_bottom = min(box[1] for box in srams) / u
    stack_top = max(box[3] for box in srams) / u
    count = max(1, round((stack_top - stack_bottom) / PITCH))
    step = (stack_top - stack_bottom) / count
    for k in range(count):
        anchors.append(("channel", (channel_x, stack_bottom + (k + 0.5) * step)))
    for k in range(count - 1):
        y = stack_bottom + (k + 1) * step
        if lower_top - step / 2 <= y <= upper_bottom + step / 2:
            anchors.append(("stages", (channel_x, y)))

    # Register port: the west side of the upper S1 spine, clear of the stubs' logic further east
    spine_west = tile_columns[0][1] / u
    for k in (0.3, 0.6):
        anchors.append(("register", (spine_west + 3.0, upper_bottom + k * (layout.die[3] - upper_bottom))))
    return anchors


def tile_anchors(layout):
    """Group anchors of the tile, in um: a grid clear of the pin edge, denser at the control logic."""
    u = layout.units
    core_west = min(row[0] for row in layout.rows) / u
    core_east = max(row[0] + row[3] * row[4] for row in layout.rows) / u
    core_south = layout.rows[0][1] / u
    core_north = (layout.rows[-1][1] + layout.row_height) / u
    west = core_west + TILE_PIN_CLEARANCE
    columns, lines = 2, 4
    step_x = (core_east - west) / columns
    step_y = (core_north - core_south) / lines
    anchors = []
    for j in range(lines):
        for i in range(columns):
            anchors.append(("core", (west + (i + 0.5) * step_x, core_south + (j + 0.5) * step_y)))

    # The replay decode and the output stage's control sit behind the pins at the south-west, and
    # these two groups sit between the grid's lowest and highest rows and that corner
    anchors.append(("control", (west + 0.5 * step_x, core_south + 0.15 * step_y)))
    anchors.append(("control", (west + 0.5 * step_x, core_south + 0.85 * step_y)))
    return anchors


def split_rows(rows, count, sizes):
    """The cells of a group's rows laid again in count rows of about equal width."""
    cells = [kind for row in rows for kind in row]
    total = sum(sizes[MASTERS[kind]][0] for kind in cells)
    split = [[] for _ in range(count)]
    width = 0
    for kind in cells:
        line = min(count - 1, int(width * count // total))
        split[line].append(kind)
        width += sizes[MASTERS[kind]][0]
    return split


def plan(level, def_path, lef_paths, narrow=False):
    sizes = read_lef_sizes(lef_paths)
    for master in MASTERS.values():
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
    layout = Layout(def_path, sizes)
    packer = Packer(layout, sizes)
    if level == "cms_top":
        anchors = top_anchors(layout)
        group_rows = TOP_GROUP
    elif level == "cms_tile":
        anchors = tile_anchors(layout)
        group_rows = TILE_GROUP
    else:
        fail(f"unknown level {level}")

    cells = []
    counts = {}
    groups = 0
    for region, anchor in anchors:
        counts[region] = counts.get(region, 0) + 1
        group = f"{region}{counts[region] - 1}"
        rows = [list(r) for r in group_rows]
        if level == "cms_top" and groups % TOP_CLOCK_GATE_EVERY == TOP_CLOCK_GATE_EVERY - 1:
            rows[0].append("clockgate")
        if level == "cms_tile" and group in TILE_CLOCK_GATE_GROUPS:
            rows[0].append("clockgate")
        if level == "cms_tile" and region == TILE_FLOP_REGION:
            rows[1].insert(0, "flop")
        placed = packer.place_group(group, anchor, rows)
        if placed is None and narrow:
            # Where a channel is too narrow for the group, one more row of fewer cells
            placed = packer.place_group(group, anchor, split_rows(rows, len(rows) + 1, sizes))
        if placed is None:
            print(f"spare plan: group {group} at ({anchor[0]:.1f}, {anchor[1]:.1f}) has no room and is left out",
                  file=sys.stderr)
            counts[region] -= 1
            continue
        groups += 1
        numbers = {}
        for kind, x, y, orient in placed:
            numbers[kind] = numbers.get(kind, 0) + 1
            name = f"spare_{group}_{kind}{numbers[kind] - 1}"
            cells.append({"name": name, "group": group, "kind": kind, "master": MASTERS[kind],
                          "x": x, "y": y, "orient": orient})
    return cells, sizes


def main():
    if sys.argv[1:] == ["--gate-masters"]:
        # Cells that an ECO's logic may be mapped onto
        print(",".join(m for k, m in MASTERS.items() if k not in ("flop", "clockgate")))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--narrow", action="store_true", help="a group that does not fit may take one more row")
    args = parser.parse_args()
    cells, sizes = plan(args.level, args.def_file, args.lef, args.narrow)
    if args.summary:
        kinds = {}
        for cell in cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
        groups = len({c["group"] for c in cells})
        print(f"{args.level}: {groups} groups, {len(cells)} cells, {area:.2f} um2")
        for kind, count in sorted(kinds.items()):
            print(f"  {kind:10s} {MASTERS[kind]:24s} {count:4d}")
        return
    print("name,group,kind,master,x,y,orient")
    for cell in cells:
        print(f"{cell['name']},{cell['group']},{cell['kind']},{cell['master']},{cell['x']},{cell['y']},{cell['orient']}")


if __name__ == "__main__":
    main()
