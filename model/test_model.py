import math

import numpy as np
import pytest

from aphid_model import (
    SINE_TABLE, CancellerModel, LaneModel, MotionModel, TopModel,
    decode_frame, encode_frame, kernel_address, leak_sum, nco_sin_cos,
    pack_kernel, pack_line_word, pack_taps, unpack_result, pack_result,
)

CIC_RESPONSE = np.convolve(np.convolve(np.ones(32, dtype=np.int64), np.ones(32, dtype=np.int64)),
                           np.ones(32, dtype=np.int64))


def round_shift(value, shift):
    if shift == 0:
        return value
    return math.floor((value + 2 ** (shift - 1)) / 2 ** shift)


def clip(value, width):
    return int(min(max(value, -2 ** (width - 1)), 2 ** (width - 1) - 1))


def magnitude(z):
    return abs(z[0]) + abs(z[1])


# down-converter

def test_sine_table_against_float():
    assert len(SINE_TABLE) == 256
    for index, value in enumerate(SINE_TABLE):
        assert abs(value - 2047 * math.sin(math.pi / 2 * (index + 0.5) / 256)) <= 0.5
    for angle in range(1024):
        sine, cosine = nco_sin_cos(angle << 22)
        centre = 2 * math.pi * (angle + 0.5) / 1024
        assert abs(sine - 2047 * math.sin(centre)) <= 0.5
        assert abs(cosine - 2047 * math.cos(centre)) <= 0.5


def test_ddc_tone_against_float_reference():
    # the table is centred on each 10-bit phase step, so the reference uses the step centre
    frequency = 37 << 22
    lane = LaneModel()
    lane.write_register(0x0002, frequency)
    lane.write_register(0x0003, 19)
    tone = 37 / 1024 + 1 / 2048
    pairs = 64 * 32
    port = [int(round(16000 * math.cos(2 * math.pi * tone * p + 0.3))) for p in range(pairs)]
    stbd = [int(round(-9000 * math.sin(2 * math.pi * tone * p + 1.1))) for p in range(pairs)]

    outputs = []
    for p in range(pairs):
        sample = lane.push_pair(port[p], stbd[p], p % 32 == 0)
        if sample is not None:
            outputs.append(sample)
    assert len(outputs) == 64

    angle = 2 * math.pi * ((np.arange(pairs) * frequency) % 2 ** 32 + 2 ** 21) / 2 ** 32
    gain = 2047 / 2048
    mixed = [np.array(port) * np.cos(angle) * gain, -np.array(port) * np.sin(angle) * gain,
             np.array(stbd) * np.cos(angle) * gain, -np.array(stbd) * np.sin(angle) * gain]
    filtered = [np.convolve(CIC_RESPONSE.astype(float), component)[:pairs] for component in mixed]
    worst = 0.0
    for n, sample in enumerate(outputs):
        reference = [component[32 * n + 31] / 2 ** 19 for component in filtered]
        for value, expected in zip(sample, reference):
            worst = max(worst, abs(value - expected))
    assert worst <= 1.0
    assert max(abs(value) for sample in outputs[4:] for value in sample) > 400


