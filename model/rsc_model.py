import math

# TS 36.211 Table 5.5.1.2-1, phi(n) for M_sc^RS = 12, rows u = 0 to 29
PHI_12 = (
    (-1,  1,  3, -3,  3,  3,  1,  1,  3,  1, -3,  3),
    ( 1,  1,  3,  3,  3, -1,  1, -3, -3,  1, -3,  3),
    ( 1,  1, -3, -3, -3, -1, -3, -3,  1, -3,  1, -1),
    (-1,  1,  1,  1,  1, -1, -3, -3,  1, -3,  3, -1),
    (-1,  3,  1, -1,  1, -1, -3, -1,  1, -1,  1,  3),
    ( 1, -3,  3, -1, -1,  1,  1, -1, -1,  3, -3,  1),
    (-1,  3, -3, -3, -3,  3,  1, -1,  3,  3, -3,  1),
    (-3, -1, -1, -1,  1, -3,  3, -1,  1, -3,  3,  1),
    ( 1, -3,  3,  1, -1, -1, -1,  1,  1,  3, -1,  1),
    ( 1, -3, -1,  3,  3, -1, -3,  1,  1,  1,  1,  1),
    (-1,  3, -1,  1,  1, -3, -3, -1, -3, -3,  3, -1),
    ( 3,  1, -1, -1,  3,  3, -3,  1,  3,  1,  3,  3),
    ( 1, -3,  1,  1, -3,  1,  1,  1, -3, -3, -3,  1),
    ( 3,  3, -3,  3, -3,  1,  1,  3, -1, -3,  3,  3),
    (-3,  1, -1, -3, -1,  3,  1,  3,  3,  3, -1,  1),
    ( 3, -1,  1, -3, -1, -1,  1,  1,  3,  1, -1, -3),
    ( 1,  3,  1, -1,  1,  3,  3,  3, -1, -1,  3, -1),
    (-3,  1,  1,  3, -3,  3, -3, -3,  3,  1,  3, -1),
    (-3,  3,  1,  1, -3,  1, -3, -3, -1, -1,  1, -3),
    (-1,  3,  1,  3,  1, -1, -1,  3, -3, -1, -3, -1),
    (-1, -3,  1,  1,  1,  1,  3,  1, -1,  1, -3, -1),
    (-1,  3, -1,  1, -3, -3, -3, -3, -3,  1, -1, -3),
    ( 1,  1, -3, -3, -3, -3, -1,  3, -3,  1, -3,  3),
    ( 1,  1, -1, -3, -1, -3,  1, -1,  1,  3, -1,  1),
    ( 1,  1,  3,  1,  3,  3, -1,  1, -1, -3, -3,  1),
    ( 1, -3,  3,  3,  1,  3,  3,  1, -3, -1, -1,  3),
    ( 1,  3, -3, -3,  3, -3,  1, -1, -1,  3, -1, -3),
    (-3, -1, -3, -1, -3,  3,  1, -1,  1,  3, -3, -3),
    (-1,  3, -3,  3, -1,  3,  3, -3,  3,  3, -1, -1),
    ( 3, -3, -3, -1, -1, -3, -1,  3, -3,  3,  1, -1),
)

