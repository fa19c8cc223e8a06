import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fit  # noqa: E402

BLOCKS = 64
LATENCY_LIMIT = 900
THRESHOLD = 0x100
MULTIPLE = 0x40


def motion(u0, v0, ux=0.0, uy=0.0, vx=0.0, vy=0.0, confidence=4000):
    """Block results of an affine motion: u0, v0 in 1/16 pixel, slopes in 1/16 pixel per pixel."""
    blocks = []
    for block in range(BLOCKS):
        x, y = fit.coordinates(block)
        u = u0 + 8 * (ux * x + uy * y)
        v = v0 + 8 * (vx * x + vy * y)
        blocks.append((max(-136, min(136, round(u))), max(-136, min(136, round(v))), confidence))
    return blocks


def pixels(result):
    return fit.to_pixels(result)


def test_seed_table():
    assert len(fit.SEED) == 64
    assert fit.SEED[0] == 508 and fit.SEED[32] == 340 and fit.SEED[63] == 257
    for index, seed in enumerate(fit.SEED):
        middle = (129 + 2 * index) / 256
        assert abs(seed * middle / 256 - 1) < 0.004


def test_identical_tiles_keep_every_confident_block():
    blocks = [(0, 0, 4000 if block % 5 else 3) for block in range(BLOCKS)]
    result = fit.fit_tile(blocks, THRESHOLD, MULTIPLE)
    confident = sum(1 for _, _, c in blocks if c >= THRESHOLD)
    assert [result[name] for name in ("a0", "a1", "a2", "b0", "b1", "b2")] == [0] * 6
    assert len(result["passes"]) == fit.PASSES
    for record in result["passes"][1:]:
        assert set(record["residuals"]) == {0}
        assert record["cutoff"]["floor"]
        assert record["weight_count"] == confident
    assert result["inliers"] == confident
    assert not result["degenerate"] and not result["aborted"]


def test_zero_residual_keeps_weight_one_at_multiple_zero():
    g, shift, detail = fit.cutoff(0, 64 * 256, 0)
    assert detail["floor"] and (g, shift) == (4096, 2)
    assert fit.tukey_weight(0, True, g, shift) == fit.WEIGHT_ONE
    assert fit.tukey_weight(1, True, g, shift) == 0


def test_featureless_tile():
    result = fit.fit_tile([(0, 0, 10)] * BLOCKS, THRESHOLD, MULTIPLE)
    assert [result[name] for name in ("a0", "a1", "a2", "b0", "b1", "b2")] == [0] * 6
    assert result["inliers"] == 0
    assert result["aborted"] and result["degenerate"]
    assert len(result["passes"]) == 1
    assert result["cycles"] == fit.pass_end_cycle(0, fit.SUMS_STEP) + 1


def test_translation():
    result = fit.fit_tile(motion(37, -21), THRESHOLD, MULTIPLE)
    assert (result["a0"], result["b0"]) == (37 << 12, -21 << 12)
    assert (result["a1"], result["a2"], result["b1"], result["b2"]) == (0, 0, 0, 0)
    assert result["inliers"] == BLOCKS


def test_affine_recovered():
    slopes = dict(ux=0.3, uy=-0.2, vx=0.15, vy=0.25)
    result = fit.fit_tile(motion(12, -40, **slopes), THRESHOLD, MULTIPLE)
    u0, ux, uy, v0, vx, vy = pixels(result)
    assert u0 == pytest.approx(12 / 16, abs=0.01)
    assert v0 == pytest.approx(-40 / 16, abs=0.01)
    for measured, expected in ((ux, 0.3), (uy, -0.2), (vx, 0.15), (vy, 0.25)):
        assert measured == pytest.approx(expected / 16, abs=0.0005)


def test_outliers_rejected():
    rng = random.Random(3)
    blocks = motion(24, -8)
    outliers = rng.sample(range(BLOCKS), 12)
    for block in outliers:
        blocks[block] = (rng.choice((-1, 1)) * rng.randint(40, 136), rng.randint(-136, 136), 4000)
    result = fit.fit_tile(blocks, THRESHOLD, 0x30)
    u0, ux, uy, v0, vx, vy = pixels(result)
    assert u0 == pytest.approx(24 / 16, abs=0.02)
    assert v0 == pytest.approx(-8 / 16, abs=0.02)
    assert max(abs(ux), abs(uy), abs(vx), abs(vy)) < 0.001
    assert result["inliers"] == BLOCKS - len(outliers)
    last = result["passes"][-1]["weights"]
    assert all(last[block] == 0 for block in outliers)


def mixed_blocks(seed):
    """True motion 4/16: 24 textured blocks at 3/16 or 5/16, 40 blank blocks at 0."""
    rng = random.Random(seed)
    textured = rng.sample(range(BLOCKS), 24)
    blocks = [(0, 0, 50)] * BLOCKS
    for order, block in enumerate(textured):
        blocks[block] = (3 if order % 2 else 5, 0, 4000)
    return blocks