def test_cic_against_brute_force_with_register_timing():
    rng = np.random.default_rng(7)
    pairs = 40 * 32
    port = rng.integers(-32768, 32768, pairs)
    stbd = rng.integers(-32768, 32768, pairs)
    frequency_writes = {0: 0x12345678, 45: 0x0ABCDEF0, 100: 0xF0000001, 700: 0}
    shift_writes = {0: 19, 50: 23, 300: 17, 333: 0}

    lane = LaneModel()
    register_frequency = 0
    register_shift = 0
    active_frequency = 0
    active_shift = 0
    phase = 0
    mixed = np.zeros((4, pairs), dtype=np.int64)
    shifts = []
    outputs = []
    raw = []
    for p in range(pairs):
        if p in frequency_writes:
            register_frequency = frequency_writes[p]
            lane.write_register(0x0002, register_frequency)
        if p in shift_writes:
            register_shift = shift_writes[p]
            lane.write_register(0x0003, register_shift)
        if p % 32 == 0:
            active_frequency = register_frequency
            active_shift = min(register_shift, 19)
        sine, cosine = nco_sin_cos(phase)
        mixed[:, p] = [(int(port[p]) * cosine) >> 11, (int(port[p]) * -sine) >> 11,
                       (int(stbd[p]) * cosine) >> 11, (int(stbd[p]) * -sine) >> 11]
        phase = (phase + active_frequency) % 2 ** 32
        sample = lane.push_pair(int(port[p]), int(stbd[p]), p % 32 == 0)
        if sample is not None:
            outputs.append(sample)
            raw.append(list(lane.cic_output))
            shifts.append(active_shift)

    for component in range(4):
        full = np.convolve(CIC_RESPONSE, mixed[component])
        for n in range(len(outputs)):
            expected = int(full[32 * n + 31])
            assert raw[n][component] == expected
            assert outputs[n][component] == clip(round_shift(expected, shifts[n]), 12)
    # the integrators must have wrapped for this to prove the 31-bit arithmetic
    third = np.cumsum(np.cumsum(np.cumsum(mixed, axis=1), axis=1), axis=1)
    assert np.abs(third).max() > 2 ** 31


# correlator

def random_replica(rng, words=512):
    return [int(value) for value in rng.integers(0, 2 ** 32, words, dtype=np.uint64)]


def taps_of(words):
    tap_i = []
    tap_q = []
    for word in words:
        for position in range(2):
            field = (word >> (12 * position)) & 0xFFF
            tap_i.append(((field & 0x3F) ^ 0x20) - 0x20)
            tap_q.append((((field >> 6) & 0x3F) ^ 0x20) - 0x20)
    return np.array(tap_i, dtype=np.int64), np.array(tap_q, dtype=np.int64)


def expected_correlation(history, tap_i, tap_q, taps, shift):
    result = []
    for side in range(2):
        x_i = np.array([sample[2 * side] for sample in history], dtype=np.int64)
        x_q = np.array([sample[2 * side + 1] for sample in history], dtype=np.int64)
        if taps == 0:
            result.append((np.zeros(len(history)), np.zeros(len(history))))
            continue
        real = np.convolve(tap_i[:taps], x_i) - np.convolve(tap_q[:taps], x_q)
        imaginary = np.convolve(tap_i[:taps], x_q) + np.convolve(tap_q[:taps], x_i)
        result.append((real, imaginary))
    return result


@pytest.mark.parametrize("macs, taps_written, taps_used, shift", [
    (2, 7, 7, 0), (2, 1000, 1000, 9), (2, 1023, 1000, 15), (1, 1000, 500, 4),
    (1, 333, 333, 12), (2, 0, 0, 3),
])
def test_correlator_against_numpy_convolution(macs, taps_written, taps_used, shift):
    rng = np.random.default_rng(taps_written + macs)
    lane = LaneModel(2, macs)
    words = random_replica(rng)
    for address, word in enumerate(words):
        assert lane.write_register(0x1000 + address, word) == "acted"
    lane.write_register(0x0001, taps_written)
    lane.write_register(0x0003, shift << 8)
    lane.write_register(0x0000, 1)
    assert lane.taps == taps_used
    assert lane.clamp_count == (1 if taps_written != taps_used else 0)

    samples = 1100 if taps_used >= 500 else 300
    history = [tuple(int(v) for v in rng.integers(-2048, 2048, 4)) for _ in range(samples)]
    tap_i, tap_q = taps_of(words)
    expected = expected_correlation(history, tap_i, tap_q, taps_used, shift)
    checked = range(samples) if taps_used < 500 else list(range(40)) + list(range(990, samples))
    for n, sample in enumerate(history):
        lane.push_sample(sample)
        if n not in checked:
            continue
        result = lane.correlate()
        want = []
        for real, imaginary in expected:
            for accumulator in (real, imaginary):
                value = int(accumulator[n])
                want.append(clip(round_shift(value, shift), 20))
        assert result == tuple(want), n


