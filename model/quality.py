#!/usr/bin/env python3
"""Reconstruction quality of the reference model for a few pictures, rates and weight sets."""
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lyddite_model as model

WEIGHT_SETS = {
    "zero": [0, 0, 0, 0, 0, 0, 0, 0],
    "reset": list(model.DEFAULT_CONFIG.weights),
    "steep": [0, 3, 5, 7, 3, 5, 7, 7],
}

PATTERNS = {"natural": 3, "noise": 2, "dark": 6}


def psnr(pattern, bits_per_pixel, weights, width, lines, levels):
    cfg = model.Config(width, min(width, 960), int(bits_per_pixel * 2 * min(width, 960)), weights)
    picture = model.pattern_frame(pattern, 1, 0, lines, width)
    words = model.encode_frame(picture, cfg, 0, levels)
    decoded = model.decode_frame(words, levels)
    rebuilt = decoded["reconstruction"]
    error = 0
    count = 0
    for line in range(lines):
        for column in range(width):
            for component in range(3):
                difference = picture[line][column][component] - rebuilt[line][column][component]
                error += difference * difference
                count += 1
    if error == 0:
        return float("inf")
    return 10 * math.log10(1023 ** 2 * count / error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--lines", type=int, default=4)
    parser.add_argument("--levels", type=int, default=16)
    args = parser.parse_args()

    print("%-8s %-8s %6s %6s %6s" % ("weights", "picture", "8 bpp", "4 bpp", "2 bpp"))
    for set_name, weights in WEIGHT_SETS.items():
        for picture_name, pattern in PATTERNS.items():
            figures = [psnr(pattern, rate, weights, args.width, args.lines, args.levels) for rate in (8, 4, 2)]
            print("%-8s %-8s %6.1f %6.1f %6.1f" % (set_name, picture_name, *figures))


if __name__ == "__main__":
    main()
