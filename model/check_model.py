import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chitina_model as model
import stimulus


WIDTH = 14
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(15))
PHASE_LSB_PER_TURN = 1 << 16
FIT_LSB_PER_TURN = 1 << 24


class Checks:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")

    def run(self, name, function, *arguments):
        try:
            function(self, name, *arguments)
        except Exception as error:
            self.report(name, False, f"{type(error).__name__}: {error}")


def turn_error(measured, expected):
    return (measured - expected + 0.5) % 1.0 - 0.5


def bin_of_position():
    return [model.bitrev(p, 9) for p in range(model.FRAME_LENGTH)]


# FFT AGAINST NUMPY

def check_fft(checks, name, samples, limit):
    twiddles = model.twiddle_table()
    outputs, overflow = model.fft(samples, 0x1FF, WIDTH, twiddles)
    reference = np.fft.fft(np.array(samples, dtype=float)) / 512
    worst = 0.0
    for position, bin_index in enumerate(bin_of_position()):
        real, imag = outputs[position]
        worst = max(worst, abs(real - reference[bin_index].real), abs(imag - reference[bin_index].imag))
    checks.report(name, worst <= limit and not overflow,
                  f"worst error {worst:.2f} LSB over 512 bins (limit {limit}), saturation {overflow}")


# CORDIC AGAINST ATAN2 AND ABS

def random_vectors(count, seed):
    rng = np.random.RandomState(seed)
    return [tuple(int(v) for v in pair) for pair in rng.randint(-8191, 8192, (count, 2))]


def check_vectoring(checks, name, vectors):
    worst_phase = 0.0
    worst_magnitude = 0.0
    failures = 0
    for real, imag in vectors:
        length = math.hypot(real, imag)
        if length == 0:
            continue
        phase, magnitude = model.cordic_vector(real, imag, WIDTH)
        phase_error = abs(turn_error(phase / PHASE_LSB_PER_TURN,
                                     math.atan2(imag, real) / (2 * math.pi))) * PHASE_LSB_PER_TURN
        magnitude_error = abs(magnitude - CORDIC_GAIN * length)

        # Up to 15 LSB of truncation stay in y, so the angle limit grows as 1/length.
        phase_limit = 4 + 24000 / length
        if phase_error > phase_limit or magnitude_error > 4:
            failures += 1
        if length >= 2048:
            worst_phase = max(worst_phase, phase_error)
        worst_magnitude = max(worst_magnitude, magnitude_error)
    checks.report(name, failures == 0,
                  f"{len(vectors)} vectors, worst phase error {worst_phase:.2f} LSB of 2^-16 turn above 2048, "
                  f"worst magnitude error {worst_magnitude:.2f} LSB (limits 4 + 24000/|v| and 4), {failures} outside")


def check_rotation(checks, name, vectors, seed):
    rng = np.random.RandomState(seed)
    worst = 0.0
    for real, imag in vectors:
        theta = int(rng.randint(0, 1 << 16))
        x, y = model.cordic_rotate(real, imag, theta, WIDTH)
        in_phase, quadrature = model.remove_gain(x, y)
        angle = 2 * math.pi * theta / PHASE_LSB_PER_TURN
        expected_i = real * math.cos(angle) - imag * math.sin(angle)
        expected_q = real * math.sin(angle) + imag * math.cos(angle)
        worst = max(worst, abs(in_phase - expected_i), abs(quadrature - expected_q))
    checks.report(name, worst <= 5, f"{len(vectors)} vectors, worst I/Q error {worst:.2f} LSB (limit 5)")


# FIT ON SYNTHETIC BURSTS

def run_block(frames, window_table, config):
    block = model.Block(config, window_table, model.twiddle_table())
    return block, block.run(frames)


def fit_turns(result):
    return result.fit_offset / FIT_LSB_PER_TURN, result.fit_spacing / FIT_LSB_PER_TURN


