import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import rsc_model as model
import ts36211

# The 1,024-entry twiddle table leaves a phase error uniform over one step, (2 pi / 1024)^2 / 12
# or -55 dB of the reference signal, and 16-bit REs and taps add about -80 dB at the levels used
# here.  The limit keeps 15 dB of margin, while a wrong sequence, shift or tap grid leaves 0 dB or more.
RESIDUAL_LIMIT_DB = -40.0

# The rounded ramp step G drifts by up to 7 x 1,199 x 0.5 / 2^24 turns (1.6e-3 rad) at tap 7 of a
# 100-PRB user, and the rounded chirp step D adds up to 5e-4 rad over a Zadoff-Chu period of 1,193.
PHASE_LIMIT = 3e-3
TWIDDLE_LIMIT = 2 * np.pi / 1024
AMPLITUDE = 8000.0

results = []


def report(name, passed, text):
    results.append(passed)
    print('%-10s %-4s  %s' % (name, 'pass' if passed else 'FAIL', text))


def db(ratio):
    return 10 * np.log10(max(ratio, 1e-30))


def quantize(values):
    real = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(int)
    imag = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(int)
    return [[(int(real[a, k]), int(imag[a, k])) for k in range(model.SUBCARRIERS)] for a in range(model.ANTENNAS)]


def to_complex(grid):
    return np.array([[complex(i, q) for i, q in row] for row in grid])


def reference_sequence(kind, size, cs, slot, cell, fault):
    if fault:
        cs = (cs + 1) % (12 if kind == model.DMRS else 8)
    arguments = (slot, cell.n_id, cell.delta_ss, cell.group_hopping, cell.sequence_hopping)
    if kind == model.DMRS:
        return ts36211.dmrs(size, cs, *arguments), ts36211.dmrs_subcarriers(0, size)
    return ts36211.srs(4 * size, cs, *arguments), ts36211.srs_subcarriers(0, 4 * size, 0)


class TestUser:
    """One user with a random channel on its own tap grid, built from the float sequences."""

    def __init__(self, rng, kind, size, first_prb, comb, cs, span, slot, cell, fault, amplitude=AMPLITUDE):
        self.word = model.encode_descriptor(slot, kind, size, first_prb, comb, cs, span)
        sequence, offsets = reference_sequence(kind, size, cs, slot, cell, fault)
        start = 12 * first_prb + (comb if kind == model.SRS else 0)
        self.subcarriers = start + (offsets - offsets[0])
        self.length = len(sequence)
        spacing = 1 if kind == model.DMRS else 2
        window = span * self.length // (12 if kind == model.DMRS else 8)
        self.taps = min(8, window)
        self.step = window // self.taps
        delays = np.arange(self.taps) * self.step * 2048 / (spacing * self.length)
        self.grid = np.zeros((model.ANTENNAS, model.SUBCARRIERS), dtype=complex)
        self.true_taps = np.zeros((model.ANTENNAS, self.taps), dtype=complex)
        for antenna in range(model.ANTENNAS):
            gains = (rng.normal(size=self.taps) + 1j * rng.normal(size=self.taps)) / np.sqrt(2 * self.taps)
            channel = np.exp(-2j * np.pi * np.outer(self.subcarriers, delays) / 2048) @ gains
            self.grid[antenna, self.subcarriers] = amplitude * sequence * channel
            self.true_taps[antenna] = amplitude * gains * np.exp(-2j * np.pi * start * delays / 2048)


def run_block(users, slot, kind, cell, threshold=0):
    block = model.Block(model.GRADE_BASE)
    block.write(model.REG_CELL, cell.n_id | (cell.delta_ss << 16))
    block.write(model.REG_CONTROL, int(cell.group_hopping) | (int(cell.sequence_hopping) << 1))
    block.write(model.REG_THRESHOLD, threshold)
    for user in users:
        block.descriptor(user.word)
    grid = quantize(sum(user.grid for user in users))
    cleaned, regenerated = block.symbol(slot | (kind << 5), grid)
    block.settle()
    return block, to_complex(grid), to_complex(cleaned), regenerated


