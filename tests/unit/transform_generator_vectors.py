#!/usr/bin/env python3
"""Vectors for the transform_generator testbench, from the specification's arithmetic."""

import math
import random
import sys
from pathlib import Path


def rne(value, shift):
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def satq(value):
    return max(-32767, min(32767, value))


def matrix(quat):
    w, x, y, z = quat
    raw = [
        [(1 << 30) - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), (1 << 30) - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), (1 << 30) - 2 * (x * x + y * y)],
    ]
    return [[sat(rne(entry, 15), 16) for entry in row] for row in raw]


def transform(q0, trans0, q1, trans1, alpha):
    dot = sum(a * b for a, b in zip(q0, q1))
    if dot < 0:
        q1 = [-c for c in q1]
    qa = [rne(a * (1 << 16) + alpha * (b - a), 16) for a, b in zip(q0, q1)]
    n2 = sum(c * c for c in qa)
    f = 3 * (1 << 30) - n2
    qn = [satq(rne(c * f, 31)) for c in qa]
    trans = [a + rne(alpha * (b - a), 16) for a, b in zip(trans0, trans1)]
    return matrix(qn), trans


def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (i * bits)
    return word


def unit_quaternion(rng):
    while True:
        v = [rng.gauss(0.0, 1.0) for _ in range(4)]
        n = math.sqrt(sum(c * c for c in v))
        if n > 1e-6:
            return [c / n for c in v]


def rotate_towards(rng, quat, max_angle):
    # quat times a small rotation about a random axis
    axis = unit_quaternion(rng)[1:]
    n = math.sqrt(sum(c * c for c in axis))
    axis = [c / n for c in axis]
    half = rng.uniform(0.0, max_angle) / 2.0
    s = math.sin(half)
    d = [math.cos(half), axis[0] * s, axis[1] * s, axis[2] * s]
    w0, x0, y0, z0 = quat
    w1, x1, y1, z1 = d
    return [
        w0 * w1 - x0 * x1 - y0 * y1 - z0 * z1,
        w0 * x1 + x0 * w1 + y0 * z1 - z0 * y1,
        w0 * y1 - x0 * z1 + y0 * w1 + z0 * x1,
        w0 * z1 + x0 * y1 - y0 * x1 + z0 * w1,
    ]


def to_pose(rng, quat):
    # stored pose words are within +/-32767, slightly off unit length
    return [satq(round(c * 32767) + rng.randint(-3, 3)) for c in quat]


def random_translation(rng, spread):
    base = [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(3)]
    moved = [sat(c + rng.randint(-spread, spread), 21) for c in base]
    return base, moved


EDGE_CASES = [
    # negative real part and saturated diagonal
    ([-32767, 0, 0, 0], [0, 0, 0], [-32767, 0, 0, 0], [0, 0, 0], 0),
    # far-apart poses, ties at alpha one half
    ([32767, 0, 0, 0], [-(1 << 20), 0, (1 << 20) - 1], [0, 32767, 0, 0], [(1 << 20) - 1, 1, -(1 << 20)], 32768),
    ([32767, 32767, 32767, 32767], [1, -1, 0], [-32767, 32767, -32767, 32767], [0, 0, 0], 65535),
    ([32767, -32767, 32767, -32767], [(1 << 20) - 1] * 3, [32767, -32767, 32767, -32767], [-(1 << 20)] * 3, 65535),
    ([100, -50, 3, 0], [5, 5, 5], [-100, 49, -2, 1], [6, 4, 5], 1),
    ([23170, 0, 23170, 0], [0, 0, 0], [23170, 0, 0, 23170], [0, 0, 0], 32768),
    # ties in the translation with an odd high part of T1 - T0
    ([32767, 0, 0, 0], [0, 5, -7], [32767, 0, 0, 0], [98304, 5 - 98304, -7 + 163840], 1),
    ([32767, 0, 0, 0], [100, 0, 0], [32767, 0, 0, 0], [100 + 3 * 32768, -32768, 32768], 3),
    # ties in the renormalization: qa0 * f is an odd multiple of 2^30
    ([16384, 256, 0, 0], [0, 0, 0], [16384, 256, 0, 0], [0, 0, 0], 0),
    ([-16384, 256, 0, 0], [0, 0, 0], [-16384, 256, 0, 0], [0, 0, 0], 0),
]


def has_matrix_tie(quat):
    w, x, y, z = quat
    halves = [y * y + z * z, x * y - w * z, x * z + w * y, x * x + z * z, y * z - w * x, x * x + y * y]
    return any(h % (1 << 14) == 1 << 13 for h in halves)


def matrix_tie_cases(rng, wanted):
    # poses whose renormalized quaternion puts a matrix entry on a tie
    found = []
    while len(found) < wanted:
        q0 = to_pose(rng, unit_quaternion(rng))
        alpha = rng.randint(0, 65535)
        q1 = to_pose(rng, rotate_towards(rng, [c / 32767 for c in q0], 0.125))
        dot = sum(a * b for a, b in zip(q0, q1))
        signed = [-c for c in q1] if dot < 0 else q1
        qa = [rne(a * (1 << 16) + alpha * (b - a), 16) for a, b in zip(q0, signed)]
        f = 3 * (1 << 30) - sum(c * c for c in qa)
        qn = [satq(rne(c * f, 31)) for c in qa]
        if has_matrix_tie(qn):
            found.append((q0, [0, 0, 0], q1, [0, 0, 0], alpha))
    return found


