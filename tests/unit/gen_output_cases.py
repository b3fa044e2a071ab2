"""Writes wavelet pairs in the order of the specification and the output beats they must give."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import schedule


def dc_shift(value, kernel):
    signed = value - 65536 if value & 0x8000 else value
    level = signed + 512 if kernel else ((signed + 2) >> 2) + 512
    return min(max(level, 0), 1023)


def main(path, seed):
    random.seed(seed)
    tiles = [(32, 64, 0, 1), (48, 67, 496, 0), (64, 65, 16, 0)]
    with open(path, 'w') as out:
        out.write(f'{len(tiles)}\n')
        for W, H, x0, kernel in tiles:
            pairs = []
            beats = []
            for p, ranges in enumerate(schedule.passes(H)):
                lo, hi = ranges[1]
                steps = [m for m in range(max(lo, 2), hi + 1) if 2 * (m - 2) < H]
                for g in range(W // 4):
                    for m in steps:
                        line = 2 * (m - 2)
                        odd_valid = int(line + 1 < H)
                        even = [random.getrandbits(16) for _ in range(4)]
                        odd = [random.getrandbits(16) for _ in range(4)]
                        for i in range(4):
                            pairs.append((line, 4 * g + i, even[i], odd[i], odd_valid))
                        beats.append((line, 4 * g, [dc_shift(v, kernel) for v in even]))
                        if odd_valid:
                            beats.append((line + 1, 4 * g, [dc_shift(v, kernel) for v in odd]))
            assert [(b[0], b[1]) for b in beats] == schedule.beat_order(W, H, x0)
            out.write(f'T {W} {H} {x0} {kernel} {len(pairs)} {len(beats)}\n')
            for index, (line, col, even, odd, odd_valid) in enumerate(pairs):
                out.write(f'{line} {col} {even:04x} {odd:04x} {odd_valid} {int(index + 1 == len(pairs))}\n')
            for index, (line, col, samples) in enumerate(beats):
                data = sum(s << (16 * i) for i, s in enumerate(samples))
                user = (line << 12) | (x0 + col)
                out.write(f'{data:016x} {user:06x} {int(index + 1 == len(beats))} {int(col + 4 == W)}\n')


if __name__ == '__main__':
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
