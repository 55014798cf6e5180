"""Self-test of the reference model and its vector file."""

import random
import sys

import fec_model as fm
import gen_vectors


def random_data(rng):
    return [rng.randrange(256) for _ in range(fm.DATA_SYMBOLS)]


def sparse_word(symbols):
    word = [0] * fm.SYMBOLS
    for position, value in symbols.items():
        word[position] = value
    return word


# hand-worked values, also run against a wrong field below

def check_known_examples(code):
    field = code.field

    # alpha^8 = x^4 + x^3 + x^2 + 1, alpha^16 = (0x1D)^2 = 0x151 reduced
    assert code.alpha[8] == 0x1D
    assert code.alpha[16] == 0x4C
    assert field.multiply(0x80, 0x02) == 0x1D
    assert field.inverse(0x02) == 0x8E

    # generator (x + 1)(x + 2)(x + 4) = x^3 + 7x^2 + 14x + 8
    assert code.encode([0x01] + [0] * 28) == [0x08, 0x0E, 0x07, 0x01] + [0] * 28

    # 0x80 = alpha^7 times the same remainder: alpha^10, alpha^10 + alpha^9 + alpha^8, ...
    assert code.encode([0x80] + [0] * 28) == [0x74, 0x53, 0xA7, 0x80] + [0] * 28

    # one symbol at position 8
    result = code.decode(sparse_word({8: 0x01}))
    assert result.syndromes == [0x01, 0x1D, 0x4C]
    assert (result.status, result.position, result.match) == (fm.FIXED, 8, 1 << 8)
    assert result.word == [0] * fm.SYMBOLS

    # r0 = r1 = 1: S0 = 0, S1 = 1 + 2, S2 = 1 + 4
    result = code.decode(sparse_word({0: 0x01, 1: 0x01}))
    assert result.syndromes == [0x00, 0x03, 0x05]
    assert (result.status, result.match) == (fm.POISON, 0)


def test_known_examples():
    check_known_examples(fm.CODE)


def test_wrong_polynomial_is_detected():
    # 0x11B is irreducible, so a model built on it is self-consistent and
    # only the hand-worked values can tell it apart.
    wrong = fm.ReedSolomon(fm.Field(0x11B))
    try:
        check_known_examples(wrong)
    except AssertionError:
        return
    raise AssertionError("known examples passed on polynomial 0x11B")


def test_field():
    field = fm.CODE.field
    assert len({field.power(2, i) for i in range(255)}) == 255
    assert field.power(2, 255) == 1
    for a in range(1, 256):
        assert field.multiply(a, field.inverse(a)) == 1
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(256) for _ in range(3))
        assert field.multiply(a, b) == field.multiply(b, a)
        assert field.multiply(a, b ^ c) == field.multiply(a, b) ^ field.multiply(a, c)
        assert field.multiply(field.multiply(a, b), c) == field.multiply(a, field.multiply(b, c))


def test_encoded_words_are_clean():
    rng = random.Random(2)
    for _ in range(500):
        data = random_data(rng)
        word = fm.CODE.encode(data)
        assert word[3:] == data
        assert fm.CODE.syndromes(word) == [0, 0, 0]
        result = fm.CODE.decode(word)
        assert (result.status, result.position, result.word) == (fm.CLEAN, None, word)


def test_every_single_error_is_corrected():
    rng = random.Random(3)
    for word in (fm.CODE.encode([0] * 29), fm.CODE.encode(random_data(rng))):
        for position in range(fm.SYMBOLS):
            for value in range(1, 256):
                received = list(word)
                received[position] ^= value
                result = fm.CODE.decode(received)
                assert result.status == fm.FIXED
                assert result.position == position
                assert result.match == 1 << position
                assert result.word == word


