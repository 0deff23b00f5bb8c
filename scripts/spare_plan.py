#!/usr/bin/env python3
"""Spare cell plan of a level: groups, their cells and their places, from a placed DEF.

The layout's spare stage creates the cells that this plan lists, and the spare check compares a
final DEF with the plan drawn again from that DEF, or with the plan that the stage stored. Places
depend only on the die, the rows, the macros, the tap cells and the placement blockages, which no
later stage changes.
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

# Portrait top: within this reach of a stage region, in um, groups stand at a third of the area
# each, so at the pitch over the square root of three
STAGE_REACH = 40.0
STAGE_PITCH = PITCH / math.sqrt(3)

# Most that the spares may take of the top's own cell area
SPARE_SHARE = 0.05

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


def distance(point, box):
    """Distance in um from a point to a box, zero inside it."""
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def nearest_stage(point, stages):
    """Name of the stage region nearest to a point, or None beyond the reach of every stage.

    Stage regions overlap, so a point inside two of them goes to the one whose centre is nearer.
    """
    reach = []
    for name, box in stages:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        reach.append((distance(point, box), math.dist(point, centre), name))
    best = min(reach)
    return best[2] if best[0] <= STAGE_REACH else None


def grid(box, pitch):
    """Centres of a grid over a box, in um, at the pitch rounded to whole steps, as in the band of
    the product's top."""
    columns = max(1, round((box[2] - box[0]) / pitch))
    lines = max(1, round((box[3] - box[1]) / pitch))
    step_x = (box[2] - box[0]) / columns
    step_y = (box[3] - box[1]) / lines
    return [(box[0] + (i + 0.5) * step_x, box[1] + (j + 0.5) * step_y) for j in range(lines) for i in range(columns)]


def portrait_areas(layout):
    """Free standard-cell areas of the portrait top, in um: the spine between the tile columns, the
    SRAM channel between the stacks' pin edges, and the east band south and north of the stacks."""
    tiles = [box for _, master, box in layout.macros if master == "cms_tile"]
    srams = [box for _, master, box in layout.macros if master.startswith("fakeram")]
    if len(tiles) != 8 or len(srams) != 4:
        fail(f"expected 8 tiles and 4 SRAMs, found {len(tiles)} and {len(srams)}")
    u = layout.units
    tile_columns = sorted({(box[0], box[2]) for box in tiles})
    sram_columns = sorted({(box[0], box[2]) for box in srams})
    if len(tile_columns) != 2 or len(sram_columns) != 2:
        fail(f"expected two tile columns and two SRAM stacks, found {len(tile_columns)} and {len(sram_columns)}")
    west_column, east_column = tile_columns
    source_stack, residual_stack = sram_columns
    core_south = layout.rows[0][1] / u
    core_north = (layout.rows[-1][1] + layout.row_height) / u
    core_east = max(row[0] + row[3] * row[4] for row in layout.rows) / u
    stack_south = min(box[1] for box in srams) / u
    stack_north = max(box[3] for box in srams) / u
    band_west = east_column[1] / u
    return [
        ("spine", (west_column[1] / u, core_south, east_column[0] / u, core_north)),
        ("channel", (source_stack[1] / u, stack_south, residual_stack[0] / u, stack_north)),
        ("south", (band_west, core_south, core_east, stack_south)),
        ("north", (band_west, stack_north, core_east, core_north)),
    ]


def portrait_anchors(layout, stages):
    """Group anchors of the portrait top, in um: a grid at the stage pitch within reach of the stage
    regions, named after the nearest, and a grid at the pitch over the rest of the free areas."""
    halo = [tuple(v / layout.units for v in grow(box, layout.um(HALO_CLEARANCE))) for box in layout.blockages]
    near = {name: [] for name, _ in stages}
    rest = []
    for _, box in portrait_areas(layout):
        for point in grid(box, STAGE_PITCH):
            stage = nearest_stage(point, stages)
            if stage and not any(distance(point, other) == 0 for other in halo):
                near[stage].append((stage, point))
        for point in grid(box, PITCH):
            if nearest_stage(point, stages) is None and not any(distance(point, other) == 0 for other in halo):
                rest.append(("grid", point))
    return [anchor for name, _ in stages for anchor in near[name]] + rest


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


def plan(level, def_path, lef_paths, narrow=False, stages=None):
    sizes = read_lef_sizes(lef_paths)
    for master in MASTERS.values():
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
    layout = Layout(def_path, sizes)
    packer = Packer(layout, sizes)
    if stages is not None:
        if level != "cms_top":
            fail("the portrait plan is a plan of cms_top")
        anchors = portrait_anchors(layout, stages)
        group_rows = TOP_GROUP
    elif level == "cms_top":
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


def own_cell_area(def_path, sizes):
    """Count and area in um2 of the placed standard cells that are not spares, taps, fill or macros."""
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    count, area = 0, 0.0
    for m in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM)", section.group(1), re.M):
        name, master = m.groups()
        if name.startswith("spare_") or master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if height > 0.3:
            continue
        count += 1
        area += width * height
    return count, area


