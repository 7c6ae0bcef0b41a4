"""Properties of the reference model that follow from the interface specification."""

import itertools
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import hbf_model as model  # noqa: E402
import make_vectors  # noqa: E402
from tables import TAPS_RANGE, tap_offsets  # noqa: E402

ONE = 1 << 16
MINUS_45_DEGREES = 0xE00000


def centre_index(taps):
    return tap_offsets(taps).index(0)


def pair_word(value):
    return model.pack_fh_data((value, value), (value, value))


def weight_set(first_word=0, groups=model.GROUPS, step=0):
    """Group g's 192-bit word is first_word + g * step."""
    words = [first_word + g * step for g in range(groups)]
    return model.weight_set_beats(words)


def send_set(top, beats):
    for index, beat in enumerate(beats):
        top.accept_beat(beat, first=index == 0)


def send_symbol(top, data=0, slot=False, pairs=model.PAIRS_PER_SYMBOL):
    results = []
    for index in range(pairs):
        results.append(top.accept_pair(data, first=index == 0, slot=slot and index == 0))
    return results


def unit_weights_word(scale):
    """Every partition gets w0 = scale, w1 = 0."""
    weight = model.pack_weights((scale, 0), (0, 0))
    return model.group_word([weight] * model.PARTITIONS)


def release(registers, paths):
    registers.release()
    for path in paths:
        path.release()


# Port words

def test_packing_round_trips():
    generator = random.Random(1)
    for _ in range(200):
        word = generator.getrandbits(64)
        assert model.pack_fh_data(*model.unpack_fh_data(word)) == word
        weights = generator.getrandbits(48)
        assert model.pack_weights(*model.unpack_weights(weights)) == weights
        re_word = generator.getrandbits(44)
        assert model.pack_re_data(model.unpack_re_data(re_word)) == re_word
        lane = generator.getrandbits(34)
        assert model.pack_lane_data(model.unpack_lane_data(lane)) == lane
    assert model.unpack_fh_data(0x0004_0003_0002_FFFF) == ((-1, 2), (3, 4))
    assert model.unpack_weights(0xFFF_000_7FF_800) == ((-2048, 2047), (0, -1))


# Weighting

def test_weight_sum_rounding():
    assert model.weight_sum((63, 0), (0, 0), (1, 0), (0, 0)) == (0, 0)
    assert model.weight_sum((64, 0), (0, 0), (1, 0), (0, 0)) == (1, 0)
    assert model.weight_sum((-64, 0), (0, 0), (1, 0), (0, 0)) == (0, 0)
    assert model.weight_sum((-65, 0), (0, 0), (1, 0), (0, 0)) == (-1, 0)
    assert model.weight_sum((100, -200), (0, 0), (128, 0), (0, 0)) == (100, -200)
    assert model.weight_sum((0, 0), (3, 5), (0, 0), (0, 128)) == (-5, 3)


def test_weight_sum_saturates_only_at_full_scale_negative():
    extremes = (-32768, 32767)
    weight_extremes = (-2048, 2047)
    saturated = []
    for xs in itertools.product(extremes, repeat=4):
        for ws in itertools.product(weight_extremes, repeat=4):
            y = model.weight_sum(xs[0:2], xs[2:4], ws[0:2], ws[2:4])
            if 2097151 in y or -2097152 in y:
                saturated.append((xs, ws, y))
    assert saturated == [((-32768,) * 4, (-2048,) * 4, (0, 2097151))]


def test_weight_sum_exact_below_saturation():
    generator = random.Random(2)
    for _ in range(500):
        x0, x1 = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(2)]
        w0, w1 = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(2)]
        total = complex(*w0) * complex(*x0) + complex(*w1) * complex(*x1)
        y = model.weight_sum(x0, x1, w0, w1)
        assert y == (math.floor(total.real / 128 + 0.5), math.floor(total.imag / 128 + 0.5))


