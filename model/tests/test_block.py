import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import block, cases  # noqa: E402
from model.match import match_block, match_tile  # noqa: E402

BEATS = block.BEATS


def ramp_tile(offset=0):
    y, x = np.mgrid[0:128, 0:128]
    return ((x + 3 * y + offset) % 256).astype(np.uint8)


def stub_pair(reference, test, conf_threshold, cutoff_multiple, sequence, columns, rounding):
    """A pair without the arithmetic: the record carries the inputs it saw."""
    fit = {"a0": int(reference[0, 0]), "a1": int(test[0, 0]), "a2": conf_threshold,
           "b0": cutoff_multiple, "b1": -1, "b2": 0, "inliers": 7,
           "degenerate": reference[0, 0] == 1, "aborted": False}
    return [0] * block.PIXELS, block.record_words(fit, sequence), fit


def tile_beats(value):
    tile = np.full((128, 128), value, dtype=np.uint8)
    return block.tile_to_beats(tile)


def enabled_block():
    model = block.Block(pair_function=stub_pair)
    model.write_config(enable=True)
    return model


# BEAT PACKING
def test_beat_packing():
    tile = ramp_tile()
    beats = block.tile_to_beats(tile)
    assert len(beats) == BEATS
    for b in (0, 1, 17, 2047):
        y, x0 = divmod(b, 16)
        for k in range(8):
            assert (beats[b] >> (8 * k)) & 0xFF == tile[y, 8 * x0 + k]
    assert np.array_equal(block.beats_to_tile(beats), tile)
    assert block.pixels_to_beats(list(tile.reshape(-1))) == beats


# FRAMING
def test_well_framed_tile():
    framing = block.StreamFraming()
    results = [framing.beat(d, last) for d, last in block.well_framed(list(range(BEATS)))]
    assert all(r is None for r in results[:-1])
    beats, bad = results[-1]
    assert not bad and beats == list(range(BEATS))


@pytest.mark.parametrize("last_beat", [0, 1, 1000, BEATS - 2])
def test_early_tlast_ends_a_bad_tile(last_beat):
    framing = block.StreamFraming()
    results = [framing.beat(d, last) for d, last in block.early_framed(list(range(BEATS)), last_beat)]
    assert results[-1] == (None, True)
    assert all(r is None for r in results[:-1])
    assert framing.beat(5, False) is None and len(framing.beats) == 1


@pytest.mark.parametrize("extra", [1, 3, 100])
def test_late_tlast_discards_to_the_next_tlast(extra):
    framing = block.StreamFraming()
    results = [framing.beat(d, last) for d, last in block.late_framed(list(range(BEATS)), extra)]
    assert results[-1] == (None, True)
    assert all(r is None for r in results[:-1])
    assert framing.beats == [] and not framing.discarding


# PAIRING, SEQUENCE NUMBERS AND DROPS
def test_pairs_in_order_with_sequence_numbers():
    model = enabled_block()
    for value in (10, 20, 30):
        model.send_tiles(block.well_framed(tile_beats(value)), block.well_framed(tile_beats(value + 1)))
    records = [out for out in model.outputs if out[0] == "record"]
    assert [words[0] for _, _, words in records] == [10, 20, 30]
    assert [words[1] for _, _, words in records] == [11, 21, 31]
    assert [words[7] >> 16 for _, _, words in records] == [0, 1, 2]
    assert model.tile_count == 3 and model.drop_count == 0
    assert model.last_words == records[-1][2][:7]


def test_drops_consume_sequence_numbers_and_set_flags():
    model = enabled_block()
    good = block.well_framed(tile_beats(10))
    model.send_tiles(block.early_framed(tile_beats(1), 300), good)
    model.send_tiles(good, good)
    model.send_tiles(good, block.late_framed(tile_beats(2), 4))
    model.send_tiles(block.early_framed(tile_beats(1), 0), block.early_framed(tile_beats(1), 0))
    model.send_tiles(good, good)
    kinds = [out[0] for out in model.outputs]
    assert kinds == ["drop", "record", "drop", "drop", "record"]
    assert model.outputs[0][1] == block.FLAG_REF_FRAMING
    assert model.outputs[2][1] == block.FLAG_TST_FRAMING
    assert model.outputs[3][1] == block.FLAG_REF_FRAMING | block.FLAG_TST_FRAMING
    sequences = [out[2][7] >> 16 for out in model.outputs if out[0] == "record"]
    assert sequences == [1, 4]
    assert model.drop_count == 3 and model.tile_count == 2
    assert model.flags == block.FLAG_REF_FRAMING | block.FLAG_TST_FRAMING


def test_streams_pair_by_position_whatever_the_order():
    model = enabled_block()
    for value in (40, 50):
        for data, last in block.well_framed(tile_beats(value)):
            model.reference_beat(data, last)
    assert model.outputs == []
    for value in (41, 51):
        for data, last in block.well_framed(tile_beats(value)):
            model.test_beat(data, last)
    assert [out[2][:2] for out in model.outputs] == [[40, 41], [50, 51]]


