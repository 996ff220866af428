"""Bit-exact symbol-level reference model of tsc."""

import math

KERNEL_TAPS = 2
SYMBOL_WORDS = 2048
SUBCARRIERS = 4096
PILOTS = 256
MARKER_PATTERN = 0x9E3779B97
RESET_THRESHOLD = 16

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

MASK16 = (1 << 16) - 1
MASK28 = (1 << 28) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat27(value):
    limit = (1 << 27) - 1
    return max(-limit, min(limit, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def split_sample(sample):
    return signed(sample, 16), signed(sample >> 16, 16)


def join_sample(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def marker_word(count, window):
    return (MARKER_PATTERN << 28) | ((window & 0xFFF) << 16) | (count & 0xFFFF)


def pilot_word_index(i):
    return 8 * i + 4


def pilots_of(words):
    return [words[pilot_word_index(i)] & MASK32 for i in range(PILOTS)]


# phase extraction

def vector_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & MASK16


def pilot_sums(pilots, reference, window_step, threshold):
    s0 = s1 = s2 = sy = smy = 0
    unwrapped = None
    for i in range(PILOTS):
        p_i, p_q = split_sample(pilots[i])
        r_i, r_q = split_sample(reference[i])
        c_i = p_i * r_i + p_q * r_q
        c_q = p_q * r_i - p_i * r_q
        if ((abs(c_i) + abs(c_q)) >> 16) < threshold:
            continue
        m = 16 * i - 2040
        z = vector_angle(c_i >> 9, c_q >> 9)
        y = signed(z - 16 * window_step * m, 16)
        if unwrapped is None:
            unwrapped = y
        else:
            unwrapped = signed(unwrapped + signed(y - unwrapped, 16), 24)
        s0 += 1
        s1 += m
        s2 += m * m
        sy += unwrapped
        smy += m * unwrapped
    return s0, s1, s2, sy, smy


def fit(sums):
    s0, s1, s2, sy, smy = sums
    denominator = s0 * s2 - s1 * s1
    slope_numerator = s0 * smy - s1 * sy
    intercept_numerator = s2 * sy - s1 * smy
    slope = sat27(trunc_div(slope_numerator << 12, denominator))
    intercept = sat27(trunc_div(intercept_numerator << 8, denominator))
    rate = max(-32768, min(32768, (slope * 15420) >> 14))
    return slope, intercept, rate


class StartValues:
    def __init__(self, ramp, phase, rate):
        self.phase_start = (-phase + (ramp << 11)) & MASK28
        self.phase_step = -ramp & MASK28
        self.shift_start = ((1 << 19) - (rate << 11)) & MASK28
        self.shift_step = rate & MASK28

    def __repr__(self):
        return "StartValues(%07x %07x %07x %07x)" % (
            self.phase_start, self.phase_step, self.shift_start, self.shift_step)


class PilotTracker:
    def __init__(self):
        self.reference = [0] * PILOTS
        self.restart()

    def restart(self):
        self.ramp = 0
        self.phase = 0
        self.slope_last = 0
        self.intercept_last = 0
        self.rate_last = 0
        self.last_count = 0
        self.last_window = 0
        self.reference_valid = False
        self.started = False

    def abort(self):
        self.reference_valid = False

    def complete(self, pilots, count, window, first, threshold):
        """Track one complete symbol; returns (start values, fit made)."""
        gap = (count - self.last_count) & MASK16
        restart = first or not self.started or gap == 0 or gap > 1024
        made = False
        if restart:
            self.ramp = self.phase = 0
            self.slope_last = self.intercept_last = self.rate_last = 0
        else:
            step = signed(window - self.last_window, 12)
            allowed = gap == 1 and self.reference_valid
            sums = pilot_sums(pilots, self.reference, step, threshold)
            self.ramp += (gap - 1) * self.slope_last
            self.phase += (gap - 1) * self.intercept_last * 16
            if allowed and sums[0] >= 2:
                self.slope_last, self.intercept_last, self.rate_last = fit(sums)
                made = True
            self.ramp = (self.ramp + self.slope_last + step * 65536) & MASK28
            self.phase = (self.phase + self.intercept_last * 16) & MASK28
        self.last_count = count & MASK16
        self.last_window = window & 0xFFF
        self.reference = list(pilots)
        self.reference_valid = True
        self.started = True
        return StartValues(self.ramp, self.phase, self.rate_last), made


# correction

def _rotator_tables():
    cosine = [math.floor(32767 * math.cos(2 * math.pi * r / 1024) + 0.5) for r in range(256)]
    sine = [math.floor(32767 * math.sin(2 * math.pi * r / 1024) + 0.5) for r in range(256)]
    return cosine, sine


COS_TABLE, SIN_TABLE = _rotator_tables()


def rotator_coefficient(phase):
    index = ((phase + (1 << 17)) >> 18) & 1023
    quarter, r = index >> 8, index & 255
    c, s = COS_TABLE[r], SIN_TABLE[r]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quarter]


def kernel_taps(entry):
    return [split_sample(entry >> (32 * k)) for k in range(4)]


def correct_symbol(words, start, table, taps=KERNEL_TAPS):
    samples = []
    for word in words:
        samples.append(split_sample(word))
        samples.append(split_sample(word >> 32))
    decoded = [kernel_taps(entry or 0) for entry in table]
    centre = (taps - 1) // 2
    out = []
    for n in range(SUBCARRIERS):
        shift = (start.shift_start + n * start.shift_step) & MASK28
        kernel = decoded[shift >> 20]
        s_i = s_q = 0
        for k in range(taps):
            index = n + k - centre
            if 0 <= index < SUBCARRIERS:
                x_i, x_q = samples[index]
                h_i, h_q = kernel[k]
                s_i += h_i * x_i - h_q * x_q
                s_q += h_i * x_q + h_q * x_i
        y_i = sat16((s_i + (1 << 13)) >> 14)
        y_q = sat16((s_q + (1 << 13)) >> 14)
        phase = (start.phase_start + n * start.phase_step) & MASK28
        co, si = rotator_coefficient(phase)
        o_i = sat16((y_i * co - y_q * si + (1 << 14)) >> 15)
        o_q = sat16((y_i * si + y_q * co + (1 << 14)) >> 15)
        out.append(join_sample(o_i, o_q))
    return [out[2 * w] | (out[2 * w + 1] << 32) for w in range(SYMBOL_WORDS)]


IDENTITY_KERNEL = 0x4000 << (32 * ((KERNEL_TAPS - 1) // 2))


class Tsc:
    """Register-visible state and symbol flow of the block.

    Each accepted symbol is given with its outcome: 'complete' (stored and output),
    "dropped" (bank busy, pilots tracked) or "aborted".
    """

    def __init__(self):
        self.table = [None] * 256
        self.tracker = PilotTracker()
        self.core_reset()

    def core_reset(self):
        self.tracker.restart()
        self.restart_pending = True
        self.threshold = RESET_THRESHOLD
        self.enable = False
        self.drop_count = 0
        self.abort_count = 0
        self.skip_count = 0

    def disable(self):
        self.enable = False
        self.restart_pending = True

    def write_kernel(self, index, entry):
        self.table[index & 255] = entry & ((1 << 128) - 1)

    @property
    def rate(self):
        return self.tracker.rate_last & MASK32

    def accept(self, words, count, window, outcome):
        """Returns the expected output words, or None when nothing leaves the block."""
        first = self.restart_pending
        self.restart_pending = False
        if outcome == "aborted":
            self.tracker.abort()
            self.abort_count = (self.abort_count + 1) & MASK16
            return None
        start, made = self.tracker.complete(pilots_of(words), count, window, first, self.threshold)
        if not made:
            self.skip_count = (self.skip_count + 1) & MASK16
        self.last_made = made
        self.last_start = start
        self.last_first = first
        if outcome == "dropped":
            self.drop_count = (self.drop_count + 1) & MASK16
            return None
        missing = sorted(e for e in kernel_entries_used(start) if self.table[e] is None)
        if missing:
            raise ValueError("kernel entries %s used but never loaded" % missing)
        return correct_symbol(words, start, self.table)


def kernel_entries_used(start):
    return {((start.shift_start + n * start.shift_step) & MASK28) >> 20 for n in range(SUBCARRIERS)}


def self_test():
    # phase extraction on the axes and diagonals
    assert [vector_angle(x, y) for x, y in ((1 << 22, 0), (0, 1 << 22), (-(1 << 22), 0), (0, -(1 << 22)))] == \
        [0, 16384, 32768, 49152]
    assert abs(vector_angle(1 << 22, 1 << 22) - 8192) <= 2

    # a pure linear ramp of 1e-5 turn per subcarrier and 0.05 turn common phase per symbol
    def ramp_pilots(symbol, step=0):
        values = []
        for i in range(PILOTS):
            m = 16 * i - 2040
            turns = symbol * (0.05 + 1e-5 * m) + step * m / 4096
            values.append(join_sample(round(8000 * math.cos(2 * math.pi * turns)),
                                      round(8000 * math.sin(2 * math.pi * turns))))
        return values

    slope, intercept, rate = fit(pilot_sums(ramp_pilots(1), ramp_pilots(0), 0, RESET_THRESHOLD))
    assert abs(slope - 1e-5 * 2 ** 28) < 2 and abs(intercept - 0.05 * 2 ** 24) < 64
    assert rate == (slope * 15420) >> 14

    # a window step is removed before the sums
    stepped = fit(pilot_sums(ramp_pilots(1, step=1), ramp_pilots(0), 1, RESET_THRESHOLD))
    assert abs(stepped[0] - slope) < 2

    # identity kernel at zero rate and phase: the kernel passes every sample, the rotator scales by 32767/32768
    words = [join_sample(k - 1000, 3 * k - 16000) | (join_sample(-k, 7 * k - 14000) << 32) for k in range(SYMBOL_WORDS)]
    out = correct_symbol(words, StartValues(0, 0, 0), [IDENTITY_KERNEL] * 256)
    assert out == words

    # a quarter turn of common phase rotates (1000, 0) to (0, -1000)
    quarter = correct_symbol([join_sample(1000, 0)] * SYMBOL_WORDS, StartValues(0, 1 << 26, 0), [IDENTITY_KERNEL] * 256)
    assert split_sample(quarter[0]) == (0, -1000)
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
