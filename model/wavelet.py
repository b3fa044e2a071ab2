"""Five-level 5/3 and 9/7 wavelet of one tile-component, and the bit-exact inverse of the decoder.

Subbands are keyed (k, o) with k the level (1..5) and o the orientation (1 HL, 2 LH, 3 HH); (5, 0) is LL5.
Each subband is a list of rows, relative to its own first row and column (Rec. ITU-T T.800, B.5, with y0 = 0).
"""

import math

import numpy as np

LEVELS = 5
KERNEL_97 = 0
KERNEL_53 = 1

K = 1.230174104914001
ALPHA = -1.586134342059924
BETA = -0.052980118572961
GAMMA = 0.882911075530934
DELTA = 0.443506852043971

# lifting coefficients times 2^14, applied as op1 (D) .. op4 (A)
A = -25987
B = -868
C = 14466
D = 7266
KK = 24794


def ceil_div(a, b):
    return -((-a) // b)


def level_columns(W, x0, k):
    """Absolute columns [c0, c1) of LL_k (k = 0 is the tile-component)."""
    return ceil_div(x0, 1 << k), ceil_div(x0 + W, 1 << k)


def level_rows(H, k):
    return ceil_div(H, 1 << k)


def subband_columns(W, x0, k, o):
    ox = 1 if o in (1, 3) else 0
    shift = (1 << (k - 1)) * ox
    return ceil_div(x0 - shift, 1 << k), ceil_div(x0 + W - shift, 1 << k)


def subband_rows(H, k, o):
    oy = 1 if o in (2, 3) else 0
    return ceil_div(H - (1 << (k - 1)) * oy, 1 << k)


def subband_index(k, o):
    return 15 if o == 0 else 3 * (k - 1) + (o - 1)


def subband_keys():
    keys = [(5, 0)]
    for k in range(LEVELS, 0, -1):
        keys += [(k, 1), (k, 2), (k, 3)]
    return keys


def wrap16(x):
    return ((np.asarray(x, dtype=np.int64) + 32768) & 0xFFFF) - 32768


# one-dimensional lifting along the last axis

def _mirror(x):
    # whole-sample symmetric extension by one sample on each side
    return np.concatenate([x[..., 1:2], x, x[..., -2:-1]], axis=-1)


def _neighbours(x, parity):
    """Sum of the two neighbours of every position of the given absolute parity."""
    padded = _mirror(x)
    return padded[..., 0:-2] + padded[..., 2:]


def _positions(n, i0, parity):
    return np.arange(n)[(np.arange(n) + i0) % 2 == parity]


def _forward_1d_float(x, i0, kernel):
    n = x.shape[-1]
    if n == 1:
        return x.copy() if i0 % 2 == 0 else 2.0 * x
    x = x.astype(np.float64).copy()
    even = _positions(n, i0, 0)
    odd = _positions(n, i0, 1)
    if kernel == KERNEL_53:
        x[..., odd] -= np.floor(_neighbours(x, 1)[..., odd] / 2)
        x[..., even] += np.floor((_neighbours(x, 0)[..., even] + 2) / 4)
        return x
    for coefficient, parity in ((ALPHA, 1), (BETA, 0), (GAMMA, 1), (DELTA, 0)):
        positions = odd if parity else even
        x[..., positions] += coefficient * _neighbours(x, parity)[..., positions]
    x[..., odd] *= K
    x[..., even] /= K
    return x


def _inverse_1d_float(x, i0, kernel):
    n = x.shape[-1]
    if n == 1:
        return x.copy() if i0 % 2 == 0 else x / 2.0
    x = x.astype(np.float64).copy()
    even = _positions(n, i0, 0)
    odd = _positions(n, i0, 1)
    if kernel == KERNEL_53:
        x[..., even] -= np.floor((_neighbours(x, 0)[..., even] + 2) / 4)
        x[..., odd] += np.floor(_neighbours(x, 1)[..., odd] / 2)
        return x
    x[..., even] *= K
    x[..., odd] /= K
    for coefficient, parity in ((DELTA, 0), (GAMMA, 1), (BETA, 0), (ALPHA, 1)):
        positions = odd if parity else even
        x[..., positions] -= coefficient * _neighbours(x, parity)[..., positions]
    return x


def _round14(p):
    return (p + 8192) >> 14


def _inverse_1d_int(x, i0, kernel):
    """Integer inverse lifting with 16-bit wrapping results (the arithmetic of the interface specification)."""
    n = x.shape[-1]
    x = wrap16(x)
    even = _positions(n, i0, 0)
    odd = _positions(n, i0, 1)
    if kernel == KERNEL_53:
        s = _neighbours(x, 0)[..., even]
        x[..., even] = wrap16(x[..., even] - ((s + 2) >> 2))
        s = _neighbours(x, 1)[..., odd]
        x[..., odd] = wrap16(x[..., odd] + (s >> 1))
        return x
    for coefficient, parity in ((D, 0), (C, 1), (B, 0), (A, 1)):
        positions = odd if parity else even
        s = _neighbours(x, parity)[..., positions]
        x[..., positions] = wrap16(x[..., positions] - _round14(coefficient * s))
    return x


def _interleave(low, high, i0, axis):
    """Place low and high samples of [i0, i0 + n) at even and odd absolute positions along axis."""
    low = np.moveaxis(np.asarray(low), axis, -1)
    high = np.moveaxis(np.asarray(high), axis, -1)
    n = low.shape[-1] + high.shape[-1]
    out = np.zeros(low.shape[:-1] + (n,), dtype=np.result_type(low, high))
    out[..., _positions(n, i0, 0)] = low
    out[..., _positions(n, i0, 1)] = high
    return np.moveaxis(out, -1, axis)


def _split(x, i0, axis):
    x = np.moveaxis(x, axis, -1)
    n = x.shape[-1]
    low = x[..., _positions(n, i0, 0)]
    high = x[..., _positions(n, i0, 1)]
    return np.moveaxis(low, -1, axis), np.moveaxis(high, -1, axis)


# forward transform and quantization

def forward(img, kernel, x0):
    """Forward transform (vertical, then horizontal, at each level) of H rows of W samples 0..1023."""
    data = np.asarray(img, dtype=np.float64) - 512.0
    H, W = data.shape
    bands = {}
    ll = data
    for k in range(1, LEVELS + 1):
        c0, _ = level_columns(W, x0, k - 1)
        ll = _forward_1d_float(ll.T, 0, kernel).T
        vlow, vhigh = _split(ll, 0, 0)
        ll, hl = _split(_forward_1d_float(vlow, c0, kernel), c0, 1)
        lh, hh = _split(_forward_1d_float(vhigh, c0, kernel), c0, 1)
        bands[(k, 1)] = hl
        bands[(k, 2)] = lh
        bands[(k, 3)] = hh
    bands[(LEVELS, 0)] = ll
    for key, value in bands.items():
        k, o = key
        u0, u1 = subband_columns(W, x0, k, o)
        assert value.shape == (subband_rows(H, k, o), u1 - u0), key
    return {key: value.tolist() for key, value in bands.items()}


def quantize(bands, kernel, deltas):
    """Signed indices sign * floor(|c| / Delta), magnitude limited to 15 bits; 5/3 keeps the integers."""
    out = {}
    for key, value in bands.items():
        c = np.asarray(value, dtype=np.float64)
        if kernel == KERNEL_53:
            mu = np.abs(np.rint(c))
        else:
            mu = np.floor(np.abs(c) / deltas[subband_index(*key)])
        mu = np.minimum(mu, 32767)
        out[key] = (np.sign(c) * mu).astype(np.int64).tolist()
    return out


def gain(b):
    if b == 15:
        return K * K
    if b % 3 == 2:
        return 1.0 / (K * K)
    return 1.0


def step_values(deltas):
    """The 16 step registers S = round(Delta_b * gain_b * 2^11), held to 1..65535."""
    return [min(max(int(round(deltas[b] * gain(b) * 2048)), 1), 65535) for b in range(16)]


# bit-exact inverse

def dequantize(index, kernel, step):
    """Lifting value of one signed index (2 fractional bits for 9/7)."""
    mu = min(abs(int(index)), 32767)
    sign = -1 if index < 0 else 1
    if kernel == KERNEL_53:
        return sign * mu
    if mu == 0:
        return 0
    return sign * min(((2 * mu + 1) * step + 512) >> 10, 32767)


def _dequantize_band(rows, kernel, step):
    mu = np.minimum(np.abs(np.asarray(rows, dtype=np.int64)), 32767)
    sign = np.where(np.asarray(rows) < 0, -1, 1)
    if kernel == KERNEL_53:
        return sign * mu
    value = np.minimum(((2 * mu + 1) * step + 512) >> 10, 32767)
    return np.where(mu == 0, 0, sign * value)


def scale_kk(v):
    return wrap16(_round14(KK * np.asarray(v, dtype=np.int64)))


def inverse_level(ll, hl, lh, hh, kernel, c0):
    """One level: horizontal lifting of the L rows (LL, HL) and H rows (LH, HH), then vertical lifting."""
    low_rows = _inverse_1d_int(_interleave(ll, hl, c0, 1), c0, kernel)
    high_rows = _inverse_1d_int(_interleave(lh, hh, c0, 1), c0, kernel)
    columns = _interleave(low_rows, high_rows, 0, 0)
    return _inverse_1d_int(columns.T, 0, kernel).T


def inverse_values(indices, kernel, x0, W, H, steps):
    """Lifting values of the tile-component (what the wavelet hands to the output stage)."""
    bands = {key: _dequantize_band(indices[key], kernel, steps[subband_index(*key)])
             for key in subband_keys()}
    ll = bands[(LEVELS, 0)]
    for k in range(LEVELS, 0, -1):
        c0, c1 = level_columns(W, x0, k - 1)
        ll = np.asarray(ll, dtype=np.int64).reshape(level_rows(H, k), -1)
        ll = inverse_level(ll, bands[(k, 1)], bands[(k, 2)], bands[(k, 3)], kernel, c0)
        assert ll.shape == (level_rows(H, k - 1), c1 - c0)
        if k > 1 and kernel == KERNEL_97:
            ll = scale_kk(ll)
    return ll


def output_samples(values, kernel):
    v = np.asarray(values, dtype=np.int64)
    if kernel == KERNEL_97:
        v = (v + 2) >> 2
    return np.clip(v + 512, 0, 1023)


def inverse(indices, kernel, x0, W, H, steps):
    """H rows of W output samples 0..1023, bit-exact with the decoder."""
    return output_samples(inverse_values(indices, kernel, x0, W, H, steps), kernel).tolist()


# floating-point reference

def inverse_float(indices, kernel, x0, W, H, deltas):
    """Plain floating-point inverse with mid-point reconstruction, for quality figures."""
    bands = {}
    for key in subband_keys():
        q = np.asarray(indices[key], dtype=np.float64)
        if kernel == KERNEL_53:
            bands[key] = q
        else:
            delta = deltas[subband_index(*key)]
            bands[key] = np.where(q == 0, 0.0, np.sign(q) * (np.abs(q) + 0.5) * delta)
    ll = bands[(LEVELS, 0)]
    for k in range(LEVELS, 0, -1):
        c0, _ = level_columns(W, x0, k - 1)
        ll = np.asarray(ll).reshape(level_rows(H, k), -1)
        low_rows = _inverse_1d_float(_interleave(ll, bands[(k, 1)], c0, 1), c0, kernel)
        high_rows = _inverse_1d_float(_interleave(bands[(k, 2)], bands[(k, 3)], c0, 1), c0, kernel)
        ll = _inverse_1d_float(_interleave(low_rows, high_rows, 0, 0).T, 0, kernel).T
    return np.clip(np.rint(ll + 512.0), 0, 1023).astype(np.int64).tolist()


def psnr(reference, test):
    error = np.asarray(reference, dtype=np.float64) - np.asarray(test, dtype=np.float64)
    mse = float(np.mean(error * error))
    if mse == 0.0:
        return math.inf
    return 10.0 * math.log10(1023.0 * 1023.0 / mse)


def smooth_image(W, H, x0, seed=0):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:H, 0:W].astype(np.float64)
    x = x + x0
    fx, fy, phase = rng.uniform(0.004, 0.03), rng.uniform(0.004, 0.03), rng.uniform(0, 6.28)
    img = 512 + 300 * np.sin(fx * x + phase) * np.cos(fy * y) + 100 * np.sin(0.05 * (x + y))
    return np.clip(np.rint(img), 0, 1023).astype(np.int64).tolist()


def random_image(W, H, seed=0):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1024, size=(H, W)).tolist()
