# ---------------------------------------------------------------------------
# ddp_model.py  Bit-exact reference model of the data path
# ---------------------------------------------------------------------------

import math
from functools import lru_cache

# Burst and word sizes
PULSES = 64
SAMPLES = 128
POINTS = 64
SAMPLE_BITS = 16
DEFAULT_WIDTH = 16
MIN_WIDTH = 16
MAX_WIDTH = 20

# Phase and CORDIC constants
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
ANGLE_BITS = 25
CORDIC_GAIN_FACTOR = 39797
CORDIC_GAIN_SHIFT = 16
ANGLE_TABLE = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
)

# Twiddle format, Q2.14 in 16-bit words
TWIDDLE_SHIFT = 14
TWIDDLE_BITS = 16

# Register points, as (key, name, held to a bound of the width table)
REGISTER_POINTS = (
    ("sample", "Sample word", True),
    ("steer_cordic", "Steering CORDIC x, y", True),
    ("steer_output", "Steering output", True),
    ("pair1_bf2i", "FFT pair 1, after BF2I", True),
    ("pair1_bf2ii", "FFT pair 1, after BF2II", True),
    ("pair1_output", "FFT pair 1 output (halved)", True),
    ("pair1_twiddle", "FFT pair 1, after twiddle", False),
    ("pair2_bf2i", "FFT pair 2, after BF2I", False),
    ("pair2_bf2ii", "FFT pair 2, after BF2II", True),
    ("pair2_output", "FFT pair 2 output", True),
    ("pair2_twiddle", "FFT pair 2, after twiddle", False),
    ("pair3_bf2i", "FFT pair 3, after BF2I", False),
    ("pair3_bf2ii", "FFT pair 3, after BF2II", True),
    ("pair3_output", "FFT pair 3 output", True),
    ("range_cordic", "Range CORDIC x, y", True),
    ("range_output", "Range output before saturation", True),
)


class WrapError(ArithmeticError):
    """A value left the range of its register."""


# ---------------------------------------------------------------------------
# Register monitor
# ---------------------------------------------------------------------------

class WidthMonitor:
    """Keeps the register width and the peaks seen at every register point."""

    def __init__(self, width=DEFAULT_WIDTH):
        check_width(width)
        self.width = width
        self.fraction = fraction_bits(width)
        self.names = {key: name for key, name, _ in REGISTER_POINTS}
        self.bits = {}
        self.peak_part = {key: 0 for key in self.names}
        self.peak_square = {key: 0 for key in self.names}
        self.saturated_high = 0
        self.saturated_low = 0
        self.outputs = 0

    def record(self, key, bits, low, high, square):
        if self.bits.setdefault(key, bits) != bits:
            raise ValueError(f"{self.names[key]} seen at {bits} and {self.bits[key]} bits")
        part = max(high, -low)
        if part > self.peak_part[key]:
            self.peak_part[key] = part
        if square > self.peak_square[key]:
            self.peak_square[key] = square

    def range_lsb(self, key):
        """Register range in sample LSBs."""
        return 2.0 ** (self.bits[key] - 1 - self.fraction)

    def part_lsb(self, key):
        """Largest part magnitude seen, in sample LSBs."""
        return self.peak_part[key] * 2.0 ** -self.fraction

    def magnitude_lsb(self, key):
        """Largest complex magnitude seen, in sample LSBs."""
        return self.peak_square[key] ** 0.5 * 2.0 ** -self.fraction


def check_register(monitor, key, bits, low, high, square):
    """Raise WrapError unless low to high fits the register, then record it."""
    if low < -(1 << (bits - 1)) or high >= (1 << (bits - 1)):
        value = low if low < -(1 << (bits - 1)) else high
        raise WrapError(f"{key}: value {value} wraps a {bits}-bit register")
    if monitor is not None and key in monitor.names:
        monitor.record(key, bits, low, high, square)


def check_lists(monitor, key, bits, real, imag):
    low = min(min(real), min(imag))
    high = max(max(real), max(imag))
    square = max(a * a + b * b for a, b in zip(real, imag)) if monitor is not None else 0
    check_register(monitor, key, bits, low, high, square)


def check_width(width):
    if not MIN_WIDTH <= width <= MAX_WIDTH:
        raise ValueError(f"DATA_WIDTH {width} outside {MIN_WIDTH} to {MAX_WIDTH}")


