import math
from dataclasses import dataclass, field


FRAME_LENGTH = 512
LINE_COUNT = 256
ARCTANGENT = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
W8_CONSTANT = 11585
GAIN_REMOVAL = 39797
SUM_BITS = (27, 35, 43, 53, 61)
SUM_SIGNED = (False, False, False, True, True)
ACCUMULATOR_BITS = 32

# The sums carry phi_u, whose LSB is 2^-16 turn, so a whole turn removed from
# them is 2^16 times the turn count.
PHASE_TURN = 1 << 16

FIT = 1
SINGULAR = 2
DROPPED = 0


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high, True
    if value < -high - 1:
        return -high - 1, True
    return value, False


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def truncated_quotient(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round_half_up(value):
    return int(math.floor(value + 0.5))


# TABLES

def hann_window():
    return [round_half_up(32768 * (0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / FRAME_LENGTH)))
            for n in range(256)]


def flat_window():
    return [32768] * 256


def twiddle_table():
    words = []
    for i in range(128):
        cosine = round_half_up(16384 * math.cos(2 * math.pi * i / FRAME_LENGTH))
        sine = round_half_up(16384 * math.sin(2 * math.pi * i / FRAME_LENGTH))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


# WINDOW

def window(samples, table, width, break_position=0):
    windowed = []
    for t, sample in enumerate(samples):
        if break_position and t >= break_position:
            windowed.append(0)
            continue
        coefficient = table[t] if t < 256 else table[511 - t]
        value, _ = saturate(rnd(sample * (coefficient & 0xFFFF), 29 - width), width)
        windowed.append(value)
    return windowed


# FFT

def fft(data, scale, width, twiddles):
    """Returns the 512 outputs in position order and whether any value saturated."""
    high = (1 << (width - 1)) - 1
    low = -high - 1
    overflow = False

    def limit(value):
        nonlocal overflow
        if value > high:
            overflow = True
            return high
        if value < low:
            overflow = True
            return low
        return value

    def rotate_w8(a, b, m):
        if m == 0:
            return a, b
        if m == 2:
            return b, limit(-a)
        if m == 1:
            return limit(rnd((a + b) * W8_CONSTANT, 14)), limit(rnd((b - a) * W8_CONSTANT, 14))
        return limit(rnd((b - a) * W8_CONSTANT, 14)), limit(rnd(-(a + b) * W8_CONSTANT, 14))

    def rotate_twiddle(a, b, exponent):
        word = twiddles[exponent % 128]
        table_cosine = signed(word >> 16, 16)
        table_sine = signed(word, 16)
        quadrant = exponent // 128
        if quadrant == 0:
            c, s = table_cosine, table_sine
        elif quadrant == 1:
            c, s = -table_sine, table_cosine
        elif quadrant == 2:
            c, s = -table_cosine, -table_sine
        else:
            c, s = table_sine, -table_cosine
        return limit(rnd(a * c + b * s, 14)), limit(rnd(b * c - a * s, 14))

    real = list(data)
    imag = [0] * FRAME_LENGTH

    for stage in range(1, 10):
        distance = 1 << (9 - stage)
        halve = (scale >> (stage - 1)) & 1

        # butterflies
        for p in range(FRAME_LENGTH):
            if p & distance:
                continue
            q = p + distance
            sum_real = real[p] + real[q]
            sum_imag = imag[p] + imag[q]
            difference_real = real[p] - real[q]
            difference_imag = imag[p] - imag[q]
            if halve:
                real[p] = limit((sum_real + 1) >> 1)
                imag[p] = limit((sum_imag + 1) >> 1)
                real[q] = limit((difference_real + 1) >> 1)
                imag[q] = limit((difference_imag + 1) >> 1)
            else:
                real[p] = limit(sum_real)
                imag[p] = limit(sum_imag)
                real[q] = limit(difference_real)
                imag[q] = limit(difference_imag)

        # rotations
        if stage in (1, 4, 7):
            low_bit = 8 - stage
            for p in range(FRAME_LENGTH):
                if (p >> low_bit) & 3 == 3:
                    real[p], imag[p] = imag[p], limit(-real[p])
        elif stage in (2, 5, 8):
            bit = 8 - stage
            for p in range(FRAME_LENGTH):
                if (p >> bit) & 1:
                    m = ((p >> (bit + 2)) & 1) + 2 * ((p >> (bit + 1)) & 1)
                    real[p], imag[p] = rotate_w8(real[p], imag[p], m)
        elif stage == 3:
            for p in range(FRAME_LENGTH):
                exponent = (p & 63) * bitrev(p >> 6, 3)
                real[p], imag[p] = rotate_twiddle(real[p], imag[p], exponent)
        elif stage == 6:
            for p in range(FRAME_LENGTH):
                exponent = 8 * (p & 7) * bitrev((p >> 3) & 7, 3)
                real[p], imag[p] = rotate_twiddle(real[p], imag[p], exponent)

    return list(zip(real, imag)), overflow


