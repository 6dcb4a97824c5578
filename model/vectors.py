from dataclasses import dataclass

import numpy as np

from .registers import Configuration


@dataclass
class TopCase:
    writes: list
    beats: list
    dcis: list
    candidates: int
    dci_count: int


def read_words(path):
    words = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def read_top_case(path):
    words = read_words(path)
    header = words[0]
    if header >> 48 != 0x5043:
        raise ValueError(f"{path} is not a scenario file")
    write_count = (header >> 32) & 0xFFFF
    beat_count = (header >> 16) & 0xFFFF
    dci_count = header & 0xFFFF
    position = 2
    writes = [((w >> 32) & 0xFFF, w & 0xFFFFFFFF) for w in words[position:position + write_count]]
    position += write_count
    beats = words[position:position + beat_count]
    position += beat_count
    dcis = []
    for _ in range(dci_count):
        size = (words[position] >> 43) & 0xFF
        length = 1 + -(-size // 64)
        dcis.append(words[position:position + length])
        position += length
    if words[position] != (1 << 64) - 1 or position + 1 != len(words):
        raise ValueError(f"{path} does not end after its DCIs")
    return TopCase(writes, beats, dcis, words[1] >> 32, words[1] & 0xFFFFFFFF)


def read_decoder_case(path):
    """Returns (candidate beats, result beats) pairs."""
    words = read_words(path)
    if words[0] >> 48 != 0x4443:
        raise ValueError(f"{path} is not a decoder file")
    count = words[0] & 0xFFFF
    position = 1
    pairs = []
    for _ in range(count):
        candidate_length = (words[position] >> 16) & 0xFFFF
        result_length = words[position] & 0xFFFF
        position += 1
        candidate = words[position:position + candidate_length]
        position += candidate_length
        pairs.append((candidate, words[position:position + result_length]))
        position += result_length
    if words[position] != (1 << 64) - 1 or position + 1 != len(words):
        raise ValueError(f"{path} does not end after its candidates")
    return pairs


def parse_candidate(beats):
    """Candidate beats to (tag, first CCE, N, K, E, rntis, llrs, information flags)."""
    header = beats[0]
    tag = header & 0xFFFF
    first = (header >> 16) & 0xFF
    N = (header >> 24) & 0x3FF
    K = (header >> 34) & 0xFF
    E = (header >> 42) & 0x7FF
    count = (header >> 53) & 0xF
    rntis = tuple((beats[1 + k // 4] >> (16 * (k % 4))) & 0xFFFF for k in range(count))
    llrs = []
    flags = []
    for word in beats[3:]:
        for i in range(8):
            value = (word >> (7 * i)) & 0x7F
            llrs.append(value - 128 if value >= 64 else value)
            flags.append((word >> (56 + i)) & 1)
    return tag, first, N, K, E, rntis, np.array(llrs, dtype=np.int32), flags


def configuration(case):
    return Configuration.from_writes(case.writes)
