#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.fit import BLOCKS, PASSES, coordinates, fit_tile  # noqa: E402

CASE_WORDS = 80
NO_ABORT = 0xFFFF


def clamp(value):
    return max(-136, min(136, int(round(value))))


def affine_blocks(rng, offset_u, offset_v, slopes, noise=0.0, confidence=4000):
    """Blocks of a motion in 1/16 pixel: slopes in 1/16 pixel per pixel."""
    ux, uy, vx, vy = slopes
    blocks = []
    for block in range(BLOCKS):
        x, y = coordinates(block)
        u = offset_u + 8 * (ux * x + uy * y) + rng.uniform(-noise, noise)
        v = offset_v + 8 * (vx * x + vy * y) + rng.uniform(-noise, noise)
        blocks.append((clamp(u), clamp(v), confidence))
    return blocks


def random_blocks(rng):
    kind = rng.randrange(6)
    slopes = [rng.uniform(-0.6, 0.6) for _ in range(4)]
    blocks = affine_blocks(rng, rng.uniform(-100, 100), rng.uniform(-100, 100), slopes,
                           noise=rng.choice([0, 0.5, 2, 6]))
    blocks = [(u, v, rng.randrange(0x10000)) for u, v, _ in blocks]
    if kind == 1:
        for block in rng.sample(range(BLOCKS), rng.randrange(1, 20)):
            blocks[block] = (rng.randint(-136, 136), rng.randint(-136, 136), blocks[block][2])
    elif kind == 2:
        blocks = [(rng.randint(-136, 136), rng.randint(-136, 136), rng.randrange(0x10000))
                  for _ in range(BLOCKS)]
    elif kind == 3:
        blocks = [(rng.choice((-136, 136, u)), rng.choice((-136, 136, v)), c) for u, v, c in blocks]
    return blocks


def random_threshold(rng):
    return rng.choice((0, 1, 0x100, 0x8000, 0xFFFF, rng.randrange(0x10000)))


def random_multiple(rng):
    return rng.choice((0, 1, 0x10, 0x40, 0x60, 0xFF, rng.randrange(0x100)))


def gaps(rng, kind):
    if kind == "tight":
        return [0] * BLOCKS
    if kind == "long":
        return [rng.randrange(8, 40) for _ in range(BLOCKS)]
    return [rng.randrange(4) for _ in range(BLOCKS)]


