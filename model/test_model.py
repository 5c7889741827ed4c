# ---------------------------------------------------------------------------
# test_model.py  Tests of the reference model and its cases
# ---------------------------------------------------------------------------

import math
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import ddp_model
import make_cases

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORST_CASES = ("fullscale_pos", "fullscale_neg", "column_equal")

# Width table of the specification (section 2.8), as bits above W and the
# magnitude bound in sample LSBs. Points without a bound here are held to
# their register range only. They are the twiddle outputs, which the table
# leaves out, and the BF2I outputs of pairs 2 and 3.
WIDTH_TABLE = {
    "sample": (0, 46341),
    "steer_cordic": (1, 76312),
    "steer_output": (0, 46341),
    "pair1_bf2i": (1, 92682),
    "pair1_bf2ii": (2, 185364),
    "pair1_output": (1, 92682),
    "pair1_twiddle": (1, None),
    "pair2_bf2i": (2, None),
    "pair2_bf2ii": (3, 370728),
    "pair2_output": (2, 185364),
    "pair2_twiddle": (2, None),
    "pair3_bf2i": (3, None),
    "pair3_bf2ii": (4, 741456),
    "pair3_output": (3, 370728),
    "range_cordic": (4, 610502),
    "range_output": (3, 370728),
}

# Rounding allowance over the bounds (section 2.8)
ROUNDING_ALLOWANCE = {16: 0.001, 17: 0.0005, 18: 0.0005, 19: 0.0005, 20: 0.0005}


def case(name):
    for case_name, samples, coefficients in make_cases.build_cases():
        if case_name == name:
            return samples, coefficients
    raise KeyError(name)


def run_case(name, width):
    samples, coefficients = case(name)
    monitor = ddp_model.WidthMonitor(width)
    beams = ddp_model.process_burst(samples, coefficients, width, monitor)
    return beams, monitor


# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (-2, 2, 0), (-6, 2, -2), (-10, 2, -2),
    (3 << 13, 14, 2), (-(3 << 13), 14, -2), (1 << 15, 16, 0), (-(1 << 15), 16, 0),
])
def test_rhe_ties(value, shift, expected):
    assert ddp_model.rhe(value, shift) == expected


def test_rhe_against_exact_rounding():
    for shift in range(0, 7):
        for value in range(-1000, 1001):
            assert ddp_model.rhe(value, shift) == round(Fraction(value, 1 << shift))
    generator = np.random.default_rng(11)
    for value in generator.integers(-(1 << 40), 1 << 40, 2000):
        value = int(value)
        assert ddp_model.rhe(value, 16) == round(Fraction(value, 1 << 16))


@pytest.mark.parametrize("width", [16, 17, 18, 19, 20])
def test_word_scaling(width):
    scale = Fraction(2) ** (width - 17)
    for sample in list(range(-40, 41)) + [32767, 32766, -32767, -32768]:
        expected = (round(sample * scale), round((-1 - sample) * scale))
        assert ddp_model.sample_word(sample, -1 - sample, width) == expected

    # Phase 0 leaves the CORDIC result, so only the output scaling remains
    for value in list(range(-300, 301)) + [-(1 << (width + 1)), (1 << (width + 1)) - 1]:
        rotated = ddp_model.cordic_rotate(value, 0, 0, width + 4, width + 3)[0]
        expected = max(-32768, min(32767, round(rotated / scale)))
        beam = ddp_model.range_correct(value, 0, 0, 0, (0,) * 6, width)
        assert beam[0] == expected


def test_sample_word_at_16_rounds_half_to_even():
    pairs = [(1, 0), (3, 2), (5, 2), (-1, 0), (-3, -2), (-5, -2), (2, 1), (-2, -1),
             (32767, 16384), (32765, 16382), (-32767, -16384), (-32768, -16384)]
    for sample, word in pairs:
        assert ddp_model.sample_word(sample, 0, 16) == (word, 0)


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------

def test_angle_table_matches_formula():
    for step, angle in enumerate(ddp_model.ANGLE_TABLE):
        expected = round(math.atan(2.0 ** -step) / (2 * math.pi) * (1 << 24))
        assert angle == expected


