#!/usr/bin/env python3
# Pipsissewa reference model

import re
from collections import namedtuple
from pathlib import Path

HALF_SHOTS = 1024

TYPE_TRAPEZOID = 0
TYPE_OPEN_FIELD = 1
TYPE_CLOSE_FIELD = 2

IDENTITY_MAP = (0, 16384, 0, 0, 0, 0, 0, 16384, 0, 0, 0, 0)

Trapezoid = namedtuple(
    "Trapezoid",
    "y_bottom y_top x_left x_right dx_left dx_right size dwell",
)
Stripe = namedtuple("Stripe", "index y left right x_left x_right")
Shot = namedtuple("Shot", "x y size dwell field field_end")
Result = namedtuple("Result", "shots words segment_sizes held_shots")


class ModelError(Exception):
    pass


# Bit fields

def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed16(value):
    value &= 0xFFFF
    if value & 0x8000:
        return value - 0x10000
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_grid(value):
    return max(0, min(65535, value))


# Primitive encoding

def trapezoid(y_bottom, y_top, x_left, x_right, dx_left, dx_right, size, dwell, reserved=0):
    word = y_bottom & 0xFFFF
    word |= (y_top & 0xFFFF) << 16
    word |= (x_left & 0xFFFF) << 32
    word |= (x_right & 0xFFFF) << 48
    word |= (dx_left & 0xFFFF) << 64
    word |= (dx_right & 0xFFFF) << 80
    word |= (size & 0xFF) << 96
    word |= (dwell & 0xFF) << 104
    word |= (reserved & 0xFFF) << 112
    return word


def open_field(field, filler=0):
    return (TYPE_OPEN_FIELD << 124) | (bits(filler, 0, 116) << 8) | (field & 0xFF)


def close_field(filler=0):
    return (TYPE_CLOSE_FIELD << 124) | bits(filler, 0, 124)


def other_primitive(kind, payload):
    return ((kind & 0xF) << 124) | bits(payload, 0, 124)


def decode_trapezoid(primitive):
    return Trapezoid(
        y_bottom=bits(primitive, 0, 16),
        y_top=bits(primitive, 16, 16),
        x_left=bits(primitive, 32, 16),
        x_right=bits(primitive, 48, 16),
        dx_left=signed16(bits(primitive, 64, 16)),
        dx_right=signed16(bits(primitive, 80, 16)),
        size=bits(primitive, 96, 8),
        dwell=bits(primitive, 104, 8),
    )


# Fill decomposer

def stripes(shape):
    if shape.size == 0:
        return
    index = 0
    y = shape.y_bottom
    while y < shape.y_top:
        left = shape.x_left * 256 + index * shape.dx_left
        right = shape.x_right * 256 + index * shape.dx_right
        yield Stripe(index, y, left, right, clamp_grid(left >> 8), clamp_grid(right >> 8))
        index += 1
        y += shape.size


def shot_positions(shape):
    for stripe in stripes(shape):
        x = stripe.x_left
        while x < stripe.x_right:
            yield x, stripe.y
            x += shape.size


def count_shots(shape):
    total = 0
    for stripe in stripes(shape):
        if stripe.x_right > stripe.x_left:
            total += (stripe.x_right - stripe.x_left + shape.size - 1) // shape.size
    return total


def shot_word(shot):
    word = shot.x
    word |= shot.y << 16
    word |= shot.size << 32
    word |= shot.dwell << 40
    word |= shot.field << 48
    word |= shot.field_end << 56
    return word


def decompose(primitives):
    # Hold back one shot, because field_end is known only at the close
    shots = []
    field = None
    pending = None
    for primitive in primitives:
        kind = bits(primitive, 124, 4)

        if kind in (TYPE_OPEN_FIELD, TYPE_CLOSE_FIELD) and field is not None:
            if pending is not None:
                shots.append(pending._replace(field_end=1))
                pending = None
            field = None

        if kind == TYPE_OPEN_FIELD:
            field = bits(primitive, 0, 8)
        elif kind == TYPE_TRAPEZOID and field is not None:
            shape = decode_trapezoid(primitive)
            for x, y in shot_positions(shape):
                if pending is not None:
                    shots.append(pending)
                pending = Shot(x, y, shape.size, shape.dwell, field, 0)

    # Keep the open field's last shot unmarked
    if pending is not None:
        shots.append(pending)
    return shots


def dropped_primitives(primitives):
    # Give the index of each primitive that the decomposer drops
    dropped = []
    field_open = False
    for index, primitive in enumerate(primitives):
        kind = bits(primitive, 124, 4)
        if kind == TYPE_OPEN_FIELD:
            field_open = True
        elif kind == TYPE_CLOSE_FIELD:
            if not field_open:
                dropped.append(index)
            field_open = False
        elif kind == TYPE_TRAPEZOID:
            if not field_open or bits(primitive, 96, 8) == 0:
                dropped.append(index)
        else:
            dropped.append(index)
    return dropped


