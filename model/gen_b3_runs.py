#!/usr/bin/env python3
"""Measurement folders for the illegal-size bench: runs of illegal blocks and single ones."""

import argparse
import os
import random
import re
import shutil
import sys
import zlib
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_b3_vectors as b3  # noqa: E402

# The bench times these slots and only checks the records of the others
TIMED = ["a", "b", "c", "f", "g", "h", "j", "p", "q"]
UNTIMED = ["d", "e", "i", "k", "l", "m", "n", "o", "r", "s", "t", "u", "v", "w", "x"]

SIZE_NAMES = ["8x8", "8x16", "16x8", "16x16", "16x32", "32x16", "32x32", "8x32", "32x8"]
RUN_SIZES = [0, 3, 6]
RUN_LENGTHS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 20, 30, 40]
SINGLE_BEATS = list(range(0, 21)) + [24, 28, 32, 36, 40, 44, 48, 64, 128]
SINGLE_LEADS = [1, 2, 3]
TRIPLE_BEATS = [0, 14, 15, 16, 17, 18, 20]
STREAMS = 3
STREAM_BLOCKS = 30
STREAM_BEATS = [15, 16, 17, 18, 20, 32, 48, 128]
CUT_BEATS = [15, 16, 17, 18, 36]

# Seven groups of a scored block, one illegal block and a scored block, back to back; None stands for
# the last group's illegal block, whose beats the measurement sets
LEAD_GROUPS = [(4, 1, 8), (4, 5, 0), (7, 15, 6), (7, 14, 4), (7, 12, 7), (2, 10, 5), (8, None, 3)]
LEAD_BEATS = list(range(0, 17))
BEAT_RUN_COUNTS = [1, 2, 3, 4, 5, 6]
BEAT_RUN_BEATS = [1, 2, 3, 4, 5, 6]
DENSE_BLOCKS = 40
# The bench takes up to 4,096 commands a case
DENSE_BUDGET = 3800
DENSE_SHORT = list(range(1, 7))
DENSE_SHORT_STREAMS = 300
DENSE_LONG = list(range(7, 16))
DENSE_LONG_STREAMS = 40
PROBE_STREAMS = 60
PROBE_PREFIX = 24
# Illegal blocks at each gap of the floor streams: the longest that cost nothing there, as a search
# found them on these streams (thresholds of 18 beats or more, then 7, then 3 at every later gap)
FLOOR_STREAMS = 12
FLOOR_BLOCKS = 26
FLOOR_BEATS = [17, 17, 6] + [2] * 22
FLOOR_PROBES = list(range(0, 18))


@dataclass
class Plain:
    """A whole legal block of compound kind (ld_kind 0)."""
    code: int


def commands(rng, items):
    """The bench's commands for whole blocks: a size code (kind drawn as b3.case_commands draws
    it), a Plain block or a b3.Illegal one."""
    result = []
    for tag, item in enumerate(items):
        if isinstance(item, Plain):
            pixels = b3.vectors.top_pixels(rng, item.code, rng.choice(b3.STYLES))
            result += b3.vectors.block_beats(item.code, pixels, tag % 256, 0, rng.randrange(4), tag % 2)
        elif isinstance(item, b3.Illegal):
            result += b3.illegal_beats(rng, item, tag % 256)
        else:
            result += b3.legal_beats(rng, item, tag % 256)
    return result + [b3.model.End()]


def runs():
    """Three scored blocks, N illegal blocks of one beat and one more scored block of the same size."""
    for code in RUN_SIZES:
        for count in RUN_LENGTHS:
            yield f"run {SIZE_NAMES[code]} {count}", [code] * 3 + [b3.Illegal(1)] * count + [code]


def singles():
    """Block A, one illegal block of the given beats and block B, with 0 beats for A and B alone. A
    comes once, twice or three times, since the load stage runs further ahead of the replay behind
    more passes."""
    for lead in SINGLE_LEADS:
        for first in range(9):
            for second in range(9):
                for beats in SINGLE_BEATS:
                    middle = [b3.Illegal(beats)] if beats else []
                    yield (f"single {lead} {SIZE_NAMES[first]} {SIZE_NAMES[second]} {beats}",
                           [first] * lead + middle + [second])


def triples():
    """Blocks P and A, one illegal block and block B, over every size of the three."""
    for before in range(9):
        for first in range(9):
            for second in range(9):
                for beats in TRIPLE_BEATS:
                    middle = [b3.Illegal(beats)] if beats else []
                    yield (f"triple {SIZE_NAMES[before]} {SIZE_NAMES[first]} {SIZE_NAMES[second]} {beats}",
                           [before, first] + middle + [second])