def test_status_flags_follow_the_record():
    model = enabled_block()
    model.send_tiles(block.well_framed(tile_beats(1)), block.well_framed(tile_beats(1)))
    assert model.flags == block.FLAG_FIT_DEGENERATE
    model.clear_flags(block.FLAG_FIT_DEGENERATE)
    assert model.flags == 0


# CONFIGURATION AND RESETS
def test_configuration_is_latched_at_the_first_reference_beat():
    model = enabled_block()
    model.write_config(enable=True, conf_threshold=0x123, cutoff_multiple=0x21)
    reference = block.well_framed(tile_beats(3))
    model.reference_beat(*reference[0])
    model.write_config(enable=False, conf_threshold=0x456, cutoff_multiple=0x31)
    for data, last in reference[1:]:
        model.reference_beat(data, last)
    model.send_tiles([], block.well_framed(tile_beats(3)))
    words = model.outputs[0][2]
    assert words[2] == 0x123 and words[3] == 0x21
    with pytest.raises(RuntimeError):
        model.reference_beat(*reference[0])


def test_core_reset_drops_the_pair_in_progress():
    model = enabled_block()
    model.send_tiles(block.well_framed(tile_beats(5)), block.well_framed(tile_beats(5)))
    model.write_config(enable=True, conf_threshold=0x200)
    for data, last in block.well_framed(tile_beats(6))[:900]:
        model.reference_beat(data, last)
    model.core_reset()
    assert model.last_words == [0] * 7
    assert model.tile_count == 1 and model.drop_count == 0 and model.conf_threshold == 0x200
    model.send_tiles(block.well_framed(tile_beats(6)), block.well_framed(tile_beats(6)))
    assert len(model.outputs) == 2
    assert model.outputs[1][2][7] >> 16 == 0
    assert model.outputs[1][2][0] == 6


def test_register_reset_restores_defaults():
    model = enabled_block()
    model.write_config(enable=True, conf_threshold=0x300, cutoff_multiple=0x10)
    model.send_tiles(block.early_framed(tile_beats(1), 2), block.well_framed(tile_beats(1)))
    model.register_reset()
    assert not model.enable
    assert (model.conf_threshold, model.cutoff_multiple) == (0x100, 0x40)
    assert (model.flags, model.tile_count, model.drop_count) == (0, 0, 0)


# DESIGN REVIEW DR-1 ON THE BENCH CASES
@pytest.fixture(scope="module")
def bench_cases():
    return {case["name"]: case for case in cases.build_cases()}


def test_identical_tiles_keep_every_confident_block(bench_cases):
    case = bench_cases["identical"]
    blocks = match_tile(case["reference"], case["test"])
    confident = [(u, v) for u, v, c in blocks if c >= block.CONF_THRESHOLD_RESET]
    assert 0 < len(confident) < 64
    assert all(motion == (0, 0) for motion in confident)
    pixels, words, fit = block.process_pair(case["reference"], case["test"])
    assert words[:6] == [0] * 6
    assert words[6] == len(confident)
    assert words[7] & 0x3 == 0
    assert pixels == [int(p) for p in case["reference"].reshape(-1)]


def test_featureless_tile_gives_zero_motion_and_flags(bench_cases):
    case = bench_cases["featureless"]
    pixels, words, fit = block.process_pair(case["reference"], case["test"])
    assert words[:7] == [0] * 7
    assert words[7] & 0x3 == 0x3
    assert fit["degenerate"] and fit["aborted"]
    assert set(pixels) == {0x5A}


# FAR MINIMA ON THE BENCH CASES
# The far_motion run relies on these cases to put confident inlier blocks on
# the outer entries of the row search and next to the last row of the window.
@pytest.mark.parametrize("name, columns", [("far_right", {4, 5}), ("far_left", {-6, -7})])
def test_far_cases_place_confident_minima(bench_cases, name, columns):
    case = bench_cases[name]
    minima = [match_block(case["reference"], case["test"], bx, by) for by in range(8) for bx in range(8)]
    placed = [m for m in minima
              if m["dx"] in columns and m["dy"] == 7 and m["confidence"] >= block.CONF_THRESHOLD_RESET]
    assert len(placed) >= 48
    pixels, words, fit = block.process_pair(case["reference"], case["test"])
    assert words[6] >= 48
    assert words[7] & 0x3 == 0


def test_vectors_regenerate_exactly(tmp_path):
    generated = cases.evaluate(cases.build_cases())
    cases.write(generated, tmp_path)
    committed = ROOT / "tests" / "cases" / "bench"
    names = sorted(path.name for path in committed.iterdir())
    assert names == sorted(path.name for path in tmp_path.iterdir())
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
