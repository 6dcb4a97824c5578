from .polar import FROZEN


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


def result_beats(candidate):
    result = candidate.result
    header = candidate.tag | candidate.first_cce << 16 | candidate.A << 44
    if not result.passed:
        return [header]
    header |= 1 << 24 | result.rnti_index << 25 | result.rnti << 28
    return [header] + payload_words(result.payload)


def dci_words(candidate):
    result = candidate.result
    header = (candidate.tag | candidate.first_cce << 16 | result.rnti << 24 | result.rnti_index << 40
              | candidate.A << 43)
    return [header] + payload_words(result.payload)
