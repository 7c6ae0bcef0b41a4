"""Bit-accurate reference model of Bohol-HBF, written from doc/interface.rst.

Use weight_sum and output_sample for single results, TopModel for the RE
framing and weight buffers, SamplePathModel for one partition's delay line,
and Registers for the register map of both levels. A core reset is the
reset() of the Registers, the TopModel and every SamplePathModel.
"""

from functools import lru_cache

from tables import ANGLES, cos_value, farrow_coefficients, sin_value, tap_offsets

PAIRS_PER_SYMBOL = 3168
PAIRS_PER_GROUP = 24
GROUPS = 132
BEATS_PER_SET = 396
PARTITIONS = 4

DELAY_FRACTION_BITS = 16
DELAY_LIMIT = 480 << DELAY_FRACTION_BITS
WRITE_AHEAD = 24
MIN_SYMBOL = 64

RE_LATENCY = 8
RE_LATENCY_BOUND = 10
RELEASE_PIPELINE = 4
LANE_FIFO_DEPTH = 16
LANE_START_LEVEL = 12

# top register offsets
ID = 0x00
CTRL = 0x01
STATUS = 0x02
RELEASE_LATENCY = 0x03
WEIGHT_STATE = 0x04

# partition register offsets
DELAY = 0x00
DELAY_STEP = 0x01
PHASE = 0x02
PHASE_STEP = 0x03
PARTITION_STATUS = 0x04

ID_VALUE = 0x48424601
COMMIT = 1 << 0
SYM_LEN_ERR = 1 << 0
WT_LEN_ERR = 1 << 1
SWAP_MISS = 1 << 2
DLY_SAT = 1 << 0
NO_START = 1 << 1

TOP_REGISTERS = {
    ID: ("ID", "RO", ID_VALUE, 0xFFFFFFFF),
    CTRL: ("CTRL", "RW1S", 0, COMMIT),
    STATUS: ("STATUS", "RW1C", 0, SYM_LEN_ERR | WT_LEN_ERR | SWAP_MISS),
    RELEASE_LATENCY: ("RELEASE_LATENCY", "RW", 64, 0xFFFF),
    WEIGHT_STATE: ("WEIGHT_STATE", "RO", 0, 0x7),
}

PARTITION_REGISTERS = {
    DELAY: ("DELAY", "RW", 0, (1 << 25) - 1),
    DELAY_STEP: ("DELAY_STEP", "RW", 0, (1 << 17) - 1),
    PHASE: ("PHASE", "RW", 0, (1 << 24) - 1),
    PHASE_STEP: ("PHASE_STEP", "RW", 0, (1 << 24) - 1),
    PARTITION_STATUS: ("STATUS", "RW1C", 0, DLY_SAT | NO_START),
}

SHADOW_OFFSETS = (DELAY, DELAY_STEP, PHASE, PHASE_STEP)


# Fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat22(value):
    return saturate(value, 22)


def sat18(value):
    return saturate(value, 18)


def sat17(value):
    return saturate(value, 17)


