from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .tables import CRC24C_POLYNOMIAL
from .tables import GOLD_OFFSET
from .tables import INTERLEAVER_PATTERN
from .tables import RELIABILITY_SEQUENCE
from .tables import SUBBLOCK_PATTERN

CRC_LENGTH = 24
RNTI_LENGTH = 16
CHECKED_CRC_BITS = CRC_LENGTH - RNTI_LENGTH
FROZEN = -1


def crc24c_register(bits, register=0):
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLYNOMIAL
    return register


def register_to_bits(register):
    return [(register >> (CRC_LENGTH - 1 - j)) & 1 for j in range(CRC_LENGTH)]


def dci_crc(payload, rnti):
    # the low 16 bits of the register are p_8 to p_23, msb first, which is the rnti bit order
    register = crc24c_register([1] * CRC_LENGTH + list(payload))
    return register ^ (rnti & 0xFFFF)


@lru_cache(maxsize=None)
def crc_contributions(payload_size):
    # running-parity start value and the effect of each payload bit, crc being affine in the payload
    base = crc24c_register([1] * CRC_LENGTH + [0] * payload_size)
    zeros = crc24c_register([0] * CRC_LENGTH + [0] * payload_size)
    single = []
    for i in range(payload_size):
        bits = [0] * payload_size
        bits[i] = 1
        single.append(crc24c_register([0] * CRC_LENGTH + bits) ^ zeros)
    return base, tuple(single)


@lru_cache(maxsize=None)
def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    sequence = x1[GOLD_OFFSET:GOLD_OFFSET + length] ^ x2[GOLD_OFFSET:GOLD_OFFSET + length]
    sequence.setflags(write=False)
    return sequence


def scrambling_init(n_rnti, n_id):
    return (n_rnti * 65536 + n_id) % (1 << 31)


def ceil_log2(value):
    return (value - 1).bit_length()


def mother_code_length(K, E):
    exponent = ceil_log2(E)
    if 8 * E <= 9 * (1 << (exponent - 1)) and 16 * K < 9 * E:
        n1 = exponent - 1
    else:
        n1 = exponent
    n2 = ceil_log2(8 * K)
    return 1 << max(min(n1, n2, 9), 5)


def matching_mode(N, K, E):
    if E >= N:
        return "repetition"
    if 16 * K <= 7 * E:
        return "puncturing"
    return "shortening"


@lru_cache(maxsize=None)
def subblock_map(N):
    span = N // 32
    j = np.arange(N)
    mapping = np.array(SUBBLOCK_PATTERN)[32 * j // N] * span + j % span
    mapping.setflags(write=False)
    return mapping


@lru_cache(maxsize=None)
def selection_map(N, K, E):
    # index into y of each rate-matched bit e_k
    k = np.arange(E)
    mode = matching_mode(N, K, E)
    if mode == "repetition":
        source = k % N
    elif mode == "puncturing":
        source = k + N - E
    else:
        source = k
    source.setflags(write=False)
    return source


@lru_cache(maxsize=None)
def interleaver(K):
    offset = len(INTERLEAVER_PATTERN) - K
    return tuple(value - offset for value in INTERLEAVER_PATTERN if value >= offset)


@lru_cache(maxsize=None)
def information_set(N, K, E):
    mapping = subblock_map(N)
    mode = matching_mode(N, K, E)
    frozen = set()
    if mode == "puncturing":
        frozen.update(int(mapping[j]) for j in range(N - E))
        if 4 * E >= 3 * N:
            count = -((2 * E - 3 * N) // 4)
        else:
            count = -((4 * E - 9 * N) // 16)
        frozen.update(range(count))
    elif mode == "shortening":
        frozen.update(int(mapping[j]) for j in range(E, N))
    candidates = [q for q in RELIABILITY_SEQUENCE if q < N and q not in frozen]
    if len(candidates) < K:
        raise ValueError(f"K={K} does not fit N={N}, E={E}")
    return tuple(sorted(candidates[len(candidates) - K:]))


@dataclass(frozen=True)
class PolarCode:
    N: int
    K: int
    E: int
    info: tuple
    roles: tuple

    @property
    def A(self):
        return self.K - CRC_LENGTH

    @property
    def n(self):
        return self.N.bit_length() - 1


@lru_cache(maxsize=None)
def polar_code(K, E, N=None):
    # roles: FROZEN, payload index i (0 to A-1), or A + j for crc bit p_j
    if N is None:
        N = mother_code_length(K, E)
    info = information_set(N, K, E)
    order = interleaver(K)
    roles = [FROZEN] * N
    for k, position in enumerate(info):
        roles[position] = order[k]
    return PolarCode(N, K, E, info, tuple(roles))


def polar_transform(bits):
    x = np.array(bits, dtype=np.uint8)
    half = 1
    while half < len(x):
        view = x.reshape(-1, 2, half)
        view[:, 0, :] ^= view[:, 1, :]
        half *= 2
    return x
