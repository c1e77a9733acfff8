#!/usr/bin/env python3
"""Writes solver test vectors: window sums, EPSILON and the expected a and b'."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mar_solver_model import solve  # noqa: E402

EPSILON_MIN = 16
EPSILON_MAX = 65535


def window_sums(pixels):
    """Sums of nine (R, G, B, p) pixels in the order of the solver's ports."""
    r = [px[0] for px in pixels]
    g = [px[1] for px in pixels]
    b = [px[2] for px in pixels]
    p = [px[3] for px in pixels]

    def dot(x, y):
        return sum(i * j for i, j in zip(x, y))

    return (sum(r), sum(g), sum(b), sum(p),
            dot(r, r), dot(r, g), dot(r, b), dot(g, g), dot(g, b), dot(b, b),
            dot(r, p), dot(g, p), dot(b, p))


def random_epsilon(rng):
    choice = rng.random()
    if choice < 0.15:
        return EPSILON_MIN
    if choice < 0.25:
        return EPSILON_MAX
    return int(round(2 ** rng.uniform(4, 16))) if rng.random() < 0.8 else rng.randint(EPSILON_MIN, EPSILON_MAX)


def clip(value):
    return max(0, min(255, value))


def corner_windows(rng):
    """Hand-picked windows, each with its EPSILON."""
    windows = []

    # flat windows
    for value in (0, 1, 128, 254, 255):
        for epsilon in (EPSILON_MIN, 64, EPSILON_MAX):
            windows.append(([(value, value, value, value)] * 9, epsilon))
    windows.append(([(255, 0, 255, 0)] * 9, EPSILON_MIN))
    windows.append(([(0, 255, 0, 255)] * 9, EPSILON_MIN))

    # low contrast: R at 100 and 101 in a 5:4 split, mask stepping with it
    for epsilon in (EPSILON_MIN, 17, 64, 1000, EPSILON_MAX):
        for channel in range(3):
            for flip in (False, True):
                pixels = []
                for index in range(9):
                    high = index < 4
                    colour = [100, 100, 100]
                    colour[channel] = 101 if high else 100
                    mask = 255 if high != flip else 0
                    pixels.append((*colour, mask))
                windows.append((pixels, epsilon))

    # one channel stepping by about sqrt(EPSILON)
    for epsilon in (EPSILON_MIN, 25, 100, 400, 4096):
        step = max(1, int(round(epsilon ** 0.5)))
        for split in range(1, 9):
            pixels = [(100 + (step if i < split else 0), 50, 200, 255 if i < split else 0) for i in range(9)]
            windows.append((pixels, epsilon))

    # extremes: black and white halves, full-range masks
    for split in range(1, 9):
        for epsilon in (EPSILON_MIN, EPSILON_MAX):
            pixels = [((255, 255, 255, 255) if i < split else (0, 0, 0, 0)) for i in range(9)]
            windows.append((pixels, epsilon))
            pixels = [((255, 0, 0, 0) if i < split else (0, 255, 255, 255)) for i in range(9)]
            windows.append((pixels, epsilon))
            pixels = [((0, 0, 0, 255) if i < split else (255, 255, 255, 0)) for i in range(9)]
            windows.append((pixels, epsilon))

    # all maximum
    windows.append(([(255, 255, 255, 255)] * 9, EPSILON_MAX))
    windows.append(([(255, 255, 255, 255)] * 9, EPSILON_MIN))

    # nearly singular colour: channels equal or proportional, small EPSILON
    for _ in range(40):
        pixels = []
        for _ in range(9):
            grey = rng.randint(0, 255)
            pixels.append((grey, grey, clip(grey + rng.randint(-1, 1)), rng.choice((0, 255))))
        windows.append((pixels, EPSILON_MIN))
    for _ in range(40):
        pixels = []
        for _ in range(9):
            value = rng.randint(0, 127)
            pixels.append((value, 2 * value, clip(255 - 2 * value), clip(2 * value + rng.randint(-3, 3))))
        windows.append((pixels, rng.choice((EPSILON_MIN, 17, 20))))

    # mask following a channel exactly (large a)
    for _ in range(40):
        channel = rng.randrange(3)
        pixels = []
        for _ in range(9):
            colour = [rng.randint(0, 255) for _ in range(3)]
            pixels.append((*colour, colour[channel]))
        windows.append((pixels, rng.choice((EPSILON_MIN, EPSILON_MAX, random_epsilon(rng)))))
    return windows


def low_epsilon_windows(rng, count):
    """Windows with EPSILON 0 to 15, below the legal range, which reach the
    saturation of a and b', the clamp of the numerators, small determinants
    and the zero determinant. The arithmetic widths still hold for them."""
    windows = []
    for value in (0, 77, 255):
        windows.append(([(value, value, value, value)] * 9, 0))
    for _ in range(count):
        pixels, _ = random_window(rng)
        windows.append((pixels, rng.randint(0, 15)))
    return windows


def random_window(rng):
    kind = rng.random()
    pixels = []
    if kind < 0.4:
        for _ in range(9):
            pixels.append(tuple(rng.randint(0, 255) for _ in range(4)))
    elif kind < 0.7:
        # low contrast around a base colour, mask edge
        base = [rng.randint(0, 255) for _ in range(3)]
        spread = rng.choice((1, 2, 4, 8, 16))
        for _ in range(9):
            colour = [clip(c + rng.randint(-spread, spread)) for c in base]
            pixels.append((*colour, rng.choice((0, 255, rng.randint(0, 255)))))
    else:
        # two regions, as at an object edge
        first = [rng.randint(0, 255) for _ in range(4)]
        second = [rng.randint(0, 255) for _ in range(4)]
        split = rng.randint(0, 9)
        noise = rng.choice((0, 1, 3))
        for index in range(9):
            source = first if index < split else second
            pixels.append(tuple(clip(v + rng.randint(-noise, noise)) for v in source))
    return pixels, random_epsilon(rng)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=3000, help="random windows after the corner cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    windows = corner_windows(rng)
    windows += low_epsilon_windows(rng, args.count // 10)
    windows += [random_window(rng) for _ in range(args.count)]

    widths = (12, 12, 12, 12, 20, 20, 20, 20, 20, 20, 20, 20, 20, 16)
    with open(args.output, "w") as handle:
        for pixels, epsilon in windows:
            sums = window_sums(pixels)
            expected = solve(sums, epsilon)
            fields = [f"{value:0{(width + 3) // 4}x}" for value, width in zip((*sums, epsilon), widths)]
            fields += [f"{value & 0xffff:04x}" for value in expected]
            handle.write(" ".join(fields) + "\n")
    print(f"{len(windows)} windows written to {args.output}")


if __name__ == "__main__":
    main()
