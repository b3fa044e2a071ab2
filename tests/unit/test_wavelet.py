import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import wavelet  # noqa: E402

SIZES = [(32, 64, 0), (32, 65, 16), (64, 64, 0), (240, 70, 240), (48, 67, 48), (112, 97, 16)]


def roundtrip_53(img, x0):
    H, W = len(img), len(img[0])
    indices = wavelet.quantize(wavelet.forward(img, wavelet.KERNEL_53, x0), wavelet.KERNEL_53, [1.0] * 16)
    return wavelet.inverse(indices, wavelet.KERNEL_53, x0, W, H, [0] * 16)


def vertical_first_53(img, x0):
    """The order the requirements' wording implies (vertical, then horizontal); kept to show the test can fail."""
    H, W = len(img), len(img[0])
    indices = wavelet.quantize(wavelet.forward(img, wavelet.KERNEL_53, x0), wavelet.KERNEL_53, [1.0] * 16)
    ll = np.asarray(indices[(5, 0)], dtype=np.int64)
    for k in range(5, 0, -1):
        c0, _ = wavelet.level_columns(W, x0, k - 1)
        ll = ll.reshape(wavelet.level_rows(H, k), -1)
        hl, lh, hh = (np.asarray(indices[(k, o)], dtype=np.int64) for o in (1, 2, 3))
        left = wavelet._inverse_1d_int(wavelet._interleave(ll, lh, 0, 0).T, 0, 1).T
        right = wavelet._inverse_1d_int(wavelet._interleave(hl, hh, 0, 0).T, 0, 1).T
        ll = wavelet._inverse_1d_int(wavelet._interleave(left, right, c0, 1), c0, 1)
    return wavelet.output_samples(ll, 1).tolist()


def two_by_two(W, H):
    img = [[512] * W for _ in range(H)]
    img[1][0] = 513
    return img


def test_two_by_two_case_is_exact():
    img = two_by_two(32, 64)
    assert roundtrip_53(img, 0) == img


def test_two_by_two_case_fails_in_vertical_first_order():
    img = two_by_two(32, 64)
    assert vertical_first_53(img, 0) != img


@pytest.mark.parametrize('W,H,x0', SIZES)
@pytest.mark.parametrize('seed', [1, 2])
def test_reversible_random_blocks_are_exact(W, H, x0, seed):
    img = wavelet.random_image(W, H, seed)
    assert roundtrip_53(img, x0) == img


def test_smallest_legal_size_is_exact():
    for seed in range(4):
        img = wavelet.random_image(32, 64, seed)
        assert roundtrip_53(img, 0) == img


def test_level5_odd_start():
    W, x0 = 240, 240
    assert wavelet.level_columns(W, x0, 4) == (15, 30)
    assert wavelet.subband_columns(W, x0, 5, 0) == (8, 15)
    assert wavelet.subband_columns(W, x0, 5, 1) == (7, 15)
    img = wavelet.random_image(W, 70, 5)
    assert roundtrip_53(img, x0) == img


def test_odd_heights():
    for H in (65, 67, 97, 129):
        img = wavelet.random_image(32, H, H)
        assert roundtrip_53(img, 16) == img


@pytest.mark.parametrize('W,H,x0', [(64, 64, 0), (240, 70, 240), (48, 67, 48)])
def test_irreversible_quality_at_fine_steps(W, H, x0):
    deltas = [0.5] * 16
    img = wavelet.smooth_image(W, H, x0, seed=W)
    indices = wavelet.quantize(wavelet.forward(img, wavelet.KERNEL_97, x0), wavelet.KERNEL_97, deltas)
    out = wavelet.inverse(indices, wavelet.KERNEL_97, x0, W, H, wavelet.step_values(deltas))
    reference = wavelet.inverse_float(indices, wavelet.KERNEL_97, x0, W, H, deltas)
    assert wavelet.psnr(img, reference) > 45.0
    assert wavelet.psnr(img, out) > 40.0


def test_irreversible_quality_on_random_image():
    deltas = [0.25] * 16
    img = wavelet.random_image(64, 64, 9)
    indices = wavelet.quantize(wavelet.forward(img, wavelet.KERNEL_97, 0), wavelet.KERNEL_97, deltas)
    out = wavelet.inverse(indices, wavelet.KERNEL_97, 0, 64, 64, wavelet.step_values(deltas))
    assert wavelet.psnr(img, out) > 40.0


def test_step_values_and_gains():
    steps = wavelet.step_values([1.0] * 16)
    assert steps[0] == 2048
    assert steps[2] == round(2048 / (wavelet.K * wavelet.K))
    assert steps[15] == round(2048 * wavelet.K * wavelet.K)
    assert wavelet.step_values([1e-9] * 16) == [1] * 16
    assert wavelet.step_values([1e9] * 16) == [65535] * 16


def test_dequantization_rules():
    assert wavelet.dequantize(0, wavelet.KERNEL_97, 2048) == 0
    assert wavelet.dequantize(1, wavelet.KERNEL_97, 2048) == 6
    assert wavelet.dequantize(-1, wavelet.KERNEL_97, 2048) == -6
    assert wavelet.dequantize(32767, wavelet.KERNEL_97, 65535) == 32767
    assert wavelet.dequantize(-32767, wavelet.KERNEL_97, 65535) == -32767
    assert wavelet.dequantize(-5, wavelet.KERNEL_53, 0) == -5


def test_merged_rounding_form():
    """The decoder computes y - r(K s) as (y 2^14 - K s + 8191) >> 14 in 30-bit arithmetic."""
    rng = np.random.default_rng(4)
    y = rng.integers(-32768, 32768, 20000)
    s = rng.integers(-65536, 65536, 20000)
    for coefficient in (wavelet.A, wavelet.B, wavelet.C, wavelet.D):
        direct = wavelet.wrap16(y - ((coefficient * s + 8192) >> 14))
        wide = (y * 16384 - coefficient * s + 8191) & ((1 << 30) - 1)
        merged = wavelet.wrap16(wide >> 14)
        assert np.array_equal(direct, merged)
    assert np.array_equal(wavelet.wrap16(y - ((s + 2) >> 2)),
                          wavelet.wrap16(((y * 16384 - 4096 * s + 4096) & ((1 << 30) - 1)) >> 14))
    assert np.array_equal(wavelet.wrap16(y + (s >> 1)),
                          wavelet.wrap16(((y * 16384 + 8192 * s) & ((1 << 30) - 1)) >> 14))
