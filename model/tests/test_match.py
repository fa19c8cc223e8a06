import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import match  # noqa: E402

BLOCKS = 64


def texture(seed, blur=2):
    rng = np.random.default_rng(seed)
    image = rng.integers(0, 256, size=(128 + 8 * blur, 128 + 8 * blur)).astype(float)
    kernel = np.ones(2 * blur + 1) / (2 * blur + 1)
    for axis in (0, 1):
        image = np.apply_along_axis(np.convolve, axis, image, kernel, mode="same")
    image = image[4 * blur:4 * blur + 128, 4 * blur:4 * blur + 128]
    image = (image - image.min()) * 255.0 / (image.max() - image.min())
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def shifted(reference, sx, sy):
    """Test tile whose content lies in the reference at (x + sx, y + sy), clamped."""
    ys = np.clip(np.arange(128) + sy, 0, 127)
    xs = np.clip(np.arange(128) + sx, 0, 127)
    return reference[np.ix_(ys, xs)]


def interpolated(reference, fx, fy):
    """Bilinear sample of the reference at (x + fx, y + fy)."""
    image = reference.astype(float)
    ys = np.clip(np.arange(128) + fy, 0, 127)
    xs = np.clip(np.arange(128) + fx, 0, 127)
    y0 = np.floor(ys).astype(int)
    x0 = np.floor(xs).astype(int)
    y1 = np.minimum(y0 + 1, 127)
    x1 = np.minimum(x0 + 1, 127)
    wy = (ys - y0)[:, None]
    wx = (xs - x0)[None, :]
    top = image[np.ix_(y0, x0)] * (1 - wx) + image[np.ix_(y0, x1)] * wx
    bottom = image[np.ix_(y1, x0)] * (1 - wx) + image[np.ix_(y1, x1)] * wx
    return np.clip(np.rint(top * (1 - wy) + bottom * wy), 0, 255).astype(np.uint8)


