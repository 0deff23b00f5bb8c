"""Unit tests of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cms_model as model  # noqa: E402
import gen_vectors  # noqa: E402


def random_block(rng, code, limit=1023):
    width, height = model.SIZES[code]
    count = width * height
    return model.Block(code,
                       [rng.randint(-limit, limit) for _ in range(count)],
                       [rng.randint(-limit, limit) for _ in range(count)])


def direct_sse(block, mask):
    total = sum((64 * r1 + m * d) ** 2 for m, r1, d in zip(mask, block.r1, block.d))
    return (total + 2048) >> 12


def legal_block(code, pixel=(500, 400, 450), tag=0, kind=0, ii_mode=0, dist_order=0):
    width, height = model.SIZES[code]
    count = width * height
    source = [pixel[0]] * count
    pred0 = [pixel[1]] * count
    pred1 = [pixel[2]] * count
    return gen_vectors.block_beats(code, (source, pred0, pred1), tag, kind, ii_mode, dist_order)


def expected_record(code, pixel=(500, 400, 450), tag=0, kind=0, err=0, words=None):
    width, height = model.SIZES[code]
    count = width * height
    received = count if words is None else 4 * words
    r1 = [pixel[0] - pixel[2]] * received + [0] * (count - received)
    d = [pixel[2] - pixel[1]] * received + [0] * (count - received)
    return model.score_block(model.Block(code, r1, d), kind, 0, 0, tag,
                             model.WEDGE_EN_DEFAULT, err)


class MaskTables(unittest.TestCase):

    def test_templates_are_antisymmetric(self):
        even = model.WEDGE_MASTER_OBLIQUE_EVEN
        odd = model.WEDGE_MASTER_OBLIQUE_ODD
        vertical = model.WEDGE_MASTER_VERTICAL
        self.assertEqual([len(even), len(odd), len(vertical)], [64, 64, 64])
        for i in range(64):
            self.assertEqual(even[i] + odd[63 - i], 64, i)
        for i in range(64):
            self.assertEqual(vertical[i] + vertical[63 - i], 64, i)

    def test_inter_intra_weights(self):
        weights = model.II_WEIGHTS_1D
        self.assertEqual(len(weights), 128)
        self.assertEqual(weights[0], 60)
        self.assertEqual(weights[-1], 1)
        self.assertTrue(all(a >= b for a, b in zip(weights, weights[1:])))

    def test_closed_form_masters(self):
        built = model.build_masters_av1()
        closed = model.build_masters_closed_form()
        for direction in range(6):
            self.assertEqual(built[direction], closed[direction], direction)

    def test_oblique_master_point_symmetry(self):
        # The oblique edge passes through the master's centre, so opposite
        # weights add up to 64; swapped or shifted templates break this.
        master = model.build_masters_av1()[model.WEDGE_OBLIQUE63]
        for i in range(64):
            for j in range(64):
                self.assertEqual(master[i][j] + master[63 - i][63 - j], 64, (i, j))

    def test_oblique_edge_is_monotone_down_the_rows(self):
        master = model.build_masters_av1()[model.WEDGE_OBLIQUE63]
        for i in range(63):
            for j in range(64):
                self.assertLessEqual(master[i][j], master[i + 1][j], (i, j))

    def test_oblique_rows_shift(self):
        master = model.build_masters_av1()[model.WEDGE_OBLIQUE63]
        self.assertEqual(master[0][16:24], model.WEDGE_MASTER_OBLIQUE_EVEN[0:8])
        self.assertEqual(master[63][0], model.WEDGE_MASTER_OBLIQUE_ODD[16])

    def test_wedge_sign_flip(self):
        # Expected flip signs by size code, index 0 first
        expected = {
            0: "1111111111011101", 1: "1111011111011101", 2: "1111011111011101",
            3: "1111111111011101", 4: "1111011111011101", 5: "1111011111011101",
            6: "1111111111011101", 7: "1111011101011101", 8: "1111011111010101",
        }
        for code, flips in expected.items():
            found = "".join(str(model.wedge_sign_flip(code, index)) for index in range(16))
            self.assertEqual(found, flips, model.SIZES[code])

    def test_sign0_weights_p0_at_top_left(self):
        for code, (width, height) in enumerate(model.SIZES):
            for index in range(16):
                mask = model.wedge_mask(code, index, 0)
                edge = mask[:width] + [mask[row * width] for row in range(1, height)]
                count = width + height - 1
                self.assertGreaterEqual((sum(edge) + count // 2) // count, 32, (code, index))

    def test_wedge_masks_in_range_and_complementary(self):
        for code, (width, height) in enumerate(model.SIZES):
            for index in range(16):
                sign0 = model.wedge_mask(code, index, 0)
                sign1 = model.wedge_mask(code, index, 1)
                self.assertEqual(len(sign0), width * height)
                self.assertTrue(all(0 <= m <= 64 for m in sign0))
                self.assertEqual(sign1, [64 - m for m in sign0])

    def test_wedges_of_a_size_differ(self):
        for code in range(len(model.SIZES)):
            masks = {tuple(model.wedge_mask(code, index, 0)) for index in range(16)}
            self.assertEqual(len(masks), 16, model.SIZES[code])

    def test_diffwtd_rounding(self):
        for abs_d, weight in [(0, 38), (61, 38), (62, 39), (63, 39), (64, 39), (1023, 54)]:
            self.assertEqual(model.diffwtd_weight(abs_d), weight, abs_d)

    def test_inter_intra_masks(self):
        # 8x8 steps 16 entries a row, 32x16 and 32x32 step 4
        self.assertEqual(model.inter_intra_mask(0, model.II_DC), [32] * 64)
        vertical = model.inter_intra_mask(0, model.II_V)
        self.assertEqual(vertical[8:16], [model.II_WEIGHTS_1D[16]] * 8)
        horizontal = model.inter_intra_mask(5, model.II_H)
        self.assertEqual(horizontal[32 + 3], model.II_WEIGHTS_1D[12])
        smooth = model.inter_intra_mask(6, model.II_SMOOTH)
        self.assertEqual(smooth[5 * 32 + 9], model.II_WEIGHTS_1D[20])
        self.assertEqual(smooth[31 * 32 + 31], model.II_WEIGHTS_1D[124])

    def test_distance_weights(self):
        self.assertEqual(model.dist_masks(1), [36, 44, 48, 52])
        self.assertEqual(model.dist_masks(0), [28, 20, 16, 12])


class Arithmetic(unittest.TestCase):

    def test_flipped_sign_closed_form(self):
        rng = random.Random(11)
        for code in range(len(model.SIZES)):
            block = random_block(rng, code)
            unmasked = model.unmasked_sums(block)
            masks = [model.wedge_mask(code, rng.randrange(16), 0),
                     [model.diffwtd_weight(abs(d)) for d in block.d],
                     [rng.randint(0, 64) for _ in block.d]]
            for mask in masks:
                flipped = model.flipped_sums(model.mask_sums(block, mask), unmasked)
                direct = model.mask_sums(block, [64 - m for m in mask])
                self.assertEqual(flipped, direct)

    def test_sse_against_pixels(self):
        rng = random.Random(12)
        for code in range(len(model.SIZES)):
            for limit in (3, 1023):
                block = random_block(rng, code, limit)
                unmasked = model.unmasked_sums(block)
                for index in range(16):
                    mask = model.wedge_mask(code, index, 0)
                    sse0, sse1 = model.sign_sses(model.mask_sums(block, mask), unmasked)
                    self.assertEqual(sse0, direct_sse(block, mask))
                    self.assertEqual(sse1, direct_sse(block, [64 - m for m in mask]))

    def test_record_against_pixels(self):
        rng = random.Random(13)
        block = random_block(rng, 3)
        record = model.score_block(block, 0, 0, 1, 5, 0xFFFF)
        every = [(direct_sse(block, model.wedge_mask(3, index, sign)), index, sign)
                 for index in range(16) for sign in range(2)]
        self.assertEqual(min(every), (record.wedge_sse, record.wedge_index, record.wedge_sign))
        diffwtd = [model.diffwtd_weight(abs(d)) for d in block.d]
        self.assertEqual(record.mask_sse, min(direct_sse(block, diffwtd),
                                              direct_sse(block, [64 - m for m in diffwtd])))
        self.assertEqual(record.dist_sse, [direct_sse(block, [m] * 256) for m in (36, 44, 48, 52)])
        self.assertEqual(record.avg_sse, direct_sse(block, [32] * 256))

    def test_sse_rounds_half_up(self):
        d = [0] * 64
        d[5] = 1
        d[40] = -1
        block = model.Block(0, [0] * 64, d)
        self.assertEqual(model.constant_mask_sse(32, model.unmasked_sums(block)), 1)
        self.assertEqual(model.constant_mask_sse(31, model.unmasked_sums(block)), 0)

    def test_wide_sse_is_not_clamped(self):
        block = model.Block(6, [1023] * 1024, [1023] * 1024)
        unmasked = model.unmasked_sums(block)
        value = model.constant_mask_sse(64, unmasked)
        self.assertEqual(value, 4 * 1023 * 1023 * 1024)
        self.assertGreater(value, (1 << 31) - 1)
        self.assertEqual(model.sse((1 << 33) + 5, 0, 0), (1 << 33) + 5)
        wedge = model.sign_sses(model.mask_sums(block, model.wedge_mask(6, 0, 0)), unmasked)
        self.assertEqual(wedge[0], direct_sse(block, model.wedge_mask(6, 0, 0)))
        self.assertEqual(gen_vectors.encode_record(model.Record(0, 0, 0, 0, avg_sse=value)), value)

    def test_tile_sums_fit_accumulator(self):
        block = model.Block(6, [-1023] * 1024, [1023] * 1024)
        for tile in range(model.TILES):
            for sums in model.tile_sums(block, tile):
                self.assertTrue(all(-(1 << 43) <= value < (1 << 43) for value in sums))

    def test_d_zero_gives_exact_average(self):
        rng = random.Random(14)
        r1 = [rng.randint(-1023, 1023) for _ in range(256)]
        block = model.Block(3, r1, [0] * 256)
        record = model.score_block(block, 0, 0, 0, 0, 0xFFFF)
        exact = sum(v * v for v in r1)
        self.assertEqual(model.unmasked_sums(block)[0], exact)
        self.assertEqual(record.avg_sse, exact)
        self.assertEqual(record.dist_sse, [exact] * 4)
        self.assertEqual((record.wedge_sse, record.mask_sse), (exact, exact))


class Selection(unittest.TestCase):

    def test_all_equal_picks_index_0_sign_0(self):
        sses = [(7, 7)] * 16
        self.assertEqual(model.best_wedge(sses, 0xFFFF, 0), (1, 0, 0, 7))

    def test_lower_index_beats_sign(self):
        sses = [(9, 9)] * 16
        sses[3] = (9, 5)
        sses[5] = (5, 9)
        self.assertEqual(model.best_wedge(sses, 0xFFFF, 0), (1, 3, 1, 5))

    def test_same_index_prefers_sign_0(self):
        sses = [(9, 9)] * 16
        sses[6] = (4, 4)
        self.assertEqual(model.best_wedge(sses, 0xFFFF, 0), (1, 6, 0, 4))

    def test_enable_bits(self):
        sses = [(index + 10, index + 10) for index in range(16)]
        self.assertEqual(model.best_wedge(sses, 0x0000, 0), (0, 0, 0, 0))
        self.assertEqual(model.best_wedge(sses, 1 << 9, 0), (1, 9, 0, 19))
        self.assertEqual(model.best_wedge(sses, 0xF0F0, 0), (1, 4, 0, 14))

    def test_inter_intra_uses_sign_0_only(self):
        sses = [(9, 1)] * 16
        self.assertEqual(model.best_wedge(sses, 0xFFFF, 1), (1, 0, 0, 9))
        self.assertEqual(model.best_wedge(sses, 0xFFFF, 0), (1, 0, 1, 1))

    def test_zero_block_ties_everywhere(self):
        block = model.Block(0, [0] * 64, [0] * 64)
        record = model.score_block(block, 0, 0, 0, 0, 0xFFFF)
        self.assertEqual((record.wedge_valid, record.wedge_index, record.wedge_sign), (1, 0, 0))
        self.assertEqual((record.mask_sign, record.mask_sse, record.avg_sse), (0, 0, 0))

    def test_mask_slot_sign(self):
        # d large and of one size: m = 54, so sign 1 (10) suits r1 = -d/8
        block = model.Block(0, [-128] * 64, [1023] * 64)
        record = model.score_block(block, 0, 0, 0, 0, 0xFFFF)
        self.assertEqual(record.mask_sign, 1)
        inter_intra = model.score_block(block, 1, model.II_DC, 0, 0, 0xFFFF)
        self.assertEqual(inter_intra.mask_sign, 0)
        self.assertEqual(inter_intra.mask_sse, inter_intra.avg_sse)


class Framing(unittest.TestCase):

    def run_commands(self, commands):
        return model.run_stream(commands + [model.End()])

    def test_good_blocks(self):
        commands = legal_block(0, tag=1) + legal_block(6, tag=2) + legal_block(8, tag=3)
        records, errors = self.run_commands(commands)
        self.assertEqual(records, [expected_record(0, tag=1), expected_record(6, tag=2),
                                   expected_record(8, tag=3)])
        self.assertEqual(errors, 0)

    def test_early_eop(self):
        first = legal_block(3, pixel=(900, 100, 800), tag=1)[:10]
        first[-1].eop = 1
        records, errors = self.run_commands(first + legal_block(0, tag=2))
        self.assertEqual(records, [expected_record(3, (900, 100, 800), tag=1, err=1, words=10),
                                   expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def test_missing_eop_on_last_beat(self):
        first = legal_block(0, tag=1)
        first[-1].eop = 0
        records, errors = self.run_commands(first + legal_block(0, tag=2))
        self.assertEqual(records, [expected_record(0, tag=1, err=1), expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def test_surplus_beats(self):
        first = legal_block(0, tag=1)
        surplus = legal_block(0, pixel=(1, 2, 3))[:3]
        surplus[0].sop = 0
        records, errors = self.run_commands(first + surplus + legal_block(0, tag=2))
        self.assertEqual(records, [expected_record(0, tag=1), expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def test_beat_without_sop_while_idle(self):
        stray = legal_block(0)[1:2]
        records, errors = self.run_commands(stray + legal_block(0, tag=2))
        self.assertEqual(records, [expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def test_new_sop_mid_block(self):
        first = legal_block(1, pixel=(0, 1023, 0), tag=1)[:20]
        records, errors = self.run_commands(first + legal_block(2, tag=2))
        self.assertEqual(records, [expected_record(1, (0, 1023, 0), tag=1, err=1, words=20),
                                   expected_record(2, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def test_sop_with_eop_on_legal_size(self):
        first = legal_block(0, pixel=(7, 9, 11), tag=1)[:1]
        first[0].eop = 1
        records, errors = self.run_commands(first + legal_block(0, tag=2))
        self.assertEqual(records, [expected_record(0, (7, 9, 11), tag=1, err=1, words=1),
                                   expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_FRAMING)

    def illegal_block(self, beats, eop):
        block = legal_block(0, tag=9)[:beats]
        for beat in block:
            beat.bsize = 12
            beat.eop = 0
        block[-1].eop = eop
        return block

    def test_illegal_size_with_eop(self):
        commands = self.illegal_block(5, 1) + legal_block(0, tag=2)
        records, errors = self.run_commands(commands)
        self.assertEqual(records, [model.Record(tag=9, bsize=12, kind=0, err=1),
                                   expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_SIZE)

    def test_illegal_size_with_eop_then_stray(self):
        commands = self.illegal_block(5, 1) + legal_block(0)[1:2] + legal_block(0, tag=2)
        records, errors = self.run_commands(commands)
        self.assertEqual(len(records), 2)
        self.assertEqual(errors, model.ERR_SIZE | model.ERR_FRAMING)

    def test_illegal_size_without_eop(self):
        commands = self.illegal_block(40, 0) + legal_block(0, tag=2)
        records, errors = self.run_commands(commands)
        self.assertEqual(records, [model.Record(tag=9, bsize=12, kind=0, err=1),
                                   expected_record(0, tag=2)])
        self.assertEqual(errors, model.ERR_SIZE)

    def test_inter_intra_size(self):
        for code in (7, 8):
            commands = legal_block(code, tag=1, kind=1, ii_mode=model.II_SMOOTH) + legal_block(0, tag=2)
            records, errors = self.run_commands(commands)
            self.assertEqual(records, [expected_record(code, tag=1, kind=0, err=1),
                                       expected_record(0, tag=2)])
            self.assertEqual(errors, model.ERR_II_SIZE)

    def test_inter_intra_legal_size(self):
        records, errors = self.run_commands(legal_block(4, kind=1, ii_mode=model.II_V))
        self.assertEqual((records[0].kind, records[0].err, errors), (1, 0, 0))

    def test_wedge_enable_snapshot(self):
        commands = ([model.RegisterWrite(model.REG_WEDGE_EN, 0), model.WaitConfig()]
                    + legal_block(0, tag=1)
                    + [model.RegisterWrite(model.REG_WEDGE_EN, 1 << 12), model.WaitConfig()]
                    + legal_block(0, tag=2))
        records, _ = self.run_commands(commands)
        self.assertEqual(records[0].wedge_valid, 0)
        self.assertEqual((records[1].wedge_valid, records[1].wedge_index), (1, 12))

    def test_errors_write_one_to_clear(self):
        commands = legal_block(0)[1:2] + self.illegal_block(2, 1)
        _, errors = self.run_commands(commands)
        self.assertEqual(errors, model.ERR_FRAMING | model.ERR_SIZE)
        commands += [model.RegisterWrite(model.REG_ERRORS, model.ERR_FRAMING)]
        _, errors = self.run_commands(commands)
        self.assertEqual(errors, model.ERR_SIZE)

    def test_open_block_at_end_is_refused(self):
        with self.assertRaises(ValueError):
            self.run_commands(legal_block(0)[:3])


class VectorWords(unittest.TestCase):

    def test_record_fields(self):
        record = model.Record(tag=0xA5, bsize=8, kind=1, err=1, wedge_valid=1, wedge_index=0xC,
                              wedge_sign=1, wedge_sse=3, mask_sign=1, mask_sse=5,
                              dist_sse=[7, 11, 13, (1 << 34) - 1], avg_sse=17)
        word = gen_vectors.encode_record(record)
        self.assertEqual(word >> 251, 0xA5)
        self.assertEqual((word >> 247) & 0xF, 8)
        self.assertEqual((word >> 246) & 1, 1)
        self.assertEqual((word >> 245) & 1, 1)
        self.assertEqual((word >> 244) & 1, 1)
        self.assertEqual((word >> 240) & 0xF, 0xC)
        self.assertEqual((word >> 239) & 1, 1)
        self.assertEqual((word >> 205) & ((1 << 34) - 1), 3)
        self.assertEqual((word >> 204) & 1, 1)
        self.assertEqual((word >> 170) & ((1 << 34) - 1), 5)
        self.assertEqual((word >> 34) & ((1 << 34) - 1), 7)
        self.assertEqual((word >> 136) & ((1 << 34) - 1), (1 << 34) - 1)
        self.assertEqual(word & ((1 << 34) - 1), 17)

    def test_beat_fields(self):
        pixels = [(1, 2, 3), (1023, 0, 512), (4, 5, 6), (7, 8, 9)]
        beat = model.Beat(data=model.pack_pixels(pixels), sop=1, eop=0, bsize=5, kind=1,
                          ii_mode=2, dist_order=1, tag=0x3C, idle=200)
        word = gen_vectors.encode_command(beat)
        self.assertEqual(word >> 156, 0)
        self.assertEqual((word >> 148) & 0xFF, 200)
        self.assertEqual((word >> 142) & 0x3F, 0b10_0101)
        self.assertEqual((word >> 138) & 0xF, 0b1101)
        self.assertEqual((word >> 130) & 0xFF, 0x3C)
        self.assertEqual((word >> 30) & 0x3FF, 1023)
        self.assertEqual((word >> 50) & 0x3FF, 512)
        self.assertEqual(model.unpack_pixels(word & ((1 << 120) - 1)), pixels)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def decode_command(word):
    op = word >> 156
    if op == gen_vectors.OP_BEAT:
        return model.Beat(data=word & ((1 << 120) - 1), idle=(word >> 148) & 0xFF,
                          sop=(word >> 147) & 1, eop=(word >> 146) & 1,
                          bsize=(word >> 142) & 0xF, kind=(word >> 141) & 1,
                          ii_mode=(word >> 139) & 3, dist_order=(word >> 138) & 1,
                          tag=(word >> 130) & 0xFF)
    if op == gen_vectors.OP_WRITE:
        return model.RegisterWrite((word >> 128) & 0xF, word & 0xFFFFFFFF)
    if op == gen_vectors.OP_WAIT_CONFIG:
        return model.WaitConfig()
    if op == gen_vectors.OP_IDLE:
        return model.Idle(word & 0xFFFFFFFF)
    return model.End()


class VectorFiles(unittest.TestCase):
    """The files under tests/cases must match the model as it stands."""

    def test_top_scenarios(self):
        for name, _ in gen_vectors.SCENARIOS:
            base = os.path.join(gen_vectors.TOP_DIR, name)
            header, commands = read_hex(base + "_cmd.hex")
            self.assertEqual(header, gen_vectors.HEADER.strip())
            _, records = read_hex(base + "_rec.hex")
            _, meta = read_hex(base + "_meta.hex")
            found, errors = model.run_stream([decode_command(word) for word in commands])
            self.assertEqual(meta, [len(commands), len(records), errors], name)
            self.assertEqual([gen_vectors.encode_record(r) for r in found], records, name)
            self.assertIsInstance(decode_command(commands[-1]), model.End)

    def test_tile_vectors(self):
        _, beats = read_hex(os.path.join(gen_vectors.TILE_DIR, "beats.hex"))
        _, sums = read_hex(os.path.join(gen_vectors.TILE_DIR, "sums.hex"))
        _, meta = read_hex(os.path.join(gen_vectors.TILE_DIR, "meta.hex"))
        self.assertEqual(meta, [len(beats), len(sums) // 8])

        def signed(value, width):
            return value - (1 << width) if value >> (width - 1) else value

        # Rebuild each block from its beats and check every eighth block in full
        block = 0
        r1d = []
        d2 = []
        for word in beats:
            first = word >> 97 & 1
            if first:
                self.assertEqual(r1d, [])
            code = word >> 92 & 0xF
            r1d += [signed(word >> 40 & 0x1FFFFF, 21), signed(word >> 61 & 0x1FFFFF, 21)]
            d2 += [word & 0xFFFFF, word >> 20 & 0xFFFFF]
            width, _ = model.SIZES[code]
            self.assertEqual((word >> 87 & 0x1F, word >> 82 & 0x1F),
                             ((len(d2) - 2) % width, (len(d2) - 2) // width))
            if not word >> 96 & 1:
                continue
            self.assertEqual(len(d2), width * model.SIZES[code][1])
            if block % 8 == 0:
                for tile in range(model.TILES):
                    word_sums = sums[8 * block + tile]
                    for slot in range(2):
                        mask = model.wedge_mask(code, 2 * tile + slot, 0)
                        expected = (sum(m * v for m, v in zip(mask, r1d)),
                                    sum(m * v for m, v in zip(mask, d2)),
                                    sum(m * m * v for m, v in zip(mask, d2)))
                        found = tuple(signed(word_sums >> (88 * part + 44 * slot)
                                             & ((1 << 44) - 1), 44) for part in range(3))
                        self.assertEqual(found, expected)
            block += 1
            r1d = []
            d2 = []
        self.assertEqual(block, meta[1])


if __name__ == "__main__":
    unittest.main()
