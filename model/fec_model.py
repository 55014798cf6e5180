"""Reference model of the RS(32,29) receive decoder and its beat interleave."""

from collections import namedtuple

SYMBOLS = 32
DATA_SYMBOLS = 29
CHECK_SYMBOLS = 3
MODULES = 8
LANES_PER_MODULE = 16
CODEWORDS = 16
LANE_COUNT = MODULES * LANES_PER_MODULE
BEAT_BITS = 4096
MODULE_BITS = 512
COUNTER_WIDTH = 16

CLEAN = "clean"
FIXED = "fixed"
POISON = "poison"


class Field:
    """GF(2^8) built on one polynomial, primitive or not."""

    def __init__(self, polynomial=0x11D):
        self.polynomial = polynomial
        self.table = [self._row(a) for a in range(256)]

    def _row(self, a):
        basis = []
        value = a
        for _ in range(8):
            basis.append(value)
            value <<= 1
            if value & 0x100:
                value ^= self.polynomial
        row = [0] * 256
        for b in range(1, 256):
            low = b & -b
            row[b] = row[b ^ low] ^ basis[low.bit_length() - 1]
        return row

    def multiply(self, a, b):
        return self.table[a][b]

    def power(self, a, exponent):
        result = 1
        for _ in range(exponent):
            result = self.table[result][a]
        return result

    def inverse(self, a):
        result = self.power(a, 254)
        if a == 0 or self.table[a][result] != 1:
            raise ZeroDivisionError(f"0x{a:02X} has no inverse modulo 0x{self.polynomial:X}")
        return result

    def solve(self, matrix, rhs):
        rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
        size = len(rows)

        # forward elimination
        for column in range(size):
            pivot = next((r for r in range(column, size) if rows[r][column]), None)
            if pivot is None:
                raise ZeroDivisionError("singular system")
            rows[column], rows[pivot] = rows[pivot], rows[column]
            scale = self.inverse(rows[column][column])
            rows[column] = [self.multiply(scale, x) for x in rows[column]]
            for r in range(size):
                factor = rows[r][column]
                if r != column and factor:
                    rows[r] = [x ^ self.multiply(factor, y) for x, y in zip(rows[r], rows[column])]

        return [row[size] for row in rows]


Decoded = namedtuple("Decoded", "status position word syndromes match")


class ReedSolomon:
    """RS(32,29) with roots alpha^0..alpha^2, checks at positions 0..2."""

    def __init__(self, field=None):
        self.field = field or Field()
        self.alpha = [self.field.power(2, i) for i in range(2 * SYMBOLS)]

    def syndromes(self, word):
        result = []
        for j in range(CHECK_SYMBOLS):
            total = 0
            for p, symbol in enumerate(word):
                total ^= self.field.multiply(symbol, self.alpha[j * p])
            result.append(total)
        return result

    def encode(self, data):
        if len(data) != DATA_SYMBOLS or any(not 0 <= x < 256 for x in data):
            raise ValueError("need 29 data bytes")
        word = [0] * CHECK_SYMBOLS + list(data)
        matrix = [[self.alpha[j * p] for p in range(CHECK_SYMBOLS)] for j in range(CHECK_SYMBOLS)]
        checks = self.field.solve(matrix, self.syndromes(word))
        word[:CHECK_SYMBOLS] = checks
        return word

    def match_vector(self, syndromes):
        s0, s1, s2 = syndromes
        match = 0
        for i in range(SYMBOLS):
            step = self.alpha[i]
            if s1 == self.field.multiply(s0, step) and s2 == self.field.multiply(s1, step):
                match |= 1 << i
        return match

    def decode(self, word):
        if len(word) != SYMBOLS:
            raise ValueError("need 32 symbols")
        syndromes = self.syndromes(word)
        if not any(syndromes):
            return Decoded(CLEAN, None, list(word), syndromes, 0)

        # at most one bit can be set once S0 is non-zero
        match = self.match_vector(syndromes)
        if bin(match).count("1") != 1:
            return Decoded(POISON, None, list(word), syndromes, match)
        position = match.bit_length() - 1
        corrected = list(word)
        corrected[position] ^= syndromes[0]
        return Decoded(FIXED, position, corrected, syndromes, match)


CODE = ReedSolomon()


# interleave

