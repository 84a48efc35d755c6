"""Bit-exact reference model of tridacna_dsk."""

import copy
from collections import deque
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1

# status bits
EXTRAPOLATED = 0x01
CLAMPED = 0x02
GAP = 0x04
FEW_POSES = 0x08
SATURATED = 0x10

# sizes and limits
MIN_INTERVAL = 513
MAX_INTERVAL = 8192
RING_DEPTH = 512
BUFFER_DEPTH = 256
FIFO_DEPTH = 16
REBASE_COUNT = 4
TIMEOUT_RESET = 168000

# releases: 1.1 as signed off, 1.2 with ECO 1 (snapshot with clear)
RELEASES = ("1.1", "1.2")

# register ring
NODE = 0x44
ID_VALUE = 0x44534B01
ID_VALUES = {"1.1": 0x44534B01, "1.2": 0x44534B02}
CMD_WRITE = 1 << 23
CMD_DONE = 1 << 22
REG_ID = 0x00
REG_CONTROL = 0x01
REG_GYRO_BIAS = (0x02, 0x03, 0x04)
REG_ACCEL_BIAS = (0x05, 0x06, 0x07)
REG_GRAVITY = (0x08, 0x09, 0x0A)
REG_TIMEOUT = 0x0B
REG_COUNTERS = (0x10, 0x11, 0x12, 0x13, 0x14, 0x15)
CONTROL_APPLY = 0x1
CONTROL_SNAPSHOT = 0x2
CONTROL_CLEAR = 0x4
SHADOW_RESET = {
    0x02: 0, 0x03: 0, 0x04: 0,
    0x05: 0, 0x06: 0, 0x07: 0,
    0x08: 0, 0x09: 0, 0x0A: 10042,
    0x0B: TIMEOUT_RESET,
}
COUNTERS = ("points_dropped", "samples_dropped", "imu_gaps",
            "groups_clamped", "groups_extrapolated", "time_rebases")

# Timing assumptions of the untimed model. A timeout may be relied upon at a
# sync only when it is short, and a group may wait across a sync only when the
# timeout is long, so that neither depends on how fast the drivers run.
SHORT_TIMEOUT = 20000
LONG_TIMEOUT = 100000
SAMPLE_CYCLES = 200


class TimingHazard(Exception):
    """The stimulus makes the expected result depend on timing."""


# Arithmetic

def int32(x):
    x &= MASK32
    return x - (1 << 32) if x & 0x80000000 else x


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def rne(x, s):
    f = x >> s
    r = x - (f << s)
    half = 1 << (s - 1)
    if r > half or (r == half and f & 1):
        f += 1
    return f


def rne_quotient(num, den):
    f, r = divmod(num, den)
    if 2 * r > den or (2 * r == den and f & 1):
        f += 1
    return f


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def satq(x):
    return max(-32767, min(32767, x))


def matrix(q):
    w, x, y, z = q
    one = 1 << 30
    full = [
        [one - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), one - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), one - 2 * (x * x + y * y)],
    ]
    return [[sat(rne(entry, 15), 16) for entry in row] for row in full]


def inverse_interval(dt):
    return min(65535, rne_quotient(1 << 25, dt))


def alpha_of(t, stamp, inverse):
    return min(65535, rne(int32(t - stamp) * inverse, 9))


def interpolate(pose0, pose1, alpha):
    """Small-angle SLERP and translation; returns (rotation, translation)."""
    q0 = pose0.quat
    q1 = pose1.quat
    if sum(a * b for a, b in zip(q0, q1)) < 0:
        q1 = tuple(-c for c in q1)
    qa = [rne(a * 65536 + alpha * (b - a), 16) for a, b in zip(q0, q1)]
    f = 3 * (1 << 30) - sum(c * c for c in qa)
    qn = [satq(rne(c * f, 31)) for c in qa]
    trans = [a + rne(alpha * (b - a), 16) for a, b in zip(pose0.trans, pose1.trans)]
    return matrix(qn), trans