def check_fit_recovery(checks, name, window_table, delay, offset, fft_scale):
    rng = np.random.RandomState(21)
    frames = [model.Frame(stimulus.burst(offset, delay, 3000, noise=2.0, rng=rng)) for _ in range(8)]
    config = model.Config(fft_scale=fft_scale, seed_offset=round(0.9 * offset * FIT_LSB_PER_TURN),
                          seed_spacing=-round(delay) * (FIT_LSB_PER_TURN // 512))
    _, results = run_block(frames, window_table, config)
    fitted_offset, fitted_spacing = fit_turns(results[-1])
    offset_error = turn_error(fitted_offset, offset)
    spacing_error = fitted_spacing + delay / 512
    good = all(result.status == model.FIT for result in results)
    good = good and abs(offset_error) < 0.002 and abs(spacing_error) < 2e-5
    checks.report(name, good,
                  f"offset {fitted_offset:+.5f} turn for {offset:+.5f}, spacing {fitted_spacing * 512:+.4f}/512 "
                  f"for {-delay:+.4f}/512 (limits 0.002 turn, 2e-5 turn per line)")


def check_drift_through_turns(checks, name):
    # With FORGET = 1 the sums weigh past frames 1/2, 1/4 and so on, a lag of one frame
    # once the first six frames have filled them.
    rng = np.random.RandomState(22)
    start, drift, count, delay = 0.30, 0.03, 45, 20
    frames = [model.Frame(stimulus.burst(start + drift * j, delay, 2500, noise=2.0, rng=rng))
              for j in range(count)]
    config = model.Config(fft_scale=0, forget=1, seed_offset=round(start * FIT_LSB_PER_TURN),
                          seed_spacing=-delay * (FIT_LSB_PER_TURN // 512))
    block, results = run_block(frames, model.flat_window(), config)
    worst = 0.0
    for j, result in enumerate(results[6:], start=6):
        if result.status != model.FIT:
            worst = 1.0
            continue
        worst = max(worst, abs(turn_error(fit_turns(result)[0], start + drift * (j - 1))))
    final_offset = start + drift * (count - 2)
    expected_turns = math.floor(final_offset + 0.5)
    good = worst < 0.005 and block.fit.turns_offset == expected_turns
    checks.report(name, good,
                  f"offset {start} to {start + drift * (count - 1):.2f} turn over {count} frames, worst error "
                  f"{worst:.4f} turn from frame 6 (limit 0.005), offset turn counter {block.fit.turns_offset} "
                  f"(expected {expected_turns})")


def check_dc_offset(checks, name):
    rng = np.random.RandomState(23)
    offset, delay, dc = 0.31, 12, 40
    clean = [stimulus.burst(offset, delay, 2000, noise=1.0, rng=rng) for _ in range(6)]
    shifted = [[sample + dc for sample in samples] for samples in clean]
    config = model.Config(fft_scale=0x100, seed_offset=round(offset * FIT_LSB_PER_TURN),
                          seed_spacing=-delay * (FIT_LSB_PER_TURN // 512))
    _, clean_results = run_block([model.Frame(samples) for samples in clean], model.flat_window(), config)
    _, shifted_results = run_block([model.Frame(samples) for samples in shifted], model.flat_window(), config)
    line_zero = shifted_results[-1].measured[0]
    clean_offset = fit_turns(clean_results[-1])[0]
    shifted_offset = fit_turns(shifted_results[-1])[0]
    good = (line_zero.weight == 0 and line_zero.magnitude > 8000
            and abs(turn_error(shifted_offset, offset)) < 0.002
            and abs(turn_error(shifted_offset, clean_offset)) < 1e-4)
    checks.report(name, good,
                  f"DC of {dc} codes gives line 0 magnitude {line_zero.magnitude} at weight {line_zero.weight}, "
                  f"offset {shifted_offset:+.5f} turn with DC, {clean_offset:+.5f} without, {offset} true")


def check_dark_decay(checks, name, forget):
    rng = np.random.RandomState(24)
    frames = [model.Frame(stimulus.burst(0.2, 30, 3000, noise=2.0, rng=rng)) for _ in range(4)]
    config = model.Config(fft_scale=0x100, forget=forget, seed_offset=round(0.2 * FIT_LSB_PER_TURN),
                          seed_spacing=-30 * (FIT_LSB_PER_TURN // 512))
    block, _ = run_block(frames, model.flat_window(), config)
    start = list(block.fit.sums)
    signs = [total > 0 for total in start]
    dark_frames = 0
    sign_kept = True
    while any(block.fit.sums) and dark_frames < 100000:
        block.fit.merge([0] * 5, block.fit.prediction(), forget, config.min_weight)
        dark_frames += 1
        sign_kept &= all(total == 0 or (total > 0) == sign for total, sign in zip(block.fit.sums, signs))
    checks.report(name, not any(block.fit.sums) and sign_kept,
                  f"sums from up to {max(abs(total) for total in start).bit_length()} bits reach exactly zero "
                  f"after {dark_frames} dark frames, signs kept {sign_kept}")


# LINE ACCURACY AT FFT_SCALE = 0

def check_impulse_lines(checks, name, position, fft_scale, amplitude, limit):
    samples = stimulus.impulse([position], [amplitude])
    outputs, overflow = model.fft(samples, fft_scale, WIDTH, model.twiddle_table())
    lines = model.select_lines(outputs)
    scale = 2.0 ** -bin(fft_scale).count("1")
    worst = 0.0
    for k, (real, imag) in enumerate(lines):
        expected = amplitude * scale * np.exp(-2j * np.pi * k * position / 512)
        worst = max(worst, abs(real - expected.real), abs(imag - expected.imag))
    height = max(math.hypot(real, imag) for real, imag in lines)
    checks.report(name, worst <= limit and not overflow,
                  f"one sample of {amplitude} codes at position {position}, FFT_SCALE 0x{fft_scale:03x}: "
                  f"lines {height:.0f} LSB high, worst error {worst:.2f} LSB (limit {limit})")


def check_burst_lines(checks, name):
    rng = np.random.RandomState(25)
    samples = stimulus.burst(0.15, 250, 1400, noise=1.0, rng=rng)
    windowed = model.window(samples, model.hann_window(), WIDTH)
    outputs, overflow = model.fft(windowed, 0, WIDTH, model.twiddle_table())
    lines = model.select_lines(outputs)
    reference = np.fft.fft(np.array(windowed, dtype=float))
    errors = [abs(complex(real, imag) - reference[k]) for k, (real, imag) in enumerate(lines)]
    worst = max(errors)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    height = max(math.hypot(real, imag) for real, imag in lines)
    total = sum(abs(value) for value in windowed)
    checks.report(name, worst <= 12 and rms <= 5 and not overflow and total < 1 << (WIDTH - 1),
                  f"Hann-windowed burst summing to {total} codes, lines up to {height:.0f} LSB, error "
                  f"{rms:.2f} LSB rms and {worst:.2f} LSB worst against the floating-point transform "
                  f"(limits 5 and 12)")


# MAIN

def inject(assignment):
    name, value = assignment.split("=")
    if not isinstance(getattr(model, name, None), int):
        raise SystemExit(f"no integer constant {name} in the model")
    setattr(model, name, int(value, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-constant", metavar="NAME=VALUE",
                        help="replace a model constant, to see the checks fail")
    arguments = parser.parse_args()
    if arguments.inject_constant:
        inject(arguments.inject_constant)

    checks = Checks()
    rng = np.random.RandomState(1)
    n = np.arange(512)

    # transform
    for seed in (1, 2, 3):
        samples = [int(v) for v in np.random.RandomState(seed).randint(-8192, 8192, 512)]
        checks.run(f"fft random full scale {seed}", check_fft, samples, 4)
    for k, phase in ((1, 0.0), (37, 0.3), (128, 0.1), (255, 0.7)):
        samples = stimulus.to_codes(8000 * np.cos(2 * np.pi * (k * n / 512 + phase)))
        checks.run(f"fft tone bin {k}", check_fft, samples, 4)
    checks.run("fft burst", check_fft, stimulus.burst(0.2, 100, 8000, noise=3.0, rng=rng), 4)

    # CORDIC
    vectors = random_vectors(20000, 4)
    vectors += [(8191, 0), (-8192, 0), (0, 8191), (0, -8192), (-8192, -8192), (8191, 8191), (-1, 0), (0, -1)]
    checks.run("cordic vectoring", check_vectoring, vectors)
    checks.run("cordic rotation and gain removal", check_rotation, vectors, 5)

    # fit
    checks.run("fit flat window", check_fit_recovery, model.flat_window(), 37.0, 0.23, 0x100)
    checks.run("fit Hann window", check_fit_recovery, model.hann_window(), 250.0, -0.41, 0x100)
    checks.run("fit fractional delay", check_fit_recovery, model.flat_window(), 100.3, 0.37, 0x000)
    checks.run("fit offset drifting through a turn", check_drift_through_turns)
    checks.run("fit with converter DC offset", check_dc_offset)
    for forget in (1, 4, 7):
        checks.run(f"dark decay FORGET {forget}", check_dark_decay, forget)

    # line accuracy
    for position in (0, 1, 97, 256, 300, 511):
        checks.run(f"line accuracy impulse {position}", check_impulse_lines, position, 0x000, 8191, 3)
    checks.run("line height impulse at reset FFT_SCALE", check_impulse_lines, 77, 0x1FF, 8191, 2)
    checks.run("line accuracy burst", check_burst_lines)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
