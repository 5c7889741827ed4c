#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py  Burst test cases for the testbench
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

import ddp_model

DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE_MAX = 32767
FULL_SCALE_MIN = -32768
EIGHTH_TURN = 0x200000
DEFAULT_WIDTH = ddp_model.DEFAULT_WIDTH


def clip16(value):
    return max(FULL_SCALE_MIN, min(FULL_SCALE_MAX, value))


def turns_to_phase(turns):
    return round(turns * (1 << ddp_model.PHASE_BITS)) & ddp_model.PHASE_MASK


def constant_burst(sample_i, sample_q):
    line = [(sample_i, sample_q)] * ddp_model.SAMPLES
    return [list(line) for _ in range(ddp_model.PULSES)]


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

def scene_burst(seed, targets, noise_sigma):
    """Point targets as tones in sample and pulse, plus Gaussian noise.

    Each target is (amplitude, range frequency in cycles per sample,
    Doppler frequency in cycles per pulse, Doppler rate in cycles per
    pulse squared, start phase in turns).
    """
    generator = random.Random(seed)
    burst = []
    for pulse in range(ddp_model.PULSES):
        line = []
        for sample in range(ddp_model.SAMPLES):
            real = generator.gauss(0.0, noise_sigma)
            imag = generator.gauss(0.0, noise_sigma)
            for amplitude, range_frequency, doppler, rate, start in targets:
                turns = (start + range_frequency * sample + doppler * pulse
                         + rate * pulse * pulse)
                angle = 2 * math.pi * turns
                real += amplitude * math.cos(angle)
                imag += amplitude * math.sin(angle)
            line.append((clip16(round(real)), clip16(round(imag))))
        burst.append(line)
    return burst


def orbit_coefficients(offset, centroid, rate, range_offset, range_linear,
                       range_quadratic):
    """Coefficients that undo a Doppler centroid and rate, in turns."""
    return (turns_to_phase(offset),
            turns_to_phase(-centroid),
            turns_to_phase(-rate),
            turns_to_phase(range_offset),
            turns_to_phase(range_linear),
            turns_to_phase(range_quadratic))


SCENE_A_TARGETS = (
    (2600.0, 0.118, 0.0830, 0.00042, 0.13),
    (1700.0, 0.305, 0.0158, 0.00041, 0.71),
    (1100.0, -0.212, 0.2018, 0.00043, 0.42),
)

SCENE_B_TARGETS = (
    (2200.0, -0.061, -0.1460, -0.00036, 0.05),
    (2000.0, 0.247, -0.0960, -0.00035, 0.58),
    (1300.0, 0.402, -0.2360, -0.00037, 0.27),
    (800.0, -0.333, 0.0240, -0.00034, 0.90),
)

SATURATE_TONES = (
    (7000.0, 0.031, 3 / 64, 0.0, 0.10),
    (5200.0, -0.047, -9 / 64, 0.0, 0.35),
    (3000.0, 0.072, 20 / 64, 0.0, 0.80),
)


# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------

def build_cases():
    """Return [(name, samples, coefficients)] for every case."""
    cases = []

    scene_a = scene_burst(0x5CE4A, SCENE_A_TARGETS, 520.0)
    cases.append(("scene_a", scene_a,
                  orbit_coefficients(0.371, 0.0830, 0.00042,
                                     0.00291, -0.000173, 0.0000041)))
    cases.append(("scene_b", scene_burst(0x5CE4B, SCENE_B_TARGETS, 610.0),
                  orbit_coefficients(0.842, -0.1460, -0.00036,
                                     -0.00412, 0.000226, -0.0000057)))

    # Worst cases of the width table
    worst_steering = (EIGHTH_TURN, 0, 0, 0, 0, 0)
    cases.append(("fullscale_pos", constant_burst(FULL_SCALE_MAX, FULL_SCALE_MAX),
                  worst_steering))
    cases.append(("fullscale_neg", constant_burst(FULL_SCALE_MIN, FULL_SCALE_MIN),
                  worst_steering))
    cases.append(("column_equal", constant_burst(FULL_SCALE_MIN, FULL_SCALE_MIN),
                  (EIGHTH_TURN, 0, 0, EIGHTH_TURN, 0, 0)))

    # S1 of a quarter of a bin spacing keeps the tones off the bin centres
    cases.append(("saturate", scene_burst(0x5A7, SATURATE_TONES, 0.0),
                  (0x155555, 0x010000, 0, 0x012345, 0x000400, 0x000010)))

    generator = random.Random(0xF011)
    random_burst = [[(generator.getrandbits(16) - 32768, generator.getrandbits(16) - 32768)
                     for _ in range(ddp_model.SAMPLES)]
                    for _ in range(ddp_model.PULSES)]
    random_coefficients = tuple(generator.getrandbits(24) for _ in range(6))
    cases.append(("random_full", random_burst, random_coefficients))

    # A core reset clears the active coefficients
    cases.append(("scene_a_zero", scene_a, (0, 0, 0, 0, 0, 0)))
    return cases


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def word32(real, imag):
    return f"{((real & 0xFFFF) << 16) | (imag & 0xFFFF):08x}"


def case_texts(name, samples, coefficients, width):
    """Return {file name: text} for one case."""
    header = (f"// Generated by model/make_cases.py (DATA_WIDTH {width}), "
              f"case {name}. Do not edit.\n")
    beams = ddp_model.process_burst(samples, coefficients, width)

    coef_lines = [f"{value & ddp_model.PHASE_MASK:06x}" for value in coefficients]
    in_lines = [word32(*samples[pulse][sample])
                for pulse in range(ddp_model.PULSES)
                for sample in range(ddp_model.SAMPLES)]
    out_lines = [word32(beam_i, beam_q) for _, beam_i, beam_q in beams]

    return {
        f"{name}.coef.hex": header + "\n".join(coef_lines) + "\n",
        f"{name}.in.hex": header + "\n".join(in_lines) + "\n",
        f"{name}.out.hex": header + "\n".join(out_lines) + "\n",
    }


def write_cases(output, width):
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)
    written = []
    for name, samples, coefficients in build_cases():
        for file_name, text in case_texts(name, samples, coefficients, width).items():
            (output / file_name).write_text(text)
            written.append(file_name)
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the burst test cases.")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH,
                        choices=range(ddp_model.MIN_WIDTH, ddp_model.MAX_WIDTH + 1),
                        help=f"DATA_WIDTH (default {DEFAULT_WIDTH})")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT,
                        help="case folder (default tests/cases)")
    arguments = parser.parse_args(argv)
    written = write_cases(arguments.output, arguments.width)
    print(f"{len(written)} files written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
