"""False-alarm rate of the list decoder on noise-only candidates.

Run from the repository root with ``python3 -m model.study_false_alarm``.
"""

import argparse
import sys
from math import comb

import numpy as np

from .decoder import ListDecoder
from .polar import polar_code
from .receiver import recover
from .transmitter import noise_llrs

RNTIS = (0x4601, 0x4602, 0x4603, 0x4604, 0xFFFF, 0xFFFE, 0x0001, 0x1234)
SYNDROMES = 1 << 16


# a decode whose unmarked paths show d distinct syndromes hits one of R random RNTIs with this chance
def hit_probability(distinct, count):
    return 1 - comb(SYNDROMES - distinct, count) / comb(SYNDROMES, count)


def noise_study(K, E, decodes, seed, batch=1000):
    rng = np.random.default_rng(seed)
    decoder = ListDecoder(polar_code(K, E), 8)
    stopped = 0
    unmarked = 0
    direct = 0
    rates = {count: 0.0 for count in (1, 2, 4, 8)}
    done = 0
    while done < decodes:
        size = min(batch, decodes - done)
        llrs = np.stack([recover(noise_llrs(E, 0.0, rng), K) for _ in range(size)])
        for result in decoder.decode(llrs, [RNTIS] * size):
            stopped += result.early_stop
            direct += result.passed
            if result.passed:
                continue
            unmarked += result.unmarked_paths
            distinct = len(set(result.syndromes))
            for count in rates:
                rates[count] += hit_probability(distinct, count)
        done += size
    return stopped / decodes, unmarked / decodes, direct, {c: r / decodes for c, r in rates.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--decodes", type=int, default=20000)
    arguments = parser.parse_args()

    shapes = [(36, 108), (64, 216), (40, 432), (100, 432), (164, 432), (164, 864)]
    print("K | E | N | early stop | unmarked paths | 1 RNTI | 2 RNTIs | 4 RNTIs | 8 RNTIs | hits, 8 RNTIs")
    for index, (K, E) in enumerate(shapes):
        stop, unmarked, direct, rates = noise_study(K, E, arguments.decodes, 5000 + index)
        row = [str(K), str(E), str(polar_code(K, E).N), f"{stop:.3f}", f"{unmarked:.3f}"]
        row += [f"{rates[count]:.2e}" for count in (1, 2, 4, 8)]
        row.append(f"{direct} of {arguments.decodes}")
        print(" | ".join(row), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
