"""Bit-exact reference model of the compound mask search unit."""

from dataclasses import dataclass, field

MASK_MASTER_SIZE = 64
WEDGE_TYPES = 16
TILES = 8

SIZES = [(8, 8), (8, 16), (16, 8), (16, 16), (16, 32), (32, 16), (32, 32), (8, 32), (32, 8)]

WEDGE_HORIZONTAL = 0
WEDGE_VERTICAL = 1
WEDGE_OBLIQUE27 = 2
WEDGE_OBLIQUE63 = 3
WEDGE_OBLIQUE117 = 4
WEDGE_OBLIQUE153 = 5

II_DC = 0
II_V = 1
II_H = 2
II_SMOOTH = 3

KIND_COMPOUND = 0
KIND_INTER_INTRA = 1

ERR_FRAMING = 1 << 0
ERR_SIZE = 1 << 1
ERR_II_SIZE = 1 << 2

REG_WEDGE_EN = 2
REG_ERRORS = 4
WEDGE_EN_DEFAULT = 0xFFFF

# Distance weight pairs, weakest first
DIST_PAIRS = [(9, 7), (11, 5), (12, 4), (13, 3)]
AVERAGE_MASK = 32

# Master templates, typed in from the AV1 Bitstream and Decoding Process
# Specification, section 7.11.3.11 Wedge mask process (Wedge_Master_Oblique_Even,
# Wedge_Master_Oblique_Odd, Wedge_Master_Vertical)
WEDGE_MASTER_OBLIQUE_EVEN = (
    [0] * 28
    + [1, 4, 11, 27, 46, 58, 62, 63]
    + [64] * 28
)
WEDGE_MASTER_OBLIQUE_ODD = (
    [0] * 28
    + [1, 2, 6, 18, 37, 53, 60, 63]
    + [64] * 28
)
WEDGE_MASTER_VERTICAL = (
    [0] * 29
    + [2, 7, 21, 43, 57, 62]
    + [64] * 29
)

# Wedge codebooks (direction, xoff, yoff), typed in from the AV1 Bitstream and
# Decoding Process Specification, section 7.11.3.11 Wedge mask process
# (Wedge_Codebook)
_CODEBOOK_TAIL = [
    (WEDGE_OBLIQUE27, 4, 2), (WEDGE_OBLIQUE27, 4, 6),
    (WEDGE_OBLIQUE153, 4, 2), (WEDGE_OBLIQUE153, 4, 6),
    (WEDGE_OBLIQUE63, 2, 4), (WEDGE_OBLIQUE63, 6, 4),
    (WEDGE_OBLIQUE117, 2, 4), (WEDGE_OBLIQUE117, 6, 4),
]
_CODEBOOK_HEAD = [
    (WEDGE_OBLIQUE27, 4, 4), (WEDGE_OBLIQUE63, 4, 4),
    (WEDGE_OBLIQUE117, 4, 4), (WEDGE_OBLIQUE153, 4, 4),
]
WEDGE_CODEBOOK = {
    "heqw": _CODEBOOK_HEAD + [
        (WEDGE_HORIZONTAL, 4, 2), (WEDGE_HORIZONTAL, 4, 6),
        (WEDGE_VERTICAL, 2, 4), (WEDGE_VERTICAL, 6, 4),
    ] + _CODEBOOK_TAIL,
    "hgtw": _CODEBOOK_HEAD + [
        (WEDGE_HORIZONTAL, 4, 2), (WEDGE_HORIZONTAL, 4, 4),
        (WEDGE_HORIZONTAL, 4, 6), (WEDGE_VERTICAL, 4, 4),
    ] + _CODEBOOK_TAIL,
    "hltw": _CODEBOOK_HEAD + [
        (WEDGE_VERTICAL, 2, 4), (WEDGE_VERTICAL, 4, 4),
        (WEDGE_VERTICAL, 6, 4), (WEDGE_HORIZONTAL, 4, 4),
    ] + _CODEBOOK_TAIL,
}

