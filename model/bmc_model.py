# ==============================================================================
# bmc_model.py    Bit-accurate reference model of Gostyn-BMC
# ==============================================================================

import math

import numpy as np

# ==============================================================================
# Constants
# ==============================================================================

POINTS        = 256
BANDS         = 4
REGIONS       = 3
PAIRS         = 96
BINS          = 32
LOWER_FIRST   = 96
UPPER_FIRST   = 128
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

ADDRESS_ID             = 0x000
ADDRESS_CONTROL        = 0x001
ADDRESS_STEP           = 0x002
ADDRESS_EPOCH_LENGTH   = 0x003
ADDRESS_POWER_FLOOR    = 0x004
ADDRESS_MASK0          = 0x005
ADDRESS_STATUS         = 0x008
ADDRESS_COEF           = 0x100
ADDRESS_RESIDUAL_RE    = 0x200
ADDRESS_RESIDUAL_IM    = 0x300
ADDRESS_RESIDUAL_POWER = 0x400

ID_VALUE = 0x424D4301

# writable registers: reset value and used bits
WRITABLE = {
    ADDRESS_CONTROL:      (0,  0x00000001),
    ADDRESS_STEP:         (1,  0x0000000F),
    ADDRESS_EPOCH_LENGTH: (7,  0x000000FF),
    ADDRESS_POWER_FLOOR:  (64, 0xFFFFFFFF),
    ADDRESS_MASK0:        (0,  0xFFFFFFFF),
    ADDRESS_MASK0 + 1:    (0,  0xFFFFFFFF),
    ADDRESS_MASK0 + 2:    (0,  0xFFFFFFFF),
}

ONE = (16384, 0)

# ==============================================================================
# Integer helpers
# ==============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def pack_complex(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unpack_complex(word):
    return (signed(word >> 16, 16), signed(word, 16))


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


def pair_bins(p):
    return p // BINS, p % BINS

# ==============================================================================
# Tables
# ==============================================================================

# Niven's theorem leaves the quadrant points as the only rational cosines of a
# 256th turn, and they are the only table entries that fall on a rounding tie.
EXACT_COSINE = {0: 1.0, 64: 0.0, 128: -1.0, 192: 0.0}
EXACT_SINE   = {0: 0.0, 64: 1.0, 128: 0.0, 192: -1.0}


def cosine_turn(t):
    return EXACT_COSINE.get(t % POINTS, math.cos(2 * math.pi * t / POINTS))


def sine_turn(t):
    return EXACT_SINE.get(t % POINTS, math.sin(2 * math.pi * t / POINTS))


def round_half_up(value, exact):
    if not exact:
        fraction = value - math.floor(value)
        assert abs(fraction - 0.5) > 1e-6, "table entry too close to a rounding tie"
    return math.floor(value + 0.5)


def hann_table():
    return [round_half_up(32767 * (1 - cosine_turn(n)) / 2, n % 64 == 0) for n in range(POINTS)]


def twiddle_table():
    real = [round_half_up(16384 * cosine_turn(t), t % 64 == 0) for t in range(128)]
    imaginary = [round_half_up(-16384 * sine_turn(t), t % 64 == 0) for t in range(128)]
    return real, imaginary