# TS 36.211 Table 5.5.1.2-2, phi(n) for M_sc^RS = 24, rows u = 0 to 29
PHI_24 = (
    (-1,  3,  1, -3,  3, -1,  1,  3, -3,  3,  1,  3, -3,  3,  1,  1, -1,  1,  3, -3,  3, -3, -1, -3),
    (-3,  3, -3, -3, -3,  1, -3, -3,  3, -1,  1,  1,  1,  3,  1, -1,  3, -3, -3,  1,  3,  1,  1, -3),
    ( 3, -1,  3,  3,  1,  1, -3,  3,  3,  3,  3,  1, -1,  3, -1,  1,  1, -1, -3, -1, -1,  1,  3,  3),
    (-1, -3,  1,  1,  3, -3,  1,  1, -3, -1, -1,  1,  3,  1,  3,  1, -1,  3,  1,  1, -3, -1, -3, -1),
    (-1, -1, -1, -3, -3, -1,  1,  1,  3,  3, -1,  3, -1,  1, -1, -3,  1, -1, -3, -3,  1, -3, -1, -1),
    (-3,  1,  1,  3, -1,  1,  3,  1, -3,  1, -3,  1,  1, -1, -1,  3, -1, -3,  3, -3, -3, -3,  1,  1),
    ( 1,  1, -1, -1,  3, -3, -3,  3, -3,  1, -1, -1,  1, -1,  1,  1, -1, -3, -1,  1, -1,  3, -1, -3),
    (-3,  3,  3, -1, -1, -3, -1,  3,  1,  3,  1,  3,  1,  1, -1,  3,  1, -1,  1,  3, -3, -1, -1,  1),
    (-3,  1,  3, -3,  1, -1, -3,  3, -3,  3, -1, -1, -1, -1,  1, -3, -3, -3,  1, -3, -3, -3,  1, -3),
    ( 1,  1, -3,  3,  3, -1, -3, -1,  3, -3,  3,  3,  3, -1,  1,  1, -3,  1, -1,  1,  1, -3,  1,  1),
    (-1,  1, -3, -3,  3, -1,  3, -1, -1, -3, -3, -3, -1, -3, -3,  1, -1,  1,  3,  3, -1,  1, -1,  3),
    ( 1,  3,  3, -3, -3,  1,  3,  1, -1, -3, -3, -3,  3,  3, -3,  3,  3, -1, -3,  3, -1,  1, -3,  1),
    ( 1,  3,  3,  1,  1,  1, -1, -1,  1, -3,  3, -1,  1,  1, -3,  3,  3, -1, -3,  3, -3, -1, -3, -1),
    ( 3, -1, -1, -1, -1, -3, -1,  3,  3,  1, -1,  1,  3,  3,  3, -1,  1,  1, -3,  1,  3, -1, -3,  3),
    (-3, -3,  3,  1,  3,  1, -3,  3,  1,  3,  1,  1,  3,  3, -1, -1, -3,  1, -3, -1,  3,  1,  1,  3),
    (-1, -1,  1, -3,  1,  3, -3,  1, -1, -3, -1,  3,  1,  3,  1, -1, -3, -3, -1, -1, -3, -3, -3, -1),
    (-1, -3,  3, -1, -1, -1, -1,  1,  1, -3,  3,  1,  3,  3,  1, -1,  1, -3,  1, -3,  1,  1, -3, -1),
    ( 1,  3, -1,  3,  3, -1, -3,  1, -1, -3,  3,  3,  3, -1,  1,  1,  3, -1, -3, -1,  3, -1, -1, -1),
    ( 1,  1,  1,  1,  1, -1,  3, -1, -3,  1,  1,  3, -3,  1, -3, -1,  1,  1, -3, -3,  3,  1,  1, -3),
    ( 1,  3,  3,  1, -1, -3,  3, -1,  3,  3,  3, -3,  1, -1,  1, -1, -3, -1,  1,  3, -1,  3, -3, -3),
    (-1, -3,  3, -3, -3, -3, -1, -1, -3, -1, -3,  3,  1,  3, -3, -1,  3, -1,  1, -1,  3, -3,  1, -1),
    (-3, -3,  1,  1, -1,  1, -1,  1, -1,  3,  1, -3, -1,  1, -1,  1, -1, -1,  3,  3, -3, -1,  1, -3),
    (-3, -1, -3,  3,  1, -1, -3, -1, -3, -3,  3, -3,  3, -3, -1,  1,  3,  1, -3,  1,  3,  3, -1, -3),
    (-1, -1, -1, -1,  3,  3,  3,  1,  3,  3, -3,  1,  3, -1,  3, -1,  3,  3, -3,  3,  1, -1,  3,  3),
    ( 1, -1,  3,  3, -1, -3,  3, -3, -1, -1,  3, -1,  3, -1, -1,  1,  1,  1,  1, -1, -1, -3, -1,  3),
    ( 1, -1,  1, -1,  3, -1,  3,  1,  1, -1, -1, -3,  1,  1, -3,  1,  3, -3,  1,  1, -3, -3, -1, -1),
    (-3, -1,  1,  3,  1,  1, -3, -1, -1, -3,  3, -3,  3,  1, -3,  3, -3,  1, -1,  1, -3,  1,  1,  1),
    (-1, -3,  3,  3,  1,  1,  3, -1, -3, -1, -1, -1,  3,  1, -3, -3, -1,  3, -3, -1, -3, -1, -3, -1),
    (-1, -3, -1, -1,  1, -3, -1, -1,  1, -1, -3,  1,  1, -3,  1, -3, -3,  3,  1,  1, -1,  3, -1, -1),
    ( 1,  1, -1, -1, -3, -1,  3, -1,  3, -1,  1,  3,  1, -1,  3,  1,  3, -3, -3,  1, -1, -1,  1,  3),
)