def test_correlator_saturates_and_runs_from_cleared_line():
    lane = LaneModel()
    for address in range(512):
        lane.write_register(0x1000 + address, pack_taps((-32, -32), (-32, -32)))
    lane.write_register(0x0001, 1000)
    lane.write_register(0x0000, 1)
    lane.push_sample((-2048, 2047, -2048, -2048))
    assert lane.correlate() == (-2048 * -32 - 2047 * -32, -2048 * -32 + -32 * 2047,
                                0, -2048 * -32 * 2)
    for _ in range(999):
        lane.push_sample((-2048, -2048, 2047, 2047))
    assert lane.correlate() == (131040, 524287, 0, -524288)


def test_lane_working_copies_and_stop():
    lane = LaneModel()
    lane.write_register(0x1000, pack_taps((1, 0), (0, 0)))
    lane.write_register(0x0001, 1)
    lane.push_sample((100, -5, 7, 8))
    assert lane.correlate() == (0, 0, 0, 0)
    lane.write_register(0x0000, 1)
    assert lane.correlate() == (0, 0, 0, 0)
    lane.push_sample((100, -5, 7, 8))
    assert lane.correlate() == (100, -5, 7, 8)
    lane.write_register(0x0003, 2 << 8)
    lane.write_register(0x0000, 0)
    assert lane.correlate() == (100, -5, 7, 8)
    lane.push_sample((100, -5, 7, 8))
    assert lane.correlate() == (0, 0, 0, 0)
    lane.write_register(0x0000, 1)
    lane.push_sample((101, -5, 6, 8))
    assert lane.correlate() == (25, -1, 2, 2)


# canceller

def run_canceller(canceller, streams, frames):
    """Feed the values keyed by (lane, side, index) and return the output bytes."""
    outputs = []
    for n in range(frames):
        results = []
        for lane in range(4):
            port = streams.get((lane, 0, n), (0, 0))
            stbd = streams.get((lane, 1, n), (0, 0))
            results.append((port[0], port[1], stbd[0], stbd[1]))
        outputs.append(canceller.frame(results))
    return outputs


def test_canceller_without_kernels_delays_by_32():
    rng = np.random.default_rng(3)
    canceller = CancellerModel()
    canceller.run = 1
    canceller.env_shift = 11
    canceller.threshold = [0, 5000, 10 ** 6, 2 ** 21 - 1]
    results = [tuple(int(v) for v in rng.integers(-2 ** 19, 2 ** 19, 4)) for _ in range(4 * 100)]
    for n in range(100):
        frame = results[4 * n:4 * n + 4]
        output = canceller.frame(frame)
        for lane in range(4):
            for side in range(2):
                if n < 32:
                    expected = 0
                else:
                    old = results[4 * (n - 32) + lane]
                    expected = min(255, (abs(old[2 * side]) + abs(old[2 * side + 1])) >> 11)
                assert output[2 * lane + side] == expected


def kernel_memory(taps):
    words = [0] * 512
    for (source, target, lag), (tap_i, tap_q) in taps.items():
        words[kernel_address(source, target, lag)] = pack_kernel(tap_i, tap_q)
    return words


def configured_canceller(taps, threshold, env_shift, margins=True):
    canceller = CancellerModel(keep_history=True)
    canceller.kernel = kernel_memory(taps)
    if margins:
        for source in range(4):
            for target in range(4):
                if source != target:
                    canceller.leak[source][target] = leak_sum(canceller.kernel, source, target)
    canceller.threshold = [threshold] * 4
    canceller.env_shift = env_shift
    canceller.run = 1
    return canceller


def detections(canceller):
    found = []
    for record in canceller.history:
        for side in range(2):
            for lane in range(4):
                if record["det"][side][lane]:
                    found.append((record["m"], lane, side))
    return found


