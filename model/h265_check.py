import argparse
import sys

import numpy as np

from ivr_ref import CHROMA_TAPS, LUMA_TAPS, vertical_first

BIT_DEPTH = 8
SHIFT1 = min(4, BIT_DEPTH - 8)
SHIFT2 = 6
SHIFT3 = max(2, 14 - BIT_DEPTH)
WEIGHT_SHIFT = 14 - BIT_DEPTH
WEIGHT_OFFSET = 1 << (WEIGHT_SHIFT - 1)


def h265_prediction(window, fx, fy, taps):
    # fractional sample interpolation, then default weighted prediction
    count = taps.shape[1]
    before = count // 2 - 1
    size = window.shape[-1] - count + 1
    centre = window[..., before:before + size, before:before + size]

    if fx == 0 and fy == 0:
        samples = centre << SHIFT3
    elif fy == 0:
        samples = sum(taps[fx][k] * window[..., before:before + size, k:k + size]
                      for k in range(count)) >> SHIFT1
    elif fx == 0:
        samples = sum(taps[fy][k] * window[..., k:k + size, before:before + size]
                      for k in range(count)) >> SHIFT1
    else:
        horizontal = sum(taps[fx][k] * window[..., :, k:k + size] for k in range(count)) >> SHIFT1
        samples = sum(taps[fy][k] * horizontal[..., k:k + size, :] for k in range(count)) >> SHIFT2

    return np.clip((samples + WEIGHT_OFFSET) >> WEIGHT_SHIFT, 0, 255)


def test_windows(rng, taps, fx, fy, size, count):
    side = size + taps.shape[1] - 1
    windows = [rng.integers(0, 256, (count, side, side))]
    windows.append(np.full((1, side, side), 0))
    windows.append(np.full((1, side, side), 255))
    checker = (np.add.outer(np.arange(side), np.arange(side)) % 2) * 255
    windows.append(checker[None])
    windows.append(255 - checker[None])
    windows.append(rng.choice([0, 255], (count // 4, side, side)))

    # each output sample at its own maximum and minimum: the taps' signs as 0 and 255
    kernel = np.outer(taps[fy], taps[fx])
    for sign in (1, -1):
        extreme = np.zeros((side, side), dtype=np.int64)
        pattern = np.where(sign * kernel > 0, 255, 0)
        for y in range(0, size, 1):
            window = extreme.copy()
            window[y:y + kernel.shape[0], y:y + kernel.shape[1]] = pattern
            windows.append(window[None])
    return np.concatenate(windows).astype(np.int64)


def check(name, taps, fraction_bits, size, rng, count, checked_taps):
    failures = 0
    vertical_range = [0, 0]
    total_range = [0, 0]
    for fy in range(1 << fraction_bits):
        for fx in range(1 << fraction_bits):
            windows = test_windows(rng, taps, fx, fy, size, count)
            expected = h265_prediction(windows, fx, fy, taps)
            result, vertical, total = vertical_first(windows, fx, fy, checked_taps)
            wrong = np.count_nonzero(result != expected)
            if wrong:
                failures += 1
                print(f"{name} fx {fx} fy {fy}: FAIL, {wrong} of {expected.size} samples differ")
            vertical_range = [min(vertical_range[0], int(vertical.min())),
                              max(vertical_range[1], int(vertical.max()))]
            total_range = [min(total_range[0], int(total.min())),
                           max(total_range[1], int(total.max()))]
    pairs = 1 << (2 * fraction_bits)
    print(f"{name}: {pairs - failures} of {pairs} fraction pairs equal; vertical sums "
          f"{vertical_range[0]}..{vertical_range[1]}, two-pass sums {total_range[0]}..{total_range[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--blocks', type=int, default=400, help='random blocks per fraction pair')
    parser.add_argument('--tap-error', action='store_true',
                        help='run the vertical-first side with one luma and one chroma tap off by one')
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    luma_taps = LUMA_TAPS.copy()
    chroma_taps = CHROMA_TAPS.copy()
    if arguments.tap_error:
        luma_taps[2][3] += 1
        chroma_taps[5][2] -= 1

    failures = check('luma', LUMA_TAPS, 2, 8, rng, arguments.blocks, luma_taps)
    failures += check('chroma', CHROMA_TAPS, 3, 8, rng, arguments.blocks, chroma_taps)
    print('h265_check: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