def cordic_tolerance(magnitude):
    """Worst-case CORDIC error in output LSBs for an input of this magnitude.

    Fifteen floor shifts add at most sqrt(2) each, grown by at most the gain
    of the later iterations and scaled by the gain factor, and the final
    rounding adds sqrt(2)/2. The residual angle is at most A(15) plus half an
    LSB for each of the sixteen table entries.
    """
    later_gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(2, 16))
    factor = ddp_model.CORDIC_GAIN_FACTOR / (1 << ddp_model.CORDIC_GAIN_SHIFT)
    floor_error = 15 * math.sqrt(2) * later_gain * factor + math.sqrt(2) / 2
    full_gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    angle_error = (ddp_model.ANGLE_TABLE[15] + 8) * 2 * math.pi / (1 << 24)
    gain_error = abs(factor * full_gain - 1)
    return floor_error + magnitude * (angle_error + gain_error)


@pytest.mark.parametrize("width", [16, 18])
@pytest.mark.parametrize("unit", ["steering", "range"])
def test_cordic_against_complex_exp(unit, width):
    fraction = width - 17
    if unit == "steering":
        register_bits, output_bits, peak = width + 1, width, 46341
    else:
        register_bits, output_bits, peak = width + 4, width + 3, 370728
    generator = np.random.default_rng(5 if unit == "steering" else 6)
    edge_phases = [0, 1, 0x1FFFFF, 0x200000, 0x3FFFFF, 0x400000, 0x7FFFFF,
                   0x800000, 0xBFFFFF, 0xC00000, 0xFFFFFF]
    phases = edge_phases + [int(p) for p in generator.integers(0, 1 << 24, 3000)]

    for phase in phases:
        radius = peak * 2.0 ** fraction * math.sqrt(generator.uniform())
        angle = generator.uniform(0, 2 * math.pi)
        x = int(math.floor(radius * math.cos(angle)))
        y = int(math.floor(radius * math.sin(angle)))
        got_x, got_y = ddp_model.cordic_rotate(x, y, phase, register_bits, output_bits)
        expected = complex(x, y) * np.exp(2j * np.pi * phase / (1 << 24))
        error = abs(complex(got_x, got_y) - expected)
        assert error <= cordic_tolerance(abs(complex(x, y))), (phase, x, y, error)


@pytest.mark.parametrize("width", [16, 18])
def test_cordic_register_of_plan_before_fix_wraps(width):
    x, y = ddp_model.sample_word(32767, 32767, width)
    with pytest.raises(ddp_model.WrapError):
        ddp_model.cordic_rotate(x, y, 0x200000, width, width)
    monitor = ddp_model.WidthMonitor(width)
    with pytest.raises(ddp_model.WrapError):
        ddp_model.cordic_rotate(x, y, 0x200000, width, width, monitor, "steer_cordic")
    ddp_model.cordic_rotate(x, y, 0x200000, width + 1, width, monitor, "steer_cordic")
    assert monitor.bits["steer_cordic"] == width + 1


# ---------------------------------------------------------------------------
# FFT
# ---------------------------------------------------------------------------

def fft_tolerance(peak):
    """Worst-case FFT error in output LSBs for inputs up to this magnitude.

    Each halving and each twiddle product rounds by at most sqrt(2)/2, and
    an error grows by two through every later pair. The twiddle words are off
    the exact factors by at most delta, on values of at most 2 and 4 times
    the input peak after the first and second pairs.
    """
    scale = 1 << ddp_model.TWIDDLE_SHIFT
    delta = max(abs(complex(c, d) / scale - np.exp(-2j * np.pi * e / 64))
                for e, (c, d) in enumerate(ddp_model.twiddle_table()))
    rounding = math.sqrt(2) / 2
    return (4 * 2 * rounding + 2 * 2 * rounding + rounding
            + delta * (4 * (2 * peak + 1) + 2 * (4 * peak + 4)))


def model_spectrum(column, width):
    real, imag = ddp_model.fft64([int(v.real) for v in column],
                                 [int(v.imag) for v in column], width)
    spectrum = np.zeros(64, dtype=complex)
    for position in range(64):
        spectrum[ddp_model.rev6(position)] = complex(real[position], imag[position])
    return spectrum