def per_block_shifts(reference, shifts):
    """Test tile in which block n is the reference moved by shifts[n], clamped."""
    test = np.zeros_like(reference)
    for n, (sx, sy) in enumerate(shifts):
        by, bx = divmod(n, 8)
        whole = shifted(reference, sx, sy)
        test[16 * by:16 * by + 16, 16 * bx:16 * bx + 16] = whole[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
    return test


def interior(n):
    by, bx = divmod(n, 8)
    return 1 <= bx <= 6 and 1 <= by <= 6


def brute_force(surface):
    """Minimum of a 17 x 17 surface under the order (SAD, |dx| + |dy|, dy, dx)."""
    keys = []
    for dy in range(-8, 9):
        for dx in range(-8, 9):
            keys.append((int(surface[dy + 8, dx + 8]), abs(dx) + abs(dy), dy, dx))
    best = min(keys)
    return best[3], best[2]


def test_identical_tiles_give_zero_motion():
    reference = texture(1)
    results = match.match_tile(reference, reference)
    assert len(results) == BLOCKS
    for u, v, confidence in results:
        assert (u, v) == (0, 0)
        assert confidence > 0


def test_whole_pixel_shift_is_found_exactly():
    reference = texture(2, blur=1)
    for sx, sy in [(3, -2), (-5, 4), (7, 7), (-1, 0)]:
        test = shifted(reference, sx, sy)
        results = match.match_tile(reference, test)
        for n, (u, v, confidence) in enumerate(results):
            if not interior(n):
                continue
            assert abs(u - 16 * sx) <= 2, (n, sx, sy, u)
            assert abs(v - 16 * sy) <= 2, (n, sx, sy, v)
            assert confidence > 0
            by, bx = divmod(n, 8)
            block = match.match_block(reference, test, bx, by)
            assert (block["dx"], block["dy"], block["sad"]) == (sx, sy, 0)


def test_subpixel_shifts_refine_in_the_right_direction():
    reference = texture(3, blur=3)
    means = []
    for fraction in (-0.75, -0.5, -0.25, 0.0, 0.25, 0.5, 0.75):
        test = interpolated(reference, fraction + 2, -fraction)
        results = match.match_tile(reference, test)
        us = [u for n, (u, v, c) in enumerate(results) if interior(n)]
        vs = [v for n, (u, v, c) in enumerate(results) if interior(n)]
        mean_u = np.mean(us) - 32
        mean_v = np.mean(vs)
        assert abs(mean_u - 16 * fraction) < 4, (fraction, mean_u)
        assert abs(mean_v + 16 * fraction) < 4, (fraction, mean_v)
        if fraction > 0:
            assert mean_u > 0 and mean_v < 0
        if fraction < 0:
            assert mean_u < 0 and mean_v > 0
        means.append(mean_u)
    assert all(later > earlier for earlier, later in zip(means, means[1:]))


@pytest.mark.parametrize("level", [0, 17, 255])
def test_flat_blocks_give_zero_motion_and_no_confidence(level):
    reference = np.full((128, 128), level, dtype=np.uint8)
    test = np.full((128, 128), 255 - level, dtype=np.uint8)
    for tile in (reference, test):
        for u, v, confidence in match.match_tile(reference, tile):
            assert (u, v, confidence) == (0, 0, 0)


def test_minimum_on_the_window_edge():
    rng = np.random.default_rng(4)
    ramp = np.arange(128)
    profile = rng.integers(0, 64, size=128)
    by, bx = 3, 3
    reference = (ramp[None, :] + profile[:, None]).astype(np.uint8)
    test = shifted(reference, 11, -2)
    u, v, confidence = match.match_tile(reference, test)[8 * by + bx]
    assert (u, confidence) == (128, 0)
    assert abs(v + 32) <= 2
    reference = (ramp[:, None] + profile[None, :]).astype(np.uint8)
    test = shifted(reference, 1, -12)
    u, v, confidence = match.match_tile(reference, test)[8 * by + bx]
    assert (v, confidence) == (-128, 0)
    assert abs(u - 16) <= 2


def test_tie_order_matches_the_full_surface():
    rng = np.random.default_rng(5)
    reference = (rng.integers(0, 2, size=(128, 128)) * 3).astype(np.uint8)
    stripes = np.tile(np.array([0, 0, 9, 9], dtype=np.uint8), (128, 32))
    reference[:, 64:] = stripes[:, 64:]
    test = shifted(reference, 2, 1)
    test[64:, :] = reference[64:, :] // 3
    results = match.match_tile(reference, test)
    ties = 0
    for n in range(BLOCKS):
        by, bx = divmod(n, 8)
        surface = match.sad_surface(reference, test, bx, by)
        dx, dy = brute_force(surface)
        block = match.match_block(reference, test, bx, by)
        assert (block["dx"], block["dy"]) == (dx, dy)
        if np.count_nonzero(surface == surface.min()) > 1:
            ties += 1
        expected_u = 16 * dx
        expected_v = 16 * dy
        curvatures = []
        if abs(dx) < 8:
            offset, curvature = match.refine(int(surface[dy + 8, dx + 7]), int(surface[dy + 8, dx + 8]),
                                             int(surface[dy + 8, dx + 9]))
            expected_u += offset
            curvatures.append(curvature)
        if abs(dy) < 8:
            offset, curvature = match.refine(int(surface[dy + 7, dx + 8]), int(surface[dy + 8, dx + 8]),
                                             int(surface[dy + 9, dx + 8]))
            expected_v += offset
            curvatures.append(curvature)
        confidence = min(min(curvatures), 0xFFFF) if len(curvatures) == 2 else 0
        assert results[n] == (expected_u, expected_v, confidence)
    assert ties >= 16


def test_refinement_rule():
    assert match.refine(5, 5, 5) == (0, 0)
    assert match.refine(100, 0, 100) == (0, 200)
    assert match.refine(100, 0, 0) == (8, 100)
    assert match.refine(0, 0, 100) == (-8, 100)
    assert match.refine(300, 100, 200) == (3, 300)
    rng = np.random.default_rng(6)
    for _ in range(20000):
        centre = int(rng.integers(0, 65281))
        lower = int(rng.integers(centre, 65281))
        upper = int(rng.integers(centre, 65281))
        offset, curvature = match.refine(lower, centre, upper)
        a = lower - centre
        b = upper - centre
        assert curvature == a + b
        assert -8 <= offset <= 8
        if curvature:
            assert offset == (33 * a + b) // (2 * (a + b)) - 8
            exact = 8.0 * (a - b) / (a + b)
            assert abs(offset - exact) <= 0.5


def test_confidence_saturates():
    checker = (np.indices((128, 128)).sum(axis=0) % 2 * 255).astype(np.uint8)
    for n, (u, v, confidence) in enumerate(match.match_tile(checker, checker)):
        assert (u, v) == (0, 0)
        assert confidence == 0xFFFF


def test_pass_boundaries_do_not_change_results():
    reference = texture(7, blur=1)
    boundary = [-5, -4, -1, 0, 3, 4, 7, 8, -8, -7, 1, 2, 5, 6, -2, -3]
    shifts = []
    for n in range(BLOCKS):
        shifts.append((boundary[n % 16], boundary[(5 * n + 3) % 16]))
    test = per_block_shifts(reference, shifts)
    half = interpolated(reference, 0.5, -0.5)
    test[64:96, :] = ((test[64:96, :].astype(int) + half[64:96, :]) // 2).astype(np.uint8)
    expected = match.match_tile(reference, test, columns=17)
    for n, (sx, sy) in enumerate(shifts):
        by, bx = divmod(n, 8)
        if by < 4:
            assert (expected[n][0] - 16 * sx) in range(-2, 3) or abs(sx) == 8, (n, sx, expected[n])
    for columns in range(4, 17):
        assert match.match_tile(reference, test, columns=columns) == expected, columns


def test_column_count_range():
    reference = np.zeros((128, 128), dtype=np.uint8)
    for columns in (3, 18):
        with pytest.raises(ValueError):
            match.match_tile(reference, reference, columns=columns)
    assert match.block_cycles(17) == 272
    assert match.block_cycles(4) == 1360
    assert [match.passes(c) for c in (4, 5, 6, 8, 9, 16, 17)] == [5, 4, 3, 3, 2, 2, 1]


def test_incomplete_row_is_refused():
    peak = match.PeakSearch(4)
    with pytest.raises(RuntimeError):
        for _ in range(4):
            peak.pass_done([1, 2, 3, 4])
        peak.row_done()