def transform_point(rotation, translation, word, status):
    """One point beat through the rotation array; returns the 96-bit output."""
    point = [signed(word >> shift, 16) for shift in (0, 16, 32)]
    intensity = (word >> 48) & 0xFFFF
    beat = 0
    for i in range(3):
        s = sum(rotation[i][j] * point[j] for j in range(3)) + translation[i] * (1 << 15)
        r = rne(s, 12)
        w = sat(r, 24)
        if w != r:
            status |= SATURATED
        beat |= (w & 0xFFFFFF) << (24 * i)
    return beat | (intensity << 72) | (status << 88)


# Beat packing

def imu_word(t, gyro, accel):
    word = t & MASK32
    for i, value in enumerate(list(gyro) + list(accel)):
        word |= (value & 0xFFFF) << (32 + 16 * i)
    return word


def point_word(x, y, z, intensity):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | (intensity & 0xFFFF) << 48


def command(address, write=False, node=NODE, done=False, reserved=0):
    return (node << 24) | (CMD_WRITE if write else 0) | (CMD_DONE if done else 0) \
        | (reserved & 0x3FFF) << 8 | (address & 0xFF)


@dataclass(frozen=True)
class Pose:
    quat: tuple
    trans: tuple
    stamp: int
    inverse: int


IDENTITY = Pose((32767, 0, 0, 0), (0, 0, 0), 0, 0)


@dataclass
class Group:
    stamp: int
    points: list = field(default_factory=list)
    received: int = 0
    closed: bool = False
    known_empty: bool = False
    searched: bool = False
    result: tuple = None
    start_index: int = 0
    steps: int = 0
    status: int = 0
    wait_segment: int = -1


@dataclass
class Segment:
    number: int = 0
    start_poses: int = 0
    imu_items: int = 0
    stream_items: int = 0
    control_written: bool = False
    apply_busy: bool = False
    apply_pending: bool = False
    snapshot_busy: bool = False
    snapshot_pending: bool = False
    snapshot_clear: bool = False
    pending_clear: bool = False