ANTENNAS = 8
SUBCARRIERS = 1200
BEATS = 2400
TAPS = 8
SLOTS = 8
ENTRIES = 16
KEYS = 40

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK29 = (1 << 29) - 1
MASK32 = (1 << 32) - 1

DMRS = 0
SRS = 1

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_CELL = 0x0002
REG_THRESHOLD = 0x0003
REG_STATUS = 0x0004
REG_SYMBOLS = 0x0005
REG_TABLE = 0x0006
REG_ENTRY = 0x0010
REG_PROFILE = 0x1000
ID_BLOCK = 0x525343
ID_METAL = 0x2
GRADE_BASE = 0
GRADE_FAST = 1

CONTROL_GROUP_HOP = 1 << 0
CONTROL_SEQUENCE_HOP = 1 << 1
CONTROL_FLUSH = 1 << 8

STATUS_LATE = 1 << 0
STATUS_INVALID = 1 << 1
STATUS_TOOMANY = 1 << 2
STATUS_OVERLAP = 1 << 3
STATUS_FRAMING = 1 << 4


class CaseError(Exception):
    pass


def id_value(grade):
    """ID of the speed grade with this code: 0 at 1,105.92 MHz, 1 at 1,228.8 MHz."""
    if grade not in (GRADE_BASE, GRADE_FAST):
        raise CaseError('no speed grade %r' % (grade,))
    return (ID_BLOCK << 8) | (grade << 4) | ID_METAL


def round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def pack_re(re):
    return ((re[1] & MASK16) << 16) | (re[0] & MASK16)


def unpack_re(word):
    return (signed16(word), signed16(word >> 16))


# pseudo-random sequence
def gold_bits(c_init, length):
    # x1 and x2 are kept as 31-bit shift registers, bit i holding x(n + i)
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    for _ in range(1600):
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def is_prime(value):
    if value < 2:
        return False
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            return False
        divisor += 1
    return True


def largest_prime_below(limit):
    value = limit - 1
    while not is_prime(value):
        value -= 1
    return value


COSINE = tuple(math.floor(32767 * math.cos(2 * math.pi * n / 1024) + 0.5) for n in range(257))


def twiddle(theta):
    index = ((theta + (1 << 13)) >> 14) & 1023
    quadrant = index >> 8
    offset = index & 255
    near = COSINE[offset]
    far = COSINE[256 - offset]
    if quadrant == 0:
        return (near, far)
    if quadrant == 1:
        return (-far, near)
    if quadrant == 2:
        return (-near, -far)
    return (far, -near)