def streams():
    """Random streams of legal blocks with one illegal block after each block in turn, so that it
    meets the load stage and the replay at many distances from each other."""
    for seed in range(STREAMS):
        rng = random.Random(zlib.crc32(f"stream {seed}".encode()))
        blocks = [rng.randrange(9) for _ in range(STREAM_BLOCKS)]
        yield f"stream {seed} - - 0", blocks
        for position in range(1, STREAM_BLOCKS):
            for beats in STREAM_BEATS:
                yield (f"stream {seed} {position} {SIZE_NAMES[blocks[position - 1]]}-{SIZE_NAMES[blocks[position]]} "
                       f"{beats}", blocks[:position] + [b3.Illegal(beats)] + blocks[position:position + 1])


def cuts():
    """Singles of inter-intra kind that the next ld_sop ends, behind one or two blocks A."""
    for lead in (1, 2):
        for first in range(9):
            for second in range(9):
                for beats in CUT_BEATS:
                    yield (f"cut {lead} {SIZE_NAMES[first]} {SIZE_NAMES[second]} {beats}",
                           [first] * lead + [b3.Illegal(beats, 0, kind=1)] + [second])


def lead():
    """The seven groups of LEAD_GROUPS back to back, and the last group alone, with that group's
    illegal block of 0 to 16 beats. All blocks are of compound kind, the illegal ones of size code
    12, so the earlier groups' long illegal blocks leave the load stage little lead on the replay."""
    for name, groups in (("seven", LEAD_GROUPS), ("alone", LEAD_GROUPS[-1:])):
        for beats in LEAD_BEATS:
            items = []
            for first, middle, second in groups:
                middle = beats if middle is None else middle
                items += [Plain(first)] + ([b3.Illegal(middle, code=12)] if middle else []) + [Plain(second)]
            yield f"lead {name} {beats}", items
    # Five legal blocks of one size with illegal blocks of 17, 17 and 6 beats between the first four
    # and one of 0 to 4 beats before the fifth
    for code in range(9):
        for beats in range(5):
            items = [Plain(code)]
            for middle in (17, 17, 6):
                items += [b3.Illegal(middle, code=12), Plain(code)]
            items += ([b3.Illegal(beats, code=12)] if beats else []) + [Plain(code)]
            yield f"lead {SIZE_NAMES[code]} {beats}", items
    # The same with 1 to 8 more legal blocks of that size, and no illegal block, before the last gap
    for code in (0, 3, 6):
        for more in (1, 2, 4, 8):
            for beats in (0, 3):
                items = [Plain(code)]
                for middle in (17, 17, 6):
                    items += [b3.Illegal(middle, code=12), Plain(code)]
                items += [Plain(code)] * more
                items += ([b3.Illegal(beats, code=12)] if beats else []) + [Plain(code)]
                yield f"lead {SIZE_NAMES[code]}+{more} {beats}", items


def beat_runs():
    """Two scored blocks of one size, N illegal blocks of b beats each (size code 12) and a scored
    block of that size, all of compound kind; N = 0 gives the three scored blocks alone."""
    for code in RUN_SIZES:
        yield f"beatrun {SIZE_NAMES[code]} 0 0", [Plain(code)] * 3
        for count in BEAT_RUN_COUNTS:
            for beats in BEAT_RUN_BEATS:
                yield (f"beatrun {SIZE_NAMES[code]} {count} {beats}",
                       [Plain(code)] * 2 + [b3.Illegal(beats, code=12)] * count + [Plain(code)])


def beats_of(code):
    """Beats of a whole legal block, four pixels a beat."""
    width, height = SIZE_NAMES[code].split("x")
    return int(width) * int(height) // 4


def dense():
    """Streams of up to DENSE_BLOCKS legal blocks of random sizes (fewer where the bench's command
    limit ends them) with one illegal block of b beats between each pair, b fixed in a stream
    (1 to 15) or drawn from 1 to 6 for each gap ("1-6")."""
    for beats in DENSE_SHORT + ["1-6"] + DENSE_LONG:
        count = DENSE_LONG_STREAMS if beats in DENSE_LONG else DENSE_SHORT_STREAMS
        for seed in range(count):
            rng = random.Random(zlib.crc32(f"dense {beats} {seed}".encode()))
            blocks = []
            total = 0
            while len(blocks) < DENSE_BLOCKS:
                code = rng.randrange(9)
                total += beats_of(code) + (6 if beats == "1-6" else beats)
                if total > DENSE_BUDGET:
                    break
                blocks.append(code)
            items = blocks[:1]
            for code in blocks[1:]:
                items += [b3.Illegal(rng.randint(1, 6) if beats == "1-6" else beats), code]
            yield f"dense {beats} {seed}", items


