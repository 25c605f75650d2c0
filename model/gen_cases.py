#!/usr/bin/env python3
import argparse
import os
import random
import sys

from tmo_model import (CODE_MAX, LUT_NODES, MODE_STATS, TARGET_CURVE, TARGET_LUT, TARGET_MODES,
                       ModelError, TmoModel, config_header, lut_bank_words, node_code, pack_grid,
                       pack_input, pixel_data, read_case, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KNOTS = 129
SEGMENTS = KNOTS - 1


# CURVES

def curve_concave():
    return [(2 * 4095 * 5 * i + 3 * i + 2 * SEGMENTS) // (2 * (3 * i + 2 * SEGMENTS)) for i in range(KNOTS)]


def curve_s():
    scale = SEGMENTS ** 3
    return [(4095 * (i * SEGMENTS * SEGMENTS + 3 * i * i * SEGMENTS - 2 * i ** 3) + scale) // (2 * scale)
            for i in range(KNOTS)]


def curve_lifted():
    return [160 + (3935 * (i * SEGMENTS + i * i) + SEGMENTS * SEGMENTS) // (2 * SEGMENTS * SEGMENTS)
            for i in range(KNOTS)]


def curve_clipped():
    return [min(CODE_MAX, (4095 * 9 * i + 4 * SEGMENTS) // (8 * SEGMENTS)) for i in range(KNOTS)]


# LUT CONTENT

MATRIX_WARM = ((1130, -70, -36), (-40, 1108, -44), (-24, -60, 1108))
MATRIX_SOFT = ((980, 30, 14), (20, 990, 14), (10, 40, 974))


def lut_table(matrix, seed, jitter):
    rng = random.Random(seed)
    table = {}
    for r in range(LUT_NODES):
        for g in range(LUT_NODES):
            for b in range(LUT_NODES):
                codes = (node_code(r), node_code(g), node_code(b))
                node = []
                for row in matrix:
                    value = (row[0] * codes[0] + row[1] * codes[1] + row[2] * codes[2] + 512) >> 10
                    value += rng.randint(-jitter, jitter)
                    node.append(max(0, min(CODE_MAX, value)))
                table[(r, g, b)] = tuple(node)
    return lambda r, g, b: table[(r, g, b)]


# GRIDS

def grid_words(rng, width, height, limit=1500, extremes=False):
    columns = -(-width // 64) + 1
    rows = -(-height // 64) + 1
    words = []
    for row in range(rows):
        for column in range(columns):
            base = rng.randint(-limit, limit)
            offsets = []
            for _ in range(8):
                draw = rng.randrange(100)
                if draw < 8:
                    offsets.append(limit)
                elif draw < 16:
                    offsets.append(-limit)
                else:
                    offsets.append(max(-limit, min(limit, base + rng.randint(-500, 500))))
            if extremes and (row + column) % 3 == 0:
                offsets[rng.randrange(8)] = -2048
                offsets[rng.randrange(8)] = 2047
            words.append(pack_grid(int(row == 0 and column == 0), int(column == columns - 1),
                                   offsets))
    return words


# PIXEL CONTENT

EDGE_CODES = (0, 1, 63, 64, 255, 256, 511, 512, 2047, 2048, 3839, 3840, 4032, 4094, 4095)


def triangle(phase):
    phase %= 8190
    return phase if phase <= CODE_MAX else 8190 - phase


def clamp(value):
    return max(0, min(CODE_MAX, value))


def full_pixels(rng, width, height):
    pixels = []
    run_left = 0
    run_pixel = (0, 0, 0)
    for y in range(height):
        kind = y % 6 if height > 1 else rng.randrange(6)
        for x in range(width):
            if height == 1:
                kind = (x // 8) % 6
            if kind == 0:
                pixel = (triangle(x * 8190 // width + y * 97), triangle(x * 53 + y * 8190 // height),
                         triangle((width - x) * 61 + y * 29))
            elif kind == 1:
                pixel = (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096))
            elif kind == 2:
                pixel = tuple(rng.choice(EDGE_CODES) for _ in range(3))
            elif kind == 3:
                fraction = rng.randrange(256)
                first, second = rng.randrange(4096), rng.randrange(4096)
                same = tuple((rng.randrange(16) << 8) | fraction for _ in range(3))
                pixel = rng.choice(((first, first, first), (first, first, second),
                                    (first, second, first), (second, first, first), same))
            elif kind == 4:
                if run_left == 0:
                    run_left = rng.randint(1, 6)
                    run_pixel = (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096))
                run_left -= 1
                pixel = run_pixel
            else:
                level = rng.randrange(4096)
                pixel = tuple(clamp(level + rng.randint(-40, 40)) for _ in range(3))
            pixels.append(pixel)
    return pixels


def gray_pixels(rng, width, height):
    pixels = []
    for y in range(height):
        for x in range(width):
            level = triangle(x * 8190 // width + y * 8190 // max(height, 2) // 2 + 37 * y)
            draw = rng.randrange(16)
            if draw == 0:
                pixel = (level, level, level)
            elif draw == 1:
                pixel = tuple(rng.choice((0, 4095)) for _ in range(3))
            else:
                level = clamp(level + rng.randint(-300, 300))
                pixel = tuple(clamp(level + rng.randint(-48, 48)) for _ in range(3))
            pixels.append(pixel)
    return pixels


def one_bin_pixels(rng, width, height, bin_index):
    pixels = []
    for _ in range(width * height):
        top = bin_index * 64 + rng.randrange(64)
        pixel = [rng.randint(0, top) for _ in range(3)]
        pixel[rng.randrange(3)] = top
        pixels.append(tuple(pixel))
    return pixels


def every_bin_pixels(rng, width, height):
    pixels = []
    for index in range(width * height):
        if index % 5 == 4:
            pixels.append((rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)))
            continue
        bin_index = (index // 3) % 64
        top = bin_index * 64 + rng.randrange(64)
        pixel = [rng.randint(0, top) for _ in range(3)]
        pixel[index % 3] = top
        pixels.append(tuple(pixel))
    return pixels


def knot_pixels(rng, width, height, knots):
    # Every other pixel sits on one of the given knots, exactly or within its
    # two segments, so a change of that knot shows in the output.
    pixels = []
    for index in range(width * height):
        if index % 2:
            pixels.append((rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)))
            continue
        pixel = []
        for _ in range(3):
            knot = rng.choice(knots)
            code = 32 * knot + rng.choice((0, 0, -16, 8, 24))
            pixel.append(clamp(code))
        pixels.append(tuple(pixel))
    return pixels


def ramp_pixels(count):
    return [(index % 4096, CODE_MAX - (16 * index) % 4096, (16 * index) % 4096)
            for index in range(count)]


# STREAM WORDS

def packet(target, start, data):
    header = config_header(target, start)
    if not data:
        return [pack_input(1, 1, 0, 1, header)]
    words = [pack_input(1, 1, 0, 0, header)]
    for index, value in enumerate(data):
        words.append(pack_input(1, 0, 0, int(index == len(data) - 1), value))
    return words


def stray_words(values):
    # Configuration data words with no header before them; the last has eof.
    return [pack_input(1, 0, 0, int(index == len(values) - 1), value)
            for index, value in enumerate(values)]


def mode_value(tone=0, local=0, gamut=0, stats=0):
    return tone | (local << 1) | (gamut << 2) | (stats << 3)


def modes(tone=0, local=0, gamut=0, stats=0):
    return packet(TARGET_MODES, 0, [mode_value(tone, local, gamut, stats)])


def curve_packet(knots, start=0):
    return packet(TARGET_CURVE, start, list(knots))


def frame(pixels, width, inserts=None):
    inserts = inserts or {}
    words = []
    last = len(pixels) - 1
    for index, (red, green, blue) in enumerate(pixels):
        words.extend(inserts.get(index, []))
        words.append(pack_input(0, int(index == 0), int(index % width == width - 1),
                                int(index == last), pixel_data(red, green, blue)))
    return words


def bank_word_data(slots):
    return [pixel_data(*node) for node in slots]


def full_lut_packets(lut_value):
    words = []
    for bank, bank_words in enumerate(lut_bank_words(lut_value)):
        data = []
        for slots in bank_words:
            data.extend(bank_word_data(slots))
        words.extend(packet(TARGET_LUT, bank << 8, data))
    return words


def lut_range_packets(lut_value, first, last):
    words = []
    for bank, bank_words in enumerate(lut_bank_words(lut_value)):
        data = []
        for slots in bank_words[first:last + 1]:
            data.extend(bank_word_data(slots))
        words.extend(packet(TARGET_LUT, (bank << 8) | first, data))
    return words


def needed_lut_words(trace):
    needed = set()
    for record in trace:
        needed.update(record.get("corners", ()))
    return sorted(needed)


def lut_run_packets(lut_value, needed, gap=2):
    # Short gaps between needed words are filled with their real contents, which
    # saves a header for each.
    banks = lut_bank_words(lut_value)
    runs = []
    for bank, address in needed:
        if runs and runs[-1][0] == bank and address - runs[-1][2] <= gap + 1:
            runs[-1][2] = address
        else:
            runs.append([bank, address, address])
    words = []
    for bank, first, last in runs:
        data = []
        for slots in banks[bank][first:last + 1]:
            data.extend(bank_word_data(slots))
        words.extend(packet(TARGET_LUT, (bank << 8) | first, data))
    return words


def dry_run(words, grid, lut_value):
    model = TmoModel(grid, knots=KNOTS, trace=True)
    model.preload_lut(lut_value)
    model.run(words)
    model.finish()
    return model.trace


def require_change(name, words, variant, grid=(), lut_value=None):
    # The variant is the stream as a design that mishandles the words would
    # see it. It must give another output, or the case tests nothing.
    outputs = []
    for stream in (words, variant):
        model = TmoModel(grid, knots=KNOTS)
        if lut_value is not None:
            model.preload_lut(lut_value)
        outputs.append(model.run(stream))
    if outputs[0] == outputs[1]:
        raise ModelError("%s: the variant stream gives the same output" % name)


# RESET PARTS
# A part that ends in a configuration packet is cut by a reset that the bench
# times so that the packet's last word is held by a stalled output: a curve
# data word in S1, or the third data word of a LUT bank word in S11. The word
# is never written, and the three pixels of the part's last frame are lost
# in the output queue. A part in TAKEN_PARTS is cut instead on the edge that
# takes its next-to-last word, a configuration word without eof. Its last
# word is taken on the next edge and is in S1, with en high, when the
# synchronized reset asserts, so it is lost as well. The next part starts
# with the tables that were left.

TRAP_PIXELS = 3
TRAPPED = "trapped"
TAKEN = "taken"
TRAP_PACKETS = {TARGET_CURVE: 2, TARGET_LUT: 4}  # header and data words after the trapped frame
TAKEN_PARTS = ("packets/curve_word_at_reset/a", "packets/sof_pixel_at_reset/a")


def trap_tail(pixels, knot, value):
    return frame(pixels, TRAP_PIXELS) + packet(TARGET_CURVE, knot, [value])


def trapped(words):
    return bool(words[-1] >> 43)


def run_part(words, grid, shadow=None, lut=None, cut=None, active=None):
    model = TmoModel(grid, knots=KNOTS, trace=True, shadow=shadow, lut=lut, active=active)
    if cut is None:
        cut = TRAPPED if trapped(words) else None
    if not cut:
        output = model.run(words)
        model.finish()
        return output, model
    output = model.run(words[:-1])
    if cut == TAKEN:
        last_but_one = words[-2]
        if not last_but_one >> 43 or (last_but_one >> 40) & 1 or model.in_frame:
            raise ModelError("a part cut as a word is taken must end outside a frame with a configuration "
                             "word without eof and one more word")
    else:
        length = TRAP_PACKETS.get(model.packet, 2)
        tail = words[-length - TRAP_PIXELS:]
        starts = [(word >> 43, (word >> 42) & 1) for word in tail[:TRAP_PIXELS]]
        packet_flags = [(word >> 43, (word >> 42) & 1, (word >> 40) & 1) for word in tail[TRAP_PIXELS:]]
        if (model.packet not in TRAP_PACKETS or starts != [(0, 1)] + [(0, 0)] * (TRAP_PIXELS - 1)
                or packet_flags[:-1] != [(1, 1, 0)] + [(1, 0, 0)] * (length - 2) or packet_flags[-1][:2] != (1, 0)
                or model.in_frame or model.modes & MODE_STATS):
            raise ModelError("a cut part must end with a frame of %d pixels, statistics off, and a curve "
                             "packet of one data word or a LUT packet of three" % TRAP_PIXELS)
        output = output[:-TRAP_PIXELS]
    if model.grids_used != len(model.grids):
        raise ModelError("%d grids sent, %d used" % (len(model.grids), model.grids_used))
    return output, model


# Reset keeps the LUT, so each part starts from the LUT that the part before
# it left. A shifted part goes in with scan_en high, which holds every SRAM
# enable off, and the LUT after it is the one from before it.

SHIFTED_PARTS = ("scan/b",)


def run_parts(parts):
    # parts: (name, words, grid) in order; a part after a cut one keeps both curve tables
    results = []
    shadow = None
    active = None
    lut = None
    for name, words, grid in parts:
        shifted = name in SHIFTED_PARTS
        if name in TAKEN_PARTS:
            cut = TAKEN
        else:
            cut = TRAPPED if trapped(words) and not shifted else False
        output, model = run_part(words, grid, shadow, lut, cut, active)
        results.append((name, output, model))
        shadow = model.shadow if cut else None
        active = model.active if cut else None
        if not shifted:
            lut = model.lut
    return results


def case_of(name):
    # parts of a case are named CASE/a, CASE/b and so on
    head, _, tail = name.rpartition("/")
    return head if head and len(tail) == 1 else name


def replay(directory, names):
    # Outputs of committed cases, with the parts of each case chained as above.
    cases = {}
    for name in names:
        words, grid, _ = read_case(os.path.join(directory, name))
        cases.setdefault(case_of(name), []).append((name, words, grid))
    results = {}
    for parts in cases.values():
        for name, output, _ in run_parts(parts):
            results[name] = output
    return results


# CASES

def case_workload():
    rng = random.Random(101)
    lut = lut_table(MATRIX_WARM, 201, 24)
    words = curve_packet(curve_concave()) + full_lut_packets(lut) + modes(1, 1, 1, 1)
    grid = []
    for width in (128, 64, 128, 128):
        words += frame(full_pixels(rng, width, 64), width)
        grid += grid_words(rng, width, 64)
    return {"workload": (words, grid)}


def case_stalls():
    rng = random.Random(102)
    lut = lut_table(MATRIX_WARM, 202, 24)
    words = curve_packet(curve_s()) + full_lut_packets(lut) + modes(1, 1, 1, 1)
    grid = []
    for _ in range(2):
        words += frame(full_pixels(rng, 128, 64), 128)
        grid += grid_words(rng, 128, 64)
    return {"stalls": (words, grid)}


def case_config():
    rng = random.Random(103)
    lut = lut_table(MATRIX_WARM, 203, 24)
    reload = lut_table(MATRIX_SOFT, 303, 32)
    lifted = curve_lifted()
    grid = []

    words = curve_packet(curve_concave()) + full_lut_packets(lut) + modes(1, 1, 1, 1)

    words += frame(full_pixels(rng, 100, 70), 100, {3500: curve_packet(curve_s())})
    grid += grid_words(rng, 100, 70, extremes=True)

    # LUT reload, a write that wraps from bank 7 to bank 0, and a packet whose
    # two leftover words carry values that must never reach the table
    words += modes(1, 0, 1, 1)
    words += lut_range_packets(reload, 0, 80)
    banks = lut_bank_words(reload)
    wrap = bank_word_data([(4095, 0, 4095)] * 3) + bank_word_data(
        [tuple(CODE_MAX - c for c in node) for node in banks[0][0]])
    words += packet(TARGET_LUT, (7 << 8) | 255, wrap)
    leftover = bank_word_data(banks[3][120]) + bank_word_data([(4095, 4095, 0)] * 2)[:2]
    words += packet(TARGET_LUT, (3 << 8) | 120, leftover)

    words += frame(full_pixels(rng, 64, 1), 64, {30: modes(1, 1, 1, 1)})

    words += frame(full_pixels(rng, 100, 70), 100,
                   {2000: curve_packet(lifted[:32]),
                    5000: curve_packet(lifted[40:] + [4095, 4095, 4095], start=40)})
    grid += grid_words(rng, 100, 70)

    words += frame(full_pixels(rng, 64, 1), 64)
    grid += grid_words(rng, 64, 1)

    words += packet(TARGET_CURVE, 0, [])
    words += frame(full_pixels(rng, 3, 130), 3)
    grid += grid_words(rng, 3, 130, extremes=True)
    return {"config": (words, grid)}


def case_grid():
    rng = random.Random(104)
    lut = lut_table(MATRIX_WARM, 204, 24)
    sizes = ((96, 64), (96, 64), (4096, 1))
    contents = [gray_pixels(rng, width, height) for width, height in sizes]
    grid = []
    for _ in range(5):
        offsets = [rng.randint(-1500, 1500) for _ in range(8)]
        grid.append(pack_grid(0, rng.randrange(2), offsets))
    for width, height in sizes:
        grid += grid_words(rng, width, height)
    bypass = full_pixels(rng, 64, 16)

    def compose(lut_words):
        words = curve_packet(curve_s()) + lut_words + modes(1, 1, 1, 1)
        for (width, _), pixels in zip(sizes, contents):
            words += frame(pixels, width)
        words += modes(0, 0, 0, 0)
        words += frame(bypass, 64)
        return words

    trace = dry_run(compose([]), grid, lut)
    return {"grid": (compose(lut_run_packets(lut, needed_lut_words(trace))), grid)}


def case_reset():
    rng = random.Random(105)
    lut = lut_table(MATRIX_WARM, 205, 24)
    contents = [gray_pixels(rng, 128, 32) for _ in range(2)] + [full_pixels(rng, 64, 1)]
    grid_a = grid_words(rng, 128, 32) + grid_words(rng, 128, 32) + grid_words(rng, 64, 1)

    def compose_a(lut_words):
        words = curve_packet(curve_concave()) + lut_words + modes(1, 1, 1, 1)
        words += frame(contents[0], 128)
        words += frame(contents[1], 128, {1024: curve_packet(curve_s())})
        words += frame(contents[2], 64)
        return words

    trace = dry_run(compose_a([]), grid_a, lut)
    words_a = compose_a(lut_run_packets(lut, needed_lut_words(trace)))

    lut_b = lut_table(MATRIX_SOFT, 206, 32)
    contents_b = (gray_pixels(rng, 96, 64), full_pixels(rng, 64, 1))
    grid_b = grid_words(rng, 96, 64) + grid_words(rng, 64, 1)

    def compose_b(lut_words):
        words = curve_packet(curve_clipped()) + lut_words + modes(1, 1, 1, 1)
        words += frame(contents_b[0], 96)
        words += frame(contents_b[1], 64)
        return words

    trace = dry_run(compose_b([]), grid_b, lut_b)
    words_b = compose_b(lut_run_packets(lut_b, needed_lut_words(trace)))

    # Parts b and c are cut with a curve word for knot 25, then 74, held in
    # S1. Parts c and d open with stray words and swap in the shadow that
    # the reset left, with a header-only curve packet.
    clipped = curve_clipped()
    trap = [(4095, 0, 2048), (1000, 3000, 17), (64, 128, 4032)]
    words_b += modes(1, 0, 0, 0) + trap_tail(trap, 25, CODE_MAX - clipped[25])
    strays = stray_words([0xF, config_header(TARGET_MODES, 0), 0xF])
    words_c = strays + packet(TARGET_CURVE, 0, []) + modes(1, 0, 0, 1)
    words_c += frame(knot_pixels(rng, 32, 8, (24, 25, 26)), 32)
    words_c += modes(1, 0, 0, 0) + trap_tail(trap, 74, CODE_MAX - clipped[74])
    words_d = strays + packet(TARGET_CURVE, 0, []) + modes(1, 0, 0, 0)
    words_d += frame(knot_pixels(rng, 32, 8, (25, 73, 74, 75)), 32)

    parts = [("reset/a", words_a, grid_a), ("reset/b", words_b, grid_b),
             ("reset/c", words_c, []), ("reset/d", words_d, [])]
    shadow = run_part(words_b, grid_b)[1].shadow
    for knot, later in ((25, words_c), (74, words_d)):
        written = list(shadow)
        written[knot] = CODE_MAX - clipped[knot]
        outputs = [TmoModel(knots=KNOTS, shadow=table).run(later) for table in (shadow, written)]
        if outputs[0] == outputs[1]:
            raise ModelError("reset: a write of knot %d would not show" % knot)
    return {name: (words, grid) for name, words, grid in parts}


def case_status():
    rng = random.Random(106)
    words = curve_packet(curve_concave()) + modes(1, 0, 0, 1)
    words += frame(every_bin_pixels(rng, 64, 32), 64)
    words += frame(one_bin_pixels(rng, 32, 16, 37), 32)
    words += frame(one_bin_pixels(rng, 8, 4, 63) + one_bin_pixels(rng, 8, 4, 0), 8)

    # Curve packets that start at or above KNOTS write nothing, though they
    # mark the shadow complete. 0x103 aliases knot 3 in the low eight bits,
    # and 64 words from 200 would reach knots 0 to 7 in an 8-bit pointer.
    concave = curve_concave()
    aliased = [CODE_MAX - concave[3 + n] for n in range(6)]
    wrapped = [CODE_MAX - concave[n % 8] for n in range(64)]
    ramp = frame(ramp_pixels(256), 32)
    words_before = list(words)
    words += packet(TARGET_CURVE, 0x103, aliased) + packet(TARGET_CURVE, 200, wrapped) + ramp
    require_change("status", words, words_before + packet(TARGET_CURVE, 3, aliased) + ramp)
    require_change("status", words, words_before + packet(TARGET_CURVE, 0, wrapped[56:]) + ramp)

    words += modes(1, 0, 0, 0)
    words += frame(full_pixels(rng, 32, 16), 32)
    words += modes(1, 0, 0, 1)
    words += frame(full_pixels(rng, 64, 16), 64)
    return {"status": (words, [])}


def case_midframe():
    rng = random.Random(107)
    lut = lut_table(MATRIX_WARM, 207, 24)
    width, height = 96, 48
    contents = [gray_pixels(rng, width, height) for _ in range(3)]
    rewrite_at = 3000
    for index in range(rewrite_at - 4, rewrite_at + 4):
        contents[0][index] = contents[0][rewrite_at - 4]
    grid = grid_words(rng, width, height)

    # A frame of four grid rows whose local enable is cleared at line 20. Its
    # last row can only enter the ring after line 64, so the link must keep
    # taking it while local_en is low.
    tall_width, tall_height = 16, 132
    tall = gray_pixels(rng, tall_width, tall_height)
    grid += grid_words(rng, tall_width, tall_height)

    # A first pixel whose red code reads as a curve header (target 2, knot
    # 40), then two stray data words inside the frame. No unit may take them.
    stray_frame = gray_pixels(rng, 32, 8)
    stray_frame[0] = (0x250, 0x100, 40)
    shadow = curve_s()
    strays = stray_words([CODE_MAX - shadow[40], CODE_MAX - shadow[41]])
    after = knot_pixels(rng, 32, 8, (39, 40, 41, 42))

    def compose(lut_words, rewrite, stray_variant=None):
        words = curve_packet(curve_concave()) + lut_words + modes(1, 0, 1, 1)
        # two data words in one modes packet, the last one wins
        switch = packet(TARGET_MODES, 0, [mode_value(1, 1, 1, 1), mode_value(0, 1, 1, 1)])
        words += frame(contents[0], width,
                       {1500: switch, rewrite_at: rewrite, 3500: curve_packet(curve_s())})
        words += frame(contents[1], width, {2000: modes(1, 0, 0, 0)})
        words += frame(contents[2], width, {2400: modes(1, 0, 1, 1)})
        words += modes(1, 1, 1, 1)
        words += frame(tall, tall_width, {20 * tall_width: modes(1, 0, 1, 1)})
        words += frame(stray_frame, 32, {100: stray_variant or strays})
        words += frame(after, 32)
        return words

    trace = dry_run(compose([], []), grid, lut)
    bank, address = trace[rewrite_at - 1]["corners"][0]
    inverted = [tuple(CODE_MAX - c for c in node)
                for node in lut_bank_words(lut)[bank][address]]
    rewrite = packet(TARGET_LUT, (bank << 8) | address, bank_word_data(inverted))
    lut_words = lut_run_packets(lut, needed_lut_words(trace))
    words = compose(lut_words, rewrite)
    header = pack_input(1, 1, 0, 0, config_header(TARGET_CURVE, 40))
    require_change("midframe", words, compose(lut_words, rewrite, [header] + strays), grid, lut)
    return {"midframe": (words, grid)}


def case_bypass():
    rng = random.Random(108)
    words = stray_words([0xF, config_header(TARGET_CURVE, 0), 0xF])
    words += frame(full_pixels(rng, 128, 32), 128)
    words += frame(full_pixels(rng, 64, 1), 64)
    # a packet with an unused target, then a curve that is swapped in but never used
    words += packet(0, 0, [0xFFFFFFFFF, 0]) + packet(7, 0x1FF, [5])
    words += curve_packet(curve_s())
    words += frame(full_pixels(rng, 4096, 1), 4096)
    words += frame(full_pixels(rng, 1, 64), 1)

    # Frames whose last grid cell is 1 to 9 pixels wide, with the local unit
    # on and each grid offered ahead of its frame. The next line's first two
    # columns must be queued before that short cell ends, or its first pixel
    # leaves late.
    lut = lut_table(MATRIX_SOFT, 208, 32)
    sizes = ((65, 8), (73, 6), (130, 6), (137, 6))
    contents = [full_pixels(rng, width, height) for width, height in sizes]
    grid = []
    for width, height in sizes:
        grid += grid_words(rng, width, height, extremes=True)

    def compose(lut_words):
        local = lut_words + modes(0, 1, 1, 0)
        for (width, _), pixels in zip(sizes, contents):
            local += frame(pixels, width)
        return words + local

    trace = dry_run(compose([]), grid, lut)
    return {"bypass": (compose(lut_run_packets(lut, needed_lut_words(trace))), grid)}


def case_prefetch():
    # Single-line frames of 33-node rows, so the next grid's first row streams
    # through the link while the current line's columns are read. Statistics
    # stay on: the status words keep the pipeline full at each frame start.
    rng = random.Random(109)
    lut = lut_table(MATRIX_SOFT, 209, 32)
    widths = (2048, 2000) * 4
    contents = [full_pixels(rng, width, 1) for width in widths]
    grid = []
    for width in widths:
        grid += grid_words(rng, width, 1, extremes=True)

    def compose(lut_words):
        words = curve_packet(curve_lifted()) + lut_words + modes(1, 1, 1, 1)
        for width, pixels in zip(widths, contents):
            words += frame(pixels, width)
        return words

    trace = dry_run(compose([]), grid, lut)
    return {"prefetch": (compose(lut_run_packets(lut, needed_lut_words(trace))), grid)}


def case_scan():
    # Part b carries L2 for the nodes that part c reads and goes in with
    # scan_en high. After the reset, part c reads them with L1 from part a,
    # then loads L2 again with scan_en low and reads them with L2.
    rng = random.Random(110)
    lut = lut_table(MATRIX_WARM, 210, 24)
    shifted = lut_table(MATRIX_SOFT, 310, 32)
    before = full_pixels(rng, 64, 16)
    after = full_pixels(rng, 16, 4)

    trace = dry_run(modes(0, 0, 1, 0) + frame(after, 16), [], shifted)
    reload = lut_run_packets(shifted, needed_lut_words(trace))
    words_a = full_lut_packets(lut) + modes(0, 0, 1, 0) + frame(before, 64)
    words_b = reload
    words_c = modes(0, 0, 1, 0) + frame(after, 16) + reload + frame(after, 16)

    require_change("scan", words_a + words_c, words_a + words_b + words_c)
    require_change("scan", words_a + words_c, words_a + modes(0, 0, 1, 0) + frame(after, 16) * 2)
    return {"scan/a": (words_a, []), "scan/b": (words_b, []), "scan/c": (words_c, [])}


# PACKETS RUN
# Each case starts from a reset of its own. The stray cases offer a
# configuration data word with no header and no eof at the line start of an
# active frame that has no credit yet, once right behind an active frame and
# once after a reset with the grid held back. The other cases catch a word in
# the pipeline with a reset.

def stray_word(value):
    return [pack_input(1, 0, 0, 0, value)]


def case_stray_after_frame():
    rng = random.Random(111)
    lut = lut_table(MATRIX_WARM, 211, 24)
    width, height = 128, 16
    contents = [full_pixels(rng, width, height) for _ in range(2)]
    grid = grid_words(rng, width, height) + grid_words(rng, width, height)
    stray = stray_word(mode_value(stats=1))

    def compose(lut_words):
        words = curve_packet(curve_concave()) + lut_words + modes(1, 1, 1, 0)
        return words + frame(contents[0], width) + stray + frame(contents[1], width)

    trace = dry_run(compose([]), grid, lut)
    return {"packets/stray_after_frame": (compose(lut_run_packets(lut, needed_lut_words(trace))), grid)}


def case_stray_after_reset():
    rng = random.Random(112)
    lut = lut_table(MATRIX_SOFT, 212, 32)
    width, height = 128, 16
    pixels = full_pixels(rng, width, height)
    grid = grid_words(rng, width, height)

    def compose(lut_words):
        words = curve_packet(curve_s()) + lut_words + modes(1, 1, 1, 0)
        return words + stray_word(mode_value(stats=1)) + frame(pixels, width)

    trace = dry_run(compose([]), grid, lut)
    return {"packets/stray_after_reset": (compose(lut_run_packets(lut, needed_lut_words(trace))), grid)}


def case_curve_word_at_reset():
    # Part a ends with a curve header for knot 90 and its data word, which is
    # in S1 as the reset asserts. Part b swaps the shadow in with a
    # header-only packet and reads knots 89 to 91.
    rng = random.Random(113)
    concave = curve_concave()
    knot = 90
    value = CODE_MAX - concave[knot]
    words_a = curve_packet(concave) + modes(1, 0, 0, 0) + frame(full_pixels(rng, 16, 2), 16)
    words_a += packet(TARGET_CURVE, knot, [value])
    words_b = packet(TARGET_CURVE, 0, []) + modes(1, 0, 0, 0)
    words_b += frame(knot_pixels(rng, 32, 8, (knot - 1, knot, knot + 1)), 32)
    written = list(concave)
    written[knot] = value
    outputs = [TmoModel(knots=KNOTS, shadow=table).run(words_b) for table in (concave, written)]
    if outputs[0] == outputs[1]:
        raise ModelError("curve_word_at_reset: a write of knot %d would not show" % knot)
    return {"packets/curve_word_at_reset/a": (words_a, []), "packets/curve_word_at_reset/b": (words_b, [])}


def case_sof_pixel_at_reset():
    # Part a leaves the concave curve active and the S curve complete in the
    # shadow, then offers a stray word and a one-pixel frame, whose sof pixel
    # is in S1 as the reset asserts. Part b maps pixels without a swap.
    rng = random.Random(114)
    concave = curve_concave()
    s_curve = curve_s()
    words_a = curve_packet(concave) + modes(1, 0, 0, 0) + frame(full_pixels(rng, 16, 2), 16)
    words_a += curve_packet(s_curve) + stray_word(0) + frame([(2048, 2048, 2048)], 1)
    differing = [knot for knot in range(KNOTS) if abs(concave[knot] - s_curve[knot]) > 200]
    words_b = modes(1, 0, 0, 0) + frame(knot_pixels(rng, 32, 8, differing), 32)
    outputs = [TmoModel(knots=KNOTS, active=table).run(words_b) for table in (concave, s_curve)]
    if outputs[0] == outputs[1]:
        raise ModelError("sof_pixel_at_reset: a swap at the reset would not show")
    return {"packets/sof_pixel_at_reset/a": (words_a, []), "packets/sof_pixel_at_reset/b": (words_b, [])}


def case_lut_word_at_reset():
    # Part a loads the words that part b reads, then traps a LUT packet whose
    # third data word would overwrite the word of part b's first pixel with
    # inverted nodes. Part b must read the old word.
    rng = random.Random(115)
    lut = lut_table(MATRIX_SOFT, 215, 32)
    words_b = modes(0, 0, 1, 0) + frame(full_pixels(rng, 16, 4), 16)
    trace = dry_run(words_b, [], lut)
    bank, address = trace[0]["corners"][0]
    inverted = [tuple(CODE_MAX - c for c in node) for node in lut_bank_words(lut)[bank][address]]
    rewrite = packet(TARGET_LUT, (bank << 8) | address, bank_word_data(inverted))
    trap = [(4095, 0, 2048), (1000, 3000, 17), (64, 128, 4032)]
    words_a = lut_run_packets(lut, needed_lut_words(trace)) + frame(trap, TRAP_PIXELS) + rewrite
    require_change("lut_word_at_reset", words_b, rewrite + words_b, lut_value=lut)
    return {"packets/lut_word_at_reset/a": (words_a, []), "packets/lut_word_at_reset/b": (words_b, [])}


def case_lut_word_leaving_s11():
    # The stream of lut_word_at_reset. The bench releases the output for one
    # cycle after rst_n falls, so the trapped word leaves S11 on the edge where
    # the reset asserts, and part b must still read the old word.
    return {name.replace("lut_word_at_reset", "lut_word_leaving_s11"): case
            for name, case in case_lut_word_at_reset().items()}


CASES = (case_workload, case_stalls, case_config, case_grid, case_reset, case_status,
         case_midframe, case_bypass, case_prefetch, case_scan, case_stray_after_frame,
         case_stray_after_reset, case_curve_word_at_reset, case_sof_pixel_at_reset, case_lut_word_at_reset,
         case_lut_word_leaving_s11)


# COVERAGE

def coverage(trace):
    gamut = [r for r in trace if "tetrahedron" in r]
    local = [r for r in trace if "offset" in r]
    return {
        "tetrahedra": sorted({r["tetrahedron"] for r in gamut}),
        "lum_bins": sorted({r["lum_bin"] for r in local}),
        "clamp_low": sum(r["clamp_low"] for r in local),
        "clamp_high": sum(r["clamp_high"] for r in local),
        "offset_range": (min((r["offset"] for r in local), default=0),
                         max((r["offset"] for r in local), default=0)),
        "cells": len({(r["frame"],) + r["cell"] for r in local}),
        "lut_words": len(needed_lut_words(gamut)),
    }


def check_coverage(name, summary, trace):
    if not any("offset" in r for r in trace):
        return
    if summary["tetrahedra"] != list(range(6)):
        raise ModelError("%s: tetrahedra hit %s" % (name, summary["tetrahedra"]))
    if summary["lum_bins"] != list(range(8)):
        raise ModelError("%s: luminance bins hit %s" % (name, summary["lum_bins"]))
    if not summary["clamp_low"] or not summary["clamp_high"]:
        raise ModelError("%s: local clamps not hit" % name)
    low, high = summary["offset_range"]
    if low >= 0 or high <= 0:
        raise ModelError("%s: offsets of one sign only" % name)


# OUTPUT

def write_case(directory, words, grid, output):
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "pix_in.hex"), 11, words)
    write_hex(os.path.join(directory, "grid.hex"), 25, grid)
    write_hex(os.path.join(directory, "pix_out.hex"), 11, output)
    write_hex(os.path.join(directory, "counts.hex"), 8, [len(words), len(grid), len(output)])


def generate(out_directory, report=sys.stdout):
    for case in CASES:
        parts = [(name, words, grid) for name, (words, grid) in case().items()]
        for (name, words, grid), (_, output, model) in zip(parts, run_parts(parts)):
            summary = coverage(model.trace)
            check_coverage(name, summary, model.trace)
            write_case(os.path.join(out_directory, name), words, grid, output)
            if report:
                report.write("%-9s in %6d  grid %4d  out %6d  frames %d  %s\n"
                             % (name, len(words), len(grid), len(output),
                                model.frame_index + 1, summary))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    generate(args.out, None if args.quiet else sys.stdout)


if __name__ == "__main__":
    main()
