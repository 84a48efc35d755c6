#!/usr/bin/env python3
"""Scenario and expected brackets for the bracket_search unit testbench.

Writes <out>/bracket_search_ops.txt, the operations the testbench drives, and
<out>/bracket_search_expected.txt, one line per searched group in order:
lo hi alpha status identity steps, where steps is -1 for a group that waited
for a newer pose. The rules follow the Bracket search section
of the Tridacna-DSK specification.

Operations:
  T n              set cfg_timeout
  P stamp inv reb  write a pose (stamp word {inv, stamp}), reb = rebase
  H stamp skip     push a header entry
  W n              idle n cycles
  D                wait until every pushed group has its bracket
  C clamped extrapolated   expected counter totals at the end
"""

import random
import sys

EXTRAPOLATED = 1
CLAMPED = 2
GAP = 4
FEW_POSES = 8

MASK32 = 0xFFFFFFFF
POSE_WRITE_CYCLES = 3


def int32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def rne(value, shift):
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


def alpha_of(t, stamp_k, inverse_upper):
    if inverse_upper == 0:
        return 0
    difference = (t - stamp_k) & MASK32
    return min(65535, rne(difference * inverse_upper, 9))


def inverse_of(interval):
    # rne(2^25 / dt), quotient rounded half to even
    quotient, rest = divmod(1 << 25, interval)
    if 2 * rest > interval or (2 * rest == interval and quotient & 1):
        quotient += 1
    return min(65535, quotient)


class Model:
    def __init__(self):
        self.ops = []
        self.expected = []
        self.poses = []              # retained (index, stamp, inverse), oldest first
        self.write_pointer = 0
        self.index = 0
        self.stale = False
        self.timeout = 168000
        self.time = 0
        self.queue = []              # pending group stamps
        self.wait_start = None
        self.clamped = 0
        self.extrapolated = 0

    # ring
    def oldest(self):
        return self.poses[0][0]

    def position(self, index):
        return (index - self.oldest()) % 512

    def retained(self, index):
        return bool(self.poses) and self.position(index) < len(self.poses)

    # one search decision against the present ring
    def decide(self, t):
        if not self.poses:
            return ('none',)
        if int32(t - self.poses[0][1]) < 0:
            return ('clamp',)
        last = len(self.poses) - 1
        j = 0
        while j < last and int32(t - self.poses[j + 1][1]) >= 0:
            j += 1
        if j == last:
            return ('newest',)
        return ('bracket', j)

    def finish(self, t, decision):
        waited = self.wait_start is not None
        self.record(t, decision)
        if waited:
            last = self.expected[-1]
            self.expected[-1] = last[:5] + (-1,)

    def record(self, t, decision):
        few = FEW_POSES if len(self.poses) < 2 else 0
        start = self.index if self.retained(self.index) else (self.oldest() if self.poses else self.index)
        if decision[0] == 'none':
            self.expected.append((0, 0, 0, EXTRAPOLATED | FEW_POSES, 1, 0))
            self.extrapolated += 1
            return
        if decision[0] == 'clamp':
            o = self.oldest()
            steps = self.position(start)
            self.expected.append((o, o, 0, CLAMPED | few, 0, steps))
            self.index = o
            self.clamped += 1
        elif decision[0] == 'newest':
            n = self.poses[-1][0]
            steps = len(self.poses) - 1 - self.position(start)
            self.expected.append((n, n, 0, EXTRAPOLATED | few, 0, steps))
            self.index = self.poses[-2][0] if len(self.poses) > 1 else n
            self.extrapolated += 1
        else:
            j = decision[1]
            k, stamp_k, _ = self.poses[j]
            upper, _, inverse_upper = self.poses[j + 1]
            steps = abs(j - self.position(start))
            status = (GAP if inverse_upper == 0 else 0) | few
            self.expected.append((k, upper, alpha_of(t, stamp_k, inverse_upper), status, 0, steps))
            self.index = k

    # groups at the head of the queue
    def advance(self):
        while self.queue:
            t = self.queue[0]
            decision = self.decide(t)
            if decision[0] in ('clamp', 'bracket'):
                self.finish(t, decision)
                self.queue.pop(0)
                self.wait_start = None
                continue
            if self.wait_start is None:
                if self.stale or self.timeout == 0:
                    self.finish(t, decision)
                    self.queue.pop(0)
                    self.stale = True
                    continue
                self.wait_start = self.time
            if self.time - self.wait_start >= self.timeout:
                self.finish(t, decision)
                self.queue.pop(0)
                self.wait_start = None
                self.stale = True
                continue
            return

    def pass_time(self, cycles):
        # a waiting group times out part way through
        while self.queue and self.wait_start is not None and \
                self.wait_start + self.timeout <= self.time + cycles:
            used = self.wait_start + self.timeout - self.time
            self.time += used
            cycles -= used
            self.advance()
        self.time += cycles
        self.advance()

    # operations
    def set_timeout(self, cycles):
        self.ops.append(f"T {cycles}")
        self.timeout = cycles

    def pose(self, stamp, inverse, rebase=0):
        stamp &= MASK32
        self.ops.append(f"P {stamp} {inverse} {rebase}")
        if rebase:
            self.poses = []
        elif len(self.poses) == 512:
            self.poses.pop(0)
        self.poses.append((self.write_pointer, stamp, inverse))
        self.write_pointer = (self.write_pointer + 1) % 512
        self.stale = False
        self.pass_time(POSE_WRITE_CYCLES)
        self.advance()

    def header(self, stamp, skip=0):
        stamp &= MASK32
        self.ops.append(f"H {stamp} {skip}")
        if not skip:
            self.queue.append(stamp)
            self.advance()

    def idle(self, cycles):
        self.ops.append(f"W {cycles}")
        self.pass_time(cycles)

    def drain(self):
        self.ops.append("D")
        while self.queue:
            if self.wait_start is None:
                self.advance()
                continue
            self.pass_time(self.wait_start + self.timeout - self.time)
        self.pass_time(40)

    def newest_stamp(self):
        return self.poses[-1][1]


