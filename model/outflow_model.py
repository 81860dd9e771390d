LAGS = 24
SAMPLES_PER_CYCLE = 4
DUMP_CYCLES = 32

DITHER_SEEDS = (0x5F3A1C, 0x2C91E7)

IDENTITY_TAPS = (1024, 0, 0, 0, 0, 0, 0, 0)
DECIM_COEFFICIENTS = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1)
HALFBAND_COEFFICIENTS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

DFE_MIN = -(1 << 17)
DFE_MAX = (1 << 17) - 1
COUNT_MAX = 65535
TRACK_MIN = -(1 << 19)
TRACK_MAX = (1 << 19) - 1
LOOP_RESET = 0x808080808080


def check_signed(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} bits signed")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


# dither lfsr

def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> 22) & 1
        feedback = out ^ ((state >> 17) & 1)
        state = ((state << 1) & 0x7FFFFF) | feedback
        bits.append(out)
    return bits


def dither_history(stream, cycles):
    # d[0..3] are the reset history
    return [0] * SAMPLES_PER_CYCLE + lfsr_bits(DITHER_SEEDS[stream], SAMPLES_PER_CYCLE * cycles)


def dither_pins(dither, t):
    return sum(dither[SAMPLES_PER_CYCLE * t + j] << j for j in range(SAMPLES_PER_CYCLE))


# sample framing

def unpack_lanes(word16):
    return [to_signed(word16 >> (4 * j), 4) for j in range(SAMPLES_PER_CYCLE)]


def pack_lanes(lanes):
    return sum(to_unsigned(value, 4) << (4 * j) for j, value in enumerate(lanes))


# lag products and snapshots

def lag_product(samples, dither, t, k):
    total = 0
    for j in range(SAMPLES_PER_CYCLE):
        n = SAMPLES_PER_CYCLE * t + j
        index = n - k
        # history before R reads as bit 0, which counts as -1
        sign = 1 if index >= 0 and dither[index] else -1
        total += samples[n] * sign
    return total


def snapshot(samples, dither, m, k):
    total = 0
    first = DUMP_CYCLES * m - 34
    last = DUMP_CYCLES * m - 3
    for t in range(max(first, 1), last + 1):
        total += lag_product(samples, dither, t, k)
    return check_signed(total, 12)


def snapshots(samples, dither, dumps, lags=LAGS):
    return [[snapshot(samples, dither, m, k) for k in range(lags)] for m in range(1, dumps + 1)]


# post-filter and decimator

def post_filter(samples, taps):
    out = []
    for n in range(len(samples)):
        total = 0
        for i, tap in enumerate(taps):
            if n - i >= SAMPLES_PER_CYCLE:
                total += tap * samples[n - i]
        out.append(check_signed(total >> 6, 13))
    return out


def decim_poly(filtered):
    cycles = len(filtered) // SAMPLES_PER_CYCLE
    out = []
    for t in range(cycles):
        total = 0
        for i, coefficient in enumerate(DECIM_COEFFICIENTS):
            n = SAMPLES_PER_CYCLE * t + 3 - i
            if n >= 0:
                total += coefficient * filtered[n]
        out.append(check_signed(total >> 4, 17))
    return out


def halfband_sum(values, newest):
    total = 0
    for i, coefficient in enumerate(HALFBAND_COEFFICIENTS):
        if newest - i >= 0:
            total += coefficient * values[newest - i]
    return total