def status_dropped(primitives):
    # Give STATUS bit dropped after each primitive, from a reset
    dropped = set(dropped_primitives(primitives))
    flags = []
    flag = False
    for index in range(len(primitives)):
        flag = flag or index in dropped
        flags.append(flag)
    return flags


# Shot queue segments

def segment(shots, half_shots=HALF_SHOTS):
    segments = []
    current = []
    for shot in shots:
        if len(current) == half_shots:
            segments.append(current)
            current = []
        current.append(shot)
        if shot.field_end:
            segments.append(current)
            current = []
    return segments, current


# Ordering window

def order_segment(shots, position, window_entries):
    window = list(shots[:window_entries])
    next_index = len(window)
    x, y = position
    ordered = []
    while window:
        best = 0
        best_distance = abs(window[0].x - x) + abs(window[0].y - y)
        for index in range(1, len(window)):
            distance = abs(window[index].x - x) + abs(window[index].y - y)
            if distance < best_distance:
                best = index
                best_distance = distance
        shot = window.pop(best)
        ordered.append(shot)
        x, y = shot.x, shot.y
        if next_index < len(shots):
            window.append(shots[next_index])
            next_index += 1
    return ordered, (x, y)


def order_segments(segments, window_entries, position=(0, 0)):
    ordered = []
    for shots in segments:
        segment_order, position = order_segment(shots, position, window_entries)
        ordered.extend(segment_order)
    return ordered, position


# Pause before a long segment that follows a short one

# Cycles from a half's release to the first word of its next segment
RULE_PIPELINE_CYCLES = 14


def segment_pause(size, previous_size, earlier_size, window_entries):
    # The freed half fills at one shot a cycle while the window sends the earlier segment's last entries and the previous segment
    left = 0 if earlier_size is None else min(earlier_size, window_entries)
    return max(0, size - 2 * (previous_size + left) + RULE_PIPELINE_CYCLES)


def stream_pauses(segment_sizes, window_entries):
    # A stream's second segment has no segment two before it
    pauses = []
    for index, size in enumerate(segment_sizes):
        previous = segment_sizes[index - 1] if index >= 1 else None
        earlier = segment_sizes[index - 2] if index >= 2 else None
        pauses.append(0 if previous is None else segment_pause(size, previous, earlier, window_entries))
    return pauses


# Distortion corrector

def axis_sums(k, p, s):
    t1_sum = k[1] + ((k[3] * p) >> 14) + ((k[4] * s) >> 14)
    t2_sum = k[2] + ((k[5] * s) >> 14)
    r_sum = k[0] + ((sat16(t1_sum) * p) >> 14) + ((sat16(t2_sum) * s) >> 14)
    return t1_sum, t2_sum, r_sum


def axis_code(k, p, s):
    return sat16(axis_sums(k, p, s)[2]) + 32768


def correct(x, y, coefficients):
    u = x - 32768
    v = y - 32768
    x_code = axis_code(coefficients[0:6], u, v)
    y_code = axis_code(coefficients[6:12], v, u)
    return x_code, y_code


def deflection_word(shot, coefficients):
    x_code, y_code = correct(shot.x, shot.y, coefficients)
    return (x_code << 24) | (y_code << 8) | shot.dwell


def coefficient_line(set_number, coefficients):
    value = set_number << 192
    for index, coefficient in enumerate(coefficients):
        value |= (coefficient & 0xFFFF) << (16 * index)
    return value


# Whole chip

def run(primitives, coefficient_sets, window_entries, half_shots=HALF_SHOTS):
    shots = decompose(primitives)
    segments, held = segment(shots, half_shots)
    ordered, _ = order_segments(segments, window_entries)
    words = []
    for shot in ordered:
        if shot.field not in coefficient_sets:
            raise ModelError(f"field {shot.field} uses a set that was never committed")
        words.append(deflection_word(shot, coefficient_sets[shot.field]))
    return Result(ordered, words, [len(shots) for shots in segments], len(held))


def read_window_entries(root):
    package = Path(root) / "rtl" / "pattern_pkg.sv"
    if not package.is_file():
        raise ModelError(f"{package} not found")
    pattern = re.compile(r"^\s*parameter\s+int\s+WINDOW_ENTRIES\s*=\s*(\d+)\s*;", re.MULTILINE)
    match = pattern.search(package.read_text())
    if match is None:
        raise ModelError(f"no 'parameter int WINDOW_ENTRIES = N;' line in {package}")
    entries = int(match.group(1))
    if entries < 1:
        raise ModelError(f"WINDOW_ENTRIES = {entries} in {package}")
    return entries


# Hand-computed examples