def test_lag0_leak_detected_in_source_only_and_removed():
    kernel = (8192, 0)
    canceller = configured_canceller({(0, 1, 0): kernel}, 1000, 6)
    assert canceller.leak[0][1] == 1024
    # 2000.5 rounds to 2001 and -1.5 to -1
    port = (8002, -6)
    stbd = (-4000, 4000)
    streams = {(0, 0, 40): port, (0, 1, 40): stbd,
               (1, 0, 40): (2001, -1), (1, 1, 40): (-1000, 1000)}
    outputs = run_canceller(canceller, streams, 90)

    assert detections(canceller) == [(40, 0, 0), (40, 0, 1)]
    decision = canceller.history[56]
    assert decision["rho"][0][1] == (0, 0)
    assert decision["rho"][1][1] == (0, 0)
    for n, output in enumerate(outputs):
        if n == 72:
            assert output == [125, 125, 0, 0, 0, 0, 0, 0]
        else:
            assert output == [0] * 8


def test_chained_lag0_decisions_use_corrected_residual():
    half = (16384, 0)
    streams = {(0, 0, 40): (8000, 0), (1, 0, 40): (10000, 0), (2, 0, 40): (3000, 0)}
    canceller = configured_canceller({(0, 1, 0): half, (1, 2, 0): half}, 1000, 5)
    outputs = run_canceller(canceller, streams, 80)
    decision = canceller.history[56]
    assert decision["rho"][0][:3] == [(8000, 0), (6000, 0), (0, 0)]
    assert detections(canceller) == [(40, 0, 0), (40, 1, 0)]
    assert outputs[72] == [250, 0, 187, 0, 0, 0, 0, 0]


def test_lag16_leak_is_removed_from_the_input_register():
    streams = {(0, 0, 40): (8000, 0), (2, 0, 56): (2000, 0)}
    canceller = configured_canceller({(0, 2, 16): (8192, 0)}, 1000, 0)
    outputs = run_canceller(canceller, streams, 100)
    assert detections(canceller) == [(40, 0, 0)]
    assert outputs[88] == [0] * 8


def test_threshold_saturates_at_22_bits():
    canceller = CancellerModel()
    canceller.run = 1
    canceller.threshold = [2 ** 21 - 1] * 4
    canceller.leak = [[0 if a == b else 0xFFFF for b in range(4)] for a in range(4)]
    run_canceller(canceller, {(1, 0, 0): (-2 ** 19, -2 ** 19)}, 5)
    assert canceller.last["thr"][0][0] == 2 ** 22 - 1
    assert canceller.last["thr"][0][1] == 2 ** 21 - 1
    assert canceller.last["thr"][1][0] == 2 ** 21 - 1


def test_margin_blocks_false_detection_from_later_lane():
    kernel = (round(0.2 * 32768), 0)
    leaked = ((kernel[0] * 10000 + 2 ** 14) >> 15, 0)
    assert leaked == (2000, 0)
    streams = {(3, 0, 40): (10000, 0), (0, 0, 40): leaked}

    canceller = configured_canceller({(3, 0, 0): kernel}, 1000, 4)
    outputs = run_canceller(canceller, streams, 80)
    assert canceller.history[56]["thr"][0][0] == 1000 + (10000 * 819 >> 12)
    assert detections(canceller) == [(40, 3, 0)]
    assert outputs[72] == [0, 0, 0, 0, 0, 0, 255, 0]

    # without the margin lane 0 decides first and takes the leak for its own return
    unguarded = configured_canceller({(3, 0, 0): kernel}, 1000, 4, margins=False)
    run_canceller(unguarded, streams, 80)
    assert (40, 0, 0) in detections(unguarded)