def profile_taps(block, entry, taps):
    values = np.zeros((model.ANTENNAS, taps), dtype=complex)
    for antenna in range(model.ANTENNAS):
        for t in range(taps):
            word, _ = block.read(model.REG_PROFILE + 64 * entry + 8 * antenna + t)
            values[antenna, t] = complex(*model.unpack_re(word))
    return values


def tap_error_db(estimated, true):
    return db(np.sum(abs(estimated - true) ** 2) / np.sum(abs(true) ** 2))


def check_tables(fault):
    reference = ts36211.PHI_ONE_BLOCK.copy()
    if fault:
        reference[17, 5] = -reference[17, 5]
    equal = (np.array(model.PHI_12) == reference).all() and (np.array(model.PHI_24) == ts36211.PHI_TWO_BLOCKS).all()
    report('tables', equal, 'phi tables of the model and the float generator agree: %s' % equal)


def check_r1(fault):
    rng = np.random.default_rng(101)
    cell = model.Cell(211, 9, True, False)
    for n_prb, span in ((1, 12), (2, 6), (3, 4), (8, 2), (100, 1)):
        user = TestUser(rng, model.DMRS, n_prb, 0, 0, 3, span, 6, cell, fault)
        _, received, cleaned, _ = run_block([user], 6, model.DMRS, cell)
        k = user.subcarriers
        residual = db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2))
        report('R1', residual < RESIDUAL_LIMIT_DB,
               'DMRS %3d PRB, %d taps at step %2d: residual %6.1f dB of the reference signal (limit %.0f dB)'
               % (n_prb, user.taps, user.step, residual, RESIDUAL_LIMIT_DB))


def phase_errors(user, reference):
    phase_error = 0.0
    twiddle_error = 0.0
    for t in range(user.taps):
        ramp = np.exp(-2j * np.pi * np.arange(user.length) * t * user.step / user.length)
        target = reference * ramp
        theta = [user.tap_phase(t, m) for m in range(user.length)]
        exact = np.exp(2j * np.pi * np.array(theta) / 2 ** 24)
        phase_error = max(phase_error, abs(np.angle(exact * np.conj(target))).max())
        b = np.array([complex(*model.twiddle(value)) for value in theta])
        twiddle_error = max(twiddle_error, abs(np.angle(b * np.conj(target))).max())
    return phase_error, twiddle_error


def check_r2(fault):
    rng = np.random.default_rng(202)
    sizes = [(model.SRS, 1), (model.SRS, 3), (model.SRS, 4), (model.SRS, 24),
             (model.DMRS, 1), (model.DMRS, 2), (model.DMRS, 3), (model.DMRS, 6), (model.DMRS, 100)]
    modes = ((False, False), (True, False), (False, True))
    for kind, size in sizes:
        label = 'SRS m_SRS %3d' % (4 * size) if kind == model.SRS else 'DMRS %3d PRB' % size
        worst_phase = 0.0
        worst_twiddle = 0.0
        cases = 0
        hopped = 0
        for group, sequence in modes:
            for n_id in (0, 77, 319, 503):
                for slot in (0, 3, 10, 19):
                    cell = model.Cell(n_id, int(rng.integers(0, 30)), group, sequence)
                    cs = int(rng.integers(0, 12 if kind == model.DMRS else 8))
                    span = int(rng.integers(1, 13 if kind == model.DMRS else 9))
                    user = model.User(model.encode_descriptor(slot, kind, size, 0, 0, cs, span), cell, slot)
                    reference, _ = reference_sequence(kind, size, cs, slot, cell, fault)
                    phase, twiddle = phase_errors(user, reference)
                    worst_phase = max(worst_phase, phase)
                    worst_twiddle = max(worst_twiddle, twiddle)
                    cases += 1
                    hopped += user.number
        passed = worst_phase < PHASE_LIMIT and worst_twiddle < TWIDDLE_LIMIT
        report('R2', passed,
               '%s: %d settings (%2d with v = 1), max phase error %.2e rad, through the twiddle %.2e rad'
               ' (limits %.0e, %.2e)' % (label, cases, hopped, worst_phase, worst_twiddle, PHASE_LIMIT, TWIDDLE_LIMIT))


