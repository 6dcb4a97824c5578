"""Decode cycles of the planned successive-cancellation schedule.

Run from the repository root with ``python3 -m model.study_schedule``.
"""

import argparse
import sys
from pathlib import Path

from .decoder import LIST_SIZE
from .polar import FROZEN
from .polar import polar_code
from .receiver import search
from .vectors import configuration
from .vectors import read_top_case

ELEMENTS_PER_PATH = 4
SELECTION_CYCLES = 2
MEMORY_STAGE = 3
LIMIT = 2400
SUSTAINED = Path(__file__).resolve().parent.parent / "tests" / "cases" / "sustained.hex"


def decode_cycles(code, latency, stop_position=-1):
    """Cycles from the first f of the root to the last decided bit, or to the early stop."""
    cycles = 0

    def walk(stage, start):
        nonlocal cycles
        if stage == 0:
            if code.roles[start] != FROZEN:
                cycles += SELECTION_CYCLES
            return start == stop_position
        half = 1 << (stage - 1)

        # f then g, each reading its node's llrs, which lie in a macro from 8 llrs up
        for child in (start, start + half):
            cycles += -(-half // ELEMENTS_PER_PATH)
            if stage >= MEMORY_STAGE:
                cycles += latency
            if walk(stage - 1, child):
                return True
        return False

    walk(code.n, 0)
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latencies", type=int, nargs="+", default=[0, 1, 2])
    parser.add_argument("--list-size", type=int, default=LIST_SIZE)
    arguments = parser.parse_args()

    print("N | K | E | " + " | ".join(f"latency {latency}" for latency in arguments.latencies))
    for K, E in [(164, 432), (164, 864), (36, 432), (164, 216), (84, 108)]:
        code = polar_code(K, E)
        row = [str(code.N), str(K), str(E)]
        row += [str(decode_cycles(code, latency)) for latency in arguments.latencies]
        print(" | ".join(row))

    # sustained workload, early stops included
    case = read_top_case(SUSTAINED)
    found = search(case.beats, configuration(case), arguments.list_size)
    print()
    print(f"sustained workload at list size {arguments.list_size}, decodes:", len(found))
    for latency in arguments.latencies:
        total = 0
        longest = 0
        for candidate in found:
            code = polar_code(candidate.K, candidate.E, candidate.N)
            cycles = decode_cycles(code, latency, candidate.result.stop_position)
            total += cycles
            longest = max(longest, cycles)
        print(f"latency {latency}: mean {total / len(found):.0f} cycles, longest {longest}, "
              f"four decoders {total / len(found) / 4:.0f} cycles a candidate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
