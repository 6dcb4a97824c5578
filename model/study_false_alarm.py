"""False-alarm rate of the list decoder on noise-only candidates.

Run from the repository root with ``python3 -m model.study_false_alarm``.
"""

import argparse
import multiprocessing
import sys
from math import comb
from math import sqrt

import numpy as np

from .decoder import LIST_SIZE
from .decoder import ListDecoder
from .polar import polar_code
from .receiver import recover
from .transmitter import noise_llrs

RNTIS = (0x4601, 0x4602, 0x4603, 0x4604, 0xFFFF, 0xFFFE, 0x0001, 0x1234)
SYNDROMES = 1 << 16
COUNTS = (1, 2, 4, 8)
SHAPES = [(36, 108), (64, 216), (40, 432), (100, 432), (164, 432), (164, 864)]


# a decode whose unmarked paths show d distinct syndromes hits one of R random RNTIs with this chance
def hit_probability(distinct, count):
    return 1 - comb(SYNDROMES - distinct, count) / comb(SYNDROMES, count)


def noise_study(K, E, decodes, seed, list_size, batch=1000):
    rng = np.random.default_rng(seed)
    decoder = ListDecoder(polar_code(K, E), list_size)
    stopped = 0
    unmarked = 0
    direct = 0
    sums = {count: 0.0 for count in COUNTS}
    squares = {count: 0.0 for count in COUNTS}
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
            for count in COUNTS:
                probability = hit_probability(distinct, count)
                sums[count] += probability
                squares[count] += probability * probability
        done += size

    # 95% half-width of each mean, relative to it
    rates = {count: sums[count] / decodes for count in COUNTS}
    spread = {}
    for count in COUNTS:
        variance = max(0.0, squares[count] / decodes - rates[count] ** 2)
        spread[count] = 1.96 * sqrt(variance / decodes) / rates[count] if rates[count] else float("inf")
    return stopped / decodes, unmarked / decodes, direct, rates, spread


def shape(job):
    K, E, decodes, seed, list_size = job
    return noise_study(K, E, decodes, seed, list_size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--decodes", type=int, default=500000)
    parser.add_argument("--list-size", type=int, default=LIST_SIZE)
    parser.add_argument("--processes", type=int, default=1)
    arguments = parser.parse_args()

    # every shape has its own seed, so the figures do not depend on the process count
    jobs = [(K, E, arguments.decodes, 5000 + index, arguments.list_size) for index, (K, E) in enumerate(SHAPES)]

    print(f"list size {arguments.list_size}, {arguments.decodes} decodes a shape, seed 5000 + shape index, "
          f"{arguments.processes} processes")
    print("K | E | N | early stop | unmarked paths | 1 RNTI | 2 RNTIs | 4 RNTIs | 8 RNTIs | "
          "95% interval, 8 RNTIs | hits, 8 RNTIs", flush=True)
    with multiprocessing.get_context("fork").Pool(arguments.processes) as pool:
        for (K, E, decodes, _, _), outcome in zip(jobs, pool.imap(shape, jobs)):
            stop, unmarked, direct, rates, spread = outcome
            row = [str(K), str(E), str(polar_code(K, E).N), f"{stop:.3f}", f"{unmarked:.4f}"]
            row += [f"{rates[count]:.2e}" for count in COUNTS]
            row.append(f"+-{100 * spread[8]:.1f}%")
            row.append(f"{direct} of {decodes}")
            print(" | ".join(row), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