class TridacnaDsk:
    """tridacna_dsk as seen at its ports, untimed between barriers."""

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.segment = Segment()
        self.outputs = []
        self.group_log = []
        self.reset_ring()
        self.reset_core()

    # Resets

    def reset_core(self):
        self.gyro_bias = [0, 0, 0]
        self.accel_bias = [0, 0, 0]
        self.gravity = [0, 0, 10042]
        self.timeout = TIMEOUT_RESET
        self.counters = dict.fromkeys(COUNTERS, 0)

        self.q = [1 << 30, 0, 0, 0]
        self.v = [0, 0, 0]
        self.p = [0, 0, 0]
        self.t_ref = None
        self.non_advancing = 0
        self.last_quat = None

        self.poses = deque()
        self.oldest = 0
        self.next_index = 0

        self.search_index = 0
        self.stale = False
        self.groups = deque()
        self.open_group = None
        self.outputs.clear()
        self.segment.start_poses = 0

    def reset_ring(self):
        self.shadow = dict(SHADOW_RESET)
        self.snapshot = [0] * len(COUNTERS)
        self.segment.apply_busy = False
        self.segment.apply_pending = False
        self.segment.snapshot_busy = False
        self.segment.snapshot_pending = False
        self.segment.snapshot_clear = False
        self.segment.pending_clear = False

    # Barriers

    def sync(self):
        """Everything in flight settles, so waiting groups meet their timeout."""
        head = self._waiting_group()
        if head is not None:
            if self.timeout <= SHORT_TIMEOUT:
                if self.segment.imu_items:
                    raise TimingHazard("timeout in a segment with IMU traffic")
                self._resolve_newest(head, timed_out=True)
                self._advance()
            elif self.timeout >= LONG_TIMEOUT:
                self._check_carried_wait()
            else:
                raise TimingHazard("group waits with a timeout of uncertain outcome")

        segment = self.segment
        if segment.apply_pending:
            self._load_config()
        if segment.snapshot_pending:
            self.snapshot_take(segment.pending_clear)
        self.segment = Segment(number=segment.number + 1, start_poses=len(self.poses))

    def wait(self, cycles):
        if self._waiting_group() is not None and self.timeout <= cycles:
            raise TimingHazard("wait longer than the timeout of a waiting group")

    def take_outputs(self):
        beats = self.outputs[:]
        self.outputs.clear()
        return beats

    # IMU link

    def imu(self, word):
        self._stream_item(imu=True)
        t = word & MASK32
        gyro = [signed(word >> (32 + 16 * i), 16) for i in range(3)]
        accel = [signed(word >> (80 + 16 * i), 16) for i in range(3)]

        if self.t_ref is None:
            self._first_sample(t, rebase=False)
            return

        dt = int32(t - self.t_ref)
        if dt <= 0:
            if self.non_advancing == REBASE_COUNT - 1:
                self.non_advancing = 0
                self._count("time_rebases")
                self._first_sample(t, rebase=True)
            else:
                self.non_advancing += 1
                self._count("samples_dropped")
            return
        if dt < MIN_INTERVAL:
            self._count("samples_dropped")
            return

        self.non_advancing = 0
        gap = dt > MAX_INTERVAL
        if gap:
            self._count("imu_gaps")
        step = MAX_INTERVAL if gap else dt
        self._integrate(gyro, accel, step)
        self.t_ref = t
        self._write_pose(t, 0 if gap else inverse_interval(dt), rebase=False)

    def _first_sample(self, t, rebase):
        self.t_ref = t
        self._write_pose(t, 0, rebase)

    def _integrate(self, gyro, accel, h):
        rotation = matrix(self.last_quat)
        gc = [gyro[i] - self.gyro_bias[i] for i in range(3)]
        ac = [accel[i] - self.accel_bias[i] for i in range(3)]

        # attitude
        th0, th1, th2 = (c * h for c in gc)
        w, x, y, z = self.q
        d = [
            -(x * th0 + y * th1 + z * th2),
            w * th0 + y * th2 - z * th1,
            w * th1 + z * th0 - x * th2,
            w * th2 + x * th1 - y * th0,
        ]
        m = [self.q[j] + rne(d[j], 33) for j in range(4)]
        n2 = rne(sum(c * c for c in m), 30)
        f = 3 * (1 << 30) - n2
        self.q = [sat(rne(c * f, 31), 32) for c in m]

        # velocity and position
        for i in range(3):
            aw = sum(rotation[i][j] * ac[j] for j in range(3)) - self.gravity[i] * (1 << 15)
            self.v[i] = sat(self.v[i] + rne(aw * h, 29), 32)
            self.p[i] = sat(self.p[i] + rne(self.v[i] * h, 17), 32)

    # Pose ring

    def _write_pose(self, stamp, inverse, rebase):
        pose = Pose(
            tuple(satq(rne(c, 15)) for c in self.q),
            tuple(sat(rne(c, 11), 21) for c in self.p),
            stamp,
            inverse,
        )
        pending = self._groups_pending()

        if rebase:
            if pending or self.segment.stream_items:
                raise TimingHazard("rebase while the point stream is active")
            self.poses.clear()
            self.oldest = self.next_index
        elif len(self.poses) == RING_DEPTH:
            if pending or self.segment.stream_items:
                raise TimingHazard("pose dropped while the point stream is active")
            self.poses.popleft()
            self.oldest += 1

        head = self._waiting_group()
        if head is not None and self.timeout < SAMPLE_CYCLES * (self.segment.imu_items + 5):
            raise TimingHazard("pose may arrive after the timeout of a waiting group")

        self.poses.append(pose)
        self.next_index += 1
        self.last_quat = pose.quat
        self.stale = False
        self._advance()

    def pose(self, index):
        return self.poses[index - self.oldest]

    @property
    def newest(self):
        return self.next_index - 1

    # Point stream

    def header(self, stamp, last):
        self._stream_item(imu=False)
        self._close_open_group()
        group = Group(stamp=stamp & MASK32)
        if last:
            group.closed = True
            group.known_empty = True
        else:
            self.open_group = group
        self.groups.append(group)
        self._advance()

    def point(self, word, last):
        self._stream_item(imu=False)
        group = self.open_group
        if group is None:
            self._count("points_dropped")
            return
        group.points.append(word)
        group.received += 1
        if last:
            self._close_open_group()
        self._advance()

    def _close_open_group(self):
        group = self.open_group
        if group is None:
            return
        group.closed = True
        self.open_group = None
        if group.received == 0:
            if group.searched and group.result is None:
                raise TimingHazard("empty group waits for a pose")
            if group.status & (EXTRAPOLATED | CLAMPED):
                raise TimingHazard("empty group may be skipped or counted")

    def _stream_item(self, imu):
        segment = self.segment
        if segment.control_written:
            raise TimingHazard("stream traffic in a segment with an apply or snapshot")
        if imu:
            segment.imu_items += 1
        else:
            segment.stream_items += 1

    # Bracket search

    def _groups_pending(self):
        return any(not group.searched for group in self.groups)

    def _waiting_group(self):
        for group in self.groups:
            if group.searched and group.result is None:
                return group
        return None

    def _advance(self):
        for group in self.groups:
            if group.searched and group.result is None:
                if not self._search(group):
                    break
            elif not group.searched:
                group.searched = True
                group.start_index = max(self.search_index, self.oldest)
                if group.known_empty or (group.closed and not group.received):
                    self._check_empty(group)
                    group.result = "skipped"
                    continue
                if not self._search(group):
                    group.wait_segment = self.segment.number
                    break
        self._emit()

    def _check_empty(self, group):
        # An empty group that is not plainly bracketed could be searched or
        # skipped depending on when it closes, which changes the counters.
        if not self.poses:
            raise TimingHazard("empty group with no pose")
        t = group.stamp
        if int32(t - self.pose(self.oldest).stamp) < 0 or int32(t - self.pose(self.newest).stamp) >= 0:
            raise TimingHazard("empty group outside the retained poses")

    def _search(self, group):
        """One search attempt; returns False while the group has to wait."""
        t = group.stamp
        if not self.poses:
            if self.stale:
                self._resolve_newest(group, timed_out=False)
                return True
            return False

        o = self.oldest
        n = self.newest
        if int32(t - self.pose(o).stamp) < 0:
            self._finish_search(group, o, o, 0, CLAMPED)
            self._count("groups_clamped")
            return True
        if int32(t - self.pose(n).stamp) >= 0:
            if self.stale:
                self._resolve_newest(group, timed_out=False)
                return True
            return False

        k = o
        while int32(t - self.pose(k + 1).stamp) >= 0:
            k += 1
        upper = self.pose(k + 1)
        if upper.inverse == 0:
            self._finish_search(group, k, k + 1, 0, GAP)
        else:
            alpha = alpha_of(t, self.pose(k).stamp, upper.inverse)
            self._finish_search(group, k, k + 1, alpha, 0)
        return True

    def _resolve_newest(self, group, timed_out):
        if self.segment.imu_items:
            raise TimingHazard("newest-pose result in a segment with IMU traffic")
        if timed_out:
            self.stale = True
        self._count("groups_extrapolated")
        if not self.poses:
            group.status = EXTRAPOLATED | FEW_POSES
            group.result = interpolate(IDENTITY, IDENTITY, 0)
            return
        n = self.newest
        self._finish_search(group, n, n, 0, EXTRAPOLATED, index=max(self.oldest, n - 1))

    def _finish_search(self, group, low, high, alpha, status, index=None):
        if self.segment.imu_items and (len(self.poses) < 2 or self.segment.start_poses == 0):
            if status != 0 and status != GAP:
                raise TimingHazard("result depends on how many poses had arrived")
        if len(self.poses) < 2:
            status |= FEW_POSES
        if index is None:
            index = low
        group.steps = abs(index - group.start_index)
        group.status = status
        group.result = interpolate(self.pose(low), self.pose(high), alpha)
        self.search_index = index

    # Rotation array and egress

    def _emit(self):
        while self.groups:
            group = self.groups[0]
            if group.result is None:
                return
            if group.result != "skipped":
                rotation, translation = group.result
                ready = len(group.points) if group.closed else len(group.points) - 1
                for i in range(max(ready, 0)):
                    word = group.points[i]
                    last = group.closed and i == len(group.points) - 1
                    self.outputs.append((transform_point(rotation, translation, word, group.status), last))
                del group.points[:max(ready, 0)]
            if not group.closed:
                return
            if group.result != "skipped" and group.received:
                self.group_log.append((group.stamp, group.received, group.steps, group.status))
            self.groups.popleft()

    def _check_carried_wait(self):
        buffered = sum(len(group.points) for group in self.groups)
        if buffered >= BUFFER_DEPTH or len(self.groups) >= FIFO_DEPTH:
            raise TimingHazard("point stream blocked behind a waiting group")

    # Counters

    def _count(self, name):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)

    def count_event(self, name):
        """One counter event outside the stream rules, for a case that times it."""
        self._count(name)

    def snapshot_take(self, clear=False, events=()):
        """The core loads its holding register, and a snapshot with clear
        zeroes every counter in that cycle. Events of that same cycle (counter
        names) count after the load, into the cleared counters."""
        self.snapshot = [self.counters[name] for name in COUNTERS]
        if clear:
            self.counters = dict.fromkeys(COUNTERS, 0)
        for name in events:
            self._count(name)

    # Register ring

    def read_register(self, address):
        segment = self.segment
        if address == REG_ID:
            return ID_VALUES[self.release]
        if address == REG_CONTROL:
            apply_bit = segment.apply_busy or segment.apply_pending
            snapshot_bit = segment.snapshot_busy or segment.snapshot_pending
            clear_bit = (segment.snapshot_busy and segment.snapshot_clear) \
                or (segment.snapshot_pending and segment.pending_clear)
            return int(apply_bit) | int(snapshot_bit) << 1 | int(clear_bit) << 2
        if address in self.shadow:
            return self.shadow[address]
        if address in REG_COUNTERS:
            if segment.snapshot_busy:
                raise TimingHazard("snapshot read before the snapshot has settled")
            return self.snapshot[REG_COUNTERS.index(address)]
        return 0

    def write_register(self, address, data):
        segment = self.segment
        if address in self.shadow:
            if segment.apply_pending or segment.snapshot_pending:
                raise TimingHazard("shadow write while a second transfer is queued")
            width = 24 if address == REG_TIMEOUT else 16
            self.shadow[address] = data & ((1 << width) - 1)
            return
        if address != REG_CONTROL or not data & 3:
            return
        if segment.imu_items or segment.stream_items:
            raise TimingHazard("apply or snapshot in a segment with stream traffic")
        segment.control_written = True
        if data & 1:
            if segment.apply_busy:
                segment.apply_pending = True
            else:
                segment.apply_busy = True
                self._load_config()
        if data & CONTROL_SNAPSHOT:
            clear = self.release != "1.1" and bool(data & CONTROL_CLEAR)
            if segment.snapshot_busy:
                # A snapshot with clear in progress absorbs the write, since
                # a second one would copy only the events since the clear.
                if not segment.snapshot_clear:
                    segment.snapshot_pending = True
                    segment.pending_clear |= clear
            else:
                segment.snapshot_busy = True
                segment.snapshot_clear = clear
                self.snapshot_take(clear)

    def _load_config(self):
        self.gyro_bias = [signed(self.shadow[a], 16) for a in REG_GYRO_BIAS]
        self.accel_bias = [signed(self.shadow[a], 16) for a in REG_ACCEL_BIAS]
        self.gravity = [signed(self.shadow[a], 16) for a in REG_GRAVITY]
        self.timeout = self.shadow[REG_TIMEOUT]

    def ring_frame(self, beats):
        """Beats of one frame after an idle cycle; returns the beats forwarded."""
        beats = [b & MASK32 for b in beats]
        out = list(beats)
        cmd = beats[0]
        if cmd >> 24 != NODE or cmd & CMD_DONE:
            return out

        # A lone command is forwarded with done set, because the node decides
        # on the command beat before it can see whether a data beat follows.
        out[0] = cmd | CMD_DONE
        if len(beats) < 2:
            return out
        address = cmd & 0xFF
        if cmd & CMD_WRITE:
            self.write_register(address, beats[1])
        else:
            out[1] = self.read_register(address)
        return out

    # Comparison of forked models

    def state_key(self):
        return (
            tuple(self.gyro_bias), tuple(self.accel_bias), tuple(self.gravity), self.timeout,
            tuple(sorted(self.counters.items())), tuple(self.q), tuple(self.v), tuple(self.p),
            self.t_ref, self.non_advancing, self.last_quat, tuple(self.poses), self.oldest,
            self.next_index, self.search_index, self.stale, len(self.groups),
            tuple(sorted(self.shadow.items())), tuple(self.snapshot),
        )

    def fork(self):
        return copy.deepcopy(self)
