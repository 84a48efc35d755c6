#!/usr/bin/env python3
"""Stimulus and expected beats for the point path testbench.

Writes beats.hex (point stream, bits 69:66 give the idle cycles before the
beat), matrices.hex (one per header), expected.hex (point-cloud beats) and
counts.hex into the given folder. The world points
follow the rotation array arithmetic of the Tridacna-DSK specification.
"""

import argparse
import os
import random


def rne(x, s):
    f = x >> s
    r = x - (f << s)
    half = 1 << (s - 1)
    if r > half or (r == half and (f & 1)):
        return f + 1
    return f


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def world_point(rot, trans, point):
    world = []
    saturated = False
    for i in range(3):
        s = sum(rot[3 * i + j] * point[j] for j in range(3)) + trans[i] * (1 << 15)
        w = sat(rne(s, 12), 24)
        saturated |= w != rne(s, 12)
        world.append(w)
    return world, saturated


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


def pick16(rng, extreme):
    if extreme and rng.random() < 0.5:
        return rng.choice([-32768, 32767, -32767, 0, -1, 1])
    return rng.randint(-32768, 32767)


def pick21(rng, extreme):
    if extreme and rng.random() < 0.5:
        return rng.choice([-(1 << 20), (1 << 20) - 1, 0, -1])
    return rng.randint(-(1 << 20), (1 << 20) - 1)


def random_matrix(rng, extreme):
    rot = [pick16(rng, extreme) for _ in range(9)]
    trans = [pick21(rng, extreme) for _ in range(3)]
    status = rng.randint(0, 15)
    return rot, trans, status


def point_beat(rng, extreme):
    coords = [pick16(rng, extreme) for _ in range(3)]
    intensity = rng.randint(0, 65535)
    data = intensity << 48
    for j, c in enumerate(coords):
        data |= unsigned(c, 16) << (16 * j)
    return coords, intensity, data


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []       # (gap, last, user, data)
        self.gap = 0
        self.matrices = []    # per header
        self.expected = []    # (last, data)
        self.dropped = 0
        self.open = None      # points of the open group
        self.matrix = None

    def flush(self):
        if self.open:
            rot, trans, status = self.matrix
            for index, (coords, intensity) in enumerate(self.open):
                world, saturated = world_point(rot, trans, coords)
                data = (status | (16 if saturated else 0)) << 88
                data |= intensity << 72
                for i, w in enumerate(world):
                    data |= unsigned(w, 24) << (24 * i)
                self.expected.append((1 if index == len(self.open) - 1 else 0, data))
        self.open = None

    def header(self, close_empty=False, extreme=False, matrix=None):
        self.flush()
        stamp = self.rng.getrandbits(32) | (self.rng.getrandbits(32) << 32)
        self.beats.append((self.take_gap(), 1 if close_empty else 0, 1, stamp))
        self.matrix = matrix if matrix else random_matrix(self.rng, extreme)
        self.matrices.append(self.matrix)
        self.open = None if close_empty else []

    def points(self, count, close_last, extreme=False, fixed=None):
        for k in range(count):
            coords, intensity, data = point_beat(self.rng, extreme)
            if fixed:
                coords = list(fixed[k])
                data = intensity << 48
                for j, c in enumerate(coords):
                    data |= unsigned(c, 16) << (16 * j)
            last = 1 if (close_last and k == count - 1) else 0
            self.beats.append((self.take_gap(), last, 0, data))
            if self.open is None:
                self.dropped += 1
            else:
                self.open.append((coords, intensity))
                if last:
                    self.flush()

    def pause(self, cycles=12):
        self.gap = cycles

    def take_gap(self):
        gap = self.gap
        self.gap = 0
        return gap

    def finish(self):
        self.flush()


def rounding(sc):
    # Each row picks one coordinate with weight 1 or -1, so the fraction of
    # s is that coordinate's low 12 bits: exact ties, one above and one below.
    values = [2048, -2048, 2047, -2047, 6144, -6144, 0, 32767, -32768]
    fixed = [(a, b, c) for a in values for b in values[:3] for c in values[3:6]]
    for weights, trans in (((1, 1, 1), (0, 1, -1)), ((-1, 1, -1), (5, -6, (1 << 20) - 1)),
                           ((1, -1, 1), (-(1 << 20), 2, 3))):
        rot = [weights[0], 0, 0, 0, weights[1], 0, 0, 0, weights[2]]
        sc.header(matrix=(rot, list(trans), 9))
        sc.points(len(fixed), True, fixed=fixed)
    # largest magnitudes of every product and of the translation
    for entry, coordinate, trans in ((-32768, -32768, (1 << 20) - 1), (-32768, 32767, -(1 << 20)),
                                     (32767, -32768, -(1 << 20))):
        sc.header(matrix=([entry] * 9, [trans] * 3, 15))
        sc.points(3, True, fixed=[(coordinate,) * 3, (-coordinate - 1,) * 3, (coordinate, 0, -1)])