# descriptors
def encode_descriptor(slot, kind, size, first_prb, comb=0, cs=0, span=1, reserved=0):
    return ((slot & 31)
            | ((kind & 1) << 5)
            | ((size & 127) << 6)
            | ((first_prb & 127) << 13)
            | ((comb & 1) << 20)
            | ((cs & 15) << 21)
            | ((span & 15) << 25)
            | ((reserved & 0x7FFFF) << 29))


def decode_descriptor(word):
    return {
        'slot': word & 31,
        'kind': (word >> 5) & 1,
        'size': (word >> 6) & 127,
        'first_prb': (word >> 13) & 127,
        'comb': (word >> 20) & 1,
        'cs': (word >> 21) & 15,
        'span': (word >> 25) & 15,
    }


def descriptor_problem(fields):
    if fields['slot'] > 19:
        return 'slot'
    if fields['kind'] == DMRS:
        if not 1 <= fields['size'] <= 100:
            return 'size'
        if fields['cs'] > 11:
            return 'shift'
        if not 1 <= fields['span'] <= 12:
            return 'span'
        if fields['first_prb'] + fields['size'] > 100:
            return 'allocation'
    else:
        if not 1 <= fields['size'] <= 24:
            return 'size'
        if fields['cs'] > 7:
            return 'shift'
        if not 1 <= fields['span'] <= 8:
            return 'span'
        if fields['first_prb'] + 4 * fields['size'] > 100:
            return 'allocation'
    return None


def symbol_key(slot, kind):
    return 2 * slot + kind


# cell settings
class Cell:
    def __init__(self, n_id=0, delta_ss=0, group_hopping=False, sequence_hopping=False):
        self.n_id = n_id
        self.delta_ss = delta_ss
        self.group_hopping = group_hopping
        self.sequence_hopping = sequence_hopping

    @classmethod
    def from_registers(cls, cell, control):
        return cls(cell & 0x1FF, (cell >> 16) & 31,
                   bool(control & CONTROL_GROUP_HOP), bool(control & CONTROL_SEQUENCE_HOP))


def sequence_length(kind, size):
    return 12 * size if kind == DMRS else 24 * size


def tap_grid(kind, size, span):
    length = sequence_length(kind, size)
    window = span * length // 12 if kind == DMRS else span * length // 8
    taps = min(TAPS, window)
    return taps, window // taps


