# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lmc_model as lmc


class Picture:
    """Full-resolution picture given directly, clamped like a Reference."""

    def __init__(self, function, width=24, height=24):
        self.width = width
        self.height = height
        self.rows = [[function(x, y) for x in range(width)] for y in range(height)]

    def sample(self, x, y):
        return self.rows[lmc.clamp(y, 0, self.height - 1)][lmc.clamp(x, 0, self.width - 1)]


def all_codes(code, scale=0):
    record = 0
    for n in range(16):
        record |= code << (2 * n)
    return (scale << 32) | record


def three_rows(above, middle, below, width=8, code=2, scale=0):
    """Reference of three rows; each row gives its first two stored pixels."""
    stored = [list(row) + [0] * (width // 2 - len(row)) for row in (above, middle, below)]
    return lmc.Reference(width, 3, stored, [[all_codes(code, scale)] * ((width + 7) // 8)])


# ----------------------------------------------------------------------------
# Hand-worked values
# ----------------------------------------------------------------------------

# G = 3x + 10y + 35 gives b = G + 2, h = G + 5, j = G + 7, m = G + 8,
# s = G + 12, H = G + 3 and M = G + 10 at G(5, 5) = 100.
PHASE_VALUES = {
    (0, 0): 100, (1, 0): 101, (2, 0): 102, (3, 0): 103,
    (0, 1): 103, (1, 1): 104, (2, 1): 105, (3, 1): 105,
    (0, 2): 105, (1, 2): 106, (2, 2): 107, (3, 2): 108,
    (0, 3): 108, (1, 3): 109, (2, 3): 110, (3, 3): 110,
}

# (p, w, o, L, P)
SINGLE_VALUES = [
    (255, 128, 127, 0, 255),
    (255, -128, -128, 0, 0),
    (200, 0, 127, 7, 127),
    (200, 128, 0, 7, 200),
    (201, 128, 0, 7, 201),
    (200, -128, 127, 7, 0),
    (200, -128, -128, 0, 0),
    (3, 1, 0, 0, 3),
    (1, 1, 0, 1, 1),
    (3, -1, 5, 1, 4),
    (77, 64, -128, 6, 0),
    (77, 64, 127, 6, 204),
    (100, 90, -3, 5, 255),
    (100, 20, -3, 5, 60),
]

# (p0, p1, w0, w1, o0, o1, L, P)
PAIR_VALUES = [
    (255, 255, 128, 128, 127, 127, 7, 255),
    (100, 50, 128, -128, -128, -128, 7, 0),
    (100, 50, -128, 128, 127, -128, 0, 0),
    (100, 51, 1, 1, 0, 0, 0, 76),
    (100, 52, 16, 48, 0, 0, 5, 64),
    (100, 52, 0, 0, 127, 127, 7, 127),
    (100, 52, 0, 0, -128, 127, 0, 0),
    (0, 0, 0, 0, -1, -2, 3, 0),
    (9, 9, 64, 64, -1, -2, 6, 8),
    (255, 0, -128, -128, 127, 127, 0, 0),
    (255, 255, -128, -128, 127, 127, 7, 0),
    (255, 1, 128, 0, 0, 0, 7, 128),
]


def check_phases(test, interpolate):
    picture = Picture(lambda x, y: 3 * x + 10 * y + 35)
    for (xf, yf), value in PHASE_VALUES.items():
        test.assertEqual(interpolate(picture, 5, 5, xf, yf), value, (xf, yf))


def check_single(test, weight_single):
    for p, w, o, logwd, expected in SINGLE_VALUES:
        test.assertEqual(weight_single(p, w, o, logwd), expected, (p, w, o, logwd))


def check_pair(test, weight_pair):
    for p0, p1, w0, w1, o0, o1, logwd, expected in PAIR_VALUES:
        test.assertEqual(weight_pair(p0, p1, w0, w1, o0, o1, logwd), expected,
                         (p0, p1, w0, w1, o0, o1, logwd))


def check_ties(test, reference_class):
    cases = [
        ((50, 0), (10, 20), (200, 60), 16),
        ((40, 90), (0, 100), (100, 50), 46),
        ((0, 70), (0, 100), (72, 50), 72),
        ((35, 50), (30, 40), (60, 45), 36),
    ]
    for above, middle, below, expected in cases:
        stored = [list(row) + [0, 0] for row in (above, middle, below)]
        reference = reference_class(8, 3, stored, [[all_codes(2)]])
        test.assertEqual(reference.restored[1][1], expected, (above, middle, below))


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class InterpolationTest(unittest.TestCase):
    def test_six_tap_on_ramp(self):
        picture = Picture(lambda x, y: 3 * x + 7)
        self.assertEqual(lmc.six_tap([picture.sample(10 + k, 0) for k in range(-2, 4)]),
                         96 * 10 + 272)
        self.assertEqual(lmc.interpolate(picture, 10, 4, 2, 0), 39)
        self.assertEqual(lmc.interpolate(picture, 10, 4, 1, 0), 38)
        self.assertEqual(lmc.interpolate(picture, 10, 4, 3, 0), 40)

    def test_j_on_vertical_ramp(self):
        picture = Picture(lambda x, y: 10 * y)
        for y in range(3, 18):
            self.assertEqual(lmc.interpolate(picture, 8, y, 0, 2), 10 * y + 5)
            self.assertEqual(lmc.interpolate(picture, 8, y, 2, 2), 10 * y + 5)

    def test_j_from_unrounded_intermediates(self):
        # b1 = 20 * 255 = 5100 gives b = 159, and j1 = 400 * 255 = 102000
        # gives j = 100, where rounding b first would give 99.
        picture = Picture(lambda x, y: 255 if (x, y) == (10, 10) else 0)
        self.assertEqual(lmc.interpolate(picture, 10, 10, 2, 0), 159)
        self.assertEqual(lmc.interpolate(picture, 10, 10, 0, 2), 159)
        self.assertEqual(lmc.interpolate(picture, 10, 10, 2, 2), 100)
        self.assertEqual(lmc.interpolate(picture, 10, 10, 1, 1), 159)
        self.assertEqual(lmc.interpolate(picture, 10, 10, 2, 1), 130)
        self.assertEqual(lmc.interpolate(picture, 11, 10, 2, 2), 0)

    def test_all_sixteen_phases(self):
        check_phases(self, lmc.interpolate)


class UpsamplerTest(unittest.TestCase):
    def test_residual_codes(self):
        values = [lmc.record_residual(all_codes(code, scale), 1, 0)
                  for scale in range(4) for code in range(4)]
        self.assertEqual(values, [-3, -1, 1, 3, -6, -2, 2, 6, -12, -4, 4, 12, -24, -8, 8, 24])

    def test_code_position(self):
        record = 3 << (2 * (4 * 2 + 3))
        self.assertEqual(lmc.record_residual(record, 8 * 5 + 2 * 3 + 1, 4 * 7 + 2), 3)
        self.assertEqual(lmc.record_residual(record, 8 * 5 + 2 * 2 + 1, 4 * 7 + 2), -3)

    def test_tie_order(self):
        check_ties(self, lmc.Reference)

    def test_edge_row_uses_horizontal_pair(self):
        reference = three_rows((0, 100), (50, 0), (40, 90))
        self.assertEqual(reference.restored[0][1], 51)
        self.assertEqual(reference.restored[2][1], 66)

    def test_right_edge_column(self):
        reference = three_rows((0, 0, 0, 10), (0, 0, 0, 10), (0, 0, 0, 250), code=0, scale=3)
        self.assertEqual([reference.restored[y][7] for y in range(3)], [0, 0, 226])
        self.assertEqual(reference.sample(500, 2), 226)
        self.assertEqual(reference.sample(-9, -4), 0)

    def test_clip_of_restored_pixel(self):
        reference = three_rows((250, 255), (255, 255), (255, 250), code=3, scale=3)
        self.assertEqual(reference.restored[1][1], 255)


class WeightTest(unittest.TestCase):
    def test_single_extremes(self):
        check_single(self, lmc.weight_single)

    def test_pair_extremes(self):
        check_pair(self, lmc.weight_pair)

    def test_default_and_implicit(self):
        self.assertEqual(lmc.weight_single(137, 1, 0, 0), 137)
        self.assertEqual(lmc.weight_pair(137, 20, 1, 1, 0, 0, 0), 79)
        self.assertEqual(lmc.weight_pair(137, 20, 32, 32, 0, 0, 5), 79)
        self.assertEqual(lmc.weight_pair(137, 20, 48, 16, 0, 0, 5), 108)

    def test_residual_add(self):
        self.assertEqual(lmc.reconstruct(10, -256), 0)
        self.assertEqual(lmc.reconstruct(10, 255), 255)
        self.assertEqual(lmc.reconstruct(10, -7), 3)


class MutationTest(unittest.TestCase):
    """Each check above must fail on a deliberately wrong formula."""

    def test_single_without_rounding_is_caught(self):
        def wrong(p, w, o, logwd):
            return lmc.clip255(((p * w) >> logwd) + o)
        with self.assertRaises(AssertionError):
            check_single(self, wrong)

    def test_pair_offset_without_rounding_is_caught(self):
        def wrong(p0, p1, w0, w1, o0, o1, logwd):
            return lmc.clip255(((p0 * w0 + p1 * w1 + (1 << logwd)) >> (logwd + 1))
                               + ((o0 + o1) >> 1))
        with self.assertRaises(AssertionError):
            check_pair(self, wrong)

    def test_cascaded_rounding_of_j_is_caught(self):
        def wrong(picture, x, y, xf, yf):
            if (xf, yf) != (2, 2):
                return lmc.interpolate(picture, x, y, xf, yf)
            b = [lmc.interpolate(picture, x, y + k, 2, 0) for k in range(-2, 4)]
            return lmc.clip255((lmc.six_tap(b) + 16) >> 5)
        picture = Picture(lambda x, y: 255 if (x, y) == (10, 10) else 0)
        self.assertNotEqual(wrong(picture, 10, 10, 2, 2), lmc.interpolate(picture, 10, 10, 2, 2))

    def test_swapped_table_entries_are_caught(self):
        def wrong(picture, x, y, xf, yf):
            return lmc.interpolate(picture, x, y, yf, xf)
        with self.assertRaises(AssertionError):
            check_phases(self, wrong)

    def test_antidiagonal_before_diagonal_is_caught(self):
        class Wrong(lmc.Reference):
            def _restore_row(self, y):
                row = super()._restore_row(y)
                if 0 < y < self.height - 1:
                    s = self.stored
                    diagonal = abs(s[y - 1][0] - s[y + 1][1])
                    anti = abs(s[y - 1][1] - s[y + 1][0])
                    if diagonal == anti and abs(s[y][0] - s[y][1]) > diagonal:
                        row[1] = lmc.clip255(((s[y - 1][1] + s[y + 1][0] + 1) >> 1)
                                             + self.residual(1, y))
                return row
        with self.assertRaises(AssertionError):
            check_ties(self, Wrong)


class CommandTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        stored = [[rng.randrange(256) for _ in range(32)] for _ in range(32)]
        records = [[rng.getrandbits(34) for _ in range(8)] for _ in range(8)]
        self.reference = lmc.Reference(64, 32, stored, records)
        self.stream = lmc.Stream(64, 32, {0: self.reference, 1: self.reference},
                                 [s & 3 for s in range(16)])
        self.residuals = [lmc.encode_residual([1, -2, 3, -4])] * (64 * 8)

    def run_codes(self, words):
        return [code for _, code in self.stream.run(words, self.residuals).errors]

    def test_field_round_trip(self):
        word = lmc.encode_partition(2, 1, 9, 8, 4, 2, 3, -8192, 2047, -128, 127, 7, junk=1)
        command = lmc.decode_command(word)
        expected = {"role": 2, "list": 1, "picture": 9, "width": 8, "height": 4, "xoff": 2,
                    "yoff": 3, "mvx": -8192, "mvy": 2047, "weight": -128, "offset": 127,
                    "logwd": 7}
        for key, value in expected.items():
            self.assertEqual(command[key], value, key)

    def test_each_error_code(self):
        mb = lmc.encode_macroblock(1, 0)
        full = (16, 16, 0, 0)

        def single(shape=(8, 8, 0, 0), weight=1, **codes):
            return lmc.encode_partition(0, 0, 0, *shape, 4, 4, weight, 0, 0, **codes)

        def half(role, ref_list, shape=(8, 8, 0, 0)):
            return lmc.encode_partition(role, ref_list, 0, *shape, 4, 4)

        self.assertEqual(self.run_codes([mb, lmc.encode_reserved()]), [1])
        self.assertEqual(self.run_codes([mb, single(width_code=3)]), [2])
        self.assertEqual(self.run_codes([mb, single((8, 8, 3, 0))]), [3])
        self.assertEqual(self.run_codes([mb, lmc.encode_partition(3, 0, 0, 8, 8, 0, 0, 0, 0)]),
                         [4])
        self.assertEqual(self.run_codes([mb, half(2, 1)]), [5])
        self.assertEqual(self.run_codes([mb, half(1, 0), half(2, 0)]), [5])
        self.assertEqual(self.run_codes([mb, half(1, 0), half(2, 1, (8, 8, 2, 0))]), [5])
        self.assertEqual(self.run_codes([mb, half(1, 0), mb]), [5])
        self.assertEqual(self.run_codes([mb, half(1, 0), half(2, 1)]), [])
        self.assertEqual(self.run_codes([mb, single(weight=129)]), [6])
        self.assertEqual(self.run_codes([mb, single(weight=-128), single(weight=128)]), [])
        self.assertEqual(self.run_codes([mb, single(full), single()]), [7])
        self.assertEqual(self.run_codes([single(), mb]), [8])

    def test_dropped_pair_and_discard(self):
        mb = lmc.encode_macroblock(1, 0)
        first = lmc.encode_partition(1, 0, 0, 8, 8, 0, 0, 4, 4)
        bad_second = lmc.encode_partition(2, 1, 0, 8, 8, 0, 0, 4, 4, weight=-200)
        single = lmc.encode_partition(0, 0, 0, 8, 8, 2, 2, 5, 7)
        result = self.stream.run([mb, first, bad_second, single, mb, single], self.residuals)
        self.assertEqual([code for _, code in result.errors], [6])
        self.assertEqual(len(result.beats), 32)
        self.assertEqual(result.discarded, [(0, 48)])
        self.assertEqual(result.macroblocks, [(0, 0, 0), (4, 64, 16)])
        position = result.beats[0][0]
        self.assertEqual(position, (1 << 8) | (8 << 2) | 2)

    def test_beat_order_and_residual(self):
        mb = lmc.encode_macroblock(3, 5)
        words = [mb] + [lmc.encode_partition(0, 0, 0, 16, 8, 0, 2 * k, 0, 0) for k in range(2)]
        residuals = [lmc.encode_residual([k % 256 - 128] * 4) for k in range(64)]
        result = self.stream.run(words, residuals)
        positions = [pos for pos, _ in result.beats]
        expected = [(3 << 8) | (1 << 6) | (row << 2) | group
                    for part in range(2) for group in range(4) for row in range(8 * part, 8 * part + 8)]
        self.assertEqual(positions, expected)
        first = result.beats[9]
        pixel = self.reference.sample(48 + 4, 80 + 1)
        self.assertEqual(first[1] & 0xFF, lmc.clip255(pixel + 9 - 128))


class WindowTest(unittest.TestCase):
    def test_every_strip_fits_its_window(self):
        rng = random.Random(11)
        for _ in range(4000):
            pic_width = 2 * rng.randint(8, 300)
            pic_height = rng.randint(8, 128)
            width = rng.choice((4, 8, 16))
            height = rng.choice((4, 8, 16))
            ix = rng.randint(-40, pic_width + 40)
            iy = rng.randint(-40, pic_height + 40)
            xlo, xhi, ylo, yhi = lmc.window(ix, iy, width, height, pic_width, pic_height)
            self.assertLessEqual(xhi - xlo, 24)
            self.assertLessEqual(yhi - ylo, 22)
            x0, y0 = lmc.window_origin((xlo, xhi, ylo, yhi))
            self.assertTrue(lmc.window_hit((0, x0, y0), 0, (xlo, xhi, ylo, yhi)))
            for k in range(width // 4):
                i0 = lmc.clamp(ix + 4 * k - 2, 0, pic_width - 1) // 2
                self.assertGreaterEqual(2 * i0, xlo)
                self.assertLessEqual(2 * (i0 + 5) + 1, xhi)
            for n in range(height + 7):
                row = lmc.clamp(iy - 3 + n, 0, pic_height - 1)
                self.assertTrue(ylo <= row <= yhi)

    def test_least_recent_half_is_filled(self):
        tags = lmc.TileTags()
        a = lmc.window(100, 10, 16, 16, 640, 64)
        b = lmc.window(400, 10, 16, 16, 640, 64)
        c = lmc.window(250, 10, 16, 16, 640, 64)
        self.assertEqual(tags.check(0, 0, a), (0, True))
        self.assertEqual(tags.check(0, 0, b), (1, True))
        self.assertEqual(tags.check(0, 0, a), (0, False))
        self.assertEqual(tags.check(0, 0, c), (1, True))
        self.assertEqual(tags.check(1, 0, a), (0, True))
        tags.new_picture()
        self.assertEqual(tags.check(0, 0, a), (0, True))


class StripSegmentTest(unittest.TestCase):
    """The strip-table formulation (plan 5.3) gives the clamped samples."""

    def test_segment_matches_clamp(self):
        rng = random.Random(17)
        for pic_width in (40, 42, 46, 48):
            pic_height = 20
            stored = [[rng.randrange(256) for _ in range(pic_width // 2)]
                      for _ in range(pic_height)]
            records = [[rng.getrandbits(34) for _ in range((pic_width + 7) // 8)]
                       for _ in range((pic_height + 3) // 4)]
            reference = lmc.Reference(pic_width, pic_height, stored, records)
            for xs in range(-16, pic_width + 16):
                for y in (-3, 0, 1, 7, pic_height - 1, pic_height + 2):
                    self.check_strip_row(reference, xs, y)

    def check_strip_row(self, reference, xs, y):
        width = reference.width
        height = reference.height
        i0 = lmc.clamp(xs - 2, 0, width - 1) // 2
        col_base = lmc.clamp((xs - 2) - 2 * i0, -9, 1)
        col_lim = lmc.clamp((width - 1) - 2 * i0, 0, 15)
        rows = [lmc.clamp(y + d, 0, height - 1) for d in (-1, 0, 1)]
        edge = rows[1] in (0, height - 1)
        ipar = i0 & 3
        record_a = reference.records[rows[1] >> 2][i0 >> 2]
        record_b_column = (i0 >> 2) + 1
        record_b = reference.records[rows[1] >> 2][min(record_b_column,
                                                       len(reference.records[0]) - 1)]

        def pixel(row, k):
            index = i0 + k
            return reference.stored[row][index] if index < width // 2 else 0

        segment = []
        for k in range(6):
            segment.append(pixel(rows[1], k))
            if k == 5:
                break
            place = ipar + k
            record = record_a if place < 4 else record_b
            code = (record >> (2 * (4 * (rows[1] & 3) + (place & 3)))) & 3
            r = (2 * code - 3) << ((record >> 32) & 3)
            if 2 * k + 1 == col_lim:
                segment.append(lmc.clip255(pixel(rows[1], k) + r))
                continue
            pairs = [(pixel(rows[1], k), pixel(rows[1], k + 1))]
            if not edge:
                pairs.append((pixel(rows[0], k), pixel(rows[2], k + 1)))
                pairs.append((pixel(rows[0], k + 1), pixel(rows[2], k)))
            _, a, b = lmc.choose_pair(pairs)
            segment.append(lmc.clip255(((a + b + 1) >> 1) + r))
        for j in range(9):
            got = segment[min(max(col_base + j, 0), col_lim)]
            self.assertEqual(got, reference.sample(xs - 2 + j, y), (width, xs, y, j))


class ScheduleTest(unittest.TestCase):
    def test_alternating_pairs(self):
        strips = []
        for k in range(16):
            beats = None if k % 2 == 0 else list(range(16 * (k // 2), 16 * (k // 2) + 16))
            strips.append(lmc.Strip(k % 2, True, 16, beats))
        cycles = lmc.schedule(strips)
        self.assertEqual(cycles[0], 23 + 5 + 14)
        self.assertEqual(cycles[15] - cycles[0], 15)
        self.assertEqual(cycles[16] - cycles[15], 42 - 15)
        self.assertEqual(cycles[64] - cycles[0], 168)
        self.assertEqual(cycles[127] - cycles[63], 168)

    def test_one_list(self):
        strips = [lmc.Strip(0, True, 8, list(range(8 * k, 8 * k + 8))) for k in range(3)]
        strips.append(lmc.Strip(1, False, 4, [24, 25, 26, 27]))
        cycles = lmc.schedule(strips)
        self.assertEqual(cycles[0], 7 + 14)
        self.assertEqual(cycles[8] - cycles[0], 15)
        self.assertEqual(cycles[24], 3 * 15 + 0 + 14)


class ListExchangeTest(unittest.TestCase):
    """Exchanging every partition's list changes no beat (lists run, plan 4.2)."""

    def exchanged(self, case):
        words = []
        for word in case.commands:
            if lmc.decode_command(word)["kind"] == lmc.KIND_PARTITION:
                word ^= 1 << 59
            words.append(word)
        return words

    def test_mirror_and_shapes(self):
        import gen_cases
        for function in (gen_cases.case_mirror, gen_cases.case_shapes):
            case = function()
            words = self.exchanged(case)
            _, given = gen_cases.build(case)
            case = function()
            case.commands = words
            _, exchanged = gen_cases.build(case)
            self.assertEqual(given.beats, exchanged.beats, case.name)
            self.assertEqual(given.errors, exchanged.errors, case.name)
            self.assertEqual(len(given.tags.fills), len(exchanged.tags.fills), case.name)

    def test_exchange_is_seen(self):
        # a pair whose first and second are on one list is an error, so an
        # exchange of one command alone changes the output
        import gen_cases
        case = gen_cases.case_mirror()
        _, given = gen_cases.build(case)
        case = gen_cases.case_mirror()
        index = next(i for i, word in enumerate(case.commands)
                     if lmc.decode_command(word).get("role") == lmc.ROLE_FIRST)
        case.commands[index] ^= 1 << 59
        _, changed = gen_cases.build(case)
        self.assertNotEqual(given.beats, changed.beats)


if __name__ == "__main__":
    unittest.main()