def fraction_bits(width):
    """F, the fraction bits of a word relative to the sample (-1 at W = 16)."""
    return width - (SAMPLE_BITS + 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ---------------------------------------------------------------------------
# Rounding and index helpers
# ---------------------------------------------------------------------------

def rhe(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def rev6(position):
    return bit_reverse(position, 6)


def rev2(quarter):
    return bit_reverse(quarter, 2)


def signed_bin(beam_index):
    return beam_index if beam_index < POINTS // 2 else beam_index - POINTS


def to_word(sample, fraction):
    """Sample value in sample LSBs as a word with this many fraction bits."""
    if fraction >= 0:
        return sample << fraction
    return rhe(sample, -fraction)


def to_sample(value, fraction):
    """Word with this many fraction bits in sample LSBs, before saturation."""
    if fraction >= 0:
        return rhe(value, fraction)
    return value << -fraction


def saturate16(value):
    return max(-(1 << (SAMPLE_BITS - 1)), min((1 << (SAMPLE_BITS - 1)) - 1, value))


# ---------------------------------------------------------------------------
# CORDIC rotation
# ---------------------------------------------------------------------------

@lru_cache(maxsize=None)
def cordic_directions(phase):
    """Quadrant and the sixteen rotation directions of a 24-bit phase."""
    phase &= PHASE_MASK
    quadrant = phase >> 22
    angle = phase & ((1 << 22) - 1)
    directions = []
    for step in ANGLE_TABLE:
        direction = 1 if angle >= 0 else -1
        angle -= direction * step
        if not fits(angle, ANGLE_BITS):
            raise WrapError(f"CORDIC angle {angle} wraps {ANGLE_BITS} bits")
        directions.append(direction)
    return quadrant, tuple(directions)


def cordic_quadrant(x, y, quadrant):
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


def cordic_rotate(x, y, phase, register_bits, output_bits, monitor=None,
                  register_key="cordic", output_key="cordic_output"):
    """Rotate (x, y) by exp(+j 2 pi phase / 2**24), gain removed.

    The x and y registers are register_bits wide and the result is
    output_bits wide. A value outside either width raises WrapError.
    """
    quadrant, directions = cordic_directions(phase)
    x, y = cordic_quadrant(x, y, quadrant)
    low = min(x, y)
    high = max(x, y)

    for shift, direction in enumerate(directions):
        if direction > 0:
            x, y = x - (y >> shift), y + (x >> shift)
        else:
            x, y = x + (y >> shift), y - (x >> shift)
        if x < low:
            low = x
        elif x > high:
            high = x
        if y < low:
            low = y
        elif y > high:
            high = y
    check_register(monitor, register_key, register_bits, low, high, x * x + y * y)

    x = rhe(x * CORDIC_GAIN_FACTOR, CORDIC_GAIN_SHIFT)
    y = rhe(y * CORDIC_GAIN_FACTOR, CORDIC_GAIN_SHIFT)
    check_register(monitor, output_key, output_bits, min(x, y), max(x, y), x * x + y * y)
    return x, y


# ---------------------------------------------------------------------------
# Beam-steering rotator
# ---------------------------------------------------------------------------

def steering_phase(pulse, coefficients):
    s0, s1, s2 = coefficients[0:3]
    return (s0 + s1 * pulse + s2 * pulse * pulse) & PHASE_MASK


def sample_word(sample_i, sample_q, width):
    if not (fits(sample_i, SAMPLE_BITS) and fits(sample_q, SAMPLE_BITS)):
        raise ValueError(f"sample ({sample_i}, {sample_q}) is not 16-bit")
    fraction = fraction_bits(width)
    return to_word(sample_i, fraction), to_word(sample_q, fraction)


def steer_rotate(x, y, pulse, coefficients, width, monitor=None):
    """Rotate one sample word of pulse n by its steering phase."""
    return cordic_rotate(x, y, steering_phase(pulse, coefficients),
                         width + 1, width, monitor,
                         "steer_cordic", "steer_output")


# ---------------------------------------------------------------------------
# Azimuth FFT
# ---------------------------------------------------------------------------

@lru_cache(maxsize=None)
def twiddle_table():
    """T(e) for e = 0 to 63 as (cos, -sin) pairs in Q2.14."""
    table = []
    for e in range(POINTS):
        angle = 2 * math.pi * e / POINTS
        cos_part = round(math.cos(angle) * (1 << TWIDDLE_SHIFT))
        sin_part = round(-math.sin(angle) * (1 << TWIDDLE_SHIFT))
        if not (fits(cos_part, TWIDDLE_BITS) and fits(sin_part, TWIDDLE_BITS)):
            raise WrapError(f"twiddle {e} does not fit {TWIDDLE_BITS} bits")
        table.append((cos_part, sin_part))
    return tuple(table)


def fft64(real, imag, width, monitor=None):
    """64-point radix-2 squared DIF FFT of one column of words.

    Returns the output (real, imag) lists in position order, so position p
    holds bin rev6(p), scaled by 1/8 against the plain DFT.
    """
    real = list(real)
    imag = list(imag)
    twiddles = twiddle_table()

    for pair, span in enumerate((64, 16, 4)):
        in_bits = width + pair
        half = span // 2
        quarter = span // 4
        label = f"pair{pair + 1}"

        # BF2I
        for base in range(0, POINTS, span):
            for i in range(base, base + half):
                j = i + half
                ar, ai, br, bi = real[i], imag[i], real[j], imag[j]
                real[i], imag[i] = ar + br, ai + bi
                real[j], imag[j] = ar - br, ai - bi
        check_lists(monitor, f"{label}_bf2i", in_bits + 1, real, imag)

        # BF2II, -j on the second half
        for base in range(0, POINTS, span):
            for i in range(base, base + quarter):
                j = i + quarter
                ar, ai, br, bi = real[i], imag[i], real[j], imag[j]
                real[i], imag[i] = ar + br, ai + bi
                real[j], imag[j] = ar - br, ai - bi
            for i in range(base + half, base + half + quarter):
                j = i + quarter
                ar, ai, br, bi = real[i], imag[i], imag[j], -real[j]
                real[i], imag[i] = ar + br, ai + bi
                real[j], imag[j] = ar - br, ai - bi
        check_lists(monitor, f"{label}_bf2ii", in_bits + 2, real, imag)

        # Halving
        real = [rhe(value, 1) for value in real]
        imag = [rhe(value, 1) for value in imag]
        check_lists(monitor, f"{label}_output", in_bits + 1, real, imag)

        # Twiddle
        if span == 4:
            continue
        for base in range(0, POINTS, span):
            for quadrant in range(4):
                for i in range(quarter):
                    exponent = (POINTS // span) * i * rev2(quadrant)
                    c, d = twiddles[exponent]
                    position = base + quadrant * quarter + i
                    a, b = real[position], imag[position]
                    real[position] = rhe(a * c - b * d, TWIDDLE_SHIFT)
                    imag[position] = rhe(a * d + b * c, TWIDDLE_SHIFT)
        check_lists(monitor, f"{label}_twiddle", in_bits + 1, real, imag)

    return real, imag


# ---------------------------------------------------------------------------
# Slant-range corrector
# ---------------------------------------------------------------------------

def range_phase(column, beam_index, coefficients):
    r0, r1, r2 = coefficients[3:6]
    q = signed_bin(beam_index)
    return (column * (r0 + r1 * q + r2 * q * q)) & PHASE_MASK


def range_correct(x, y, column, beam_index, coefficients, width, monitor=None):
    """Rotate one FFT output word and round it to a 16-bit beam."""
    x, y = cordic_rotate(x, y, range_phase(column, beam_index, coefficients),
                         width + 4, width + 3, monitor,
                         "range_cordic", "range_output")
    fraction = fraction_bits(width)
    x = to_sample(x, fraction)
    y = to_sample(y, fraction)
    beam_i = saturate16(x)
    beam_q = saturate16(y)
    if monitor is not None:
        monitor.outputs += 1
        for value, clipped in ((x, beam_i), (y, beam_q)):
            if value > clipped:
                monitor.saturated_high += 1
            elif value < clipped:
                monitor.saturated_low += 1
    return beam_i, beam_q


# ---------------------------------------------------------------------------
# Burst
# ---------------------------------------------------------------------------

def process_burst(samples, coefficients, width=DEFAULT_WIDTH, monitor=None):
    """Process one burst of samples[pulse][sample] = (I, Q).

    coefficients is (S0, S1, S2, R0, R1, R2), each taken modulo 2**24.
    Returns 8,192 beams (beam_index, I, Q) in output order: column by
    column, and within a column by position p, with beam_index rev6(p).
    """
    check_width(width)
    if len(samples) != PULSES or any(len(line) != SAMPLES for line in samples):
        raise ValueError("a burst is 64 pulses of 128 samples")
    if len(coefficients) != 6:
        raise ValueError("six coefficients are needed")
    coefficients = tuple(value & PHASE_MASK for value in coefficients)
    if monitor is not None and monitor.width != width:
        raise ValueError("monitor is set up for another DATA_WIDTH")

    beams = []
    for column in range(SAMPLES):
        words = [sample_word(*samples[pulse][column], width) for pulse in range(PULSES)]
        check_lists(monitor, "sample", width, [w[0] for w in words],
                   [w[1] for w in words])

        real = []
        imag = []
        for pulse, (x, y) in enumerate(words):
            x, y = steer_rotate(x, y, pulse, coefficients, width, monitor)
            real.append(x)
            imag.append(y)

        real, imag = fft64(real, imag, width, monitor)

        for position in range(POINTS):
            beam_index = rev6(position)
            beam_i, beam_q = range_correct(real[position], imag[position], column,
                                           beam_index, coefficients, width, monitor)
            beams.append((beam_index, beam_i, beam_q))
    return beams