def group_and_sequence(kind, length, slot, cell):
    c_init = cell.n_id // 30
    hopping = 0
    if cell.group_hopping:
        bits = gold_bits(c_init, 8 * slot + 8)
        hopping = sum(bits[8 * slot + i] << i for i in range(8)) % 30
    if kind == DMRS:
        shift = (cell.n_id + cell.delta_ss) % 30
    else:
        shift = cell.n_id % 30
    group = (hopping + shift) % 30
    number = 0
    if cell.sequence_hopping and not cell.group_hopping and length >= 72:
        c_init = (cell.n_id // 30) * 32 + (cell.n_id + cell.delta_ss) % 30
        number = gold_bits(c_init, slot + 1)[slot]
    return group, number


def zadoff_chu_root(n_zc, group, number):
    rounded = (2 * n_zc * (group + 1) + 31) // 62
    doubled = (2 * n_zc * (group + 1)) // 31
    return rounded + number * (1 if doubled % 2 == 0 else -1)


class User:
    def __init__(self, word, cell, slot):
        fields = decode_descriptor(word)
        self.word = word & MASK29
        self.kind = fields['kind']
        self.size = fields['size']
        self.first_prb = fields['first_prb']
        self.comb = fields['comb']
        self.cs = fields['cs']
        self.span = fields['span']

        # allocation
        self.length = sequence_length(self.kind, self.size)
        if self.kind == DMRS:
            self.spacing = 1
            self.start = 12 * self.first_prb
        else:
            self.spacing = 2
            self.start = 12 * self.first_prb + self.comb
        self.subcarriers = [self.start + self.spacing * m for m in range(self.length)]

        # base sequence
        self.group, self.number = group_and_sequence(self.kind, self.length, slot, cell)
        if self.length >= 36:
            self.n_zc = largest_prime_below(self.length)
            self.root = zadoff_chu_root(self.n_zc, self.group, self.number)
            self.chirp_step = round_ratio(self.root << 32, self.n_zc) & MASK32
        else:
            self.n_zc = 0
            self.root = 0
            self.chirp_step = 0
        if self.kind == DMRS:
            self.shift_step = round_ratio(self.cs << 24, 12)
        else:
            self.shift_step = self.cs << 21

        # tap grid
        self.taps, self.step = tap_grid(self.kind, self.size, self.span)
        self.ramp_step = round_ratio(self.step << 24, self.length)
        self.scale = round_ratio(1 << 24, self.length)

        self.phase = self._phase()
        self.ramp = [(m * self.ramp_step) & MASK24 for m in range(self.length)]

    def _phase(self):
        table = PHI_12 if self.length == 12 else PHI_24 if self.length == 24 else None
        phases = []
        chirp = 0
        increment = self.chirp_step
        n = 0
        shift = 0
        for m in range(self.length):
            if table is not None:
                base = (table[self.group][m] << 21) & MASK24
            else:
                base = chirp >> 8
            phases.append((base + shift) & MASK24)
            shift = (shift + self.shift_step) & MASK24
            if table is None:
                chirp = (chirp - increment) & MASK32
                increment = (increment + self.chirp_step) & MASK32
                n += 1
                if n == self.n_zc:
                    chirp = 0
                    increment = self.chirp_step
                    n = 0
        return phases

    def tap_phase(self, tap, m):
        return (self.phase[m] - tap * self.ramp[m]) & MASK24

    def basis(self):
        return [[twiddle(self.tap_phase(t, m)) for m in range(self.length)] for t in range(self.taps)]

    def subcarrier_set(self):
        return frozenset(self.subcarriers)


def overlapping(users):
    sets = [user.subcarrier_set() for user in users]
    for i in range(len(sets)):
        for j in range(i + 1, len(sets)):
            if sets[i] != sets[j] and not sets[i].isdisjoint(sets[j]):
                return True
    return False


def window_tap(accumulator_i, accumulator_q, scale, threshold):
    tap_i = sat16((accumulator_i * scale + (1 << 34)) >> 35)
    tap_q = sat16((accumulator_q * scale + (1 << 34)) >> 35)
    power = tap_i * tap_i + tap_q * tap_q
    if power < threshold:
        return (0, 0)
    return (tap_i, tap_q)


def process_symbol(grid, users, threshold):
    """Return the cleaned grid and the taps of every user and antenna."""
    bases = [user.basis() for user in users]
    cleaned = []
    profiles = [[None] * ANTENNAS for _ in users]
    for antenna in range(ANTENNAS):
        received = grid[antenna]

        # estimation and windowing
        for index, (user, basis) in enumerate(zip(users, bases)):
            taps = []
            for t in range(TAPS):
                if t >= user.taps:
                    taps.append((0, 0))
                    continue
                accumulator_i = 0
                accumulator_q = 0
                for (b_i, b_q), k in zip(basis[t], user.subcarriers):
                    y_i, y_q = received[k]
                    accumulator_i += (y_i * b_i + y_q * b_q) >> 4
                    accumulator_q += (y_q * b_i - y_i * b_q) >> 4
                if not (-(1 << 39) <= accumulator_i < (1 << 39) and -(1 << 39) <= accumulator_q < (1 << 39)):
                    raise CaseError('accumulator overflow')
                taps.append(window_tap(accumulator_i, accumulator_q, user.scale, threshold))
            profiles[index][antenna] = taps

        # reconstruction
        sum_i = [0] * SUBCARRIERS
        sum_q = [0] * SUBCARRIERS
        for index, (user, basis) in enumerate(zip(users, bases)):
            for t in range(user.taps):
                h_i, h_q = profiles[index][antenna][t]
                if h_i == 0 and h_q == 0:
                    continue
                for (b_i, b_q), k in zip(basis[t], user.subcarriers):
                    sum_i[k] += h_i * b_i - h_q * b_q
                    sum_q[k] += h_i * b_q + h_q * b_i
        row = []
        for k in range(SUBCARRIERS):
            y_i, y_q = received[k]
            r_i = (sum_i[k] + (1 << 14)) >> 15
            r_q = (sum_q[k] + (1 << 14)) >> 15
            row.append((sat16(y_i - r_i), sat16(y_q - r_q)))
        cleaned.append(row)
    return cleaned, profiles


# stream beats
def grid_to_beats(grid):
    beats = []
    for antenna in range(ANTENNAS):
        row = grid[antenna]
        for group in range(SUBCARRIERS // 4):
            word = 0
            for j in range(4):
                word |= pack_re(row[4 * group + j]) << (32 * j)
            beats.append(word)
    return beats


def beats_to_grid(beats):
    if len(beats) != BEATS:
        raise CaseError('a symbol is %d beats' % BEATS)
    grid = [[None] * SUBCARRIERS for _ in range(ANTENNAS)]
    for b, word in enumerate(beats):
        antenna = b // 300
        for j in range(4):
            grid[antenna][4 * (b % 300) + j] = unpack_re(word >> (32 * j))
    return grid


class Entry:
    def __init__(self, word, key):
        self.word = word & MASK29
        self.key = key
        self.bound = False


class Symbol:
    def __init__(self, number, entries, profiles):
        self.number = number
        self.entries = entries
        self.profiles = profiles


class Block:
    """User table, registers and processing of dibba_rsc at the level of completed transfers.

    Symbols whose processing has not been seen to end are kept in pending.  They end at
    settle(), when the table is full and a descriptor waits, or when a third symbol needs a
    bank.  Reads whose value depends on that timing are refused while a symbol is pending.
    """

    def __init__(self, grade):
        self.id = id_value(grade)
        self.pending = []
        self.profile_memory = {}
        self.reset()

    def reset(self):
        """Core reset, which clears everything but the profile macro."""
        if self.pending:
            raise CaseError('core reset while a symbol is in flight')
        self.control = 0
        self.cell = 0
        self.threshold = 0
        self.status = 0
        self.symbols = 0
        self.table = [None] * ENTRIES
        self.last_key = None
        self.started = 0
        self.discards = []
        self.used = set()

    # processing order
    def _complete_oldest(self):
        symbol = self.pending.pop(0)
        for entry, profile in zip(symbol.entries, symbol.profiles):
            for antenna in range(ANTENNAS):
                self.profile_memory[(symbol.number % 2, entry, antenna)] = profile[antenna]
            self.table[entry] = None
        self.symbols = (self.symbols + 1) & MASK32

    def settle(self):
        while self.pending:
            self._complete_oldest()

    # descriptor stream
    def descriptor(self, word, strict=True):
        word &= (1 << 48) - 1
        while all(entry is not None for entry in self.table):
            if not self.pending:
                raise CaseError('descriptor waits on a full table that never drains')
            self._complete_oldest()
        fields = decode_descriptor(word)
        key = symbol_key(fields['slot'], fields['kind'])
        reasons = []
        if descriptor_problem(fields) is not None:
            reasons.append(STATUS_INVALID)
        if self.last_key is not None and not 1 <= (key - self.last_key) % KEYS <= 20:
            reasons.append(STATUS_LATE)
        waiting = sum(1 for entry in self.table if entry is not None and not entry.bound and entry.key == key)
        if waiting >= SLOTS:
            reasons.append(STATUS_TOOMANY)
        if strict and len(reasons) > 1:
            raise CaseError('descriptor meets more than one discard rule')
        if reasons:
            self.status |= reasons[0]
            self.discards.append((word, reasons[0]))
            return None
        index = self.table.index(None)
        self.table[index] = Entry(word, key)
        self.used.add(index)
        return index

    # ingest and egress
    def symbol(self, in_symbol, grid):
        while len(self.pending) >= 2:
            self._complete_oldest()
        slot = in_symbol & 31
        kind = (in_symbol >> 5) & 1
        key = symbol_key(slot, kind)
        cell = Cell.from_registers(self.cell, self.control)
        self.last_key = key
        entries = [i for i, entry in enumerate(self.table)
                   if entry is not None and not entry.bound and entry.key == key]
        for i in entries:
            self.table[i].bound = True
        users = [User(self.table[i].word, cell, slot) for i in entries]
        if overlapping(users):
            self.status |= STATUS_OVERLAP
        cleaned, profiles = process_symbol(grid, users, self.threshold)
        self.pending.append(Symbol(self.started, entries, profiles))
        self.started += 1
        return cleaned, users

    # register port
    def write(self, address, data):
        data &= MASK32
        if address == REG_CONTROL:
            self.control = data & (CONTROL_GROUP_HOP | CONTROL_SEQUENCE_HOP)
            if data & CONTROL_FLUSH:
                for i, entry in enumerate(self.table):
                    if entry is not None and not entry.bound:
                        self.table[i] = None
        elif address == REG_CELL:
            self.cell = data & 0x001F01FF
        elif address == REG_THRESHOLD:
            if self.pending and data != self.threshold:
                raise CaseError('THRESHOLD written while a symbol may still be windowed')
            self.threshold = data
        elif address == REG_STATUS:
            if self.pending:
                raise CaseError('STATUS cleared while a symbol may still set overlap')
            self.status &= ~data & 0x1F

    def read(self, address, while_processing=False):
        """Return the register value and the mask of its bits that the block defines."""
        value = self._read(address, while_processing)
        if isinstance(value, tuple):
            return value
        return value, MASK32

    def _read(self, address, while_processing):
        if address == REG_ID:
            return self.id
        if address == REG_CONTROL:
            return self.control
        if address == REG_CELL:
            return self.cell
        if address == REG_THRESHOLD:
            return self.threshold
        timed = address in (REG_STATUS, REG_SYMBOLS, REG_TABLE) or REG_ENTRY <= address < REG_ENTRY + ENTRIES \
            or REG_PROFILE <= address < REG_PROFILE + 64 * ENTRIES
        if timed and self.pending and not (while_processing and address == REG_TABLE and len(self.pending) == 1):
            raise CaseError('register 0x%04x read while a symbol is pending' % address)
        if address == REG_STATUS:
            return self.status
        if address == REG_SYMBOLS:
            return self.symbols
        if address == REG_TABLE:
            valid = sum(1 << i for i, entry in enumerate(self.table) if entry is not None)
            bound = sum(1 << i for i, entry in enumerate(self.table) if entry is not None and entry.bound)
            return (bound << 16) | valid
        if REG_ENTRY <= address < REG_ENTRY + ENTRIES:
            index = address - REG_ENTRY
            entry = self.table[index]
            if entry is not None:
                return (1 << 31) | entry.word
            # a released entry may keep its old descriptor bits, so only its valid bit is defined
            if index in self.used:
                return 0, 1 << 31
            return 0
        if REG_PROFILE <= address < REG_PROFILE + 64 * ENTRIES:
            offset = address - REG_PROFILE
            entry = offset >> 6
            antenna = (offset >> 3) & 7
            tap = offset & 7
            # no symbol has ended since the reset, so the read is served as one of an unlisted address
            if self.symbols == 0:
                return 0
            word = self.profile_memory.get(((self.symbols - 1) % 2, entry, antenna))
            if word is None:
                raise CaseError('PROFILE word that no symbol has written')
            return pack_re(word[tap])
        return 0
