"""Bit-true reference model of Aphid-SSP at frame granularity.

The arithmetic follows the Aphid-SSP specification and the registers follow
the Aphid-SSP interface specification. The model is not cycle-accurate. Each
class docstring states how the model reads the points that the two documents
leave open.
"""

import math
from collections import deque

import numpy as np

MASK32 = 0xFFFFFFFF
LANES = 4
STREAMS = 8
SLOTS = 32
DELAY_LINE_LENGTH = 1024
REPLICA_WORDS = 512
KERNEL_WORDS = 396
KERNEL_LAGS = range(-16, 17)
LINE_WORDS = 512
QUEUE_DEPTH = 4


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def env(z):
    return abs(z[0]) + abs(z[1])


def check_signed(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{name} {value} does not fit {width} bits signed")
    return value


# packing helpers

def pack_taps(first, second):
    """Replica word holding taps 2j (first) and 2j+1 (second), each (I, Q)."""
    word = 0
    for position, (tap_i, tap_q) in enumerate((first, second)):
        check_signed(tap_i, 6, "tap I")
        check_signed(tap_q, 6, "tap Q")
        word |= ((tap_i & 0x3F) | (tap_q & 0x3F) << 6) << (12 * position)
    return word


def unpack_taps(word):
    taps = []
    for position in range(2):
        field = (word >> (12 * position)) & 0xFFF
        taps.append((to_signed(field, 6), to_signed(field >> 6, 6)))
    return taps


def pack_kernel(tap_i, tap_q):
    check_signed(tap_i, 16, "kernel I")
    check_signed(tap_q, 16, "kernel Q")
    return (tap_i & 0xFFFF) | (tap_q & 0xFFFF) << 16


def unpack_kernel(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pair_number(source, target):
    if source == target:
        raise ValueError("a kernel needs two different lanes")
    return 3 * source + (target if target < source else target - 1)


def kernel_address(source, target, lag):
    return 33 * pair_number(source, target) + lag + 16


def pack_sample(sample):
    """Delay-line word {16'b0, sQ, sI, pQ, pI} of one decimated sample."""
    word = 0
    for position, value in enumerate(sample):
        word |= (value & 0xFFF) << (12 * position)
    return word


def pack_result(result):
    """Result-chain word {sQ, sI, pQ, pI} of one lane result."""
    word = 0
    for position, value in enumerate(result):
        word |= (value & 0xFFFFF) << (20 * position)
    return word


def unpack_result(word):
    return tuple(to_signed(word >> (20 * position), 20) for position in range(4))


def pack_line_word(byte_values):
    return sum((value & 0xFF) << (8 * position) for position, value in enumerate(byte_values))


def kernel_product(kernel, z):
    """kp(K, z) of the specification, each component rounded on its own."""
    kernel_i, kernel_q = kernel
    return (rnd(kernel_i * z[0] - kernel_q * z[1], 15),
            rnd(kernel_i * z[1] + kernel_q * z[0], 15))


def leak_sum(kernel_words, source, target):
    """Leakage-sum register value S(source -> target) for a kernel memory.

    The magnitudes |K.I| + |K.Q| of lags -16 to 0 are summed exactly and the
    sum is shifted right by three once, so truncation happens once per pair.
    A sum above 16 bits saturates at 0xFFFF because the register has 16 bits.
    """
    base = 33 * pair_number(source, target)
    total = 0
    for lag in range(-16, 1):
        tap_i, tap_q = unpack_kernel(kernel_words[base + lag + 16])
        total += abs(tap_i) + abs(tap_q)
    return min(0xFFFF, total >> 3)


# numerically controlled oscillator

SINE_TABLE = [int(math.floor(2047 * math.sin(math.pi / 2 * (index + 0.5) / 256) + 0.5))
              for index in range(256)]


def nco_sin_cos(phase):
    angle = (phase >> 22) & 0x3FF
    quadrant = angle >> 8
    index = angle & 0xFF
    near = SINE_TABLE[index]
    far = SINE_TABLE[255 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


class LaneModel:
    """One lane partition: down-converter, delay line, correlator, lane node.

    Register attributes hold what the ring wrote (``run``, ``taps``,
    ``nco_freq``, ``s_ddc``, ``s_corr``, ``replica``, ``refused_count``,
    ``clamp_count``). The ``active_*`` attributes are the working copies.
    ``active_freq`` and ``active_s_ddc`` load at a frame-marked pair, and
    ``active_run``, ``active_taps`` and ``active_s_corr`` load at the lane
    frame start, which is the moment the down-converter delivers a sample.

    Readings of open points:

    * A lane refuses replica reads and writes while its run bit (``run``)
      is set and also while the run bit of its current frame
      (``active_run``) is set. Setting ``CTRL`` closes the replica at once,
      and clearing it opens the replica only from the next lane frame, so
      the correlator never reads a word that changes under it.
    * ``SHIFT`` stores bits 4:0 and 12:8 and reads them back as written.
      The correlator uses bits 11:8 as ``S_corr`` and the down-converter uses
      the smaller of bits 4:0 and 19 as ``S_ddc``.
    * ``TAPS`` takes bits 10:0 of the written value and then clamps.
    * A read of any listed address sets status bit 0. A write sets it only
      where the register takes writes, so a write to ``COUNTS`` or ``INFO``
      is ignored like a write to an unlisted address.
    * The pair counter restarts at every frame mark, and the decimated
      output is produced after the 32nd pair of a frame.
    """

    def __init__(self, lane_id=0, macs_per_side=2):
        if macs_per_side not in (1, 2):
            raise ValueError("MACS_PER_SIDE is 1 or 2")
        self.lane_id = lane_id
        self.macs_per_side = macs_per_side
        self.max_taps = 500 * macs_per_side
        self.reset()

    def reset(self):
        self.run = 0
        self.taps = 0
        self.nco_freq = 0
        self.s_ddc = 0
        self.s_corr = 0
        self.replica = [0] * REPLICA_WORDS
        self.refused_count = 0
        self.clamp_count = 0

        self.active_run = 0
        self.active_taps = 0
        self.active_s_corr = 0
        self.active_freq = 0
        self.active_s_ddc = 0

        self.phase = 0
        self.pair_phase = 31
        self.pairs = 0
        self.integrators = [[0, 0, 0] for _ in range(4)]
        self.comb_history = [[0, 0, 0] for _ in range(4)]
        self.cic_output = [0, 0, 0, 0]

        self.delay_line = np.zeros((DELAY_LINE_LENGTH, 4), dtype=np.int64)
        self.samples = 0

    # registers

    def running(self):
        return bool(self.run or self.active_run)

    def _refuse(self):
        self.refused_count = min(0xFFFF, self.refused_count + 1)
        return "refused"

    def write_register(self, address, value):
        value &= MASK32
        if address == 0x0000:
            self.run = value & 1
        elif address == 0x0001:
            taps = value & 0x7FF
            if taps > self.max_taps:
                taps = self.max_taps
                self.clamp_count = min(0xFFFF, self.clamp_count + 1)
            self.taps = taps
        elif address == 0x0002:
            self.nco_freq = value
        elif address == 0x0003:
            self.s_ddc = value & 0x1F
            self.s_corr = (value >> 8) & 0x1F
        elif 0x1000 <= address < 0x1000 + REPLICA_WORDS:
            if self.running():
                return self._refuse()
            self.replica[address - 0x1000] = value
        else:
            return "none"
        return "acted"

    def read_register(self, address):
        if address == 0x0000:
            return self.run, "acted"
        if address == 0x0001:
            return self.taps, "acted"
        if address == 0x0002:
            return self.nco_freq, "acted"
        if address == 0x0003:
            return self.s_ddc | self.s_corr << 8, "acted"
        if address == 0x0004:
            return self.refused_count | self.clamp_count << 16, "acted"
        if address == 0x0005:
            return (self.lane_id & 3) | self.macs_per_side << 4, "acted"
        if 0x1000 <= address < 0x1000 + REPLICA_WORDS:
            if self.running():
                self._refuse()
                return 0, "refused"
            return self.replica[address - 0x1000], "acted"
        return 0, "none"

    # down-converter

    def push_pair(self, port, stbd, frame_mark):
        check_signed(port, 16, "port sample")
        check_signed(stbd, 16, "starboard sample")
        self.pairs += 1
        if frame_mark:
            self.pair_phase = 0
            self.active_freq = self.nco_freq
            self.active_s_ddc = self.s_ddc
        else:
            self.pair_phase = (self.pair_phase + 1) % 32

        sine, cosine = nco_sin_cos(self.phase)
        mixed = ((port * cosine) >> 11, (port * -sine) >> 11,
                 (stbd * cosine) >> 11, (stbd * -sine) >> 11)
        self.phase = (self.phase + self.active_freq) & MASK32

        for component, value in enumerate(mixed):
            stage = self.integrators[component]
            stage[0] = to_signed(stage[0] + value, 31)
            stage[1] = to_signed(stage[1] + stage[0], 31)
            stage[2] = to_signed(stage[2] + stage[1], 31)
        if self.pair_phase != 31:
            return None

        shift = min(self.active_s_ddc, 19)
        sample = []
        for component in range(4):
            history = self.comb_history[component]
            value = self.integrators[component][2]
            first = to_signed(value - history[0], 31)
            second = to_signed(first - history[1], 31)
            third = to_signed(second - history[2], 31)
            history[:] = [value, first, second]
            self.cic_output[component] = third
            sample.append(sat(rnd(third, shift), 12))
        sample = tuple(sample)
        self.push_sample(sample)
        return sample

    # correlator

    def push_sample(self, sample):
        """Write a decimated sample into the delay line and start a lane frame.

        ``push_pair`` calls this for every sample it produces. A testbench of
        the correlator alone may call it directly.
        """
        for value in sample:
            check_signed(value, 12, "decimated sample")
        self.delay_line[self.samples % DELAY_LINE_LENGTH] = sample
        self.samples += 1
        self.active_taps = self.taps
        self.active_s_corr = self.s_corr & 0xF
        self.active_run = self.run

    @property
    def sample_index(self):
        """Index n of the newest decimated sample, modulo 1,024."""
        return (self.samples - 1) % DELAY_LINE_LENGTH

    def correlate(self):
        taps = self.active_taps
        if self.samples == 0 or not self.active_run or taps == 0:
            return (0, 0, 0, 0)
        newest = self.samples - 1
        index = (newest - np.arange(taps)) % DELAY_LINE_LENGTH
        history = self.delay_line[index]
        words = np.array(self.replica[:(taps + 1) // 2], dtype=np.int64)
        fields = np.stack([words & 0xFFF, (words >> 12) & 0xFFF], axis=1).reshape(-1)[:taps]
        tap_i = ((fields & 0x3F) ^ 0x20) - 0x20
        tap_q = (((fields >> 6) & 0x3F) ^ 0x20) - 0x20
        result = []
        for side in range(2):
            x_i = history[:, 2 * side]
            x_q = history[:, 2 * side + 1]
            real = int(np.sum(tap_i * x_i - tap_q * x_q))
            imaginary = int(np.sum(tap_i * x_q + tap_q * x_i))
            for accumulator in (real, imaginary):
                accumulator = to_signed(accumulator, 30)
                result.append(sat(rnd(accumulator, self.active_s_corr), 20))
        return tuple(result)

    def run_pairs(self, pairs):
        """Feed pairs and return the correlation of every sample produced.

        A pair is ``(port, stbd)`` or ``(port, stbd, frame_mark)``. Without a
        mark, pairs 0, 32, 64 and so on since reset carry it.
        """
        results = []
        for pair in pairs:
            if len(pair) == 3:
                port, stbd, frame_mark = pair
            else:
                port, stbd = pair
                frame_mark = self.pairs % 32 == 0
            if self.push_pair(port, stbd, frame_mark) is not None:
                results.append(self.correlate())
        return results


class CancellerModel:
    """Interference canceller, one call of ``frame`` per sample n.

    Registers: ``run``, ``env_shift``, ``threshold[l]``, ``leak[a][b]`` for
    S(a -> b) and ``kernel`` (512 words, 396 used). ``run``, ``env_shift``,
    ``threshold`` and ``leak`` are copied into ``active_*`` at the start of
    every frame. The kernel memory has no working copy because it is refused
    while the canceller runs, which follows the lane's rule: refused while
    ``run`` or ``active_run`` is set.

    ``last`` holds the frame's internals: ``n``, ``m``, ``W`` and ``V`` per
    stream, ``thr``, ``rho``, ``det`` and ``amplitude`` indexed
    ``[side][lane]``, and ``final``, the residual of index n - 32 of each
    stream as it leaves. ``keep_history`` also appends every ``last`` to
    ``history``.
    """

    def __init__(self, keep_history=False):
        self.keep_history = keep_history
        self.reset()

    def reset(self):
        self.run = 0
        self.env_shift = 0
        self.threshold = [0] * LANES
        self.leak = [[0] * LANES for _ in range(LANES)]
        self.kernel = [0] * 512
        self.refused_count = 0

        self.active_run = 0
        self.active_env_shift = 0
        self.active_threshold = [0] * LANES
        self.active_leak = [[0] * LANES for _ in range(LANES)]

        self.residual = [[(0, 0)] * SLOTS for _ in range(STREAMS)]
        self.frames = 0
        self.last = None
        self.history = []

    def kernel_tap(self, source, target, lag):
        return unpack_kernel(self.kernel[kernel_address(source, target, lag)])

    def running(self):
        return bool(self.run or self.active_run)

    def refuse(self):
        self.refused_count = min(0xFFFF, self.refused_count + 1)
        return "refused"

    def frame(self, results):
        """Run one frame on the lane results of sample n, return 8 bytes."""
        if len(results) != LANES:
            raise ValueError("a frame takes one result per lane")
        incoming = []
        for result in results:
            for value in result:
                check_signed(value, 20, "lane result")
            incoming.append((result[0], result[1]))
            incoming.append((result[2], result[3]))

        self.active_run = self.run
        self.active_env_shift = self.env_shift & 0xF
        self.active_threshold = list(self.threshold)
        self.active_leak = [list(row) for row in self.leak]

        n = self.frames
        m = n - 16
        memory = self.residual

        # window maxima
        window = []
        peak = []
        for stream in range(STREAMS):
            largest = env(incoming[stream])
            for step in range(1, 16):
                largest = max(largest, env(memory[stream][(m + step) % SLOTS]))
            window.append(largest)
            peak.append(max(largest, env(memory[stream][m % SLOTS])))

        # thresholds
        limit = (1 << 22) - 1
        thresholds = [[0] * LANES for _ in range(2)]
        for side in range(2):
            for lane in range(LANES):
                total = self.active_threshold[lane]
                for other in range(LANES):
                    if other == lane:
                        continue
                    stream = 2 * other + side
                    bound = peak[stream] if other > lane else window[stream]
                    total += (bound * self.active_leak[other][lane]) >> 12
                thresholds[side][lane] = min(total, limit)

        # decisions
        rho = [[None] * LANES for _ in range(2)]
        detected = [[False] * LANES for _ in range(2)]
        amplitude = [[(0, 0)] * LANES for _ in range(2)]
        for side in range(2):
            for lane in range(LANES):
                value = memory[2 * lane + side][m % SLOTS]
                correction_i = 0
                correction_q = 0
                for earlier in range(lane):
                    if detected[side][earlier]:
                        kernel = self.kernel_tap(earlier, lane, 0)
                        product = kernel_product(kernel, rho[side][earlier])
                        correction_i += product[0]
                        correction_q += product[1]
                decided = (sat(value[0] - correction_i, 20), sat(value[1] - correction_q, 20))
                rho[side][lane] = decided
                detected[side][lane] = bool(self.active_run) and env(decided) > thresholds[side][lane]
                if detected[side][lane]:
                    amplitude[side][lane] = decided

        # cancellation pass
        # a zero amplitude gives a zero product, so frames without a detection skip the pass
        if any(detected[0]) or any(detected[1]):
            for target in range(LANES):
                for lag in KERNEL_LAGS:
                    kernels = {source: self.kernel_tap(source, target, lag)
                               for source in range(LANES) if source != target}
                    for side in range(2):
                        stream = 2 * target + side
                        if lag == 16:
                            word = incoming[stream]
                        else:
                            word = memory[stream][(m + lag) % SLOTS]
                        sum_i = 0
                        sum_q = 0
                        for source, kernel in kernels.items():
                            product = kernel_product(kernel, amplitude[side][source])
                            sum_i += product[0]
                            sum_q += product[1]
                        word = (sat(word[0] - sum_i, 20), sat(word[1] - sum_q, 20))
                        if lag == 16:
                            incoming[stream] = word
                        else:
                            memory[stream][(m + lag) % SLOTS] = word

        # output of index n - 32
        final = [memory[stream][n % SLOTS] for stream in range(STREAMS)]
        output = [min(255, env(value) >> self.active_env_shift) for value in final]

        # store sample n
        for stream in range(STREAMS):
            memory[stream][n % SLOTS] = incoming[stream]

        self.last = {
            "n": n, "m": m, "W": window, "V": peak, "thr": thresholds,
            "rho": rho, "det": detected, "amplitude": amplitude,
            "final": final, "bytes": output,
        }
        if self.keep_history:
            self.history.append(self.last)
        self.frames += 1
        return output

    def residual_at(self, stream, index):
        """Residual of a stream at a sample index still held in memory."""
        return self.residual[stream][index % SLOTS]


class MotionModel:
    """Motion stage: ping queues, range-line buffers and the south link.

    ``frame`` runs the canceller frame numbered ``frame_index`` and then
    advances it. ``accept_ping`` gives an event the launch time
    ``frame_index`` unless a launch time is passed. Completed lines wait in
    ``pending`` until the link takes their words through ``send_words``.
    With ``auto_send`` the link takes every word at the end of the frame
    that completes the line. A line appears in ``lines`` once its last word
    is taken.

    Readings of open points:

    * The elapsed time ``f - t0`` is taken modulo 2^16 and is never
      negative, and ``bin = elapsed - D_l + o``.
    * ``LINE_LEN`` is latched when a line opens or is dropped, and that
      length decides both the writes and the last bin of every lane.
    * Lanes are handled in order 0 to 3 within a frame. The order cannot
      change the outcome because opening and joining give the same state.
    * The ``FRAME`` register shows ``frame_register``, the number of the
      last frame run (the one in progress in the hardware), or 0 before the
      first frame.
    """

    def __init__(self, auto_send=True):
        self.auto_send = auto_send
        self.reset()

    def reset(self):
        self.line_len = 0
        self.delay = [0] * LANES

        self.frames = 0
        self.queues = [deque() for _ in range(LANES)]
        self.lane_line = [0] * LANES
        self.line_state = {}
        self.buffers = [[[0] * 8 for _ in range(LINE_WORDS)] for _ in range(2)]
        self.buffer_state = ["idle", "idle"]
        self.buffer_line = [None, None]
        self.pending = deque()
        self.send_position = 0
        self.outgoing = []
        self.lines = []
        self.sent_words = []
        self.dropped_count = 0

    @property
    def frame_index(self):
        return self.frames & 0xFFFF

    @property
    def frame_register(self):
        return (self.frames - 1) & 0xFFFF if self.frames else 0

    @property
    def line_length(self):
        return self.line_len or LINE_WORDS

    def ping_ready(self):
        return all(len(queue) < QUEUE_DEPTH for queue in self.queues)

    def accept_ping(self, lane, offset, launch=None):
        """Queue a ping event; False when ``ping_ready`` would be low."""
        check_signed(offset, 11, "motion offset")
        if not self.ping_ready():
            return False
        if launch is None:
            launch = self.frame_index
        self.queues[lane].append((launch & 0xFFFF, offset))
        return True

    def _open(self, line):
        buffer = line % 2
        if self.buffer_state[buffer] == "idle":
            self.buffer_state[buffer] = "filling"
            self.buffer_line[buffer] = line
            state = "filling"
        else:
            state = "dropped"
        record = {"state": state, "length": self.line_length, "passed": set()}
        self.line_state[line] = record
        return record

    def _complete(self, line):
        record = self.line_state.pop(line)
        if record["state"] == "dropped":
            self.dropped_count = min(0xFFFF, self.dropped_count + 1)
            return
        self.buffer_state[line % 2] = "full"
        self.pending.append((line, record["length"]))

    def frame(self, env_bytes):
        if len(env_bytes) != 2 * LANES:
            raise ValueError("a frame carries eight envelope bytes")
        current = self.frame_index
        for lane in range(LANES):
            queue = self.queues[lane]
            if not queue:
                continue
            launch, offset = queue[0]
            line = self.lane_line[lane]
            position = ((current - launch) & 0xFFFF) - self.delay[lane] + offset
            if position < 0:
                continue

            record = self.line_state.get(line)
            if record is None:
                record = self._open(line)
            length = record["length"]
            if record["state"] == "filling" and position < length:
                word = self.buffers[line % 2][position]
                word[2 * lane] = env_bytes[2 * lane] & 0xFF
                word[2 * lane + 1] = env_bytes[2 * lane + 1] & 0xFF

            if position >= length - 1:
                queue.popleft()
                self.lane_line[lane] += 1
                record["passed"].add(lane)
                if len(record["passed"]) == LANES:
                    self._complete(line)

        self.frames += 1
        if self.auto_send:
            self.send_words()

    def send_words(self, count=None):
        """Let the link take up to ``count`` words (all when None)."""
        taken = 0
        while self.pending and (count is None or taken < count):
            line, length = self.pending[0]
            buffer = self.buffers[line % 2]
            word = buffer[self.send_position]
            value = pack_line_word(word)
            self.outgoing.append(value)
            self.sent_words.append(value)
            buffer[self.send_position] = [0] * 8
            self.send_position += 1
            taken += 1
            if self.send_position == length:
                self.lines.append(self.outgoing)
                self.outgoing = []
                self.send_position = 0
                self.buffer_state[line % 2] = "idle"
                self.buffer_line[line % 2] = None
                self.pending.popleft()
        return taken


class ConverterNode:
    """Converter node: ``CONV_CTRL`` with ``en`` in bit 0 and ``gain`` in bits 2:1.

    ``CONV_CTRL`` resets to 0, so the converter is off until software sets ``en``.
    """

    def __init__(self):
        self.conv_ctrl = 0

    def write_register(self, address, value):
        if address != 0x0000:
            return "none"
        self.conv_ctrl = value & 0x7
        return "acted"

    def read_register(self, address):
        if address != 0x0000:
            return 0, "none"
        return self.conv_ctrl, "acted"


class CentreNode:
    """Centre node: the canceller's and the motion stage's registers.

    As in the lane node, a read of any listed address sets status bit 0 and
    a write sets it only where the register takes writes. The diagonal of
    ``LEAK`` reads zero with status bit 0, and writes to it, to ``COUNTS``
    and to ``FRAME`` are ignored without a status bit.
    """

    def __init__(self, canceller, motion):
        self.canceller = canceller
        self.motion = motion

    def write_register(self, address, value):
        canceller = self.canceller
        motion = self.motion
        value &= MASK32
        if address == 0x0000:
            canceller.run = value & 1
        elif address == 0x0001:
            canceller.env_shift = value & 0xF
        elif address == 0x0002:
            motion.line_len = value & 0x3FF
        elif 0x0010 <= address < 0x0014:
            canceller.threshold[address - 0x0010] = value & 0x1FFFFF
        elif 0x0014 <= address < 0x0018:
            motion.delay[address - 0x0014] = value & 0x7FF
        elif 0x0020 <= address < 0x0030:
            source, target = divmod(address - 0x0020, 4)
            if source == target:
                return "none"
            canceller.leak[source][target] = value & 0xFFFF
        elif 0x1000 <= address < 0x1000 + KERNEL_WORDS:
            if canceller.running():
                return canceller.refuse()
            canceller.kernel[address - 0x1000] = value
        else:
            return "none"
        return "acted"

    def read_register(self, address):
        canceller = self.canceller
        motion = self.motion
        if address == 0x0000:
            return canceller.run, "acted"
        if address == 0x0001:
            return canceller.env_shift, "acted"
        if address == 0x0002:
            return motion.line_len, "acted"
        if address == 0x0004:
            return motion.dropped_count | canceller.refused_count << 16, "acted"
        if address == 0x0005:
            return motion.frame_register, "acted"
        if 0x0010 <= address < 0x0014:
            return canceller.threshold[address - 0x0010], "acted"
        if 0x0014 <= address < 0x0018:
            return motion.delay[address - 0x0014], "acted"
        if 0x0020 <= address < 0x0030:
            source, target = divmod(address - 0x0020, 4)
            return (0 if source == target else canceller.leak[source][target]), "acted"
        if 0x1000 <= address < 0x1000 + KERNEL_WORDS:
            if canceller.running():
                canceller.refuse()
                return 0, "refused"
            return canceller.kernel[address - 0x1000], "acted"
        return 0, "none"


# register ring

def encode_frame(write, node, address, data=0):
    data &= MASK32
    return ([(0x80 if write else 0) | (node & 0x7), (address >> 8) & 0xFF, address & 0xFF]
            + [(data >> (8 * position)) & 0xFF for position in range(4)]
            + [0])


def decode_frame(frame_bytes):
    frame_bytes = list(frame_bytes)
    if len(frame_bytes) != 8:
        raise ValueError("a ring frame has eight bytes")
    status = frame_bytes[7]
    return {
        "write": bool(frame_bytes[0] & 0x80),
        "node": frame_bytes[0] & 0x7,
        "address": frame_bytes[1] << 8 | frame_bytes[2],
        "data": sum(frame_bytes[3 + position] << (8 * position) for position in range(4)),
        "status": status,
        "acted": bool(status & 1),
        "refused": bool(status & 2),
    }


class RingModel:
    """Routes ring frames to the nodes and returns them as ``ring_out`` would.

    Only bits 2:0 of byte 0 select the node. A run of more than eight bytes
    is cut to its first eight. A shorter run commits nothing and never
    leaves on ``ring_out``, so it returns None.
    """

    def __init__(self, nodes):
        self.nodes = nodes

    def transfer(self, frame_bytes):
        frame_bytes = [value & 0xFF for value in frame_bytes]
        if len(frame_bytes) < 8:
            return None
        frame_bytes = frame_bytes[:8]
        fields = decode_frame(frame_bytes)
        node = self.nodes.get(fields["node"])
        if node is None:
            return frame_bytes

        if fields["write"]:
            status = node.write_register(fields["address"], fields["data"])
        else:
            value, status = node.read_register(fields["address"])
            frame_bytes[3:7] = [(value >> (8 * position)) & 0xFF for position in range(4)]
        if status == "acted":
            frame_bytes[7] |= 0x01
        elif status == "refused":
            frame_bytes[7] |= 0x02
        return frame_bytes


class TopModel:
    """Aphid-SSP from the converter pairs to the range lines.

    ``pair`` feeds one pair to every lane, with the frame mark on pairs 0,
    32, 64 and so on. All lanes deliver sample n together, after pair
    32n + 31. The canceller and motion frame of sample n run one lane frame
    later, at the delivery of sample n + 1, which is where the hardware
    starts it (the results leave the lanes at lane cycle 509). Register
    writes and pings issued between pairs therefore meet the canceller and
    motion frames as they meet them in the hardware.

    A ping takes the launch time of the canceller frame in progress, the
    last one run, or 0 before the first. An echo that starts at the pair
    after the ping then lies in sample t0 + 2, which is the two frames of
    the sample path in ``D_l``. The hardware writes the motion frame late in
    the canceller frame and the model writes it at the start, so a ping with
    ``o >= D_l`` can differ in the bin ``o - D_l`` of its first frame.

    The converter's ``en`` bit is stored only. Pairs are fed whatever its
    value, because the testbench's converter decides what it sends.
    """

    def __init__(self, macs_per_side=2, auto_send=True, keep_history=False):
        self.lanes = [LaneModel(lane, macs_per_side) for lane in range(LANES)]
        self.canceller = CancellerModel(keep_history)
        self.motion = MotionModel(auto_send)
        self.converter = ConverterNode()
        self.centre = CentreNode(self.canceller, self.motion)
        nodes = {0: self.centre, 1: self.converter}
        for lane in self.lanes:
            nodes[4 + lane.lane_id] = lane
        self.ring_model = RingModel(nodes)
        self.pairs = 0
        self.waiting = None
        self.results = []
        self.outputs = []

    def ring(self, frame_bytes):
        return self.ring_model.transfer(frame_bytes)

    def write(self, node, address, value):
        return decode_frame(self.ring(encode_frame(True, node, address, value)))

    def read(self, node, address):
        return decode_frame(self.ring(encode_frame(False, node, address)))

    def pair(self, port, stbd):
        """Feed one pair; return the canceller's bytes if a frame ran."""
        frame_mark = self.pairs % 32 == 0
        self.pairs += 1
        samples = [lane.push_pair(port, stbd, frame_mark) for lane in self.lanes]
        if samples[0] is None:
            return None

        results = [lane.correlate() for lane in self.lanes]
        output = None
        if self.waiting is not None:
            output = self.canceller.frame(self.waiting)
            self.motion.frame(output)
            self.outputs.append(output)
        self.waiting = results
        self.results.append(results)
        return output

    def ping(self, lane, offset):
        """Offer a ping event; False when ``ping_ready`` is low."""
        return self.motion.accept_ping(lane, offset, self.motion.frame_register)

    def ping_word(self, data):
        return self.ping(data & 0x3, to_signed(data >> 2, 11))

    def ping_ready(self):
        return self.motion.ping_ready()

    def send_words(self, count=None):
        return self.motion.send_words(count)

    @property
    def lines(self):
        return self.motion.lines

    @property
    def frame_index(self):
        return self.motion.frame_index