def reciprocal_table():
    return [(1 << 24) // m for m in range(256, 512)]


def cordic_angle_table():
    return [math.floor(math.atan(2.0 ** -j) * 65536 / (2 * math.pi) + 0.5) for j in range(14)]


HANN       = hann_table()
TWIDDLE    = twiddle_table()
RECIPROCAL = reciprocal_table()

assert tuple(cordic_angle_table()) == CORDIC_ANGLES

# ==============================================================================
# Window and FFT
# ==============================================================================

def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    real = ((words >> 12) & 0xFFF) - ((words >> 12) & 0x800) * 2
    imaginary = (words & 0xFFF) - (words & 0x800) * 2
    return real, imaginary


def window(real, imaginary):
    weight = np.array(HANN, dtype=np.int64)
    return (np.asarray(real, dtype=np.int64) * weight) >> 11, \
           (np.asarray(imaginary, dtype=np.int64) * weight) >> 11


def saturate(array):
    return np.clip(array, -32768, 32767)


def butterfly(real, imaginary, top, bottom, twiddle_index, twiddle, statistics=None):
    twiddle_real = np.array(twiddle[0], dtype=np.int64)[twiddle_index]
    twiddle_imaginary = np.array(twiddle[1], dtype=np.int64)[twiddle_index]

    sum_real = real[top] + real[bottom]
    sum_imaginary = imaginary[top] + imaginary[bottom]
    difference_real = real[top] - real[bottom]
    difference_imaginary = imaginary[top] - imaginary[bottom]

    product_real = (difference_real * twiddle_real - difference_imaginary * twiddle_imaginary) >> 15
    product_imaginary = (difference_real * twiddle_imaginary + difference_imaginary * twiddle_real) >> 15
    if statistics is not None:
        clipped = (saturate(product_real) != product_real).sum() + (saturate(product_imaginary) != product_imaginary).sum()
        statistics["fft_saturations"] = statistics.get("fft_saturations", 0) + int(clipped)

    return sum_real >> 1, sum_imaginary >> 1, saturate(product_real), saturate(product_imaginary)


def fft_passes(real, imaginary, passes, twiddle=TWIDDLE, statistics=None):
    real = np.array(real, dtype=np.int64)
    imaginary = np.array(imaginary, dtype=np.int64)
    points = np.arange(POINTS)
    for q in passes:
        span = 1 << (8 - q)
        top = points[(points & span) == 0]
        bottom = top + span
        twiddle_index = (top % span) << (q - 1)
        a_real, a_imaginary, b_real, b_imaginary = butterfly(real, imaginary, top, bottom, twiddle_index,
                                                             twiddle, statistics)
        real[top], imaginary[top] = a_real, a_imaginary
        real[bottom], imaginary[bottom] = b_real, b_imaginary
    return real, imaginary


def fft256(real, imaginary, twiddle=TWIDDLE, statistics=None):
    """Full transform, bins in natural order"""
    real, imaginary = fft_passes(real, imaginary, range(1, 9), twiddle, statistics)
    order = np.array([bitrev8(k) for k in range(POINTS)])
    return real[order], imaginary[order]


def final_pass_pruned(real, imaginary, lower, upper, twiddle=TWIDDLE):
    """Pruned pass 8: bins 96..127 and 128..159"""
    bins = {}
    if lower:
        top = np.array([bitrev8(LOWER_FIRST + i) for i in range(BINS)])
        a_real, a_imaginary, _, _ = butterfly(real, imaginary, top, top + 1, np.zeros(BINS, dtype=np.int64), twiddle)
        bins["lower"] = (a_real, a_imaginary)
    if upper:
        top = np.array([bitrev8(i) for i in range(BINS)])
        _, _, b_real, b_imaginary = butterfly(real, imaginary, top, top + 1, np.zeros(BINS, dtype=np.int64), twiddle)
        bins["upper"] = (b_real, b_imaginary)
    return bins


def transform_set(frames, twiddle=TWIDDLE, statistics=None):
    """Overlap bins of one set: frames[b] holds band b's 256 sample words"""
    lower = [None] * BANDS
    upper = [None] * BANDS
    for band in range(BANDS):
        real, imaginary = window(*split_samples(frames[band]))
        real, imaginary = fft_passes(real, imaginary, range(1, 8), twiddle, statistics)
        bins = final_pass_pruned(real, imaginary, band < 3, band > 0, twiddle)
        lower[band] = bins.get("lower")
        upper[band] = bins.get("upper")
    return lower, upper

# ==============================================================================
# Lane, updater and delay fit
# ==============================================================================

def lane_terms(lower_bin, upper_bin, coefficient, statistics=None):
    """Power, real and imaginary terms of one pair"""
    l_real, l_imaginary = lower_bin
    u_real, u_imaginary = upper_bin
    c_real, c_imaginary = coefficient

    cu_real = (c_real * u_real - c_imaginary * u_imaginary) >> 14
    cu_imaginary = (c_real * u_imaginary + c_imaginary * u_real) >> 14
    e_real = sat16(l_real - cu_real)
    e_imaginary = sat16(l_imaginary - cu_imaginary)
    if statistics is not None:
        clipped = (e_real != l_real - cu_real) + (e_imaginary != l_imaginary - cu_imaginary)
        statistics["residual_saturations"] = statistics.get("residual_saturations", 0) + clipped

    g_real = (e_real * u_real + e_imaginary * u_imaginary) >> 9
    g_imaginary = (e_imaginary * u_real - e_real * u_imaginary) >> 9
    g_power = (u_real * u_real + u_imaginary * u_imaginary) >> 9
    return g_power, g_real, g_imaginary


def nlms_increment(power, real_sum, imaginary_sum, step_shift):
    """Unsaturated step t of one unheld pair"""
    k = power.bit_length() - 1
    mantissa = power << (8 - k) if k <= 8 else power >> (k - 8)
    reciprocal = RECIPROCAL[mantissa - 256]
    shift = k + 2 + step_shift
    return (real_sum * reciprocal) >> shift, (imaginary_sum * reciprocal) >> shift


def nlms_step(power, real_sum, imaginary_sum, coefficient, step_shift):
    step_real, step_imaginary = nlms_increment(power, real_sum, imaginary_sum, step_shift)
    return sat16(coefficient[0] + step_real), sat16(coefficient[1] + step_imaginary)


def phase_step_sum(coefficients):
    """D of one region from its 32 coefficients"""
    d_real = 0
    d_imaginary = 0
    for i in range(1, BINS):
        a_real, a_imaginary = coefficients[i]
        b_real, b_imaginary = coefficients[i - 1]
        d_real += (a_real * b_real + a_imaginary * b_imaginary) >> 16
        d_imaginary += (a_imaginary * b_real - a_real * b_imaginary) >> 16
    return d_real, d_imaginary


def cordic_angle(x, y, angles=CORDIC_ANGLES):
    """Vectoring CORDIC, angle in 2^-16 turn"""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for j, angle in enumerate(angles):
        if y >= 0:
            x, y, z = x + (y >> j), y - (x >> j), z + angle
        else:
            x, y, z = x - (y >> j), y + (x >> j), z - angle
        assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23), "CORDIC left 24 bits"
    return z


