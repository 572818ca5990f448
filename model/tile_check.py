import argparse
import sys

import numpy as np

import ivr_ref as ref

WIDTH = 200
HEIGHT = 136


def edge_tiles(rng):
    last_x = (WIDTH - 1) // 64
    last_y = (HEIGHT - 1) // 64
    tiles = []
    for tile_x, tile_y in ((0, 0), (last_x, 0), (0, last_y), (last_x, last_y), (1, 1)):
        candidates = []
        for _ in range(4):
            vector_x = int(rng.integers(-8192, 8192)) if rng.random() < 0.3 else int(rng.integers(-120, 120))
            vector_y = int(rng.integers(-512, 512)) if rng.random() < 0.3 else int(rng.integers(-60, 60))
            candidates.append((vector_x, vector_y))
        tiles.append(ref.Tile(tile_x, tile_y, candidates))
    return tiles


def check_prediction(picture, tiles, luma_taps, chroma_taps, rng):
    # every sample of the first candidate, 64 a plane of the others
    failures = 0
    checked = 0
    for tile in tiles:
        for index, (vector_x, vector_y) in enumerate(tile.candidates):
            planes = ref.predict(picture, tile.tile_x, tile.tile_y, vector_x, vector_y,
                                 luma_taps, chroma_taps)
            for plane, prediction in enumerate(planes):
                size = prediction.shape[0]
                if index == 0:
                    positions = [(x, y) for y in range(size) for x in range(size)]
                else:
                    positions = [tuple(p) for p in rng.integers(0, size, (64, 2))]
                for x, y in positions:
                    expected = ref.predict_sample_direct(picture, plane, size * tile.tile_x + x,
                                                         size * tile.tile_y + y, vector_x, vector_y)
                    checked += 1
                    if prediction[y, x] != expected:
                        failures += 1
    verdict = 'FAIL, ' if failures else ''
    print(f"prediction: {verdict}{checked - failures} of {checked} samples equal the formula")
    return failures


def expected_order(count):
    for strip in range(ref.STRIPS):
        for candidate in range(count):
            for row in range(ref.LUMA_ROWS):
                yield strip, candidate, ref.LUMA, 8 * strip, row
            for row in range(ref.CHROMA_ROWS):
                plane = ref.CB if strip < 4 else ref.CR
                yield strip, candidate, plane, 8 * (strip % 4), row


def check_beats(picture, tile, current, beats):
    count = len(tile.candidates)
    problems = []
    if len(beats) != 96 * 8 * count:
        problems.append(f"{len(beats)} beats, expected {96 * 8 * count}")

    predictions = [ref.predict(picture, tile.tile_x, tile.tile_y, vx, vy) for vx, vy in tile.candidates]
    currents = (current['luma'], current['cb'], current['cr'])
    block = []
    for index, ((strip, candidate, plane, column, row), (data, user, last)) in enumerate(
            zip(expected_order(count), beats)):
        where = f"beat {index} (strip {strip}, candidate {candidate}, plane {plane}, row {row})"
        if (user >> 1) & 3 != candidate or (user >> 3) & 3 != plane:
            problems.append(f"{where}: res_tuser names candidate {(user >> 1) & 3}, plane {(user >> 3) & 3}")
        if last != (index == len(beats) - 1):
            problems.append(f"{where}: res_tlast {int(last)}")
        residuals = ref.decode_residuals(data)
        wanted = [int(currents[plane][row, column + i]) - int(predictions[candidate][plane][row, column + i])
                  for i in range(8)]
        if residuals != wanted:
            problems.append(f"{where}: residuals {residuals}, expected {wanted}")
        block.append(residuals)
        block_end = row % 8 == 7
        if (user & 1) != block_end:
            problems.append(f"{where}: block end flag {user & 1}")
        sad = user >> 5
        if block_end:
            wanted_sad = sum(abs(v) for beat in block for v in beat)
            if sad != wanted_sad or len(block) != 8:
                problems.append(f"{where}: SAD {sad}, expected {wanted_sad}")
            block = []
        elif sad != 0:
            problems.append(f"{where}: SAD field {sad} on a row that ends no block")
    for text in problems[:5]:
        print(f"  tile ({tile.tile_x},{tile.tile_y}) {count} candidates: {text}")
    return len(problems)


def check_current_stream(current):
    beats = ref.current_beats(current)
    problems = 0
    if len(beats) != 384 or [last for _, last in beats].index(True) != 383:
        problems += 1
    first_cb = beats[256][0]
    if first_cb & 0xFF != int(current['cb'][0, 0]) or (beats[1][0] & 0xFF) != int(current['luma'][0, 16]):
        problems += 1
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=2)
    parser.add_argument('--tap-error', action='store_true',
                        help='predict with one luma tap off by one, to see the prediction check fail')
    parser.add_argument('--swap-beats', action='store_true',
                        help='exchange the last luma and the first chroma beat of every tile')
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    picture = ref.random_picture(rng, WIDTH, HEIGHT)
    luma_taps = ref.LUMA_TAPS.copy()
    if arguments.tap_error:
        luma_taps[1][4] += 1

    tiles = edge_tiles(rng)
    failures = check_prediction(picture, tiles, luma_taps, ref.CHROMA_TAPS, rng)

    beat_failures = 0
    for count in range(1, 5):
        for tile in tiles:
            tile = ref.Tile(tile.tile_x, tile.tile_y, tile.candidates[:count])
            current = {'luma': rng.integers(0, 256, (64, 64)),
                       'cb': rng.integers(0, 256, (32, 32)),
                       'cr': rng.integers(0, 256, (32, 32))}
            if count == 1:
                current['luma'][:8, :8] = 0
                current['cb'][:8, :8] = 255
            beats = ref.tile_beats(picture, tile, current, luma_taps)
            if arguments.swap_beats:
                beats[63], beats[64] = beats[64], beats[63]
            beat_failures += check_beats(picture, tile, current, beats)
            beat_failures += check_current_stream(current)
    verdict = 'FAIL, ' if beat_failures else ''
    print(f"beats: {verdict}{4 * len(tiles)} tiles of 1 to 4 candidates, {beat_failures} problems")

    failures += beat_failures
    print('tile_check: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
