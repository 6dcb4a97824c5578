"""Self-tests of the reference model.

Run from the repository root with ``python3 -m model.test_model`` (or with pytest).
"""

import sys
from pathlib import Path

import numpy as np

from . import receiver
from . import transmitter
from .beats import dci_words
from .beats import result_beats
from .decoder import LIST_SIZE
from .decoder import DecodeResult
from .decoder import ListDecoder
from .polar import CRC24C_POLYNOMIAL
from .polar import FROZEN
from .polar import crc24c_register
from .polar import crc_contributions
from .polar import dci_crc
from .polar import gold_sequence
from .polar import interleaver
from .polar import mother_code_length
from .polar import polar_code
from .polar import polar_transform
from .polar import register_to_bits
from .polar import subblock_map
from .registers import LEVELS
from .registers import Configuration
from .registers import SearchSpace
from .tables import INTERLEAVER_PATTERN
from .tables import RELIABILITY_SEQUENCE
from .tables import SUBBLOCK_PATTERN
from .vectors import configuration
from .vectors import parse_candidate
from .vectors import read_decoder_case
from .vectors import read_top_case

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# tables

def test_tables_are_permutations():
    assert sorted(INTERLEAVER_PATTERN) == list(range(164))
    assert sorted(SUBBLOCK_PATTERN) == list(range(32))
    assert sorted(RELIABILITY_SEQUENCE) == list(range(1024))
    assert RELIABILITY_SEQUENCE[:10] == (0, 1, 2, 4, 8, 16, 32, 3, 5, 64)
    assert RELIABILITY_SEQUENCE[-4:] == (1019, 1021, 1022, 1023)


def test_reliability_partial_order():
    # setting a 0 bit of a position to 1 never makes it less reliable
    rank = {position: index for index, position in enumerate(RELIABILITY_SEQUENCE)}
    for position in range(1024):
        for bit in range(10):
            if not position >> bit & 1:
                assert rank[position | 1 << bit] > rank[position]


def test_interleaver_keeps_crc_after_its_payload():
    for K in range(36, 165):
        A = K - 24
        order = interleaver(K)
        assert sorted(order) == list(range(K))
        place = {value: k for k, value in enumerate(order)}
        _, single = crc_contributions(A)
        for j in range(24):
            for i in range(A):
                if single[i] >> (23 - j) & 1:
                    assert place[i] < place[A + j], (K, i, j)
        assert order[-16:] == tuple(range(A + 8, K))


# crc and scrambling

