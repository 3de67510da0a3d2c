# ======================================================================
# feq_model.py   Bit-exact reference model of Mitchell-FEQ
# ======================================================================

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

SUBCARRIERS = 1024
BEATS_PER_SYMBOL = 512
WORDS_PER_TABLE = 512
LLRS_PER_BEAT = 20
PILOT_LOAD = 15

ERROR_BURST_DROPPED = 1 << 0
ERROR_TABLE_MALFORMED = 1 << 1
ERROR_TABLE_DISCARDED = 1 << 2
ERROR_FRAMING = 1 << 3


# ----------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------

def rnd(x, s):
    half = 1 << (s - 1)
    if isinstance(x, np.ndarray):
        return np.sign(x) * ((np.abs(x) + half) >> s)
    magnitude = (abs(x) + half) >> s
    return magnitude if x >= 0 else -magnitude


def sat(x, n):
    limit = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, -limit, limit)
    return max(-limit, min(limit, x))


def wrap(x, n):
    return x & ((1 << n) - 1)


def swrap(x, n):
    offset = 1 << (n - 1)
    return ((x + offset) & ((1 << n) - 1)) - offset


# ----------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------

def is_data(load):
    return (load >= 1) & (load <= 10)


def is_used(load):
    return is_data(load) | (load == PILOT_LOAD)


def equalize(i, q, coef_i, coef_q, load):
    used = is_used(load)
    i = np.where(used, i, 0)
    q = np.where(used, q, 0)
    coef_i = np.where(used, coef_i, 0)
    coef_q = np.where(used, coef_q, 0)
    eq_i = sat(rnd(i * coef_i - q * coef_q, 10), 12)
    eq_q = sat(rnd(i * coef_q + q * coef_i, 10), 12)
    return eq_i, eq_q


# ----------------------------------------------------------------------
# Pilot estimator
# ----------------------------------------------------------------------

CORDIC_ANGLES = tuple(math.floor(2**20 * math.atan(2.0**-i) / (2 * math.pi) + 0.5) for i in range(16))
CORDIC_RANGE = 1 << 21