def test_negative_lag_leak_waits_for_later_decision():
    kernel = (4096, 0)
    streams = {(1, 0, 40): (16000, 0), (0, 0, 36): (2000, 0)}
    canceller = configured_canceller({(1, 0, -4): kernel}, 1000, 0)
    outputs = run_canceller(canceller, streams, 80)
    assert detections(canceller) == [(40, 1, 0)]
    assert outputs[68] == [0] * 8
    assert outputs[72][2] == 255

    unguarded = configured_canceller({(1, 0, -4): kernel}, 1000, 0, margins=False)
    run_canceller(unguarded, streams, 80)
    assert (36, 0, 0) in detections(unguarded)


def test_eight_detections_every_frame_of_long_return():
    rng = np.random.default_rng(11)
    taps = {}
    for source in range(4):
        for target in range(4):
            if source != target:
                for lag in (-3, 0, 2):
                    taps[(source, target, lag)] = tuple(int(v) for v in rng.integers(-300, 301, 2))
    start, stop = 40, 61
    sources = {}
    for index in range(start, stop):
        for lane in range(4):
            for side in range(2):
                value = rng.integers(10000, 20000, 2) * rng.choice([-1, 1], 2)
                sources[(lane, side, index)] = tuple(int(v) for v in value)

    streams = {}
    for (lane, side, index), z in sources.items():
        entry = streams.setdefault((lane, side, index), [0, 0])
        entry[0] += z[0]
        entry[1] += z[1]
        for target in range(4):
            if target == lane:
                continue
            for lag in (-3, 0, 2):
                tap_i, tap_q = taps[(lane, target, lag)]
                entry = streams.setdefault((target, side, index + lag), [0, 0])
                entry[0] += round((tap_i * z[0] - tap_q * z[1]) / 32768)
                entry[1] += round((tap_i * z[1] + tap_q * z[0]) / 32768)
    streams = {key: tuple(value) for key, value in streams.items()}

    canceller = configured_canceller(taps, 3000, 0)
    run_canceller(canceller, streams, stop + 40)
    count = {}
    for m, lane, side in detections(canceller):
        count[m] = count.get(m, 0) + 1
    assert count == {index: 8 for index in range(start, stop)}

    before = 0
    after = 0
    for record in canceller.history:
        index = record["n"] - 32
        for lane in range(4):
            for side in range(2):
                z = sources.get((lane, side, index), (0, 0))
                final = record["final"][2 * lane + side]
                observed = streams.get((lane, side, index), (0, 0))
                error = (final[0] - z[0], final[1] - z[1])
                assert magnitude(error) <= 300
                after += magnitude(error)
                before += magnitude((observed[0] - z[0], observed[1] - z[1]))
    assert after * 10 < before


def test_leak_sum_truncates_once():
    words = kernel_memory({(2, 1, lag): (-3, 2) for lag in range(-16, 17)})
    assert leak_sum(words, 2, 1) == (17 * 5) >> 3
    assert leak_sum(words, 1, 2) == 0
    large = kernel_memory({(0, 3, lag): (-32768, 32767) for lag in range(-16, 1)})
    assert leak_sum(large, 0, 3) == 0xFFFF


# motion stage

def test_point_targets_land_in_known_bins():
    motion = MotionModel()
    motion.line_len = 16
    motion.delay = [34, 35, 36, 37]
    for lane in range(4):
        assert motion.accept_ping(lane, 0)
    for f in range(60):
        frame_bytes = [0] * 8
        for lane in range(4):
            if f == motion.delay[lane] + 5 + lane:
                frame_bytes[2 * lane] = 100 + lane
                frame_bytes[2 * lane + 1] = 200 + lane
        motion.frame(frame_bytes)
        assert len(motion.lines) == (1 if f >= 37 + 15 else 0)

    expected = [0] * 16
    for lane in range(4):
        expected[5 + lane] |= (100 + lane) << (16 * lane) | (200 + lane) << (16 * lane + 8)
    assert motion.lines[0] == expected
    assert motion.dropped_count == 0


def run_line(motion, offsets, value, frames):
    for lane in range(4):
        assert motion.accept_ping(lane, offsets[lane])
    for _ in range(frames):
        motion.frame([value] * 8)