def check_srs_eight(fault):
    rng = np.random.default_rng(303)
    cell = model.Cell(55, 0, False, False)
    users = [TestUser(rng, model.SRS, 24, 0, 0, cs, 1, 9, cell, fault, AMPLITUDE / np.sqrt(8)) for cs in range(8)]
    block, received, cleaned, _ = run_block(users, 9, model.SRS, cell)
    k = users[0].subcarriers
    residual = db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2))
    worst_tap = max(tap_error_db(profile_taps(block, entry, 8), user.true_taps) for entry, user in enumerate(users))
    taps_0 = profile_taps(block, 0, 8)
    taps_4 = profile_taps(block, 4, 8)
    separation = db(np.sum(abs(taps_0 - taps_4) ** 2) / np.sum(abs(taps_0) ** 2))
    passed = residual < RESIDUAL_LIMIT_DB and worst_tap < RESIDUAL_LIMIT_DB and separation > -10
    report('SRS8', passed,
           'm_SRS 96 comb 0, n_cs 0 to 7: residual %.1f dB, worst user tap error %.1f dB,'
           ' taps of users 0 and 4 differ by %.1f dB of user 0' % (residual, worst_tap, separation))


def check_dmrs_pair(fault):
    rng = np.random.default_rng(404)
    cell = model.Cell(300, 5, False, True)
    first = TestUser(rng, model.DMRS, 100, 0, 0, 0, 6, 14, cell, fault, AMPLITUDE / np.sqrt(2))
    second = TestUser(rng, model.DMRS, 100, 0, 0, 6, 6, 14, cell, fault, AMPLITUDE / np.sqrt(2))
    block, received, cleaned, _ = run_block([first, second], 14, model.DMRS, cell)
    k = first.subcarriers
    residual = db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2))
    left = db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(second.grid[:, k]) ** 2))
    error_first = tap_error_db(profile_taps(block, 0, 8), first.true_taps)
    error_second = tap_error_db(profile_taps(block, 1, 8), second.true_taps)
    passed = max(residual, left, error_first, error_second) < RESIDUAL_LIMIT_DB
    report('DMRS2', passed,
           '100 PRB, n_cs 0 and 6: residual %.1f dB, residual against B alone %.1f dB,'
           ' tap errors A %.1f dB, B %.1f dB' % (residual, left, error_first, error_second))


def check_span(fault):
    rng = np.random.default_rng(707)
    cell = model.Cell(123, 0, False, False)
    residuals = []
    for spans in ((10, 2), (2, 10)):
        users = [TestUser(rng, model.DMRS, 8, 40, 0, cs, span, 5, cell, fault, AMPLITUDE / 2)
                 for cs, span in zip((1, 3), spans)]
        _, received, cleaned, _ = run_block(users, 5, model.DMRS, cell)
        k = users[0].subcarriers
        residuals.append(db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2)))
    passed = residuals[0] < RESIDUAL_LIMIT_DB and residuals[1] > RESIDUAL_LIMIT_DB
    report('span', passed,
           'DMRS 8 PRB, n_cs 1 and 3: span to the next lower shift (10, 2) residual %.1f dB,'
           ' to the next higher shift (2, 10) %.1f dB' % tuple(residuals))