def probes():
    """A stream of legal blocks of random sizes with an illegal block of 1 to 15 beats, drawn for
    each gap, between each pair, cut after 8, 16 or 24 legal blocks; then one illegal block of 0 to
    15 beats and one more legal block. The probe's cost is the figure less that with 0 beats."""
    for seed in range(PROBE_STREAMS):
        rng = random.Random(zlib.crc32(f"probe {seed}".encode()))
        blocks = [rng.randrange(9) for _ in range(PROBE_PREFIX + 1)]
        gaps = [rng.randint(1, 15) for _ in range(PROBE_PREFIX)]
        for length in (8, 16, 24):
            items = blocks[:1]
            for k in range(1, length):
                items += [b3.Illegal(gaps[k]), blocks[k]]
            for beats in range(16):
                yield (f"probe {seed} {length} {beats}",
                       items + ([b3.Illegal(beats)] if beats else []) + [blocks[length]])


def floor_blocks(seed):
    """The legal blocks of a floor stream, redrawn until the stream fits the bench."""
    rng = random.Random(seed)
    while True:
        blocks = [rng.randrange(9) for _ in range(FLOOR_BLOCKS)]
        if sum(beats_of(code) for code in blocks) <= 2600:
            return blocks


def floors():
    """Streams of legal blocks of compound kind with the illegal blocks of FLOOR_BEATS between each
    pair, probed at each gap: that gap's block replaced by one of 0 to 17 beats, the stream cut after
    the next legal block. The threshold at a gap is the fewest beats that cost a cycle there."""
    for seed in range(FLOOR_STREAMS):
        blocks = floor_blocks(seed)
        prefix = [Plain(blocks[0])]
        for gap in range(1, FLOOR_BLOCKS):
            for beats in FLOOR_PROBES:
                yield (f"floor {seed} {gap} {beats}",
                       prefix + ([b3.Illegal(beats, code=12)] if beats else []) + [Plain(blocks[gap])])
            held = FLOOR_BEATS[gap - 1]
            prefix += [b3.Illegal(held, code=12), Plain(blocks[gap])]


def floor_runs():
    """Runs of 0 to 6 illegal blocks of one beat at gaps 5, 15 and 25 of the floor streams, where a
    single block of three beats already costs, then the next legal block."""
    for seed in range(FLOOR_STREAMS):
        blocks = floor_blocks(seed)
        prefix = [Plain(blocks[0])]
        for gap in range(1, FLOOR_BLOCKS):
            if gap in (5, 15, 25):
                for count in range(7):
                    yield (f"floorrun {seed} {gap} {count}",
                           prefix + [b3.Illegal(1, code=12)] * count + [Plain(blocks[gap])])
            prefix += [b3.Illegal(FLOOR_BEATS[gap - 1], code=12), Plain(blocks[gap])]


FAMILIES = {"runs": runs, "singles": singles, "triples": triples, "streams": streams, "cuts": cuts,
            "lead": lead, "beatruns": beat_runs, "dense": dense, "probes": probes, "floors": floors,
            "floorruns": floor_runs}


