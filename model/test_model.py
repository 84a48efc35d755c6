"""Hand-checked cases for the reference model."""

import pytest

import tridacna_model as tm


def sample(t, gyro=(0, 0, 0), accel=(0, 0, 10042)):
    return tm.imu_word(t, gyro, accel)


def short_timeout(model, cycles=200):
    model.write_register(tm.REG_TIMEOUT, cycles)
    model.write_register(tm.REG_CONTROL, 1)
    model.sync()


def fields(beat):
    coords = [tm.signed(beat >> (24 * i), 24) for i in range(3)]
    return coords, (beat >> 72) & 0xFFFF, beat >> 88


# Rounding and saturation

@pytest.mark.parametrize("x, s, expected", [
    (5, 1, 2),      # 2.5
    (7, 1, 4),      # 3.5
    (-5, 1, -2),    # -2.5
    (-7, 1, -4),    # -3.5
    (-3, 1, -2),    # -1.5
    (-6, 2, -2),    # -1.5
    (3, 2, 1),      # 0.75
    (-1, 2, 0),     # -0.25
    (-3, 2, -1),    # -0.75
    (0x18000, 16, 2),
    (0x28000, 16, 2),
])
def test_rne(x, s, expected):
    assert tm.rne(x, s) == expected


def test_saturation():
    assert tm.sat(1 << 23, 24) == (1 << 23) - 1
    assert tm.sat(-(1 << 23) - 5, 24) == -(1 << 23)
    assert tm.satq(-32768) == -32767
    assert tm.satq(40000) == 32767


# Matrix

def test_identity_matrix():
    assert tm.matrix((32767, 0, 0, 0)) == [[0x7FFF, 0, 0], [0, 0x7FFF, 0], [0, 0, 0x7FFF]]


def test_identity_through_transform():
    rotation, translation = tm.interpolate(tm.IDENTITY, tm.IDENTITY, 0)
    assert rotation == tm.matrix((32767, 0, 0, 0))
    assert translation == [0, 0, 0]


def test_yaw_90():
    # cos 45 = sin 45 = 23170 / 32768; R00 = 2^30 - 2 * 23170^2 = 44024 -> 1
    q = (23170, 0, 0, 23170)
    assert tm.matrix(q) == [[1, -32767, 0], [32767, 1, 0], [0, 0, 32767]]

    pose = tm.Pose(q, (0, 0, 0), 0, 0)
    rotation, translation = tm.interpolate(pose, pose, 0)
    assert rotation == tm.matrix(q)

    # 1 m ahead on x lands 1 m on y
    beat = tm.transform_point(rotation, translation, tm.point_word(256, 0, 0, 0x1234), 0)
    assert beat == (2048 << 24) | (0x1234 << 72)


def test_translation_and_rounding():
    rotation = tm.matrix((32767, 0, 0, 0))
    beat = tm.transform_point(rotation, [100, -3, 0], tm.point_word(32767, -256, 1, 7), 0)
    coords, intensity, status = fields(beat)
    # world LSB is 2^-11 m: 8 x 32767 * 32767 / 32768 = 262128.0002
    assert coords == [262128 + 800, -2048 - 24, 8]
    assert intensity == 7 and status == 0


# Inverse interval and alpha

def test_inverse_interval_limits():
    assert tm.inverse_interval(513) == 65408     # 65408.1
    assert tm.inverse_interval(8192) == 4096
    assert tm.inverse_interval(8191) == 4097     # 4096.5001
    assert tm.inverse_interval(1000) == 33554    # 33554.432


def test_alpha_clamps():
    assert tm.alpha_of(8190, 0, 4097) == 65535
    assert tm.alpha_of(200, 0, 33554) == 13107


def test_interval_limits_in_integrator():
    model = tm.TridacnaDsk()
    model.imu(sample(1000))
    model.imu(sample(1512))                      # 512: dropped
    model.imu(sample(1513))                      # 513
    model.imu(sample(1513 + 8192))
    model.imu(sample(1513 + 8192 + 8193))        # gap
    assert [pose.inverse for pose in model.poses] == [0, 65408, 4096, 0]
    assert model.counters["samples_dropped"] == 1
    assert model.counters["imu_gaps"] == 1


# Bracket search

def three_poses():
    model = tm.TridacnaDsk()
    for t in (10000, 11000, 12000):
        model.imu(sample(t))
    model.sync()
    return model


def statuses(model):
    return [fields(beat)[2] for beat, _ in model.take_outputs()]


