#!/usr/bin/env python3
"""Measurement folders for the illegal-size bench: runs of illegal blocks and single long ones."""

import argparse
import os
import random
import re
import shutil
import sys
import zlib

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


FAMILIES = {"runs": runs, "singles": singles, "triples": triples, "streams": streams, "cuts": cuts}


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
            b3.write_case(batch, slot, b3.case_commands(rng, blocks))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "collect"])
    parser.add_argument("folder", help="folder of the batches, outside the repository")
    parser.add_argument("--family", action="append", choices=sorted(FAMILIES),
                        help="measurements to write, runs and singles if not given")
    options = parser.parse_args()
    if options.mode == "write":
        write(options.folder, options.family or ["runs", "singles"])
        return 0
    return collect(options.folder)


if __name__ == "__main__":
    sys.exit(main())
