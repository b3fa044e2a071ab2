import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import schedule  # noqa: E402
import wavelet  # noqa: E402

HEIGHTS = list(range(64, 140)) + [270, 540, 541, 1080, 2047]
GEOMETRIES = [(32, 64, 0), (480, 540, 0), (240, 540, 240), (512, 64, 0), (240, 70, 240), (496, 131, 16)]


@pytest.mark.parametrize('H', HEIGHTS)
def test_level1_steps_and_pass_count(H):
    table = schedule.passes(H)
    S = schedule.step_counts(H)
    assert len(table) == -(-S[1] // 4)
    for p, ranges in enumerate(table):
        assert ranges[1] == (4 * p, min(4 * p + 3, S[1] - 1))
    for k in range(1, 6):
        performed = [m for ranges in table for m in range(ranges[k][0], ranges[k][1] + 1)]
        assert performed == list(range(S[k])), k


@pytest.mark.parametrize('H', HEIGHTS)
def test_steps_per_pass_after_start(H):
    limit = {1: 4, 2: 2, 3: 1, 4: 1, 5: 1}
    for ranges in schedule.passes(H)[1:]:
        for k in range(1, 6):
            assert ranges[k][1] - ranges[k][0] + 1 <= limit[k]


@pytest.mark.parametrize('H', HEIGHTS)
def test_only_ll3_and_ll4_rows_wait(H):
    held = {}
    for p, waiting in enumerate(schedule.waiting_rows(H)):
        for k, row in waiting:
            assert k in (3, 4)
            held.setdefault(k, []).append((p, schedule.pass_of_step(H, k, row)))
    for k, spans in held.items():
        # at most one waiting row of each level at any time
        for p in range(len(schedule.passes(H))):
            assert sum(1 for made, used in spans if made <= p < used) <= 1


@pytest.mark.parametrize('H', HEIGHTS)
def test_horizontal_contexts(H):
    """Rows lifted side by side in one sweep: 8 in each sweep of pass 0, at most 18 later (8 + 4 + 2 + 2 + 2)."""
    N = schedule.heights(H)
    for p, levels in schedule.sweeps(H):
        rows = 0
        for k in levels:
            for m in schedule.steps(H, p, k):
                rows += (m < N[k]) + (m < N[k - 1] // 2)
        assert rows <= (8 if p == 0 else 18)


def slot_waits(plan, late=0):
    """Stripes whose slot (two per subband) is still held at the start of the pass before their first use."""
    first = {}
    last = {}
    for p, entry in enumerate(plan):
        for key in entry['first']:
            first[key] = p
        for key in entry['release']:
            last[key] = p + late
    return [(k, o, s) for (k, o, s), p_first in first.items()
            if s >= 2 and last[(k, o, s - 2)] > p_first - 2]


@pytest.mark.parametrize('W,H,x0', GEOMETRIES)
def test_writer_never_waits_for_a_slot(W, H, x0):
    """With two slots per subband, a stripe first needed in pass p + 1 finds its slot free by the start of pass p."""
    assert slot_waits(schedule.stripe_plan(W, H, x0)) == []


def test_writer_check_sees_a_late_release():
    """Releasing every slot one pass late (a re-read of the previous row) makes level-1 stripes wait."""
    waits = slot_waits(schedule.stripe_plan(480, 540, 0), late=1)
    assert any(k == 1 for k, _, _ in waits)


@pytest.mark.parametrize('W,H,x0', GEOMETRIES)
def test_need_order_covers_every_block_once(W, H, x0):
    order = schedule.need_order(W, H, x0)
    assert len(order) == len(set(order))
    expected = set()
    for k in range(1, 6):
        for o in schedule.orientations(k):
            rows = wavelet.subband_rows(H, k, o)
            for s in range(-(-rows // 4)):
                for c in schedule.block_columns(W, x0, k, o):
                    expected.add((k, o, s, c))
    assert set(order) == expected
    for k, o, s, c in order:
        start, width, height = schedule.block_geometry(W, H, x0, k, o, s, c)
        assert start % 4 == 0 and 1 <= width <= 128 and 1 <= height <= 4


def test_need_order_start():
    order = schedule.need_order(64, 64, 0)
    assert order[:4] == [(5, 0, 0, 0), (5, 1, 0, 0), (5, 2, 0, 0), (5, 3, 0, 0)]
    assert order[-3:] == [(1, 1, 7, 0), (1, 2, 7, 0), (1, 3, 7, 0)]


@pytest.mark.parametrize('W,H,x0', GEOMETRIES)
def test_beat_order(W, H, x0):
    beats = schedule.beat_order(W, H, x0)
    assert len(beats) == len(set(beats)) == H * W // 4
    assert beats[:4] == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert schedule.pass_lines(H, 1) == list(range(4, 12))


@pytest.mark.parametrize('kernel', [wavelet.KERNEL_97, wavelet.KERNEL_53])
@pytest.mark.parametrize('W,H,x0', [(32, 64, 0), (240, 70, 240), (48, 67, 48), (64, 131, 16)])
def test_merged_passes_match_the_inverse(kernel, W, H, x0):
    """Both kernels follow one schedule, and running it pass by pass gives the inverse bit for bit."""
    img = wavelet.random_image(W, H, 11)
    deltas = [0.75] * 16
    indices = wavelet.quantize(wavelet.forward(img, kernel, x0), kernel, deltas)
    steps = wavelet.step_values(deltas)
    expected = wavelet.inverse_values(indices, kernel, x0, W, H, steps)
    values, waited = schedule.merged_inverse_values(indices, kernel, x0, W, H, steps)
    assert np.array_equal(values, expected)
    assert all(k in (3, 4) for _, k, _ in waited)


def test_boundary_modes_catch_a_wrong_mirror():
    """A step machine with the start mirror of op3 removed no longer matches (the check can fail)."""
    rng = np.random.default_rng(2)
    low = rng.integers(-300, 300, 9)
    high = rng.integers(-300, 300, 8)
    expected = wavelet._inverse_1d_int(wavelet._interleave(low, high, 0, 0), 0, 0)
    assert np.array_equal(schedule.lift_row(0, 0, 17, low, high), expected)
    original = schedule.boundary_modes

    def broken(j, i0, i1, right_end=True):
        modes = original(j, i0, i1, right_end)
        modes[2] = 0 if modes[2] == 1 else modes[2]
        return modes

    schedule.boundary_modes = broken
    try:
        assert not np.array_equal(schedule.lift_row(0, 0, 17, low, high), expected)
    finally:
        schedule.boundary_modes = original


@pytest.mark.parametrize('kernel', [wavelet.KERNEL_97, wavelet.KERNEL_53])
def test_extended_inputs_match_the_end_modes(kernel):
    """Lifting a row over its symmetric extension equals the end modes bit for bit, wrapping included."""
    rng = np.random.default_rng(5)
    for i0 in range(4):
        for length in range(2, 41):
            i1 = i0 + length
            for _ in range(4):
                low = rng.integers(-32768, 32768, -(-i1 // 2) - -(-i0 // 2))
                high = rng.integers(-32768, 32768, i1 // 2 - i0 // 2)
                assert np.array_equal(schedule.lift_row_extended(kernel, i0, i1, low, high),
                                      schedule.lift_row(kernel, i0, i1, low, high)), (i0, length)


@pytest.mark.parametrize('kernel', [wavelet.KERNEL_97, wavelet.KERNEL_53])
@pytest.mark.parametrize('W,H,x0', [(32, 64, 0), (128, 64, 0), (96, 72, 240), (240, 70, 240), (48, 67, 48)])
def test_extended_level1_matches_the_inverse(kernel, W, H, x0):
    """Level 1 lifted with extended inputs at its right end, as the RTL does, leaves every output unchanged."""
    img = wavelet.random_image(W, H, 12)
    deltas = [0.75] * 16
    indices = wavelet.quantize(wavelet.forward(img, kernel, x0), kernel, deltas)
    steps = wavelet.step_values(deltas)
    expected = wavelet.inverse_values(indices, kernel, x0, W, H, steps)
    for extended in ((1,), (1, 2, 3, 4, 5)):
        values, _ = schedule.merged_inverse_values(indices, kernel, x0, W, H, steps, extended=extended)
        assert np.array_equal(values, expected), extended


def test_extension_check_catches_a_half_sample_mirror():
    """Mirroring about the row end instead of its last sample changes the result (the check can fail)."""
    rng = np.random.default_rng(6)
    low = rng.integers(-300, 300, 16)
    high = rng.integers(-300, 300, 16)
    expected = schedule.lift_row(0, 0, 32, low, high)
    assert np.array_equal(schedule.lift_row_extended(0, 0, 32, low, high), expected)
    original = schedule.extended_position

    def half_sample(p, i0, i1):
        return i1 - 1 - (p - i1) if p >= i1 else p

    schedule.extended_position = half_sample
    try:
        assert not np.array_equal(schedule.lift_row_extended(0, 0, 32, low, high), expected)
    finally:
        schedule.extended_position = original