def pack_fields(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (index * bits)
    return word


def unpack_fields(word, bits, count):
    return [signed(word >> (index * bits), bits) for index in range(count)]


# Port words

def pack_fh_data(x0, x1):
    return pack_fields([x0[0], x0[1], x1[0], x1[1]], 16)


def unpack_fh_data(word):
    x0_i, x0_q, x1_i, x1_q = unpack_fields(word, 16, 4)
    return (x0_i, x0_q), (x1_i, x1_q)


def pack_weights(w0, w1):
    return pack_fields([w0[0], w0[1], w1[0], w1[1]], 12)


def unpack_weights(word):
    w0_i, w0_q, w1_i, w1_q = unpack_fields(word, 12, 4)
    return (w0_i, w0_q), (w1_i, w1_q)


def pack_re_data(y):
    return pack_fields(y, 22)


def unpack_re_data(word):
    return tuple(unpack_fields(word, 22, 2))


def pack_smp_data(sample):
    return pack_fields(sample, 16)


def unpack_smp_data(word):
    return tuple(unpack_fields(word, 16, 2))


def pack_lane_data(sample):
    return pack_fields(sample, 17)


def unpack_lane_data(word):
    return tuple(unpack_fields(word, 17, 2))


# Weighting

def weight_sum(x0, x1, w0, w1):
    real = w0[0] * x0[0] - w0[1] * x0[1] + w1[0] * x1[0] - w1[1] * x1[1]
    imag = w0[0] * x0[1] + w0[1] * x0[0] + w1[0] * x1[1] + w1[1] * x1[0]
    return sat22((real + 64) >> 7), sat22((imag + 64) >> 7)


def re_data(fh_data, weight_word):
    x0, x1 = unpack_fh_data(fh_data)
    w0, w1 = unpack_weights(weight_word)
    return pack_re_data(weight_sum(x0, x1, w0, w1))


# Weight sets

def weight_set_beats(group_words):
    """Split 132 words of 192 bits into the 396 beats of one set."""
    beats = []
    for word in group_words:
        for k in range(3):
            beats.append((word >> (64 * k)) & ((1 << 64) - 1))
    return beats


def group_word(partition_weights):
    """Build a 192-bit group word from the four partitions' 48-bit weights."""
    return pack_fields(partition_weights, 48)


def partition_weight(word192, partition):
    return (word192 >> (48 * partition)) & ((1 << 48) - 1)


# Sample path arithmetic

@lru_cache(maxsize=None)
def farrow_coefficients_cached(taps):
    return tuple(tuple(row) for row in farrow_coefficients(taps))


COSINES = tuple(cos_value(angle) for angle in range(ANGLES))
SINES = tuple(sin_value(angle) for angle in range(ANGLES))


def farrow(samples, mu, taps, saturate_output=True):
    table = farrow_coefficients_cached(taps)
    stages = []
    for row in table:
        total = sum(coefficient * sample for coefficient, sample in zip(row, samples))
        stages.append((total + (1 << 7)) >> 8)
    horner = stages[taps - 1]
    for m in range(taps - 2, -1, -1):
        horner = stages[m] + ((horner * mu + (1 << 11)) >> 12)
    rounded = (horner + (1 << 5)) >> 6
    return sat18(rounded) if saturate_output else rounded


def rotate(f_i, f_q, phi, saturate_output=True):
    angle = (phi >> 14) & (ANGLES - 1)
    cosine = COSINES[angle]
    sine = SINES[angle]
    lane_i = (f_i * cosine - f_q * sine + (1 << 13)) >> 14
    lane_q = (f_i * sine + f_q * cosine + (1 << 13)) >> 14
    if saturate_output:
        return sat17(lane_i), sat17(lane_q)
    return lane_i, lane_q


def output_sample(window_i, window_q, mu, phi, taps):
    f_i = farrow(window_i, mu, taps)
    f_q = farrow(window_q, mu, taps)
    return pack_lane_data(rotate(f_i, f_q, phi))


# Register map

class Registers:
    """Top and partition registers in the core domain, with shadow and working copies.

    Within one cycle (see cycle) a read samples the state before the cycle,
    a release commits before any write, and a sticky bit set in the cycle
    wins over a write of 1 that clears it.
    """

    def __init__(self, partitions=PARTITIONS):
        self.partitions = partitions
        self.reset()

    def reset(self):
        self.top = {offset: entry[2] for offset, entry in TOP_REGISTERS.items()}
        self.shadow = [{offset: 0 for offset in SHADOW_OFFSETS} for _ in range(self.partitions)]
        self.working = [{offset: 0 for offset in SHADOW_OFFSETS} for _ in range(self.partitions)]
        self.partition_status = [0] * self.partitions

    @staticmethod
    def split(address):
        return (address >> 8) & 0xFF, address & 0xFF

    def read(self, address):
        block, offset = self.split(address)
        if block == 0:
            return self.top.get(offset, 0)
        if block > self.partitions:
            return 0
        partition = block - 1
        if offset in SHADOW_OFFSETS:
            return self.shadow[partition][offset]
        if offset == PARTITION_STATUS:
            return self.partition_status[partition]
        return 0

    def write(self, address, data):
        block, offset = self.split(address)
        data &= 0xFFFFFFFF
        if block == 0:
            if offset not in TOP_REGISTERS:
                return
            access, mask = TOP_REGISTERS[offset][1], TOP_REGISTERS[offset][3]
            if access == "RW":
                self.top[offset] = data & mask
            elif access == "RW1S":
                self.top[offset] |= data & mask
            elif access == "RW1C":
                self.top[offset] &= ~(data & mask)
            return
        if block > self.partitions or offset not in PARTITION_REGISTERS:
            return
        partition = block - 1
        mask = PARTITION_REGISTERS[offset][3]
        if offset in SHADOW_OFFSETS:
            self.shadow[partition][offset] = data & mask
        else:
            self.partition_status[partition] &= ~(data & mask)

    def set_status(self, block, bits):
        if block == 0:
            self.top[STATUS] |= bits
        else:
            self.partition_status[block - 1] |= bits

    def release(self):
        """Apply a release: copy shadow to working everywhere if COMMIT, and clear it."""
        if not self.top[CTRL] & COMMIT:
            return False
        for partition in range(self.partitions):
            self.working[partition] = dict(self.shadow[partition])
        self.top[CTRL] &= ~COMMIT
        return True

    def cycle(self, read=None, write=None, status=(), release=False):
        """One core cycle: read address, write (address, data), status [(block, bits)], release.

        Returns the read data, or None without a read.
        """
        data = self.read(read) if read is not None else None
        if release:
            self.release()
        if write is not None:
            self.write(*write)
        for block, bits in status:
            self.set_status(block, bits)
        return data

    def working_values(self, partition):
        values = self.working[partition]
        return (values[DELAY], signed(values[DELAY_STEP], 17), values[PHASE], values[PHASE_STEP])


# Top framing and weight buffers

class TopModel:
    """RE framing and the weight ping-pong of the top, in order of accepted transfers.

    step takes at most one RE pair (data, first, slot) and one weight beat
    (data, first) accepted in the same cycle. The swap comes first, then
    the beat, then the pair's weight read. For a kept pair it returns the
    four partitions' (modN_re_first, modN_re_data), otherwise None.
    """

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.reset()

    def reset(self):
        self.buffers = [[0] * BEATS_PER_SET, [0] * BEATS_PER_SET]
        self.active = 0
        self.active_valid = False
        self.fill_count = None
        self.framed = False
        self.pair_count = 0
        self.update_weight_state()

    @property
    def status(self):
        return self.registers.top[STATUS]

    @property
    def inactive_complete(self):
        return self.fill_count == BEATS_PER_SET

    def update_weight_state(self):
        state = self.active | (self.active_valid << 1) | (self.inactive_complete << 2)
        self.registers.top[WEIGHT_STATE] = state

    def swap(self):
        if self.inactive_complete:
            self.active ^= 1
            self.active_valid = True
            self.fill_count = None
        else:
            self.registers.set_status(0, SWAP_MISS)

    def take_beat(self, data, first):
        if first:
            if self.fill_count is not None and self.fill_count < BEATS_PER_SET:
                self.registers.set_status(0, WT_LEN_ERR)
            self.fill_count = 0
        elif self.fill_count is None:
            return
        elif self.fill_count == BEATS_PER_SET:
            self.registers.set_status(0, WT_LEN_ERR)
            self.fill_count = None
            return
        self.buffers[self.active ^ 1][self.fill_count] = data & ((1 << 64) - 1)
        self.fill_count += 1

    def weight_word(self, group):
        if not self.active_valid:
            return 0
        beats = self.buffers[self.active][3 * group:3 * group + 3]
        return pack_fields(beats, 64)

    def take_pair(self, data, first, slot):
        if first:
            if self.framed and self.pair_count != PAIRS_PER_SYMBOL:
                self.registers.set_status(0, SYM_LEN_ERR)
            self.framed = True
            self.pair_count = 0
        elif not self.framed:
            return None
        index = self.pair_count
        self.pair_count += 1
        if index >= PAIRS_PER_SYMBOL:
            return None
        word = self.weight_word(index // PAIRS_PER_GROUP)
        return [(first, re_data(data, partition_weight(word, n))) for n in range(PARTITIONS)]

    def step(self, pair=None, beat=None):
        if pair is not None and pair[1] and pair[2]:
            self.swap()
        if beat is not None:
            self.take_beat(*beat)
        result = None
        if pair is not None:
            result = self.take_pair(*pair)
        self.update_weight_state()
        return result

    def accept_pair(self, data, first=False, slot=False):
        return self.step(pair=(data, first, slot))

    def accept_beat(self, data, first=False):
        return self.step(beat=(data, first))


# Release timing

def release_edges(strobe_edges, latency):
    """Edges at which releases reach the partitions, from the edges that sample sym_strobe high.

    A strobe sampled fewer than latency edges after the one that started the
    count restarts it. A strobe on the edge where the count ends starts a new
    count after that release.
    """
    releases = []
    pending = None
    for edge in sorted(strobe_edges):
        if pending is not None and edge - pending >= latency:
            releases.append(pending + latency + RELEASE_PIPELINE)
        pending = edge
    if pending is not None:
        releases.append(pending + latency + RELEASE_PIPELINE)
    return releases


# Partition sample path

def next_delay(delay, delay_step):
    """One accumulator step: (D_{n+1}, clamped)."""
    following = delay + delay_step
    return min(max(following, 0), DELAY_LIMIT), following < 0 or following > DELAY_LIMIT


class Symbol:
    """One started symbol: first sample index, working values, delays and outputs."""

    def __init__(self, start, delay, delay_step, phase, phase_step):
        self.start = start
        self.delay_step = delay_step
        self.phase = phase
        self.phase_step = phase_step
        self.delays = [(min(delay, DELAY_LIMIT), delay > DELAY_LIMIT)]
        self.length = None
        self.outputs = []
        self.known = []

    def delay(self, n):
        while len(self.delays) <= n:
            self.delays.append(next_delay(self.delays[-1][0], self.delay_step))
        return self.delays[n]

    @property
    def done(self):
        return self.length is not None and len(self.outputs) == self.length


class SamplePathModel:
    """Delay line, Farrow interpolator and rotator of one partition.

    Returned samples go to sample() in arrival order. At a release the
    caller applies Registers.release() first and then calls release() of
    every partition. The read side is modelled as infinitely fast: it
    produces each output as soon as the samples it needs are stored, so a
    release is held only while the current symbol waits for samples. Each
    started symbol is kept in symbols, with outputs (lane words) and known
    (False where the window reaches before the first stored sample, whose
    taps read as zero).
    """

    def __init__(self, taps, registers=None, partition=0):
        if taps not in range(4, 9):
            raise ValueError(f"TAPS {taps} outside 4 to 8")
        self.taps = taps
        self.offsets = tap_offsets(taps)
        self.registers = registers if registers is not None else Registers()
        self.partition = partition
        self.reset()

    def reset(self):
        self.samples = []
        self.marks = []
        self.mark_set = set()
        self.storing = False
        self.read_index = 0
        self.current = None
        self.held = False
        self.symbols = []

    def set_status(self, bits):
        self.registers.set_status(self.partition + 1, bits)

    # write side

    def stored_count(self):
        """Samples counted as stored: a sample is stored once its word is written."""
        return len(self.samples) & ~1

    def ready(self):
        return not self.storing or len(self.samples) - self.read_index < WRITE_AHEAD

    def sample(self, value, first=False):
        """Offer one returned sample, (I, Q) or a 32-bit word. Returns False while ready is low."""
        if not self.ready():
            return False
        if not self.storing:
            if not first:
                return True
            self.storing = True
        if isinstance(value, int):
            value = unpack_smp_data(value)
        if first:
            if self.marks and len(self.samples) - self.marks[-1] < MIN_SYMBOL:
                raise ValueError(f"symbol at sample {self.marks[-1]} is shorter than {MIN_SYMBOL}")
            self.marks.append(len(self.samples))
            self.mark_set.add(len(self.samples))
        self.samples.append(tuple(value))
        self.advance()
        return True

    # read side

    def release(self):
        if self.current is not None:
            self.held = True
        elif not self.start():
            self.set_status(NO_START)

    def start(self):
        if self.read_index >= self.stored_count() or self.read_index not in self.mark_set:
            return False
        delay, delay_step, phase, phase_step = self.registers.working_values(self.partition)
        self.current = Symbol(self.read_index, delay, delay_step, phase, phase_step)
        self.symbols.append(self.current)
        self.advance()
        return True

    def advance(self):
        while self.current is not None and self.produce(self.current):
            if self.current.done:
                self.read_index = self.current.start + self.current.length
                self.current = None
                if self.held:
                    self.held = False
                    self.start()

    def produce(self, symbol):
        """Produce the symbol's next output, or find its end. False while samples are missing."""
        stored = self.stored_count()
        n = len(symbol.outputs)
        index = symbol.start + n
        if index >= stored:
            return False
        if n > 0 and index in self.mark_set:
            symbol.length = n
            return True
        delay, clamped = symbol.delay(n)
        position = (n << DELAY_FRACTION_BITS) - delay
        integer = position >> DELAY_FRACTION_BITS
        mu = (position >> 4) & 0xFFF
        window = [symbol.start + integer + offset for offset in self.offsets]
        if window[-1] >= stored:
            return False
        if clamped:
            self.set_status(DLY_SAT)
        window_i = [self.samples[i][0] if i >= 0 else 0 for i in window]
        window_q = [self.samples[i][1] if i >= 0 else 0 for i in window]
        phi = (symbol.phase + n * symbol.phase_step) & ((1 << 24) - 1)
        symbol.outputs.append(output_sample(window_i, window_q, mu, phi, self.taps))
        symbol.known.append(window[0] >= 0)
        self.read_index = index + 1
        return True


def symbol_outputs(samples, delay, delay_step, phase, phase_step, taps, length=None):
    """Outputs of one symbol whose first sample is samples[0], without framing.

    samples is a list of (I, Q) from the symbol start onwards, preceded by
    nothing, so any window index below 0 is reported as not known. Returns
    (lane words, known flags, DLY_SAT).
    """
    registers = Registers(partitions=1)
    registers.working[0] = {DELAY: delay, DELAY_STEP: delay_step & ((1 << 17) - 1),
                            PHASE: phase, PHASE_STEP: phase_step}
    path = SamplePathModel(taps, registers, 0)
    end = len(samples) if length is None else length
    for index, value in enumerate(samples):
        if not path.sample(value, index in (0, end)):
            raise ValueError(f"sample {index} refused by the write side")
        if index == 1:
            path.release()
        if index > 1 and path.current is None:
            break
    symbol = path.symbols[0]
    return symbol.outputs, symbol.known, bool(registers.partition_status[0] & DLY_SAT)
