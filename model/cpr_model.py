import math
from dataclasses import dataclass

TURN = 1024
GRID_LEVELS = (12, 36, 60, 84)
PILOT_LEVEL = 36
LANES = 4
MIN_BLOCK_WORDS = 9
PILOT_LEAD = 16           # G, in cycles
QUEUE_PILOT_PAIRS = 15    # 30 free queue entries, two pilots per shortest block
REFINE_LATENCY = 22       # L, SRAM read to output registers
MAX_TEST_SPAN = 255       # (B - 1) * s, test phases distinct modulo a quarter turn
ADDRESS_WORDS = 1024      # 10-bit word addresses of the buffer and the pilot queue

STATUS_LATE_PILOT = 63
STATUS_OVERFLOW = 64
STATUS_SHORT_BLOCK = 65
STATUS_REFUSED = 66
STATUS_PENDING = 67
STATUS_DEFAULTS = 68
RING_BITS = 69


# NUMBER FORMATS

def rnd(x, n=8):
    """Divide by 2**n and round to nearest, ties away from zero (rnd8 for n = 8)."""
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def divide_round(x, divisor):
    """Divide by a positive even divisor, rounding to nearest with ties away from zero."""
    magnitude = (abs(x) + divisor // 2) // divisor
    return magnitude if x >= 0 else -magnitude


def saturate(x, bits):
    """Clamp to the signed range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def sat8(x):
    return saturate(x, 8)


def sat9(x):
    return saturate(x, 9)


def wrap(x):
    """Map a phase difference to -512..511 modulo one turn."""
    return (x + TURN // 2) % TURN - TURN // 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(x, divisor):
    return -(-x // divisor)


# SINE AND COSINE

QUARTER_SINE = tuple(math.floor(256 * math.sin(2 * math.pi * r / TURN) + 0.5) for r in range(257))


def sine(phase):
    """SIN[p] of the quadrant table, signed 1.8 (-256 to 255)."""
    quadrant, r = divmod(phase % TURN, 256)
    if quadrant == 0:
        value = QUARTER_SINE[r]
    elif quadrant == 1:
        value = QUARTER_SINE[256 - r]
    elif quadrant == 2:
        value = -QUARTER_SINE[r]
    else:
        value = -QUARTER_SINE[256 - r]
    return sat9(value)


def sincos(phase):
    """Table sine and cosine of a 10-bit phase, as the pair (SIN[p], COS[p])."""
    return sine(phase), sine(phase + 256)


def rot(symbol, phase):
    """Derotate an (i, q) symbol by a phase with one rounding and 8-bit saturation per axis."""
    i, q = symbol
    s, c = sincos(phase)
    return sat8(rnd(i * c + q * s)), sat8(rnd(q * c - i * s))


def quarter_turns(symbol, turns):
    """Turn a symbol clockwise by a number of quarter turns, (i, q) to (q, -i) per step."""
    i, q = symbol
    for _ in range(turns % 4):
        i, q = q, sat8(-i)
    return i, q


# WORDS

def unpack_word(value):
    """Four (i, q) symbols of a 64-bit word, lane 0 first."""
    symbols = []
    for lane in range(LANES):
        i = to_signed(value >> (16 * lane + 8), 8)
        q = to_signed(value >> (16 * lane), 8)
        symbols.append((i, q))
    return symbols


def pack_word(symbols):
    """64-bit word of four (i, q) symbols, lane 0 in the low bits."""
    value = 0
    for lane, (i, q) in enumerate(symbols):
        value |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * lane)
    return value


def pack_phases(phases):
    """40-bit output phase field, lane k in bits [10k+9:10k]."""
    value = 0
    for lane, phase in enumerate(phases):
        value |= (phase % TURN) << (10 * lane)
    return value


def unpack_phases(value):
    return [(value >> (10 * lane)) & 0x3FF for lane in range(LANES)]


# PILOT SEQUENCE

def prbs_bits(count):
    """First bits of the PRBS7 (x^7 + x^6 + 1) from the all-ones state at a block start."""
    state = 0x7F
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def pilot_signs(index):
    """(u, v) signs of the four lanes of pilot word `index` in its block."""
    bits = prbs_bits(8 * (index + 1))[8 * index:]
    return [(1 - 2 * bits[2 * lane], 1 - 2 * bits[2 * lane + 1]) for lane in range(LANES)]


def pilot_symbols(index):
    """Transmitted QPSK symbols of pilot word `index`."""
    return [(PILOT_LEVEL * u, PILOT_LEVEL * v) for u, v in pilot_signs(index)]


# PILOT CORRELATOR

CORDIC_ANGLES = tuple(math.floor(math.atan(2.0 ** -i) * 16384 / (2 * math.pi) + 0.5) for i in range(10))


def correlate(symbols, signs):
    """Correlator sums (X, Y) of a received pilot word against its pilot signs."""
    x = sum(i * u + q * v for (i, q), (u, v) in zip(symbols, signs))
    y = sum(q * u - i * v for (i, q), (u, v) in zip(symbols, signs))
    return x, y


def cordic_phase(x, y):
    """10-bit angle of (X, Y) from the ten-step vectoring CORDIC with a 14-bit angle."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 8192
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + angle) % 16384
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - angle) % 16384
    return ((z + 8) % 16384) >> 4