def write(folder, families):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    items = [item for family in families for item in FAMILIES[family]()]
    plan = []
    for start in range(0, len(items), len(TIMED)):
        batch = os.path.join(folder, f"{start // len(TIMED):03d}")
        os.makedirs(batch)
        for slot, (label, blocks) in zip(TIMED, items[start:start + len(TIMED)]):
            rng = random.Random(zlib.crc32(label.encode()))
            b3.write_case(batch, slot, commands(rng, blocks))
            plan.append(f"{os.path.basename(batch)} {slot} {label}")

        # Slots left over and the untimed ones get two 8x8 blocks
        for slot in TIMED[len(items[start:start + len(TIMED)]):] + UNTIMED:
            b3.write_case(batch, slot, b3.case_commands(random.Random(1), [0, 0]))
    with open(os.path.join(folder, "plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    print(f"{len(items)} measurements in {-(-len(items) // len(TIMED))} batches")


def collect(folder):
    """Figures from each batch's b3-cost-eco.log, one line a measurement. A bench failure other than the
    missing +expect that every timed slot reports is printed and fails the collection."""
    faults = 0
    figures = {}
    for batch in sorted(os.listdir(folder)):
        log = os.path.join(folder, batch, "b3-cost-eco.log")
        if not os.path.isfile(log):
            continue
        text = open(log).read()
        for slot, value in re.findall(r"FIGURE b3_lost_cycles_(\w) (-?\d+)", text):
            figures[(batch, slot)] = int(value)
        for line in text.splitlines():
            if "BENCH FAIL" in line and "no +expect_" not in line and not re.search(r"BENCH FAIL: \d+ errors$", line):
                print(f"{batch}: {line}")
                faults += 1
    missing = 0
    for line in open(os.path.join(folder, "plan.txt")):
        batch, slot, label = line.split(maxsplit=2)
        if (batch, slot) not in figures:
            missing += 1
            print(f"no figure: {batch} {slot} {label.strip()}")
            continue
        print(f"{label.strip()} {figures[(batch, slot)]}")
    if faults or missing:
        print(f"{faults} bench failures, {missing} figures missing")
        return 1
    return 0


def read_figures(path):
    """Label and figure of each line of a collection."""
    figures = {}
    for line in open(path):
        label, value = line.rsplit(maxsplit=1)
        if label in figures:
            raise SystemExit(f"{path}: {label} given twice")
        figures[label] = int(value)
    return figures


def summary(family, path):
    """Tables for the run record from a collection of the dense, probes or floors family."""
    figures = read_figures(path)
    if family not in ("dense", "probes", "floors", "floorruns"):
        print(f"no summary for {family}")
        return 1
    # The collection must hold the family's figures, each once, and nothing else
    labels = [label for label, _ in FAMILIES[family]()]
    missing = set(labels) - set(figures)
    extra = set(figures) - set(labels)
    if missing or extra:
        print(f"collection does not match family {family}: {len(missing)} figures missing, "
              f"{len(extra)} labels not in the family")
        return 1
    if family == "dense":
        rows = {}
        for label, items in dense():
            beats = label.split()[1]
            row = rows.setdefault(beats, [0, 0, 0, set()])
            row[0] += 1
            row[1] += sum(isinstance(item, b3.Illegal) for item in items)
            row[2] += figures[label] > 0
            row[3].add(figures[label])
        print("beats streams illegal_blocks streams_with_cost lost_cycles_of_a_stream")
        for beats, (streams, blocks, costly, values) in rows.items():
            print(f"{beats} {streams} {blocks} {costly} {min(values)}-{max(values)}")
        return 0
    if family in ("probes", "floors", "floorruns"):
        # Cost of a probe of b beats: its figure less that with 0 beats at the same place
        costs = {}
        for label, value in figures.items():
            _, *place, beats = label.split()
            costs.setdefault(tuple(place), {})[int(beats)] = value
        by_beats = {}
        thresholds = {}
        for place, row in costs.items():
            for beats, value in row.items():
                by_beats.setdefault(beats, []).append(value - row[0])
            costly = [beats for beats, value in sorted(row.items()) if value > row[0]]
            thresholds[place] = costly[0] if costly else None
        print("probe places with_cost cost_cycles")
        for beats in sorted(by_beats):
            values = by_beats[beats]
            spent = sorted({value for value in values if value})
            print(f"{beats} {len(values)} {sum(value > 0 for value in values)} "
                  f"{','.join(map(str, spent)) or '-'}")
        counts = {}
        for place, threshold in thresholds.items():
            counts[threshold] = counts.get(threshold, 0) + 1
        print("threshold places")
        for threshold in sorted(counts, key=lambda t: 99 if t is None else t):
            print(f"{'none' if threshold is None else threshold} {counts[threshold]}")
        if family == "floors":
            by_gap = {}
            for (seed, gap), threshold in thresholds.items():
                by_gap.setdefault(int(gap), set()).add(threshold)
            print("gap thresholds")
            for gap in sorted(by_gap):
                found = sorted(by_gap[gap], key=lambda t: 99 if t is None else t)
                print(f"{gap} {','.join('none' if t is None else str(t) for t in found)}")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "collect", "summary"])
    parser.add_argument("folder", help="folder of the batches, outside the repository, or for summary"
                        " the output of collect")
    parser.add_argument("--family", action="append", choices=sorted(FAMILIES),
                        help="measurements to write, runs and singles if not given")
    options = parser.parse_args()
    if options.mode == "write":
        write(options.folder, options.family or ["runs", "singles"])
        return 0
    if options.mode == "summary":
        if not options.family or len(options.family) != 1:
            parser.error("summary takes one --family")
        return summary(options.family[0], options.folder)
    return collect(options.folder)


if __name__ == "__main__":
    sys.exit(main())