def specified_processing(received, users, fault, cell, slot):
    """Float form of the specified estimation and reconstruction, for users that need not be orthogonal."""
    reconstruction = np.zeros_like(received)
    for user in users:
        fields = model.decode_descriptor(user.word)
        sequence, _ = reference_sequence(fields['kind'], fields['size'], fields['cs'], slot, cell, fault)
        k = user.subcarriers
        m = np.arange(user.length)
        for t in range(user.taps):
            basis = sequence * np.exp(-2j * np.pi * m * t * user.step / user.length)
            taps = received[:, k] @ np.conj(basis) / user.length
            reconstruction[:, k] += np.outer(taps, basis)
    return received - reconstruction


def check_overlap(fault):
    rng = np.random.default_rng(505)
    cell = model.Cell(9, 2, False, False)
    first = TestUser(rng, model.DMRS, 4, 10, 0, 0, 6, 2, cell, fault, AMPLITUDE / 2)
    second = TestUser(rng, model.DMRS, 6, 12, 0, 3, 9, 2, cell, fault, AMPLITUDE / 2)
    block, received, cleaned, _ = run_block([first, second], 2, model.DMRS, cell)
    status, _ = block.read(model.REG_STATUS)
    expected = specified_processing(received, [first, second], fault, cell, 2)
    k = np.union1d(first.subcarriers, second.subcarriers)
    mismatch = db(np.sum(abs(cleaned[:, k] - expected[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2))
    residual = db(np.sum(abs(cleaned[:, k]) ** 2) / np.sum(abs(received[:, k]) ** 2))
    passed = bool(status & model.STATUS_OVERLAP) and mismatch < RESIDUAL_LIMIT_DB
    report('overlap', passed,
           'PRB 10-13 and 12-17: STATUS 0x%02x, model against float processing %.1f dB,'
           ' residual %.1f dB (not a least-squares fit)' % (status, mismatch, residual))

    flags = []
    pairs = (
        ('equal DMRS', [(model.DMRS, 4, 10, 0, 0, 6), (model.DMRS, 4, 10, 0, 6, 6)]),
        ('SRS combs', [(model.SRS, 2, 20, 0, 0, 8), (model.SRS, 2, 20, 1, 0, 8)]),
        ('SRS subset', [(model.SRS, 2, 20, 1, 0, 8), (model.SRS, 1, 24, 1, 0, 8)]),
        ('DMRS apart', [(model.DMRS, 2, 10, 0, 0, 6), (model.DMRS, 2, 11 if fault else 12, 0, 0, 6)]),
    )
    for label, specs in pairs:
        users = [TestUser(rng, kind, size, prb, comb, cs, span, 2, cell, fault, AMPLITUDE / 2)
                 for kind, size, prb, comb, cs, span in specs]
        block, _, _, _ = run_block(users, 2, specs[0][0], cell)
        status, _ = block.read(model.REG_STATUS)
        flags.append((label, bool(status & model.STATUS_OVERLAP)))
    wanted = {'equal DMRS': False, 'SRS combs': False, 'SRS subset': True, 'DMRS apart': False}
    passed = all(flag == wanted[label] for label, flag in flags)
    report('overlap', passed, 'flag by case: ' + ', '.join('%s %d' % (label, flag) for label, flag in flags))


def check_table(fault):
    failures = []
    count = [0]

    def expect(label, value, wanted):
        count[0] += 1
        if value != wanted:
            failures.append('%s %r, wanted %r' % (label, value, wanted))

    def read(address, **options):
        return block.read(address, **options)[0]

    grid = [[(0, 0)] * model.SUBCARRIERS for _ in range(model.ANTENNAS)]
    block = model.Block(model.GRADE_BASE)
    expect('ID', read(model.REG_ID), 0x52534302)
    try:
        model.Block(model.GRADE_BASE) if fault else model.Block()
        refused = False
    except TypeError:
        refused = True
    expect('block without a grade refused', refused, True)
    fast = model.Block(model.GRADE_FAST)
    expect('ID at 1,228.8 MHz', fast.read(model.REG_ID)[0], 0x52534303 if fault else 0x52534312)
    fast.reset()
    expect('ID at 1,228.8 MHz after a reset', fast.read(model.REG_ID)[0], 0x52534312)
    expect('reset TABLE', read(model.REG_TABLE), 0)
    block.write(model.REG_CELL, 0xFFFFFFFF)
    expect('CELL fields', read(model.REG_CELL), 0x001F01FF)
    block.write(model.REG_CELL, 0)
    expect('unlisted', [read(address) for address in (0x0007, 0x0020, 0x1400)], [0, 0, 0])
    expect('PROFILE before a symbol', [read(address) for address in (0x1000, 0x13FF)], [0, 0])

    # every descriptor is future before the first symbol
    expect('key 39', block.descriptor(model.encode_descriptor(19, 1, 1, 0, 0, 0, 1)), 0)
    span = 13 if fault else 12
    expect('key 8', block.descriptor(model.encode_descriptor(4, 0, 2, 30, 1, 0, span, reserved=0x5A5A5)), 1)

    # invalid descriptors
    invalid = [(4, 0, 0, 0, 0, 0, 1), (4, 0, 101, 0, 0, 0, 1), (4, 0, 1, 0, 0, 12, 1), (4, 0, 1, 0, 0, 0, 0),
               (4, 0, 1, 0, 0, 0, 13), (4, 0, 6, 95, 0, 0, 1), (4, 1, 25, 0, 0, 0, 1), (4, 1, 1, 0, 0, 8, 1),
               (4, 1, 1, 0, 0, 0, 9), (4, 1, 1, 97, 0, 0, 1)]
    for fields in invalid:
        expect('invalid %r' % (fields,), block.descriptor(model.encode_descriptor(*fields)), None)
    expect('STATUS invalid', read(model.REG_STATUS), model.STATUS_INVALID)
    block.write(model.REG_STATUS, model.STATUS_LATE)
    expect('STATUS kept', read(model.REG_STATUS), model.STATUS_INVALID)
    block.write(model.REG_STATUS, model.STATUS_INVALID)
    expect('STATUS cleared', read(model.REG_STATUS), 0)
    expect('ENTRY 1', read(model.REG_ENTRY + 1), (1 << 31) | (model.encode_descriptor(4, 0, 2, 30, 1, 0, 12) & model.MASK29))

    # binding and the future window
    block.descriptor(model.encode_descriptor(4, 1, 1, 50, 1, 3, 8))
    block.descriptor(model.encode_descriptor(4, 0, 1, 60, 0, 6, 6))
    _, users = block.symbol(4, grid)
    expect('bound order', [user.first_prb for user in users], [30, 60])
    expect('TABLE processing', read(model.REG_TABLE, while_processing=True), 0x000A000F)
    for slot, kind, wanted in ((4, 0, None), (3, 1, None), (14, 0, 4), (14, 1, None)):
        expect('key %d' % (2 * slot + kind), block.descriptor(model.encode_descriptor(slot, kind, 1, 0, 0, 0, 1)), wanted)
    block.write(model.REG_CONTROL, model.CONTROL_FLUSH | model.CONTROL_GROUP_HOP)
    expect('CONTROL', read(model.REG_CONTROL), model.CONTROL_GROUP_HOP)
    expect('TABLE flushed', read(model.REG_TABLE, while_processing=True), 0x000A000A)
    block.settle()
    expect('STATUS late', read(model.REG_STATUS), model.STATUS_LATE)
    expect('TABLE released', read(model.REG_TABLE), 0)
    expect('ENTRY released', block.read(model.REG_ENTRY + 1), (0, 1 << 31))
    expect('SYMBOLS', read(model.REG_SYMBOLS), 1)
    block.write(model.REG_STATUS, 0x1F)

    # ninth descriptor of one key
    entries = [block.descriptor(model.encode_descriptor(6, 0, 1, 70, 0, cs, 1)) for cs in range(9)]
    expect('ninth', entries, list(range(8)) + [None])
    expect('STATUS toomany', read(model.REG_STATUS), model.STATUS_TOOMANY)
    block.write(model.REG_STATUS, model.STATUS_TOOMANY)

    # a full table holds the next descriptor until a symbol ends
    for cs in range(8):
        block.descriptor(model.encode_descriptor(6, 1, 1, 96, cs % 2, cs, 1))
    expect('TABLE full', read(model.REG_TABLE), 0xFFFF)
    block.symbol(6, grid)
    expect('waiting descriptor', block.descriptor(model.encode_descriptor(9, 0, 1, 0, 0, 0, 1)), 0)
    block.settle()
    expect('TABLE after wait', read(model.REG_TABLE), 0xFF01)
    expect('SYMBOLS', read(model.REG_SYMBOLS), 2)
    expect('PROFILE', read(model.REG_PROFILE + 64 * 7 + 8 * 3 + 0), 0)
    expect('STATUS', read(model.REG_STATUS), 0)

    report('table', not failures, '%d rule checks, %s' % (count[0], '; '.join(failures) if failures else 'all as specified'))


def check_profile(fault):
    rng = np.random.default_rng(808)
    cell = model.Cell(42, 0, False, False)
    failures = []
    count = [0]

    def expect(label, value, wanted):
        count[0] += 1
        if value != wanted:
            failures.append('%s %r, wanted %r' % (label, value, wanted))

    def setup(block):
        block.write(model.REG_CELL, cell.n_id)
        block.write(model.REG_CONTROL, 0)

    def play(block, users, slot):
        for user in users:
            block.descriptor(user.word)
        block.symbol(slot, quantize(sum(user.grid for user in users)))

    def words(block, entry, taps=8):
        return [block.read(model.REG_PROFILE + 64 * entry + 8 * antenna + t)[0]
                for antenna in range(model.ANTENNAS) for t in range(taps)]

    # before the first symbol, and while it may still be windowed
    block = model.Block(model.GRADE_BASE)
    setup(block)
    first = [TestUser(rng, model.DMRS, 2, 10, 0, 0, 3, 4, cell, False),
             TestUser(rng, model.DMRS, 1, 50, 0, 5, 12, 4, cell, False)]
    expect('PROFILE before the first symbol', words(block, 0), [0] * 64)
    play(block, first, 4)
    try:
        block.read(model.REG_PROFILE)
        expect('PROFILE while a symbol is pending', 'a value', 'refused')
    except model.CaseError:
        count[0] += 1
    try:
        block.reset()
        expect('reset with a symbol in flight', 'taken', 'refused')
    except model.CaseError:
        count[0] += 1
    block.settle()
    taps = profile_taps(block, 0, first[0].taps)
    error = tap_error_db(taps, first[0].true_taps)
    expect('taps of the first symbol', error < RESIDUAL_LIMIT_DB, True)
    before_reset = words(block, 1)
    expect('taps are not all 0', any(before_reset), True)

    # A core reset empties PROFILE until the next symbol ends, and the macro keeps its words.
    block.reset()
    expect('SYMBOLS after the reset', block.read(model.REG_SYMBOLS)[0], 0)
    expect('PROFILE after the reset', words(block, 1), before_reset if fault else [0] * 64)
    setup(block)
    second = [TestUser(rng, model.DMRS, 3, 20, 0, 2, 4, 6, cell, False)]
    play(block, second, 6)
    block.settle()
    error = tap_error_db(profile_taps(block, 0, second[0].taps), second[0].true_taps)
    expect('taps of the symbol after the reset', error < RESIDUAL_LIMIT_DB, True)
    expect('entry 1 keeps its words of set 0', words(block, 1), before_reset)

    report('profile', not failures, '%d rule checks, %s'
           % (count[0], '; '.join(failures) if failures else 'PROFILE reads 0 from each reset until a symbol ends'))


def check_beats(fault):
    rng = np.random.default_rng(606)
    grid = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(model.SUBCARRIERS)]
            for _ in range(model.ANTENNAS)]
    beats = model.grid_to_beats(grid)
    if fault:
        beats[301] ^= 1 << 100
    first = (beats[0] & 0xFFFF, (beats[0] >> 16) & 0xFFFF, (beats[301] >> 96) & 0xFFFF)
    wanted = (grid[0][0][0] & 0xFFFF, grid[0][0][1] & 0xFFFF, grid[1][7][0] & 0xFFFF)
    passed = model.beats_to_grid(beats) == grid and first == wanted and len(beats) == model.BEATS
    report('beats', passed, 'grid to %d beats and back, RE placement as in the stream format' % len(beats))


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]


