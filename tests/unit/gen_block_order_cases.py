"""Writes the expected need order and order queries for block_order_tb.sv."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from need_order import first_pass, subband_cols, subband_rows
from schedule import block_geometry, need_order


def query_answer(W, H, x0, cur, query):
    k, o, s, c = query
    valid = 1 <= k <= 5 and (k == 5 or o != 0)
    in_range = 0
    full_column = 0
    if valid:
        u0, u1 = subband_cols(W, x0, k, o)
        first, last = u0 // 128, (u1 - 1) // 128
        full_column = (first & ~7) | c
        if c < (first & 7):
            full_column += 8
        in_range = int(4 * s < subband_rows(H, k, o) and full_column <= last)
    if not valid:
        return in_range, None, None
    key = (first_pass(H, k, s), 5 - k, o, s, full_column)
    ck, co, cs, cc = cur
    cur_key = (first_pass(H, ck, cs), 5 - ck, co, cs, cc)
    return in_range, int(key == cur_key), int(key > cur_key)


def main(path, count, seed):
    random.seed(seed)
    shapes = [(32, 64, 0), (512, 2047, 0), (480, 540, 0), (240, 540, 240), (496, 1080, 16), (512, 1079, 4080 - 512)]
    while len(shapes) < count:
        shapes.append((16 * random.randint(2, 32), random.randint(64, 2047), 16 * random.randint(0, 224)))
    with open(path, 'w') as out:
        out.write(f'{len(shapes)}\n')
        for W, H, x0 in shapes:
            order = need_order(W, H, x0)
            keys = [(first_pass(H, k, s), 5 - k, o, s, c) for (k, o, s, c) in order]
            assert keys == sorted(keys), f'first-pass key out of order for {W} {H} {x0}'
            out.write(f'T {W} {H} {x0} {len(order)}\n')
            for index, (k, o, s, c) in enumerate(order):
                col_start, width, height = block_geometry(W, H, x0, k, o, s, c)
                last_stripe = int(index + 1 == len(order) or order[index + 1][:3] != (k, o, s))
                last_component = int(index + 1 == len(order))
                queries = []
                if random.random() < 0.15:
                    for _ in range(3):
                        pick = random.choice(order)
                        queries.append((pick[0], pick[1], pick[2], pick[3] & 7))
                    queries.append((random.randint(0, 7), random.randint(0, 3), random.randint(0, 255), random.randint(0, 7)))
                    queries.append((k, o, s, c & 7))
                out.write(f'B {k} {o} {s} {col_start} {width} {height} {last_stripe} {last_component} {len(queries)}\n')
                for query in queries:
                    in_range, equal, later = query_answer(W, H, x0, (k, o, s, c), query)
                    if equal is None:
                        equal, later, check = 0, 0, 0
                    else:
                        check = 1
                    out.write(f'Q {query[0]} {query[1]} {query[2]} {query[3]} {in_range} {equal} {later} {check}\n')


if __name__ == '__main__':
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 40, int(sys.argv[3]) if len(sys.argv) > 3 else 1)
