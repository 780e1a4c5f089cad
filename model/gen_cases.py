# ==============================================================================
# gen_cases.py    Test case folders from the reference model
# ==============================================================================

import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmc_model as model

ROOT      = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
COMMAND   = "python3 model/gen_cases.py"
SILENT    = np.zeros(model.POINTS, dtype=np.int64)

CONTROL      = model.ADDRESS_CONTROL
STEP         = model.ADDRESS_STEP
EPOCH_LENGTH = model.ADDRESS_EPOCH_LENGTH
POWER_FLOOR  = model.ADDRESS_POWER_FLOOR
MASK0        = model.ADDRESS_MASK0

# ==============================================================================
# Signals
# ==============================================================================

def quantize(signal):
    """Complex samples to 12-bit I and Q words"""
    real = np.clip(np.floor(signal.real + 0.5), -2048, 2047)
    imaginary = np.clip(np.floor(signal.imag + 0.5), -2048, 2047)
    return model.sample_words(real, imaginary)


def tone(bin_index, amplitude, phase, start=0):
    n = np.arange(start, start + model.POINTS)
    return amplitude * np.exp(1j * (2 * np.pi * bin_index * n / model.POINTS + phase))


def square_tone(bin_index, phase):
    """Full-scale complex square wave at one bin"""
    angle = 2 * np.pi * bin_index * np.arange(model.POINTS) / model.POINTS + phase
    real = np.where(np.cos(angle) >= 0, 2047, -2048)
    imaginary = np.where(np.sin(angle) >= 0, 2047, -2048)
    return model.sample_words(real, imaginary)


def full_scale_noise(rng):
    return model.sample_words(rng.choice([-2048, 2047], model.POINTS), rng.choice([-2048, 2047], model.POINTS))


def region_gain(gain, phase, delay, i):
    """Band-to-band gain of bin i for a region delay in samples"""
    return gain * np.exp(1j * (phase - 2 * np.pi * delay * i / model.POINTS))


def random_set(rng, regions, amplitude=(50, 150), noise=6.0, weak=None, silent_bands=()):
    """Random-phase tones in every overlap bin, l = gain * u, plus noise"""
    spectra = [np.zeros(model.POINTS, complex) for _ in range(model.BANDS)]
    for r, (gain, phase, delay) in enumerate(regions):
        for i in range(model.BINS):
            size = rng.uniform(*amplitude)
            if weak is not None and weak(r, i):
                size *= 0.04
            x = size * np.exp(1j * rng.uniform(0, 2 * np.pi))
            spectra[r] += region_gain(gain, phase, delay, i) * tone(model.LOWER_FIRST + i, 1.0, 0.0) * x
            spectra[r + 1] += tone(model.UPPER_FIRST + i, 1.0, 0.0) * x
    frames = []
    for band, spectrum in enumerate(spectra):
        if band in silent_bands:
            frames.append(SILENT)
            continue
        spectrum = spectrum + rng.normal(0, noise, model.POINTS) + 1j * rng.normal(0, noise, model.POINTS)
        frames.append(quantize(spectrum))
    return frames


BASIC_REGIONS = ((0.92, 0.3, 1.5), (1.07, -0.8, -3.25), (0.85, 2.0, 6.0))
LONG_REGIONS  = ((0.92, 0.3, 1.5), (1.07, -0.8, -100.0), (0.85, 2.0, 90.0))

# ==============================================================================
# Model run of a file case
# ==============================================================================

def run_case(sets, config):
    """Stream, residuals and registers of a file case"""
    block = model.Bmc()
    stream = []
    epoch = 0
    used = 0
    for s, frames in enumerate(sets):
        if block.sets_in_epoch == 0:
            for line in config:
                if line[0] == epoch:
                    block.write(line[2], line[3])
                    used += 1
        words = block.run_set(frames)
        if words:
            stream += words
            epoch += 1
    assert block.sets_in_epoch == 0, "the sets do not end on an epoch end"
    assert used == len(config), "a configuration line falls after the last epoch"
    assert block.statistics.get("accumulator_wraps", 0) == 0
    return block, stream, epoch


def residual_lines(block):
    lines = []
    for base in (model.ADDRESS_RESIDUAL_RE, model.ADDRESS_RESIDUAL_IM, model.ADDRESS_RESIDUAL_POWER, model.ADDRESS_COEF):
        lines += [f"{block.read(base + p):08x}" for p in range(model.PAIRS)]
    return lines

# ==============================================================================
# Files
# ==============================================================================