def reads_id(words):
    return any(word >> 32 == (make_cases.OP_READ << 24) | model.REG_ID for word in words)


def check_cases(fault):
    stale = []
    count = 0
    for grade, builders in make_cases.SIGNOFF.items():
        folder = os.path.join(make_cases.ROOT, make_cases.FOLDERS[grade])
        names = [builder.__name__ for builder in builders]

        # Another grade's folder inside this one holds cases, and is none itself.
        nested = set()
        for other in make_cases.FOLDERS.values():
            parent, name = os.path.split(other)
            if parent == make_cases.FOLDERS[grade] and not fault:
                nested.add(name)
        for name in sorted(set(os.listdir(folder)) - set(names) - nested):
            stale.append('%s/%s not generated' % (make_cases.FOLDERS[grade], name))
        for builder in builders:
            case = builder(grade)
            case.block.settle()
            case.op(make_cases.OP_END)
            count += 1
            for filename, words in (('ops.hex', case.ops), ('input.hex', case.inputs), ('expect.hex', case.expected)):
                path = os.path.join(folder, case.name, filename)
                stored = read_words(path) if os.path.exists(path) else None
                if fault and stored and filename == 'expect.hex':
                    stored[-1] ^= 1
                if stored != words:
                    stale.append('%s/%s/%s' % (make_cases.FOLDERS[grade], case.name, filename))

    # A case that a grade takes from the other grade's folder must not read ID.
    shared = [builder for builder in make_cases.SIGNOFF[model.GRADE_BASE]
              if builder not in make_cases.SIGNOFF[model.GRADE_FAST]]
    if fault:
        shared.append(make_cases.passthrough)
    for builder in shared:
        if reads_id(builder(model.GRADE_BASE).ops):
            stale.append('%s reads ID but has no copy for 1,228.8 MHz' % builder.__name__)
    report('cases', not stale, '%d committed cases of both grades match the generator, %d shared cases read no ID%s'
           % (count, len(shared), ', stale: ' + ' '.join(stale) if stale else ''))


def check_chain(fault):
    wanted = {0.904224: (236736, 316224), 0.813802: (263040, 351360)}
    if fault:
        wanted[0.813802] = (236736, 316224)
    counts = {period: make_cases.chain_cycles(period) for period in wanted}
    passed = counts == wanted
    report('chain', passed, 'waits of 214.0625 us and 285.9375 us: '
           + ', '.join('%d and %d cycles at %s ns' % (counts[period] + (period,)) for period in sorted(counts)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fault', action='store_true',
                        help='give every check a bad input, mainly reference sequences with the cyclic shift off by one')
    arguments = parser.parse_args()

    check_tables(arguments.fault)
    check_beats(arguments.fault)
    check_table(arguments.fault)
    check_profile(arguments.fault)
    check_r1(arguments.fault)
    check_r2(arguments.fault)
    check_srs_eight(arguments.fault)
    check_dmrs_pair(arguments.fault)
    check_span(arguments.fault)
    check_overlap(arguments.fault)
    check_cases(arguments.fault)
    check_chain(arguments.fault)

    passed = sum(results)
    failed = len(results) - passed
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
