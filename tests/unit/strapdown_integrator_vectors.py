#!/usr/bin/env python3
"""Writes IMU samples and the expected poses for the strapdown_integrator testbench."""

import argparse
import random


def rne(x, s):
    floor = x >> s
    rest = x - (floor << s)
    half = 1 << (s - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def satq(x):
    return max(-32767, min(32767, x))


def int32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def fits(x, n):
    return -(1 << (n - 1)) <= x < (1 << (n - 1))


def matrix(quat):
    w, x, y, z = quat
    one = 1 << 30
    entries = [
        one - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y),
        2 * (x * y + w * z), one - 2 * (x * x + z * z), 2 * (y * z - w * x),
        2 * (x * z - w * y), 2 * (y * z + w * x), one - 2 * (x * x + y * y),
    ]
    return [[sat(rne(entries[3 * i + k], 15), 16) for k in range(3)] for i in range(3)]


def inverse_interval(dt):
    quotient, remainder = divmod(1 << 25, dt)
    if 2 * remainder > dt or (2 * remainder == dt and quotient & 1):
        quotient += 1
    return min(65535, quotient)


class Integrator:
    """The integrator of the specification (Strapdown integrator, Pose ring writes)."""

    def __init__(self):
        self.q = [1 << 30, 0, 0, 0]
        self.v = [0, 0, 0]
        self.p = [0, 0, 0]
        self.time_reference = None
        self.still_count = 0
        self.pose_quat = None

    def pose(self, stamp, inverse, rebase):
        self.pose_quat = [satq(rne(c, 15)) for c in self.q]
        trans = [sat(rne(c, 11), 21) for c in self.p]
        return {"rebase": rebase, "quat": self.pose_quat, "trans": trans, "stamp": stamp, "inverse": inverse}

    def sample(self, t, gyro, accel, gyro_bias, accel_bias, gravity):
        events = {"dropped": 0, "gap": 0, "rebase": 0, "pose": None}
        if self.time_reference is None:
            self.time_reference = t
            events["pose"] = self.pose(t, 0, 0)
            return events
        dt = int32(t - self.time_reference)
        if dt <= 0:
            if self.still_count == 3:
                self.still_count = 0
                self.time_reference = t
                events["rebase"] = 1
                events["pose"] = self.pose(t, 0, 1)
            else:
                self.still_count += 1
                events["dropped"] = 1
            return events
        if dt < 513:
            events["dropped"] = 1
            return events
        self.still_count = 0
        gap = dt > 8192
        events["gap"] = int(gap)
        h = 8192 if gap else dt

        rotation = matrix(self.pose_quat)
        gc = [gyro[i] - gyro_bias[i] for i in range(3)]
        ac = [accel[i] - accel_bias[i] for i in range(3)]
        th = [g * h for g in gc]
        w, x, y, z = self.q
        delta = [
            -(x * th[0] + y * th[1] + z * th[2]),
            w * th[0] + y * th[2] - z * th[1],
            w * th[1] + z * th[0] - x * th[2],
            w * th[2] + x * th[1] - y * th[0],
        ]
        m = [self.q[j] + rne(delta[j], 33) for j in range(4)]
        n2 = rne(sum(c * c for c in m), 30)
        f = 3 * (1 << 30) - n2
        assert all(fits(c, 33) for c in m) and fits(f, 33), "operand outside the multiplier's range"
        self.q = [sat(rne(c * f, 31), 32) for c in m]
        for i in range(3):
            aw = sum(rotation[i][k] * ac[k] for k in range(3)) - gravity[i] * (1 << 15)
            self.v[i] = sat(self.v[i] + rne(aw * h, 29), 32)
            self.p[i] = sat(self.p[i] + rne(self.v[i] * h, 17), 32)
        self.time_reference = t
        events["pose"] = self.pose(t, 0 if gap else inverse_interval(dt), 0)
        return events


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=400)
    parser.add_argument("--saturate", action="store_true",
                        help="end with 45,000 gaps at full acceleration, which saturate velocity and position")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    def moderate():
        return [rng.randint(-3000, 3000) for _ in range(3)]

    def extreme():
        return [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(3)]

    # directed start: time base, normal, too close, gap, limits, three still
    # samples then an accepted one, four still samples (a rebase)
    plan = [0, 1000, 100, 20000, 513, 512, 8192, 8193, 1, 700, 0, -5, -1 << 31, 600, 900,
            0, -100, -3000, 0, 5000, -7, 0x7FFFFFFF, 3000]
    for _ in range(args.samples):
        kind = rng.random()
        if kind < 0.70:
            plan.append(rng.randint(513, 8192))
        elif kind < 0.78:
            plan.append(rng.randint(1, 512))
        elif kind < 0.86:
            plan.append(rng.choice([8193, rng.randint(8193, 1 << 20), rng.randint(1 << 20, (1 << 31) - 1)]))
        else:
            plan.extend(rng.choice([0, -rng.randint(1, 1 << 31)]) for _ in range(rng.randint(1, 5)))

    pinned = len(plan)
    if args.saturate:
        plan.extend([8192 * 3] * 45000)

    model = Integrator()
    gyro_bias = [0, 0, 0]
    accel_bias = [0, 0, 0]
    gravity = [0, 0, 10042]
    time = 0xFFFFF000
    lines = []
    for index, step in enumerate(plan):
        time = (time + step) & 0xFFFFFFFF
        if rng.random() < 0.1:
            gyro_bias = [rng.randint(-32768, 32767) for _ in range(3)]
            accel_bias = [rng.randint(-32768, 32767) for _ in range(3)]
            gravity = [rng.randint(-32768, 32767) for _ in range(3)]
        big = index > 30 and rng.random() < 0.2
        gyro = extreme() if big else moderate()
        accel = extreme() if big else [c + d for c, d in zip(moderate(), gravity)]
        accel = [sat(c, 16) for c in accel]
        if index >= pinned:
            gyro_bias = [0, 0, 0]
            accel_bias = [-32768] * 3
            gravity = [-32768] * 3
            gyro = [0, 0, 0]
            accel = [32767] * 3
        events = model.sample(time, gyro, accel, gyro_bias, accel_bias, gravity)
        imu = time | (pack(gyro, 16) << 32) | (pack(accel, 16) << 80)
        pose = events["pose"]
        if pose is None:
            quat = trans = stamp = 0
            rebase = 0
        else:
            quat = pack(pose["quat"], 16)
            trans = pack(pose["trans"], 21)
            stamp = pose["stamp"] | (pose["inverse"] << 32)
            rebase = pose["rebase"]
        lines.append(f"{imu:032x} {pack(gyro_bias, 16):012x} {pack(accel_bias, 16):012x} {pack(gravity, 16):012x} "
                     f"{events['dropped']} {events['gap']} {events['rebase']} {int(pose is not None)} "
                     f"{quat:016x} {trans:016x} {stamp:012x} {rebase}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