def symbol_site(codeword, position):
    module = position // 4
    byte = position % 4
    lane = (codeword + 4 * byte) % LANES_PER_MODULE
    return module, lane, byte


def lane_number(codeword, position):
    module, lane, _ = symbol_site(codeword, position)
    return LANES_PER_MODULE * module + lane


def symbol_bit(codeword, position):
    module, lane, byte = symbol_site(codeword, position)
    return MODULE_BITS * module + 32 * lane + 8 * byte


def deinterleave(phy_data):
    return [[(phy_data >> symbol_bit(c, p)) & 0xFF for p in range(SYMBOLS)]
            for c in range(CODEWORDS)]


def interleave(codewords):
    phy_data = 0
    for c, word in enumerate(codewords):
        for p, symbol in enumerate(word):
            phy_data |= symbol << symbol_bit(c, p)
    return phy_data


# packing

def pack(symbols, width=8):
    value = 0
    for index, symbol in enumerate(symbols):
        value |= symbol << (width * index)
    return value


def unpack(value, count, width=8):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


# tile view

TileResult = namedtuple("TileResult", "out_data out_poison out_fixed out_lane")


def tile_in_data(codewords, tile):
    return pack(codewords[2 * tile]) | pack(codewords[2 * tile + 1]) << 256


def decode_tile(in_data, tile, code=CODE):
    out_data = out_poison = out_fixed = out_lane = 0
    for k in range(2):
        result = code.decode(unpack(in_data >> (256 * k), SYMBOLS))
        out_data |= pack(result.word[CHECK_SYMBOLS:]) << (232 * k)
        if result.status == POISON:
            out_poison |= 1 << k
        if result.status == FIXED:
            out_fixed |= 1 << k
            out_lane |= lane_number(2 * tile + k, result.position) << (7 * k)
    return TileResult(out_data, out_poison, out_fixed, out_lane)


# beat view

BeatResult = namedtuple("BeatResult", "rx_data rx_poison increments mismatch results")


def load_modules(phy_data, phy_valid):
    loaded = 0
    module_mask = (1 << MODULE_BITS) - 1
    for m in range(MODULES):
        if phy_valid >> m & 1:
            loaded |= phy_data & (module_mask << (MODULE_BITS * m))
    return loaded


def decode_beat(phy_data, phy_valid, code=CODE):
    if phy_valid & 0xFF == 0:
        return None

    # silent modules load zero and the whole beat is poisoned
    mismatch = phy_valid & 0xFF != 0xFF
    codewords = deinterleave(load_modules(phy_data, phy_valid))
    results = [code.decode(word) for word in codewords]

    rx_data = 0
    rx_poison = 0xFFFF if mismatch else 0
    increments = [0] * LANE_COUNT
    for c, result in enumerate(results):
        rx_data |= pack(result.word[CHECK_SYMBOLS:]) << (232 * c)
        if result.status == POISON:
            rx_poison |= 1 << c
        if result.status == FIXED and not mismatch:
            increments[lane_number(c, result.position)] += 1
    return BeatResult(rx_data, rx_poison, increments, mismatch, results)


# lane counters

def saturating_add(value, amount, width=COUNTER_WIDTH):
    return min(value + amount, (1 << width) - 1)


class LaneCounters:
    def __init__(self, width=COUNTER_WIDTH):
        self.width = width
        self.values = [0] * LANE_COUNT

    def step(self, increments=None, clear=False):
        if clear:
            self.values = [0] * LANE_COUNT
        elif increments:
            self.values = [saturating_add(v, i, self.width) for v, i in zip(self.values, increments)]


# vector records

RECORD_DIGITS = 126


def format_record(received, result):
    value = pack(received) << 248
    value |= pack(result.word[CHECK_SYMBOLS:]) << 16
    value |= (result.status == POISON) << 12
    value |= (result.status == FIXED) << 8
    value |= 0xFF if result.position is None else result.position
    return f"{value:0{RECORD_DIGITS}X}"


Record = namedtuple("Record", "received data poison fixed position")


def parse_record(line):
    if len(line) != RECORD_DIGITS:
        raise ValueError(f"record has {len(line)} digits, not {RECORD_DIGITS}")
    value = int(line, 16)
    return Record(unpack(value >> 248, SYMBOLS), unpack(value >> 16, DATA_SYMBOLS),
                  value >> 12 & 0xF, value >> 8 & 0xF, value & 0xFF)