def directed_cases(rng):
    cases = []

    def add(name, blocks, threshold=0x100, multiple=0x40, gap="random", abort=None):
        cases.append(dict(name=name, blocks=blocks, threshold=threshold, multiple=multiple,
                          gaps=gaps(rng, gap), abort=abort))

    still = [(0, 0, 4000)] * BLOCKS
    add("identical tiles", still, gap="tight")
    add("identical tiles, multiple 0", still, multiple=0)
    add("identical tiles, some weak", [(0, 0, 4000 if block % 3 else 10) for block in range(BLOCKS)])
    add("featureless", [(0, 0, 0)] * BLOCKS)
    add("featureless, threshold 65535", [(5, -7, 0xFFFE)] * BLOCKS, threshold=0xFFFF)
    add("translation", affine_blocks(rng, 20, -12, (0, 0, 0, 0)))
    add("translation, extreme", [(136, -136, 0xFFFF)] * BLOCKS, threshold=0xFFFF, gap="long")
    add("translation, other extreme", [(-136, 136, 1)] * BLOCKS, threshold=1)
    add("affine", affine_blocks(rng, 10.5, -3.25, (0.25, -0.125, 0.0625, 0.3)))
    add("affine, noisy", affine_blocks(rng, -40, 55, (-0.2, 0.1, 0.15, -0.05), noise=1.5))
    add("affine, scale", affine_blocks(rng, 0, 0, (0.5, 0, 0, 0.5)))
    add("affine, rotation", affine_blocks(rng, 0, 0, (0, -0.45, 0.45, 0)))

    outliers = affine_blocks(rng, 16, -16, (0, 0, 0, 0))
    for block in rng.sample(range(BLOCKS), 12):
        outliers[block] = (rng.randint(-136, 136), rng.randint(-136, 136), 4000)
    add("outliers", outliers, multiple=0x30)

    mixed = [(0, 0, 50)] * BLOCKS
    for order, block in enumerate(rng.sample(range(BLOCKS), 24)):
        mixed[block] = (3 if order % 2 else 5, 0, 4000)
    add("blank blocks below threshold", mixed, multiple=0x60)
    add("blank blocks all confident", mixed, threshold=0, multiple=0x60)

    row = [(rng.randint(-50, 50), rng.randint(-50, 50), 4000 if block // 8 == 5 else 0)
           for block in range(BLOCKS)]
    add("singular, one row", row)
    column = [(rng.randint(-50, 50), 9, 4000 if block % 8 == 2 else 0) for block in range(BLOCKS)]
    add("singular, one column", column)
    diagonal = [(block % 8, -(block % 8), 4000 if block % 9 == 0 else 0) for block in range(BLOCKS)]
    add("singular, diagonal", diagonal)
    add("one block", [(7, 7, 4000 if block == 27 else 0) for block in range(BLOCKS)])
    add("two blocks", [(7, -7, 4000 if block in (0, 63) else 0) for block in range(BLOCKS)])

    thin = [(0, 0, 0)] * BLOCKS
    thin[0] = (136, -136, 4000)
    thin[1] = (-136, 136, 4000)
    thin[9] = (136, 136, 4000)
    add("three blocks, steep", thin)
    thin_far = [(0, 0, 0)] * BLOCKS
    thin_far[0] = (-136, -136, 4000)
    thin_far[7] = (136, 136, 4000)
    thin_far[15] = (-136, 136, 4000)
    add("three blocks, far", thin_far, multiple=0xFF)

    add("multiple 0 on noise", affine_blocks(rng, 3, 3, (0.1, 0, 0, 0.1), noise=4), multiple=0)
    add("multiple 255", affine_blocks(rng, 3, 3, (0.1, 0, 0, 0.1), noise=4), multiple=0xFF)
    extremes = [(rng.choice((-136, 136)), rng.choice((-136, 136)), 0xFFFF) for _ in range(BLOCKS)]
    add("alternating extremes", extremes, threshold=0, multiple=0xFF)
    add("alternating extremes, multiple 1", extremes, threshold=0, multiple=1)

    sample = affine_blocks(rng, -20, 30, (0.05, 0.2, -0.1, 0.0), noise=1)
    add("abort with a block", sample, abort=("block", 0))
    add("abort at block 40", sample, abort=("block", 40))
    add("abort at the last block", sample, abort=("block", 63))
    for cycle in (1, 20, 37, 38, 90, 150, 300, 679, 680):
        add(f"abort at fit cycle {cycle}", sample, abort=("cycle", cycle))
    return cases


def random_cases(rng, count):
    cases = []
    for index in range(count):
        abort = None
        if index % 17 == 5:
            abort = ("cycle", rng.randrange(1, 680))
        elif index % 17 == 11:
            abort = ("block", rng.randrange(BLOCKS))
        cases.append(dict(name=f"random {index}", blocks=random_blocks(rng),
                          threshold=random_threshold(rng), multiple=random_multiple(rng),
                          gaps=gaps(rng, rng.choice(("tight", "random", "random", "long"))),
                          abort=abort))
    return cases


def case_words(case):
    result = fit_tile(case["blocks"], case["threshold"], case["multiple"])
    abort_block, abort_cycle = NO_ABORT, NO_ABORT
    if case["abort"] is not None:
        kind, value = case["abort"]
        if kind == "block":
            abort_block = value
        else:
            abort_cycle = min(value, result["cycles"] - 1)
    words = [(abort_block << 48) | (abort_cycle << 32) | (case["threshold"] << 8) | case["multiple"]]
    for (u, v, confidence), gap in zip(case["blocks"], case["gaps"]):
        words.append((gap << 40) | ((u & 0x1FF) << 25) | ((v & 0x1FF) << 16) | confidence)
    for name in ("a0", "a1", "a2", "b0", "b1", "b2"):
        words.append(result[name] & 0xFFFFFFFF)
    passes = result["passes"]
    words.append((len(passes) << 32) | (int(result["aborted"]) << 25)
                 | (int(result["degenerate"]) << 24) | (result["inliers"] << 16) | result["cycles"])
    for index in range(PASSES):
        if index < len(passes):
            words.append((passes[index]["end_cycle"] << 16) | passes[index]["weight_count"])
        else:
            words.append(0)
    words += [0] * (CASE_WORDS - len(words))
    return words, result


def main():
    parser = argparse.ArgumentParser(description="fit_solver unit bench vectors from the fit model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=320)
    parser.add_argument("--output", default="tests/cases/fit/vectors.hex")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed_cases(rng) + random_cases(rng, args.random)
    lines = [f"// python3 tests/unit/fit/make_vectors.py --seed {args.seed} --random {args.random}",
             f"{len(cases):016x}"]
    worst = 0
    for index, case in enumerate(cases):
        words, result = case_words(case)
        worst = max(worst, result["cycles"])
        lines.append(f"// case {index}: {case['name']}")
        lines += [f"{word:016x}" for word in words]
    output = ROOT / args.output
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"{len(cases)} cases, worst fit latency {worst} cycles, in {args.output}")


if __name__ == "__main__":
    main()