def vectoring(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0
    while abs(x) * 2 < CORDIC_RANGE and abs(y) * 2 < CORDIC_RANGE:
        x *= 2
        y *= 2
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 1 << 19
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return wrap((angle + 8) >> 4, 16)


@dataclass(frozen=True)
class PilotConstants:
    n_lo: int
    n_hi: int
    f: int
    r: int
    c: int


def pilot_constants(load):
    index = np.nonzero(np.asarray(load) == PILOT_LOAD)[0]
    lower = index[index < SUBCARRIERS // 2]
    upper = index[index >= SUBCARRIERS // 2]
    n_lo = int(lower.size)
    n_hi = int(upper.size)
    if n_lo == 0 or n_hi == 0:
        return PilotConstants(n_lo, n_hi, 0, 0, 0)
    n = n_lo + n_hi
    p_lo = int(lower.sum())
    p_hi = int(upper.sum())
    f = (4096 * n_hi + n // 2) // n
    den = n_lo * p_hi - n_hi * p_lo
    r = ((1 << 20) * n_lo * n_hi + den // 2) // den
    c = (16 * (p_lo + p_hi) + n // 2) // n
    return PilotConstants(n_lo, n_hi, f, r, c)


def pilot_sums(eq_i, eq_q, load):
    pilot = np.asarray(load) == PILOT_LOAD
    half = SUBCARRIERS // 2
    lower = pilot[:half]
    upper = pilot[half:]
    sum_lo = (int(eq_i[:half][lower].sum()), int(eq_q[:half][lower].sum()))
    sum_hi = (int(eq_i[half:][upper].sum()), int(eq_q[half:][upper].sum()))
    return sum_lo, sum_hi


def estimate(sum_lo, sum_hi, constants):
    theta_lo = vectoring(*sum_lo)
    theta_hi = vectoring(*sum_hi)
    if constants.n_lo and constants.n_hi:
        delta = swrap(theta_hi - theta_lo, 16)
        phi = wrap(theta_lo + rnd(constants.f * delta, 12), 16)
        slope = sat(rnd(delta * constants.r, 16), 24)
    elif constants.n_lo:
        phi, slope = theta_lo, 0
    elif constants.n_hi:
        phi, slope = theta_hi, 0
    else:
        phi, slope = 0, 0
    return phi, slope


def start_phase(phi, slope, centroid):
    return wrap(16 * phi - rnd(slope * centroid, 4), 20)


def subcarrier_phase(a0, slope):
    k = np.arange(SUBCARRIERS, dtype=np.int64)
    p20 = wrap(a0 + k * slope, 20)
    return wrap((p20 + 128) >> 8, 12)


def phase_register(phi, slope):
    phase = wrap((phi + 8) >> 4, 12)
    return (wrap(sat(slope, 20), 20) << 12) | phase


# ----------------------------------------------------------------------
# Rotator
# ----------------------------------------------------------------------

def sincos_rom(entries):
    if entries < 128 or entries > 1024 or entries & (entries - 1):
        raise ValueError("SINCOS_ENTRIES must be a power of two from 128 to 1024")
    j = np.arange(entries)
    return np.floor(2047 * np.sin(2 * np.pi * (j + 0.5) / (4 * entries)) + 0.5).astype(np.int64)


def sincos(p12, rom, reduced):
    entries = rom.size
    index_bits = (4 * entries).bit_length() - 1
    p = np.asarray(p12, dtype=np.int64) >> (12 - index_bits)
    quadrant = p >> (entries.bit_length() - 1)
    i = p & (entries - 1)
    rising = rom[i]
    falling = rom[entries - 1 - i]

    # Reduced precision clears the magnitudes before the sign is applied.
    rising = np.where(reduced, rising & ~15, rising)
    falling = np.where(reduced, falling & ~15, falling)

    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    return sin, cos


def rotate(eq_i, eq_q, p12, load, rom):
    reduced = (load >= 1) & (load <= 4)
    eq_i = np.where(reduced, eq_i & ~15, eq_i)
    eq_q = np.where(reduced, eq_q & ~15, eq_q)
    sin, cos = sincos(p12, rom, reduced)
    rot_i = sat(rnd(eq_i * cos + eq_q * sin, 11), 12)
    rot_q = sat(rnd(eq_q * cos - eq_i * sin, 11), 12)
    return rot_i, rot_q


# ----------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------

def axis_bits(load):
    load = np.where(is_data(load), load, 0)
    return (load + 1) // 2, load // 2


def level(t, m):
    return ((2 * t + 1) << (10 - m)) - 1024


def gray(t):
    return t ^ (t >> 1)


def demap_axis(y, m, scale):
    """LLRs of one axis, column j holding bit j of the label (0 where j >= m)."""
    y = np.asarray(y, dtype=np.int64)
    m = np.broadcast_to(np.asarray(m, dtype=np.int64), y.shape)
    scale = np.broadcast_to(np.asarray(scale, dtype=np.int64), y.shape)
    shift_m = np.maximum(m, 1)
    top = (1 << m) - 1
    nearest = np.clip((y + 1024) >> (11 - m), 0, top)
    label = gray(nearest)
    llr = np.zeros(y.shape + (5,), dtype=np.int64)

    for j in range(5):
        active = j < m
        u = nearest + (1 << j)
        base = u & ~((1 << (j + 1)) - 1)
        t_lo = base - (1 << j) - 1
        t_hi = base + (1 << j)
        lo_ok = t_lo >= 0
        hi_ok = t_hi <= top
        level_lo = level(np.maximum(t_lo, 0), shift_m)
        level_hi = level(np.minimum(t_hi, top), shift_m)
        pick_lo = np.where(lo_ok & hi_ok, 2 * y < level_lo + level_hi, lo_ok)
        other = np.where(pick_lo, level_lo, level_hi)
        distance = (y - other) ** 2 - (y - level(nearest, shift_m)) ** 2
        value = np.minimum(15, (distance * (scale + 1) + (1 << (21 - 2 * shift_m))) >> (22 - 2 * shift_m))
        bit = (label >> j) & 1
        llr[..., j] = np.where(active, np.where(bit == 1, -value, value), 0)
    return llr


def demap(rot_i, rot_q, load, scale):
    """LLRs of a symbol in output order, pilots and unused subcarriers giving none."""
    m_i, m_q = axis_bits(load)
    llr_i = demap_axis(rot_i, m_i, scale)
    llr_q = demap_axis(rot_q, m_q, scale)
    count = rot_i.size
    slots = np.zeros((count, 10), dtype=np.int64)
    rows = np.arange(count)

    for j in range(5):
        on_i = j < m_i
        slots[rows[on_i], (m_i - 1 - j)[on_i]] = llr_i[on_i, j]
        on_q = j < m_q
        slots[rows[on_q], (m_i + m_q - 1 - j)[on_q]] = llr_q[on_q, j]

    mask = np.arange(10)[None, :] < (m_i + m_q)[:, None]
    return slots[mask]


# ----------------------------------------------------------------------
# LLR packer
# ----------------------------------------------------------------------

def pack(llrs, terminal, last):
    """Beats (data, last, user) of one symbol, flushed at its end."""
    llrs = np.asarray(llrs, dtype=np.int64)
    beats = max(1, -(-llrs.size // LLRS_PER_BEAT))
    codes = np.zeros(beats * LLRS_PER_BEAT, dtype=np.uint64)
    codes[:llrs.size] = (llrs & 31).astype(np.uint64)
    codes = codes.reshape(beats, LLRS_PER_BEAT)
    shifts = (5 * np.arange(12)).astype(np.uint64)
    low = (codes[:, :12] << shifts).sum(axis=1)
    high = (codes[:, 12:] << shifts[:8]).sum(axis=1)
    result = []

    for n in range(beats):
        data = int(low[n]) | (int(high[n]) << 60)
        end = n == beats - 1
        user = (terminal & 15) | (int(end) << 4)
        result.append((data, int(end and last), user))
    return result


# ----------------------------------------------------------------------
# Table words
# ----------------------------------------------------------------------

def unpack_entries(words):
    words = np.asarray(words, dtype=np.uint64)
    entries = np.empty(2 * words.size, dtype=np.int64)
    entries[0::2] = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    entries[1::2] = (words >> np.uint64(32)).astype(np.int64)
    coef_i = swrap(entries & 0xFFF, 12)
    coef_q = swrap((entries >> 12) & 0xFFF, 12)
    load = (entries >> 24) & 15
    scale = (entries >> 28) & 15
    return coef_i, coef_q, load, scale


@dataclass
class Table:
    index: int
    terminal: int
    table_id: int
    words: list = field(default_factory=list)
    malformed: bool = False
    complete: bool = False
    _fields: tuple = None
    _constants: PilotConstants = None

    @property
    def fields(self):
        if self._fields is None:
            self._fields = unpack_entries(self.words)
        return self._fields

    @property
    def constants(self):
        if self._constants is None:
            self._constants = pilot_constants(self.fields[2])
        return self._constants


def parse_tables(words):
    """Split the table stream into tables by its first and tlast flags."""
    tables = []
    current = None

    for data, last, user in words:
        first = (user >> 8) & 1
        if first:
            if current is not None:
                current.malformed = True
                current.complete = True
                tables.append(current)
            current = Table(len(tables), user & 15, (user >> 4) & 15)
        elif current is None:
            continue
        current.words.append(data)
        position = len(current.words) - 1
        if last or position == WORDS_PER_TABLE - 1:
            current.malformed = not (last and position == WORDS_PER_TABLE - 1)
            current.complete = True
            tables.append(current)
            current = None

    if current is not None:
        tables.append(current)
    return tables


# ----------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------

@dataclass
class Burst:
    index: int
    terminal: int
    table_id: int
    table: Table = None
    rule: str = ""
    dropped: bool = False
    symbols_sent: int = 0
    ended: bool = False


@dataclass
class SymbolResult:
    burst: int
    symbol: int
    terminal: int
    table: int
    phi: int
    slope: int
    a0: int
    phase: int
    llrs: np.ndarray
    beats: int
    last: bool


@dataclass
class Result:
    llr_beats: list
    symbols: list
    bursts: list
    error: int
    drops: int
    burst_count: int


class FeqModel:
    def __init__(self, sincos_entries=128):
        self.rom = sincos_rom(sincos_entries)
        self.reset()

    def reset(self):
        self.queue = deque()
        self.active = None
        self.error = 0
        self.drops = 0
        self.burst_count = 0
        self.llr_beats = []
        self.symbols = []
        self.bursts = []

    # ------------------------------------------------------------------
    # Burst control
    # ------------------------------------------------------------------

    def _drop(self, burst):
        if not burst.dropped:
            burst.dropped = True
            self.error |= ERROR_BURST_DROPPED
            self.drops = wrap(self.drops + 1, 16)

    def _shadow(self, late):
        # Tables are loaded as early as the loader allows, so a malformed
        # table is found and discarded before any burst can judge it.
        while self.queue and self.queue[0].malformed:
            self.queue.popleft()
            self.error |= ERROR_TABLE_MALFORMED
        if late or not self.queue:
            return None
        return self.queue[0]

    def _decide(self, burst, late):
        shadow = self._shadow(late)
        k = burst.table_id

        if shadow is not None and shadow.table_id == k:
            self._take(burst, shadow)
            return

        active = self.active
        if active is not None and active.table_id == k and active.terminal == burst.terminal:
            burst.table = active
            burst.rule = "reuse"
            return

        while True:
            if shadow is None:
                burst.rule = "timeout"
                self._drop(burst)
                return
            if shadow.table_id == k:
                self._take(burst, shadow)
                return
            if wrap(k - shadow.table_id, 4) >= 8:
                burst.rule = "newer"
                self._drop(burst)
                return
            self.queue.popleft()
            self.error |= ERROR_TABLE_DISCARDED
            shadow = self._shadow(late)

    def _take(self, burst, shadow):
        self.queue.popleft()
        if shadow.terminal == burst.terminal:
            self.active = shadow
            burst.table = shadow
            burst.rule = "flip"
        else:
            self.error |= ERROR_TABLE_DISCARDED
            burst.rule = "terminal"
            self._drop(burst)

    # ------------------------------------------------------------------
    # Datapath
    # ------------------------------------------------------------------

    def _symbol(self, burst, data, last):
        table = burst.table
        if not table.complete:
            raise ValueError("table stream ends inside a table that a burst uses")
        coef_i, coef_q, load, scale = table.fields

        beats = np.asarray(data, dtype=np.uint64)
        samples = np.empty(SUBCARRIERS, dtype=np.int64)
        samples[0::2] = (beats & np.uint64(0xFFFFFF)).astype(np.int64)
        samples[1::2] = (beats >> np.uint64(24)).astype(np.int64)
        i = swrap(samples & 0xFFF, 12)
        q = swrap((samples >> 12) & 0xFFF, 12)

        eq_i, eq_q = equalize(i, q, coef_i, coef_q, load)

        constants = table.constants
        sum_lo, sum_hi = pilot_sums(eq_i, eq_q, load)
        phi, slope = estimate(sum_lo, sum_hi, constants)
        a0 = start_phase(phi, slope, constants.c)
        p12 = subcarrier_phase(a0, slope)

        rot_i, rot_q = rotate(eq_i, eq_q, p12, load, self.rom)
        llrs = demap(rot_i, rot_q, load, scale)
        beats_out = pack(llrs, burst.terminal, last)
        self.llr_beats.extend(beats_out)

        self.symbols.append(SymbolResult(
            burst=burst.index, symbol=burst.symbols_sent, terminal=burst.terminal,
            table=table.index, phi=phi, slope=slope, a0=a0,
            phase=phase_register(phi, slope), llrs=llrs, beats=len(beats_out), last=last))
        burst.symbols_sent += 1

    # ------------------------------------------------------------------
    # Input framing
    # ------------------------------------------------------------------

    def run(self, fft_beats, table_words, late_bursts=()):
        """Run both streams from reset.

        late_bursts holds the indices (in FFT stream order) of the bursts whose
        table does not start within CONTROL.TABLE_WAIT of their first beat.
        """
        self.reset()
        self.queue = deque(parse_tables(table_words))
        late_bursts = set(late_bursts)
        burst = None
        symbol = []

        for data, tlast, user in fft_beats:
            first = (user >> 5) & 1
            last_symbol = (user >> 4) & 1

            if first:
                if burst is not None:
                    self.error |= ERROR_FRAMING
                    self._drop(burst)
                burst = Burst(len(self.bursts), user & 15, (user >> 6) & 15)
                self.bursts.append(burst)
                self._decide(burst, burst.index in late_bursts)
                symbol = []
            elif burst is None:
                continue

            symbol.append(data)
            position = len(symbol) - 1
            if bool(tlast) != (position == BEATS_PER_SYMBOL - 1):
                self.error |= ERROR_FRAMING
                self._drop(burst)
                burst = None
                continue
            if position < BEATS_PER_SYMBOL - 1:
                continue

            if not burst.dropped:
                self._symbol(burst, symbol, bool(last_symbol))
            symbol = []
            if last_symbol:
                burst.ended = True
                if not burst.dropped:
                    self.burst_count = wrap(self.burst_count + 1, 32)
                burst = None

        self._shadow(False)
        return Result(self.llr_beats, self.symbols, self.bursts,
                      self.error, self.drops, self.burst_count)
