"""Need order and block geometry as the specification defines them, for unit tests."""

def ceil_div(a, b):
    return -((-a) // b)

def subband_cols(W, x0, k, o):
    ox = 1 if o in (1, 3) else 0
    u0 = ceil_div(x0 - (1 << (k - 1)) * ox, 1 << k)
    u1 = ceil_div(x0 + W - (1 << (k - 1)) * ox, 1 << k)
    return u0, u1

def subband_rows(H, k, o):
    oy = 1 if o in (2, 3) else 0
    return ceil_div(H - (1 << (k - 1)) * oy, 1 << k)

def levels_N(H):
    N = [H]
    for k in range(1, 6):
        N.append(ceil_div(N[-1], 2))
    return N

def passes(H):
    N = levels_N(H)
    S = [0] + [ceil_div(N[k - 1], 2) + 2 for k in range(1, 6)]
    npass = ceil_div(S[1], 4)
    done = [-1] * 6
    result = []
    for p in range(npass):
        ranges = {}
        lo, hi = 4 * p, min(4 * p + 3, S[1] - 1)
        ranges[1] = (lo, hi)
        done[1] = hi
        for k in range(2, 6):
            plo, phi = ranges[k - 1]
            ms = [m for m in range(plo, phi + 1) if m < N[k - 1]]
            if not ms:
                ranges[k] = (done[k] + 1, done[k])
                continue
            h = min(max(ms) // 2 + 2, S[k] - 1)
            ranges[k] = (done[k] + 1, h)
            if h > done[k]:
                done[k] = h
        result.append(ranges)
    return result

def need_order(W, H, x0):
    order = []
    seen = set()
    for p, ranges in enumerate(passes(H)):
        for k in range(5, 0, -1):
            lo, hi = ranges[k]
            for o in ([0, 1, 2, 3] if k == 5 else [1, 2, 3]):
                rows = subband_rows(H, k, o)
                nstripes = ceil_div(rows, 4)
                for s in range(nstripes):
                    consumed = [m for m in range(lo, hi + 1) if 4 * s <= m < 4 * s + 4 and m < rows]
                    if not consumed or (k, o, s) in seen:
                        continue
                    seen.add((k, o, s))
                    u0, u1 = subband_cols(W, x0, k, o)
                    for c in range(u0 // 128, (u1 - 1) // 128 + 1):
                        order.append((k, o, s, c))
    return order

def block_geometry(W, H, x0, k, o, s, c):
    u0, u1 = subband_cols(W, x0, k, o)
    rows = subband_rows(H, k, o)
    a = max(u0, 128 * c)
    b = min(u1, 128 * (c + 1))
    return a - u0, b - a, min(4, rows - 4 * s)

def first_pass(H, k, s):
    N = levels_N(H)
    m = 4 * s
    for j in range(k, 1, -1):
        m = min(max(2 * m - 4, 0), N[j - 1] - 1)
    return m // 4