def test_every_double_error_is_poisoned():
    values = (0x01, 0x02, 0x1D, 0x53, 0x80, 0xA7, 0xFE, 0xFF)
    for first in range(fm.SYMBOLS):
        for second in range(first + 1, fm.SYMBOLS):
            for a in values:
                for b in values:
                    received = sparse_word({first: a, second: b})
                    result = fm.CODE.decode(received)
                    assert result.status == fm.POISON
                    assert result.word == received

    # every value pair at the two ends
    for a in range(1, 256):
        for b in range(1, 256):
            assert fm.CODE.decode(sparse_word({0: a, 31: b})).status == fm.POISON


def test_interleave_is_a_bijection():
    sites = {}
    for c in range(fm.CODEWORDS):
        modules = [0] * fm.MODULES
        lanes = set()
        for p in range(fm.SYMBOLS):
            module, lane, byte = fm.symbol_site(c, p)
            bit = fm.symbol_bit(c, p)
            assert bit == 512 * module + 32 * lane + 8 * byte
            assert bit not in sites
            sites[bit] = (c, p)
            modules[module] += 1
            lanes.add(fm.lane_number(c, p))
            assert lane % 4 == c % 4
            assert lane // 4 == (c // 4 + byte) % 4
        assert modules == [4] * fm.MODULES
        assert len(lanes) == fm.SYMBOLS
    assert sorted(sites) == list(range(0, fm.BEAT_BITS, 8))

    rng = random.Random(4)
    for _ in range(20):
        phy_data = rng.getrandbits(fm.BEAT_BITS)
        assert fm.interleave(fm.deinterleave(phy_data)) == phy_data


def test_lane_examples():
    # codeword 3 symbol 5: module 1, byte 1, lane (3 + 4) mod 16
    assert fm.symbol_site(3, 5) == (1, 7, 1)
    assert fm.lane_number(3, 5) == 23
    assert fm.symbol_bit(3, 5) == 744

    # codeword 15 symbol 31: module 7, byte 3, lane (15 + 12) mod 16
    assert fm.symbol_site(15, 31) == (7, 11, 3)
    assert fm.lane_number(15, 31) == 123
    assert fm.symbol_bit(15, 31) == 3960

    assert fm.lane_number(0, 0) == 0
    assert fm.symbol_bit(0, 1) == 8 + 32 * 4


def test_beat_single_errors_report_their_lane():
    rng = random.Random(5)
    codewords = [fm.CODE.encode(random_data(rng)) for _ in range(fm.CODEWORDS)]
    clean = fm.interleave(codewords)
    expected_data = sum(fm.pack(w[3:]) << (232 * c) for c, w in enumerate(codewords))

    result = fm.decode_beat(clean, 0xFF)
    assert (result.rx_data, result.rx_poison, result.mismatch) == (expected_data, 0, False)
    assert result.increments == [0] * fm.LANE_COUNT

    seen = set()
    for c in range(fm.CODEWORDS):
        for p in range(fm.SYMBOLS):
            value = rng.randrange(1, 256)
            result = fm.decode_beat(clean ^ (value << fm.symbol_bit(c, p)), 0xFF)
            lane = fm.lane_number(c, p)
            increments = [0] * fm.LANE_COUNT
            increments[lane] = 1
            assert result.increments == increments
            assert (result.rx_data, result.rx_poison) == (expected_data, 0)
            seen.add(lane)
    assert seen == set(range(fm.LANE_COUNT))


def test_beat_four_hits_on_one_lane():
    # lane 5 of module 0 carries byte b of codeword (5 - 4b) mod 16
    codewords = [[0] * fm.SYMBOLS for _ in range(fm.CODEWORDS)]
    for byte in range(4):
        codewords[(5 - 4 * byte) % 16][byte] = 0x11
    result = fm.decode_beat(fm.interleave(codewords), 0xFF)
    assert result.increments[5] == 4
    assert sum(result.increments) == 4
    assert result.rx_data == 0 and result.rx_poison == 0


def test_beat_double_error_poisons_one_codeword():
    codewords = [[0] * fm.SYMBOLS for _ in range(fm.CODEWORDS)]
    codewords[9][10] = 0x42
    codewords[9][20] = 0x24
    result = fm.decode_beat(fm.interleave(codewords), 0xFF)
    assert result.rx_poison == 1 << 9
    assert result.increments == [0] * fm.LANE_COUNT
    assert fm.unpack(result.rx_data >> (232 * 9), 29) == codewords[9][3:]