# Farrow and rotator

@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_mu_zero_returns_centre_sample(taps):
    generator = random.Random(taps)
    for _ in range(100):
        window_i = [generator.randint(-32768, 32767) for _ in range(taps)]
        window_q = [generator.randint(-32768, 32767) for _ in range(taps)]
        centre = centre_index(taps)
        assert model.farrow(window_i, 0, taps) == window_i[centre]
        lane = model.output_sample(window_i, window_q, 0, 0, taps)
        assert model.unpack_lane_data(lane) == (window_i[centre], window_q[centre])


@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_slow_sine_is_interpolated(taps):
    offsets = tap_offsets(taps)
    for frequency in (0.005, 0.01, 0.02):
        samples = {i: round(20000 * math.sin(2 * math.pi * frequency * i)) for i in range(-8, 9)}
        for mu in range(0, 4096, 17):
            got = model.farrow([samples[o] for o in offsets], mu, taps)
            exact = 20000 * math.sin(2 * math.pi * frequency * mu / 4096)
            assert abs(got - exact) < 2.0, (frequency, mu, got, exact)


@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_farrow_stays_inside_18_bits(taps):
    # The largest Lagrange overshoot is 1.49, so the 18-bit clamp is never reached.
    for mu in range(0, 4096, 64):
        for sign in (1, -1):
            samples = [value for value, _ in make_vectors.matching_full_scale(taps, mu, sign)]
            raw = model.farrow(samples, mu, taps, saturate_output=False)
            assert abs(raw) < 50000
            assert model.farrow(samples, mu, taps) == raw


def test_saturation_limits():
    assert model.sat18(131072) == 131071
    assert model.sat18(-131073) == -131072
    assert model.sat18(131071) == 131071
    assert model.sat17(65536) == 65535
    assert model.sat17(-65537) == -65536
    assert model.sat22(1 << 21) == (1 << 21) - 1
    assert model.sat22(-(1 << 21) - 1) == -(1 << 21)


def test_rotator_saturates_at_17_bits():
    assert model.rotate(65535, 65535, MINUS_45_DEGREES, saturate_output=False)[0] > 65535
    assert model.rotate(65535, 65535, MINUS_45_DEGREES) == (65535, 0)
    assert model.rotate(-65536, -65536, MINUS_45_DEGREES) == (-65536, 0)
    assert model.rotate(1000, -2000, 0) == (1000, -2000)
    assert model.rotate(1000, -2000, 0x400000) == (2000, 1000)
    assert model.rotate(1000, -2000, 0x800000) == (-1000, 2000)
    # only phi[23:14] selects the angle
    assert model.rotate(1000, -2000, 0x400000 + 0x3FFF) == (2000, 1000)


@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_full_scale_at_half_rotated_by_minus_45_degrees(taps):
    samples = [value for value, _ in make_vectors.matching_full_scale(taps, 2048, 1)]
    f = model.farrow(samples, 2048, taps)
    lane_i, lane_q = model.rotate(f, f, MINUS_45_DEGREES, saturate_output=False)
    lane = model.unpack_lane_data(model.output_sample(samples, samples, 2048, MINUS_45_DEGREES, taps))
    if taps >= 7:
        assert 68900 < lane_i < 69000
        assert lane == (65535, 0)
    else:
        assert lane_i < 65535
        assert lane == (lane_i, lane_q)


# Sample path

def ramp(count, start=0):
    return [((start + i) * 10, -(start + i) * 10) for i in range(count)]


def run_symbols(taps, lengths, values, extra=16):
    """Store symbols of the given lengths and release each; values are the working registers."""
    registers = model.Registers(partitions=1)
    registers.working[0] = {model.DELAY: values[0], model.DELAY_STEP: values[1] & 0x1FFFF,
                            model.PHASE: values[2], model.PHASE_STEP: values[3]}
    path = model.SamplePathModel(taps, registers, 0)
    marks = set(itertools.accumulate([0] + lengths))
    total = sum(lengths) + extra
    samples = ramp(total)
    sent = 0
    while sent < total:
        if path.current is None and len(path.symbols) < len(lengths) and path.read_index < path.stored_count():
            path.release()
            continue
        assert path.sample(samples[sent], sent in marks)
        sent += 1
    return path, registers


