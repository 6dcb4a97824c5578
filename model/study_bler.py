"""Block error rate of the list decoder for several LLR widths.

Run from the repository root with ``python3 -m model.study_bler``.
"""

import argparse
import multiprocessing
import sys
from math import sqrt

import numpy as np

from .decoder import LIST_SIZE
from .decoder import ListDecoder
from .polar import polar_code
from .receiver import recover
from .transmitter import encode
from .transmitter import exact_llrs
from .transmitter import quantise

RNTI = 0x4B1D

# quantiser steps per natural llr unit and decoder width. The reference feeds a 16-bit decoder
# from an unclipped channel at 64 steps, to show the whole quantisation loss.
COLUMNS = {
    "scale 4, 7 bits": (4, 7),
    "scale 4, 8 bits": (4, 8),
    "scale 4, 10 bits": (4, 10),
    "scale 2, 7 bits": (2, 7),
    "scale 2, 8 bits": (2, 8),
    "reference": (64, 16),
}
AS_BUILT = "scale 4, 7 bits"
POINTS = {
    (164, 432): [-1.0, -0.5, 0.0, 0.5, 1.0],
    (40, 432): [-8.0, -7.0, -6.0, -5.0],
}


def block_errors(K, E, es_n0_db, blocks, seed, list_size, batch=500):
    rng = np.random.default_rng(seed)
    code = polar_code(K, E)
    errors = {name: 0 for name in COLUMNS}
    done = 0
    while done < blocks:
        size = min(batch, blocks - done)
        payloads = rng.integers(0, 2, size=(size, K - 24))
        channel = [exact_llrs(encode(p, RNTI, E), es_n0_db, rng) for p in payloads]
        for name, (scale, width) in COLUMNS.items():
            limit = 31 if width < 16 else (1 << 14) - 1
            decoder = ListDecoder(code, list_size, width, 12 + width - 7)
            llrs = np.stack([recover(quantise(values, scale, limit), K, llr_bits=width) for values in channel])
            results = decoder.decode(llrs, [(RNTI,)] * size)
            for payload, result in zip(payloads, results):
                if not result.passed or list(result.payload) != list(payload):
                    errors[name] += 1
        done += size
    return errors


def point(job):
    K, E, es_n0_db, blocks, seed, list_size = job
    return block_errors(K, E, es_n0_db, blocks, seed, list_size)


# 95% Wilson score interval of a rate from a count
def interval(count, trials, z=1.96):
    rate = count / trials
    centre = (rate + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z * sqrt(rate * (1 - rate) / trials + z * z / (4 * trials * trials)) / (1 + z * z / trials)
    return max(0.0, centre - half), centre + half


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=200000)
    parser.add_argument("--sizes", type=int, nargs="+", default=[164, 40])
    parser.add_argument("--list-size", type=int, default=LIST_SIZE)
    parser.add_argument("--processes", type=int, default=1)
    arguments = parser.parse_args()

    # every point has its own seed, so the figures do not depend on the process count
    jobs = []
    for (K, E), snrs in POINTS.items():
        if K not in arguments.sizes:
            continue
        for index, es_n0_db in enumerate(snrs):
            jobs.append((K, E, es_n0_db, arguments.blocks, 1000 * K + index, arguments.list_size))

    print(f"list size {arguments.list_size}, {arguments.blocks} blocks a point, one RNTI, "
          f"seed 1000 K + point index, {arguments.processes} processes")
    print(" | ".join(["K", "E", "Es/N0 (dB)"] + list(COLUMNS) + [f"95% interval, {AS_BUILT}"]), flush=True)
    with multiprocessing.get_context("fork").Pool(arguments.processes) as pool:
        for (K, E, es_n0_db, blocks, _, _), errors in zip(jobs, pool.imap(point, jobs)):
            row = [str(K), str(E), f"{es_n0_db:.1f}"]
            row += [f"{errors[name] / blocks:.6f} ({errors[name]})" for name in COLUMNS]
            low, high = interval(errors[AS_BUILT], blocks)
            row.append(f"{low:.2e} to {high:.2e}")
            print(" | ".join(row), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
