import numpy as np

# TS 36.211 Table 5.5.1.2-1, phi(n) for M_sc^RS = 12, rows u = 0 to 29
PHI_ONE_BLOCK = np.array([
    [-1,  1,  3, -3,  3,  3,  1,  1,  3,  1, -3,  3],
    [ 1,  1,  3,  3,  3, -1,  1, -3, -3,  1, -3,  3],
    [ 1,  1, -3, -3, -3, -1, -3, -3,  1, -3,  1, -1],
    [-1,  1,  1,  1,  1, -1, -3, -3,  1, -3,  3, -1],
    [-1,  3,  1, -1,  1, -1, -3, -1,  1, -1,  1,  3],
    [ 1, -3,  3, -1, -1,  1,  1, -1, -1,  3, -3,  1],
    [-1,  3, -3, -3, -3,  3,  1, -1,  3,  3, -3,  1],
    [-3, -1, -1, -1,  1, -3,  3, -1,  1, -3,  3,  1],
    [ 1, -3,  3,  1, -1, -1, -1,  1,  1,  3, -1,  1],
    [ 1, -3, -1,  3,  3, -1, -3,  1,  1,  1,  1,  1],
    [-1,  3, -1,  1,  1, -3, -3, -1, -3, -3,  3, -1],
    [ 3,  1, -1, -1,  3,  3, -3,  1,  3,  1,  3,  3],
    [ 1, -3,  1,  1, -3,  1,  1,  1, -3, -3, -3,  1],
    [ 3,  3, -3,  3, -3,  1,  1,  3, -1, -3,  3,  3],
    [-3,  1, -1, -3, -1,  3,  1,  3,  3,  3, -1,  1],
    [ 3, -1,  1, -3, -1, -1,  1,  1,  3,  1, -1, -3],
    [ 1,  3,  1, -1,  1,  3,  3,  3, -1, -1,  3, -1],
    [-3,  1,  1,  3, -3,  3, -3, -3,  3,  1,  3, -1],
    [-3,  3,  1,  1, -3,  1, -3, -3, -1, -1,  1, -3],
    [-1,  3,  1,  3,  1, -1, -1,  3, -3, -1, -3, -1],
    [-1, -3,  1,  1,  1,  1,  3,  1, -1,  1, -3, -1],
    [-1,  3, -1,  1, -3, -3, -3, -3, -3,  1, -1, -3],
    [ 1,  1, -3, -3, -3, -3, -1,  3, -3,  1, -3,  3],
    [ 1,  1, -1, -3, -1, -3,  1, -1,  1,  3, -1,  1],
    [ 1,  1,  3,  1,  3,  3, -1,  1, -1, -3, -3,  1],
    [ 1, -3,  3,  3,  1,  3,  3,  1, -3, -1, -1,  3],
    [ 1,  3, -3, -3,  3, -3,  1, -1, -1,  3, -1, -3],
    [-3, -1, -3, -1, -3,  3,  1, -1,  1,  3, -3, -3],
    [-1,  3, -3,  3, -1,  3,  3, -3,  3,  3, -1, -1],
    [ 3, -3, -3, -1, -1, -3, -1,  3, -3,  3,  1, -1],
])