def self_test():
    print("self-test: corrector")
    for x, y in ((0, 0), (65535, 65535), (32768, 12345), (1, 65534)):
        assert correct(x, y, IDENTITY_MAP) == (x, y)
    half = (0, 8192, 0, 0, 0, 0)
    assert axis_code(half, 3, 0) == 32769
    assert axis_code(half, -3, 0) == 32766
    saturating = (32767, 16384, 0, 0, 0, 0, -32768, 16384, 0, 0, 0, 0)
    assert correct(40000, 100, saturating) == (65535, 0)
    assert correct(100, 40000, saturating) == (32867, 7232)
    square = (0, 32767, 0, 32767, 0, 0)
    assert axis_sums(square, 32767, 0) == (98299, 0, 65532)
    assert axis_code(square, 32767, 0) == 65535
    shot = Shot(40000, 100, 1, 0x5A, 0, 0)
    assert deflection_word(shot, saturating) == 0xFFFF00005A

    print("self-test: decomposer")
    shape = decode_trapezoid(trapezoid(0, 6, 2, 8, -384, 128, 2, 7))
    assert list(shot_positions(shape)) == [
        (2, 0), (4, 0), (6, 0),
        (0, 2), (2, 2), (4, 2), (6, 2),
        (0, 4), (2, 4), (4, 4), (6, 4), (8, 4),
    ]
    assert count_shots(shape) == 12
    shape = decode_trapezoid(trapezoid(65500, 65535, 65530, 65535, 0, 0, 20, 0))
    assert list(shot_positions(shape)) == [(65530, 65500), (65530, 65520)]

    print("self-test: primitive decoding")
    primitives = [
        trapezoid(0, 1, 0, 2, 0, 0, 1, 1),
        close_field(),
        open_field(7, filler=0xABC),
        trapezoid(0, 1, 0, 2, 0, 0, 1, 2),
        trapezoid(0, 1, 0, 2, 0, 0, 0, 3),
        other_primitive(3, trapezoid(0, 1, 0, 2, 0, 0, 1, 4)),
        open_field(9),
        trapezoid(5, 6, 5, 6, 0, 0, 1, 5),
        close_field(),
    ]
    assert decompose(primitives) == [
        Shot(0, 0, 1, 2, 7, 0),
        Shot(1, 0, 1, 2, 7, 1),
        Shot(5, 5, 1, 5, 9, 1),
    ]
    assert shot_word(Shot(5, 5, 1, 5, 9, 1)) == 0x0109050100050005
    assert dropped_primitives(primitives) == [0, 1, 4, 5]
    assert status_dropped(primitives[2:4]) == [False, False]
    assert status_dropped(primitives[2:6]) == [False, False, True, True]
    assert dropped_primitives([open_field(1), open_field(2), close_field(), close_field()]) == [3]

    print("self-test: segments")
    for count, expected in ((1025, [1024, 1]), (1024, [1024]), (2048, [1024, 1024]), (0, [])):
        primitives = [open_field(1)]
        if count:
            primitives.append(trapezoid(0, 1, 0, count, 0, 0, 1, 0))
        primitives.append(close_field())
        segments, held = segment(decompose(primitives))
        assert [len(shots) for shots in segments] == expected
        assert held == []
    segments, held = segment(decompose([open_field(1), trapezoid(0, 1, 0, 1025, 0, 0, 1, 0)]))
    assert [len(shots) for shots in segments] == [1024]
    assert len(held) == 1

    for count, expected in ((1024, [1024]), (1500, [1500]), (2048, [2048]), (2049, [2048, 1]), (4097, [2048, 2048, 1])):
        primitives = [open_field(1), trapezoid(0, 1, 0, count, 0, 0, 1, 0), close_field()]
        segments, held = segment(decompose(primitives), 2048)
        assert [len(shots) for shots in segments] == expected
        assert held == []

    print("self-test: pauses of mixed field sizes")
    assert stream_pauses([1024, 1, 1024, 1, 1024, 1], 16) == [0, 0, 1004, 0, 1004, 0]
    assert stream_pauses([1025, 1025, 1025], 16) == [0, 0, 0]
    assert stream_pauses([1024, 1024, 500, 1024, 1024, 500], 16) == [0, 0, 0, 6, 0, 0]
    assert stream_pauses([2048, 500, 2048, 500], 16) == [0, 0, 1030, 0]
    assert stream_pauses([1024, 1024, 1, 1024, 1024], 16) == [0, 0, 0, 1004, 0]
    assert stream_pauses([2048, 1, 2048, 1], 16) == [0, 0, 2028, 0]
    assert stream_pauses([1024, 5, 3, 40], 16) == [0, 0, 0, 38]
    assert stream_pauses([], 16) == []

    print("self-test: ordering")
    # The tie at (2, 0) between B and D goes to B, which is older though D took A's slot
    a = Shot(2, 0, 1, 1, 0, 0)
    b = Shot(0, 3, 1, 2, 0, 0)
    c = Shot(5, 5, 1, 3, 0, 0)
    d = Shot(4, 3, 1, 4, 0, 0)
    assert order_segment([a, b, c, d], (0, 0), 3) == ([a, b, d, c], (5, 5))
    assert order_segment([a, b, c, d], (0, 0), 1) == ([a, b, c, d], (4, 3))
    assert order_segments([[d], [c, a]], 3) == ([d, c, a], (2, 0))

    print("PASS: reference model self-test")


if __name__ == "__main__":
    try:
        self_test()
    except AssertionError:
        print("FAIL: reference model self-test")
        raise