# LINE PHASE

def select_lines(outputs):
    return [outputs[2 * bitrev(k, 8)] for k in range(LINE_COUNT)]


def cordic_vector(real, imag, width):
    x, y, z = 4 * real, 4 * imag, 0
    if real < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(ARCTANGENT):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert fits_signed(x, width + 4) and fits_signed(y, width + 4)
    return signed(z, 16), x >> 2


def weight(k, magnitude, width):
    if k == 0:
        return 0
    value = magnitude >> (width - 10)
    assert value < 4096
    return value


def unwrap(phase, k, offset, spacing):
    predicted = rnd(offset + spacing * k, 8)
    return predicted + signed(phase - predicted, 16)


@dataclass
class Line:
    k: int
    real: int
    imag: int
    phase: int
    magnitude: int
    weight: int
    unwrapped: int


def measure_lines(lines, width, prediction):
    offset, spacing = prediction[0], prediction[1]
    measured = []
    for k, (real, imag) in enumerate(lines):
        phase, magnitude = cordic_vector(real, imag, width)
        measured.append(Line(k, real, imag, phase, magnitude, weight(k, magnitude, width),
                             unwrap(phase, k, offset, spacing)))
    return measured


# FIT

def frame_sums(measured):
    sums = [0] * 5
    for line in measured:
        w = line.weight
        sums[0] += w
        sums[1] += w * line.k
        sums[2] += w * line.k * line.k
        sums[3] += w * line.unwrapped
        sums[4] += w * line.k * line.unwrapped
    return sums


def turn_correction(frame, turns_offset, turns_spacing):
    weight_sum, weight_k, weight_kk, weight_phase, weight_k_phase = frame
    weight_phase -= PHASE_TURN * (turns_offset * weight_sum + turns_spacing * weight_k)
    weight_k_phase -= PHASE_TURN * (turns_offset * weight_k + turns_spacing * weight_kk)
    return [weight_sum, weight_k, weight_kk, weight_phase, weight_k_phase]


def decrement(value, forget):
    magnitude = -(-abs(value) >> forget)
    return magnitude if value >= 0 else -magnitude


def forgetting(sums, frame, forget):
    return [total - decrement(total, forget) + new for total, new in zip(sums, frame)]


def solve(sums):
    weight_sum, weight_k, weight_kk, weight_phase, weight_k_phase = sums
    determinant = weight_sum * weight_kk - weight_k * weight_k
    offset_numerator = weight_kk * weight_phase - weight_k * weight_k_phase
    spacing_numerator = weight_sum * weight_k_phase - weight_k * weight_phase
    if determinant <= 0:
        return determinant, None, None
    return (determinant,
            truncated_quotient(256 * offset_numerator, determinant),
            truncated_quotient(256 * spacing_numerator, determinant))