def region_delay(coefficients):
    d_real, d_imaginary = phase_step_sum(coefficients)
    return signed(-cordic_angle(d_real, d_imaginary), 16)


def coefficient_word(p, held, epoch, coefficient):
    return (p << 40) | (int(held) << 39) | ((epoch & 0x7F) << 32) | pack_complex(coefficient)


def delay_word(region, epoch, delay):
    return (1 << 47) | (region << 40) | ((epoch & 0x7F) << 32) | ((delay & 0xFFFF) << 16)

# ==============================================================================
# Block
# ==============================================================================

class Bmc:
    """Core state seen through registers and the stream"""

    def __init__(self):
        self.statistics = {}
        self.reset_core()

    # core reset and initialization
    def reset_core(self):
        self.registers = {address: reset for address, (reset, _) in WRITABLE.items()}
        self.accumulator = [0] * 512
        self.coefficients = [pack_complex(ONE)] * PAIRS + [0] * (256 - PAIRS)
        self.active = None
        self.sets_in_epoch = 0
        self.completed_sets = 0
        self.completed_epochs = 0

    # ring access
    def write(self, address, value):
        if address in WRITABLE:
            self.registers[address] = value & WRITABLE[address][1]

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address in WRITABLE:
            return self.registers[address]
        if address == ADDRESS_STATUS:
            return ((self.completed_sets & 0xFFFF) << 16) | ((self.completed_epochs & 0xFF) << 8) \
                   | (int(self.sets_in_epoch > 0) << 1) | 1
        block, p = address >> 8, address & 0xFF
        if p >= PAIRS:
            return 0
        if block == 1:
            return self.coefficients[p]
        if block == 2:
            return self.accumulator[288 + 2 * p] & 0xFFFFFFFF
        if block == 3:
            return self.accumulator[289 + 2 * p] & 0xFFFFFFFF
        if block == 4:
            return self.coefficients[128 + p] & 0xFFFFFFFF
        return 0

    def coefficient(self, p):
        return unpack_complex(self.coefficients[p])

    # active configuration
    def copy_configuration(self):
        masks = 0
        for r in range(REGIONS):
            masks |= self.registers[ADDRESS_MASK0 + r] << (BINS * r)
        self.active = {
            "freeze": bool(self.registers[ADDRESS_CONTROL] & 1),
            "step":   self.registers[ADDRESS_STEP],
            "length": self.registers[ADDRESS_EPOCH_LENGTH] + 1,
            "floor":  self.registers[ADDRESS_POWER_FLOOR],
            "masks":  masks,
        }

    # band reset seen by the core
    def abandon_epoch(self):
        self.sets_in_epoch = 0

    # one set, returning the stream words if it closes the epoch
    def run_set(self, frames, twiddle=TWIDDLE):
        if self.sets_in_epoch == 0:
            self.copy_configuration()
        first = self.sets_in_epoch == 0

        lower, upper = transform_set(frames, twiddle, self.statistics)
        for p in range(PAIRS):
            region, i = pair_bins(p)
            lower_bin = (int(lower[region][0][i]), int(lower[region][1][i]))
            upper_bin = (int(upper[region + 1][0][i]), int(upper[region + 1][1][i]))
            terms = lane_terms(lower_bin, upper_bin, self.coefficient(p), self.statistics)
            for offset, term in enumerate(terms):
                word = 3 * p + offset
                total = term if first else self.accumulator[word] + term
                if total != wrap32(total):
                    self.statistics["accumulator_wraps"] = self.statistics.get("accumulator_wraps", 0) + 1
                self.accumulator[word] = wrap32(total)
                peak = self.statistics.get("accumulator_peak", 0)
                self.statistics["accumulator_peak"] = max(peak, abs(total))

        self.sets_in_epoch += 1
        self.completed_sets += 1
        if self.sets_in_epoch < self.active["length"]:
            return []
        return self.update()

    # epoch end
    def update(self):
        active = self.active
        epoch = self.completed_epochs
        words = []
        for p in range(PAIRS):
            power, real_sum, imaginary_sum = self.accumulator[3 * p:3 * p + 3]
            coefficient = self.coefficient(p)

            self.accumulator[288 + 2 * p] = real_sum
            self.accumulator[289 + 2 * p] = imaginary_sum
            self.coefficients[128 + p] = power

            held = active["freeze"] or bool(active["masks"] >> p & 1) or power == 0 \
                or (power & 0xFFFFFFFF) < active["floor"]
            if not held:
                step = nlms_increment(power, real_sum, imaginary_sum, active["step"])
                stepped = (coefficient[0] + step[0], coefficient[1] + step[1])
                coefficient = (sat16(stepped[0]), sat16(stepped[1]))
                if coefficient != stepped:
                    self.statistics["coefficient_saturations"] = self.statistics.get("coefficient_saturations", 0) + 1
            self.coefficients[p] = pack_complex(coefficient)
            words.append(coefficient_word(p, held, epoch, coefficient))

        for region in range(REGIONS):
            region_coefficients = [self.coefficient(BINS * region + i) for i in range(BINS)]
            words.append(delay_word(region, epoch, region_delay(region_coefficients)))

        self.sets_in_epoch = 0
        self.completed_epochs += 1
        return words

# ==============================================================================
# Sample words
# ==============================================================================

def sample_words(real, imaginary):
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    assert real.min() >= -2048 and real.max() <= 2047 and imaginary.min() >= -2048 and imaginary.max() <= 2047
    return ((real & 0xFFF) << 12) | (imaginary & 0xFFF)


def frame_word(frames, n):
    """96-bit frame line {band3, band2, band1, band0}"""
    word = 0
    for band in reversed(range(BANDS)):
        word = (word << 24) | int(frames[band][n])
    return word