def test_bracket_and_step_down():
    model = three_poses()
    model.header(11200, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    model.header(10900, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == [0, 0]
    assert model.group_log[0][2] == 1            # 0 -> 1
    assert model.group_log[1][2] == 1            # 1 -> 0


def test_alpha_of_a_gap():
    model = tm.TridacnaDsk()
    model.imu(sample(0))
    model.imu(sample(20000))
    model.sync()
    model.header(5000, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == [tm.GAP]
    assert model.counters["imu_gaps"] == 1


def test_clamp():
    model = three_poses()
    model.header(9000, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == [tm.CLAMPED]
    assert model.counters["groups_clamped"] == 1


def test_extrapolate_then_stale():
    model = three_poses()
    short_timeout(model)
    model.header(12500, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == []                 # waits for a newer pose
    model.sync()
    assert statuses(model) == [tm.EXTRAPOLATED]
    model.header(12600, 0)
    model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == [tm.EXTRAPOLATED]  # stale: at once
    assert model.counters["groups_extrapolated"] == 2


def test_no_pose_gives_identity():
    model = tm.TridacnaDsk()
    short_timeout(model)
    model.header(500, 0)
    model.point(tm.point_word(256, -512, 768, 9), 1)
    model.sync()
    (beat, last), = model.take_outputs()
    coords, intensity, status = fields(beat)
    assert coords == [2048, -4096, 6144] and last
    assert status == tm.EXTRAPOLATED | tm.FEW_POSES


def test_rebase_on_fourth_non_advancing():
    model = tm.TridacnaDsk()
    model.imu(sample(0x10000000))
    model.imu(sample(0x10000000 + 1000))
    for _ in range(3):
        model.imu(sample(0x10000000 + 0x90000000))
    assert len(model.poses) == 2
    model.imu(sample(0x10000000 + 0x90000000))
    assert len(model.poses) == 1
    assert model.counters["samples_dropped"] == 3
    assert model.counters["time_rebases"] == 1


def test_full_header_fifo_after_timeout():
    model = three_poses()
    short_timeout(model, 1500)
    for i in range(tm.FIFO_DEPTH + 1):
        model.header(12100 + 10 * i, 0)
        model.point(tm.point_word(256, 0, 0, 0), 1)
    assert statuses(model) == []                 # the first group waits
    model.sync()
    assert statuses(model) == [tm.EXTRAPOLATED] * (tm.FIFO_DEPTH + 1)
    assert model.counters["groups_extrapolated"] == tm.FIFO_DEPTH + 1


def test_timing_hazard_is_caught():
    model = three_poses()
    short_timeout(model)
    model.header(12500, 0)
    model.point(tm.point_word(0, 0, 0, 0), 1)
    with pytest.raises(tm.TimingHazard):
        model.imu(sample(13000))


# Snapshot with clear (release 1.2)

def counting_model(release="1.2", dropped=3):
    model = tm.TridacnaDsk(release)
    model.imu(sample(1000))
    model.imu(sample(1100))                      # 100: dropped
    for _ in range(dropped):
        model.point(tm.point_word(256, 0, 0, 0), 0)
    model.sync()
    return model


def snapshot_of(model, name):
    return model.snapshot[tm.COUNTERS.index(name)]


def test_identifier_by_release():
    assert tm.TridacnaDsk().read_register(tm.REG_ID) == 0x44534B01
    assert tm.TridacnaDsk("1.2").read_register(tm.REG_ID) == 0x44534B02
    with pytest.raises(ValueError):
        tm.TridacnaDsk("1.3")


def test_snapshot_with_clear():
    model = counting_model()
    model.write_register(tm.REG_CONTROL, 0x6)
    assert model.read_register(tm.REG_CONTROL) == 0x6
    assert snapshot_of(model, "points_dropped") == 3
    assert snapshot_of(model, "samples_dropped") == 1
    assert not any(model.counters.values())
    model.sync()
    assert model.read_register(tm.REG_CONTROL) == 0


def test_release_1_1_ignores_bit_2():
    model = counting_model("1.1")
    model.write_register(tm.REG_CONTROL, 0x6)
    assert model.read_register(tm.REG_CONTROL) == 0x2
    assert snapshot_of(model, "points_dropped") == 3
    assert model.counters["points_dropped"] == 3


def test_bit_2_alone_does_nothing():
    model = counting_model()
    model.write_register(tm.REG_CONTROL, 0x4)
    assert model.read_register(tm.REG_CONTROL) == 0
    model.write_register(tm.REG_CONTROL, 0x5)
    assert model.read_register(tm.REG_CONTROL) == 0x1
    model.sync()
    assert model.counters["points_dropped"] == 3
    assert model.snapshot == [0] * len(tm.COUNTERS)


@pytest.mark.parametrize("event_first", [True, False])
def test_event_in_take_cycle_sum_rule(event_first):
    # An event before the take reads in this snapshot; one in the take cycle
    # or after it reads in the next. The two add up to every event.
    model = counting_model()
    if event_first:
        model.count_event("points_dropped")
        model.snapshot_take(clear=True)
    else:
        model.snapshot_take(clear=True, events=["points_dropped"])
    first = snapshot_of(model, "points_dropped")
    model.snapshot_take()
    second = snapshot_of(model, "points_dropped")
    assert first + second == 4
    assert (first, second) == ((4, 0) if event_first else (3, 1))


def test_event_in_take_cycle_without_clear():
    model = counting_model()
    model.snapshot_take(events=["points_dropped"])
    assert snapshot_of(model, "points_dropped") == 3
    assert model.counters["points_dropped"] == 4


def test_saturated_counter_cleared():
    model = counting_model(dropped=0x10005)
    assert model.counters["points_dropped"] == 0xFFFF
    model.snapshot_take(clear=True, events=["points_dropped"])
    assert snapshot_of(model, "points_dropped") == 0xFFFF
    assert model.counters["points_dropped"] == 1


def test_snapshot_absorbed_by_snapshot_with_clear():
    # POINTS_DROPPED = 100, CONTROL 0x6, then SNAPSHOT while the first is in
    # progress: the second is absorbed and the 100 are read
    model = counting_model(dropped=100)
    model.write_register(tm.REG_CONTROL, 0x6)
    model.write_register(tm.REG_CONTROL, 0x2)
    assert model.read_register(tm.REG_CONTROL) == 0x6
    model.sync()
    assert model.read_register(tm.REG_CONTROL) == 0
    assert snapshot_of(model, "points_dropped") == 100
    model.write_register(tm.REG_CONTROL, 0x2)
    model.sync()
    assert snapshot_of(model, "points_dropped") == 0


@pytest.mark.parametrize("writes, clears", [
    ((0x2, 0x2), False),
    ((0x2, 0x6), True),
    ((0x2, 0x6, 0x2), True),
    ((0x2, 0x2, 0x6), True),
    ((0x2, 0x4), False),
])
def test_kept_snapshot_clears_for_any_bit_2(writes, clears):
    model = counting_model()
    for value in writes:
        model.write_register(tm.REG_CONTROL, value)
    assert model.read_register(tm.REG_CONTROL) == (0x6 if clears else 0x2)
    assert model.counters["points_dropped"] == 3
    model.sync()
    assert snapshot_of(model, "points_dropped") == 3
    assert model.counters["points_dropped"] == (0 if clears else 3)


def test_ring_reset_after_snapshot_with_clear():
    model = counting_model()
    model.write_register(tm.REG_CONTROL, 0x6)
    model.reset_ring()
    assert model.snapshot == [0] * len(tm.COUNTERS)
    assert model.read_register(tm.REG_CONTROL) == 0
    assert model.counters["points_dropped"] == 0


def test_core_reset_clears_counters():
    model = counting_model()
    model.reset_core()
    model.write_register(tm.REG_CONTROL, 0x6)
    assert model.snapshot == [0] * len(tm.COUNTERS)


def test_absorb_windows():
    import make_cases

    outcomes = [make_cases.absorb_outcome(distance) for distance in make_cases.ABSORB_OFFSETS]
    assert outcomes[0] == "A" and outcomes[-1] == "N"
    assert "AN" in outcomes


# Committed cases

def test_order_renormalizes_every_component():
    import make_cases

    # Each quaternion component must move the matrix through the Newton
    # step in some bracket, or a lost write of that component goes unseen.
    moved = set()
    interpolate = tm.interpolate

    def spy(pose0, pose1, alpha):
        q0, q1 = pose0.quat, pose1.quat
        if sum(a * b for a, b in zip(q0, q1)) < 0:
            q1 = tuple(-c for c in q1)
        qa = [tm.rne(a * 65536 + alpha * (b - a), 16) for a, b in zip(q0, q1)]
        f = 3 * (1 << 30) - sum(c * c for c in qa)
        qn = [tm.satq(tm.rne(c * f, 31)) for c in qa]
        for j in range(4):
            kept = qn[:j] + [qa[j]] + qn[j + 1:]
            if tm.matrix(kept) != tm.matrix(qn):
                moved.add(j)
        return interpolate(pose0, pose1, alpha)

    tm.interpolate = spy
    try:
        make_cases.order()
    finally:
        tm.interpolate = interpolate
    assert moved == {0, 1, 2, 3}


def test_cases_match_generator():
    import make_cases

    for make in make_cases.CASES + make_cases.NEGATIVE_CASES + make_cases.ECO1_CASES + make_cases.ECO2_CASES:
        case = make()
        path = f"{make_cases.CASE_DIR}/{case.name}.txt"
        with open(path) as handle:
            assert handle.read() == "\n".join(case.lines) + "\n", case.name
