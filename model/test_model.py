import filecmp
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction
from itertools import permutations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import tmo_model as tm
from tmo_model import ModelError, TmoModel, pack_grid, pack_input, pixel_data

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "stalls", "config", "grid", "reset/a", "reset/b", "reset/c", "reset/d",
              "status", "midframe", "bypass", "prefetch", "scan/a", "scan/b", "scan/c",
              "packets/stray_after_frame", "packets/stray_after_reset", "packets/curve_word_at_reset/a",
              "packets/curve_word_at_reset/b", "packets/sof_pixel_at_reset/a", "packets/sof_pixel_at_reset/b",
              "packets/lut_word_at_reset/a", "packets/lut_word_at_reset/b", "packets/lut_word_leaving_s11/a",
              "packets/lut_word_leaving_s11/b")


# STREAM HELPERS

def packet(target, start, data):
    return gen_cases.packet(target, start, data)


def modes(tone=0, local=0, gamut=0, stats=0):
    return gen_cases.modes(tone, local, gamut, stats)


def frame(pixels, width):
    return gen_cases.frame(pixels, width)


def flat_grid(width, height, offsets):
    columns = -(-width // 64) + 1
    rows = -(-height // 64) + 1
    return [pack_grid(int(row == 0 and column == 0), int(column == columns - 1), offsets)
            for row in range(rows) for column in range(columns)]


def pixels_of(output):
    return [tm.pixel_channels(word & 0xFFFFFFFFF) for word in output if not word >> 43]


def status_counts(output):
    words = [word for word in output if word >> 43]
    return [word & 0x7FFFFF for word in words]


def identity_knots():
    return [min(64 * i, 4095) for i in range(65)]


def identity_node(r, g, b):
    return tm.node_code(r), tm.node_code(g), tm.node_code(b)


# ARITHMETIC

class RoundingTest(unittest.TestCase):

    def test_half_up_on_negative_sums(self):
        half = 1 << 23
        self.assertEqual(tm.round_shift(-half, 24), 0)
        self.assertEqual(tm.round_shift(-half - 1, 24), -1)
        self.assertEqual(tm.round_shift(-3 * half, 24), -1)
        self.assertEqual(tm.round_shift(half, 24), 1)
        self.assertEqual(tm.round_shift(half - 1, 24), 0)
        self.assertEqual(tm.round_shift(-1, 8), 0)
        self.assertEqual(tm.round_shift(-129, 8), -1)

    def test_negative_offsets_through_local(self):
        # x = 32 puts the pixel halfway between two node columns, y = 0 on the top row
        def offset(left, right):
            nodes = ([left] * 8, [right] * 8, [0] * 8, [0] * 8)
            return tm.local_offset(nodes, 1000, 32, 0)

        self.assertEqual(offset(-1, 0), 0)
        self.assertEqual(offset(-2, -1), -1)
        self.assertEqual(offset(-3, -2), -2)
        self.assertEqual(offset(1, 0), 1)
        self.assertEqual(offset(-2048, -2048), -2048)
        self.assertEqual(offset(2047, 2047), 2047)

    def test_worked_local_example(self):
        # lum 1300: bin 2, fraction 138; x 16: fx 64; y 32: fy 128
        # a00 = 100*118 - 300*138 = -29600, a10 = -50*118 + 20*138 = -3140
        # a01 = 0, a11 = 400*118 - 400*138 = -8000
        # b0 = -29600*192 - 3140*64 = -5884160, b1 = -8000*64 = -512000
        # s = 128 * (b0 + b1) = -818708480, s / 2^24 = -48.80, so -49
        nodes = [[0] * 8 for _ in range(4)]
        nodes[0][2], nodes[0][3] = 100, -300
        nodes[1][2], nodes[1][3] = -50, 20
        nodes[3][2], nodes[3][3] = 400, -400
        self.assertEqual(tm.luminance(1300, 1300, 1300), 1300)
        self.assertEqual(tm.local_sum(nodes, 1300, 16, 32), -818708480)
        self.assertEqual(tm.local_offset(nodes, 1300, 16, 32), -49)

    def test_offset_is_not_clamped(self):
        grid = flat_grid(64, 1, [-100] * 8)
        words = modes(local=1) + frame([(2000, 2000, 2000), (50, 3000, 4095)] + [(0, 0, 0)] * 62, 64)
        output, _ = tm.run_case(words, grid)
        self.assertEqual(pixels_of(output)[:2], [(1900, 1900, 1900), (0, 2900, 3995)])


class ToneTest(unittest.TestCase):

    def test_segments(self):
        self.assertEqual(tm.tone_segment(4095, 6), (63, 252))
        self.assertEqual(tm.tone_segment(4095, 5), (31, 254))
        self.assertEqual(tm.tone_segment(4095, 7), (127, 248))
        self.assertEqual(tm.tone_segment(1000, 6), (15, 160))

    def test_worked_pixel(self):
        # c = 1000: segment 15, fraction 160, (900*96 + 1100*160 + 128) >> 8 = 1025
        # c = 4095: segment 63, fraction 252, (4032*4 + 4095*252 + 128) >> 8 = 4094
        knots = identity_knots()
        knots[15], knots[16] = 900, 1100
        words = packet(2, 0, knots) + modes(tone=1)
        words += frame([(1000, 960, 4095)], 1)
        output, _ = tm.run_case(words, [])
        self.assertEqual(pixels_of(output), [(1025, 900, 4094)])

    def test_knot_counts(self):
        for knots, bits in ((33, 5), (65, 6), (129, 7)):
            table = [min(i << (12 - bits), 4095) for i in range(knots)]
            words = packet(2, 0, table) + modes(tone=1) + frame([(1234, 0, 4095)], 1)
            output, _ = tm.run_case(words, [], knots=knots)
            self.assertEqual(pixels_of(output)[0][:2], (1234, 0))


class GamutTest(unittest.TestCase):

    def test_weights_sum_to_256(self):
        values = list(range(0, 256, 5)) + [255]
        for fr in values:
            for fg in values:
                for fb in values:
                    _, vertices, weights = tm.tetrahedron(fr, fg, fb)
                    self.assertEqual(sum(weights), 256)
                    self.assertTrue(all(0 <= w <= 256 for w in weights))
                    self.assertEqual(vertices[0], (0, 0, 0))
                    self.assertEqual(vertices[3], (1, 1, 1))
                    point = [sum(w * v[axis] for w, v in zip(weights, vertices))
                             for axis in range(3)]
                    self.assertEqual(point, [fr, fg, fb])

    def test_all_six_tetrahedra(self):
        seen = {tm.tetrahedron(*order)[0] for order in permutations((10, 20, 30))}
        self.assertEqual(seen, set(range(6)))

    def test_bank_map(self):
        locations = {}
        for r in range(17):
            for g in range(17):
                for b in range(17):
                    locations[(r, g, b)] = tm.node_location(r, g, b)
        self.assertEqual(len(set(locations.values())), 17 ** 3)
        self.assertEqual(max(address for _, address, _ in locations.values()), 242)
        for r in range(16):
            for g in range(16):
                for b in range(16):
                    banks = {locations[(r + dr, g + dg, b + db)][0]
                             for dr in (0, 1) for dg in (0, 1) for db in (0, 1)}
                    self.assertEqual(banks, set(range(8)))

    def test_full_load_size(self):
        words = gen_cases.full_lut_packets(identity_node)
        self.assertEqual(len(words), 5832 + 8)

    def test_identity_lut(self):
        # (4095, 4095, 4095): index 15, fraction 255, (3840 + 255*4095 + 128) >> 8 = 4094
        model = TmoModel()
        model.preload_lut(identity_node)
        rng = random.Random(5)
        pixels = [(rng.randrange(3840), rng.randrange(3840), rng.randrange(3840))
                  for _ in range(255)] + [(4095, 4095, 4095)]
        output = model.run(modes(gamut=1) + frame(pixels, 16))
        result = pixels_of(output)
        self.assertEqual(result[:255], pixels[:255])
        self.assertEqual(result[255], (4094, 4094, 4094))

    def test_against_barycentric(self):
        rng = random.Random(11)
        table = {(r, g, b): (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096))
                 for r in range(17) for g in range(17) for b in range(17)}
        model = TmoModel()
        model.preload_lut(lambda r, g, b: table[(r, g, b)])

        edges = (0, 1, 2, 100, 127, 128, 129, 254, 255)
        codes = [((rng.randrange(16) << 8) | fr, (rng.randrange(16) << 8) | fg,
                  (rng.randrange(16) << 8) | fb)
                 for fr in edges for fg in edges for fb in edges]
        codes += [(rng.randrange(4096), rng.randrange(4096), rng.randrange(4096))
                  for _ in range(2000)]
        output = pixels_of(model.run(modes(gamut=1) + frame(codes, len(codes))))
        for code, result in zip(codes, output):
            self.assertEqual(result, barycentric(table, code), code)


def barycentric(table, code):
    # Solve every tetrahedron of the cube's six on the diagonal for the point and
    # keep one with no negative weight. Ties give the same value from either.
    base = [c >> 8 for c in code]
    point = [Fraction(c & 255, 256) for c in code]
    for order in permutations(range(3)):
        vertices = [(0, 0, 0)]
        for axis in order:
            step = list(vertices[-1])
            step[axis] = 1
            vertices.append(tuple(step))
        edges = [[vertices[k][axis] for k in (1, 2, 3)] for axis in range(3)]
        weights = solve3(edges, point)
        if weights is None or min(weights) < 0 or sum(weights) > 1:
            continue
        weights = [1 - sum(weights)] + weights
        result = []
        for channel in range(3):
            value = sum(w * table[tuple(b + v for b, v in zip(base, vertex))][channel]
                        for w, vertex in zip(weights, vertices))
            result.append(min(4095, int((value + Fraction(1, 2)) // 1)))
        return tuple(result)
    raise AssertionError("no tetrahedron holds %s" % (code,))


def solve3(matrix, vector):
    def determinant(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
                - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))

    whole = determinant(matrix)
    if whole == 0:
        return None
    result = []
    for column in range(3):
        replaced = [[vector[row] if k == column else matrix[row][k] for k in range(3)]
                    for row in range(3)]
        result.append(Fraction(determinant(replaced), whole))
    return result


class LocalTest(unittest.TestCase):

    def test_factored_sum_against_eight_terms(self):
        rng = random.Random(7)
        for _ in range(20000):
            nodes = [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(4)]
            lum = rng.randrange(4096)
            x, y = rng.randrange(4096), rng.randrange(4096)
            low = lum >> 9
            high = min(low + 1, 7)
            fz, fx, fy = (lum >> 1) & 255, (x & 63) << 2, (y & 63) << 2
            total = 0
            for index, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                wx = fx if dx else 256 - fx
                wy = fy if dy else 256 - fy
                total += nodes[index][low] * (256 - fz) * wx * wy
                total += nodes[index][high] * fz * wx * wy
            self.assertEqual(tm.local_sum(nodes, lum, x, y), total)
            self.assertTrue(-2 ** 35 <= total < 2 ** 35)
            self.assertTrue(-2048 <= tm.local_offset(nodes, lum, x, y) <= 2047)

    def test_luminance_bins(self):
        self.assertEqual(tm.luminance(4095, 4095, 4095), 4095)
        self.assertEqual(tm.luminance(0, 0, 0), 0)
        self.assertEqual(tm.luminance(4095, 0, 0), 1072)

    def test_enable_applies_next_frame(self):
        grid = flat_grid(8, 2, [300] * 8) + flat_grid(8, 2, [-300] * 8) + flat_grid(8, 2, [50] * 8)
        pixels = [(1000, 1000, 1000)] * 16
        words = modes(local=1) + frame(pixels, 8)
        words += gen_cases.frame(pixels, 8, {5: modes()})
        words += gen_cases.frame(pixels, 8, {3: modes(local=1)})
        words += frame(pixels, 8)
        output, _ = tm.run_case(words, grid)
        result = [p[0] for p in pixels_of(output)]
        self.assertEqual(result, [1300] * 16 + [700] * 16 + [1000] * 16 + [1050] * 16)

    def test_grid_words_before_sof_dropped(self):
        junk = [pack_grid(0, 1, [2047] * 8), pack_grid(0, 0, [-2048] * 8)]
        grid = junk + flat_grid(4, 1, [10] * 8)
        output, model = tm.run_case(modes(local=1) + frame([(100, 100, 100)] * 4, 4), grid)
        self.assertEqual(model.leading_discard, 2)
        self.assertEqual(pixels_of(output), [(110, 110, 110)] * 4)

    def test_grid_edges(self):
        # 4096 x 1 needs 65 nodes a row; the last cell uses node column 64
        offsets = [[0] * 8 for _ in range(65)]
        offsets[64] = [64] * 8
        grid = []
        for row in range(2):
            grid += [pack_grid(int(row == 0 and n == 0), int(n == 64), offsets[n]) for n in range(65)]
        output, _ = tm.run_case(modes(local=1) + frame([(0, 2000, 4095)] * 4096, 4096), grid)
        result = pixels_of(output)
        self.assertEqual(result[4095], (63, 2063, 4095))
        self.assertEqual(result[4032], (0, 2000, 4095))


class StatisticsTest(unittest.TestCase):

    def test_saturation_on_large_frame(self):
        # 4096 x 2160 with one bin on every line but the first counts 8,843,264
        model = TmoModel()
        model.run(modes(stats=1))
        high = pixel_data(2600, 100, 5)
        low = pixel_data(0, 200, 10)
        push = model.push
        output = push(pack_input(0, 1, 0, 0, low))
        for _ in range(4094):
            push(pack_input(0, 0, 0, 0, low))
        push(pack_input(0, 0, 1, 0, low))
        middle = pack_input(0, 0, 0, 0, high)
        end = pack_input(0, 0, 1, 0, high)
        for _ in range(2158):
            for _ in range(4095):
                push(middle)
            push(end)
        for _ in range(4095):
            push(middle)
        output = push(pack_input(0, 0, 1, 1, high))
        counts = status_counts(output)
        self.assertEqual(len(counts), 64)
        self.assertEqual(counts[40], (1 << 23) - 1)
        self.assertEqual(counts[3], 4096)
        self.assertEqual(sum(counts), (1 << 23) - 1 + 4096)

        output = model.run(frame([(2600, 0, 0), (100, 0, 0)], 2))
        self.assertEqual(status_counts(output)[40], 1)

    def test_status_packet_format(self):
        pixels = [(0, 0, 0), (64, 0, 0), (64, 64, 4095), (4095, 0, 0)]
        output, _ = tm.run_case(modes(stats=1) + frame(pixels, 2), [])
        self.assertEqual(len(output), 4 + 64)
        status = output[4:]
        for index, word in enumerate(status):
            flags = tm.unpack_flags(word)
            self.assertEqual(flags[0], 1)
            self.assertEqual(flags[1:4], (int(index == 0), int(index == 63), int(index == 63)))
            self.assertEqual((word >> 24) & 0xFFF, index)
        self.assertEqual(status_counts(output)[0:2], [1, 1])
        self.assertEqual(status_counts(output)[63], 2)

    def test_off_keeps_counts(self):
        pixels = [(100, 0, 0)] * 4
        words = modes(stats=1) + gen_cases.frame(pixels, 2, {2: modes()})
        words += gen_cases.frame(pixels, 2, {3: modes(stats=1)})
        output, _ = tm.run_case(words, [])
        self.assertEqual(len(output), 8 + 64)
        self.assertEqual(status_counts(output)[1], 3)


class ConfigurationTest(unittest.TestCase):

    def test_shadow_swap_and_merge(self):
        first = [2 * i for i in range(65)]
        second = [3 * i for i in range(65)]
        pixel = [(64 * 10, 64 * 40, 64 * 64 - 1)]
        words = packet(2, 0, first) + modes(tone=1) + frame(pixel, 1)
        words += packet(2, 0, second[:20]) + frame(pixel, 1)
        words += packet(2, 30, second[30:] + [7, 7]) + frame(pixel, 1)
        output, _ = tm.run_case(words, [])
        result = pixels_of(output)
        self.assertEqual(result[0][:2], (20, 80))
        self.assertEqual(result[1][:2], (30, 80))
        self.assertEqual(result[2][:2], (30, 120))

    def test_swap_waits_for_sof(self):
        first = identity_knots()
        second = [4095 - k for k in first]
        words = packet(2, 0, first) + modes(tone=1)
        words += gen_cases.frame([(1024, 0, 0)] * 4, 2, {2: packet(2, 0, second)})
        words += frame([(1024, 0, 0)], 1)
        output, _ = tm.run_case(words, [])
        self.assertEqual([p[0] for p in pixels_of(output)], [1024] * 4 + [3071])

    def test_modes_last_word_wins(self):
        words = packet(1, 0, [15, 0]) + frame([(1, 2, 3)], 1)
        output, _ = tm.run_case(words, [])
        self.assertEqual(output, [pack_input(0, 1, 1, 1, pixel_data(1, 2, 3))])

    def test_lut_wrap_and_leftover(self):
        model = TmoModel()
        model.preload_lut(identity_node)
        data = [pixel_data(1, 1, 1)] * 3 + [pixel_data(5, 6, 7)] * 3 + [pixel_data(9, 9, 9)] * 2
        model.run(packet(3, (7 << 8) | 255, data))
        self.assertEqual(model.lut[7][255], ((1, 1, 1),) * 3)
        self.assertEqual(model.lut[0][0], ((5, 6, 7),) * 3)
        self.assertEqual(model.lut[0][1], ((0, 0, 1536), (0, 0, 2048), (0, 0, 2560)))

    def test_stray_words_ignored(self):
        knots = identity_knots()
        stray = gen_cases.stray_words([15, 4095])
        words = stray + packet(2, 0, knots) + modes(tone=1) + frame([(0x250, 0x100, 40)], 1)
        words += stray + packet(1, 0, [1]) + stray + frame([(2560, 0, 0)], 1)
        output, model = tm.run_case(words, [])
        self.assertEqual(model.stray_words, 6)
        self.assertEqual(model.modes, 1)
        self.assertFalse(model.shadow_complete)
        self.assertEqual(model.shadow[40], 2560)
        self.assertEqual(pixels_of(output), [(592, 256, 40), (2560, 0, 0)])

    def test_header_inside_packet_restarts(self):
        knots = identity_knots()
        # the LUT packet's staged word is dropped, the curve packet that cuts it in wins
        words = packet(2, 0, knots) + packet(3, 0, [pixel_data(9, 9, 9)] * 2)[:-1]
        words += packet(2, 10, [7, 8]) + modes(tone=1) + frame([(640, 704, 0)], 1)
        output, model = tm.run_case(words, [])
        self.assertEqual(model.lut[0][0], None)
        self.assertEqual(pixels_of(output), [(7, 8, 0)])

    def test_start_at_or_above_knots(self):
        knots = identity_knots()
        words = packet(2, 0, knots) + modes(tone=1) + frame([(192, 0, 4032)], 1)
        words += packet(2, 0x103, [1] * 6) + packet(2, 65, [2]) + frame([(192, 0, 4032)], 1)
        output, model = tm.run_case(words, [])
        self.assertEqual(model.shadow, knots)
        self.assertEqual(pixels_of(output), [(192, 0, 4032)] * 2)

    def test_unknown_target_ignored(self):
        words = packet(0, 0, [15]) + packet(9, 3, [15, 15]) + frame([(1, 2, 3)], 1)
        output, model = tm.run_case(words, [])
        self.assertEqual(model.modes, 0)
        self.assertEqual(pixels_of(output), [(1, 2, 3)])


class UnwrittenTest(unittest.TestCase):

    def test_knot(self):
        words = packet(2, 0, list(range(60))) + modes(tone=1) + frame([(4095, 0, 0)], 1)
        with self.assertRaises(ModelError):
            tm.run_case(words, [])

    def test_lut_node(self):
        words = packet(3, 0, [0] * 729) + modes(gamut=1) + frame([(0, 0, 0)], 1)
        with self.assertRaises(ModelError):
            tm.run_case(words, [])

    def test_grid_node(self):
        grid = flat_grid(64, 1, [0] * 8)[:3]
        with self.assertRaises(ModelError):
            tm.run_case(modes(local=1) + frame([(0, 0, 0)] * 64, 64), grid)

    def test_missing_grid(self):
        with self.assertRaises(ModelError):
            tm.run_case(modes(local=1) + frame([(0, 0, 0)] * 4, 4), [])


class ResetPartTest(unittest.TestCase):

    def test_cut_part_keeps_shadow(self):
        knots = [min(32 * i, 4095) for i in range(129)]
        trap = [(1, 1, 1)] * gen_cases.TRAP_PIXELS
        first = packet(2, 0, knots) + modes(tone=1) + frame([(800, 800, 800)], 1)
        first += gen_cases.trap_tail(trap, 25, 4000)
        second = gen_cases.stray_words([15]) + packet(2, 0, []) + modes(tone=1) + frame([(800, 0, 0)], 1)
        results = gen_cases.run_parts([("a", first, []), ("b", second, [])])
        self.assertEqual(pixels_of(results[0][1]), [(800, 800, 800)])
        self.assertEqual(pixels_of(results[1][1]), [(800, 0, 0)])

    def test_cut_part_shape(self):
        words = packet(2, 0, [0] * 129) + frame([(1, 1, 1)] * 4, 4) + packet(2, 25, [1])
        with self.assertRaises(ModelError):
            gen_cases.run_part(words, [])

    def test_trapped_lut_word_is_lost(self):
        def inverted(r, g, b):
            return tuple(4095 - c for c in identity_node(r, g, b))

        pixel = frame([(300, 700, 1100)], 1)
        bank, address, _ = tm.node_location(1, 2, 4)
        rewrite = packet(3, (bank << 8) | address,
                         gen_cases.bank_word_data(tm.lut_bank_words(inverted)[bank][address]))
        first = gen_cases.full_lut_packets(identity_node) + frame([(1, 1, 1)] * 3, 3) + rewrite
        results = gen_cases.run_parts([("a", first, []), ("b", modes(gamut=1) + pixel, [])])
        self.assertEqual(results[0][1], [])
        self.assertEqual(pixels_of(results[1][1]), [(300, 700, 1100)])

    def test_lut_trap_shape(self):
        words = packet(3, 0, [0] * 3) + frame([(1, 1, 1)] * 3, 3) + packet(3, 0, [0] * 4)
        with self.assertRaises(ModelError):
            gen_cases.run_part(words, [])

    def test_taken_word_is_lost(self):
        knots = [min(32 * i, 4095) for i in range(129)]
        first = packet(2, 0, knots) + modes(tone=1) + frame([(800, 800, 800)], 1) + packet(2, 25, [4000])
        output, model = gen_cases.run_part(first, [], cut=gen_cases.TAKEN)
        self.assertEqual(pixels_of(output), [(800, 800, 800)])
        self.assertEqual(model.shadow[25], 800)

    def test_taken_sof_pixel_swaps_nothing(self):
        ramp = [min(32 * i, 4095) for i in range(129)]
        flat = [2048] * 129
        first = packet(2, 0, ramp) + modes(tone=1) + frame([(1, 1, 1)], 1) + packet(2, 0, flat)
        first += gen_cases.stray_word(0) + frame([(800, 800, 800)], 1)
        output, model = gen_cases.run_part(first, [], cut=gen_cases.TAKEN)
        second = tm.TmoModel(knots=129, shadow=model.shadow, active=model.active)
        self.assertEqual(pixels_of(second.run(modes(tone=1) + frame([(800, 0, 0)], 1))), [(800, 0, 0)])

    def test_taken_cut_shape(self):
        words = packet(2, 0, [0] * 129) + frame([(1, 1, 1)], 1) + frame([(2, 2, 2)], 1)
        with self.assertRaises(ModelError):
            gen_cases.run_part(words, [], cut=gen_cases.TAKEN)

    def test_lut_kept_through_reset(self):
        first = gen_cases.full_lut_packets(identity_node) + frame([(1, 1, 1)], 1)
        second = modes(gamut=1) + frame([(300, 700, 1100)], 1)
        results = gen_cases.run_parts([("a", first, []), ("b", second, [])])
        self.assertEqual(pixels_of(results[1][1]), [(300, 700, 1100)])


class ScanPartTest(unittest.TestCase):

    def test_shifted_part_writes_no_lut(self):
        def inverted(r, g, b):
            return tuple(4095 - c for c in identity_node(r, g, b))

        pixel = frame([(300, 700, 1100)], 1)
        first = gen_cases.full_lut_packets(identity_node) + frame([(1, 1, 1)], 1)
        shifted = gen_cases.full_lut_packets(inverted)
        last = modes(gamut=1) + pixel + shifted + pixel
        results = gen_cases.run_parts([("scan/a", first, []), ("scan/b", shifted, []), ("scan/c", last, [])])
        self.assertEqual(results[1][1], [])
        self.assertEqual(pixels_of(results[2][1]), [(300, 700, 1100), (3795, 3395, 2995)])

    def test_trailing_packet_is_not_cut(self):
        words = gen_cases.full_lut_packets(identity_node)
        results = gen_cases.run_parts([("scan/b", words, [])])
        self.assertEqual(results[0][1], [])


# CASE FILES

class CaseFileTest(unittest.TestCase):

    def test_cases_replay(self):
        outputs = gen_cases.replay(CASES, CASE_NAMES)
        for name in CASE_NAMES:
            directory = os.path.join(CASES, name)
            pixels_in, grid, expected = tm.read_case(directory)
            self.assertLess(len(pixels_in), 60000, name)
            for file_name, digits in (("pix_in.hex", 11), ("grid.hex", 25),
                                      ("pix_out.hex", 11), ("counts.hex", 8)):
                with open(os.path.join(directory, file_name)) as handle:
                    lines = handle.read().split("\n")
                self.assertEqual(lines[0], tm.GENERATED_LINE)
                self.assertTrue(all(len(line) == digits for line in lines[1:-1]), file_name)
            self.assertEqual(outputs[name], expected, name)

    def test_generator_is_repeatable(self):
        scratch = os.path.join(ROOT, "build", "model")
        os.makedirs(scratch, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=scratch) as directory:
            gen_cases.generate(directory, report=None)
            for name in CASE_NAMES:
                for file_name in ("pix_in.hex", "grid.hex", "pix_out.hex", "counts.hex"):
                    fresh = os.path.join(directory, name, file_name)
                    committed = os.path.join(CASES, name, file_name)
                    self.assertTrue(filecmp.cmp(fresh, committed, shallow=False),
                                    "%s/%s differs from the generator" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