def test_blank_blocks_stay_out_of_every_pass():
    blocks = mixed_blocks(7)
    result = fit.fit_tile(blocks, THRESHOLD, 0x60)
    assert all(record["weight_count"] <= 24 for record in result["passes"])
    for record in result["passes"][1:]:
        assert all(record["weights"][block] == 0 for block, b in enumerate(blocks) if b[2] < THRESHOLD)
    assert pixels(result)[0] == pytest.approx(4 / 16, abs=1 / 32)


def test_blank_blocks_pull_the_fit_when_confident():
    # The rule exists because of this case: with the blank blocks above the
    # threshold, the fit drifts towards zero motion.
    result = fit.fit_tile(mixed_blocks(7), 0, 0x60)
    assert pixels(result)[0] < 2 / 16


def test_singular_layout_one_row():
    blocks = [(5 * (block % 8) - 10, 3, 4000 if block // 8 == 2 else 0) for block in range(BLOCKS)]
    result = fit.fit_tile(blocks, THRESHOLD, MULTIPLE)
    assert result["degenerate"] and not result["aborted"]
    assert all(record["determinant"] == 0 for record in result["passes"])
    assert [result[name] for name in ("a0", "a1", "a2", "b0", "b1", "b2")] == [0] * 6
    assert result["inliers"] == 8


@pytest.mark.parametrize("confident", [1, 2])
def test_fewer_than_three_blocks_is_singular(confident):
    blocks = [(9, -9, 4000 if block < confident else 0) for block in range(BLOCKS)]
    result = fit.fit_tile(blocks, THRESHOLD, MULTIPLE)
    assert result["degenerate"] and not result["aborted"]
    assert result["passes"][0]["determinant"] == 0
    assert result["inliers"] == confident


def test_later_pass_can_abort():
    rng = random.Random(11)
    blocks = [(rng.randint(-136, 136), rng.randint(-136, 136), 4000) for _ in range(BLOCKS)]
    result = fit.fit_tile(blocks, THRESHOLD, 0)
    assert result["aborted"] and result["degenerate"] and result["inliers"] == 0
    assert len(result["passes"]) == 2
    assert result["a0"] == result["passes"][0]["params"]["a0"]


@pytest.mark.parametrize("u, v, threshold, multiple", [
    (136, 136, 0xFFFF, 0xFF), (-136, -136, 0, 0), (136, -136, 1, 1), (-136, 136, 0xFFFF, 0x10)])
def test_format_extremes(u, v, threshold, multiple):
    result = fit.fit_tile([(u, v, 0xFFFF)] * BLOCKS, threshold, multiple)
    assert (result["a0"], result["b0"]) == (u << 12, v << 12)
    assert result["inliers"] == BLOCKS
    assert result["cycles"] <= LATENCY_LIMIT


def test_steep_three_block_fit_stays_in_range():
    blocks = [(0, 0, 0)] * BLOCKS
    blocks[0], blocks[1], blocks[9] = (136, -136, 4000), (-136, 136, 4000), (136, 136, 4000)
    result = fit.fit_tile(blocks, THRESHOLD, 0xFF)
    assert not result["degenerate"]
    assert max(abs(result[name]) for name in ("a1", "a2", "b1", "b2")) < 1 << 27
    assert abs(result["a0"]) < 1 << 26 and abs(result["b0"]) < 1 << 26


def test_random_extremes_keep_the_hardware_ranges():
    rng = random.Random(5)
    for _ in range(400):
        share = rng.choice((0.05, 0.2, 1.0))
        blocks = [(rng.choice((-136, 136, rng.randint(-136, 136))),
                   rng.choice((-136, 136, rng.randint(-136, 136))),
                   rng.randrange(0x10000) if rng.random() < share else 0) for _ in range(BLOCKS)]
        result = fit.fit_tile(blocks, rng.choice((0, 1, rng.randrange(0x10000))),
                              rng.choice((0, 1, 0xFF, rng.randrange(0x100))))
        assert result["cycles"] <= LATENCY_LIMIT
        assert 0 <= result["inliers"] <= BLOCKS


def test_latency():
    last = fit.pass_end_cycle(fit.PASSES - 1, fit.END_STEP) + 1
    assert last == fit.fit_tile(motion(1, 1), THRESHOLD, MULTIPLE)["cycles"]
    assert last <= LATENCY_LIMIT


def test_rejects_bad_input():
    with pytest.raises(ValueError):
        fit.fit_tile([(0, 0, 0)] * 63, THRESHOLD, MULTIPLE)
    with pytest.raises(ValueError):
        fit.fit_tile([(137, 0, 0)] * BLOCKS, THRESHOLD, MULTIPLE)
    with pytest.raises(ValueError):
        fit.fit_tile([(0, 0, 0)] * BLOCKS, THRESHOLD, 0x100)