def clamped_matrix(qa, quat_low, quat_high, entry_low):
    f = 3 * (1 << 30) - sum(c * c for c in qa)
    qn = [max(quat_low, min(quat_high, rne(c * f, 31))) for c in qa]
    w, x, y, z = qn
    raw = [
        (1 << 30) - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y),
        2 * (x * y + w * z), (1 << 30) - 2 * (x * x + z * z), 2 * (y * z - w * x),
        2 * (x * z - w * y), 2 * (y * z + w * x), (1 << 30) - 2 * (x * x + y * y),
    ]
    return [max(entry_low, min(32767, rne(r, 15))) for r in raw]


def clamp_cases(rng, wanted):
    # single poses whose matrix changes if a saturation bound moves by one
    exact = (-32767, 32767, -32768)
    bounds = [(-32768, 32767, -32768), (-32767, 32768, -32768), (-32767, 32767, -32769)]
    found = []
    for bound in bounds:
        hits = 0
        while hits < wanted:
            if bound[2] == -32769:
                angle = rng.uniform(0.0, 2.0 * math.pi)
                qa = [0, 0, round(32767 * math.cos(angle)) + rng.randint(-40, 40),
                      round(32767 * math.sin(angle)) + rng.randint(-40, 40)]
                qa = [satq(c) for c in qa]
            else:
                qa = [rng.randint(-300, 300) for _ in range(3)]
                qa.insert(rng.randint(0, 3), rng.randint(32600, 32767) * rng.choice([-1, 1]))
            rng.shuffle(qa)
            if clamped_matrix(qa, *exact) != clamped_matrix(qa, *bound):
                found.append((qa, [0, 0, 0], qa, [0, 0, 0], 0))
                hits += 1
    return found


def boundary_cases(rng):
    # R01 = 2 * (x*y - w*z) on a rounding boundary of the saturation: the tie
    # at 32767.5, the tie at -32768.5 and the value just below it
    found = []
    for target in ((1 << 29) - (1 << 13), -(1 << 29) - (1 << 13), -(1 << 29) - (1 << 13) - 1):
        quat = None
        while quat is None:
            x = rng.randint(-200, 200)
            y = rng.randint(-200, 200)
            product = x * y - target
            for w in range(22800, 23600):
                if product % w != 0:
                    continue
                candidate = [w, x, y, product // w]
                f = 3 * (1 << 30) - sum(c * c for c in candidate)
                if [satq(rne(c * f, 31)) for c in candidate] == candidate:
                    quat = candidate
                    break
        found.append((quat, [0, 0, 0], quat, [0, 0, 0], 0))
    return found


def sticky_cases(rng, wanted):
    # qa[j] * f just above an even tie, by less than 2^16: only the low half
    # of the wide product tells it from the tie
    found = []
    while len(found) < wanted:
        quat = to_pose(rng, unit_quaternion(rng))
        f = 3 * (1 << 30) - sum(c * c for c in quat)
        for c in quat:
            rest = (c * f) % (1 << 31)
            if (1 << 30) < rest < (1 << 30) + (1 << 16) and ((c * f) >> 31) % 2 == 0:
                found.append((quat, [0, 0, 0], quat, [0, 0, 0], 0))
                break
    return found


def make_cases(rng, count):
    alphas = [0, 65535]
    cases = []
    special = EDGE_CASES + matrix_tie_cases(rng, 4) + clamp_cases(rng, 2)
    special += boundary_cases(rng) + sticky_cases(rng, 2)
    for q0, trans0, q1, trans1, alpha in special:
        rot, trans = transform(q0, trans0, q1, trans1, alpha)
        cases.append((0, 0, alpha, q0, trans0, q1, trans1, rot, trans))
    for n in range(count - len(cases)):
        identity = 0
        status = rng.randint(0, 15)
        alpha = alphas[n] if n < len(alphas) else rng.choice(
            [0, 65535, 32768, rng.randint(0, 65535), rng.randint(0, 65535)])
        kind = n % 8
        if kind == 7:
            # identity pose, no read
            identity = 1
            q0 = q1 = [32767, 0, 0, 0]
            trans0 = trans1 = [0, 0, 0]
        elif kind == 6:
            # arbitrary words, reaches the saturations
            q0 = [rng.randint(-32767, 32767) for _ in range(4)]
            q1 = [rng.randint(-32767, 32767) for _ in range(4)]
            trans0 = [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(3)]
            trans1 = [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(3)]
        else:
            base = unit_quaternion(rng)
            near = rotate_towards(rng, base, 0.125)
            if kind in (1, 4):
                # same rotation, opposite sign: exercises the flip
                near = [-c for c in near]
            if kind == 5:
                base = [1.0, 0.0, 0.0, 0.0]
                near = rotate_towards(rng, base, 0.125)
            q0 = to_pose(rng, base)
            q1 = to_pose(rng, near)
            trans0, trans1 = random_translation(rng, rng.choice([0, 300, 1 << 16, 1 << 20]))
            if kind == 2 and n % 3 == 0:
                # single pose
                q1 = q0
                trans1 = trans0
        rot, trans = transform(q0, trans0, q1, trans1, alpha)
        cases.append((identity, status, alpha, q0, trans0, q1, trans1, rot, trans))
    return cases


def encode(case):
    identity, status, alpha, q0, trans0, q1, trans1, rot, trans = case
    fields = [
        (identity, 4),
        (status, 4),
        (alpha, 16),
        (pack(q0, 16), 64),
        (pack(trans0, 21), 64),
        (pack(q1, 16), 64),
        (pack(trans1, 21), 64),
        (pack([entry for row in rot for entry in row], 16), 144),
        (pack(trans, 21), 64),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | value
    return f"{word:0122x}"


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/transform2/vectors.hex")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 400
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed)
    cases = make_cases(rng, count)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(encode(c) + "\n" for c in cases))
    flips = sum(1 for c in cases if sum(a * b for a, b in zip(c[3], c[5])) < 0)
    print(f"{len(cases)} vectors, {flips} with a negative dot product, to {out}")


if __name__ == "__main__":
    main()