# TS 36.211 Table 5.5.1.2-2, phi(n) for M_sc^RS = 24, rows u = 0 to 29
PHI_TWO_BLOCKS = np.array([
    [-1,  3,  1, -3,  3, -1,  1,  3, -3,  3,  1,  3, -3,  3,  1,  1, -1,  1,  3, -3,  3, -3, -1, -3],
    [-3,  3, -3, -3, -3,  1, -3, -3,  3, -1,  1,  1,  1,  3,  1, -1,  3, -3, -3,  1,  3,  1,  1, -3],
    [ 3, -1,  3,  3,  1,  1, -3,  3,  3,  3,  3,  1, -1,  3, -1,  1,  1, -1, -3, -1, -1,  1,  3,  3],
    [-1, -3,  1,  1,  3, -3,  1,  1, -3, -1, -1,  1,  3,  1,  3,  1, -1,  3,  1,  1, -3, -1, -3, -1],
    [-1, -1, -1, -3, -3, -1,  1,  1,  3,  3, -1,  3, -1,  1, -1, -3,  1, -1, -3, -3,  1, -3, -1, -1],
    [-3,  1,  1,  3, -1,  1,  3,  1, -3,  1, -3,  1,  1, -1, -1,  3, -1, -3,  3, -3, -3, -3,  1,  1],
    [ 1,  1, -1, -1,  3, -3, -3,  3, -3,  1, -1, -1,  1, -1,  1,  1, -1, -3, -1,  1, -1,  3, -1, -3],
    [-3,  3,  3, -1, -1, -3, -1,  3,  1,  3,  1,  3,  1,  1, -1,  3,  1, -1,  1,  3, -3, -1, -1,  1],
    [-3,  1,  3, -3,  1, -1, -3,  3, -3,  3, -1, -1, -1, -1,  1, -3, -3, -3,  1, -3, -3, -3,  1, -3],
    [ 1,  1, -3,  3,  3, -1, -3, -1,  3, -3,  3,  3,  3, -1,  1,  1, -3,  1, -1,  1,  1, -3,  1,  1],
    [-1,  1, -3, -3,  3, -1,  3, -1, -1, -3, -3, -3, -1, -3, -3,  1, -1,  1,  3,  3, -1,  1, -1,  3],
    [ 1,  3,  3, -3, -3,  1,  3,  1, -1, -3, -3, -3,  3,  3, -3,  3,  3, -1, -3,  3, -1,  1, -3,  1],
    [ 1,  3,  3,  1,  1,  1, -1, -1,  1, -3,  3, -1,  1,  1, -3,  3,  3, -1, -3,  3, -3, -1, -3, -1],
    [ 3, -1, -1, -1, -1, -3, -1,  3,  3,  1, -1,  1,  3,  3,  3, -1,  1,  1, -3,  1,  3, -1, -3,  3],
    [-3, -3,  3,  1,  3,  1, -3,  3,  1,  3,  1,  1,  3,  3, -1, -1, -3,  1, -3, -1,  3,  1,  1,  3],
    [-1, -1,  1, -3,  1,  3, -3,  1, -1, -3, -1,  3,  1,  3,  1, -1, -3, -3, -1, -1, -3, -3, -3, -1],
    [-1, -3,  3, -1, -1, -1, -1,  1,  1, -3,  3,  1,  3,  3,  1, -1,  1, -3,  1, -3,  1,  1, -3, -1],
    [ 1,  3, -1,  3,  3, -1, -3,  1, -1, -3,  3,  3,  3, -1,  1,  1,  3, -1, -3, -1,  3, -1, -1, -1],
    [ 1,  1,  1,  1,  1, -1,  3, -1, -3,  1,  1,  3, -3,  1, -3, -1,  1,  1, -3, -3,  3,  1,  1, -3],
    [ 1,  3,  3,  1, -1, -3,  3, -1,  3,  3,  3, -3,  1, -1,  1, -1, -3, -1,  1,  3, -1,  3, -3, -3],
    [-1, -3,  3, -3, -3, -3, -1, -1, -3, -1, -3,  3,  1,  3, -3, -1,  3, -1,  1, -1,  3, -3,  1, -1],
    [-3, -3,  1,  1, -1,  1, -1,  1, -1,  3,  1, -3, -1,  1, -1,  1, -1, -1,  3,  3, -3, -1,  1, -3],
    [-3, -1, -3,  3,  1, -1, -3, -1, -3, -3,  3, -3,  3, -3, -1,  1,  3,  1, -3,  1,  3,  3, -1, -3],
    [-1, -1, -1, -1,  3,  3,  3,  1,  3,  3, -3,  1,  3, -1,  3, -1,  3,  3, -3,  3,  1, -1,  3,  3],
    [ 1, -1,  3,  3, -1, -3,  3, -3, -1, -1,  3, -1,  3, -1, -1,  1,  1,  1,  1, -1, -1, -3, -1,  3],
    [ 1, -1,  1, -1,  3, -1,  3,  1,  1, -1, -1, -3,  1,  1, -3,  1,  3, -3,  1,  1, -3, -3, -1, -1],
    [-3, -1,  1,  3,  1,  1, -3, -1, -1, -3,  3, -3,  3,  1, -3,  3, -3,  1, -1,  1, -3,  1,  1,  1],
    [-1, -3,  3,  3,  1,  1,  3, -1, -3, -1, -1, -1,  3,  1, -3, -3, -1,  3, -3, -1, -3, -1, -3, -1],
    [-1, -3, -1, -1,  1, -3, -1, -1,  1, -1, -3,  1,  1, -3,  1, -3, -3,  3,  1,  1, -1,  3, -1, -1],
    [ 1,  1, -1, -1, -3, -1,  3, -1,  3, -1,  1,  3,  1, -1,  3,  1,  3, -3, -3,  1, -1, -1,  1,  3],
])

