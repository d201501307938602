"""Walpolar-DFE reference model"""

import math
from collections import namedtuple

import numpy as np

MASK32 = 0xFFFFFFFF
SLOT_SYMBOLS = 14
ROTATOR_GAIN = 19898
PIPELINE_DEPTH = 7
SYMBOL_OVERHEAD = 24
CAPTURE_DEPTH = 1024
CLOCK_MHZ = {1: 1105.92, 0: 552.96}
FFT_SIZES = {0: 512, 1: 1024, 2: 2048, 3: 2048}
BUNDLE_SIZES = {0: 2, 1: 3, 2: 6}
INTERLEAVER_SIZES = {0: 2, 1: 3, 2: 6}
GOLD_OFFSET = 1600

# Butterfly units of the design under test. The cycle figures read it at each call, so a
# caller that sets it to 2 gets the two-unit FFT_CYCLES and rate table from then on.
NUM_BFU = 4

ATAN = [536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
        2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861]

# register offsets
ID = 0x000
CTRL = 0x004
PART = 0x008
WINDOW = 0x00C
SCHEDULE = 0x010
FREQ = 0x014
LOOP = 0x018
SSB_CFG = 0x01C
CORESET_CFG = 0x020
CORESET_SHIFT = 0x024
TRS_CFG = 0x028
TRS_CINIT0 = 0x02C
TRS_CINIT1 = 0x030
REVISION = 0x034
PHASE0 = 0x040
COMMIT = 0x080
STATUS = 0x084
STATUS_CLEAR = 0x088
FFT_CYCLES = 0x08C
DROP_COUNT = 0x090
PEAK_FILL = 0x094
FREQ_CORR = 0x098
TIME_OFFSET = 0x09C
SYMBOL_COUNT = 0x0A0
TWIDDLE = 0x400

REGISTER_NAMES = {
    ID: "ID", CTRL: "CTRL", PART: "PART", WINDOW: "WINDOW", SCHEDULE: "SCHEDULE", FREQ: "FREQ",
    LOOP: "LOOP", SSB_CFG: "SSB_CFG", CORESET_CFG: "CORESET_CFG", CORESET_SHIFT: "CORESET_SHIFT",
    TRS_CFG: "TRS_CFG", TRS_CINIT0: "TRS_CINIT0", TRS_CINIT1: "TRS_CINIT1", REVISION: "REVISION",
    COMMIT: "COMMIT",
    STATUS: "STATUS", STATUS_CLEAR: "STATUS_CLEAR", FFT_CYCLES: "FFT_CYCLES",
    DROP_COUNT: "DROP_COUNT", PEAK_FILL: "PEAK_FILL", FREQ_CORR: "FREQ_CORR",
    TIME_OFFSET: "TIME_OFFSET", SYMBOL_COUNT: "SYMBOL_COUNT",
}
REGISTER_NAMES.update({PHASE0 + 4 * l: f"PHASE{l}" for l in range(SLOT_SYMBOLS)})

ID_VALUE = 0x57444645
METAL_REVISION = 0
SETTING_RESET = {
    CTRL: 0x00000000, PART: 0x000003AA, WINDOW: 0x00000008, SCHEDULE: 0x000007FF,
    FREQ: 0x00000000, LOOP: 0x00000000, SSB_CFG: 0x00000000, CORESET_CFG: 0x00000000,
    CORESET_SHIFT: 0x00000000, TRS_CFG: 0x00000000, TRS_CINIT0: 0x00000000, TRS_CINIT1: 0x00000000,
}
SETTING_RESET.update({PHASE0 + 4 * l: 0x00000000 for l in range(SLOT_SYMBOLS)})

# status bits
STATUS_SATURATED = 1 << 2
STATUS_FAST = 1 << 4
STATUS_ENABLED = 1 << 5


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    """Clip to -32768..32767 and report whether anything clipped."""
    value = np.asarray(value, dtype=np.int64)
    clipped = np.clip(value, -32768, 32767)
    return clipped, bool(np.any(clipped != value))


