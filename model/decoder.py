from dataclasses import dataclass

import numpy as np

from .polar import CHECKED_CRC_BITS
from .polar import CRC_LENGTH
from .polar import FROZEN
from .polar import crc_contributions

# set after the first synthesis, as the size whose partition count lies nearest 24,000 cells
LIST_SIZE = 5


@dataclass
class DecodeResult:
    passed: bool
    rnti_index: int = 0
    rnti: int = 0
    payload: tuple = ()
    early_stop: bool = False
    stop_position: int = -1
    winner_rank: int = -1
    marked_ahead: int = 0
    unmarked_paths: int = 0
    syndromes: tuple = ()


class ListDecoder:
    """Successive-cancellation list decoder over a batch of candidates of one code."""

    def __init__(self, code, list_size=LIST_SIZE, llr_bits=7, metric_bits=12, ties_to_higher_index=False):
        self.code = code
        self.ties_to_higher_index = ties_to_higher_index
        self.list_size = list_size
        self.llr_limit = (1 << (llr_bits - 1)) - 1
        self.metric_limit = (1 << metric_bits) - 1
        self.base, contributions = crc_contributions(code.A)
        self.contributions = np.array(contributions, dtype=np.int64)

        # frozen subtrees, keyed by (stage, first leaf)
        roles = np.array(code.roles)
        self.all_frozen = set()
        for stage in range(code.n + 1):
            size = 1 << stage
            for start in range(0, code.N, size):
                if np.all(roles[start:start + size] == FROZEN):
                    self.all_frozen.add((stage, start))

    def f(self, a, b):
        magnitude = np.minimum(np.abs(a), np.abs(b))
        return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)

    def g(self, a, b, sums):
        return np.clip(np.where(sums == 1, b - a, b + a), -self.llr_limit, self.llr_limit)

    def decode(self, llrs, rnti_lists):
        llrs = np.atleast_2d(np.asarray(llrs, dtype=np.int32))
        batch = llrs.shape[0]
        paths = self.list_size
        code = self.code
        self.batch = batch
        self.rows = np.arange(batch)[:, None]

        # path state
        self.metric = np.zeros((batch, paths), dtype=np.int64)
        self.active = np.zeros((batch, paths), dtype=bool)
        self.active[:, 0] = True
        self.marked = np.zeros((batch, paths), dtype=bool)
        self.parity = np.full((batch, paths), self.base, dtype=np.int64)
        self.crc_bits = np.zeros((batch, paths), dtype=np.int64)
        self.payload = np.zeros((batch, paths, code.A), dtype=np.uint8)
        self.stopped = np.zeros(batch, dtype=bool)
        self.stop_position = np.full(batch, -1)

        # stage memories, stage n being the channel
        channel = np.clip(llrs, -self.llr_limit, self.llr_limit)
        self.alpha = [np.zeros((batch, paths, 1 << s), dtype=np.int32) for s in range(code.n)]
        self.alpha.append(np.repeat(channel[:, None, :], paths, axis=1))
        self.left_sums = [np.zeros((batch, paths, 1 << s), dtype=np.uint8) for s in range(code.n)]

        self.node(code.n, 0)
        return [self.finish(b, rnti_lists[b]) for b in range(batch)]

    def node(self, stage, start):
        if (stage, start) in self.all_frozen:
            self.frozen_subtree(stage)
            return np.zeros((self.batch, self.list_size, 1 << stage), dtype=np.uint8)
        if stage == 0:
            return self.leaf(start)
        half = 1 << (stage - 1)
        upper = self.alpha[stage]
        self.alpha[stage - 1] = self.f(upper[:, :, :half], upper[:, :, half:])
        self.left_sums[stage - 1] = self.node(stage - 1, start)

        # alpha and left sums may have been reordered by selections in the left subtree
        upper = self.alpha[stage]
        self.alpha[stage - 1] = self.g(upper[:, :, :half], upper[:, :, half:], self.left_sums[stage - 1])
        right = self.node(stage - 1, start + half)
        return np.concatenate([self.left_sums[stage - 1] ^ right, right], axis=2)

    def frozen_subtree(self, stage):
        # with every partial sum 0, each level only needs f and the plain sum
        values = self.alpha[stage][:, :, None, :]
        while values.shape[-1] > 1:
            half = values.shape[-1] // 2
            a = values[..., :half]
            b = values[..., half:]
            left = self.f(a, b)
            right = np.clip(a + b, -self.llr_limit, self.llr_limit)
            values = np.stack([left, right], axis=3).reshape(values.shape[0], values.shape[1], -1, half)
        leaves = values[..., 0]
        cost = np.where(leaves < 0, -leaves, 0).sum(axis=2)
        self.add_cost(cost)

    def add_cost(self, cost):
        updated = np.minimum(self.metric + cost, self.metric_limit)
        self.metric = np.where(self.active, updated, self.metric)

    def leaf(self, position):
        role = self.code.roles[position]
        llr = self.alpha[0][:, :, 0].astype(np.int64)
        magnitude = np.abs(llr)
        if role == FROZEN:
            self.add_cost(np.where(llr < 0, magnitude, 0))
            return np.zeros((self.batch, self.list_size, 1), dtype=np.uint8)

        # children c = 2 q + h, ranked by metric then by c
        paths = self.list_size
        cost0 = np.where(llr < 0, magnitude, 0)
        cost1 = np.where(llr < 0, 0, magnitude)
        child_metric = np.stack([self.metric + cost0, self.metric + cost1], axis=2).reshape(self.batch, 2 * paths)
        child_metric = np.minimum(child_metric, self.metric_limit)
        child_active = np.repeat(self.active, 2, axis=1)
        child_index = np.arange(2 * paths)

        # the reversed tie order only serves to pick vectors that the tie rule decides
        if self.ties_to_higher_index:
            child_index = child_index[::-1]
        key = np.where(child_active, child_metric * (2 * paths) + child_index, np.iinfo(np.int64).max)
        order = np.argsort(key, axis=1)[:, :paths]
        parent = order // 2
        bit = (order % 2).astype(np.uint8)
        rows = self.rows

        self.active = child_active[rows, order]
        self.metric = child_metric[rows, order]
        self.marked = self.marked[rows, parent]
        self.parity = self.parity[rows, parent]
        self.crc_bits = self.crc_bits[rows, parent]
        self.payload = self.payload[rows, parent]
        for s in range(self.code.n):
            self.alpha[s] = self.alpha[s][rows, parent]
            self.left_sums[s] = self.left_sums[s][rows, parent]

        A = self.code.A
        if role < A:
            self.payload[:, :, role] = bit
            self.parity ^= np.where(bit == 1, self.contributions[role], 0)
        else:
            j = role - A
            shift = CRC_LENGTH - 1 - j
            self.crc_bits |= bit.astype(np.int64) << shift
            if j < CHECKED_CRC_BITS:
                expected = (self.parity >> shift) & 1
                self.marked |= bit != expected

        # early stop once every active path is marked
        all_marked = np.all(self.marked | ~self.active, axis=1) & ~self.stopped
        self.stop_position[all_marked] = position
        self.stopped |= all_marked
        return bit[:, :, None]

    def finish(self, b, rntis):
        if self.stopped[b]:
            return DecodeResult(False, early_stop=True, stop_position=int(self.stop_position[b]))
        slots = [q for q in range(self.list_size) if self.active[b, q]]
        slots.sort(key=lambda q: (self.metric[b, q], q))
        syndromes = []
        marked_ahead = 0
        for rank, q in enumerate(slots):
            if self.marked[b, q]:
                marked_ahead += 1
                continue
            syndrome = int((self.crc_bits[b, q] ^ self.parity[b, q]) & 0xFFFF)
            syndromes.append(syndrome)
            for index, rnti in enumerate(rntis):
                if syndrome == rnti:
                    payload = tuple(int(v) for v in self.payload[b, q])
                    return DecodeResult(True, index, rnti, payload, winner_rank=rank,
                                        marked_ahead=marked_ahead,
                                        unmarked_paths=int(np.sum(~self.marked[b] & self.active[b])))
        return DecodeResult(False, unmarked_paths=len(syndromes), syndromes=tuple(syndromes))
