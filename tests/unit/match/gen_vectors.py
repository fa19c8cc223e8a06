import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import match  # noqa: E402

COMMAND = "python3 tests/unit/match/gen_vectors.py"
OUTPUT = ROOT / "tests" / "cases" / "match"
MAGIC = 0x4D415443
END = 0x454E4421
NO_ABORT = 64
ON_TIME = [0, 0, 600, 600, 600, 600, 600, 600]


def texture(rng, blur):
    size = 128 + 8 * blur
    image = rng.integers(0, 256, size=(size, size)).astype(float)
    if blur:
        kernel = np.ones(2 * blur + 1) / (2 * blur + 1)
        for axis in (0, 1):
            image = np.apply_along_axis(np.convolve, axis, image, kernel, mode="same")
    image = image[4 * blur:4 * blur + 128, 4 * blur:4 * blur + 128]
    image = (image - image.min()) * 255.0 / max(image.max() - image.min(), 1.0)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def sample(reference, xs, ys):
    """Bilinear sample of the reference at the clamped coordinates xs, ys."""
    image = reference.astype(float)
    xs = np.clip(xs, 0, 127)
    ys = np.clip(ys, 0, 127)
    x0 = np.floor(xs).astype(int)
    y0 = np.floor(ys).astype(int)
    x1 = np.minimum(x0 + 1, 127)
    y1 = np.minimum(y0 + 1, 127)
    wx = xs - x0
    wy = ys - y0
    top = image[y0, x0] * (1 - wx) + image[y0, x1] * wx
    bottom = image[y1, x0] * (1 - wx) + image[y1, x1] * wx
    return np.clip(np.rint(top * (1 - wy) + bottom * wy), 0, 255).astype(np.uint8)


def affine_test(reference, angle, scale, shift):
    y, x = np.mgrid[0:128, 0:128].astype(float)
    cx = x - 63.5
    cy = y - 63.5
    c = scale * np.cos(angle)
    s = scale * np.sin(angle)
    xs = c * cx - s * cy + 63.5 + shift[0]
    ys = s * cx + c * cy + 63.5 + shift[1]
    return sample(reference, xs, ys)


def per_block_shifts(reference, shifts):
    test = np.zeros_like(reference)
    y, x = np.mgrid[0:128, 0:128]
    for n, (sx, sy) in enumerate(shifts):
        by, bx = divmod(n, 8)
        rows = slice(16 * by, 16 * by + 16)
        cols = slice(16 * bx, 16 * bx + 16)
        test[rows, cols] = sample(reference, x[rows, cols] + sx, y[rows, cols] + sy)
    return test


def tile_case(reference, test, delays=ON_TIME, exact=True, abort_after=NO_ABORT, abort_delay=0, gate=0):
    expected = match.match_tile(reference, test, columns=17)
    for columns in range(match.MIN_COLUMNS, match.MAX_COLUMNS):
        if match.match_tile(reference, test, columns=columns) != expected:
            raise RuntimeError(f"model results differ at {columns} columns")
    return {
        "reference": reference,
        "test": test,
        "expected": expected,
        "delays": list(delays),
        "exact": exact,
        "abort_after": abort_after,
        "abort_delay": abort_delay,
        "gate": gate,
    }


def tile_words(tile):
    return [int(word) for word in np.ascontiguousarray(tile, dtype=np.uint8).view("<u4").reshape(-1)]


def write_case(name, description, tiles):
    words = [MAGIC, len(tiles)]
    for tile in tiles:
        words.append(1 if tile["exact"] else 0)
        words.append(tile["abort_after"])
        words.append(tile["abort_delay"])
        words.extend(tile["delays"])
        words.append(tile["gate"])
        words.extend(tile_words(tile["reference"]))
        words.extend(tile_words(tile["test"]))
        for u, v, confidence in tile["expected"]:
            words.append(((u & 0x1FF) << 16) | (v & 0x1FF))
            words.append(confidence)
    words.append(END)
    lines = [f"// {COMMAND}", f"// {description}"]
    lines.extend(f"{word:08x}" for word in words)
    (OUTPUT / f"{name}.hex").write_text("\n".join(lines) + "\n")
    print(f"{name}: {len(tiles)} tiles, {len(words)} words")


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(20240611)

    reference = texture(rng, blur=1)
    write_case("identical", "identical textured tiles, strips on time",
               [tile_case(reference, reference.copy())])

    reference = texture(rng, blur=3)
    test = affine_test(reference, angle=0.035, scale=1.03, shift=(2.3, -1.6))
    late = [700, 0, 600, 15000, 600, 600, 13000, 600]
    write_case("affine", "smooth texture under a small rotation, scale and shift, strips 0, 3 and 6 late",
               [tile_case(reference, test, delays=late, exact=False)])

    reference = texture(rng, blur=1)
    boundary = [-5, -4, -1, 0, 3, 4, 7, 8, -8, -7, 1, 2, 5, 6, -2, -3, 11, -12, 9, -10]
    shifts = []
    for n in range(64):
        sx = boundary[n % len(boundary)]
        sy = boundary[(7 * n + 3) % len(boundary)]
        if 48 <= n < 56:
            sx += 0.5
            sy -= 0.25
        shifts.append((sx, sy))
    test = per_block_shifts(reference, shifts)
    write_case("boundary", "per-block shifts at pass boundaries and window edges, strips on time",
               [tile_case(reference, test)])

    stripes = np.tile(np.array([0, 0, 9, 9], dtype=np.uint8), (128, 32))
    checker = (np.indices((128, 128)).sum(axis=0) % 2 * 255).astype(np.uint8)
    binary = (rng.integers(0, 2, size=(128, 128)) * 3).astype(np.uint8)
    reference = binary.copy()
    reference[:, 64:] = stripes[:, 64:]
    reference[96:, :] = checker[96:, :]
    reference[40:56, 16:48] = 77
    test = np.roll(reference, (1, -2), axis=(0, 1))
    test[64:80, :] = reference[64:80, :] // 3
    flat = np.full((128, 128), 90, dtype=np.uint8)
    flat[:, 64:] = 140
    write_case("ties", "low-entropy patterns with many equal SADs, then flat tiles",
               [tile_case(reference, test), tile_case(flat, np.full((128, 128), 120, dtype=np.uint8))])

    first = rng.integers(0, 256, size=(128, 128)).astype(np.uint8)
    second = rng.integers(0, 256, size=(128, 128)).astype(np.uint8)
    reference = texture(rng, blur=2)
    test = affine_test(reference, angle=-0.02, scale=0.98, shift=(-3.7, 4.2))
    delays = [0, 2000, 600, 600, 600, 600, 600, 600]
    write_case("abort", "tile aborted after five blocks with the clock gated, then two full tiles",
               [tile_case(first, second, abort_after=5, abort_delay=37, gate=25),
                tile_case(first, second, exact=True, gate=10),
                tile_case(reference, test, delays=delays, exact=False)])


if __name__ == "__main__":
    main()