N_C = 1600
N_SC_RB = 12
SLOTS_PER_FRAME = 20


# clause 7.2
def pseudo_random(c_init, length):
    x1 = np.zeros(N_C + length + 31, dtype=np.int64)
    x2 = np.zeros(N_C + length + 31, dtype=np.int64)
    x1[0] = 1
    x2[:31] = (c_init >> np.arange(31)) & 1
    for n in range(N_C + length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[N_C:N_C + length] + x2[N_C:N_C + length]) % 2


def primes_below(limit):
    sieve = np.ones(limit, dtype=bool)
    sieve[:2] = False
    for n in range(2, int(limit ** 0.5) + 1):
        if sieve[n]:
            sieve[n * n::n] = False
    return np.flatnonzero(sieve)


# clause 5.5.1.3
def group_hopping(n_id, ns):
    c = pseudo_random(n_id // 30, 8 * SLOTS_PER_FRAME)
    return int(np.dot(c[8 * ns:8 * ns + 8], 2 ** np.arange(8))) % 30


def sequence_shift_pucch(n_id):
    return n_id % 30


def sequence_shift_pusch(n_id, delta_ss):
    return (sequence_shift_pucch(n_id) + delta_ss) % 30


# clause 5.5.1.4
def base_sequence_number(n_id, delta_ss, ns, length, group_hopping_enabled, sequence_hopping_enabled):
    if length < 6 * N_SC_RB:
        return 0
    if group_hopping_enabled or not sequence_hopping_enabled:
        return 0
    c_init = (n_id // 30) * 2 ** 5 + sequence_shift_pusch(n_id, delta_ss)
    return int(pseudo_random(c_init, SLOTS_PER_FRAME)[ns])


# clauses 5.5.1.1 and 5.5.1.2
def base_sequence(u, v, length):
    n = np.arange(length)
    if length == N_SC_RB:
        return np.exp(1j * PHI_ONE_BLOCK[u] * np.pi / 4)
    if length == 2 * N_SC_RB:
        return np.exp(1j * PHI_TWO_BLOCKS[u] * np.pi / 4)
    n_zc = int(primes_below(length)[-1])
    q_bar = n_zc * (u + 1) / 31
    q = np.floor(q_bar + 0.5) + v * (-1) ** np.floor(2 * q_bar)
    m = n % n_zc
    return np.exp(-1j * np.pi * q * m * (m + 1) / n_zc)


def reference_signal(length, alpha, u, v):
    return np.exp(1j * alpha * np.arange(length)) * base_sequence(u, v, length)


# clause 5.5.2.1
def dmrs(n_prb, n_cs, ns, n_id, delta_ss=0, group_hopping_enabled=False, sequence_hopping_enabled=False):
    length = n_prb * N_SC_RB
    f_gh = group_hopping(n_id, ns) if group_hopping_enabled else 0
    u = (f_gh + sequence_shift_pusch(n_id, delta_ss)) % 30
    v = base_sequence_number(n_id, delta_ss, ns, length, group_hopping_enabled, sequence_hopping_enabled)
    alpha = 2 * np.pi * n_cs / 12
    return reference_signal(length, alpha, u, v)


# clause 5.5.3.1
def srs(m_srs, n_cs, ns, n_id, delta_ss=0, group_hopping_enabled=False, sequence_hopping_enabled=False):
    length = m_srs * N_SC_RB // 2
    f_gh = group_hopping(n_id, ns) if group_hopping_enabled else 0
    u = (f_gh + sequence_shift_pucch(n_id)) % 30
    v = base_sequence_number(n_id, delta_ss, ns, length, group_hopping_enabled, sequence_hopping_enabled)
    alpha = 2 * np.pi * n_cs / 8
    return reference_signal(length, alpha, u, v)


# resource mapping of one symbol
def dmrs_subcarriers(first_prb, n_prb):
    return first_prb * N_SC_RB + np.arange(n_prb * N_SC_RB)


def srs_subcarriers(first_prb, m_srs, k_tc):
    return first_prb * N_SC_RB + k_tc + 2 * np.arange(m_srs * N_SC_RB // 2)
