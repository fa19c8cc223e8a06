import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import warp  # noqa: E402

END_MARKER = 0x57415250
HEADER_WORDS = 16
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Interruptions of a case, in the header's word 12.
NONE = 0
RESET = 1


def triangle(value, period):
    return np.abs(value % period - period // 2)


def tiles():
    rng = np.random.default_rng(2024)
    noise = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    y, x = np.mgrid[0:128, 0:128]
    smooth = (20 + 3 * triangle(x + 2 * y, 60) + 2 * triangle(3 * x - y + 500, 44)
              + 30 * ((x // 16 + y // 16) % 2)).astype(np.uint8)
    edges = np.where((x >= 61) ^ (y >= 70), 255, 0).astype(np.uint8)
    return [noise, smooth, edges]


def cases():
    """Motion, tile, percentages of cycles with wrp_tready and rec_tready high, interruption."""
    rng = np.random.default_rng(7)
    random_motion = tuple(int(v) for v in (
        rng.integers(-6 << 16, 6 << 16), rng.integers(-1 << 19, 1 << 19),
        rng.integers(-1 << 19, 1 << 19), rng.integers(-6 << 16, 6 << 16),
        rng.integers(-1 << 19, 1 << 19), rng.integers(-1 << 19, 1 << 19)))
    return [
        dict(name="identity", params=(0, 0, 0, 0, 0, 0), tile=0, ready=(100, 100)),
        dict(name="whole pixel shift", params=(3 << 16, 0, 0, -5 << 16, 0, 0),
             tile=1, ready=(100, 100)),
        dict(name="fractional shift", params=(19661, 0, 0, -111412, 0, 0),
             tile=0, ready=(70, 50)),
        # rotation of 2.5 degrees and scale 1.02 about the centre, shift (1.3, -0.7)
        dict(name="rotation and scale", params=(85197, 319257, -746448, -45875, 746448, 319257),
             tile=1, ready=(50, 30)),
        dict(name="random affine", params=random_motion, tile=0, ready=(90, 90)),
        dict(name="extremes one", params=(INT32_MAX, INT32_MIN, INT32_MAX,
                                          INT32_MIN, INT32_MAX, INT32_MIN),
             tile=0, ready=(100, 100)),
        dict(name="extremes two", params=(INT32_MIN, 1 << 24, INT32_MIN,
                                          1 << 20, INT32_MAX, -(1 << 23)),
             tile=1, ready=(20, 20)),
        dict(name="edges with overshoot", params=(1 << 14, 0, 0, -(3 << 14), 0, 0),
             tile=2, ready=(100, 100)),
        # rotation of 1 degree, shift (0.5, 0.5)
        dict(name="reset", params=(32768, -2555, -292803, 32768, 292803, -2555), tile=0,
             ready=(80, 100), interrupt=(RESET, 3000)),
        dict(name="half pixel, bursty ready", params=(1 << 15, 0, 0, 1 << 15, 0, 0),
             tile=2, ready=(95, 40)),
    ]


def hex_lines(words):
    return [f"{word & 0xFFFFFFFF:08x}" for word in words]


def tile_words(tile):
    """Row y, word w = x div 4 at y * 32 + w, pixel x mod 4 in byte x mod 4."""
    flat = tile.astype(np.uint32).reshape(128, 32, 4)
    words = flat[..., 0] | (flat[..., 1] << 8) | (flat[..., 2] << 16) | (flat[..., 3] << 24)
    return [int(word) for word in words.reshape(-1)]


# A case file holds 16 header words (record words 0 to 7, case number, tile,
# the two ready percentages, interruption kind and cycle, seed of the ready
# patterns, end marker), then the expected pixels packed like a tile, then
# the end marker again.
def case_words(index, case, tile, rounding):
    fit = dict(zip(warp.PARAMETER_NAMES, case["params"]))
    fit.update(inliers=(17 * index + 5) % 65, degenerate=index % 3 == 1,
               aborted=index % 4 == 2)
    record = warp.record_words(fit, 0x8000 + 37 * index)
    kind, cycle = case.get("interrupt", (NONE, 0))
    header = record + [index, case["tile"], case["ready"][0], case["ready"][1],
                       kind, cycle, 1000 + index, END_MARKER]
    assert len(header) == HEADER_WORDS
    pixels = np.array(warp.warp_tile(tile, fit, rounding), dtype=np.uint8).reshape(128, 128)
    return header + tile_words(pixels) + [END_MARKER]


def write(path, command, comment, words):
    path.write_text("\n".join([f"// {command}", f"// {comment}"] + hex_lines(words)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases" / "warp")
    parser.add_argument("--rounding", choices=warp.ROUNDINGS, default="truncate")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    command = " ".join(["python3", "tests/unit/warp/make_vectors.py"] + sys.argv[1:])

    all_tiles = tiles()
    for number, tile in enumerate(all_tiles):
        write(arguments.output / f"tile_{number}.hex", command, f"reference tile {number}",
              tile_words(tile) + [END_MARKER])

    all_cases = cases()
    for index, case in enumerate(all_cases):
        write(arguments.output / f"case_{index:02d}.hex", command, case["name"],
              case_words(index, case, all_tiles[case["tile"]], arguments.rounding))
    write(arguments.output / "cases.hex", command, "number of cases, number of tiles",
          [len(all_cases), len(all_tiles), END_MARKER])


if __name__ == "__main__":
    main()