def is_singular(sums, determinant, offset, spacing, min_weight):
    weight_sum = sums[0]
    if weight_sum < min_weight:
        return True

    # With MIN_WEIGHT = 0 an empty sum passes the first test with det = 0, which has no quotient.
    if determinant < weight_sum * weight_sum or determinant <= 0:
        return True
    return not (fits_signed(offset, 32) and fits_signed(spacing, 32))


def wrap_turns(value):
    word = signed(value, 24)
    return word, (value - word) >> 24


class FitUnit:

    def __init__(self):
        self.run_start(0, 0)

    def run_start(self, seed_offset, seed_spacing):
        self.sums = [0] * 5
        self.offset = signed(seed_offset, 24)
        self.spacing = signed(seed_spacing, 24)
        self.turns_offset = 0
        self.turns_spacing = 0

    def prediction(self):
        return self.offset, self.spacing, self.turns_offset, self.turns_spacing

    def merge(self, frame, latched, forget, min_weight):
        """Merges one frame's sums. Returns (status, fit_offset, fit_spacing)."""
        # turn correction
        turns_offset = signed(self.turns_offset - latched[2], 8)
        turns_spacing = signed(self.turns_spacing - latched[3], 8)
        frame = turn_correction(frame, turns_offset, turns_spacing)

        # forgetting
        self.sums = forgetting(self.sums, frame, forget)
        self.check_widths()

        # solve
        determinant, offset, spacing = solve(self.sums)
        if is_singular(self.sums, determinant, offset, spacing, min_weight):
            return SINGULAR, 0, 0

        # wrap
        fit_offset, removed_offset = wrap_turns(offset)
        fit_spacing, removed_spacing = wrap_turns(spacing)
        weight_sum, weight_k, weight_kk = self.sums[0:3]
        self.sums[3] -= PHASE_TURN * (removed_offset * weight_sum + removed_spacing * weight_k)
        self.sums[4] -= PHASE_TURN * (removed_offset * weight_k + removed_spacing * weight_kk)
        self.check_widths()
        self.offset = fit_offset
        self.spacing = fit_spacing
        self.turns_offset = (self.turns_offset + removed_offset) % 256
        self.turns_spacing = (self.turns_spacing + removed_spacing) % 256
        return FIT, fit_offset, fit_spacing

    def check_widths(self):
        for total, bits, is_signed in zip(self.sums, SUM_BITS, SUM_SIGNED):
            if is_signed:
                assert fits_signed(total, bits), "fit sum outside its width"
            else:
                assert 0 <= total < (1 << bits), "fit sum outside its width"


# ROTATE-ACCUMULATE

def rotation_angle(offset, spacing, k):
    angle = rnd((offset + spacing * k) % (1 << 24), 8) % (1 << 16)
    return -angle % (1 << 16)


def cordic_rotate(real, imag, theta, width):
    x, y, z = 4 * real, 4 * imag, signed(theta, 16)
    if (theta >> 15) & 1 != (theta >> 14) & 1:
        x, y, z = -x, -y, signed(theta + 0x8000, 16)
    for i, angle in enumerate(ARCTANGENT):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        z = signed(z, 16)
        assert fits_signed(x, width + 4) and fits_signed(y, width + 4)
    return x, y


def remove_gain(x, y):
    return rnd(GAIN_REMOVAL * x, 18), rnd(GAIN_REMOVAL * y, 18)


def rotate_lines(lines, fit_offset, fit_spacing, width):
    in_phase = []
    quadrature = []
    for k, (real, imag) in enumerate(lines):
        x, y = cordic_rotate(real, imag, rotation_angle(fit_offset, fit_spacing, k), width)
        i_value, q_value = remove_gain(x, y)
        in_phase.append(i_value)
        quadrature.append(q_value)
    return in_phase, quadrature


def accumulate(accumulator, values):
    overflow = False
    for k, value in enumerate(values):
        accumulator[k], hit = saturate(accumulator[k] + value, ACCUMULATOR_BITS)
        overflow |= hit
    return overflow


def bin_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