def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def config_lines(config):
    return [f"{epoch:04x} {written_during:x} {address:03x} {value & 0xFFFFFFFF:08x}"
            for epoch, written_during, address, value in config]


FILE_NOTE = ("registers.hex holds lines \"AAA VVVVVVVV\", the expected reads of addresses 0x000 to 0x008 "
             "after the last epoch's stream, with no epoch in progress.")

STREAM_NOTE = ("stimulus.hex holds samples 0 to 255 of the periodic stimulus in the frames.hex word format. "
               "Sample n of the stream is line n mod 256, and band_mark is high when n mod 8 is 0. "
               "meta.hex line 0 is 0 (no frames.hex), line 1 the number of epochs to run, line 2 the number of "
               "config lines, and line 3 the first epoch whose coefficients are compared with target.hex.")


def write_note(folder, name, text, files):
    with open(os.path.join(folder, "GENERATED"), "w") as handle:
        handle.write(f"Generated by {COMMAND} from the reference model in model/bmc_model.py.\n")
        handle.write(f"Case {name}: {text}\n")
        handle.write(f"Files beyond the case format: {files}\n")


def write_file_case(name, sets, config, text):
    folder = os.path.join(ROOT, name)
    os.makedirs(folder)
    block, stream, epochs = run_case(sets, config)

    write_lines(folder, "frames.hex", [f"{model.frame_word(frames, n):024x}" for frames in sets for n in range(model.POINTS)])
    write_lines(folder, "config.hex", config_lines(config))
    write_lines(folder, "meta.hex", [f"{len(sets):08x}", f"{epochs:08x}", f"{len(config):08x}"])
    write_lines(folder, "stream.hex", [f"{word:012x}" for word in stream])
    write_lines(folder, "residual.hex", residual_lines(block))
    write_lines(folder, "registers.hex", [f"{address:03x} {block.read(address):08x}" for address in range(9)])
    write_note(folder, name, text, FILE_NOTE)

    held = sum((word >> 39) & 1 for word in stream if not word >> 47)
    summary = dict(block.statistics, sets=len(sets), epochs=epochs, held=held)
    print(f"{name:15s} {summary}")
    return block, stream

# ==============================================================================
# File cases
# ==============================================================================

def case_basic():
    rng = np.random.default_rng(101)
    sets = [random_set(rng, BASIC_REGIONS) for _ in range(6)]
    config = [(0, 0, EPOCH_LENGTH, 1)]
    write_file_case("basic", sets, config,
                    "random-phase tones in every overlap bin with a gain and delay per region, "
                    "epoch length 2, 3 epochs, reset step and floor.")


def upper_region_one(r, i):
    return r == 1 and i >= 16


