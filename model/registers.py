from dataclasses import dataclass
from dataclasses import field

CORESET_GEOMETRY = 0x010
CORESET_MAPPING = 0x014
SLOT = 0x018
SCRAMBLING = 0x01C
C_RNTI = 0x020
RNTI_PAIR = 0x030
SS_CONFIG = 0x040
SS_SIZES = 0x044
SEARCH_SPACE_STRIDE = 0x10

LEVELS = (1, 2, 4, 8, 16)
BUNDLE_SIZES = (2, 3, 6)
ROW_COUNTS = (2, 3, 6)


@dataclass
class SearchSpace:
    enabled: bool = False
    ue_specific: bool = False
    scrambled: bool = False
    counts: tuple = (0, 0, 0, 0, 0)
    rnti_mask: int = 0
    sizes: tuple = (0, 0)

    def config_word(self):
        word = int(self.enabled) | int(self.ue_specific) << 1 | int(self.scrambled) << 2
        for level, count in enumerate(self.counts):
            code = 7 if count == 8 else count
            if count > 8 or count == 7:
                raise ValueError(f"candidate count {count} cannot be coded")
            word |= code << (3 + 3 * level)
        return word | (self.rnti_mask & 0xFF) << 18

    def sizes_word(self):
        return (self.sizes[0] & 0xFF) | (self.sizes[1] & 0xFF) << 8

    @classmethod
    def from_words(cls, config, sizes):
        counts = []
        for level in range(5):
            code = (config >> (3 + 3 * level)) & 7
            counts.append(8 if code == 7 else code)
        return cls(bool(config & 1), bool(config >> 1 & 1), bool(config >> 2 & 1), tuple(counts),
                   (config >> 18) & 0xFF, (sizes & 0xFF, (sizes >> 8) & 0xFF))


@dataclass
class Configuration:
    n_rb: int = 6
    symbols: int = 1
    first_symbol: int = 0
    interleaved: bool = False
    bundle_size: int = 6
    rows: int = 2
    n_shift: int = 0
    coreset_id: int = 0
    slot: int = 0
    n_id: int = 0
    c_rnti: int = 0
    rntis: tuple = (0,) * 8
    search_spaces: list = field(default_factory=lambda: [SearchSpace() for _ in range(4)])

    def geometry_word(self):
        return self.n_rb | self.symbols << 9 | self.first_symbol << 11

    def mapping_word(self):
        word = int(self.interleaved) | self.n_shift << 5 | self.coreset_id << 14
        if self.interleaved:
            word |= BUNDLE_SIZES.index(self.bundle_size) << 1 | ROW_COUNTS.index(self.rows) << 3
        return word

    def writes(self):
        writes = [
            (CORESET_GEOMETRY, self.geometry_word()),
            (CORESET_MAPPING, self.mapping_word()),
            (SLOT, self.slot),
            (SCRAMBLING, self.n_id),
            (C_RNTI, self.c_rnti),
        ]
        for pair in range(4):
            writes.append((RNTI_PAIR + 4 * pair, self.rntis[2 * pair] | self.rntis[2 * pair + 1] << 16))
        for s, space in enumerate(self.search_spaces):
            writes.append((SS_CONFIG + SEARCH_SPACE_STRIDE * s, space.config_word()))
            writes.append((SS_SIZES + SEARCH_SPACE_STRIDE * s, space.sizes_word()))
        return writes

    @classmethod
    def from_writes(cls, writes):
        registers = {}
        for address, data in writes:
            registers[address] = data
        geometry = registers.get(CORESET_GEOMETRY, 0)
        mapping = registers.get(CORESET_MAPPING, 0)
        interleaved = bool(mapping & 1)
        config = cls(
            n_rb=geometry & 0x1FF,
            symbols=(geometry >> 9) & 3,
            first_symbol=(geometry >> 11) & 3,
            interleaved=interleaved,
            bundle_size=BUNDLE_SIZES[(mapping >> 1) & 3] if interleaved else 6,
            rows=ROW_COUNTS[(mapping >> 3) & 3],
            n_shift=(mapping >> 5) & 0x1FF,
            coreset_id=(mapping >> 14) & 0xF,
            slot=registers.get(SLOT, 0) & 0x7F,
            n_id=registers.get(SCRAMBLING, 0) & 0xFFFF,
            c_rnti=registers.get(C_RNTI, 0) & 0xFFFF,
        )
        rntis = []
        for pair in range(4):
            word = registers.get(RNTI_PAIR + 4 * pair, 0)
            rntis += [word & 0xFFFF, (word >> 16) & 0xFFFF]
        config.rntis = tuple(rntis)
        config.search_spaces = [
            SearchSpace.from_words(registers.get(SS_CONFIG + SEARCH_SPACE_STRIDE * s, 0),
                                   registers.get(SS_SIZES + SEARCH_SPACE_STRIDE * s, 0))
            for s in range(4)
        ]
        return config

    @property
    def reg_count(self):
        return self.n_rb * self.symbols

    @property
    def cce_count(self):
        return self.reg_count // 6

    @property
    def beats_per_symbol(self):
        return -(-18 * self.n_rb // 10)