def regular_poses(model, count, start, rng, gap_every=0):
    stamp = start
    for number in range(count):
        if gap_every and number % gap_every == gap_every - 1:
            stamp += rng.randint(8193, 20000)
            model.pose(stamp, 0)
        else:
            interval = rng.randint(513, 8192)
            stamp += interval
            model.pose(stamp, inverse_of(interval))
    return stamp


def build(seed):
    rng = random.Random(seed)
    m = Model()

    # no pose at all
    m.set_timeout(0)
    m.header(1000)
    m.drain()
    m.set_timeout(300)
    m.header(2000)
    m.drain()
    m.header(2100)
    m.drain()

    # one pose
    m.pose(10000, 0)
    m.header(9000)
    m.header(11000)
    m.drain()
    m.header(10000)
    m.drain()

    # a short ring with gaps, groups in and out of order
    m.set_timeout(400)
    first = m.newest_stamp()
    last = regular_poses(m, 40, first, rng, gap_every=7)
    stamps = [p[1] for p in m.poses]
    for _ in range(60):
        choice = rng.random()
        if choice < 0.1:
            t = rng.choice(stamps)
        elif choice < 0.15:
            t = first - rng.randint(1, 5000)
        else:
            t = rng.randint(first, last - 1)
        m.header(t, skip=int(rng.random() < 0.1))
        if rng.random() < 0.3:
            m.drain()
    m.drain()

    # a group waits for its upper pose
    m.pose(last + 700, inverse_of(700))
    last += 700
    m.header(last + 100)
    m.idle(100)
    m.pose(last + 1000, inverse_of(1000))
    m.drain()
    last += 1000
    m.header(last + 2000)
    m.idle(50)
    m.pose(last + 1500, inverse_of(1500))
    m.idle(50)
    m.pose(last + 3000, inverse_of(1500))
    m.drain()
    last += 3000

    # timeout, stale mark, and the next pose clearing it
    m.header(last + 10)
    m.drain()
    m.header(last + 20)
    m.header(last + 30)
    m.drain()
    m.pose(last + 600, inverse_of(600))
    last += 600
    m.header(last + 50)
    m.idle(60)
    m.pose(last + 700, inverse_of(700))
    m.drain()
    last += 700

    # no wait with timeout 0
    m.set_timeout(0)
    m.header(last + 5)
    m.header(last - 5)
    m.drain()
    m.set_timeout(400)

    # the ring wraps: 600 poses with no group pending
    last = regular_poses(m, 600, last, rng)
    oldest_stamp = m.poses[0][1]
    m.header(oldest_stamp - 1)
    m.header(oldest_stamp)
    m.header(last - 1)
    m.header(oldest_stamp + 1)
    m.header(last)
    m.drain()
    stamps = [p[1] for p in m.poses]
    for _ in range(80):
        t = rng.randint(oldest_stamp - 3000, last + 100) if rng.random() < 0.2 else rng.choice(stamps) + rng.randint(0, 600)
        m.header(t)
        if rng.random() < 0.2:
            m.drain()
    m.drain()

    # steady in-order groups against a moving ring
    for _ in range(150):
        m.header(m.newest_stamp() - rng.randint(1, 4000))
        if rng.random() < 0.3:
            interval = rng.randint(513, 8192)
            m.pose(m.newest_stamp() + interval, inverse_of(interval))
    m.drain()

    # alpha arithmetic: rounding ties, saturation, large differences
    m.pose(m.newest_stamp() + 1000, 0, rebase=1)
    base = m.newest_stamp()
    far = base + 16 + (1 << 26)
    m.pose(base + 8, 256)
    m.pose(base + 16, 768)
    m.pose(far, 1)
    m.pose(far + (1 << 24), 65535)
    m.pose(far + (1 << 24) + 600, 65535)
    for t in (base + 1, base + 3, base + 9, base + 10, base + 16 + (1 << 25), base + 15 + (1 << 25),
              base + 16 + 1000, far + 3, far + (1 << 24) - 1, far + (1 << 24) + 599):
        m.header(t)
    m.drain()

    # timestamps across the 32-bit wrap
    m.pose(0xFFFFF000, 0, rebase=1)
    stamp = 0xFFFFF000
    for _ in range(12):
        interval = rng.randint(513, 1500)
        stamp += interval
        m.pose(stamp, inverse_of(interval))
    stamps = [p[1] for p in m.poses]
    for t in (0xFFFFEFFF, 0xFFFFFFFF, 0, 1, stamps[5] + 3, stamps[-1] - 1, stamps[2]):
        m.header(t)
    m.drain()

    # a rebase while a group waits
    m.header((stamp + 50) & MASK32)
    m.idle(30)
    m.pose(stamp + 9000, 0, rebase=1)
    m.drain()

    m.ops.append(f"C {m.clamped} {m.extrapolated}")
    return m


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    model = build(seed)
    with open(f"{out}/bracket_search_ops.txt", "w") as ops:
        ops.write("\n".join(model.ops) + "\n")
    with open(f"{out}/bracket_search_expected.txt", "w") as expected:
        for line in model.expected:
            expected.write(" ".join(str(value) for value in line) + "\n")
    print(f"{len(model.ops)} operations, {len(model.expected)} groups")


if __name__ == "__main__":
    main()