def test_symbol_length_from_first_marks():
    path, registers = run_symbols(6, [100, 77, 64], (0, 0, 0, 0))
    assert [symbol.length for symbol in path.symbols] == [100, 77, 64]
    assert [symbol.start for symbol in path.symbols] == [0, 100, 177]
    assert all(symbol.done for symbol in path.symbols)
    assert registers.partition_status[0] == 0


def test_short_symbol_is_rejected():
    path = model.SamplePathModel(6)
    for index in range(63):
        path.sample((index, 0), index == 0)
        if index == 1:
            path.release()
    with pytest.raises(ValueError):
        path.sample((0, 0), True)


def test_zero_delay_reproduces_samples_and_flags_unstored_history():
    path, _ = run_symbols(6, [80, 80], (0, 0, 0, 0))
    first, second = path.symbols
    assert first.known == [False, False] + [True] * 78
    assert all(second.known)
    expected = [model.pack_lane_data(sample) for sample in ramp(160)]
    assert first.outputs + second.outputs == expected


def test_integer_delay_reads_earlier_samples():
    path, _ = run_symbols(5, [100, 100], (7 * ONE, 0, 0, 0))
    second = path.symbols[1]
    expected = [model.pack_lane_data(sample) for sample in ramp(100, start=93)]
    assert second.outputs == expected
    assert path.symbols[0].known.index(True) == 9