def halfband_d2(decimated):
    return [check_signed(halfband_sum(decimated, 2 * q + 1) >> 8, 18)
            for q in range(len(decimated) // 2)]


def halfband_d4(halfband):
    out = []
    for r in range(len(halfband) // 2):
        rounded = (halfband_sum(halfband, 2 * r + 1) + 128) >> 8
        out.append(clamp(rounded, DFE_MIN, DFE_MAX))
    return out


def dfe_outputs(samples, taps):
    return halfband_d4(halfband_d2(decim_poly(post_filter(samples, taps))))


# estimator bank

def bank_location(k):
    return k % 8, k // 8


def bank_address(state, slot):
    return (state << 2) | slot


def bank_word(count, total):
    return (count << 48) | to_unsigned(total, 48)


def bank_fields(word):
    return word >> 48, to_signed(word, 48)


def bank_update(word, snap):
    # the sum wraps at 48 bits, which only a firmware preset near the limit can reach
    count, total = bank_fields(word)
    if count == COUNT_MAX:
        return word, True
    return bank_word(count + 1, total + snap), False


class EstimatorBanks:
    def __init__(self):
        self.words = [[0] * 64 for _ in range(8)]
        self.sat = False

    def dump(self, snaps, settled, state):
        if not settled:
            return
        for k, snap in enumerate(snaps):
            bank, slot = bank_location(k)
            address = bank_address(state, slot)
            word, saturated = bank_update(self.words[bank][address], snap)
            self.words[bank][address] = word
            self.sat |= saturated

    def read(self, k, state):
        bank, slot = bank_location(k)
        return bank_fields(self.words[bank][bank_address(state, slot)])


# tracking

def track_direction(total, low, high, polarity):
    if total > high:
        step = 1
    elif total < low:
        step = -1
    else:
        return 0
    return -step if polarity else step


def step_code(code, direction):
    return clamp(code + direction, 0, 255)


def step_held(code, direction):
    # a step that the range holds back, which sets the code's limit flag
    return (code == 255 and direction > 0) or (code == 0 and direction < 0)


class TrackedCode:
    def __init__(self, lag=0, low=-1024, high=1023, polarity=0):
        self.lag = lag
        self.low = low
        self.high = high
        self.polarity = polarity
        self.total = 0


class Tracker:
    def __init__(self, interval=8):
        self.interval = interval
        self.eld = TrackedCode()
        self.resonator = TrackedCode()
        self.count = 0

    def clear(self):
        self.eld.total = 0
        self.resonator.total = 0
        self.count = 0

    def dump(self, snaps, settled, enabled):
        # returns (eld direction, resonator direction), each -1, 0 or +1
        if not enabled:
            self.clear()
            return 0, 0
        if not settled:
            return 0, 0
        codes = (self.eld, self.resonator)
        for code in codes:
            # a lag beyond the array reads as 0
            value = snaps[code.lag] if code.lag < len(snaps) else 0
            code.total = clamp(code.total + value, TRACK_MIN, TRACK_MAX)
        self.count += 1
        length = self.interval if self.interval else 256
        if self.count < length:
            return 0, 0
        directions = tuple(track_direction(c.total, c.low, c.high, c.polarity) for c in codes)
        self.clear()
        return directions


# loop codes and coefficient words

def loop_code(loop, index):
    return (loop >> (8 * index)) & 0xFF


def set_loop_code(loop, index, code):
    return (loop & ~(0xFF << (8 * index))) | (code << (8 * index))


def apply_steps(loop, eld_direction, resonator_direction):
    loop = set_loop_code(loop, 0, step_code(loop_code(loop, 0), eld_direction))
    return set_loop_code(loop, 1, step_code(loop_code(loop, 1), resonator_direction))


def held_steps(loop, eld_direction, resonator_direction):
    return step_held(loop_code(loop, 0), eld_direction), step_held(loop_code(loop, 1), resonator_direction)


# tracking limit flags, STATUS bits 20 to 23

LIMIT_SHIFT = 20


def limit_bit(stream, index):
    # eld_limit_i, res_limit_i, eld_limit_q, res_limit_q
    return 1 << (LIMIT_SHIFT + 2 * stream + index)


class LimitFlags:
    def __init__(self):
        self.status = 0

    def reset(self):
        # sample reset only, rst_reg_n and loads keep the flags
        self.status = 0

    def edge(self, held, clear=0):
        # one clk_d4 edge, with the held-back marks of the step one edge before and the data of a
        # STATUS write in this cycle, which a set outlasts
        events = 0
        for stream, marks in enumerate(held):
            for index, mark in enumerate(marks):
                if mark:
                    events |= limit_bit(stream, index)
        self.status = events | (self.status & ~clear & (0xF << LIMIT_SHIFT))


def pack_loop_words(loop):
    return [loop & 0xFFFFFFFF, (loop >> 32) & 0xFFFF]


def unpack_loop_words(words):
    return (words[0] & 0xFFFFFFFF) | ((words[1] & 0xFFFF) << 32)


def pack_tap_words(taps):
    return [to_unsigned(taps[2 * i], 12) | (to_unsigned(taps[2 * i + 1], 12) << 16) for i in range(4)]


def unpack_tap_words(words):
    taps = []
    for word in words:
        taps.append(to_signed(word, 12))
        taps.append(to_signed(word >> 16, 12))
    return taps


def coefficient_address(state, word):
    return (state << 4) | word