def test_fft_against_dft():
    width = 18
    limit = 1 << (width - 1)
    generator = np.random.default_rng(7)
    columns = []
    for _ in range(40):
        columns.append(generator.integers(-limit // 2, limit // 2, 64)
                       + 1j * generator.integers(-limit // 2, limit // 2, 64))
    pulses = np.arange(64)
    for bin_index in (0, 1, 13, 31, 32, 63):
        tone = 0.7 * limit * np.exp(2j * np.pi * bin_index * pulses / 64)
        columns.append(np.round(tone.real) + 1j * np.round(tone.imag))
    columns.append(np.full(64, -limit // 2 * (1 + 1j)))

    for column in columns:
        expected = np.fft.fft(column) / 8
        error = np.abs(model_spectrum(column, width) - expected).max()
        assert error <= fft_tolerance(np.abs(column).max())


def test_fft_impulse_is_exact():
    column = np.zeros(64, dtype=complex)
    column[0] = 8 * (1234 - 567j)
    assert np.array_equal(model_spectrum(column, 18), np.full(64, 1234 - 567j))


def test_fft_wraps_on_words_wider_than_its_input():
    width = 18
    full = (1 << (width - 1)) - 1
    for monitor in (None, ddp_model.WidthMonitor(width - 1)):
        with pytest.raises(ddp_model.WrapError):
            ddp_model.fft64([full] * 64, [full] * 64, width - 1, monitor)
    ddp_model.fft64([full] * 64, [full] * 64, width)


# ---------------------------------------------------------------------------
# Output order and burst
# ---------------------------------------------------------------------------

def test_output_order_is_bit_reversed():
    assert [ddp_model.rev6(p) for p in (0, 1, 2, 3, 32, 63)] == [0, 32, 16, 48, 1, 63]
    pulses = np.arange(64)
    samples = [[None] * 128 for _ in range(64)]
    for column in range(128):
        tone = 3000 * np.exp(2j * np.pi * (column % 64) * pulses / 64)
        for pulse in range(64):
            samples[pulse][column] = (int(round(tone[pulse].real)),
                                      int(round(tone[pulse].imag)))
    beams = ddp_model.process_burst(samples, (0,) * 6, 18)

    assert len(beams) == 128 * 64
    for column in range(128):
        block = beams[column * 64:(column + 1) * 64]
        assert [beam[0] for beam in block] == [ddp_model.rev6(p) for p in range(64)]
        strongest = max(range(64), key=lambda p: block[p][1] ** 2 + block[p][2] ** 2)
        assert strongest == ddp_model.rev6(column % 64)
        assert block[strongest][0] == column % 64


@pytest.mark.parametrize("width", [16, 18])
def test_burst_against_float_reference(width):
    fraction = width - 17
    samples, coefficients = case("scene_a")
    beams = ddp_model.process_burst(samples, coefficients, width)
    s0, s1, s2, r0, r1, r2 = coefficients

    data = np.array(samples, dtype=float)
    burst = data[:, :, 0] + 1j * data[:, :, 1]
    pulses = np.arange(64)
    steering = np.exp(2j * np.pi * ((s0 + s1 * pulses + s2 * pulses ** 2) % (1 << 24))
                      / (1 << 24))
    spectrum = np.fft.fft(burst * steering[:, None], axis=0) / 8

    # Sample and steering errors add over 64 pulses and are divided by 8
    scale = 2.0 ** fraction
    peak_sample = np.abs(burst).max() * scale
    peak_beam = np.abs(spectrum).max() * scale
    sample_rounding = math.sqrt(2) / 2 if fraction < 0 else 0.0
    tolerance = (8 * (sample_rounding + cordic_tolerance(peak_sample + sample_rounding))
                 + fft_tolerance(peak_sample + sample_rounding)
                 + cordic_tolerance(peak_beam)) / scale + 0.5

    worst = 0.0
    for index, (beam_index, beam_i, beam_q) in enumerate(beams):
        column = index // 64
        q = beam_index if beam_index < 32 else beam_index - 64
        phase = (column * (r0 + r1 * q + r2 * q * q)) % (1 << 24)
        value = spectrum[beam_index, column] * np.exp(2j * np.pi * phase / (1 << 24))
        value = complex(np.clip(value.real, -32768, 32767), np.clip(value.imag, -32768, 32767))
        worst = max(worst, abs(complex(beam_i, beam_q) - value))
    assert worst <= tolerance


# ---------------------------------------------------------------------------
# Worst cases and saturation
# ---------------------------------------------------------------------------

def maxima_table(name, monitor):
    lines = [f"{name} at DATA_WIDTH {monitor.width}, in sample LSBs",
             f"{'Point':<34}{'Bits':>5}{'Part':>13}{'Magnitude':>13}"
             f"{'Bound':>10}{'Range':>11}"]
    for key, label, _ in ddp_model.REGISTER_POINTS:
        bound = WIDTH_TABLE[key][1]
        bound = f"{bound:,}" if bound else "-"
        lines.append(f"{label:<34}{monitor.bits[key]:>5}{monitor.part_lsb(key):>13,.2f}"
                     f"{monitor.magnitude_lsb(key):>13,.2f}{bound:>10}"
                     f"{monitor.range_lsb(key):>11,.0f}")
    return "\n".join(lines)


def check_worst_case(monitor):
    assert set(monitor.bits) == set(WIDTH_TABLE)
    for key, label, listed in ddp_model.REGISTER_POINTS:
        extra_bits, bound = WIDTH_TABLE[key]
        assert monitor.bits[key] == monitor.width + extra_bits, label
        assert monitor.peak_part[key] < 1 << (monitor.bits[key] - 1), label
        assert listed == (bound is not None), label
        if listed:
            allowance = ROUNDING_ALLOWANCE[monitor.width]
            assert monitor.magnitude_lsb(key) <= bound * (1 + allowance), label


@pytest.mark.parametrize("width", [16, 18])
@pytest.mark.parametrize("name", WORST_CASES)
def test_worst_case_holds_width_table(name, width, capsys):
    beams, monitor = run_case(name, width)
    with capsys.disabled():
        print("\n" + maxima_table(name, monitor))
    check_worst_case(monitor)
    assert monitor.part_lsb("steer_cordic") > 76000
    assert monitor.part_lsb("pair3_bf2ii") > 741000
    assert monitor.part_lsb("range_cordic") > 610000


@pytest.mark.parametrize("width", [17, 19, 20])
def test_worst_cases_at_other_widths(width):
    for name in WORST_CASES:
        beams, monitor = run_case(name, width)
        check_worst_case(monitor)


@pytest.mark.parametrize("width", [16, 18])
def test_saturate_case_saturates(width, capsys):
    beams, monitor = run_case("saturate", width)
    with capsys.disabled():
        print(f"\nsaturate at DATA_WIDTH {width}: {monitor.saturated_high} parts high, "
              f"{monitor.saturated_low} low of {2 * monitor.outputs}")
    assert monitor.saturated_high > 0
    assert monitor.saturated_low > 0
    parts_i = [beam[1] for beam in beams]
    parts_q = [beam[2] for beam in beams]
    for parts in (parts_i, parts_q):
        assert 32767 in parts
        assert -32768 in parts
    assert monitor.saturated_high + monitor.saturated_low < len(beams)


# ---------------------------------------------------------------------------
# Second transcription of the data path
# ---------------------------------------------------------------------------

# The data path is written again below from the specification (sections 2.4
# to 2.7) with numpy integer arrays, sharing no code or table with the model.

def rhe_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1)) - 1 + ((values >> shift) & 1)) >> shift


def cordic_array(x, y, phase):
    angles = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(16)]
    quadrant = phase >> 22
    choices = [quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3]
    x, y = np.select(choices, [x, -y, -x, y]), np.select(choices, [y, x, -y, -x])
    z = phase & ((1 << 22) - 1)
    for i, angle in enumerate(angles):
        d = np.where(z >= 0, 1, -1)
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * angle
    return rhe_array(x * 39797, 16), rhe_array(y * 39797, 16)


def fft_array(real, imag):
    """Columns along axis 1, pulses along axis 0, output in position order."""
    columns = real.shape[1]
    for span in (64, 16, 4):
        shape = (64 // span, 2, 2, span // 4, columns)
        real = real.reshape(shape)
        imag = imag.reshape(shape)

        real = np.concatenate([real[:, :1] + real[:, 1:], real[:, :1] - real[:, 1:]], axis=1)
        imag = np.concatenate([imag[:, :1] + imag[:, 1:], imag[:, :1] - imag[:, 1:]], axis=1)

        b_real = real[:, :, 1:].copy()
        b_imag = imag[:, :, 1:].copy()
        b_real[:, 1], b_imag[:, 1] = imag[:, 1, 1:], -real[:, 1, 1:]
        real = np.concatenate([real[:, :, :1] + b_real, real[:, :, :1] - b_real], axis=2)
        imag = np.concatenate([imag[:, :, :1] + b_imag, imag[:, :, :1] - b_imag], axis=2)

        real = rhe_array(real, 1)
        imag = rhe_array(imag, 1)

        if span > 4:
            half = np.arange(2).reshape(1, 2, 1, 1, 1)
            quarter = np.arange(2).reshape(1, 1, 2, 1, 1)
            index = np.arange(span // 4).reshape(1, 1, 1, -1, 1)
            exponent = (64 // span) * index * (2 * quarter + half)
            c = np.round(np.cos(2 * np.pi * exponent / 64) * (1 << 14)).astype(np.int64)
            d = np.round(-np.sin(2 * np.pi * exponent / 64) * (1 << 14)).astype(np.int64)
            real, imag = (rhe_array(real * c - imag * d, 14),
                          rhe_array(real * d + imag * c, 14))
        real = real.reshape(64, columns)
        imag = imag.reshape(64, columns)
    return real, imag


def transcribed_burst(samples, coefficients, width):
    """Beams (index, I, Q) in output order, as integer arrays."""
    fraction = width - 17
    s0, s1, s2, r0, r1, r2 = (int(value) for value in coefficients)
    data = np.asarray(samples, dtype=np.int64)
    pulses = np.arange(64, dtype=np.int64).reshape(64, 1)
    steering = (s0 + s1 * pulses + s2 * pulses * pulses) % (1 << 24) + np.zeros((1, 128), np.int64)
    if fraction >= 0:
        words = data << fraction
    else:
        words = rhe_array(data, -fraction)
    real, imag = cordic_array(words[:, :, 0], words[:, :, 1], steering)

    real, imag = fft_array(real, imag)

    beam = np.array([int(f"{p:06b}"[::-1], 2) for p in range(64)], dtype=np.int64)
    q = np.where(beam < 32, beam, beam - 64).reshape(64, 1)
    column = np.arange(128, dtype=np.int64).reshape(1, 128)
    phase = (column * (r0 + r1 * q + r2 * q * q)) % (1 << 24)
    real, imag = cordic_array(real, imag, phase)
    if fraction >= 0:
        real, imag = rhe_array(real, fraction), rhe_array(imag, fraction)
    else:
        real, imag = real << -fraction, imag << -fraction
    real = np.clip(real, -32768, 32767)
    imag = np.clip(imag, -32768, 32767)
    index = np.broadcast_to(beam.reshape(64, 1), (64, 128))
    return index.T.reshape(-1), real.T.reshape(-1), imag.T.reshape(-1)


def read_words(path):
    words = np.array([int(line, 16) for line in path.read_text().splitlines()[1:]],
                     dtype=np.int64)
    high = words >> 16
    low = words & 0xFFFF
    return np.where(high >= 0x8000, high - 0x10000, high), np.where(low >= 0x8000, low - 0x10000, low)


def test_committed_cases_match_transcription():
    width = committed_width()
    names = sorted(path.name[:-len(".coef.hex")] for path in CASES_FOLDER.glob("*.coef.hex"))
    assert len(names) == 8
    for name in names:
        coefficients = [int(line, 16) for line in
                        (CASES_FOLDER / f"{name}.coef.hex").read_text().splitlines()[1:]]
        sample_i, sample_q = read_words(CASES_FOLDER / f"{name}.in.hex")
        samples = np.stack([sample_i.reshape(64, 128), sample_q.reshape(64, 128)], axis=2)
        _, beam_i, beam_q = transcribed_burst(samples, coefficients, width)
        out_i, out_q = read_words(CASES_FOLDER / f"{name}.out.hex")
        assert np.array_equal(beam_i, out_i), name
        assert np.array_equal(beam_q, out_q), name


@pytest.mark.parametrize("width", [16, 17, 18, 19, 20])
def test_model_matches_transcription(width):
    samples, coefficients = case("random_full")
    beams = np.array(ddp_model.process_burst(samples, coefficients, width))
    index, beam_i, beam_q = transcribed_burst(samples, coefficients, width)
    assert np.array_equal(beams[:, 0], index)
    assert np.array_equal(beams[:, 1], beam_i)
    assert np.array_equal(beams[:, 2], beam_q)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def committed_width():
    header = (CASES_FOLDER / "scene_a.coef.hex").read_text().splitlines()[0]
    return int(header.split("DATA_WIDTH ")[1].split(")")[0])


def test_case_files_have_their_format():
    for name, samples, coefficients in make_cases.build_cases():
        for suffix, count, digits in (("coef", 6, 6), ("in", 8192, 8), ("out", 8192, 8)):
            lines = (CASES_FOLDER / f"{name}.{suffix}.hex").read_text().splitlines()
            assert lines[0].startswith("// Generated by model/make_cases.py")
            assert len(lines) == count + 1
            for line in lines[1:]:
                assert len(line) == digits
                int(line, 16)
        words = (CASES_FOLDER / f"{name}.in.hex").read_text().splitlines()[1:]
        assert words[129] == make_cases.word32(*samples[1][1])
        assert words[-1] == make_cases.word32(*samples[63][127])


def test_committed_cases_match_generation(tmp_path):
    assert committed_width() == make_cases.DEFAULT_WIDTH
    make_cases.main(["--output", str(tmp_path)])
    fresh = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES_FOLDER.glob("*.hex"))
    assert fresh == committed
    assert len(fresh) == 24
    for file_name in fresh:
        assert (tmp_path / file_name).read_bytes() == (CASES_FOLDER / file_name).read_bytes(), \
            file_name