def test_positive_offset_leaves_cleared_bins():
    motion = MotionModel()
    motion.line_len = 8
    run_line(motion, [0, 0, 0, 0], 0x55, 8)
    run_line(motion, [0, 0, 0, 0], 0x66, 8)
    run_line(motion, [3, 0, 0, 0], 0x77, 8)
    assert len(motion.lines) == 3
    for word in range(8):
        lane0 = 0 if word < 3 else 0x7777
        assert motion.lines[2][word] == lane0 | pack_line_word([0, 0, 0x77, 0x77, 0x77, 0x77, 0x77, 0x77])


def test_stalled_link_drops_the_third_line():
    motion = MotionModel(auto_send=False)
    motion.line_len = 4
    run_line(motion, [0] * 4, 0x11, 4)
    run_line(motion, [0] * 4, 0x22, 4)
    for lane in range(4):
        assert motion.accept_ping(lane, 0)
    for step in range(4):
        assert motion.dropped_count == 0
        motion.frame([0x33] * 8)
    assert motion.dropped_count == 1
    assert motion.lines == []

    assert motion.send_words(3) == 3
    assert motion.lines == []
    assert motion.send_words() == 5
    assert motion.lines == [[pack_line_word([0x11] * 8)] * 4, [pack_line_word([0x22] * 8)] * 4]

    run_line(motion, [0] * 4, 0x44, 4)
    motion.send_words()
    assert motion.lines[2] == [pack_line_word([0x44] * 8)] * 4


def test_ping_queue_full():
    motion = MotionModel()
    for _ in range(4):
        assert motion.accept_ping(2, -5)
    assert not motion.ping_ready()
    assert not motion.accept_ping(0, 0)
    assert motion.line_length == 512


# register ring

def test_ring_replica_refused_while_running():
    top = TopModel()
    assert top.write(5, 0x1003, 0xCAFE)["acted"]
    assert top.write(5, 0x0000, 1)["acted"]
    assert top.write(5, 0x1004, 0xBEEF)["refused"]
    for _ in range(32):
        top.pair(0, 0)

    answer = top.write(5, 0x1003, 0x1234)
    assert answer["refused"] and not answer["acted"]
    answer = top.read(5, 0x1003)
    assert answer["refused"] and answer["data"] == 0
    assert top.read(5, 0x0004)["data"] == 3
    assert top.lanes[1].replica[3] == 0xCAFE
    assert top.lanes[1].replica[4] == 0
    assert top.read(4, 0x1003)["data"] == 0 and top.read(4, 0x1003)["acted"]

    top.write(5, 0x0000, 0)
    assert top.write(5, 0x1003, 0x1234)["refused"]
    for _ in range(32):
        top.pair(0, 0)
    assert top.write(5, 0x1003, 0x1234)["acted"]
    assert top.read(5, 0x1003)["data"] == 0x1234


def test_ring_tap_clamp_and_decode():
    top = TopModel()
    assert top.write(6, 0x0001, 1023)["acted"]
    assert top.read(6, 0x0001)["data"] == 1000
    assert top.read(6, 0x0004)["data"] == 1 << 16
    assert top.read(6, 0x0005)["data"] == 2 | 2 << 4
    single = TopModel(macs_per_side=1)
    single.write(4, 0x0001, 501)
    assert single.read(4, 0x0001)["data"] == 500

    assert top.read(1, 0x0000)["data"] == 0
    frame = encode_frame(True, 2, 0x0000, 0xFFFFFFFF)
    assert top.ring(frame) == frame
    answer = top.read(0, 0x0003)
    assert answer["status"] == 0 and answer["data"] == 0
    assert top.ring(encode_frame(True, 0, 0x0010, 77)[:7]) is None
    assert top.canceller.threshold[0] == 0
    assert top.ring(encode_frame(True, 0, 0x0010, 77) + [9, 9]) == \
        encode_frame(True, 0, 0x0010, 77)[:7] + [1]
    assert top.read(0, 0x0010)["data"] == 77
    assert top.write(0, 0x0025, 5)["status"] == 0
    assert top.read(0, 0x0025)["data"] == 0 and top.read(0, 0x0025)["acted"]
    assert top.write(6, 0x0004, 5)["status"] == 0
    assert top.read(6, 0x0004)["data"] == 1 << 16
    assert top.read(0, 0x0002)["data"] == 0

    assert decode_frame(encode_frame(False, 7, 0x11FF, 0x01020304)) == {
        "write": False, "node": 7, "address": 0x11FF, "data": 0x01020304,
        "status": 0, "acted": False, "refused": False}