class BinBuffer:

    def __init__(self):
        self.words = [0] * 512
        self.half = 0

    def reset(self):
        self.half = 0

    def write_frame(self, lines):
        half = self.half
        for k, (real, imag) in enumerate(lines):
            self.words[256 * half + k] = bin_word(real, imag)
        self.half ^= 1
        return half


# BLOCK

@dataclass
class Config:
    fft_scale: int = 0x1FF
    forget: int = 4
    min_weight: int = 16
    seed_offset: int = 0
    seed_spacing: int = 0
    width: int = 14


@dataclass
class Frame:
    samples: list
    break_position: int = 0
    early_mark: bool = False
    idle: int = 0
    new_run: bool = False
    core_reset: bool = False
    axi_reset: bool = False


@dataclass
class SlotResult:
    status: int
    fit_offset: int = 0
    fit_spacing: int = 0
    lines: list = field(default_factory=list)
    measured: list = field(default_factory=list)
    in_phase: list = field(default_factory=list)
    quadrature: list = field(default_factory=list)
    half: int = -1
    fft_overflow: bool = False
    accumulator_overflow: bool = False
    latched: tuple = ()


def slot_advance(idle):
    if idle == 0:
        return 1
    if idle == 512:
        return 2
    if idle == 1024:
        return 3
    if idle > 1100:
        return 4
    raise ValueError(f"a gap of {idle} cycles does not meet a slot boundary")


class Block:

    def __init__(self, config, window_table, twiddles):
        self.config = config
        self.window_table = window_table
        self.twiddles = twiddles
        self.fit = FitUnit()
        self.bins = BinBuffer()
        self.accumulator_i = [0] * LINE_COUNT
        self.accumulator_q = [0] * LINE_COUNT
        self.slot = None
        self.history = []

    def start_run(self):
        self.fit.run_start(self.config.seed_offset, self.config.seed_spacing)
        self.history = []

    def latched_prediction(self):
        # The fit of a frame leaves after line 0 of the next frame has been
        # latched, so only fits from two or more slots back are seen.
        for slot, prediction in reversed(self.history):
            if slot <= self.slot - 2:
                return prediction
        return (signed(self.config.seed_offset, 24), signed(self.config.seed_spacing, 24), 0, 0)

    def run_frame(self, frame):
        config = self.config

        # slot
        if self.slot is None:
            self.slot = 0
            self.start_run()
        else:
            self.slot += slot_advance(frame.idle)
        if frame.core_reset or frame.axi_reset or frame.new_run:
            if frame.idle <= 1100:
                raise ValueError("a new run needs a gap of more than 1100 cycles")
            if frame.core_reset:
                self.bins.reset()
            self.start_run()

        # window and transform
        windowed = window(frame.samples, self.window_table, config.width, frame.break_position)
        outputs, fft_overflow = fft(windowed, config.fft_scale, config.width, self.twiddles)
        if frame.break_position:
            return SlotResult(DROPPED, fft_overflow=fft_overflow)
        lines = select_lines(outputs)

        # line phase
        latched = self.latched_prediction()
        measured = measure_lines(lines, config.width, latched)
        half = self.bins.write_frame(lines)

        # fit
        status, fit_offset, fit_spacing = self.fit.merge(frame_sums(measured), latched,
                                                         config.forget, config.min_weight)
        self.history.append((self.slot, self.fit.prediction()))
        result = SlotResult(status, fit_offset, fit_spacing, lines, measured, half=half,
                            fft_overflow=fft_overflow, latched=latched)
        if status != FIT:
            return result

        # rotate-accumulate
        result.in_phase, result.quadrature = rotate_lines(lines, fit_offset, fit_spacing, config.width)
        overflow_i = accumulate(self.accumulator_i, result.in_phase)
        overflow_q = accumulate(self.accumulator_q, result.quadrature)
        result.accumulator_overflow = overflow_i or overflow_q
        return result

    def run(self, frames):
        return [self.run_frame(frame) for frame in frames]