def bitrev(k, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (k & 1)
        k >>= 1
    return result


def log2(n):
    return n.bit_length() - 1


def cp_length(n, symbol):
    return (160 if symbol in (0, 7) else 144) * n // 2048


def window_backoff(n, backoff):
    return min(backoff, cp_length(n, 1) - 1)


def fft_cycles(n, units=None):
    """Transform cycles of the built design, or of `units` butterfly units."""
    units = NUM_BFU if units is None else units
    if units == 2:
        return log2(n) * 2 * (n // 4) + PIPELINE_DEPTH
    if units == 4:
        return log2(n) * (n // 4 + PIPELINE_DEPTH)
    raise ValueError(f"{units} butterfly units, the design takes 2 or 4")


# register field packing

def encode_part(n, num_rb, fast):
    size = {512: 0, 1024: 1, 2048: 2}[n]
    return size | num_rb << 2 | int(fast) << 9


def encode_loop(kf=0, threshold=0, freq_en=False, time_en=False):
    return kf | threshold << 16 | int(freq_en) << 24 | int(time_en) << 25


def encode_ssb(first_sc, symbols):
    mask = 0
    for symbol in symbols:
        mask |= 1 << symbol
    return first_sc | mask << 12


def encode_coreset(num_rb, first_rb, duration, bundle, interleaver, interleaved, start):
    bundle_code = {v: k for k, v in BUNDLE_SIZES.items()}[bundle]
    interleaver_code = {v: k for k, v in INTERLEAVER_SIZES.items()}[interleaver]
    return (num_rb | first_rb << 7 | duration << 14 | bundle_code << 16 | interleaver_code << 18
            | int(interleaved) << 20 | start << 21)


def encode_trs(l1, l2, k0, first_rb, num_rb, enable=True):
    return l1 | l2 << 4 | k0 << 8 | first_rb << 10 | num_rb << 17 | int(enable) << 24


class Settings:
    """Decoded setting registers, as the core holds them after a commit."""

    def __init__(self, registers):
        self.registers = dict(registers)
        reg = self.registers
        self.enable = field(reg[CTRL], 0, 1)

        part = reg[PART]
        self.n = FFT_SIZES[field(part, 0, 2)]
        self.num_rb = field(part, 2, 7)
        self.fast = field(part, 9, 1)
        self.backoff = field(reg[WINDOW], 0, 8)
        self.schedule = field(reg[SCHEDULE], 0, 11)
        self.freq = reg[FREQ] & MASK32
        self.phase = [field(reg[PHASE0 + 4 * l], 0, 16) for l in range(SLOT_SYMBOLS)]

        loop = reg[LOOP]
        self.kf = field(loop, 0, 16)
        self.threshold = field(loop, 16, 8)
        self.freq_en = field(loop, 24, 1)
        self.time_en = field(loop, 25, 1)

        ssb = reg[SSB_CFG]
        self.ssb_first_sc = field(ssb, 0, 12)
        self.ssb_symbols = field(ssb, 12, 14)

        coreset = reg[CORESET_CFG]
        self.coreset_num_rb = field(coreset, 0, 7)
        self.coreset_first_rb = field(coreset, 7, 7)
        self.coreset_duration = field(coreset, 14, 2)
        self.coreset_bundle = BUNDLE_SIZES.get(field(coreset, 16, 2))
        self.coreset_interleaver = INTERLEAVER_SIZES.get(field(coreset, 18, 2))
        self.coreset_interleaved = field(coreset, 20, 1)
        self.coreset_start = field(coreset, 21, 4)
        self.coreset_shift = field(reg[CORESET_SHIFT], 0, 9)

        trs = reg[TRS_CFG]
        self.trs_l1 = field(trs, 0, 4)
        self.trs_l2 = field(trs, 4, 4)
        self.trs_k0 = field(trs, 8, 2)
        self.trs_rb = field(trs, 10, 7)
        self.trs_num_rb = field(trs, 17, 7)
        self.trs_enable = field(trs, 24, 1)
        self.trs_cinit = [field(reg[TRS_CINIT0], 0, 31), field(reg[TRS_CINIT1], 0, 31)]


# rotator

def rotate(i, q, phi):
    """Rotate by exp(+j 2 pi phi / 2^32) with the 16-step CORDIC; return I, Q and the clip flag."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    phi = np.asarray(phi, dtype=np.int64) & MASK32

    # fold the quadrant
    quadrant = phi >> 30
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [i, -q, -i], q)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q, i, -q], -i)

    # rotate the residual angle
    x = x << 2
    y = y << 2
    z = phi & 0x3FFFFFFF
    for step, angle in enumerate(ATAN):
        dx = y >> step
        dy = x >> step
        forward = z >= 0
        x, y = np.where(forward, x - dx, x + dx), np.where(forward, y + dy, y - dy)
        z = np.where(forward, z - angle, z + angle)

    # remove the CORDIC gain
    i_out, i_clip = sat16((x * ROTATOR_GAIN + (1 << 16)) >> 17)
    q_out, q_clip = sat16((y * ROTATOR_GAIN + (1 << 16)) >> 17)
    return i_out, q_out, i_clip or q_clip


# twiddle table and FFT

def twiddle_row(row):
    """Table row for angle m = row + 1 of the 2,048-point grid."""
    angle = 2 * math.pi * (row + 1) / 2048
    cosine = min(32767, math.floor(32768 * math.cos(angle) + 0.5))
    sine = math.floor(32768 * math.sin(angle) + 0.5)
    return (sine & 0xFFFF) << 16 | (cosine & 0xFFFF)


def twiddle_table():
    return [twiddle_row(row) for row in range(256)]


def fold_twiddle(m, table):
    """Cosine and sine for angles m of the 2,048-point grid, read through the octant fold."""
    m = np.asarray(m, dtype=np.int64)
    rows = np.asarray(table, dtype=np.int64)
    cosine = (rows & 0xFFFF) - ((rows & 0x8000) << 1)
    sine = ((rows >> 16) & 0xFFFF) - ((rows & 0x80000000) >> 15)

    # table[x - 1] holds angle x
    def cos_at(x):
        return cosine[np.clip(x - 1, 0, 255)]

    def sin_at(x):
        return sine[np.clip(x - 1, 0, 255)]

    octant = [(m >= 1) & (m <= 256), (m >= 257) & (m <= 511), (m >= 513) & (m <= 768), m >= 769]
    c = np.select(octant, [cos_at(m), sin_at(512 - m), -sin_at(m - 512), -cos_at(1024 - m)], 0)
    s = np.select(octant, [sin_at(m), cos_at(512 - m), cos_at(m - 512), sin_at(1024 - m)], 0)
    return c, s


def fft_transform(re, im, schedule, table):
    """Run the radix-2 DIF engine in place; return memory (bit-reversed) order and the clip flag."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    n = len(re)
    clipped = False

    for stage in range(log2(n)):
        span = n >> (stage + 1)
        e = (schedule >> stage) & 1

        # pair sample i with i + span
        j = np.arange(n // 2)
        low = (j // span) * 2 * span + j % span
        high = low + span
        m = (low % span) * (1024 // span)

        s_re = re[low] + re[high]
        s_im = im[low] + im[high]
        t_re = re[low] - re[high]
        t_im = im[low] - im[high]

        x_re, flag_a = sat16((s_re + e) >> e)
        x_im, flag_b = sat16((s_im + e) >> e)

        # general twiddle through the table
        c, s = fold_twiddle(m, table)
        p_re = t_re * c + t_im * s
        p_im = t_im * c - t_re * s
        y_re = (p_re + (1 << (14 + e))) >> (15 + e)
        y_im = (p_im + (1 << (14 + e))) >> (15 + e)

        # exact W = 1 and W = -j
        one = m == 0
        minus_j = m == 512
        y_re = np.where(one, (t_re + e) >> e, np.where(minus_j, (t_im + e) >> e, y_re))
        y_im = np.where(one, (t_im + e) >> e, np.where(minus_j, (-t_re + e) >> e, y_im))
        y_re, flag_c = sat16(y_re)
        y_im, flag_d = sat16(y_im)

        re[low], im[low] = x_re, x_im
        re[high], im[high] = y_re, y_im
        clipped = clipped or flag_a or flag_b or flag_c or flag_d

    return re, im, clipped


# readout lists

Element = namedtuple("Element", "sc kind dmrs last")


def element_sample(sc, n, num_rb):
    """Memory sample that holds subcarrier sc after the transform."""
    return bitrev((sc - 6 * num_rb) % n, log2(n))


def coreset_bundle_order(bundles, interleaver, shift, interleaved):
    """Physical bundle f(j) for every bundle j of the CCE order."""
    if not interleaved:
        return list(range(bundles))
    columns = bundles // interleaver
    order = []
    for j in range(bundles):
        c, r = divmod(j, interleaver)
        order.append((r * columns + c + shift) % bundles)
    return order


def ssb_elements(settings, symbol):
    if not (settings.ssb_symbols >> symbol) & 1:
        return []
    return [(settings.ssb_first_sc + i, 0, 0) for i in range(240)]


def coreset_elements(settings, symbol):
    duration = settings.coreset_duration
    if duration == 0 or not settings.coreset_start <= symbol < settings.coreset_start + duration:
        return []
    bundle = settings.coreset_bundle
    interleaver = settings.coreset_interleaver if settings.coreset_interleaved else 1
    if bundle is None or interleaver is None:
        raise ValueError("CORESET: reserved L or R code")
    if not settings.coreset_interleaved and bundle != 6:
        raise ValueError("CORESET: L must be 6 when not interleaved")
    registers = settings.coreset_num_rb * duration
    if registers % bundle or bundle % duration or (registers // bundle) % interleaver:
        raise ValueError("CORESET: NB, C or L / D is not an integer")

    bundles = registers // bundle
    width = 12 * bundle // duration
    elements = []
    for physical in coreset_bundle_order(bundles, interleaver, settings.coreset_shift,
                                         settings.coreset_interleaved):
        first = 12 * settings.coreset_first_rb + physical * width
        for sc in range(first, first + width):
            elements.append((sc, 1, int(sc % 12 in (1, 5, 9))))
    return elements


def demapper_list(settings, symbol):
    """Elements streamed on the element link in one symbol: SSB, then CORESET."""
    result = []
    for region in (ssb_elements(settings, symbol), coreset_elements(settings, symbol)):
        for index, (sc, kind, dmrs) in enumerate(region):
            result.append(Element(sc, kind, dmrs, int(index == len(region) - 1)))
    return result


def trs_list(settings, symbol):
    """TRS subcarriers of symbol L1 or L2, element e = 3b + u."""
    if not settings.trs_enable or symbol not in (settings.trs_l1, settings.trs_l2):
        return []
    return [12 * (settings.trs_rb + b) + settings.trs_k0 + 4 * u
            for b in range(settings.trs_num_rb) for u in range(3)]


def pack_tag(slot, symbol, element):
    return ((slot & 0xF) << 20 | element.last << 19 | element.dmrs << 18 | element.kind << 16
            | symbol << 12 | element.sc)


def pack_data(ant0_i, ant0_q, ant1_i, ant1_q):
    return ((ant1_q & 0xFFFF) << 48 | (ant1_i & 0xFFFF) << 32 | (ant0_q & 0xFFFF) << 16
            | (ant0_i & 0xFFFF))


# tracking

def gold_sequence(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(length + GOLD_OFFSET - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def descramble(re, im, c0, c1):
    """Multiply by the conjugate of the QPSK symbol, without the 1/sqrt(2), in 18 bits."""
    g0 = 1 - 2 * c0
    g1 = 1 - 2 * c1
    return signed(g0 * re + g1 * im, 18), signed(g0 * im - g1 * re, 18)


def group_sums(elements, sequence):
    """Group sums G of one antenna; elements are (re, im) in TRS list order."""
    groups = (len(elements) // 3 + 5) // 6
    sums = [[0, 0] for _ in range(groups)]
    for e, (re, im) in enumerate(elements):
        d_re, d_im = descramble(re, im, sequence[2 * e], sequence[2 * e + 1])
        group = sums[(e // 3) // 6]
        group[0] = signed(group[0] + d_re, 22)
        group[1] = signed(group[1] + d_im, 22)
    return [tuple(int(sat16((value + 4) >> 3)[0]) for value in group) for group in sums]


def vector_angle(re, im):
    """Angle of a 40-bit correlation, 2^32 a turn, by the vectoring CORDIC."""
    while not (-(1 << 21) <= re < (1 << 21) and -(1 << 21) <= im < (1 << 21)):
        re >>= 1
        im >>= 1

    x, y, z = re, im, 0
    if x < 0:
        x, y, z = -x, -y, 1 << 31
    for step, angle in enumerate(ATAN):
        dx = y >> step
        dy = x >> step
        if y >= 0:
            x, y, z = x + dx, y - dy, z + angle
        else:
            x, y, z = x - dx, y + dy, z - angle
        x = signed(x, 24)
        y = signed(y, 24)
        z = signed(z, 32)
    return z


class Tracking:
    """Group sums of L1, correlations at L2 and the loop updates."""

    GROUPS = 18

    def __init__(self):
        self.forget()
        self.last_measurement = None

    def forget(self):
        """Drop the L1 sums, so that the next L2 gives no update until an L1 is taken."""
        self.first = [[(0, 0), (0, 0)] for _ in range(self.GROUPS)]

    def measure(self, settings, symbol, elements, n=None, backoff=None):
        """Take the TRS elements of a symbol; return (correction, step) after L2, else None.

        n and backoff are the FFT size and window backoff of the symbol's descriptor, by default those
        of settings.
        """
        if n is None:
            n = settings.n
        if backoff is None:
            backoff = window_backoff(n, settings.backoff)
        if symbol == settings.trs_l1:
            sequence = gold_sequence(settings.trs_cinit[0], 2 * len(elements))
            sums = [group_sums([(e[2 * antenna], e[2 * antenna + 1]) for e in elements], sequence)
                    for antenna in range(2)]
            self.first = [[(0, 0), (0, 0)] for _ in range(self.GROUPS)]
            for g in range(len(sums[0])):
                self.first[g] = [sums[0][g], sums[1][g]]
            return None

        sequence = gold_sequence(settings.trs_cinit[1], 2 * len(elements))
        second = [group_sums([(e[2 * antenna], e[2 * antenna + 1]) for e in elements], sequence)
                  for antenna in range(2)]
        groups = len(second[0])

        # correlate against L1 and across groups
        freq_re = freq_im = time_re = time_im = 0
        for g in range(groups):
            for antenna in range(2):
                g2_re, g2_im = second[antenna][g]
                g1_re, g1_im = self.first[g][antenna]
                freq_re += g2_re * g1_re + g2_im * g1_im
                freq_im += g2_im * g1_re - g2_re * g1_im
                if g < groups - 1:
                    next_re, next_im = second[antenna][g + 1]
                    time_re += next_re * g2_re + next_im * g2_im
                    time_im += next_im * g2_re - next_re * g2_im
        freq_re, freq_im, time_re, time_im = (signed(v, 40) for v in
                                              (freq_re, freq_im, time_re, time_im))
        theta_f = vector_angle(freq_re, freq_im)
        theta_t = vector_angle(time_re, time_im)

        # take out the turn that the backoff gives across groups 72 subcarriers apart
        time_error = signed(theta_t + ((72 * backoff) << (32 - log2(n))), 32)

        # loop updates; a zero correlation gives none
        correction = None
        if settings.freq_en and (freq_re or freq_im):
            correction = (theta_f * settings.kf) >> 16
        step = 0
        if settings.time_en and (time_re or time_im):
            if time_error < -(settings.threshold << 16):
                step = 1
            elif time_error > (settings.threshold << 16):
                step = -1
        self.last_measurement = dict(freq=(freq_re, freq_im), time=(time_re, time_im),
                                     theta_f=theta_f, theta_t=theta_t, time_error=time_error)
        return correction, step


# rate check

def load_limit(n, fast, rate_mhz, units=None):
    """Largest readout load R a symbol may carry in a steady stream, stalls included."""
    ratio = CLOCK_MHZ[fast] / rate_mhz
    cp = cp_length(n, 1)
    fixed = fft_cycles(n, units) + SYMBOL_OVERHEAD
    capture = math.floor((CAPTURE_DEPTH + cp) * ratio) - fixed
    engine = math.floor((n + cp) * ratio) - fixed - n
    return min(capture, engine)


# stream

SymbolResult = namedtuple("SymbolResult", "slot symbol n num_rb fast first_sample load words")


class Frontend:
    """The design from the RF samples to the element link, one sample time a call."""

    def __init__(self):
        self.registers = dict(SETTING_RESET)
        self.table = [None] * 256
        self.committed = Settings(self.registers)
        self.timing = self.committed
        self.readout = self.committed
        self.pending_timing = None
        self.tracking = Tracking()

        # timing loop
        self.enabled = False
        self.stopped = False
        self.stop_pending = False
        self.cleared_in_window = False
        self.paused = False
        self.rf_low = False
        self.boundary_due = False
        self.symbol = 0
        self.slot = 0
        self.position = 0
        self.length = 0
        self.window_start = 0
        self.extra_drop = False
        self.descriptor = None
        self.window = []
        self.accumulator = 0
        self.frequency = 0
        self.pending_update = None
        self.dropped_updates = []
        self.sample_count = 0
        self.clear_sample = None

        # readout and tracking
        self.run = 0
        self.restarts = 0
        self.unread = []
        self.skipped_trs = []
        self.restart_updates = []
        self.held = False
        self.held_until_commit = False

        # status
        self.saturated = False
        self.freq_corr = 0
        self.time_offset = 0
        self.symbol_count = 0
        self.fft_cycles = 0
        self.fast = 1
        self.symbols = []
        self.reads = []

    # AHB side

    def write(self, address, data):
        if TWIDDLE <= address < TWIDDLE + 4 * 256:
            self.table[(address - TWIDDLE) >> 2] = data & MASK32
        elif address in SETTING_RESET:
            self.registers[address] = data & MASK32
        elif address == COMMIT:
            self.commit()
        elif address == STATUS_CLEAR:
            if data & STATUS_SATURATED:
                self.saturated = False

    def commit(self):
        self._take_commit()

        # a hold of el_ready ends once the commit has been taken
        if self.held_until_commit:
            self.release()

    def _take_commit(self):
        settings = Settings(self.registers)
        self.committed = settings
        self.readout = settings
        self.fast = settings.fast
        if not settings.enable:
            self.freq_corr = 0
            if self.enabled and not self.stop_pending:
                if self.boundary_due and not self.rf_low:
                    raise ValueError("clearing CTRL.ENABLE at a symbol boundary depends on timing")
                self.stop_pending = True
                self.clear_sample = self.sample_count
                self.cleared_in_window = (self.descriptor is not None
                                          and self.position < self.window_start + self.descriptor["n"])
            return
        if self.stop_pending:
            if not (self.paused or self.rf_low) or self.sample_count != self.clear_sample:
                raise ValueError("setting CTRL.ENABLE before the loop has stopped is not defined")

            # no sample since the clear, so the symbol left part-way is dropped uncounted
            self._stop()
            self.cleared_in_window = False
        if not self.enabled:
            if self.stopped and not (self.paused or self.rf_low):
                raise ValueError("setting CTRL.ENABLE while samples arrive depends on timing")
            self.enabled = True
            self.stopped = False
            self.accumulator = 0
            self.symbol = 0
            self.slot = 0
            self.boundary_due = True
            self.window = []
            self.descriptor = None
            self.tracking.forget()
        self.pending_timing = settings

    def hold(self, until_commit=False):
        """Hold el_ready low, so the readout and tracking of every symbol not yet read out wait."""
        self.held = True
        self.held_until_commit = until_commit

    def release(self):
        self.held = False
        self.held_until_commit = False
        self._read_out()

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == REVISION:
            return METAL_REVISION
        if address in SETTING_RESET:
            return self.registers[address]
        if TWIDDLE <= address < TWIDDLE + 4 * 256:
            return self.table[(address - TWIDDLE) >> 2]
        if address == STATUS:
            return (STATUS_SATURATED * self.saturated | STATUS_FAST * self.fast
                    | STATUS_ENABLED * self.committed.enable)
        if address == FFT_CYCLES:
            return self.fft_cycles
        if address == DROP_COUNT:
            return 0
        if address == FREQ_CORR:
            return self.freq_corr
        if address == TIME_OFFSET:
            return self.time_offset & 0xFFFF
        if address == SYMBOL_COUNT:
            return self.symbol_count
        if address == PEAK_FILL:
            raise ValueError("PEAK_FILL depends on timing and is not modelled")
        return 0

    # RF side

    def rf_reset(self, hold=False):
        """Restart at sample 0 of symbol 0 of slot 0; the arriving symbol is lost.

        With hold, rf_rst_n stays low until rf_reset_end, and no sample may arrive meanwhile.
        """
        if self.rf_low:
            raise ValueError("an rf reset while rf_rst_n is held low")
        self.rf_low = hold
        self.restarts += 1
        if self.stopped:
            return

        # A loop with a stop pending stops at the restart. The TRS of earlier symbols are
        # already marked with the run that the stop ends.
        self.window = []
        self.descriptor = None
        self.extra_drop = False
        self.cleared_in_window = False
        self.accumulator = 0
        self.symbol = 0
        self.slot = 0
        self.boundary_due = True

        # drop the window step and apply the correction from the first sample after the restart
        update = self.pending_update
        self.pending_update = None
        if update is not None and update["symbol"] is not None:
            self.restart_updates.append(dict(update))
        if update is not None and update["correction"] is not None:
            self.pending_update = dict(symbol=None, correction=update["correction"], step=0)

    def rf_reset_end(self):
        if not self.rf_low:
            raise ValueError("rf_rst_n released without being held low")
        self.rf_low = False

    def pause(self):
        """No sample arrives until the design has drained."""
        self.paused = True
        self._read_out()

    def settle(self):
        """No sample arrives until STATUS.ENABLED gives the committed enable; the readout may wait."""
        self.paused = True

    def sample(self, word):
        if self.rf_low:
            raise ValueError("a sample while rf_rst_n is held low")
        self.paused = False
        self._read_out()
        if self.stopped:
            self.sample_count += 1
            return
        if not self.enabled:
            raise ValueError("sample before the timing loop is enabled")
        self.sample_count += 1
        if self.boundary_due and self.stop_pending:
            self._stop()
            return
        if self.boundary_due:
            self.boundary_due = False
            self._begin_symbol()

        # drop the extra sample of a +1 step
        if self.extra_drop:
            self.extra_drop = False
            self.accumulator = (self.accumulator + self.frequency) & MASK32
            return

        n = self.descriptor["n"]
        if self.window_start <= self.position < self.window_start + n:
            phi = (self.accumulator + (self.descriptor["phase"] << 16)) & MASK32
            self.window.append((word, phi))
            if len(self.window) == 1:
                self.descriptor["first_sample"] = self.sample_count - 1
            if len(self.window) == n:
                self._finish_symbol()
        self.accumulator = (self.accumulator + self.frequency) & MASK32

        self.position += 1
        if self.position == self.length:
            self.symbol += 1
            if self.symbol == SLOT_SYMBOLS:
                self.symbol = 0
                self.slot = (self.slot + 1) & 0xF
            self.boundary_due = True

    def _stop(self):
        # the loop stops at the boundary and drops this sample and all later ones
        # A pending update is dropped with it, also one that the design was still computing.
        if self.pending_update is not None:
            self.dropped_updates.append(self.pending_update)
            self.pending_update = None
        self.run += 1
        self.tracking.forget()
        self.enabled = False
        self.stopped = True
        self.stop_pending = False
        self.boundary_due = False
        self.descriptor = None
        self.window = []
        self.extra_drop = False

    def _begin_symbol(self):
        # adopt a commit
        if self.pending_timing is not None:
            self.timing = self.pending_timing
            self.pending_timing = None
        settings = self.timing

        # apply tracking updates due at this symbol
        start = 0
        if self.pending_update is not None and self.pending_update["symbol"] in (None, self.symbol):
            step = self.pending_update["step"]
            if step == 1:
                self.extra_drop = True
            elif step == -1:
                start = 1
            self.time_offset += step
            if self.pending_update["correction"] is not None:
                self.freq_corr = (self.freq_corr - self.pending_update["correction"]) & MASK32
            self.pending_update = None
        self.frequency = (settings.freq + self.freq_corr) & MASK32

        # write the descriptor
        n = settings.n
        cp = cp_length(n, self.symbol)
        self.descriptor = dict(n=n, num_rb=settings.num_rb, fast=settings.fast, cp=cp,
                               phase=settings.phase[self.symbol], symbol=self.symbol,
                               slot=self.slot, first_sample=None,
                               backoff=window_backoff(n, settings.backoff))
        self.window_start = cp - self.descriptor["backoff"]
        if start > self.window_start:
            raise ValueError("window step of -1 with the window at sample index 0")
        self.position = start
        self.length = n + cp
        self.window = []

    def _finish_symbol(self):
        descriptor = self.descriptor
        settings = self.readout
        n = descriptor["n"]
        num_rb = descriptor["num_rb"]
        symbol = descriptor["symbol"]
        if None in self.table:
            raise ValueError("transform with the twiddle table not loaded")

        # rotate the window
        words = np.array([w for w, _ in self.window], dtype=np.uint64)
        phi = np.array([p for _, p in self.window], dtype=np.int64)
        lanes = [((words >> np.uint64(16 * lane)) & np.uint64(0xFFFF)).astype(np.int64)
                 for lane in range(4)]
        lanes = [lane - ((lane & 0x8000) << 1) for lane in lanes]
        memory = []
        for antenna in range(2):
            i, q, clip = rotate(lanes[2 * antenna], lanes[2 * antenna + 1], phi)
            self.saturated |= clip

            # transform
            re, im, clip = fft_transform(i, q, settings.schedule, self.table)
            self.saturated |= clip
            memory.append((re, im))
        self.fft_cycles = fft_cycles(n)

        # read the demapper list, then the TRS list
        def element_values(sc):
            p = element_sample(sc, n, num_rb)
            return tuple(int(part[p]) for antenna in memory for part in antenna)

        stream = []
        for element in demapper_list(settings, symbol):
            a0_re, a0_im, a1_re, a1_im = element_values(element.sc)
            stream.append((pack_tag(descriptor["slot"], symbol, element),
                           pack_data(a0_re, a0_im, a1_re, a1_im)))
        trs = [element_values(sc) for sc in trs_list(settings, symbol)]
        if self.cleared_in_window and (stream or trs):
            raise ValueError("the frequency word after CTRL.ENABLE clears in a window is not defined")
        self.cleared_in_window = False
        load = len(stream) + len(trs)
        if trs:
            self.unread.append(dict(settings=settings, symbol=symbol, trs=trs, n=n,
                                    backoff=descriptor["backoff"], run=self.run, restarts=self.restarts))

        self.symbol_count += 1
        self.symbols.append(SymbolResult(descriptor["slot"], symbol, n, num_rb, descriptor["fast"],
                                         descriptor["first_sample"], load, stream))
        self.window = []

    def _read_out(self):
        """Pass the TRS of every symbol read out since the last call to the tracking unit."""
        if self.held:
            return
        for item in self.unread:
            # a symbol that arrived before a stop gives no L1 sums and no update
            if item["run"] != self.run:
                self.skipped_trs.append(item["symbol"])
                continue
            settings = item["settings"]
            update = self.tracking.measure(settings, item["symbol"], item["trs"], item["n"], item["backoff"])
            if update is None or (update[0] is None and not update[1]):
                continue

            # An update measured before an rf restart applies its correction at the next boundary
            # and drops its step, however many restarts came between.
            if item["restarts"] != self.restarts:
                self.restart_updates.append(dict(correction=update[0], step=update[1]))
                if update[0] is not None:
                    self.pending_update = dict(symbol=None, correction=update[0], step=0)
                continue
            self.pending_update = dict(symbol=(settings.trs_l2 + 2) % SLOT_SYMBOLS,
                                       correction=update[0], step=update[1])
        self.unread = []


# case files

def parse_setup(lines):
    """AHB writes of setup.txt as (address, data) pairs."""
    writes = []
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if line:
            address, data = line.split()
            writes.append((int(address, 16), int(data, 16)))
    return writes


def parse_rx(lines):
    """Samples and events of rx.txt as ("sample", word) or ("event", name, args) items."""
    items = []
    for line in lines:
        line = line.strip()
        if line.startswith("# EVENT"):
            fields = line.split()[2:]
            items.append(("event", fields[0], fields[1:]))
        elif line and not line.startswith("#"):
            items.append(("sample", int(line, 16)))
    return items


def run_case(setup, items, partial=False):
    """Run setup writes and rx items through a fresh model; a partial stream may end held."""
    model = Frontend()
    for address, data in setup:
        model.write(address, data)
    polls = []
    for item in items:
        if item[0] == "sample":
            model.sample(item[1])

            # a poll must read one value from its start to its last sample
            for poll in polls:
                poll["left"] -= 1
                value = model.read(poll["address"])
                if value != poll["value"]:
                    raise ValueError(f"poll of {poll['address']:03x} reads {value:08x} after "
                                     f"{poll['count'] - poll['left']} samples, {poll['value']:08x} at its start")
            polls = [poll for poll in polls if poll["left"] > 0]
        elif item[1] == "commit":
            args = item[2]
            for address, data in zip(args[0::2], args[1::2]):
                address = int(address, 16)
                if address >= TWIDDLE:
                    raise ValueError("a TWIDDLE write in a stream depends on timing")
                model.write(address, int(data, 16))
        elif item[1] == "rf_reset":
            model.rf_reset()
        elif item[1] == "rf_reset_begin":
            model.rf_reset(hold=True)
        elif item[1] == "rf_reset_end":
            model.rf_reset_end()
        elif item[1] == "drain":
            if polls:
                raise ValueError("a drain while a poll runs would hold the poll")
            if model.held:
                raise ValueError("a drain while el_ready is held low never ends")
            model.pause()
        elif item[1] == "settle":
            if polls:
                raise ValueError("a settle while a poll runs would hold the poll")
            model.settle()
        elif item[1] == "hold":
            model.hold(until_commit=True)
        elif item[1] == "stall":
            model.hold()
        elif item[1] == "release":
            if not model.held or model.held_until_commit:
                raise ValueError("a release without a stall")
            model.release()
        elif item[1] in ("read", "poll"):
            address, expected = int(item[2][0], 16), item[2][-1]
            value = model.read(address)
            if expected != "-" and int(expected, 16) != value:
                raise ValueError(f"{item[1]} of {address:03x} gives {value:08x}, the case has {expected}")
            if item[1] == "poll":
                count = int(item[2][1])
                polls.append(dict(address=address, value=value, count=count, left=count))
            model.reads.append(value)
        elif item[1] != "gap":
            raise ValueError(f"unknown event {item[1]}")
    if polls:
        raise ValueError("a poll runs past the last sample")
    if model.rf_low:
        raise ValueError("rf_rst_n is still held low after the last sample")
    if partial:
        return model
    if model.held:
        raise ValueError("el_ready is still held low after the last sample")
    model.pause()
    return model
