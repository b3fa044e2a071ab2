"""Merged-pass schedule of the inverse wavelet: passes, steps, stripes, need order and output beat order.

Level k lifts LL_{k-1} vertically in steps m = 0 .. S_k - 1. Step m consumes L row m (LL_k with HL_k) and H row m
(LH_k with HH_k) and emits the LL_{k-1} row pair 2(m - 2), 2(m - 2) + 1. Pass p takes level 1 through steps
4p .. 4p + 3 and every higher level through the steps that those rows need.
"""

import numpy as np

import wavelet

LEVELS = wavelet.LEVELS
ceil_div = wavelet.ceil_div
STRIPE_ROWS = 4
BLOCK_COLUMNS = 128


def heights(H):
    """N_k = height of LL_k for k = 0..5."""
    return [wavelet.level_rows(H, k) for k in range(LEVELS + 1)]


def step_counts(H):
    N = heights(H)
    return [0] + [ceil_div(N[k - 1], 2) + 2 for k in range(1, LEVELS + 1)]


def low_rows(H, k):
    return heights(H)[k]


def high_rows(H, k):
    return heights(H)[k - 1] // 2


def passes(H):
    """For each pass, {k: (first step, last step)}; last < first when the level has no step in the pass."""
    N = heights(H)
    S = step_counts(H)
    done = [-1] * (LEVELS + 1)
    result = []
    for p in range(ceil_div(S[1], 4)):
        ranges = {1: (4 * p, min(4 * p + 3, S[1] - 1))}
        done[1] = ranges[1][1]
        for k in range(2, LEVELS + 1):
            lo, hi = ranges[k - 1]
            consumed = [m for m in range(lo, hi + 1) if m < N[k - 1]]
            top = done[k]
            if consumed:
                top = max(top, min(max(consumed) // 2 + 2, S[k] - 1))
            ranges[k] = (done[k] + 1, top)
            done[k] = top
        result.append(ranges)
    return result


def steps(H, p, k):
    lo, hi = passes(H)[p][k]
    return list(range(lo, hi + 1))


def producing_step(row):
    """Step of level k + 1 that emits row `row` of LL_k."""
    return row // 2 + 2


def pass_of_step(H, k, m):
    for p, ranges in enumerate(passes(H)):
        lo, hi = ranges[k]
        if lo <= m <= hi:
            return p
    raise ValueError((k, m))


def waiting_rows(H):
    """For each pass, the LL rows (k, row) that a level produces in it and the level below consumes later."""
    N = heights(H)
    result = []
    for p, ranges in enumerate(passes(H)):
        waiting = []
        for k in range(1, LEVELS):
            lo, hi = ranges[k + 1]
            for m in range(max(lo, 2), hi + 1):
                for row in (2 * (m - 2), 2 * (m - 2) + 1):
                    if row < N[k] and pass_of_step(H, k, row) > p:
                        waiting.append((k, row))
        result.append(waiting)
    return result


def sweeps(H):
    """Sweeps of each pass: pass 0 takes one level at a time from 5 down to 1, later passes take all levels."""
    result = []
    for p, ranges in enumerate(passes(H)):
        active = [k for k in range(LEVELS, 0, -1) if ranges[k][1] >= ranges[k][0]]
        if p == 0:
            result += [(p, [k]) for k in active]
        else:
            result.append((p, active))
    return result


# stripes and code-blocks

def orientations(k):
    return [0, 1, 2, 3] if k == LEVELS else [1, 2, 3]


def subband_rows_consumed(H, k, o, m):
    """Row m of subband (k, o) is consumed by step m of level k, if the subband has that row."""
    return m < wavelet.subband_rows(H, k, o)


def stripe_plan(W, H, x0):
    """For each pass: the stripes (k, o, s) needed, those first needed, and those released at its end."""
    del W, x0
    first = {}
    last = {}
    needed = []
    for p, ranges in enumerate(passes(H)):
        current = []
        for k in range(LEVELS, 0, -1):
            lo, hi = ranges[k]
            for o in orientations(k):
                for s in sorted({m // STRIPE_ROWS for m in range(lo, hi + 1)
                                 if subband_rows_consumed(H, k, o, m)}):
                    current.append((k, o, s))
                    first.setdefault((k, o, s), p)
                    last[(k, o, s)] = p
        needed.append(current)
    plan = []
    for p, current in enumerate(needed):
        plan.append({
            'need': current,
            'first': [key for key in current if first[key] == p],
            'release': [key for key in current if last[key] == p],
        })
    return plan


def block_columns(W, x0, k, o):
    u0, u1 = wavelet.subband_columns(W, x0, k, o)
    return list(range(u0 // BLOCK_COLUMNS, (u1 - 1) // BLOCK_COLUMNS + 1))


def need_order(W, H, x0):
    """Code-blocks (k, o, s, c) in the order in which the wavelet first needs them."""
    order = []
    for entry in stripe_plan(W, H, x0):
        for k, o, s in entry['first']:
            for c in block_columns(W, x0, k, o):
                order.append((k, o, s, c))
    return order


def block_geometry(W, H, x0, k, o, s, c):
    """(relative first column, width, height) of a code-block."""
    u0, u1 = wavelet.subband_columns(W, x0, k, o)
    first = max(u0, BLOCK_COLUMNS * c)
    end = min(u1, BLOCK_COLUMNS * (c + 1))
    height = min(STRIPE_ROWS, wavelet.subband_rows(H, k, o) - STRIPE_ROWS * s)
    return first - u0, end - first, height


# output

def pass_lines(H, p):
    lo, hi = passes(H)[p][1]
    lines = []
    for m in range(max(lo, 2), hi + 1):
        lines += [line for line in (2 * (m - 2), 2 * (m - 2) + 1) if line < H]
    return lines


def beat_order(W, H, x0):
    """(line, relative column of lane 0) of every output beat in emission order."""
    del x0
    beats = []
    for p in range(len(passes(H))):
        lines = pass_lines(H, p)
        for g in range(W // 4):
            beats += [(line, 4 * g) for line in lines]
    return beats


# step machine and merged-pass inverse

def boundary_modes(j, i0, i1, right_end=True):
    """Operand mode of op1..op4 at step j of a sequence [i0, i1): 0 sum, 1 twice the new, 2 twice the previous.

    With right_end False the modes of the last samples are left out, for a row whose inputs past i1 are extended.
    """
    j0 = i0 // 2
    jl = (i1 - 1) // 2
    odd_start = i0 % 2 == 1
    odd_end = i1 % 2 == 1
    modes = [0, 0, 0, 0]
    if j == j0 and not odd_start:
        modes[0] = 1
    if j == j0 + 1 and odd_start:
        modes[1] = 1
    if j == j0 + 1 and not odd_start:
        modes[2] = 1
    if j == j0 + 2 and odd_start:
        modes[3] = 1
    if not right_end:
        return modes
    if j == jl and odd_end:
        modes[0] = 2
    if j == jl + 1 and not odd_end:
        modes[1] = 2
    if j == jl + 1 and odd_end:
        modes[2] = 2
    if j == jl + 2 and not odd_end:
        modes[3] = 2
    return modes


def _operand(previous, new, mode):
    if mode == 1:
        return 2 * new
    if mode == 2:
        return 2 * previous
    return previous + new


def _op(y, s, coefficient, kernel, index):
    if kernel == wavelet.KERNEL_53:
        if index == 0:
            return wavelet.wrap16(y - ((s + 2) >> 2))
        if index == 1:
            return wavelet.wrap16(y + (s >> 1))
        return y
    return wavelet.wrap16(y - ((coefficient * s + 8192) >> 14))


COEFFICIENTS = (wavelet.D, wavelet.C, wavelet.B, wavelet.A)


class StepMachine:
    """Four-op lifting of one sequence, one step (a low and a high input) at a time.

    The state after step j is (H_j, a_j, b_{j-1}, c_{j-1}), the word the vertical stage keeps per column.
    """

    def __init__(self, kernel, i0, i1, width=1, right_end=True):
        self.kernel = kernel
        self.i0 = i0
        self.i1 = i1
        self.right_end = right_end
        zero = np.zeros(width, dtype=np.int64)
        self.state = [zero.copy(), zero.copy(), zero.copy(), zero.copy()]
        self.j = i0 // 2

    def last_step(self):
        return (self.i1 - 1) // 2 + 2

    def step(self, low, high):
        """Consume L_j and H_j (zeros where absent); return (j - 2, even value, odd value)."""
        previous_high, previous_a, previous_b, previous_c = self.state
        modes = boundary_modes(self.j, self.i0, self.i1, self.right_end)
        low = np.asarray(low, dtype=np.int64)
        high = np.asarray(high, dtype=np.int64)
        a = _op(low, _operand(previous_high, high, modes[0]), COEFFICIENTS[0], self.kernel, 0)
        b = _op(previous_high, _operand(previous_a, a, modes[1]), COEFFICIENTS[1], self.kernel, 1)
        c = _op(previous_a, _operand(previous_b, b, modes[2]), COEFFICIENTS[2], self.kernel, 2)
        d = _op(previous_b, _operand(previous_c, c, modes[3]), COEFFICIENTS[3], self.kernel, 3)
        self.state = [high, a, b, c]
        pair = self.j - 2
        self.j += 1
        return pair, previous_c, d


def lift_row(kernel, i0, i1, low, high):
    """Lift one row with the step machine; low and high are in absolute pair order from their own starts."""
    machine = StepMachine(kernel, i0, i1)
    low_start = ceil_div(i0, 2)
    high_start = i0 // 2
    out = np.zeros(i1 - i0, dtype=np.int64)
    while machine.j <= machine.last_step():
        j = machine.j
        lv = low[j - low_start] if 0 <= j - low_start < len(low) else 0
        hv = high[j - high_start] if 0 <= j - high_start < len(high) else 0
        pair, even, odd = machine.step([lv], [hv])
        for position, value in ((2 * pair, even), (2 * pair + 1, odd)):
            if i0 <= position < i1:
                out[position - i0] = value[0]
    return out


def extended_position(p, i0, i1):
    """Position that the periodic symmetric extension of [i0, i1) gives to p (Rec. ITU-T T.800, Annex F)."""
    period = 2 * (i1 - i0 - 1)
    q = (p - i0) % period
    return i0 + min(q, period - q)


def lift_row_extended(kernel, i0, i1, low, high):
    """Lift one row with the inputs past its end taken from the symmetric extension, as level 1 of the RTL does.

    The steps past the end are ordinary steps: only the start of the row uses the boundary modes.
    """
    machine = StepMachine(kernel, i0, i1, right_end=False)
    low_start = ceil_div(i0, 2)
    high_start = i0 // 2

    def value(samples, start, p):
        if p >= i1:
            p = extended_position(p, i0, i1)
        j = p // 2
        return samples[j - start] if 0 <= j - start < len(samples) else 0

    out = np.zeros(i1 - i0, dtype=np.int64)
    while machine.j <= machine.last_step():
        j = machine.j
        pair, even, odd = machine.step([value(low, low_start, 2 * j)], [value(high, high_start, 2 * j + 1)])
        for position, result in ((2 * pair, even), (2 * pair + 1, odd)):
            if i0 <= position < i1:
                out[position - i0] = result[0]
    return out


def merged_inverse_values(indices, kernel, x0, W, H, steps_register, check_rows=True, extended=()):
    """Inverse run pass by pass as the schedule orders it; returns (values, rows that waited across passes).

    The levels in extended lift their rows with lift_row_extended instead of the end modes.
    """
    N = heights(H)
    bands = {key: wavelet._dequantize_band(indices[key], kernel, steps_register[wavelet.subband_index(*key)])
             for key in wavelet.subband_keys()}
    available = {LEVELS: {row: -1 for row in range(N[LEVELS])}}
    ll_rows = {LEVELS: {row: np.asarray(bands[(LEVELS, 0)][row], dtype=np.int64) for row in range(N[LEVELS])}}
    machines = {}
    for k in range(1, LEVELS + 1):
        c0, c1 = wavelet.level_columns(W, x0, k - 1)
        machines[k] = StepMachine(kernel, 0, N[k - 1], c1 - c0)
        available[k - 1] = {}
        ll_rows[k - 1] = {}
    waited = []
    for p, ranges in enumerate(passes(H)):
        for k in range(LEVELS, 0, -1):
            c0, c1 = wavelet.level_columns(W, x0, k - 1)
            lo, hi = ranges[k]
            lift = lift_row_extended if k in extended else lift_row
            for m in range(lo, hi + 1):
                low = np.zeros(c1 - c0, dtype=np.int64)
                high = np.zeros(c1 - c0, dtype=np.int64)
                if m < N[k]:
                    if check_rows:
                        assert m in available[k], (p, k, m)
                    if available[k][m] < p and k < LEVELS:
                        waited.append((p, k, m))
                    low = lift(kernel, c0, c1, ll_rows[k][m], bands[(k, 1)][m])
                if m < N[k - 1] // 2:
                    low_high = lift(kernel, c0, c1, bands[(k, 2)][m], bands[(k, 3)][m])
                    high = low_high
                pair, even, odd = machines[k].step(low, high)
                for row, value in ((2 * pair, even), (2 * pair + 1, odd)):
                    if 0 <= row < N[k - 1]:
                        if k > 1 and kernel == wavelet.KERNEL_97:
                            value = wavelet.scale_kk(value)
                        ll_rows[k - 1][row] = value
                        available[k - 1][row] = p
    values = np.stack([ll_rows[0][row] for row in range(H)])
    return values, waited