# Smooth inter-intra weights, typed in from the AV1 Bitstream and Decoding
# Process Specification, section 7.11.3.13 Intra mode variant mask process
# (Ii_Weights_1d)
II_WEIGHTS_1D = [
    60, 58, 56, 54, 52, 50, 48, 47, 45, 44, 42, 41, 39, 38, 37, 35,
    34, 33, 32, 31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 22, 21, 20,
    19, 19, 18, 18, 17, 16, 16, 15, 15, 14, 14, 13, 13, 12, 12, 12,
    11, 11, 10, 10, 10, 9, 9, 9, 8, 8, 8, 8, 7, 7, 7, 7,
    6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 4, 4, 4, 4, 4, 4,
    4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
]
MAX_SB_SIZE = 128

# Inter-intra is defined up to 32x32 with an aspect of at most 2:1
INTER_INTRA_ILLEGAL = (7, 8)


def legal_size(code):
    return 0 <= code < len(SIZES)


def block_words(code):
    width, height = SIZES[code]
    return width * height // 4


def codebook_class(code):
    width, height = SIZES[code]
    if width < height:
        return "hgtw"
    if width > height:
        return "hltw"
    return "heqw"


def _clip(value, low, high):
    return max(low, min(high, value))


# Master masks

def _shift_copy(source, shift):
    # Positive shift moves the row right and repeats the first entry on the left
    size = len(source)
    if shift >= 0:
        return [source[0]] * shift + source[:size - shift]
    shift = -shift
    return source[shift:] + [source[-1]] * shift


def build_masters_av1():
    """Master masks as the AV1 wedge mask process builds them.

    Rows of the oblique-63 master are shift-copies of the even and odd
    templates, one step less shift every two rows. The other obliques are its
    transpose and complements, and the horizontal master is the transpose of
    the vertical one. Returns {direction: 64 rows of 64 weights}.
    """
    size = MASK_MASTER_SIZE
    masters = {direction: [[0] * size for _ in range(size)] for direction in range(6)}

    shift = size // 4
    for i in range(0, size, 2):
        masters[WEDGE_OBLIQUE63][i] = _shift_copy(WEDGE_MASTER_OBLIQUE_EVEN, shift)
        shift -= 1
        masters[WEDGE_OBLIQUE63][i + 1] = _shift_copy(WEDGE_MASTER_OBLIQUE_ODD, shift)
        masters[WEDGE_VERTICAL][i] = list(WEDGE_MASTER_VERTICAL)
        masters[WEDGE_VERTICAL][i + 1] = list(WEDGE_MASTER_VERTICAL)

    for i in range(size):
        for j in range(size):
            weight = masters[WEDGE_OBLIQUE63][i][j]
            masters[WEDGE_OBLIQUE27][j][i] = weight
            masters[WEDGE_OBLIQUE117][i][size - 1 - j] = 64 - weight
            masters[WEDGE_OBLIQUE153][size - 1 - j][i] = 64 - weight
            masters[WEDGE_HORIZONTAL][j][i] = masters[WEDGE_VERTICAL][i][j]
    return masters