def basic(rng):
    sc = Scenario(rng)
    sc.points(3, False)                      # before the first header
    rounding(sc)
    for size in [1, 32, 33, 64, 2, 256, 5, 300, 7, 31, 1]:
        how = rng.choice(["tlast", "next"])
        sc.header(extreme=rng.random() < 0.3)
        sc.points(size, how == "tlast", extreme=rng.random() < 0.3)
        if how == "tlast" and rng.random() < 0.5:
            sc.points(2, False)              # after a closed group
    sc.header(close_empty=True)              # empty by pt_tlast on its header
    sc.header()                              # empty, closed by the next header
    sc.header()
    sc.points(40, False)
    sc.header(close_empty=True)
    sc.header(close_empty=True)
    sc.header()
    sc.points(17, True)
    for _ in range(40):
        kind = rng.random()
        if kind < 0.15:
            sc.header(close_empty=True)
        elif kind < 0.25:
            sc.header()
        else:
            sc.header(extreme=rng.random() < 0.2)
            sc.points(rng.randint(1, 70), rng.random() < 0.5, extreme=rng.random() < 0.2)
    sc.header()
    sc.points(9, True)
    sc.finish()
    return sc


def rate(rng):
    sc = Scenario(rng)
    for g in range(128):
        sc.header()
        sc.points(32, g == 127)
    sc.finish()
    return sc


def latency(rng):
    # Isolated single-point groups, then back-to-back groups, each point
    # sent once its group's matrix has had time to arrive.
    sc = Scenario(rng)
    for _ in range(20):
        sc.header()
        sc.pause()
        sc.points(1, True)
        sc.pause()
    for _ in range(10):
        sc.header()
        sc.pause()
        sc.points(8, True)
        sc.pause()
    sc.finish()
    return sc


def empty(rng):
    # Empty groups ahead of a group closed by the next header. The search may
    # take the header-only group while it is still open, in the cycle its
    # closing header arrives, and then a matrix comes for it. The gaps move
    # that header across the search's decision.
    sc = Scenario(rng)
    for step in range(48):
        sc.header()
        sc.points(rng.randint(1, 6), True)
        sc.header(close_empty=True)          # empty by pt_tlast on its header
        sc.header()                          # empty, closed by the next header
        sc.pause(step % 6)
        sc.header()
        sc.points(rng.randint(1, 6), True)
        sc.points(2, False)                  # after a closed group
        sc.pause(step // 6 % 4)
        sc.header()
        sc.points(rng.randint(1, 6), False)
    sc.header()
    sc.points(3, True)
    sc.finish()
    return sc


def write(folder, sc):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "beats.hex"), "w") as f:
        for gap, last, user, data in sc.beats:
            f.write(f"{(gap << 66) | (last << 65) | (user << 64) | data:018x}\n")
    with open(os.path.join(folder, "matrices.hex"), "w") as f:
        for rot, trans, status in sc.matrices:
            word = status
            for i in reversed(range(3)):
                word = (word << 21) | unsigned(trans[i], 21)
            for k in reversed(range(9)):
                word = (word << 16) | unsigned(rot[k], 16)
            f.write(f"{word:053x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as f:
        for last, data in sc.expected:
            f.write(f"{(last << 96) | data:025x}\n")
    with open(os.path.join(folder, "counts.hex"), "w") as f:
        groups = sum(1 for last, _ in sc.expected if last)
        for value in (len(sc.beats), len(sc.matrices), len(sc.expected), sc.dropped, groups):
            f.write(f"{value:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=["basic", "rate", "latency", "empty"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    sc = {"basic": basic, "rate": rate, "latency": latency, "empty": empty}[args.scenario](rng)
    write(args.folder, sc)
    print(f"{args.scenario}: {len(sc.beats)} beats, {len(sc.matrices)} headers, "
          f"{len(sc.expected)} output beats, {sc.dropped} dropped")


if __name__ == "__main__":
    main()
