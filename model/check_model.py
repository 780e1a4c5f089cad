# ==============================================================================
# check_model.py    Fixed-point model against floating point
# ==============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmc_model as model

# ==============================================================================
# Tolerances
# ==============================================================================

FFT_MAX_ERROR     = 6.0     # LSB per component of any bin
FFT_RMS_ERROR     = 1.5     # LSB, complex, over the 256 bins of one frame
FFT_MEAN_ERROR    = 1.0     # LSB per component, mean over the bins of one frame
CORDIC_ERROR      = 6.0     # 2^-16 turn, for |D| of at least 4096
CONVERGENCE_ERROR = 4.0     # LSB of Q2.14 after two epochs with a step of 1

FAULTS = ("twiddle-sign", "reciprocal", "cordic-sign", "window")

# ==============================================================================
# Fault injection
# ==============================================================================

def faulty_tables(fault):
    twiddle = model.TWIDDLE
    angles = model.CORDIC_ANGLES
    if fault == "twiddle-sign":
        twiddle = (twiddle[0], [-w for w in twiddle[1]])
    if fault == "reciprocal":
        model.RECIPROCAL[:] = [(1 << 25) // m for m in range(256, 512)]
    if fault == "cordic-sign":
        angles = tuple(-a for a in angles)
    if fault == "window":
        model.HANN[:] = [32767 - w for w in model.HANN]
    return twiddle, angles

# ==============================================================================
# Stimulus
# ==============================================================================

def test_frames(rng, count):
    n = np.arange(model.POINTS)
    for trial in range(count):
        kind = trial % 4
        if kind == 0:
            real = rng.integers(-2048, 2048, model.POINTS)
            imaginary = rng.integers(-2048, 2048, model.POINTS)
        elif kind == 1:
            tone = 2047 * np.exp(1j * (2 * np.pi * rng.integers(0, 256) * n / 256 + rng.uniform(0, 2 * np.pi)))
            real = np.clip(np.floor(tone.real + 0.5), -2048, 2047)
            imaginary = np.clip(np.floor(tone.imag + 0.5), -2048, 2047)
        elif kind == 2:
            real = rng.choice([-2048, 2047], model.POINTS)
            imaginary = rng.choice([-2048, 2047], model.POINTS)
        else:
            real = rng.integers(-40, 40, model.POINTS)
            imaginary = rng.integers(-40, 40, model.POINTS)
        yield real.astype(np.int64), imaginary.astype(np.int64)

# ==============================================================================
# Checks
# ==============================================================================

def check_tables():
    misses = []
    for n, w in enumerate(model.HANN):
        if abs(w - 32767 * (1 - math.cos(2 * math.pi * n / 256)) / 2) > 0.5 + 1e-9:
            misses.append(f"window {n}: {w}")
    for t in range(128):
        if abs(model.TWIDDLE[0][t] - 16384 * math.cos(2 * math.pi * t / 256)) > 0.5 \
                or abs(model.TWIDDLE[1][t] + 16384 * math.sin(2 * math.pi * t / 256)) > 0.5:
            misses.append(f"twiddle {t}")
    for m, r in zip(range(256, 512), model.RECIPROCAL):
        if abs(r - 2 ** 24 / m) >= 1 or r >= 1 << 17:
            misses.append(f"reciprocal {m}: {r}")
    return misses


def check_fft(rng, twiddle):
    misses = []
    worst = [0.0, 0.0, 0.0]
    for trial, (real, imaginary) in enumerate(test_frames(rng, 200)):
        x_real, x_imaginary = model.window(real, imaginary)
        bins_real, bins_imaginary = model.fft256(x_real, x_imaginary, twiddle)
        reference = np.fft.fft(x_real + 1j * x_imaginary) / 256
        error = bins_real + 1j * bins_imaginary - reference

        largest = max(np.abs(error.real).max(), np.abs(error.imag).max())
        rms = math.sqrt(np.mean(np.abs(error) ** 2))
        mean = max(abs(error.real.mean()), abs(error.imag.mean()))
        worst = [max(worst[0], largest), max(worst[1], rms), max(worst[2], mean)]
        if largest > FFT_MAX_ERROR or rms > FFT_RMS_ERROR or mean > FFT_MEAN_ERROR:
            misses.append(f"frame {trial}: max {largest:.2f}, rms {rms:.2f}, mean {mean:.2f}")

        # pruned pass 8 against the full pass
        passes_real, passes_imaginary = model.fft_passes(x_real, x_imaginary, range(1, 8), twiddle)
        pruned = model.final_pass_pruned(passes_real, passes_imaginary, True, True, twiddle)
        lower = slice(model.LOWER_FIRST, model.LOWER_FIRST + model.BINS)
        upper = slice(model.UPPER_FIRST, model.UPPER_FIRST + model.BINS)
        if not (np.array_equal(pruned["lower"][0], bins_real[lower])
                and np.array_equal(pruned["lower"][1], bins_imaginary[lower])
                and np.array_equal(pruned["upper"][0], bins_real[upper])
                and np.array_equal(pruned["upper"][1], bins_imaginary[upper])):
            misses.append(f"frame {trial}: pruned pass 8 differs from the full pass")
    print(f"  fft worst: max {worst[0]:.2f}, rms {worst[1]:.2f}, mean {worst[2]:.2f} LSB")
    return misses


def step_bound(t_float, step_shift, magnitude_sum, power_sum, sets):
    """Error bound of one step component in LSB"""
    mu = 2.0 ** -step_shift
    rounding = math.sqrt(2) * (magnitude_sum + 512 * sets) / power_sum
    return mu * 16384 * rounding + abs(t_float) * (2 ** -8 + 2 ** -15 + 512 * sets / power_sum) + 1.5


def check_step(rng):
    misses = []
    checked = 0
    for trial in range(3000):
        sets = int(rng.integers(1, 9))
        step_shift = int(rng.integers(0, 6))
        scale = 2.0 ** rng.uniform(6, 14.5)
        lower = rng.normal(0, scale, (sets, 2)).round().clip(-32768, 32767).astype(int).tolist()
        upper = rng.normal(0, scale, (sets, 2)).round().clip(-32768, 32767).astype(int).tolist()
        coefficient = tuple(int(v) for v in rng.integers(-24000, 24000, 2))

        power = real_sum = imaginary_sum = 0
        error_sum = 0j
        power_float = magnitude_sum = 0.0
        c = complex(*coefficient) / 16384
        for s in range(sets):
            g_power, g_real, g_imaginary = model.lane_terms(tuple(lower[s]), tuple(upper[s]), coefficient)
            power += g_power
            real_sum += g_real
            imaginary_sum += g_imaginary
            l = complex(*lower[s])
            u = complex(*upper[s])
            e = l - c * u
            e = complex(max(-32768, min(32767, e.real)), max(-32768, min(32767, e.imag)))
            error_sum += e * u.conjugate()
            power_float += abs(u) ** 2
            magnitude_sum += abs(u)
        if power == 0 or power_float < 512 * 8 * sets:
            continue

        t_float = 2.0 ** -step_shift * error_sum / power_float * 16384
        fixed = model.nlms_step(power, real_sum, imaginary_sum, coefficient, step_shift)
        expected = complex(*coefficient) + t_float
        if max(abs(expected.real), abs(expected.imag)) > 32000:
            continue
        checked += 1
        for part, got, want, t in ((0, fixed[0], expected.real, t_float.real), (1, fixed[1], expected.imag, t_float.imag)):
            bound = step_bound(t, step_shift, magnitude_sum, power_float, sets)
            if abs(got - want) > bound:
                misses.append(f"trial {trial} part {part}: {got} against {want:.2f}, bound {bound:.2f}")
    if checked < 1000:
        misses.append(f"only {checked} steps checked")
    return misses


def check_cordic(rng, angles):
    misses = []
    for trial in range(5000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(4096, 2 ** 20)
        x = int(radius * math.cos(angle))
        y = int(radius * math.sin(angle))
        z = model.cordic_angle(x, y, angles)
        error = (z - math.atan2(y, x) / (2 * math.pi) * 65536 + 32768) % 65536 - 32768
        if abs(error) > CORDIC_ERROR:
            misses.append(f"({x}, {y}): angle {z}, error {error:.2f}")
    return misses


def check_delay(rng, angles):
    misses = []
    for trial in range(500):
        delay = rng.uniform(-60, 60)
        gain = rng.uniform(0.3, 1.9) * np.exp(1j * rng.uniform(-math.pi, math.pi))
        coefficients = []
        for i in range(model.BINS):
            c = 16384 * gain * np.exp(-2j * math.pi * delay * i / 256)
            coefficients.append((int(math.floor(c.real + 0.5)), int(math.floor(c.imag + 0.5))))
        d_real, d_imaginary = model.phase_step_sum(coefficients)
        got = model.signed(-model.cordic_angle(d_real, d_imaginary, angles), 16)

        # 31 truncated terms move D by up to 31 LSB in each component
        bound = CORDIC_ERROR + 65536 / (2 * math.pi) * 31 * math.sqrt(2) / math.hypot(d_real, d_imaginary)
        if abs(got - 256 * delay) > bound:
            misses.append(f"delay {256 * delay:.1f}: got {got}, bound {bound:.1f}")
    return misses


def tone_set(rng, gains, amplitude):
    """Set with one tone per region and l = gain * u"""
    n = np.arange(model.POINTS)
    spectra = [np.zeros(model.POINTS, complex) for _ in range(model.BANDS)]
    for region, gain in enumerate(gains):
        i = 8 + 8 * region
        tone = amplitude * np.exp(1j * rng.uniform(0, 2 * math.pi))
        spectra[region] += gain * tone * np.exp(2j * math.pi * (model.LOWER_FIRST + i) * n / 256)
        spectra[region + 1] += tone * np.exp(2j * math.pi * (model.UPPER_FIRST + i) * n / 256)
    frames = []
    for spectrum in spectra:
        real = np.clip(np.floor(spectrum.real + 0.5), -2048, 2047)
        imaginary = np.clip(np.floor(spectrum.imag + 0.5), -2048, 2047)
        frames.append(model.sample_words(real, imaginary))
    return frames


def check_convergence(rng, twiddle):
    misses = []
    gains = (0.8 * np.exp(0.6j), 1.2 * np.exp(-2.1j), 0.95 * np.exp(2.9j))
    block = model.Bmc()
    block.write(model.ADDRESS_STEP, 0)
    block.write(model.ADDRESS_EPOCH_LENGTH, 3)
    for s in range(8):
        block.run_set(tone_set(rng, gains, 900), twiddle)
    for region, gain in enumerate(gains):
        got = complex(*block.coefficient(32 * region + 8 + 8 * region))
        error = got - 16384 * gain
        if max(abs(error.real), abs(error.imag)) > CONVERGENCE_ERROR:
            misses.append(f"region {region}: {got} against {16384 * gain:.1f}")
    return misses

# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, default=os.environ.get("BMC_MODEL_FAULT"),
                        help="inject a known error to see the check fail")
    arguments = parser.parse_args()
    if arguments.fault is not None and arguments.fault not in FAULTS:
        parser.error(f"unknown fault {arguments.fault}")

    twiddle, angles = faulty_tables(arguments.fault)
    rng = np.random.default_rng(20240)
    checks = (
        ("tables",      lambda: check_tables()),
        ("fft",         lambda: check_fft(rng, twiddle)),
        ("nlms step",   lambda: check_step(rng)),
        ("cordic",      lambda: check_cordic(rng, angles)),
        ("delay fit",   lambda: check_delay(rng, angles)),
        ("convergence", lambda: check_convergence(rng, twiddle)),
    )

    failed = 0
    for name, check in checks:
        misses = check()
        print(f"{'FAIL' if misses else 'PASS'} {name}" + (f": {len(misses)} misses, first {misses[0]}" if misses else ""))
        failed += bool(misses)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
