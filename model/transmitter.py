import numpy as np

from .polar import CRC_LENGTH
from .polar import dci_crc
from .polar import gold_sequence
from .polar import polar_code
from .polar import polar_transform
from .polar import register_to_bits
from .polar import scrambling_init
from .polar import selection_map
from .polar import subblock_map

SUBCARRIERS = 12
DMRS_SUBCARRIERS = (1, 5, 9)
DATA_SUBCARRIERS = tuple(k for k in range(SUBCARRIERS) if k not in DMRS_SUBCARRIERS)
LLR_LIMIT = 31


def encode(payload, rnti, E, N=None):
    """DCI payload bits to the E rate-matched bits of TS 38.212 section 7.3."""
    A = len(payload)
    K = A + CRC_LENGTH
    code = polar_code(K, E, N)
    c = list(payload) + register_to_bits(dci_crc(payload, rnti))
    u = np.zeros(code.N, dtype=np.uint8)
    for position in code.info:
        u[position] = c[code.roles[position]]
    x = polar_transform(u)
    y = x[subblock_map(code.N)]
    return y[selection_map(code.N, K, E)]


def scramble(bits, n_rnti, n_id):
    return bits ^ gold_sequence(scrambling_init(n_rnti, n_id), len(bits))


def qpsk(bits):
    bits = np.asarray(bits, dtype=np.int8).reshape(-1, 2)
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)


def bundle_permutation(config):
    # TS 38.211 section 7.3.2.2, REG bundle index for each interleaver input x
    bundle = config.bundle_size if config.interleaved else 6
    bundles = config.reg_count // bundle
    if not config.interleaved:
        return list(range(bundles)), bundle
    columns = bundles // config.rows
    table = [0] * bundles
    for c in range(columns):
        for r in range(config.rows):
            table[c * config.rows + r] = (r * columns + c + config.n_shift) % bundles
    return table, bundle


def candidate_resource_elements(config, first, level):
    """Data resource elements (symbol, subcarrier) of a candidate in mapping order."""
    table, bundle = bundle_permutation(config)
    elements = []
    for cce in range(first, first + level):
        for i in range(6 // bundle):
            x = table[cce * 6 // bundle + i]
            for reg in range(x * bundle, (x + 1) * bundle):
                block = reg // config.symbols
                symbol = reg % config.symbols
                elements += [(symbol, block * SUBCARRIERS + k) for k in DATA_SUBCARRIERS]
    return sorted(elements)


class ResourceGrid:

    def __init__(self, config):
        self.config = config
        self.symbols = np.zeros((config.symbols, config.n_rb * SUBCARRIERS), dtype=complex)
        self.used = np.zeros(self.symbols.shape, dtype=bool)

    def place(self, bits, first, level, gain_db=0.0):
        elements = candidate_resource_elements(self.config, first, level)
        values = qpsk(bits) * 10 ** (gain_db / 20)
        if len(values) != len(elements):
            raise ValueError("rate-matched length does not fit the candidate")
        for (symbol, subcarrier), value in zip(elements, values):
            if self.used[symbol, subcarrier]:
                raise ValueError("candidates overlap")
            self.symbols[symbol, subcarrier] = value
            self.used[symbol, subcarrier] = True

    def received_llrs(self, es_n0_db, rng, scale=4.0):
        """Quantised demapper output, (symbols, 18 N_RB) in the order of the ingest."""
        n0 = 10 ** (-es_n0_db / 10)
        noise = rng.normal(scale=np.sqrt(n0 / 2), size=self.symbols.shape + (2,))
        received = self.symbols + noise[..., 0] + 1j * noise[..., 1]
        data = received.reshape(self.config.symbols, self.config.n_rb, SUBCARRIERS)[:, :, DATA_SUBCARRIERS]
        pairs = np.stack([data.real, data.imag], axis=-1).reshape(self.config.symbols, -1)
        return quantise(2 * np.sqrt(2) * pairs / n0, scale)


def quantise(llrs, scale=4.0, limit=LLR_LIMIT):
    return np.clip(np.rint(llrs * scale), -limit, limit).astype(np.int32)


def exact_llrs(bits, es_n0_db, rng):
    """Unquantised llrs of bits sent as one QPSK component each."""
    n0 = 10 ** (-es_n0_db / 10)
    signal = (1 - 2 * np.asarray(bits, dtype=float)) / np.sqrt(2)
    received = signal + rng.normal(scale=np.sqrt(n0 / 2), size=signal.shape)
    return 2 * np.sqrt(2) * received / n0


def bit_llrs(bits, es_n0_db, rng, scale=4.0):
    return quantise(exact_llrs(bits, es_n0_db, rng), scale)


def noise_llrs(count, es_n0_db, rng, scale=4.0):
    n0 = 10 ** (-es_n0_db / 10)
    return quantise(2 * np.sqrt(2) * rng.normal(scale=np.sqrt(n0 / 2), size=count) / n0, scale)


def pack_beat(code, llrs):
    beat = (code & 0xF) << 60
    for j, value in enumerate(llrs):
        beat |= (int(value) & 0x3F) << (6 * j)
    return beat


def symbol_beats(code, llrs, rng=None):
    """One symbol's llrs as ingest beats, the last one padded."""
    beats = []
    for start in range(0, len(llrs), 10):
        chunk = list(llrs[start:start + 10])
        if len(chunk) < 10:
            filler = rng.integers(-32, 32, size=10 - len(chunk)) if rng is not None else [0] * (10 - len(chunk))
            chunk += list(filler)
        beats.append(pack_beat(code, chunk))
    return beats


def coreset_beats(config, llr_grid, rng, lte_region=True, opener_junk=False):
    beats = []
    opener_llrs = rng.integers(-32, 32, size=10) if opener_junk else [0] * 10
    beats.append(pack_beat(15, opener_llrs))
    if lte_region:
        for symbol in range(config.first_symbol):
            beats += symbol_beats(symbol, rng.integers(-31, 32, size=18 * config.n_rb), rng)
    for t in range(config.symbols):
        beats += symbol_beats(config.first_symbol + t, llr_grid[t], rng)
    return beats
