from .decoder import LIST_SIZE
from .polar import FROZEN
from .polar import polar_code


def payload_words(payload):
    words = []
    for start in range(0, len(payload), 64):
        word = 0
        for i, bit in enumerate(payload[start:start + 64]):
            word |= int(bit) << i
        words.append(word)
    return words


def candidate_beats(candidate, roles):
    count = len(candidate.rntis)
    beats = [candidate.tag | candidate.first_cce << 16 | candidate.N << 24 | candidate.K << 34
             | candidate.E << 42 | count << 53]
    for half in range(2):
        word = 0
        for k in range(4):
            index = 4 * half + k
            if index < count:
                word |= candidate.rntis[index] << (16 * k)
        beats.append(word)
    for start in range(0, candidate.N, 8):
        word = 0
        for i in range(8):
            word |= (int(candidate.llrs[start + i]) & 0x7F) << (7 * i)
            if roles[start + i] != FROZEN:
                word |= 1 << (56 + i)
        beats.append(word)
    return beats


def leaf_cycle(code, position):
    """Cycle, counted from the start, in which the slot that decides the leaf is chosen."""
    cycles = 2
    for stage in range(1, code.n + 1):
        per_pass = -(-(1 << (stage - 1)) // 4)
        cycles += per_pass * (2 * (position >> stage) + 1 + (position >> (stage - 1) & 1))
    cycles += 2 * sum(1 for role in code.roles[:position] if role != FROZEN)
    cycles += int(position >= code.N // 2)
    if code.N == 64:
        cycles += 2 + 2 * int(position >= 32)
    return cycles


def result_cycles(code, result, list_size=LIST_SIZE):
    """Decode cycles of the result header when nothing waits, and the result step's share of them."""
    if result.early_stop:
        return leaf_cycle(code, result.stop_position) + 9, 1
    finish = leaf_cycle(code, code.N - 1) + 9 - int(code.roles[-1] == FROZEN)
    if not result.passed:
        return finish + 2 + list_size, 1 + list_size
    shift = 164 - code.K
    assembly = 5 + result.winner_rank + shift // 16 + shift % 16
    return finish + 1 + assembly, assembly


def result_beats(candidate, list_size=LIST_SIZE):
    result = candidate.result
    cycles, _ = result_cycles(polar_code(candidate.K, candidate.E, candidate.N), result, list_size)
    header = candidate.tag | candidate.first_cce << 16 | candidate.A << 44 | min(cycles, 4095) << 52
    if not result.passed:
        return [header]
    header |= 1 << 24 | result.rnti_index << 25 | result.rnti << 28
    return [header] + payload_words(result.payload)


def dci_words(candidate, search=0):
    """DCI beats as the block sends them. Bits 52:51 (the decoder) are left 0, since the model
    does not dispatch. search is the search number of the C-stepping, which goes into bits
    55:53; the base and the B-stepping send 0 there, and so do the vectors."""
    if not 0 <= search <= 7:
        raise ValueError(f"search number {search} is not 0 to 7")
    result = candidate.result
    header = (candidate.tag | candidate.first_cce << 16 | result.rnti << 24 | result.rnti_index << 40
              | candidate.A << 43 | search << 53)
    return [header] + payload_words(result.payload)