def test_ring_converter_off_from_reset():
    top = TopModel()
    answer = top.read(1, 0x0000)
    assert answer["acted"] and answer["data"] == 0
    assert top.write(1, 0x0000, 0xFFFFFFF9)["acted"]
    assert top.read(1, 0x0000)["data"] == 0x1
    assert top.write(1, 0x0000, 0x6)["acted"]
    assert top.read(1, 0x0000)["data"] == 0x6
    answer = top.write(1, 0x0001, 0x1)
    assert answer["status"] == 0
    assert top.read(1, 0x0000)["data"] == 0x6
    assert TopModel().converter.conv_ctrl == 0


def test_ring_kernel_refused_while_canceller_runs():
    top = TopModel()
    assert top.write(0, 0x1000 + 395, 0x00010002)["acted"]
    assert top.write(0, 0x1000 + 396, 1)["status"] == 0
    top.write(0, 0x0000, 1)
    assert top.write(0, 0x1000, 5)["refused"]
    for _ in range(64):
        top.pair(0, 0)
    assert top.write(0, 0x1000, 5)["refused"]
    assert top.read(0, 0x0004)["data"] == 2 << 16
    assert top.read(0, 0x0005)["data"] == 0
    top.write(0, 0x0000, 0)
    assert top.write(0, 0x1000, 5)["refused"]
    for _ in range(32):
        top.pair(0, 0)
    assert top.read(0, 0x0005)["data"] == 1
    assert top.write(0, 0x1000, 5)["acted"]
    assert top.read(0, 0x0004)["data"] == 3 << 16


# whole chain

def test_point_echo_reaches_its_bin():
    top = TopModel()
    offset = 5
    for lane in range(4):
        node = 4 + lane
        top.write(node, 0x1000, pack_taps((31, 0), (0, 0)))
        top.write(node, 0x0001, 1)
        top.write(node, 0x0003, 19)
        top.write(node, 0x0000, 1)
        top.write(0, 0x0014 + lane, 1 - 1 + 32 + 2)
    top.write(0, 0x0001, 7)
    top.write(0, 0x0002, 16)

    for _ in range(320):
        top.pair(0, 0)
    for lane in range(4):
        assert top.ping(lane, offset)
    launch = top.motion.queues[0][0][0]
    assert launch == 8
    for _ in range(32):
        top.pair(16000, -12000)
    while not top.lines:
        top.pair(0, 0)

    line = top.lines[0]
    assert len(line) == 16
    for lane in range(4):
        port = [(word >> (16 * lane)) & 0xFF for word in line]
        stbd = [(word >> (16 * lane + 8)) & 0xFF for word in line]
        for bin_index, sample in enumerate(range(launch + 2 - offset, launch + 2 - offset + 16)):
            result = top.results[sample][lane]
            assert port[bin_index] == min(255, magnitude(result[0:2]) >> 7)
            assert stbd[bin_index] == min(255, magnitude(result[2:4]) >> 7)
        nonzero = [index for index, value in enumerate(port) if value]
        assert nonzero == [offset, offset + 1, offset + 2]
        assert max(port) == port[offset + 1]


def test_result_word_round_trip():
    result = (-524288, 524287, -1, 12345)
    assert unpack_result(pack_result(result)) == result
    assert pack_result((1, 0, 0, 0)) == 1 and pack_result((0, 0, 0, -1)) == 0xFFFFF << 60
