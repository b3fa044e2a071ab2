"""Vectors for the cleanup decoder testbench: blocks, segment words and expected coefficient pairs."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ht  # noqa: E402


class Block:
    def __init__(self, rows, zblk, width, height, data=None, scup=None, zero=False):
        self.rows = rows
        self.zblk = zblk
        self.width = width
        self.height = height
        self.zero = zero
        if zero:
            self.data = b""
            self.scup = 0
        elif data is None:
            self.data, self.scup = ht.encode_block(rows, zblk)
        else:
            self.data = data
            self.scup = scup


def random_rows(rng, width, height, density, magnitude):
    return [[(rng.randint(1, magnitude) * rng.choice((-1, 1)) if rng.random() < density else 0)
             for _ in range(width)] for _ in range(height)]


def laplacian_rows(rng, width, height, scale, zero_share):
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            if rng.random() < zero_share:
                row.append(0)
            else:
                value = 1 + int(rng.expovariate(1.0 / scale))
                row.append(min(value, 1 << 14) * rng.choice((-1, 1)))
        rows.append(row)
    return rows


def zblk_for(rows, rng):
    largest = max((abs(value) for row in rows for value in row), default=0)
    zblk = 15
    while zblk > 0 and largest > (1 << (15 - zblk)):
        zblk -= 1
    return max(0, zblk - rng.choice((0, 0, 1, 2)))


def corrupt(rng, block):
    data = bytearray(block.data)
    lcup = len(data)
    scup = block.scup
    choice = rng.randrange(5)
    if choice == 0:
        for _ in range(rng.randint(1, 4)):
            index = rng.randrange(lcup)
            data[index] ^= 1 << rng.randrange(8)
    elif choice == 1:
        for index in range(rng.randrange(lcup), lcup):
            data[index] = rng.randrange(256)
    elif choice == 2:
        scup = rng.randint(2, lcup)
    elif choice == 3:
        for index in range(lcup - scup, lcup):
            data[index] = 0xFF
    else:
        cut = rng.randint(2, lcup)
        data = data[:cut]
        scup = min(scup, cut)
        scup = max(2, scup)
    return Block(block.rows, block.zblk, block.width, block.height, bytes(data), scup)


def stuffing_blocks(rng):
    blocks = []
    # magnitudes of the form 2^k with negative sign give all-ones MagSgn fields
    for width, height in ((128, 4), (37, 3), (8, 2)):
        rows = [[-(1 << rng.randrange(4, 12)) for _ in range(width)] for _ in range(height)]
        blocks.append(Block(rows, 0, width, height))
    # long insignificant runs fill MEL bytes with ones
    for width in (128, 99):
        rows = [[0] * width for _ in range(4)]
        rows[3][width - 1] = 5
        blocks.append(Block(rows, 3, width, 4))
    # search for a VLC byte that loses its top bit
    found = 0
    attempts = 0
    while found < 6 and attempts < 20000:
        attempts += 1
        width = rng.randint(4, 64)
        height = rng.randint(1, 4)
        rows = random_rows(rng, width, height, rng.random(), rng.choice((1, 2, 7, 40)))
        block = Block(rows, 0, width, height)
        if vlc_stuffed(block.data, block.scup):
            blocks.append(block)
            found += 1
    if found < 6:
        raise RuntimeError("no block with a stuffed VLC byte was found")
    return blocks


def vlc_stuffed(data, scup):
    previous = 0
    for byte in reversed(data[len(data) - scup:]):
        if previous > 0x8F and byte & 0x7F == 0x7F:
            return True
        previous = byte
    return False


def unit_blocks(seed):
    rng = random.Random(seed)
    blocks = []
    shapes = [(1, 1), (3, 1), (128, 4), (1, 4), (2, 3), (5, 2), (127, 3), (126, 4), (64, 1), (4, 4), (7, 4)]
    shapes += [(rng.randint(1, 128), rng.randint(1, 4)) for _ in range(60)]
    for width, height in shapes:
        for density, magnitude in ((0.05, 3), (0.5, 30), (0.9, 1000), (1.0, 1 << 15)):
            magnitude = min(magnitude, (1 << 15) - 1)
            rows = random_rows(rng, width, height, density, magnitude)
            zblk = zblk_for(rows, rng) if magnitude < (1 << 15) - 1 else 0
            blocks.append(Block(rows, zblk, width, height))
    for width, height in ((1, 1), (17, 3), (128, 4), (128, 2)):
        blocks.append(Block([[0] * width for _ in range(height)], rng.randrange(16), width, height))
        blocks.append(Block([[0] * width for _ in range(height)], 0, width, height, zero=True))
    blocks.append(Block([[32767 * rng.choice((-1, 1)) for _ in range(128)] for _ in range(4)], 0, 128, 4))
    blocks.extend(stuffing_blocks(rng))
    good = list(blocks)
    for _ in range(120):
        blocks.append(corrupt(rng, rng.choice([block for block in good if not block.zero])))
    # zblk below what the data needs gives a bound error
    rows = random_rows(rng, 40, 4, 0.8, 3000)
    blocks.append(Block(rows, 0, 40, 4, *ht.encode_block(rows, 0)))
    blocks[-1].zblk = 6
    rng.shuffle(blocks)
    return blocks


def workload_blocks(seed, count=200):
    # a mix of level-1 to level-5 blocks of a 480-wide tile, coarser levels denser and larger
    rng = random.Random(seed)
    widths = {1: (128, 112), 2: (120,), 3: (60,), 4: (30,), 5: (15,)}
    shares = {1: 0.62, 2: 0.2, 3: 0.1, 4: 0.05, 5: 0.03}
    scales = {1: 2.0, 2: 4.0, 3: 8.0, 4: 16.0, 5: 32.0}
    zero_shares = {1: 0.75, 2: 0.6, 3: 0.45, 4: 0.3, 5: 0.2}
    blocks = []
    for _ in range(count):
        level = rng.choices(list(shares), weights=list(shares.values()))[0]
        width = rng.choice(widths[level])
        rows = laplacian_rows(rng, width, 4, scales[level], zero_shares[level])
        blocks.append(Block(rows, zblk_for(rows, rng), width, 4))
    return blocks


def write_vectors(folder, blocks, seed):
    rng = random.Random(seed + 1)
    os.makedirs(folder, exist_ok=True)
    block_lines = []
    segment_words = []
    pair_lines = []
    errors = 0
    for index, block in enumerate(blocks):
        if block.zero:
            expected, error = [[0] * block.width for _ in range(block.height)], False
        else:
            expected, error = ht.decode_block(block.data, len(block.data), block.scup, block.width, block.height,
                                              block.zblk)
        errors += error
        segment_offset = len(segment_words)
        data = block.data + bytes((-len(block.data)) % 4)
        segment_words += [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
        pair_offset = len(pair_lines)
        words = ht.block_pairs(expected, block.width, block.height)
        for number, (quad_row, pair, values) in enumerate(words):
            word = sum(value << (16 * position) for position, value in enumerate(values))
            word |= quad_row << 128
            word |= pair << 129
            word |= (1 if number == len(words) - 1 else 0) << 135
            pair_lines.append(f"{word:034x}")
        field = len(block.data) & 0xFFF
        field |= (block.scup & 0xFFF) << 12
        field |= (block.width & 0xFF) << 24
        field |= (block.height & 0x7) << 32
        field |= (block.zblk & 0xF) << 35
        field |= int(block.zero) << 39
        field |= int(error) << 40
        field |= rng.randint(1, 5) << 41
        field |= rng.randrange(4) << 44
        field |= rng.randrange(8) << 46
        field |= rng.randrange(256) << 49
        field |= (4 * rng.randrange(128)) << 57
        field |= rng.randrange(2) << 66
        field |= rng.randrange(2) << 67
        field |= segment_offset << 80
        field |= pair_offset << 104
        block_lines.append(f"{field:034x}")
    with open(os.path.join(folder, "blocks.hex"), "w") as handle:
        handle.write("\n".join(block_lines) + "\n")
    with open(os.path.join(folder, "segments.hex"), "w") as handle:
        handle.write("\n".join(f"{word:08x}" for word in segment_words or [0]) + "\n")
    with open(os.path.join(folder, "pairs.hex"), "w") as handle:
        handle.write("\n".join(pair_lines) + "\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write(f"{len(blocks):08x}\n{len(pair_lines):08x}\n{errors:08x}\n")
    return len(blocks), len(pair_lines), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=("unit", "workload"))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    blocks = unit_blocks(args.seed) if args.set == "unit" else workload_blocks(args.seed)
    count, pairs, errors = write_vectors(args.folder, blocks, args.seed)
    print(f"{args.set}: {count} blocks, {pairs} pairs, {errors} with errors")


if __name__ == "__main__":
    main()