def test_mismatch():
    assert fm.decode_beat(0, 0x00) is None

    # Zero beat with one bad symbol in module 1 of codeword 0: the tile still
    # fixes it, but the beat is poisoned and counts nothing.
    phy_data = 0x5A << fm.symbol_bit(0, 4)
    full = fm.decode_beat(phy_data, 0xFF)
    assert full.increments[fm.lane_number(0, 4)] == 1
    assert full.rx_poison == 0
    for silent in (0, 2, 7):
        result = fm.decode_beat(phy_data, 0xFF & ~(1 << silent))
        assert result.mismatch
        assert result.rx_poison == 0xFFFF
        assert result.increments == [0] * fm.LANE_COUNT
        assert result.results[0].status == fm.FIXED
        assert result.rx_data == 0

    # silent module's bytes are ignored
    rng = random.Random(6)
    codewords = [fm.CODE.encode(random_data(rng)) for _ in range(fm.CODEWORDS)]
    phy_data = fm.interleave(codewords)
    result = fm.decode_beat(phy_data, 0x7F)
    zeroed = fm.decode_beat(phy_data & ~(((1 << 512) - 1) << 3584), 0x7F)
    assert result == zeroed
    assert all(w[28:] == [0] * 4 for w in fm.deinterleave(fm.load_modules(phy_data, 0x7F)))


def test_tile_view():
    rng = random.Random(7)
    codewords = [fm.CODE.encode(random_data(rng)) for _ in range(fm.CODEWORDS)]
    codewords[6][30] ^= 0x33
    codewords[7][1] ^= 0x01
    codewords[7][2] ^= 0x01
    in_data = fm.tile_in_data(codewords, 3)
    assert (in_data >> (256 + 8 * 30)) & 0xFF == codewords[7][30]
    result = fm.decode_tile(in_data, 3)
    assert result.out_fixed == 0b01
    assert result.out_poison == 0b10
    assert result.out_lane == fm.lane_number(6, 30)
    assert fm.unpack(result.out_data, 29)[27] == codewords[6][30] ^ 0x33
    assert fm.unpack(result.out_data >> 232, 29) == codewords[7][3:]


def test_counters():
    assert fm.saturating_add(0xFFFE, 4) == 0xFFFF
    assert fm.saturating_add(0xFFFF, 0) == 0xFFFF
    assert fm.saturating_add(10, 4) == 14
    counters = fm.LaneCounters()
    increments = [0] * fm.LANE_COUNT
    increments[127] = 4
    for _ in range(16384):
        counters.step(increments)
    assert counters.values[127] == 0xFFFF
    counters.step(increments, clear=True)
    assert counters.values == [0] * fm.LANE_COUNT


def test_vector_file():
    lines = gen_vectors.OUTPUT.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    records = [fm.parse_record(line) for line in lines[1:]]
    assert len(records) == 300

    counts = {}
    fixed_positions = set()
    for record in records:
        result = fm.CODE.decode(record.received)
        assert record.data == result.word[3:]
        assert record.poison == (result.status == fm.POISON)
        assert record.fixed == (result.status == fm.FIXED)
        assert record.position == (0xFF if result.position is None else result.position)
        counts[result.status] = counts.get(result.status, 0) + 1
        if result.status == fm.FIXED:
            fixed_positions.add(result.position)
            if result.position < 3:
                assert record.data == record.received[3:]
    assert counts[fm.CLEAN] == 10
    assert counts[fm.POISON] >= 80
    assert fixed_positions == set(range(fm.SYMBOLS))


def test_vector_file_is_current():
    assert gen_vectors.OUTPUT.read_text() == gen_vectors.render()


def test_vector_parser_rejects_a_short_record():
    line = gen_vectors.OUTPUT.read_text().splitlines()[1]
    try:
        fm.parse_record(line[:-1])
    except ValueError:
        return
    raise AssertionError("short record parsed")


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
