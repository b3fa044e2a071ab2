import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ht  # noqa: E402

SHAPES = [(1, 1), (3, 1), (2, 2), (1, 4), (5, 3), (127, 4), (128, 4), (128, 1), (65, 2), (33, 3), (4, 4), (7, 1)]


def random_rows(rng, width, height, density, magnitude):
    return [[(rng.randint(1, magnitude) * rng.choice((-1, 1)) if rng.random() < density else 0)
             for _ in range(width)] for _ in range(height)]


def round_trip(rows, zblk=0):
    data, scup = ht.encode_block(rows, zblk)
    assert 2 <= scup <= len(data) <= 2048
    decoded, error = ht.decode_block(data, len(data), scup, len(rows[0]), len(rows), zblk)
    assert not error
    assert decoded == rows
    return data, scup


@pytest.mark.parametrize("width,height", SHAPES)
def test_random_blocks(width, height):
    rng = random.Random(width * 8 + height)
    for density in (0.02, 0.3, 0.7, 1.0):
        for magnitude in (1, 2, 15, 300, 20000):
            round_trip(random_rows(rng, width, height, density, magnitude))


def test_every_size_class():
    rng = random.Random(7)
    for width in range(1, 129):
        for height in range(1, 5):
            round_trip(random_rows(rng, width, height, rng.random(), rng.choice((1, 3, 100))))


def test_all_zero_blocks():
    for width, height in SHAPES:
        data, scup = round_trip([[0] * width for _ in range(height)], zblk=15)
        assert scup == 2 or len(data) == scup


def test_large_magnitudes():
    rng = random.Random(3)
    rows = [[rng.choice((-1, 1)) * ((1 << 15) - 1) for _ in range(128)] for _ in range(4)]
    round_trip(rows)
    for zblk in range(16):
        limit = min(1 << (15 - zblk), (1 << 15) - 1)
        rows = [[rng.choice((-1, 1)) * rng.choice((limit, 1, limit // 2 + 1)) for _ in range(9)] for _ in range(3)]
        round_trip(rows, zblk)


def test_magnitude_limit_is_checked():
    with pytest.raises(ValueError):
        ht.encode_block([[1 << 15]], 0)
    with pytest.raises(ValueError):
        ht.encode_block([[3]], 15)
    with pytest.raises(ValueError):
        ht.encode_block([[0] * 129], 0)


def stuffed_magsgn(data):
    return any(data[index] == 0xFF for index in range(len(data) - 1))


def test_magsgn_and_mel_stuffing():
    rows = [[-(1 << 9)] * 128 for _ in range(4)]
    data, scup = round_trip(rows)
    assert stuffed_magsgn(data[:len(data) - scup])
    rows = [[0] * 128 for _ in range(4)]
    rows[3][127] = 1
    data, scup = round_trip(rows, zblk=14)
    mel = data[len(data) - scup:]
    assert 0xFF in mel[:-1]


def test_vlc_stuffing():
    rng = random.Random(11)
    found = 0
    for _ in range(20000):
        width = rng.randint(4, 64)
        height = rng.randint(1, 4)
        rows = random_rows(rng, width, height, rng.random(), rng.choice((1, 2, 7, 40)))
        data, scup = round_trip(rows)
        previous = 0
        for byte in reversed(data[len(data) - scup:]):
            if previous > 0x8F and byte & 0x7F == 0x7F:
                found += 1
                break
            previous = byte
        if found == 5:
            break
    assert found == 5


def test_stream_readers_drop_stuffed_bits():
    assert ht.magsgn_bits(bytes([0xFF, 0x7F])) == [1] * 15
    assert ht.mel_bits(bytes([0xFF, 0x7F])) == [1] * 15
    assert ht.vlc_bits(bytes([0x7F, 0x90])) == [0, 0, 0, 0, 1, 0, 0, 1] + [1] * 7
    assert ht.vlc_bits(bytes([0xFF, 0x8F])) == [1, 1, 1, 1, 0, 0, 0, 1] + [1] * 8


def test_mel_coder():
    rng = random.Random(5)
    for _ in range(200):
        symbols = [1 if rng.random() < rng.random() else 0 for _ in range(rng.randint(1, 300))]
        writer = ht.MelWriter()
        for symbol in symbols:
            writer.encode(symbol)
        reader = ht.MelReader(ht.BitSource(ht.mel_bits(writer.finish())))
        decoded = [reader.next() for _ in symbols]
        assert [symbol for symbol, _ in decoded] == symbols
        assert not any(overrun for _, overrun in decoded)


def test_uvlc_codes():
    for u in range(1, 23):
        bits = ht.uvlc_bits(u)
        assert len(bits) == {1: 1, 2: 2}.get(u, 5 if u <= 6 else 7)
    with pytest.raises(ValueError):
        ht.uvlc_bits(23)


def test_code_tables():
    for context, table in enumerate(ht.TABLES):
        assert len(table) == (30 if context == 0 else 31)
        assert max(length for length, _ in table.values()) <= ht.MAX_CODE_LENGTH
        assert sum(2.0 ** -length for length, _ in table.values()) == 1.0
        words = ["".join(map(str, ht.codeword_bits(length, value))) for length, value in table.values()]
        for first in words:
            for second in words:
                assert first == second or not second.startswith(first)
    assert all(entry is not None for entries in ht.LOOKUP for entry in entries)


def test_generated_table_is_current():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vlc_table.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_corrupted_segments_report_errors():
    rng = random.Random(9)
    errors = 0
    trials = 0
    for width, height in SHAPES:
        for _ in range(30):
            rows = random_rows(rng, width, height, rng.random(), rng.choice((2, 50, 5000)))
            data, scup = ht.encode_block(rows, 0)
            damaged = bytearray(data)
            for _ in range(rng.randint(1, 6)):
                damaged[rng.randrange(len(damaged))] = rng.randrange(256)
            lcup = rng.randint(scup, len(damaged)) if rng.random() < 0.3 else len(damaged)
            decoded, error = ht.decode_block(bytes(damaged), lcup, min(scup, lcup), width, height, 0)
            assert len(decoded) == height and all(len(row) == width for row in decoded)
            assert all(abs(value) < 1 << 15 for row in decoded for value in row)
            errors += error
            trials += 1
    assert errors > trials // 4


def test_known_errors():
    rows = [[5, -9, 1000, 0] for _ in range(4)]
    data, scup = ht.encode_block(rows, 0)
    # a Zblk above what the data needs bounds U below the coded exponent
    _, error = ht.decode_block(data, len(data), scup, 4, 4, 10)
    assert error
    # a MagSgn stream cut short runs past its end
    _, error = ht.decode_block(data[:1] + data[len(data) - scup:], scup + 1, scup, 4, 4, 0)
    assert error
    # inconsistent lengths
    _, error = ht.decode_block(data, len(data), 1, 4, 4, 0)
    assert error


def test_error_zeroes_from_the_bad_pair_on():
    rng = random.Random(12)
    rows = random_rows(rng, 64, 4, 0.6, 40)
    data, scup = ht.encode_block(rows, 0)
    magsgn = len(data) - scup
    cut = bytearray(data)
    # all MagSgn bytes after the first quarter are lost: early pairs decode, later ones are zero
    shortened = bytes(cut[:magsgn // 4]) + bytes(cut[magsgn:])
    decoded, error = ht.decode_block(shortened, len(shortened), scup, 64, 4, 0)
    assert error
    assert decoded[0][:4] == rows[0][:4] and decoded[1][:4] == rows[1][:4]
    assert all(value == 0 for value in decoded[3])