def polynomial_remainder(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    value <<= 24
    generator = 1 << 24 | CRC24C_POLYNOMIAL
    while value.bit_length() > 24:
        value ^= generator << (value.bit_length() - 25)
    return value


def test_crc_known_vectors():
    assert crc24c_register([1]) == 0xB2B117
    assert crc24c_register([1, 0]) == polynomial_remainder([1, 0])
    rng = np.random.default_rng(1)
    for length in (12, 40, 140):
        bits = [int(bit) for bit in rng.integers(0, 2, size=length)]
        register = crc24c_register(bits)
        assert register == polynomial_remainder(bits)
        assert crc24c_register(bits + register_to_bits(register)) == 0


def test_rnti_mask_on_last_bits():
    payload = [1, 0, 1, 1] * 10
    plain = register_to_bits(dci_crc(payload, 0))
    masked = register_to_bits(dci_crc(payload, 0x8001))
    assert plain[:8] == masked[:8]
    assert [a ^ b for a, b in zip(plain[8:], masked[8:])] == [1] + [0] * 14 + [1]


def test_gold_sequence_is_linear_in_its_state():
    a = gold_sequence(0x12345, 200)
    b = gold_sequence(0x0F0F0F, 200)
    c = gold_sequence(0x12345 ^ 0x0F0F0F, 200)
    assert np.array_equal(a ^ b ^ c, gold_sequence(0, 200))


# code construction

def test_mother_code_length():
    assert mother_code_length(36, 108) == 128
    assert mother_code_length(108, 108) == 128
    assert mother_code_length(36, 216) == 256
    assert mother_code_length(164, 432) == 512
    assert mother_code_length(36, 1728) == 512
    assert mother_code_length(12, 108) == 128


def test_subblock_map_is_permutation():
    for N in (64, 128, 256, 512):
        assert sorted(subblock_map(N)) == list(range(N))


def used_codes():
    codes = set()
    for level in LEVELS:
        E = 108 * level
        for A in range(12, 141):
            if A + 24 <= E:
                codes.add((A + 24, E, None))
    for K in (36, 44, 56):
        codes.add((K, 108, 64))
    return sorted(codes, key=str)


def test_information_sets():
    for K, E, N in used_codes():
        code = polar_code(K, E, N)
        assert len(code.info) == K
        assert sorted(role for role in code.roles if role != FROZEN) == list(range(K))


# mapping and ingest

def sample_configurations():
    configs = []
    for n_rb, symbols, interleaved, bundle, rows, n_shift in [
            (6, 1, False, 6, 2, 0), (48, 2, False, 6, 2, 0), (275, 3, False, 6, 2, 0),
            (6, 2, True, 2, 3, 1), (6, 3, True, 3, 2, 4), (48, 1, True, 6, 2, 3),
            (48, 2, True, 2, 6, 10), (48, 3, True, 3, 6, 7), (48, 3, True, 6, 3, 274)]:
        configs.append(Configuration(n_rb=n_rb, symbols=symbols, first_symbol=symbols % 3, interleaved=interleaved,
                                     bundle_size=bundle, rows=rows, n_shift=n_shift))
    return configs


def test_mapping_agrees_with_extraction():
    data = {k: e for e, k in enumerate(transmitter.DATA_SUBCARRIERS)}
    for config in sample_configurations():
        for level in LEVELS:
            for first in range(0, config.cce_count - level + 1, level):
                elements = transmitter.candidate_resource_elements(config, first, level)
                expected = []
                for symbol, subcarrier in elements:
                    block, offset = divmod(subcarrier, 12)
                    expected += [(symbol, 18 * block + 2 * data[offset] + q) for q in (0, 1)]
                assert receiver.candidate_llr_addresses(config, first, level) == expected


def test_ingest_round_trip():
    rng = np.random.default_rng(2)
    for config in sample_configurations():
        grid = rng.integers(-32, 32, size=(config.symbols, 18 * config.n_rb))
        beats = [transmitter.pack_beat(3, rng.integers(-32, 32, size=10))]
        beats += transmitter.coreset_beats(config, grid, rng, lte_region=True, opener_junk=True)
        words = receiver.ingest(beats, config)
        width = config.beats_per_symbol
        for t in range(config.symbols):
            stored = words[t * width:(t + 1) * width].reshape(-1)[:18 * config.n_rb]
            assert np.array_equal(stored, np.maximum(grid[t], -31))


def test_hash_follows_slot():
    config = Configuration(n_rb=48, symbols=2, coreset_id=4, c_rnti=1)
    config.slot = 0
    assert receiver.hash_offset(config, True) == 39829
    offsets = set()
    for slot in (7, 42):
        config.slot = slot
        offsets.add(receiver.hash_offset(config, True))
    assert len(offsets) == 2
    assert receiver.hash_offset(config, False) == 0


def test_register_round_trip():
    config = Configuration(n_rb=275, symbols=3, first_symbol=2, interleaved=True, bundle_size=3, rows=6,
                           n_shift=200, coreset_id=11, slot=79, n_id=0xFFFF, c_rnti=0xABCD,
                           rntis=tuple(range(1, 9)))
    config.search_spaces[2] = SearchSpace(True, True, True, (1, 2, 8, 0, 6), 0x5A, (140, 12))
    again = Configuration.from_writes(config.writes())
    assert again == config


# decoding

def scalar_decode(code, llrs, rntis, list_size=LIST_SIZE, limit=63, metric_limit=4095):
    """Plain rewrite of the decoding rules, one path at a time, for checking the batch decoder."""
    A = code.A
    base, single = crc_contributions(A)

    def leaf_llr(values, decided):
        if len(values) == 1:
            return int(values[0])
        half = len(values) // 2
        a, b = values[:half], values[half:]
        if len(decided) < half:
            magnitude = np.minimum(np.abs(a), np.abs(b))
            return leaf_llr(np.where((a < 0) ^ (b < 0), -magnitude, magnitude), decided)
        sums = polar_transform(decided[:half])
        return leaf_llr(np.clip(np.where(sums == 1, b - a, b + a), -limit, limit), decided[half:])

    channel = np.clip(np.asarray(llrs), -limit, limit)
    paths = [dict(metric=0, marked=False, parity=base, crc=0, u=[], payload=[0] * A)]
    for position in range(code.N):
        role = code.roles[position]
        children = []
        for q, path in enumerate(paths):
            llr = leaf_llr(channel, path["u"])
            hard = 1 if llr < 0 else 0
            choices = [0] if role == FROZEN else [0, 1]
            for h in choices:
                child = dict(path, u=path["u"] + [h], payload=list(path["payload"]))
                child["metric"] = min(path["metric"] + (abs(llr) if h != hard else 0), metric_limit)
                if role != FROZEN and role < A:
                    child["payload"][role] = h
                    if h:
                        child["parity"] ^= single[role]
                elif role != FROZEN:
                    shift = 23 - (role - A)
                    child["crc"] |= h << shift
                    if role - A < 8 and h != (path["parity"] >> shift) & 1:
                        child["marked"] = True
                children.append((2 * q + h, child))
        if role == FROZEN:
            paths = [child for _, child in children]
            continue
        ranked = []
        for c, child in children:
            rank = sum(1 for d, other in children
                       if other["metric"] < child["metric"] or (other["metric"] == child["metric"] and d < c))
            if rank < list_size:
                ranked.append((rank, child))
        paths = [child for _, child in sorted(ranked, key=lambda item: item[0])]
        if all(path["marked"] for path in paths):
            return DecodeResult(False, early_stop=True, stop_position=position)
    order = sorted(range(len(paths)), key=lambda q: (paths[q]["metric"], q))
    for q in order:
        path = paths[q]
        if path["marked"]:
            continue
        syndrome = (path["crc"] ^ path["parity"]) & 0xFFFF
        for index, rnti in enumerate(rntis):
            if syndrome == rnti:
                return DecodeResult(True, index, rnti, tuple(path["payload"]))
    return DecodeResult(False)


def same_outcome(fast, slow):
    return (fast.passed, fast.rnti_index, fast.rnti, tuple(fast.payload), fast.early_stop, fast.stop_position) == \
        (slow.passed, slow.rnti_index, slow.rnti, tuple(slow.payload), slow.early_stop, slow.stop_position)


def test_batch_decoder_matches_plain_rules():
    rng = np.random.default_rng(3)
    rntis = (0x1111, 0x2222, 0x3333)
    for K, E, N in [(36, 108, 64), (44, 108, 64), (40, 108, None), (80, 108, None), (60, 216, None),
                    (100, 432, None)]:
        code = polar_code(K, E, N)
        inputs = []
        for _ in range(3):
            payload = rng.integers(0, 2, size=K - 24)
            bits = transmitter.encode(payload, rntis[1], E, N)
            inputs.append(receiver.recover(transmitter.bit_llrs(bits, -1.0, rng), K, N))
        inputs.append(receiver.recover(transmitter.noise_llrs(E, 0.0, rng), K, N))
        inputs.append(np.zeros(code.N, dtype=np.int32))
        inputs.append(np.full(code.N, -63))
        inputs.append(rng.integers(-1, 2, size=code.N))
        inputs.append(rng.choice([-63, 63], size=code.N))
        fast = ListDecoder(code).decode(np.stack(inputs), [rntis] * len(inputs))
        for llrs, result in zip(inputs, fast):
            assert same_outcome(result, scalar_decode(code, llrs, rntis)), (K, E, N)


def test_encode_then_decode_every_code():
    rng = np.random.default_rng(4)
    rntis = (0xFFFF, 0x0042, 0xC0DE)
    for K, E, N in used_codes():
        payload = rng.integers(0, 2, size=K - 24)
        bits = transmitter.encode(payload, rntis[2], E, N)
        llrs = receiver.recover(transmitter.bit_llrs(bits, 20.0, rng), K, N)
        result = ListDecoder(polar_code(K, E, N)).decode(llrs, [rntis])[0]
        assert result.passed and result.rnti_index == 2, (K, E, N)
        assert list(result.payload) == list(payload)


# vector files

def test_scenario_files_match_model():
    paths = sorted(p for p in CASES.glob("*.hex") if not p.name.startswith("decoder_"))
    assert paths, "no scenario files"
    for path in paths:
        case = read_top_case(path)
        found = receiver.search(case.beats, configuration(case))
        passing = [c for c in found if c.result.passed]
        assert case.candidates == len(found), path.name
        assert case.dci_count == len(passing), path.name
        assert case.dcis == [dci_words(c) for c in passing], path.name



def test_search_number_in_header():
    # the C-stepping's search number sits in header bits 55:53 and changes nothing else
    path = CASES / "quick.hex"
    case = read_top_case(path)
    found = [c for c in receiver.search(case.beats, configuration(case)) if c.result.passed]
    assert found, "no DCI in the quick case"
    for search in range(8):
        words = dci_words(found[0], search)
        assert (words[0] >> 53) & 7 == search
        assert words[0] & ~(7 << 53) == dci_words(found[0])[0]
        assert words[0] >> 56 == 0
        assert words[1:] == dci_words(found[0])[1:]
    for bad in (-1, 8):
        try:
            dci_words(found[0], bad)
        except ValueError:
            continue
        raise AssertionError(f"search number {bad} was taken")

def test_decoder_files_match_model():
    paths = sorted(CASES.glob("decoder_*.hex"))
    assert paths, "no decoder files"
    for path in paths:
        found = []
        expected = []
        for candidate_beats, results in read_decoder_case(path):
            tag, first, N, K, E, rntis, llrs, flags = parse_candidate(candidate_beats)
            code = polar_code(K, E, N)
            assert flags == [int(role != FROZEN) for role in code.roles], path.name
            found.append(receiver.Candidate(tag, first, N, K, E, rntis, llrs))
            expected.append(results)
        receiver.decode_candidates(found)
        assert [result_beats(c) for c in found] == expected, path.name


def main():
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