def free_areas(layout, stages):
    """Free standard-cell area in um2 within reach of the stages and elsewhere: the rows, less the
    taps and the clearances of the macros and the halo."""
    u = layout.units
    blocked = [grow(box, layout.um(MACRO_CLEARANCE)) for _, _, box in layout.macros]
    blocked += [grow(box, layout.um(HALO_CLEARANCE)) for box in layout.blockages] + layout.taps
    near = rest = 0.0
    for x0, y, _, count, step in layout.rows:
        top = y + layout.row_height
        spans = [(x0, x0 + count * step)]
        for box in blocked:
            if box[1] >= top or box[3] <= y:
                continue
            spans = [piece for left, right in spans
                     for piece in ((left, min(right, box[0])), (max(left, box[2]), right)) if piece[1] > piece[0]]
        middle = (y + top) / 2 / u
        reach = []
        for _, box in stages:
            dy = max(box[1] - middle, 0.0, middle - box[3])
            if dy <= STAGE_REACH:
                half = math.sqrt(STAGE_REACH ** 2 - dy ** 2)
                reach.append((u * (box[0] - half), u * (box[2] + half)))
        for left, right in spans:
            inside = 0.0
            for start, end in merged(reach):
                inside += max(0.0, min(right, end) - max(left, start))
            near += inside * layout.row_height / u ** 2
            rest += (right - left - inside) * layout.row_height / u ** 2
    return near, rest


def merged(spans):
    result = []
    for start, end in sorted(spans):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def portrait_summary(def_path, cells, sizes, stages):
    def area_of(items):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in items)

    groups = {}
    for cell in cells:
        groups.setdefault(cell["group"], []).append(cell)
    regions = {}
    for group, members in groups.items():
        regions.setdefault(re.sub(r"\d+$", "", group), []).append(members)
    print("  region       groups  cells    um2")
    for region, members in regions.items():
        flat = [c for m in members for c in m]
        print(f"  {region:12s} {len(members):6d} {len(flat):6d} {area_of(flat):7.2f}")

    # Near a stage: the centre of the group's cells within reach of its region
    layout = Layout(def_path, sizes)
    u = layout.units
    height = layout.row_height
    centres = {}
    for group, members in groups.items():
        left = min(c["x"] for c in members)
        right = max(c["x"] + round(sizes[c["master"]][0] * u) for c in members)
        bottom = min(c["y"] for c in members)
        top = max(c["y"] for c in members) + height
        centres[group] = ((left + right) / 2 / u, (bottom + top) / 2 / u)
    print(f"  within {STAGE_REACH:.0f} um  groups  cells  logic  oai22    um2")
    either = set()
    for name, box in stages + [("either", None)]:
        if box is None:
            near = [group for group in groups if group in either]
        else:
            near = [group for group in groups if distance(centres[group], box) <= STAGE_REACH]
            either.update(near)
        flat = [c for g in near for c in groups[g]]

        # Logic cells: every spare but the ties
        logic = [c for c in flat if c["kind"] not in ("tielo", "tiehi")]
        oai22 = [c for c in flat if c["kind"] == "oai22"]
        print(f"  {name:12s} {len(near):6d} {len(flat):6d} {len(logic):6d} {len(oai22):6d} {area_of(flat):7.2f}")

    near, rest = free_areas(layout, stages)
    print(f"  free rows: {near:.1f} um2 within {STAGE_REACH:.0f} um of a stage "
          f"(a group per {STAGE_PITCH ** 2:.1f} um2), {rest:.1f} um2 elsewhere (a group per {PITCH ** 2:.1f} um2)")
    own_count, own_area = own_cell_area(def_path, sizes)
    share = area_of(cells) / own_area if own_area else float("inf")
    verdict = "within" if share <= SPARE_SHARE else "over"
    print(f"  own cells: {own_count} cells, {own_area:.2f} um2; spares {area_of(cells):.2f} um2 are "
          f"{100 * share:.2f}% of it ({verdict} the {100 * SPARE_SHARE:.0f}% cap, {SPARE_SHARE * own_area:.2f} um2)")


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
    parser.add_argument("--plan", choices=("portrait",), help="the plan of a derivative, in place of the product's")
    parser.add_argument("--stage", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a stage region of the portrait plan, in um")
    args = parser.parse_args()
    stages = None
    if args.plan:
        if not args.stage:
            parser.error("--plan portrait needs at least one --stage")
        stages = []
        for name, *corners in args.stage:
            if not re.fullmatch(r"[a-z]+", name) or name in ("grid", "register") or name in dict(stages):
                parser.error(f"bad stage name {name}")
            try:
                box = tuple(float(v) for v in corners)
            except ValueError:
                parser.error(f"stage {name} has a corner that is not a number")
            if box[0] >= box[2] or box[1] >= box[3]:
                parser.error(f"stage {name} is empty")
            stages.append((name, box))
    elif args.stage:
        parser.error("--stage needs --plan")
    cells, sizes = plan(args.level, args.def_file, args.lef, args.narrow, stages)
    if args.summary:
        kinds = {}
        for cell in cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
        groups = len({c["group"] for c in cells})
        print(f"{args.level}: {groups} groups, {len(cells)} cells, {area:.2f} um2")
        for kind, count in sorted(kinds.items()):
            print(f"  {kind:10s} {MASTERS[kind]:24s} {count:4d}")
        if stages is not None:
            portrait_summary(args.def_file, cells, sizes, stages)
        return
    print("name,group,kind,master,x,y,orient")
    for cell in cells:
        print(f"{cell['name']},{cell['group']},{cell['kind']},{cell['master']},{cell['x']},{cell['y']},{cell['orient']}")


if __name__ == "__main__":
    main()
