from dataclasses import dataclass, field

import numpy as np

LUMA_TAPS = np.array([
    [0, 0, 0, 64, 0, 0, 0, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
], dtype=np.int64)

CHROMA_TAPS = np.array([
    [0, 64, 0, 0],
    [-2, 58, 10, -2],
    [-4, 54, 16, -2],
    [-6, 46, 28, -4],
    [-4, 36, 36, -4],
    [-4, 28, 46, -6],
    [-2, 16, 54, -4],
    [-2, 10, 58, -2],
], dtype=np.int64)

LUMA, CB, CR = 0, 1, 2
TILE = 64
STRIPS = 8
LUMA_ROWS = 64
CHROMA_ROWS = 32
BEATS_PER_STRIP = LUMA_ROWS + CHROMA_ROWS


@dataclass
class Picture:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]

    def plane(self, index):
        return (self.luma, self.cb, self.cr)[index]


@dataclass
class Tile:
    tile_x: int
    tile_y: int
    candidates: list
    layer: int = 0
    picture: int = 0
    current: dict = field(default_factory=dict)


def random_picture(rng, width, height):
    return Picture(
        rng.integers(0, 256, (height, width), dtype=np.int64),
        rng.integers(0, 256, (height // 2, width // 2), dtype=np.int64),
        rng.integers(0, 256, (height // 2, width // 2), dtype=np.int64))


def vertical_first(window, fx, fy, taps):
    count = taps.shape[1]
    size = window.shape[-1] - count + 1
    vertical = sum(taps[fy][k] * window[..., k:k + size, :] for k in range(count))
    total = sum(taps[fx][k] * vertical[..., :, k:k + size] for k in range(count))
    return np.clip((total + 2048) >> 12, 0, 255), vertical, total


def filter_block(plane, x, y, size, shift, taps, vector_x, vector_y):
    height, width = plane.shape
    count = taps.shape[1]
    before = count // 2 - 1
    fraction_mask = (1 << shift) - 1
    xi = x + (vector_x >> shift)
    yi = y + (vector_y >> shift)
    columns = np.clip(np.arange(xi - before, xi - before + size + count - 1), 0, width - 1)
    rows = np.clip(np.arange(yi - before, yi - before + size + count - 1), 0, height - 1)
    window = plane[np.ix_(rows, columns)].astype(np.int64)
    prediction, _, _ = vertical_first(window, vector_x & fraction_mask,
                                      vector_y & fraction_mask, taps)
    return prediction


def predict(picture, tile_x, tile_y, vector_x, vector_y, luma_taps=LUMA_TAPS,
            chroma_taps=CHROMA_TAPS):
    luma = filter_block(picture.luma, TILE * tile_x, TILE * tile_y, TILE, 2, luma_taps,
                        vector_x, vector_y)
    cb = filter_block(picture.cb, TILE // 2 * tile_x, TILE // 2 * tile_y, TILE // 2, 3,
                      chroma_taps, vector_x, vector_y)
    cr = filter_block(picture.cr, TILE // 2 * tile_x, TILE // 2 * tile_y, TILE // 2, 3,
                      chroma_taps, vector_x, vector_y)
    return luma, cb, cr


def predict_sample_direct(picture, plane, x, y, vector_x, vector_y, luma_taps=LUMA_TAPS,
                          chroma_taps=CHROMA_TAPS):
    # one sample straight from the formula, for cross-checks
    samples = picture.plane(plane)
    height, width = samples.shape
    if plane == LUMA:
        taps, shift, before = luma_taps, 2, 3
    else:
        taps, shift, before = chroma_taps, 3, 1
    xi = x + (vector_x >> shift)
    yi = y + (vector_y >> shift)
    fx = vector_x & ((1 << shift) - 1)
    fy = vector_y & ((1 << shift) - 1)

    def reference(a, b):
        return int(samples[min(max(b, 0), height - 1), min(max(a, 0), width - 1)])

    total = 0
    for i in range(taps.shape[1]):
        column = 0
        for k in range(taps.shape[1]):
            column += int(taps[fy][k]) * reference(xi + i - before, yi + k - before)
        total += int(taps[fx][i]) * column
    return min(max((total + 2048) >> 12, 0), 255)


def tile_beats(picture, tile, current, luma_taps=LUMA_TAPS, chroma_taps=CHROMA_TAPS):
    # current holds the tile's current-view samples: 'luma' 64x64, 'cb' and 'cr' 32x32
    predictions = [predict(picture, tile.tile_x, tile.tile_y, vx, vy, luma_taps, chroma_taps)
                   for vx, vy in tile.candidates]
    currents = (current['luma'], current['cb'], current['cr'])
    beats = []
    for strip in range(STRIPS):
        for candidate in range(len(tile.candidates)):
            chroma_plane = CB if strip < 4 else CR
            for plane, column, rows in ((LUMA, 8 * strip, LUMA_ROWS),
                                        (chroma_plane, 8 * (strip % 4), CHROMA_ROWS)):
                prediction = predictions[candidate][plane]
                sad = 0
                for row in range(rows):
                    residual = (currents[plane][row, column:column + 8].astype(np.int64)
                                - prediction[row, column:column + 8])
                    data = 0
                    for i, value in enumerate(residual):
                        data |= (int(value) & 0xFFFF) << (16 * i)
                    sad += int(np.abs(residual).sum())
                    block_end = row % 8 == 7
                    user = (candidate << 1) | (plane << 3)
                    if block_end:
                        user |= 1 | (sad << 5)
                        sad = 0
                    beats.append((data, user, False))
    data, user, _ = beats[-1]
    beats[-1] = (data, user, True)
    return beats


def current_beats(current):
    beats = []
    for plane, words in (('luma', 4), ('cb', 2), ('cr', 2)):
        samples = current[plane]
        for row in range(samples.shape[0]):
            for word in range(words):
                data = 0
                for i in range(16):
                    data |= int(samples[row, 16 * word + i]) << (8 * i)
                beats.append((data, False))
    beats[-1] = (beats[-1][0], True)
    return beats


def decode_residuals(data):
    values = []
    for i in range(8):
        value = (data >> (16 * i)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def command_word(tile):
    word = 0
    for index, (vector_x, vector_y) in enumerate(tile.candidates):
        word |= ((vector_x & 0x3FFF) | ((vector_y & 0x3FF) << 14)) << (24 * index)
    word |= (tile.tile_x & 0x3F) << 96
    word |= (tile.tile_y & 0x3F) << 102
    word |= (tile.layer & 0x3) << 108
    word |= (tile.picture & 0x3) << 110
    word |= (len(tile.candidates) - 1) << 112
    return word