def test_delay_clamps_at_480():
    path, registers = run_symbols(8, [200], (479 * ONE + ONE // 2, ONE // 4, 0, 0))
    delays = [delay for delay, _ in path.symbols[0].delays]
    assert delays[:4] == [479 * ONE + ONE // 2, 479 * ONE + 3 * ONE // 4, 480 * ONE, 480 * ONE]
    assert max(delays) == 480 * ONE
    assert registers.partition_status[0] & model.DLY_SAT


def test_delay_clamps_at_zero():
    path, registers = run_symbols(6, [100, 100], (ONE // 2, -ONE // 4, 0, 0))
    delays = [delay for delay, _ in path.symbols[0].delays]
    assert delays[:4] == [ONE // 2, ONE // 4, 0, 0]
    assert min(delays) == 0
    assert registers.partition_status[0] & model.DLY_SAT
    expected = [model.pack_lane_data(sample) for sample in ramp(100, start=100)]
    assert path.symbols[1].outputs[2:] == expected[2:]


def test_delay_reload_above_480_is_clamped():
    path, registers = run_symbols(6, [100], (500 * ONE, 0, 0, 0))
    assert path.symbols[0].delays[0] == (480 * ONE, True)
    assert registers.partition_status[0] & model.DLY_SAT


def test_delay_inside_range_sets_no_flag():
    path, registers = run_symbols(6, [100], (480 * ONE, 0, 0, 0))
    assert path.symbols[0].delays[0] == (480 * ONE, False)
    path, registers = run_symbols(6, [100], (470 * ONE, ONE // 16, 0, 0))
    assert registers.partition_status[0] == 0
    assert not any(path.symbols[0].known)


def test_delay_step_gives_fraction():
    # D_n = n / 2 gives position n / 2, so odd n interpolates at mu = 0.5
    path, _ = run_symbols(6, [100, 100], (0, ONE // 2, 0, 0))
    second = path.symbols[1]
    assert model.unpack_lane_data(second.outputs[20]) == (1100, -1100)
    assert model.unpack_lane_data(second.outputs[21]) == (1105, -1105)


def test_phase_accumulates_per_sample():
    samples = [(1000, 0)] * 120
    outputs, _, _ = model.symbol_outputs(samples, 0, 0, 0, 0x400000, 6, length=100)
    assert [model.unpack_lane_data(word) for word in outputs[4:8]] == [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]


def test_write_side_stays_within_24_samples():
    path = model.SamplePathModel(6)
    accepted = [path.sample((i, 0), i == 0) for i in range(30)]
    assert accepted == [True] * 24 + [False] * 6


def test_discard_until_first_sample():
    path = model.SamplePathModel(6)
    for i in range(10):
        path.sample((999, 999), False)
    path.sample((1, 0), True)
    assert path.samples == [(1, 0)]
    assert path.marks == [0]


# Release and working registers

def test_commit_applies_shadow_at_release():
    registers = model.Registers(partitions=1)
    registers.write(0x0100, 3 * ONE)
    registers.write(0x0102, 0x123456)
    registers.release()
    assert registers.working_values(0) == (0, 0, 0, 0)
    registers.write(0x0001, 1)
    assert registers.read(0x0001) == 1
    registers.release()
    assert registers.working_values(0) == (3 * ONE, 0, 0x123456, 0)
    assert registers.read(0x0001) == 0


def test_held_and_merged_releases():
    registers = model.Registers(partitions=1)
    path = model.SamplePathModel(6, registers, 0)
    for i in range(2):
        path.sample((i, 0), i == 0)
    release(registers, [path])
    assert len(path.symbols) == 1
    registers.write(0x0102, 0x100000)
    registers.write(0x0001, 1)
    release(registers, [path])
    release(registers, [path])
    assert path.held
    for i in range(2, 120):
        path.sample((i, 0), i == 100)
    assert len(path.symbols) == 2
    assert path.symbols[1].start == 100
    assert path.symbols[1].phase == 0x100000
    assert not path.held
    assert registers.partition_status[0] == 0


def test_release_without_stored_start_sets_no_start():
    registers = model.Registers(partitions=1)
    path = model.SamplePathModel(6, registers, 0)
    path.release()
    assert registers.partition_status[0] == model.NO_START
    path.sample((0, 0), True)
    path.release()
    assert path.symbols == []
    path.sample((1, 0))
    path.release()
    assert len(path.symbols) == 1


# Top framing and weights

def test_zero_weights_until_first_swap_with_framing_intact():
    top = model.TopModel()
    results = send_symbol(top, data=pair_word(1000), slot=True)
    assert results[0] == [(True, 0)] * 4
    assert all(result == [(False, 0)] * 4 for result in results[1:])
    assert top.status == model.SWAP_MISS


def test_pairs_discarded_after_reset_until_first():
    top = model.TopModel()
    assert top.accept_pair(pair_word(5)) is None
    assert top.accept_pair(pair_word(5), slot=True) is None
    assert top.accept_pair(pair_word(5), first=True) is not None
    top.reset()
    assert top.accept_pair(pair_word(5)) is None
    assert top.status == 0


def test_swap_uses_group_weights():
    top = model.TopModel()
    send_set(top, weight_set(unit_weights_word(128), step=0))
    assert top.registers.read(0x0004) == 0b100
    results = send_symbol(top, data=pair_word(100), slot=True)
    assert top.registers.read(0x0004) == 0b011
    y = model.unpack_re_data(results[0][2][1])
    assert y == (100, 100)
    # group g gets weight g + 1 in partition 3's w0 I
    top = model.TopModel()
    words = [model.group_word([0, 0, 0, model.pack_weights((g + 1, 0), (0, 0))]) for g in range(model.GROUPS)]
    send_set(top, model.weight_set_beats(words))
    results = send_symbol(top, data=model.pack_fh_data((128, 0), (0, 0)), slot=True)
    for index in (0, 23, 24, 1000, 3167):
        assert model.unpack_re_data(results[index][3][1]) == (index // 24 + 1, 0)
        assert results[index][0][1] == 0


def test_late_set_newest_wins():
    top = model.TopModel()
    send_set(top, weight_set(unit_weights_word(128)))
    send_set(top, weight_set(unit_weights_word(256)))
    assert top.status == 0
    results = send_symbol(top, data=model.pack_fh_data((10, 0), (0, 0)), slot=True)
    assert model.unpack_re_data(results[5][1][1]) == (20, 0)


def test_short_set_is_dropped():
    top = model.TopModel()
    beats = weight_set(unit_weights_word(128))
    send_set(top, beats[:395])
    top.accept_beat(beats[0], first=True)
    assert top.status == model.WT_LEN_ERR
    send_symbol(top, slot=True, pairs=10)
    assert top.status == model.WT_LEN_ERR | model.SWAP_MISS
    assert not top.active_valid


def test_long_set_is_dropped():
    top = model.TopModel()
    beats = weight_set(unit_weights_word(128))
    send_set(top, beats + [0])
    assert top.status == model.WT_LEN_ERR
    assert not top.inactive_complete
    send_symbol(top, slot=True, pairs=10)
    assert top.status & model.SWAP_MISS


def test_beats_without_fill_are_discarded():
    top = model.TopModel()
    for beat in weight_set(unit_weights_word(128)):
        top.accept_beat(beat)
    assert top.status == 0
    assert top.fill_count is None
    send_set(top, weight_set(unit_weights_word(128)))
    send_symbol(top, slot=True, pairs=1)
    top.accept_beat(123)
    assert top.status == 0
    assert top.registers.read(0x0004) == 0b011


def test_swap_and_first_beat_in_one_cycle():
    top = model.TopModel()
    first_set = weight_set(unit_weights_word(128))
    second_set = weight_set(unit_weights_word(256))
    send_set(top, first_set)
    result = top.step(pair=(model.pack_fh_data((3, 0), (0, 0)), True, True), beat=(second_set[0], True))
    assert model.unpack_re_data(result[0][1]) == (3, 0)
    for beat in second_set[1:]:
        top.accept_beat(beat)
    assert top.registers.read(0x0004) == 0b111
    send_symbol(top, pairs=1)
    result = top.accept_pair(model.pack_fh_data((3, 0), (0, 0)), first=True, slot=True)
    assert model.unpack_re_data(result[0][1]) == (6, 0)
    assert top.registers.read(0x0004) == 0b010
    assert top.status == model.SYM_LEN_ERR


def test_slot_without_first_does_not_swap():
    top = model.TopModel()
    send_set(top, weight_set(unit_weights_word(128)))
    top.accept_pair(0, first=True)
    top.accept_pair(0, slot=True)
    assert not top.active_valid
    assert top.status == 0


def test_symbol_length_errors_and_excess_pairs():
    top = model.TopModel()
    send_symbol(top, pairs=3168)
    send_symbol(top, pairs=3168)
    top.accept_pair(0, first=True)
    assert top.status == 0
    for _ in range(3167 + 5):
        result = top.accept_pair(0)
    assert result is None
    kept = [top.accept_pair(0, first=index == 0) for index in range(10)]
    assert all(result is not None for result in kept)
    assert top.status == model.SYM_LEN_ERR
    top.registers.write(0x0002, model.SYM_LEN_ERR)
    send_symbol(top, pairs=3168)
    top.accept_pair(0, first=True)
    assert top.status == model.SYM_LEN_ERR


def test_first_symbol_after_reset_is_not_length_checked():
    top = model.TopModel()
    for _ in range(1500):
        top.accept_pair(0)
    send_symbol(top, pairs=3168)
    top.accept_pair(0, first=True)
    assert top.status == 0


def test_release_edges():
    assert model.release_edges([], 64) == []
    assert model.release_edges([0], 64) == [68]
    assert model.release_edges([0, 10, 200], 64) == [78, 268]
    assert model.release_edges([0, 63], 64) == [131]
    assert model.release_edges([0, 64], 64) == [68, 132]
    assert model.release_edges([5], 1) == [10]


# Registers

def test_register_reset_values_and_access():
    registers = model.Registers()
    assert registers.read(0x0000) == 0x48424601
    assert registers.read(0x0003) == 64
    registers.write(0x0000, 0)
    registers.write(0x0004, 7)
    assert registers.read(0x0000) == 0x48424601
    assert registers.read(0x0004) == 0
    registers.write(0x0003, 0xFFFF_FFFF)
    assert registers.read(0x0003) == 0xFFFF
    registers.write(0x0401, 0xFFFF_FFFF)
    assert registers.read(0x0401) == 0x1FFFF
    registers.write(0x0500, 1)
    registers.write(0x0105, 1)
    assert registers.read(0x0500) == 0
    assert registers.read(0x0105) == 0
    assert registers.read(0x0010) == 0


def test_rw1s_and_rw1c():
    registers = model.Registers()
    registers.write(0x0001, 0)
    assert registers.read(0x0001) == 0
    registers.write(0x0001, 0xFFFF_FFFF)
    assert registers.read(0x0001) == 1
    registers.write(0x0001, 0)
    assert registers.read(0x0001) == 1
    registers.set_status(0, model.SYM_LEN_ERR | model.SWAP_MISS)
    registers.write(0x0002, model.SWAP_MISS)
    assert registers.read(0x0002) == model.SYM_LEN_ERR
    registers.write(0x0002, 0)
    assert registers.read(0x0002) == model.SYM_LEN_ERR
    registers.set_status(3, model.DLY_SAT | model.NO_START)
    registers.write(0x0304, model.NO_START)
    assert registers.read(0x0304) == model.DLY_SAT
    assert registers.read(0x0104) == 0


def test_requests_in_one_cycle():
    registers = model.Registers()
    registers.write(0x0100, 5)
    registers.write(0x0001, 1)
    registers.cycle(write=(0x0001, 1), release=True)
    assert registers.working_values(0)[0] == 5
    assert registers.read(0x0001) == 1
    registers.cycle(write=(0x0100, 9), release=True)
    assert registers.working_values(0)[0] == 5
    assert registers.read(0x0100) == 9
    assert registers.cycle(read=0x0002, status=[(0, model.WT_LEN_ERR)]) == 0
    assert registers.cycle(read=0x0002) == model.WT_LEN_ERR
    registers.cycle(write=(0x0002, model.WT_LEN_ERR), status=[(0, model.WT_LEN_ERR)])
    assert registers.read(0x0002) == model.WT_LEN_ERR


# Vector files

def test_vector_files_match_generator():
    for path, text in make_vectors.outputs().items():
        assert path.read_text() == text, f"{path.name} is stale: run model/make_vectors.py"
        lines = text.splitlines()
        assert lines[0] == "// Generated by model/make_vectors.py"
        width = 39 if path.name.startswith("weight") else 82
        assert all(len(line) == width for line in lines[2:])
        assert 200 <= len(lines) - 2 <= 400


@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_lane_vectors_decode(taps):
    path = make_vectors.CASES / f"lane_vectors_taps{taps}.hex"
    for line in path.read_text().splitlines()[2:]:
        word = int(line, 16)
        samples = [(word >> (32 * k)) & 0xFFFF_FFFF for k in range(8)]
        assert all(sample == 0 for sample in samples[taps:])
        window = [model.unpack_smp_data(sample) for sample in samples[:taps]]
        mu = (word >> 256) & 0xFFF
        phi = (word >> 268) & 0xFF_FFFF
        lane = (word >> 292) & ((1 << 34) - 1)
        assert word >> 326 == 0
        assert lane == model.output_sample([s[0] for s in window], [s[1] for s in window], mu, phi, taps)