def case_masks():
    rng = np.random.default_rng(202)
    weak = upper_region_one
    sets = [random_set(rng, BASIC_REGIONS, weak=weak) for _ in range(3)]
    sets.append(random_set(rng, BASIC_REGIONS, weak=weak, silent_bands=(3,)))

    # floor equal to the median power of the third set, so that the median pair is stepped
    probe = model.Bmc()
    probe.run_set(sets[2])
    power = sorted(probe.accumulator[3 * p] for p in range(model.PAIRS))
    floor = power[len(power) // 2]

    config = [
        (0, 0, EPOCH_LENGTH, 0),
        (0, 0, MASK0,        0x0000000F),
        (0, 0, MASK0 + 1,    0x80000001),
        (0, 0, MASK0 + 2,    0x00F00000),
        (1, 1, CONTROL,      1),
        (2, 0, CONTROL,      0),
        (2, 0, MASK0 + 1,    0),
        (2, 0, MASK0 + 2,    0),
        (2, 0, POWER_FLOOR,  floor),
        (3, 1, POWER_FLOOR,  0),
    ]
    write_file_case("masks", sets, config,
                    "epoch length 1, 4 epochs. Epoch 0 masks pairs 0-3, 32, 63 and 84-87, epoch 1 is frozen, "
                    f"epoch 2 has a power floor of {floor}, the median pair power, which holds the weak region-1 "
                    "pairs and others while the pair at the floor steps, epoch 3 has a floor of 0 and a silent "
                    "band 3.")


def case_config():
    rng = np.random.default_rng(303)
    sets = [random_set(rng, LONG_REGIONS) for _ in range(8)]
    config = [
        (0, 0, EPOCH_LENGTH, 1),
        (0, 0, STEP,         0),
        (1, 1, EPOCH_LENGTH, 2),
        (1, 1, STEP,         0xFFFFFFF2),
        (2, 1, STEP,         3),
        (2, 0, EPOCH_LENGTH, 0),
        (2, 0, model.ADDRESS_ID, 0x12345678),
        (2, 0, 0x009,        0xFFFFFFFF),
        (3, 1, EPOCH_LENGTH, 0x101),
        (3, 1, STEP,         1),
    ]
    write_file_case("config", sets, config,
                    "epoch lengths 2, 3, 1, 2 and steps 0, 2, 3, 1, written while idle (W 0) and during "
                    "the previous epoch (W 1), with unused bits set and writes to ID and an unmapped word. "
                    "Regions 1 and 2 have delays of -100 and 90 samples, so their phase sums have a negative "
                    "real part.")


def full_scale_pattern(rng, kind):
    """Square tones with l = -u in the overlap bins"""
    if kind == 0:
        phase = rng.uniform(0, 2 * np.pi)
        other = rng.uniform(0, 2 * np.pi)
        return [square_tone(model.LOWER_FIRST + 5, phase + np.pi), square_tone(model.UPPER_FIRST + 5, phase),
                square_tone(model.LOWER_FIRST + 20, other + np.pi), square_tone(model.UPPER_FIRST + 20, other)]
    phase = rng.uniform(0, 2 * np.pi)
    return [full_scale_noise(rng), square_tone(model.LOWER_FIRST + 12, phase + np.pi),
            square_tone(model.UPPER_FIRST + 12, phase), full_scale_noise(rng)]


def case_full_scale():
    rng = np.random.default_rng(404)
    sets = [full_scale_pattern(rng, kind) for kind in (0, 1, 0, 1, 0, 1)]
    config = [(0, 0, EPOCH_LENGTH, 2)]
    write_file_case("full_scale", sets, config,
                    "full-scale square tones with l = -u (regions 0 and 2, then region 1 with full-scale noise "
                    "in bands 0 and 3), epoch length 3, 2 epochs, saturating e.")


def case_full_scale_256():
    rng = np.random.default_rng(505)
    sets = [full_scale_pattern(rng, 0) for _ in range(256)]
    config = [(0, 0, EPOCH_LENGTH, 255)]
    block, _ = write_file_case("full_scale_256", sets, config,
                               "one epoch of 256 sets of full-scale square tones with l = -u in pairs 5 and 84, "
                               "the largest accumulator sums the band ports can make.")
    assert block.statistics["accumulator_peak"] < 1 << 31


def case_silent():
    rng = np.random.default_rng(606)
    sets = [random_set(rng, BASIC_REGIONS),
            random_set(rng, BASIC_REGIONS, silent_bands=(1, 2, 3)),
            random_set(rng, BASIC_REGIONS, silent_bands=(1, 2, 3)),
            random_set(rng, BASIC_REGIONS)]
    config = [
        (0, 0, EPOCH_LENGTH, 0),
        (2, 0, POWER_FLOOR,  0),
        (3, 1, POWER_FLOOR,  64),
    ]
    block, stream = write_file_case("silent", sets, config,
                                    "epoch length 1, 4 epochs. Bands 1 to 3 are silent in epochs 1 and 2 "
                                    "(floor 64, then 0), so every pair is held and no coefficient changes.")
    for epoch in (1, 2):
        words = stream[99 * epoch:99 * epoch + 96]
        before = stream[99 * (epoch - 1):99 * (epoch - 1) + 96]
        assert all((word >> 39) & 1 for word in words)
        assert [word & 0xFFFFFFFF for word in words] == [word & 0xFFFFFFFF for word in before]

# ==============================================================================
# Continuous-stream cases
# ==============================================================================

def stimulus(tones, gains, start=0):
    """Band words for sample indices start to start + 255"""
    spectra = [np.zeros(model.POINTS, complex) for _ in range(model.BANDS)]
    for region, i, amplitude, phase in tones:
        gain = gains[region][0] * np.exp(1j * gains[region][1])
        spectra[region] += gain * tone(model.LOWER_FIRST + i, amplitude, phase, start)
        spectra[region + 1] += tone(model.UPPER_FIRST + i, amplitude, phase, start)
    return [quantize(spectrum) for spectrum in spectra]


def run_stream(tones, gains, config, epochs, offsets):
    """Coefficients after each epoch for a list of frame start offsets"""
    block = model.Bmc()
    for _, _, address, value in config:
        block.write(address, value)
    frames = {}
    history = []
    taken = 0
    while len(history) < epochs:
        offset = offsets[taken % len(offsets)]
        if offset not in frames:
            frames[offset] = stimulus(tones, gains, offset)
        taken += 1
        if block.run_set(frames[offset]):
            history.append([block.coefficient(p) for p in range(model.PAIRS)])
    return np.array(history)


def write_stream_case(name, tones, gains, config, epochs, first_checked, text):
    """Target and tolerance over every mark-aligned frame start"""
    folder = os.path.join(ROOT, name)
    os.makedirs(folder)

    mixed = run_stream(tones, gains, config, epochs, [(40 * k) % model.POINTS for k in range(32)])
    target = mixed[-1]

    deviation = 0
    for offset in range(0, model.POINTS, 8):
        alone = run_stream(tones, gains, config, epochs, [offset])
        deviation = max(deviation, int(np.abs(alone[first_checked:] - target).max()))
    tolerance = deviation + 4

    # random frame starts stay inside the tolerance
    rng = np.random.default_rng(707)
    for trial in range(4):
        offsets = list(8 * rng.integers(0, 32, 64))
        history = run_stream(tones, gains, config, epochs, offsets)
        assert np.abs(history[first_checked:] - target).max() <= tolerance

    # frame starts off the mark must miss the target by far
    offsets = [int(n) for n in rng.integers(0, model.POINTS, 64) if n % 8]
    history = run_stream(tones, gains, config, epochs, offsets)
    misaligned = int(np.abs(history[first_checked:] - target).max())
    assert misaligned > 20 * tolerance

    words = stimulus(tones, gains)
    write_lines(folder, "stimulus.hex", [f"{model.frame_word(words, n):024x}" for n in range(model.POINTS)])
    write_lines(folder, "config.hex", config_lines(config))
    write_lines(folder, "meta.hex", ["00000000", f"{epochs:08x}", f"{len(config):08x}", f"{first_checked:08x}"])
    write_lines(folder, "target.hex", [f"{model.pack_complex(tuple(int(v) for v in c)):08x}" for c in target]
                + [f"{tolerance:08x}"])

    tone_text = "; ".join(f"region {r} bin {i} amplitude {a} phase {p % (2 * math.pi):.6f} rad" for r, i, a, p in tones)
    gain_text = "; ".join(f"region {r} gain {g:.2f} phase {p:.2f} rad" for r, (g, p) in enumerate(gains))
    write_note(folder, name, f"{text} Tolerance {tolerance} LSB per component. Gains: {gain_text}. Tones: {tone_text}.",
               STREAM_NOTE)
    held = int(sum(1 for c in target if tuple(c) == model.ONE))
    print(f"{name:15s} tolerance {tolerance}, misaligned miss {misaligned}, held pairs {held}, peak "
          f"{max(int(np.abs(model.split_samples(w)[k]).max()) for w in words for k in (0, 1))}")


def case_workload():
    gains = ((0.90, 0.5), (1.10, -1.3), (0.80, 2.4))
    tones = [(r, 4 * j + 2, 256, math.pi * j * j / 8) for r in range(3) for j in range(8)]
    config = [(0, 0, STEP, 0), (0, 0, EPOCH_LENGTH, 3)]
    write_stream_case("workload", tones, gains, config, 6, 2,
                      "continuous stream, eight tones per region four bins apart, step 0, epoch length 4.")


def case_phase():
    gains = ((0.75, 1.0), (1.20, -2.5), (0.95, 0.4))
    tones = [(0, 6, 800, 0.7), (1, 15, 800, 2.1), (2, 25, 800, -1.4)]
    config = [(0, 0, STEP, 0), (0, 0, EPOCH_LENGTH, 7)]
    write_stream_case("phase", tones, gains, config, 5, 2,
                      "continuous stream, one tone per region, step 0, epoch length 8, frames started at any "
                      "multiple of 8 samples.")

# ==============================================================================
# Main
# ==============================================================================

def main():
    # An optional argument writes the cases to another folder, so that a check
    # can compare them with the committed ones without rewriting those
    global ROOT
    if len(sys.argv) > 2:
        sys.exit("usage: python3 model/gen_cases.py [folder]")
    if len(sys.argv) == 2:
        ROOT = os.path.abspath(sys.argv[1])
    if os.path.isdir(ROOT):
        shutil.rmtree(ROOT)
    os.makedirs(ROOT)
    case_basic()
    case_masks()
    case_config()
    case_full_scale()
    case_full_scale_256()
    case_silent()
    case_workload()
    case_phase()


if __name__ == "__main__":
    main()