def build_masters_closed_form():
    """Master masks from the closed form used by the tile's mask generator."""
    size = MASK_MASTER_SIZE

    def oblique63(i, j):
        template = WEDGE_MASTER_OBLIQUE_EVEN if i % 2 == 0 else WEDGE_MASTER_OBLIQUE_ODD
        return template[_clip(j - 16 + (i + 1) // 2, 0, size - 1)]

    def entry(direction, r, c):
        if direction == WEDGE_OBLIQUE63:
            return oblique63(r, c)
        if direction == WEDGE_OBLIQUE27:
            return oblique63(c, r)
        if direction == WEDGE_OBLIQUE117:
            return 64 - oblique63(r, size - 1 - c)
        if direction == WEDGE_OBLIQUE153:
            return 64 - oblique63(c, size - 1 - r)
        if direction == WEDGE_VERTICAL:
            return WEDGE_MASTER_VERTICAL[c]
        return WEDGE_MASTER_VERTICAL[r]

    return {direction: [[entry(direction, r, c) for c in range(size)] for r in range(size)]
            for direction in range(6)}


MASTERS = build_masters_av1()


# Wedge masks

def _wedge_view(code, index):
    width, height = SIZES[code]
    direction, xoff, yoff = WEDGE_CODEBOOK[codebook_class(code)][index]
    row0 = MASK_MASTER_SIZE // 2 - ((yoff * height) >> 3)
    col0 = MASK_MASTER_SIZE // 2 - ((xoff * width) >> 3)
    master = MASTERS[direction]
    return [master[row0 + row][col0:col0 + width] for row in range(height)]


def wedge_sign_flip(code, index):
    """WedgeSignFlip: 1 when the rounded mean of the master view's first row
    and first column is below 32."""
    width, height = SIZES[code]
    view = _wedge_view(code, index)
    total = sum(view[0]) + sum(view[row][0] for row in range(1, height))
    count = width + height - 1
    average = (total + count // 2) // count
    return 1 if average < 32 else 0


_WEDGE_CACHE = {}


def wedge_mask(code, index, sign=0):
    """Flat raster list of P0 weights for a wedge of the given size code."""
    key = (code, index, sign)
    if key not in _WEDGE_CACHE:
        view = _wedge_view(code, index)
        flat = [weight for row in view for weight in row]
        if sign ^ wedge_sign_flip(code, index):
            flat = [64 - weight for weight in flat]
        _WEDGE_CACHE[key] = flat
    return _WEDGE_CACHE[key]


# Slot masks

def diffwtd_weight(abs_d):
    """DIFFWTD_38 weight of P0.

    This is the rule of the AV1 Bitstream and Decoding Process Specification,
    section 7.11.3.12 Difference weight mask process, with InterPostRound = 0
    because the unit sees rounded 10-bit samples.
    """
    return min(64, 38 + (((abs_d + 2) >> 2) >> 4))


def inter_intra_mask(code, mode):
    width, height = SIZES[code]
    scale = MAX_SB_SIZE // max(width, height)
    mask = []
    for row in range(height):
        for col in range(width):
            if mode == II_V:
                mask.append(II_WEIGHTS_1D[row * scale])
            elif mode == II_H:
                mask.append(II_WEIGHTS_1D[col * scale])
            elif mode == II_SMOOTH:
                mask.append(II_WEIGHTS_1D[min(row, col) * scale])
            else:
                mask.append(32)
    return mask


# Sums

@dataclass
class Block:
    """Residuals of one block in raster order."""
    code: int
    r1: list
    d: list

    def __post_init__(self):
        self.r1d = [a * b for a, b in zip(self.r1, self.d)]
        self.d2 = [b * b for b in self.d]


def block_from_pixels(code, source, pred0, pred1):
    r1 = [s - p1 for s, p1 in zip(source, pred1)]
    d = [p1 - p0 for p0, p1 in zip(pred0, pred1)]
    return Block(code, r1, d)


def mask_sums(block, mask):
    """(sum m*r1*d, sum m*d^2, sum m^2*d^2) of one mask."""
    mrd = sum(m * v for m, v in zip(mask, block.r1d))
    md2 = sum(m * v for m, v in zip(mask, block.d2))
    m2d2 = sum(m * m * v for m, v in zip(mask, block.d2))
    return mrd, md2, m2d2


def unmasked_sums(block):
    """(sum r1^2, sum r1*d, sum d^2)."""
    return sum(v * v for v in block.r1), sum(block.r1d), sum(block.d2)


def tile_sums(block, tile_id):
    """Sums of mask slots 0 and 1 of a tile: sign-0 wedges 2t and 2t+1."""
    return [mask_sums(block, wedge_mask(block.code, 2 * tile_id + slot, 0)) for slot in range(2)]


def slot_sums(block, kind, ii_mode):
    """Sums of the top slot: difference-weighted in a compound pass,
    smooth inter-intra in an inter-intra pass."""
    if kind == KIND_INTER_INTRA:
        mask = inter_intra_mask(block.code, ii_mode)
    else:
        mask = [diffwtd_weight(abs(v)) for v in block.d]
    return mask_sums(block, mask)


# Scores

def sse(sum_r1sq, mrd, m2d2):
    """Rounded SSE of a mask, unsigned and never clamped."""
    return (4096 * sum_r1sq + 128 * mrd + m2d2 + 2048) >> 12


def flipped_sums(sums, unmasked):
    """Sums of the mask 64 - m from those of m and the unmasked sums."""
    mrd, md2, m2d2 = sums
    _, sum_r1d, sum_d2 = unmasked
    return (64 * sum_r1d - mrd,
            64 * sum_d2 - md2,
            4096 * sum_d2 - 128 * md2 + m2d2)


def sign_sses(sums, unmasked):
    """SSE of sign 0 and sign 1 of a mask."""
    flipped = flipped_sums(sums, unmasked)
    return (sse(unmasked[0], sums[0], sums[2]),
            sse(unmasked[0], flipped[0], flipped[2]))


def constant_mask_sse(weight, unmasked):
    sum_r1sq, sum_r1d, sum_d2 = unmasked
    return sse(sum_r1sq, weight * sum_r1d, weight * weight * sum_d2)


def dist_masks(dist_order):
    """P0 weights of the four distance pairs, weakest first."""
    if dist_order:
        return [4 * larger for larger, _ in DIST_PAIRS]
    return [4 * smaller for _, smaller in DIST_PAIRS]


def best_wedge(wedge_sses, wedge_en, kind):
    """(valid, index, sign, sse) of the best enabled wedge.

    Candidates are walked in index order and sign 0 before sign 1, and only a
    strictly lower SSE replaces the best, so ties go to the lower index and
    then to sign 0. Sign 1 is no candidate in an inter-intra pass.
    """
    best = (0, 0, 0, 0)
    for index in range(WEDGE_TYPES):
        if not (wedge_en >> index) & 1:
            continue
        signs = (0,) if kind == KIND_INTER_INTRA else (0, 1)
        for sign in signs:
            value = wedge_sses[index][sign]
            if best[0] == 0 or value < best[3]:
                best = (1, index, sign, value)
    return best


@dataclass
class Record:
    tag: int
    bsize: int
    kind: int
    err: int
    wedge_valid: int = 0
    wedge_index: int = 0
    wedge_sign: int = 0
    wedge_sse: int = 0
    mask_sign: int = 0
    mask_sse: int = 0
    dist_sse: list = field(default_factory=lambda: [0, 0, 0, 0])
    avg_sse: int = 0


def score_block(block, kind, ii_mode, dist_order, tag, wedge_en, err=0):
    """Record of a legal block.

    The kind is the kind as scored, so an inter-intra header on 8x32 or 32x8
    must be demoted by the caller.
    """
    unmasked = unmasked_sums(block)

    wedge_sses = [sign_sses(mask_sums(block, wedge_mask(block.code, index, 0)), unmasked)
                  for index in range(WEDGE_TYPES)]
    valid, index, sign, wedge_value = best_wedge(wedge_sses, wedge_en, kind)

    slot = sign_sses(slot_sums(block, kind, ii_mode), unmasked)
    if kind == KIND_INTER_INTRA or slot[0] <= slot[1]:
        mask_sign, mask_value = 0, slot[0]
    else:
        mask_sign, mask_value = 1, slot[1]

    return Record(tag=tag, bsize=block.code, kind=kind, err=err,
                  wedge_valid=valid, wedge_index=index, wedge_sign=sign, wedge_sse=wedge_value,
                  mask_sign=mask_sign, mask_sse=mask_value,
                  dist_sse=[constant_mask_sse(m, unmasked) for m in dist_masks(dist_order)],
                  avg_sse=constant_mask_sse(AVERAGE_MASK, unmasked))


# Load port words

def pack_pixels(pixels):
    """ld_data of one beat from four (S, P0, P1) samples."""
    data = 0
    for i, (source, pred0, pred1) in enumerate(pixels):
        data |= (source | pred0 << 10 | pred1 << 20) << (30 * i)
    return data


def unpack_pixels(data):
    pixels = []
    for i in range(4):
        word = (data >> (30 * i)) & ((1 << 30) - 1)
        pixels.append((word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF))
    return pixels


# Command stream

@dataclass
class Beat:
    data: int
    sop: int = 0
    eop: int = 0
    bsize: int = 0
    kind: int = 0
    ii_mode: int = 0
    dist_order: int = 0
    tag: int = 0
    idle: int = 0


@dataclass
class RegisterWrite:
    address: int
    data: int


@dataclass
class WaitConfig:
    pass


@dataclass
class Idle:
    cycles: int


@dataclass
class End:
    pass


class _OpenBlock:
    def __init__(self, beat, wedge_en):
        self.header = beat
        self.wedge_en = wedge_en
        self.words = []
        self.err = 0


def _close(block, errors):
    """Score a legal block, padding missing words with zero residuals."""
    header = block.header
    width, height = SIZES[header.bsize]
    r1 = []
    d = []
    for data in block.words:
        for source, pred0, pred1 in unpack_pixels(data):
            r1.append(source - pred1)
            d.append(pred1 - pred0)
    r1 += [0] * (width * height - len(r1))
    d += [0] * (width * height - len(d))

    kind = header.kind
    err = block.err
    if kind == KIND_INTER_INTRA and header.bsize in INTER_INTRA_ILLEGAL:
        kind = KIND_COMPOUND
        err = 1
        errors |= ERR_II_SIZE
    record = score_block(Block(header.bsize, r1, d), kind, header.ii_mode, header.dist_order,
                         header.tag, block.wedge_en, err)
    return record, errors


def run_stream(commands):
    """Records in order and the sticky ERRORS value of a command stream.

    Framing as the load port applies it:
    - ld_sop starts a block and samples the header and WEDGE_EN.
    - The block ends at its last counted beat; ld_eop low there sets res_err
      and FRAMING.
    - ld_eop before the count, or a new ld_sop, ends it early with zero
      residuals padded in, res_err and FRAMING. A legal ld_sop beat that
      also has ld_eop is such an early end with one word.
    - Beats outside a block (past the count, or without ld_sop while idle)
      are dropped and set FRAMING only.
    - An illegal size gives a record with no scores, res_err and SIZE, and
      its beats are dropped up to ld_eop (inclusive) or the next ld_sop
      without further errors. Its record carries the header's size code and
      kind as received.
    - An inter-intra 8x32 or 32x8 block is scored as compound with res_err
      and II_SIZE.
    Register writes take effect at once (WEDGE_EN; ERRORS write 1 to clear).
    A block still open at the end of the stream is an error of the stream.
    """
    records = []
    errors = 0
    wedge_en = WEDGE_EN_DEFAULT
    current = None
    dropping = False

    for command in commands:
        if isinstance(command, RegisterWrite):
            if command.address == REG_WEDGE_EN:
                wedge_en = command.data & 0xFFFF
            elif command.address == REG_ERRORS:
                errors &= ~command.data & 0x7
            continue
        if isinstance(command, End):
            break
        if not isinstance(command, Beat):
            continue

        beat = command
        if beat.sop:
            if current is not None:
                current.err = 1
                errors |= ERR_FRAMING
                record, errors = _close(current, errors)
                records.append(record)
                current = None
            dropping = False

            if not legal_size(beat.bsize):
                records.append(Record(tag=beat.tag, bsize=beat.bsize, kind=beat.kind, err=1))
                errors |= ERR_SIZE
                dropping = not beat.eop
                continue
            current = _OpenBlock(beat, wedge_en)

        elif dropping:
            dropping = not beat.eop
            continue

        elif current is None:
            errors |= ERR_FRAMING
            continue

        current.words.append(beat.data)
        count = block_words(current.header.bsize)
        if len(current.words) == count or beat.eop:
            if len(current.words) < count or not beat.eop:
                current.err = 1
                errors |= ERR_FRAMING
            record, errors = _close(current, errors)
            records.append(record)
            current = None

    if current is not None:
        raise ValueError("stream ends inside a block")
    return records, errors