def pilot_phase(symbols, index):
    """Measured phase of a received pilot word, pilot `index` of its block."""
    return cordic_phase(*correlate(symbols, pilot_signs(index)))


# INTERPOLATOR

def interpolate(pilot_phases, spacing, offset, position):
    """Coarse phase of the symbol at `position` (4w + lane) from the block's pilot phases."""
    last = len(pilot_phases) - 1
    span = 4 * spacing
    shifted = position + offset
    if shifted < 0:
        return pilot_phases[0]
    if shifted >= span * last:
        return pilot_phases[last]
    j, t = divmod(shifted, span)
    difference = wrap(pilot_phases[j + 1] - pilot_phases[j])
    return (pilot_phases[j] + divide_round(difference * t, span)) % TURN


# BLIND PHASE SEARCH

def test_phases(count, step):
    """theta(b) for b from 0 to B - 1."""
    return [((b - count // 2) * step) % TURN for b in range(count)]


def decide(value):
    """Amplitude index and grid decision of one axis value."""
    magnitude = abs(value)
    index = (magnitude >= 24) + (magnitude >= 48) + (magnitude >= 72)
    decision = 12 + 24 * index
    return index, decision if value >= 0 else -decision


def symbol_metric(symbol, prior):
    """Squared distance to the decided grid point plus the prior entries of both axes."""
    total = 0
    for value in symbol:
        index, decision = decide(value)
        total += (value - decision) ** 2 + prior[index]
    return total


def word_metrics(coarse_symbols, thetas, prior):
    """Word metric M(b) for every test phase, from the coarse-derotated symbols."""
    return [sum(symbol_metric(rot(y, theta), prior) for y in coarse_symbols) for theta in thetas]


def window_bounds(word, length, block_words):
    """First and last word of the window of `word`, clipped to the block."""
    ahead = length // 2
    behind = length - 1 - ahead
    return max(0, word - behind), min(block_words - 1, word + ahead)


def window_sums(metrics, length):
    """S(b, w) for every word of a block, given metrics[w][b]."""
    sums = []
    for word in range(len(metrics)):
        first, last = window_bounds(word, length, len(metrics))
        sums.append([sum(metrics[u][b] for u in range(first, last + 1)) for b in range(len(metrics[word]))])
    return sums


def select(sums):
    """b*, the lowest test phase index with the smallest window sum."""
    return min(range(len(sums)), key=lambda b: (sums[b], b))


def unwrap(theta, previous):
    """Residual and quadrant of a word from its selected test phase and the previous residual."""
    difference = wrap(theta - previous)
    turns = (difference + 128) // 256
    return (theta - 256 * turns) % TURN, (-turns) % 4


# SETTINGS

FIELDS = (
    ("spacing_code", 0, 3),
    ("residency", 3, 8),
    ("offset", 11, 12),
    ("window_code", 23, 3),
    ("step", 26, 5),
    ("prior_12", 31, 8),
    ("prior_36", 39, 8),
    ("prior_60", 47, 8),
    ("prior_84", 55, 8),
)


@dataclass(frozen=True)
class Setting:
    """One ring setting, in its field values."""
    spacing_code: int = 1
    residency: int = 8
    offset: int = 0
    window_code: int = 7
    step: int = 8
    prior_12: int = 0
    prior_36: int = 2
    prior_60: int = 6
    prior_84: int = 14

    @property
    def spacing(self):
        return 1 << (3 + self.spacing_code)

    @property
    def window(self):
        return self.window_code + 1

    @property
    def prior(self):
        return (self.prior_12, self.prior_36, self.prior_60, self.prior_84)

    @property
    def buffer_delay(self):
        return 4 * self.residency + 4

    @property
    def latency(self):
        return self.buffer_delay + REFINE_LATENCY

    def pack(self):
        """63-bit ring value, as shifted in and as held."""
        value = 0
        for name, low, width in FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def unpack(cls, value):
        fields = {}
        for name, low, width in FIELDS:
            raw = (value >> low) & ((1 << width) - 1)
            fields[name] = to_signed(raw, width) if name == "offset" else raw
        return cls(**fields)


DEFAULT_SETTING = Setting()


def accepted(setting, test_phase_count):
    """True if the setting lies inside the envelope for B test phases."""
    spacing = setting.spacing
    delay = setting.buffer_delay
    if setting.spacing_code > 5:
        return False
    if delay < spacing + ceil_div(max(setting.offset, 0), 4) + PILOT_LEAD:
        return False
    trailing = ceil_div(max(-setting.offset, 0), 4)
    if delay + trailing > QUEUE_PILOT_PAIRS * (spacing + 1):
        return False
    if delay + trailing + spacing > ADDRESS_WORDS:
        return False
    return (test_phase_count - 1) * setting.step <= MAX_TEST_SPAN


def largest_step(test_phase_count):
    """Largest test-phase step inside the envelope, limited by the 5-bit field."""
    return min(31, MAX_TEST_SPAN // (test_phase_count - 1))


def shares_queue(old, new):
    """True if a same-k setting can follow `old` at the next block start, its pilots sharing the queue."""
    trailing = ceil_div(max(-old.offset, -new.offset, 0), 4)
    return new.buffer_delay + trailing <= QUEUE_PILOT_PAIRS * (min(old.spacing, new.spacing) + 1)


def needs_drain(old, new):
    """True if `new` must wait for a drained slice after `old`, for a change of k or a shared queue too small."""
    return new.residency != old.residency or not shares_queue(old, new)


# BLOCKS

def well_formed(length, spacing):
    """True for a gap-free block of `length` words that ends on a pilot and is long enough."""
    return length >= max(spacing + 1, MIN_BLOCK_WORDS) and (length - 1) % spacing == 0


def output_words(length, spacing):
    """Words that leave valid for a block of `length` gap-free words, up to its last pilot.

    A block that ends before its second pilot leaves with no valid word.
    """
    if length <= spacing:
        return 0
    return 1 + spacing * ((length - 1) // spacing)


def coarse_block(words, setting):
    """Coarse phases and coarse-derotated symbols of every word of a block."""
    spacing = setting.spacing
    symbols = [unpack_word(word) for word in words]
    last = (len(words) - 1) // spacing
    phases = [pilot_phase(symbols[j * spacing], j) for j in range(last + 1)]
    coarse = []
    derotated = []
    for w, word_symbols in enumerate(symbols):
        word_phases = [interpolate(phases, spacing, setting.offset, 4 * w + lane) for lane in range(LANES)]
        coarse.append(word_phases)
        derotated.append([rot(s, c) for s, c in zip(word_symbols, word_phases)])
    return coarse, derotated


def search_block(derotated, setting, test_phase_count):
    """Selected test phase, residual and quadrant of every word, from its coarse-derotated symbols."""
    thetas = test_phases(test_phase_count, setting.step)
    metrics = [word_metrics(word, thetas, setting.prior) for word in derotated]
    sums = window_sums(metrics, setting.window)
    selected = []
    residual = 0
    for word_sums in sums:
        theta = thetas[select(word_sums)]
        residual, quadrant = unwrap(theta, residual)
        selected.append((theta, residual, quadrant))
    return selected


def process_block(words, setting, test_phase_count):
    """Output (data, phase) pairs of a well-formed block, given its 64-bit input words."""
    if not well_formed(len(words), setting.spacing):
        raise ValueError(f"block of {len(words)} words is not well-formed at P={setting.spacing}")
    coarse, derotated = coarse_block(words, setting)
    outputs = []
    for w, (theta, residual, quadrant) in enumerate(search_block(derotated, setting, test_phase_count)):
        data = pack_word([quarter_turns(rot(y, theta), quadrant) for y in derotated[w]])
        phase = pack_phases([(c + residual) % TURN for c in coarse[w]])
        outputs.append((data, phase))
    return outputs


def split_blocks(stream):
    """Blocks of a cycle stream of (valid, start, word), as (start cycle, words) runs without gaps."""
    blocks = []
    current = None
    for cycle, (valid, start, word) in enumerate(stream):
        if valid and start:
            current = (cycle, [word])
            blocks.append(current)
        elif valid and current is not None:
            current[1].append(word)
        else:
            current = None
    return blocks


def run_stream(stream, setting, test_phase_count):
    """Output cycles of a stream under one setting, as {cycle: (start, data, phase)}.

    Data and phase are None for the words of a malformed block, and a block without a second pilot
    has no output cycles.
    """
    latency = setting.latency
    outputs = {}
    for start_cycle, words in split_blocks(stream):
        count = output_words(len(words), setting.spacing)
        if well_formed(len(words), setting.spacing):
            results = process_block(words, setting, test_phase_count)
        else:
            results = [(None, None)] * count
        for index, (data, phase) in enumerate(results):
            outputs[start_cycle + index + latency] = (index == 0, data, phase)
    return outputs
