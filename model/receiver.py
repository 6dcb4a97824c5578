from dataclasses import dataclass
from dataclasses import field

import numpy as np

from .decoder import LIST_SIZE
from .decoder import ListDecoder
from .polar import gold_sequence
from .polar import mother_code_length
from .polar import polar_code
from .polar import scrambling_init
from .polar import selection_map
from .polar import subblock_map
from .polar import matching_mode
from .registers import LEVELS
from .tables import HASH_MODULUS
from .tables import HASH_MULTIPLIERS

OPENER = 15
RESERVED_CODE = 14
LLRS_PER_BEAT = 10
LLR_BITS = 6


def unpack_beat(beat):
    code = (beat >> 60) & 0xF
    llrs = []
    for j in range(LLRS_PER_BEAT):
        value = (beat >> (LLR_BITS * j)) & 0x3F
        if value >= 32:
            value -= 64
        llrs.append(max(value, -31))
    return code, llrs


def ingest(beats, config):
    """Buffer words (S W of 10 llrs) as the ingest stores them, or None while the CORESET is incomplete."""
    opened = False
    words = None
    counts = None
    for beat in beats:
        code, llrs = unpack_beat(beat)
        if code == OPENER:
            opened = True
            width = config.beats_per_symbol
            words = np.zeros((config.symbols * width, LLRS_PER_BEAT), dtype=np.int32)
            counts = [0] * config.symbols
            continue
        if not opened or code == RESERVED_CODE:
            continue
        symbol = code - config.first_symbol
        if symbol < 0 or symbol >= config.symbols:
            continue
        width = config.beats_per_symbol
        if counts[symbol] >= width:
            continue
        words[symbol * width + counts[symbol]] = llrs
        counts[symbol] += 1
        if sum(counts) == config.symbols * width:
            return words
    return None


def hash_offset(config, ue_specific):
    if not ue_specific:
        return 0
    multiplier = HASH_MULTIPLIERS[config.coreset_id % 3]
    value = config.c_rnti
    for _ in range(config.slot + 1):
        value = multiplier * value % HASH_MODULUS
    return value


def first_cce(config, ue_specific, level, count, m):
    positions = config.cce_count // level
    offset = hash_offset(config, ue_specific)
    return level * ((offset + m * config.cce_count // (level * count)) % positions)


def bundle_of(config, x):
    if not config.interleaved:
        return x
    bundles = config.reg_count // config.bundle_size
    columns = config.reg_count // (config.bundle_size * config.rows)
    c = x // config.rows
    r = x % config.rows
    return (r * columns + c + config.n_shift) % bundles


def candidate_llr_addresses(config, first, level):
    # (symbol, llr index within the symbol) of the candidate's llrs in reading order
    bundle = config.bundle_size if config.interleaved else 6
    regs = set()
    for j in range(first, first + level):
        for i in range(6 // bundle):
            x = bundle_of(config, 6 * j // bundle + i)
            regs.update(range(x * bundle, x * bundle + bundle))
    addresses = []
    for t in range(config.symbols):
        blocks = sorted(reg // config.symbols for reg in regs if reg % config.symbols == t)
        for r in blocks:
            addresses += [(t, 18 * r + k) for k in range(18)]
    return addresses


def extract(words, config, first, level, scrambled):
    width = config.beats_per_symbol
    llrs = np.array([words[t * width + k // LLRS_PER_BEAT, k % LLRS_PER_BEAT]
                     for t, k in candidate_llr_addresses(config, first, level)], dtype=np.int32)
    n_rnti = config.c_rnti if scrambled else 0
    sequence = gold_sequence(scrambling_init(n_rnti, config.n_id), len(llrs))
    return np.where(sequence == 1, -llrs, llrs)


def recover(llrs, K, N=None, llr_bits=7):
    """Rate recovery of E descrambled llrs to the N decoder llrs in mother-code order."""
    E = len(llrs)
    if N is None:
        N = mother_code_length(K, E)
    limit = (1 << (llr_bits - 1)) - 1
    wide = (1 << llr_bits) - 1
    source = selection_map(N, K, E)
    accumulator = np.zeros(N, dtype=np.int64)
    for start in range(0, E, N):
        chunk = slice(start, min(start + N, E))
        positions = source[chunk]
        accumulator[positions] = np.clip(accumulator[positions] + llrs[chunk], -wide, wide)
    if matching_mode(N, K, E) == "shortening":
        accumulator[E:] = wide
    decoder_llrs = np.zeros(N, dtype=np.int32)
    decoder_llrs[subblock_map(N)] = np.clip(accumulator, -limit, limit)
    return decoder_llrs


@dataclass
class Candidate:
    tag: int
    first_cce: int
    N: int
    K: int
    E: int
    rntis: tuple
    llrs: np.ndarray = field(repr=False)
    result: object = None

    @property
    def A(self):
        return self.K - 24


def make_tag(m, level_code, space, size_index):
    return m | level_code << 3 | space << 6 | size_index << 8


def candidates(words, config):
    found = []
    for s, space in enumerate(config.search_spaces):
        if not space.enabled:
            continue
        rntis = tuple(config.rntis[k] for k in range(8) if space.rnti_mask >> k & 1)
        if not rntis:
            continue
        for level_code, level in enumerate(LEVELS):
            count = space.counts[level_code]
            if count == 0 or config.cce_count // level == 0:
                continue
            for m in range(count):
                first = first_cce(config, space.ue_specific, level, count, m)
                llrs = None
                for size_index, size in enumerate(space.sizes):
                    if size == 0:
                        continue
                    if llrs is None:
                        llrs = extract(words, config, first, level, space.scrambled)
                    K = size + 24
                    E = 108 * level
                    N = mother_code_length(K, E)
                    found.append(Candidate(make_tag(m, level_code, s, size_index), first, N, K, E,
                                           rntis, recover(llrs, K)))
    return found


def decode_candidates(found, list_size=LIST_SIZE, llr_bits=7, metric_bits=12):
    # candidates of one code share a decoder run
    groups = {}
    for index, candidate in enumerate(found):
        groups.setdefault((candidate.N, candidate.K, candidate.E), []).append(index)
    for (N, K, E), members in groups.items():
        decoder = ListDecoder(polar_code(K, E, N), list_size, llr_bits, metric_bits)
        llrs = np.stack([found[i].llrs for i in members])
        results = decoder.decode(llrs, [found[i].rntis for i in members])
        for i, result in zip(members, results):
            found[i].result = result
    return found


def search(beats, config, list_size=LIST_SIZE):
    words = ingest(beats, config)
    if words is None:
        raise ValueError("the beats do not complete a CORESET")
    return decode_candidates(candidates(words, config), list_size)
